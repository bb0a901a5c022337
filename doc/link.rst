Front-end link
==============

Each side of the die receives its own half of the front end: a forwarded
clock, a frame lane and 16 data lanes, all LVDS at 480 Mb/s. One
``lane_side`` instance per side turns these into descrambled sample words
in the core clock domain, ``link_train`` trains both sides together from
the core, and ``clock_monitor`` decides from ``clk_ref`` whether each
forwarded clock is present. The protocol itself is the one given under
*Front-end link (assumed)* in :doc:`interface`. Figures marked *(assumed)*
come from data sheets or from the front end's own definition and have not
been measured.

Capture
-------

The forwarded clock enters an ECLKSYNCB, which drives the edge clock of
both banks of the side, and a CLKDIVF divides it by two into ``sclk`` at
120 MHz. Every lane then passes through its own DELAYF and an IDDRX2F,
which hands over four bits per ``sclk`` cycle. The models in ``sim/ecp5``
deliver the earliest bit on ``Q0``. A fabric gearbox forms 24-bit words at
a per-lane bit offset (0 to 23), one word every six ``sclk`` cycles.

A lane's word boundary is set by its own offset, so each lane takes its
word at its own ``sclk`` phase. All 17 words are then delivered together
on one strobe, placed two cycles ahead of the frame lane's own phase. Each
lane holds its delivered word and its parity in its own register, loaded
by its own copy of the strobe, so the 384 data bits never share one
enable.
Every lane whose boundary lies between 8 bits before and 11 bits after the
frame lane's therefore delivers the word of the same sample, which covers
the interface's skew limit of one bit with room to spare.

The descrambler holds ``g(n)`` in a register, advances it by 24 steps
with every word and reloads the seed whenever the frame lane carries
counter 0. It is therefore in step only after the first counter 0 that
follows the test pattern, which is why ``link_train`` waits 14.4 us after
the pattern goes off before it reports the sides as trained.

Capture window
--------------

The left side receives the core's ``fire`` pulse through ``sync_pulse``. On
the ``sclk_l`` edge at which the pulse arrives it latches, from registers
that change together at the word strobe, the counter ``n_f`` of the word
being received and the cycle ``p`` (0 to 5) within that word. Both values
come from this one edge, so ``n_f`` and ``p`` can never disagree by a whole
sample. The left side starts its own capture at ``n_s = n_f + 4`` and sends
``n_s`` to the right side through ``sync_word``. ``(n_f, p)`` goes to the
core through another ``sync_word`` as ``fire_info_valid``, ``fire_nf`` and
``fire_phase``.

Each side then writes the 512 words from counter ``n_s`` into its
capture FIFO, 16 deep, each with its index. A side that is already
capturing ignores a new start. The frame counter is matched with the start
on the word strobe, from the values that both will hold after it, and the
match is registered, so the start decision in the next cycle is the one
that a compare of the present values would give and comes from one flip-
flop. ``n_f + 4`` is kept ready in a register that loads on every strobe.
If the FIFO refuses a word, the capture stops at that word, and the core's
capture deadline marks the frame invalid.

The capture FIFO is built from four ``cdc_fifo`` slices of four lanes
each, and the first slice also carries the index. The ready flags of the
four slices are combined into one register, the write is decided from that
register into another, and each slice registers its own copy of the
decision. A word is therefore written three ``sclk`` cycles after the
strobe that delivers it, while the word and its index are still held, and
all slices take a word or none does. Because the ready flags are two cycles
old, a slice that enters its reset hold in those cycles can refuse a word
that the others take. This happens only at a reset of either side of the
FIFO, and every slice then clears both its pointers before it leaves the
hold, so the extra word is never read.

Each slice keeps a separate registered copy of its write address, read
address and load flag for every 16 bits of its word (the ``GROUP_WIDTH``
option of ``cdc_fifo``), so no single flip-flop or gate drives the
addresses or enables of all the distributed RAM cells and output registers
of a slice.

The core side offers a word only when all four slices hold one, and takes
it from all four together. In the ``GROUP_WIDTH`` form, ``rd_valid`` of a
slice comes one cycle early. It is high in the cycle before the slice's
output register holds a word. The side registers the AND of the four
early flags, less the word taken in the same cycle, and this flip-flop is
``cap_valid``. The take (``cap_ready`` and ``cap_valid``) reaches only that
flip-flop and one take register in each slice. Every path between the
slices therefore passes through a flip-flop of the side, and no path runs
from one slice to another within a cycle. The register is cleared by the
core reset on the same event that sets the slices' hold flags. On every
cycle it therefore equals the AND of the slices' own offers, which is what
the side offered when it formed the AND without a register, and the
testbench checks this on every core cycle.

A word leaves the slices in the cycle after it is taken. Each slice
registers its own copy of the take, fetches its next word from that
flip-flop and loads the word into its output register one cycle later, so
the read decision reaches only the load flags. In the two cycles after a
take the slices do not offer a word, so ``cap_valid`` is low for at least
two cycles after every word taken. The link therefore passes at most one
word every three core cycles, against the conditioner's rate of one word in
four cycles. A word offered while ``cap_ready`` is low stays offered,
unchanged, until it is taken or a reset drops it.

The slices stay in step because they see the same writes and the same
takes. Every slice writes on the same ``sclk`` edge from its own copy of one
decision, and every slice is told of a take on the same core edge. The
slices can differ only in the cycle at which each one's synchronizer
passes on a new write pointer. A slice that sees a word first loads it and
then waits, because it fetches again only after a take, and a take needs
all four slices to hold the word. The read pointers of the slices therefore
differ by at most one, and only until the last slice has loaded the word.
``tb_link`` makes this happen in one capture by holding the first stage of
the slices' pointer synchronizers for a cycle at random (see Tests). It
does not disturb the synchronizers of the reset handshake.

In simulation the latching edge for ``(n_f, p)`` comes 67.7 ns plus ``p``
sclk cycles after the first bit of word ``n_f`` reaches the pads. The
frame offset register absorbs this latency.

===================  =====  ===============================================
Core-side port       Dir    Function
===================  =====  ===============================================
``cap_valid``        out    a captured word is offered
``cap_index``        out    word index 0 to 511
``cap_data``         out    lane ``k`` in bits ``24k+23:24k``, descrambled
``cap_ready``        in     the core takes the word
``trained``          out    training found an eye and a boundary on all
                            17 lanes
``lane_fault``       out    a lane is misaligned while the monitor is on
``lane_aligned``     out    one bit per data lane, trained and not
                            misaligned
``parity_errors``    out    parity errors of all data lanes, saturating
``fire``             in     fire request, left side only
``fire_info_valid``  out    ``fire_nf`` and ``fire_phase`` are new
``fire_nf``          out    counter of the word at the fire
``fire_phase``       out    ``sclk_l`` cycle within that word, 0 to 5
===================  =====  ===============================================

``PARITY_LIMIT`` (bits 7:0), ``PARITY_WINDOW`` (bits 15:0) and
``TRAIN_DWELL`` (bits 7:0, 0 taken as 1) reach the ``sclk`` domain through a
``sync_word`` that the core side refreshes continuously, so a changed
value is never seen half old and half new. The core side of this crossing
is held by its own ``reset_sync`` copy of ``rst_core``, which releases two
core cycles after the core reset.

Parity monitor
--------------

For every data lane the XOR of the 24 received scrambled bits is compared
with that lane's parity bit in the frame word of the same sample. The
frame lane's own check is counter continuity (each counter one more than
the last). Errors are counted per lane in fixed windows of
``PARITY_WINDOW`` words, and a lane whose count exceeds ``PARITY_LIMIT``
within one window is misaligned until the next training. Any misaligned
lane makes ``lane_fault``. A lane slipped by one bit fails about half its
parity checks even on a constant channel, because the transmitter
scrambles the word first.

The monitor runs only while ``link_train`` holds ``monitor_enable`` and the
side is trained, and it skips the first word after that, so the test
pattern never counts as an error. It takes the training request and the AND
of the monitor enable and the trained flag from registers of its own, so
the synchronized request reaches its 17 error counters from a flip-flop
placed beside them, not through a gate at the sequencer. The monitor
therefore follows the request, the enable and the trained flag one ``sclk``
cycle late. This changes no result, because ``link_train`` turns the
monitor off before it requests a training. The counter continuity check
compares each counter with a stored expected value rather than with the
last counter plus one. ``parity_errors`` counts every lane-word error while
the monitor runs and is cleared only by a side reset.

Training
--------

A ``train_start`` from the core restarts training of all 17 lanes of the
side, whatever it was doing. The sequence is:

1. All delays are loaded with tap 0 and all bit offsets are cleared.
2. For each tap from 0 to 127 every lane skips two words, then checks
   ``TRAIN_DWELL`` words against the first word of the dwell. A tap is
   clean when all of them match.
3. Each lane keeps the widest run of clean taps that all gave the same
   word (the first of equally wide runs), and an eye of at least 8 taps
   (200 ps) is required.
4. The delays are loaded with tap 0 again and each lane is stepped up to
   the centre of its run.
5. Up to 24 times, each lane whose word is not ``24'hFFF000`` slips its
   boundary one bit later, and waits two words.
6. Two words after the last check, ``trained`` is set when every lane
   found an eye and the pattern, and the word strobe is placed from the
   frame lane's phase.

The sequencer ends a dwell by comparing its word count with the dwell less
one, which the settings register holds, so no adder lies before the
compare. At the default dwell of 64 words a training takes 128 x 67 words
plus the centring and slipping, about 0.44 ms. At the largest dwell of 255
words it takes 1.7 ms.

The sequencer runs one ``sclk`` cycle ahead of the word strobe, and every
lane registers its own copy of each training control and of the strobe
setting. A lane therefore acts on every control on the cycle at which a
direct connection would have, and it checks the same words. Each lane also
keeps its own copy of the six-cycle word timer. The copies are never reset
and start from the same value, so they stay in step with the side's timer.

Inside a lane, the decision to take a word is made one cycle ahead from
the next timer value and the next phase, so the word register is enabled
straight from a flip-flop. The lane still takes, slips and aligns on the
cycles that a compare of the present values would give. The reference word is loaded on its own registered enable. The
dwell check compares the word with the reference into a register, and the
check and the tap end act one cycle later, both by the same cycle. Every
tap is therefore judged on exactly the words of its own dwell. The compare
of the reference with the previous tap's reference is registered in three
bytes that are joined at the run update, because at a dwell of one word
the reference is loaded only two cycles before the tap end acts.

Every register of the eye search has at most one compare or adder before
it. A flag beside the run length says whether a run is open, so the run
update takes the increment and no compare with zero. The compare of the
run with the best run so far is registered, and the best run loads from
that flip-flop a cycle later. The last tap's best run and its centre are
then ready one cycle before the first centring step compares with them,
so the lane chooses the same tap and makes the same slips as with the
compare in one cycle, and the training takes exactly as long.

Training controller
-------------------

``link_train`` runs in the core domain and trains both sides together.

1. After a core reset it holds ``fe_reset_n`` low for 1024 cycles.
2. It waits until both clocks are present.
3. It turns the test pattern on over SPI and waits 2 us.
4. It sends ``train_start`` to both sides and waits until both report
   ``trained``. It ignores ``trained`` for the first 64 cycles, so a level
   left from the previous training is not taken as an answer, and it
   starts again after 2.9 ms without an answer.
5. It turns the pattern off, waits 14.4 us, enables the monitor, counts
   the training in ``TRAIN_COUNT`` and reports both sides trained.

A lane fault on either side in operation, a lost clock or a returned clock
on either side starts this sequence again for both sides. The controller
registers ``side_trained``, ``lane_fault``, ``clk_ok`` and ``clk_return``
and acts on them one core cycle after they arrive. The ``trained`` output
uses ``side_trained`` and ``clk_ok`` directly, so a lost clock still
clears it in the same cycle. Because the
monitor is off from the pattern command until the pattern is off again, a
side can never see the other's training as parity errors, and the two
sides cannot keep retraining each other. A lost clock holds the controller
until both clocks are present again.

SPI frames are 16 bits, ``{R/W, address[6:0], data[7:0]}``, MSB first, in
mode 0 with ``fe_spi_sclk`` at one sixteenth of the core clock. The design
assumes ``R/W`` = 0 for a write *(assumed)*, so the pattern is turned on
with ``16'h0101`` and off with ``16'h0100``. A host write to ``FE_SPI``
is taken only outside training and while no SPI frame is being sent or
waits, otherwise it is refused and ``FE_SPI`` bit 31 reads busy. The select
stays high for 16 core cycles after every frame, and these count as
sending. The last byte received is kept for ``FE_SPI`` bits 7:0.

==================  =====  ===============================================
Port                Dir    Function
==================  =====  ===============================================
``side_trained``    in     ``trained`` of each side
``lane_fault``      in     ``lane_fault`` of each side
``clk_ok``          in     clock present, from ``clock_monitor``
``clk_return``      in     clock returned event, from ``clock_monitor``
``train_start``     out    training request to both sides
``monitor_enable``  out    parity monitor on, both sides
``trained``         out    each side trained, firing may use it
``training``        out    ``STATUS`` bit 9
``train_count``     out    ``TRAIN_COUNT``, saturating at 65535
``host_write``      in     host write to ``FE_SPI``
``host_data``       in     the frame to send
``host_busy``       out    ``FE_SPI`` bit 31
``host_received``   out    ``FE_SPI`` bits 7:0
==================  =====  ===============================================

Clock presence
--------------

Each side's ``sclk`` drives a 10-bit Gray counter that is never reset. Its
value crosses into ``clk_ref`` through two flip-flops and is differenced
every 32 reference cycles (1.28 us). At 120 MHz a window counts 153.6. A
window that counts from 128 to 180 (100 to 140.6 MHz) is good. The clock
is absent after the first bad window and present after four good ones in
a row, and the change to present is the "clock returned" event for the
reset controller. A stopped clock is therefore absent within two windows,
at most 2.56 us after it stops, and within 0.4 to 2.6 us in simulation.
This is longer than the 2 us that the architecture quotes for the core,
but far inside one pulse period. A chattering input that is in range for
fewer than four windows in a row never becomes present. ``clk_ok`` and
the return event also cross to the core (``sync_bit`` and
``sync_pulse``).

Resets
------

The side reset from the reset controller is asynchronous and is released
through ``reset_sync`` on ``sclk``. While it is held, the capture FIFO
holds both its ports (nothing is written or offered) and the side reports
untrained, so ``link_train`` retrains both sides after it.

Inside the side, the released reset drives only further ``reset_sync``
stages, one in every lane, the training sequencer, the parity monitor,
the capture control, the settings crossing and the other crossings, and
one registered copy (``reset_copy``) in every FIFO slice. Each of these
``reset_sync`` copies asserts with the side reset and releases two
``sclk`` cycles after it, all on the same edge, to avoid one reset net
that reaches every flip-flop of the side. A ``train_start`` or ``fire``
that arrives in those two cycles is dropped, as one during the reset is.

The FIFO slices lie far from the side's synchronizer, so each slice takes
the side reset into a registered copy of its own, placed beside it, and
its ``reset_sync`` is set from that copy. The path from the side's
synchronizer to a slice is then a plain register-to-register path, and the
set input of the slice's synchronizer is driven from nearby. The four
copies have the same depth, so the slices assert their reset on the first
``sclk`` edge after the side reset and release it three cycles after it,
all four on the same edge, one cycle after the other copies. The slices
therefore stay in step through a reset as they did before. The capture
control leaves reset first and waits for the slices' ready flags, which
stay low until each slice has left its reset hold. A word that the capture
control decided just before the side reset can still be written on the
edge at which the slices' copies assert, as any word written just before a
reset can. It belongs to a capture that the reset cuts short, and the
core's capture deadline marks that frame invalid.

The CLKDIVF is never reset. A side reset therefore never stops ``sclk``,
which the clock monitor would otherwise take for a lost clock, and whose
return would reset the side again.

The ECLKSYNCB ``STOP`` and the CLKDIVF ``RST`` are not used for the
start-up synchronization that Lattice recommends for several dividers,
because each side has one divider and the word boundary is found in the
fabric.

Timing budget of the capture
----------------------------

A bit lasts 2083 ps. On each side the forwarded clock drives an ECLKSYNCB
whose edge clock reaches the IDDRX2F of both banks of the side, and every
data and frame lane passes its own DELAYF. Training sets each lane's delay
to the centre of its own eye and its bit offset to its own word boundary.
All static skew between the clock and a lane is therefore removed, whether
it comes from the front end, the board, the package or the edge-clock tree,
and whether the lane sits in the clock's bank or in the other bank of the
side. The left side has 3 lanes in the other bank (bank 6, data 13 to 15)
and the right side 1 (bank 3, data 15).

The budget is given for grade 8, as released, and for grade 7. Figures
marked *(database)* come from the Trellis timing database
(``database/ECP5/timing/speed_7`` and ``speed_8``, ``cells.json``, cell
``IOLOGIC:MODE=IDDRX2F``). The database has no figure for the ECLKSYNCB,
the CLKDIVF, the DELAYF or the edge-clock tree, so these are assumed. The
grade-7 skews of the edge-clock tree are the grade-8 ones scaled like the
routing arcs, which are about 16% slower on grade 7 in the same database,
and are assumed as well.

Static skew, per side, against the forwarded clock at the IDDRX2F:

==========================================  =============  =============  ==============================
Term                                        Grade 8        Grade 7        Source
==========================================  =============  =============  ==============================
front end, lane to lane at the connector    under 2083 ps  under 2083 ps  :doc:`interface` *(assumed)*
board and cable, pair to pair               100 ps         100 ps         *(assumed)*
package and pad                             50 ps          50 ps          *(assumed)*
edge clock, lane to lane in one bank        160 ps         186 ps         *(assumed)*, grade 7 scaled
edge clock, bank to bank (other bank)       300 ps         348 ps         *(assumed)*, grade 7 scaled,
                                                                          not timed by nextpnr
total, clock's bank                         under 2.40 ns  under 2.42 ns
total, other bank                           under 2.70 ns  under 2.77 ns
==========================================  =============  =============  ==============================

Training removes any such skew for two reasons. Whole bits are taken up by
the bit offset and the word strobe, which accept a lane anywhere from 8
bits ahead of the frame lane to 11 bits behind it. Within a bit, the delay
covers 127 taps, or 3.2 ns *(assumed)*, more than one bit. The eye repeats
every bit along the delay, so every lane has a clean run of at least
``(range - bit + eye) / 2`` inside the range, even when the range cuts its
eye, and sampling at the centre of that run costs at most
``(eye - range + bit) / 4`` against the true centre of the eye. The
grade-7 skew of under 2.77 ns is 1.33 bits, well inside both.

What training cannot remove shares the bit. The terms are per side and the
same for both sides, and the margin is given on each side of the sampling
point:

=============================================  =========  =========  ==================================
Term                                           Grade 8    Grade 7    Source
=============================================  =========  =========  ==================================
bit period                                     2083 ps    2083 ps    480 Mb/s
transmitter jitter and duty-cycle error        200 ps     200 ps     *(assumed)*
IDDRX2F setup plus hold                        642 ps     420 ps     grade 8 *(assumed)*, grade 7
                                                                     *(database)*: setup 365, hold 55
edge clock jitter                              50 ps      50 ps      *(assumed)*
eye left at training, each side of its centre  595 ps     706 ps
centre found to half a tap                     13 ps      13 ps      *(assumed)*, tap 25 ps
eye cut by the end of the delay range          25 ps      80 ps      from the eye and the range
delay line drift between trainings             127 ps     127 ps     *(assumed)*, 4% of up to 127
                                                                     taps
clock tree against input path drift            50 ps      58 ps      *(assumed)*, grade 7 scaled
margin left, each side                         380 ps     428 ps
=============================================  =========  =========  ==================================

The grade-7 margin is larger than the released grade-8 one only because
the database's IDDRX2F window is narrower than the figure assumed for the
release. The database gives 382 ps for grade 8 (setup 284, hold 98), which
would leave 445 ps there. If the release's assumed 642 ps is kept for
grade 7 instead of the database's window, the grade-7 margin is 372 ps, so
the capture closes on grade 7 with either figure. A wider eye is also cut
more by the end of the delay range, which is why that term grows.

The database gives three more figures that bear on the capture. The
IDDRX2F needs the edge clock high and low for at least 1524 ps on grade 7
(1250 ps on grade 8). At 240 MHz each half lasts 2083 ps, so even with the
whole 200 ps transmitter term taken as duty-cycle error, 359 ps remain on
grade 7. The LVDS input buffer takes 466 ps on grade 7 (437 ps on grade 8),
the same for the forwarded clock and the lanes, so it adds no skew. The
IDDRX2F's ``sclk`` to output delay, 403 ps on grade 7 (353 ps on grade 8),
lies on fabric paths that nextpnr times.

The drift terms cover what changes between two trainings. A training runs
only after power-up, a replug, a lost clock or a lane fault, so these terms
must hold over the temperature and supply swing of a whole session. The
delay line sits in the data path only, so its drift moves the sampling
point against the eye in full. The 4% is an estimate for an uncompensated
delay line and has not been checked against data-sheet figures for
temperature. The drift within one training is not a term. A dwell lasts
``TRAIN_DWELL`` words (64 words, 3.2 us, at the default) and the whole
sweep about 0.44 ms, far shorter than any thermal change. Jitter that comes
less often than once in a dwell is not seen by the training. It makes the
measured eye wider than the true one but, if symmetrical, leaves its centre
in place, and its size is part of the transmitter term.

nextpnr does not time the edge clock into the IDDRX2F, so none of these
figures comes from a timing report. The budget holds while the true
transmitter jitter, the IDDRX2F window and the drift stay within the
figures above.

Skew between the sides
~~~~~~~~~~~~~~~~~~~~~~

The right side starts at the ``n_s`` that it receives from the left side, so
it must not deliver word ``n_s`` before that counter has arrived. A right
side that lags simply starts later. Its lag is limited only by the capture
deadline of :doc:`capture`, whose slack of about 390 core cycles it shares
with the start advance and the crossings. A right side that leads is
limited by the steps below, counted in ``sclk`` cycles of 8.33 ns, six to a
word.

=============================================================  ======  =====
Step                                                           Cycles  ns
=============================================================  ======  =====
latching edge to the left strobe of ``n_s``, at least (p = 5)  24      200.0
latching edge to the toggle of the ``sync_word`` request       1       8.3
toggle to the ``sclk_r`` edge that takes it, at most           1       8.3
second synchronizer stage, ``peer_valid``, start register      3       25.0
right strobe of ``n_s`` ahead of the left one, less than       19      158.3
difference of the sides' latencies from pad to strobe          2       16.7
right word ahead of the left one at the connector, less than   17      141.7
=============================================================  ======  =====

The edge that takes the toggle comes at most one cycle after it, also when
an earlier edge went metastable and kept the old value. The start register
loads ``capture_start`` and the counter match from ``peer_count`` on the
third ``sclk_r`` edge after that one, so the right side still starts at
``n_s`` when its own strobe of ``n_s`` falls on that same edge.

A side's latency from the pads to its strobe depends on its training. The
bit offset moves it by up to three bits (6.3 ns), the delay setting by up to
3.2 ns and the static skew of the side by under 2.8 ns (from the table
above), so the two sides differ by less than 12.3 ns. Two cycles are
allowed, which also covers a difference between the sides' ``sclk``
insertion delays. The interface assumes 2.5 words (15 cycles, 125 ns),
which keeps two cycles in hand. ``tb_link`` drives both sides in step, so no
test covers this limit.

Measured figures
----------------

Synthesis uses ``synth_ecp5 -nowidelut``. Each side also uses 17 DELAYF,
17 IDDRX2F, one ECLKSYNCB and one CLKDIVF. The ``lane_side`` rows come
from the out-of-context synthesis of ``time_side.sh``, which keeps the
hierarchy as the full flow does, and they include the 102 flip-flops of
the I/O stand-ins. They are given for the release RTL (``985a2a5``) and
for ``51955e8``, which adds the search pipeline, the slices' reset copies
and the side's registered compares. The ``link_train`` row comes from its
own out-of-context synthesis and the ``clock_monitor`` row from the full
synthesis, both of units that have not changed since the release.

====================================  ====  =====  ===========  ========  ====  ======
Unit                                  LUT4  CCU2C  DPR16X4 RAM  FF        EBR   MULT18
====================================  ====  =====  ===========  ========  ====  ======
``lane_side`` L, ``985a2a5``          3192  509    99           5463      0     0
``lane_side`` L, ``51955e8``          3280  509    99           5522      0     0
``lane_side`` R, ``985a2a5``          3188  502    99           5460      0     0
``lane_side`` R, ``51955e8``          3277  501    99           5501      0     0
``link_train``                        144   45     0            130       0     0
``clock_monitor``                     69    31     0            125       0     0
====================================  ====  =====  ===========  ========  ====  ======

Out of context, each lane gains 4 LUT4 and 2 flip-flops (``lane_rx`` 123
to 127 LUT4, 218 to 220 FF) and each slice one flip-flop. The side's own
logic gains 20 LUT4 on the left and 21 flip-flops, most of them the
start kept ready and its match. The full synthesis (``make synth``) gives
the opposite sign for the LUTs. At ``51955e8`` it has 4,464 LUTs and 5,420
FF for the left side and 4,445 and 5,399 for the right, against 4,552 and
5,361, and 4,531 and 5,358, for the release RTL synthesized the same way,
because the lanes map to 157 LUTs each instead of 163 there. The design
total moves from 53,633 to 53,459 LUTs and from 58,536 to 58,636 FF.

Cost of a side
~~~~~~~~~~~~~~

The architecture plans 2,550 LUTs a side. The full synthesis at ``51955e8``
(``make synth``) gives 4,464 for the left side and 4,445 for the right,
counting a CCU2C and a DPR16X4 cell as two LUTs each, as
``build/synth/units.txt`` does. After ``make synth``,
``python3 tests/unit/link/side_cost.py`` reads the synthesized netlist and
gives the rows below for the left side (``--side 1`` for the right).
It counts every instance below ``lane_side``, and it charges each LUT and
carry cell of a lane, and of the side's own logic, to the registers and
submodule inputs that it feeds. A cell that feeds several parts is shared
out evenly between them.

=============================================  =====  =========  ======  ========
Part                                           Count  LUTs each  LUTs    FFs each
=============================================  =====  =========  ======  ========
Lane receiver (``lane_rx``)                    17     157        2,669   222
FIFO slice, 105 bits                           1      118        118     253
FIFO slice, 96 bits                            3      113        339     235
Descrambler                                    1                 412
Parity error counters                          17     24         410
Error window and total                         1                 195
Training sequencer                             1                 138
Capture control, status, settings, parity      1                 165
Crossings (``sync_word``, ``sync_pulse``)      6                 18
Total                                                            4,464
=============================================  =====  =========  ======  ========

The lane dominates. Of its 157 LUTs, the eye search takes 80 (26 for the
run tracking, 55 for the dwell compare of the word with its reference),
the centring takes 24 (the run centre and its compare with the step
count), the word take with its pattern match and byte parities 24, the
gearbox and bit slip 22, and the delivery, the word timer and the control
copies 6. The split between the run tracking and the dwell compare is not
the one of the release RTL (44 and 41) because cells that feed both are
shared out again. Training alone therefore costs about 105 LUTs in every
lane, 1,790 a side, which the plan did not allow for.

A FIFO slice holds 24 or 27 DPR16X4 cells (48 or 54 LUTs) and about 65
LUTs of pointers, flags and the reset handshake. Its per-group address
copies use flip-flops only (54 or 63 a slice, no LUT). The other copies
added for timing are almost free in LUTs as well. The lanes' copies of the
training controls cost one LUT and 27 flip-flops a lane, and the lanes'
word timers two LUTs a lane. None of these copies carries the take, so
registering the offer left every one of them as needed as before, and none
was removed.

The descrambler is one XOR for every one of the 384 data bits, plus the
scrambler step. The parity monitor keeps an 8-bit error count with a limit
compare for each of the 17 lanes, and a 16-bit window and a saturating
16-bit total for the side.

The following changes would each move the side toward the plan. None has
been tried, and the savings are estimates from the table above.

* One run tracker shared by the 17 lanes, since it acts only once per tap
  and a tap lasts at least three words. This would save most of the 26
  LUTs of each lane but one, about 400 a side.
* Error counts kept in distributed RAM and updated a few lanes at a time
  over the six ``sclk`` cycles of a word, which would replace most of the
  410 LUTs of the counters.
* The descrambling XOR folded into the carry cells of the conditioner's
  offset subtraction, which would save most of the 412 LUTs of the
  descrambler but changes the interface between the units.

Even with all three the side would stay above 2,550 LUTs, because the
lanes' dwell compare, centring, word take and gearbox alone come to about
2,100.

Timing out of context
~~~~~~~~~~~~~~~~~~~~~

The whole design needs about 140 MHz for ``sclk_l`` and ``sclk_r`` in
context on grade 8 to close grade 7, and a changed unit is timed out of
context on grade 7 at a third above its clock. Out-of-context timing uses
``nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context
--placer static``. Because the I/O primitives cannot be placed out of
context, ``lane_side`` is timed with the stand-ins of
``tests/unit/link/placement/ooc_stubs.v`` (the DELAYF becomes a wire, the
IDDRX2F four flip-flops on ``sclk``). Run
``SPEED=7 sh tests/unit/link/placement/time_side.sh SIDE SEED`` for one
side and seed (``SPEED=8`` for grade 8). It constrains ``sclk`` to 160 MHz
and ``clk_core`` to 120 MHz, a third above their clocks, and fails when
either misses its target after routing. ``LINK_RTL`` points it at other
sources and ``LINK_TAG`` names its results folder under
``build/link/ooc``. ``python3 tests/unit/link/placement/ooc_summary.py
TAG`` tabulates the runs of a folder with each run's ``sclk`` critical
path. nextpnr reports ``sclk`` under the name ``pad_clk``, because the
stand-ins pass the forwarded clock straight through.

The figures below are for seeds 1, 2 and 3 of both sides on both grades,
for the release RTL (``985a2a5``, run with ``LINK_RTL`` set to a copy of
its three changed files) and for ``51955e8``. A figure below its target
is marked \*.

=================  ======  =====  ======================  ======================
Unit               Clock   Grade  Fmax at 985a2a5, MHz    Fmax at 51955e8, MHz
=================  ======  =====  ======================  ======================
``lane_side`` L    sclk    7      151.7\*, 161.7, 164.9   184.2, 189.9, 195.5
``lane_side`` R    sclk    7      151.0\*, 156.3\*,       187.0, 190.0, 186.2
                                  150.4\*
``lane_side`` L    core    7      204.2, 226.0, 198.7     196.2, 188.8, 182.7
``lane_side`` R    core    7      199.4, 206.5, 195.1     186.7, 209.8, 204.5
``lane_side`` L    sclk    8      180.3, 180.0, 192.6     214.2, 219.6, 215.5
``lane_side`` R    sclk    8      177.0, 196.9, 170.5     219.7, 222.9, 226.5
``lane_side`` L    core    8      228.1, 201.6, 206.5     245.4, 225.2, 232.7
``lane_side`` R    core    8      211.6, 248.8, 227.6     194.0, 213.0, 238.3
=================  ======  =====  ======================  ======================

On the release RTL four of the six grade-7 runs miss 160 MHz. Their
``sclk`` limit is the training sequencer, from the dwell setting through
the subtraction of one and the compare with the word count to the state
enables (6.2 to 6.6 ns, 2.1 to 2.2 ns of it logic), or the capture start,
from the start counter through the compare with the frame counter to the
reset input of ``capture_index`` (6.1 to 6.7 ns). With the dwell less one
stored and the start matched on the strobe, every grade-7 run passes by 24
MHz or more. The limits are then the training sequencer's state logic (a
word-count or tap compare into the state enables, or the state decode into
the reset input of ``centre_count``), the error adder of the parity
monitor and, once, a lane's tap end copy into the enable of its run start.
Of their 5.1 to 5.4 ns, 3.2 to 4.1 ns is route. The ``clk_core`` logic did
not change, and the limit of every grade-7 run is still the early valid
flag or the take register of one slice into the side's offer register.
Its figures moved by -37 to +26 MHz between the two commits, which is the
placement noise of these runs. The
``link_train`` and ``clock_monitor`` were not timed again. Their grade-8
figures, from before the release, are 245.4 and 277.9 MHz for
``link_train`` and 141.5 MHz (``clk_ref``) and 338.2 MHz (``sclk``) for
``clock_monitor``, against 120 MHz.

These figures cannot show the spread of the lanes and slices on the die.
Every net between the central logic and a lane therefore runs from one
flip-flop to another with no logic on the way, and every enable and reset
inside a lane comes from the lane's own flip-flops. ``cap_ready`` and the
read decision never reach the output registers or the RAM addresses of a
slice. The eye threshold tests the high bits of the best run length
instead of a compare, so it needs no carry chain, and the parity of a word
and its check against the reference are each registered as three byte
results before they are joined. The full place and route has not been run
on the changes of ``51955e8``, on either grade.

Tests
-----

``make -C tests/unit/link`` lints the units, checks the pin plan and the
address copies of the capture slices, and runs four testbenches. The last
line gives the totals.

``check_fifo_copies.py`` synthesizes the first capture slice (105 bits)
with ``synth_ecp5 -nowidelut -noflatten`` and checks that its FIFO holds
two register copies for every 16 bits, that the write and the read address
of every RAM cell each come whole from one copy that serves at most four
RAM cells, and that every output register is enabled by a load copy that
serves at most 16 of them. The same check runs on a copy of the slice with
``GROUP_WIDTH`` set to 0 and must fail there.

``tb_link`` drives both sides' pads bit by bit from a transmitter model
written from :doc:`interface`, with the clock period wandering by up to
300 ppm, fixed lane skews up to 0.3 bit and 20 ps of jitter, a quiet
channel at +200 on left lane 5, and the SPI front end. It checks training
from power-up, full captures of both sides against the transmitter's
samples, the fire latch at 36 fire times across all six phases (the offset
of the latching edge from word ``n_f`` must stay within one ``sclk``
cycle), the quiet lane slipped one bit late and then one bit early (the
fault is flagged, firing stops, both sides retrain exactly once and do not
train again for 100 us), a stopped right clock and its return, a left
side reset in mid-capture, and two right lanes moved six bits late and
six bits early (flagged, retrained once, and captured without error). It
then resets the core domain between two edges while a word is offered and
checks that nothing is offered during the reset and that both sides
retrain and capture. On every core cycle it also checks that ``cap_valid``
equals the AND of the four slices' own offers, which the testbench
rebuilds from each slice's output flag, hold flag and take register, and,
outside the capture with lagging stages described below, that the four
FIFO slices of each side offer their words together and keep equal read
pointers. One capture is taken with ``cap_ready`` of each
side low at random on about half the cycles, and on every core cycle a
refused word must still be offered unchanged in the next one. A further
capture repeats this while the first stage of every slice's pointer
synchronizers, on both clocks, is held for a cycle at random (forced from
the testbench), which is how a late-resolving flip-flop looks to the logic
behind it. The slices are then out of step on many cycles, and the capture
must still match the front end with the offer check holding. The reset
handshake synchronizers are not disturbed this way. Every time a side reports trained, each of its 17 lanes is checked
against ``search_model.v``, which rebuilds the eye search from the lane's
words and the side's training controls as step 3 of the training states
it. The lane's delay tap must equal the centre of the model's first
widest run (capped at tap 127), and its eye flag must match. The run
prints each lane's tap, bit offset and phase when given ``+results``. The
training
controller checks in simulation that its training flag matches the state
and that each registered timer flag matches the compare it replaces. The
testbench runs in Verilator only, because Icarus does not accept the CDC
library's FIFO as written.

``tb_cdc_fifo`` runs the three forms of ``cdc_fifo`` (distributed RAM,
block RAM with ``REGISTERED_READ``, and ``GROUP_WIDTH`` with a reader that
registers the early flag as a side does) for 10 ms under random traffic,
both clocks changing speed between 77 and 200 MHz, and resets of either
side in mid-traffic with an access in the first cycle after each. Every
word read must be the next count written, or a later one after a hold, and
an offered word must stay unchanged until it is taken. It also checks that
``r_bin_plus`` stays one ahead of the read pointer in the forms that keep
it.

``tb_clock_monitor`` checks presence at 120 MHz, absence of a stopped, a
chattering, a 90 MHz and a 150 MHz clock, one return event per return, and
a reference reset. ``tb_ecp5_models`` checks each primitive model, and both
run in Verilator and Icarus. ``make -C tests/unit/link placement`` runs the
pin placement experiment of :doc:`pins` and the out-of-context timing.
``side_cost.py`` is a report, not a test, and fails only when the netlist
cannot be read or its parts do not add up to the side.
