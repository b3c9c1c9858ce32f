source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc

# Functional constraints as sign-off reads them, with the test pins held. After the tree the clocks
# are propagated and port budgets count from the registers' mean arrival.
set ::env(SIGNOFF_MODE) func
if {$::env(TIMING_STAGE) ne "3_place"} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer M5
}
read_sdc $::env(OTX_SDC)
estimate_parasitics -placement

# SLACK PER CLOCK
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
foreach path $paths {
  set clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  if {![info exists total($clock)]} {
    set total($clock) 0.0
    set count($clock) 0
    set worst($clock) ""
  }
  set total($clock) [expr {$total($clock) + $slack}]
  incr count($clock)
  if {$worst($clock) eq "" || $slack < $worst($clock)} {
    set worst($clock) $slack
  }
}
puts "clock       WNS_ps    TNS_ps  failing"
foreach clock [lsort [array names total]] {
  puts [format "%-10s %8.1f %9.0f %8d" $clock $worst($clock) $total($clock) $count($clock)]
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_worst_slack -max -corner slow
report_worst_slack -min -corner fast

# CLOCK TREE
if {$::env(TIMING_STAGE) ne "3_place"} {
  report_clock_latency -scenes slow
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
}
