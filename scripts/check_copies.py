#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

# registers that the plan keeps apart in synthesis: the core reset's distribution flops, the output FIFO's nine
# control copies, the eight sca_ready copies, the scatter lanes' copies of the slice valid bits, the three
# synchronizers of rst_n in the clk domain and the flops that take the synchronizers' falls
EXPECTED = {"distribution flops": [f"slice_rst_n[{index}]" for index in range(8)]}
EXPECTED["distribution flops"] += [f"{vector}[{index}]" for vector in ("return_rst_n", "fifo_rst_n", "scatter_rst_n")
                                   for index in range(8)]
EXPECTED["distribution flops"] += [f"{name}_rst_n" for name in ("scheduler", "drain", "return_control",
                                                                "fifo_control", "fifo_label", "scatter_control",
                                                                "load", "sweep")]
EXPECTED["FIFO control copies"] = [f"u_output_fifo.g_control[{copy}].{register}"
                                   for copy in range(9)
                                   for register in ("write_slot_q", "read_slot_q", "stored_q", "select_q",
                                                    "gather_valid_q", "drain_valid_q")]
EXPECTED["sca_ready copies"] = [f"u_scatter.lane_ready_q[{lane}]" for lane in range(8)]
EXPECTED["scatter lane valid copies"] = [f"u_scatter.g_lane[{lane}].slice_valid" for lane in range(8)]
EXPECTED["core reset synchronizers"] = [f"u_reset_{name}.{stage}" for name in ("core", "port_centre", "port_east")
                                        for stage in ("first", "second")]
EXPECTED["reset sampling flops"] = ["core_reset_q", "apb_reset_q", "core_alive_q", "apb_alive_q"]

FLOP = re.compile(r"^(SDF|DFF)")

parser = argparse.ArgumentParser(description="Checks that the top's copied registers survive synthesis.")
parser.add_argument("netlist")
arguments = parser.parse_args()

try:
    modules = netlist.read(arguments.netlist)
except netlist.NetlistError as error:
    sys.exit(f"check_copies: FAIL: {error}")
if "pingo_gse" not in modules:
    sys.exit(f"check_copies: FAIL: {arguments.netlist} has no module pingo_gse")

# a register of several bits is found by its name before the bit index
flops = set()
for name, cell_type in modules["pingo_gse"].instances.items():
    if FLOP.match(cell_type):
        flops.add(name)
        flops.add(re.sub(r"\[\d+\]$", "", name))

missing = 0
for group, names in EXPECTED.items():
    absent = [name for name in names if name not in flops]
    print(f"check_copies: {group}: {len(names) - len(absent)} of {len(names)} found")
    for name in absent:
        print(f"check_copies: FAIL: no register {name}")
    missing += len(absent)

if missing:
    sys.exit(f"check_copies: FAIL, {missing} registers missing")
print("check_copies: PASS")
