# CLOCKS
foreach clock {clk_checks clk_header clk_stage2 clk_registers} {
  create_clock -name $clock -period 800 [get_ports $clock]
}
