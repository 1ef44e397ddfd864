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

After the move, ``.ci/run`` was timed the same way on commit ``0dd9219``:
857 s, 14.3 minutes.

============ ====== ======
Step         Before After
============ ====== ======
ci-function  775 s  168 s
place        137 s  147 s
test         77 s   11 s
equiv        29 s   31 s
early        187 s  187 s
final        308 s  190 s
views        33 s   36 s
others       82 s   87 s
total        1628 s 857 s
============ ====== ======

That run failed one step: ``test`` stopped after 11 s on the case
``equiv_inverted_output``, whose port buffer had become an HB delay cell
(record Release 1.1). The step took 77 s when it passed in the run before
the move, so a passing run on an idle machine takes about 15.5 minutes
(923 s). CI of commit
``845e43a``, with the case mended, passed all 15 steps in 1,130 s beside the
two whole sign-offs of release 1.1, with the test step at 78 s.

Release 1.2
-----------

Release 1.2 put the mutants check back into CI and took out what CI did
not have to run: the clock tree, routing, GDS, the views and their checks,
the scan shift and the final equivalence, which ``make signoff`` runs. CI
also applies the ECO's patches to a clean copy (``eco-source``) and runs the
ECO configuration's lock, design and bench checks on it (``eco-function``).
``.ci/run`` was timed the same way on commit ``8a00ebe``, from a clean clone
with an empty ``HOME`` and nothing else running: it passed all 10 steps in
1,021 s, 17.0 minutes.

============ ====== ==================================================
Step         Time   Work
============ ====== ==================================================
ci-function  432 s  sign-off checks lock, design, bench, coverage and
                    mutants, four threads; mutants took 430 s, beside
                    bench (160 s) and coverage (163 s)
check-lanes  7 s    lane-count elaboration
bench-lanes  7 s    every testbench run with LANES = 4
four-state   1 s    reset and ops runs in four states
place        128 s  synthesis, floorplan and placement
test         71 s   the layout checks on damaged copies
equiv        30 s   equivalence of the placed netlist
early        238 s  early sign-off of the placement
eco-source   0 s    the ECO's patches applied to a copy
eco-function 107 s  the ECO configuration's lock, design and bench
total        1021 s
============ ====== ==================================================


Release 1.3
-----------

Release 1.3 takes ECO 1's steps out of CI (``eco-source`` and
``eco-function``, 107 s) and runs the ECO stage's cone finder on its small
test netlists instead (``eco-test``). ``.ci/run`` was timed on commit
``a178ef9`` from a clean clone with an empty ``HOME`` and nothing else
running: it passed all 9 steps in 989 s of wall time, 16.5 minutes.

============ ====== ==================================================
Step         Time   Work
============ ====== ==================================================
ci-function  482 s  sign-off checks lock, design, bench, coverage and
                    mutants, four threads; mutants took 479 s
check-lanes  7 s    lane-count elaboration
bench-lanes  9 s    every testbench run with LANES = 4
four-state   1 s    reset and ops runs in four states
eco-test     1 s    the cone finder on its test netlists and two cut logs
place        150 s  synthesis, floorplan and placement, spare groups in
test         60 s   the layout checks on damaged copies
equiv        32 s   equivalence of the placed netlist
early        246 s  early sign-off of the placement
total        988 s
============ ====== ==================================================

Release 1.4
-----------

Release 1.4 keeps CI's steps. Its ``eco-test`` now also runs the cone
finder's metal-only mode on four case files, with Yosys mapping and
proving each patch, and the two cut logs in both modes. ``.ci/run`` was
timed on commit ``d65d164`` from a clean clone with an empty ``HOME``: it
passed all 9 steps in 906 s of wall time, 15.1 minutes. The last
7 minutes of a ``make signoff`` (its own checks, four threads) ran during
its first steps.

============ ====== ==================================================
Step         Time   Work
============ ====== ==================================================
ci-function  452 s  sign-off checks lock, design, bench, coverage and
                    mutants, four threads
check-lanes  5 s    lane-count elaboration
bench-lanes  8 s    every testbench run with LANES = 4
four-state   1 s    reset and ops runs in four states
eco-test     10 s   the cone finder's cases in both modes
place        136 s  synthesis, floorplan and placement
test         54 s   the layout checks on damaged copies
equiv        29 s   equivalence of the placed netlist
early        211 s  early sign-off of the placement
total        906 s
============ ====== ==================================================

Release 2.0
-----------

Release 2.0 keeps CI's steps, on the configuration of the 1.1 GHz grade.
``.ci/run`` ran twice on commit ``56ac9f0``, each time from a clean clone
with an empty ``HOME``. Beside the two release runs (``make signoff`` and
the ``--release`` run, four threads each), it passed all 9 steps in
1,417 s, 23.6 minutes. Run again alone on the idle machine after them, it
passed all 9 steps in 907 s, 15.1 minutes:

============ ====== ==================================================
Step         Time   Work
============ ====== ==================================================
ci-function  502 s  sign-off checks lock, design, bench, coverage and
                    mutants, four threads
check-lanes  6 s    lane-count elaboration
bench-lanes  7 s    every testbench run with LANES = 4
four-state   1 s    reset and ops runs in four states
eco-test     9 s    the cone finder's cases in both modes
place        124 s  synthesis, floorplan and placement at 909 ps
test         51 s   the layout checks on damaged copies
equiv        29 s   equivalence of the placed netlist
early        178 s  early sign-off of the placement
total        907 s
============ ====== ==================================================

Beside the release runs the same steps took 572, 9, 30, 4, 17, 343, 132,
52 and 258 s.

Release 2.1
-----------

Release 2.1 adds the wide derivative's placement with its floorplan check,
the equivalence of its placed netlist and its early sign-off, run by a
second make beside the base's steps (``CI_WIDE_STEPS``). The function
checks stay on the 1.1 GHz grade's configuration. ``.ci/run`` ran from a
clean clone of ``991f045`` with an empty ``HOME`` on the idle machine and
passed all 12 steps in 883 s, 14.7 minutes:

============ ====== ==================================================
Step         Time   Work
============ ====== ==================================================
ci-function  450 s  sign-off checks lock, design, bench, coverage and
                    mutants, four threads
check-lanes  5 s    lane-count elaboration
bench-lanes  7 s    every testbench run with LANES = 4
four-state   1 s    reset and ops runs in four states
eco-test     10 s   the cone finder's cases in both modes
place        136 s  synthesis, floorplan and placement at 909 ps
test         55 s   the layout checks on damaged copies
equiv        28 s   equivalence of the placed netlist
early        190 s  early sign-off of the placement
wide:place   129 s  the derivative's synthesis, floorplan and placement
                    at 1000 ps, beside ci-function
wide:equiv   31 s   equivalence of its placed netlist
wide:early   207 s  its early sign-off
total        883 s
============ ====== ==================================================

The derivative's three steps took 367 s together and ended inside the
base's first step. An earlier run of the same steps on ``1b71c87``, beside
a sign-off run, failed the derivative's three steps: started from the
base's make, the derivative inherited the base's register-file arrangement
through the environment (fixed in ``5277ac0``). Its nine base steps passed
in that run.

``.ci/run`` ran from a clean clone of ``b81261d`` under ``/work`` with an
empty ``HOME`` and a bare environment (``HOME`` and ``PATH`` alone), on an
idle machine that was not the one of the runs above (its build cache was
gone), and passed all 12 steps in 470 s, 7.8 minutes:

============ ====== ==================================================
Step         Time   Work
============ ====== ==================================================
ci-function  268 s  sign-off checks lock, design, bench, coverage and
                    mutants, four threads
check-lanes  3 s    lane-count elaboration
bench-lanes  3 s    every testbench run with LANES = 4
four-state   1 s    reset and ops runs in four states, and the reset
                    run with a power-up reset of one edge
eco-test     5 s    the cone finder's cases in both modes
place        55 s   synthesis, floorplan and placement at 909 ps
test         26 s   the layout checks on damaged copies
equiv        16 s   equivalence of the placed netlist
early        92 s   early sign-off of the placement
wide:place   57 s   the derivative's synthesis, floorplan and placement
                    at 1000 ps, beside ci-function
wide:equiv   15 s   equivalence of its placed netlist
wide:early   103 s  its early sign-off
total        470 s
============ ====== ==================================================

Each step of some length took 0.4 to 0.6 of its time on ``991f045``, so the two
machines differ; the times compare only within one machine.
