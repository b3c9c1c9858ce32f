set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
set core_chains 15
set chains_total 16

# CLOCK ROOT OF EACH FLOP
# A divider gate has test_mode on its test enable. Other clock gates and buffers are walked through.
proc clock_root {net test_mode} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[[$inst findITerm SE] getNet] eq $test_mode} {
        return [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set roots {}
set units {}
set synchronisers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet] $test_mode]
  if {$root eq ""} {
    error "no clock root found for [$inst getName]"
  }
  # Synchroniser stages shift as one unit, first stage first, so no chain ends on a first stage.
  set plain [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\.stage\[(\d+)\]} $plain -> owner stage]} {
    dict set synchronisers $root/$owner $stage $inst
    continue
  }
  dict lappend roots $root [list $inst]
}
dict for {key stages} $synchronisers {
  set unit {}
  foreach stage [lsort -integer [dict keys $stages]] {
    lappend unit [dict get $stages $stage]
  }
  dict lappend roots [lindex [split $key /] 0] $unit
}

# CHAINS PER TREE
# Each chain stays on one clock tree (clk_fast, either divider gate or pclk), so no chain needs a lockup
# latch. The core chains are shared among the core trees by their flop counts.
if {![dict exists $roots pclk]} {
  error "no scan flop on pclk"
}
set core_flops 0
dict for {root members} $roots {
  set count 0
  foreach unit $members {
    incr count [llength $unit]
  }
  dict set counts $root $count
  if {$root ne "pclk"} {
    incr core_flops $count
  }
}
set allotted 0
set remainders {}
dict for {root count} $counts {
  if {$root eq "pclk"} {
    continue
  }
  set share [expr {double($core_chains) * $count / $core_flops}]
  set chains [expr {max(1, int($share))}]
  dict set allotment $root $chains
  incr allotted $chains
  lappend remainders [list $root [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$allotted >= $core_chains} {
    break
  }
  dict incr allotment [lindex $entry 0]
  incr allotted
}
if {$allotted != $core_chains} {
  error "core trees need $allotted chains, $core_chains available"
}
dict set allotment pclk 1

# ORDER BY LOCATION
# Units are visited in horizontal stripes, alternately west to east and east to west.
set core [$block getCoreArea]
set ordered {}
dict for {root chains} $allotment {
  set stripes [expr {2 * $chains}]
  set stripe_height [expr {double([$core dy]) / $stripes}]
  set keyed {}
  foreach unit [dict get $roots $root] {
    lassign [[lindex $unit 0] getLocation] x y
    set stripe [expr {min($stripes - 1, int(($y - [$core yMin]) / $stripe_height))}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $unit]
  }
  set sequence {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend sequence [lindex $entry 2]
  }

  set target [expr {double([dict get $counts $root]) / $chains}]
  set chain {}
  set done 0
  set made 0
  foreach unit $sequence {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$made < $chains - 1 && $done >= $target * ($made + 1)} {
      lappend ordered [list $root $chain]
      set chain {}
      incr made
    }
  }
  lappend ordered [list $root $chain]
}
if {[llength $ordered] != $chains_total} {
  error "built [llength $ordered] chains, not $chains_total"
}

# STITCH
# scan_in feeds the first SI and the last QN drives scan_out. Chains invert at every flop, because the
# kit's scan flop has only QN.
set index 0
foreach entry $ordered {
  lassign $entry root chain
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low. The tie goes once nothing else reads it.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "scan chain $index: [llength $chain] flops on $root"
  incr index
}
