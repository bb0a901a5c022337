# Grade 8: router2's present-congestion weight, trials on the sign-off seeds

The netlist and floorplan of the grade-8 sign-off run of `5811702`
(`runs/2026-12-23-signoff-grade8.md`, netlist md5 `797f3392...`, unchanged at `4eea3bc`),
`flow/pnr.sh 8 6 8 4 2` with `PNR_ROUTER_SETTINGS` set, on the shared machine, 03:38 to
04:14. The placement does not depend on the router's settings: every seed's placer log ends
on the same wirelength as in the sign-off run.

## Cause

In the sign-off run seeds 8, 4 and 2 reached their smallest overuse (160, 410 and 78 wires)
and then diverged: the overuse and the number of wires in use rose together on every pass,
so nets were taking longer and longer detours. Router2 multiplies its present-congestion
weight by `currCongWeightMult` (2 by default) after every pass, starting from 0.5, so the weight
passes 1e9 near pass 32. A wire already used by another net then costs more than any detour
inside the net's box, and detours take the free wires that other nets need. Across the eight
grade-8 seeds of this netlist (the sign-off run and seeds 1 3 5 7 run after it), every seed
with 164 or more overused wires at pass 30 diverged (seeds 8, 2, 4, 1, 5: 164 to 1,165) and
every seed with 103 or fewer routed (seeds 7, 6, 3: 61 to 103).

Three route-only runs of the placements of seeds 8, 4 and 2, read back from placed JSON files,
routed to zero overuse (passes 55, 78, 124). They lost their clock constraints when the netlist
was read back (every clock timed at nextpnr's 12 MHz default), so they routed without timing
pressure and show only that the three placements are routable, not a fix.

nextpnr-ecp5 reads router2's weights from the top module's settings in its JSON input and
from no command-line option (except `--router2-alt-weights`). `flow/route_settings.py` writes
them into a copy of the netlist.

## Trials

Overused wires at pass 30, the smallest overuse with its pass, and the outcome:

| Seed | Multiplier 2 (sign-off run) | 1.5 | 1.25 |
|---|---|---|---|
| 6 | 86; routes at pass 52 | 123; routes at pass 64 | 136; routes at pass 72 |
| 8 | 188; 160 at 32, diverges | 157; routes at pass 71 | 154; routes at pass 69 |
| 4 | 446; 410 at 28, diverges | 391; 301 at 35, diverges | 348; 234 at 37, diverges |
| 2 | 164; 78 at 55, diverges | 356; 313 at 36, diverges | 258; 2 at 99, diverges |

Seed 2 with 1.25 came down to 2 overused wires at pass 99, when the weight passes 1e9 (pass
97), and then diverged; seeds 4 and 2 were stopped at passes 79 to 184. Seed 4's overuse lies at
the right end of element rows Y46 and Y34 (X108 to X120, Y32 to Y42; elements 56 to 63 carry
most of it), seed 2's in the top rows between X37 and X53 (the conditioner, the envelope
detector and the right link side). Router2 took 378 to 406
s on the seeds that routed (334 s for seed 6 at the default).

Timing of the routed seeds (`flow/pnr_summary.py`, MHz):

| Clock | Target | 2: seed 6 | 1.5: seed 6 | 1.5: seed 8 | 1.25: seed 6 | 1.25: seed 8 |
|---|---|---|---|---|---|---|
| `clk_core` | 90.00 | 90.60 | 100.33 | 94.04 | 100.58 | 97.56 |
| `clk_sdram` | 133.33 | 134.12 | 139.31 | 137.29 | 146.56 | 135.39 |
| `usb_clk` | 100.00 | 115.58 | 102.85 | 126.28 | 107.07 | 119.69 |
| `sclk_l` | 120.00 | 138.62 | 126.71 | 146.93 | 140.51 | 160.88 |
| `sclk_r` | 120.00 | 125.34 | 127.23 | 136.82 | 123.72 | 136.91 |

Hold with 1.25 (`flow/hold_check.py`): no violation on seeds 6 and 8, smallest margin 0.327 ns
(`clk_core`, a block-RAM address) on both.

## Decision

`flow/pnr.sh` now writes `router2/currCongWeightMult=1.25` into the netlist it places and routes.
Both values tried route the committed seed and seed 8 and meet every clock; 1.25 was kept
because it leaves the most passes before the weight passes 1e9 and it brought seed 2 closest.
The value was chosen on the same four seeds that the next sign-off run reports, so that run
shows the setting reproduced from a clean checkout, not a test on unseen seeds.

## Seeds 1, 3, 5 and 7 with the kept weight

Run after the sign-off runs (06:59 to 07:46, at low priority beside CI), `flow/pnr.sh 8 1 3 5 7`
at `7a6281e`:

| Seed | Multiplier 2 | 1.25 |
|---|---|---|
| 1 | 976 at pass 30, diverges | 718 at pass 30, diverges (stopped at pass 70, 12,721 overused) |
| 3 | routes, meets every clock | routes at pass 55, misses `usb_clk` (91.55 MHz; three `bridge.link` endpoints, worst -0.92 ns) |
| 5 | 1,165 at pass 30, diverges | 656 at pass 30, diverges (stopped at pass 65, 11,747 overused) |
| 7 | routes, misses `clk_sdram` (119.96) | routes at pass 73, misses `clk_sdram` (117.45; three `buffer.ring` endpoints, worst -1.01 ns) |

Over all eight seeds the kept weight routes four (6, 8, 3, 7) where the default routed three
(6, 3, 7), and two meet every clock in both cases (6 and 8 now, 6 and 3 before). The weight
makes the route converge more often; it does not make the timing of a routed seed better or
worse in a consistent way.

## Not checked

- Grade 7 with the new weight.
- Other weights (`histCongWeight`, `initCurrCongWeight`, `--router2-alt-weights` with timing):
  the only alternative-weights runs were the route-only ones without clock constraints.
- Crossings and bitstreams of the trial seeds; the sign-off run checks them.

The picture is the placement of seed 8 (the same placement at every weight).
