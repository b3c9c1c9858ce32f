# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::units $units

# CLOCK ROOT
# The root stands in channel CD, at the registers' centre of mass moved north. The centre itself lies
# low in the core, and a root there left the memories and registers at the top edge about 20 ps
# behind the rest, which set the balancing target and the insertion delay (runs, Clock tree).
set sum_x 0.0
set sum_y 0.0
set sinks 0
set dividers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  # Found by name, because placement may buffer test_mode on its way to their test enables.
  if {[string match ICG* $master] && [string match "u_clocks.u_*_gate.*" [$inst getName]]} {
    lappend dividers $inst
  }
  if {[string match SDFH* $master]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
if {[llength $dividers] != 2} {
  error "found [llength $dividers] divider gates"
}
set root_x [expr {$sum_x / $sinks / $units}]
set root_shift 25.0                                ;# um north of the centre of mass
set root_y [expr {$sum_y / $sinks / $units + $root_shift}]

# MEMORY COLUMNS
# Each column as its x range and its lowest edge. Clock nets run across a column only on M6, which
# the request buses crowd, so a net with sinks beside a column on both sides goes round it, later
# than estimated (trial at global route: 60 ps on one branch net across column B).
set ::memory_bottom [[$block getDieArea] yMax]
set ::memory_columns {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
  set box [$inst getBBox]
  set ::memory_bottom [expr {min($::memory_bottom, [$box yMin])}]
  lassign [lindex $::memory_columns end] left right bottom
  if {[llength $::memory_columns] > 0 && [$box xMin] < $right} {
    lset ::memory_columns end [list $left [expr {max($right, [$box xMax])}] [expr {min($bottom, [$box yMin])}]]
  } else {
    lappend ::memory_columns [list [$box xMin] [$box xMax] [$box yMin]]
  }
}

# TRUNK
proc loads_of {net {except {}}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [lsearch -exact $except [$iterm getInst]] < 0} {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

# A buffer at the clk_fast pin and a repeater halfway carry the clock to the root, where the two
# divider gates and the clk_fast root buffer share one net.
set pin_box [lindex [[lindex [[$block findBTerm clk_fast] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units - 2.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
# insert_buffer appends a number to the names it is given, so each new buffer is found by what it returns.
proc place_buffer {net location name {except {}} {cell BUFx12_ASAP7_75t_L}} {
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -load_pins [loads_of $net $except] -location $location -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  $inst setPlacementStatus PLACED
  return [[$inst findITerm Y] getNet]
}
set port_net [[$block findBTerm clk_fast] getNet]
set pin_net [place_buffer $port_net [list $pin_x $pin_y] clock_pin]
set trunk [place_buffer $pin_net [list [expr {($pin_x + $root_x) / 2}] [expr {($pin_y + $root_y) / 2}]] clock_trunk]
set fast_root [place_buffer $trunk [list $root_x $root_y] clock_fast_root $dividers BUFx24_ASAP7_75t_L]
foreach gate $dividers {
  $gate setLocation [expr {round($root_x * $units)}] [expr {round($root_y * $units)}]
  $gate setPlacementStatus PLACED
}
puts [format "Clock root at (%.1f, %.1f) um, %d registers." $root_x $root_y $sinks]

# CLUSTERS
# A cluster at any level with sinks beside a memory column on both sides is split at the column, and
# an upper cluster spans at most what a branch cluster does. Run 26 had neither limit on its upper
# level: one upper net ran 198 um of M5 round two columns to a branch 47 um away, 161 ps on that stage.
# An upper buffer takes up to six branches, which leaves the root net fewer and nearer loads (run 26
# trials: 342.1 ps of clk_fast insertion at SS on global-route parasitics, 370.3 ps with four).
# Beyond that, sinks are split in two along the longer side of their box until no part holds more
# than the limit or spans more than the span, with the counts in proportion, so that the clusters of
# a group are about the same size. A part is split too while one of its sinks lies more than the reach, in wire,
# from its centre, where its driver stands: leaf nets route on M2 and M3, and in run 16 a leaf whose
# two outlying registers were 21 um from its gate copy gave them 72 ps of clock slew at TT (limit 60).
proc split_sinks {items limit span {reach ""} {columns 0}} {
  if {$columns} {
    foreach column $::memory_columns {
      lassign $column left right bottom
      set west {}
      set east {}
      set beside 0
      foreach item $items {
        lassign $item x y
        if {$x < ($left + $right) / 2} {
          lappend west $item
          if {$y > $bottom} {
            set beside [expr {$beside | 1}]
          }
        } else {
          lappend east $item
          if {$y > $bottom} {
            set beside [expr {$beside | 2}]
          }
        }
      }
      if {$beside == 3} {
        return [concat [split_sinks $west $limit $span $reach 1] [split_sinks $east $limit $span $reach 1]]
      }
    }
  }
  set count [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts <= 1 && $count > 1 && max($wide, $tall) > $span * $::units} {
    set parts 2
  }
  if {$parts <= 1 && $count > 1 && $reach ne ""} {
    lassign [centre $items] cx cy
    set far 0
    foreach item $items {
      set far [expr {max($far, abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy))}]
    }
    if {$far > $reach * $::units} {
      set parts 2
    }
  }
  if {$parts <= 1} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set first [expr {round($count * double($parts / 2) / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit $span $reach $columns] \
    [split_sinks [lrange $sorted $first end] $limit $span $reach $columns]]
}

proc sink_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y $iterm]
}

proc centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

proc move_sinks {items net} {
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_at {inst location} {
  lassign $location x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# One buffer drives each cluster from its centre. Returns the buffers' inputs as sink items. A net and
# an instance never share a name, because the Verilog netlist declares both in one name space.
proc drive_clusters {clusters master prefix} {
  set block [ord::get_db_block]
  set inputs {}
  foreach cluster $clusters {
    set name "${prefix}_[incr ::clock_cells]"
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    if {$prefix ne "clock_leaf"} {
      lappend ::clock_wide_nets $net
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm Y] connect $net
    move_sinks $cluster $net
    place_at $inst [centre $cluster]
    lappend inputs [sink_item [$inst findITerm A]]
  }
  return $inputs
}

# GATE COPIES
# Each functional clock gate is copied once for every cluster of its registers, with the same enable
# and test enable, and each copy stands at its cluster. A gated register then sits one gate behind the
# branch that drives its copy, just as an ungated register sits one leaf buffer behind it.
proc copy_gate {gate master limit span} {
  set block [ord::get_db_block]
  set gated [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [sink_item $iterm]
    }
  }
  set clusters [split_sinks $items $limit $span $::leaf_reach 1]
  set inputs {}
  foreach cluster $clusters {
    if {[llength $inputs] == 0} {
      set copy $gate
      $gate swapMaster $master
    } else {
      set name "[$gate getName]_[llength $inputs]"
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      move_sinks $cluster $net
    }
    place_at $copy [centre $cluster]
    lappend inputs [sink_item [$copy findITerm CLK]]
  }
  return $inputs
}

# The clk_host registers stand in the west band and the south strip, on the far side of the memory
# columns from the root. Its root net ran 226 um on M5 and M6 in run 20 and arrived about 30 ps later
# than estimated. A repeater just below the memories, at the centre of the upper buffers, takes that
# net down channel CD and along the south strip, the way it routes.
set ::reach_margin 3.0                             ;# um below the lowest memory
proc reach_around {root domain} {
  set loads {}
  set xs {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName]]
      lappend xs [lindex [sink_item $iterm] 0]
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $::units}]
  set location [list $x [expr {$::memory_bottom / double($::units) - $::reach_margin}]]
  set name clock_${domain}_repeater
  set buffer [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets [$root getName]] -load_pins $loads \
    -location $location -buffer_name $name -net_name $name]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  $inst setPlacementStatus PLACED
  lappend ::clock_wide_nets [[$inst findITerm Y] getNet]
  puts [format "%s: repeater at (%.1f, %.1f) um for %d upper buffers" $domain {*}$location [llength $loads]]
}

# DOMAIN TREES
# Below each domain root: a leaf level (a buffer or a gate copy for each cluster of registers), a
# branch level and an upper level, so that every register of the three domains is the same number of
# cells from the root and a crossing pair shares the trunk.
set leaf_size 16
set leaf_span 24
set ::leaf_reach 18
set branch_size 8
set branch_span 60
set upper_size 6
set copy_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set ::clock_cells 0
set ::clock_leaf_inputs {}
set ::clock_target_leaves {}
set ::clock_branch_inputs {}
set ::clock_wide_nets [list $port_net $pin_net $trunk $fast_root]
set domain_roots [list clk_fast $fast_root]
# The divider gates drive a whole domain each, so they take the strongest gate of the library.
foreach gate $dividers {
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  set root [[$gate findITerm GCLK] getNet]
  lappend domain_roots [expr {[string match *line* [$gate getName]] ? "clk_line" : "clk_host"}] $root
  lappend ::clock_wide_nets $root
}
foreach {domain root} $domain_roots {
  set ungated {}
  set memories {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isBlock]} {
      lappend memories [list [sink_item $iterm]]
    } else {
      lappend ungated [sink_item $iterm]
    }
  }
  # A memory clock pin sits on the macro's far edge, away from every register, and loads 25 fF, so it
  # gets a strong leaf buffer of its own at the pin.
  set leaves [drive_clusters $memories BUFx12f_ASAP7_75t_L clock_leaf]
  lappend leaves {*}[drive_clusters [split_sinks $ungated $leaf_size $leaf_span $::leaf_reach 1] BUFx6f_ASAP7_75t_L clock_leaf]
  foreach gate $gates {
    lappend leaves {*}[copy_gate $gate $copy_master $leaf_size $leaf_span]
  }
  lappend ::clock_leaf_inputs {*}[lmap leaf $leaves {lindex $leaf 2}]
  if {$domain ne "clk_host"} {
    lappend ::clock_target_leaves {*}[lmap leaf $leaves {lindex $leaf 2}]
  }
  set branches [drive_clusters [split_sinks $leaves $branch_size $branch_span "" 1] BUFx8_ASAP7_75t_L clock_branch]
  lappend ::clock_branch_inputs {*}[lmap branch $branches {lindex $branch 2}]
  set uppers [drive_clusters [split_sinks $branches $upper_size $branch_span "" 1] BUFx16f_ASAP7_75t_L clock_upper]
  move_sinks $uppers $root
  if {$domain eq "clk_host"} {
    reach_around $root $domain
  }
  puts [format "%s: %d registers and memories, %d gates, %d leaves, %d branches, %d upper buffers" \
    $domain [llength $ungated] [llength $gates] [llength $leaves] [llength $branches] [llength $uppers]]
}

# BALANCE
# The leaves' latencies still differ by the branch and upper wires. Where every leaf of a branch
# arrives more than the tolerance before the target, the branch gets a buffer in front of it, then
# each leaf that is still early gets one, and each pass is repeated on the new latencies. The latest
# leaf sets the target for all three domains, because they share crossing pairs.
proc clock_arrival {pin} {
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set latest [expr {max($latest, [$path arrival] * 1e12)}]
    }
  }
  $paths finish
  return $latest
}

proc leaf_latency {input} {
  set inst [$input getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set latest 0.0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set latest [expr {max($latest, [clock_arrival [sta::get_pin [$iterm getName]]])}]
    }
  }
  return $latest
}

# The leaf inputs below a tree input, through buffers only.
proc leaves_below {input} {
  if {[lsearch -exact $::clock_leaf_inputs $input] >= 0} {
    return [list $input]
  }
  set found {}
  foreach iterm [[[[$input getInst] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found {*}[leaves_below $iterm]
    }
  }
  return $found
}

proc pad {input cell} {
  set name "clock_pad_[incr ::clock_pads]"
  set location [lmap value [[$input getInst] getLocation] {expr {$value / $::units}}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [$input getName]] -location $location -buffer_name $name -net_name $name]
  [[ord::get_db_block] findInst [get_full_name $buffer]] setPlacementStatus PLACED
}

# Pads are legalised before they are measured, since legalisation moves them and their neighbours.
proc leaf_latencies {} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latency {}
  foreach leaf $::clock_leaf_inputs {
    dict set latency $leaf [leaf_latency $leaf]
  }
  return $latency
}

proc balance {inputs cell target tolerance rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set latency [leaf_latencies]
    set early {}
    foreach input $inputs {
      set latest [tcl::mathfunc::max {*}[lmap leaf [leaves_below $input] {dict get $latency $leaf}]]
      if {$latest < $target - $tolerance} {
        lappend early $input
      }
    }
    puts [format "Balance at %s, round %d: leaves %.1f to %.1f ps, %d of %d inputs early." $cell $round \
      [tcl::mathfunc::min {*}[dict values $latency]] [tcl::mathfunc::max {*}[dict values $latency]] \
      [llength $early] [llength $inputs]]
    if {[llength $early] == 0} {
      return
    }
    foreach input $early {
      pad $input $cell
    }
  }
}

# The target stays at the latest leaf before any padding, so that a pad's load on its neighbours
# cannot raise it round after round. It is taken from the clk_fast and clk_line leaves: clk_host
# leaves after the repeater may arrive later, since the crossing pairs allow 80 ps and clk_host
# 70 ps more insertion than clk_fast.
set_propagated_clock [all_clocks]
set ::clock_pads 0
set latency [leaf_latencies]
set target [tcl::mathfunc::max {*}[lmap leaf $::clock_target_leaves {dict get $latency $leaf}]]
puts [format "Balance target %.1f ps, latest leaf %.1f ps." $target [tcl::mathfunc::max {*}[dict values $latency]]]
balance $::clock_branch_inputs BUFx4_ASAP7_75t_L $target 30.0 3
balance $::clock_leaf_inputs BUFx2_ASAP7_75t_L $target 20.0 5
puts "Balance: $::clock_pads delay buffers."

detailed_placement

# NON-DEFAULT RULE
# The trunk, root, upper and branch nets get double spacing on the clock layers M5 to M7. They keep the
# default width: M5 takes rectangles only, and at every via and junction a double-width wire left a
# shape that the router could not mend (run 16, 267 of 272 markers after 15 passes).
# Leaf nets keep the default rule, because their pins are reached on M1.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $units}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $units}]
}
create_ndr -name clock_spaced -width $widths -spacing $spacings
foreach net [lsort -unique $::clock_wide_nets] {
  assign_ndr -ndr clock_spaced -net [$net getName]
}

# NETS FOR THE BUILDER
# The builder only builds the pclk tree, since every other clock net is already built above.
# Its wire repair is left off, because it rebuffers the built nets too.
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [[[$block findBTerm pclk] getNet] getName]]
