# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# M8 straps lie under the bump rows of the integration notes (VSS at y = 20, 60 and 100 um, VDD at 40, 80 and
# 120 um). With the straps 12 um off the rows, the whole current ran along M9 to them and the drop was 7%.
# Each row has three straps, because M8 carries the current sideways to the macros east of the last VSS bump
# column and a strap may be 2 um wide at most. With one strap a row, M8 made up most of the 3.5% VSS drop at bank 7.
foreach offset {15.14 17.84 20.54} {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 18.4 -pitch 40.0 -offset $offset
}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40.0 -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays put V6 and V8 cuts closer than the rule deck allows, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid, M5 across the macro supply rails on M4
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
