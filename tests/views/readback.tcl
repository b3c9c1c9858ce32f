if {[catch {
  set views $::env(OTX_VIEWS_DIR)
  set sdc $::env(OTX_READBACK_SDC)
  set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  # SS LIBRARIES
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    lappend libraries $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
      $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend libraries $kit/$memory.lib
  }
  foreach file [concat $libraries $views/otx.v $views/otx.spef $sdc] {
    if {![file readable $file]} {
      error "missing file $file"
    }
  }
  foreach library $libraries {
    read_liberty $library
  }

  # NETLIST, PARASITICS, CONSTRAINTS
  puts "readback: design begin"
  read_verilog $views/otx.v
  link_design otx
  read_spef $views/otx.spef
  read_sdc $sdc
  puts "readback: design end"

  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_property $clock name]
  }
  puts "readback: [llength $clocks] clocks ([lsort $clocks])"
  puts [format "readback: worst setup slack %.1f, worst hold slack %.1f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} message]} {
  puts "readback: error $message"
  exit 1
}
puts "readback: done"
exit 0
