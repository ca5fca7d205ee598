Placement trials around the channel mouths
==========================================

Three layouts were tried on the placement side of r11 and dropped. Each
changed global placement enough to move whole groups of registers, so each
was judged at global route.

========================================  ===================  =====================================
Change (with the settings of r11)         Global route         Result
========================================  ===================  =====================================
old reserves (10% on met2, met4, met5     311 first route,     dropped: the incremental routes after
in halos, channels and margins)           718 after repairs    the repairs could not recover
south mouth of channel 0-1 left open      976 first route,     dropped: the strips west of the
for the register file                     3,577 after repair,  vector macro filled with logic, and
                                          GRT-0232             538 nets had to cross 409 tracks
                                                               there (GRT-1285)
register file and configuration           1,472 first route,   dropped: 646 nets had to run along
crossing east of the vector macro,        GRT-0232             the north band east of x = 1,407 um
current-frame write registers at their                         against 321 tracks
banks' write edges
========================================  ===================  =====================================

In r11 the current-frame write registers of the south and central banks had
moved from the central band into the north band, next to those of the north
bank, and the register file sat in the strip below the vector macro, west
of channel 0-1. Both placements reach the same number of crossings of the
macro rows, but the regions that pinned them drew further logic into the
north band, whose 40 um carry only about 440 horizontal tracks.

A final global route of all nets after the repairs, in place of the
incremental ones, was also tried on the layout of r11 and ended 468 tracks
over, against 263 with the incremental routes, so it was dropped.
