source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_constraints.tcl]
file delete -force $::env(RESULTS_DIR)/$::env(OTX_ECO_OUTPUT).odb
set delay $::env(OTX_ECO_DELAY)
set block [ord::get_db_block]
set step [expr {$delay eq "min" ? "hold" : $::env(OTX_ECO_STEP)}]

puts [format "ECO input: %s slack %.1f ps" $delay [expr {[sta::worst_slack_cmd $delay] * 1e12}]]
report_tns

# ECO LIMIT
# An ECO mends the last few misses. A database with more failing endpoints than this goes back to the
# tree stage, because repair here would move thousands of routed cells.
set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
set limit $::env(OTX_ECO_LIMIT)
puts "ECO input: $failing failing endpoints, limit $limit"
if {$failing > $limit} {
  puts "ECO skipped: $failing failing endpoints are over the limit of $limit"
}

# SLEW
# Detailed routing lengthens some nets past what global routing estimated (run 16: 439 pins over the
# 320 ps slew limit at SS, the worst a 38 fF wire from an input buffer at the pin), so a session of its
# own repairs slew and capacitance from the extraction before the setup session. It reads the flow's
# constraints: under sign-off's, test_mode is a constant and repair_design leaves its nets alone, while
# sign-off still limits their slew (run 25: 78 clock gate SE pins at 380 ps at SS).
set slew_pins 0
set cap_pins 0
if {$step eq "slew"} {
  set slew_pins [sta::max_slew_violation_count]
  set cap_pins [sta::max_capacitance_violation_count]
  set slew_room [sta::max_slew_check_slack_limit]
  puts "ECO input: $slew_pins pins over their slew limit, $cap_pins over their capacitance limit"
  puts [format "ECO input: the tightest pin keeps %.1f%% of its slew limit" [expr {100.0 * $slew_room}]]
}
set slew_margin 5

# SLOW-CORNER SETUP IN THE HOLD SESSIONS
# Hold is repaired with only the fast corner loaded, in the functional mode and then in the shift
# mode, so repair_timing cannot see the functional setup slack at SS when it picks a driver for a hold
# buffer. It walks a failing hold path from its start and buffers the first driver whose hold-failing
# loads keep fast-corner setup slack, so a register output that feeds both a memory pin and a
# functional path took the delay for both: in run 28 the shift-mode session put a HB4xp67 between
# u_apb.table_wdata[39] and the inverter that drives the table write data and a session register,
# whose functional setup then missed by 3.6 ps at SS (the path has 315 ps of setup slack at FF, and
# its data delay is 1.68 times the FF delay at SS). The setup session, which loads the slow corner
# and sign-off's functional constraints, therefore lists every net whose driver has less than
# hold_guard_ps of setup slack there: more than the 158 ps that one HB4xp67 took at SS in run 28.
# The hold sessions mark those nets do-not-touch, so repair_timing passes over them; a failing hold
# endpoint whose own net is on the list first gets a buffer of its own beside it, whose output net
# can take the delay.
set hold_guard_ps 180
proc hold_guard_file {name} {
  return $::env(RESULTS_DIR)/$name.setup_nets
}
proc hold_guard_write {block} {
  set nets [dict create]
  set drivers 0
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    incr drivers
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $::hold_guard_ps} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict set nets [[sta::sta_to_db_net $net] getName] 1
  }
  if {$drivers == 0} {
    error "ECO: no cell output pins found for the setup net list"
  }
  set file [open [hold_guard_file $::env(OTX_ECO_OUTPUT)] w]
  foreach name [lsort [dict keys $nets]] {
    puts $file $name
  }
  close $file
  puts "ECO: [dict size $nets] nets of $drivers drivers have less than $::hold_guard_ps ps of setup slack at SS"
}
proc hold_guard_begin {block} {
  set list [hold_guard_file $::env(OTX_ECO_SETUP_NETS)]
  if {![file exists $list]} {
    error "ECO: the setup session's net list $list is missing"
  }
  set file [open $list]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set held [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set held $name $net
    }
  }
  # Failing hold endpoints on a listed net get a buffer of their own. Its name starts with a letter,
  # since the netlist view is Verilog (run 30: names led by the session's "5_" failed its read-back). A buffer's input loads the net
  # less than the pin it replaces, which can speed up the net's other loads past the margin, so the
  # search repeats until no failing endpoint is left on a listed net.
  set split 0
  set unit [$block getDbUnitsPerMicron]
  for {set round 0} {$round < 10} {incr round} {
    set found 0
    foreach path [find_timing_paths -path_delay min -slack_max $::env(OTX_ECO_HOLD_MARGIN) \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || ![dict exists $held [[sta::sta_to_db_net $net] getName]]} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name eco_split_$::env(OTX_ECO_OUTPUT)_$split \
        -net_name eco_split_net_$::env(OTX_ECO_OUTPUT)_$split
      incr split
      incr found
    }
    if {$found == 0} {
      break
    }
  }
  if {$found > 0} {
    error "ECO: failing hold endpoints still on listed nets after $round rounds of buffers"
  }
  dict for {name net} $held {
    $net setDoNotTouch 1
  }
  puts "ECO: [dict size $held] nets with less than $::hold_guard_ps ps of setup slack at SS held; $split failing hold endpoints on them given a buffer of their own"
  return $held
}
proc hold_guard_end {held} {
  dict for {name net} $held {
    $net setDoNotTouch 0
  }
}

# REPAIR
# Only moved, resized and new cells are placed again, and only their nets are routed again.
if {$step eq "slew"} {
  set needed [expr {$slew_pins > 0 || $cap_pins > 0 || $slew_room < $slew_margin / 100.0}]
} elseif {$step eq "setup"} {
  # Setup is repaired whenever the worst path is inside the margin, failing or not.
  set needed [expr {$failing > 0 || [sta::worst_slack_cmd max] * 1e12 < $::env(OTX_ECO_SETUP_MARGIN)}]
} else {
  set needed [expr {$failing > 0}]
}
if {$needed && $failing <= $limit} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # The flow's list of cells not to use holds here too (run 18: without it repair_design buffered long
  # wires with HB1xp67, and 115 pins at SS missed the slew limit and 9 the capacitance limit). Hold
  # repair may use the delay cells, which the list bars with the other *xp* cells.
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  global_route -start_incremental
  if {$step eq "slew"} {
    # The session loads both corners, because the fast corner's input pins load a net more at the same
    # wire capacitance: in run 28 a 162-load net read 160.6 fF at FF against 139.7 fF at SS in
    # sign-off, and its far pins 324.3 ps of slew at FF against 300.4 ps at SS, over the 320 ps limit at
    # FF alone, which a slow-corner session did not see. A pin inside the margin is repaired even when
    # none is over the limit.
    repair_design -slew_margin $slew_margin -cap_margin 5 -verbose

    # LONG ROUTED WIRES
    # repair_design places buffers by its own estimate of a net's wire, which on some long routed nets
    # reads well below the extraction (run 19: 48 load pins still over the limit after it, up to 370 ps,
    # each unchanged in sign-off). Each net that still misses gets one buffer halfway between its driver
    # and the centre of its loads. The limit is lowered by the margin first, so that a pin inside the
    # margin is buffered too (run 32: _61950_/B read 319.5 ps here and 320.0 ps in sign-off).
    set_max_transition [expr {[sta::max_slew_check_limit] * (1.0 - $slew_margin / 100.0)}] [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -violators -digits 1
    set slew_report [utl::teeStringEnd]
    set slew_nets [dict create]
    foreach line [split $slew_report "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        # The report prints names without the database's escapes before brackets.
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        set term NULL
        if {$split < 0} {
          set term [$block findBTerm $pin_name]
        } elseif {$inst ne "NULL"} {
          set term [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        }
        if {$term eq "NULL"} {
          error "ECO: slew report names $pin_name, which is neither a cell pin nor a port"
        }
        dict set slew_nets [[$term getNet] getName] 1
      }
    }
    set wire_buffers 0
    foreach net_name [dict keys $slew_nets] {
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        puts "ECO: net $net_name misses its slew limit but has no driving cell"
        continue
      }
      set x 0
      set y 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found load_x load_y
          incr x $load_x
          incr y $load_y
          incr loads
        }
      }
      if {$loads == 0} {
        puts "ECO: net $net_name misses its slew limit but drives no cell"
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set unit [$block getDbUnitsPerMicron]
      set middle [list [expr {($driver_x + $x / $loads) / 2.0 / $unit}] [expr {($driver_y + $y / $loads) / 2.0 / $unit}]]

      # A buffer that drives the net now keeps its strength beyond the new one (run 32: a BUFx5 with 61
      # loads read 308.9 ps at its far pins).
      set buffer_cell BUFx4_ASAP7_75t_L
      set driver_master [[$driver getInst] getMaster]
      if {[regexp {^BUFx([0-9]+)} [$driver_master getName] -> strength] && $strength > 4} {
        set buffer_cell [$driver_master getName]
      }
      insert_buffer -net [get_nets $net_name] -buffer_cell $buffer_cell -location $middle \
        -buffer_name eco_wire$wire_buffers -net_name eco_wire_net$wire_buffers
      incr wire_buffers
    }
    puts "ECO: [dict size $slew_nets] nets inside the slew margin after repair_design, $wire_buffers buffers added"
  } elseif {$step eq "setup"} {
    # Only sizing, threshold swaps and pin swaps repair setup here. A new net has no parasitics in this
    # session (EST-0027, a wire-load model without wire), so a clone or buffer is timed as if its wire
    # were free (run 19: a clone that drove 24.7 fF of routed wire left func setup at -68.5 ps at SS).
    # The margin covers what the route of the resized cells' nets and sign-off's extraction change:
    # the second pass read +5.4 ps after sizing with a 5 ps margin in runs 28 and 30a, and sign-off read
    # -3.6 ps (run 28) and the flow's final extraction -12.0 ps (run 30a, u_notional.middle[16]).
    repair_timing -setup -setup_margin $::env(OTX_ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
  } else {
    unset_dont_use [get_lib_cells */HB*]
    set held [hold_guard_begin $block]
    repair_timing -hold -hold_margin $::env(OTX_ECO_HOLD_MARGIN) -verbose
    hold_guard_end $held
  }
  # A cell sized up in place overlaps its neighbours until it is legalized, so only cells that kept
  # their place and master are locked (run 17: five overlaps from resized cells left locked).
  # Only the cells locked here are set PLACED again; the macros keep their own status (run 18: all nine
  # came out PLACED).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The repair itself leaves no wire on the nets that it edits (run 16: none of the nets of the 63 cells
  # that setup repair changed had one), so the nets to route are counted apart from the wires removed here.
  set changed 0
  set nets [dict create]
  set destroyed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      dict set nets [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  puts "ECO: $changed new, moved or resized cells on [dict size $nets] nets; wires removed here on $destroyed of them"

  global_route -end_incremental

  # Detailed routing runs after the last repair session, in sessions of its own (flow/eco_route.tcl).
  orfs_write_db $::env(RESULTS_DIR)/$::env(OTX_ECO_OUTPUT).odb
} else {
  file copy -force $::env(RESULTS_DIR)/$::env(OTX_ECO_INPUT).odb $::env(RESULTS_DIR)/$::env(OTX_ECO_OUTPUT).odb
}
if {$step eq "setup"} {
  hold_guard_write $block
}
