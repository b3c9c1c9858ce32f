# Layer settings made at the floorplan live only in that session, so global routing sets them again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK CELLS
# Repair in this stage legalizes the cells it touches with their neighbours, and a clock net with a moved
# cell is routed again incrementally, where the clock layer range is not applied (run 24: 17 nets above
# the leaves, up to 100 um of M3 and M4 on the clk_host repeater's net). The tree's cells are fixed
# first, so that their nets keep the first route.
set fixed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "Clock cells fixed before global routing: $fixed"
