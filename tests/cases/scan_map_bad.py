#!/usr/bin/env python3
"""Small netlists that the scan map must refuse."""
import argparse
import pathlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", required=True, help="folder for the case")
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
CHAINS = 2
PARTITIONS = 4


def flop(name, clock, scan_in, scan_out):
    return f" SDFHx1_ASAP7_75t_R \\{name}  (.CLK({clock}),\n    .QN({scan_out}),\n    .D(data),\n" \
           f"    .SE(scan_en),\n    .SI({scan_in}));\n"


# Give the partition a chain of 1,601 flip-flops, a chain on two clocks and
# 21 macros, its last row-pool macro left out.
chains = [[(f"u_row_p0.q[{index}]$_DFF_P_", "core_clk") for index in range(1601)],
          [("u_march.done$_DFFE_PP_", "core_clk"), ("u_issue.age[0]$_DFF_P_", "apb_pclk"),
           ("u_issue.age[1]$_DFF_P_", "core_clk")]]
body = []
table = ["chain\tposition\tinstance\tmaster"]
for chain, flops in enumerate(chains):
    net = f"scan_in[{chain}]"
    for position, (name, clock) in enumerate(flops):
        after = f"c{chain}_{position}"
        body.append(flop(name, clock, net, after))
        table.append(f"{chain}\t{position}\t{name}\tSDFHx1_ASAP7_75t_R")
        net = after
    body.append(f" BUFx2_ASAP7_75t_R scan_out_buffer_{chain} (.A({net}),\n    .Y(scan_out[{chain}]));\n")
for bank in range(16):
    body.append(f" fakeram_256x128 \\g_bank[{bank}].u_bank.u_sram.u_macro  (.clk(core_clk));\n")
for macro in range(5):
    body.append(f" fakeram7_64x256 \\u_pool.g_macro[{macro}].u_sram.u_macro  (.clk(core_clk));\n")
(out / "partition.v").write_text(
    "module hjp_partition (core_clk, apb_pclk, scan_en, data, scan_in, scan_out);\n"
    " input core_clk;\n input apb_pclk;\n input scan_en;\n input data;\n"
    f" input [{CHAINS - 1}:0] scan_in;\n output [{CHAINS - 1}:0] scan_out;\n\n" + "".join(body) + "endmodule\n")
(out / "partition_chains.tsv").write_text("\n".join(table) + "\n")

# top: four partitions on the low ports and one chain of its own
own = CHAINS * PARTITIONS
body = []
for partition in range(PARTITIONS):
    ins = ", ".join(f"scan_in[{partition * CHAINS + chain}]" for chain in reversed(range(CHAINS)))
    outs = ", ".join(f"scan_out[{partition * CHAINS + chain}]" for chain in reversed(range(CHAINS)))
    body.append(f" hjp_partition u_part{partition} (.core_clk(core_clk),\n    .apb_pclk(apb_pclk),\n"
                f"    .scan_en(scan_en),\n    .data(data),\n    .scan_in({{{ins}}}),\n    .scan_out({{{outs}}}));\n")
body.append(flop("u_regfile.status[0]$_DFF_P_", "core_clk", f"scan_in[{own}]", "t0"))
body.append(flop("u_regfile.status[1]$_DFF_P_", "core_clk", "t0", "t1"))
body.append(f" BUFx2_ASAP7_75t_R scan_out_buffer_{own} (.A(t1),\n    .Y(scan_out[{own}]));\n")
(out / "top.v").write_text(
    "module hjp_top (core_clk, apb_pclk, scan_en, data, scan_in, scan_out);\n"
    " input core_clk;\n input apb_pclk;\n input scan_en;\n input data;\n"
    f" input [{own}:0] scan_in;\n output [{own}:0] scan_out;\n\n" + "".join(body) + "endmodule\n")
(out / "top_chains.tsv").write_text(
    "chain\tposition\tinstance\tmaster\tclock\n"
    f"{own}\t0\tu_regfile.status[0]$_DFF_P_\tSDFHx1_ASAP7_75t_R\tcore_clk\n"
    f"{own}\t1\tu_regfile.status[1]$_DFF_P_\tSDFHx1_ASAP7_75t_R\tcore_clk\n")
print(f"Bad case: partition and top netlists with stitch tables in {out}")
