# Grade 8, sixth full place and route: every clock but `clk_sdram` meets on one seed

Commit `e4c40ae`: run 4's netlist with the training controller's flag in its own register (the
capture skid buffer of run 5 taken back), `make synth` then `make pnr SEEDS="1 2 3 4"` with the
element floorplan, static placer and router2.

## Cause and fix

Run 4's best seed failed only on `clk_core`, by 0.40 ns, through the training controller's state
decode into its timer chain. The flag is now set and cleared with the state changes, so the
decode is gone from that path; a simulation check compares the register with the decode every
cycle.

## Result

Seeds 1, 3 and 4 routed (zero overuse after 65, 83 and 96 iterations, router2 371 to 424 s).
Seed 2 came down to 26 overused wires and stayed between 26 and 40 for more than 50 iterations;
it was stopped.

```
Info:           TRELLIS_FF:   53355/  83640    63%
Info:         TRELLIS_COMB:   64248/  83640    76%
Info:         TRELLIS_RAMW:     525/  10455     5%
Info:               DP16KD:     137/    208    65%
Info:           MULT18X18D:     139/    156    89%
```

| Clock | Target MHz | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `clk_core` | 90.00 | 86.36 | 72.73 | **90.52** |
| `clk_sdram` | 133.33 | 126.36 | 126.69 | 126.23 |
| `usb_clk` | 100.00 | 137.02 | 137.53 | **134.25** |
| `sclk_l` | 120.00 | 95.41 | 118.96 | **132.93** |
| `sclk_r` | 120.00 | 115.89 | 82.63 | **132.01** |
| `clk_ref` | 25.00 | 112.88 | 102.51 | **102.12** |
| `clk_osc` | 44.60 | 267.31 | 326.16 | **311.04** |

| | Run 4 seed 1 | Run 6 seed 4 |
|---|---|---|
| Failing endpoints | 13 | 4 |
| Clocks below target | `clk_core` (86.21) | `clk_sdram` (126.23) |

On seed 4 only four endpoints fail, all in the ring manager's poll logic on `clk_sdram`, by at
most 0.42 ns:

```
last net into failing endpoints (bus bits merged)            failing   worst ns
buffer.ring.manager.released[*]                                       1      -0.42
buffer.ring.manager.awaiting_LUT4_C_Z_LUT4_D_2_Z_CCU2C_S0_S1_L        3      -0.14
```

Worst path of each clock on seed 4 (nextpnr report):

| Clock | Path | Delay | Routing |
|---|---|---|---|
| `clk_core` | frame control's engine-busy flag to a captured mask bit | 11.05 ns | 10.47 ns |
| `clk_sdram` | synchronized reader count to the manager's release register | 7.92 ns | 6.88 ns |
| `usb_clk` | bridge fill pointer to its dwell register | 7.45 ns | 5.69 ns |
| `sclk_l` | lane word to its dwell check | 7.52 ns | 6.41 ns |
| `sclk_r` | lane reference to its dwell check | 7.58 ns | 6.46 ns |

Seed 1 fails on the lane dwell check (`sclk_l`, -2.15 ns), the manager's room flag and the frame
writer's spare register; seed 3 on the conditioner's table writes and the left capture slices'
read (`clk_core`, -2.64 ns) and the lane dwell check (`sclk_r`, -3.77 ns). The lane word-take
change of run 5 removed the dwell-check paths but was taken back with the skid buffer; it can
return alone.

## Not checked

Hold times beyond nextpnr's own report, routed bounds on the clock-domain crossings, and the
bitstreams on a device. The long testbench scenarios ran on `4cb8814` (`resets`, `replug`,
`safety`), not on this commit.

## Placement

`2026-12-20-grade8-run6-placement.png` is seed 1, with the colours of run 4.

## Resources per unit against the plan

`make synth` at this commit (`flow/unit_stats.py`; a `CCU2C` counts as two LUTs, a distributed
RAM cell as two). The delay generators' figure is the delay unit's own synthesis
(`flow/ooc_delay.sh`), and the interpolation line is the beamformer less that figure. The top
level adds 2 LUTs.

| Unit | Plan LUT | LUT | Plan EBR | EBR | Plan MULT18 | MULT18 |
|---|---|---|---|---|---|---|
| Lane capture, training, clock monitor | 5,100 | 9,386 | 0 | 0 | 0 | 0 |
| Conditioning and frame control | 5,500 | 2,865 | 2 | 1 | 16 | 16 |
| Trace banks | 1,600 | 0 | 128 | 128 | 0 | 0 |
| Delay generators | 22,000 | 17,688 | 4 | 2 | 2 | 1 |
| Interpolate, sum, square-sum | 14,000 | 16,633 | 0 | 0 | 100 | 104 |
| Coherence window, normalize | 2,400 | 2,169 | 2 | 2 | 6 | 6 |
| Envelope, decimate, framing | 2,600 | 1,991 | 6 | 0 | 12 | 12 |
| SDRAM elastic buffer | 1,800 | 1,508 | 8 | 4 | 0 | 0 |
| Bridge, registers, sequencer, resets | 2,300 | 1,580 | 4 | 0 | 0 | 0 |
| Total | 57,000 | 53,822 | 154 | 137 | 136 | 139 |

The trace banks now hold each element's two-sample history, 1,536 flip-flops and no LUTs.
