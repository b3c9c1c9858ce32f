# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BAND AND CORE EDGES
# The M7 routing blockage left by the floorplan marks the band that the top level keeps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set band [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
  }
}
if {$band eq ""} {
  error "no M7 band in the floorplan"
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps stand on both sides of the band, one pair over the west band, so the band's memories and logic
# are fed from both sides through M6.
set strap_pitch 10.8
set strap_gap 1.0
set west_room [expr {[lindex $band 0] - $core_left}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch \
  -offset [expr {$west_room / 2 - 0.816}] -number_of_straps 1
set east_offset [expr {[lindex $band 1] - $core_left + $strap_gap}]
set east_straps [expr {int(($core_right - [lindex $band 1] - 2 * $strap_gap) / $strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch \
  -offset $east_offset -number_of_straps $east_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 spacing rule, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MEMORY GRID
# The memories' supply pins run on M4. The core's M5 straps cross them.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}
