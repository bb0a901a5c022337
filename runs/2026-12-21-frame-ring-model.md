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

# Frame ring models follow the RTL's up_sent release and commit fix

Three changes reached the RTL after the run above: slots released at `up_sent` with the reader's wait after a hold (`bc35a51`), the pipelined write side of the ring manager (`5be83ff`) and the commit that waits out the cycle after a push (`09d7e75`). The models had the first and last only as options and the second not at all. At commit `32b9439` they follow the RTL by default. The cycle model has the write side of `5be83ff` (`stopped`, `hold_local`, the buffer write a cycle after the push, `header_blocked`), `pushed` in the commit, and the reader of `frame_reader.v` register by register: the skid buffer with the abort word loaded a cycle after the hold, `sent_q`, `last_q`, `unsent`, `quiet` and `settled`. Its read runs can reset the SDRAM domain, and a bridge reset lasts at least 5 cycles with the frame on the pins reported up to edge 7 after `rst_usb` rises, the RTL's latest report. The message model counts a frame when the bridge sends it and answers no poll after a hold until every frame the bridge held is sent or dropped. The options list is gone. The old behaviours are planted faults, and two runs sit one edge past the report limits.

`make model` at `32b9439` (Rumur v2025.02.02, `gcc -std=c11 -O2 -mcx16`, three verifier threads, 300 s a run) took 22 min 57 s:

```
model read_sdram: checking (WRITE_SIDE=0 FRAMES=2 OTHER_BURSTS=0 MIN_LENGTH=3 REFRESHES=0 SDRAM_RESETS=1 USB_RESETS=0)
	5365091 states, 17651319 rules fired in 58s.
model read_sdram: passed in 58 s
...
model wait_skipped: must report 'release of a frame not yet sent'
	Assertion failed: ../build/sdram/murphi/wait_skipped.m:292.9-94: release of a frame not yet sent
model wait_skipped: reported in 2 s
...
model report_late: must report 'frame reported sent after the reader settled its drop'
	Assertion failed: ../build/sdram/murphi/report_late.m:1508.5-79: frame reported sent after the reader settled its drop
model report_late: reported in 5 s
...
models: 29 passed, 0 failed
```

| Check | Run at `5f4b680` | Run at `32b9439` |
|---|---|---|
| `write` (2 frames of 2 or 3 words) | commit before every word was written | no error, 11,048,599 states, 98 s |
| `ring_g2` (message, one reset of each domain) | no error, slot released at hand-over | no error, released at `up_sent`, 5,956,345 states, 66 s |
| SDRAM reset while the bridge holds an unreported frame | release of a frame not yet sent (`sent_sdram_reset`, option) | no error in `ring_g2` and in the cycle model (`read_sdram`, 5,365,091 states, 58 s) |
| Report after a one-cycle bridge reset | limit edge 7 (option, no wait) | limit edge 14 |
| Report after a 5-cycle bridge reset | not run | limit edge 18, the RTL reports by edge 7 (9 at most) |
| Known issue `bridge_loss` | found | gone, now the plant `sent_at_handover` |
| Checks in `make model` | 18 (17 passed), options 6 more | 29, all passed |

The other runs pass as before with these sizes: `ring_g3` 8,072,580 states (96 s), `write_even` 10,535,242 (93 s), `write_free` 653,580 (6 s), `write_live` 736,688 (14 s), `refresh` 44,233 (1 s), `read` 6,970,710 (84 s), `read_short` 2,590,270 (27 s), `read_free` 4,955,579 (63 s), `read_live` 613,406 (103 s). `report_limit` (5-cycle reset, report at edge 18) has 2,978,882 states (30 s) and `report_limit_short` (1-cycle reset, edge 14) 5,915,083 (61 s). The runs one edge later, `report_late` and `report_late_short`, report the frame sent after the reader has cleared its count.

Each planted fault was reported with its message: `commit_unfixed` (commit before every word was written), `sent_at_handover` in the message model (release of a frame not yet sent) and in the cycle model (release of a frame the host has not received), `wait_skipped` after an SDRAM reset (release of a frame not yet sent) and after a bridge reset (frame repeated or out of order), `wait_skipped_ring` (release of a frame the host has not received), `wait_skipped_ring_usb` with a one-cycle reset (frame delivered twice), and the six plants of the earlier runs with their earlier messages.

The RTL passes every run, so there is no new counterexample and no new unit test. `make -C tests/unit/sdram` at `32b9439` (RTL of `09d7e75`) gave 15 passed, 0 failed, including `cx_commit_after_stall` (4 frames delivered) and the `+early_sent` run that must fail.

## What failed on the way

`read_free` with the bridge keeping a word and frames of 3 words reached 21.7 million states in 300 s and failed on the limit. It now takes frames of 2 words (4,955,579 states), and `rewind_in_flight` is still reported in that size (checked outside `make model`). The first release check of the message model let a frame held at the bridge be released, so that `sent_at_handover` would show the loss itself. The stricter check reports it one step earlier, at the release. Without bridge resets the message model's `wait_skipped` first reported the loss invariant, because the released frame had already been read, so the check at the release now compares with the frames delivered to the host. The times of the plants vary with the thread order (`wait_skipped_ring_usb` 8 s and 59 s in two runs).

With the wait removed outside `make model`, a 5-cycle bridge reset and the report at edge 7 passed (3,320,718 states with frames of 2 or 3 words, 8,902,198 with frames of 3 words and a refresh). For bridge resets of the allowed length the wait is therefore a margin, and it is needed after an SDRAM reset and after shorter bridge resets.

## Left out and unchecked

The bridge link is reduced to one held word and a late report with a bound, so its replay buffer, word tracking and the three cycles by which its reset trails the reader's are not in the model. No cycle-model run has an SDRAM reset together with a bridge reset, and none has an SDRAM reset on the write side. The cycle model starts with the reader settled, so the wait after power-up is not checked. The directed unit tests were run as they stand, and the top-level testbench was not run.
