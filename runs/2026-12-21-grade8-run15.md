# Grade 8, run 15: ten seeds of twelve route, seeds 6 and 8 meet every clock and hold

Commit `985a2a5`, twelve seeds (7 1 2 5 3 4 6 8 9 10 11 12) side by side with `flow/pnr.sh`. It
is run 14's RTL with the trace banks' half-row write stage: each half of an EBR row takes the
write enables, address and samples from a register stage of its own (876 flip-flops), because
run 13's seed 8 failed `clk_core` by 0.04 ns on the conditioner's `wr_sample` to element 63, 10.58
ns of route across the die.

## Figures

`flow/pnr_summary.py`, achieved frequency in MHz (* below target):

| Clock | Target | 6 | 8 | 2 | 3 | 4 | 5 | 7 | 10 | 11 | 12 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| `clk_core` | 90.00 | 99.66 | 99.40 | 89.51* | 98.54 | 97.27 | 89.63* | 94.79 | 90.02 | 96.26 | 85.00* |
| `clk_sdram` | 133.33 | 135.14 | 134.97 | 151.45 | 129.22* | 163.99 | 133.16* | 131.91* | 131.08* | 126.89* | 126.44* |
| `usb_clk` | 100.00 | 125.85 | 121.71 | 115.13 | 121.12 | 121.33 | 109.45 | 105.82 | 105.85 | 115.38 | 116.84 |
| `sclk_l` | 120.00 | 147.58 | 140.98 | 129.92 | 119.88* | 104.03* | 130.62 | 131.25 | 115.55* | 102.80* | 126.14 |
| `sclk_r` | 120.00 | 127.06 | 144.34 | 120.48 | 146.01 | 148.96 | 123.20 | 116.89* | 146.16 | 131.27 | 137.76 |
| `clk_ref_global` | 25.00 | 107.37 | 117.05 | 111.64 | 105.82 | 116.09 | 100.66 | 103.25 | 105.35 | 105.02 | 119.96 |

Seeds 1 and 9 did not route: seed 1 still had 2,495 overused wires at iteration 81, and seed 9
moved between 12 and 25 overused wires from iteration 48 to 188; both were stopped after about 50
minutes. nextpnr's post-route hold analysis reports no violation on any of the ten routed seeds
(`hold: 10 passed, 0 failed`), and the smallest hold margin is 0.327 ns (`clk_core`, a block RAM
read address) on each. Packed: 63,947 of 83,640 logic cells, 58,424 FF, 138 EBR, 139 MULT18X18D.
Router2 took 726 s on seed 6 and 663 s on seed 8, with twelve runs sharing the machine.

| | Run 13 (`fd04f3f`) | Run 14 (`4b702ba`) | Run 15 (`985a2a5`) |
|---|---|---|---|
| Seeds routed | 5 of 8 | 2 of 8 | 10 of 12 |
| Routed seeds meeting every clock | 0 | 2 (2, 3) | 2 (6, 8) |
| Seeds 1 to 8 routed | 5 | 2 | 7 |

Whether the write stage or the seeds explain the better routability cannot be told from one run:
the same seeds 1 to 8 routed 7 times here against 2 in run 14, with 876 more flip-flops.

## Failing paths

| Seed | Clock | Path |
|---|---|---|
| 5, 7, 11 | `clk_sdram` | ring manager `read_offset` through the `read_offset == 0` and `frame_last` compare to the clock enable of `frame_length`, 1.12 ns of logic and 6.4 to 6.8 ns of route |
| 2, 12 | `clk_sdram` | ring manager `expect_sync` through `frame_live` and `take_sync` to the enable of `next_seq` |
| 3 | `clk_sdram` | burst buffer block RAM read without its output register (4.26 ns clock to output) to `write_word` |
| 10 | `clk_sdram` | `seq_q` through the `add_q` carry chain to `add_r`, 4.0 ns of route into it |
| 3, 7, 11 | `sclk_l` | the left side's `side_reset` copy to the set/reset of slice 1's reset synchronizer |
| 2, 4, 12 | `sclk_l` | `train_sync.dst_pulse` through `align_check` and the monitor level to the `at_limit` counter's enable, 3.45 ns of route from X57 to X16 |
| 5, 10 | `clk_core` | the delay generators' `depth_phase` tracker |
| 2 | `clk_core` | `capture_start` through the conditioner's clear to the set/reset of `sat_count`, 10.3 ns of route |
| 12 | `clk_core` | the conditioner's `shadow_idx` to a lane's shadow-table write address |

`clk_sdram` is the clock with least headroom on eight of the ten routed seeds, against the plan
that it should have most. Its recurring failures are the ring manager's read-side compares and
enables.

## Seeds committed

Seeds 6 and 8 meet every clock and hold, so `make release` reports seeds 6 8 7 2: 6 as the
committed seed, 8, and 7 and 2 from the earlier default list, which route here and miss
`clk_sdram`/`sclk_r` and `clk_core` by 0.06 to 1.1 ns. The placement picture is seed 6.

## Next step

- Keep `read_offset == 0` as a register beside `read_offset`, so the enables of `frame_length`
  and `frame_last` and the burst parameters take one flag instead of a 15-bit compare.
- Register the left side's synchronized training pulse at the side before `align_check`.
- Give slice 1's reset synchronizer a reset copy next to it.

## Not checked

Seeds 1 and 9 have no timing or hold figure. The routed crossing bounds were not run on this run;
`make release` runs them on the committed seed.
