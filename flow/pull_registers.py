# Stranded flip-flop pull, run by nextpnr-ecp5 as --pre-route
import os
import sys

# A flip-flop is stranded when its farthest connection is this many tiles away
# and a site near the median cuts that distance at least in half
STRANDED = int(os.environ.get("PULL_STRANDED", "30"))
SEARCH = 12
DATA_PORTS = ("DI", "M")


def location(cell):
    loc = ctx.getBelLocation(cell.bel)
    return loc.x, loc.y


def driver_at(net):
    # Location of a net's driver, or None when the net or its driver is unplaced
    if net is None or net.driver.cell is None or net.driver.cell.bel is None:
        return None
    return location(net.driver.cell)


def ends(cell):
    # Cells on the data input and the output, clock, reset and enable left out
    points = [driver_at(port_net(cell, port)) for port in DATA_PORTS]
    points = [p for p in points if p is not None]
    net = port_net(cell, "Q")
    if net is not None:
        # Walk the users with the iterator, the index access fails on
        # the empty slots that removed users leave
        users = iter(net.users)
        while True:
            try:
                user = next(users)
            except StopIteration:
                break
            if user.cell is not None and user.cell.bel is not None:
                points.append(location(user.cell))
    return points


def farthest(x, y, points):
    return max(abs(x - px) + abs(y - py) for px, py in points)


# Index the flip-flop sites by tile, and every slice site by name
sites = {}
bels = {}
for bel in ctx.getBels():
    if "/SLICE" in str(bel):
        bels[str(bel)] = bel
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        sites.setdefault((loc.x, loc.y), []).append(bel)


def port_net(cell, port):
    # The port map raises on a port the cell does not have
    try:
        return cell.ports[port].net
    except Exception:
        return None


def partner(cell):
    # The LUT that feeds the flip-flop inside its own slice, which must move with it
    net = port_net(cell, "DI")
    if net is None or net.driver.cell is None:
        return None
    driver = net.driver.cell
    if str(driver.type) != "TRELLIS_COMB" or driver.bel is None:
        return None
    if str(driver.bel).split(".")[0] != str(cell.bel).split(".")[0]:
        return None
    return driver


def logic_only(comb):
    # A plain LUT carries no MODE, carry, RAM and RAM-write cells do
    try:
        return str(comb.params["MODE"]) == "LOGIC"
    except Exception:
        return True


def inputs(comb):
    points = [driver_at(port_net(comb, port)) for port in ("A", "B", "C", "D")]
    return [p for p in points if p is not None]


# Find the stranded flip-flops first, so a move does not change the list
stranded = []
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or cell.bel is None:
        continue
    lut = partner(cell)
    if lut is not None and not logic_only(lut):
        continue
    points = ends(cell)
    if lut is not None:
        points = [p for p in points if p != location(lut)] + inputs(lut)
    if not points:
        continue
    x, y = location(cell)
    reach = farthest(x, y, points)
    if reach < STRANDED:
        continue
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    stranded.append((reach, name, lut.name if lut is not None else None, xs[len(xs) // 2], ys[len(ys) // 2], points))


def try_slice(slice_name, moves):
    # Bind each cell to its own position in the slice, or undo and refuse
    old = [(cell, cell.bel, cell.belStrength) for cell, _ in moves]
    for cell, _ in moves:
        ctx.unbindBel(cell.bel)
    bound = []
    for (cell, suffix), (_, _, strength) in zip(moves, old):
        bel = bels.get(slice_name + "." + suffix)
        if bel is None or not ctx.checkBelAvail(bel):
            break
        ctx.bindBel(bel, cell, strength)
        bound.append(bel)
    if len(bound) == len(moves) and all(ctx.isBelLocationValid(bel, False) for bel in bound):
        return True
    for bel in bound:
        ctx.unbindBel(bel)
    for cell, bel, strength in old:
        ctx.bindBel(bel, cell, strength)
    return False


def place_near(cell, lut, tx, ty, reach, points):
    # Try the tiles ring by ring around the median, nearest to the connections first
    for radius in range(SEARCH + 1):
        ring = [(tx + dx, ty + dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                if max(abs(dx), abs(dy)) == radius]
        for tile in sorted(ring, key=lambda t: farthest(t[0], t[1], points)):
            if farthest(tile[0], tile[1], points) * 2 > reach:
                continue
            for bel in sites.get(tile, []):
                slice_name, suffix = str(bel).split(".")
                moves = [(cell, suffix)]
                if lut is not None:
                    moves.append((lut, "K" + suffix[-1]))
                if try_slice(slice_name, moves):
                    return True
    return False


# Move each, with its LUT, to the nearest legal sites around its median. A
# site must share its tile's clock and set/reset, which the check of the
# location enforces, and the flip-flop keeps the LUT of its own index
moved = 0
kept = 0
stranded.sort(reverse=True)
for reach, name, lut_name, tx, ty, points in stranded:
    cell = ctx.cells[name]
    lut = ctx.cells[lut_name] if lut_name is not None else None
    if not place_near(cell, lut, tx, ty, reach, points):
        kept += 1
        continue
    moved += 1
    x, y = location(cell)
    print(f"pull: {name}{' with its LUT' if lut_name else ''} from {reach} tiles to {farthest(x, y, points)} (X{x}/Y{y})")

print(f"pull: {len(stranded)} stranded flip-flops, {moved} moved, {kept} left with no legal site near")
if stranded and moved == 0:
    sys.exit("pull: no stranded flip-flop could be moved")
