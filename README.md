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

Figures below come from commit `23b8391` unless a row names another run.
Every unit was also timed alone out of context; those figures are in the
unit's chapter of `doc/`.

### Met

| Item | Evidence |
|---|---|
| Full-size RTL of every unit of the imaging path: 64 channels, 128 delay generators, two pixel lanes, 128 x 512 frames | `rtl/`, lint clean (`make lint`) |
| Every unit bit-exact against goldens written from the specification | unit tests in `tests/unit/`, listed in `flow/checks.txt` |
| Image-quality bars: FWHM within 5%, CR and CNR within 0.3 dB, points under centre and outer lines, pitches 0.300 and 0.190 mm | `model/report.py`: 34 of 34 met (worst FWHM +2.16%, CR +0.17 dB, CNR -0.07 dB) |
| DR-1: every delay within 1/16 + 1/256 sample of double-precision geometry | model (worst 0.0629 sample) and `tests/unit/delay` (worst 0.0625 sample on nine full frames) |
| DR-7: synthesis under 75% of the LUTs, so the delay-generator method stands | `make synth`: 54,316 LUT (64.9%), 47,438 FF (56.7%), 137 EBR, 135 MULT18 |
| Frame-ring protocol model-checked before its RTL | `make model`, record in `runs/2026-12-20-frame-ring-model.md` |
| Pin plan checked against the package data, 185 of 205 I/O | `flow/check_pins.py`, `doc/pins.rst` |
| Planted faults: every counted row caught | `faults/table.csv`, `make faults` |
| Design review findings DR-1 to DR-12 in the review table | `doc/design_review.rst` |

### Open

