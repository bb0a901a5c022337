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
