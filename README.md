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
| `make pnr` | full place and route on grade 8, four seeds side by side (outside CI) |
| `make pnr SPEED=7` | the same on grade 7 |
| `make model` | Murphi model checks of the frame ring (outside CI, needs rumur) |
| `make faults` | planted-fault check |
| `make results` | rebuilds every recorded result from the committed files |

`build/` holds every product and is never committed.

## Status

Synthesis and place-and-route figures come from commit `674a6be` (run 3 of grade 8), the
simulation figures from `e5f8ecb`, unless a row names another run. Between the two, `rtl/` changed
only in the number of LUT squarers (`LUT_SQUARES` 14 to 12), which does not change any result; the
engine's unit tests passed again on `674a6be`.
Every unit was also timed alone out of context; those figures are in the
unit's chapter of `doc/`.

### Met

| Item | Evidence |
|---|---|
| Full-size RTL of every unit of the imaging path: 64 channels, 128 delay generators, two pixel lanes, 128 x 512 frames | `rtl/`, lint clean (`make lint`) |
| Every unit bit-exact against goldens written from the specification | unit tests in `tests/unit/`, listed in `flow/checks.txt` |
| Image-quality bars: FWHM within 5%, CR and CNR within 0.3 dB, points under centre and outer lines, pitches 0.300 and 0.190 mm | `model/report.py`: 34 of 34 met (worst FWHM +2.16%, CR +0.17 dB, CNR -0.07 dB) |
| DR-1: every delay within 1/16 + 1/256 sample of double-precision geometry | model (worst 0.0629 sample) and `tests/unit/delay` (worst 0.0625 sample on nine full frames) |
| DR-7: synthesis under 75% of the LUTs, so the delay-generator method stands | `make synth`: 53,938 LUT (64.5%), 47,183 FF (56.4%), 137 EBR, 139 MULT18; per unit against the plan in `runs/2026-12-20-grade8-run3.md` |
| Full place and route on grade 8 with the real pins | run 3 (`674a6be`) routed on all four seeds: 64,876 logic cells (77%), 47,071 FF, 137 EBR, 139 MULT18; record and placement picture in `runs/2026-12-20-grade8-run3.md` |
| Frame-ring protocol model-checked before its RTL | `make model`, record in `runs/2026-12-20-frame-ring-model.md` |
| Pin plan checked against the package data, 185 of 205 I/O | `flow/check_pins.py`, `doc/pins.rst` |
| Planted faults: every counted row caught | `faults/table.csv`, `make faults` |
| Design review findings DR-1 to DR-12 in the review table | `doc/design_review.rst` |
| Top-level testbench on the full-size design, every frame and header bit for bit with the model | `make -C tests/tb ci` (`smoke`, `faults`): 85 passed; outside CI `resets` 103 and `random_writes` 130 passed on `e5f8ecb`, `replug` 77, `safety` 48 and `stall` 114 passed on `23b8391`, none failed; `stall_100ms` not run (about nine hours) |
| CI | `bash .ci/run` from a clean clone with an empty HOME: 409 passed, 0 failed in about 9 minutes |

### Open

| Item | State |
|---|---|
| Clock closure on grade 8 | Not met. Routed, best of four seeds (run 3): `clk_core` 67.75 MHz against 90, `clk_sdram` 113.73 against 133.33, `usb_clk` 69.50 against 100, `sclk_l` 122.12 (one seed of four) and `sclk_r` 92.89 against 120. `clk_ref` and `clk_osc` meet on every seed. |
| Grade 7 and the third wavelength | Not started. |
| Release checks (coverage, netlist smoke test, four-state run, routed crossing bounds, four reported seeds) | Not started. |

### Known issues

- The worst routed paths are long routes from registers that drive many loads across the die (frame-constant broadcasts of the delay unit and the engine, bridge commands into the conditioner, resets of the SDRAM and link domains) and the read of the frame buffer's output FIFO on `usb_clk` (run 3). The design routes only with the element floorplan of `flow/floorplan.py`; without it router2 did not converge (runs 1 and 2).
- The bank write data is the longest bus after the floorplan (576 nets, mean half-perimeter 121 tiles), because the conditioner feeds all three bank rows from the top of the die.
- Out-of-context timing margins are thin or missed: the engine reaches 121.6 and 128.8 MHz on two seeds against 120; the frame ring's `clk_sdram` logic reached 142.9 to 152.4 MHz against about 180 and the link side's `sclk` logic 149.5 MHz against 160, both measured before the FIFO full flag was compared against registered pointers and not re-timed since.
- LUT budgets exceeded: engine 17,100 against 14,000, each link side about 4,250 against 2,550, coherence window 2,491 against 2,400.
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
