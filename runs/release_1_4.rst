Release 1.4
===========

Release 1.4 is commit ``5fea08a``. It is the layout of release 1.3 changed
by ECO 2 in the metal layers alone: a read of ERRORS clears it (record
ECO 2). ``make final`` still gives the DEF of release 1.3 byte for byte,
and the hand-off views come from the ECO'd layout. The RTL of ``77c570f``
stays the frozen RTL and the testbench of release 1.3 the locked one; ECO
2's change to both is ``eco/eco2_rtl.patch`` and ``eco/eco2_bench.patch``.

Runs
----

Three kinds of run, each on four threads beside the locked files, made it a
release:

* ``signoff run signoff/tamarack_zc_eco2.toml --record`` on a clean build
  of commit ``ed099d0`` (run ``signoff_1_4``, record ECO 2), whose figures
  ``runs/signoff.csv`` holds from ``92240db`` on, beside release 1.3's;
* ``make signoff`` from a clean clone of ``5fea08a``, which builds the base
  layout, ECO 2 on it and the views, runs the base and the ECO 2
  configurations side by side and then the own checks;
* ``signoff run signoff/tamarack_zc_eco2.toml --release`` on the clean build
  of the record run, brought to ``5fea08a``.

The commits between ``ed099d0`` and ``5fea08a`` read the ECO steps' corners
in one file, frame the ECO's nets in a second picture, and add the record
file and documents. Brought to ``5fea08a``, the record run's build redid
the ECO's timing, apply and picture steps, whose inputs had changed, and
gave the same ECO'd DEF byte for byte. The runs went side by side, so their
times are those of a loaded machine.

Sign-off of ECO 2 with the release bars
---------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  structure    6 of 6 items passed, 110 s
    PASS  frozen       13 of 13 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  slack        36 of 36 items passed, 1300 s
    PASS  routing      6 of 6 items passed, 1598 s
    PASS  ir           2 of 2 items passed, 1926 s
    PASS  drc          3 of 3 items passed, 2616 s
    PASS  mutants      2 of 2 items passed, 2783 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       12 of 12 items passed, 742 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=40989 ... cell_area_um2=8302.6
      wire_length_um=6.3867e+05 power_mw=58.634 period_ns=1
      setup_slack_ns=0.037586 hold_slack_ns=0.012721 ... cell_power_mw=16.532
    SIGNOFF PASS tamarack_zc-eco2: 31 passed; not applicable: antenna,
      rebuilt, levels

The frozen check held base layers, placement, ports, pins, pin order,
outline, clock tree and the layers M7, M8, M9, V6, V7 and V8 to the DEF of
release 1.3, with no ``except`` entry: 0 cells added, removed, resized or
moved, and 15 nets rerouted. The goals check held those five figures to
their bounds (0, 0, 0, 0 and 15) and the power and area of release 1.1's
goals. The mutants check names the same four survivors as release 1.3
(draws 6, 9, 94 and 103), and the record check compared 18 figures with
the rows of run ``signoff_1_4``.

``make signoff``
----------------

::

    SIGNOFF PASS tamarack_zc: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels
    SIGNOFF PASS tamarack_zc-eco2: 31 passed; not applicable: antenna,
      rebuilt, levels
    build           PASS     938 s
    signoff-runs    PASS    3347 s
    final-checks    PASS      27 s
    check-views     PASS      18 s
    pin-table       PASS       2 s
    scan-test       PASS       5 s
    equiv-final     PASS      33 s
    eco-route-check PASS       3 s
    eco-route-test  PASS      51 s
    eco-metal-test  PASS      45 s
    four-state      PASS       1 s
    eco-four-state  PASS       2 s
    check-lanes     PASS       4 s
    bench-lanes     PASS       7 s
    eco-bench-lanes PASS       8 s
    15 passed, 0 failed

The build step made the base layout, ECO 2 on it and the views from
nothing in 938 s. The base configuration passed against release 1.3's
record, and ECO 2's against its own. The simulator steps took seconds
each, and their logs show every run passing (with four lanes the workload
gave 3,896 samples a kilocycle, base and ECO 2 alike). The whole run took
4,491 s beside the release run.

Not run
-------

``make mutant-proofs`` was not run again: ECO 2 changes no file of
``rtl/``, and it fails as a listed miss (record Mutant proofs).
