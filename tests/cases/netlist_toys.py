#!/usr/bin/env python3
"""Small ASAP7 netlists for the netlist checks"""

import argparse
import os


def slvt_toy(slvt_cells):
    lines = ["module fex (input a, output y);"]
    lines.append("  wire [10:0] n;")
    lines.append("  assign n[0] = a;")
    for index in range(10):
        flavor = "SL" if index < slvt_cells else "L"
        lines.append(f"  INVx1_ASAP7_75t_{flavor} u_inv_{index} (.A(n[{index}]), .Y(n[{index + 1}]));")
    lines.append("  TAPCELL_ASAP7_75t_SL tap_0 ();")
    lines.append("  assign y = n[10];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def scan_toy(broken, stray=False):
    """Three chains: plain, with an inverter pair and a hold buffer, and behind a clock gate.

    Beside the chains stand a reset synchronizer stage and a spare flop, which the check leaves out, and
    for the stray case a plain flop that belongs to neither.
    """
    lines = [
        "module fex (clk_core, clk_fabric, rst_core_n, rst_fabric_n, scan_en, test_mode, scan_in, scan_out);",
        "  input clk_core, clk_fabric, rst_core_n, rst_fabric_n, scan_en, test_mode;",
        "  input [2:0] scan_in;",
        "  output [2:0] scan_out;",
        "  wire gated_clock;",
    ]
    chains = [(5, "clk_core", []), (3, "clk_core", ["INVx1_ASAP7_75t_L", "HB1xp67_ASAP7_75t_SL", "INVx2_ASAP7_75t_L"]),
              (4, "gated_clock", [])]
    lines.append("  ICGx1_ASAP7_75t_L u_gate (.CLK(clk_fabric), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clock));")
    for chain, (length, clock, extras) in enumerate(chains):
        previous = f"scan_in[{chain}]"
        for index in range(length):
            lines.append(f"  wire q_{chain}_{index};")
            scan_input = previous
            if broken and chain == 1 and index == 1:
                scan_input = "1'b0"
            data = f"q_{chain}_{index - 1}" if index else "1'b0"
            lines.append(f"  SDFHx1_ASAP7_75t_L u_reg_{chain}_{index} (.CLK({clock}), .D({data}), "
                         f".SE(scan_en), .SI({scan_input}), .QN(q_{chain}_{index}));")
            previous = f"q_{chain}_{index}"
            if index == 0:
                for number, cell in enumerate(extras):
                    lines.append(f"  wire x_{chain}_{number};")
                    lines.append(f"  {cell} u_extra_{chain}_{number} (.A({previous}), .Y(x_{chain}_{number}));")
                    previous = f"x_{chain}_{number}"
        lines.append(f"  AND2x2_ASAP7_75t_L u_scan_out_{chain} (.A({previous}), .B(test_mode), "
                     f".Y(scan_out[{chain}]));")
    lines += [
        "  wire sync_q, spare_m000_tie_low, spare_m000_tie_high;",
        "  DFFASRHQNx1_ASAP7_75t_L \\u_reset_sync_core.first_stage  (.CLK(clk_core), .D(1'b1), .RESETN(rst_core_n), "
        ".SETN(1'b1), .QN(sync_q));",
        "  TIELOx1_ASAP7_75t_L spare_m000_tielo (.L(spare_m000_tie_low));",
        "  TIEHIx1_ASAP7_75t_L spare_m000_tiehi (.H(spare_m000_tie_high));",
        "  DFFHQNx1_ASAP7_75t_L spare_m000_dff (.CLK(spare_m000_tie_low), .D(spare_m000_tie_low), .QN());",
        "  DFFASRHQNx1_ASAP7_75t_L spare_m000_dffrs (.CLK(spare_m000_tie_low), .D(spare_m000_tie_low), "
        ".RESETN(spare_m000_tie_high), .SETN(spare_m000_tie_high), .QN());",
    ]
    if stray:
        lines.append("  DFFHQNx1_ASAP7_75t_L u_stray_reg (.CLK(clk_core), .D(sync_q), .QN());")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    outputs = {
        "slvt_good.v": slvt_toy(3),
        "slvt_bad.v": slvt_toy(4),
        "scan_good.v": scan_toy(False),
        "scan_broken.v": scan_toy(True),
        "scan_stray.v": scan_toy(False, stray=True),
        "scan_chains.txt": "# chain clock flops head tail\n"
                           "  0 clk_core       5 u_reg_0_0 u_reg_0_4\n"
                           "  1 clk_core       3 u_reg_1_0 u_reg_1_2\n"
                           "  2 clk_fabric     4 u_reg_2_0 u_reg_2_3\n",
    }
    for name, text in outputs.items():
        path = os.path.join(args.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"netlist_toys: wrote {path}")


if __name__ == "__main__":
    main()
