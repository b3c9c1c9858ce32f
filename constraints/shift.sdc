source /opt/signoff/sdc.tcl

proc divider_gate {name} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_${name}_gate.*]
  if {[llength $gates] != 1} {
    error "expected one ${name} divider gate, found [llength $gates]"
  }
  return [get_pins -of_objects $gates -filter "direction == output"]
}

# CLOCKS
create_clock -name clk_fast -period 10000 [get_ports clk_fast]

# test_mode opens both divider gates, so every core register shifts on clk_fast. OpenSTA passes no edge
# through a gate whose test enable is held high, so the gate outputs get clocks of their own.
create_generated_clock -name clk_line -source [get_ports clk_fast] -divide_by 1 -combinational [divider_gate line]
create_generated_clock -name clk_host -source [get_ports clk_fast] -divide_by 1 -combinational [divider_gate host]

create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# TEST CONTROLS
# Shift mode bypasses the dividers and the reset synchronisers.
set_case_analysis 1 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # The tester holds scan_en high through the shift.
  set_case_analysis 1 [get_ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# Every port is budgeted at half the shift period against the clock of its interface.
set outside [at_mean_arrival clk_fast]
# Chain 15 shifts on pclk, the others on clk_fast.
set fast_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*] fill_valid fill_data[*] test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] rst_n div_rst_n}]
set fast_outputs [get_ports {req0_ready req1_ready fill_ready xlgmii0_* xlgmii1_* phase_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 5000 $fast_inputs
set_input_delay {*}$outside -min 0 $fast_inputs
set_output_delay {*}$outside -max 5000 $fast_outputs
set_output_delay {*}$outside -min 0 $fast_outputs

set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# CROSSINGS
# Chains never cross between pclk and the core clocks, so the only paths between them are functional
# handshakes, bounded as in functional mode.
# Commands into the core are bounded to one fast period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_fast]
# Read data into the APB slave is bounded to one fast period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_fast] -to [get_clocks pclk]
# No hold requirement exists from pclk into the unrelated clk_fast.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_fast]
# No hold requirement exists from clk_fast into the unrelated pclk.
set_false_path -hold -from [get_clocks clk_fast] -to [get_clocks pclk]

# RESETS
# The tester holds every reset pin inactive while the chains shift, so in this mode the pins are
# constants. Timed as inputs, the direct path from div_rst_n into its synchroniser needed hold delay at
# FF that the one fast period of functional mode does not leave at SS.
set_case_analysis 1 [get_ports {rst_n div_rst_n presetn}]
