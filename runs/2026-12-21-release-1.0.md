# Release 1.0: `make release` from a clean checkout of `aa11427`

Commit `aa11427` (RTL of `985a2a5`), checked out clean into a new worktree with an empty `build/`,
`make release` with the committed seeds 6 8 7 2 on LFE5U-85F-8 CABGA381. It ran from 12:45 to
15:05 on the shared 15-core machine, beside a clean-clone CI run for the first 46 minutes. The
parts ran side by side (`make -k -j6 pnr coverage netlist rates stall fourstate-long`), then the
crossing check with the routes of seed 6.

## Verdicts

| Check | Result |
|---|---|
| Synthesis (`make synth`) | 53,633 LUT (64.1%), 58,536 FF, 138 EBR, 139 MULT18 |
| Place and route, four seeds | all four route; 6 and 8 meet every clock, 7 and 2 miss one or two |
| Hold, four seeds | `hold: 4 passed, 0 failed`, no violation from nextpnr's post-route analysis |
| Bitstreams | `ecppack` packed all four |
| Crossings with routed delays (seed 6) | `crossings: 16 passed, 0 failed`; 3,345 routed crossing bounds and 12,281 reset-release paths from 65 synchronizers, `design: 0 fault(s) including routed delays` |
| Line coverage over every scenario | 98.3% (3,047 of 3,101 procedural lines), nine scenarios, `709 passed, 0 failed` |
| Smoke on the synthesized netlist | `41 passed, 0 failed` |
| Four-state run, 260 us | `0 unknown control or bus values`, the planted unknown caught, `fourstate: 2 passed, 0 failed` |
| Rates at 2 kHz | checker `220 passed, 0 failed`, report `16 passed, 0 failed` (`runs/2026-12-21-rates.md`) |
| 100 ms host stalls | `framepath: 1 passed, 1 failed`, the failure the listed miss of the 85 ms gap (`runs/2026-12-21-stall-100ms.md`) |
| `make release` exit status | 2, because `pnr` returns 1 when any reported seed misses a clock (seeds 7 and 2) |

## Place and route

`build/pnr/grade8/summary.txt`, achieved frequency in MHz (* below target):

| Clock | Target | Seed 6 | Seed 8 | Seed 7 | Seed 2 |
|---|---|---|---|---|---|
| `clk_core` | 90.00 | 99.66 | 99.40 | 94.79 | 89.51* |
| `clk_sdram` | 133.33 | 135.14 | 134.97 | 131.91* | 151.45 |
| `usb_clk` | 100.00 | 125.85 | 121.71 | 105.82 | 115.13 |
| `sclk_l` | 120.00 | 147.58 | 140.98 | 131.25 | 129.92 |
| `sclk_r` | 120.00 | 127.06 | 144.34 | 116.89* | 120.48 |
| `clk_ref_global` | 25.00 | 107.37 | 117.05 | 103.25 | 111.64 |
| `clk_osc` | 44.60 | 263.16 | 268.82 | 217.72 | 279.02 |

```
seed 6:
  post-route hold analysis: 0 violation(s) reported by nextpnr
    clock                         arrivals  earliest   hold  margin  endpoint
    clk_core                         78010     0.413  0.086   0.327  banks.element[14].block[1].ram.ADB12
    clk_sdram                         2067     0.639  0.232   0.407  buffer.ring.manager.frame_length_TRELLIS_FF_Q_5.M
    sclk_l                           11020     0.639  0.232   0.407  left.crossing_reset_copy.rst_out_TRELLIS_FF_Q.M
    usb_clk                           1855     0.639  0.232   0.407  bridge.link.flight_TRELLIS_FF_Q_10.M
hold: 4 passed, 0 failed
```

Packed: 63,947 of 83,640 logic cells (76.5%), 58,424 FF, 138 of 208 EBR, 139 of 156 MULT18X18D,
149 I/O. The configurations of seeds 6 and 8 are byte for byte those of run 15 on the same RTL
(`cmp` of `gmunden.config`), so the run reproduces `runs/2026-12-21-grade8-run15.md`, from which
the seeds were chosen. Seed 7 misses `clk_sdram` by 0.08 ns and `sclk_r` by 0.22 ns (a lane's
search registers), seed 2 misses `clk_core` by 0.06 ns (`capture_start` to the conditioner's
`sat_count` clear). The placement picture is seed 6.

The tightest routed bounds on seed 6 are the SDRAM domain's reset release, 7.40 ns against its
7.50 ns period at `buffer.ring.manager.stage_buffer`, and the right side's monitor reset copy,
7.87 ns against 8.33.

## Coverage and scenarios

The coverage build ran the nine top-level scenarios side by side: `smoke` 41, `faults` 45,
`resets_short` 86, `resets` 104, `random_writes` 131, `replug` 78, `safety` 49, `stall` 115 and
`bridge_window` 60 checks passed, none failed. The lowest files are `rtl/cond/trace_banks.v` at
52.0% (13 of 25 lines: the 12 missed lines are the bodies of the two constant functions that pick each element's half row, which run only at elaboration) and
`rtl/host/reg_file.v` at 92.1%.

## Not checked

- Grade 7 and the third wavelength were not run.
- The top-level `stall_100ms` scenario (about nine hours) and the rate scenarios are not in the
  coverage run; the 100 ms stalls ran on the frame-path testbench.
- The rate run's engine figures come from a probe that the netlist does not keep, so the rates were
  measured on the RTL only.
- The SDRAM and bridge pin budgets are hand budgets on assumed data-sheet figures, not tool output.
