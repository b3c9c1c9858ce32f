# Functional constraints with scan_en and test_mode free, so that shift paths are repaired too. Setup
# is repaired in a session with only the slow corner loaded and hold in one with only the fast corner,
# because with both loaded the divided clocks carry the slow latency into fast-corner hold checks.
set ::clock_tree_built 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Shift-mode hold is repaired under the sign-off constraints of that mode, because with scan_en and
  # test_mode free the divided clocks' gates pass no edge in test and those registers go untimed.
  set here [pwd]
  cd [file dirname [file dirname $::env(OTX_SDC)]]
  read_sdc constraints/$::env(SIGNOFF_MODE).sdc
  cd $here
} else {
  read_sdc $::env(OTX_SDC)
}
set_propagated_clock [all_clocks]
