First synthesis
===============

The full RTL at ``CANDIDATES = 8`` was synthesized at the slow corner with
every register kept (commit feafb97, ``make synth``).

=====================================  ====================
Figure                                 Value
=====================================  ====================
standard cells                         25,649
standard-cell area                     284,405 um2
area with scan flops                   323,334 um2
flip-flops                             6,204
clock gates                            62
flops behind a gate                    96.4% (88.7% below the root gate)
worst setup slack, ideal clocks        -0.73 ns
=====================================  ====================

The cell count is 22% under the planned 33,000, and ``CANDIDATES`` is already
at its largest value, so nothing in the plan's range brings it closer. We add
no logic to reach a size.

The outline arithmetic of DR4 fails on this netlist. Rows of four window
macros with 30 um channels are 2,009 um wide, so 1.4:1 needs a core of at
least 2.88 mm2, and at 46% that takes 0.40 mm2 of cells. We have 0.32 mm2.
At 46% the core would be 2.70 mm2 and the die 1.50:1. The floorplan
derivation (``doc/floorplan.rst``) walks through the alternatives, and DR13
in the review table records the decision: the plan's arrangement stays, the
core is sized by the rows at 1.4:1, and the starting utilization of about 35
to 37% is a listed miss.

The worst paths were in the classifier (texture scaling, -0.73 ns) and
between the current-frame lane and the match-error unit (-0.62 ns). They are
fixed in the RTL after placement shows which paths the wires make worse.
