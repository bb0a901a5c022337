gmunden-pat
===========

gmunden-pat is the FPGA image of a 64-channel handheld photoacoustic scanner
on a Lattice LFE5U-85F in CABGA381. A pulsed laser fires at 2 kHz and
alternates wavelengths. Each pulse gives one frame of 128 lines by 512 depth
points, beamformed with a coherence factor, envelope-detected, decimated to
256 rows and sent to the host through an SDRAM elastic buffer and a USB 3
FIFO bridge.

.. toctree::
   :maxdepth: 1

   overview
   datapath
   interface
   units
   clocks
   link
   capture
   delay
   engine
   post
   frame_buffer
   host
   pins
   model
   verification
   design_review
