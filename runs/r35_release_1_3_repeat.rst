r35: release 1.3 repeated on a new build machine
=================================================

The build machine was replaced after run r34, so ``make -j 2 signoff
NUM_CORES=8`` ran once more from a clean checkout, at commit 14b955e, with
``build/`` a link to an empty folder and the same thread count. Commit
14b955e differs from release 1.3 (dad65cb) only in records, documents,
pictures, the README and the power breakdown script, which the release run
does not call. The run ended with exit status 0 after 45 minutes.

Verdicts
--------

::

    SIGNOFF OPEN occ (not signed off): 27 passed; open: goals; not
    applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN occ_eco (not signed off): 28 passed; open: goals; not
    applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN occ_metal (not signed off): 28 passed; open: goals; not
    applicable: lock, rebuilt, levels, faults, record

Every figure of the three ``report.json`` files (93, 99 and 98 figures)
equals the one in ``runs/signoff.csv`` from r34, up to the file's rounding,
so ``runs/signoff.csv`` is unchanged: power 102.397, 102.546 and
102.403 mW; setup +0.398, +0.120 and +0.397 ns; hold +0.096, +0.097 and
+0.096 ns; IR drop 0.036%. The first revision's global route again ended
550 tracks over before detailed routing. Every own check passed with the
figures of r34 (loop slack 3.348, 1.975 and 3.345 ns; idle power 4.23,
4.27 and 4.24%; gating 96.55%; all eight chains shift), and each bad case
failed as it must. The lock check reads not applicable in the clone, which
has no ``../shared``; ``signoff lock`` in the repository passes.

Hold at the SRAM pins
---------------------

Run r34 gave the fast corner's hold at the macros' data, address and select
pins from a timing session whose script was not kept. ``make
clock_report`` now reports it (commit 8b4e408), and was run on this run's
three final netlists and extractions:

==========================  ============================================  =============
Revision                    Worst hold at the SRAM pins, fast corner      Slow corner
==========================  ============================================  =============
first                       +0.146 ns, ``u_window_prev.u_bank1.u_macro``  +0.365 ns
                            ``/din0[16]``
second                      +0.146 ns, the same pin                       +0.365 ns
third                       +0.146 ns, the same pin                       +0.365 ns
==========================  ============================================  =============

Of the 552 input pins other than the clocks, 502 are timed. The other 50,
``web0`` and the four ``wmask0`` bits of each macro, are held by tie cells
and have no hold check; r34's "all 552" counted them too. Its bad case,
``make clock_report_hold_case``, puts ten delay cells before the write
clock of ``u_window_prev.u_bank1.u_macro`` and fails with -3.718 ns at the
fast corner on 41 pins (its 32 data, 8 address and 1 select pin).

The new report did not run inside this release run, which predates it; it
ran by hand with the same make targets on the run's outputs.
