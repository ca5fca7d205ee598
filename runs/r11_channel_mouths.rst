Channel mouths kept for wires
=============================

The global route of r09 ended 564 tracks over its reserve. Binned by
100 um, the congestion report of the flow's last global route put most of
it in four places, each a strip between a macro row and a central macro
where a channel ends on that macro:

==========================================  ===========  ==========================
Place                                       Overflow     Direction, layers
==========================================  ===========  ==========================
south mouth of channel 2-3, below the       about 250    horizontal, met1 and met3
ninth macro (x 1,400 to 1,600 um)
north mouth of channel 2-3                  about 100    horizontal
both mouths of channel 0-1, beside the      about 100    horizontal
vector macro
east die margin beside the south row        about 50     vertical
==========================================  ===========  ==========================

The layer table of the first route gave 231 tracks on met5, which holds
only two tracks on a gcell edge, so the 10% reserve took a whole track (a
third of the layer's capacity). The placed picture showed logic packed into
the mouths: in the south mouth of channel 2-3 alone 984 cells, of which 561
were gates and 192 slew buffers.

Every wire that leaves channels 0-1 and 2-3 must turn along such a strip
to reach the open middle of the central band. The four turns got a soft
placement blockage, as the channels have. Global routing settings were then
judged on the resulting tree database by routing it alone, without repairs:

==============================================  ============  =========================
Reserves (placement with the four turns kept)   First route   Where
==============================================  ============  =========================
as before, 10% everywhere and 20% on met1 and   311           channels 1-2 (south) and
met2 in the bands                                             2-3 (north), east margin
met5 without reserve                            408           same, more on met4
met2 5% and met4 none in halos, channels and    188           channel 1-2 (south),
margins                                                       corner below the vector
                                                              macro
both                                            57            corner below the vector
                                                              macro, channel 1-2
==============================================  ============  =========================

In the channels nearly every gcell was one track over, with capacities of
14 to 23 tracks, so the reserve on the vertical layers was what the wires
crossing the rows ran into. The layout was taken through to GDS with both
reserve changes and the repairs reordered (antenna repair first, then the
design and hold repairs): global routing ended 152 tracks over after the
repairs, detailed routing ended clean, and ``signoff run --only
electrical,slack,clocks,antenna`` gave a setup slack of 0.558 ns (ss) and a
hold slack of 0.088 ns, with the capacitance limits met but ten pins over
the slew limit::

    fail slew/func/ss_100C_1v60: 10 pins over; worst clkbuf_leaf_0_core_clk/A
    0.6666 ns (at most 0.5), antbuf16004/A 0.6483 ns (at most 0.5)

The worst was the ungated stub of ``core_clk``. ``clock_tree.tcl`` puts
the root gate beside the pin, but the placement improvement at the end of
the clock tree step had pulled it to y = 459.7 um, into the central band
(in r09 too, to y = 576.6 um). The stub then ran up channel 1-2 and, with
the channel full, detoured over 506 um of met1 and 470 um of met3. The
root gate is now fixed on its site next to the pin.
