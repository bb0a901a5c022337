# gmunden-pat

gmunden-pat is the Verilog image of a 64-channel handheld photoacoustic
scanner on a Lattice LFE5U-85F in CABGA381: LVDS capture of 64 channels,
on-chip delay generation, a two-pixel-a-cycle coherence-factor beamformer,
envelope and decimation, an SDRAM elastic buffer, a USB 3 FIFO bridge and an
eye-safe laser sequencer. The specification is in `doc/` (reStructuredText,
start at `doc/index.rst`). The hand-off documents are `doc/interface.rst`
(ports, registers, frame format), `doc/pins.rst` (pin and bank plan),
`doc/clocks.rst` (clocks, PLL settings, crossings and reset domains) and
`doc/floorplan.rst` (fixed sites and their reasons).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable Verilog, one folder per unit, top level in `rtl/top/` |
| `sim/ecp5/` | simulation models of the ECP5 primitives the design uses |
| `constraints/` | pin plan and clock constraints (LPF) |
| `model/` | bit-exact model, double-precision reference, phantoms, metrics |
| `murphi/` | model-checked frame-ring protocol |
| `tests/` | unit testbenches, top-level and frame-path testbenches, model tests, cases |
| `flow/` | synthesis, place and route, check runner, report scripts |
| `faults/` | planted-fault table and script |
| `runs/` | records of the runs that decided something |

## Build and test

You need Yosys (with `synth_ecp5`), nextpnr-ecp5 with ecppack and the Trellis
database, Verilator 5, Icarus Verilog, Python 3.11 with NumPy, pytest and
docutils. `.ci/run` installs what is missing on Debian.

| Command | What it does |
|---|---|
| `make test` | every CI check in `flow/checks.txt`; ends with `N passed, N failed` |
| `make lint` | Verilator lint of the whole design |
| `make synth` | full synthesis, resources per unit in `build/synth/units.txt` |
| `make pack` | packs the design for the device with the real pins and checks the floorplan sites |
| `make pnr` | full place and route on grade 8 with the element floorplan, seeds side by side (`SEEDS="7 1 2 5"` by default, the first being the committed seed); per seed the achieved clocks, hold, failing endpoints and a bitstream, in `build/pnr/grade8/` (outside CI) |
| `make pnr SPEED=7` | the same on grade 7 |
| `make crossings` | clock-crossing check of the synthesized netlist; `ROUTED=build/pnr/grade8/seed7/report.json` adds the routed bounds |
| `make fourstate` | four-state run of the top level in Icarus after power-up (30 us in CI, `RUN_US=260` for a release) |
| `make coverage` | testbench line coverage of the RTL over every scenario (outside CI) |
| `make netlist` | smoke scenario on the synthesized netlist (outside CI) |
| `make rates` | full-length rate run at the default pulse period, rates measured at the pins (outside CI, about an hour) |
| `make stall` | the two 100 ms host stalls on the frame-path testbench (outside CI) |
| `make release` | place and route, coverage, netlist smoke, rates, the 100 ms stalls and the long four-state run side by side, then the routed crossing bounds (outside CI) |
| `make model` | Murphi model checks of the frame ring (outside CI, needs rumur) |
| `make faults` | planted-fault check |
| `make results` | rebuilds every recorded result from the committed files |

`build/` holds every product and is never committed.

## Status

Release 1.0 is not reached yet. Each figure below names the commit or run
that gave it. Every unit was also timed alone out of context; those figures
are in the unit's chapter of `doc/`.

### Met

| Item | Evidence |
|---|---|
| Full-size RTL of every unit of the imaging path: 64 channels, 128 delay generators, two pixel lanes, 128 x 512 frames | `rtl/`, lint clean (`make lint`) |
| Every unit bit-exact against goldens written from the specification | unit tests in `tests/unit/`, listed in `flow/checks.txt` |
| Image-quality bars: FWHM within 5%, CR and CNR within 0.3 dB on every phantom, including a low-contrast disk, pitches 0.300 and 0.190 mm | `model/report.py` at `52dcc61`: 38 of 38 (worst FWHM +2.17%, CR +0.162 dB, CNR -0.082 dB) |
| DR-1: every delay within 1/16 + 1/256 sample of double-precision geometry | model (worst 0.0629 sample) and `tests/unit/delay` |
| DR-7: synthesis under 75% of the LUTs | `make synth` at `4b702ba`: 53,632 LUT (64.1%), 57,658 FF, 138 EBR, 139 MULT18 |
| Every clock and hold met on grade 8 with the real pins | run 14 (`4b702ba`): seeds 2 and 3 route and meet every clock (`clk_core` 92.79 and 101.31 MHz against 90, `clk_sdram` 151.15 and 138.58 against 133.33, `usb_clk` 106.83 and 108.10 against 100, `sclk_l` 124.94 and 133.30, `sclk_r` 124.50 and 127.83 against 120); nextpnr's post-route hold analysis reports no violation, smallest hold margin 0.327 ns; records of runs 3 to 14 in `runs/` |
| Hold analysis established and checked | `flow/hold_check.py` (CI check `hold`) reads nextpnr's post-route hold analysis and each clock's earliest arrivals, and fails on its planted cases (`tests/cases/hold`); `doc/clocks.rst` |
| Interface budgets with setup and hold | bridge read hold fixed with 120 delay taps on the bridge inputs (`doc/host.rst`: read setup 0.67 ns, read hold 0.64 ns at the slow corner, assumed data-sheet figures); SDRAM PLL reference moved to its dedicated input, read margins 0.13 ns setup and 0.27 ns hold with the reference jitter allowance (`doc/frame_buffer.rst`); link skew budget per side with what training removes (`doc/link.rst`, 380 ps left a side) |
| Rates at 2 kHz over 22 pulse periods, both wavelengths | `make rates` at RTL `27976f1`, `runs/2026-12-21-rates.md`: 2,000 Hz, 65,536 pixels a frame, 131.072 Mpixel/s, 1.0486 Gb/s at the bridge pins, SDRAM 2.0982 Gb/s against 2.9867 (70%), bridge 1.0502 Gb/s against 2.24 (70%) |
| No frame dropped or reordered across two 100 ms host stalls, drain inside the SDRAM budget | frame-path testbench, `make stall` at `e7c1c78`, `runs/2026-12-21-stall-100ms.md`: 895 of 895 frames with an 88 ms gap, SDRAM load 69.90% in the drain, 200 frames drain in about 118 ms |
| Frame-ring protocol model-checked up to the RTL | `make model` at `32b9439`: 29 passed, 0 failed, `runs/2026-12-21-frame-ring-model.md`; its counterexample is the unit test `cx_commit_after_stall` |
| Pin plan checked against the package data, 185 of 205 I/O | `flow/check_pins.py`, `flow/pin_plan.py`, `doc/pins.rst` |
| Planted faults: every counted row caught | `faults/table.csv`, `make faults` |
| Design review findings DR-1 to DR-17 in the review table | `doc/design_review.rst` |
| CI testbench with short frames, stalls, errors, resets | `make -C tests/tb ci` runs `smoke`, `faults` and `resets_short` (each domain reset alone in mid-traffic, a register access in the first cycle after each) in `make test` |

### Open

| Item | State |
|---|---|
| Routability on four seeds | Not met. Run 14 (`4b702ba`) routed two seeds of eight; five diverged with their overuse at the right end of element row 2 (`runs/2026-12-21-grade8-run14.md`), and run 13 routed five of eight. |
| `make release` from one commit | Not yet run. |
| Grade 7 and the third wavelength | Not started. |

### Known issues

- Routability: the design routes only with the element floorplan of `flow/floorplan.py`, and with it only some seeds converge. The overuse of the seeds that diverge lies at the right end of DSP row Y34 and EBR row Y46 (columns X105 to X122), where elements 56 to 63 share the region with the bridge, the framer and the frame ring's upstream words (run 14).
- The delay generators' tracker (`depth_phase`) keeps its one-register form. A pipelined tracker added 3,987 flip-flops and every seed of run 12 diverged with it, so it was taken out; the one-register tracker failed `clk_core` by 0.19 ns on one seed of run 13.
- LUT budgets exceeded: engine about 16,560 against 14,000 and each link side about 4,540 against 2,550; the cost per element and per lane is in `doc/engine.rst` and `doc/link.rst`.
- The image background in the model is closer to the reference since the weighted pixel keeps the LSB of S, but the reference's whole-line Hilbert kernel still gives a background that the model's windowed envelope does not reach (`doc/model.rst`); every bar is met.
- With the second 100 ms stall only 85 ms after the first ends, the sequencer holds off one wavelength group (no fired frame is lost); an 88 ms gap holds off nothing. Listed in `tests/framepath/misses.txt`.
- An SDRAM domain reset re-initializes the SDRAM, and its 200 us power-up wait leaves more refresh intervals without a refresh than the eight that may be postponed (DR-16); the contents are then declared lost through the header's lost flag.
- The bridge and SDRAM timing budgets use assumed data-sheet figures. The SDRAM read margins assume a symmetrical `clk_sdram` at the capture register and an exact `CLKOS` phase; the data sheet's general duty-cycle and phase tolerances would exceed them, so the read budget stays open until they are measured or a read calibration is added.
- nextpnr does not time the edge clock into the I/O logic, the delay taps or the global network, so the link's bank-to-bank skew and the bridge's insertion delay are budgeted by hand, not reported.
- The crossing check bounds the words read from distributed-RAM FIFOs by the cycle argument (a word is read two read-clock cycles after its pointer crossed), since nextpnr has no arc through the RAM from the write clock; asynchronous pins such as `interlock_n` are outside it.
- A stopped forwarded clock can take up to 2.56 us to be declared absent, longer than the plan's 2 us but far inside one pulse period.
- The bridge's replay scheme assumes `usb_txe_n` stays high for at least four edges once it rises (assumed bridge behaviour).
- A fire while a capture is still open can mix two offset/gain tables in that frame; the sequencer's minimum pulse period keeps this out of normal operation.
- The delay unit accepts offsets from -2048 to 2054 eighths; outside that range D wraps (the register and the fire phase cannot produce such values).
- The frame-ring models carry no data values, at most four frames and one reset of each domain.
- The default `DELAY_OFFSET` of -32 assumes a front end with no latency of its own; the testbench's front end (100 ns ADC latency, assumed) needs -14, and the board's value must be calibrated.
- The requirements count 189 I/O; the specified ports come to 185 (arithmetic in `doc/pins.rst`).
- The four capture FIFO slices of a link side stay in step by construction (`doc/link.rst`); their behaviour under metastability is not simulated.
- The four-state run drives a quiet front end and an idle bridge, so it shows the outputs after power-up, reset, SDRAM initialization and refresh, not during imaging.
- A fire at the earliest moment after a refused record pushes into the frame queue's last slot in the same cycle that slot moves out; legal by analysis, not reached by the frame-control tests.
- Line coverage counts procedural lines only (Verilator), so files of instances and continuous assignments have no figure of their own.
