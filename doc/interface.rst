Interface
=========

This chapter specifies everything that can be seen at the pins and through
the register bus. Figures marked *(assumed)* come from data sheets or from
the front-end board's own definition and have not been measured.

Top-level ports
---------------

The top level is ``gmunden_top``. A differential pair appears as one port,
its true pin, and the complement is implied by the ``LVDS`` I/O type.

=======================  ===== ======  ========  ==========================================
Port                     Dir   Width   Standard  Function
=======================  ===== ======  ========  ==========================================
``clk_ref``              in    1       LVCMOS25  25 MHz board oscillator on a PLL input
``fe_l_clk``             in    1       LVDS      left forwarded clock, 240 MHz
``fe_l_frame``           in    1       LVDS      left frame lane
``fe_l_data``            in    16      LVDS      left data lanes, channels 0 to 31
``fe_r_clk``             in    1       LVDS      right forwarded clock, 240 MHz
``fe_r_frame``           in    1       LVDS      right frame lane
``fe_r_data``            in    16      LVDS      right data lanes, channels 32 to 63
``fe_spi_sclk``          out   1       LVCMOS25  front-end SPI clock
``fe_spi_mosi``          out   1       LVCMOS25  front-end SPI data out
``fe_spi_miso``          in    1       LVCMOS25  front-end SPI data in
``fe_spi_cs_n``          out   1       LVCMOS25  front-end SPI select
``fe_reset_n``           out   1       LVCMOS25  front-end reset
``sdram_clk``            out   1       LVCMOS33  SDRAM clock, phase-shifted 133.33 MHz
``sdram_cke``            out   1       LVCMOS33  clock enable
``sdram_cs_n``           out   1       LVCMOS33  chip select
``sdram_ras_n``          out   1       LVCMOS33  row strobe
``sdram_cas_n``          out   1       LVCMOS33  column strobe
``sdram_we_n``           out   1       LVCMOS33  write enable
``sdram_ba``             out   2       LVCMOS33  bank address
``sdram_a``              out   13      LVCMOS33  address
``sdram_dqm``            out   4       LVCMOS33  byte masks
``sdram_dq``             inout 32      LVCMOS33  data
``usb_clk``              in    1       LVCMOS25  100 MHz bridge clock
``usb_data``             inout 32      LVCMOS25  bridge data
``usb_be``               inout 4       LVCMOS25  bridge byte enables
``usb_txe_n``            in    1       LVCMOS25  bridge can take a word
``usb_rxf_n``            in    1       LVCMOS25  bridge has a word
``usb_wr_n``             out   1       LVCMOS25  write strobe
``usb_rd_n``             out   1       LVCMOS25  read strobe
``usb_oe_n``             out   1       LVCMOS25  bridge drives the bus
``usb_reset_n``          out   1       LVCMOS25  bridge reset
``usb_wakeup_n``         out   1       LVCMOS25  remote wake-up, held high
``laser_fire``           out   1       LVCMOS33  laser trigger, active high
``laser_lambda``         out   2       LVCMOS33  wavelength select
``interlock_n``          in    1       LVCMOS33  laser interlock, low when closed
``status_led``           out   2       LVCMOS33  bit 0 armed (``CONTROL`` bit 0), bit 1
                                                   armed while firing is not permitted
                                                   (``STATUS`` bit 0 and not bit 8), not
                                                   sticky
=======================  ===== ======  ========  ==========================================

The design uses 185 of the package's 205 user I/O. The pin and bank plan is
in :doc:`pins`.

Front-end link *(assumed)*
--------------------------

Each side carries one forwarded clock, one frame lane and 16 data lanes at
480 Mb/s, double data rate on the 240 MHz clock, with the data edges centred
between clock edges at the connector. Lane-to-lane skew within one side is
less than one bit period. A word is 24 bits, sent MSB first, one word per
sample period of 50 ns. The front end samples all 64 channels on one clock.
The two sides send the word of one counter within 2.5 word periods (125 ns)
of each other *(assumed)*.

Data lane ``k`` of side ``s`` (lane number ``L = 16s + k``) carries channel
``32s + 2k`` in bits 23:12 and channel ``32s + 2k + 1`` in bits 11:0, XORed
with the scrambler word ``mask(n, L)`` for sample counter ``n``.

The frame lane carries ``{n[7:0], par[15:0]}``, where ``par[k]`` is the XOR
of all 24 transmitted (scrambled) bits of data lane ``k`` in the same word.
The frame lane itself is not scrambled.

The scrambler word comes from a 24-bit Fibonacci LFSR with feedback
``x24 + x23 + x22 + x17 + 1``. One step is::

    new = g[23] ^ g[22] ^ g[21] ^ g[16];   g = {g[22:0], new}

``g(0) = 24'hB4C3A5`` and ``g(n+1)`` is ``g(n)`` advanced by 24 steps. Then::

    mask(n, L) = rotate_left(g(n), L mod 24) ^ L

In test-pattern mode every data lane and the frame lane send ``24'hFFF000``
in every word. The front end enters and leaves test-pattern mode through
SPI register 0x01, bit 0. SPI is mode 0, 16-bit frames ``{R/W, addr[6:0],
data[7:0]}`` MSB first, with ``fe_spi_sclk`` at 5.625 MHz (core clock / 16).
The front end resumes the counter and parity within 2 words of the command.
A clock present at the connector means the front end is streaming.

Register bus
------------

The host reaches the registers through the bridge. A downstream command is
two words, ``{rw, 15'b0, addr[15:0]}`` then the data word (``rw`` = 1 for a
write; the data word of a read is ignored). Every command is answered by a
response packet. Addresses are byte addresses of 32-bit registers. An
unknown address answers with status 1 and reads as zero; a write to a
read-only register answers with status 2 and changes nothing.

Registers marked F shape a frame. A write to one goes to a shadow copy that
is loaded into the working copy at the next fire, so every frame uses the
values in force at its own fire. A write in the same core cycle as a fire
applies to the following frame. Any F write since the previous fire makes
that fire increment ``SETTINGS_SEQ``, which every frame header carries.

=========  ======================  ====  ============  ======================================================
Address    Name                    Type  Reset         Function
=========  ======================  ====  ============  ======================================================
0x0000     ``ID``                  R     0x47504154    design identifier
0x0004     ``VERSION``             R     0x00020000    major.minor
0x0008     ``CONTROL``             RW    0             bit 0 arm; bit 1 raw-trace request (cleared when taken);
                                                       bit 2 clear sticky faults (self-clearing)
0x000C     ``WATCHDOG_KICK``       W     -             any write restarts the watchdog
0x0010     ``RESET_REQUEST``       W     -             self-clearing domain resets: bit 0 left side,
                                                       bit 1 right side, bit 2 SDRAM, bit 3 bridge, bit 4 core.
                                                       A write that sets bit 3 or 4 may go unanswered,
                                                       as may a command before it whose response still
                                                       waits in the bridge (behind a frame packet, up to
                                                       about 170 us), because the reset flushes the
                                                       bridge's FIFOs.
0x0100     ``PITCH``               RW F  255335        element pitch in samples, UQ3.16, bits 18:0
0x0104     ``DELAY_OFFSET``        RW F  -32           frame offset in eighths, signed, bits 11:0
0x0108     ``WINDOW``              RW F  7             coherence window length, bits 3:0, stored and read back
                                                       as W | 1
0x010C     ``OUT_SHIFT``           RW F  0             output shift, bits 3:0
0x0110     ``MASK_LO``             RW F  0             dead elements 0 to 31, 1 = masked
0x0114     ``MASK_HI``             RW F  0             dead elements 32 to 63
0x0200+4c  ``COND[c]``             RW F  0x40000000    channel c: offset bits 11:0 (signed), gain bits 31:16 (UQ2.14)
0x0300     ``PULSE_PERIOD``        RW    45000         core cycles between fires, 36000 to 65535
0x0304     ``WAVELENGTHS``         RW    2             wavelengths in a group, 1 to 3
0x0308     ``LAMBDA_SETTLE``       RW    900           core cycles from wavelength select to fire
0x030C     ``FIRE_WIDTH``          RW    9             fire pulse width in core cycles
0x0310     ``WATCHDOG_TIMEOUT``    RW    250000        watchdog timeout in microseconds
0x0400     ``STATUS``              R     -             see below
0x0404     ``FAULTS``              R     0             sticky faults, see below
0x0408     ``PULSE_INDEX``         R     0             index of the next pulse slot
0x040C     ``FRAMES_DONE``         R     0             frames handed to the buffer
0x0410     ``RING_FREE``           R     -             free slots in the frame ring
0x0414     ``PARITY_ERRORS``       R     0             bits 15:0 left, 31:16 right, saturating
0x0418     ``SETTINGS_SEQ``        R     0             settings sequence number, bits 15:0
0x041C     ``LANE_ALIGNED``        R     0             one bit per data lane, lanes 0 to 31
0x0420     ``TRAIN_COUNT``         R     0             trainings completed, saturating
0x0424     ``SDRAM_CAL``           R     0             SDRAM read calibration, see below
0x0500     ``PARITY_LIMIT``        RW    4             parity errors per window that mark a lane misaligned
0x0504     ``PARITY_WINDOW``       RW    256           window length in words
0x0508     ``TRAIN_DWELL``         RW    64            words checked per delay tap in training
0x0600     ``FE_SPI``              RW    0             write: send bits 15:0 to the front end; read: bit 31 busy,
                                                       bits 7:0 last byte received
=========  ======================  ====  ============  ======================================================

``STATUS`` bits: 0 armed, 1 interlock closed, 2 watchdog alive, 3 left trained,
4 right trained, 5 left clock present, 6 right clock present, 7 ring has room
for a group, 8 firing permitted, 9 training in progress, 10 SDRAM ready
(initialized and calibrated), 11 SDRAM calibration found no passing delay.

``SDRAM_CAL`` fields:

=====  ==============================================================
Bits   Content
=====  ==============================================================
6:0    input delay tap in use on the 32 data inputs
15:8   width of the widest run of passing taps, 0 to 128
16     calibrated: the delay is set and the SDRAM side is ready
17     failed: no tap passed, the ring stays closed
18     calibration in progress, from the training write until the delay
       is set
31:24  calibrations completed since power-up, saturating at 255
=====  ==============================================================

The register reads 0 until the first calibration after power-up ends, except
bit 18. Bits 17:16 and 15:0 keep the outcome of the last calibration that
ended, and are cleared when an SDRAM-domain reset starts a new one. Bits
31:24 survive every reset but power-up. A calibration cut short by an
SDRAM-domain reset is not counted. The count is updated together with bits
17:16 and 15:0, so in a build that calibrates every read that shows bit 16
or 17 shows a count of at least 1.

``STATUS`` bit 10 and ``SDRAM_CAL`` bit 16 cross from the SDRAM domain on
separate paths. At the end of a calibration and at an SDRAM-domain reset,
bit 10 changes first, and bit 16 follows within 9 core cycles (100 ns).
Bit 16 never changes ahead of bit 10. At other times the two agree.

A build of ``gmunden_top`` with ``SDRAM_CALIBRATE`` set to 0 skips the
calibration and holds the delay at ``SDRAM_STATIC_TAP`` (65 by default). It
is meant for testbenches. In that build the register shows the fixed tap, a
width of 0 and bit 16 once the part is initialized, and it counts no
calibration.

``FAULTS`` bits (sticky, cleared by ``CONTROL`` bit 2): 0 watchdog expired,
1 interlock opened, 2 left clock lost, 3 right clock lost, 4 left lane fault,
5 right lane fault, 6 capture deadline missed, 7 bank overrun, 8 frames lost
to an SDRAM reset after the ring was first ready, 9 core clock stopped (from
the oscillator monitor), 10 frame-ring protocol error (a state the ring
manager does not expect). A core reset clears every bit, so bit 9 is not
seen after a stop that also loses the core PLL's lock. Bit 8 is set by the
first such SDRAM reset since power-up or since the last write that set
``CONTROL`` bit 2, so after a core reset it stays clear until such a write.

A watchdog expiry or an interlock opening also clears ``CONTROL`` bit 0, so
the host must arm again. A lane or clock fault clears itself after the side
retrains.

Frame format
------------

A frame is an 8-word header followed by a 16,384-word payload (see
:doc:`datapath` for the payload layout).

====  ========  ==============================================================
Word  Bits      Content
====  ========  ==============================================================
0     31:16     0x5041
0     15:8      header version, 1
0     7:0       header length in words, 8
1     31:0      pulse index
2     1:0       wavelength index
2     3:2       frame type: 0 image, 1 raw trace, the type requested at the fire,
                also for an invalid or overrun frame
2     4         invalid (capture incomplete, clock or lane fault)
2     5         overrun (bank refused, payload is zero)
2     6         frames were lost to an SDRAM reset before this one
2     7         capture deadline missed
2     11:8      left clock lost, right clock lost, left lane fault, right lane fault
2     31:16     settings sequence number
3     31:0      payload length in words, 16384
4     7:0       start sample counter ``n_s``
4     10:8      fire phase ``p``
4     31:16     frame offset ``O`` in eighths, signed
5     31:0      core cycle counter at the fire
6     15:0      saturated samples in the capture, saturating
6     31:16     parity errors during the capture, both sides, saturating
7     31:0      XOR of words 0 to 6
====  ========  ==============================================================

The pulse index counts pulse slots, including slots in which firing was held
off, so a gap in the index shows the host where no frame was made.

Bridge
------

The bridge is a 32-bit synchronous FIFO bridge in 245 mode *(assumed)*. All
signals are sampled on the rising edge of ``usb_clk``. An upstream word
moves on an edge where ``usb_wr_n`` and ``usb_txe_n`` are both low. A
downstream word moves on an edge where ``usb_oe_n``, ``usb_rd_n`` and
``usb_rxf_n`` are all low, and the bridge drives ``usb_data`` one cycle after
it samples ``usb_oe_n`` low. The design drives ``usb_be`` as 4'hF and never
drives the bus while ``usb_oe_n`` is low.

Upstream packets start with a packet header and end with a trailer:

=============  ========================================================
Word           Content
=============  ========================================================
header         bits 31:24 0xA5, bits 23:20 type (1 frame, 2 response),
               bits 19:0 number of words that follow, trailer included
frame packet   header (16,393), 8 frame header words, 16,384 payload
               words, trailer
response       header (3), ``{addr[15:0], status[7:0], 7'b0, rw}``,
               data, trailer
trailer        bits 31:24 0x5A, bits 23:16 packet sequence number,
               bit 1 padded, bit 0 abort
=============  ========================================================

A packet is always completed to its declared length. If its source is cut
off (an SDRAM reset, or a bridge reset after the header has left), the rest
is sent as zero words and the trailer has abort and padded set. The count of
words still owed is kept in logic that only power-on reset clears, so a
bridge reset cannot lose it. Likewise the downstream word phase survives a
bridge reset, and the remaining word of a command cut by the reset is
discarded.

SDRAM *(assumed part)*
----------------------

The buffer is one 512 Mbit SDR SDRAM, 16M x 32, 4 banks of 8192 rows of 512
columns, CAS latency 3 at 133.33 MHz, with tRCD, tRP and tRRD of 15 ns,
tRAS of 37 ns, tRFC of 60 ns and 8192 refreshes every 64 ms. Slot ``s`` of
the frame ring starts at word address ``s * 32768``, so the ring uses the
lower half of the part.

Read calibration
~~~~~~~~~~~~~~~~

The 32 data inputs pass a common input delay (``DELAYF``, 128 taps) before
their capture register, and ``sdram_clk`` keeps its static phase. After the
power-up sequence of the part, and after every SDRAM-domain reset, the
controller calibrates that delay before the ring opens:

1. Write the training burst of 72 words once to word addresses 0x800000 to
   0x800047 (row 4096, bank 0), which the ring never uses. Word ``i`` is
   ``1 << i`` for ``i`` below 32 and ``~(1 << (i - 32))`` for ``i`` from 32
   to 63. Words 64 to 71 alternate 0xAAAAAAAA and 0x55555555, so every bit
   toggles from word to word.
2. For each tap from 0 to 127, set the delay, read the burst back and mark
   the tap as passing when all 72 words match. When the read fails and the
   tap before passed, read the burst once more at the same tap and mark the
   tap as failing only if that read fails too. Tap 0 and every tap after a
   failing tap are read once.
3. Take the widest run of consecutive passing taps (the lowest one if two
   are equally wide). Set the delay to ``start + (width - 1) / 2``, rounded
   down, and open the ring.

Refresh keeps its schedule throughout, and a whole calibration takes under
150 us. Until it ends, ``STATUS`` bit 10 is low, the ring takes no frame and
``RING_FREE`` reads 0, so the sequencer holds off at the next group start as
it does for a full ring. ``RING_FREE`` also reads 0 while ``clk_sdram`` is
stopped by a lost PLL lock, from at most five core cycles after the
SDRAM-domain reset rises. ``STATUS`` bit 10 and ``SDRAM_CAL`` then keep
their last values until the clock returns. If no tap passes, the ring stays
closed until the next SDRAM-domain reset, ``SDRAM_CAL`` bit 17 and
``STATUS`` bit 11 are set and nothing is fired. Frames fired before the
calibration started meet it as they meet an SDRAM reset.

=========================================  ======================================================
Events that meet                           Outcome
=========================================  ======================================================
SDRAM-domain reset during calibration      the calibration is abandoned; after the power-up
                                           sequence a new one starts from tap 0
Register read during calibration           ``SDRAM_CAL`` shows bit 18 and the fields of the last
                                           calibration that ended are 0
One failing read at a tap inside the       the tap is read again and passes, so the run and the
passing run                                chosen tap are those of a clean sweep
Refresh due during a training read         the refresh waits for at most that burst, as in
                                           operation
Core or bridge reset during calibration    no effect on the calibration
=========================================  ======================================================

Laser
-----

``laser_fire`` goes high for ``FIRE_WIDTH`` core cycles every
``PULSE_PERIOD`` cycles while firing is permitted. ``laser_lambda`` carries
the wavelength index of the next fire and changes ``LAMBDA_SETTLE`` cycles
before it. A write of these settings while firing applies from the next
pulse period, as the sequencer section of :doc:`host` gives to the cycle.
Firing is permitted when the system is armed, the interlock is
closed, both sides are trained and their clocks present, the watchdog is
alive and, at the start of a wavelength group, the ring has room for the
whole group. The oscillator monitor clears ``laser_fire`` asynchronously if
the core clock stops.
