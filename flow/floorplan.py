# Floorplan of the beamformer elements, run by nextpnr-ecp5 as --pre-place
#
# Each element has a bank of two DP16KD blocks and, for elements at or above
# LUT_SQUARES, one MULT18X18D squarer in each pixel lane. Left to the placer,
# the two blocks of one element and its squarers land in different rows of
# the die, and the element slice between them pulls long wires (run 2 of
# grade 8: bank read data 30 tiles long on average). This script fixes every
# bank and squarer to a site so that an element's blocks sit side by side
# and its squarers sit in the DSP row just above them, and so that elements
# next to each other in the sum trees are next to each other on the die.
#
# LFE5U-85F sites, as listed by the device's own bel names:
#   EBR rows Y22, Y46, Y70, Y82; DSP rows Y10, Y34, Y58.
#   Groups of nine columns start at X4, 13, 22, 31, 40, 49, 58, 69, 78, 87,
#   96, 105, 114. A group holds EBR0..EBR3 at X+0, +2, +4, +6 and
#   MULT18_0, _1, _4, _5 at X+0, +1, +4, +5.
# So a group holds two element slots, each two blocks and two multipliers.
#
# Element order, snaking so that the sum trees stay short:
#   elements 0..11  (LUT squarers)     EBR row Y82, every other slot, left to right
#   elements 12..37 (DSP squarers)     EBR row Y70 and DSP row Y58, right to left
#   elements 38..63 (DSP squarers)     EBR row Y46 and DSP row Y34, left to right
# On grade 7 the post-processing units take DSP row Y10 and EBR row Y22, in the order
# of the pixel stream from left to right: conditioner multipliers at X31 to
# X63, coherence window X69 to X79 with its reciprocal tables below, envelope
# detector X82 to X106, next to the framer and the frame ring. Left to the
# placer, the window's reciprocal tables went to free slots of EBR row Y82
# while its multipliers stayed in row Y10, so every window path crossed the
# die (grade-7 run 4). On grade 8 the placer keeps them, because with these
# sites none of four grade-8 seeds routed and without them seed 6 met every
# clock (grade-7 run 6). FLOORPLAN_GRADE names the grade. The delay unit's
# and the frame ring's blocks are left to the placer.
import os
import re
import sys

GROUPS = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
LUT_SQUARES = 12
ELEMENTS = 64


def slot_sites(slot, ebr_row, dsp_row):
    # Sites of slot 0..25 of a row: two blocks and two multipliers
    x = GROUPS[slot // 2]
    if slot % 2 == 0:
        ebr = [f"X{x}/Y{ebr_row}/EBR0", f"X{x + 2}/Y{ebr_row}/EBR1"]
        dsp = [f"X{x}/Y{dsp_row}/MULT18_0", f"X{x + 1}/Y{dsp_row}/MULT18_1"]
    else:
        ebr = [f"X{x + 4}/Y{ebr_row}/EBR2", f"X{x + 6}/Y{ebr_row}/EBR3"]
        dsp = [f"X{x + 4}/Y{dsp_row}/MULT18_4", f"X{x + 5}/Y{dsp_row}/MULT18_5"]
    return ebr, dsp


def plan():
    # Element number to (block sites, squarer sites or None)
    sites = {}
    for e in range(0, LUT_SQUARES):
        ebr, _ = slot_sites(2 * e + 1, 82, None)
        sites[e] = (ebr, None)
    for i, e in enumerate(range(LUT_SQUARES, LUT_SQUARES + 26)):
        sites[e] = slot_sites(25 - i, 70, 58)
    for i, e in enumerate(range(LUT_SQUARES + 26, ELEMENTS)):
        sites[e] = slot_sites(i, 46, 34)
    return sites


def dsp_sites(groups, row=10):
    return [f"X{x + d}/Y{row}/MULT18_{n}" for x in groups for d, n in ((0, 0), (1, 1), (4, 4), (5, 5))]


# Unit, cell type and sites, filled in name order
DSP_Y10 = dsp_sites([31, 40, 49, 58, 69, 78, 87, 96, 105])
POST = [
    ("conditioning.lane[", "MULT18X18D", DSP_Y10[0:16]),
    ("coherence.", "MULT18X18D", DSP_Y10[16:22]),
    ("coherence.", "DP16KD", ["X69/Y22/EBR0", "X71/Y22/EBR1"]),
    ("detector.", "MULT18X18D", DSP_Y10[22:34]),
]


def lane_order(name):
    # Number the conditioner lanes as integers, not as text
    m = re.match(r"conditioning\.lane\[(\d+)\]", name)
    return (int(m.group(1)), name) if m else (-1, name)


def main():
    # The cell map iterates once, so copy its names in a plain loop
    cells = set()
    for name, _ in ctx.cells:
        cells.add(name)
    sites = plan()
    used = set()
    placed = 0
    for e, (ebr, dsp) in sites.items():
        wanted = [(f"banks.element[{e}].block[{b}].ram", ebr[b]) for b in range(2)]
        if dsp is not None:
            wanted += [(f"engine.lane{lane}.element[{e}].in_dsp.squarer.multiplier", dsp[lane])
                       for lane in range(2)]
        for name, site in wanted:
            if name not in cells:
                sys.exit(f"floorplan: cell {name} not in the netlist")
            if site in used:
                sys.exit(f"floorplan: site {site} given twice")
            used.add(site)
            ctx.cells[name].setAttr("BEL", site)
            placed += 1

    # Fix the post-processing blocks on grade 7, every one of a unit or none
    grade = os.environ.get("FLOORPLAN_GRADE")
    if grade not in ("7", "8"):
        sys.exit(f"floorplan: FLOORPLAN_GRADE is {grade!r}, give 7 or 8")
    for prefix, kind, unit_sites in POST if grade == "7" else []:
        names = sorted((n for n in cells if n.startswith(prefix) and str(ctx.cells[n].type) == kind), key=lane_order)
        if len(names) != len(unit_sites):
            sys.exit(f"floorplan: {len(names)} {kind} cells under {prefix}, plan has {len(unit_sites)} sites")
        for name, site in zip(names, unit_sites):
            if site in used:
                sys.exit(f"floorplan: site {site} given twice")
            used.add(site)
            ctx.cells[name].setAttr("BEL", site)
            placed += 1

    # Every squarer of the netlist must have a site, or the plan and the RTL disagree
    for name in cells:
        if ".in_dsp.squarer.multiplier" in name and name not in {
                f"engine.lane{lane}.element[{e}].in_dsp.squarer.multiplier"
                for e in range(LUT_SQUARES, ELEMENTS) for lane in range(2)}:
            sys.exit(f"floorplan: squarer {name} outside the plan")
    print(f"floorplan: {placed} cells fixed ({len(sites)} elements)")


main()
