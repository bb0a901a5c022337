# Rate run at 2 kHz: every stated rate met at the pins over 22 pulse periods

Testbench of `bf64cdd` and report of `0f18b66`, RTL of `27976f1`, `make -C tests/tb rates JOBS=3`,
scenario `tests/cases/tb/rates.scn`. The same scenario ran on two earlier RTL commits, and every
rate, count and time in the report came out the same on all three:

| RTL | Simulation | Checker | Report | Logs |
|---|---|---|---|---|
| `4ef67af` | 2,642 s | 220 passed, 0 failed | 16 passed, 0 failed | event log identical to `27976f1`, upstream log differs in pixel values only (older envelope rounding) |
| `26d2c74` | 3,382 s | 220 passed, 0 failed | 16 passed, 0 failed | event and upstream logs identical to `27976f1` |
| `27976f1` | 3,674 s | 220 passed, 0 failed | 16 passed, 0 failed | |

The run on `4ef67af` used the first form of the report, whose bridge load counted upstream words
only (1.0499 Gb/s). The other two count both directions (1.0502 Gb/s).

## Run

The scenario trains both sides, leaves `PULSE_PERIOD` at its reset value of 45,000 core cycles
and `WAVELENGTHS` at 2, arms, and waits for 24 frames of the `points` phantom. It then disarms
and waits 1 ms, so the frames still in flight leave and the upstream log ends on a packet
boundary. There are no host stalls, resets or faults. The simulation covers 13.69 ms, which took
about an hour on a shared machine, and the checker passed all 25 frames bit for bit.

`tests/tb/rates.py` leaves out the first two frames after arming and measures the longest run of
consecutive whole image frames after them: 23 frames, pulses 2 to 24, 22 pulse periods (11 ms)
from the fire at 1502.123 us. Each rate is taken over whole pulse periods.

| Rate | Where it is measured | How |
|---|---|---|
| Frame rate | `laser_fire` pin | first to last fire edge of the window, 22 intervals |
| Pixels per frame, engine | beamformer output `px_valid`, read by the testbench inside the design | pixel pairs between `bf_start` and `bf_done`, times two |
| Engine busy time | the same probe | core cycles from the frame's first output row to its last |
| Pixel rate through the engine | | pixels per frame times the frame rate |
| Pixel stream | upstream log at the bridge pins | payload words of the first 22 frames that arrive within 22 periods of the first packet's first word, times 32 bits |
| Bridge load | upstream log and the downstream words of the event log | every word both ways in the same window |
| SDRAM traffic | the SDRAM model's counts, logged at every fire | words written and read from the first to the last fire of the window |

The testbench logs the SDRAM model's clock, command and word counts and the host model's upstream
word count at every fire (`N`) and at the end of the run (`T`). The report checks the upstream
log against these counts, so a log that lost words fails. The engine record (`B`) is built only
with `ENGINE_PROBE`, which `make -C tests/tb rates` sets in its own build folder
(`build/tb_rates`), because the synthesized netlist does not keep the probed names.

## Result

```
PASS steady window: 23 consecutive frames, pulses 2 to 24, 22 periods from 1502.123 us
PASS default pulse period: header steps [45000] core cycles, 0 writes to PULSE_PERIOD
PASS wavelengths alternate: 01010101010101010101010
PASS pixels per frame from the engine: [65536] pixels in [128] lines, 65536 expected in 128 lines
PASS engine busy time per frame: first to last output row 33784 to 33784 cycles (375.4 us, 75.1% of the period), start to done 35161 to 35161 cycles, limit 45000
rates: inside a frame packet 1.9702 to 1.9813 Gb/s, longest run of back-to-back words 769
rates: SDRAM clock 133.3333 MHz, 16392.0 words written and 16392.0 read per period, 521.6 commands per period
16 passed, 0 failed
```

| Quantity | Measured | Target |
|---|---|---|
| Frame rate at `laser_fire` | 2,000.0000 Hz, every interval 500.000000 us | 2,000 Hz |
| Pixels per frame through the engine | 65,536 in 128 lines, every frame | 65,536 |
| Pixel rate through the engine | 131.0720 Mpixel/s | at least 131.072 (quoted as 131.1) |
| Engine busy time, first to last output row | 33,784 cycles, 375.4 us, 75.1% of the period | at most 45,000 cycles |
| Engine start to done | 35,161 cycles, 78.1% of the period | |
| Engine rate inside its busy time | 174.59 Mpixel/s, 1.940 pixels a cycle | |
| Pixels per frame at the bridge pins | 32,768 (128 lines by 256 rows) | 32,768 |
| Pixel stream at the bridge pins | 1.0486 Gb/s | at least 1.0486 (quoted as 1.05) |
| Bridge load, both directions | 1.0502 Gb/s, 32.8% of the bus | at most 2.24 Gb/s (70% of 32 x 100 MHz) |
| SDRAM written | 1.0491 Gb/s, 16,392 words a period | at least 1.0486 |
| SDRAM read | 1.0491 Gb/s, 16,392 words a period | at least 1.0486 |
| SDRAM written plus read | 2.0982 Gb/s, 49.2% of the bus | at least 2.0972 (quoted as 2.10) |
| SDRAM written plus read against 70% | 2.0982 Gb/s | at most 2.9867 Gb/s (70% of 32 x 133.33 MHz) |
| Fire to the last word of its packet | 684.6 to 686.1 us | |

The engine's first output row comes 1,377 cycles after its start (delay tables and pipeline),
and a line follows every 264 cycles, 8 more than the 256 of the architecture's 32,768-cycle
figure, so it is busy for 75.1% of the period against the 73% planned. The SDRAM carries each frame's 8 header words as well as its
16,384 payload words, which is why its rates are 0.05% above the pixel stream.

## Targets

The report compares each rate with the exact product of the requirement's frame size and pulse
rate, which the quoted figures round: 65,536 x 2,000 = 131.072 Mpixel/s (quoted 131.1),
128 x 256 x 16 x 2,000 = 1.048576 Gb/s (1.05), twice that 2.097152 Gb/s (2.10), and
0.7 x 32 x 133.33 MHz = 2.9867 Gb/s (2.98 in the requirements, 2.99 in the architecture). Read
literally, 131.1 Mpixel/s is out of reach for 65,536-pixel frames at 2 kHz. Both the frame size
and the pulse rate are the customer's, so they are kept and 131.1 is taken as their rounded
product. The window's ends are logged to 1 ps, so a rate over whole periods is allowed 2 ps of
its span, 2 parts in 10^10.

## The report on bad inputs

A run at a pulse period 100 cycles longer (`tests/cases/tb/rates_slow.scn`, RTL of `4ef67af`,
report of `0f18b66`) passes the checker, 220 of 220, because every frame is still bit-exact. The report rejects it:

```
FAIL default pulse period: header steps [45100] core cycles, 1 writes to PULSE_PERIOD
FAIL frame rate at laser_fire: 1995.5653 Hz, target >= 2000.0000 Hz
FAIL pixel rate through the engine: 130.7814 Mpixel/s, target >= 131.0720 Mpixel/s
FAIL pixel stream at the bridge pins: 1.0463 Gb/s, target >= 1.0486 Gb/s
FAIL SDRAM written plus read: 2.0935 Gb/s, target >= 2.0972 Gb/s
9 passed, 7 failed
```

Copies of the logs of the run on `27976f1`, each spoiled in one way, all fail with exit status 1:

| Input | Report |
|---|---|
| `upstream.log` cut to 200,000 lines | `FAIL inputs: the upstream log ends inside the packet at word 197216, 2784 of 16394 words logged` |
| `upstream.log` cut inside a line | `FAIL inputs: ...upstream.log:300282: unparsed line '9'` |
| last frame packet removed, cut on a packet boundary | `FAIL upstream log complete: ... 394068 logged, 410478 counted` |
| one frame packet removed from the middle | `FAIL upstream log complete` and `FAIL steady window: ... 12 consecutive whole image frames after the first 2, 21 needed` |
| engine records removed | `FAIL inputs: events.log has no engine record (B); build the testbench with ENGINE_PROBE` |
| one `N` record garbled | `FAIL inputs: ...events.log:291: unparsed line 'N 502123000 12 x'` |
| `upstream.log` missing | `FAIL inputs: [Errno 2] No such file or directory` |

## Not measured

- The bridge is never offered 2.24 Gb/s. Inside a frame packet it moves 1.97 to 1.98 Gb/s, in runs
  of up to 769 back-to-back words, because the ring paces SDRAM reads to 109/240 of the SDRAM's
  word rate (1.94 Gb/s) to keep the SDRAM within 70%. The 2.24 Gb/s figure is therefore met as a
  bound on the load, not as a rate that the design reaches. A drain after a host stall is paced
  the same way.
- The run has no host stalls, random stalls, resets or faults, one phantom and one seed. The
  drain after a 100 ms stall (DR-8) is not part of it.
- The engine's pixel count and busy time come from the probe inside the design, not from the
  pins. The frame header carries only the fire's core cycle, so it gives the pulse period but
  not the engine's busy time.
- The SDRAM rates count data words only. Activates, precharges and refreshes (521.6 commands a
  period) use bus cycles outside the 70% figure, and the bridge load leaves out bus turnarounds.
- The run was not repeated on the synthesized netlist, whose names the probe cannot read.

## Run at the release commit

`make release` from a clean checkout of `aa11427` (RTL of `985a2a5`, reads paced to 464/1024 of
the SDRAM word rate) ran the same scenario and report. The simulation took 4,661 s beside the
rest of the release, the checker passed 220 of 220 and the report 16 of 16. Every rate, count
and time in the tables above came out the same, except the two that depend on the read pacing:

| Quantity | RTL `27976f1` (109/240) | RTL `985a2a5` (464/1024) |
|---|---|---|
| Inside a frame packet at the bridge pins | 1.9702 to 1.9813 Gb/s | 1.9658 to 1.9768 Gb/s |
| Fire to the last word of its packet | 684.6 to 686.1 us | 685.2 to 686.7 us |

```
PASS steady window: 23 consecutive frames, pulses 2 to 24, 22 periods from 1502.123 us
PASS frame rate at laser_fire: 2000.0000 Hz, target >= 2000.0000 Hz
PASS pixel rate through the engine: 131.0720 Mpixel/s, target >= 131.0720 Mpixel/s
PASS pixel stream at the bridge pins: 1.0486 Gb/s, target >= 1.0486 Gb/s
PASS bridge load, every word both ways: 1.0502 Gb/s, target <= 2.2400 Gb/s
PASS SDRAM load against 70% of its bus: 2.0982 Gb/s, target <= 2.9867 Gb/s
16 passed, 0 failed
```

The note above on the bridge never being offered 2.24 Gb/s stands with the new pacing (464/1024
of the SDRAM word rate, 1.93 Gb/s).
