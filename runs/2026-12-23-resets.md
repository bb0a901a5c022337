# Long reset scenario after the read calibration: lost flag behind a core reset

Commit `fbe2532` (RTL unchanged since `a32309f`) and `1a33b5e`, `make -C tests/tb build JOBS=3`,
then `tests/tb/run.py` on `resets`. The two runs went side by side at a load average of 9 to
12 and took 478 s and 520 s of simulation.

## Cause

On `fbe2532` the scenario failed three checks:

```
FAIL resets_before lost flag after the sdram reset at 3902.1 us: first frame after it never came
FAIL resets_before expect lost_flags >= 1: 0
FAIL resets_before expect checked_frames >= 6: 5
     resets_before packet at word 148894 declares 16393 words, 11223 left at the end of the run
```

The SDRAM reset came 200 us after the fire of pulse 8. `sdram_ready` fell at 3902.5 us and rose
at 4209.0 us, 306.5 us later: 200 us of initialization (mode register loaded at 4103.3 us), then
the calibration from the training write at 4103.4 us. The fire of pulse 9 (4102.1 us) came before the calibration, so its header
was refused and the framer abandoned the frame. Between that fire and the next, the SDRAM model
saw only the 72-word training write. Pulse 10 (4502.1 us) was the first frame stored after the
reset and took the lost flag. The scenario reset the core at 4917.1 us, 15 us after the fire of
pulse 11, while the last 264 words of pulse 10 had not reached the ring, so the core reset lost
that frame (16,128 of 16,392 words reached the SDRAM). `lost_pending` survived the core reset as
specified, and the flag went out with the first frame after it (pulse 0 at 5838.1 us, header word
2 `0x00010040`). That packet was still arriving when the run ended at 6018.3 us.

The release RTL has no calibration, and its ready is the end of the initialization, about 200 us
after the reset and before the header of pulse 9, so there pulse 9 could take the flag and be sent
long before the core reset. The release logs of this scenario were not kept to confirm it. Initialization (200 us) and
calibration (under 150 us) can now take 350 us, which is more than the 200 us left in the slot
after the reset. The first frame that the specification promises after this reset is therefore
that of the second fire, which ends about 20 us after the next fire.

## Fix

The scenario waits for one more fire before the core reset, so the core reset comes at 5317.1 us,
after pulse 10 was committed and sent (packet start at 4922.1 us, header word 2 `0x00010040`).
No expectation changed. The frame after the core reset (pulse 0) carries no flag.

| Run | Commit | Result | Lost flag on | Checked frames |
|---|---|---|---|---|
| `resets` as before | `fbe2532` | 89 passed, 3 failed | pulse 0 after the core reset, not received whole | 5 |
| `resets` | `1a33b5e` | 99 passed, 0 failed | pulse 10, received at 4922.1 us | 6 |
| `resets`, flag cleared in a copy of the log | `1a33b5e` | 97 passed, 2 failed | none | 6 |

## Not checked

Only seed 3 was run. The frame after the core reset is still in flight at the end (11,181 of
16,393 words), as before, and the scenario's `wait_frames 1` after the last `arm` counts frames
from the start of the run, so it passes at once. `resets_short_core` and `cal_reset`, which also
reset the SDRAM domain, were not run again here.
