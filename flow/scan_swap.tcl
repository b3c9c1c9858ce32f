# SCAN FLOPS
# The kit's scan flop has the same QN output as the plain flop, so each DFFHQN is replaced by the SDFH of
# the same drive in place. swapMaster refuses masters with more pins, so the instance is rebuilt.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![string match DFFHQN* $plain]} {
    continue
  }
  set scan_master [$db findMaster [string map {DFFHQN SDFH} $plain]]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $plain"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Replaced $swapped flops by scan flops."
