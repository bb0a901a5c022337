# Frame ring models brought up to the RTL

The cycle-level model `murphi/ring_arbiter.m` was rewritten to contain the registers that the SDRAM and bridge sides of the ring gained after the first models (record of 2026-12-20). It now has the write FIFO's registered empty flag and output register, the ring manager's stage and spare, the burst buffer's registered flags and second read register, `S_LOAD` with the pop two cycles ahead, every stage of the read parameters, the read FIFO level from the registered read pointer, the reader's port and spare, and the poll with its four cycles of lag. The poll count may arrive a cycle after the answer toggle. The message model `murphi/frame_ring.m` gained the bridge's hold of a frame's last word and an `UP_SENT` option. `make model` ran at commit `5f4b680` (model sources as in `12a2fd5`) with Rumur v2025.02.02, `gcc -std=c11 -O2 -mcx16`, three verifier threads and a limit of 300 s a run. It took 14 min 25 s and failed, as it should, on one run.

```
model write: checking (READ_SIDE=0 FRAMES=2 LENGTH=3 MIN_LENGTH=2)
	106880 states, 253523 rules fired in 1s.
	Assertion failed: ../build/sdram/murphi/write.m:864.9-865.53: commit before every word was written
model write: FAILED
...
model read: checking (WRITE_SIDE=0 FRAMES=2 OTHER_BURSTS=0 MIN_LENGTH=3)
	8579377 states, 28040415 rules fired in 92s.
model read: passed in 92 s
...
models: 17 passed, 1 failed: write
```

| Run | Model and size | States | Time | Result |
|---|---|---|---|---|
| `ring_g2` | message, 2 slots, groups of 2, 3 frames, one reset of each domain | 7,859,974 | 106 s | no error |
| `ring_g3` | message, 3 slots, groups of 3, 4 frames, core and SDRAM resets, last word passed on as taken | 6,776,170 | 95 s | no error |
| `write` | write side, 2 frames of 2 or 3 words, core reset, refresh, one read burst | 106,880 | 1 s | commit before every word was written |
| `write_even` | as `write`, frames of 4 words | 10,477,853 | 90 s | no error |
| `write_free` | 2 frames of 4 words, core reset, any clock order | 631,013 | 6 s | no error |
| `write_live` | 2 frames of 4 words, core reset, progress | 731,458 | 14 s | no error |
| `refresh` | 1 frame, one read burst, refresh within 13 cycles | 44,233 | 0 s | no error |
| `read` | read side, 2 frames of 3 words, bridge reset, refresh | 8,579,377 | 92 s | no error |
| `read_short` | 2 frames of 2 or 3 words, bridge reset | 3,025,895 | 33 s | no error |
| `read_free` | 2 frames of 3 words, bridge reset, any clock order | 4,384,924 | 58 s | no error |
| `read_live` | 1 frame of 2 or 3 words, bridge reset, refresh, progress | 596,009 | 38 s | no error |

## Commit with the last word still in the burst buffer

`buffer_empty` is registered from the pointers of the previous cycle. When a frame's last word enters an empty burst buffer while the controller is idle, the frame is committed in the next cycle with that word still in the buffer. No write request is raised for the word, so the frame reads back with a stale last word, and the next frame's first burst starts with the leftover word. The smallest trace has no reset, refresh or other burst: the header and one body word fill a burst of two, the burst runs to `S_WAIT`, and the last word is taken in the cycle that the controller returns to `S_IDLE` (`write_busy` low). In the next cycle `front` is `F_DRAIN`, `buffer_empty` still reads 1 and `commit` fires.

In the RTL it takes a frame of 256 k + 1 words whose last word arrives after the burst of the first 256 k words has finished. Every burst taken while the frame is open has exactly 256 words, so the product's 16,392-word frames (256 x 64 + 8) cannot meet it. The ring is specified for any length up to a slot, and the unit test `short_bursts` uses 257- and 769-word frames but never holds the last word back. The new test `cx_commit_after_stall` (`tests/unit/sdram/tb_commit_stall.sv`) reproduces it on the RTL:

```
FAIL 211136 ns: frame committed with 1 words still in the burst buffer
FAIL 213895 ns: frame 0 word 256 is 00000000, expected e4c52d5a
FAIL 219075 ns: frame 1 word 0 is e4c52d5a, expected 913823eb
...
FAIL cx_commit_after_stall (518 errors)
```

The RTL was not changed. A commit that also waits for a cycle without a push (`pushed <= push`, `commit = ... && !pushed`) was tried on a copy of `ring_manager.v` outside the repository. The test then passes (`PASS cx_commit_after_stall`, 4 frames delivered), and the model option `COMMIT_FIX=1` passes the `write` configuration (`commit_fix`: 10,856,136 states, 107 s).

| Check | Current RTL | Commit waits a cycle after a push |
|---|---|---|
| `write` model run | commit before every word was written | no error (`commit_fix`) |
| `cx_commit_after_stall` | 518 errors | passed |
| `make -C tests/unit/sdram` (11 tests) | 11 passed | not run |

## Other results

With the bridge's hold in the message model, a bridge reset before the host has the last word loses the frame (the known issue). The run `bridge_loss`, without the allowance for it, reports `invariant "a settled frame has left or was dropped" failed`. The same runs found that the lost frame can be the one that reports an SDRAM reset, so the report in header bit 6 is lost too. The models now count that as part of the known loss.

The refresh bound is 13 cycles in the model: a bound of 14 passes, 13 fails. That is one cycle of registered ranking and a read burst of two words with `READ_LATENCY` 7.

Planted faults, each reported with its own message: `free_counts_stored` (credits cover stored frames), `sync_misses_cut` (frame number out of step), `rewind_in_flight` (word outside a packet at the host), `abandon_at_once` (write burst of a word not in the buffer), `answer_early` (frame delivered twice: three stages of `answer_late` instead of four, with the count a cycle behind the toggle), and `load_skipped` (write burst of a word not in the buffer).

## up_sent option

`make -C murphi options` (4 min 36 s) runs the change that releases a slot when the bridge reports the packet sent:

| Run | Setting | Result |
|---|---|---|
| `sent_ring` | message, no SDRAM reset, report within the reset | no error, 174,418 states |
| `sent_read` | cycle model, bridge keeps one word, report up to 7 bridge cycles after the reset | no error, 4,671,451 states, 55 s |
| `sent_read_late` | report up to 8 cycles after the reset | frame delivered twice |
| `sent_late_report` | message, report at any time | frame repeated or out of order |
| `sent_sdram_reset` | message with an SDRAM reset | release of a frame not yet sent |

A report for a word that the host took during a bridge reset must be counted before the ring's fresh poll is answered. With a one-cycle bridge reset that leaves 7 bridge cycles (lags of 4 to 7 pass, 8 and 12 fail). An SDRAM reset while the bridge holds an unreported frame lets the report raise the count after the ring's fresh baseline, and the ring releases a frame it has not sent since the reset. A host stall can hold a frame for 100 ms, so this needs a fix in the change.

## What failed on the way

The first version put all three domains in one model with edges in any order. With two frames it reached 27.6 million states in 300 s with 4.8 million still queued. Limiting each run to one side, the clocks to their real ratio (one or two SDRAM edges per core or bridge edge), one refresh and one burst of the missing side brought the runs under five minutes. One free refresh alone multiplied the read side's states by about ten, and tracking the refresh age by another two or three, so the bound has its own small run. The progress check runs about seven times slower than the safety checks and has its own smaller runs.

Two model mistakes were fixed: the restart pointer's sum is garbage in the RTL until the next answer and overflowed the model's range, and `frame_length` was cleared in the cycle it was loaded (`read request from a stale length`). The plant `rewind_in_flight` was first missed. With bursts of two words and the clocks at their ratio, a burst ends before a poll can go round, so it now runs with edges in any order. The RTL's 256-word bursts can meet a restart, so the guard stays.

## Left out and unchecked

The cycle model has no SDRAM reset, no credits or `ring_free`, no header bit 6, no frames longer than a slot and no read pacing (a read may wait any number of cycles). The frame writer's skid buffer and room prediction and the bridge link's own registers are abstracted. The writer pushes whenever the write FIFO has room, and the bridge takes words at will. Each run has at most two frames, one reset and one refresh. The whole pipeline in one run (31 million states in 300 s, not finished) was not checked. The suggested commit fix was checked only by the model and the new test, not by the other unit tests or the top-level testbench.
