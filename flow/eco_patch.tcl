source $::env(SCRIPTS_DIR)/load.tcl
file delete -force $::env(OTX_PATCH_OUTPUT)
read_db $::env(OTX_PATCH_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Names in the database keep the Verilog escapes before brackets, while reports and hand-written
# lists usually drop them, so a name is tried as written and then escaped.
proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc database_name {token} {
  if {[string index $token 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $token 1 end]]
  }
  return $token
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# CONE NETLIST
set file [open $::env(OTX_PATCH_NETLIST)]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
regsub -all -line {//.*$} $text {} text
regsub -all {\(\*.*?\*\)} $text {} text
set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[0-9]+|\S} $text]

# Statements
set statements {}
set statement {}
foreach token $tokens {
  if {$token eq ";"} {
    lappend statements $statement
    set statement {}
  } else {
    lappend statement $token
  }
}
if {$statement ne {}} {
  lappend statements $statement
}

proc cone_reference {statement index} {
  set token [lindex $statement $index]
  if {[regexp {^1'[sS]?[bBhHdDoO]0*([01])$} $token -> value]} {
    return [list "1'h$value" [expr {$index + 1}]]
  }
  if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $token]} {
    error "eco_patch: cannot read '$token' in the cone netlist statement: [join $statement]"
  }
  set name [database_name $token]
  if {[lindex $statement $index+1] eq "\["} {
    set bit [lindex $statement $index+2]
    if {![string is integer -strict $bit] || [lindex $statement $index+3] ne "\]"} {
      error "eco_patch: only single-bit selects are read, not in: [join $statement]"
    }
    return [list "$name\[$bit\]" [expr {$index + 4}]]
  }
  return [list $name [expr {$index + 1}]]
}

# Ports, wires and cells
set module ""
set ports [dict create]
set buses [dict create]
set cells [dict create]
set pins {}
set aliases {}
foreach statement $statements {
  set keyword [lindex $statement 0]
  switch -- $keyword {
    module {
      if {$module ne ""} {
        error "eco_patch: the cone netlist holds more than one module"
      }
      set module [lindex $statement 1]
    }
    endmodule {
    }
    input - output - wire {
      set index 1
      set bits {{}}
      if {[lindex $statement 1] eq "\["} {
        lassign [lrange $statement 2 4] high colon low
        if {$colon ne ":" || [lindex $statement 5] ne "\]"} {
          error "eco_patch: cannot read the range in: [join $statement]"
        }
        set bits {}
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend bits "\[$bit\]"
        }
        set index 6
      }
      foreach token [lrange $statement $index end] {
        if {$token eq ","} {
          continue
        }
        set name [database_name $token]
        if {[llength $bits] > 1} {
          dict set buses $name 1
        }
        if {$keyword ne "wire"} {
          foreach bit $bits {
            dict set ports $name$bit $keyword
          }
        }
      }
    }
    assign {
      lassign [cone_reference $statement 1] left index
      if {[lindex $statement $index] ne "="} {
        error "eco_patch: cannot read: [join $statement]"
      }
      lassign [cone_reference $statement [incr index]] right index
      if {$index != [llength $statement]} {
        error "eco_patch: only plain assignments are read, not: [join $statement]"
      }
      lappend aliases [list $left $right]
    }
    inout - reg - parameter - always - initial {
      error "eco_patch: the cone netlist is not a mapped netlist: [join $statement]"
    }
    default {
      set name [database_name [lindex $statement 1]]
      if {[lindex $statement 2] ne "(" || [lindex $statement end] ne ")"} {
        error "eco_patch: cannot read the instance statement: [join $statement]"
      }
      if {[dict exists $cells $name]} {
        error "eco_patch: instance $name appears twice in the cone netlist"
      }
      dict set cells $name $keyword
      set index 3
      while {$index < [llength $statement] - 1} {
        if {[lindex $statement $index] eq ","} {
          incr index
          continue
        }
        if {[lindex $statement $index] ne "." || [lindex $statement $index+2] ne "("} {
          error "eco_patch: only named pin connections are read, not in: [join $statement]"
        }
        set pin [lindex $statement $index+1]
        incr index 3
        if {[lindex $statement $index] eq ")"} {
          incr index
          continue
        }
        lassign [cone_reference $statement $index] net index
        if {[lindex $statement $index] ne ")"} {
          error "eco_patch: only scalar connections are read, not in: [join $statement]"
        }
        incr index
        lappend pins [list $name $pin $net]
      }
    }
  }
}
if {$module ne "otx_eco_cone"} {
  error "eco_patch: the cone netlist's module is '$module', not otx_eco_cone"
}

# CONE NETS
# Names that assign statements join form one class, which becomes one net.
array set parent {}
proc class_of {name} {
  while {[info exists ::parent($name)]} {
    set name $::parent($name)
  }
  return $name
}
foreach alias $aliases {
  lassign $alias left right
  set left [class_of $left]
  set right [class_of $right]
  if {$left ne $right} {
    set parent($left) $right
  }
}
foreach name [concat [dict keys $ports] [lmap pin $pins {lindex $pin 2}]] {
  if {[dict exists $buses $name]} {
    error "eco_patch: bus $name is connected whole to a single-bit pin"
  }
}

set classes [dict create]
proc class_add {class kind member} {
  if {![dict exists $::classes $class]} {
    dict set ::classes $class [dict create drivers {} loads {} input {} output {} constant {}]
  }
  dict set ::classes $class $kind [linsert [dict get $::classes $class $kind] end $member]
}
foreach pin $pins {
  lassign $pin name pin_name net
  set master [$db findMaster [dict get $cells $name]]
  if {$master eq "NULL"} {
    error "eco_patch: no master [dict get $cells $name] for cone instance $name"
  }
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "eco_patch: [dict get $cells $name] has no pin $pin_name (cone instance $name)"
  }
  class_add [class_of $net] [expr {[$mterm getIoType] eq "OUTPUT" ? "drivers" : "loads"}] [list $name $pin_name]
}
dict for {name direction} $ports {
  class_add [class_of $name] $direction $name
}
foreach name {1'h0 1'h1} {
  if {[dict exists $classes [class_of $name]]} {
    class_add [class_of $name] constant $name
  }
}
# One driver per net
dict for {class members} $classes {
  set driven [expr {[llength [dict get $members drivers]] + [llength [dict get $members input]]
                    + [llength [dict get $members constant]]}]
  if {$driven > 1} {
    error "eco_patch: cone net $class has $driven drivers"
  }
  if {$driven == 0 && [llength [dict get $members loads]] + [llength [dict get $members output]] > 0} {
    error "eco_patch: cone net $class has no driver"
  }
}

# MAP
set port_names [dict create]
dict for {name direction} $ports {
  dict set port_names [plain_name $name] $name
}
set fields_of_kind {net 4 port 3 drive 4 clock 3}
set sources [dict create]
set drives {}
set clock_ports {}
set macro_pins {}
set mapped [dict create]
set problems {}
set file [open $::env(OTX_PATCH_MAP)]
set lines [split [read $file] "\n"]
close $file
set number 0
foreach line $lines {
  incr number
  set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[llength $fields] == 0} {
    continue
  }
  lassign $fields port kind first second
  set where "map line $number ([join $fields])"
  if {![dict exists $fields_of_kind $kind] || [llength $fields] != [dict get $fields_of_kind $kind]} {
    lappend problems "$where: not a net, port, drive or clock line"
    continue
  }
  set plain [plain_name $port]
  if {![dict exists $port_names $plain]} {
    lappend problems "$where: the cone has no port $port"
    continue
  }
  set port [dict get $port_names $plain]
  dict set mapped $port 1
  set direction [dict get $ports $port]
  if {($kind eq "drive") != ($direction eq "output")} {
    lappend problems "$where: $plain is an $direction of the cone"
    continue
  }
  if {$kind ne "drive" && [dict exists $sources $port]} {
    lappend problems "$where: $plain is mapped twice"
    continue
  }

  if {$kind eq "port"} {
    set bterm [$block findBTerm $first]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [plain_name $first]]
    }
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "$where: no port $first with a net"
      continue
    }
    # A hold buffer can sit between a port and its input buffer (apb_paddr[5]), so buffers are followed
    # as long as each is the only load of its input net.
    set net [$bterm getNet]
    while {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 1} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] || [[$buffer findITerm Y] getNet] eq "NULL"} {
        break
      }
      set net [[$buffer findITerm Y] getNet]
    }
    dict set sources $port $net
    continue
  }

  set inst [find_instance $block $first]
  if {$inst eq "NULL"} {
    lappend problems "$where: no instance $first in the database"
    continue
  }
  if {$kind eq "clock"} {
    set second CLK
  }
  set iterm [$inst findITerm $second]
  if {$iterm eq "NULL"} {
    lappend problems "$where: [$inst getName] ([[$inst getMaster] getName]) has no pin $second"
    continue
  }
  if {$kind eq "drive"} {
    if {![$iterm isInputSignal]} {
      lappend problems "$where: [$inst getName]/$second is not an input pin"
      continue
    }
    if {[lsearch -exact -index 1 $drives $iterm] >= 0} {
      lappend problems "$where: [$inst getName]/$second is driven by two lines"
      continue
    }
    lappend drives [list $port $iterm]
    continue
  }
  if {[$iterm getNet] eq "NULL"} {
    lappend problems "$where: [$inst getName]/$second has no net"
    continue
  }
  dict set sources $port [$iterm getNet]
  if {$kind eq "clock"} {
    lappend clock_ports $port
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
dict for {port direction} $ports {
  if {![dict exists $mapped $port]} {
    lappend problems "cone $direction [plain_name $port] has no map line"
  }
}
# Flop clocks
foreach pin $pins {
  lassign $pin name pin_name net
  if {[string match DFFHQN* [dict get $cells $name]] && $pin_name eq "CLK"} {
    set clock_inputs [dict get $classes [class_of $net] input]
    if {[llength $clock_inputs] == 0 || [lindex $clock_inputs 0] ni $clock_ports} {
      lappend problems "cone flop $name is not clocked by a port with a clock line"
    }
  }
}
if {[llength $problems] > 0} {
  error "eco_patch: the map does not fit the cone and the database:\n  [join $problems "\n  "]"
}

# MASTERS
set masters [dict create]
set flops 0
set gates 0
dict for {name master_name} $cells {
  if {[string match DFFHQN* $master_name]} {
    set master_name [string map {DFFHQN SDFH} $master_name]
    incr flops
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master_name]} {
    error "eco_patch: cone instance $name is a $master_name, which has no scan flop"
  } else {
    incr gates
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_patch: no master $master_name"
  }
  if {[$block findInst eco13_$name] ne "NULL"} {
    error "eco_patch: instance eco13_$name is in the database already"
  }
  dict set masters $name $master
}

# MACRO PINS READ BY THE CONE
# Access points are kept per master pin and pin access pattern, so the master pin's list includes the
# points of the other instances' patterns.
foreach iterm $macro_pins {
  set net [$iterm getNet]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set routed [expr {[$net getWire] eq "NULL" ? "no routed wire" : "a routed wire"}]
  puts "Macro pin $pin_name: net [$net getName] with $routed and [llength [$net getITerms]] pins"
  set points {}
  foreach point [$iterm getPrefAccessPoints] {
    lappend points "[$point getPoint] [[$point getLayer] getName]"
  }
  puts "Macro pin $pin_name: preferred access points [expr {[llength $points] ? [join $points ", "] : "none"}]"
  set mpins [[$iterm getMTerm] getMPins]
  set points {}
  foreach point [$block getAccessPoints] {
    if {[$point getMPin] in $mpins} {
      lappend points "([$point getPoint]) [[$point getLayer] getName]"
    }
  }
  puts "Macro pin $pin_name: [llength $points] access points on the master pin [join $points ", "]"
}

remove_fillers
global_route -start_incremental

# CELLS
set new_cells [dict create]
dict for {name master} $masters {
  dict set new_cells $name [odb::dbInst_create $block $master eco13_$name]
}

# NETS
# A class with a cone input takes the mapped net, and each constant net gets a tie cell of its own.
set changed [dict create]
set nets_created 0
set ties 0
set class_nets [dict create]
dict for {class members} $classes {
  set inputs [dict get $members input]
  set outputs [dict get $members output]
  set constant [dict get $members constant]
  set loads [dict get $members loads]
  if {[llength $loads] + [llength $outputs] + [llength [dict get $members drivers]] == 0} {
    continue
  }
  if {[llength $inputs] > 0} {
    set net [dict get $sources [lindex $inputs 0]]
    if {[llength $loads] > 0} {
      dict set changed [$net getName] $net
    }
  } else {
    if {[llength $outputs] > 0} {
      set name [lindex $outputs 0]
    } elseif {$constant ne ""} {
      set name [expr {$constant eq "1'h1" ? "tie_high_$ties" : "tie_low_$ties"}]
    } else {
      set name $class
    }
    if {[$block findNet eco13_net_$name] ne "NULL"} {
      error "eco_patch: net eco13_net_$name is in the database already"
    }
    set net [odb::dbNet_create $block eco13_net_$name]
    incr nets_created
    if {$constant ne ""} {
      set tie [expr {$constant eq "1'h1" ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}]
      set tie_name [expr {$constant eq "1'h1" ? "tie_high_$ties" : "tie_low_$ties"}]
      set tie_cell [odb::dbInst_create $block [$db findMaster [lindex $tie 0]] eco13_$tie_name]
      if {$tie_cell eq "NULL"} {
        error "eco_patch: cannot add tie cell eco13_$tie_name"
      }
      [$tie_cell findITerm [lindex $tie 1]] connect $net
      dict set new_cells $tie_name $tie_cell
      incr ties
    }
  }
  dict set class_nets $class $net
  foreach member [concat [dict get $members drivers] $loads] {
    lassign $member cell pin
    [[dict get $new_cells $cell] findITerm $pin] connect $net
  }
}

# Every mapped net was looked up before this point, so a D net that one line reads and another
# line replaces keeps the cone's loads.
foreach drive $drives {
  lassign $drive port iterm
  set class [class_of $port]
  set net [dict get $class_nets $class]
  set old [$iterm getNet]
  if {$old eq $net} {
    continue
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changed [$old getName] $old
  }
  $iterm connect $net
  if {[llength [dict get $classes $class input]] > 0} {
    dict set changed [$net getName] $net
  }
}
# Nets left without loads
set unloaded {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend unloaded $name
  }
}
if {[llength $unloaded] > 0} {
  puts "eco_patch: [llength $unloaded] existing nets keep no load after the drive lines: [join $unloaded {, }]"
}

# WANTED POINTS
# A new cell goes to the mean of the existing pins that drive its inputs or load its outputs, and a
# cell joined only to new cells to the mean of its placed neighbours, round by round. Clock pins are
# left out, because a new flop would otherwise sit on its leaf buffer rather than by its logic.
proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set new_names [dict create]
dict for {name inst} $new_cells {
  dict set new_names $inst $name
}
set wanted [dict create]
set neighbours [dict create]
dict for {name inst} $new_cells {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {$other eq $iterm || [$other isOutputSignal] == $output} {
        continue
      }
      if {[dict exists $new_names [$other getInst]]} {
        lappend others [dict get $new_names [$other getInst]]
      } else {
        lassign [$other getAvgXY] found x y
        if {!$found} {
          set box [[$other getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      if {([$bterm getIoType] eq "INPUT") != $output} {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {[llength $points] > 0} {
    dict set wanted $name [mean_point $points]
  }
  dict set neighbours $name $others
}
# Rounds over new neighbours
while {[dict size $wanted] < [dict size $new_cells]} {
  set found [dict create]
  dict for {name others} $neighbours {
    if {[dict exists $wanted $name]} {
      continue
    }
    set points [lmap other $others {
      if {![dict exists $wanted $other]} {
        continue
      }
      dict get $wanted $other
    }]
    if {[llength $points] > 0} {
      dict set found $name [mean_point $points]
    }
  }
  if {[dict size $found] == 0} {
    error "eco_patch: [expr {[dict size $new_cells] - [dict size $wanted]}] cone cells reach no existing pin"
  }
  set wanted [dict merge $wanted $found]
}

# Start locations
set core [$block getCoreArea]
dict for {name point} $wanted {
  set inst [dict get $new_cells $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {round([lindex $point 0] - $width / 2.0)}]
  set y [expr {round([lindex $point 1] - $height / 2.0)}]
  $inst setOrient R0
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - $width, $x))}] \
    [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
  $inst setPlacementStatus PLACED
}

# LEGALIZE
# Only the cells locked here are set PLACED again, so the macros keep their own status.
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names $inst]} {
    continue
  }
  dict set before $inst [list [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Moves and displacement
set moved 0
dict for {inst place} $before {
  if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
  }
}
set unit [$block getDbUnitsPerMicron]
set largest 0.0
set farthest ""
dict for {name point} $wanted {
  set box [[dict get $new_cells $name] getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $point 0])
                       + abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $point 1])) / $unit}]
  if {$distance > $largest} {
    set largest $distance
    set farthest eco13_$name
  }
}
puts [format "eco_patch: largest displacement %.2f um (%s), %d existing cells moved" $largest $farthest $moved]
if {$moved > 0} {
  error "eco_patch: detailed placement moved $moved existing cells"
}
check_placement

# CLOCK LEAVES
# The map names one register's clock for each group of new flops, and 36 of them on that register's
# leaf tripled its load (16 to 52 sinks, 28 ps later at SS with placement wiring). Each new flop
# therefore joins the leaf of the nearest flop under the same clock gate, and a leaf takes at most
# leaf_limit new flops.
set leaf_limit 4
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName] $inverted"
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
      return "gate [$inst getName] $inverted"
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverted [expr {1 - $inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set leaf_flops [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names $inst] && [string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend leaf_flops [[$inst findITerm CLK] getNet] $inst
  }
}
set sources [dict create]
dict for {net members} $leaf_flops {
  dict lappend sources [clock_source $net] $net
}
set leaf_count [dict create]
set mapped_clocks [dict create]
foreach name [lsort [dict keys $new_cells]] {
  set flop [dict get $new_cells $name]
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  set clock_pin [$flop findITerm CLK]
  set mapped [$clock_pin getNet]
  dict set mapped_clocks [$mapped getName] $mapped
  set source [clock_source $mapped]
  if {$source eq "" || ![dict exists $sources $source]} {
    error "eco_patch: no leaf under the clock source of [$mapped getName] for [$flop getName]"
  }
  lassign [$flop getLocation] x y
  set best ""
  foreach net [dict get $sources $source] {
    if {[dict exists $leaf_count $net] && [dict get $leaf_count $net] >= $leaf_limit} {
      continue
    }
    foreach candidate [dict get $leaf_flops $net] {
      lassign [$candidate getLocation] candidate_x candidate_y
      set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $net
        set nearest $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco_patch: every leaf under [lindex $source 1] has $leaf_limit new flops already"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr leaf_count $best
  puts "Clock leaf: [$flop getName] on [$best getName]"
}
dict for {name net} $mapped_clocks {
  if {![dict exists $leaf_count $net]} {
    dict unset changed $name
  }
}
dict for {net count} $leaf_count {
  dict set changed [$net getName] $net
}
puts "eco_patch: [dict size $leaf_count] clock leaves take the new flops"

# SCAN CHAINS
# A scan path can pass hold buffers between two flops. The new flop takes the place of the next flop's
# SI pin at the end of that path, so the buffers keep their net and the next flop follows the new one.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net test_mode} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$inst findITerm SE] getNet] eq $test_mode} {
      return [$inst getName]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Chain order as stitched
set successor [dict create]
set flops_on_clock [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend flops_on_clock [[$inst findITerm CLK] getNet] $inst
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      if {[dict exists $successor $cell]} {
        error "eco_patch: [$cell getName] feeds two SI pins"
      }
      dict set successor $cell $inst
      break
    }
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
}

set test_mode [[$block findBTerm test_mode] getNet]
set roots [dict create]
set insertions 0
foreach name [lsort [dict keys $new_cells]] {
  set flop [dict get $new_cells $name]
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  # Candidates on the clock net, else on the clock tree
  set clock [[$flop findITerm CLK] getNet]
  set candidates {}
  if {[dict exists $flops_on_clock $clock]} {
    set candidates [dict get $flops_on_clock $clock]
  } else {
    if {[dict size $roots] == 0} {
      foreach net [dict keys $flops_on_clock] {
        dict set roots $net [clock_root $net $test_mode]
      }
    }
    set root [clock_root $clock $test_mode]
    dict for {net root_of_net} $roots {
      if {$root ne "" && $root_of_net eq $root} {
        lappend candidates {*}[dict get $flops_on_clock $net]
      }
    }
  }

  # A synchroniser's stages shift as one unit, so nothing goes between its first and second stage.
  lassign [$flop getLocation] x y
  set previous ""
  foreach candidate $candidates {
    if {![dict exists $successor $candidate]
        || [regexp {(^|\.)u_[^.]*sync\.stage\[0\]} [plain_name [$candidate getName]]]} {
      continue
    }
    lassign [$candidate getLocation] candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$previous eq "" || $distance < $nearest} {
      set previous $candidate
      set nearest $distance
    }
  }
  if {$previous eq ""} {
    error "eco_patch: no scan flop on the clock of [$flop getName] ([$clock getName]) to join its chain to"
  }

  # Insertion
  set next [dict get $successor $previous]
  set scan_input [$next findITerm SI]
  set scan_net [$scan_input getNet]
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block eco13_net_scan_$name]
    incr nets_created
  }
  $scan_input disconnect
  $scan_input connect [$output getNet]
  [$flop findITerm SI] connect $scan_net
  # Scan enable reaches the flops through a buffer tree (243 nets), so the new flop shares the SE net
  # of the flop before it.
  set enable [[$previous findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  dict set changed [$scan_net getName] $scan_net
  dict set changed [$enable getName] $enable
  dict set successor $previous $flop
  dict set successor $flop $next
  puts "Scan insertion: [$flop getName] after [$previous getName], before [$next getName]"
  incr insertions
}

# WIRES
set removed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
global_route -end_incremental

# Detailed routing runs later, in the flow's ECO route sessions (flow/eco_route.tcl).
orfs_write_db $::env(OTX_PATCH_OUTPUT)
if {![file exists $::env(OTX_PATCH_OUTPUT)]} {
  error "eco_patch: $::env(OTX_PATCH_OUTPUT) was not written"
}
puts "eco_patch: $flops flops, $gates gates and $ties tie cells added, $nets_created nets created,\
  [dict size $changed] existing nets rewired, $removed wires removed, $insertions scan insertions"
