# Grade 8, tenth full place and route: every seed routes, the core reset limits `clk_core`

Commit `edfca1e`, `make synth` then `make pnr SEEDS="1 2 3 4 5 6 7 8"`, element floorplan,
static placer, router2.

## Cause and fix

Runs 8 and 9 failed on a different small set of structures on each seed (see their records).
Each was taken off the critical path: per-group address copies and a registered empty flag in
the capture FIFO slices, a registered slice write decision, byte-wise lane compares, a local
reset for the settings crossing; the S tree registered after every second level, a per-lane
table read address in the conditioner, the delay ring, frame writer flags and register answers
off the reset; a banked coherence ring with registered write enables, an instantiated quotient
multiplier with its own registers and local header copies in the framer. The unit tests and the
top-level testbench passed on each change, and the whole CI check set (433 passed) on the merge
of the link and core changes before the post-processing one was added.

## Result

All eight seeds routed, for the first time (router2 299 to 442 s). `sclk_l`, `sclk_r`, `clk_sdram`
and `usb_clk` meet on most seeds; `clk_core` misses on every seed.

| Clock | Target MHz | S1 | S2 | S3 | S4 | S5 | S6 | S7 | S8 |
|---|---|---|---|---|---|---|---|---|---|
| `clk_core` | 90.00 | 81.66 | 80.94 | 83.68 | 81.51 | 86.67 | 79.13 | 80.55 | 88.28 |
| `clk_sdram` | 133.33 | **133.46** | **148.94** | **138.43** | **134.86** | **135.69** | **139.12** | 131.54 | 113.79 |
| `usb_clk` | 100.00 | **129.70** | **136.63** | **125.00** | **134.34** | **126.94** | **121.61** | **130.46** | **130.87** |
| `sclk_l` | 120.00 | **126.65** | **132.07** | **132.31** | 115.37 | **137.87** | **142.09** | **148.10** | **139.82** |
| `sclk_r` | 120.00 | **124.44** | **134.23** | **130.80** | 118.71 | **126.55** | 93.98 | **122.91** | 115.57 |

The worst `clk_core` path of seven seeds starts at the core reset synchronizer's output, which
reaches every unit of the core; seed 7:

```
clk-to-q 0.40  resets.core_s.rst_out_TRELLIS_FF_Q
routing  7.43  -> conditioning.capture_open_LUT4_C_D_LUT4_Z
logic and routing 4.58 through capture_open, hold_next and next_side
setup         -> conditioning.issue_pad_TRELLIS_FF_Q          total 12.41 ns against 11.11
```

The other seeds end the same way in the delay unit (`engine.delays.line_busy`) and the
conditioner's issue registers. Earlier runs had shown the same start on the frame writer's flags
(run 8 seed 1) and the delay ring (run 8 seed 7), where those units were changed to take the reset
from elsewhere.

| | Run 8 (`f217f06`) | Run 9 (`78847aa`) | Run 10 (`edfca1e`) |
|---|---|---|---|
| Seeds routed | 7 of 8 | 6 of 8 | 8 of 8 |
| Seeds meeting every clock | 1 | 0 | 0 |
| Logic cells, flip-flops | 63,939, 54,355 | 63,932, 54,356 | 63,693, 55,877 |
| EBR, MULT18 | 138, 139 | 138, 139 | 138, 139 |

## What followed

Every core unit now takes its own registered copy of the core reset (`ce48224`), placed next to
its loads; all copies are one cycle late, so the units still leave reset together.

## Not checked

Hold times, routed crossing bounds of this run, and the bitstreams on a device.

## Placement

`2026-12-21-grade8-run10-placement.png` is seed 1.
