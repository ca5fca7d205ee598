r24: the second revision on the final base layout
==================================================

The second revision's ECO stage (``doc/eco.rst``, "Layout") was taken to
the final base layout of r22, the one that release run r23 rebuilt and whose
DEF it reproduced byte for byte. In r23 the stage's detailed route left
29,356 violations and the revision had no layout. This record lists the
forms of the patch and of the stage that were tried on that base, in the
order of the trials, every one at eight threads. Timing is sign-off's, at
the slow corner, on the revision's final layout unless the row says
otherwise; the figures come from ``signoff run signoff/occ_eco.toml --only
slack,clocks,electrical,frozen`` on each layout.

Why the route failed
--------------------

The patch of r21 and r23 dropped the slot table's clamp, so all 288
position registers of the table and 345 registers in all changed, and the
stage copied 2,004 cells. The new cells were placed at the median of their
pins and legalized. On the final floorplan the legalizer moved up to 255 of
them by more than 12 rows, as far as 376 um: their medians lay inside the
ninth macro, whose pins they reach from both sides. The repairs then added
about 2,500 buffers, and their nets met the base wiring at the lower left
corner of the ninth macro (1435, 540 um), where a global-route cell has
three horizontal tracks left. Global routing of the touched nets ended some
9,000 tracks over, and the router's first pass counted 33,000 violations.

What changed
------------

- The patch keeps the table's clamp and the base's select and load stages:
  154 registers change instead of 345 (commit 4c67e81).
- A new cell whose median lies inside a macro starts beside it, and the
  timing-driven global placer spreads the new cells with the base locked.
- Every signal net is routed again on the frozen placement. The incremental
  route of the touched nets, on the same placement, fell from 17,401 to
  7,365 violations in five passes and was stopped; the whole signal route
  closed in one call of under three minutes.
- A new flop takes the leaf with the fewest registers within 150 um and
  moves beside its registers.
- The timing round on the route's extraction also repairs slew and load,
  and runs by default.
- The block's first candidate gets its own arithmetic for each place it can
  come from, chosen by registers (commit b9bf9b0).

Trials
------

=====  ===========================================  ==========================================  =================================================
Trial  Patch                                        Stage                                       Result
=====  ===========================================  ==========================================  =================================================
A      first form, 345 changed registers            medians, incremental route                  route left 29,356 violations (r23)
B      table kept; first candidate through the      medians, incremental route                  route at 7,365 violations after five passes,
       table's multiplexers                                                                     stopped
C      as B                                         medians, whole signal route                 routed clean; setup -1.598 ns (``prepare_slot``
                                                                                                to ``bank[2]``), 124 slew pins, register clock
                                                                                                slew 199 ps on 118 pins
D      first candidate from the select stage,       medians, whole route                        global route 12,928 tracks over; the router
       table or placement, one arithmetic                                                       rested at about 260 violations, stopped
E      as D                                         medians, setup repair of a few cells        routed clean; setup -7.906 ns
F      as D                                         timing-driven spread, no setup repair       routed clean, 1,408 tracks over; setup -1.879 ns
G      as D                                         spread, repairs, timing round               setup -0.877 ns, 40 slew pins, register clock
                                                                                                slew 176 ps on 118 pins
H      four copies of the arithmetic                as G, leaves with the fewest registers      setup -0.436 ns (5 ends), 46 slew pins, register
                                                                                                clock slew 150.0 ps on one pin
I      five copies                                  as H                                        setup -2.222 ns (``slot_inside`` to
                                                                                                ``cand_vector``), 6 slew pins, clock slew 155 ps
                                                                                                on 11 pins
J      five copies, way chosen by a register from   as H                                        stopped after placement: the window test in
       the window test of setup cycle 6                                                         front of that register read -0.30 ns
K      five copies, way register from the flags,    as H                                        setup -0.237 ns (6 ends), 21 slew pins, clocks
       window test registered with the offsets                                                  pass
L      as K, window test not registered             as H                                        setup -1.449 ns (``offset_y`` to
                                                                                                ``cand_vector``), 26 slew pins, clock slew 155 ps
                                                                                                on 11 pins
M      as K, window test formed beside the sums     as H                                        the timing round began at -1.28 ns; stopped
K2     as K                                         as H, and a sizing pass on the failing      the pass changed no cell; -0.30 ns by the
                                                    paths, base cells included                  round's own timing, as in K
K3     as K                                         as H, the timing round with time weighed    -0.36 ns by the round's own timing; the
                                                    at 30% of area a percent of period          repair still found further steps not worth
                                                                                                their cost (RSZ-9933); not kept
K4     as K                                         as H, and two rounds of the last repair     setup passes (-0.032 ns on one base end after
                                                    on the routed database: larger sizes that   the first round, on a copy of release run
                                                    fit beside the cell, on failing paths and   r25's layout; passes after the second); 21
                                                    slew drivers                                slew pins remain
K5     as K                                         one more round of the last repair on        slew pins from 21 to 11 (worst 0.872 ns),
                                                    release 1.0's layout, with room counted     setup -0.022 ns on one end; not kept, since
                                                    within 20 um and neighbours free to shift   it needs a release run of its own
                                                    as far
=====  ===========================================  ==========================================  =================================================

Trial K4 is the stage that the final release run (r26) rebuilds.

The same patch and stage give the same layout at the same thread count,
but a small change of the patch moves the whole placement of the new cells,
and with it the worst ends: trials H, I and L differ by less than one
arithmetic copy or one register and their worst slack spans 1.8 ns. The
patch of K is committed, with the stage of K4.

Trial K in figures
------------------

==================================  ==============================
Figure                              Trial K
==================================  ==============================
cells copied from the revision      2,293 (161 changed points)
flops added                         13
placement estimate before repairs   -1.09 ns
after the repairs                   +0.46 ns (+0.06 ns once the
                                    new flops sat beside their
                                    leaves)
global route                        1,379 tracks over 115%
ECO route                           0 violations, one call
timing round                        -0.75 ns to -0.30 ns by its
                                    own timing
setup, sign-off                     -0.237 ns, 6 ends, 0.68 ns in
                                    all
slew, slow corner                   21 pins, worst 0.884 ns
register clock slew                 passes
frozen items                        pass
==================================  ==============================

The ends of K: the window test into ``u_candidates.place_ok[0]``
(-0.237 ns) and ``place_ok[1]`` (-0.112 ns), a base path into
``u_candidates.background_vector[7]`` (-0.146 ns) that the whole signal
route made longer, ``fills_hold`` from ``slot_total`` (-0.095 ns) and
``bank[3]`` from slot 5 (-0.065 ns).
