Release 2.1
===========

Release 2.1 is commit ``02e527d``. It adds the derivative
``tamarack_zc_wide``, the RTL of release 2.0 in an outline 1 tall to
1.5 wide, closed at 1.0 GHz (specification, section Derivative with a wide
outline), beside release 2.0's base layout and both its grades, which
rebuild unchanged. The derivative's layout is the one of the flow of
commit ``ac56d9b`` (record Wide outline trial); the commits after it set
the register-file arrangement outright, so that a make started from the
base's make builds the same layout, and add documents and records.

Runs
----

Two runs, each from a clean clone of ``02e527d`` under ``/work`` with an
empty build folder, four threads a tool, made it a release:

* ``make signoff THREADS=4``, which builds both layouts to GDS and their
  views side by side, runs the three configurations side by side and then
  the own checks of both layouts and of the function;
* ``make final views OUTLINE=wide THREADS=4`` and then ``signoff run
  signoff/tamarack_zc_wide.toml --release -j 3``.

The two ran side by side, so their times are those of a loaded machine.
The record run ``signoff_2_1_wide`` and CI went before them (record Wide
outline trial, record CI time).

Sign-off of the derivative with the release bars
------------------------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  lvs          7 of 7 items passed, 341 s
    PASS  slack        36 of 36 items passed, 710 s
    PASS  routing      6 of 6 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 3583 s
    PASS  mutants      2 of 2 items passed, 3768 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       12 of 12 items passed, 658 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tamarack_zc_wide: 30 passed; not applicable: frozen,
      antenna, rebuilt, levels

The excerpt keeps 11 of the 30 checks' lines; all 30 passed, and the
report gives ``release`` true and nothing not run. The layout built from
nothing in the release clone gave the figures of run ``signoff_2_1_wide``
to the last printed digit, and the record check compared 18 of them with
its rows of ``runs/signoff.csv``. ``make final views OUTLINE=wide`` took
429 s and the sign-off 74.0 minutes, at three jobs beside ``make
signoff``.

``make signoff``
----------------

::

    SIGNOFF PASS tamarack_zc: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels
    SIGNOFF PASS tamarack_zc_1g1: 30 passed; not applicable: frozen,
      antenna, rebuilt, levels
    SIGNOFF PASS tamarack_zc_wide: 30 passed; not applicable: frozen,
      antenna, rebuilt, levels
    build                PASS     431 s
    signoff-runs         PASS    3963 s
    final-checks         PASS      27 s
    check-views          PASS      23 s
    pin-table            PASS       2 s
    scan-test            PASS       5 s
    equiv-final          PASS      31 s
    wide:final-checks    PASS      24 s
    wide:check-views     PASS      24 s
    wide:pin-table       PASS       2 s
    wide:scan-test       PASS       5 s
    wide:equiv-final     PASS      31 s
    four-state           PASS       2 s
    check-lanes          PASS       6 s
    bench-lanes          PASS       9 s
    eco-probe            PASS     597 s
    19 passed, 0 failed

The build step made both layouts to GDS and their views from nothing,
side by side, in 431 s. The three configurations ran side by side, four
threads each, and each passed its record check against its rows of
``runs/signoff.csv``: the 1.0 and 1.1 GHz grades gave the figures of runs
``signoff_2_0_1g0`` and ``signoff_2_0_1g1`` (setup +119.1 and +28.1 ps at
SS, hold +11.7 ps at FF, 16.301 and 17.907 mW in the standard cells), and
the derivative those of run ``signoff_2_1_wide`` (setup +35.3 ps, hold
+11.8 ps, 15.824 mW, 8,233.6 um2). The derivative's excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  lvs          7 of 7 items passed, 335 s
    PASS  slack        36 of 36 items passed, 1322 s
    PASS  power        3 of 3 items passed, 1387 s
    PASS  ir           2 of 2 items passed, 1955 s
    PASS  routing      6 of 6 items passed, 2052 s
    PASS  gatesim      20 of 20 items passed, 2805 s
    PASS  drc          3 of 3 items passed, 2940 s
    PASS  mutants      2 of 2 items passed, 3114 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       12 of 12 items passed, 817 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=40989 ... cell_area_um2=8233.6
      wire_length_um=6.0882e+05 power_mw=57.943 period_ns=1
      setup_slack_ns=0.035309 hold_slack_ns=0.011787 ... cell_power_mw=15.824
    SIGNOFF PASS tamarack_zc_wide: 30 passed; not applicable: frozen,
      antenna, rebuilt, levels

The excerpt keeps 14 of the 30 checks' lines; all 30 passed. The goals
check held the power (16.9 mW), area (8,774 um2) and drop (2.49%, the
worse rail) goals; the ir check's items give 1.4773% on VDD and 1.3989%
on VSS, under the 2.13% of the VSS budget. ``make eco-probe`` built the
probe ECO on the base layout and found its 42 files unchanged. The whole
target took 5,182 s, 86.4 minutes.

The base layout again
---------------------

The base layout built by ``make signoff`` in the release clone has, at
every stage, the DEF of release 2.0's build of ``56ac9f0`` (SHA-256 without
the header comments: floorplan ``df8e3e141965``, placement
``9a79608828c4``, clock tree ``6f237639f29a``, routing ``51911594f6b2``,
final ``b11cbf566951``), and of its 13 views only the GDS differs, in its
date records. The derivative's final DEF equals that of the build behind
run ``signoff_2_1_wide`` (``ff1fb3f4437f``).

Release 2.0 against the derivative
----------------------------------

Release 2.0's figures are those of its 1.0 GHz grade, run
``signoff_2_0_1g0`` (``runs/signoff.csv``), with its SLVT share, placed
cells and flow's clock figures from record Release 2.0 layout. The
derivative's come from run ``signoff_2_1_wide`` and the flow's report and
final checks of the same build, which the release runs repeated.

==================================== ==================== ====================
Figure                               2.0, 1.0 GHz grade   derivative
==================================== ==================== ====================
setup WNS at SS                      +119.1 ps            +35.3 ps
hold WNS at FF, both modes           +11.7 ps             +11.8 ps
standard-cell power, workload        16.30 mW             15.82 mW
power with the register files        58.40 mW             57.94 mW
standard-cell area                   8,310.8 um2          8,233.6 um2
SLVT share of cells                  13.4%                8.6%
cells, synthesized                   41,535 (at 909 ps)   40,989 (at 1000 ps)
cells, placed and routed             50,760               49,706
wire length                          627,370 um           608,820 um
static drop VDD / VSS                2.00% / 1.73%        1.48% / 1.40%
global-route overflow                49 tracks on 49      none
                                     edges
insertion delay at SS (sign-off)     246.5 ps             256.5 ps
port-register skew at SS (sign-off)  14.8 ps              21.7 ps
==================================== ==================== ====================

The derivative is synthesized and laid out at 1000 ps, the base at
909 ps, so the base spends area and SLVT cells on the faster grade
(record Release 2.0 layout) and its setup slack at 1000 ps is large. The
derivative has 1,054 fewer placed cells and 18,550 um less wire than the
base, although its west-east distances are longer; no run separated the
causes. Its east port registers are 171 um from ``clk`` against 113 um,
and its insertion delay and port skew are higher, both inside their
bounds.

Not checked
-----------

* The derivative's hold at FF is 11.8 ps, 1.8 ps above the 10 ps bar;
  flat timing at a level above, which can read 4 to 6 ps worse, was not
  run, since no level above exists.
* Only R0 of the derivative was looked at, and no instance of it was
  placed beside the base in one library or chip. The renamed views were
  checked by ``make check-views``, ``make final-checks`` and ``make
  pin-table`` on the derivative; no tool above the block read them.
* The crossing count of the derivative's kept layout stands at 1.62 of
  60% of the tracks at its worst cut, and it did not predict the global
  route (record Wide outline trial).
* The base's open item, 49 tracks of global-route overflow, stays in
  ``signoff/pending``; the derivative has no such row.
* ``make mutant-proofs`` was not run again and stays a listed miss.
