source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SCAN ORDER ALONG THE TREE
# The chains are stitched by location before the tree exists, and two thirds of their hops joined
# registers on different leaves, whose skew drew most of the hold buffers on SI pins. Before the
# first hold repair the chains of each clock tree are stitched again, leaf by leaf, each running out
# from its ports and back. A chain keeps its ports, its tree and its length to within one
# synchroniser.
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

# Each scan port keeps the buffer that the flow put on it, moved beside the port, and the chain joins
# that buffer: the port's wire then runs to the register that the chain starts or ends with, and the
# buffers that led to the old one drop out. In run 28 a chain joined its port directly wherever the
# port's buffer had been placed more than 10 um away, and sign-off found six scan ports meeting logic
# with no buffer between.
proc move_beside_port {inst port} {
  set block [ord::get_db_block]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $inst setLocation $x $y
}

# A scan_in port's buffer: the one load on the port's net.
proc port_buffer_in {port} {
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![plain_buffer [[lindex $loads 0] getInst]]} {
    error "[$port getName] does not drive one buffer"
  }
  return [[lindex $loads 0] getInst]
}

# A scan_out port's buffer: the driver of the port's net, which drives nothing else.
proc port_buffer_out {port} {
  set net [$port getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![plain_buffer [$driver getInst]] || [llength [$net getITerms]] != 1} {
    error "[$port getName] is not driven by a buffer of its own"
  }
  return [$driver getInst]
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
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set in_buffer [port_buffer_in $in_port]
    set out_buffer [port_buffer_out $out_port]
    move_beside_port $in_buffer $in_port
    move_beside_port $out_buffer $out_port
    dict set chains $index [dict create flops $sequence head_net [[$in_buffer findITerm Y] getNet] \
      tail_load [$out_buffer findITerm A] domain [clock_domain $head]]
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

    # Every scan port stands on one edge, and a chain whose first or last register lies across the die
    # from its ports spends its one-cycle functional budget on that wire (run 27b: scan_in[14] ran
    # 266 um to its first register, -3.8 ps at SS, and the last register of chain 0 stood 252 um from
    # scan_out[0], -33.6 ps). So each chain runs out from its ports and back. The domain's leaves are
    # swept by their bearing from the ports and cut into one sector a chain; a chain visits one part of
    # its sector outwards and the other inwards, each leaf as a whole and the units of a leaf nearest
    # neighbour first, so that its first and last registers are the nearest of each part.
    set origin_x 0.0
    set origin_y 0.0
    set port_x {}
    foreach index $members {
      set sum_x 0.0
      foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        set box [[$block findBTerm $name] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set origin_y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set origin_x [expr {$origin_x + $sum_x}]
      lappend port_x [list $index [expr {$sum_x / 2.0}]]
    }
    set origin_x [expr {$origin_x / (2.0 * [llength $members])}]
    set origin_y [expr {$origin_y / (2.0 * [llength $members])}]

    set bearings {}
    dict for {leaf group} $leaves {
      set x 0.0
      set y 0.0
      set count 0
      foreach unit $group {
        lassign [[lindex $unit 0] getLocation] ux uy
        set x [expr {$x + $ux}]
        set y [expr {$y + $uy}]
        incr count [llength $unit]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set bearing [expr {atan2($y - $origin_y, $x - $origin_x)}]
      set reach [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
      lappend bearings [list $bearing $reach $count $group]
    }
    # The sweep starts after the widest empty angle, so no sector straddles the side away from the die.
    set bearings [lsort -real -index 0 $bearings]
    set widest -1.0
    set start 0
    set total_leaves [llength $bearings]
    for {set i 0} {$i < $total_leaves} {incr i} {
      set a [lindex $bearings $i 0]
      set b [lindex $bearings [expr {($i + 1) % $total_leaves}] 0]
      set gap [expr {$b - $a}]
      if {$gap <= 0} {
        set gap [expr {$gap + 2 * acos(-1)}]
      }
      if {$gap > $widest} {
        set widest $gap
        set start [expr {($i + 1) % $total_leaves}]
      }
    }
    set bearings [concat [lrange $bearings $start end] [lrange $bearings 0 [expr {$start - 1}]]]
    # A sweep that turns clockwise starts in the east, and chains then follow their ports east to west.
    set first_x [expr {cos([lindex $bearings 0 0])}]
    set last_x [expr {cos([lindex $bearings end 0])}]
    set port_order [lsort -real -index 1 $port_x]
    if {$first_x > $last_x} {
      set port_order [lreverse $port_order]
    }

    # Chains take their sectors in the order of their ports along the edge.
    set members_by_port {}
    foreach entry $port_order {
      lappend members_by_port [lindex $entry 0]
    }
    set lengths_by_port {}
    foreach index $members_by_port {
      lappend lengths_by_port [llength [dict get $chains $index flops]]
    }

    # Sectors end where the swept registers reach each chain's share, whole leaves at a time.
    set sectors {}
    set sector {}
    set swept 0
    set share 0
    set bounds {}
    foreach length [lrange $lengths_by_port 0 end-1] {
      incr share $length
      lappend bounds $share
    }
    foreach entry $bearings {
      lappend sector $entry
      incr swept [lindex $entry 2]
      if {[llength $bounds] > 0 && $swept >= [lindex $bounds 0]} {
        lappend sectors $sector
        set sector {}
        set bounds [lrange $bounds 1 end]
      }
    }
    lappend sectors $sector
    while {[llength $sectors] < [llength $members]} {
      lappend sectors {}
    }

    set sequence {}
    foreach sector $sectors {
      set count 0
      foreach entry $sector {
        incr count [lindex $entry 2]
      }
      # The sector is split where the nearest leaves of its two parts lie closest to the ports, with
      # each part holding a quarter of its registers at least, and the nearest leaf of all goes
      # outwards: it takes the chain's first register, whose scan_in path has the least time when it
      # is a divided clock's.
      set split [llength $sector]
      set best_cost ""
      set swept 0
      for {set k 1} {$k < [llength $sector]} {incr k} {
        incr swept [lindex $sector [expr {$k - 1}] 2]
        if {4 * $swept < $count || 4 * $swept > 3 * $count} {
          continue
        }
        set near_out [lindex [lsort -real [lmap entry [lrange $sector 0 [expr {$k - 1}]] {lindex $entry 1}]] 0]
        set near_in [lindex [lsort -real [lmap entry [lrange $sector $k end] {lindex $entry 1}]] 0]
        set cost [expr {$near_out + $near_in}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set split $k
        }
      }
      if {$best_cost eq ""} {
        set swept 0
        set split 0
        foreach entry $sector {
          if {$split > 0 && 2 * $swept >= $count} {
            break
          }
          incr swept [lindex $entry 2]
          incr split
        }
      }
      set outward [lrange $sector 0 [expr {$split - 1}]]
      set inward [lrange $sector $split end]
      if {[llength $inward] > 0 && [lindex [lsort -real -index 1 $inward] 0 1] < [lindex [lsort -real -index 1 $outward] 0 1]} {
        lassign [list $inward $outward] outward inward
      }
      set here_x $origin_x
      set here_y $origin_y
      foreach entry [concat [lsort -real -index 1 $outward] [lsort -real -decreasing -index 1 $inward]] {
        set group [lindex $entry 3]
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
    }
    # CUT AND STITCH
    set cuts {}
    set total 0
    foreach length [lrange $lengths_by_port 0 end-1] {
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
    foreach index $members_by_port sequence $chain_flops {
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

  # Buffers left without a load behind the old order are removed, and then the buffers that fed only
  # them.
  set removed 0
  while {1} {
    set orphans 0
    foreach inst [$block getInsts] {
      if {![plain_buffer $inst]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr orphans
      }
    }
    if {$orphans == 0} {
      break
    }
    incr removed $orphans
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
