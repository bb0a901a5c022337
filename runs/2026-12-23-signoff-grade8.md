# Sign-off run on grade 8: `make release SPEED=8` from a clean checkout of `5811702`

Commit `5811702` (the bridge and sequencer mends, the post-processing sites of the floorplan on
grade 7 only, the testbench fixes of the grade-7 sign-off run), checked out clean with an empty
`build/`, `make release SPEED=8 SEEDS="6 8 4 2"`, from 00:26 to 01:36 on the shared
machine. Seed 6 was put first because it was the seed that routed and met every clock in a
grade-8 trial of the same netlist without the grade-7 sites (seeds 8 6 4 2, 23:45); its route
repeated that trial's exactly. The synthesized netlist is bit for bit the one of the grade-7
sign-off run (the RTL did not change).

## Verdicts

`build/release/summary.txt`:

```
FAIL  pnr-grade8: pnr: 0 passed, 1 failed (exit 1)
PASS  coverage: 1098 passed, 0 failed (exit 0)
PASS  netlist: 43 passed, 0 failed (exit 0)
PASS  rates: 16 passed, 0 failed (exit 0)
PASS  stall: framepath: 1 passed, 1 failed (exit 0)
      listed miss held_off (3 pulse slots held off): listed, with the second stall 85 ms after the first ends, 56 frames are still buffered and the frames in the core pipeline take the last room, so the sequencer holds off one wavelength group near the end of the second stall
PASS  fourstate-long: fourstate: 2 passed, 0 failed (exit 0)
PASS  crossings: crossings: 16 passed, 0 failed (exit 0)
PASS  handoff: handoff: 1 passed, 0 failed (exit 0)

release: 7 passed, 1 failed
```

| Part | Result |
|---|---|
| Synthesis | 53,850 LUT, 58,974 FF, 138 EBR, 139 MULT18; placed 64,208 of 83,640 logic cells (76.8%) |
| Grade 8, seed 6 (committed) | routes (iteration 52) and meets every clock: `clk_core` 90.60 against 90, `clk_sdram` 134.12 against 133.33, `usb_clk` 115.58 against 100, `sclk_l` 138.62 and `sclk_r` 125.34 against 120; no endpoint with negative slack; hold met, smallest margin 0.327 ns (`clk_core`, a block-RAM address); bitstream packed |
| Grade 8, seeds 8, 4, 2 | diverge: smallest overuse 160 (iteration 32), 411 (28) and 78 (55), then growing; stopped at iterations 83, 63 and 89 with 9,417, 7,694 and 4,666 overused wires, as in the trial, whose same seeds were stopped at 86, 66 and 92 |
| Coverage | 98.4% (3,350 of 3,404 procedural lines) over 17 scenarios, 1,098 checks passed, none failed; lowest file `rtl/cond/trace_banks.v` 52.0% (constant functions run at elaboration) |
| Netlist smoke | 43 passed, 0 failed |
| Rates at 2 kHz | checker 199 passed, report 16 passed: 2,000.0000 Hz, 131.072 Mpixel/s, 1.0486 Gb/s at the bridge pins, bridge 1.0502 Gb/s against 2.24, SDRAM 2.0982 Gb/s against 2.9867 |
| 100 ms stalls | 888 of 888 and 895 of 895 frames whole and in order; drains of 149.7 and 148.6 ms after the second stall at 69.8 and 69.9% of the bus; with the stalls 85 ms apart three pulse slots are held off (the listed miss), at 88 ms none; 3,959 and 3,949 s of wall time |
| Four-state, 260 us | 0 unknown control or bus values, the planted unknown caught |
| Crossings, seed 6 | 23 domain pairs, 3,379 routed crossing bounds and 12,590 reset-release paths from 65 synchronizers, 0 faults |

The release rule asks for every clock and hold on the committed seed and on at least one of the
three others. The committed seed meets it and none of the others routes, so place and route is
not signed off.

## Cause

The diverging seeds overflow where the left link side's lanes meet the left end of the engine's
second element row (run 5a and the grade-7 sign-off run: X4 to X15, Y33 to Y49; the left lanes
and the element slices carry most of the overused wires). With the grade-7 sites of the
post-processing blocks none of four grade-8 seeds routed (grade-7 sign-off run), which is why
`54636d9` keeps them on grade 7 only.

## Seeds run after the sign-off

Seeds 1 3 5 7 of the same netlist and floorplan were run afterwards with `flow/pnr.sh` (outside
the sign-off, which reports only the four above). Seed 3 routed and met every clock
(`clk_core` 92.14, `clk_sdram` 148.04, `usb_clk` 101.42, `sclk_l` 147.43, `sclk_r` 153.96 MHz),
seed 7 routed and missed `clk_sdram` (119.96 MHz), seeds 1 and 5 diverged and were stopped at
iterations 58 and 54. So three of eight grade-8 seeds route. Hold, crossings and bitstreams of
seeds 3 and 7 were not checked.
