# Grade 8, fourth full place and route: 13 failing endpoints on the best seed

Commit `4cb8814`, `make synth` then `make pnr SEEDS="1 2 3 4"` (static placer, router2, element
floorplan), now with `--detailed-timing-report`, which `flow/timing_endpoints.py` turns into the
slack of every endpoint.

## Cause

Run 3 routed, but its worst paths were single long routes. Seeds 1 and 3 of the run-3 netlist were
placed and routed again with the detailed report: 1,736 and 1,866 endpoints failed. The element
datapath, the delay generators and the sum trees passed. What failed were control and handshake
nets, each one register or one combinational decision driving loads spread over the die, or a
ready/valid decision crossing from one unit into another:

| Clock | Failing endpoints, seed 1 | Main nets |
|---|---|---|
| `sclk_r` | 730 | training controls broadcast to the 17 lanes, side reset, word register |
| `clk_core` | 424 | delay-unit and engine broadcasts (offset, raw mode, read-out pick), fire and record logic of the frame control, conditioner table copy, register-file decode, framer start |
| `clk_sdram` | 271 | ring-manager and controller decisions, input FIFO read on the consumer's ready, SDRAM reset |
| `usb_clk` | 258 | bridge response FIFO read and framing counter, output FIFO read through the bridge's ready |
| `sclk_l` | 53 | capture FIFO write enable of 99 distributed RAMs |

## Fix

Every unit with failing endpoints was changed so that no such net remains, without changing frame
words or header bits. The changes, in the order they were merged:

- each element's two-sample history moved next to its bank blocks, so only 192 sample bits cross
  the die instead of 576 (`eceb138`);
- USB bridge: registered ready toward the frame reader, a one-response slot, framing flags set a
  cycle ahead, registered replay writes, one bus-release register per side of the die;
- frame buffer: a skid buffer in the frame reader, registered writer, manager and controller
  decisions, local reset copies;
- frame control, conditioner, register file and laser sequencer: inputs registered where they
  arrive, fire and copy decisions a cycle ahead, the record queue in flip-flops;
- link sides: every lane registers its own training controls, word timer, strobe and reset, and the
  capture FIFO is split into four slices with locally registered write decisions;
- engine and delay unit: raw mode, read-out counter, mask, offset, shift, run start and depth
  counter reach the slices through eight group registers and a local copy (a raw frame now takes
  16,402 cycles instead of 16,400);
- framer, coherence window, envelope: registered ready from the frame writer, registered start and
  clear, local valids.

Port latencies that moved are in the unit chapters of the specification. Routed seeds of the
intermediate commits show the effect (each figure is one seed; the endpoint count is over all
clocks):

| Netlist | Seed | `clk_core` | `clk_sdram` | `usb_clk` | `sclk_l` | `sclk_r` | Failing endpoints |
|---|---|---|---|---|---|---|---|
| run 3 (`674a6be`) | 1 | 63.5 | 100.0 | 67.5 | 102.0 | 90.3 | 1,736 |
| bank history (`eceb138`) | 1 | 69.3 | 128.6 | 71.4 | 106.1 | 94.1 | 1,176 |
| + bridge, frame buffer, control (`0a5fbb0`) | 1 | 70.4 | 138.2 | 143.3 | 104.5 | 85.0 | 799 |
| + link, engine (`61b75dd`) | 2 | 79.0 | 117.7 | 131.8 | 114.2 | 107.1 | 212 |
| + post units, drop fix (`4cb8814`, this run) | 1 | 86.2 | 137.2 | 141.9 | 130.9 | 130.7 | 13 |

## Result

Seeds 1, 3 and 4 routed (router2 reached zero overuse after 57, 64 and 79 iterations). Seed 2
fell to 642 overused wires at iteration 23, then rose again every iteration and was stopped at
iteration 48.

```
Info:           TRELLIS_FF:   53354/  83640    63%
Info:         TRELLIS_COMB:   64242/  83640    76%
Info:         TRELLIS_RAMW:     525/  10455     5%
Info:               DP16KD:     137/    208    65%
Info:           MULT18X18D:     139/    156    89%
```

| Clock | Target MHz | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `clk_core` | 90.00 | 86.21 | 88.88 | 87.15 |
| `clk_sdram` | 133.33 | 137.25 | 119.26 | 116.92 |
| `usb_clk` | 100.00 | 141.90 | 122.88 | 123.79 |
| `sclk_l` | 120.00 | 130.87 | 124.52 | 109.85 |
| `sclk_r` | 120.00 | 130.72 | 113.26 | 95.44 |
| `clk_ref` | 25.00 | 110.41 | 104.62 | 108.97 |
| `clk_osc` | 44.60 | 380.95 | 242.42 | 310.37 |

On seed 1 every clock but `clk_core` meets its target, and only 13 endpoints fail, by at most
0.40 ns:

```
last net into failing endpoints (bus bits merged)            failing   worst ns
training_ctrl.training_LUT4_C_Z_LUT4_D_Z_CCU2C_S1_S0_LUT4_C_Z[       12      -0.40
buffer.ring.writer.spare_valid_TRELLIS_FF_Q_LSR                       1      -0.20
```

The first is the training controller's state decode into its timer. Seeds 3 and 4 fail on the ring
manager's push and poll logic (`clk_sdram`, up to 1.05 ns), the word check inside `lane_rx`
(`sclk_r`, up to 2.14 ns) and, by 0.15 ns, a sum-tree level.

## Not checked

Hold times beyond nextpnr's own report, routed bounds on the clock-domain crossings, and the
bitstreams on a device. The long testbench scenarios `resets` (103 passed), `replug` (77) and
`safety` (48) were run on this commit; `random_writes`, `stall` and `stall_100ms` were not.

## Placement

`2026-12-20-grade8-run4-placement.png` is seed 1, coloured by cell count: red engine, green and
yellow the two link sides, blue top-level I/O cells, orange conditioning, purple coherence window,
cyan envelope, magenta frame buffer.
