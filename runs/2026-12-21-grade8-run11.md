# Grade 8, eleventh full place and route: per-unit core reset copies, seed 7 meets every clock

Commit `ce48224`: run 10's design with a registered copy of the core reset for each core unit,
`make synth` then `make pnr SEEDS="1 2 3 4 5 6 7 8"`, element floorplan, static placer, router2.

## Cause and fix

On seven of eight seeds of run 10 the worst `clk_core` path began at the core reset
synchronizer's output, with 7.4 ns of routing before the first LUT, because that one flip-flop
reached every unit of the core. Each unit now takes its own kept copy (`reset_copy`), which the
placer puts next to the unit's loads. All copies are one cycle late, so the units leave reset
together. On this commit the CI checks gave 433 passed, 0 failed, and the long testbench scenarios
472 passed, 0 failed (`resets`, `random_writes`, `replug`, `safety`, `stall`).

## Result

Seeds 1, 2, 3, 5 and 7 routed (router2 443 to 536 s); seeds 4, 6 and 8 diverged and were
stopped. Seed 7 meets every clock:

```
Info: Max frequency for clock                '$glbnet$sclk_r': 128.27 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$sclk_l': 138.48 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_sdram': 133.60 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 110.83 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_core': 93.83 MHz (PASS at 90.00 MHz)
101073 same-clock endpoints, 0 with negative slack
```

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 5 | Seed 7 |
|---|---|---|---|---|---|---|
| `clk_core` | 90.00 | 87.23 | **96.76** | 87.61 | 89.62 | **93.83** |
| `clk_sdram` | 133.33 | 124.22 | **148.79** | 127.32 | 133.28 | **133.60** |
| `usb_clk` | 100.00 | **108.78** | **137.89** | **128.30** | **130.58** | **110.83** |
| `sclk_l` | 120.00 | **142.37** | **122.22** | **130.33** | **127.52** | **138.48** |
| `sclk_r` | 120.00 | **128.50** | 112.76 | 105.33 | **126.73** | **128.27** |

The misses of the other seeds are few and small:

```
seed 1  pulses.late (clk_core -0.35), buffer.ring.out_fifo.w_clear (clk_sdram -0.26)
seed 2  right.gen_lane[*].lane.nibble_aligned (sclk_r -0.53)
seed 3  right.sclk_rst (25 endpoints, -0.87), delay generator depth_phase (-0.30), rst_sdram (-0.35)
seed 5  conditioning.clip_count (clk_core -0.05), buffer.ring.manager.buffer_word (clk_sdram -0.003)
```

| | Run 10 (`edfca1e`) | Run 11 (`ce48224`) |
|---|---|---|
| Seeds routed | 8 of 8 | 5 of 8 |
| Seeds meeting every clock | 0 | 1 (seed 7) |
| Seeds within 0.1 ns of every clock | 0 | 2 (seeds 5 and 7) |
| Best `clk_core` MHz | 88.28 | 96.76 |
| Logic cells, flip-flops | 63,693, 55,877 | 63,693, 55,891 |

`make crossings ROUTED=.../seed7/report.json` bounded the 293 synchronizer first stages and Gray
buses of seed 7 with none exceeded (worst delay 3.12 of 7.50 ns, `usb_clk` to `clk_sdram`).

## Not checked

Hold times (nextpnr reports setup only) and the bitstreams on a device. Three seeds did not
route, so routability still varies with the seed.

## Placement

`2026-12-21-grade8-run11-placement.png` is seed 7.
