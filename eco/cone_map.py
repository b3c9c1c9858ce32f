#!/usr/bin/env python3
import sys

APB = "u_apb."
CHECKS = "u_lookup.u_session.u_checks."
SESSION = "u_lookup.u_session."

lines = ["# Written by eco/cone_map.py: the ports of otx_eco_cone on the released database."]


def add(port, kind, *where):
    lines.append(" ".join([port, kind, *where]))


# CLOCKS
add("clk_checks", "clock", CHECKS + "upper_3[0]$_DFF_P_")
add("clk_header", "clock", "u_lookup.stage1_header_row[121]$_DFF_P_")
add("clk_stage2", "clock", SESSION + "stage2_format$_DFF_P_")
add("clk_registers", "clock", APB + "token_tick[0]$_SDFFE_PP0P_")

# PORTS
for name in ["apb_psel", "apb_penable", "apb_pwrite", "rst_n", "div_rst_n", "test_mode"]:
    add(name, "port", name)
for bit in range(2, 12):
    add(f"apb_paddr[{bit}]", "port", f"apb_paddr[{bit}]")
for bit in range(32):
    add(f"apb_pwdata[{bit}]", "port", f"apb_pwdata[{bit}]")

# APB SLAVE
add("slave_reset_n", "net", APB + "slave_reset$_DFF_P_", "QN")
add("waiting_n", "net", APB + "waiting$_SDFF_PP0_", "QN")
add("pready_n", "net", APB + "apb_pready$_SDFF_PP0_", "QN")
add("request_n", "net", APB + "request$_SDFFE_PP1P_", "QN")
add("acknowledge_seen_n", "net", APB + "u_acknowledge_sync.stage[1]$_DFF_P_", "QN")
add("core_ready_seen_n", "net", APB + "u_ready_sync.stage[1]$_DFF_P_", "QN")

launched = [("waiting", "waiting$_SDFF_PP0_"), ("pready", "apb_pready$_SDFF_PP0_"),
            ("pslverr", "apb_pslverr$_SDFF_PP0_"), ("request", "request$_SDFFE_PP1P_"),
            ("operation_table", "operation_table$_DFFE_PP_"), ("operation_write", "operation_write$_DFFE_PP_")]
launched += [(f"operation_address[{bit}]", f"operation_address[{bit}]$_DFFE_PP_") for bit in range(7)]
launched += [(f"operation_data[{bit}]", f"operation_data[{bit}]$_DFFE_PP_") for bit in range(32)]
for port, register in launched:
    name, _, index = port.partition("[")
    index = "[" + index if index else ""
    add(f"{name}_next{index}", "net", APB + register, "D")
    add(f"{name}_eco{index}", "drive", APB + register, "D")

# CORE REGISTERS
add("core_reset_n", "net", "u_clocks.core_reset$_SDFFE_PP1P_", "QN")
add("busy_n", "net", APB + "busy$_SDFFE_PP0P_", "QN")
add("copy_table_n", "net", APB + "copy_table$_DFFE_PP_", "QN")
add("copy_write_n", "net", APB + "table_write$_DFFE_PP_", "QN")
for bit in range(7):
    add(f"copy_address_n[{bit}]", "net", APB + f"copy_address[{bit}]$_DFFE_PP_", "QN")
add("copy_data_n", "net", APB + "table_wdata[0]$_DFFE_PP_", "QN")
add("read_data_next", "net", APB + "core_read_data[0]$_DFFE_PP_", "D")
add("read_data_eco", "drive", APB + "core_read_data[0]$_DFFE_PP_", "D")

# CHECKS
add("header_bit", "net", "u_lookup.u_header.u_macro", "rd_out[122]")
for bit in range(32):
    add(f"change_2_n[{bit}]", "net", CHECKS + f"change_2[{bit}]$_DFF_P_", "QN")
add("round_2_n", "net", CHECKS + "round_2$_DFF_P_", "QN")
for bit in range(64):
    add(f"position_n[{bit}]", "net", SESSION + f"stage3_position[{bit}]$_DFF_P_", "QN")
add("pass_next", "net", CHECKS + "pass$_DFF_P_", "D")
add("pass_eco", "drive", CHECKS + "pass$_DFF_P_", "D")

sys.stdout.write("\n".join(lines) + "\n")
