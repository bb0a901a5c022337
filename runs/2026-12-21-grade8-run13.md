# Grade 8, run 13: five seeds of eight route, none meets every clock

Commit `fd04f3f`, eight seeds (7 1 2 5 3 4 6 8) side by side with `flow/pnr.sh`. It is run 12's RTL
with the delay unit of run 11. Seeds 1, 2, 3, 5 and 8 routed; seeds 7, 4 and 6 were stopped after
43 to 65 router iterations with their overuse growing.

## Figures

`build/pnr/grade8/summary.txt`, achieved frequency in MHz (* below target):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 5 | Seed 8 |
|---|---|---|---|---|---|---|
| `clk_core` | 90.00 | 96.35 | 90.60 | 93.72 | 88.46* | 89.67* |
| `clk_sdram` | 133.33 | 134.57 | 130.96* | 108.32* | 132.08* | 135.43 |
| `usb_clk` | 100.00 | 105.69 | 109.88 | 114.00 | 112.10 | 103.83 |
| `sclk_l` | 120.00 | 119.80* | 130.51 | 133.89 | 131.53 | 120.67 |
| `sclk_r` | 120.00 | 134.39 | 130.62 | 125.82 | 127.00 | 138.52 |
| `clk_ref_global` | 25.00 | 110.88 | 112.66 | 118.01 | 113.87 | 116.04 |

Packed: 63,944 of 83,640 logic cells, 57,541 FF, 138 EBR, 139 MULT18X18D. Every routed seed's
bitstream packs. nextpnr's post-route hold analysis reports no violation on any routed seed; the
smallest hold margin is 0.327 ns (`clk_core`, a block RAM read address) on each of them.

Compared with run 11 (`ce48224`), `clk_core` improved on every routed seed (88.5 to 96.4 MHz against
87.2 to 96.8), and the engine, link take and ring-manager take paths no longer appear among the
failing endpoints. No seed meets every clock, where run 11's seed 7 did.

## Failing paths

| Seed | Clock | Slack | Path |
|---|---|---|---|
| 1 | `sclk_l` | -0.01 ns | `left.monitor_reset_copy` to `left.error_total` set/reset, 7.66 ns of route from X10 to X90 |
| 2 | `clk_sdram` | -0.14 ns | `answer_late[3]` through `awaiting` and `baseline` to the set/reset of `release_q` in the ring manager, two LUTs and 6.4 ns of route |
| 3 | `clk_sdram` | -1.44 ns | the same `release_q` set/reset, and the 20-bit `pace_ok` compare (-1.15 ns) |
| 5 | `clk_core` | -0.19 ns | the delay generators' `depth_phase` logic |
| 5 | `clk_sdram` | -0.07 ns | the ring manager's `read_start` and the controller's address set/reset |
| 8 | `clk_core` | -0.04 ns | conditioner output `bank_wr_sample` to element 63's bank, 10.58 ns of route from X41 to X120 |

The ring manager's cells spread over 36 rows in seed 2 (X100 to X111, Y12 to Y48), between the
SDRAM pins on the top banks and the FIFOs.

## Routability

The three seeds that did not route had their overuse in the same place as run 12: rows Y30 to Y44,
columns X105 to X122, at the right end of DSP row Y34 and EBR row Y46. With the delay unit of run 11
five seeds routed again, as in run 11, so the delay unit's larger tracker explains run 12's loss of
every seed but not this band. The placement picture is seed 1.

## Next step

- Compare only the upper ten bits of the read tokens in `pace_ok` (a burst costs a multiple of
  1,024), done on main after this run and not yet routed.
- Split the ring manager's release gate so that `release_q` is cleared from one register.
- Give the conditioner's bank write data a register stage per EBR row, as the bank selects have.
- Keep the link sides' reset copies local to the far logic they clear (`error_total`).
- Move the element plan's right end away from columns X105 to X122 or leave a group of that row
  free, and run it with the congestion maps.

## Not checked

The routed crossing bounds were run on seed 1 only. Seeds 7, 4 and 6 have no timing or hold figure.
