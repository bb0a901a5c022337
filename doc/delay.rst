Delay unit
==========

The delay unit ``delay_unit`` (``rtl/delay``) gives the delay index ``D`` of
:doc:`datapath` for all 64 elements and both depth phases in every valid
cycle, two depths a cycle, at the core clock. It holds a start table per
frame, prepares one line while the previous line runs, and computes every
square root on chip with 128 delay generators, one per element and phase.

Method
------

Each generator computes ``d = round(sqrt(R))`` with the hybrid square root
of the thesis on ultrasound system hardware (section 2.4.1, Hybrid
Square-Root Computation). The root is split into a section index ``s`` of
16 eighths, found by tracking from one cycle to the next, and four root bits
and a rounding bit found by a feed-forward pipeline.

Section width
~~~~~~~~~~~~~

The generator of phase ``ph`` sees depths ``z = 2k + ph`` for cycle ``k``.
With ``t = 8z``, the root ``sqrt(A + t*t)`` has the derivative
``t / sqrt(A + t*t)``, which lies between 0 and 1. From one cycle to the
next ``t`` grows by 16, so the root grows by at least 0 and at most 16
eighths. The section index ``s = floor(sqrt(R) / 16)``, the integer with
``256 s^2 <= R < 256 (s+1)^2``, therefore stays or grows by exactly one, and
one comparison per cycle keeps it. This holds for every element and line,
because ``A`` is constant over a line.

Section tracking
~~~~~~~~~~~~~~~~

The residual is kept centred on the first trial root ``16s + 8``::

    R - (16s + 8)^2 = 256 u + L

``L`` is ``(R - 64) mod 256``. Because ``64 z^2 mod 256`` depends only on
the phase, ``L`` is constant over a line, and only the 10-bit signed ``u``
changes. With ``c = 1`` when ``R mod 256 >= 64`` (that is, ``L < 192``),
the step from depth pair ``k`` to ``k + 1`` is::

    y = u + (z + 1)
    if y >= s + c:  u = y - 2s - 2;  s = s + 1
    else:           u = y

Built this way, the decision waits for an add and a compare, and the next
``u`` for a subtract after them, all in one cycle. The generator instead
keeps the compare value in a register of its own::

    x = u + (z + 1) - s - c

The section advances exactly when ``x`` is not negative, so the decision of
each cycle is the sign bit of a flip-flop. In one step the words change as
follows:

========  ===================  =======================
Word      Section stays        Section advances
========  ===================  =======================
``x``     ``2k + 3 + ph``      ``2(k - s) + ph``
``u``     ``2k + 1 + ph``      ``2(k - s) + ph - 1``
``s``     0                    1
lag       1                    0
========  ===================  =======================

The lag is ``k - s`` in the odd phase and ``k - s - 1`` in the even phase.
Every change of ``x`` and ``u`` is twice a selected word plus a constant
bit and a carry in. The selected word is the lag when the section advances
and the count ``k + 1`` when it stays, except for ``u`` of the even phase,
whose change is odd and which selects ``k``. Every element therefore holds
both counts for its two generators.

Each of the four words steps through one carry chain, and the chains of
``x`` and ``u`` select their operand on LUT input D from the sign. Every
loop is then a flip-flop, one carry chain of at most 10 bits and at most the
load select. The sign flip-flop drives 21 inputs in the generator's four
chains. No copy of it is used. Synthesis merges two equal flip-flops even
when both are marked to keep, and with an inverted copy ABC built the sign's
own input from the copy's LUT, which lengthened the sign's path from 3.6 to
4.2 ns out of context.

The words are as wide as these bounds, which hold for ``k`` from 0 to 255:

* The root is at least ``8z``, so ``s >= k`` and the lag is at most 0. The
  section grows by at most one a step from a start of at most 255, so the
  lag is at least -256.
* The definition of ``s`` gives ``-s - 1 <= u <= s``, with ``u = s`` only
  where ``c = 1``.
* Together they give ``2(k - s) + ph - 1 <= x <= 2k + ph``, so
  ``|x| <= 511``.

The step taken in the last cycle of a line, for ``k = 256``, can wrap. Its
result is not used, and the next load replaces it.

Root bits
~~~~~~~~~

The four bits below the section and the rounding bit are resolved by
non-restoring stages. Stage ``j`` holds the trial root ``v`` and the signed
residual ``rho = R - v^2``, takes the sign of ``rho`` as the bit, and moves
the trial root by ``2^(j-1)`` up or down::

    rho' = rho - sign * (2^j v) - 4^(j-1)

Bit 3 is the sign of ``u`` itself. The low bits of ``rho`` that a stage
cannot change are taken from ``L`` unregistered, since ``L`` is constant
over the line. The last stage tests ``R > d^2 + d`` against the floor root,
which is the rounding rule of the specification. Every stage is as wide as
its residual bound ``|rho| < 2h (2v + 2h)`` for a step ``h``, with
``v <= 5807`` because ``R < 2^25``.

=============  ===================  =====  =================
Step           Word                 Bits   Bound
=============  ===================  =====  =================
tracker        ``x``                10     ``|x| <= 511``
tracker        ``u``                10     ``|u| <= 363``
tracker        lag                  9      -256 to 0
bit 3          ``rho / 16``         13     ``|.| < 2903``
bit 2          ``rho / 4``          14     ``|.| < 5807``
bit 1          ``rho``              15     ``|.| < 11615``
rounding       ``R - d^2 - d - 1``  14     ``|.| <= 5808``
offset         ``D``                14     signed
=============  ===================  =====  =================

The add-or-subtract of each stage is one LUT4 a bit. The generator builds
its carry chains from CCU2C cells directly (``delay_chain``), with the sign
bit on LUT input C, because synthesis would otherwise spend a second LUT a
bit on the operand. The tracker's select uses input D. Entries 0 to 3 of a
CCU2C's LUT are also its generate term, so a bit that drives D low must add
zero whenever C is low too. The lag is therefore put on C and the count on
B. Outside synthesis the same module is a bit-level model of the cell, so
simulation runs the same cell functions. The unit test proves that model
equal to the cells (see Verification).

The chains of a generator are linked in pairs (``x`` with the lag, ``u``
with the section, bits 3 and 2, the offset with bits 1 and 0) to share the
placer's feed-in and feed-out cells. A link adds a false path through the
start cell of the second chain, so the first chain of each pair is one
whose carry out is early.

Start table
-----------

At ``frame_start`` the unit latches ``pitch`` and ``offset`` and builds a
table of 128 entries, one for each ``n = |l - 2e|``. It forms
``(nP)^2 + 2^27`` by accumulation (one MULT18X18D squares the pitch once,
between its own input and output registers),
takes ``A`` as bits 51 to 28, and finds ``s`` and the remainder ``r`` of
``floor(R/256)`` for ``R = A`` and ``R = A + 64`` with two 8-step restoring
square roots. The start values follow as ``u = r - s - 1 + c`` and
``x = r - 2s + ph``. Because ``0 <= r <= 2s`` and ``s <= 255``, ``u`` fits
9 signed bits and ``x`` lies between -510 and 1. Each entry holds 64 bits
in block RAM.

=======  =====  ========================================
Bits     Phase  Field
=======  =====  ========================================
63:56    odd    ``s``, 8 bits
55:46    odd    ``x``, 10 bits
45:37    odd    ``u``, 9 bits
36:35    odd    ``L`` bits 7 and 6
34:27    even   ``s``, 8 bits
26:17    even   ``x``, 10 bits
16:8     even   ``u``, 9 bits
7:6      even   ``L`` bits 7 and 6
5:0      both   ``L`` bits 5 to 0
=======  =====  ========================================

The low six bits of ``L`` are held once, because ``R`` of the odd phase is
``R`` of the even phase plus 64. The load sets the lag from ``s``. Its chain
inverts ``s`` and, in the odd phase, adds one through its carry.
``frame_ready`` rises 1,284 cycles after ``frame_start``.

The table is written while it is built, when ``setup_busy`` refuses a
setup, and in the one step the build ring takes after a reset or a
``frame_start``, which also stop any setup. A word that a setup shifts out is
therefore never read in the cycle of a write. The table is declared with
Yosys's ``no_rw_check`` attribute, so synthesis leaves out the read-during-
write bypass it would otherwise place between the block RAM and
``table_word``. That bypass cost 71 LUT4 and 137 flip-flops and was on the
unit's slowest path. A check in simulation (outside synthesis) reports any
table write in a cycle whose read word is used.

Line setup
----------

``setup_start`` reads the table for ``n = |l - 2e|`` of elements 0 to 63,
one element a cycle, and shifts the entries through a chain of 64-bit
shadow registers, one per element. ``setup_busy`` falls 69 cycles after
``setup_start``. The shadow registers are loaded into the generators by
``run_start``, so you can start the next line's setup in the same cycle as
``run_start`` or later.

The shift enable, the load pulse, the depth-pair counts ``k`` and ``k + 1``
and the frame offset reach the 64 elements through two register levels.
Eight group registers (``group_slot[g].controls``) each feed eight
consecutive elements, and every element registers its own copy. Each group
counts the depth pairs itself from its own copy of ``run_start``, so the
counts cost no extra cycle. They are 8 bits wide and wrap after the line. The
offset reaches the generators three cycles after ``frame_start``, which is
harmless because the first run comes after ``frame_ready``.
The start table is sequenced by one-hot step registers, so the enables of
the table arithmetic come straight from flip-flops. The end of the last
entry, which clears the steps and raises ``frame_ready``, is decided one step
ahead into a flip-flop of its own. The synchronous reset of the steps then
comes from registers through one LUT, and ``frame_ready`` keeps its cycle.

Ports and handshake
-------------------

================  ====  =====  =================================================
Port              Dir   Bits   Use
================  ====  =====  =================================================
``clk``           in    1      core clock
``rst``           in    1      synchronous reset, active high
``pitch``         in    19     pitch ``P``, UQ3.16 samples, latched at ``frame_start``
``offset``        in    13     offset ``O`` in eighths, signed, latched at ``frame_start``
``frame_start``   in    1      pulse, starts the start table of a frame
``frame_ready``   out   1      the start table is complete
``setup_start``   in    1      pulse, prepares line ``setup_line``
``setup_line``    in    7      line to prepare
``setup_busy``    out   1      high while the start table is built or a line is prepared
``run_start``     in    1      pulse, loads the prepared line and runs 256 cycles
``d_valid``       out   1      256 consecutive cycles per run
``d_first``       out   1      first cycle of the line, depths 0 and 1
``d_last``        out   1      last cycle of the line, depths 510 and 511
``d_line``        out   7      line of the run
``d_delay``       out   1792   ``D`` of element ``e``, phase ``ph`` at bits ``(2e+ph)*14 +: 14``
================  ====  =====  =================================================

``d_valid`` rises exactly 6 cycles after the ``run_start`` pulse, and
``d_delay`` then holds depths ``2k`` and ``2k + 1`` in cycle ``k`` of the
line. The sequence you must follow is:

1. Pulse ``frame_start`` and wait for ``frame_ready``.
2. Pulse ``setup_start`` while ``setup_busy`` is low.
3. Pulse ``run_start`` while ``setup_busy`` is low after a completed setup.
   ``run_start`` pulses must be at least 264 cycles apart.

``setup_start`` is ignored while ``setup_busy`` is high. ``frame_start``
must not be given while a setup or a run is in progress, and a new frame
needs a new setup before its first run.

Special cases
-------------

The offset must lie between -2048 and 2054, the range of ``DELAY_OFFSET``
plus the phase correction. ``D`` then fits its 14 bits. Outside this range
``D`` wraps modulo ``2^14``. Every pitch from 0 to ``2^19 - 1`` is legal.

A reset clears ``frame_ready``, ``setup_busy`` and the output marks in the
next cycle and stops a run. The start table and the shadow registers are
not cleared, so after a reset you must pulse ``frame_start`` and prepare a
line again. ``frame_start`` is accepted in the first cycle after reset.

A reset or a ``frame_start`` during the table build stops the build. The
build steps run from a one-hot ring whose synchronous reset is a single
register (``ring_clear``), set by the reset, by ``frame_start`` and by the
end of the table. The far reset net therefore never reaches the ring's
reset through logic. The ring takes one more step after a reset or a
``frame_start``, which only rewrites table state that the next
``frame_start`` builds again, and ``frame_ready`` stays low after a reset
until a new table is complete.

Resources
---------

The unit was synthesized out of context with ``synth_ecp5 -nowidelut`` and
placed and routed alone with ``nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --placer static --freq 120`` on seeds 1 and 2,
which ``flow/ooc_delay.sh`` repeats. The script also keeps nextpnr's
detailed timing report of each seed (``build/delay/ooc/unit_seed1.json``),
from which the slack of every endpoint can be read. A CCU2C counts as two
LUT4. The figures are from commit ``e72f2b2``.

==========================  ======  ======  ===  ====  ==========
Run                         LUT4    FF      EBR  MULT  Fmax
==========================  ======  ======  ===  ====  ==========
one generator, synthesized  145     79      0    0     not placed
unit, synthesized           18,941  19,070  2    1     not placed
unit, seed 1, placed        21,115  19,070  2    1     189.5 MHz
unit, seed 2, placed        21,115  19,070  2    1     196.4 MHz
budget for a generator      170
budget for the unit         22,000          4    2     120 MHz
==========================  ======  ======  ===  ====  ==========

A generator is 61 CCU2C and 23 LUT4 after synthesis. An element holds 259
flip-flops: 79 in each generator, 64 in the shadow register, 6 for the low
bits of ``L`` and 31 in its copies of the broadcast controls. The eight
group registers take 248 more and the output register ``d_delay`` 1,792.
The placer adds a feed-in and a feed-out CCU2C to each of the four carry
chains of a generator. The start table, line setup and control take about
430 LUT4, and the group registers about 140.

These are the slowest paths of the unit on both seeds. The delay is the
120 MHz period less the endpoint's slack.

======================================================  ========  ========
Path                                                    Seed 1    Seed 2
======================================================  ========  ========
start table read, block RAM to ``shift_data_c``         5.27 ns   5.09 ns
root bits 1 and 0, ``rest1_q`` to ``round_down_q``      4.84 ns   4.67 ns
line setup read address                                 4.44 ns   4.44 ns
root bits 3 and 2, tracker to ``rest1_q``               4.21 ns   4.27 ns
pitch square to ``pitch_square``                        3.70 ns   3.86 ns
tracker, ``x`` and ``u`` through their chains           3.58 ns   3.74 ns
tracker, lag and section                                3.17 ns   3.02 ns
======================================================  ========  ========

The table read is the block RAM's clock-to-out (4.26 ns in nextpnr's
model) and one route. Yosys does not map the block RAM's output register,
and building the table from hand-instantiated DP16KD cells to gain it was
not judged worth it for a path that kept at least 4.9 ns of slack on the
five routed seeds of the full-design run 11. The two root cycles each hold
two carry chains. Splitting them would need another cycle, which the port
timing does not allow, or a carry-select stage of about 30 LUT4 a
generator. Those paths kept at least 2.1 ns of slack on the same seeds, so
they are left as they are.

The tracker was the slowest path of the unit before this version, and it
was also seen failing by up to 0.70 ns on single seeds of the full-design
runs. These are the steps that changed it, on the same flow and seeds:

==========================  ========  ========  ========  ========
Figure                      d55465b   f4dea47   3522d7f   e72f2b2
==========================  ========  ========  ========  ========
LUT4, synthesized           17,685    19,012    18,941    18,941
flip-flops                  15,083    19,243    19,106    19,070
LUT4 after packing          19,307    21,186    21,115    21,115
Fmax, seed 1                161.2     183.4     185.5     189.5
Fmax, seed 2                162.3     181.2     172.3     196.4
slowest path                tracker   table     pitch     table
                                      read      square    read
==========================  ========  ========  ========  ========

``d55465b`` is the version before this work. ``f4dea47`` tracks the compare
value and brings the tracker from 6.2 ns to about 3.6 ns. ``3522d7f`` builds
the table without its bypass, and ``e72f2b2`` (the same netlist as
``aea86dc``, which reached 194.9 and 192.1 MHz) holds the pitch square in
the multiplier's own registers. The Fmax of one netlist moves by about
5 MHz between placements.

Against ``d55465b``, the unit gains 1,256 LUT4 (7%) after synthesis, 1,808
LUT4 after packing and 3,987 flip-flops (26%). Each generator gains 9 LUT4
and 19 flip-flops (2,432 in all) for ``x`` and the lag. Each element gains
18 flip-flops in its shadow register, for the start values of ``x`` less one
bit of ``u`` in each phase, and 7 in its count copies (1,600 in all). The
group registers gain 56. The unit's own logic loses 101 flip-flops, because
the table's bypass and the pitch square's register leave the fabric while
the two setup word registers grow by 18 bits each. The unit stays inside its
LUT budget.

The change has not yet been placed and routed in the full design, so its
effect on the routed ``clk_core`` is not known. Out of context, each tracker
loop now has one routed hop before its carry chain and one after it, where
the failing path of run 11 seed 3 had four, with 8.6 ns of routing.

Verification
------------

``make -C tests/unit/delay`` first proves the generator's chain model equal
to its cells. It then runs a Verilator testbench that drives full frames
with every line run back to back at the closest legal spacing, and with
each setup started in the same cycle as the previous run. It compares
every ``D`` with a reference written from :doc:`datapath` in
``delay_reference.h`` and checks every delay whose flight is at least one
sample against double-precision geometry, within 1/16 + 1/256 sample, using
the pitch ``P / 2^16`` exactly.

=========================================  ======  ===========================
Frames                                     Lines   Result
=========================================  ======  ===========================
0.190, 0.300 and 0.3031 mm, offsets -32,   128     every ``D`` equal, worst
-40 and +100 (nine frames)                         geometry error 0.0625 sample
``P = 2^19 - 1``, offset +100              128     every ``D`` equal
``P = 2^19 - 1``, offset +2054             6       every ``D`` equal
``P = 0``, offset -2048                    3       every ``D`` equal
24 pitches from 1 to ``2^19 - 2`` (6       6 each  every ``D`` equal, worst
chosen, 18 drawn with a fixed seed),               geometry error 0.0630 sample
offset -32, lines 0, 1, 63, 64, 126, 127
reset in mid-run, then a frame started     3       every ``D`` equal
in the first cycle after reset
reset, and separately a new                2 each  ``frame_ready`` low after
``frame_start``, in cycles 1, 2, 3 and             each reset, tables ready
642 of the build and in each of its last           1,284 cycles after each
nine cycles (26 cuts)                              restart, every ``D`` equal
=========================================  ======  ===========================

Every frame also checks that ``frame_ready`` comes within 2,000 cycles,
that each setup ends within 256 cycles, and the latency and marks of every
line. The run prints ``65 passed, 0 failed``. The testbench itself takes
about 90 s, after a compile of several minutes.

The proof (``generator_cells.ys``) reads both phases of the generator once
with the bit-level model of ``delay_chain`` and once with its CCU2C cells,
taking the cell and LUT models from the Yosys installation, and shows with
``equiv_simple`` and ``equiv_induct`` (undefined values modelled) that every
register and output is equal. It needs Yosys's ``-nosynthesis`` option for
the model, because Yosys defines ``SYNTHESIS`` itself. It was seen to fail,
with 72 unproven points, on a model that ignored input D.

Outside synthesis the unit also stops the simulation when a table write
meets a read whose word a setup uses, which the ``no_rw_check`` attribute of
the table relies on. It was seen to stop a run in which the build ring did
not stop at the end of the table. With the compare step's carry in of the
even phase inverted, the exact and geometry checks failed on the first
frame. The engine's test with this delay unit in place of its model
(``make -C tests/unit/engine rtl-delay``) passed all 9 cases at
``e72f2b2``.

``make -C tests/unit/delay broken`` runs one frame against a golden that is
deliberately wrong for each check (the exact check without rounding, the
geometry check one eighth off, the framing check one cycle late) and fails
unless every check reports failures.
