# Grade 8, ninth full place and route: run 8's closure does not survive a small change

Commit `78847aa`: run 8's design with the ring manager's error flag registered before it
crosses to the core (one flip-flop), `make synth` then `make pnr SEEDS="1 2 3 4 5 6 7 8"`.

## Cause and fix

The crossing check found a LUT in front of the core's synchronizer of the ring error. The flag
was registered in the SDRAM domain. This run was to confirm run 8's closure on the fixed design.

## Result

Six seeds routed (router2 400 to 495 s); seeds 5 and 7 diverged and were stopped. No seed meets
every clock. The one-flip-flop change moved the whole placement, and every seed again fails on one
to three structures of its own.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 6 | Seed 8 |
|---|---|---|---|---|---|---|---|
| `clk_core` | 90.00 | **91.58** | 83.19 | 85.30 | 80.78 | 86.55 | 79.46 |
| `clk_sdram` | 133.33 | **142.07** | **158.00** | **145.31** | 132.38 | **155.30** | **158.30** |
| `usb_clk` | 100.00 | **143.10** | **129.13** | **134.70** | **140.19** | **142.27** | **134.10** |
| `sclk_l` | 120.00 | **128.02** | 111.36 | **121.94** | 108.17 | 96.65 | 110.60 |
| `sclk_r` | 120.00 | 114.36 | **121.82** | **130.02** | **128.88** | **135.37** | **127.98** |

```
seed 1  right.gen_lane[*].lane.differs (sclk_r -0.41)
seed 2  coherence.s_ring WRE (-0.64), delay generator depth_phase (-0.70), lane pattern_match (-0.65)
seed 3  conditioner shadow-table write address (-0.61)
seed 4  conditioning.accept into the capture slices (-1.27), slice FIFO RAM write address (-0.91)
seed 6  left.first_slice_write_next (sclk_l -2.01), left.fire_sclk (-0.49)
seed 8  engine partial sums (-1.45), sample-tree top node (-1.47)
```

| | Run 8 (`f217f06`) | Run 9 (`78847aa`) |
|---|---|---|
| Seeds routed | 7 of 8 | 6 of 8 |
| Seeds meeting every clock | 1 (seed 8) | 0 |
| Seeds missing one clock | 2 | 2 |
| Worst `clk_sdram` of routed seeds | 132.10 | 132.38 |

The SDRAM domain is now robust (five of six seeds above 142 MHz). The core and lane clocks still
depend on where a handful of wide decisions land. Seed 8 of run 8 was therefore a favourable
placement, not a margin.

## What follows

The structures above are being removed the same way as in run 7 (registered copies at the loads,
decisions a cycle ahead), and run 10 takes the result.

## Not checked

Hold times, routed crossing bounds of this run, and the bitstreams on a device.

## Placement

`2026-12-21-grade8-run9-placement.png` is seed 1.
