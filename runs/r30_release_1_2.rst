r30: release 1.2 run
=====================

``make -j 2 signoff NUM_CORES=8`` ran from a clean checkout of commit
b5011a9, with ``build/`` a link to an empty folder. It rebuilt synthesis,
the first revision's layout with its 442 spare cells and its repair on the
routed database, the second revision's patch, synthesis and ECO layout on
that base, the third revision's patch, synthesis and metal stage on spares,
the hand-off views of all three, and then the whole sign-off (recorded) and
the own checks of each. It ended with exit status 0 after 45 minutes.
Commit b5011a9 was release 1.2 until r31, which closed the third
revision's slew row; it is now release 1.2-rc1. The checkout has no ``../shared``, so the
lock check had nothing to compare and reads not applicable; ``signoff
lock`` in the repository passes.

Verdicts
--------

::

    SIGNOFF OPEN occ (not signed off): 27 passed; open: goals; not
    applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN occ_eco (not signed off): 28 passed; open: goals; not
    applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN occ_metal (not signed off): 27 passed; open: electrical,
    goals; not applicable: lock, rebuilt, levels, faults, record

The open ``goals`` row of each is the die area of the outline. The third
revision's ``electrical`` row is two pins of one base net, listed in
``signoff/pending``:

::

    fail slew/func/ss_100C_1v60: 2 pins over; worst _23340_/A2 0.5014 ns
    (at most 0.5), _23336_/Y 0.5014 ns (at most 0.5)

Net ``_01637_`` runs 19 um from an ``a21oi_1`` to an ``a21oi_1`` by the
register port, at 0.469 ns in the first revision. The metal stage routes the
read-data net of ``read_data[9]`` again to reach its spare ``or2``, and the
router moved ``_01637_``'s wire to make way. The stage's guard looks only at
the nets that it changed. A check in the stage on every net, on the flow's
own extraction, was tried and dropped: that extraction reads this net at
0.520 ns and other base nets up to 4% above sign-off, so it flagged 30
pins that sign-off passes, and rebuilding ``_23336_`` with a spare
``a21oi_2`` 48 um away only moved the miss to its input net. The first revision's repair after routing had flagged the net as
within 10% of its limit but found no free sites for a stronger driver or a
buffer.

Figures
-------

==================================  ===================  ===================  ===================
Figure (sign-off)                   First revision       Second revision      Third revision
==================================  ===================  ===================  ===================
setup, slow corner                  +0.372 ns            +0.139 ns            +0.372 ns
hold, worst corner and mode         +0.053 ns            +0.053 ns            +0.053 ns
worst slew, slow corner             0.383 ns             0.387 ns             0.501 ns (2 pins over)
register clock slew                 139.0 ps             142.2 ps             141.8 ps
port skew                           0.196 ns             0.202 ns             0.195 ns
mean core clock arrival, slow       3.569 ns             3.580 ns             3.570 ns
static IR drop                      0.041%               0.041%               0.041%
power (workload)                    121.65 mW            121.77 mW            121.66 mW
cells after synthesis               26,160               26,331               26,200
registers                           6,831                6,841                6,831
cell area                           466,137 um2          468,956 um2          466,137 um2
wire length                         2,387,394 um         2,439,257 um         2,389,114 um
router violations, DRC              0, 0                 0, 0                 0, 0
coverage, lines and branches        99.68%, 99.44%       99.69%, 99.46%       99.68%, 99.44%
mutants, all and control            27 of 30, 19 of 20   27 of 30, 19 of 20   27 of 30, 19 of 20
global-route overflow before        887 tracks           224 tracks (ECO's    2 tracks (the 20
detailed routing                                         incremental route)   nets of the patch)
==================================  ===================  ===================  ===================

The worst slew of the first two revisions is an SRAM address pin, under the
0.5 ns that the SDC sets for the macros' inputs. Against release 1.1 (r28)
the first revision's setup slack rose from +0.322 to +0.372 ns and its hold
slack fell from +0.063 to +0.053 ns, and its cell area rose by 9,791 um2
(2.1%), 5,020 um2 of it the spares and their ties. The overflow before detailed routing rose
from 455 to 887 tracks, in the central band where the spare clusters stand;
detailed routing ends clean.

Own checks
----------

====================================  =============  ==============  ==============
Check                                 First          Second          Third
====================================  =============  ==============  ==============
hold-or-advance loop slack            1.670 ns       2.747 ns        1.670 ns
idle power, share of the workload's   4.16%          4.16%           4.16%
flops behind clock gates              96.75% (6,609  96.76% (6,685   96.75% (6,675
                                      of 6,831)      of 6,909)       of 6,899)
scan shift through every chain        pass           pass            pass
four-state run, control outputs       none unknown   none unknown    none unknown
frozen macros and power grid          n/a            pass            pass
====================================  =============  ==============  ==============

The first revision's gating figure is taken on the synthesized netlist,
which has no spares; on the final netlist of the third revision, which is
the first one's with its spare flops, it is 96.75% as well, since every
spare flop hangs on a gated leaf or on the root gate. The second
revision's loop slack ends at ``u_sequencer.rows_read`` where the first
revision's ends at ``u_sequencer.frame_count[7]``; why the frame counter's
path from ``record_taken`` gained more than 1 ns in the second revision,
where release 1.1 had 1.475 ns on it, was not analyzed. Every bad case of the own
checks failed as it must.

ECO counts
----------

=====================  ==================  ===================
Count (``frozen``)     Second revision     Third revision
=====================  ==================  ===================
cells added            730                 0
cells removed          295                 0
cells moved            0                   0
cells resized          0                   0
nets routed again      3,508               334
spares used            0                   8
=====================  ==================  ===================

The third revision's metal stage uses two ``or2_2``, two ``nor2_2`` and four
``buf_4`` (``spare_23_6``, ``spare_23_4``, ``spare_23_2``, ``spare_22_2``,
``spare_21_2``, ``spare_19_2``, ``spare_5_6`` and ``spare_5_4``) and routes
20 nets again; sign-off counts 334 nets whose wiring changed, the rest being
base nets that the router moved. ``frozen`` passes on base layers, ports,
pins, pin order, outline and clock tree. The second revision's ECO uses no
spare: none of them changed connection or place.

Trials before the run
---------------------

The layouts that led to the release were judged with sign-off's timing,
layout and decks groups, each on the first revision's final layout and on
the revisions built on it:

=====================================  ======================================  ======================================
Trial                                  Result                                  Fix that followed
=====================================  ======================================  ======================================
first rule, 30 clusters, every spare   every checked group passes; global      the review's DR34 and DR35: flops on
flop on the nearest gated leaf         route 1,349 tracks over                 running clocks, more band clusters
34 clusters by reach, reset flops on   18 slew pins over, worst 0.619 ns,      running clock only within 50 um of
the nearest running clock              some on the ungated clock tree          its flops
same, within 50 um                     4 slew pins at 0.542 ns: the router's   driver of a net that the cure loads
                                       antenna cure put a diode and a load     made stronger or split, router then
                                       gate on a net after the last repair     bridges only
same                                   first revision passes timing,           none
                                       electrical, antenna, routing
metal stage, spares nearest the load   the flops drove 1,250 um at 3.3 ns      spares by least wire, buffers for
                                       (stage stopped by its guard)            long wires, weak driver rebuilt
second revision on the new base        4 slew pins at 1.20 ns: a ``buf_1``     the ECO takes the strongest of the
                                       copy drove new loads 200 um off         copies within 20 um
=====================================  ======================================  ======================================

Not run
-------

Nothing of the three runs was left out. The third revision's slew miss is
listed, not mended.
