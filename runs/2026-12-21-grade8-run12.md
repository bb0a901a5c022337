# Grade 8, run 12: every seed stops converging in the router

Commit `c658d73`, eight seeds (7 1 2 5 3 4 6 8) side by side with `flow/pnr.sh`, router2 with its
congestion maps kept. The run was stopped 45 minutes in, after 17 to 22 router iterations, because
every seed's overuse had passed its minimum and was growing again.

## What changed since run 11

The RTL carried the changes of the review findings and the pipelining of the structures that
failed on single seeds: the frame ring's up_sent release and shared skid buffer, the registered
take of the ring manager, the SDRAM controller's early flags, the registered capture offer of the
link sides, the engine's element adders and Q and N trees, and the delay generators' pipelined
section tracker with a 64-bit setup chain.

| | Run 11 (`ce48224`) | Run 12 (`c658d73`) |
|---|---|---|
| LUT (synthesis) | 53,391 | 54,967 |
| FF (synthesis) | 56,003 | 61,641 |
| delay unit FF (out of context) | 15,083 | 19,070 |
| seeds whose overuse fell under 100 | 5 of 8 | 0 of 8 |

## Router figures

Seed 7, every third iteration (`nextpnr.log`):

    iter=6  wires=1374098 overused=12575
    iter=12 wires=1394808 overused=5110
    iter=15 wires=1401270 overused=4715
    iter=18 wires=1407563 overused=5327
    iter=21 wires=1414105 overused=6692

The other seeds bottomed out between 4,459 and 8,610 overused wires and rose after that. In run 11
the seeds that routed went under 1,000 by iteration 16, and the three that did not bottomed out
near 1,200.

## Where

The congestion maps (`congestion_congestion_by_coordinate_<iteration>.csv`, drawn with
`flow/heatmap_png.py`) put the overuse of every seed in the band of rows Y28 to Y41, around DSP row
Y34 that holds the squarers of elements 38 to 63, and mostly in columns X94 to X121, where the
right end of that element row meets the right link side, the frame buffer and the bridge. The
picture `2026-12-21-grade8-run12-congestion.png` is seed 7 at iteration 20.

Overuse by net group, seed 7, iteration 18 (10,812 in all):

| Nets | Overuse |
|---|---|
| `engine.delays.element_slot[]` (delay elements) | 1,672 |
| `engine.element[].slice` | 1,427 |
| `engine.delays.shadow[][]` (setup chain) | 586 |
| `bank_rd_data[]` | 545 |
| `engine.lane<n>.squares[]` | 510 |
| `buffer.ring.manager` | 347 |
| `engine.samples<n>[]` | 342 |
| `right.gen_lane[].lane` | 275 |
| `buffer.ring.in_fifo` | 251 |
| `bridge.link.command_fifo`, `response_fifo` | 428 |

## Cause and next step

The delay unit's new tracker added 3,987 flip-flops and widened the setup chain that runs through
all 64 element slots from 46 to 64 bits, and its nets carry the largest share of the overuse in the
congested band. Run 13 goes back to the delay unit of run 11 (one-register tracker, 46-bit chain)
and keeps every other change. The delay unit's `depth_phase` logic then stays a structure that
failed on single seeds of runs 9 to 11.

## Not checked

No seed routed, so no timing, hold or crossing figure comes from this run. The placement estimates
before routing put `clk_sdram` at 76.9 to 115.5 MHz against 133.33, far below run 11's estimates;
the path was not seen because the log is written with `-q`.
