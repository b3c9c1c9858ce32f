set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_port [[$block findBTerm clk_fast] getNet]

# The net reached from a clock net through buffers alone, so a gated branch never counts as clk_fast.
proc buffered_from {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# MEMORY CLOCK PINS
# Each memory clock pin goes on the nearest leaf net of the clk_fast tree, a net driven by a clock
# buffer whose loads are ungated registers, so the memory is clocked with the registers around it.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lappend leaves [list $net $driver]
}
foreach entry $::memory_clocks {
  lassign $entry memory source
  set pin [$memory findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[buffered_from $net] ne $clock_port} {
      continue
    }
    lassign [$driver getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "[$memory getName] clock on [$best getName], driver [expr {$best_distance / double($units)}] um away"
}

# TIMING REPAIR AGAINST THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(OTX_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
