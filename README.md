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
| `make pnr` | full place and route on grade 8 with the element floorplan, four seeds side by side, failing endpoints per seed in `build/pnr/grade8/seed*/endpoints.txt` (outside CI) |
| `make pnr SPEED=7` | the same on grade 7 |
| `make model` | Murphi model checks of the frame ring (outside CI, needs rumur) |
| `make faults` | planted-fault check |
| `make results` | rebuilds every recorded result from the committed files |

`build/` holds every product and is never committed.

## Status

Synthesis and place-and-route figures come from commit `e4c40ae` (run 6 of grade 8) unless a
row names another run. The long testbench scenarios ran on `4cb8814`, whose `rtl/` differs from
`e4c40ae` only in the training controller's flag register (checked against the state decode in
every link unit test run). After run 6, `rtl/` changed only in how the ring manager handles the
cycle after a dropped frame (see the known issues); the CI figures include that change.
Every unit was also timed alone out of context; those figures are in the
unit's chapter of `doc/`.

### Met

| Item | Evidence |
|---|---|
| Full-size RTL of every unit of the imaging path: 64 channels, 128 delay generators, two pixel lanes, 128 x 512 frames | `rtl/`, lint clean (`make lint`) |
| Every unit bit-exact against goldens written from the specification | unit tests in `tests/unit/`, listed in `flow/checks.txt` |
| Image-quality bars: FWHM within 5%, CR and CNR within 0.3 dB, points under centre and outer lines, pitches 0.300 and 0.190 mm | `model/report.py`: 34 of 34 met (worst FWHM +2.16%, CR +0.17 dB, CNR -0.07 dB) |
| DR-1: every delay within 1/16 + 1/256 sample of double-precision geometry | model (worst 0.0629 sample) and `tests/unit/delay` (worst 0.0625 sample on nine full frames) |
| DR-7: synthesis under 75% of the LUTs, so the delay-generator method stands | `make synth`: 53,822 LUT (64.3%), 53,467 FF (63.9%), 137 EBR, 139 MULT18; per unit against the plan in `runs/2026-12-20-grade8-run6.md` |
| Full place and route on grade 8 with the real pins | run 6 (`e4c40ae`) routed three seeds of four: 64,248 logic cells (76%), 53,355 FF, 137 EBR, 139 MULT18; records and placement pictures of runs 3 to 6 in `runs/` |
| Frame-ring protocol model-checked before its RTL | `make model`, record in `runs/2026-12-20-frame-ring-model.md` |
| Pin plan checked against the package data, 185 of 205 I/O | `flow/check_pins.py`, `doc/pins.rst` |
| Planted faults: every counted row caught | `faults/table.csv`, `make faults` |
| Design review findings DR-1 to DR-12 in the review table | `doc/design_review.rst` |
| Top-level testbench on the full-size design, every frame and header bit for bit with the model | `make -C tests/tb ci` (`smoke`, `faults`): 85 passed; outside CI `resets` 103, `replug` 77 and `safety` 48 passed on `4cb8814`, none failed; `random_writes` (130 passed on `e5f8ecb`) and `stall` (114 passed on `23b8391`) not run again since the timing changes; `stall_100ms` not run (about nine hours) |
| CI | `bash .ci/run` from a clean clone of `b823088` with an empty HOME: 413 passed, 0 failed in about 8 minutes (also on `e4c40ae`) |

### Open

| Item | State |
|---|---|
| Clock closure on grade 8 | Not met. Run 6 (`e4c40ae`), seed 4: `clk_core` 90.52 MHz against 90, `usb_clk` 134.25 against 100, `sclk_l` 132.93 and `sclk_r` 132.01 against 120, `clk_ref` and `clk_osc` meet, and only `clk_sdram` misses, 126.23 against 133.33 (four endpoints of the ring manager's poll logic, at most 0.42 ns). Seeds 1 and 3 miss on more clocks (`clk_core` 86.36 and 72.73 MHz, `sclk_l` 95.41, `sclk_r` 82.63 at worst), and seed 2 did not route. No seed meets every clock yet. |
| Grade 7 and the third wavelength | Not started. |
| Release checks (coverage, netlist smoke test, four-state run, routed crossing bounds, four reported seeds) | Not started. |

### Known issues

- Routing is marginal: the design routes only with the element floorplan of `flow/floorplan.py` (runs 1 and 2 did not converge without it), and with it router2 still diverges on some seeds after reaching a few hundred overused wires (run 4 seed 2, run 5 seeds 1 and 3). The result varies strongly from seed to seed.
- The remaining failing endpoints (runs 4 to 6) are the SDRAM controller's and ring manager's enables and poll logic on `clk_sdram`, the frame writer's skid and the delay unit's setup read-out on `clk_core`, the link sides' reset copies and parity counters on `sclk_l` and `sclk_r`, and single sum-tree levels. A second pass on the SDRAM domain (registered poll answer, registered bank enable) was written but not merged, because it slowed the frame ring out of context (176 to 168 MHz) and changes the poll-answer timing that the cycle-level Murphi model assumes.
- Out-of-context margins are thin: the beamformer reaches 122.3 and 129.9 MHz on two seeds against 120, and the frame ring's `clk_sdram` logic 176.5 MHz against 180.
- LUT budgets exceeded: engine about 16,600 against 14,000 (beamformer 34,321 less the delay unit's 17,688 out of context), each link side about 4,510 against 2,550.
- A bridge reset loses a frame whose last word the frame reader has already counted as taken but the bridge has not yet put on the pins: the packet ends padded and aborted, and the ring does not send the frame again because it counts as taken whole. The window was a few words (the replay buffer) and the bridge's registered input now adds two more. No test reaches it.
- The frame-ring models do not contain the handshake registers added inside the SDRAM and bridge sides of the ring (skid buffers, registered decisions); the protocol itself did not change and `make model` was not run again.
- The four capture FIFO slices of a link side stay in step by construction (argued in `doc/link.rst`); their behaviour under metastability is not simulated.
- The ring manager used the dropped frame's word count for a header taken in the first idle cycle after a drop, which could set or flip bit 6 of that header. It was found by reading the code and no test reaches that cycle. The fix (since `4cb8814`) now blocks a header in the cycle after a drop, as after a commit, in the RTL and in the cycle-level Murphi model; this one-line change came after run 6, so the run-6 netlist has the earlier form of the fix (the dropped frame's count and flag prepared at the drop).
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
