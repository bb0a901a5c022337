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
capturing ignores a new start. If the FIFO refuses a word, the capture
stops at that word, and the core's capture deadline marks the frame
invalid.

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
pattern never counts as an error. ``parity_errors`` counts every lane-word
error while the monitor runs and is cleared only by a side reset.

Training
--------

A ``train_start`` from the core restarts training of all 17 lanes of the
side, whatever it was doing. The sequence is:

1. All delays are loaded with tap 0 and all bit offsets are cleared.
2. For each tap from 0 to 127 every lane skips two words, then checks
   ``TRAIN_DWELL`` words against the first word of the dwell. A tap is
   clean when all of them match.
3. Each lane keeps the widest run of clean taps that all gave the same
   word, and an eye of at least 8 taps (200 ps) is required.
4. The delays are loaded with tap 0 again and each lane is stepped up to
   the centre of its run.
5. Up to 24 times, each lane whose word is not ``24'hFFF000`` slips its
   boundary one bit later, and waits two words.
6. Two words after the last check, ``trained`` is set when every lane
   found an eye and the pattern, and the word strobe is placed from the
   frame lane's phase.

At the default dwell of 64 words a training takes 128 x 67 words plus the
centring and slipping, about 0.44 ms. At the largest dwell of 255 words it
takes 1.7 ms.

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
is taken only outside training and while no frame is being sent,
otherwise it is refused and ``FE_SPI`` bit 31 reads busy. The last byte
received is kept for ``FE_SPI`` bits 7:0.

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
stages, one in every lane, every FIFO slice, the training sequencer, the
parity monitor, the capture control, the settings crossing and the other
crossings. Each copy asserts with the side reset and releases two
``sclk`` cycles after it, all on the same edge, to avoid one reset net
that reaches every flip-flop of the side. A ``train_start`` or ``fire``
that arrives in those two cycles is dropped, as one during the reset is.

The CLKDIVF is never reset. A side reset therefore never stops ``sclk``,
which the clock monitor would otherwise take for a lost clock, and whose
return would reset the side again.

The ECLKSYNCB ``STOP`` and the CLKDIVF ``RST`` are not used for the
start-up synchronization that Lattice recommends for several dividers,
because each side has one divider and the word boundary is found in the
fabric.

Timing budget of the capture
----------------------------

A bit lasts 2083 ps. Training centres every lane in its own eye, so the
static skew between lanes, the board traces and the edge-clock tree is
removed and only the dynamic terms below share the bit.

=======================================  =========  ========================
Term                                     Value      Source
=======================================  =========  ========================
Bit period                               2083 ps    480 Mb/s
Transmitter jitter and duty-cycle error  200 ps     *(assumed)*
IDDRX2F setup plus hold                  642 ps     *(assumed)*
Edge clock jitter                        50 ps      *(assumed)*
Tap step, half of 25 ps                  13 ps      *(assumed)*
Drift after training                     100 ps     *(assumed)*
Remaining margin                         1078 ps    539 ps each side
=======================================  =========  ========================

The static skew that training can take out is set by the delay range and
the word strobe. The delay covers 127 taps, or 3.2 ns *(assumed)*, which
is more than one bit, and the strobe takes any skew between 8 bits ahead
and 11 bits behind the frame lane. The interface allows less than one bit
*(assumed)*. The drift term must hold between trainings, which happen
only after a fault. It has not been checked against data-sheet figures
for temperature.

Measured figures
----------------

Synthesis uses ``synth_ecp5 -nowidelut``. Each side also uses 17 DELAYF,
17 IDDRX2F, one ECLKSYNCB and one CLKDIVF. The ``lane_side`` rows come
from the out-of-context synthesis of ``time_side.sh`` at ``6a79a56``, which
keeps the hierarchy as the full flow does, and they include the 102
flip-flops of the I/O stand-ins. The ``link_train`` row comes from its own
out-of-context synthesis and the ``clock_monitor`` row from the full
synthesis.

=================  ====  =====  ===========  ========  ====  ======
Unit               LUT4  CCU2C  DPR16X4 RAM  FF        EBR   MULT18
=================  ====  =====  ===========  ========  ====  ======
``lane_side`` L    3198  509    99           5461      0     0
``lane_side`` R    3191  502    99           5458      0     0
``link_train``     144   45     0            130       0     0
``clock_monitor``  69    31     0            125       0     0
=================  ====  =====  ===========  ========  ====  ======

At ``3f09171``, before the offer register and the merged empty flag, the
sides had 3212 and 3203 LUT4, the same carry and RAM cells, and 17 fewer
flip-flops each.

Cost of a side
~~~~~~~~~~~~~~

The architecture plans 2,550 LUTs a side. The full synthesis at ``6a79a56``
(``make synth``) gives 4,548 for the left side and 4,532 for the right,
against 4,569 and 4,543 at ``3f09171``, counting a CCU2C and a DPR16X4 cell
as two LUTs each, as ``build/synth/units.txt`` does. After ``make synth``,
``python3 tests/unit/link/side_cost.py`` reads the synthesized netlist and
gives the rows below for the left side (``--side 1`` for the right).
It counts every instance below ``lane_side``, and it charges each LUT and
carry cell of a lane, and of the side's own logic, to the registers and
submodule inputs that it feeds. A cell that feeds several parts is shared
out evenly between them.

=============================================  =====  =========  ======  ========
Part                                           Count  LUTs each  LUTs    FFs each
=============================================  =====  =========  ======  ========
Lane receiver (``lane_rx``)                    17     163        2,771   220
FIFO slice, 105 bits                           1      118        118     252
FIFO slice, 96 bits                            3      113        339     234
Descrambler                                    1                 412
Parity error counters                          17     24         410
Error window and total                         1                 194
Training sequencer                             1                 144
Capture control, status, settings, parity      1                 142
Crossings (``sync_word``, ``sync_pulse``)      6                 18
Total                                                            4,548
=============================================  =====  =========  ======  ========

The lane dominates. Of its 163 LUTs, the eye search takes 85 (44 for the
run tracking, 41 for the dwell compare of the word with its reference),
the centring takes 26 (the run centre and its compare with the step
count), the word take with its pattern match and byte parities 24, the
gearbox and bit slip 22, and the delivery, the word timer and the control
copies 6. Training alone therefore costs about 111 LUTs in every lane,
1,900 a side, which the plan did not allow for.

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
  and a tap lasts at least three words. This would save most of the 44
  LUTs of each lane but one, about 700 a side.
* Error counts kept in distributed RAM and updated a few lanes at a time
  over the six ``sclk`` cycles of a word, which would replace most of the
  410 LUTs of the counters.
* The descrambling XOR folded into the carry cells of the conditioner's
  offset subtraction, which would save most of the 412 LUTs of the
  descrambler but changes the interface between the units.

Even with all three the side would stay above 2,550 LUTs, because the
lanes' dwell compare, centring, word take and gearbox alone come to about
1,900.

Timing out of context
~~~~~~~~~~~~~~~~~~~~~

Out-of-context timing uses ``nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --placer static``. Because the I/O primitives
cannot be placed out of context, ``lane_side`` is timed with the stand-ins
of ``tests/unit/link/placement/ooc_stubs.v`` (the DELAYF becomes a wire,
the IDDRX2F four flip-flops on ``sclk``). Run
``sh tests/unit/link/placement/time_side.sh SIDE SEED`` for one side. It
constrains ``sclk`` to 160 MHz and ``clk_core`` to 120 MHz, a third above
their clocks, and fails when either misses its target after routing.
nextpnr reports ``sclk`` under the name ``pad_clk``, because the stand-ins
pass the forwarded clock straight through. The figures below are for
seeds 1 and 2, before the offer register (``3f09171``) and after it
(``6a79a56``). The ``link_train`` and ``clock_monitor`` rows are earlier
figures of units that have not changed since, and were not run again.

=================  =============  =========  ====================  ====================
Unit               Clock          Target     Fmax at 3f09171       Fmax at 6a79a56
=================  =============  =========  ====================  ====================
``lane_side`` L    ``sclk``       160 MHz    166.4 and 197.9       191.8 and 201.8
``lane_side`` L    ``clk_core``   120 MHz    271.7 and 214.8       233.6 and 241.1
``lane_side`` R    ``sclk``       160 MHz    184.2 and 194.3       189.6 and 175.0
``lane_side`` R    ``clk_core``   120 MHz    231.6 and 255.4       216.2 and 270.5
``link_train``     ``clk_core``   120 MHz    245.4 and 277.9
``clock_monitor``  ``clk_ref``    120 MHz    141.5
``clock_monitor``  ``sclk``       120 MHz    338.2, slower side
=================  =============  =========  ====================  ====================

Before, the ``clk_core`` limit of every run was the take, from one slice's
valid or hold flag through the AND of the four slices to another slice's
take register, or once from the hold flag into a slice's empty flag. After,
it is the early valid flag of one slice into the side's offer register
(3.7 to 4.6 ns, of which 1.1 to 1.3 ns is logic). This path has one more
LUT than the old one but runs only from a slice to the side, and no
``clk_core`` path joins two slices any more. The ``sclk`` limit lies in the
training sequencer, from the dwell setting through the dwell compare to
the state enables, or in the capture start compare of the frame counter.
The ``sclk`` logic did not change, so its spread between the two commits is
placement noise.

These figures cannot show the spread of the lanes and slices on the die.
Every net between the central logic and a lane therefore runs from one
flip-flop to another with no logic on the way, and every enable and reset
inside a lane comes from the lane's own flip-flops. ``cap_ready`` and the
read decision never reach the output registers or the RAM addresses of a
slice. The eye threshold tests the high bits of the best run length
instead of a compare, so it needs no carry chain, and the parity of a word
and its check against the reference are each registered as three byte
results before they are joined. The full place and route has not been run
on these changes.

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
handshake synchronizers are not disturbed this way. The training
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
