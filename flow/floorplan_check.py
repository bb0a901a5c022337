# Check the floorplan sites against the device, then stop nextpnr before placement
import sys

# Name every bel once, the Python API has no lookup by name
bels = {}
for bel in ctx.getBels():
    bels[str(bel)] = bel

fixed = 0
for name, cell in ctx.cells:
    site = None
    for key, value in cell.attrs:
        if key == "BEL":
            site = str(value)
    if site is None:
        continue
    if site not in bels:
        sys.exit(f"floorplan check: {name} on unknown site {site}")
    bel = bels[site]
    if not ctx.isValidBelForCellType(cell.type, bel):
        sys.exit(f"floorplan check: {name} ({cell.type}) cannot sit on {site}")
    fixed += 1

if fixed == 0:
    sys.exit("floorplan check: no fixed cell found")
print(f"floorplan check: {fixed} fixed cells on valid sites")
sys.exit(0)
