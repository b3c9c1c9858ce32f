source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] gate_liberty.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set mode $::env(OTX_MODE)
set corner $::env(CORNERS)
set views $::env(OTX_VIEWS_DIR)

# The parasitics come before the constraints, so that the mean clock arrivals that the port budgets
# count from are those of the routed tree.
read_spef $views/otx.spef

# SIGN-OFF CONSTRAINTS
# The views leave the input drivers to the top level, because write_timing_model counts a clock port's
# driving cell into every arc. func.sdc drops its driver under OTX_VIEWS, shift.sdc does not, so the
# command is muted while the constraints are read.
set ::env(OTX_VIEWS) 1
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc [file dirname $::env(OTX_SDC)]/$mode.sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# The port loads come after the first read of the parasitics, which must be read again to time them.
read_spef $views/otx.spef

# CLOCK ARRIVAL
foreach clock {clk_fast clk_line clk_host pclk} {
  puts [format "views: %s %s %s mean arrival %.1f ps" $mode $corner $clock [mean_clock_arrival $clock]]
}

# PORTS ON MEMORY PATHS
# The memories have only a typical view, so an arc whose worst path starts or ends at one is an estimate.
set estimates {}
set timed 0
foreach port [get_ports *] {
  foreach delay {max min} {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay]
      set end endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay]
      set end startpoint
    }
    foreach path $paths {
      incr timed
      set pin [get_property $path $end]
      if {[get_property $pin is_port]} continue
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend estimates [get_full_name $port]
      }
    }
  }
}
if {$timed == 0} {
  error "no port path found"
}
set estimates [lsort -unique -dictionary $estimates]
puts "views: $mode $corner $timed port paths, [llength $estimates] ports on memory paths ($estimates)"

# TIMING ABSTRACT
set lib $views/otx_${mode}_$corner.lib
write_timing_model -scene $corner -library_name otx_${mode}_$corner $lib
set file [open $lib]
set text [read $file]
close $file
set note "otx, $mode mode, $corner corner, without input drivers."
if {[llength $estimates]} {
  append note " The arcs of [join $estimates {, }] rest on the typical-only memory models, derated 10%, so they are estimates."
} else {
  append note " No port arc rests on the typical-only memory models."
}
if {![regsub {comment\s*: "";} $text "comment : \"$note\";" text]} {
  error "no library comment in $lib"
}
set file [open $lib w]
puts -nonewline $file $text
close $file

# CONSTRAINTS FOR THE TOP LEVEL
# Written once a mode, from the SS session, so each port delay refers to the register nearest the SS mean.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/otx_$mode.sdc
}

# ABSTRACT
# Every occupied layer is blocked over the whole block except the M7 band, which the top level routes in.
if {$corner eq "slow" && $mode eq "func"} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set band {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      set band [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
    }
  }
  if {$band eq ""} {
    error "no M7 band in the database"
  }
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($units)}]
  set height [expr {[$die yMax] / double($units)}]

  set lef $views/otx.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set whole [format {LAYER M7 ;\s+RECT\s+0 0 %s %s ;} $width $height]
  set sides [format "LAYER M7 ;\n     RECT  0 0 %s %s ;\n     RECT  %s 0 %s %s ;" \
    [lindex $band 0] $height [lindex $band 1] $width $height]
  if {[regsub $whole $text $sides text] != 1} {
    error "no whole-block M7 obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "views: M7 band [lindex $band 0] to [lindex $band 1] um left free in $lef"
}
