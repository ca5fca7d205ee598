Reserves against slew after detailed routing
============================================

With the channel mouths of r11 kept for wires and the root clock gate
fixed next to its pin, global routing ended 59 tracks over the reserve
(61 after its first route), from 564 in r09. The layout routed clean, but
``signoff run --only electrical,slack,clocks,antenna,routing`` found 15 pins
over the slew limit at the slow corner::

    fail slew/func/ss_100C_1v60: 15 pins over; worst load_slew3623/A
    0.6978 ns (at most 0.5), u_vector_rows.base_after_q[6]$_DFF_P_/SCD 0.6601 ns

The failing nets lie in the south band beside channel 1-2 and in the
north band at the east end, where the reserves had been lowered. A
worst net of the next layout, ``net3468`` (``load_slew3468`` to
``rebuffer8699``), spans 520 um but was routed over 983 um, 769 of them on
met5: the detailed routes detoured where the global routes had been
packed into the freed tracks, and came out up to twice as slow as the
repair on the global routes had estimated.

Each layout below was taken to GDS and through the same partial sign-off.
All routed with no violation and passed setup.

================================================  ==============  ==========  =======  ========
Layout                                            Global route    Slew pins   Setup    Hold
                                                  (first, final)  over (ss)   (ns)     (ns)
================================================  ==============  ==========  =======  ========
mouths, no reserve on met4 and met5 and 5% on     61, 59          15 (0.698)  +0.549   +0.022
met2 in halos, channels and margins
the same, with the PDK's via resistances in the   337, 312        17 (0.827)  +0.693   +0.098
estimate
mouths, met5 back to 10%                          108, 105        13 (0.794)  +0.185   +0.047
original mouths and reserves                      416, 566        3 (0.566)   +0.211   +0.045
original, hold repair before the last design      414, 535        0           +0.216   -0.038
repair
original, hold, design and hold repair            414, 412        21 (0.624)  +0.208   +0.052
================================================  ==============  ==========  =======  ========

A slew margin of 50% for the last design repair alone was also tried: it
inserted 42,676 buffers in 39,226 nets, since most nets of the design sit
between 25% and 35% below the limit, and was stopped.

The reserves are what the detailed router needs to route the wires where
the global router put them, so lowering them moved the overflow into
detours rather than removing it. They stay as in r09, with the
placement. The three pins of the original settings are a hold buffer
(``hold13413``) that drives a long net to ``_32564_``. Putting the hold
repair before the design repair cleared them, but left three scan paths
0.04 ns short of hold at the fast corner, and a further hold repair
changed the detailed routes enough that the router's own antenna cure,
which adds diodes and repeaters after every repair, broke 21 other pins.
That cure is the remaining cause of the open electrical item. The layout
of the original settings, with the repairs of ``flow/antennas.tcl`` as
committed, goes to the whole sign-off (``r14_whole_signoff.rst``).

The overflow itself stays open. Binned by 100 um it lies where channels
0-1 and 2-3 end on the central macros and along the channels, where every
wire that crosses a macro row runs. Closing it needs less demand there
(fewer nets crossing the rows or wider channels), not less reserve.
