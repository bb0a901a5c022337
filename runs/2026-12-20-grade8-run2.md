# Grade 8, second full place and route: closer, still not routed

Commit `23b8391` (after the flip-flop reductions recorded in
`2026-12-20-grade8-run1.md`), `make synth` then `make pnr SEEDS="1 2 3 4"` with the same tools
and settings as run 1 (`--placer static --router router2`). Two more runs with `--placer heap`
(seeds 1 and 2) used the same netlist.

## Result

Placement completed on every seed and used a quarter less wire than run 1 (seed 1
wirelength 632,909 against 854,898). Router2 fell much further than in run 1, to 8,890
overused wires on seed 1, and then rose again on every seed, so the runs were stopped after
12 to 18 iterations (about 60 minutes). No clock was timed after routing.

| Seed | Overused wires after each router2 iteration |
|---|---|
| 1 | 85,797  50,156  32,354  23,282  17,776  14,211  12,134  10,843  10,057  9,262  **8,890**  9,067  9,281  9,554  10,408  11,151  12,517 |
| 2 | 86,166  50,579  32,470  23,387  18,310  15,055  13,330  12,289  11,562  **10,969**  11,114  11,607  12,468  13,587  14,859  17,315  19,622  22,191 |
| 3 | 87,324  52,434  34,833  25,698  20,602  17,616  16,225  15,722  **15,631**  16,094  16,731  18,155 |
| 4 | 87,859  52,029  34,576  26,191  21,623  18,937  17,238  **16,909**  17,449  18,438  19,913 |

```
Info:           TRELLIS_FF:   47326/  83640    56%
Info:         TRELLIS_COMB:   65430/  83640    78%
Info:         TRELLIS_RAMW:     681/  10455     6%
Info:               DP16KD:     137/    208    65%
Info:           MULT18X18D:     135/    156    86%
```

The heap placer now legalized (it had failed in run 1), but its routing fell more slowly than
the static placer's, and both heap runs were stopped while still falling:

| Heap seed | Overused wires after each router2 iteration |
|---|---|
| 1 | 88,900  55,403  41,606  35,626  33,758 |
| 2 | 93,768  61,000  47,727  43,653 |

Estimated frequencies after placement, seed 1, only a guide:

| Clock | Target | Run 1 estimate | Run 2 estimate |
|---|---|---|---|
| `clk_core` | 90 MHz | 47.4 MHz | 51.6 MHz |
| `clk_sdram` | 133.33 MHz | 77.9 MHz | 68.4 MHz |
| `usb_clk` | 100 MHz | 75.4 MHz | 67.0 MHz |
| `sclk_l` | 120 MHz | 103.3 MHz | 84.4 MHz |
| `sclk_r` | 120 MHz | 95.3 MHz | 62.9 MHz |
| `clk_ref` | 25 MHz | 115.7 MHz | 101.9 MHz |
| `clk_osc` | 44.6 MHz | 154.5 MHz | 409.7 MHz |

## Cause

The flip-flops are no longer the limit, but the logic cells are: moving registers into
distributed RAM turned 18,000 flip-flops into 681 RAM write cells and about 1,500 more logic
cells, so 78% of the logic cells are in use, and the engine fills most of the die between the
EBR rows. The remaining overuse is concentrated somewhere router2 cannot spread it; where
exactly was not measured in this run.

## Next

- Run router2 with `--router2-heatmap` on one seed to find the congested tiles.
- Bring the engine back to its LUT budget (16,975 against 14,000) and the link sides towards
  theirs (about 4,250 each against 2,550).
- Floorplan the engine's element slices next to their trace banks in the EBR rows and keep the
  sum trees between them, and keep each link side beside its pins (the right side was placed
  at the top centre in run 1).

## Placement

`2026-12-20-grade8-run2-placement.png` is seed 1 of a placement-only run (`--no-route`) of
commit `e5f8ecb`, whose netlist differs from `23b8391` only in the register file's answer to a
COND write. The colours are assigned by cell count, so they differ from run 1's picture.

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| red | engine (delays and beamformer) | green | left link side |
| yellow | right link side | blue | top-level I/O cells |
| orange | conditioning | purple | coherence window |
| cyan | envelope | magenta | frame buffer |

The engine still fills the lower two thirds, and the coherence window sits at the bottom,
the far end of the die from the frame buffer at the top right. The right link
side again spreads along the top instead of staying beside its pins on the right edge.

## Not checked

No path was routed, so worst paths, hold times and the routed crossing delays are unknown.

## Resources per unit against the plan

`make synth` on commit `e5f8ecb` (`synth_ecp5 -nowidelut -noflatten`, table from
`flow/unit_stats.py`; a CCU2C counts as two LUTs, a distributed RAM cell as two). The delay
unit's share of the `beamformer` module comes from its own synthesis (1,765 LUT4 and 7,930
CCU2C).

| Unit | Plan LUT | LUT | Plan EBR | EBR | Plan MULT18 | MULT18 |
|---|---|---|---|---|---|---|
| Lane capture, training, clock monitor | 5,100 | 8,862 | 0 | 0 | 0 | 0 |
| Conditioning and frame control | 5,500 | 3,318 | 2 | 1 | 16 | 16 |
| Trace banks | 1,600 | 0 | 128 | 128 | 0 | 0 |
| Delay generators | 22,000 | 17,625 | 4 | 2 | 2 | 1 |
| Interpolate, sum, square-sum | 14,000 | 17,604 | 0 | 0 | 100 | 100 |
| Coherence window, normalize | 2,400 | 2,134 | 2 | 2 | 6 | 6 |
| Envelope, decimate, framing | 2,600 | 1,900 | 6 | 0 | 12 | 12 |
| SDRAM elastic buffer | 1,800 | 1,400 | 8 | 4 | 0 | 0 |
| Bridge, registers, sequencer, resets | 2,300 | 1,597 | 4 | 0 | 0 | 0 |
| Total | 57,000 | 54,442 | 154 | 137 | 136 | 135 |

The whole design uses 65.1% of the LUTs at synthesis, under the 75% that would reopen the
delay-generator method, so the method stands (DR-7). After packing, nextpnr counts 65,430
logic cells (78%), because a carry chain gains feed-in and feed-out cells and every distributed
RAM takes logic cells.
