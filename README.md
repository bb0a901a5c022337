# gmunden-pat

gmunden-pat is the Verilog image of a 64-channel handheld photoacoustic
scanner on a Lattice LFE5U-85F in CABGA381: LVDS capture of 64 channels,
on-chip delay generation, a two-pixel-a-cycle coherence-factor beamformer,
envelope and decimation, an SDRAM elastic buffer, a USB 3 FIFO bridge and an
eye-safe laser sequencer. The specification is in `doc/` (reStructuredText,
start at `doc/index.rst`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | synthesizable Verilog, one folder per unit, top level in `rtl/top/` |
| `sim/ecp5/` | simulation models of the ECP5 primitives the design uses |
| `constraints/` | pin plan and clock constraints (LPF) |
| `model/` | bit-exact model, double-precision reference, phantoms, metrics |
| `murphi/` | model-checked frame-ring protocol |
| `tests/` | unit testbenches, top-level testbench, model tests, cases |
| `flow/` | synthesis, place and route, check runner, report scripts |
| `faults/` | planted-fault table and script |
| `runs/` | records of the runs that decided something |

## Build and test

You need Yosys (with `synth_ecp5`), nextpnr-ecp5 with ecppack and the Trellis
database, Verilator 5, Icarus Verilog, Python 3.11 with NumPy and pytest.
`.ci/run` installs what is missing on Debian.

| Command | What it does |
|---|---|
| `make test` | every CI check in `flow/checks.txt`; ends with `N passed, N failed` |
| `make lint` | Verilator lint of the whole design |
| `make synth` | full synthesis, resources per unit in `build/synth/units.txt` |
| `make pack` | packs the design for the device with the real pins |
| `make pnr` | full place and route on grade 8 with the element floorplan, seeds side by side (`SEEDS="7 1 2 5"` by default, 7 being the committed seed), failing endpoints per seed in `build/pnr/grade8/seed*/endpoints.txt` (outside CI) |
| `make pnr SPEED=7` | the same on grade 7 |
| `make crossings` | clock-crossing check of the synthesized netlist; `ROUTED=build/pnr/grade8/seed8/report.json` adds the routed bounds |
| `make fourstate` | four-state run of the top level in Icarus after power-up (30 us in CI, `RUN_US=260` for a release) |
| `make coverage` | testbench line coverage of the RTL over every scenario (outside CI) |
| `make netlist` | smoke scenario on the synthesized netlist (outside CI) |
| `make release` | place and route, coverage, netlist smoke and the long four-state run (outside CI) |
| `make model` | Murphi model checks of the frame ring (outside CI, needs rumur) |
| `make faults` | planted-fault check |
| `make results` | rebuilds every recorded result from the committed files |

`build/` holds every product and is never committed.

## Status

Each figure names the commit or run it comes from. Every unit was also timed alone out of context;
those figures are in the unit's chapter of `doc/`.

### Met

| Item | Evidence |
|---|---|
| Full-size RTL of every unit of the imaging path: 64 channels, 128 delay generators, two pixel lanes, 128 x 512 frames | `rtl/`, lint clean (`make lint`) |
| Every unit bit-exact against goldens written from the specification | unit tests in `tests/unit/`, listed in `flow/checks.txt` |
| Image-quality bars: FWHM within 5%, CR and CNR within 0.3 dB, points under centre and outer lines, pitches 0.300 and 0.190 mm | `model/report.py`: 34 of 34 met (worst FWHM +2.16%, CR +0.17 dB, CNR -0.07 dB) |
| DR-1: every delay within 1/16 + 1/256 sample of double-precision geometry | model (worst 0.0629 sample) and `tests/unit/delay` (worst 0.0625 sample on nine full frames) |
| DR-7: synthesis under 75% of the LUTs, so the delay-generator method stands | `make synth` at `ce48224`: 53,391 LUT (63.8%), 56,003 FF (67.0%), 138 EBR, 139 MULT18; per unit at `f217f06` in `runs/2026-12-21-grade8-run8.md` |
| Full place and route on grade 8 with the real pins | run 11 (`ce48224`) routed five seeds of eight: 63,693 logic cells (76%), 55,891 FF, 138 EBR, 139 MULT18; records and placement pictures of runs 3 to 11 in `runs/` |
| Every clock met on grade 8, on the committed seed | run 11 (`ce48224`) seed 7, the first seed of `make pnr`: `clk_core` 93.83 MHz against 90, `clk_sdram` 133.60 against 133.33, `usb_clk` 110.83 against 100, `sclk_l` 138.48 and `sclk_r` 128.27 against 120; 101,073 endpoints, none negative; its routed crossing bounds hold (`make crossings`). Run 8 (`f217f06`) seed 8 had also met every clock. |
| Frame-ring protocol model-checked before its RTL | `make model`, record in `runs/2026-12-20-frame-ring-model.md`; run again at `f217f06` after the SDRAM-domain changes (four models and four planted faults pass) |
| Pin plan checked against the package data, 185 of 205 I/O | `flow/check_pins.py`, `doc/pins.rst` |
| Planted faults: every counted row caught | `faults/table.csv`, `make faults` |
| Design review findings DR-1 to DR-12 in the review table | `doc/design_review.rst` |
| Top-level testbench on the full-size design, every frame and header bit for bit with the model | `make -C tests/tb ci` (`smoke`, `faults`): 85 passed at `ce48224`; outside CI at `ce48224` `resets` 103, `random_writes` 130, `replug` 77, `safety` 48 and `stall` 114 passed, none failed; `stall_100ms` not run (about nine hours) |
| Every clock crossing listed and synchronized, no logic in front of a synchronizer | `make crossings` at `ce48224`: 23 domain pairs, all in `doc/units.rst`, no fault; with the routes of run 11 seed 7, 293 first stages and Gray buses within their bounds |
| Smoke test passes on the synthesized netlist | `make netlist` on the netlist of `edfca1e` (Yosys logic-cell models and the project's primitive models): `smoke` 40 passed, 0 failed, every frame bit for bit |
| Testbench line coverage above 90% | Verilator line coverage at `ce48224` over `smoke`, `faults` and `safety`: 96.6% of the RTL's procedural lines (3,008 of 3,113), lowest file `reg_file.v` 87.4%. The other long scenarios were not run with coverage, so `make coverage` over every scenario has not completed. |
| No unknown control output after reset (Icarus, four-state) | `make fourstate`: 30 us in CI; 260 us (SDRAM power-up wait, initialization, refresh) passed at `78847aa` |
| CI | `bash .ci/run` from a clean clone of `02d32e0` (RTL of `ce48224`) with an empty HOME and CI=true: 433 passed, 0 failed in 9 min 42 s |

### Open

| Item | State |
|---|---|
| Every clock on a second seed of the four that `make pnr` reports | Not met. Run 11 (`ce48224`): seed 7 meets every clock; seed 5 misses `clk_core` by 0.07 ns (89.62 MHz) and `clk_sdram` by 0.003 ns, seed 2 misses only `sclk_r` (112.76 MHz, one endpoint), seeds 1 and 3 miss two clocks, and seeds 4, 6 and 8 did not route. |
| Hold times | Not checked: nextpnr reports setup only. |
| Grade 7 and the third wavelength | Not started. |

### Known issues

- The design routes only with the element floorplan of `flow/floorplan.py` (runs 1 and 2 did not converge without it). With the handshake changes of runs 8 to 10 every seed of run 10 routed, but timing still varies strongly from seed to seed: a change of one flip-flop (run 9) moved the placement enough to lose run 8's closure, and each seed fails on a few structures of its own, mostly within 1.5 ns (lists in `runs/`).
- Structures seen failing on single seeds and not yet changed: the ring manager's take decision into its stage enable, the frame writer's `fired` count gated by the reset, the capture take path (slice valid to `cap_valid` to `cap_ready` to the take registers, combinational across the four slices), the delay generators' `depth_phase` logic and the engine's partial-sum carry chains.
- Out-of-context margins: the beamformer reaches 137.3 and 135.8 MHz on two seeds against 120; the frame ring's `clk_sdram` logic 179.1 and 184.9 MHz against 180, limited by the ring manager's take decision.
- LUT budgets exceeded: engine about 16,600 against 14,000 (beamformer 34,321 less the delay unit's 17,688 out of context), each link side about 4,510 against 2,550.
- A bridge reset loses a frame whose last word the frame reader has already counted as taken but the bridge has not yet put on the pins: the packet ends padded and aborted, and the ring does not send the frame again because it counts as taken whole. The window was a few words (the replay buffer) and the bridge's registered input now adds two more. No test reaches it.
- The frame-ring models do not contain the handshake registers added inside the SDRAM and bridge sides of the ring (skid buffers, registered decisions, the poll answer acting four cycles after it is seen, the extra cycle before a write burst); neither model constrains those delays, and the protocol itself did not change. `make model` last ran at `f217f06`.
- The four capture FIFO slices of a link side stay in step by construction (argued in `doc/link.rst`); their behaviour under metastability is not simulated.
- The ring manager used the dropped frame's word count for a header taken in the first idle cycle after a drop, which could set or flip bit 6 of that header. It was found by reading the code and no test reaches that cycle. The fix blocks a header in the cycle after a drop, as after a commit, in the RTL and in the cycle-level Murphi model.
- The weighted pixel `y` keeps one LSB of S/2, so where the coherence factor is about 0.01 the background mostly rounds to zero (model mean 1.6 against 5.3 in the reference). The CR bar still passes because CR is near -1, where its logarithm barely moves.
- The bridge and SDRAM timing budgets use assumed data-sheet figures; the SDRAM read margins are thin (0.33 ns setup, 0.47 ns hold at the FPGA) and the bridge read hold at the pins is not checked. The second PLL is fed from `clk_ref` over the primary clock network, which adds jitter that is not budgeted.
- nextpnr does not time the edge clock into the I/O logic, so the skew between the two banks of a side is not reported; training removes it.
- A stopped forwarded clock can take up to 2.56 us to be declared absent, longer than the plan's 2 us but far inside one pulse period.
- The bridge's replay scheme assumes `usb_txe_n` stays high for at least four edges once it rises (assumed bridge behaviour).
- A fire while a capture is still open can mix two offset/gain tables in that frame; the sequencer's minimum pulse period keeps this out of normal operation.
- The delay unit accepts offsets from -2048 to 2054 eighths; outside that range D wraps (the register and the fire phase cannot produce such values).
- The frame-ring models carry no data values, at most four frames and one reset of each domain; the arbiter model has no SDRAM reset.
- The default `DELAY_OFFSET` of -32 assumes a front end with no latency of its own. The testbench's front end (100 ns ADC latency, assumed) measures 1.65 to 1.75 samples from the fire edge to the first captured sample, so its scenarios set -14; the board's value must be calibrated.
- The requirements count 189 I/O; the specified ports come to 185 (arithmetic in `doc/pins.rst`).
- The crossing check gives no routed bound for the 892 words read from distributed-RAM FIFOs (nextpnr has no arc from the write clock through the RAM; the FIFO reads a word only two read-clock cycles after its pointer crossed), for the three block-RAM FIFO crossings, for the PLL lock inputs and for the laser's asynchronous kill. Asynchronous pins such as `interlock_n` are outside the check, and the reset releases' recovery and removal times are not checked.
- The four-state run drives a quiet front end and an idle bridge, so it shows the outputs after power-up, reset, SDRAM initialization and refresh, not during imaging. The bridge data bus is checked only while `usb_wr_n` is low.
- A fire at the earliest moment after a refused record pushes into the frame queue's last slot in the same cycle that slot moves out; this is legal by analysis but the frame-control tests do not reach it.
- Four hand-written two-entry skid buffers (frame reader, ring manager, bridge link, frame writer) repeat one structure; they are not yet one shared module.
- Line coverage counts procedural lines only (Verilator), so files of instances and continuous assignments have no figure of their own.
