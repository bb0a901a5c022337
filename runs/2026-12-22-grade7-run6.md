# Grade 7, runs 5 and 6: post-processing sites fixed, one seed in four to six routes, every routed seed misses

Run 5 used the netlist of `84fbc9c` (53,835 LUT, 58,926 FF), run 6 that of `a32309f` with the
bridge and sequencer mends (53,850 LUT, 58,974 FF), both with the floorplan of `f77253f`. Grade-7
seeds side by side with `flow/pnr.sh`, the static placer and router2; seeds that diverged were
stopped once their overuse had grown for 20 to 40 iterations.

## Cause

A place-only run of run 4's netlist (seeds 4 and 6, `--no-route`) showed the coherence window's two
reciprocal tables in free slots of EBR row Y82, at the bottom of the die, while its six
multipliers sat in DSP row Y10 at the top; the window's logic followed the tables, so every path
through the window crossed the die (run 4's `s_read` path). The envelope detector's and the
conditioner's multipliers were interleaved across the whole of row Y10.

## Fix

`flow/floorplan.py` fixes the conditioner's 16 multipliers at X31 to X63, the window's six at X69 to
X79 with its tables below them in EBR row Y22, and the detector's twelve at X82 to X110, in the
order of the pixel stream towards the framer and the frame ring.

## Figures

| Run | Netlist | Seeds | Routed | Smallest overuse of the others (iteration) |
|---|---|---|---|---|
| 5a | `84fbc9c` | 6 8 4 2 | seed 6 (iteration 86) | 52 (78), 542 (31), 180 (52) |
| 5b | 5a with `rtl/link` of `5c5728e` | 6 8 4 2 | seed 4 (iteration 96) | 1,269 (21), 222 (36), 204 (39) |
| 6 | `a32309f` | 6 8 4 2 1 3 | seed 8 (iteration 62) | 319 (42), 4 (95), 586 (27), 735 (26), 252 (35) |

Achieved frequency in MHz of the routed seeds (* below target), hold met on each
(`flow/hold_check.py --speed 7`, smallest margin 0.471 ns):

| Clock | Target | Run 4b seed 4 | Run 5a seed 6 | Run 5b seed 4 | Run 6 seed 8 | Run 6, pull, seed 8 |
|---|---|---|---|---|---|---|
| `clk_core` | 90.00 | 75.12* | 88.93* | 62.49* | 87.42* | 87.25* |
| `clk_sdram` | 133.33 | 106.94* | 98.49* | 96.53* | 122.71* | 120.80* |
| `usb_clk` | 100.00 | 109.21 | 112.41 | 102.08 | 111.28 | 94.47* |
| `sclk_l` | 120.00 | 129.23 | 123.73 | 95.78* | 111.32* | 108.50* |
| `sclk_r` | 120.00 | 121.33 | 96.68* | (met) | 91.47* | 102.63* |

The window no longer appears among the failing paths. What remains are flip-flops that the
placer's legalisation left far from every cell they connect to (run 5a seed 6, farthest
connection in tiles, from the routed netlist):

```
 119 fanout   32 buffer.ring.calib.delay_move_TRELLIS_FF_Q at (47, 45) sinks centre (96, 0)
  98 fanout   50 right.side_reset.rst_out_TRELLIS_FF_Q at (27, 59) sinks centre (57, 28)
  86 fanout   53 conditioning.host_idx_TRELLIS_FF_Q_3 at (28, 73) sinks centre (32, 7)
```

Run 5a seed 6 fails `clk_sdram` on the calibration's `open` flag at X72/Y43 (5.01 ns of route to
the request multiplexer at X88/Y4) and on `delay_loadn`, and `sclk_r` on the right side's reset
at X27/Y59 (9.53 ns to a lane). Run 6 seed 8's `clk_core` figure comes from the register file's
command decode, placed between Y48 and Y74 (two 3 ns hops, 11.46 ns in all), and from the path
through `fire_permitted` to the `status_led` pad. Its `sclk_r` fails on the right side's reset
and lane registers: the placement picture (`2026-12-22-grade7-run6-placement.png`, run 6 seed 8)
shows the right link side spread along the top rows from X35 to X110, far from its pins at X126,
because the post-processing units and the frame ring fill the top right.

The diverged seeds overflow at the left end of the element row: in run 5a seed 8 the heat map of
the last iteration peaks at X4 to X15, Y33 to Y49, and the overused nets are the left link lanes
(2,795), the element slices (1,857) and the delay generators' element slots (1,446).

## Stranded flip-flops

`flow/pull_registers.py`, run before routing (`PNR_PULL=1`), moves each flip-flop whose farthest
connection is 30 tiles or more, with the LUT that feeds it inside its slice, to the nearest legal
site near the median of its connections. Its first form failed in nextpnr's Python API (run 5c,
no route); the form kept moved 165 of 4,860 flip-flops on seed 8 (a site must share its tile's
clock and set/reset) and routed. Against the same placement without it, `sclk_r` gained 11 MHz
and `usb_clk` lost 17, so the release flow does not use it.

## Not checked

Crossings and bitstreams of these runs were not checked. Run 6's seeds 6 and 4 with the pull
step were stopped before they routed.
