# Route delays of the PLL lock nets
import json
import os

CLOCK_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "CLKINTFB", "REFCLK")

# Read the routed delay of every driven non-clock PLL output. nextpnr gives
# the PLL no timing arcs, so the lock output starts no path in its report.
nets = []
plls = 0
for cell_name, cell in ctx.cells:
    if cell.type != "EHXPLLL":
        continue
    plls += 1
    for port_name, port in cell.ports:
        net = port.net
        if net is None or port_name in CLOCK_OUTPUTS:
            continue
        if net.driver.cell is None or net.driver.cell.name != cell_name or net.driver.port != port_name:
            continue
        users = []
        for user in net.users:
            users.append({"cell": user.cell.name, "port": user.port,
                          "delay": ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))})
        nets.append({"net": net.name, "driver": cell_name, "port": port_name, "users": users})

# Write the result for flow/crossings.py. nextpnr runs this file with --run
# and passes it no arguments, so the output path comes from the environment.
with open(os.environ["ROUTED_ARCS_OUT"], "w") as f:
    json.dump({"key": os.environ.get("ROUTED_ARCS_KEY", ""), "plls": plls, "nets": nets}, f, indent=1)
print(f"routed_arcs: {plls} PLLs, {len(nets)} nets written")
