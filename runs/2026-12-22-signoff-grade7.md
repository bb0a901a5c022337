# Sign-off run on grade 7: `make release SPEED=7` from a clean checkout of `5c4b721`

Commit `5c4b721` (the bridge and sequencer mends, the post-processing sites of the floorplan on
both grades at that commit), checked out clean with an empty `build/`, `make release SPEED=7
SEEDS="8 6 4 2" GRADE8_SEEDS="8 6 4 2"`, from 22:52 to 00:26 on the shared machine beside a
clean-clone CI run and other place-and-route runs. Seed 8 was put first because it was the seed
that routed in run 6 on the same netlist (`runs/2026-12-22-grade7-run6.md`); its route repeated
that run's exactly (same placement wire length, 558,983, and the same overuse at every iteration).

## Verdicts

`build/release/summary.txt`:

```
FAIL  pnr-grade7: pnr: 0 passed, 1 failed (exit 1)
FAIL  pnr-grade8: pnr: 0 passed, 1 failed (exit 1)
FAIL  coverage: 982 passed, 5 failed (exit 2)
PASS  netlist: 43 passed, 0 failed (exit 0)
PASS  rates: 16 passed, 0 failed (exit 0)
FAIL  stall: framepath: 0 passed, 2 failed (exit 2)
PASS  fourstate-long: fourstate: 2 passed, 0 failed (exit 0)
FAIL  crossings: crossings: 15 passed, 1 failed (exit 1)
PASS  handoff: handoff: 1 passed, 0 failed (exit 0)
```

| Part | Result |
|---|---|
| Synthesis | 53,850 LUT, 58,974 FF, 138 EBR, 139 MULT18 |
| Grade 7, seed 8 | routes (iteration 62), misses four clocks: `clk_core` 87.42, `clk_sdram` 122.71, `sclk_l` 111.32, `sclk_r` 91.47 MHz; `usb_clk` 111.28 met; hold met (smallest margin 0.471 ns) |
| Grade 7, seeds 6, 4, 2 | diverge (smallest overuse 319 at iteration 42, 4 at 95, 586 at 27); 6 and 2 stopped at iterations 74 and 57, seed 4 cut at the 5,400 s limit (overuse 19,617 at iteration 297) |
| Grade 8, seeds 8, 6, 4, 2 | none routes (smallest overuse 26 at iteration 96, 413, 753, 598); stopped at iterations 172, 63, 49 and 56 once the overuse had grown past 7,000 |
| Coverage | 98.4% (3,348 of 3,404 procedural lines) over 15 scenarios; 5 checks failed, below |
| Netlist smoke | 43 passed |
| Rates at 2 kHz | checker 222 passed, report 16 passed: 2,000.0000 Hz, 131.072 Mpixel/s, 1.0486 Gb/s at the bridge pins, SDRAM 2.0982 Gb/s against 2.9867 |
| 100 ms stalls | both cases killed at their 5,400 s wall limit, at 385 and 380 ms of about 413 ms simulated, every frame until then delivered in order |
| Four-state, 260 us | 0 unknown control or bus values, the planted unknown caught |
| Crossings, grade-7 seed 8 | 3,379 routed crossing bounds and 12,590 reset-release paths; 26 release paths of the link sides' lane and monitor resets over the 8.33 ns `sclk` period (8.44 to 9.70 ns), the same paths that miss `sclk_l` and `sclk_r` |

## The five failed coverage checks

| Scenario | Check | Cause and fix |
|---|---|---|
| `resets_short` | one response lost | the watchdog kick queued just before the bridge reset was flushed with the bridge's FIFOs; the interface now says so and the checker allows it (`fbe2532`) |
| `resets` | lost flag, `lost_flags >= 1`, `checked_frames >= 6` | the scenario's core reset cut the first frame after the SDRAM reset, which now waits for the calibration as well; the core reset moved one slot later (`1a33b5e`, `runs/2026-12-23-resets.md`) |
| `cal_edge` | access in the first ready cycle | an `SDRAM_CAL` read in the cycle that ready rose showed the calibration still running, which the interface allows (bit 16 follows bit 10 within 9 core cycles); the checker now bounds that lag (`144963b`) |

## Not checked

The grade-8 parts of this run used the grade-7 floorplan, which `54636d9` then limited to
grade 7. No bitstream of a seed that meets every clock exists from this run.
