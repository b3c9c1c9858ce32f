include = "signoff/otx.limits.toml"
name = "otx_eco"
design = "build/eco/signoff.json"
patience = 4

# Release 1.3: the release's routed database with the reduce-only change put in by the layout ECO.
[vars]
VARIANT = "eco"

# equiv compares the final netlist with the synthesis of the patched RTL.
[files]
synth = "build/flow/results/asap7/otx/$VARIANT/1_2_yosys.v"
odb = "build/flow/results/asap7/otx/$VARIANT/6_final.odb"
gds = "build/flow/results/asap7/otx/$VARIANT/6_final.gds"

# Netlist and base layers are left out, because the change adds cells and rewires nets: it is not a
# metal-only change. Logic is kept, so every register but those listed keeps its next state from the
# start, the CRC registers among them (see equiv in signoff/pending). The list holds the cone's cells
# (prefix eco13_), the registers whose next state the change rewrites (the drive lines of eco/cone.map),
# and the flops that follow a new scan flop in its chain (the patch log's scan insertions).
[frozen]
start = "build/flow/results/asap7/otx/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  "eco13_*",
  "u_apb.apb_pready", "u_apb.apb_pslverr", "u_apb.copy_address[4]",
  "u_apb.core_read_data[0]", "u_apb.core_read_data[9]", "u_apb.operation_address[0]",
  "u_apb.operation_address[1]", "u_apb.operation_address[2]", "u_apb.operation_address[3]",
  "u_apb.operation_address[4]", "u_apb.operation_address[5]", "u_apb.operation_address[6]",
  "u_apb.operation_data[0]", "u_apb.operation_data[10]", "u_apb.operation_data[11]",
  "u_apb.operation_data[12]", "u_apb.operation_data[13]", "u_apb.operation_data[14]",
  "u_apb.operation_data[15]", "u_apb.operation_data[16]", "u_apb.operation_data[17]",
  "u_apb.operation_data[18]", "u_apb.operation_data[19]", "u_apb.operation_data[1]",
  "u_apb.operation_data[20]", "u_apb.operation_data[21]", "u_apb.operation_data[22]",
  "u_apb.operation_data[23]", "u_apb.operation_data[24]", "u_apb.operation_data[25]",
  "u_apb.operation_data[26]", "u_apb.operation_data[27]", "u_apb.operation_data[28]",
  "u_apb.operation_data[29]", "u_apb.operation_data[2]", "u_apb.operation_data[30]",
  "u_apb.operation_data[31]", "u_apb.operation_data[3]", "u_apb.operation_data[4]",
  "u_apb.operation_data[5]", "u_apb.operation_data[6]", "u_apb.operation_data[7]",
  "u_apb.operation_data[8]", "u_apb.operation_data[9]", "u_apb.operation_table",
  "u_apb.operation_write", "u_apb.ready_delay[4]", "u_apb.request",
  "u_apb.table_row[1]", "u_apb.table_row[5]", "u_apb.table_row[8]",
  "u_apb.table_wdata[10]", "u_apb.table_wdata[11]", "u_apb.table_wdata[17]",
  "u_apb.table_wdata[24]", "u_apb.table_wdata[27]", "u_apb.table_wdata[41]",
  "u_apb.table_wdata[48]", "u_apb.table_wdata[51]", "u_apb.table_wdata[8]",
  "u_apb.table_wdata[98]", "u_apb.token_tick[0]", "u_apb.waiting",
  "u_clocks.divider_held[2]", "u_lookup.issued_port", "u_lookup.u_fill.chained",
  "u_lookup.u_fill.table_done", "u_lookup.u_session.stage3_apb_sequence", "u_lookup.u_session.stage3_enable",
  "u_lookup.u_session.stage3_position[0]", "u_lookup.u_session.sweep_row[4]", "u_lookup.u_session.u_checks.change_2[14]",
  "u_lookup.u_session.u_checks.change_2[24]", "u_lookup.u_session.u_checks.change_2[5]", "u_lookup.u_session.u_checks.lower_3[18]",
  "u_lookup.u_session.u_checks.pass", "u_lookup.u_session.u_checks.position_limit_2[1]", "u_lookup.u_session.u_checks.position_limit_2[25]",
  "u_lookup.u_session.u_checks.upper_3[0]", "u_lookup.u_session.u_checks.upper_3[22]", "u_lookup.u_session.u_checks.upper_3[30]",
]
reason = "cells of the reduce-only cone, registers whose next state it rewrites, and flops whose scan input now comes from a cone flop"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties scan_out low"

# QUEUE DEPTHS AT THE ENDS OF THE ACCEPTED RANGE
[[extra_bench]]
top = "otx_tb"
files = ["build/eco/tb/otx_tb_pkg.sv", "build/eco/tb/otx_tb.sv"]
defines = ["OTX_QUEUE_DEPTH=2"]
plusargs = ["+test=saturate", "+test=workload", "+test=cross_port"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "otx_tb"
files = ["build/eco/tb/otx_tb_pkg.sv", "build/eco/tb/otx_tb.sv"]
defines = ["OTX_QUEUE_DEPTH=6"]
plusargs = ["+test=saturate", "+test=workload", "+test=cross_port", "+test=apb_starvation"]
timescale = "1ns/1ps"

# PLANNED QUEUE DEPTH
[[extra_bench]]
top = "otx_tb"
files = ["build/eco/tb/otx_tb_pkg.sv", "build/eco/tb/otx_tb.sv"]
defines = ["OTX_QUEUE_DEPTH=4"]
plusargs = ["+test=cross_port", "+test=copy_idle"]
timescale = "1ns/1ps"

# DIRECTED CASES AT THE DEFAULT DEPTH
[[extra_bench]]
top = "otx_tb"
files = ["build/eco/tb/otx_tb_pkg.sv", "build/eco/tb/otx_tb.sv"]
plusargs = ["+test=saturate", "+test=copy_idle", "+test=slow_refill", "+test=slow_refill_plain", "+test=cross_port", "+test=apb_preset_write", "+test=divider_reset_line", "+test=apb_starvation"]
timescale = "1ns/1ps"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the byte offset within a word is ignored (OTX interface, Ports)"

[[allow]]
what = "unread_input"
names = ["fill_data[72]", "fill_data[73]", "fill_data[74]", "fill_data[75]", "fill_data[76]", "fill_data[77]", "fill_data[78]", "fill_data[79]", "fill_data[80]", "fill_data[81]", "fill_data[82]", "fill_data[83]", "fill_data[84]", "fill_data[85]", "fill_data[86]", "fill_data[87]", "fill_data[88]", "fill_data[89]", "fill_data[90]", "fill_data[91]", "fill_data[92]", "fill_data[93]", "fill_data[94]", "fill_data[95]", "fill_data[96]", "fill_data[97]", "fill_data[98]", "fill_data[99]", "fill_data[100]", "fill_data[101]", "fill_data[102]", "fill_data[103]", "fill_data[104]", "fill_data[105]", "fill_data[106]", "fill_data[107]", "fill_data[108]", "fill_data[109]", "fill_data[110]", "fill_data[111]", "fill_data[112]", "fill_data[113]", "fill_data[114]", "fill_data[115]", "fill_data[116]", "fill_data[117]", "fill_data[118]", "fill_data[119]", "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]", "fill_data[124]", "fill_data[125]", "fill_data[126]", "fill_data[127]"]
reason = "bits 127:72 of the fill word are reserved and not read (OTX interface, Fill word)"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.core_ready"]
reason = "four-phase APB handshake between pclk and clk_fast, each level through a two-stage otx_sync"

[[crossing]]
scheme = "reset"
from = ["div_rst_n"]
to = ["u_clocks.u_divider_sync.stage"]
modes = ["func"]
reason = "divider reset pin, asserted and released through its own two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_core_sync.stage"]
modes = ["func"]
reason = "core reset pin, synchronised to clk_fast before the reset sequence"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_preset_sync.stage"]
modes = ["func"]
reason = "APB reset pin, synchronised to pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.command_row", "u_apb.command_table", "u_apb.command_write", "u_apb.command_mask", "u_apb.operation_table", "u_apb.operation_write", "u_apb.operation_address", "u_apb.operation_data", "u_apb.stage"]
reason = "pclk registers held while the request is high; clk_fast copies them only at the take, which follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_read_data"]
reason = "held by clk_fast until the acknowledge falls; pclk loads it only on the synchronised acknowledge"
