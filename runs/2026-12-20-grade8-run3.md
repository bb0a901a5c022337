# Grade 8, third full place and route: routed, no clock of the core closes

Commit `674a6be` (element floorplan, `LUT_SQUARES = 12`), `make synth` then
`make pnr SEEDS="1 2 3 4"`: `--placer static --router router2`, with `flow/floorplan.py` as
`--pre-place`. Before it, one diagnosis run of the run-2 netlist (seed 1, no floorplan) was routed
with `--router2-heatmap` for nine iterations.

## Cause

The heatmap of the diagnosis run showed no single hot spot. Overuse was spread over the middle of
the die (rows Y53 to Y62 carried the most), on every kind of general wire, and the nets with the
most overused wires were ordinary nets of the element slices, the delay generators and the bank
read data. A half-perimeter count of the run-2 placement gave the reason: the bank read data,
2,304 nets of fanout one, ran 30 tiles on average, and the element samples 27 to 37 tiles. The
placer had put the two blocks of one bank and the two squarers of the same element in different
rows of the die (element 2: one block in Y46, the other in Y70), so every element slice sat between
far-apart hard blocks.

## Fix

`flow/floorplan.py` fixes the 128 bank blocks and the 104 multiplier squarers before placement:
an element's blocks side by side in one EBR row, its squarers in the DSP row above in the same
columns, and the elements in tree order, snaking through EBR rows Y82, Y70 and Y46 (the table is
in the engine chapter of the specification). `LUT_SQUARES` went from 14 to 12, so the squarers
fill DSP rows Y34 and Y58 exactly. This saved 504 LUTs and 284 flip-flops and added 4
multipliers. `make pack` now checks every fixed site against the device.

## Result

Every seed routed. Router2 reached zero overuse after 59 to 107 iterations (318 to 413 s).

| | Run 2 seed 1 | Run 3 seed 1 |
|---|---|---|
| Wirelength after placement | 632,909 | 499,471 |
| Overused wires, iteration 7 | 12,134 | 4,668 |
| Lowest overuse | 8,890, then rising | 0 at iteration 107 |
| Bank read data, mean half-perimeter | 30.0 tiles | 10.6 tiles |

```
Info:           TRELLIS_FF:   47071/  83640    56%
Info:         TRELLIS_COMB:   64876/  83640    77%
Info:         TRELLIS_RAMW:     681/  10455     6%
Info:               DP16KD:     137/    208    65%
Info:           MULT18X18D:     139/    156    89%
Info:     iter=107 wires=1240916 overused=0 overuse=0 archfail=0
```

Achieved frequency after routing (MHz, from `report.json`):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 90.00 | 63.52 | 66.42 | 67.75 | 62.12 |
| `clk_sdram` | 133.33 | 100.03 | 113.73 | 109.08 | 105.98 |
| `usb_clk` | 100.00 | 67.51 | 69.50 | 62.12 | 61.18 |
| `sclk_l` | 120.00 | 102.04 | 122.12 | 116.09 | 107.62 |
| `sclk_r` | 120.00 | 90.29 | 86.24 | 81.97 | 92.89 |
| `clk_ref` | 25.00 | 104.20 | 108.92 | 99.29 | 99.40 |
| `clk_osc` | 44.60 | 380.95 | 325.52 | 300.48 | 355.49 |

Only `clk_ref` and `clk_osc` meet their targets on every seed; `sclk_l` meets on seed 2 alone.

## Worst paths

Almost every worst path is one long route from a register that drives many loads across the die:

| Clock | Seed | Path | Delay | Routing |
|---|---|---|---|---|
| `clk_core` | 1 | frame offset register of the delay unit to a generator slot | 15.74 ns | 15.35 ns |
| `clk_core` | 2 | bridge command FIFO output to the conditioning copy flags | 15.06 ns | 12.86 ns |
| `clk_core` | 3 | engine raw-mode flag to an element read address | 14.76 ns | 14.01 ns |
| `clk_core` | 4 | clock-monitor status to the pulse record | 16.10 ns | 14.80 ns |
| `usb_clk` | 1 | frame-buffer output FIFO block to its read pointer | 14.81 ns | 8.93 ns |
| `clk_sdram` | 1 | SDRAM-domain reset to the input FIFO pointer | 10.00 ns | 8.88 ns |
| `sclk_r` | 1 | right-side reset to a lane's eye-search register | 11.08 ns | 10.50 ns |
| `sclk_l` | 1 | capture FIFO hold to a distributed-RAM write cell | 9.80 ns | 8.78 ns |

The usual remedies apply: copies of the broadcast registers placed with their loads, a register
stage on the frame-constant broadcasts, reset trees, and a registered read of the output FIFO.

## Placement

`2026-12-20-grade8-run3-placement.png` is seed 1. Colours by cell count: red engine, green left
link side, yellow right link side, blue top-level I/O cells, orange conditioning, purple coherence
window, cyan envelope, magenta frame buffer. The engine now fills the rows from Y33 down, with its
banks and squarers fixed, and the right link side sits on the top right. The bank write data is
now the longest bus (576 nets, mean half-perimeter 121 tiles), because the conditioner feeds all
three bank rows from the top of the die.

## Not checked

Hold times were not examined beyond nextpnr's own report. Cross-domain paths are listed by
nextpnr but not bounded. The bitstreams were packed but not loaded into a device.

## Resources per unit against the plan

`make synth` at this commit (`flow/unit_stats.py`; a `CCU2C` counts as two LUTs, a distributed
RAM cell as two). Only the squarer line changed from run 2.

| Unit | Plan LUT | LUT | Plan EBR | EBR | Plan MULT18 | MULT18 |
|---|---|---|---|---|---|---|
| Lane capture, training, clock monitor | 5,100 | 8,862 | 0 | 0 | 0 | 0 |
| Conditioning and frame control | 5,500 | 3,318 | 2 | 1 | 16 | 16 |
| Trace banks | 1,600 | 0 | 128 | 128 | 0 | 0 |
| Delay generators | 22,000 | 17,625 | 4 | 2 | 2 | 1 |
| Interpolate, sum, square-sum | 14,000 | 17,100 | 0 | 0 | 100 | 104 |
| Coherence window, normalize | 2,400 | 2,134 | 2 | 2 | 6 | 6 |
| Envelope, decimate, framing | 2,600 | 1,900 | 6 | 0 | 12 | 12 |
| SDRAM elastic buffer | 1,800 | 1,400 | 8 | 4 | 0 | 0 |
| Bridge, registers, sequencer, resets | 2,300 | 1,597 | 4 | 0 | 0 | 0 |
| Total | 57,000 | 53,938 | 154 | 137 | 136 | 139 |
