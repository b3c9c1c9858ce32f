source $::env(SCRIPTS_DIR)/load.tcl

# One mode and one corner a session, as sign-off times them. Setup is read at the slow corner and
# hold at the fast one.
set mode $::env(SIGNOFF_MODE)
set timing_corner $::env(CORNERS)
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not '$mode'"
}
if {$timing_corner ni {slow fast}} {
  error "CORNERS must name one corner, slow or fast, not '$timing_corner'"
}
set check [expr {$timing_corner eq "slow" ? "max" : "min"}]

# The stage's own SDC is not read, because it carries the flow's exceptions on the test pins and
# the scan inputs. Only the committed constraints of the mode are read, from the project root.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {![string match 3_* $::env(TIMING_STAGE)]} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer M5
}
cd [file dirname [file dirname $::env(OTX_SDC)]]
read_sdc constraints/$mode.sdc
estimate_parasitics -placement

# SLACK PER CLOCK
set paths [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
  set clock [get_property $path endpoint_clock]
  set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
  set slack [get_property $path slack]
  if {![info exists total($clock)]} {
    set total($clock) 0.0
    set count($clock) 0
    set worst($clock) $slack
  }
  set total($clock) [expr {$total($clock) + $slack}]
  incr count($clock)
  set worst($clock) [expr {min($worst($clock), $slack)}]
}
set check_name [expr {$check eq "max" ? "setup" : "hold"}]
puts "$mode $timing_corner $check_name: failing endpoints per clock"
puts "clock       WNS_ps    TNS_ps  failing"
foreach clock [lsort [array names total]] {
  puts [format "%-10s %8.1f %9.0f %8d" $clock $worst($clock) $total($clock) $count($clock)]
}
set worst_slack [expr {[sta::worst_slack_cmd $check] * 1e12}]
puts [format "%s %s %s worst slack: %.1f ps, failing endpoints: %d" $mode $timing_corner $check_name $worst_slack [llength $paths]]

# WORST PATHS
report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay $check -group_path_count 3 -fields {fanout cap slew} -digits 1

# CLOCK TREE
if {![string match 3_* $::env(TIMING_STAGE)]} {
  report_clock_latency
  if {$check eq "max"} {
    report_clock_skew -setup
  } else {
    report_clock_skew -hold
  }
}
