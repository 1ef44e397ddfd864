Release 2.0
===========

Release 2.0 is commit ``56ac9f0``. It is a new layout of the function of
release 1.4, with ECO 2's clear of ERRORS on a read folded into ``rtl/``
and ``tb/`` (the RTL of ``a1e71a6``, record Trial at 909 ps), in two speed
grades: the 1.1 GHz grade, closed at 909 ps, and the 1.0 GHz grade, the
same layout judged at 1000 ps. Its outline, pins, supply pins, M7 bands
and register-file places are those of release 1.4 (``make pin-table``). The
layout is the one of commit ``92cfbfd`` (record Release 2.0 layout); the
commits after it add records and documents and change no file of the
layout, the constraints or the configurations but the drop goal of the
1.1 GHz grade.

Runs
----

Three kinds of run, each on four threads beside the locked files, made it a
release:

* ``signoff run --record`` of both configurations on a build of commit
  ``92cfbfd`` (runs ``signoff_2_0_1g1`` and ``signoff_2_0_1g0``, record
  Release 2.0 layout), whose figures ``runs/signoff.csv`` holds from
  ``c6fcc24`` on;
* ``make signoff THREADS=4`` from a clean clone of ``56ac9f0``, which
  builds the layout to GDS and the views from nothing, runs both
  configurations side by side and then the own checks;
* ``make final views THREADS=4`` and then ``signoff run
  signoff/tamarack_zc_1g1.toml --release`` in a second clean clone of
  ``56ac9f0`` with an empty build folder.

The record runs went before the release commit. The two release runs went
side by side with ``.ci/run`` in a third clone and with the build of run
``rel_1_4_at_909`` (below), so their times are those of a loaded
machine.

Sign-off of the 1.1 GHz grade with the release bars
---------------------------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  structure    6 of 6 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 593 s
    PASS  equiv        6 of 6 items passed, 635 s
    PASS  slack        36 of 36 items passed, 1320 s
    PASS  power        3 of 3 items passed, 1720 s
    PASS  ir           2 of 2 items passed, 2167 s
    PASS  routing      6 of 6 items passed, 2264 s
    PASS  gatesim      20 of 20 items passed, 2884 s
    PASS  drc          3 of 3 items passed, 3214 s
    PASS  mutants      2 of 2 items passed, 3387 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       12 of 12 items passed, 638 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=41535 ... cell_area_um2=8310.8
      wire_length_um=6.2737e+05 power_mw=62.064 period_ns=0.909
      setup_slack_ns=0.028106 hold_slack_ns=0.011672 ... cell_power_mw=17.907
    SIGNOFF PASS tamarack_zc_1g1: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels

The excerpt keeps 15 of the 30 checks' lines; all 30 passed. The layout
built from nothing in the release clone gave the figures of run
``signoff_2_0_1g1`` to the last printed digit, and the record check
compared 18 of them with its rows of ``runs/signoff.csv``. The goals check
held the 1.1 GHz grade's power (18.6 mW), area (8,774 um2) and drop
(2.49%) goals, and the mutants check names the same four survivors as
release 1.4 (draws 6, 9, 94 and 103). ``make final views`` and the
sign-off took 76.7 minutes together.

``make signoff``
----------------

::

    SIGNOFF PASS tamarack_zc: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels
    SIGNOFF PASS tamarack_zc_1g1: 30 passed; not applicable: frozen,
      antenna, rebuilt, levels
    build           PASS     559 s
    signoff-runs    PASS    4126 s
    final-checks    PASS      29 s
    check-views     PASS      21 s
    pin-table       PASS       2 s
    scan-test       PASS       8 s
    equiv-final     PASS      34 s
    four-state      PASS       2 s
    check-lanes     PASS       7 s
    bench-lanes     PASS       8 s
    eco-probe       PASS     609 s
    13 passed, 0 failed

The build step made the layout to GDS and the views from nothing in
559 s. The two configurations ran side by side, with four threads
each, and each passed its record check against its rows of
``runs/signoff.csv``: the 1.0 GHz grade's figures were setup +119.1 ps
at SS, hold +11.7 ps, 16.301 mW in the standard cells and 58.40 mW in
all, those of run ``signoff_2_0_1g0``. ``make eco-probe`` built the probe
ECO on the new layout in 505 s, passed its route, metal-only and apply
cases, and found the 42 files of the base layout unchanged. The whole
target took 5,406 s.

Release 1.4 against release 2.0
-------------------------------

Release 1.4's figures are those of its record run ``signoff_1_4`` at
1000 ps (``runs/signoff.csv``), its static drop that of record Power grid
over the register files, its SLVT share that of its final checks, and its
global-route overflow that of its ``signoff/pending`` row. Release 2.0's
come from runs ``signoff_2_0_1g1`` and ``signoff_2_0_1g0``, its SLVT share
and placed cells from the flow's report and final checks of the same
build (record Release 2.0 layout).

Release 1.4 was signed off at 1000 ps alone. To set its layout against
909 ps, run ``rel_1_4_at_909`` built ``make final THREADS=4`` in a
clean clone of ``5fea08a``, which gives the routed base layout of release
1.4 (ECO 2 changes 15 of its nets in the metal layers), and timed its
routed database with ``flow/report_routed.tcl`` and ``constraints/func.sdc``
of ``56ac9f0`` with ``CORE_PERIOD_PS`` at 909; the two commits' SDCs differ
in the period alone. The flow's report of the same build at 1000 ps gives
+34.1 ps at SS, so the report runs 3.5 ps under the sign-off there, and
release 2.0's report gives +21.1 ps at 909 ps, 7.0 ps under its sign-off.
At 909 ps the layout of release 1.4 fails setup at SS by 56.9 ps on 398
endpoints (TNS -7,614.4 ps); hold, which the period does not change, is
unchanged at +13.2 ps at FF.

==================================== ================ ================ ================
Figure                               1.4 (1000 ps)    2.0 at 909 ps    2.0 at 1000 ps
==================================== ================ ================ ================
setup WNS at SS, sign-off            +37.6 ps         +28.1 ps         +119.1 ps
setup WNS at SS, flow's report       +34.1 ps;        +21.1 ps         not run
                                     -56.9 ps at 909
hold WNS at FF, both modes           +12.7 ps         +11.7 ps         +11.7 ps
standard-cell power, workload        16.53 mW         17.91 mW         16.30 mW
power with the register files        58.63 mW         62.06 mW         58.40 mW
standard-cell area                   8,302.6 um2      8,310.8 um2      8,310.8 um2
SLVT share of cells                  9.2%             13.4%            13.4%
cells, synthesized                   40,989           41,535           41,535
cells, placed and routed             50,705           50,760           50,760
wire length                          638,668 um       627,370 um       627,370 um
static drop, VDD and VSS             2.49%, 2.13%     2.14%, 1.85%     2.00%, 1.73%
global-route overflow                2 tracks on 2    49 tracks on 49  49 tracks on 49
                                     edges            edges            edges
==================================== ================ ================ ================

The standard cells' power at 1000 ps fell by 0.23 mW against release 1.4
with 0.1% more area, as the new placement's wire is 1.8% shorter; at
909 ps it rose by 1.38 mW, 8.3%, against 10% more clock edges. The drop
fell on both rails, at both periods, because each register file has six
M5 straps in place of four (record Power grid at 1.1 GHz). Hold at FF lost
1.0 ps and is 1.7 ps above its bar of 10 ps. Global routing ends 49 tracks
over its reserve against release 1.4's 2.

Open and not checked
--------------------

* Global routing ends 49 tracks over on 49 gcell edges before detailed
  routing, which ends with no violation. Two attempts were made on this
  layout, neither kept (``signoff/pending``, record Release 2.0 layout).
* The standard cells' power is 3.7% under its goal at 909 ps; the margin
  came with the layout's placement, not from a setting aimed at power,
  and the trial's placement missed the goals of both grades (18.74 mW
  against 18.6 and 17.06 mW against 16.9).
* The probe ECO of ``make eco-probe`` runs the metal-only stage and its
  base check on the 2.0 layout; no equivalence check, function check or
  sign-off runs on it, and it is not a release.
* Over the register files 16 of the 85 M5 tracks stay free of supply
  after the six straps (record Power grid at 1.1 GHz).
* The sign-off's DRC deck runs on a sample of the die's windows (44 of
  216 in run ``so_checks_2``), and whether the sample holds the added via
  stacks over the files was not worked out.
* The router's count leaves 64 markers between cells, supplies and
  blockages out of its total, as in the trial; they were not looked at.
* ``make mutant-proofs`` was not run again and fails as a listed miss
  (record Mutant proofs).

CI
--

``.ci/run`` passed its 9 steps on ``56ac9f0`` from a clean clone with an
empty ``HOME``: in 1,417 s beside the two release runs, and in 907 s,
15.1 minutes, alone afterwards (record CI time).
