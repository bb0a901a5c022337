#!/usr/bin/env python3
# Logic-cell models for netlist simulation, taken from the installed Yosys
#
# The netlist keeps the primitives that the RTL instantiates, which run on the
# project's own models in sim/ecp5. The cells that synthesis adds (LUT4,
# TRELLIS_FF, distributed RAM and the LUT muxes) come from the Yosys models
# of the installed version, cut out of its cell library at build time.
import re
import subprocess
import sys

CELLS = ["LUT4", "TRELLIS_FF", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21"]

datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
source = datdir + "/ecp5/common_sim.vh"
with open(source) as handle:
    text = handle.read()

found = []
for name in CELLS:
    match = re.search(r"^(\(\*[^\n]*\*\)\s*)?module " + name + r"\b.*?^endmodule", text, flags=re.M | re.S)
    if not match:
        sys.exit("netlist_cells: %s not found in %s" % (name, source))
    found.append(match.group(0))

with open(sys.argv[1], "w") as handle:
    handle.write("// Cut from %s by flow/netlist_cells.py\n\n" % source)
    handle.write("\n\n".join(found) + "\n")
print("netlist_cells: %d cell models from %s" % (len(found), source))
