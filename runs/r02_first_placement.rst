First placement
===============

The first netlist (5,503 flops, 0.304 mm2 of cells after the scan swap) was
placed on an outline of rows of four at 1.4:1 (core 2008.82 x 1428.00 um,
starting utilization 35.0%), at 11.695 ns, with the scan flops swapped in and
eight chains of 687 to 688 flops stitched by location.

Setup at the slow corner was -1.29 ns (TNS -39.1 ns). The worst path ran from
``fill_next_valid`` into the line counters of the next frame's window, with
twelve logic levels and about 1.3 mm of wire, while the input budget assumes
a register next to the pin. The lanes' ``across_row`` registers followed at
-0.95 ns.

Timing-driven global placement was tried on the same netlist and turned off:

==========================  ================  ====================
Figure                      timing-driven     wire-length driven
==========================  ================  ====================
WNS / TNS (ns)              -1.16 / -15.6     -1.29 / -39.1
routing overflow (tracks)   48,083            12,218
die over capacity           20.9%             4.8%
utilization after placing   46.6%             39.6%
==========================  ================  ====================

Timing-driven placement added about a fifth more area in buffers and pushed
them into the outer bands, so many more nets crossed the macro rows. Timing
is repaired after the clock tree instead.

The trial global route overflowed 12,218 tracks, worst (156%) in the south
row's channel between the next frame's banks 1 and 2, where the
``fill_next_*`` pins had been placed above the channels. Band densities after
placement were 28.8% (north), 57.0% (central) and 19.7% (south), so the
central band started below the 60% of DR5. Hold at the fast corner was
-0.53 ns before any tree or hold repair.
