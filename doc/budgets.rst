========================
Rates, Sizes and Margins
========================

1 Link and Histogram Rates
==========================

Every beam's front end sends 30-bit words on three lanes at 600 Mb/s, so
a link carries 3 x 600 / 30 = 60.0 M words/s. The laser fires at 20 kHz,
so a shot holds 3,000 word slots. One slot carries the MARKER and 2,999
carry TAG words on a full link.

The main per-beam rates are derived in the following table.

==================================  ===================================  ==================
Quantity                            Derivation                           Value
==================================  ===================================  ==================
Words per sclk cycle                60.0 M / 150 MHz                     0.4
Histogram load                      60.0 M / 90 M updates/s              67%
Words per shot                      60.0 M / 20 kHz                      3,000
Worst count per bin per sum         3,000 x 100                          300,000 (saturates)
Window, locked                      4,096 x 0.5 ns                       2.048 us (307 m)
Window, acquiring                   4,096 x 10 ns                        40.96 us (6.14 km)
Background per bin per sum          60 M/s x w x 100                     3.0 locked, 60
                                                                         acquiring
Signal per sum                      0.5 photons x 100 shots              50
==================================  ===================================  ==================

1.1 The one contradiction
-------------------------

The requirement gives both 60 M photon tags/s per beam and a link of
three 600 Mb/s lanes of 30-bit words. The link carries 60.0 M words/s,
and 20 k of those are MARKERs, so 60 M tags/s plus 20 k MARKERs/s
(60.02 M words/s) does not fit. The external figure, the link, is kept.
The engine is sized for every link word, and the tag rate on a full link
is 59.98 M/s.

2 Filter Unit Time
==================

One filter unit per side reads four histograms of 4,096 bins and makes
three passes at one bin per core cycle, which takes 4 x 4,096 x 3 / 90
MHz = 0.55 ms of every 5 ms sum. At 50 us shots, a sum shorter than 11
shots (550 us) would swap a bank before its filter unit had read and
cleared it, so ``SHOTS_PER_SUM`` is clamped to at least 12. The clamp
keeps the filter unit ahead at 50 us shots.

3 Science Path
==============

The science rate at full daytime background is 120 Mb/s (15 MB/s) with
every packet overhead included. The SDRAM is 32 bits wide at 100 MHz, a
peak of 400 MB/s and about 280 MB/s at 70% efficiency.

The ring figures are derived in the following table.

==================================  ===================================  ==================
Quantity                            Derivation                           Value
==================================  ===================================  ==================
SDRAM load, steady                  15 MB/s writes + 15 MB/s reads       30 of 280 MB/s
SDRAM load, draining                15 MB/s writes + 50 MB/s reads       65 of 280 MB/s
Ring                                48 MiB                               12,582,912 words
Tag packets stop at                 47 MiB / 15 MB/s                     3.3 s
Output link                         2 x 200 Mb/s                         400 Mb/s, 30% used
Backlog drain after a 3 s stall     45 MB / (50 - 15) MB/s               1.3 s
==================================  ===================================  ==================

The 30 MB/s of the requirement is 15 MB/s of writes plus 15 MB/s of
reads, which agrees with a 48 MB ring riding out 3 s of stall.

The ring figures take the science rate as a steady 15 MB/s. The 100 ms
run of the Science Path and Command Link, section 7.5, measured a mean of
119.96 Mb/s and a highest 10 ms window of 123.17 Mb/s (15.40 MB/s), which
is above the 120 Mb/s (15 MB/s) that the ring figures assume. At the
rate of that window the tag packets would stop after 3.2 s of stall
instead of 3.3 s. The fill after a stall of 3 s depends on the rate
averaged over those 3 s, which a run of 100 ms does not measure. The
limits are not changed.

4 Resources
===========

The unit budget is the customer estimate. It is neither padded nor cut,
and the synthesis figures are compared with it in the README.

The estimate is given in the following table against the device.

===================================  =====  ========  ======  =======
Unit                                 Count  LUT4      DP16KD  MULT18
===================================  =====  ========  ======  =======
Tag link receiver                    8      6,400     8       0
Window and bin mapper                8      5,600     0       0
Histogram engine                     8      12,000    64      0
Filter, threshold, surface search    2      8,000     32      16
Tracker and terrain seeding          8+1    6,000     8       12
Band selector, packetizer            8+1    5,500     16      0
SDRAM controller, arbiter            1      2,500     6       0
Links, registers, housekeeping       1      3,500     4       0
Total                                       49,500    138     28
Device (LFE5U-85F)                          83,640    208     156
Share                                       59%       66%     18%
===================================  =====  ========  ======  =======
