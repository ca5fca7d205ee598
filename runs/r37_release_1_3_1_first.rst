r37: first release run of 1.3.1, stopped by the third revision's metal stage
============================================================================

``make -j 2 signoff NUM_CORES=8`` ran from a clean checkout of commit
dc56b73, with ``build/`` a link to an empty folder.

The first revision's layout finished. Global routing passed with the
repairs' margins at 0 (run r36), and detailed routing ended with no
violation. The third revision's metal stage then stopped at its first
query:

::

    Error: metal.tcl, 158 metal ECO: no or4 of context_tested

Synthesis had built ``context_tested != 0`` as a ``nor3`` of three flops and
an ``and2b`` with the fourth, where the release 1.3 netlist had an ``or4``.
Make then started no new job, so the first revision's sign-off never began,
and the run was stopped during the second revision's ECO route to free the
cores for the next run.

On this run's base the metal stage was then tried by hand with the script
of commit 11bb7a2, which finds the OR by its function. It found every
patch point, with the count entering ``rebuffer13072`` and the spares of
clusters 21, 2, 17, 14 and 31, but its timing guard stopped it:

::

    metal ECO: slew 0.607253 ns at u_classifier.context_tested[1]$_DFF_P_/Q
    metal ECO: slew 0.542370 ns at u_classifier.context_tested[3]$_DFF_P_/Q
    Error: metal_check.tcl, 97 metal ECO: 13 timing or slew misses on the changed nets

The nearest spare cluster stands 175 um from the four ``context_tested``
flops (``sdfxtp_1`` and ``sdfxtp_2``), and every copy of their signals has a
driver of drive 2 or less, apart from one ``buf_4``.

CI of the same commit failed the layout check: no spare flop with reset lay
on the ungated core clock, because no cluster stood within 50 um of one of
its flops. Commit b86cd90 gives each kind of running clock one such flop.
Commit 0d20f89 lets make finish the other revisions when one revision's
layout fails.
