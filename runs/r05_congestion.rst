Congestion at placement
=======================

The netlist of commit cdd81d4 (6,204 flops, 0.3233 mm2 of cells with scan)
was placed on the first floorplan, rows of four at 1.4:1 with 29.90 um
channels, and routed globally before the clock tree with the layer
adjustments of the routing step. It overflowed 20,202 tracks, with 10.3% of
the die over capacity::

    met1  139830  87489  62.57%  10 / 0 / 8123
    met2  156672  93589  59.74%   0 / 7 / 7277
    [INFO GRT-9011] Tightest area (1959.6, 593.4) (1987.2, 621.0) um: 189% of
    what detailed routing can fill; 10.3% of the die is above 100%.

We binned the router's congestion markers by region and traced each net on
an overflowing edge to the registers it joins. Four causes stood out.

* The macros block met1 to met4, so every net that crosses a macro row takes
  one of the three channels, about 80 tracks each at 30 um. Only channel 1-2
  runs straight through, since channel 0-1 ends on the vector macro in the
  central band and channel 2-3 on the ninth. The ``fill_next_*`` pins
  straddled channels 0-1 and 1-2, and the next frame's beat registers were
  spread from the north band to the south band west of the middle. Its beats
  therefore ran along the strips of about 70 um above and below the vector macro,
  which already carry the read data of the banks beside it, and down both
  western channels of the south row.
* The three current-frame banks surround the ninth macro, and the 128-bit
  output record had to pass the same macro to reach its pins, which spanned
  the whole east edge of the central band. Both crowded the macro's 40 um east
  strip (``u_window_cur``, ``u_record_out`` and ``u_classifier`` on most of
  its edges).
* The register port sat under the south row's column 1, so the register
  file's traffic climbed channel 1-2 together with the next frame's beats.
* At a target density of 0.60 the lanes of the frames beside the vector macro
  spread into the strips above and below it, and the next frame's write logic
  into the south band.

Each step below was taken on the same netlist and placement seed:

==================================================  ===========  ===========  ============
Floorplan                                           Overflow     Die over     Setup WNS
                                                    (tracks)     capacity     (ns)
==================================================  ===========  ===========  ============
first floorplan                                     20,202       10.3%        -1.97
fill pins over the straight paths                   15,184       5.7%         -2.17
density 0.70                                        12,854       5.8%         -0.78
channels of 40.02 um                                7,422        2.3%         -1.00
output record in two halves beside the ninth macro  6,372        2.8%         -0.36
next frame's words over the two paths               5,233        1.5%         -1.04
ninth macro inset 69.92 um                          4,138        1.9%         -0.87
register port under channel 0-1                     3,192        1.6%         -0.82
==================================================  ===========  ===========  ============

The last line is the floorplan of ``doc/floorplan.rst``. Single draws move by
about a quarter, so the first and last floorplans were placed with two more
seeds (``-random_seed 2`` and ``3``):

================  ==========================  ==========================
Seed              First floorplan             Final floorplan
================  ==========================  ==========================
1                 20,202 tracks, 10.3%        3,192 tracks, 1.6%
2                 14,728 tracks, 5.4%         1,349 tracks, 0.5%
3                 not run                     1,684 tracks, 0.8%
================  ==========================  ==========================

The netlist of commit 38ef5d9, with the reworked front half, overflowed
18,913 tracks (7.2%, tightest 196%) on the first floorplan and 2,548 (1.4%,
tightest 116%) on the final one.

The same final pins and settings with 29.90 um channels gave 6,395 tracks and
3.6%, so the wider channels stay, for 3% of die area and 3.4 points of
starting utilization (37.2% to 33.8% with the netlist of commit 38ef5d9).
What is left lies in the central band, in channel 1-2 and at the east die
margin beside the south row's eastern macro, whose write address faces the
core edge after its MY turn.

Tried and dropped, each against the floorplan that it was tried on:

* A density of 0.50 overflowed 43,050 tracks against 20,202, because the
  cells spread into the strips and outer bands.
* Outer bands of 25 um overflowed 33,905 against 20,202, with the north band
  at 269%.
* Channels of 45 um gave 6,854 against 7,422, too little for the area.
* Partial placement blockages (``-max_density 40``) over the strips beside the
  central macros stopped detailed placement, because the taps in them are
  fixed cells under a blockage (DPL-0033).
* One site of padding on every cell gave 4,919 against 4,138.
* The current frame in column 2 of both rows and the previous and next frames'
  third banks in column 3 gave 6,443 and 7,212 against 6,372 and 6,583, so the
  plan's frame assignment stays.

Halos of 5 and 15 um and densities of 0.75 and 0.80 lay within the spread of
the seeds, and were not taken. Timing figures are from placement wires and
ideal clocks, and the RTL paths behind them are being reworked separately.
Nothing was routed in detail.
