Pins and banks
==============

The pin plan is ``constraints/gmunden.lpf``. It places every port of
:doc:`interface` on the LFE5U-85F in CABGA381 and gives each its I/O type,
and ``flow/check_pins.py`` checks it against the Trellis package database.
185 of the 205 user I/O are used. The requirements count 189 for the
same functions. The ports of :doc:`interface` come to 72 LVDS pins, 57
SDRAM, 44 bridge, 3 laser, the interlock, 5 front-end control pins, the
reference clock and 2 LEDs, which is 185. The difference is not filled with
unused pins, and 20 pins remain free for the board.

Bank plan
---------

The requirements place the SDRAM and the bridge on 3.3 V banks on the top
and bottom. In this package those banks bond 27 + 33 + 13 = 73 pins, while
the SDRAM needs 57 and the bridge 44, or 101. The package is the external
figure and is kept. The bridge therefore uses 2.5 V I/O (assumed to be
supported by the bridge) on the side-bank pins that the LVDS pairs leave.
The side banks bond 65 (left) and 67 (right) pins. The 36 LVDS pairs take
72 of them, which leaves 60 for the bridge (44), the front-end SPI and
reset (5) and the reference clock (1), with 10 to spare.

=====  =====  ======  ====  ============================================================
Bank   VCCIO  Bonded  Used  Contents
=====  =====  ======  ====  ============================================================
0      3.3    27      27    laser fire and wavelength select, SDRAM clock, control, bank
                            address, address, byte masks 0 to 2
1      3.3    33      33    SDRAM byte mask 3, data 0 to 31
2      2.5    34      34    right forwarded clock, frame lane, data lanes 0 to 14
3      2.5    33      30    right data lane 15, bridge clock and control, bridge data
                            0 to 19
6      2.5    33      27    left data lanes 13 to 15, front-end SPI and reset, bridge data
                            20 to 31, byte enables
7      2.5    32      31    reference clock, left forwarded clock, frame lane, data lanes
                            0 to 12
8      3.3    13      3     interlock, two status LEDs
=====  =====  ======  ====  ============================================================

Every bank pin of bank 8 is also a configuration pin. It carries only the
interlock input and the LEDs, on the pins of the 8-bit parallel
configuration mode (``D7``, ``D6``, ``D5``), which the SPI boot does not
use. The laser outputs sit on bank 0, which has no configuration pins.
They are pulled down after configuration. During configuration their level
is set by a pull-down on the board *(assumed)*.

Clock pins
----------

===============  =====  ==================  =============================================
Clock            Pin    Function            Reaches
===============  =====  ==================  =============================================
``clk_ref``      A4     ``ULC_GPLL0T_IN``   upper-left PLL directly, the other PLL through
                                            the primary clock network
``fe_l_clk``     G3     ``PCLKT7_1``        bank 7 ECLKSYNCB, edge clocks of banks 7 and 6
``fe_r_clk``     J19    ``PCLKT2_1``        bank 2 ECLKSYNCB, edge clocks of banks 2 and 3
``usb_clk``      L19    ``PCLKT3_0``        primary clock network
===============  =====  ==================  =============================================

The second PLL is fed from ``clk_ref`` over the primary clock network,
which adds jitter that has not been budgeted. The LPF gives a
``FREQUENCY`` for each of these ports and for the nets ``clk_core``,
``clk_sdram``, ``clk_osc``, ``sclk_l`` and ``sclk_r``, so the top level
must use exactly these net names. ``clk_osc`` is constrained at 44.6 MHz,
its nominal 38.75 MHz plus an assumed 15% tolerance.

LVDS lanes
----------

Every LVDS input sits on the true pin (PIO A or C) of a bonded pair, with
``DIFFRESISTOR=100``. The on-chip termination exists only on the left and
right banks, and only at 2.5 V VCCIO, which is why all four side banks run
at 2.5 V. Each side needs 18 pairs, but a side bank bonds at most 17, so
every side spans two banks. The left side takes 15 pairs in bank 7 and 3 in
bank 6, and the right side 17 in bank 2 and 1 in bank 3.

Edge clock placement
--------------------

Edge clocks are per bank, so the placement of 17 IDDRX2F lanes across two
banks was tried in nextpnr-ecp5 with a small top level
(``tests/unit/link/placement``). Each case has 17 lanes of DELAYF and
IDDRX2F on the planned pins, one CLKDIVF, and the pins and I/O types of the
plan. You can repeat it with ``make -C tests/unit/link placement``.

=======================  ===========================================  ==========================================
Case                     Arrangement                                  nextpnr result
=======================  ===========================================  ==========================================
``left_one_sync``        one ECLKSYNCB, clock on ``PCLKT7_1``         routes, the ECLKSYNCB drives ECLK0 of
                                                                      banks 7 and 6 on dedicated routing
``left_sync_per_bank``   one ECLKSYNCB per bank, one CLKDIVF          routes
``left_bridge``          ECLKBRIDGECS fed from the ECLKSYNCB          fails, no dedicated route to the bridge
``left_clock_off_pclk``  clock moved to a plain pin (F4)              fails, no dedicated route to ECLKSYNCB
``left_clock_in_bank_6`` clock on ``PCLKT6_1``, 15 lanes in bank 7    routes
``right_one_sync``       one ECLKSYNCB, clock on ``PCLKT2_1``         routes, drives banks 2 and 3
``right_sync_per_bank``  one ECLKSYNCB per bank, one CLKDIVF          routes
=======================  ===========================================  ==========================================

The design uses one ECLKSYNCB and one CLKDIVF per side, with the forwarded
clock on a PCLK pin. The forwarded clock must sit on a PCLK pin. Which
bank of the side holds it does not matter. In every routed case all 18
inputs of the side carry ``DIFFRESISTOR 100`` in the bitstream
configuration. nextpnr does not time the edge clock into the I/O logic, so
the skew of the edge clock between the two banks is not reported. Training
removes it, because every lane is centred on its own.

Checks
------

``flow/check_pins.py`` reads the plan and the port table of
:doc:`interface` and fails on any of these:

* a port bit without a pin or an I/O type, or an I/O type that differs from
  the port table
* a pin that the package does not bond, or a pin used twice
* an LVDS input that is not on a true pin, or whose complement is not
  bonded or is taken
* ``DIFFRESISTOR`` outside the side banks or on a non-LVDS pin
* two voltages in one bank, or a bank voltage other than the plan's
* ``clk_ref`` off a PLL input, ``usb_clk`` or a forwarded clock off a PCLK
  pin, or a lane outside its side's banks
* a clock input without a ``FREQUENCY``
* a laser output on a configuration pin

Any LPF statement that it does not understand is an error.
``tests/unit/link/test_check_pins.py`` plants one fault of each kind in a
copy of the plan and requires the check to fail and name it.
