source $::env(OTX_REGIONS)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# OWNERS
# Flops of a port's queue and encoder are found by name. Clock gates belong to the clock tree and join
# no group.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

set members {}
set endpoints {}
foreach inst [$block getInsts] {
  if {![sequential $inst]} {
    continue
  }
  set name [plain_name $inst]
  set found other
  dict for {port settings} $port_regions {
    if {[regexp [dict get $settings cells] $name]} {
      set found $port
    }
  }
  set clock_gate [string match ICG* [[$inst getMaster] getName]]
  if {$found ne "other" && !$clock_gate} {
    dict lappend members $found $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      dict lappend endpoints $found [$iterm getNet]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set found other
  dict for {port settings} $port_regions {
    if {[string match [dict get $settings outputs] [$bterm getName]]} {
      set found $port
    }
  }
  dict lappend endpoints $found [$bterm getNet]
}

# Cells that a region's input pins drive directly.
dict for {port settings} $port_regions {
  foreach name [dict get $settings inputs] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "region $port names no port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact [dict get $members $port] [$iterm getInst]] < 0} {
        dict lappend members $port [$iterm getInst]
      }
    }
  }
}

# FAN-IN CONES
# Logic joins a port's group only when every register and output it feeds belongs to that port.
set label {}
dict for {found nets} $endpoints {
  set visited {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
          continue
        }
        dict set label $inst $found 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
}
dict for {inst owners} $label {
  if {[dict size $owners] == 1 && [set found [lindex [dict keys $owners] 0]] ne "other"} {
    dict lappend members $found $inst
  }
}

# REGIONS
# The free area counts the rows inside the box less the fixed cells on them.
proc overlap_area {bounds box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {min([$bounds xMax], $x1) - max([$bounds xMin], $x0)}]
  set dy [expr {min([$bounds yMax], $y1) - max([$bounds yMin], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

dict for {port settings} $port_regions {
  if {![dict exists $members $port]} {
    error "no flop matches [dict get $settings cells] for region $port"
  }
  set box {}
  foreach value [dict get $settings box] {
    lappend box [expr {round($value * $units)}]
  }
  set free 0.0
  foreach row [$block getRows] {
    set free [expr {$free + [overlap_area [$row getBBox] $box]}]
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set free [expr {$free - [overlap_area [$inst getBBox] $box]}]
    }
  }

  set area 0.0
  set flops 0
  foreach inst [dict get $members $port] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr flops [sequential $inst]
  }
  set cells [llength [dict get $members $port]]
  set fill [expr {$area / $free}]
  puts [format "Region %s: %d cells (%d flops), %.0f um2 in %.0f um2 free, %.1f%%" $port $cells $flops \
    [expr {$area / $units / $units}] [expr {$free / $units / $units}] [expr {100 * $fill}]]
  if {$fill > $::env(PLACE_DENSITY)} {
    error "region $port is filled to [format %.2f $fill], above the placement density $::env(PLACE_DENSITY)"
  }

  set region [odb::dbRegion_create $block $port]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $port]
  foreach inst [dict get $members $port] {
    $group addInst $inst
  }
}
