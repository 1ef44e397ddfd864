CI time
=======

``.ci/run`` was timed from a clean clone of commit ``7a7c7cb``, with an
empty ``HOME`` and nothing else running on the machine (15 cores). It passed
all 15 steps in 1,628 s, 27 minutes, over the 20 minutes that CI should
take:

============ ====== ==================================================
Step         Time   Work
============ ====== ==================================================
ci-function  775 s  sign-off checks lock, design, bench, coverage,
                    mutants (465 s) and faults (308 s), four threads
place        137 s  synthesis, floorplan and placement
test         77 s   the layout checks on damaged copies
equiv        29 s   equivalence of the placed netlist
early        187 s  early sign-off of the placement
final        308 s  clock tree, routing, GDS and the routed report
views        33 s   hand-off views
others       82 s   lanes, four-state, pin table, final checks, view
                    check, scan shift, final equivalence
============ ====== ==================================================

The slowest step was the sign-off's function checks. Its mutants and
faults checks judge the RTL and the testbench, which change seldom, and
``make signoff`` runs them in every whole sign-off. They were moved out of
CI (commit ``1df4909``), which now runs lock, design, bench and coverage
there.

CI after the move is timed on the commit of release 1.1, on an idle machine
(record Release 1.1).
