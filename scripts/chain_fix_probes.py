#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# chain_fix_probes.py    Probe outputs that prove the chain fix's cut points
# -----------------------------------------------------------------------------
"""Adds one output to the reference and to a copy of the database's netlist
for each cut point: the RTL signal in the reference, the net (or its
complement, through an inverter) in the netlist. The equivalence job then
proves each net equal to its signal. Written by make."""

import argparse
import re
import sys

# The signals at the cut, as the reference names them. old_enable, the
# release 1.2 load enable of request_chunk, is built from the reference's
# own word cells, since the checker reads no expression there:
# load_request & (~continue_op | &request_beat)
GOLDEN = {
    "continue_op": "\\u_egress.continue_op ",
    "start_op": "\\u_egress.start_op ",
    "rd_stall": "rd_stall",
    "old_enable": "chain_probe_enable",
}
ENABLE_CELLS = """  wire chain_probe_more_n;
  wire chain_probe_last_beat;
  wire chain_probe_either;
  wire chain_probe_enable;
  \\$not  #(.A_SIGNED(32'd0), .A_WIDTH(32'd1), .Y_WIDTH(32'd1)) chain_probe_cell_0 (
    .A(\\u_egress.continue_op ), .Y(chain_probe_more_n));
  \\$reduce_and  #(.A_SIGNED(32'd0), .A_WIDTH(32'd3), .Y_WIDTH(32'd1)) chain_probe_cell_1 (
    .A(\\u_egress.request_beat ), .Y(chain_probe_last_beat));
  \\$or  #(.A_SIGNED(32'd0), .A_WIDTH(32'd1), .B_SIGNED(32'd0), .B_WIDTH(32'd1), .Y_WIDTH(32'd1)) chain_probe_cell_2 (
    .A(chain_probe_more_n), .B(chain_probe_last_beat), .Y(chain_probe_either));
  \\$and  #(.A_SIGNED(32'd0), .A_WIDTH(32'd1), .B_SIGNED(32'd0), .B_WIDTH(32'd1), .Y_WIDTH(32'd1)) chain_probe_cell_3 (
    .A(\\u_egress.load_request ), .B(chain_probe_either), .Y(chain_probe_enable));
"""
INVERTER = "INVx1_ASAP7_75t_R"


def add_ports(text, names, path):
    match = re.search(r"module\s+rance_rwe\s*\(", text)
    if not match or text.count("endmodule") != 1:
        sys.exit(f"chain_fix_probes: {path} is not one module rance_rwe")
    end = text.index(");", match.end())
    return text[:end].rstrip() + ",\n    " + ",\n    ".join(names) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probes", required=True)
    parser.add_argument("--ref", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--ref-out", required=True)
    parser.add_argument("--net-out", required=True)
    args = parser.parse_args()

    probes = []
    for line in open(args.probes):
        if line.startswith("#"):
            continue
        signal, net, inverted = line.rstrip("\n").split("\t")
        if signal not in GOLDEN:
            sys.exit(f"chain_fix_probes: no reference expression for {signal}")
        probes.append((f"chain_probe_{len(probes)}", signal, net, int(inverted)))
    if not probes:
        sys.exit("chain_fix_probes: no cut point to prove")

    names = [p[0] for p in probes]
    ref = add_ports(open(args.ref).read(), names, args.ref)
    net = add_ports(open(args.net).read(), names, args.net)
    ref_body = ENABLE_CELLS + "".join(f"  output {port};\n  assign {port} = {GOLDEN[signal]};\n"
                                      for port, signal, name, inverted in probes)
    net_body = []
    for port, signal, name, inverted in probes:
        net_body.append(f"  output {port};\n")
        if inverted:
            net_body.append(f"  {INVERTER} {port}_inverter (.A({name}), .Y({port}));\n")
        else:
            net_body.append(f"  assign {port} = {name};\n")
    open(args.ref_out, "w").write(ref.replace("endmodule", ref_body + "endmodule"))
    open(args.net_out, "w").write(net.replace("endmodule", "".join(net_body) + "endmodule"))
    print(f"chain_fix_probes: {len(probes)} cut points to prove")


if __name__ == "__main__":
    main()
