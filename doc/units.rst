Units, clocks and resets
========================

The design is one top level, ``gmunden_top``, around the units below. This
chapter fixes each unit's ports, its clock and how the units are connected.
Widths and arithmetic are those of :doc:`datapath`.

Clocks
------

==============  =====================================  ============  ===========================================
Clock           Source                                 Frequency     Logic
==============  =====================================  ============  ===========================================
``clk_ref``     board oscillator, PLL input pin        25 MHz        reset controller, clock monitor
``clk_core``    PLL A (CLKI_DIV 5, CLKFB_DIV 18,       90 MHz        conditioning, banks, delays, engine,
                CLKOP_DIV 8, VCO 720 MHz)                            window, envelope, framing, registers,
                                                                     sequencer, training controller
``clk_sdram``   PLL B (CLKI_DIV 3, CLKFB_DIV 16,       133.33 MHz    SDRAM controller and frame ring
                CLKOP_DIV 4, VCO 533.3 MHz)
``sdram_clk``   PLL B CLKOS, phase-shifted copy        133.33 MHz    SDRAM clock pin only
``usb_clk``     bridge, PCLK pin                       100 MHz       bridge protocol
``eclk_l/r``    forwarded clock through ECLKSYNCB      240 MHz       IDDRX2F only
``sclk_l/r``    CLKDIVF divide by 2 of the edge clock  120 MHz       lane gearbox, alignment, capture
``clk_osc``     OSCG, DIV 8                            about 38 MHz  core-clock monitor
==============  =====================================  ============  ===========================================

All clocks are asynchronous to each other.

Stream conventions
------------------

Core-domain pixel streams carry a ``valid`` strobe and ``first`` and
``last`` marks for the first and last cycle of a line. A line occupies 256
valid cycles of two pixels, and lines are separated by at least 8 idle
cycles. A stream never stalls, so every unit between the banks and the
framer has a fixed latency.

Units
-----

``lane_side`` (``rtl/link``, one per side, ``sclk`` domain)
    17 lanes of DELAYF, IDDRX2F and a 4-to-24 gearbox with bit slip,
    the word timer, descrambler, parity monitor, training sequencer for its
    own lanes and the capture window. The left instance also latches the
    fire counter and phase and sends ``n_s`` to the right instance.
    Captured words cross to the core through a dual-clock FIFO inside the
    unit, and appear at the core side as ``cap_valid``, ``cap_index[8:0]``
    and ``cap_data[383:0]`` (lane ``k`` in bits ``24k+23:24k``, descrambled).

``link_train`` (``rtl/link``, core)
    One training controller for both sides. Any fault or clock return
    retrains both sides, parity faults are masked while the test pattern is
    on, and the pattern is turned off only after both sides report
    completion. Drives the front-end SPI.

``clock_monitor`` (``rtl/link``, ``clk_ref``)
    Counts each side's ``sclk`` against ``clk_ref`` in windows of 32
    reference cycles (1.28 us, 153.6 counts expected) and calls the clock
    present while the count stays between 128 and 180.

``frame_ctrl`` (``rtl/cond``, core)
    Owns each pulse: at a fire it latches the frame settings into the
    working copy of the buffer it will fill, starts both captures, enforces
    the 30 us capture deadline, then starts beamforming (or the raw-trace
    read-out) and the framer, and assembles the header fields.

``conditioner`` and ``trace_banks`` (``rtl/cond``, core)
    Offset, gain and saturation for 16 channels a cycle, and the trace banks:
    two DP16KD in 1024 x 18 mode per element, with the buffer select as the
    top address bit, and one read address per element.

``delay_unit`` (``rtl/delay``, core)
    Line setup and the 128 delay generators. For each valid cycle it gives
    ``D`` for every element and both depth phases.

``beamformer`` (``rtl/engine``, core)
    Line and cycle sequencing, bank read addresses, interpolation and the
    S, Q and N sums of both pixel lanes.

``cf_window``, ``envelope`` and ``framer`` (``rtl/post``, core)
    Coherence window and normalization, Hilbert envelope with decimation and
    output shift, and the frame words with their marks.

``frame_buffer`` (``rtl/sdram``, core, ``clk_sdram`` and ``usb_clk``)
    Frame writer FIFO, SDRAM controller, the 256-slot frame ring and the
    reader FIFO toward the bridge.

``usb_bridge`` (``rtl/host``, ``usb_clk``)
    245-mode protocol, packet framing with padding and trailer, command
    deframer, and the command and response FIFOs to the core.

``reg_file``, ``laser_seq`` and ``safety`` (``rtl/host``, core and ``clk_osc``)
    Registers with shadow copies, the settings sequence number, watchdog,
    pulse sequencer, fire gating and the oscillator monitor.

``reset_ctrl`` (``rtl/host``, ``clk_ref``)
    Power-on sequencing and per-domain resets.

Frame word stream
-----------------

The framer hands frames to ``frame_buffer`` in the core domain as 34-bit
words ``{tag[1:0], data[31:0]}`` with ``tag`` 1 for the first header word,
2 for the last payload word, 3 for an abort (the frame so far is discarded)
and 0 otherwise. ``frm_ready`` low means the FIFO cannot take a word. The
framer never waits: if a word is refused, the frame is abandoned with an
abort word as soon as ``frm_ready`` returns.

``frame_buffer`` gives the bridge the same tagged words in the ``usb_clk``
domain with ``up_valid`` and ``up_ready``. An abort tag there means the
frame was cut by an SDRAM reset after its first word had left. The bridge
answers with one ``up_sent`` pulse for each frame it has sent whole, and the
frame buffer keeps the frame's slot until then.

Clock crossings
---------------

Every signal that passes between two clocks goes through one of the
synchronizers in ``rtl/common``. The table lists each pair of domains that
the synthesized netlist contains, one row per signal group. A toggle crosses
on ``sync_pulse``, a toggle with held data on ``sync_word``, a level on
``sync_bit`` and a stream on ``cdc_fifo``. ``PLL lock`` stands for the lock
outputs of both PLLs, which have no clock of their own.

=============  ===============  ===========================  ==============================================
Source         Destination      Signal                       Synchronizer
=============  ===============  ===========================  ==============================================
``sclk_l/r``   ``clk_core``     captured words               dual-clock FIFO per capture slice, 16 deep,
                                                             Gray write pointer, LUT RAM
``clk_core``   ``sclk_l/r``     capture FIFO read pointer    Gray read pointer, two flops
``sclk_l/r``   ``clk_core``     trained, lane fault, lane    two flops, level, registered at the source
                                aligned
``sclk_l/r``   ``clk_core``     parity errors, fire counter  toggle with held data, two flops
                                and phase
``clk_core``   ``sclk_l/r``     link settings                toggle with held 32-bit word, two flops
``clk_core``   ``sclk_l``       fire request                 toggle, two flops
``clk_core``   ``sclk_l/r``     train start                  toggle, two flops
``clk_core``   ``sclk_l/r``     monitor enable               two flops, level
``sclk_l``     ``sclk_r``       start counter                toggle with held data, two flops
``sclk_r``     ``sclk_l``       start counter acknowledge    toggle, two flops
``sclk_l/r``   ``clk_ref``      clock count                  10-bit Gray counter, two flops
``clk_ref``    ``clk_core``     clock present, clock return  two flops (level), toggle
``clk_core``   ``clk_ref``      reset requests               toggle per domain, two flops
``clk_ref``    ``sclk_l/r``,    domain resets                asynchronous assert, two-flop release
               ``clk_core``,
               ``clk_sdram``,
               ``usb_clk``
PLL lock       ``clk_ref``      PLL lock flags               two flops, level
``clk_core``   ``clk_sdram``    frame words                  dual-clock FIFO, 512 deep, block RAM with
                                                             output register, Gray pointers
``clk_sdram``  ``clk_core``     slot credits, ring ready,    9-bit Gray count and two levels, two flops
                                loss toggle
``clk_sdram``  ``clk_core``     ring error                   two flops, level (sticky)
``clk_sdram``  ``usb_clk``      frame words                  dual-clock FIFO, 512 deep, block RAM, Gray
                                                             pointers
``clk_sdram``  ``usb_clk``      poll request                 toggle, two flops
``usb_clk``    ``clk_sdram``    poll answer, frames taken    toggle with held 9-bit count, two flops
``usb_clk``    ``clk_core``     commands                     dual-clock FIFO, 16 deep, LUT RAM
``clk_core``   ``usb_clk``      responses                    dual-clock FIFO, 16 deep, LUT RAM
``clk_core``   ``clk_osc``      core heartbeat               toggle every 16 cycles, two flops
``clk_osc``    ``clk_core``     core stopped                 two flops, level
``clk_osc``    ``clk_core``     laser kill                   asynchronous clear of the laser pin register
                                                             (exception, see :doc:`host`)
=============  ===============  ===========================  ==============================================

Each dual-clock FIFO and each held-data word also crosses back toward its
source: the FIFO's read pointer and its reset handshake, and the word's
acknowledge toggle. Those return paths are covered by the rows of the
opposite direction.

The frame buffer's own crossings, and why a credit count replaced a free-slot
count, are described in :doc:`frame_buffer`.

Every dual-clock FIFO is reset on both sides together. A reset of either
domain holds both ports in reset (full on the write side, empty on the read
side) until both sides have seen the reset end, so no port accepts a word
while the logic behind it is in reset.

The dual-clock FIFO (``cdc_fifo`` in ``rtl/common``) has three options, all
off by default. ``REGISTERED_READ`` forms the empty flag a cycle ahead and
reads through the block RAM's output register (DP16KD blocks in 1024 x 18
mode, so the depth is at most 1,024). The flag compares the next read
pointer with the write pointer one read-clock cycle older than the plain
FIFO uses, so a word appears at the read port two cycles later. The port
still passes one word a cycle. ``REGISTERED_LEVEL`` forms ``wr_level`` from
a copy of the read pointer one write-clock cycle older, so the level may be
high by the words read in that cycle but is never low. The frame buffer's
write FIFO uses the first option and its read FIFO the second.
``GROUP_WIDTH`` (distributed RAM only) gives every group of that many data
bits its own registered write address, read address and load flag. A word
reaches the output register a cycle after its fetch, so ``rd_valid`` is low
for at least one cycle after every word read. The capture slices use it with
groups of 16 bits.

Crossing check
~~~~~~~~~~~~~~

``flow/crossings.py`` finds every crossing in the synthesized netlist and
checks it against the crossing table above. You run it with::

    make crossings
    make crossings ROUTED=build/pnr/grade8/seed7/report.json

The first form runs in CI. It synthesizes the design into
``build/crossings/synth`` with the settings of ``flow/synth.ys`` (again only
when the RTL has changed), so it never races ``make synth``. The second form
also bounds every crossing and every reset release in the routed delays. It
needs the report and ``routed.json`` written by ``make pnr`` in a
``gradeN`` folder (``--speed`` names the grade otherwise), and it reads the
PLL lock routes from ``routed.json`` with nextpnr, which takes about two
minutes. Add ``NETLIST=build/synth/gmunden.json`` when the report comes from
a netlist other than the current RTL.

A crossing is the data, enable or reset input of a flip-flop, block RAM, LUT
RAM, registered multiplier or I/O register whose combinational fan-in
reaches a register of another clock. Clocks are traced back through the
pads and clock buffers to the PLL output, oscillator, divider or pin that
drives them. The check accepts these endpoints:

==============================  ===================================================
Endpoint                        Condition
==============================  ===================================================
first flop of ``sync_bit``      driven straight from a source register, no LUT in
                                between, and feeding only the second flop
first Gray-pointer flop of      the same as for ``sync_bit``
``cdc_fifo``
flops of ``reset_sync``         asynchronous set driven straight from a register
held data of ``sync_word``      every source is the word's own ``hold`` register
word read from ``cdc_fifo``     every source is the FIFO's own memory
listed exception                named in the script with its reason
==============================  ===================================================

Anything else fails, and so does a pair of domains that the table does not
list, or a row that the netlist no longer has.

With a routed report, every endpoint gets a bound, and :doc:`clocks` lists
the figures of the committed seed.

==============================  =============================================  ===========================
Endpoint                        Routed figure                                  Limit
==============================  =============================================  ===========================
first flop, held data           arrival from the source register               destination period
Gray bus                        spread of the arrivals over its bits           smaller of the two periods
word read from a LUT-RAM FIFO   write clock to RAM output from the timing      two read periods
                                database, plus the read register's arrival
LUT-RAM write port              arrival plus setup                             write period
block-RAM FIFO                  slowest block-RAM clock to output, each way    two read or write periods
block-RAM port pin              arrival plus setup                             own port's period
PLL lock flag                   routed delay of the lock net                   destination period
listed exception                latest arrival at the clear input              destination period
reset release                   arrival plus setup at every register that a    receiving period
                                ``reset_sync`` releases, through logic and
                                registered copies
==============================  =============================================  ===========================

The FIFO never reads a word earlier than two read-clock cycles after the
first flop of its pointer has taken the edge that wrote it, and never writes
a slot again earlier than two write-clock cycles after the read pointer's
first flop, which is why two periods are the memory limits. The derivation
and the block RAM's assumed figure are in :doc:`clocks`. A missing arrival
fails, and so does a routed design that cannot be read.

Before the design, the check runs the cases in ``tests/cases/crossings``. It
must reject a plain register crossing, a LUT in front of a first stage and a
pair left out of the table, and accept a case built only from the library
synchronizers. It then places and routes that case and plants one fault at a
time in its real report: a long first stage, a Gray skew, a late FIFO word,
a missing write-port arrival, a read clock too fast for the block RAM, a late
laser-pin clear, a late and a missing PLL lock route, and a late and an
untimed reset release. Each must be rejected (16 cases in all).

Resets
------

Power-on reset is held until both PLLs lock and then released per domain.
Each domain can be reset alone through ``RESET_REQUEST``.

==========  ====================================================================
Domain      Effect of a reset of this domain alone
==========  ====================================================================
left/right  the side retrains (with the other side, through ``link_train``); a
            frame in capture is sent with the invalid flag
SDRAM       the SDRAM is initialized again and the buffered frames are lost; the
            next frame header sets the lost flag; a packet in progress is padded
            and aborted
bridge      the packet in progress is completed with padding and an abort
            trailer, and its frame is then sent again whole in a new packet;
            a half-received command is discarded
core        firing stops at once; frames in progress are abandoned (aborted in
            the buffer); the registers return to their reset values
==========  ====================================================================
