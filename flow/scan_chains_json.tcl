# Chain definitions file, written by the stitch after global placement and again by the re-order after the tree.

proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# chains: one list per chain {index scan_in scan_out length parity output_gate elements}, in chain order;
# elements: one list per element {name kind clock parity}, from scan_in to scan_out.
proc write_chains_json { path design chains } {
  set stream [open $path w]
  puts $stream "\{"
  puts $stream "  \"design\": [json_string $design],"
  puts $stream "  \"scan_enable\": \"scan_en\","
  puts $stream "  \"chains\": \["
  set count [llength $chains]
  set index 0
  foreach definition $chains {
    lassign $definition chain scan_in scan_out length parity gate elements
    puts $stream "    \{"
    puts $stream "      \"name\": \"chain$chain\","
    puts $stream "      \"scan_in\": [json_string $scan_in],"
    puts $stream "      \"scan_out\": [json_string $scan_out],"
    puts $stream "      \"length\": $length,"
    puts $stream "      \"scan_out_parity\": $parity,"
    puts $stream "      \"output_gate\": [json_string $gate],"
    puts $stream "      \"elements\": \["
    set lines {}
    foreach element $elements {
      lassign $element name kind clock element_parity
      set fields [list "\"name\": [json_string $name]" "\"kind\": \"$kind\"" "\"clock\": \"$clock\""]
      lappend fields "\"parity\": $element_parity"
      lappend lines "        \{[join $fields {, }]\}"
    }
    puts $stream [join $lines ",\n"]
    puts $stream "      \]"
    incr index
    puts $stream "    \}[expr { $index < $count ? "," : "" }]"
  }
  puts $stream "  \]"
  puts $stream "\}"
  close $stream
}
