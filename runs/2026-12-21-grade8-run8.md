# Grade 8, eighth full place and route: one seed meets every clock

Commit `f217f06` (the RTL of `5e96ecd` and `6ef74ca` is the same), `make synth` then
`make pnr SEEDS="1 2 3 4 5 6 7 8"`, element floorplan, static placer, router2.

## Cause and fix

Run 7 failed on a set of control and handshake paths that each drove loads spread over the die
or crossed from one unit into another (see its record). Each was registered, precomputed a cycle
ahead or given local copies, without a change of function at the unit ports: the SDRAM domain's
poll release, room limit, controller enables and the frame ring's input FIFO read; the lane word
take and dwell compare, the capture slices' take and the training controller's inputs; the
conditioner's table copy, the frame queue's moves, the register file's strobes and read
multiplexer, the bank buffer selects and the delay unit's table end. Every unit test, the
top-level testbench and the Murphi models passed on the merged design.

## Result

Seven seeds of eight routed (router2 62 to 121 iterations, seed 8 in 404 s). Seed 4 diverged
after coming down to about a thousand overused wires and was stopped. Seed 8 meets every clock:

```
Info: Max frequency for clock                '$glbnet$sclk_r': 136.09 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$sclk_l': 143.68 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_sdram': 140.11 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 115.25 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_core': 98.90 MHz (PASS at 90.00 MHz)
98677 same-clock endpoints, 0 with negative slack
```

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|
| `clk_core` | 90.00 | 83.95 | 83.20 | **92.75** | **90.91** | 69.51 | 83.51 | **98.90** |
| `clk_sdram` | 133.33 | **141.88** | **136.48** | **139.20** | 132.10 | 132.42 | **163.91** | **140.11** |
| `usb_clk` | 100.00 | **134.10** | **127.63** | **132.64** | **132.15** | **126.20** | **132.93** | **115.25** |
| `sclk_l` | 120.00 | **133.98** | **131.58** | 115.98 | **138.14** | **124.13** | **140.88** | **143.68** |
| `sclk_r` | 120.00 | **120.53** | 117.40 | **125.69** | **128.27** | 103.39 | 119.73 | **136.09** |

`clk_ref` and `clk_osc` meet on every seed. Bold figures meet their target.

| | Run 6 | Run 7 | Run 8 |
|---|---|---|---|
| Seeds routed | 3 of 4 | 4 of 8 | 7 of 8 |
| Seeds meeting every clock | 0 | 0 | 1 (seed 8) |
| Best `clk_core` / `clk_sdram` MHz | 90.52 / 126.69 | 85.48 / 126.73 | 98.90 / 163.91 |
| Logic cells, flip-flops | 64,248, 53,355 | 64,245, 53,355 | 63,939, 54,355 |
| EBR, MULT18 | 137, 139 | 137, 139 | 138, 139 |

The seeds that miss do so on one to three structures each, every one different:

```
seed 1  right.config_sync.src_valid_LUT4_A_Z (sclk_r -0.49), buffer.ring.writer.in_frame LSR (clk_core -0.51)
seed 2  engine.lane1.sample_tree top node (clk_core -0.91), right.gen_lane[*].lane.eye_found (sclk_r -0.18)
seed 3  left.first_slice_write_next (sclk_l -0.29)
seed 5  buffer.ring.write_word into dq_out (clk_sdram -0.07)
seed 6  right.gen_slice[*].slice.fifo.fetch (clk_core -3.28), conditioner table read into s1_diff (-1.41),
        capture FIFO distributed-RAM write address (sclk_r -1.34)
seed 7  engine.delays.table_done into entry_step LSR (clk_core -0.58), registers.rsp_data CE (-0.14)
```

`make synth` at this commit: 53,505 LUT, 54,467 FF, 138 EBR, 139 MULT18 (the frame ring's input
FIFO now takes two block RAMs). Per unit: link sides 4,579 and 4,559 LUT, beamformer 34,318,
conditioner 2,216, cf_window 2,169, envelope 1,475, frame buffer 1,528, bridge 553.

## Not checked

Hold times (nextpnr reports setup only) and the bitstreams on a device. The crossing check was
written after this run. It found the ring manager's error flag reaching the core's synchronizer
through a LUT; the fix (`78847aa`) came after this run, so seed 8's closure is for `f217f06`.
Run with `make crossings ROUTED=build/pnr/grade8/seed8/report.json` on the netlist of `78847aa`,
it bounded the 293 synchronizer first stages and Gray buses of seed 8 with no bound exceeded
(worst delay 3.07 of 7.50 ns, `usb_clk` to `clk_sdram`; worst Gray skew 1.99 of 8.33 ns). The
892 LUT-RAM FIFO reads, the three block-RAM FIFO crossings, the PLL lock inputs and the laser
kill have no routed bound.

## Placement

`2026-12-21-grade8-run8-placement.png` is seed 8, with the colours of run 4.
