Host interface, sequencer and resets
====================================

The host side of the design is six modules in ``rtl/host``. ``usb_bridge``
runs the 245-mode FIFO bridge on ``usb_clk`` and carries frame packets up and
register commands down. ``reg_file`` decodes the commands in the core domain.
``laser_seq`` times every pulse slot and decides whether it fires, and
``osc_monitor`` clears the fire pin from the internal oscillator if the core
clock stops. ``reset_ctrl`` sequences the power-on reset and the per-domain
resets on ``clk_ref``. Figures marked *(assumed)* come from data sheets and
have not been measured.

Bridge
------

``usb_bridge`` contains the pin registers (``usb_pins``), the protocol logic
(``usb_link``) and two 16-deep ``cdc_fifo`` instances, one for commands to the
core and one for responses from it.

======================  =====  =====  ==========  ==============================================
Port                    Dir    Width  Clock       Function
======================  =====  =====  ==========  ==============================================
``usb_clk``             in     1                  bridge clock, 100 MHz
``rst_usb``             in     1      async       bridge domain reset
``por_usb``             in     1      async       power-on reset of the bridge domain only
``usb_data``            inout  32     usb_clk     bridge data
``usb_be``              inout  4      usb_clk     byte enables, driven 4'hF when writing
``usb_txe_n``           in     1      usb_clk     bridge can take a word
``usb_rxf_n``           in     1      usb_clk     bridge has a word
``usb_wr_n``            out    1      usb_clk     write strobe
``usb_rd_n``            out    1      usb_clk     read strobe
``usb_oe_n``            out    1      usb_clk     bridge drives the bus
``up_valid``            in     1      usb_clk     frame word offered by the frame buffer
``up_tag``              in     2      usb_clk     1 first header word, 2 last payload word, 3 abort
``up_data``             in     32     usb_clk     frame word
``up_ready``            out    1      usb_clk     frame word taken, a register output
``up_sent``             out    1      usb_clk     one pulse for each frame the bridge has sent,
                                                  a register output
``clk_core``            in     1                  core clock
``rst_core``            in     1      async       core domain reset
``cmd_valid``           out    1      clk_core    command available
``cmd_rw``              out    1      clk_core    1 for a write
``cmd_addr``            out    16     clk_core    byte address
``cmd_wdata``           out    32     clk_core    write data
``cmd_ready``           in     1      clk_core    command taken
``rsp_valid``           in     1      clk_core    response offered
``rsp_addr``            in     16     clk_core    address of the command answered
``rsp_status``          in     8      clk_core    0 done, 1 unknown address, 2 read-only
``rsp_rw``              in     1      clk_core    direction of the command answered
``rsp_data``            in     32     clk_core    read data, or the register after a write
``rsp_ready``           out    1      clk_core    response taken
======================  =====  =====  ==========  ==============================================

No output of the bridge depends combinationally on an input from another
unit. A word moves on ``up_*`` in every cycle in which ``up_valid`` and
``up_ready`` are both high, and ``up_ready`` comes straight from a register.
The word goes into a two-entry skid buffer (``skid_buffer`` in
``rtl/common``), and ``up_ready`` is high exactly when its spare entry will be
free, so the stream runs at one word a cycle. The response FIFO is read only
into an empty one-response slot, and its read enable is the slot's own flag.

``up_sent`` is an addition to the frame word stream of :doc:`units`. The
frame buffer keeps a frame's slot until the bridge reports the frame sent,
and sends again every frame that a bridge reset drops (:doc:`frame_buffer`).

Pin timing
~~~~~~~~~~

Every bridge pin has its register in the I/O cell. The design instantiates
``OFS1P3DX`` and ``OFS1P3BX`` output registers, ``IFS1P3DX`` and
``IFS1P3BX`` input registers and ``BB`` buffers. Yosys maps these registers to
``TRELLIS_FF`` with the ``syn_useioff`` attribute, and nextpnr-ecp5 packs them
into the IOLOGIC of the pin, including the tristate register of each data
pin. ``ODDRX1F`` is not used because it has no tristate register at single
rate. Each side of the die gets its own copy of the fabric register that
releases the bus (data 0 to 19 on the right, data 20 to 31 and the byte
enables on the left), held apart by a ``keep_hierarchy`` module, because one
register cannot reach the tristate registers of both sides in a cycle. The
link hands the pins the two terms of the release decision (the bus stays in
write, the bus returns to write), and each copy forms the release from them
with its own gate. The pin registers have no reset and no clock enable. An
I/O cell shares its set/reset among the input, output and tristate registers, and the input
registers must keep sampling through a bridge reset, so the logic forces the
register inputs instead. The initial values release the bus and hold every
strobe high.

One fabric register stage sits between each pin register and the logic. The
pins are split over both sides of the die, and the route from a pin register
to the logic takes about half of the 10 ns cycle. Every output therefore
reaches its pin two edges after the logic decides it, and the logic sees every
input one cycle after its pin register samples it. Because all outputs have the same
delay, the turnaround rules below hold at the pins.

Upstream words and the replay buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word moves on an edge where ``usb_wr_n`` and ``usb_txe_n`` are both low.
The bridge learns that ``usb_txe_n`` was high on that edge only four cycles
after it launched the word, and by then it has launched three more. Each
launched word is therefore kept in an 8-entry replay buffer until the flag
of its edge comes back. An accepted word is retired. A refused word rewinds
the send pointer to itself, and the three words behind it are treated as
refused.

At full rate the bridge launches a word in every cycle in which it sees
``usb_txe_n`` low. Such a word reaches the bridge chip four edges after the
edge whose flag launched it, so it always lands past the end of a low
stretch of four edges or fewer. After a refusal the bridge therefore probes.
It offers one word at a time, launched without regard to ``usb_txe_n``, and
launches nothing else until that word's flag has come back. A probe is
launched 5 or 6 cycles after the previous launch, the two spacings
alternating, and the first accepted probe returns the bridge to full rate.
Because only the probe is in flight, no word is accepted after an earlier
one was refused.

Probing makes progress on every low stretch of 6 edges or more, because
probes are at most 6 edges apart, and on every low stretch that ends with a
write, because the word written is the probe. The bridge chip's flag
property below makes every low stretch one of the two, so the link always
makes progress. Without that property no scheme that offers one word at a time
could promise progress: the edge on which a word lands is chosen four edges
before the bridge sees any flag of that edge, so a flag that falls and rises
on its own can put every probe on a high edge (low on 1 edge and high on the
next 10, repeated, does so).

Probing changes nothing while ``usb_txe_n`` stays low, and a frame packet
still takes exactly one cycle a word (the abort case below). After a stall
the first word lands 0 to 5 edges after ``usb_txe_n`` falls instead of 4, and
full rate resumes 5 edges after that word. The cost is a few edges a stall.
The table gives the cycles that ``tb_usb_bridge +case=pattern`` needs for its
frames and one response, on the link before the probes and on
``3111203``. Its patterns are driven without regard to writes, so their low
stretches of fewer than 6 edges lie outside the flag property below; the
probes still make progress on each of them.

============================================  ============  ============
``usb_txe_n`` pattern                         Before        After
============================================  ============  ============
random stalls of 4 to 33 edges, 5% of edges,  84,817        93,429
two frames
random, high 4 to 12, low 1 to 8, one frame   163,314       225,507
low 5, high 4, one frame                      147,595       147,595
low 4, high 4, one frame                      never         262,378
low 3, high 4, one frame                      never         344,377
low 2, high 4, one frame                      never         885,463
low 1, high 4, one frame                      never         245,988
============================================  ============  ============

The framing logic forms at most one word a cycle, and the word is written into
the replay buffer from registers a cycle later, so the write ports of the
distributed RAM see no framing logic. A word is formed only if at most 6
entries were in use in the previous cycle, which leaves room for the word
formed in that cycle. A word therefore holds its entry for 6 cycles from the
cycle it is formed to its acknowledgement, and the bridge still sends one word
a cycle while ``usb_txe_n`` stays low.

The bridge relies on two properties of the bridge chip's ``usb_txe_n``
*(assumed)*. Once it rises, it stays high for at least four consecutive edges.
Once it falls, it stays low until a word is written or for at least six
edges, since the chip's FIFO loses room only to writes. The first makes the
replay exact: a shorter high pulse lets the bridge chip take a later word
after refusing an earlier one, which loses or repeats a word, and with
one-edge pulses the testbench's host model finds lost and repeated frame
words. The second makes probing always progress, as derived above.

Packets
~~~~~~~

Every upstream word belongs to a packet, as defined in :doc:`interface`.
Response packets are sent only between frame packets, and a waiting response
goes before a waiting frame. The packet sequence number in the trailer starts
at 0 after power-on and counts every packet, frames and responses alike.

A frame packet starts when the word at the head of the frame stream has tag
1. The header word is sent first, and the 16,392 frame words follow, one for
each word taken from the stream. The packet is cut off, and padded with zero
words to its declared length, in any of these cases:

* a word with tag 3 arrives (the abort word itself is not sent),
* a word with tag 1 arrives before the last payload word,
* a word with tag 2 arrives before the last payload word (the word is sent).

A padded packet ends with a trailer that has abort and padded set. If the
last payload word does not have tag 2, the packet keeps its length and its
trailer has abort set. Between packets the bridge takes and drops every
frame word that does not have tag 1, which discards the rest of a frame that
was cut.

``up_sent`` pulses once for each frame whose last word the bridge has taken
and which has left:

* when the trailer of a packet that holds the frame's last word (tag 2) is
  accepted by the bridge chip, 3 cycles after its edge at the pins. A
  trailer formed after a bridge reset does not count, because it carries
  the abort flag and the host discards its packet;
* when the bridge drops a last word between packets, which happens only to a
  frame longer than its packet. The frame is reported at once, so that the
  frame buffer can still free its slot.

The trailer is tracked in the power-on-only logic described below, so a
trailer that was on the pins when a reset came is still reported, at most 5
cycles after ``rst_usb`` rises in the testbench. If two reports fall in one
cycle, the second follows in the next.

Bridge reset
~~~~~~~~~~~~

The bridge tracks, in logic that only ``por_usb`` clears, how many words of
the open packet the bridge chip has really accepted, how many trailers it has
accepted, the word-tracking pipeline and the downstream word phase. The
bridge synchronizes ``rst_usb`` and acts on it from the third clock edge after
it rises. From that edge on, the replay buffer, the input buffer, the response
slot, the FIFOs and the framing logic are reset, ``up_ready`` and the
response FIFO's read enable are low, and the framing logic reloads the open
packet's remaining word count from the power-on-only count. After the reset
the rest of the packet is sent as zero words, and the trailer has abort set
(padded too, if at least one zero word was sent). The host always receives
the declared number of words.

A reset loses every packet whose header had not yet been accepted by the
bridge chip. Responses waiting in the response FIFO or the slot and commands
waiting in the command FIFO are lost with it, as are frame words in the input
buffer. No frame is lost: every frame the bridge has not reported with
``up_sent`` is sent again whole by the frame buffer, in a new packet, so the
host discards the aborted packet and still receives every frame once
complete. This includes a frame whose last word the bridge had taken but
whose trailer had not yet been accepted. The sequence numbers continue from
the last accepted trailer, so the host sees no gap for a packet it never
received.

The framing logic reloads the remaining word count in every cycle of the
reset, so ``rst_usb`` must stay high for at least 5 cycles. Only then has the
count taken in every word launched before the reset acted. ``reset_ctrl``
holds it for at least 16. With 4-cycle resets the testbench sees packets of
the wrong length, with this link and with the one before ``up_sent`` alike.

Commands and bus turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus is driven by the design unless a read is under way. The design turns
the bus around to read when ``usb_rxf_n`` is low, the command FIFO holds fewer
than 10 commands, and either no word waits to be sent at full rate, ``usb_txe_n``
is high or 512 cycles have been spent writing. The pin sequence is:

#. edge 0: the bus is released and ``usb_wr_n`` goes high,
#. edge 1: ``usb_oe_n`` goes low,
#. edge 2: ``usb_rd_n`` goes low, so a word can move from edge 3 on,
#. the read ends with ``usb_oe_n`` and ``usb_rd_n`` high on one edge, and the
   design drives the bus again two edges later.

The read ends when the command FIFO is too full, after 32 cycles if words
wait to be sent at full rate, or when ``usb_rxf_n`` is high on an edge at which
``usb_rd_n`` was low at the pins on that edge and on the one before. The read
strobes reach the pins six edges after the ``usb_rxf_n`` edge that started the
read, so the last rule keeps ``usb_rd_n`` low for at least five edges in a
row. Every read therefore takes a word if ``usb_rxf_n``, while the bridge chip
holds a word, is never high for more than four edges in a row *(assumed)*.
Ending the read on any high flag would miss every low stretch of six edges or
fewer. The design never drives the bus
while ``usb_oe_n`` is low, and the bridge chip, which drives one cycle after
it samples ``usb_oe_n`` low, has stopped driving a full cycle before the
design drives again.

The command FIFO's level is taken from registers (see the next section). A
command that the bridge pushes counts at once, but a command that the core
takes is seen up to two cycles late. A read therefore never starts or goes on
while the FIFO holds 10 commands or more, and a read that waits for the core
to free room starts up to two cycles later than the FIFO alone would allow.
With the core stopped and 14 commands waiting, the bridge reads 11 of them and
the FIFO holds at most 10 (``tb_usb_bridge +case=flood``).

The first word of a command gives ``rw`` (bit 31) and the address (bits
15:0), and the second word is the data. The word phase is kept in
power-on-only logic. If a bridge reset comes between the two words, the held
first word is marked stale, and the data word that arrives after the reset is
dropped. The next word is then taken as the first word of a new command. A
command that completes while the bridge is in reset is dropped.

Link decisions
~~~~~~~~~~~~~~

The strobes of a cycle depend on ``usb_txe_n`` and ``usb_rxf_n`` as the pin
stage delivers them in that cycle, so the launch and turnaround decisions
cannot move to an earlier cycle without moving the pins. The link keeps them
short instead. Every compare that they or the framing logic need is held as a
flag, set a cycle ahead from the events that change its operands, so a
register has at most one compare or adder, or a short select, before it. The
launch decision is then a function of seven registers: ``in_write``,
``send_low``, ``probe_due``, ``command_room``, ``dwell_done`` and the two
bridge flags from the pin stage. The end of a read adds ``read_live[4]``.

=====================  ==============================================  ================================================
Register               Holds                                           Next value
=====================  ==============================================  ================================================
``replay_ready``       the send pointer differs from ``fill_ptr``      set by a rewind or a fill, cleared by the
                                                                       launch of the last filled word
                                                                       (``send_plus`` equal to ``fill_ptr``)
``probe``              one word at a time                              set by a refusal, cleared by an acceptance
``send_low``           a word may launch on a low ``usb_txe_n``        next ``replay_ready`` and not next ``probe``
``probe_due``          a probe may launch now                          next ``probe`` and ``replay_ready``, no launch,
                                                                       and ``probe_wait`` at 1 or 0
``probe_wait``         cycles left until a probe is due                4 or 5 on a launch, alternately, then down to 0
``send_plus``          the send pointer plus one, with its wrap bit    ``ack_ptr`` + 1 on a rewind, ``send_plus`` + 1
                                                                       on a launch (``send_ptr`` keeps only the
                                                                       three address bits)
``step_start``         ``left`` is 0                                   from the kind of word made and the next count
``step_trailer``       ``left`` is 1                                   and flags, or from ``owed`` in reset
``step_pad``           ``left`` above 1 and ``cut``
``step_response``      ``left`` above 1, not cut, response packet
``step_frame``         ``left`` above 1, not cut, frame packet
``left_two``,          ``left`` is 2 or 3                              from ``left_three`` and ``left`` = 4
``left_three``
``in_write`` to        bus state                                       cleared with ``reset_soon``, the reset a cycle
``in_settle``                                                          ahead
``command_fill``       the command FIFO's level a cycle earlier        ``wr_level`` with the registered read pointer
``command_room``       room for a read turn                            ``command_fill`` plus a push of the last cycle
                                                                       below 10, and the FIFO's ready
=====================  ==============================================  ================================================

Every step flag and every bus state but ``in_close`` is low in every cycle of
a bridge reset, so none of the decisions needs the reset again. After a rewind a word always waits,
because the refused word was filled and has not been acknowledged. This holds
only if no word is in flight when a reset ends, which the 5-cycle minimum of
``rst_usb`` gives.

Three decisions differ in timing from the release-1.0 link: the command
room, the launch after a refused word (probes) and the end of a read. A
testbench case with no stall on either flag gives the same pins in every cycle
as the link before the probes (Verification below).

Registers
---------

``reg_file`` implements the register map of :doc:`interface`. It takes one
command at a time. A command taken in cycle 0 is held in local registers,
decoded in cycle 1 and written at the end of cycle 2. Its read data is taken
from the registers in cycle 3 and formed in cycle 4, so ``rsp_valid`` rises
in cycle 5, and the response is held until it is taken. A second command is taken only after the response to the first
has left, so commands are executed and answered in the order they arrive, and
a read always returns the value left by every earlier write. A write is
answered with the register's value after the write. Every command, valid or
not, restarts the watchdog in cycle 1.

Only flip-flops sit between the bridge's command FIFO and the decode, and
every status input (``pulse_index``, ``ring_free``, the side flags, counters,
``spi_busy``, ``fault_events``, ``frame_done`` and ``cond_rdata``) is
registered where it arrives, so ``FAULTS`` lags its source by one cycle and
a status read returns the inputs as they stood in cycle 2 of the command. The
read source is chosen from the address in cycle 1. In cycle 3 the sources
are gathered into four registers of seven sources each, and in cycle 4 the
four are combined with the conditioner's entry, which only arrives in cycle
3. The read multiplexer therefore works on local registers only and is
split over two cycles, so no select flip-flop drives all 32 bits of the
answer through the full multiplexer.

``rsp_addr``, ``rsp_rw``, ``rsp_status`` and ``rsp_data`` are loaded outside
the reset, so their enables come straight from the step register and the
core reset net reaches only ``rsp_valid``, ``busy`` and the steps. A load in a
reset cycle changes these fields while ``rsp_valid`` is low, so it is never
seen as a response.

The register fields that :doc:`interface` leaves open are set as follows.
Unused bits read as zero.

=====================  ==========  ===============================================
Register               Bits        Note
=====================  ==========  ===============================================
``CONTROL``            2:0         bit 2 reads as zero
``DELAY_OFFSET``       11:0        read back without sign extension
``PULSE_PERIOD``       15:0        values below 36000 fire every 36000 cycles
``WAVELENGTHS``        1:0         0 works as 1
``LAMBDA_SETTLE``      15:0        values past the period change the wavelength
                                   right after the previous fire
``FIRE_WIDTH``         7:0         0 works as 1
``WATCHDOG_TIMEOUT``   23:0        microseconds
``PARITY_LIMIT``       15:0
``PARITY_WINDOW``      15:0
``TRAIN_DWELL``        15:0
``TRAIN_COUNT``        15:0
``WATCHDOG_KICK``      -           reads as zero with status 0
``RESET_REQUEST``      4:0         reads as zero with status 0
=====================  ==========  ===============================================

Settings sequence number
~~~~~~~~~~~~~~~~~~~~~~~~

A write to an F register or to ``COND[c]`` marks the settings as changed.
The cycle rule is:

* ``settings_seq`` shows, in every cycle, the number that a fire in that cycle
  must carry: the number of the last fire, plus one if the settings were
  changed since that fire.
* The frame controller latches ``settings_seq`` and the shadow registers in
  the cycle in which ``fire`` is high.
* A write whose write cycle (cycle 2 above) is the fire cycle updates its
  register at the end of that cycle, so the frame does not see it. It marks
  the settings as changed for the next fire.

``COND[c]`` is forwarded to the conditioner in the write cycle, with
``cond_wr``, ``cond_idx`` and ``cond_wdata`` all leaving flip-flops, so the
same rule holds for it. ``settings_seq`` also leaves a register, which is
loaded with the next cycle's number. ``SETTINGS_SEQ`` reads the number of the last fire. The first
fire after a core reset carries 0, or 1 if settings were written before it.

The raw-trace request (``CONTROL`` bit 1) is taken by the fire in whose cycle
it is set, and cleared at the end of that cycle. A write in the fire cycle
wins over the clear. A disarm from ``laser_seq`` wins over a write of
``CONTROL`` bit 0 in the same cycle.

Sequencer
---------

``laser_seq`` counts core cycles in a slot of ``PULSE_PERIOD`` cycles. In the
cycle before the last of every slot it decides whether to fire, and it counts the slot in
``PULSE_INDEX`` whether it fires or not. A fire drives ``laser_fire`` high for
``FIRE_WIDTH`` cycles, and ``fire`` is high for one cycle together with the
first cycle of the pin. ``fire_lambda``, ``fire_pulse_index`` and ``fire_raw``
are valid with ``fire``. ``ring_reserve`` pulses with every fire.
``laser_lambda`` changes exactly ``LAMBDA_SETTLE`` cycles before the fire
pin rises.

A write of ``PULSE_PERIOD``, ``LAMBDA_SETTLE``, ``WAVELENGTHS`` or
``FIRE_WIDTH`` takes effect from the next slot, so the slot in progress keeps
the length, settle time, wavelength and fire width it started with. The
sequencer registers these settings once before it takes them at the start of
a slot, so a value that arrives in the last cycle of a slot waits one slot
more.

The decision and the input of the fire pin's register leave flip-flops, so
neither the far inputs nor the decision logic reach the pin. ``CONTROL`` bit
0 and ``ring_free`` are registered where they arrive. A slot fires only if
all of these hold in the cycle before its last:

* ``CONTROL`` bit 0 (armed),
* the interlock is closed (``interlock_n`` low, through two flops),
* both sides trained and their clocks present,
* the watchdog has not expired,
* no fault event has occurred since the last cycle of the previous slot,
* at the start of a wavelength group, ``ring_free`` is at least the group size.

Wavelengths follow the position in the group: 0, 1, up to ``WAVELENGTHS``
minus 1. A slot that does not fire restarts the group, so the next fire has
wavelength 0 and checks the ring again. The host sees every held-off slot as
a gap in the pulse index.

A fault event is an interlock opening, a watchdog expiry, a falling clock
present flag or a rising lane fault flag of either side. Each is reported
for one cycle on ``fault_events`` (``FAULTS`` bits 0 to 5) and holds off the
next slot even if the cause has gone by then. An event in the last cycle of
a slot, after its decision, holds off the slot after it. No fire therefore
follows a fault by more than one pulse period. An interlock opening or a watchdog expiry also
pulses ``disarm``. ``laser_seq`` synchronizes ``interlock_n`` and the side
flags itself.

The watchdog counts microseconds (90 core cycles) since the last command and
expires when the count reaches ``WATCHDOG_TIMEOUT``. The next command restarts
it, but firing needs the host to arm again.

``ring_free`` is taken as the number of slots still available for frames not
yet fired, and the frame buffer is expected to count one slot taken at each
``ring_reserve``. The definition belongs to the frame buffer chapter.

Oscillator monitor
~~~~~~~~~~~~~~~~~~

``osc_monitor`` runs on ``clk_osc`` (OSCG with DIV 8, 38.75 MHz nominal,
instantiated at the top level). The core toggles a heartbeat every 16
cycles. If the monitor sees no toggle for 128 oscillator cycles (2.9 to
3.9 us over a frequency range of 33 to 44.6 MHz *(assumed)*), it raises
``fire_kill``, which clears the ``laser_fire`` register asynchronously. The
register sits in its I/O cell (``OFS1P3DX``) with ``fire_kill`` and
``rst_core`` on its clear. ``core_stopped`` is ``fire_kill`` seen in the core,
for ``FAULTS`` bit 9. It also holds the register input low, so the clear is
released with a zero at the input when the core clock returns. The input is
registered a cycle ahead, so it follows ``core_stopped`` one cycle late. It
goes low while ``fire_kill`` already holds the register clear, and rises only
after ``core_stopped`` has fallen, which is two core cycles after the clear
is released. Monitoring
resumes by itself once the heartbeat toggles again.

The fire register starts at zero after configuration. During configuration
the pin is not driven, so the board must hold ``laser_fire`` low with a
pull-down.

Resets
------

``reset_ctrl`` runs on ``clk_ref``. Power-on reset is held until both PLL
lock flags are high and then for 16 more reference cycles. Each domain reset
is a level on ``clk_ref``, released in its own domain by ``reset_sync``. A
restart holds a domain for 16 reference cycles (640 ns), which is at least 16
cycles of every clock involved. ``usb_reset_n`` follows the power-on reset.

==========  =====================================================  ====================
Domain      Restarted by                                           Output
==========  =====================================================  ====================
left        ``RESET_REQUEST`` bit 0, left clock returned           ``rst_left``
right       ``RESET_REQUEST`` bit 1, right clock returned          ``rst_right``
SDRAM       ``RESET_REQUEST`` bit 2, SDRAM PLL not locked          ``rst_sdram``
bridge      ``RESET_REQUEST`` bit 3                                ``rst_usb``
core        ``RESET_REQUEST`` bit 4, core PLL not locked           ``rst_core``
bridge      power-on only                                          ``por_usb``
==========  =====================================================  ====================

The requests arrive as core-domain pulses and cross to ``clk_ref`` by
toggles that are never reset, so a core reset requested by the core itself
completes. What a reset of each domain alone does to the host modules:

==========  ==========================================================================
Domain      Effect
==========  ==========================================================================
bridge      the open packet is completed with zero words and an abort trailer, a
            half-received command is dropped, the FIFOs are flushed, and both FIFO
            ports accept nothing until both sides have left the reset
core        registers return to their reset values and the settings sequence to 0,
            the fire pin is cleared at once, the sequencer restarts its slot count,
            and the command and response FIFOs hold on both sides
==========  ==========================================================================

Bridge timing budget
--------------------

The bridge chip drives ``usb_clk`` and launches and samples every bridge
signal on its rising edge, at its own pins. The FPGA receives the clock on
pin L19 (``PCLKT3_0``), and the primary clock network carries it to the I/O
registers on both sides of the die. Every bridge input (the 32 data pins and
both flags) passes a ``DELAYG`` of 127 taps before its input register, in
the same IOLOGIC. The delay is set by ``INPUT_DELAY_TAPS`` in
``rtl/host/usb_pins.v``. The same RTL and the same setting must close on
grade 8 and on grade 7, since both grades stay supported parts.

127 is the largest setting the part has. The delay word of the I/O logic
(``IOLOGICC.DELAY.DEL_VALUE`` in the Trellis tile database) is 7 bits wide,
and the ``DELAYG`` model in ``sim/ecp5`` stops on any value outside 0 to 127.
Note that nextpnr-ecp5 0.11.1 takes a larger value without an error or a
warning and keeps its low 7 bits. With ``INPUT_DELAY_TAPS`` at 130 in a copy
of ``usb_pins.v`` (bridge trial, grade 8, ``--textcfg``, at ``0c7efa9``)
every delayed cell was written with 2 taps.

Figures
~~~~~~~

Figures marked *(assumed)* come from data sheets or are estimates. The others
come from the Trellis timing database (``speed_7`` and ``speed_8``), which
nextpnr-ecp5 uses and which is taken as the slow corner. Where the database
gives a range, the budget takes its minimum and maximum.

=====================================  =================  =================  =============================================
Quantity                               Grade 8            Grade 7            Source
=====================================  =================  =================  =============================================
clock period                           10.0 ns            10.0 ns
bridge clock period jitter             0.2 ns             0.2 ns             *(assumed)*
bridge clock to data and flags         1.0 to 7.0 ns      1.0 to 7.0 ns      *(assumed, FT601-class)*
bridge input setup, hold               1.0, 0.0 ns        1.0, 0.0 ns        *(assumed, FT601-class)*
board trace of any signal              0.4 to 0.6 ns      0.4 to 0.6 ns      *(assumed)*
``usb_clk`` pin to I/O register clock  2.65 to 3.35 ns    3.08 to 3.90 ns    *(assumed)*, grade 7 scaled like the routing
LVCMOS25 input buffer                  0.826 to 0.876 ns  0.857 to 0.940 ns  ``PIO:IOTYPE=LVCMOS25``, ``PAD`` to ``PADDI``
LVCMOS25 output buffer                 1.736 to 1.766 ns  1.841 to 1.844 ns  ``PIO:IOTYPE=LVCMOS25``, ``PADDO`` to ``PAD``
input register setup, hold             0.317, 0.258 ns    0.378, 0.285 ns    ``IOLOGIC:MODE=IREG``, ``DI`` against ``CLK``
output register clock to output        1.018 ns           1.109 ns           ``IOLOGIC:MODE=OREG``, ``CLK`` to ``IOLDO``
delay tap                              25 ps              25 ps              *(assumed)*
fast corner, factor on on-chip delays  0.7                0.7                *(assumed)*
on-chip variation, clock and input     10%                10%                *(assumed)*, of the longer path
=====================================  =================  =================  =============================================

The database has no figure for the global clock network or for the delay
taps, and nextpnr gives the global network no delay. The grade-8 insertion
delay is an estimate of about 3 ns with 0.7 ns between the sides. For grade
7 it is scaled by 1.163, the median ratio of the grade-7 to the grade-8
maximum delay over the 312 interconnect arcs that both grades list, on the
assumption that the clock network slows down as the routing does. Note that
the grade-7 buffers and registers add only 0.03 to 0.11 ns to a path, while
the insertion delay grows by 0.43 to 0.55 ns. The hold loss on grade 7
comes from the clock.

Read and write checks
~~~~~~~~~~~~~~~~~~~~~

Times run from a clock edge at the bridge chip's pin.

* Read setup: the clock reaches the input register one period later, after
  the shortest clock trace and insertion delay and less the jitter. The
  word arrives after the longest clock to output, trace, input buffer and
  delay, plus the register setup.
* Read hold: the word of the same edge must arrive after the clock does,
  after the longest clock trace and insertion delay plus the register hold.
  The word takes the shortest clock to output, trace, input buffer and
  delay.
* Write setup: the output leaves after the longest clock trace, insertion
  delay, register and output buffer, and travels the longest trace. It
  must arrive one bridge setup before the next edge, less the jitter.
* Write hold: the same path at its shortest must arrive after the bridge's
  hold time.

The read checks also lose the on-chip variation, taken from the longer of
the two paths inside the FPGA. At the fast corner the factor applies to the
insertion delay, the buffers, the output register and the delay taps, but
not to the register setup and hold. No tool times these paths, so the
margins are computed from the table by ``tests/unit/host/bridge_trial_budget.py``,
which reads the database figures from the Trellis installation and the
setting from ``rtl/host/usb_pins.v``. Every figure below is its output at
commit ``f6c27a9``, run with ``python3 tests/unit/host/bridge_trial_budget.py``.
You can judge another setting with ``--taps`` and ``--tap-ps``. With
``--taps 120`` it gives the grade-8 figures of release 1.0 again.

=============================  ==========  ==========  ==========  ==========
Check at 127 taps              Grade 8     Grade 8     Grade 7     Grade 7
                               slow        fast        slow        fast
=============================  ==========  ==========  ==========  ==========
read setup                     0.48 ns     1.02 ns     0.78 ns     1.21 ns
read hold                      0.79 ns     0.72 ns     0.25 ns     0.33 ns
read hold without the delay    -2.32 ns    -1.46 ns    -2.91 ns    -1.89 ns
write setup                    1.47 ns     3.31 ns     0.75 ns     2.81 ns
write hold                     6.20 ns     4.58 ns     6.83 ns     5.02 ns
=============================  ==========  ==========  ==========  ==========

Without the delay the input registers would miss hold by up to 2.9 ns,
because the clock insertion delay moves the capture edge past the bridge's
earliest output change. The clock skew between the sides is inside the
insertion-delay range, so the margins hold on either side of the die.

Choosing the tap setting
~~~~~~~~~~~~~~~~~~~~~~~~

A tap setting closes a grade when read setup and read hold are both positive
at both corners. At 25 ps a tap the settings that do so are:

=======  =============  ==============  ============================  ==============================
Grade    Closes         Settable        Lower end set by              Upper end set by
=======  =============  ==============  ============================  ==============================
8        93 to 144      93 to 127       read hold, slow corner        read setup, slow corner
7        117 to 155     117 to 127      read hold, slow corner        read setup, slow corner
both     117 to 144     117 to 127      grade 7 read hold             grade 8 read setup
=======  =============  ==============  ============================  ==============================

The setting with the largest worst margin over both grades would be 132
taps (0.36 ns of grade-7 hold, 0.34 ns of grade-8 setup), but it does not
fit the delay word. Inside 0 to 127 the worst margin grows with every tap,
so 127 is chosen. Its worst margin is the grade-7 read hold of 0.25 ns,
against 0.09 ns for the 120 taps of release 1.0 on grade 7.

The tap itself is the weakest figure in the budget. At 127 taps the read
checks close on grade 8 for a tap of 18.3 to 28.4 ps and on grade 7 for
23.0 to 30.5 ps, so both grades close for 23.0 to 28.4 ps. Release 1.0
closed grade 8 for 19.4 to 30.0 ps. Below 23.0 ps a tap no setting closes
grade-7 hold, and the insertion delay would then have to be cancelled by a
PLL on ``usb_clk`` (below). With the 120 taps of release 1.0, a tap of
19.5 ps misses grade-7 hold by 0.57 ns.

A PLL on ``usb_clk`` could cancel the insertion delay instead. L19 reaches
the lower-right PLL directly (:doc:`pins`). It was not chosen, because the
bridge domain would then depend on a lock that is lost whenever the bridge
stops its clock, which needs a reset path of its own, and every bridge path
would carry the PLL's jitter.

The read budget stands on two assumed FPGA figures, the insertion delay and
the tap, besides the bridge's own. Neither the FPGA's nor the bridge's data
sheet is among the project's references, so no assumed figure here has been
checked against one.

Checks of the setting
~~~~~~~~~~~~~~~~~~~~~

``make -C tests/unit/host`` runs ``bridge_trial_budget.py`` before the
testbenches. It fails when a database figure, the tap word or the setting
cannot be read, when any check at the setting is negative on either grade,
or when the setting is not the one with the largest worst read margin. It
must also reject three planted settings: 120 taps at 19.5 ps (grade-7 read
hold), 127 taps at 31 ps (grade-8 read setup) and 128 taps (outside the
delay word).

``make -C tests/unit/host timing`` places and routes the bridge trial on
grades 8 and 7 with ``--textcfg``, packs each configuration with
``ecppack`` and reads the bitstream back with ``ecpunpack``. On each grade
``bridge_trial_config.py`` requires exactly 34 cells with
``DELAY.DEL_VALUE`` equal to ``INPUT_DELAY_TAPS`` and no other setting, in
the routed configuration (each with its input register) and in the
unpacked bitstream, and ``flow/hold_check.py`` judges nextpnr's hold
analysis. A copy of the trial with ``usb_rxf_n`` delayed by 100 taps must
fail that check.

At commit ``1e11ef8`` the timing run gave the following on the board's
bridge pins at 100 MHz. The planted copy was caught with 33 cells at 127
taps and one at 100.

=========================================  ====================  ====================
Bridge trial                               Grade 8               Grade 7
=========================================  ====================  ====================
``usb_clk`` achieved                       166.00 MHz            135.50 MHz
IOLOGIC cells holding the pin registers    41                    41
cells at 127 taps, routed and unpacked     34 and 34             34 and 34
nextpnr hold analysis                      no violation,         no violation,
                                           0.407 ns smallest     0.471 ns smallest
=========================================  ====================  ====================

With the link of ``582e8a3`` the same run reaches 192.38 MHz on grade 8 and
157.68 MHz on grade 7, with the same cell counts and smallest hold margins.

nextpnr gives the I/O registers no hold time and the global network no
delay, so its hold figures cover the fabric paths of the trial only. Read
hold at the pins rests on the hand budget above.

Verification
------------

``make -C tests/unit/host`` builds every testbench with Verilator, runs them,
and prints a final ``N passed, N failed`` line. ``make -C tests/unit/host lint``
runs the project's lint settings on every host module, and ``make -C
tests/unit/host timing`` synthesizes and places each unit. Build products go to
``build/host``. The ECP5 I/O register and buffer models used by the
testbenches are in ``tests/unit/host/ecp5_standin.v``.

=========================================  ===================================================
Run                                        What it checks
=========================================  ===================================================
``tb_usb_bridge +case=normal``             3 frame packets and 30 commands with random
                                           ``usb_txe_n`` and ``usb_rxf_n`` stalls. Every
                                           upstream word, header, trailer, sequence number,
                                           command and response is checked, and the bus is
                                           never driven by both sides. In every case no
                                           frame word or response is taken while the bridge
                                           is in reset, and ``up_sent`` answers each
                                           reported frame once, in order, 1 to 4 cycles
                                           after its trailer (or within 40 cycles of a
                                           dropped last word), and never otherwise.
``tb_usb_bridge +case=reset``              bridge reset 8,000 words into the second frame
                                           packet, with a command in flight and another
                                           arriving as the reset ends. The packet is padded
                                           to its length with an abort trailer, the next
                                           packet is intact.
``tb_usb_bridge +case=abort``              abort word after 8,000 words of a frame, with no
                                           stalls and a source that never waits. Each
                                           complete frame packet takes exactly one cycle a
                                           word (16,394 cycles) at the pins.
``tb_usb_bridge +case=lengths``            a frame whose last word comes after 8,001
                                           words, one three words longer than its packet
                                           and a whole one, with no stalls. Two packets
                                           are aborted and all three frames are reported.
``tb_usb_bridge +case=sent_reset``         twelve 16- to 18-cycle bridge resets, 2 to 13
                                           cycles after the bridge takes a frame's last
                                           word, with random stalls. Some resets must cut
                                           the packet after its last word and some must
                                           come after its trailer, a frame must be
                                           reported during a reset, no report may come
                                           more than 7 cycles into a reset, and the reports
                                           must equal the complete frame packets.
``tb_usb_bridge +case=command``            bridge reset between the two words of a
                                           command. That command is dropped, and all later
                                           commands arrive whole and in order.
``tb_usb_bridge +case=flood``              the core stops taking commands while 14 arrive
                                           back to back. The command FIFO must reach 9 or
                                           more, some commands must wait at the bridge, no
                                           command may be pushed into a full FIFO, and all
                                           14 arrive in order once the core goes on.
``tb_usb_bridge +case=pattern``            fixed ``usb_txe_n`` patterns, low on k edges and
                                           high on the next 4 for k = 1 to 5
                                           (``+txe_low=k``), and random stretches, high for
                                           4 to 12 edges and low for 1 to 8
                                           (``+txe_low=-1``). Eight commands must each be
                                           answered within 1,000 cycles, then one frame
                                           (two under the random pattern) must arrive whole.
                                           The same for ``usb_rxf_n``, low on k edges and
                                           high on the next 4 while the model holds a word
                                           (``+rxf_low=k``, k = 1, 2, 3, 4, 6), random
                                           stretches with high ones of 1 to 4 edges
                                           (``+rxf_low=-1``), and both random patterns
                                           together with two frames.
``tb_reg_file``                            reset values, decoding and status codes,
                                           read-back, status inputs, control bits, faults,
                                           reset pulses, ``COND`` forwarding in the write
                                           cycle, and the settings sequence with ``PITCH``
                                           and ``COND`` writes in the fire cycle and in
                                           the cycle before it
``tb_laser_seq``                           period, clamping, width, settle time, one to
                                           three wavelengths, ring hold-off and the index
                                           gap, untrained side, clock loss and lane fault
                                           between slots, interlock, watchdog, settings
                                           written in mid-slot (settle raised to 34,000
                                           8,438 cycles after a fire, period lowered from
                                           40,000 to 36,000 36,500 cycles after one,
                                           width and wavelength count) and in the 12
                                           cycles around a slot's end, raw request
``tb_osc_monitor``                         no false alarm with the oscillator at 33 and
                                           44.6 MHz, fire pin cleared 3.3 us after the core
                                           clock stops with the pin high, firing resumes
                                           after the clock returns
``tb_reset_ctrl``                          power-on with both locks, each domain alone, a
                                           core request completing, clock returns, PLL
                                           unlock, pulses of at least 16 reference cycles
=========================================  ===================================================

In every ``tb_usb_bridge`` case the flags of the link decisions table are
checked in every cycle against what they hold: ``replay_ready`` against the
send pointer (``send_plus`` less one) and ``fill_ptr``, ``send_ptr`` against
``send_plus``, each step flag and ``left_two`` and ``left_three`` against
``left``, ``cut``, ``frame_packet`` and the reset. ``command_room`` must imply
the room that the FIFO's own level (``w_bin`` less the synchronized read
pointer) gave in the cycle before.

Four runs must fail and are counted as passed only if their checks report
errors: a changed frame word in ``tb_usb_bridge`` (``+inject``), one-edge
``usb_txe_n`` pulses (``+txe_min=1``), a wrong expected value in
``tb_reg_file`` and in ``tb_laser_seq`` (``+inject``), and ``tb_usb_bridge``
built on a copy of the link whose ``replay_ready`` stays set after the last
filled word is sent. That run must report a ``replay_ready`` error, and the
build stops if the fault cannot be planted.

``make -C tests/unit/host compare REF=<commit>`` builds ``tb_usb_bridge`` on
the link of another commit (without the flag checks) and on the working tree,
runs every bridge case on both with the same random sequence, and compares a
trace of the bridge pins, ``up_ready``, ``up_sent`` and ``rsp_ready`` line for
line. Against the release-1.0 link (``REF=2269c80``, at commit ``582e8a3``):

=================  ==========  ===================================================
Case               Cycles      Pins
=================  ==========  ===================================================
normal             126,179     same in every cycle
reset              123,968     same in every cycle
abort              49,456      same in every cycle
lengths            54,062      same in every cycle
sent_reset         913,492     same in every cycle
command            39,996      same in every cycle
flood              42,034 and  same up to cycle 3,076. The read turn after the core
                   42,036      frees room starts 2 cycles later. The runs then
                               differ, because the random stalls fall on other
                               cycles, and both deliver the same 15 packets and
                               14 commands.
=================  ==========  ===================================================

The flood case is the only one in which a read waits for command room, which
is the change described under link decisions.

Against the link before the probes and the read window (``REF=84fbc9c``, at
commit ``3111203``), the abort and lengths cases, which have no stalls, give
the same pins in all 49,456 and 54,049 cycles. The other five cases differ
from their first refused word or first high ``usb_rxf_n`` under a read (cycle
86 to 193), as they must, and all of them pass on both links.

The units were placed out of context on LFE5U-85F, CABGA381, speed grade 8
(``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static``, after ``synth_ecp5 -nowidelut``). ``usb_link`` was placed inside a
wrapper that stands fabric registers in for the pin stages. EBR and
multipliers are not used by any host unit. The ``usb_link`` and
``laser_seq`` rows come from ``3111203`` (``make -C tests/unit/host timing``,
``--threads 1``), the other rows from earlier commits.

==================  =====  =====  ======  =======  ============================
Unit                LUT4   FF     LUTRAM  Target   Achieved
==================  =====  =====  ======  =======  ============================
``usb_link``        753    626    37      135 MHz  213.1 MHz usb_clk,
                                                   269.8 MHz clk_core
``reg_file``        558    800    0       120 MHz  193.4 MHz
``laser_seq``       406    252    0       120 MHz  161.9 MHz
``osc_monitor``     28     19     0       120 MHz  504 MHz clk_core, 344 MHz clk_osc
``reset_ctrl``      117    79     0       120 MHz  353 MHz clk_ref
==================  =====  =====  ======  =======  ============================

LUT4 counts are ``TRELLIS_COMB`` cells, and LUTRAM counts are
``TRELLIS_DPR16X4`` blocks. ``usb_pins`` adds 109 registers in 41 I/O cells
and 71 fabric registers. The bridge was also placed alone, in context, on the
bridge pins of the board's pin plan (``tests/unit/host/bridge_trial.lpf``, with
a spare pin for the trial's reset). Every pin register packs into the 41
IOLOGIC cells, and the trial's figures on both grades are in the bridge
timing budget above. The
bridge trial leaves ``up_sent`` unconnected, so its report logic is timed
only in the ``usb_link`` row.

The link was also placed alone on grade 7 at 135 MHz, a third above
``usb_clk``, with ``make -C tests/unit/host timing-link``. It synthesizes the
same wrapper and runs ``nextpnr-ecp5 --85k --package CABGA381 --speed 7
--out-of-context --placer static --threads 1 --freq 135`` on seeds 1 to 6,
three at a time, and fails when a seed misses 135 MHz or gives no report
(with ``LINK_FREQ=190`` seed 3 fails and is reported at 164.85 MHz). The
release-1.0 column comes from the same target with ``LINK`` set to a copy of
``rtl/host/usb_link.v`` from ``2269c80``, the others from the commits named.

=============  ================  ======================  ==================  ==================
``usb_clk``    Release 1.0       Replay flags and        Framing step        Probes and read
(MHz)          (``2269c80``)     command room            (``582e8a3``)       window
                                 (``7781789``)                               (``3111203``)
=============  ================  ======================  ==================  ==================
seed 1         169.58            170.15                  182.55              182.85
seed 2         135.23            185.67                  182.62              208.90
seed 3         157.04            153.33                  164.85              186.22
seed 4         166.53            175.19                  205.55              198.61
seed 5         168.29            173.82                  193.46              199.64
seed 6         167.34            185.12                  191.39              191.61
worst          135.23            153.33                  164.85              182.85
LUT4           743               754                     743                 753
FF             605               615                     618                 626
LUTRAM         37                37                      37                  37
=============  ================  ======================  ==================  ==================

The counts include the wrapper's 70 stand-in pin registers. On the release
link the worst path of seeds 2, 4 and 6 runs from ``fill_ptr`` through the
pointer compare and the launch decision into ``flight`` (7 logic steps). With
the replay flags the worst paths move into the framing decision
(``left_three`` and the input buffer's ``out_data`` enable), and with the
framing step they are 4 or 5 logic steps long, from the step flags into the
framing registers and from ``flight`` to ``up_sent``. The probe registers
add one path of 5 logic steps (``send_low`` to itself, through the launch
decision), which is the worst only on seed 2. ``clk_core`` reaches 207.9 MHz
or more on every seed of the last two columns.

``make -C tests/unit/host timing`` also checks the synthesized link.
``up_ready`` and the response FIFO's read enable must each be driven by a
flip-flop with no LUT in between, and the write data, write enable and write address of the
replay buffer must come from flip-flops. The same check runs on a copy of the
link in which ``up_ready`` is gated by logic, and must fail there.

Not checked: the timing of the bridge inside the whole design (the grade-7
run of the whole design has not been repeated with this link), read hold at
the pins, the simulation models in ``sim/ecp5`` (the testbenches use their
own models), and the host modules inside the top-level testbench.
