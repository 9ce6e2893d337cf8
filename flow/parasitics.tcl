source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M5 and above, not at the platform's averaged 51 ohm/um.
set_wire_rc -clock -layer M5
