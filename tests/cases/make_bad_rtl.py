#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# the testbench must fail on every case
CASES = {
    "no_inversion": [("update_lane.sv",
                      "increment_negative <= grant_negative ^ grant_invert;",
                      "increment_negative <= grant_negative;")],
    "late_polarity": [("update_lane.sv",
                       "increment_negative <= grant_negative ^ grant_invert;",
                       "increment_negative <= grant_negative ^ invert_error;")],
    "polarity_reset_lost": [("axi_regs.sv",
                             "      invert_error <= 1'b0;\n",
                             "")],
    "polarity_strobe": [("axi_regs.sv",
                         "s_axi_wstrb[1] ? s_axi_wdata[8]",
                         "s_axi_wstrb[0] ? s_axi_wdata[8]")],
    "write_without_awvalid": [("axi_regs.sv",
                               "assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;",
                               "assign write_accept = write_ready && s_axi_wvalid;")],
    "read_without_arvalid": [("axi_regs.sv",
                              "assign read_accept = read_ready && s_axi_arvalid;",
                              "assign read_accept = read_ready;")],
    "status_flags_in_reset": [("axi_regs.sv",
                               "assign status = core_reset ? 32'd1 : {16'd0, monitor_posted, 6'd0, usable_next, 1'b0};",
                               "assign status = {16'd0, monitor_posted, 6'd0, usable_next, core_reset};")],
    "grant_polarity_cleared": [("update_lane.sv",
                                "  input  logic                   invert_error,\n",
                                "  input  logic                   invert_error,\n  input  logic                   axi_rst_n,\n"),
                               ("update_lane.sv",
                                "grant_invert <= invert_error;",
                                "grant_invert <= invert_error & axi_rst_n;"),
                               ("tiznit_nlc.sv",
                                "      .invert_error     (invert_error),\n",
                                "      .invert_error     (invert_error),\n      .axi_rst_n        (axi_rst_n),\n")],
    "negated_error": [("update_lane.sv",
                       "chosen_negative |= grant[slot] & error_data[6 * position(slot) + 5];",
                       "chosen_negative |= grant[slot] & (invert_error ? 6'(6'd0 - error_data[6 * position(slot) +: 6]) >> 5"
                       " : error_data[6 * position(slot) +: 6] >> 5);"),
                      ("update_lane.sv",
                       "increment_negative <= grant_negative ^ grant_invert;",
                       "increment_negative <= grant_negative;")],
    "flag_cleared_early": [("axi_regs.sv",
                            "assign status_read = read_pending && read_phase && ",
                            "assign status_read = read_pending && ")],
    "flag_clear_wins": [("axi_regs.sv",
                         "saturated <= |limit_groups || (saturated && !status_read);",
                         "saturated <= (|limit_groups || saturated) && !status_read;")],
    "flag_read_in_reset": [("axi_regs.sv",
                            "assign status = core_reset ? 32'd1 : ",
                            "assign status = core_reset ? {29'd0, saturated, 2'b01} : ")],
    "group_missing_adder": [("coefficient_bank.sv",
                             "24'h0001A0",
                             "24'h0000A0")],
    "revision_swapped": [("axi_regs.sv",
                          "32'h4E4C_1200",
                          "32'h4E4C_2100")],
    "limit_unqualified": [("coefficient_bank.sv",
                           "assign limited[6 * lane + term] = lane_valid[lane] && total[32] != total[31];",
                           "assign limited[6 * lane + term] = total[32] != total[31];")],
    "limit_first_sub_adc": [("coefficient_bank.sv",
                             "lane_valid[lane] |= update_target[sub_adc];",
                             "lane_valid[lane] = update_target[lane];")],
    "select_swapped": [("update_lane.sv",
                        "update_select[position(slot)] = increment_slot[slot];",
                        "update_select[position(slot)] = increment_slot[SLOTS - 1 - slot];")],
}


def make(case, source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    for name, old, new in CASES[case]:
        text = (target / name).read_text()
        if text.count(old) != 1:
            sys.exit(f"{case}: the text to change is not found once in {name}")
        (target / name).write_text(text.replace(old, new))


parser = argparse.ArgumentParser(description="broken copies of the RTL folder, one folder per case")
parser.add_argument("--source", type=Path, default=ROOT / "rtl")
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("cases", nargs="*", default=list(CASES))
args = parser.parse_args()

for case in args.cases:
    make(case, args.source, args.out / case)
    print(f"{case}: {args.out / case}")
