# Frame ring model runs

The frame ring protocol and the SDRAM arbiter pipeline were model-checked with Rumur v2025.02.02 (Debian package `rumur`) before the RTL was written, and again after the RTL forced changes to the pipeline. `make -C murphi` generates each verifier with `--threads 2 --deadlock-detection off`, compiles it with `gcc -std=c11 -O2 -mcx16` and cuts any run at 300 s. Progress is checked with a Rumur `liveness` property (from every state, all frames can still settle), which is stronger than a deadlock check.

## Final runs

| Run | Model and size | States | Time | Result |
|---|---|---|---|---|
| `ring_g2` | message model, 2 slots, groups of 2, 3 frames, one reset of each domain | 4,387,226 | 45 s | no error |
| `ring_g3` | message model, 3 slots, groups of 3, 4 frames, core and SDRAM resets | 6,776,170 | 86 s | no error |
| `arbiter` | arbiter pipeline, 3 frames, safety only | 2,523,784 | 65 s | no error |
| `arbiter_live` | arbiter pipeline, 2 frames, with the progress check | 630,549 | 126 s | no error |

The whole of `make -C murphi` took 5 min 29 s.

```
model ring_g3: checking (SLOTS=3 GROUP=3 FRAMES=4 USB_RESETS=0)
	6776170 states, 27055767 rules fired in 86s.
model ring_g3: passed in 86 s
model arbiter_live: checking (FRAMES=2)
	630549 states, 10023217 rules fired in 126s.
model arbiter_live: passed in 126 s
```

## What failed on the way

The first message model already returned slots as credits and sent a sync word after each FIFO hold. Its first two counterexamples were frames that disappeared without a recorded reason: words accepted at the port while the SDRAM side was already in reset, and a finished frame still in the write FIFO when a core reset flushed it. The sync word settled their credits correctly, so the design kept its behaviour, and the decision went into the specification: a frame is handed over when its last word leaves the write FIFO, and such frames are lost by the reset. The model's observer now records them as dropped. The third counterexample was a real fault: an SDRAM reset followed by a core reset, before the core side had seen the first one, erased the loss flag kept in the core domain. The ring now sets the header bit on the first frame it commits after its reset.

The first arbiter model moved the read pointer when the read burst's state ended. A bridge that took the frame's last word at once could then be released against a frame not yet counted as sent, so the pointers now move with the returned word. The same model set the refresh bound at one whole burst. After the RTL registered the write request for timing, the updated model found that a frame abandoned in the cycle before its request reached the controller had its buffer flushed under a burst. An abandoned frame now keeps its buffer for three cycles, and the unit test `cx_abandon_with_request` fails without that wait (it read `frame 101 word 256 is 50410108, expected 8dd52e92`).

| Fault | Model | Before | After |
|---|---|---|---|
| frame lost in the write FIFO at a reset, no reason recorded | message | `invariant "a settled frame has left or was dropped" failed` | no error (handover rule specified) |
| loss erased by a core reset | message | `loss to an SDRAM reset not reported` | no error |
| release before the read pointer moved | arbiter | `release of a frame not yet sent` | no error |
| refresh behind a burst | arbiter | `refresh waited too long` (bound of 6 cycles) | no error (bound of one burst) |
| stale write request after an abandon | arbiter | `write burst without an open slot` | no error |

Two model mistakes were also fixed on the way: shifting undefined FIFO entries, and a burst length computed out of its range.

## Planted faults

`make -C murphi planted` rebuilds each model with one fault edited in and fails unless the checker reports it. All four were caught:

| Fault | Report |
|---|---|
| `ring_free` counts only the stored frames | `invariant "credits cover stored frames" failed` |
| sync word ignores the cut frame | `frame number out of step` |
| restart while a read burst is in flight | `word out of order at the bridge` |
| abandoned frame drops its buffer at once | `write burst without an open slot` |

## Left out and unchecked

The models carry no data values, at most four frames and one reset of each domain in a run. The arbiter model has no SDRAM reset and folds the read-parameter stages into two. The three-slot run has no bridge reset and the arbiter's progress check has two frames, both to stay under five minutes. SDRAM command timing is left to the unit testbench. A dual-clock FIFO's joint reset is taken as `rtl/common/cdc_fifo.v` describes it, with its pointer crossings assumed to settle within the handshake. Every other crossing may lag for any time.
