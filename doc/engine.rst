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
gap. The read-out counter and the raw mode pass a group register and a slice
register before they form the read address, so the first word leaves 17
cycles after the counter starts and a raw frame takes 16,402 cycles. The
element mask does not apply to the read-out, because masked elements are
already zero in the banks.

Controls
--------

No control of the slices is a combinational decision. The beamformer keeps
the raw mode and the read-out counter (element and word index) in registers
and copies them once for every eight slices (``group[g].controls``), and
every slice registers its own copy of these and of its ``mask`` bit. The
slice compares the element number with its own index, so no one-hot pick is
broadcast. The copies are kept in separate instances, which synthesis does
not merge. The slice copies lag ``mask`` by one cycle and the raw mode by
two, which an image frame never sees because its first delay arrives more
than 1,200 cycles after ``start``.

Pipeline
--------

The latency is fixed. Cycle 0 is the cycle in which ``d_valid`` and
``d_delay`` are presented.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
0      range flags, read address ``clamp(j0, 0, 511)``, pixel 1 word offset
1      ``rd_addr`` and ``rd_buf`` presented to the banks
3      ``rd_data`` arrives, pixel 1 pair selected, first two interpolation terms
4      last term and rounding, samples of masked or out-of-range elements
       forced to 0, blank flags enter the N tree
5      samples registered, squaring and the S tree start
6      N total done, held for eight cycles
8      squares registered, Q tree starts, S total done, held for six cycles
11     Q total done, held for three cycles
15     ``px_*`` or ``raw_*`` registered
=====  ==================================================================

The latency from ``d_valid`` to ``px_valid`` is 15 cycles, and ``done``
follows the last output by one cycle.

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
cells and no other logic. Bits 1:0 of the partial sum never reach ``s`` and
are dropped at the register between the two cycles.

``mux_add`` instantiates ``CCU2C`` directly with ``INIT0 = INIT1 = 0x636C``.
The propagate function is ``(C ? A : D) ^ B``. The generate half reads
``INIT[3:0]``, where ``C`` and ``D`` are 0, and returns ``B``, which equals the
selected operand whenever the propagate is 0. Keep ``D`` as the operand
selected by a clear ``C``, or this no longer holds.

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
squarers, 12 in each lane. Both kinds take three cycles. With 12, the
multiplier squarers fill exactly two DSP rows of the device (see
"Floorplan" below).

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
sum is registered after rows 2 and 6.

Sums
----

S, Q and N are binary trees of ``mux_add`` carry chains. Every adder widens
by one bit, so no level can overflow. The S and Q trees are registered after
levels 2, 4 and 6, and the N tree after levels 3 and 6. The totals are then
delayed to cycle 14, where they are only 18, 7 and 29 bits wide, instead of
carrying a register through every level of the tree.

The S tree takes its terms from slices spread over three EBR rows, so a
route of about 3 ns comes before each of its lower adders. Registered after
levels 3 and 6, its level-3 register failed by 0.91 ns on one seed of the
full place and route, with 9.2 ns of the 12.0 ns path in three routes. After
levels 2, 4 and 6 it costs 168 more flip-flops per lane and one fewer
alignment stage, and the latency stays at 15. The N tree keeps levels 3 and
6, because its adders are at most 7 bits wide.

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

The unit is synthesized with ``synth_ecp5 -nowidelut`` with the delay unit
removed (``tests/unit/engine/ooc.ys``). Its ports become top-level ports of
the unit, so the delay unit is not included. LUTs count each ``CCU2C`` as
two. The parts are synthesized alone with the same command and the tree
parameters of the unit.

======================  ======  ======  ======  ====
Part                    LUTs    FFs     MULT    EBR
======================  ======  ======  ======  ====
Element slice (one)     124     136     0       0
Element slices (64)     7,936   8,704   0       0
S tree (one lane)       918     306     0       0
Q tree (one lane)       1,590   537     0       0
N tree (one lane)       204     39      0       0
LUT squarer (one)       122     71      0       0
Multiplier squarer      0       0       1       0
Lane sums (one)         4,428   2,127   50      0
Lane sums (two)         8,856   4,254   100     0
Sequencing, outputs     183     390     0       0
Unit                    16,975  13,348  100     0
Budget                  14,000  \-      100     0
======================  ======  ======  ======  ====

The table was measured with ``LUT_SQUARES = 14``. The S tree was
synthesized again after its registers moved to levels 2, 4 and 6, and the
lane and unit rows carry its difference (168 flip-flops, less 18 for the
alignment stage that it saves). The default of 12 moves
four more squares into multipliers, which saves about 488 LUTs and 284
flip-flops and adds four multipliers.

A lane spends 251 flip-flops on holding its S, N and Q totals. The table
below compares the unit with the earlier version, in which every tree level
was registered, the multiplier squarer kept 58 flip-flops in the fabric and
the slice registered its blank flags once more.

===============  ==========  ==========
Cell             Earlier     Now
===============  ==========  ==========
``TRELLIS_FF``   22,416      13,348
``LUT4``         3,633       3,327
``CCU2C``        6,664       6,824
``MULT18X18D``   100         100
``DP16KD``       0           0
``DPR16X4``      0           0
===============  ==========  ==========

The unit is 2,975 LUTs (21%) over its budget. The interpolation costs 40 LUTs
a sample even with the selection folded into the carry chains, and the pixel 1
pair selection adds 24 LUTs per element. The three sum trees of a lane cost
2,712 LUTs. Every multiplier that replaces a LUT squarer saves 122 LUTs, so
``LUT_SQUARES = 4`` (120 multipliers) brings the unit to about 14,540 LUTs.
The LUT squarer keeps both of its internal registers. Removing one was not
tried, because its rows 3 to 6 were the critical path of the earlier version.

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
its own copy. The banks therefore use a select one cycle after it appears on
the port. The engine sets ``rd_buf`` at ``start`` and reads the banks at the
earliest four cycles later (raw read-out), and the conditioner sets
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

The unit meets 120 MHz out of context on two seeds. The table compares it
before and after the slice controls were given their register copies, with
``LUT_SQUARES = 12`` in both. The critical path of all four runs is the same
datapath route, from a multiplier squarer to Q tree levels 1 and 2.

=====  ==========  ==========  =======================================
Seed   Before      After       Critical path after
=====  ==========  ==========  =======================================
1      125.4 MHz   122.3 MHz   8.18 ns, 6.01 ns of it routing
2      126.8 MHz   129.9 MHz   7.70 ns, 5.23 ns of it routing
=====  ==========  ==========  =======================================

The copies add 1,084 flip-flops (13,848 in the placed unit against 12,764)
and save 20 LUTs.

The S tree's extra register level was timed in the same way, with the
previous version as the baseline. It adds 300 flip-flops (14,148 in the
placed unit) and no LUT.

=====  ==========  ==========  =======================================
Seed   Before      After       Critical path after
=====  ==========  ==========  =======================================
1      122.3 MHz   137.3 MHz   7.28 ns, 3.96 ns of it routing
2      129.9 MHz   135.8 MHz   7.37 ns, 4.14 ns of it routing
=====  ==========  ==========  =======================================

Both critical paths after the change lie inside a LUT squarer, between its
two internal registers. Out of context the S tree does not limit the unit,
because its slices are not spread over the EBR rows as in the full design. Out of context the multipliers are placed freely, so the
route from a multiplier to its first Q adder takes 2.9 to 4.8 ns, which the
floorplan of the full design shortens. If the Q tree fails 120 MHz after a
change, register it after level 1 as well.

The command is::

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
        --placer static --json beamformer_ooc.json --freq 120 --seed 1

``make -C tests/unit/engine timing`` repeats the synthesis and both runs.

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
                      the multiplier squarer on the ``MULT18X18D`` model
frames 0 to 7         every S, Q, N and raw word against a NumPy golden written from
                      :doc:`datapath`, with line order, marks, gaps and frame length,
                      and a raw frame of exactly 16,402 cycles
testbench checks      delay-unit rules of use, ``busy`` after ``done``, no
                      ``px_valid`` with ``raw_valid``
wrong golden          the compare must fail at the altered Q value and raw word
====================  ==============================================================

The frames cover pitches of 0.190, 0.300 and 0.3031 mm, the largest and a
zero pitch, offsets that give index -1 at depth 0 and indices past 511,
random, structured (quiet, saturated, full-scale alternating, ramps, spikes)
and extreme traces, random masks and every element masked, both buffers and
two raw read-outs. The last frame is cut by a reset 12,000 cycles in and
started again in the first cycle after the reset.

The testbench uses a behavioural ``delay_unit`` (``delay_unit_model.v``) that
computes ``D`` from :doc:`datapath` with its own integer square root and
checks the rules of use. ``make -C tests/unit/engine rtl-delay`` runs the same
frames with ``rtl/delay`` instead. It is not part of the default run, because
its build alone takes about two minutes, and it cannot check the rules of
use.
