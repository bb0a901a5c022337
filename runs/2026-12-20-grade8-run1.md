# Grade 8, first full place and route: routing does not converge

Commit `cee181a`, `make synth` then `make pnr SEEDS="1 2 3 4"` (nextpnr-ecp5 0.11.1,
`--placer static --router router2`, LPF `constraints/gmunden.lpf`, speed grade 8). A fifth
run with the same netlist, `--no-route`, gave the placement picture and the frequency
estimates below. A heap-placer run was tried once on the same netlist.

## Result

Placement completed on every seed. Routing did not converge: after six to eight router2
iterations (about 90 minutes) the overused wire count had stopped falling and was rising
again on every seed, so the runs were stopped. No clock was timed after routing.

| Seed | Overused wires after each router2 iteration |
|---|---|
| 1 | 107,053  71,455  56,764  51,997  51,642  54,061  57,698  62,851 |
| 2 | 104,556  68,468  52,305  45,776  43,632  43,177  45,137 |
| 3 | 107,198  71,861  56,988  52,346  52,315  54,759 |
| 4 | 103,335  67,961  52,816  46,545  44,535  45,426  47,777  50,964 |

Utilization after packing:

```
Info:           TRELLIS_FF:   65684/  83640    78%
Info:         TRELLIS_COMB:   63940/  83640    76%
Info:               DP16KD:     137/    208    65%
Info:           MULT18X18D:     135/    156    86%
```

The heap placer stopped at legalization:

```
ERROR: Unable to find legal placement for cell 'engine.delays.element_slot[25].slot.shadow_TRELLIS_FF_Q_48'
of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

Estimated frequencies after placement (seed 1, before routing, so only a guide):

| Clock | Target | Estimate |
|---|---|---|
| `clk_core` | 90 MHz | 47.4 MHz |
| `clk_sdram` | 133.33 MHz | 77.9 MHz |
| `usb_clk` | 100 MHz | 75.4 MHz |
| `sclk_l` | 120 MHz | 103.3 MHz |
| `sclk_r` | 120 MHz | 95.3 MHz |
| `clk_ref` | 25 MHz | 115.7 MHz |
| `clk_osc` | 44.6 MHz | 154.5 MHz |

## Cause

The flip-flops were the dense resource. 78% of them were used, against 65.5% of the LUTs
at synthesis, and an ECP5 slice shares its clock, set/reset and enable between its two
flip-flops, so flip-flops with different control sets cannot share a slice. The heap placer
failed on exactly such a register, and the static placer packed the die so tightly that
router2 could not spread the wiring. Most of the flip-flops did no logic work: 5,800 were
multiplier pipeline registers outside the MULT18X18D blocks, 3,600 held the two copies of
the conditioning table, and about 2,000 were delay lines.

## Fix

Four units were changed without changing their function, widths, counts or latency, each
checked by its own bit-exact unit test:

| Unit | FF before | FF after | Change |
|---|---|---|---|
| beamformer engine | 22,416 | 13,048 | squarer pipeline inside MULT18X18D, sum trees registered every two or three levels |
| conditioner | 7,161 | 2,068 | sample history and both table copies in distributed RAM |
| delay unit | 16,516 | 14,891 | step count and low bits shared between the two depth phases |
| coherence window | 5,176 | 2,904 | delay lines in distributed RAM |
| whole design (synthesis) | 65,796 | 47,438 | 78.7% to 56.7% of the flip-flops |

The LUT count at synthesis moved from 54,786 to 54,316.

## Placement

`runs/2026-12-20-grade8-run1-placement.png` colours each tile by the unit with the most
cells there (seed 1). The engine (red) fills the lower two thirds. The left side (yellow) sits
at the top left beside its pins, while the right side's logic (blue) was placed at the top
centre, away from its pins on the right edge.

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| red | engine (delays and beamformer) | green | conditioning |
| yellow | left link side | blue | right link side |
| orange | top-level I/O cells | purple | coherence window |
| cyan | envelope | magenta | frame buffer |

## Not checked

No path was routed, so the worst paths and hold times are unknown. The frequency estimates
come from the placer's delay model. DR-7: at synthesis the design used 65.5% of the LUTs,
under the 75% that would have reopened the delay-generator method, so the method was kept.
