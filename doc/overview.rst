Overview
========

The front-end board samples 64 elements at 20 MS/s and 12 bits and sends
them on 32 LVDS data lanes, 16 on each side of the die. Each side captures
512 samples after every fire into per-element trace banks, double-buffered
so that one pulse is captured while the last is beamformed. The engine
computes every delay on chip, interpolates two pixels adjacent in depth per
cycle for all 64 elements, weights each pixel with a coherence factor
averaged over a short depth window, and passes the result through a Hilbert
envelope and a decimation by two. Frames are buffered in SDRAM so that the
host can stall for 100 ms without losing or reordering a frame.

Rates and sizes
---------------

=====================================  ============================================  ====================
Quantity                               Derivation                                    Value
=====================================  ============================================  ====================
Pixel rate                             128 x 512 x 2,000                             131.07 Mpixel/s
Core clock                             two pixels a cycle with room for line gaps    90 MHz
Core cycles per pulse                  500 us x 90 MHz                               45,000
Engine cycles per frame                128 lines x (256 + 8 gap) + pipeline fill     about 34,000 (76%)
Lane rate                              2 channels x 12 bits x 20 MS/s                480 Mb/s
Side word                              16 lanes x 24 bits every 50 ns                4.5 core cycles
Conditioning                           64 channels in 4 cycles of 16                 4 of 4.5 cycles
Output stream                          128 x 256 x 16 bits x 2,000                   1.049 Gb/s
Frame on the wire                      8 header + 16,384 payload words               65,568 bytes
Frame packet                           1 + 8 + 16,384 + 1 trailer words              16,394 words
SDRAM load                             1.05 written + 1.05 read                      2.10 of 2.99 Gb/s
Bridge load                            1.05 Gb/s frames + responses                  1.05 of 2.24 Gb/s
Stall buffer                           100 ms x 2,000 frames/s                       200 frames, 13.1 MB
Frame ring                             256 slots of 128 KB                           32 MB of 64 MB
Drain after a 100 ms stall             13.1 MB at 2.99 - 2.10 Gb/s                   118 ms
Capture deadline                       512 words x 50 ns + start advance + margin    30 us
=====================================  ============================================  ====================

The 70% limits of the SDRAM (32 bits x 133.33 MHz = 4.27 Gb/s) and of the
bridge (32 bits x 100 MHz = 3.2 Gb/s) are the requirement's own margins. The
core clock leaves 45,000 - 34,000 = 11,000 cycles a pulse for line gaps,
settings, the per-frame delay tables and clock drift.

Resources
---------

The device has 83,640 LUT4, 208 EBR, 156 MULT18X18D and 205 user I/O in
this package. The per-unit figures of the latest synthesis and place and
route are in ``runs/``, with the plan's estimates beside them.
