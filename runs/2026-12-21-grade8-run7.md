# Grade 8, seventh full place and route: eight seeds of run 6's design

Commit `685c0e9`: run 6's netlist with the ring manager's one-cycle header block after a drop,
`make synth` then `make pnr SEEDS="1 2 3 4 5 6 7 8"`, element floorplan, static placer, router2.

## Cause and fix

Run 6 met every clock but `clk_sdram` on one seed of three. This run measured the spread over
eight seeds before the next round of changes, and listed every structure that failed on any seed
rather than only on the best one.

## Result

Seeds 1, 3, 5 and 7 routed (router2 converged in 85 to 114 iterations). Seeds 2, 4, 6 and 8 came
down to a few hundred overused wires and then diverged to several thousand; they were stopped.
No seed met every clock.

| Clock | Target MHz | Seed 1 | Seed 3 | Seed 5 | Seed 7 |
|---|---|---|---|---|---|
| `clk_core` | 90.00 | 80.69 | 82.93 | 85.08 | 85.48 |
| `clk_sdram` | 133.33 | 125.68 | 126.73 | 120.54 | 117.07 |
| `usb_clk` | 100.00 | 146.20 | 125.72 | 121.11 | 135.52 |
| `sclk_l` | 120.00 | 130.29 | 107.31 | 120.74 | 118.48 |
| `sclk_r` | 120.00 | 112.21 | 122.91 | 98.79 | 117.50 |

The failing endpoints (`flow/timing_endpoints.py`) fell into these structures:

```
buffer.ring.writer.offered_LUT4_C_Z                                  34      -0.77
buffer.ring.manager.released[*]                                       2      -1.04
buffer.ring.manager.is_sync_LUT4_A_Z                                  9      -0.67
right.gen_lane[*].lane.check_word_LUT4_A_Z                            3      -1.79
left.gen_slice[*].slice.fifo.fetch                                   28      -0.50
pulses.slot_move[*]                                                   8      -0.95
registers.window_LUT4_B_1_Z_LUT4_D_Z_LUT4_D_Z[*]                      1      -0.64
bank_rd_buf                                                           1      -0.23
```

The routed crossing report also showed the link sides' lane-fault status reaching the core's
synchronizer through up to eleven LUT levels (`sclk_r` to `clk_core`, 3.79 ns, 11 steps).

## What followed

The SDRAM domain's poll release, room test and controller enables were registered, and later the
frame ring's input FIFO read through a registered empty flag and the block RAM's output register.
The lane word take and dwell compare were decided a cycle ahead, each capture slice got its own
registered take, and the training controller's status inputs were registered. The conditioner's
table copy, the frame queue's moves, the register file's write strobes and read multiplexer, the
bank buffer selects (one registered copy per EBR row) and the delay unit's table end were
registered. The link status and the ring manager's error flag are now registered before they
cross. Run 8 has all of these.

## Not checked

Hold times (nextpnr reports setup only), the routed bounds of the crossings, and the bitstreams on
a device.

## Placement

`2026-12-21-grade8-run7-placement.png` is seed 1.
