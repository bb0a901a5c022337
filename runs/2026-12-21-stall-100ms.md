# Two 100 ms host stalls on the frame path: every frame delivered, one group held off, drain load 70.005%

Commit `a71ae2f` (RTL of `ce48224`), `make -C tests/framepath stall`, case
`tests/cases/framepath/stall_100ms.txt`: 5 ms of imaging at 2 kHz with two wavelengths, a 100 ms
stall of `usb_txe_n`, 85 ms of drain, a second 100 ms stall, the drain back to the steady
occupancy of one slot, and 5 ms more. The case had run at `97844d0` and `d104532` before, with the
same figures to the last digit.

## Cause and fix

The top-level scenario `stall_100ms` simulates the whole design at 6 to 8 us a second and would
need about nine hours, so DR-8 had never been checked. The frame-path testbench runs only the RTL
from the framer to the bridge pins (`framer`, `frame_buffer`, `usb_bridge`, `laser_seq`,
`reset_ctrl` and both PLL models as `gmunden_top` sets them) against the SDRAM and host models of
`tests/tb`, with the clocks at exactly 90, 133.33 and 100 MHz. A row source replaces the engine,
window and envelope, and `make -C tests/framepath cadence` shows that it gives the same rows and
framer words as those units in every cycle of two frames (first row 1,439 cycles after the start,
one line every 264 cycles). The path runs at 732 us a second.

| | Top-level `stall_100ms` | Frame-path `stall_100ms` |
|---|---|---|
| Simulated | one 100 ms stall, 300 ms limit | two 100 ms stalls, 445.7 ms |
| Speed | 6 to 8 us/s | 732 us/s |
| Wall time | about nine hours (estimate, never run) | 610 s, 10 min 10 s |
| Frames checked | - | 888, 14,556,096 words |

## Result

```
framepath: 106.189 ms: stall 1 ends, 200 slots in use
framepath: 191.189 ms: 56 slots still in use when the next stall begins
CHECK stall1_load FAIL 70.0051% of the bus over 84.500 ms (579 words against 70%, 512 allowed)
framepath: 290.502 ms: pulse slot 580 held off, ring_free 1
framepath: 291.002 ms: pulse slot 581 held off, ring_free 1
framepath: 291.189 ms: stall 2 ends, 255 slots in use
framepath: 440.318 ms: drained 149.129 ms after stall 2, peak 255 slots
CHECK frames PASS 888 of 888 frames delivered whole and in order, 14556096 words checked, 0 errors
CHECK sdram_model PASS 0 timing or protocol errors
```

| Quantity | Measured | Design figure |
|---|---|---|
| Frames delivered whole, in order, header and payload compared | 888 of 888 | every frame |
| Peak ring occupancy after stall 1, stall 2 | 201, 255 slots | 200 frames, 256 slots |
| Slots in use 85 ms after stall 1 | 56 | 56, the 256 slots less 200 (DR-8) |
| Net drain rate, first drain | 1.694 frames/ms (144 in 85 ms) | 1.694 |
| Drain of 200 frames, projected from that rate | 117.5 ms | 118 ms (DR-8) |
| Drain after stall 2, 255 slots to 1 | 149.1 ms | - |
| SDRAM load over the first drain (84.5 ms) | 70.0051% (writes 24.5880, reads 45.4171) | 70% |
| SDRAM load over the second drain (149.0 ms) | 69.9556% (writes 24.5390, reads 45.4166) | 70% |
| Load in steady imaging | 49.1760% | 49.2% |
| Pulse slots held off | 2 (slots 580 and 581) | none |
| Longest refresh interval | 9.488 us | about 9.5 us |

The first drain did not finish before the second stall, so its drain time is projected from the
measured rate and not measured. The load is taken over whole frame periods from the first 500 us
mark after the stall end, from the SDRAM model's counts of written and read words.

## Misses

Both are listed in `tests/framepath/misses.txt`, so the target ends with `0 passed, 0 failed,
1 listed misses`.

- Held-off group. When the second stall starts 85 ms after the first ends, 56 frames are still
  in the ring and the stall adds 200, which fills all 256 slots. The sequencer needs room for a
  whole group of two at each group start and counts the frames fired but not yet committed, so at
  99.3 ms into the stall `ring_free` is 1 and one wavelength pair is not fired. No frame that was
  fired is lost. A backlog of at most 54 frames would leave room, which takes a gap of about
  86.2 ms (arithmetic, not run).
- SDRAM load. Frames of 16,392 words at 2 kHz take 24.5880% of the bus and the reads are paced to
  109/240, 45.4167%, so a long drain loads the bus to 70.0047%, 6,222 words a second above 70%.
  The token counter may add two bursts (512 words) to any window, and after about 82 ms of drain
  the excess is larger. The second drain stays under 70% only because the held-off pair left
  fewer writes inside its window (24.5390% against 24.5880%).

## Not checked

The engine, window, envelope, conditioning and link are not simulated. The payload and the header
fields are patterns of the frame number, not image data. The frame controller is a model that
starts each frame 2,400 core cycles after its fire *(assumed, between the 2,304-cycle capture and
its 2,700-cycle deadline)*. No clock drifts, no random host stalls and no resets occur, no register
traffic crosses the bridge (the watchdog kicks go to the sequencer directly), and only this one
phase of the stalls against the frame period was run. The wall times were taken on the shared
15-core machine with other work running, and the three runs took 610 to 753 s. A two-thread build
ran the short stall case at 170 us a second against 601 single-threaded, so the build uses one
thread.

## Run after the pacing change

Commit `e7c1c78`, where reads are paced to 464/1024 of the word rate instead of 109/240. Both
cases ran side by side, `stall_100ms` (85 ms gap) and `stall_100ms_gap88` (88 ms gap), on a
machine loaded with eight place-and-route runs, so each took about 46 minutes of wall time.

| | 109/240, 85 ms gap | 464/1024, 85 ms gap | 464/1024, 88 ms gap |
|---|---|---|---|
| Frames delivered whole and in order | 888 of 888 | 888 of 888 | 895 of 895 |
| SDRAM load during the first drain | 70.0051% (miss) | 69.9011% | 69.9009% |
| SDRAM load during the second drain | 69.9556% | 69.7693% | 69.9010% |
| Slots in use when the second stall starts | 56 | 57 | 52 |
| Peak slots in the second stall | 255 | 256 | 252 |
| Drain after the second stall | 149.1 ms | 149.7 ms | 148.6 ms |
| Pulse slots held off | 2 (miss) | 3 (listed miss) | 0 |

```
stall_100ms_gap88: 2802.5 s wall time
  stall1_peak_slots 201
  stall1_slots_at_next_stall 52
  stall1_window_ms 87.500
  stall1_load_percent 69.9009
  stall2_peak_slots 252
  stall2_drain_ms 148.571
  stall2_load_percent 69.9010
  frames_made 895
  frames_delivered 895
  held_off_slots 0
```

The first drain takes 149 of 201 frames in 87.5 ms, 1.70 frames a millisecond, so 200 frames drain
in about 118 ms. The load limit now holds. With the second stall 85 ms after the first the
sequencer still holds off one wavelength group, which stays a listed miss of the plan's 85 ms
figure; an 88 ms gap holds off nothing. A held-off group loses no frame and shows as a gap in the
pulse index. The `stall1_load` miss was taken off `tests/framepath/misses.txt`, because the check
fails a listed miss that passes.

Not run: a gap between 85 and 88 ms, so the shortest gap is known only to lie in that range (about
87 ms by arithmetic). The later RTL changes of the ring manager (release gate formed a cycle ahead,
token compare on the upper bits) keep every cycle the same, and were not run through the 100 ms
cases.

## Run at the release commit

`make release` from a clean checkout of `aa11427` (RTL of `985a2a5`) ran `make stall` beside the
rest of the release. Both cases took about 66 minutes (3,934 s and 3,968 s of simulation, 124 us
a second) and gave the figures of the `e7c1c78` run to the last digit: 888 of 888 and 895 of 895
frames whole and in order, first-drain load 69.9011% and 69.9009%, second-drain load 69.7693% and
69.9010%, drains of 149.670 ms and 148.571 ms after the second stall, and 3 pulse slots held off
with the 85 ms gap (the listed miss) against none with 88 ms. The target ended with
`framepath: 1 passed, 1 failed`, the failure being the listed miss.

That run still judged the read share against 109/240 (45.4167%); the reads it measured, 45.3124
to 45.3131%, are also within 512 words of the RTL's 464/1024 (45.3125%) over each window, the
check the testbench makes since. A copy of the RTL with reads paced at 496/1024 fails that check
in the CI case `stall_short` (48.42% against 45.31%).
