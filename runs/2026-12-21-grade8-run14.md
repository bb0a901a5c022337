# Grade 8, run 14: two seeds of eight route and both meet every clock and hold

Commit `4b702ba` (RTL of `066812d`), eight seeds (7 1 2 5 3 4 6 8) side by side with
`flow/pnr.sh`. It is run 13's RTL with the ring manager's release gate formed a cycle ahead, the
read tokens compared on their upper ten bits in `pace_ok`, and the left and right link sides'
error totals cleared from a reset copy of their own.

## Figures

`flow/pnr_summary.py` on the two routed seeds, achieved frequency in MHz:

| Clock | Target | Seed 2 | Seed 3 |
|---|---|---|---|
| `clk_core` | 90.00 | 92.79 | 101.31 |
| `clk_sdram` | 133.33 | 151.15 | 138.58 |
| `usb_clk` | 100.00 | 106.83 | 108.10 |
| `sclk_l` | 120.00 | 124.94 | 133.30 |
| `sclk_r` | 120.00 | 124.50 | 127.83 |
| `clk_ref_global` | 25.00 | 121.29 | 129.17 |
| `clk_osc` | 44.60 | 208.90 | 303.40 |

```
seed 2:
  post-route hold analysis: 0 violation(s) reported by nextpnr
    clk_core     77132     0.413  0.086   0.327  banks.element[31].block[1].ram.ADB12
    clk_sdram     2067     0.639  0.232   0.407  buffer.ring.ctrl.capture_last_TRELLIS_FF_Q_4.M
hold: 2 passed, 0 failed
```

Packed: 63,946 of 83,640 logic cells, 57,546 FF, 138 EBR, 139 MULT18X18D. Router2 took 598 s on
seed 2.

| | Run 13 (`fd04f3f`) | Run 14 (`4b702ba`) |
|---|---|---|
| Seeds routed of eight | 5 (1 2 3 5 8) | 2 (2 3) |
| Routed seeds meeting every clock | 0 | 2 |
| Worst `clk_sdram` of the routed seeds | 108.32 MHz | 138.58 MHz |
| Worst `clk_core` of the routed seeds | 88.46 MHz | 92.79 MHz |
| Worst `sclk_l` of the routed seeds | 119.80 MHz | 124.94 MHz |

The ring manager changes lifted `clk_sdram` by 7 to 40 MHz on the routed seeds, and no path of
the release gate, `pace_ok` or the link sides' error totals is among the worst any more.

## Routability

Seeds 7, 1, 5, 4 and 8 still had 3,600 to 5,000 overused wires after 32 to 63 router iterations
and were stopped; seed 6 came down to 12 overused wires but then oscillated between 12 and 47 for
over 100 iterations and was stopped at iteration 167. The machine had been replaced before this
session, so the run was made again from a clean build.

The overuse sits in one place on every failing seed (picture `2026-12-21-grade8-run14-congestion.png`,
seed 7 at iteration 35): columns X105 to X122, rows Y28 to Y48, the right end of DSP row Y34 and
EBR row Y46. Counted by net name over seed 7's last iteration (9,358 overused wire uses):

| Nets | Share |
|---|---|
| delay unit (`engine.delays`), of which elements 56 to 63 take most | 30% |
| bridge link (`bridge.link`) | 15% |
| engine element slices | 12% |
| bank read data | 6% |
| frame ring (`buffer.ring`) | 5% |

By element, the overuse of the delay and engine slices is in elements 56 to 63 (seed 7: 62, 61,
63, 60, 59, 58 lead), the right end of row 2 of the floorplan. Elements 38 to 45 at the left end of
the same row carry almost none. The right end is where the bridge and the framer are placed, next
to the bridge's pins, and where the frame ring's words pass from the SDRAM side at the top right
down to the bridge, so the engine's densest slices share the region with the upstream path.

## Not checked

Seeds that did not route have no timing or hold figure. The routed crossing bounds were not run on
this run.
