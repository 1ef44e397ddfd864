Assertions after a one-cycle reset
==================================

The integration notes (section Reset) allow a reset of one cycle at any
edge, and the RTL assertions run in every simulation of the RTL. A reset
of one cycle while ``l2_ready`` was held low and an evict's atom waited for
a full atom buffer fired the evictor's check "atom held until taken",
although every output at the ports was right.

Cause
-----

Each check was written with ``disable iff (reset !== 1'b0)``, and that
condition reads the reset's value after the edge, not the sampled one.
``rst_n`` low at the edge E0 sets the port resets at E0 and the units'
resets at E1, and clears them again at E2. A unit's checks were therefore
off at E1 alone. At E2 they were live and read values sampled before the
reset acted at E2, and at E3 a look back with ``$past`` read those same
values. In mid-traffic the values at E2 are those of normal operation, so
only a look back that expects an atom to stay (the evictor's check) fails
at E3. After a power-up reset of one edge the values at E2 are not yet
defined, and seven checks fail there.

Mend: each check in ``rtl/`` also passes at an edge that samples its
unit's reset high (its port reset too, where the disable names one), and
each look back leaves out such an edge. The RTL's logic is unchanged.

Runs
----

All runs used four threads a tool on this machine. The simulator runs took
a few seconds each. "Old RTL" is the RTL of commit ``ab67d39`` (release
2.1's RTL), "mended RTL" that of ``ab61cfa``; the bench is the one with the
new last step of the ``reset`` run unless a row says otherwise.

================================ ================================================================
Run                              Outcome
================================ ================================================================
``reset`` run, old RTL,          fails: ``tamarack_zc_evictor.sv:380`` (atom held until taken)
LANES = 8 and 4 (simulator)      two edges after the step's reset; with LANES = 4 the other
                                 nine runs pass
sign-off bench, old RTL          ``signoff run --only design,bench``: bench 12 of 13,
(run ``fn_old``)                 ``run/test=reset`` fails at ``tamarack_zc_evictor.sv:380``
four-state runs, old RTL         ``reset`` fails as above, ``ops`` passes; ``reset`` with a
                                 one-edge power-up reset fails at 2.5 ns (E2) on
                                 ``match_aligned``, ``state_open_read``, ``state_ahead_read``,
                                 ``format_in_bubble``, the evictor's "tile state in S5" and
                                 "atom held", the packer's reply check, and at 3.5 ns (E3)
                                 on "atom held" again
every run, mended RTL,           10 of 10 pass with LANES = 8 (7,675 samples a kcycle) and 10
LANES = 8 and 4 (simulator)      of 10 with LANES = 4 (3,896)
four-state runs, mended RTL      3 of 3 pass (``reset``, ``ops``, ``reset`` with the one-edge
                                 power-up reset)
sign-off function checks,        ``make ci-function``: lock, design, bench (13 of 13),
mended RTL (run ``fn1``)         coverage (3 of 3) and mutants (2 of 2) pass; the same four
                                 survivors as release 2.1
random two-state starts,         a copy of the bench with a one-edge power-up reset, the
mended RTL (probe)               design in two states from 400 random starts: 115 fail, every
                                 failure at 0.5 ns, the first edge, before the reset has
                                 reached the unit (204 firings: the allocator's
                                 ``match_aligned``, ``state_ahead_read`` and
                                 ``format_in_bubble``, the evictor's "tile state in S5", the
                                 packer's reply check); 285 pass
the same, assertions off until   400 of 400 pass on the mended RTL; 100 of 100 fail on the old
0.6 ns (probe)                   RTL
look-back terms taken out of     every run at both lane counts, the three four-state runs and
the decoder's two checks and     200 random starts (assertions off until 0.6 ns) pass: no run
the packer's ``l2_*`` check      shows that part of the mend to be needed
(probe)
================================ ================================================================

The probes ran on copies in a scratch folder and are not part of the
project's checks. The one-edge power-up reset is: ``make four-state``
applies ``tests/cases/bench_power_up_one_edge.patch`` to a copy of the
bench and runs its ``reset`` test. The integration notes (section Reset)
give the random-start figure and say to keep the assertions off until the
first edge that samples ``rst_n`` low has passed.

The layout is unchanged
-----------------------

Synthesis reads no assertion. The final netlists of release 2.1 were
rebuilt from a clean clone of ``02e527d`` (``make final`` and ``make final
OUTLINE=wide``), and the equivalence check (``tools/equiv.sh``, the
synthesis hints of that build, budget 900 s) compared each with the mended
RTL of ``ab61cfa``::

    base:    Verdict: EQUIVALENT (exit 0) ... equivalence: PASS, equivalent in 17 s
    wide:    Verdict: EQUIVALENT (exit 0) ... equivalence: PASS, equivalent in 18 s

So no ECO and no new layout run were needed. ``make signoff`` from a clean
clone of ``ab29cf5`` then rebuilt both layouts from the mended RTL. Every
stage's output equals the rebuild of ``02e527d`` (SHA-256 without the DEF's
header comments):

============================= ================ ================
File                          base             wide
============================= ================ ================
synthesis netlist             5065f6d03631619c d92d7ff638d0fd1c
placement DEF                 9a79608828c4cd76 643fe4515ea7b627
clock tree DEF                6f237639f29a3979 18d886199d32c66d
routed DEF                    51911594f6b21072 7827c5fe9c7fd2fd
final DEF                     b11cbf5669518827 ff1fb3f4437f4a73
final netlist                 0a2625cf15cb80ba 1a7c2d312cd4f129
============================= ================ ================

The views (``make views``, with and without ``OUTLINE=wide``) were built
in both clones: of the base's 13 files and the derivative's 11, all but the
GDS are byte-identical, and KLayout's layout comparison finds each GDS the
same as its rebuild of ``02e527d``.

``make signoff``
----------------

From a clean clone of ``ab29cf5`` under ``/work`` with an empty build
folder, on an otherwise idle machine (the views of the comparison above
were built beside it for about a minute)::

    SIGNOFF PASS tamarack_zc: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels
    SIGNOFF PASS tamarack_zc_1g1: 30 passed; not applicable: frozen,
      antenna, rebuilt, levels
    SIGNOFF PASS tamarack_zc_wide: 30 passed; not applicable: frozen,
      antenna, rebuilt, levels
    build                PASS     218 s
    signoff-runs         PASS    1899 s
    final-checks         PASS      17 s
    check-views          PASS      14 s
    pin-table            PASS       1 s
    scan-test            PASS       4 s
    equiv-final          PASS      20 s
    wide:final-checks    PASS      16 s
    wide:check-views     PASS      15 s
    wide:pin-table       PASS       1 s
    wide:scan-test       PASS       4 s
    wide:equiv-final     PASS      21 s
    four-state           PASS       1 s
    check-lanes          PASS       4 s
    bench-lanes          PASS       6 s
    eco-probe            PASS     319 s
    19 passed, 0 failed

In each configuration bench passed 13 of 13 items, faults 12 of 12 and
record 18 of 18. The figures equal release 2.1's to the last printed digit
(1.0 GHz grade: setup +119.1 ps, hold +11.7 ps, 16.301 mW of cells;
1.1 GHz grade: +28.1 ps, 17.907 mW; derivative: +35.3 ps, +11.8 ps,
15.824 mW). In the faults check, ``errors_clear_order_broken`` still fails
the ``reset`` run at ``read_clear_alone`` (``tamarack_zc_config.sv``
line 162), with four lanes in all ten runs, and ``four_state_unreset_offer``
gives an unknown ``l2_valid`` in all three four-state runs.
