# Grade 8, fifth full place and route: worse than run 4, capture skid buffer taken back

Commit `706a21b`: run 4's netlist (`4cb8814`) plus three changes aimed at its remaining failing
endpoints, `make pnr SEEDS="1 2 3 4"` with the same settings.

## Changes tried

- The training controller's training flag became its own register instead of a decode of the
  state (run 4 seed 1: 12 of its 13 failing endpoints, -0.40 ns on `clk_core`).
- A two-entry skid buffer on each link side's core-side output, so that the conditioner's accept
  no longer reaches the four capture FIFO slices (run 4 seed 4: -0.36 ns; earlier runs up to
  -1.1 ns). It adds about 790 flip-flops and 400 LUTs a side.
- `lane_rx` decides its word take a cycle ahead and registers the dwell compare (run 4 seeds 3
  and 4: -0.50 and -2.14 ns on `sclk_r`).

## Result

Seeds 2 and 4 routed. Seeds 1 and 3 fell to 562 and 556 overused wires around iteration 29, rose
again and were stopped at iterations 43 and 53. Synthesis: 54,881 LUT and 55,213 FF, against
53,816 and 53,466 in run 4.

| Clock | Target MHz | Run 4 seed 1 | Run 5 seed 2 | Run 5 seed 4 |
|---|---|---|---|---|
| `clk_core` | 90.00 | 86.21 | 80.73 | 78.14 |
| `clk_sdram` | 133.33 | 137.25 | 95.14 | 120.86 |
| `usb_clk` | 100.00 | 141.90 | 136.05 | 127.19 |
| `sclk_l` | 120.00 | 130.87 | 114.94 | 112.84 |
| `sclk_r` | 120.00 | 130.72 | 102.60 | 111.88 |

The slice reads and the lane word checks no longer appear among the failing endpoints, but 174
and 113 endpoints fail: the SDRAM controller's read and bank enables and wait counter (up to
2.72 ns on seed 2), the frame writer's skid (`offered`, 34 endpoints, up to 1.69 ns), the delay
unit's setup read-out (1.16 ns) and the right side's reset copies (1.42 ns).

## Decision

With two seeds of four routed and every clock slower than on run 4's best seed, the skid buffer's
1,800 flip-flops and 1,000 LUTs cost more than the 1.1 ns they were meant to save, so commit
`e4c40ae` takes back the skid buffer and the lane change and keeps the training-flag register.
Two routed seeds are too few to tell the placement noise from the effect of the change; that is
not measured.

## Not checked

As in run 4. `2026-12-20-grade8-run5-placement.png` is seed 2 (seed 1 did not route), with the
colours of run 4.
