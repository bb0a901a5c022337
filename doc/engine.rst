Beamformer engine
=================

The ``beamformer`` unit turns the delays of ``delay_unit`` and the samples of
the trace banks into the per-pixel sums S, Q and N of :doc:`datapath`
("Interpolation"). It contains the delay unit, one slice per element and one
set of sums per pixel lane. Lane 0 carries depth ``z = 2k`` and lane 1 depth
``z = 2k + 1``. The same slices also perform the raw-trace read-out. The unit
runs on ``clk_core`` and never stalls.

Ports
-----

======================  ====  =====  ==============================================
Port                    Dir   Width  Function
======================  ====  =====  ==============================================
``clk``                 in    1      ``clk_core``, 90 MHz
``rst``                 in    1      synchronous reset, active high
``start``               in    1      pulse, accepted while ``busy`` is low
``raw``                 in    1      with ``start``: raw-trace read-out
``buf_sel``             in    1      bank buffer of the frame, latched at ``start``
``mask``                in    64     1 = element masked, held from ``start`` to ``done``
``pitch``               in    19     UQ3.16 samples, held from ``start`` to ``done``
``offset``              in    13     O in eighths, signed, held likewise
``busy``                out   1      high from the cycle after ``start`` to the cycle after ``done``
``done``                out   1      pulse one cycle after the last output word of the frame
``rd_buf``              out   1      buffer select toward ``trace_banks``, changed only at ``start``
``rd_addr``             out   576    element ``e`` at ``[e*9 +: 9]``
``rd_data``             in    2304   element ``e`` at ``[e*36 +: 36]``, two cycles after ``rd_addr``
``px_valid``            out   1      256 valid cycles per line, lines 0 to 127 in order
``px_first``            out   1      first cycle of a line (depths 0 and 1)
``px_last``             out   1      last cycle of a line (depths 510 and 511)
``px_line``             out   7      line number
``px_s0``, ``px_s1``    out   18     S of depth ``2k`` and ``2k + 1``, signed
``px_q0``, ``px_q1``    out   29     Q, unsigned
``px_n0``, ``px_n1``    out   7      N, unsigned
``raw_valid``           out   1      16,384 consecutive valid cycles
``raw_data``            out   32     word ``e*256 + k``: sign-extended ``c[2k+1]`` in 31:16, ``c[2k]`` in 15:0
======================  ====  =====  ==============================================

``px_first``, ``px_last`` and ``px_line`` are only meaningful while
``px_valid`` is high. A ``start`` while ``busy`` is high is ignored. A reset
ends a frame at once. No output is valid after it, and a ``start`` in the
first cycle after the reset is accepted.

Frame sequence
--------------

After an image ``start`` the engine pulses ``frame_start`` and waits for
``frame_ready``. It then prepares line 0 and issues ``run_start`` for each
line as soon as the previous setup has finished and at least 264 cycles have
passed since the last ``run_start``. The setup of the next line is requested
in the same cycle as ``run_start``. The engine ignores ``frame_ready`` and
``setup_busy`` for the two cycles after its own request, so the delay unit
must raise them within that time.

A line therefore leaves as 256 valid cycles followed by at least 8 idle
cycles, and a frame takes at most::

    2,000 (tables) + 256 (first setup) + 127 * 264 + 256
        + delay latency + 21  =  36,061 + delay latency  cycles

With the behavioural delay unit of the testbench (tables in 1,200 cycles,
setup in 200, 10 cycles from ``run_start`` to ``d_valid``) a frame takes
35,215 cycles from ``start`` to ``done``. This is well inside the 45,000
core cycles of a pulse.

The raw read-out needs no delays. Every element reads address ``2k`` and
only element ``e`` contributes, so the S sums of the two lanes are exactly
``c[2k]`` and ``c[2k + 1]``. The words leave element by element without a
gap. The read-out counter and the raw mode pass a group register before they
form the read address, so the first word leaves 16 cycles after the counter
starts and a raw frame takes 16,401 cycles. The element mask does not apply
to the read-out, because masked elements are already zero in the banks.

Controls
--------

No control of the slices is a combinational decision. The beamformer keeps
the raw mode and the read-out position in registers and copies them once for
every eight slices (``group[g].controls``). The read-out element is a one-hot
ring (``dump_pick``), so each group copies eight bits of it and every slice
takes its own bit without a compare. The ring steps on a decision registered
a cycle ahead (``dump_step``), because its enable reaches 64 flip-flops
spread over the die. The copies are kept in separate instances, which
synthesis does not merge. The slices take ``mask`` straight from the port,
because every bit already has its own register in the frame control and
reaches only its own slice.

The group copies lag the raw mode by one cycle, which an image frame never
sees because its first delay arrives more than 1,200 cycles after ``start``.
Until the change described under "Timing", every slice also kept a register
copy of the mask and of the group controls. In grade-8 run 11 the group
copies reached those slice copies with at least 6.12 ns of slack, and the
read address and flags behind them had at least 4.58 ns, so the 1,024 slice
copies were removed.

Pipeline
--------

The latency is fixed. Cycle 0 is the cycle in which ``d_valid`` and
``d_delay`` are presented.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
0      range flags, read address ``clamp(j0, 0, 511)``, pixel 1 word offset
1      ``rd_addr`` and ``rd_buf`` presented to the banks
3      ``rd_data`` arrives, pixel 1 pair selected, first interpolation term
4      last two terms and rounding, samples of masked or out-of-range
       elements forced to 0, blank flags enter the N tree
5      samples registered, squaring and the S tree start
7      N total done, held for seven cycles
8      multiplier squares arrive, Q tree starts, S total done, held for six
       cycles
9      LUT squares arrive, their level 1 and level 2 Q adders share the cycle
14     Q total done
15     ``px_*`` or ``raw_*`` registered
=====  ==================================================================

The latency from ``d_valid`` to ``px_valid`` is 15 cycles, and ``done``
follows the last output by one cycle. The valid, line and last marks travel
through the same 14 register stages as the sums, inside the unit, so the
outputs that ``cf_window`` receives stay aligned whatever the internal
pipeline.

Pixel 1 reads the same word as pixel 0. Its index ``j1`` is ``j0`` or
``j0 + 1`` because two adjacent depths differ by at most one sample, so the
offset ``j1 - clamp(j0)`` is ``j1[0] xor clamp(j0)[0]`` whenever pixel 1 is in
range.

Interpolation
-------------

The slice forms the interpolated sample as::

    T = u + t0 + 2 t1 + 4 t2 + 4,   t_i = (f[i] ? v : u),   s = T >>> 3

which equals ``(u * (8 - f) + v * f + 4) >>> 3`` exactly. Each of the three
additions is one ``CCU2C`` carry chain of 13 bits in which the LUT also
performs the ``t_i`` selection (``mux_add``), so a sample costs 21 carry
cells. The first addition is registered alone (``interpolate_front``), because
the bank word arrives late in cycle 3 and pixel 1 first passes its pair
select. The second and third share cycle 4 (``interpolate_back``) and start
from registers of the slice. Bit 0 of the first sum never reaches ``s`` and
is dropped at the register.

``mux_add`` instantiates ``CCU2C`` directly with ``INIT0 = INIT1 = 0x636C``.
The propagate function is ``(C ? A : D) ^ B``. The generate half reads
``INIT[3:0]``, where ``C`` and ``D`` are 0, and returns ``B``, which equals the
selected operand whenever the propagate is 0. Keep ``D`` as the operand
selected by a clear ``C``, or this no longer holds.

The read address of a slice is its own module (``address_clamp``). The
full-design synthesis keeps every module, and inside this one the nine
address bits share a single range decode. Mapped together with the rest of
the slice, each bit repeated the decode in a LUT of its own (48 LUT4 per
slice instead of 41).

Word widths
-----------

=================  ==========================  ======================
Quantity           Range                       Width
=================  ==========================  ======================
``T``              -16,380 to 16,380           15 bits signed
``s``              -2,048 to 2,047             12 bits signed
``s * s``          0 to 4,194,304              23 bits unsigned
S                  -131,072 to 131,008         18 bits signed
Q                  0 to 268,435,456            29 bits unsigned
N                  0 to 64                     7 bits unsigned
=================  ==========================  ======================

``D`` is 14 bits signed. It stays inside that range for every frame offset
that ``DELAY_OFFSET`` and the fire phase can produce (-2,048 to 2,054 eighths)
because ``d`` is at most 5,793 eighths.

Squares
-------

Each lane squares 64 samples a cycle. Element ``e`` of a lane uses a
``MULT18X18D`` when ``e >= LUT_SQUARES`` and a LUT squarer otherwise. With
the default ``LUT_SQUARES = 12`` the unit uses 104 multipliers and 24 LUT
squarers, 12 in each lane. The multiplier squarer takes three cycles and the
LUT squarer four (see "Sums" for how the Q tree absorbs the difference).
With 12, the multiplier squarers fill exactly two DSP rows of the device
(see "Floorplan" below).

``dsp_square`` instantiates ``MULT18X18D`` directly with its input,
pipeline and output registers on ``CLK0`` (``CE0`` high, ``RST0`` low, sync
reset). The three squarer cycles are therefore spent inside the DSP block,
and the multiplier squarer uses no fabric flip-flops. Both operands are the
sign-extended sample with ``SIGNEDA`` and ``SIGNEDB`` high, and bits 22:0 of
``P`` are the square. Yosys passes the instance through unchanged, and
nextpnr places the squarer with no fabric flip-flop.

Simulation uses ``sim/ecp5/MULT18X18D.v``, which models the four clock,
enable and reset selections of each register, sync and async reset, the
``GSR`` start value, the signed and unsigned operand controls and the shift
inputs. It stops with a message for ``SOURCEB_MODE`` other than ``B_SHIFT``
and for ``MULT_BYPASS`` enabled.

The LUT squarer contains no ``*``. It uses the ones' complement
``m = s ^ sign``, which needs no carry chain, and forms::

    s * s = m * m + sign * (2m + 1)

The correction and the rows ``m[i] * {m[10:i+1], 2'b01}`` at bit ``2i`` are
added one after another with ``mux_add`` used as an AND adder. The running sum
is kept shifted right by ``2i``, so row ``i`` needs only ``14 - i`` bits. The
sum is registered after rows 1, 4 and 7 and at the output, so a cycle holds
at most three rows. Each row costs about 1.6 ns (LUT, carry and the route to
the next row), and with registers after rows 2 and 6 the four rows 3 to 6
had been the critical path of the unit out of context (7.28 ns), with as
little as 1.24 ns of slack in grade-8 run 10.

Sums
----

S, Q and N are binary trees of ``mux_add`` carry chains. Every adder widens
by one bit, so no level can overflow. The S and N trees are registered after
levels 2, 4 and 6, and the Q tree after every level. The S and N totals are
then delayed to cycle 14, where they are only 18 and 7 bits wide, instead of
carrying a register through every level of those trees.

=====  ==================  ==================  ================================
Tree   Registered after    Total ready         Reason
=====  ==================  ==================  ================================
S      levels 2, 4, 6      cycle 8             terms spread over three EBR rows
Q      every level         cycle 14            adders 24 to 30 bits wide
N      levels 2, 4, 6      cycle 7             terms spread over three EBR rows
=====  ==================  ==================  ================================

The S and N trees take their terms from slices spread over three EBR rows,
so a route of about 3 ns comes before each of their lower adders. Registered
after levels 3 and 6, the S tree's level-3 register failed by 0.91 ns on one
seed of the full place and route, with 9.2 ns of the 12.0 ns path in three
routes, and the N tree's level-3 register had 0.87 ns of slack in grade-8
run 11. With two adders per cycle, the N tree keeps at least 2.66 ns and
the S tree at least 1.88 ns of slack at 120 MHz out of context with the
banks (see "Timing").

The Q tree had been registered after levels 2, 4 and 6. Its adders are the
widest of the lane and its level 1 follows a route from the DSP rows, and it
had as little as 1.06 ns of slack in grade-8 run 10. Registered at every
level, it holds one adder per cycle. The three cycles come out of the
alignment stages that Q used to need, so the latency does not change.

The LUT squares arrive one cycle after the multiplier squares. ``adder_tree``
therefore takes a count of late leading terms (``LATE``, set to
``LUT_SQUARES``). Their level-1 adders are left unregistered, so they meet
the registered level-1 sums of the multiplier squares at level 2. This needs
an even count and a Q tree registered at level 1.

The adders are instantiated rather than written as ``+``. Yosys merges
unregistered ``+`` levels into one LUT compressor tree, which for the Q tree
costs 1,959 LUTs and 279 carry cells instead of 795 carry cells.

The slice carries a blank flag rather than an enable, because the flag drives
the synchronous reset of the sample register directly. The N tree takes the
flag from that reset input, one cycle ahead of the sample, so the flag is not
registered a second time in each slice. N is formed as 64 minus the number of
blank elements.

Resources
---------

The cost of each part comes from ``make -C tests/unit/engine cost``. It
synthesizes the unit with ``synth_ecp5 -nowidelut -noflatten`` and the delay
unit removed (``cost.ys``), so every module is kept, as in the full-design
synthesis, and ``cost.py`` adds up the own cells of every module instance. A
``CCU2C`` counts as two LUTs. The check fails unless the parts add up to the
totals that Yosys reports for the hierarchy. The figures below are from the
commit that added this section.

An element slice serves both pixel lanes.

==================================  ======  ======  ======  ======
Part of one element                 LUT4    CCU2C   LUTs    FFs
==================================  ======  ======  ======  ======
Read address (``address_clamp``)    9       0       9       0
Pair select, range, flags           32      0       32      138
First term, two pixels              0       14      28      0
Last two terms, two pixels          0       28      56      0
Element                             41      42      125     138
==================================  ======  ======  ======  ======

The 138 flip-flops of a slice are the read address (9), the fractions, pair
offset and blank flags through the two bank cycles (29), the first terms
(24), the bank samples for cycle 4 (48), the upper fraction bits and blank
flags of cycle 4 (6) and the two samples (24). The eight group registers add
136 flip-flops.

=====================================  ======  ======  ======  ======  ====
Part of one lane                       LUT4    CCU2C   LUTs    FFs     MULT
=====================================  ======  ======  ======  ======  ====
LUT squarer (one)                      22      52      126     95      0
LUT squarers (12)                      264     624     1,512   1,140   0
Multiplier squarers (52)               0       0       0       0       52
S tree, levels 1 to 6                  0       459     918     306     0
Q tree, levels 1 to 6                  0       795     1,590   1,425   0
N tree, levels 1 to 6 and 64 - N       0       106     212     75      0
S and N alignment                      0       0       0       157     0
Lane                                   264     1,984   4,232   3,103   52
=====================================  ======  ======  ======  ======  ====

Registering a tree level costs flip-flops only, no LUTs. Per level and
lane:

=====  ===================  ===================  ===================
Level  S tree LUTs / FFs    Q tree LUTs / FFs    N tree LUTs / FFs
=====  ===================  ===================  ===================
1      448 / 0              768 / 624            64 / 0
2      224 / 224            416 / 400            64 / 48
3      128 / 0              208 / 208            32 / 0
4      64 / 64              112 / 108            24 / 20
5      36 / 0               56 / 56              12 / 0
6      18 / 18              30 / 29              8 / 7
=====  ===================  ===================  ===================

Q level 1 has 26 registered adders of 32, because the six that add LUT
squares are left open. The unit adds up as follows, against the version
before the timing work of the next section (commit ``3f09171``, measured the
same way):

=================================  ===========  ========  ==========  ========
Part of the unit                   LUTs before  LUTs now  FFs before  FFs now
=================================  ===========  ========  ==========  ========
64 slices and group controls       8,064        8,000     9,848       8,968
24 LUT squarers                    3,024        3,024     1,704       2,280
S trees and alignment              1,836        1,836     828         828
Q trees and alignment              3,180        3,180     1,248       2,850
N trees, alignment and 64 - N      424          424       190         248
Sequencing and outputs             102          96        330         387
Unit                               16,630       16,560    14,148      15,561
Budget                             14,000       14,000    \-          \-
=================================  ===========  ========  ==========  ========

The unit uses 104 multipliers and no EBR. Flattened, as ``ooc.ys``
synthesizes it, the same RTL maps to 3,155 LUT4 and 6,645 ``CCU2C`` (16,445
LUTs), because Yosys can then share logic across module boundaries that the
full design keeps.

The unit is 2,560 LUTs (18%) over its budget. The elements take 8,000 LUTs.
Their three interpolation adders cost 42 LUTs a sample even with the
selection folded into the carry chains, the pixel 1 pair select adds 24 LUT4
per element and the address and flags 17 more. The three trees of a lane cost
2,720 LUTs and its 12 LUT squarers 1,512. Every multiplier that replaces a
LUT squarer saves 126 LUTs, so ``LUT_SQUARES = 4`` (120 multipliers) would
bring the unit to about 14,540 LUTs. That leaves one multiplier of the device
free and needs a new floorplan for the squarers. Of the 22 LUT4 of a LUT
squarer, 11 form the ones' complement, which a carry cell with its own
``INIT`` could absorb in rows 1 to 10. Neither was tried.

The timing work added 1,413 flip-flops: 1,776 in the Q trees less their 174
alignment flip-flops, 576 in the LUT squarers, 58 in the N trees and their
alignment, 128 for the upper fraction bits of the slices and 75 for the
read-out ring, its step and its group copies, less the 1,024 slice copies of
the controls and two read-out marks.

Floorplan
---------

The full place and route fixes the trace banks and the multiplier squarers
to sites with ``flow/floorplan.py``, which nextpnr runs before placement
(``--pre-place``). Left free, the placer put the two blocks of one element
and its squarers in different rows of the die, and the read data of a bank
then ran 30 tiles on average to its slice (grade-8 run 2).

The LFE5U-85F has EBR rows at Y22, Y46, Y70 and Y82 and DSP rows at Y10,
Y34 and Y58, with matching columns. Every group of nine columns holds four
EBRs and four multipliers, which is two element slots. An element's two
blocks sit side by side in its slot and its two squarers (lane 0, then lane
1) sit in the DSP row above, in the same columns.

==========  ========  ========  =========================
Elements    EBR row   DSP row   Order
==========  ========  ========  =========================
0 to 11     Y82       \-        every other slot, left to right
12 to 37    Y70       Y58       right to left
38 to 63    Y46       Y34       left to right
==========  ========  ========  =========================

The order snakes, so elements that are next to each other in the sum trees
are next to each other on the die.

The buffer selects reach the top address bit of every block, so
``trace_banks`` registers a copy of ``rd_buf`` and of ``wr_buf`` for each of
the three EBR rows (``banks.select_row[r].copy``) and drives each row from
its own copy; the write select then passes the half row's write stage with
the rest of the write (:doc:`capture`). The banks therefore use a read select
one cycle after it appears on the port. The engine sets ``rd_buf`` at ``start`` and reads the banks at the
earliest three cycles later (raw read-out), and the conditioner sets
``wr_buf`` at ``capture_start`` and writes at the earliest five cycles later,
so neither sees the extra cycle. Without the copies one flip-flop drove
``ADB13`` of all 128 blocks and failed by 0.23 ns on one seed of the full
place and route. The other units' blocks and multipliers
are placed freely, in DSP row Y10 and EBR row Y22, which the elements leave
empty. ``make pack`` checks every fixed site against the device
(``flow/floorplan_check.py``). A change of ``LUT_SQUARES`` must be made in
both files.

Timing
------

The unit is timed out of context at 120 MHz, a third above ``clk_core``, on
seeds 1 and 2. ``make -C tests/unit/engine timing`` synthesizes it with
``ooc.ys`` (flattened, the delay unit removed and its connections made
ports), places and routes both seeds side by side and fails if a run stops
early or misses 120 MHz. Each run is::

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --router router2 --threads 1 --json beamformer_ooc.json \
        --freq 120 --seed 1 --detailed-timing-report --report report_s1.json

Out of context, nextpnr does not time paths from the ports, so these runs do
not see the bank read. ``make -C tests/unit/engine timing-banks`` therefore
adds ``trace_banks`` (``ooc_banks.ys``, ``engine_banks.v``) and places the
banks and multiplier squarers with ``flow/floorplan.py``, as the full design
does. Both targets list the worst slack of each engine structure with
``slack.py``, which also reads the reports of a full place and route.

Cause
~~~~~

Grade-8 runs 10 and 11 (commits ``edfca1e`` and ``ce48224``) place the same
engine RTL as ``3f09171``. Their worst slack per structure at 90 MHz, taken
from the routed reports with ``slack.py``, was:

=====================================  ===================  ===================
Structure (endpoint)                   Run 10, 8 seeds      Run 11, 5 seeds
=====================================  ===================  ===================
Slice, bank word to first register     -0.44 (seed 2)       0.45 (seed 7)
Slice, cycle 4 to sample               4.68                 5.05
Slice, controls to address and flags   5.51                 4.58
LUT squarer                            1.24                 1.53
S tree                                 1.69                 2.27
Q tree                                 1.06                 1.70
N tree                                 0.88                 0.87
=====================================  ===================  ===================

The slice path failed on seeds 1, 2 and 3 of run 10 and by 1.45 ns on seed 8
of run 9. It ran from the bank output register through the pixel 1 pair
select and two chained 13-bit adders (10.66 ns on seed 7 of run 11, 4.22 ns
of it up to the slice). The N tree had three levels between registers, the
LUT squarer four rows and the Q tree two adders of up to 27 bits.

Fix
~~~

The first interpolation term is now registered alone, and the two others
share the next cycle (see "Interpolation"). The N tree is registered every
second level and the Q tree at every level, and the LUT squarer has a fourth
register stage, whose extra cycle the Q tree absorbs at level 1 (see "Sums").
The latency stays at 15 cycles, so nothing changes where the lanes meet
``cf_window``. The slice copies of the controls were removed at the same
time (see "Controls").

Result
~~~~~~

Before is commit ``3f09171`` and after is the commit that added this text.
Both targets route with router2, as the full design does.

=================  ====  ==========  ==========  =============================
Run                Seed  Before      After       Critical path after
=================  ====  ==========  ==========  =============================
``timing``         1     121.73 MHz  133.35 MHz  multiplier to Q level 1,
                                                 7.50 ns
``timing``         2     108.24 MHz  139.45 MHz  multiplier to Q level 1,
                                                 7.17 ns
``timing-banks``   1     118.41 MHz  153.59 MHz  LUT squarer rows 2 to 4,
                                                 6.51 ns
``timing-banks``   2     115.42 MHz  149.16 MHz  bank word to first register,
                                                 6.70 ns
=================  ====  ==========  ==========  =============================

Before the change, the unit misses 120 MHz on three of the four runs. With
the trace banks it fails on the two structures that limit it in the full
design: the bank word into the first register (8.66 ns on seed 2) and the
LUT squarer (8.44 ns on seed 1). Without them, seed 2 fails from a
multiplier through Q levels 1 and 2 (9.24 ns), because out of context the
multipliers are placed freely, far from the tree.

The figures that this chapter gave for the S tree change (137.3 and
135.8 MHz) were routed with router1, the default. With router1 the version
before the change gives them again (137.31 and 135.78 MHz, the critical
path inside a LUT squarer, rows 3 to 6). After the change, router1 gave
172.32 MHz on seed 1, while on seed 2 it still had 189 overused wires after
70 minutes and was stopped. On the way, the pipelining alone (commit
``455fdb0``) reached 178.54 and 178.22 MHz with router1.

The worst slack of each structure at 120 MHz, seeds 1 and 2:

=====================================  ============  ============  ============  ============
Structure                              ``timing``    ``timing``    ``banks``     ``banks``
                                       before        after         before        after
=====================================  ============  ============  ============  ============
Slice, bank word to first register     2.13, 1.92    3.26, 3.44    0.28, -0.33   2.31, 1.63
Slice, cycle 4 to sample               4.91, 4.60    2.31, 2.61    4.25, 4.17    2.27, 2.18
Slice, controls to address and flags   3.97, 3.16    2.52, 2.44    3.55, 4.00    3.42, 2.75
LUT squarer                            0.12, 0.29    1.82, 1.93    -0.11, -0.07  1.82, 1.68
S tree                                 2.21, 2.19    2.15, 2.57    2.05, 1.95    1.88, 2.16
Q tree                                 0.25, -0.91   0.83, 1.16    1.46, 1.38    2.52, 1.92
N tree                                 1.98, 0.77    3.31, 3.15    1.48, 1.47    2.83, 2.66
=====================================  ============  ============  ============  ============

The plain ``timing`` runs do not time the bank word, which enters through a
port, and they leave the multipliers unplaced, so their Q figures are worse
than in the full design. With the banks and the floorplan, the worst engine
structure after the change has 1.63 ns of slack at 120 MHz, against
-0.33 ns before. In runs 10 and 11 the full design at 90 MHz showed about
the same slack per structure as ``timing-banks`` at 120 MHz, give or take a
nanosecond, so the engine should keep 1 to 2 ns at 90 MHz in the full
design. The full place and route has not been run on this version, so that
is an estimate, not a measurement. The LUT squarer, the S tree and the
bank word are now the structures with the least slack.

The placed unit holds 15,561 flip-flops and 20,571 logic cells out of
context, against 14,148 and 20,598 before.

Verification
------------

``make -C tests/unit/engine`` runs the checks below and ends with a
``passed, failed`` line.

====================  ==============================================================
Check                 Content
====================  ==============================================================
lint                  Verilator ``-Wall`` on ``rtl/engine``
carry cell model      the fast ``CCU2C`` model of the testbench equals the Yosys cell
                      model with ``INIT 0x636C`` (SAT proof)
``mux_add`` proof     ``mux_add`` on the Yosys cell model equals ``plain + mux +
                      carry`` at 12 and 13 bits (SAT proof)
squarers              both squarers against ``s * s`` for all 4,096 inputs (Icarus),
                      each at its own latency (LUT four cycles, multiplier three),
                      the multiplier squarer on the ``MULT18X18D`` model
frames 0 to 7         every S, Q, N and raw word against a NumPy golden written from
                      :doc:`datapath`, with line order, marks, gaps and frame length,
                      and a raw frame of exactly 16,401 cycles
testbench checks      delay-unit rules of use, ``busy`` after ``done``, no
                      ``px_valid`` with ``raw_valid``
wrong golden          the compare must fail at the altered Q value and raw word
cost table            every cell of the synthesized unit falls in one part of the
                      table (see "Resources")
====================  ==============================================================

The frames cover pitches of 0.190, 0.300 and 0.3031 mm, the largest and a
zero pitch, offsets that give index -1 at depth 0 and indices past 511,
random, structured (quiet, saturated, full-scale alternating, ramps, spikes)
and extreme traces, random masks and every element masked, both buffers and
two raw read-outs. The last frame is cut by a reset 12,000 cycles in and
started again in the first cycle after the reset.

The frames catch a wrong alignment of the Q tree. Planted in copies of the
RTL, each of these made the frames fail on nearly every Q value: the LUT
squares not marked late (``LATE(0)``), the two squarer kinds swapped
(``e > LUT_SQUARES``) and the LUT squarer registered after rows 2 and 6
only, which the squarer check also rejects on all 4,096 inputs.

The testbench uses a behavioural ``delay_unit`` (``delay_unit_model.v``) that
computes ``D`` from :doc:`datapath` with its own integer square root and
checks the rules of use. ``make -C tests/unit/engine rtl-delay`` runs the same
frames with ``rtl/delay`` instead. It is not part of the default run, because
its build alone takes about two minutes, and it cannot check the rules of
use.
