# The database and one set of constraints. Setup is repaired in a session with only the slow corner
# loaded and hold in one with only the fast corner, because with both loaded the divided clocks carry the
# slow latency into fast-corner hold checks; the slew session, which repairs no path's timing, loads both corners.
# The slew session reads the flow's constraints and the setup
# session sign-off's functional ones, because the flow's own leave the scan inputs' setup untimed, and
# sign-off's make test_mode a constant whose slew repair_design skips. The functional hold session reads the
# flow's constraints, with scan_en and test_mode free so that shift paths are repaired too. Shift-mode
# hold is repaired under the sign-off constraints of that mode, because with scan_en and test_mode free
# the divided clocks' gates pass no edge in test and those registers go untimed. Only one set is read:
# shift.sdc read over the stage's own SDC stopped the session with a segmentation fault in OpenSTA's
# input delays.
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] gate_liberty.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(OTX_ECO_INPUT).odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

# ROUTED PARASITICS
# The port budgets count from the mean clock arrivals, so the parasitics come before the constraints, as
# in sign-off. They are read again after the constraints to time the port loads. With both, and the
# libraries below, the clock arrivals at the worst shift-mode hold path of run 17's sign-off at FF agreed
# with sign-off's to 0.5 ps (162.5 ps at the reference register, 247.5 ps at the request register). Extraction
# reorders the wires of the database in memory and drops the router's patches, so it runs in a session
# of its own (flow/eco_extract.tcl); the database written by a repair session then keeps every wire that
# the repair does not touch. The four repair sessions share one detailed route, so the later sessions
# read the extraction of the routed database: a net that an earlier session changed has no wire yet and
# keeps the parasitics of its old name, or none if it is new.
proc eco_read_spef {} {
  if {[info exists ::env(OTX_ECO_SPEF)]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/$::env(OTX_ECO_SPEF).spef
    }
  }
}
eco_read_spef

if {[info exists ::env(SIGNOFF_MODE)]} {
  set here [pwd]
  cd [file dirname [file dirname $::env(OTX_SDC)]]
  read_sdc constraints/$::env(SIGNOFF_MODE).sdc
  cd $here
} else {
  read_sdc $::env(OTX_SDC)
}
set_propagated_clock [all_clocks]
eco_read_spef
