r53: laying out the table of group places
=========================================

The throughput mend of release 1.4 lets each group of three rows of the
next block's strip take the place of any group of the oldest strip that the
block no longer reads. Every window then needs a table of the place of each
group in each of its eight pairs of word columns, and the trial of run r46
(four-bit places, 10,915 more cells) did not route. This run laid out
leaner forms of the table on the present floorplan, at the flow's global
route (after the clock tree and its repairs), and chose the form and the
placement density that the release uses.

Forms of the table
------------------

We first rebuilt the table as a shift register over the pairs: entry 0 is
the pair being filled, the new strip's places gather in a register of their
own until the strip's last beat, and strips that no block reads before
their fill keep the plain order, so the table needs no reset and the old
strip's places need no copy. A class rule then narrows the places further:
with ``k`` classes a group may only take a place of its own class (group
mod ``k``), and the table keeps ``4 - log2 k`` bits a group.

========================  =======  =========  ==============  ===================
Table                     Cells    Registers  Area with the   ``model/row_bound.py``
                                              macros, um2     row bound, cycles
========================  =======  =========  ==============  ===================
none (8459ff2)            28,853   6,581      2,317,504       18,665 (miss)
r46, four-bit places      37,880   8,357      2,404,485       within the limit
four-bit places, shifted  32,608   8,369      2,368,323       14,331
two classes, three bits   31,784   7,937      2,356,330       14,838
four classes, two bits    30,998   7,505      2,344,321       15,514 (miss)
========================  =======  =========  ==============  ===================

Four classes fail the bound. For example, remaining reads at rows 0, 12,
24 and 36 leave four groups free, all of class 3, and the strip cannot
start at all. Two classes meet it with 5 cycles a row to spare (14,838 against
14,843, and 1,396,358 cycles a frame against 1,425,000). On the
testbench's fields every form gives the same rows, at most 13,933 cycles.

Global route
------------

Overflow in tracks at the first routes and at the end of the flow's global
route. The row "north row nets" counts the nets of the placed design that
have pins both above and below the north macro row.

====================  =======  ================  ==============  ================
Table                 Density  First routes      End             North row nets
====================  =======  ================  ==============  ================
none (8459ff2)        0.70     44,046            936             143
four-bit              0.70     134,681           57,189          616
four-bit              0.64     108,335           30,920
four-bit              0.76     108,453           36,856
four classes          0.70     65,622            6,181           145
three-bit             0.70     95,240            28,597          439
three-bit             0.78     59,582            GRT-0232
three-bit             0.80     84,566            18,916
three-bit             0.82     59,435            GRT-0232
three-bit             0.86     54,324            3,310
three-bit, 6 um halo  0.86     53,099            GRT-0232
three-bit             0.88     52,857            GRT-0232
three-bit             0.90     52,370            GRT-0232
three-bit             0.94     48,801            GRT-0232
three-bit, bands 35%  0.74     67,926            GRT-0232
three-bit, bands 40%  0.78     69,393            6,256
three-bit, bands 40%  0.82     52,775            2,966
four-bit              0.94     51,984            GRT-0232
====================  =======  ================  ==============  ================

At 0.70 the cells, which now take about 63% of the rows, fill the central
band and spill into the north and south bands, and every wire between the
spilled logic and its neighbours crosses a macro row in a channel. The
placed four-bit design had 616 such nets at the north row and 389 at the
south row, against 143 and 152 without the table, and its overflow sat in
channels 1-2 of both rows and at the corners of the ninth macro. A higher
target keeps the central band's logic together. At 0.90 and above global
routing itself ends lower (1,426 tracks at 0.94), but the repairs on the
global routes then found over 4,800 slew violations, inserted more than
22,000 buffers and the rerouted die overflowed (``GRT-0232``); at 0.82 the
same repairs overflowed it. At 0.86 they inserted 616, 585 and 39 buffers
and global routing ended 3,310 tracks over, so the release takes two
classes at 0.86.

Tried and dropped:

- The tables held in the north and south bands, as registers only (the
  selection logic stayed in the central band): 104,961 tracks over.
- The tables held in fences in the bands together with the cells that
  their outputs drive: 104,718 and 83,413 tracks over. The bands are 28 um
  of rows high, so each table became a strip 700 to 950 um long whose
  selection wires ran along the band.
- The tables held in the central band by regions: global placement stopped
  (``GPL-0301``, 345% in the rest of the core) and, with a 120 um region,
  legalization after the clock tree (``DPL-0036``, 4,357 sites short).
- A 6 um halo in place of 10 um, four classes at 0.70: 7,765 tracks over.
- Lower margins of the repair after placement, three bits at 0.70 (slew
  and capacitance 10% and 10%, or 20% and 15%, for 30% and 20%): 28,465
  and 27,620 tracks over, no better than the 28,597 of the flow's margins.

Bands held thin
---------------

The two failure modes pull apart: at a low target the placer spreads the
central band's logic into the north and south bands, and at a high one the
central band itself is too dense. A density limit on the bands during
global placement, as the strip below the vector macro already has, removes
the first without the second. At 0.82 with both bands at most 40% dense,
global routing ends 2,966 tracks over, its repairs find 146 and then 22
slew violations, and setup on the global routes is met (worst slack
0.00 ns, against -0.31 ns for release 1.3.3 at the same stage and
-3.29 ns at 0.86). The detailed router ends with no DRC marker and the
first revision's finish report reads -0.15 ns (TNS -0.21 ns) before the
repair after routing. That repair, run in the trial's own build folder,
read sign-off's extraction of another layout, so its figures were
discarded; the release run takes the setting (commit 823c90b) from a clean
checkout (run r54).

Detailed route at 0.86
----------------------

The whole flow at 0.86 (eight threads) routed the first revision with no
DRC marker after the detailed router's eighth pass, but the routed database
missed setup by far. Extracted at the slow corner, before the repair after
routing::

    u_candidates.round1_key_q[51]$_DFF_P_/D   required 14.56  actual 17.28  -2.72 (VIOLATED)
    u_window_next.beat_data[44]$_DFF_P_/D     required 14.71  actual 17.35  -2.63 (VIOLATED)

Both paths run through chains of ten to fourteen repair buffers, and the
last buffer of the first drives 0.45 pF with a slew of 1.90 ns: the wires
detour round the congestion that global routing left (3,310 tracks). The
repair after routing then met every slew, capacitance and fanout limit but
its incremental route ended with 36 shorts, so the final report stopped
(``RCX-0577``) and no final database was written. The trials ran from synthesized netlists of the
working tree before the commits of release 1.4, with the flow's settings
and only the named setting changed; their databases were not kept.
