Frame buffer
============

``frame_buffer`` (``rtl/sdram``) keeps frames in a ring of 256 slots in the
SDRAM and hands them to the bridge in the order they were made. Frames enter
in the core domain, are written and read in the SDRAM domain and leave in the
bridge domain. A frame is committed only after its last word is in the
SDRAM, and its slot is released only after the bridge reports the frame's
packet sent at its pins (``up_sent``), so a reset of the bridge domain never
loses a frame. A reset of the SDRAM domain loses the buffered frames, and the
first frame stored after it says so in its header.

Ring and slots
--------------

Slot ``s`` starts at word address ``s * 32768`` and holds one frame of up to
32,768 words (a frame is 16,392 words). The ring uses the lower half of the
16M x 32 part. Three counters in the SDRAM domain describe it, each modulo
512, with the slot number in their low eight bits:

=================  ==========================================================
Counter            Meaning
=================  ==========================================================
``write_count``    frames committed; slot ``write_count`` is the one being
                   written
``read_count``     frames wholly pushed toward the bridge
``release_count``  frames the bridge has sent whole
=================  ==========================================================

Slots from ``release_count`` up to ``write_count`` hold committed frames and
are never written. The open slot is written only while ``write_count -
release_count`` is below 256, and a header waits for a slot otherwise.
Reads come only from slots below ``write_count``. A release is accepted only
for a frame already pushed toward the bridge (``release_count`` may not pass
``read_count``), and the ring raises ``ring_error`` if one arrives too early.

Frame words
-----------

The writer passes the framer's tagged words into a dual-clock FIFO, 512
words of 36 bits. Bit 35 marks a sync word, which carries a frame number in
bits 8:0 and is the only word that is not a frame word. Frame words carry
the framer's tag one-hot in bits 34:32 (bit 32 first header word, bit 33
last word, bit 34 abort, none for other words), so the ring manager can
decode a word straight from the FIFO's block RAM.

Every fire has a frame number, the count of ``ring_reserve`` pulses before
it, modulo 512. The writer numbers frames as their last word or abort
passes the port, so the ring knows the number of every frame it sees from
the frames' order. After every hold of the write FIFO the writer sends one
sync word before anything else. It carries the number of the next frame
that can still arrive, which settles every frame that was lost in between:

* after a core reset, the number of the next fire, because every frame in
  the core pipeline is gone;
* after an SDRAM reset, the number of the frame at the port, plus one if
  that frame was cut by the hold (the writer then drops the rest of it,
  including its end word).

The ring manager expects a sync word as the first word after every hold and
flags any other word there as a protocol error.

A frame that the framer abandons ends with an abort word. The ring manager
frees its slot, and an abort without a header is accepted too (the header
was refused). A frame longer than a slot is dropped as if aborted.

Credits and ring_free
---------------------

``ring_free`` tells the sequencer how many more frames it may fire. It is::

    ring_free = 256 - ((fired - credits) mod 512)

where ``fired`` counts ``ring_reserve`` pulses, including the one in the
current cycle, and ``credits`` is the SDRAM domain's count of frames that no
longer need a slot, seen through a Gray-coded crossing. A frame's credit
returns when the bridge has sent it whole, when it is aborted or dropped,
or when an SDRAM reset loses it. ``ring_free`` is 0 if the difference is
ever above 256. Both counts survive a core reset, and the credit count
survives an SDRAM reset, because each side must keep counting frames that
the other side still holds.

Every frame fired and not yet settled is counted, wherever it is: in the
core pipeline, in the write FIFO, in a slot or on its way to the bridge. A
late copy of the credit count can only be lower than the true count, so
``ring_free`` can be low but never high. At a wavelength-group boundary the
sequencer fires only if ``ring_free`` is at least the group size, and the
group's frames are then covered, so a header never finds the ring full. The
frame ring model proves this for groups of 2 and 3.

The writer clears ``ring_free`` while its copy of the SDRAM side's ready flag
is low and while the write FIFO holds (``fifo_hold``, a ``clk_core``
register of the FIFO). Both act as a synchronous clear of the register, and
the counts go on underneath. The hold covers a core reset, an SDRAM reset
and a stopped ``clk_sdram``.

A lost lock of the SDRAM PLL stops ``clk_sdram`` and raises ``rst_sdram``.
Only the two set copies of the reset act without the clock, so the ready
flag in ``sdram_calib`` keeps its last value. The write FIFO's read side
holds at once, its request crosses to the core side through two flops, and
the core side holds from the third core edge after ``rst_sdram`` rises
(fourth if the first sample is metastable). While the clock is stopped, you
see this in the core:

* ``ring_free`` (``RING_FREE``) reads 0 from the fourth or fifth core edge
  on, and ``STATUS`` bit 7 falls, so the sequencer holds off at the next
  group start as it does for a full ring. A group already started fires its
  remaining frames, which the port refuses and the framer abandons.
* ``frm_ready`` is low.
* ``sdram_ready`` (``STATUS`` bit 10) and ``SDRAM_CAL`` keep the values they
  had when the clock stopped, because both cross from registers of the
  stopped domain.
* No credit returns, and ``lost_pending`` stays as it was.

Once the clock returns, the plain reset copies act on its first edges and
the domain goes through the SDRAM reset of `Resets`_: ``lost_pending``
rises, the part is initialized and calibrated again, and the first frame
stored afterwards reports the loss. Release 1.0 kept ``ring_free`` at its
last value through the stop, so the sequencer went on firing frames that
the held port refused.

Commit and release
------------------

The ring manager collects the open frame in a 512-word buffer and writes it
to the SDRAM in bursts of 256 words. When the last word of a frame is in the
SDRAM, the frame is committed: its length goes into a 256-entry length table
and ``write_count`` moves on. The first frame committed after an SDRAM reset
gets bit 6 of header word 2 set, and its header check word (word 7) is
corrected to match.

A header is taken only while a slot is free. The manager keeps the ring's
occupancy (``write_count - release_count``) in a register and compares it
with 256 in the next cycle, so the flag that blocks a header
(``header_blocked``) reflects the counters of two cycles before. It also
blocks a header in the two cycles after a commit, which the occupancy has
not yet counted, and in the cycle after a drop, while the idle state
prepares the next frame. A release that is seen late only keeps a header
waiting longer.

The reader side of the ring reads committed frames from the SDRAM into a
second dual-clock FIFO, 512 words of 34 bits, toward the bridge. The bridge
domain counts the frames that the bridge reports sent with ``up_sent``. The
ring manager polls that count: it toggles a request, the bridge side answers
by toggling back with the count held still until the next request, and the
ring manager samples the count a cycle after it sees the answer. The release
and the restart pointer are then formed in registers, so the answer takes
effect four cycles after it is seen. Each rise of the count releases that
many slots and returns their credits.

A poll is outstanding while pushed frames wait for their release, so the
bridge's count reaches the ring within a few cycles of each domain. The
manager tests for such frames (``read_count != release_count``) in a
register a cycle late (``unreleased``). It asks no poll in the cycle after
an answer, when that register may still show the count from before the
release, so a late flag can delay a poll by a cycle but never adds one.

The credits of a cycle (a sync word's gap, an aborted or dropped frame, a
release) are summed over four register stages before they move the credit
target, with at most one adder in each. A credit therefore moves the
target five cycles after its source, which only delays it.

Sent frames
-----------

The bridge pulses ``up_sent`` once for each frame whose packet trailer the
bridge chip has accepted, 3 cycles after the trailer's edge at the pins
(:doc:`host`). Until then the frame's slot stays taken, so a frame whose last
word has reached the bridge is still in the ring. The reader keeps a count
of such frames (``unsent``). It rises when the bridge takes a last word and
falls at each ``up_sent``.

After every hold of the read FIFO, the reader answers no poll until that
count is zero. The ring manager restarts its reads from the answer to its
first poll after a hold, so the count it restarts from already holds every
frame that the bridge will still report. A frame can therefore never be both
sent again and released. Two cases make the count zero:

* Without a bridge reset (an SDRAM reset alone), the bridge still sends every
  frame it holds, so the count falls to zero as the host takes them. During a
  host stall the restart waits for the stall to end.
* A bridge reset drops every frame the bridge holds, except one whose
  trailer is already on the pins. The bridge reports such a frame at most 8
  cycles after ``rst_usb`` rises: its reset acts from the third edge, the
  last word it launched is acknowledged four cycles later, and ``up_sent``
  and the reader's copy of it are registers. The reader clears the count
  once ``rst_usb`` has been low for 15 cycles, which is at least 16 cycles
  after it rose.

No frame can reach the bridge between the hold and that answer, because the
reader's port is flushed with the FIFO and the ring sends nothing before its
restart.

Reading and pacing
------------------

Reads are paced so that reads and writes together stay inside 70% of the
SDRAM's 32 x 133.33 MHz. Writes of 16,392-word frames at 2 kHz take 24.59%
of the bus, so reads are held to 464/1024 of the word rate (45.31%,
1.93 Gb/s) by a token counter that gains 464 every cycle, pays 1,024 a word
and holds at most two bursts. A burst's charge is formed in the stage before
the burst starts with the gain of its start cycle already taken off, so the
start takes a single subtraction. Reads and writes together then load the
bus to 69.90% while a backlog drains. The earlier ratio of 109/240 (45.42%)
loaded it to 70.005%, just over the limit, in the frame-path 100 ms run. A
backlog left by a 100 ms host stall (13.1 MB) drains in about 118 ms while
frames keep arriving. A read burst also starts only when the read FIFO has
room for all of it. The read FIFO's level is formed from a copy of its read
pointer one cycle older (``REGISTERED_LEVEL``), which can only overstate the
level.

The burst parameters are formed stage by stage from the length table, which
is read in every cycle through the block RAM's output register
(``length_q``, two cycles after the address). Whether the read pointer is at
the start of a frame is a flag of its own (``offset_zero``), set and cleared
wherever ``read_offset`` is loaded, so the frame length and the words left
in a burst are chosen by a register rather than by a 15-bit compare. A
request waits until ``settle`` has counted seven cycles in which no pointer
moved and the ring was not empty. The empty test (``ring_empty``) is a
register a cycle late. Every move of ``read_count`` clears ``settle`` in its
own cycle and a commit only fills the ring, so the late flag can only hold
``settle`` at zero for one more cycle.

Handshake registers
-------------------

Every ready/valid handshake that crosses between the ring's modules, or
between the ring and its neighbours, starts from a register on the side that
decides it. The writer, the ring manager and the reader each take their
words through a two-entry skid buffer (``skid_buffer`` in ``rtl/common``, a
head register with a spare register behind it). The spare is loaded in
every cycle in which it is empty, and the head's consumer alone enables the
head. A flush empties both entries.

* The writer takes the framer's words into the skid buffer. ``frm_ready`` is
  a register. It is high when the spare will be empty in the next cycle and
  the port test is expected to pass then, and it is cleared as soon as
  ``rst_core`` is asserted. The head word moves on while the FIFO is not
  held and either the frame is cut, or there is room, no sync word is due
  and the SDRAM is ready. The writer keeps a registered copy of the SDRAM's
  ready flag, so only a hold can make the prediction wrong. The word offered
  in that cycle then waits in the spare, and the framer is refused from the
  next cycle on. The prediction judges room from a level of at most 507
  words, two cycles old, because the level rises by at most one word a
  cycle. A nearly full FIFO can therefore refuse the framer one word earlier
  than the room test alone. The writer's open-frame and sync-due flags are
  cleared and set by the FIFO's hold alone, not by ``rst_core``. The hold is
  high whenever ``rst_core`` is, and it sets both flags exactly as the reset
  would, so their synchronous resets need no route from the core's reset
  synchronizer.
* The writer registers each word it writes into the write FIFO, one cycle
  after the word leaves the head register, so a word reaches the FIFO two
  cycles after the framer offers it. The room test (a level of at most 508
  words, two cycles old) covers the word in this register. The level is
  registered as it leaves the FIFO and compared in the next cycle.
* The writer registers each fire (``ring_reserve`` while ``rst_core`` is
  low) before its fire counter and adds the registered fire back into the
  outstanding count. ``ring_free`` is the same as with a direct count, and
  the reset and ``ring_reserve`` reach only that register and the select
  between the two precomputed values of ``ring_free``, no carry chain.
* The ring manager takes words from the write FIFO into its skid buffer.
  ``in_ready`` is a register that is high only while the spare will be
  empty, so the FIFO's read decision never waits for the manager's. The
  write FIFO forms its empty flag a cycle ahead and delivers each word from
  the block RAM's output register (``REGISTERED_READ``, see :doc:`units`),
  so its fetch starts from registers and a word reaches the head from the
  RAM without a LUT in between. A word therefore leaves the FIFO two SDRAM
  cycles later than from a plain FIFO.
* The manager decides whether it wants the staged word from registers alone:
  the word's tags, the sync flag, the front-end state, the burst buffer's
  room and ``header_blocked`` (`Commit and release`_). This decision
  enables the head. It leaves out the hold and the reset, because either
  one flushes the stage anyway, and two kept nets (``frame_wanted``,
  ``frame_live``) stop synthesis from folding it and the front end's other
  decisions into one deep shared cone. The front end sees the hold
  and the reset through its own registers, one cycle late. In the cycle the
  hold arrives it can still take the staged word, as though the hold had
  come a cycle later, and the word behind it in the spare is lost with the
  FIFO.
* The ring manager counts a frame's number (``next_seq``) in the cycle after
  the frame's end word is taken, from a register (``ended``), so the count's
  enable does not wait for the take decision. A sync word can only follow a
  hold of the write FIFO, which lasts several cycles, so it never finds the
  count a frame behind.
* The ring manager writes each word into its burst buffer a cycle after the
  push, from registers. The buffer's count trails the pointers by a cycle,
  so a word is counted, and can be popped, only once it is in the RAM.
* The reader offers words to the bridge from its skid buffer, whose head is
  the port, and reads the read FIFO only while the spare is empty.
  ``up_tag`` and ``up_data`` are register outputs. ``up_valid`` is a
  register output gated by ``rst_usb``, because the bridge may still take a
  word until its own copy of the reset arrives. A word reaches the bridge
  one cycle later than it would straight from the FIFO, and the reader
  passes one word a cycle while the bridge keeps ``up_ready`` high.
* The controller drives ``write_pop`` from a register and raises
  ``read_start`` the cycle after it takes a read burst. It flags the last
  beat of a burst and the end of a read burst's return in registers a cycle
  ahead, and counts the power-up wait in a counter of its own, so its state
  enables see flags rather than counter compares. Its states are one-hot,
  one flip-flop each, so every state test is a single flip-flop.
* The ring manager reads each word of a write burst through the block RAM's
  output register, and ``write_word`` is that register's output, so no LUT
  and no fabric register sits between the RAM and the controller's data
  register. A word appears two cycles after its pop, and the controller pops
  two cycles ahead: in the RCD cycle, in a load cycle (``S_LOAD``) that each
  write burst spends before its WRITE command, and in every write beat but
  the last two. ``dq_out`` is loaded in every cycle without an enable,
  because ``dq_oe`` is low except in write beats.

Every block RAM that is read in the SDRAM domain uses its output register:

=====================  =============  ==========================================
Block RAM              Mode           Read
=====================  =============  ==========================================
write FIFO (2 blocks)  1,024 x 18     ``REGISTERED_READ``, the fetch enables the
                                      latch and the consumer the output register
burst buffer           512 x 36       the pop enables the latch, the output
                                      register loads in every cycle
length table           1,024 x 18     latch and output register load in every
                                      cycle
=====================  =============  ==========================================

The read FIFO's block RAM is written in the SDRAM domain and read in the
bridge domain, and the domain has no distributed RAM. Each manager RAM is a
``DP16KD`` placed by hand (``ring_ram``), because synthesis does not merge a
register into a block RAM's output.

A hold of the read FIFO empties the reader's two registers along with the
FIFO. The bridge can still take the word on the port in the cycle the hold
arrives. If the bridge is then inside a frame, the port offers the abort word
from the next cycle on and keeps it, through the hold, until the bridge takes
it.

Resets
------

Each domain can be reset alone at any time. Both dual-clock FIFOs are reset
on both sides together, which flushes them.

==========  =================================================================
Domain      Effect of a reset of this domain alone
==========  =================================================================
core        The frames in the core pipeline are lost and the port accepts
            nothing until the reset and the FIFO hold are over. A frame
            whose last word has entered the write FIFO but not left it is
            lost too (a frame is handed over when its last word leaves the
            FIFO). Committed frames are kept. ``lost_pending`` is kept.
SDRAM       The SDRAM is initialized again (200 us) and calibrated (under
            150 us), and every frame in the ring or in either FIFO is
            lost. A frame partly sent to the bridge ends with an abort
            word at the bridge. A frame whose last word the bridge
            already holds is still sent, and the ring's restart waits
            until the bridge has reported it. The first frame committed
            afterwards reports the loss, and ``lost_pending`` rises in
            the core domain. The port refuses words until
            ``sdram_ready`` returns, so the framer abandons a frame whose
            header is offered in that time, and a later frame reports
            the loss.
bridge      Every frame the bridge holds and has not sent is dropped, and
            the ring sends it again from its first word, in a new packet,
            once the read burst under way has finished and a fresh answer
            to the poll has shown which frames the bridge sent. This
            includes a frame whose last word the bridge has taken but
            whose trailer it has not yet put on the pins. A frame whose
            trailer is on the pins as the reset comes is reported sent and
            is not repeated.
==========  =================================================================

``rst_sdram`` reaches the units of the SDRAM domain only through registered
copies (``reset_copy``), one per unit, instantiated side by side in
``frame_ring``. The release path from the reset synchronizer therefore ends
at one flip-flop a unit, which the placer can put next to that unit's logic,
and no release path fans out from the synchronizer over the domain. Every
copy has the same depth of one register, so every unit leaves reset on the
same edge, one cycle after ``rst_sdram`` falls.

========================  =====================  ==========================
Copy                      Unit                   Asserted
========================  =====================  ==========================
``sdram_reset_manager``   ring manager           on the next edge
``sdram_reset_ctrl``      SDRAM controller       on the next edge
``sdram_reset_calib``     read calibration       on the next edge
``sdram_reset_in_fifo``   write FIFO, read side  at once, through the set
``sdram_reset_out_fifo``  read FIFO, write side  at once, through the set
========================  =====================  ==========================

A unit added to the domain takes a copy of its own in the same place. A
copy for logic that is reset synchronously samples ``rst_sdram`` on the
clock, so the synchronizer's asynchronous assertion is taken by one
flip-flop and never reaches the unit's logic. The copies for the FIFO sides
are set at once by ``rst_sdram``, because each FIFO's reset handshake must
reach its far side even while ``clk_sdram`` is stopped by a lost PLL lock,
so the core and the bridge refuse words while the SDRAM domain is in reset.
Both kinds release on the same edge. In the cycle before the manager's copy
rises, both FIFOs already hold, so the ring can neither take nor push a word.
Both FIFOs are still reset on both sides together through their handshake.

``lost_pending`` is set at every SDRAM reset after the ring was first ready
and cleared by ``lost_taken``. It is a status for the core (the ``FAULTS``
register). The header bit is set by the ring itself, because only the ring
knows which frame is the first one stored after the loss.

SDRAM controller
----------------

The controller drives the part described in :doc:`interface` (SDRAM,
assumed part) at 133.33 MHz, 7.5 ns a cycle. It uses CAS latency 3,
sequential full-page bursts for reads and writes (mode word ``0x037``) and
no auto precharge. The word address is ``{row[12:0], bank[1:0],
column[8:0]}``, so consecutive pages rotate over the banks. Bursts start at
a multiple of 256 words and never cross a page.

=======================  ====================================================
Step                     Commands and spacing (cycles)
=======================  ====================================================
Initialization           NOP for 26,667 (200 us), PRECHARGE ALL, wait 2,
                         AUTO REFRESH, wait 8, AUTO REFRESH, wait 8,
                         LOAD MODE, wait 2
Write burst of n words   ACTIVE, NOP, NOP, WRITE with word 0, n - 1 data
                         cycles, BURST TERMINATE, PRECHARGE once tRAS has
                         passed, 2 idle
Read burst of n words    ACTIVE, NOP, READ, n - 1 cycles, PRECHARGE (it ends
                         the burst after CL - 1 more words), 2 idle, then a
                         wait for the last word
Refresh                  AUTO REFRESH, 8 idle
=======================  ====================================================

This meets tRCD and tRP (2 cycles, 15 ns), tRAS (5 cycles, 37.5 ns), tWR
(2 cycles) and tRFC (8 cycles, 60 ns). A refresh falls due every 1,000
cycles (7.5 us) and waits for at most one burst, so the average interval is
7.5 us and the longest about 9.5 us, against 7.8125 us on average that 8,192
refreshes in 64 ms allow. The arbiter takes refresh first, then a write
burst, then a read burst. The training bursts of the read calibration are
ordinary bursts of 72 words to this arbiter, so refresh keeps its schedule
while the part is calibrated.

Read data returns seven cycles after the READ command is registered: one
cycle in the output register, the CAS latency and the board, the
falling-edge sample in the input register and one cycle to the fabric. A
burst's words are tagged on their way into the read FIFO, and the read
pointers move with the last word of the burst. The input delay moves the
sample within the returned words. The calibration accepts only taps at
which the seventh cycle returns the word that was read, so the latency and
the delay are checked together.

Read calibration
----------------

The capture timing of the read data is found on the part, because the read
window at the pads is narrower than the static spread of the FPGA's
clock-to-pad delay, the board and the SDRAM's access time (`Interface
timing budget`_). Each of the 32 data inputs passes a ``DELAYF`` before its
``IDDRX1F``. The 32 delays share their ``LOADN``, ``MOVE`` and
``DIRECTION`` controls, which ``sdram_calib`` drives from registers in
``clk_sdram``. ``sdram_clk`` keeps its static phase, so commands, addresses
and write data have the same timing during a calibration as in operation,
and after any reset.

``sdram_calib`` sits in ``frame_ring`` between the ring manager and the
controller. It issues its bursts through the controller's own request
ports, so the controller, its refresh schedule and its reset lines are
those of release 1.0. After the controller's ready rises, it runs these
steps:

=====================  =========================================================  ============
Step                   Action                                                     Cycles
=====================  =========================================================  ============
hold                   ``LOADN`` low, every delay at tap 0, until the             power-up
                       controller has initialized the part                        sequence
write                  the 72-word training burst of :doc:`interface` at word     about 85
                       0x800000 (row 4096, bank 0)
each tap, 0 to 127     wait 16 cycles for the delay to settle, read the burst     about 106
                       back and compare every word, read it once more if it
                       failed and the tap before passed, count the tap into
                       the current run of passing taps, then pulse ``MOVE``
centre                 ``LOADN`` low for a cycle (tap 0), then one ``MOVE``       up to 256
                       pulse per tap up to ``start + (width - 1) / 2``
open                   wait 16 cycles, report the tap and width, raise ready      17
=====================  =========================================================  ============

A tap fails only if its read fails twice, and the second read is made only
when the tap before it passed. One disturbed read inside the window (a
single corrupted word, for example) then cannot split the passing run. With
a single read, one failing read at tap 100 of a window from tap 73 to 127
(a pad delay of 4.70 ns) leaves two runs of 27 taps. The first is kept, and
its centre, tap 86, lies 0.34 ns from the window's edge against the 0.48 ns
that the budget keeps on each side (`Interface timing budget`_). The tap
then stays until the next SDRAM-domain reset.

The rule is safe at the window's edges because a tap still passes only on a
read in which all 72 words match, the same test that a single read applies.
A marginal tap at the trailing edge of the run gets two chances instead of
one, so the edge can move out only over taps that a single read could also
pass. Their spread is the jitter and the quantization of the edge, which the
budget keeps as the PLL jitter and the tap for each edge found. The leading
edge is found as before, because a tap after a failing tap is read once.

The second read costs one read per run that ends before tap 127, and one
per disturbed read. Reading every failing tap twice would add a read (about
0.8 us) for each tap outside the run, up to 76 taps at 4.70 ns, and would
take the calibration over 150 us.

A calibration takes 105.4 to 106.8 us from the controller's ready to the
ring's ready in the unit tests (commit ``c00a803``, ``make -C
tests/unit/sdram``), against the specification's 150 us. The scoring step
that chooses between the second read and the count adds a cycle a tap
against the single read (103.8 to 105.1 us with the same testbench on the
RTL of ``31b7450``). The longest refresh interval seen during a calibration is
8.01 us, because a refresh waits for at most one 72-word burst.

The returned words are checked in three register stages: the word XOR the
expected word, the OR of each group of four bits, and a sticky mismatch
flag. The expected word comes from a generator that holds the walking bit,
the complement flag and the alternating phase in registers, so each bit of
it is one LUT. The same generator supplies the training write, with each
word two cycles after its pop, as the ring's burst buffer does. The run of
passing taps and the widest run are counted in two cycles of their own
after each read, behind a cycle that chooses between the count and a second
read. A run replaces the widest only when it is longer, so the
first of two equally wide runs is kept. The sequence is held in one
flip-flop per step, so no step's enable has more than two LUTs in front
of it.

The ring is closed until the delay is set. ``sdram_calib`` passes the
controller's ready on as a register (``ring_ready``) that rises only with
the open flag. The writer therefore refuses frames and clears its
``ring_free`` register while its copy of ready is low, so ``RING_FREE``
reads 0 and the sequencer holds off at the next group start. The ring
manager takes no word from the write FIFO while ready is low. Its
requests, addresses, lengths and write word reach the controller through a
select driven by the registered open flag, one LUT on each path. The
controller's ``write_pop``, ``read_start`` and ``read_valid`` reach the
manager through an AND with the same flag. They cannot take a register,
because the manager's write data path counts on the pop's exact cycle.
Training bursts therefore never reach the manager's buffers or the read
FIFO.

If no tap passes, the ring stays closed until the next SDRAM-domain reset,
and ``SDRAM_CAL`` bit 17 and ``STATUS`` bit 11 are set. An SDRAM-domain
reset clears every field but the count, reloads tap 0 through ``LOADN``
and starts the whole sequence again once the part is initialized. A
calibration cut short by the reset is not counted. The count is never
reset, so only power-up clears it. The reset that the manager sees before
the ring was ever ready is not reported as a loss, since the ring held no
frame.

``sdram_calib`` takes its reset from a registered copy of ``rst_sdram``
(``sdram_reset_calib`` in ``frame_ring``, driving ``rst_calib``) of the
same depth as the controller's own copy, so both leave reset on the same
edge.

The count in ``SDRAM_CAL`` rises on the same edge as the tap, the width and
bits 17:16, so the word offered to the crossing never shows an outcome
without its count. A calibration that ends in a reset cycle is not counted
and sets no field.

``STATUS`` bit 10 (``sdram_ready``) and ``SDRAM_CAL`` reach the core on
separate paths, and the register file samples both on the same edge. The
bound of :doc:`interface` (9 core cycles) follows from the two crossings,
with ``Tc`` = 11.11 ns and ``Ts`` = 7.5 ns:

* ``ring_ready`` changes one SDRAM edge after the fields at the end of a
  calibration, and on the same edge at a reset. Its two-flop synchronizer
  (``sync_bit`` in ``frame_writer``) changes ``sdram_ready`` on the second
  core edge after it, or the third if the first sample is metastable.
* ``sync_word`` (``calibration_to_core`` in ``frame_buffer``) samples the
  word on an SDRAM edge and loads it in the core on the third or fourth
  core edge after. The answer returns on the second or third SDRAM edge, and
  the next sample is taken on the edge after that, so samples are at most
  4 Tc + 4 Ts = 74.4 ns apart.
* At worst a sample is taken on the edge that changes the fields and still
  carries the old word. The next sample follows at most 74.4 ns (less than 7
  core periods) later, so it reaches the core at most 10 core edges after
  the first core edge that follows the change, while ``sdram_ready`` has
  changed on the second of them at the earliest.
* The first sample that can carry the new word is taken no earlier than the
  change of ``ring_ready``, and it reaches the core no earlier than the
  third core edge after it. ``SDRAM_CAL`` therefore never changes before
  ``sdram_ready``.

The unit tests saw at most 5 core cycles (``make -C tests/unit/sdram`` at
``c00a803``).

A build with ``SDRAM_CALIBRATE`` = 0 on ``gmunden_top`` (``CALIBRATE`` on
``frame_buffer``, ``frame_ring`` and ``sdram_calib``) loads
``SDRAM_STATIC_TAP`` (65 by default) into every ``DELAYF`` as its
``DEL_VALUE`` and opens the ring as soon as the part is initialized. It is
meant for testbenches that do not model the pad delay. The default tap is
the budget's centre for the middle of its range of pad delays.

The ``DELAYF`` behaves as the ECP5 simulation library of Lattice models it.
The settling time of a step was not found in the documents searched, so
the 16-cycle wait (120 ns) is *(assumed)*. The first compared word is
sampled about 200 ns after the step. ``sim/ecp5/DELAYF.v`` follows the
table and applies a step at once.

==================  ===================================================================
Input or output     Behaviour
==================  ===================================================================
``LOADN`` low       loads ``DEL_VALUE`` and clears the stored direction
``MOVE`` falling    one tap in the direction that ``DIRECTION`` has at that edge
                    (0 adds delay), stored for ``CFLAG``
``CFLAG``           high at tap 127 after a step up, or at tap 0 after a step down;
                    a step past it is refused
tap                 25 ps, 128 taps *(assumed)*
==================  ===================================================================

Pins and I/O registers
----------------------

Every control, address and data output is registered in its IOLOGIC with an
``ODDRX1F`` whose two data inputs are equal, which nextpnr-ecp5 places in
the I/O cell (IOLOGIC mode ODDRX1F). Each data input passes its ``DELAYF``
and is registered by an ``IDDRX1F``, taken from its falling-edge output
``Q1``. The data enable is a fabric register, one per pin, because every
bus turn has idle cycles. ``sdram_clk`` is forwarded by an ``ODDRX1F``
clocked by ``clk_sdram_shifted`` with ``D0 = 1`` and ``D1 = 0``. The data
pins are an inout port (``sdram_dq``) with a ``BB`` buffer per bit. nextpnr
packs the ``DELAYF``, ``IDDRX1F``, ``ODDRX1F`` and ``BB`` of each data pin
into the one I/O site of that pin (``make synth && make pack`` at
``f571dba`` logs ``IOLOGIC component buffer.pins.data_reg[5].delay
connected to PIO Bel X76/Y0/PIOA`` for every data pin, and the pack and
floorplan checks pass).

Interface timing budget
-----------------------

The figures marked *(assumed)* are placeholders until the data sheets of
the chosen SDRAM part and of the LFE5U-85F give the real ones. The grade-7
I/O figures take the difference of the Trellis timing database where it
has the cell (``ODDRX1F`` clock to output 0.74 ns on grade 8 and 0.86 ns on
grade 7, an LVCMOS33 output 1.82 to 2.19 ns and 1.90 to 2.43 ns, an
``IDDRX1F`` setup and hold of 0.31 and 0.20 ns, 0.35 and 0.22 ns) and scale
the rest, the clock's insertion delay, by 16% like the routing. The input
setup and hold at the pad are taken 10% above grade 8.

=====================================  ===============  ===============  =============
Quantity                               Grade 8          Grade 7          Source
=====================================  ===============  ===============  =============
Clock period T                         7.5 ns           7.5 ns           clock plan
SDRAM access time from clock, tAC      5.4 ns max       5.4 ns max       *(assumed)*
SDRAM output hold, tOH                 2.7 ns min       2.7 ns min       *(assumed)*
SDRAM input setup, tIS                 1.5 ns           1.5 ns           *(assumed)*
SDRAM input hold, tIH                  0.8 ns           0.8 ns           *(assumed)*
FPGA clock to pad, IOLOGIC register    3.5 to 5.5 ns    3.86 to 6.27 ns  *(assumed)*
Skew between any two outputs, s        0.5 ns           0.55 ns          *(assumed)*
Board trace, each way                  0.6 to 0.8 ns    0.6 to 0.8 ns    *(assumed)*
FPGA input setup, hold at the pad,     1.0, 0.6 ns      1.1, 0.66 ns     *(assumed)*
delay at tap 0
Input delay                            127 x 25 ps      127 x 25 ps      *(assumed)*
=====================================  ===============  ===============  =============

The clock leaves through the same kind of output register as the commands
and data, so at the SDRAM the clock edge follows the data change by the
phase ``phi`` of ``clk_sdram_shifted``, give or take the skew ``s``. Setup
at the SDRAM needs ``phi - s - tIS >= 0`` and hold ``T - phi - s - tIH >=
0``, so ``phi`` must lie between 2.05 and 6.15 ns on grade 7.

For the read, the pad delay ``D`` is the FPGA's clock to pad of
``sdram_clk`` plus the board trace out and the trace of the data back. The
word sent at an SDRAM clock edge is valid at the FPGA's pads from ``D +
tAC`` to ``D + T + tOH`` after the edge of ``clk_sdram_shifted`` that made
that SDRAM edge. It is sampled at the falling edge of ``clk_sdram`` 18.75
ns after the controller's edge, less ``phi``, less the input delay ``d``.
With the FPGA's setup and hold taken off, a pin passes for::

    18.75 - phi - D - (T + tOH - tH)  <=  d  <=  18.75 - phi - D - (tAC + tSU)

so the passing delays of one pin span ``T - tAC + tOH - tSU - tH``, 3.04 ns
on grade 7, and move one for one with ``D``. ``D`` ranges from 4.70 ns (a
grade-8 part, 3.5 + 2 x 0.6) to 7.87 ns (a grade-7 part, 6.27 + 2 x 0.8).
Both grades are in the range, because grade 8 stays a supported part.

Over that range the window moves by 3.17 ns, and it is nearly as wide as
the 3.175 ns of the delay line, so no phase puts the whole window inside the
delay range at both ends. What the calibration needs is a clean run inside
the range, wide enough that its centre keeps its margin. When the range
cuts the window, the centre of the run lies half the run from the edge that
was found and more than half the run from the edge beyond the range. Every
pad delay of the range is therefore covered when the run left inside the
range at either end is at least twice what the calibration cannot remove.

What the calibration removes is everything that is static for one board,
part and temperature: the spread of the clock to pad, the board traces, the
SDRAM's access time and output hold within their limits, the FPGA's input
setup and hold, the duty cycle of ``clk_sdram`` at the ``IDDRX1F`` and the
exact phase of ``CLKOS``. What it keeps is listed below. The bit-to-bit
skew narrows the run that all 32 pins pass together and is taken off the
window once. The other terms apply on each side of the chosen tap.

============================================  =========  ================================================
Term                                          Value      Source
============================================  =========  ================================================
bit-to-bit skew across the 32 pins: traces,   0.35 ns    *(assumed)*, 0.10 board, 0.15 buffer and delay
input buffers and delay cells, clock                     at tap 0, 0.10 clock network to the 32 IOLOGIC
network
PLL output jitter, two periods                0.10 ns    *(assumed)*, reference on the PLL's dedicated
                                                         input
round-trip drift after calibration            0.20 ns    *(assumed)*, 3% of about 6.5 ns of output, board
                                                         and input path over a session's temperature and
                                                         supply swing
delay line drift after calibration            0.13 ns    *(assumed)*, 4% of up to 127 taps
centre to the tap                             0.05 ns    one tap for each edge found, half a tap rounding
kept on each side of the chosen tap           0.48 ns
============================================  =========  ================================================

The jitter term holds because ``pll_sdram`` takes ``clk_ref`` on the
dedicated input of the upper-left PLL (pin A4, :doc:`pins`). A reference
through the primary clock network would add 0.15 ns *(assumed)* on each
side.

The common window of the 32 pins is then 3.04 - 0.35 = 2.69 ns on grade 7
(2.85 ns on grade 8). ``phi`` is chosen to balance the runs left at the two
ends of the pad-delay range. The PLL moves ``CLKOS`` in fine steps of
0.234 ns (an eighth of the 533.3 MHz VCO period), and the table gives the
passing delays of the common window and the margin left on the worse side
of the chosen tap, on grade 7:

========  ===============  =================  ==================  =========================
``phi``   D                common window      run in the range    margin after the 0.48 ns
========  ===============  =================  ==================  =========================
2.58 ns   4.70 ns          2.11 to 4.80 ns    1.07 ns             0.05 ns
2.58 ns   7.87 ns          -1.06 to 1.63 ns   1.63 ns             0.35 ns
2.81 ns   4.70 ns          1.87 to 4.56 ns    1.30 ns             0.15 ns
2.81 ns   6.29 ns          0.29 to 2.98 ns    2.69 ns, whole      0.85 ns
2.81 ns   7.87 ns          -1.30 to 1.39 ns   1.39 ns             0.24 ns
3.05 ns   4.70 ns          1.64 to 4.33 ns    1.54 ns             0.27 ns
3.05 ns   7.87 ns          -1.53 to 1.16 ns   1.16 ns             0.13 ns
========  ===============  =================  ==================  =========================

``clk_sdram_shifted`` therefore lags ``clk_sdram`` by 2.81 ns (135 degrees,
one coarse step of the VCO and four fine steps, ``CLKOS_CPHASE`` 2 and
``CLKOS_FPHASE`` 4 against ``CLKOP_CPHASE`` 1), and read data is taken on
the falling edge. Release 1.0 used 4.92 ns, which centred the window on
tap 0 and would leave half the pad-delay range outside the delay line. At
2.81 ns the checks at the SDRAM keep these margins after the 0.05 ns of
jitter over one period:

=====================  ========  ========
Check                  Grade 8   Grade 7
=====================  ========  ========
Setup at the SDRAM     0.76 ns   0.71 ns
Hold at the SDRAM      3.34 ns   3.29 ns
=====================  ========  ========

The read itself keeps at least 0.15 ns on grade 7 (0.17 ns on grade 8)
over the whole range of pad delays, and 0.85 ns in the middle of the range
where the window lies whole in the delay line. A pad delay outside 4.70 to
7.87 ns can still calibrate, with less margin, as long as some run of
passing taps remains. The figures hold while the true drift, jitter and
skew stay within the assumed terms.

In simulation the ``IDDRX1F`` model has no setup or hold and the SDRAM
models drive the coming word's complement (unit test) or a fixed pattern
(top level) from ``tOH`` to ``tAC``, so a tap ``t`` passes for pad delays
with ``5.74 - D < 0.025 t < 10.54 - D`` (ns). At 4.70 ns taps 42 to 127
pass and the centre is 84. At 7.87 ns taps 0 to 106 pass and the centre is
53. Between 5.74 and 7.36 ns every tap passes and the centre is 63, with
the window against tap 0 at 5.74 ns and against tap 127 at 7.36 ns. At
9.50 ns taps 0 to 41 pass, so the run is cut by tap 0 and the centre is 20,
while the fixed tap 65 of a bypassed build passes only from 4.11 to 8.91
ns.

Ports
-----

=======================  ====  ======  ============  ===========================================
Port                     Dir   Width   Clock         Function
=======================  ====  ======  ============  ===========================================
``clk_core``             in    1                     core clock, 90 MHz
``rst_core``             in    1       core          core reset, released synchronously
``frm_valid``            in    1       core          a frame word is offered
``frm_tag``              in    2       core          1 first header word, 2 last word, 3 abort
``frm_data``             in    32      core          frame word
``frm_ready``            out   1       core          the word is taken when valid and ready
``ring_free``            out   9       core          frames the sequencer may still fire
``ring_reserve``         in    1       core          one pulse at each fire
``lost_pending``         out   1       core          an SDRAM reset has happened since
                                                     ``lost_taken``
``lost_taken``           in    1       core          clears ``lost_pending``
``sdram_ready``          out   1       core          the SDRAM is initialized and calibrated
``sdram_calibration``    out   32      core          ``SDRAM_CAL`` fields of :doc:`interface`
``clk_sdram``            in    1                     133.33 MHz
``clk_sdram_shifted``    in    1                     the same clock, 2.81 ns later, for the
                                                     clock pin only
``rst_sdram``            in    1       SDRAM         SDRAM-domain reset
``ring_error``           out   1       SDRAM         sticky: a word or release the protocol does
                                                     not allow; cleared by an SDRAM reset
``sdram_*``              pins                        clock, CKE, CS#, RAS#, CAS#, WE#, BA, A,
                                                     DQM and DQ as in :doc:`interface`
``clk_usb``              in    1                     bridge clock, 100 MHz
``rst_usb``              in    1       bridge        bridge-domain reset
``up_valid``             out   1       bridge        a frame word is offered to the bridge
``up_tag``               out   2       bridge        as ``frm_tag``; 3 means the frame was cut
                                                     by an SDRAM reset
``up_data``              out   32      bridge        frame word
``up_ready``             in    1       bridge        the word is taken when valid and ready
``up_sent``              in    1       bridge        one pulse for each frame whose packet the
                                                     bridge has sent whole
=======================  ====  ======  ============  ===========================================

The framer may abandon a frame only with an abort word, and after a refused
word it must send nothing but an abort. The framer need not set header bit
6 itself, because the ring sets it.

Clock crossings
---------------

=====================  ====================  ======================================================
From, to               Signal                Synchronizer
=====================  ====================  ======================================================
core, SDRAM            frame and sync words  dual-clock FIFO, 512 x 36, joint reset
SDRAM, core            credit count          9-bit Gray count, stepped one a cycle, two flops
SDRAM, core            initialized and       two flops, level
                       calibrated
SDRAM, core            calibration fields    32-bit held word (``sync_word``), offered in every
                                             cycle the crossing is free
SDRAM, core            SDRAM reset toggle    two flops, toggle
SDRAM, bridge          frame words           dual-clock FIFO, 512 x 34, joint reset
SDRAM, bridge          poll request          two flops, toggle
bridge, SDRAM          poll answer, count    toggle and 9-bit count held still, two flops each; the
                                             count is read one cycle after the toggle
=====================  ====================  ======================================================

None of the crossing registers is reset by a domain reset, so a reset can
neither invent nor lose a count.

What the models check
---------------------

Two Murphi models in ``murphi/`` were checked before the RTL was written,
and they now follow the RTL. You run them with ``make model`` (outside CI,
with rumur). It fails if a run reports an error or takes more than five
minutes, if a planted fault is not reported with its own message, or if a
run one cycle past a bound is no longer reported.

``frame_ring.m`` is the message model: the sequencer, framer and writer in
the core domain, the ring manager, the reader toward the bridge, both FIFOs,
the credit and poll crossings and one reset of each domain at any point.
Every crossing that is not a FIFO is a delayed copy that may lag for any time
but only shows values its source held. Each dual-clock FIFO is a queue with
the joint reset of ``rtl/common/cdc_fifo.v``. The bridge keeps a frame's last
word until the host has taken it, and only then counts the frame sent, as
``up_sent`` does. A bridge reset drops the frame it holds, which the ring
sends again, unless the word is already on the pins. The host then still
gets the frame, and the count rises at some later time. After every hold of
the read FIFO the bridge side answers no poll until it holds no frame and
owes no report. This is the reader's wait of `Sent frames`_ written as a
protocol rule, without its timer. The model checks that no slot is written
while it is stored or read while open, that the bridge gets only committed
frames whole, that frames leave in order with every gap explained by an
abort or a reset, that a loss is reported by the next frame stored, that a
header never finds the ring full, that a slot is released only after its
frame has reached the host, and that from every state all frames can still
settle.

``ring_arbiter.m`` is the ring cycle by cycle. Each clock domain is a rule
that takes one edge and updates every register from the values of the
previous edge. It contains:

* the write FIFO's read side with its registered empty flag, the block
  RAM's latch and output register, and its reset handshake;
* the ring manager's stage and spare, the local copies of the hold
  (``stopped``, ``hold_local``), the front end with ``header_blocked``
  formed from the registered occupancy and commit, the burst buffer written
  a cycle after the push, its registered count, empty and space flags,
  ``pushed``, the block RAM's latch and output register (``buffer_word``
  and ``write_word`` in the model) and the abandon age;
* the length table, every register stage of the read parameters, and
  ``settle`` with its late empty flag;
* the controller with its registered ranking, ``S_LOAD``, the pop two
  cycles ahead, the beat count, the tRAS, tRP and tRFC waits, refresh, the
  capture of ``READ_LATENCY`` (7) and the initialization after an SDRAM
  reset, which may take any number of cycles;
* the tags of the returned words, the read FIFO with its level from the
  registered read pointer, and its reset handshake;
* the reader's skid buffer, with the abort word loaded in the cycle after
  the hold, and its ``sent_q``, ``last_q``, ``unsent``, ``quiet`` and
  ``settled`` registers and the held count;
* the poll's two-flop synchronizers, the four cycles of ``answer_late``, the
  late ``unreleased`` flag with the poll held off after an answer, and the
  registers that form the release and the restart pointer;
* the ring's copy of ``rst_sdram`` and the registers it clears, and the
  read FIFO's write side, held from the reset's first cycle until that copy
  falls.

The bridge link is reduced to what the ring sees of it. It takes a word
whenever its ``up_ready`` register allows, keeps at most one word, and
pulses ``up_sent`` when the host takes a frame's last word. A bridge reset
lasts at least 5 bridge cycles, the link's own minimum (:doc:`host`). The
word on the pins at the reset may still reach the host. If it is a last
word, ``up_sent`` reports it at any bridge edge up to the 7th after
``rst_usb`` rises. That is the RTL's latest report, because the link acts
on the reset from the third edge, the trailer it launched before is
accepted four cycles later, and ``up_sent`` is a register. A synchronizer that resolves a
cycle late, or a second report in the same cycle, moves it to edge 8 or 9,
which the bound below still covers.

The count and the answer toggle pass through separate flops, so the model
lets the count arrive one cycle after the toggle. The ring reads the count a
cycle after it sees the toggle for this reason. Between two core edges or
two bridge edges the SDRAM domain takes one or two edges. That covers the
ratios of the 133.33, 90 and 100 MHz clocks (1.48 and 1.33) with a quarter
or more of drift either way. The ``_free`` runs take the edges in any order.
The sizes are scaled down to bursts of 2 words, a burst buffer of 8 words
with the RTL's margin of 6, FIFOs of 2 and 4 words, frames of 2 to 4 words
and 2 slots.

The whole pipeline does not finish in five minutes (31 million states with
two frames of 4 words and the queue still growing), so each run takes one
side. A write run has the core and SDRAM domains, and the environment raises
read bursts and releases frames. A read run has the SDRAM and bridge
domains, and the environment commits frames once the controller is
initialized. Both sides use the same controller. The model checks that
writes go only to the open slot, each word to its own column and in order,
that no word leaves the burst buffer before it was put there and none is
overwritten, that a frame is committed only with every word written, that
reads come only from stored slots, that neither FIFO drops, overwrites or
invents a word, that the ring flags no protocol error and releases no frame
that it has not pushed or that the host has not received, that the reader's
count of unsent frames never falls below zero, that frames reach the host
whole, once and in order, that a refresh waits at most 13 cycles, and that
from every state all frames can still settle.

Results
~~~~~~~

``make model`` at commit ``32b9439`` (Rumur v2025.02.02, three verifier
threads) passed every check, 29 of 29, in 23 minutes:

======================  ======================================================  ==========  =====  ========
Run                     Model and size                                              States   Time  Result
======================  ======================================================  ==========  =====  ========
``ring_g2``             message, 2 slots, groups of 2, 3 frames, one reset of    5,956,345   66 s  no error
                        each domain, progress
``ring_g3``             message, 3 slots, groups of 3, 4 frames, core and        8,072,580   96 s  no error
                        SDRAM resets, the last word passed on as it is
                        taken, progress
``write``               write side, 2 frames of 2 or 3 words, core reset,       11,048,599   98 s  no error
                        refresh, one read burst
``write_even``          as ``write`` with frames of 4 words                     10,535,242   93 s  no error
``write_free``          2 frames of 4 words, core reset, any clock order           653,580    6 s  no error
``write_live``          2 frames of 4 words, core reset, progress                  736,688   14 s  no error
``refresh``             1 frame, one read burst, refresh bound                      44,233    1 s  no error
``read``                read side, 2 frames of 3 words, bridge reset,            6,970,710   84 s  no error
                        refresh
``read_short``          2 frames of 2 or 3 words, bridge reset                   2,590,270   27 s  no error
``read_free``           2 frames of 2 words, bridge reset, any clock order       4,955,579   63 s  no error
``read_live``           1 frame of 2 or 3 words, bridge reset, refresh,            613,406  103 s  no error
                        progress
``read_sdram``          2 frames of 3 words, SDRAM reset                         5,365,091   58 s  no error
``report_limit``        2 frames of 2 or 3 words, 5-cycle bridge reset,          2,978,882   30 s  no error
                        report at edge 18
``report_limit_short``  as ``report_limit``, 1-cycle reset, report at edge 14    5,915,083   61 s  no error
======================  ======================================================  ==========  =====  ========

Every other read run has the bridge keep one word and report a frame on
the pins at edge 7. Each planted fault below is a copy of a model with one behaviour
changed, and each must be reported with its message:

==========================  =======  =================================================  ==============================
Run                         Model    Fault                                              Message
==========================  =======  =================================================  ==============================
``free_counts_stored``      message  ``ring_free`` counts only stored frames            credits cover stored frames
``sync_misses_cut``         message  the sync word ignores a cut frame                  frame number out of step
``rewind_in_flight``        cycle    restart while a read burst is in flight            word outside a packet at the
                                                                                        host
``abandon_at_once``         cycle    an abandoned frame drops its buffer at once        write burst of a word not in
                                                                                        the buffer
``answer_early``            cycle    the poll answer acts a cycle early                 frame delivered twice
``load_skipped``            cycle    a write burst without ``S_LOAD``                   write burst of a word not in
                                                                                        the buffer
``commit_unfixed``          cycle    the commit does not wait out the cycle after a     commit before every word was
                                     push                                               written
``sent_at_handover``        message  a frame counted when the bridge takes its last     release of a frame not yet
                                     word                                               sent
``sent_at_handover_ring``   cycle    as ``sent_at_handover``                            release of a frame the host
                                                                                        has not received
``wait_skipped``            message  the poll answered at once after a hold, SDRAM      release of a frame not yet
                                     reset                                              sent
``wait_skipped_usb``        message  as ``wait_skipped``, bridge reset                  frame repeated or out of order
``wait_skipped_ring``       cycle    as ``wait_skipped``, SDRAM reset                   release of a frame the host
                                                                                        has not received
``wait_skipped_ring_usb``   cycle    as ``wait_skipped``, 1-cycle bridge reset          frame delivered twice
==========================  =======  =================================================  ==============================

The cycle model was changed at commit ``e8df611`` to follow the registered
flags of the ring manager and the reset copy of the read FIFO's write side
(`Resets`_). The runs that these changes reach were checked again at that
commit, each with ``make -C murphi ../build/sdram/murphi/RUN.pass`` (or
``.caught`` for a planted fault), three verifier threads, on a machine
loaded with other jobs:

======================  ==========  =====  =================================
Run                         States   Time  Result
======================  ==========  =====  =================================
``write``               14,315,911  290 s  no error
``write_live``             804,522   21 s  no error
``read``                 7,820,175  136 s  no error
``read_live``              667,724   72 s  no error
``read_sdram``           6,251,286  104 s  no error
``rewind_in_flight``                  1 s  reported with its message
``answer_early``                      4 s  reported with its message
``wait_skipped_ring``                87 s  reported with its message
======================  ==========  =====  =================================

``write`` grew by 30% in states and came within 10 s of the five-minute
limit. The other cycle-model runs (``write_even``, ``write_free``,
``refresh``, ``read_short``, ``read_free``, the two report bounds and the
remaining planted faults) were not run again at ``e8df611``. The message
model is unchanged, and ``ring_g2`` passed again (5,956,345 states, 103 s).

Report after a bridge reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame whose trailer is on the pins as ``rst_usb`` rises must be reported
before the reader clears its count of unsent frames, 15 cycles after
``rst_usb`` falls. Otherwise the count falls below zero. In the RTL it
wraps, and after the next hold the reader does not settle until another
bridge reset clears it. The bound
runs place the report one edge past each limit, and both must report
``frame reported sent after the reader settled its drop``:

=====================  ===============================  ======================  ===========
Bridge reset           Latest edge of ``up_sent``       Run one edge later      RTL
                       that passes
=====================  ===============================  ======================  ===========
5 cycles               18                               ``report_late``         7 (at most
                                                                                9)
1 cycle                14                               ``report_late_short``   7 (at most
                                                                                9)
=====================  ===============================  ======================  ===========

The RTL's up_sent scheme therefore passes with a margin of at least 9
edges after a reset of the allowed length. The earlier model, with the
reader of that time and no wait, allowed a report up to edge 7 after a
one-cycle reset. With the reader of the RTL and no wait, a report at edge 7
already sends a frame twice (``wait_skipped_ring_usb``).

Cases found and decisions
~~~~~~~~~~~~~~~~~~~~~~~~~

The models found these cases, and the design was changed or the rule
written down for each:

* A finished frame still in the write FIFO at a core reset is flushed, and
  so are words accepted after the SDRAM side was reset but before the core
  side saw the hold. The sync word settles their credits. The decision is
  that a frame is handed over only when its last word has left the FIFO,
  and that these frames are lost by the reset.
* With the loss flag kept in the core domain, a core reset that came
  before the core side saw an SDRAM reset erased the loss. The ring now
  sets the header bit itself.
* The read pointer moved a few cycles after a burst's last word had entered
  the read FIFO, so a fast bridge could release a frame the ring had not yet
  counted as sent. The pointers now move with that word.
* Once the write request was registered for timing, a frame abandoned in
  the cycle before its request reached the controller had its buffer
  flushed under a burst. An abandoned frame now keeps its buffer for three
  cycles.
* A refresh can wait behind a whole burst, which set the refresh bound.
* A frame whose last word entered an empty burst buffer was committed in the
  next cycle with that word still in the buffer, because ``buffer_empty``
  still showed the pointers of the previous cycle. The commit now waits out
  the cycle after a push (``pushed``). The unit test
  ``cx_commit_after_stall`` covers it in the RTL.
* While a slot was released as soon as the bridge took the frame's last
  word, a bridge reset before the host had that word lost the frame, and
  with it the report of an SDRAM reset that the frame carried. Slots are
  now released at ``up_sent``, and a dropped frame is sent again with its
  header bit.
* A report for a frame that the host took during a bridge reset, counted
  after the ring's fresh poll, made the ring send that frame twice. An
  SDRAM reset while the bridge held an unreported frame let the report
  raise the count after the ring's fresh baseline, so the ring released a
  frame it had not sent since the reset. The reader now answers no poll
  after a hold until every frame the bridge held is sent or dropped. After
  an SDRAM reset that wait lasts as long as a host stall holds the frame.
  Without the wait, a bridge reset of 5 cycles with the report at edge 7
  passed in the cycle model, so the wait is what closes the SDRAM case and
  the shorter bridge resets.

These decisions were also made along the way: the credit scheme instead of
a free-slot count (a late copy of a free count can be too high), the poll
with a held count instead of release pulses (a bridge reset must not lose a
release, and after an SDRAM reset a stale release must not free a new
frame), and a fresh poll answer before a restart after any read FIFO hold.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models leave out the frame writer's skid buffer, ``frm_ready``
prediction and room test (the model's writer pushes whenever the write FIFO
has room), and the bridge link's own registers: its input buffer, replay
buffer and word tracking, the three cycles by which its reset trails the
reader's, and the report of a last word dropped between packets. The link
is the reduced bridge described above, and its late report is a bound
rather than a count of cycles. The cycle model also leaves out the credits
and ``ring_free``, header bit 6, frames longer than a slot, the read pacing
(a read may wait any number of cycles), an SDRAM reset in a write run, the
SDRAM command timing beyond the waits listed above, and data values (a word
stands for its frame and position). It starts with both FIFOs out of their
power-up hold and the reader settled, so the wait after power-up is not
checked. Each cycle-model run has at most two frames, one reset of one
domain, one refresh and one burst of the side left out, so no run has an
SDRAM reset and a bridge reset together. The message model has at most four
frames and one reset of each domain, and its three-slot run has no bridge
reset. With bursts of 2 words a read burst ends before a poll can go round
when the clocks keep their ratio, so only ``read_free`` can restart the ring
under a burst in flight, as the RTL's 256-word bursts can. ``read_free``
takes frames of 2 words, because with frames of 3 words it did not finish
in five minutes.

Timing out of context
---------------------

``make -C tests/unit/sdram ooc`` synthesizes ``frame_ring`` alone
(``synth_ecp5 -nowidelut``, so the SDRAM pins stay outside) and places and
routes it with ``nextpnr-ecp5 --85k --package CABGA381 --speed SPEED
--out-of-context --placer static --threads 1 --freq FREQ`` on each of
``SEEDS`` side by side (``SPEED=7 FREQ=177 SEEDS="1 2"`` unless you set
them). The core and bridge sides stay in the netlist, but nextpnr times no
path between clocks, so the ``clk_sdram`` figure is the SDRAM domain's own.
One ``--freq`` applies to every clock, so nextpnr marks ``clk_core`` and
``usb_clk`` as failing. Only their achieved figures count, against about a
third above their own clocks (120 and 133 MHz).

The grade-7 target for the SDRAM domain is about a third above 133.33 MHz,
177 MHz. The release RTL (``rtl/`` of ``985a2a5``) was run with the same
commands for comparison. ``clk_sdram`` in MHz:

==============  =====================  =====================
Grade, freq     ``985a2a5``            ``e8df611``
                seeds 1, 2, 3          seeds 1, 2, 3
==============  =====================  =====================
7, 177 MHz      165.4, 163.1, 158.2    184.9, 165.0, 183.1
8, 180 MHz      185.4, 184.4, 179.3    202.7, 190.0, 191.9
==============  =====================  =====================

``make -C tests/unit/sdram ooc SPEED=7 FREQ=177 SEEDS="1 2 3"`` and
``SPEED=8 FREQ=180`` at ``e8df611``. On grade 7 the release RTL was limited
by the block RAM latch outputs (5.05 ns clock to output): the burst buffer
into ``write_word`` on seed 1 and the length table into ``length_q`` on
seed 2. On seed 3 it was limited by the ``read_count == write_count``
compare into the clear of ``settle`` (five LUTs). With the output registers
the block RAM outputs leave at 0.86 ns. On grade 7 all three seeds are now
limited by the controller's command sequencer, from ``state`` through five
or six LUTs to the enable of ``state`` or the set/reset of ``address``
(5.41 to 6.06 ns). Seed 2 misses 177 MHz by 0.41 ns there. On grade 8 the
worst paths are the front end's decision into the enable of
``abort_credit`` (seed 1), the same sequencer path (seed 2) and ``arrived``
through the poll decision into the enable of ``resync`` (seed 3).
``clk_core`` reaches 133.5 to 136.0 MHz on grade 7 and ``usb_clk`` 142.4
to 147.2 MHz.

With the controller's states one-hot and the calibration's run compare
registered a cycle ahead (``ee87630``, the same command, seeds 1, 2 and 3),
grade 7 gives 158.96, 158.28 and 175.72 MHz. Every seed is then limited by
the ring manager's front end, from ``stage_buffer.out_valid`` through the
frame decision to the enable of ``front`` (6.3 ns), one of the five- and
six-LUT cones that remain in the manager. With the one-hot states alone,
before the run compare moved (a working copy of ``b2c4601``), the figures
were 168.46, 179.28 and 181.62 MHz, seed 1 limited by that compare.
Placement moves these figures by up to 10% from one netlist to the next, so
the whole design on grade 7 decides.

With the calibration's second read, its count on the fields' edge and the
hold's clear of ``ring_free`` (``c00a803``, ``make -C tests/unit/sdram ooc
SEEDS="1 2"``), grade 7 gives 177.49 and 182.62 MHz for ``clk_sdram``.
Seed 1 is limited by the read FIFO's full flag, from its hold through five
LUTs (5.63 ns), and seed 2 by the manager's front end into the enable of
``front``. ``sdram_calib`` is on neither worst path. ``clk_core`` reaches
134.99 and 135.01 MHz, limited on both seeds by ``ring_free`` from the
registered fire (7.41 ns), and ``usb_clk`` 146.74 and 146.46 MHz. The
parent commit ``31b7450`` gave 158.96 and 158.28 MHz for ``clk_sdram`` and
132.07 and 130.94 MHz for ``clk_core`` with the same command, so the gain
is placement, not the change.

The unit uses 1,703 logic cells, 1,412 flip-flops and 5 EBR at
``e8df611``, against 1,702, 1,394 and 5 at ``985a2a5`` (grade-7 seed 1
packing). The output registers removed 62 fabric registers and the flags,
credit stages and reset copies added 80.

With the calibration but before the rework above, at ``561bafa``, grade 7
gave 145.37 and 152.95 MHz on seeds 1 and 2, limited by the ring manager's
front end (``buffer_space`` or ``expect_sync`` to the enable of ``front``).
A first form of ``sdram_calib`` with its sequence in a 5-bit state register
was itself the critical path (6.6 ns, seven LUTs), and one flip-flop per
step removed it. ``sdram_calib`` alone reaches 234.58 and 247.89 MHz with
the same command and seeds, and takes 290 LUT4, 31 CCU2C and 232
flip-flops.

The figures of earlier commits, on grade 8 at 180 MHz, seeds 1 and 2:

=============  ========  ========  ========  ========
Clock, MHz     eb1000f   eb1000f   5be83ff   5be83ff
               seed 1    seed 2    seed 1    seed 2
=============  ========  ========  ========  ========
``clk_sdram``  193.8     182.3     191.3     188.7
``clk_core``   197.9     200.2     162.5     160.7
``usb_clk``    180.7     184.7     172.7     169.4
=============  ========  ========  ========  ========

At ``eb1000f`` the ring manager's stage enable took 5.03 ns on seed 1 (four
LUTs from the stage flags and the FIFO hold), and the controller's wait
counter 5.49 ns on seed 2. At ``5be83ff`` the stage enable takes 3.1 and
3.8 ns. ``clk_sdram`` is then limited by the poll registers (``awaiting``,
``resync``) and the length table's block RAM output on seed 1, and by the
front end's state enable on seed 2. ``clk_core`` is limited by
``ring_free``, whose arithmetic has one carry chain more than before but no
far input in front of it, and ``usb_clk`` by the reader's port data behind
the read FIFO's block RAM. Both stay well above their targets. The unit uses
1,740 LUT4, 1,394 flip-flops and 5 EBR (1,732, 1,341 and 5 at ``eb1000f``).
With the reworked ``cdc_fifo`` merged in (``a100f0a``), the same runs give
189.3 and 189.3 MHz for ``clk_sdram``, 151.4 and 153.4 MHz for ``clk_core``
(still ``ring_free``, 6.6 ns) and 170.1 and 173.3 MHz for ``usb_clk``.

Tests
-----

``make -C tests/unit/sdram`` runs the testbench against a behavioural SDR
SDRAM that checks tRCD, tRP, tRAS, tRFC, tWR, CL3, the initialization, the
mode word, input setup and hold, page wrap and the refresh interval. Frames
are 1,008 words in the unit test, whose last burst has 240 words, except in
``short_bursts``. The design takes any frame length up to a slot. Each test
checks every frame bit for bit and in order, every missing frame against an
abort or a reset, and that ``ring_free`` is back at 256 once the ring is
empty. The cases taken from the models are described in
``tests/cases/frame_ring/``.

The testbench's bridge holds each frame after its last word and reports it
with ``up_sent`` 8 to 16 cycles later, when the frame is also checked. At a
bridge reset it drops every frame it holds, except one due within 6 cycles,
which it still reports, as the bridge does with a trailer already on the
pins. Two checks run in every cycle of every test. The manager's ``take``
must equal the decision formed from the current state, with the ring full
taken two cycles late, a commit for two cycles, a drop, the hold and the
reset for one, which checks ``header_blocked`` and the local copies of the
hold and the reset. ``ring_free`` must equal 256 less the fires counted up
to each core edge less the credits the writer saw, which checks the
registered fire. The ring manager checks each of its registered flags
itself (outside synthesis): ``offset_zero`` against ``read_offset == 0`` in
every cycle, a free slot at every header taken, a ring that is not empty
whenever ``settle`` has counted out, a pending release at every poll asked
while reading, a current ``next_seq`` at every sync word taken, and the
release gate against the terms it stands for. A failed check stops the
simulation. Once the ring is drained, ``ring_free`` must return to 256
within 2 us, which covers the poll, the credit stages and the Gray
crossing.

================================  ===========================================================
Test                              What it does
================================  ===========================================================
``stream``                        frames with short random bridge stalls
``stall``                         bridge stopped until the sequencer holds off, then drained;
                                  checks the read share (45.4%) and the bus load (70%)
``short_bursts``                  frames of 769, 770, 257 and 258 words in turn, so that the
                                  last write and read bursts of a frame have one or two
                                  words; checks that each frame makes exactly one such
                                  burst each way
``core_reset``                    core resets in mid-frame and just after a last word
``sdram_reset``                   SDRAM reset with frames buffered and one at the bridge;
                                  checks the abort at the bridge, the header flag and
                                  ``lost_pending``
``usb_reset``                     two bridge resets in mid-frame
``cx_core_reset_tail``            core reset with a finished frame in the write FIFO
``cx_sdram_reset_mid_frame``      SDRAM reset while a frame is taken at the port
``cx_sdram_then_core``            SDRAM reset, core reset 30 ns later
``cx_usb_reset_in_burst``         bridge reset during a read burst
``cx_abandon_with_request``       frames aborted around the first burst boundary
``usb_reset_unsent``              twelve bridge resets, 0 to 22 cycles after the bridge takes
                                  a frame's last word, with the report due 24 cycles after
                                  it; checks that some resets drop the frame and some fall
                                  after it is on the pins, and that every dropped frame is
                                  sent again and none twice
``usb_reset_stalled``             a frame held in the bridge by a host stall across an SDRAM
                                  reset, released 300 us later, then another held frame
                                  across a bridge reset
``cal_early``, ``cal_late``       calibration at pad delays of 4.70 and 7.87 ns, the ends of
                                  the budget's range, then frames
``cal_outside``                   calibration at 9.50 ns, where the run is cut by tap 0 and
                                  the fixed tap fails, then frames
``cal_no_pass``                   every read word corrupted: no tap passes, ``SDRAM_CAL``
                                  reports the failure, the ring stays closed and nothing is
                                  fired
``cal_reset_mid_sweep``           SDRAM reset at tap 40: the fields clear, the new sweep
                                  starts at tap 0 on every pin, the cut calibration is not
                                  counted, no loss is reported, then frames
``cal_noise``                     one word of one read disturbed at the centre of the clean
                                  window (``+noise_tap`` picks another tap), at 4.70 ns after
                                  power-up and at 7.87 ns after an SDRAM reset; each
                                  calibration must choose the clean tap within one
``sdram_clock_stop``              ``clk_sdram`` stopped for 300 us with ``rst_sdram`` high, in
                                  mid-frame: ``ring_free`` must read 0 from the sixth core
                                  edge on and no group may start, ``lost_pending`` must stay
                                  low until the clock returns, then frames resume in order
                                  and the first reports the loss
``bypass``                        calibration bypassed at tap 65, pad delay 5.9 ns, frames
================================  ===========================================================

Every test checks ``SDRAM_CAL`` after the calibration: the tap within one
and the width within two of the model's window (`Interface timing
budget`_, simulation), the flags, the count, under 150 us from
initialization to ready and no refresh interval over 9.5 us during it. The
other tests run at the model's pad delay of 5.9 ns, where every tap passes.
In every SDRAM cycle the word offered to the crossing, and in every core
cycle ``sdram_calibration``, must not show bit 16 or 17 with a count of 0
(in a build that calibrates). In every core cycle ``sdram_ready`` and bit 16
may differ for at most 9 cycles (``+ready_skew=N`` sets another bound), and
bit 16 must not change first. Each test prints the longest difference.

With the RTL of ``31b7450`` (before the second read and the count on the
fields' edge), ``cal_noise`` fails with taps 106 and 26 against 84 and 53,
every test fails the count check, and ``sdram_clock_stop`` fails with ``ring_free`` at
254 throughout the stop and 9 groups started. ``cal_late`` with
``+ready_skew=2`` fails, since it sees 5 cycles.

``bypass_outside`` runs the bypassed build at 9.50 ns. It must fail with
corrupted frame words, and it does.

``usb_reset_unsent`` runs a second time with ``+early_sent``, where the
bridge reports each frame as soon as it takes the frame's last word, which
is how the ring counted frames before ``up_sent``. That run must fail, and
it does: every frame dropped by a reset is reported as skipped.
``stream`` runs a second time with ``+bad_flag``, which holds
``offset_zero`` high for one cycle at the start of a frame's second read
burst. The manager's check must report it, and it does
(``offset_zero 1, read_offset 256``).
