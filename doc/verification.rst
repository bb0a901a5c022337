Top-level verification
======================

The top-level testbench drives ``gmunden_top`` at its pins only. Models of
the front-end board, the SDRAM and the USB bridge surround it, a scenario
file tells the testbench what to do and when, and every word that crosses a
pin is logged. A Python checker then reads the logs, recomputes every frame
with the bit-exact model of :doc:`model` from the samples that were really
sent, and compares every header and payload word bit for bit. The design is
simulated at full size in Verilator 5 with ``--timing``, together with the
primitive models in ``sim/ecp5``. Figures marked *(assumed)* come from data
sheets or from the board's own definition and have not been measured.

Testbench
---------

===========================  ==================================================================
File                         Content
===========================  ==================================================================
``tests/tb/tb_top.sv``       clocks, the design, the models, the scenario runner and the logs
``tests/tb/fe_board.sv``     front-end board: sampling, both sides' LVDS lanes, SPI slave,
                             fault injection
``tests/tb/sdram_model.sv``  16M x 32 SDR SDRAM with timing assertions and a board trace
``tests/tb/usb_host.sv``     245-mode bridge chip and host, upstream log, command queue
``tests/tb/scenario.py``     scenario parser and register map
``tests/tb/run.py``          runs scenarios side by side, then checks them
``tests/tb/check.py``        log checker
``tests/cases/tb/*.scn``     scenarios
===========================  ==================================================================

``clk_ref`` runs at exactly 25 MHz, so the core clock is exactly 90 MHz and
a core cycle count can be compared with a time at the pins. ``usb_clk`` runs
50 ppm slow.

Front-end board
~~~~~~~~~~~~~~~

One clock drives both sides. Bit ``k`` of the left side starts at::

    t(k) = t0 + k * Tb * (1 + ppm * 1e-6) + A * sin(2 pi k Tb / P)

with ``Tb`` = 1/480 MHz. The scenario sets the offset ``ppm`` against
``clk_ref`` and the slow drift by its amplitude ``A`` and period ``P``. The
right side follows the same times shifted by a fixed skew. The forwarded
clock toggles in the middle of every bit, so the data edges are centred
between clock edges. Every lane belongs to one of four skew groups at -0.28,
-0.09, +0.07 and +0.26 bit, and every edge carries up to 20 ps of random
jitter. These figures are *(assumed)*, within the interface's limit of one
bit of skew per side.

The ADC takes the sample of word ``n`` 100 ns *(assumed)* before the word's
first bit leaves. For each sample instant the model takes the time since the
latest ``laser_fire`` rising edge at the pin, in samples, rounds it to the
nearest sixth and picks that phase slice and sample of the phantom file
written by ``model/phantom.py``. Outside the 640 stored samples it sends
baseline noise, the sum of three uniform integers from ``-noise`` to
``+noise`` (4.5 LSB rms at the default of 4). A quiet channel can be set to
a constant code instead.

Words are scrambled, carry their parity on the frame lane and switch to
``24'hFFF000`` in test-pattern mode, as in :doc:`interface`. The scrambler
word is taken as ``g(n mod 256)``, because the frame lane carries only
``n[7:0]``. The SPI slave samples ``fe_spi_mosi`` on rising ``fe_spi_sclk``
edges, takes a frame only when ``fe_spi_cs_n`` rises after exactly 16 bits,
and treats bit 15 set as a read, which it answers on ``fe_spi_miso`` during
the data byte. Register 0x01 bit 0 selects the test pattern from the next
word on. ``fe_reset_n`` low clears the SPI registers and leaves the stream
running, since a clock at the connector means the front end is streaming.

The testbench flags a select with the clock high, a clock period below
170 ns (5.625 MHz is 178 ns) and a frame of other than 16 bits.

Faults are injected per side. A stopped side holds its clock low and its
lanes still. A chattering side toggles its clock every 0.2 to 1.2 ns at
random, far outside the clock monitor's window. A restored side resumes at
the word that the free-running front end has reached. A slip shifts one
lane's bit stream by one bit, late (+1) or early (-1), and stays until it
is slipped back.

SDRAM
~~~~~

The SDRAM model decodes commands on the rising edge of ``sdram_clk`` and
checks the figures below. The design's output registers switch exactly at
their clock edge in simulation, and every signal that the FPGA drives would
reach the part with the same delay, so the part samples its inputs at the
``sdram_clk`` edge as it sees it. Only the read data are delayed. A word
read at an edge is valid at the FPGA's data pads from ``D`` + tAC to ``D``
+ T + tOH after that edge, where ``D`` is the pad-to-pad delay of the read
budget in :doc:`frame_buffer` (the clock to pad of ``sdram_clk`` and the
board trace both ways). ``D`` is 5.9 ns (4.5 ns clock to pad and 0.7 ns
each way) unless a scenario sets it.

The ``IDDRX1F`` model has no setup or hold, so the model moves the FPGA's
input setup and hold at the pad into the read data itself. It drives
``32'hDEADBEEF`` on a pin from tOH less the hold time after the next edge
until tAC plus the setup time, and the word only in between. Each pin also
has a fixed skew, one of eight steps spread evenly over 0.35 ns and centred
on ``D``, with every step in every byte (pin ``b`` takes step ``5b mod
8``). With the budget's grade-7 figures this leaves each pin an eye of
3.04 ns and all 32 pins a common window of 2.69 ns, 107 or 108 taps, as
the budget assumes for the part. A read word taken outside that window
shows up in the payload or fails the calibration.

The model also logs what the read calibration needs to be judged. It
measures the lag of ``sdram_clk`` behind the controller's clock (the last
change of a control pin before each ``sdram_clk`` edge) and logs the common
window of the read period. From these the checker works out which input delay
taps take every word inside its window (25 ps a tap in the ``DELAYF``
model, *assumed*). It counts the reads of the training burst (row 4096 of
bank 0) after each initialization and checks the 72 words written there
against :doc:`interface` before the first of them.

==========================  ==============================================================
Check                       Rule
==========================  ==============================================================
tRCD, tRP, tRRD             15 ns from activate to read or write, precharge to activate or
                            refresh, activate to activate
tRAS                        37 ns from activate to precharge
tRFC                        60 ns from refresh to any activate or refresh
refresh                     8192 every 64 ms, at most 8 postponed *(assumed)*
initialization              100 us of clock *(assumed)*, precharge all, two refreshes, then
                            the mode register, before any other command
mode register               CAS latency 3, sequential bursts of 1, 2, 4, 8 or a full page,
                            reserved bits zero, no auto precharge with a full page
bank state                  no read or write on a closed bank, no activate on an open one,
                            no refresh or mode set with a bank open
output timing               tAC 5.4 ns, tOH 2.7 ns *(assumed)*
pad-to-pad delay ``D``      4.5 ns clock to pad and 0.7 ns each way unless set, the middle of
                            3.5 to 5.5 ns and 0.6 to 0.8 ns *(assumed)*, scenario settings
                            ``sdram_pad_ps``, or ``sdram_tco_ps`` and ``sdram_board_ps``
FPGA setup and hold         1.1 and 0.66 ns at the pad, the grade-7 figures *(assumed)*,
                            scenario settings ``sdram_setup_ps`` and ``sdram_hold_ps``
bit-to-bit skew             0.35 ns in eight steps *(assumed)*, scenario setting
                            ``sdram_skew_ps``
training burst              the 72 words of :doc:`interface` at row 4096 of bank 0 before
                            its first read
stuck bit                   a bit forced high in every word read, scenario setting
                            ``sdram_stuck_bit`` (off unless set)
==========================  ==============================================================

Bursts wrap within the row, and a full page runs until it is ended by a
burst terminate, a precharge or another read or write. Write data and byte
masks are taken with the command and on each following edge, and read masks
act two cycles later.

Bridge
~~~~~~

The bridge model takes an upstream word on every rising edge of
``usb_clk`` where ``usb_wr_n`` and ``usb_txe_n`` are both low, checks that
``usb_be`` is ``4'hF`` and logs it. It drives ``usb_data`` from the cycle
after it samples ``usb_oe_n`` low, and gives up a downstream word on an edge
where ``usb_oe_n``, ``usb_rd_n`` and ``usb_rxf_n`` are all low. Host stalls
hold ``usb_txe_n`` high for a set time, and random stalls hold it high for 4
to 63 edges, never fewer than the 4 that the design's replay needs. A
scenario can also set a fixed pattern, ``usb_txe_n`` low for ``k`` edges and
high for ``h`` in turn, with ``h`` at least 4. The pattern runs on through
stalls, which can only lengthen its high runs. Once ``usb_txe_n`` rises the
model holds it high for at least 4 edges, also where a pattern is changed
or turned off in a high run. While ``usb_reset_n`` is low both flags are
high.

Logs
~~~~

Every run writes three logs to ``build/tb/runs/<scenario>/``, each line
beginning with a tag and the time in picoseconds.

=================  =======  ====================================================================
Log                Tag      Content
=================  =======  ====================================================================
``capture.log``    ``W``    absolute word number, sample time, left and right send times,
                            counter, the 64 raw samples; every word sampled within 40 us
                            after a fire
``upstream.log``   -        every upstream word
``events.log``     ``F f``  ``laser_fire`` rising and falling edges
\                  ``V``    ``laser_lambda`` at each rising ``laser_fire`` edge and how long
                            it had been shown
\                  ``L G``  ``laser_lambda`` and ``status_led`` changes
\                  ``C D``  commands queued (index, direction, address, data, flags) and
                            downstream words moved
\                  ``S``    SPI frames received
\                  ``E``    faults injected, stalls, interlock
\                  ``X``    assertions of the models and the runner
\                  ``M Z``  SDRAM statistics and the end of the run
=================  =======  ====================================================================

Scenarios
---------

A scenario is a text file of settings and actions, run in order. Times take
a unit (``ns``, ``us``, ``ms``, or ``cycles`` of the 90 MHz core clock), and
registers are named as in :doc:`interface` or given as addresses.

================================  ===========================================================
Action                            Effect
================================  ===========================================================
``set NAME VALUE``                front-end offset and drift, skews, noise, seed, phantom,
                                  pitch, SDRAM clock to pad, board trace, pad-to-pad delay
                                  and stuck bit, the build (``sdram_calibrate``), time limit
``write REG VALUE``               register write
``read REG [expect V [mask M]]``  register read, checked when an expected value is given
``reads N REG [REG ...]``         N reads queued at once, taking the registers in turn
``arm``, ``raw``                  write ``CONTROL`` with 1 or 3
``poll REG MASK VALUE TIME``      read until the masked value matches, or fail
``delay TIME``                    wait
``wait_fire TIME``                wait for the next rising ``laser_fire``
``after_fire TIME``               wait until TIME after the latest rising ``laser_fire``,
                                  or fail if that time has passed
``wait_frames N TIME``            wait until N frame packets have arrived
``wait_valid TIME``               wait for the next whole frame without the invalid flag
``wait_sent TIME``                wait until every queued command has left
``wait_answer TIME``              fail unless the scenario's last command is answered within
                                  TIME of being queued (matched by address and direction)
``wait_upload TIME``              wait until a frame packet has started and not yet ended
``wait_words N TIME``             wait until N more upstream words have moved, or fail after
                                  TIME
``wait_init TIME``                wait for the next SDRAM initialization (its mode set)
``wait_training N TIME``          wait until the SDRAM has read the training burst N times
                                  since its last initialization
``kick TIME``                     write ``WATCHDOG_KICK`` at this period in the background
``interlock open|closed``         drive ``interlock_n``
``stall TIME``                    hold ``usb_txe_n`` high
``random_stalls N``               start a random stall in N edges of 1000
``txe_pattern K H``, ``... off``  ``usb_txe_n`` low for K edges and high for H (at least 4) in
                                  turn, from the next edge
``fe stop|chatter|restore SIDE``  fault or restore a side's clock
``fe slip SIDE LANE +1|-1``       slip one data lane
``fe quiet CHANNEL CODE``         hold a channel at a constant code, ``fe quiet off`` ends it
``reset DOMAIN``                  ``RESET_REQUEST`` for left, right, sdram, bridge or core
``random_writes N SEED``          N random frame-shaping writes, each at a random time
                                  5 to 380 us after a fire
``expect QUANTITY OP N``          a count the run must reach (frames, valid_frames,
                                  invalid_frames, raw_frames, image_frames, checked_frames,
                                  lost_flags, cut_packets, fires)
``expect NAME``                   a calibration outcome, see below
``expect_failure frames``         the run must fail its frame checks, and only those
``mark N``                        write a marker into the event log
``end TIME``                      end the run after a last wait
================================  ===========================================================

Every scenario closes the interlock, keeps the watchdog alive with kicks,
sets ``TRAIN_DWELL`` to 16 and ``PULSE_PERIOD`` to 36000 before the sides
finish their power-on training, waits for both sides trained, their clocks
present and the SDRAM ready, and arms. ``DELAY_OFFSET`` is set to -14 (-8
in ``random_writes``), which
matches the advance of 1.65 to 1.75 samples measured from the fire edge to
the first captured sample with this board model, so the phantoms are imaged
in focus.

Commands queued within 30 us after a reset request may lose their
response, and the checker then checks only the status of those that are
answered. A scenario queues 20 or 40 reads at once behind every reset, so
``usb_rxf_n`` stays low through the reset and the design is offered a
command in every cycle, including the first cycle after the reset ends. At
least one of them must be answered.

====================  ====  ==================================================================
Scenario              CI    Content
====================  ====  ==================================================================
``smoke``             yes   training, ID and version, an unknown address, a write to a
                            read-only register, one raw-trace frame and one image frame of
                            the ``points`` phantom
``faults``            yes   ``disk`` phantom, -80 ppm and 2.5 ns of drift, random host stalls,
                            quiet channels 10 (+200) and 42 (-300) whose lanes slip one bit
                            late on the left and early on the right in one capture, then the
                            held-off slot and a valid frame
``resets``            no    each domain reset alone in mid-traffic (bridge during an upload,
                            left and right during a capture, SDRAM while a frame is written,
                            core during a capture), each followed at once by queued reads
``random_writes``     no    ``bottom`` phantom, three wavelengths, ``DELAY_OFFSET`` -8 (index
                            -1 at depth 0, reads past 511 on the outer lines), 14 random
                            frame-shaping writes in mid-frame
``replug``            no    250 ppm, both clocks chattering for 300 us, then the left clock
                            stopped for 2 ms, each in a capture
``safety``            no    the interlock opened 100 us after a fire, then the watchdog left
                            to expire with a 300 us timeout, each followed by re-arming
``stall``             no    a 4 ms host stall with frames buffered in the SDRAM, then the
                            drain
``stall_100ms``       no    a 100 ms host stall at 2 kHz, 200 frames buffered
``cal_early``         yes   one image frame at the early end of the read budget's pad-to-pad
                            delays (4.70 ns), reads through the power-up wait and across the
                            end of the calibration
``cal_late``          yes   the same at the late end (7.87 ns)
``cal_fail``          yes   one data bit stuck high, so no tap passes, then an arm
``cal_edge``          no    the same as ``cal_early`` at 6.58 ns, where the whole window lies
                            against tap 0
``cal_bypass``        no    ``cal_late`` on the bypassed build, an expected failure
``cal_bypass_early``  no    ``cal_early`` on the bypassed build, an expected failure
``cal_reset``         no    a frame, an SDRAM reset, a second one halfway through the
                            calibration that follows, then imaging with reads across the end
                            of the next calibration
``bridge_txe``        yes   a register read under each ``usb_txe_n`` pattern of 5, 4, 3, 2 and
                            1 low edges and 4 high, each answered within 5 us, then a frame
                            packet that must move 100 words within 100 us under each
                            pattern in turn, and both frames whole
``slot_writes``       yes   ``LAMBDA_SETTLE`` and ``PULSE_PERIOD`` written once in each of 11
                            slots, at set core cycles after the fire (below)
====================  ====  ==================================================================

Writes in mid-slot
~~~~~~~~~~~~~~~~~~

``slot_writes`` arms with two wavelengths and writes once in each slot,
timed with ``after_fire`` from the fire that opens it. A write reaches the
register file about 15 core cycles after it is queued, or up to 500 while a
frame packet is going up. The wavelength point is the cycle of the slot at
which ``laser_lambda`` changes, ``PULSE_PERIOD - 2 - LAMBDA_SETTLE``.

====  =====================  ========================  ==========  ===========================
Slot  Written before it      Write                     Cycle       Against the points
====  =====================  ========================  ==========  ===========================
1     36000, 900             ``LAMBDA_SETTLE`` 34000   8412        past 1998, before 35098
2     36000, 34000           ``LAMBDA_SETTLE`` 900     35900       just before the fire
3     36000, 900             ``LAMBDA_SETTLE`` 34000   18934       past 1998, before 35098
4     36000, 34000           ``LAMBDA_SETTLE`` 900     500         before both
5     36000, 900             ``LAMBDA_SETTLE`` 34000   35040       just before 35098
6     36000, 34000           both, 900 and 40000       20000       past 1998, before 39098
7     40000, 900             ``PULSE_PERIOD`` 36000    36500       past the new slot length
8     36000, 900             ``PULSE_PERIOD`` 40000    1000        before both
9     40000, 900             ``PULSE_PERIOD`` 36000    37453       past the new slot length
10    36000, 900             ``PULSE_PERIOD`` 40000    35900       past 35098, before 39098
11    40000, 900             ``PULSE_PERIOD`` 36000    39600       past 39098, just before
                                                                   the fire
====  =====================  ========================  ==========  ===========================

A design that applies such a write at once misses the wavelength change in
slots 1, 3, 5, 7 and 9, so their fires show the previous wavelength under
the new one's header. In slot 11 it fires as soon as the write lands, 518
cycles after the change. Slots 1, 3, 5, 7 and 9 are each followed by one in
which that design would still show the right wavelength, so each fault
shows on its own.

Read calibration
~~~~~~~~~~~~~~~~

The ``cal_`` scenarios check the read calibration of :doc:`interface` from
the pins. The SDRAM model moves its read eye with the pad-to-pad delay
``D`` (``sdram_pad_ps``), and the checker works out from the model's window
record which delay taps pass, so the calibrated tap and width can be
compared with the taps that really pass. With ``sdram_clk`` 2.813 ns behind
the controller's clock (the lag that the model measures), the word that
the part sends at an ``sdram_clk`` edge is taken 15.937 ns after that
edge, less the input delay ``d``, and all 32 pins pass for::

    6.572 - D  <=  d  <=  9.262 - D    (ns)

The scenarios take ``D`` from the budget's range of 4.70 to 7.87 ns:

======================  ========  ==================  ===========
Scenario                ``D``     passing taps        centre
======================  ========  ==================  ===========
``cal_early``           4.70 ns   75 to 127, cut      101
``cal_late``            7.87 ns   0 to 55, cut        27
``cal_edge``            6.58 ns   0 to 107, whole     53
other scenarios         5.90 ns   27 to 127, cut      77
======================  ========  ==================  ===========

At both ends of the range the sweep cuts the window, as the budget expects.
In ``cal_edge`` the whole window lies against tap 0 and opens 8 ps before
it.

A second testbench, built with ``SDRAM_CALIBRATE`` 0, runs the scenarios
that set ``sdram_calibrate`` to 0 (``make -C tests/tb build-bypass``). It
keeps ``gmunden_top``'s own ``SDRAM_STATIC_TAP`` (65, 1.625 ns) and logs
it. That tap passes only for ``D`` from 4.947 to 7.637 ns, so it misses
the window by 0.25 ns at 4.70 ns and by 0.23 ns at 7.87 ns. ``cal_bypass``
and ``cal_bypass_early`` run ``cal_late`` and ``cal_early`` there, and
their frames must arrive corrupted. Each declares this with
``expect_failure frames``. Its frame checks are then reported as
``XFAIL`` and the run passes only if frame packets arrived, one of their
header or payload checks failed and no other check did.

A scenario that reads across the end of a calibration waits for the 120th
read of the training burst and then queues 300 reads of ``STATUS``,
``SDRAM_CAL`` and ``RING_FREE``, so the register file is offered a command
in the first core cycle with ``STATUS`` bit 10 high. A probe in the
testbench (``CAL_PROBE``, left out of the netlist build) logs the core cycles
in which ``sdram_ready`` and bit 16 of ``sdram_calibration`` reach the
register file and every command that the register file accepts.

=============================  ===================================================================
Expectation                    Rule
=============================  ===================================================================
``calibrated``                 the last ``SDRAM_CAL`` read shows bit 16 alone of bits 18 to 16,
                               its width is the width of the model's run of passing taps and its
                               tap is that run's centre, each within one tap, and the last
                               calibration read the training burst at least 128 times
``calibration_failed``         the last ``SDRAM_CAL`` read shows bit 17 alone and a width of 0,
                               the last ``STATUS`` read bit 11 without bit 10, at least 128
                               training reads, and no ``laser_fire`` edge although the host armed
                               more than one pulse period before the end
``calibration_count_rises``    the count in the last ``SDRAM_CAL`` read is above the count read
                               before the first SDRAM reset
``first_cycle_access``         at every rise of ``sdram_ready``, a command was waiting in that
                               cycle and the first command accepted from then on is answered with
                               status 0 (``STATUS`` bit 10 set and bit 11 clear, ``SDRAM_CAL``
                               calibrated, or still running with no fields if it was accepted
                               before bit 16 arrived); no ``STATUS`` read accepted from then on
                               shows bit 10 low, and none accepted more than 8 cycles before it
                               shows it high; every change of bit 16 follows a change of
                               ``sdram_ready`` to the same level within 9 core cycles
``window_at_edge``             the model's run of passing taps starts at tap 0 or ends at tap 127
                               and is not the whole sweep
``static_tap_misses``          the bypassed build's static tap lies outside every run of passing
                               taps
=============================  ===================================================================

Every ``SDRAM_CAL`` read of a calibrating build must also agree with its
field rules (no fields of an earlier calibration shown during one, a tap at
the centre of a run that fits in 0 to 127, a width of 0 after a failure, a
count that never falls). In the bypassed build every read must show 0 or
exactly the static tap with bit 16, and one must show the tap. No
``STATUS`` read may show bits 10 and 11 together. A ``RING_FREE`` read
must read 0 when ``sdram_ready`` is low from 8 core cycles before its
acceptance to 8 after, which takes in the power-up wait, every calibration
and a failed one.

These are the answers of :doc:`interface` that the scenarios hold the
design to:

* In the bypassed build ``SDRAM_CAL`` reads 0 until the part is
  initialized, then the static tap with bit 16 and a count of 0.
* A failed calibration counts as completed. :doc:`interface` does not say
  so in as many words, but it keeps the outcome of the last calibration
  that ended, failed or not, and leaves out only one cut short.
  ``cal_fail`` expects ``SDRAM_CAL`` 0x01020000 (count 1, failed, tap 0,
  width 0). A calibration cut short by an SDRAM reset is not counted
  (``cal_reset`` reads a count of 1 in the calibration after the cut one).
* ``RING_FREE`` reads 0 through the power-up wait as well as during the
  calibration. ``cal_early``, ``cal_late`` and ``cal_edge`` read it 10 times
  before the training burst is written.

Checks
------

The checker prints a line for every check as it goes and ends with
``N passed, N failed``. A check that cannot run, a missing log or record,
an unparsed line, a crash of the checker or a run that hits its time limit
counts as a failure.

========================  ===================================================================
Check                     Rule
========================  ===================================================================
run end                   the simulation ended normally, no model assertion fired, the
                          SDRAM statistics are present
front-end timebase        the logged send times agree with the formula above within 2 ps
packet framing            every packet starts with ``0xA5``, has its declared length and a
                          trailer with ``0x5A`` and bits 15:2 zero
sequence numbers          start at 0 and count every packet
cut packets               an abort or padded trailer only after an SDRAM, bridge or core
                          reset
responses                 every command answered in order (a response may be missing only
                          near a reset), with the status and data of the register map: reset
                          values, read masks, status 1 and data 0 for an unknown address,
                          status 2 for a write to a read-only register
frames and fires          each frame is paired with a ``laser_fire`` edge through its core
                          cycle counter, and every fire has a frame unless a reset could
                          have lost it
laser pins                fire width of ``FIRE_WIDTH`` cycles, a ``V`` record at every fire,
                          the settle time of each fire (see below), wavelengths 0, 1, ... in
                          a group, restarted after a slot that did not fire
wavelength at the fire    ``laser_lambda`` at each fire equals the wavelength in the header
                          of the frame paired with that fire; a fire whose frame never
                          arrives has its settle time checked only
settings sequence         the header's number agrees with the frame-shaping writes before
                          the fire
flags                     no flag unless a fault touched the capture, then invalid with a
                          clock or lane bit of a faulted side (the lane bit for a slip),
                          and a zero payload
pulse index               steps by the number of slots between the fires (each slot of the
                          period before or after a write between the fires), and skips
                          slots only where a fault, reset, training or disarm came first
core cycle counter        steps by the number of core cycles between the fires, within one
fire latch                see below
header                    all 8 words as the model gives them, with zero parity errors
payload                   16,384 words bit for bit, image or raw trace by the header's type,
                          and a cut packet up to its last word that is not padding
sent once                 no frame arrives twice
raw request               the first or second fire after the request is a raw-trace frame,
                          and the next two are not
lost flag                 set on the first frame after every SDRAM reset, and on no other
safety                    no fire from 10 us after a clock stop, chatter, lane slip,
                          interlock opening or watchdog expiry until one pulse period
                          later or the recovery, whichever is later (pattern off after the
                          restore, or the next arm)
access after a reset      one of the commands queued behind a reset request is answered
replug                    a valid frame within 10 ms after a clock is restored
expectations              the scenario's ``expect`` lines and expected read values
========================  ===================================================================

Settings at a fire
~~~~~~~~~~~~~~~~~~

Commands execute in order, so the settings of a frame are those written by
a prefix of the command list. A command is certainly in force at a fire if
its response left before the fire, and certainly not if its last word
reached the design after it. Every prefix in between is tried, and only
those whose count of frame-shaping writes since the previous fire gives the
header's ``SETTINGS_SEQ`` are kept. The payload must match one of them. A
core reset returns the registers to their reset values and the sequence to
zero.

Settings in a slot
~~~~~~~~~~~~~~~~~~

:doc:`interface` does not say from when a write of ``PULSE_PERIOD``,
``LAMBDA_SETTLE`` or ``WAVELENGTHS`` holds. The checker takes the settings
written before a slot began as in force for the whole slot, and accepts
either value for a slot during which one of them was written. The slot is
taken to begin one period before its fire, the longest of the candidates,
and the candidates run from the commands answered before that time to the
commands accepted before the fire.

With a single candidate, a ``laser_lambda`` change inside the slot must come
``LAMBDA_SETTLE`` cycles before the fire, within half a cycle. Where the
level was already shown when the slot began, or several candidates remain,
it must have been shown for at least the smallest of their settle times. A
settle time past the period, which changes the wavelength right after the
previous fire, needs the period less 2 and less the fire width.

Fire latch
~~~~~~~~~~

The checker places the fire edge on the left side's word timeline at the
pins, as a fractional word number ``X``, and the latched pair as
``Y = n_f + p/6``, with ``n_f = n_s - 4``. The difference ``Y - X``, in
``sclk_l`` cycles, must lie between -8.8 and +5.7 for every frame, and its
spread over a run must stay within 2.1 cycles.

The upper bound is the latest that the request can arrive. ``fire_out``
leaves one core cycle after the fire, its toggle takes at most one more,
and the two-flop synchronizer adds two ``sclk_l`` cycles and up to one of
phase, in all 5.7 cycles. The lower bound is the most that the word timer
can lag the pins, one word of gearbox plus 2.8 cycles of DELAYF, IDDRX2F
and registers. The latched position jumps in steps of one cycle and the
request's arrival can move by one more, so the spread is one cycle plus the
synchronizer's cycle of phase, plus 0.1 cycle for drift and jitter. The
runs so far gave -1.46 to -2.42 cycles.

Running
-------

You build and run the CI scenarios (``smoke``, ``faults``,
``resets_short``, ``resets_short_core``, ``slot_writes``, ``cal_early``,
``cal_late``, ``cal_fail`` and ``bridge_txe``) with::

    make -C tests/tb ci

and every scenario with ``make -C tests/tb all``, which also builds the
bypassed testbench in ``build/tb_bypass`` (``make -C tests/tb
build-bypass``). The bypassed build is
kept out of CI because its build alone would add two minutes or more.
``make -C tests/tb run S=resets`` runs one. ``SET="name=value"`` overrides a scenario setting, for
example ``SET="sdram_pad_ps=7870"`` for the late end of the read budget. ``NETLIST=1`` builds the
testbench around the synthesized netlist and ``COVERAGE=1`` a line-coverage
build, each in its own folder. Seven simulations run side by
side (``SIM_JOBS``, nine for ``make coverage``), each on one core, and the
checks follow in order. After the CI
scenarios the smoke log is copied with bit 0 of payload word 1000 flipped,
and the checker must reject the copy. Build products and logs go to
``build/tb``.

The simulation runs single-threaded. A four-thread build ran the smoke
scenario slower (188 s against 164 s), because the timed models and the
design's clock domains leave little parallel work. The simulation advances
6 to 8 us of time a second on this machine, so a frame costs about a
minute.

The testbench is built with ``--no-sched-zero-delay``, and the model's own
code with ``-O2`` instead of Verilator's ``-Os`` (``SIM_OPT`` in
``tests/tb/Makefile``). Verilator 5.046 gives every delay whose value is
computed at run time the scheduling of a ``#0``, and the testbench's clock
and bit delays are all computed but never zero. On the shared machine, with
two builds of the RTL of ``985a2a5`` running ``smoke`` side by side,
``-O2`` took 430 s against 563 s with ``-Os``, and ``-O2`` with
``--no-sched-zero-delay`` 429 s against 508 s with ``-O2`` alone, all 41
checks passing in each. Together that is about 1.5 times the old speed. A
testbench change that relies on a real ``#0`` must drop the option. CI
builds with eight compile jobs (``JOBS=8``), because Verilator splits the
model into one compile unit per job.

=========================  ==========  ============  ===================================
Step                       Simulated   Wall time     Frames
=========================  ==========  ============  ===================================
Verilator build (4 jobs)   -           104 to 140 s  -
``smoke``                  1.5 ms      163 to 208 s  1 raw trace, 1 image
``faults``                 2.3 ms      242 to 323 s  3 (1 invalid)
``resets_short``           5.3 ms      974 s         7 (1 cut), each reset once, on a
                                                     loaded machine (``e7c1c78``); since
                                                     ``2104592`` split in two that run
                                                     side by side, the bridge and link
                                                     resets (12 min) and the SDRAM and
                                                     core resets in ``resets_short_core``
                                                     (about 10 min), loaded, ``11674d0``
``make ci``                -           4.1 min       5, ``smoke`` and ``faults`` side by
                                                     side, about 6 min with a rebuild;
                                                     with ``resets_short`` about 17 min
``bridge_window``          2.5 ms      466 s         1 cut by the bridge reset, which must
                                                     be sent again whole
``resets``                 5.8 ms      735 s         10 (2 cut), 3 pending at the end
``replug``                 5.9 ms      696 s         7 (2 invalid)
``safety``                 3.1 ms      390 s         3
``random_writes``          6.3 ms      859 s         14
``stall``                  8.1 ms      1,062 s       12
=========================  ==========  ============  ===================================

The table's times come from the ``-Os`` build. The calibration scenarios
were timed on the calibrating RTL of ``a9cc3cd``, four side by side at a
load average of 6 to 32 (``2232c93``), and again in ``make ci`` at
``6626810`` with three side by side at a load average of 15 to 24:

=======================  ==========  ============  ====================================
Scenario                 Simulated   Wall time     Frames
=======================  ==========  ============  ====================================
``cal_early``            1.1 ms      185 to 281 s  1 image
``cal_late``             1.1 ms      175 to 280 s  1 image
``cal_fail``             0.8 ms      132 to 191 s  none, no fire
``cal_edge``             1.1 ms      181 to 280 s  1 image
``cal_bypass``           1.1 ms      164 to 281 s  1, corrupted as declared
``cal_bypass_early``     1.1 ms      167 to 290 s  1, corrupted as declared
``cal_reset``            3.1 ms      489 to 748 s  3, 1 with the lost flag
=======================  ==========  ============  ====================================

In ``make ci`` the three calibration scenarios start as ``smoke`` and
``faults`` end and finish before ``resets_short``, so they add no wall
time while ``resets_short`` runs longest. ``make -C tests/tb ci JOBS=4`` at
``6626810`` took 20 min 20 s at a load average of 12 to 24: 224 s to
build, then ``smoke`` 249 s, ``faults`` 380 s, ``cal_early`` 185 s,
``cal_late`` 175 s, ``cal_fail`` 132 s and ``resets_short`` 981 s, three
side by side. In the clean-clone CI run
of ``fb37053``, with the faster build and a load average of 11 to 26 on
the shared machine, the ``tb`` check took 1,619 s: 417 s for the build with
eight jobs, then ``smoke`` 457 s, ``faults`` 601 s and ``resets_short``
1,185 s side by side (``runs/2026-12-21-ci-time.md``).

A 100 ms stall with its 118 ms drain would need about nine hours, and
the top-level ``stall_100ms`` has not been run. The frame-path testbench
below runs the same stall in about 10 minutes.

Results
-------

Each row names the commit whose RTL it ran. The release rows come from
``make release`` run from a clean checkout of ``aa11427`` (RTL of
``985a2a5``), whose coverage build ran the nine scenarios side by side
(``runs/2026-12-21-release-1.0.md``).

=================================  =========  =============  ============================================
Run                                Commit     Result         Notes
=================================  =========  =============  ============================================
``smoke``                          985a2a5    41 passed      both frames bit-exact
``faults``                         985a2a5    45 passed      the slipped capture flagged invalid with the
                                                             right lane fault, no fire in the held-off
                                                             slot, the next frame bit-exact
``resets_short``                   985a2a5    86 passed      each domain reset alone in mid-traffic, a
                                                             register access in the first cycle after
                                                             each
``resets``                         985a2a5    104 passed     every reset answered at once, cut packets
                                                             padded, lost flag after the SDRAM reset, the
                                                             frame whose packet the bridge reset cut is
                                                             sent again in full
``random_writes``                  985a2a5    131 passed     all 14 frames bit-exact with their own
                                                             settings
``replug``                         985a2a5    78 passed      imaging resumed after the restores
``safety``                         985a2a5    49 passed      no fire from the interlock opening or the
                                                             watchdog expiry until the next arm
``stall``                          985a2a5    115 passed     frames bit-exact after a 4 ms stall
``bridge_window``                  985a2a5    60 passed      the frame cut by the bridge reset sent
                                                             again whole
coverage over the nine above       985a2a5    98.3%          3,047 of 3,101 procedural lines
``smoke`` on the netlist           985a2a5    41 passed      every frame bit for bit
``rates``                          985a2a5    220 passed     rate report 16 passed
                                                             (``runs/2026-12-21-rates.md``)
corrupted smoke log                ce48224    rejected       the frame's payload check and the count of
                                                             checked frames fail
``smoke``, SDRAM late corner       64ae5d2    40 passed      clock to pad 5.5 ns, trace 0.8 ns
``smoke``, SDRAM early corner      64ae5d2    40 passed      clock to pad 3.5 ns, trace 0.6 ns
``cal_early`` on the release RTL   bad3b1e    8 failed       no training reads, ``SDRAM_CAL`` answered
                                                             with status 1, ``VERSION`` 0x00010000
``cal_fail`` on the release RTL    bad3b1e    10 failed      ``STATUS`` bit 11 never set, time limit
read window at tap 0, 9,300 ps     d6b8405    30 passed      release RTL, one frame bit for bit
read window at tap 0, 9,360 ps     d6b8405    3 failed       release RTL, header word 0 read as 0
``smoke``                          2232c93    43 passed      calibrating RTL, pad-to-pad delay 5.9 ns
``faults``                         2232c93    47 passed
``resets_short``                   2232c93    89 passed
``cal_early``                      2232c93    37 passed      tap 101, width 53, model run 75 to 127
``cal_late``                       2232c93    37 passed      tap 27, width 56, model run 0 to 55
``cal_edge``                       2232c93    38 passed      tap 53, width 108, model run 0 to 107
``cal_fail``                       2232c93    32 passed      ``SDRAM_CAL`` 0x01020000, no fire
``cal_bypass``                     2232c93    24 passed,     static tap 65 against the run 0 to 55, the
                                              3 XFAIL        frame header corrupted
``cal_bypass_early``               2232c93    24 passed,     static tap 65 against the run 75 to 127, the
                                              3 XFAIL        frame header corrupted
``cal_reset``                      2232c93    59 passed,     no command waiting at the power-up ready
                                              1 failed       rise, which the scenario did not read
                                                             across; fixed in ``053773d``
``cal_reset``                      6626810    61 passed      a command waiting at both ready rises, count
                                                             1 in the calibration after the cut one, 2
                                                             at the end, tap 77, width 101
``cal_edge``                       6626810    38 passed      tap 53, width 108, as at ``2232c93``
``cal_bypass``                     6626810    24 passed,     as at ``2232c93``, on a bypassed build
                                              3 XFAIL        rebuilt at this commit
``cal_bypass_early``               6626810    24 passed,     as at ``2232c93``
                                              3 XFAIL
``make ci``                        6626810    286 passed     every CI scenario and the corrupted smoke log,
                                                             each scenario with the same count as at
                                                             ``2232c93``
``smoke``, new wavelength checks   84fbc9c    43 passed      2 fires with an exact settle time, 2 of 3
                                                             fires paired with a frame
``resets_short``, the same         84fbc9c    70 passed      6 exact settle times, 7 of 7 fires paired
``faults``, the same               84fbc9c    46 passed      random host stalls with the 4-edge hold
``bridge_txe``                     84fbc9c    4 failed       no answer within 5 us and under 3 of 100
                                                             words in 100 us for 4, 3, 2 and 1 low
                                                             edges; 5 low edges answered in 0.60 us and
                                                             100 words in 9 us
``slot_writes``                    84fbc9c    5 failed       ``laser_lambda`` 0 under header wavelength 1
                                                             after the writes of slots 1, 3, 5, 7 and 9,
                                                             518 cycles of settle after slot 11, the
                                                             wavelength order and two pulse-index steps
``resets``                         fbe2532    3 failed       the frame of the second fire after the SDRAM
                                                             reset cut by the core reset, its lost flag
                                                             on the next frame, still in flight at the end
``resets``                         1a33b5e    99 passed      core reset one slot later, lost flag on the
                                                             frame of the second fire after the SDRAM
                                                             reset (``runs/2026-12-23-resets.md``)
``resets``, lost flag cleared      1a33b5e    2 failed       that frame's header bit 6 cleared in a copy
                                                             of the log: the lost flag check and
                                                             ``lost_flags >= 1``
=================================  =========  =============  ============================================

The corrupted log is also checked in every CI run of ``make -C tests/tb ci``.
The two SDRAM corner runs were not repeated for the release. The rows up to
``d6b8405`` used the earlier SDRAM model, whose pad-to-pad delay held tAC
and left out the clock to pad, and whose read eye was 4.8 ns wide. The
``2232c93`` rows ran the RTL of ``a9cc3cd`` with the budget's eye, the
normal and bypassed builds of ``make -C tests/tb build build-bypass``, and
four scenarios side by side. Their binaries were built from that commit's
files before two comments in ``sdram_model.sv`` were reworded and two
declarations moved up.

The release RTL has no input delay, so it takes its read data where the
checker's tap 0 does. From the window record of that RTL (``sdram_clk`` 4,922
ps behind the controller's clock) the checker puts the last passing
pad-to-pad delay for tap 0 at 9,328 ps. A copy of ``cal_bypass`` run on the
normal build without its expected failure passed at 9,300 ps and failed at
9,360 ps, so the window arithmetic agrees with the design's capture to
within 3 taps. The two release-RTL rows show the new
checks failing before the calibration exists.

The other calibration checks were shown to fail on planted faults, in
copies of release-RTL logs: the ``smoke`` and ``cal_early`` runs at
``bad3b1e`` for the last four rows, and for the others a short run at
``1ec89cf`` that reads across the ready rise (the release RTL's ready is its
initialization). On the unchanged logs of that run a ``STATUS`` read was accepted in the ready cycle itself
and showed bit 10, and both ready checks passed.

==========================================  ===========================================
Planted fault                               Check that failed
==========================================  ===========================================
that ``STATUS`` answer with bit 10 low      access in the first cycle, bit 10 rises
                                            with the ready edge
no command waiting at the ready edge        access in the first cycle
training burst written before the reads     ``RING_FREE`` reads 0 during calibration
                                            (99 of 99 nonzero)
``SDRAM_CAL`` tap 70 for a run of 0 to 101  calibrated inside the model's window (tap
                                            50 passed)
window covering the whole sweep             window against one end of the sweep
static tap 64 inside the run of 0 to 101    static tap outside the window (tap 64
                                            against runs 0 to 13 and 122 to 127 passed)
``SDRAM_CAL`` with bit 18 and a tap         ``SDRAM_CAL`` fields
``STATUS`` with bits 10 and 11              ``STATUS`` bits exclusive
``expect_failure`` on a good smoke log      expected failure (a flipped payload bit
                                            passed as ``XFAIL``)
smoke log checked as the bypassed build     testbench build
``RING_FREE`` 0x100 in the power-up wait    ``RING_FREE`` reads 0 while the SDRAM side
(``cal_early``, ``2232c93``)                is not ready (1 of 51 nonzero)
window record of the 4.8 ns eye             calibrated inside the model's window
(``cal_early``, ``2232c93``)                (model run 42 to 127)
``SDRAM_CAL`` 0x00010040 in the bypassed    ``SDRAM_CAL`` of the bypassed build
build (``cal_bypass``, ``2232c93``)
==========================================  ===========================================

The wavelength checks and the new runner actions were shown to fail on
planted inputs as well. The ``84fbc9c`` rows above ran the testbench with the
bridge model's 4-edge hold, ``bridge_txe`` and ``slot_writes`` two side by
side.

============================================  ===========================================
Planted input                                 Check or action that failed
============================================  ===========================================
``slot_writes`` log with one ``V`` record     ``laser_lambda`` recorded at every fire (12
removed                                       fire edges, 11 records)
``smoke`` log with one settle time of 901     ``laser_lambda`` settle time (needs 900)
cycles
``after_fire`` before any fire                no fire to time a wait from
``wait_upload`` with no frame                 waited for a frame packet to start
============================================  ===========================================

``bridge_txe`` simulates 1.6 to 1.8 ms in about 2 min of wall time and
``slot_writes`` 5.3 ms in 6.5 to 10 min, one to three runs side by side. A
whole ``make ci`` has not been run with them.

In the first cycle with ``STATUS`` bit 10 high, ``SDRAM_CAL`` can still show
the calibration running, because :doc:`interface` lets bit 16 follow bit 10
by up to 9 core cycles. ``cal_edge`` offers a ``SDRAM_CAL`` read in exactly
that cycle. Checked against calibrated alone, it failed at ``fbe2532`` with
``0x0424 accepted 0 cycles later answered status 0 data 0x00040000``. The
rule now takes the running answer for a read accepted before bit 16 arrives,
and the probe's bit 16 record bounds the lag. The runs below used the RTL of
``fbe2532``, the first three side by side.

==============  =============  ============================================
Run             Result         Notes
==============  =============  ============================================
``cal_edge``    40 passed      first read ``SDRAM_CAL`` 0x00040000 in the
                               ready cycle, bit 16 3 cycles later
``cal_early``   39 passed      bit 16 1 cycle after bit 10
``cal_late``    39 passed      bit 16 3 cycles after bit 10
``cal_reset``   61 passed      bit 16 4 and 2 cycles after the two rises
                               of bit 10 and 1 cycle after its fall at the
                               SDRAM reset
==============  =============  ============================================

The two checks were shown to fail on copies of that ``cal_edge`` log with
the bit 16 record changed.

============================================  ===========================================
Planted input                                 Check that failed
============================================  ===========================================
bit 16 rising 10 cycles after bit 10          bit 16 follows bit 10 (lag 10 against 9)
bit 16 rising 3 cycles ahead of bit 10        bit 16 follows bit 10 (ahead)
no bit 16 record                              bit 16 follows bit 10
bit 16 rising with bit 10, read still         access in the first cycle
running
bit 16 falling alone                          bit 16 follows bit 10 (ahead)
============================================  ===========================================

Frame-path testbench
--------------------

The frame-path testbench (``tests/framepath``) runs the RTL from the framer to
the bridge pins alone: ``framer``, ``frame_buffer``, ``usb_bridge``, the
sequencer, the reset controller and both PLLs as ``gmunden_top`` sets them,
against the SDRAM and bridge models above. The clocks run at exactly 90, 133.33
and 100 MHz. A row source stands in for the engine, window and envelope. Each
frame starts 2,400 core cycles after its fire *(assumed)*, and its rows leave
as the engine makes them, 256 a line, one line every 264 cycles, the first
1,439 cycles after the start. ``make -C tests/framepath cadence`` compares the
source with the real engine, window and envelope and requires the same rows and
framer words in every cycle. Payload word ``i`` of frame ``n`` is
``n * 0x9E3779B1 ^ i * 0x85EBCA77 ^ 0x5A5A0F0F``, and the header fields are
patterns of ``n``, so the host model compares every word.

==================  ====  ===========================================================
Case                CI    Content
==================  ====  ===========================================================
``stall_short``     yes   two 4 ms stalls 3 ms apart, drain, SDRAM load
``bridge_reset``    yes   bridge resets around a frame's last word, one held by a host
                          stall, 15 swept over 15 core cycles
``planted_drop``    yes   the host loses a packet, which the checker must reject
``planted_swap``    yes   the host swaps two packets, which the checker must reject
``stall_100ms``     no    two 100 ms stalls, the second 85 ms after the first ends
==================  ====  ===========================================================

You run the CI cases with ``make -C tests/framepath ci`` and the 100 ms
case with ``make -C tests/framepath stall`` (610 s before the read
calibration). Known misses are listed with their reasons in
``tests/framepath/misses.txt``, and the 100 ms run is recorded in
``runs/2026-12-21-stall-100ms.md``.

With the read calibration the testbench also simulates the 32 ``DELAYF``
models of the data inputs, every edge of every data pin passing through
a queue and a timed wait. That made ``stall_short`` and ``bridge_reset``
run past their old 300 s wall limit. Each row below ran ``stall_short``
alone (21.19 ms simulated) on the shared machine, whose load changed
during the runs:

==========================================  ========  ========  ============
``DELAYF`` model                            CPU       Wall      Load average
==========================================  ========  ========  ============
wait on the queue (``a9cc3cd``)             527 s     533 s     5 to 32
event per queued edge (``89b2a14``)         376 s     381 s     31 to 17
a plain wire, ``sdram_pad_ps`` 7,500        183 s     184 s     13
==========================================  ========  ========  ============

The wire cannot calibrate, so its run sets a pad-to-pad delay at which tap
0 passes. All three used the SDRAM model of ``053773d``. The model of ``89b2a14`` wakes its output process with an event
instead of a ``wait`` on the queue, which Verilator runs at about half the
cost. A standalone test of 32 delays over 3 ms, with random edges, tap
steps and ``LOADN`` pulses, gives every output edge of the old model at the
same time to 0.1 ps (1,200,001 times compared, none differing), in 8.6 s
against 17.0 s. The same test with a tap added to every delay differs at
nearly every time, so the comparison can see a wrong delay.

``make -C tests/framepath ci`` at ``89b2a14`` passed in 8 min 37 s at a
load average of 11 to 16, with ``stall_short`` 400 s, ``bridge_reset``
412 s and the planted cases 82 and 81 s, three side by side. The case
files set their wall limits from these times (900 s, and 240 s for the
planted cases). The cost of the SDRAM model's eight skew steps was not
measured alone.

Not covered
-----------

These are not checked by the testbench:

* setup and hold at the SDRAM and bridge pins, and the bridge's pad
  delays, because the design's registers switch with no delay in
  simulation (only the SDRAM read window is exercised, with the read
  budget's pad-to-pad delays, the FPGA's input setup and hold and the
  bit-to-bit skew),
* bus contention on ``usb_data`` and ``sdram_dq``, because Verilator's
  two-state resolution hides a second driver,
* metastability in the synchronizers,
* the oscillator monitor, since the core clock never stops,
* the SDRAM load and the drain time of DR-8 on the full design (the
  frame-path testbench measures them without the imaging units),
* a frame ring full enough to hold off firing.
