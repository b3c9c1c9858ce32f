source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SCAN ORDER ALONG THE TREE
# The chains are stitched by location before the tree exists, and two thirds of their hops joined
# registers on different leaves, whose skew drew most of the hold buffers on SI pins. Before the
# first hold repair the chains of each clock tree are stitched again, leaf by leaf. A chain keeps its
# ports, its tree and its length to within one synchroniser.
proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc plain_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The register or port behind an SI pin or a port, through buffers.
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port $net]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "no driver on scan net [$net getName]"
    }
    set inst [$driver getInst]
    if {[scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![plain_buffer $inst]} {
      error "scan net [$net getName] driven by [[$inst getMaster] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The pin that joins a scan_out port's path to its register: the port itself, or the input of the first
# buffer on the way that serves only that path. Where a buffer also drives functional loads (placement
# repair shares them), its input stays on the old register and the pin below it moves with the chain's
# tail: moving the buffer would hand those loads to another register (run 16: 112 registers' next
# states differed from synthesis).
proc scan_out_load {port} {
  set net [$port getNet]
  set load $port
  while {1} {
    set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$sinks > 1} {
      lassign [scan_source $net] kind tail
      if {$kind ne "flop"} {
        error "scan_out port [$port getName] reaches no register"
      }
      return [list $tail $load]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan_out port [$port getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_flop $inst]} {
      return [list $inst $load]
    }
    if {![plain_buffer $inst]} {
      error "scan_out port [$port getName] driven by [[$inst getMaster] getName]"
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[string match "u_clocks.u_*_gate.*" [$cell getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    set net [$input getNet]
  }
  error "no clock root for [$inst getName]"
}

proc reorder_scan_chains {block} {
  set chains {}
  set successor {}
  set heads {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {![scan_flop $inst]} {
      continue
    }
    incr scan_flops
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "flop"} {
      if {[dict exists $successor $source]} {
        error "[$source getName] feeds two SI pins"
      }
      dict set successor $source $inst
    } else {
      dict set heads [$source getName] $inst
    }
  }

  # CHAINS AS STITCHED
  set index 0
  while {1} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {$in_port eq "NULL"} {
      break
    }
    set head_net [[$in_port getNet] getName]
    if {![dict exists $heads $head_net]} {
      error "scan_in\[$index\] reaches no register"
    }
    set flop [dict get $heads $head_net]
    set sequence {}
    while {1} {
      lappend sequence $flop
      if {![dict exists $successor $flop]} {
        break
      }
      set flop [dict get $successor $flop]
    }
    lassign [scan_out_load [$block findBTerm "scan_out\[$index\]"]] tail tail_load
    if {$tail ne [lindex $sequence end]} {
      error "chain $index does not end at its scan_out port"
    }
    set head [lindex $sequence 0]
    dict set chains $index [dict create flops $sequence head_net [[$head findITerm SI] getNet] \
      tail_load $tail_load domain [clock_domain $head]]
    incr index
  }
  set stitched 0
  dict for {index chain} $chains {
    incr stitched [llength [dict get $chain flops]]
  }
  if {$stitched != $scan_flops} {
    error "chains hold $stitched registers, the block has $scan_flops"
  }

  # UNITS AND LEAVES
  # A synchroniser's stages stay consecutive, first stage first, as stitched.
  set core [$block getCoreArea]
  set hops_before 0
  set hops_after 0
  foreach domain [lsort -unique [dict values [dict map {index chain} $chains {dict get $chain domain}]]] {
    set members [lsort -integer [dict keys [dict filter $chains script {index chain} {expr {[dict get $chain domain] eq $domain}}]]]
    set units {}
    set lengths {}
    foreach index $members {
      set sequence [dict get $chains $index flops]
      lappend lengths [llength $sequence]
      set unit {}
      foreach flop $sequence {
        set plain [string map {\\ {}} [$flop getName]]
        if {[llength $unit] > 0} {
          set previous [string map {\\ {}} [[lindex $unit end] getName]]
          if {![regexp {^(.*\.stage)\[\d+\]} $plain -> prefix] || [string first $prefix $previous] != 0} {
            lappend units $unit
            set unit {}
          }
        }
        lappend unit $flop
      }
      lappend units $unit
      foreach a [lrange $sequence 0 end-1] b [lrange $sequence 1 end] {
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
          incr hops_before
        }
      }
    }
    set leaves {}
    foreach unit $units {
      dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }

    # Leaves are visited in horizontal stripes, alternately west to east and east to west, and the
    # units of a leaf nearest neighbour first.
    set stripes [expr {2 * [llength $members]}]
    set stripe_height [expr {double([$core dy]) / $stripes}]
    set keyed {}
    dict for {leaf group} $leaves {
      set x 0.0
      set y 0.0
      foreach unit $group {
        lassign [[lindex $unit 0] getLocation] ux uy
        set x [expr {$x + $ux}]
        set y [expr {$y + $uy}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set stripe [expr {max(0, min($stripes - 1, int(($y - [$core yMin]) / $stripe_height)))}]
      lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $group]
    }
    set sequence {}
    lassign [[lindex $units 0 0] getLocation] here_x here_y
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      set group [lindex $entry 2]
      while {[llength $group] > 0} {
        set best 0
        set best_distance ""
        set position 0
        foreach unit $group {
          lassign [[lindex $unit 0] getLocation] ux uy
          set distance [expr {abs($ux - $here_x) + abs($uy - $here_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set unit [lindex $group $best]
        set group [lreplace $group $best $best]
        lappend sequence $unit
        lassign [[lindex $unit end] getLocation] here_x here_y
      }
    }

    # CUT AND STITCH
    set cuts {}
    set total 0
    foreach length [lrange $lengths 0 end-1] {
      incr total $length
      lappend cuts $total
    }
    set chain_flops {}
    set current {}
    set done 0
    foreach unit $sequence {
      lappend current {*}$unit
      incr done [llength $unit]
      if {[llength $cuts] > 0 && $done >= [lindex $cuts 0]} {
        lappend chain_flops $current
        set current {}
        set cuts [lrange $cuts 1 end]
      }
    }
    lappend chain_flops $current
    if {[llength $chain_flops] != [llength $members]} {
      error "$domain: cut into [llength $chain_flops] chains, not [llength $members]"
    }

    foreach index $members {
      foreach flop [dict get $chains $index flops] {
        [$flop findITerm SI] disconnect
      }
    }
    foreach index $members sequence $chain_flops {
      set net [dict get $chains $index head_net]
      foreach flop $sequence {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
      }
      set load [dict get $chains $index tail_load]
      $load disconnect
      $load connect $net
      foreach a [lrange $sequence 0 end-1] b [lrange $sequence 1 end] {
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
          incr hops_after
        }
      }
      puts "scan chain $index on $domain: [llength $sequence] registers"
    }
  }

  # Buffers left without a load behind the old order are removed.
  set removed 0
  foreach inst [$block getInsts] {
    if {![plain_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "Scan order: hops between leaves $hops_before before, $hops_after after, $removed buffers removed."
}

if {[odb::dbBoolProperty_find $block scan_tree_order] eq "NULL"} {
  reorder_scan_chains $block
  odb::dbBoolProperty_create $block scan_tree_order 1
}

# HOLD REPAIR
# One corner a session, because with both loaded the divided clocks carry the slow corner's latency
# into the fast corner's hold checks, which then shows misses that single-corner analysis does not.
set ::clock_tree_built 1
read_sdc $::env(OTX_SDC)
estimate_parasitics -placement
puts "Hold at $::env(CORNERS) before repair: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# A scan hop between two registers on one leaf net is repaired to a margin of 5 ps, not the stage's
# margin. Its two clock pins share every tree cell, so routing can move their skew by the leaf wires
# alone. A direct QN to SI hop has a median of 18 ps of hold slack at the fast corner, so the full
# margin bought a buffer on most of them.
set leaf_hops {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source
  if {$kind eq "flop" && [[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    lappend leaf_hops [get_pins [string map {\\ {}} [$inst getName]]/SI]
  }
}
puts "Scan hops within one leaf: [llength $leaf_hops]"
set leaf_hop_margin 5
set_false_path -hold -to $leaf_hops
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
unset_path_exceptions -hold -to $leaf_hops
repair_timing -hold -hold_margin $leaf_hop_margin -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Hold at $::env(CORNERS) after repair: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
report_worst_slack -max
global_connect
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
# Later stages read the constraints from here, so they are written as read against the built tree.
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
