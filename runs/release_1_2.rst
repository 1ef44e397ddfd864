Release 1.2
===========

Release 1.2 is commit ``b7f6696``. It holds the frozen design of release
1.1, which ``make final`` still rebuilds, and the functional ECO that
changes its routed database (record ECO 1): an evict of an empty slot gives
status code 7, where release 1.1 gives 0. Against release 1.1 it changes
16 cells, 8 dead gates and 48 nets of the layout, and nothing of the
outline, pins, pin order, placement or clock tree. CI runs the mutants
check again and leaves routing, GDS and the views to ``make signoff``.

Three kinds of run, each on four threads beside the locked files, made it a
release:

* ``signoff run --record`` of both configurations on a clean build of
  commit ``8a00ebe`` (runs ``signoff_eco1`` and ``signoff_base_1_2``, record
  ECO 1), whose figures ``runs/signoff.csv`` holds;
* ``make signoff`` from a clean clone of ``b7f6696``, which rebuilt the
  layout of release 1.1 to GDS, the base's parasitics, the ECO and the
  views, ran the sign-off command on both configurations side by side and
  then the own scripts on the ECO'd layout;
* ``signoff run signoff/tamarack_zc_eco1.toml --release`` on the clean build
  of the record runs, brought to ``b7f6696`` (the cone table and the ECO'd
  DEF were the same as before).

The commits between ``8a00ebe`` and ``b7f6696`` change the cone script's
code but not its table, the ECO picture, documents and records. The runs
went side by side, so their times are those of a loaded machine.

ECO configuration with the release bars
---------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 602 s
    PASS  slack        36 of 36 items passed, 1616 s
    PASS  clocks       10 of 10 items passed, 2547 s
    PASS  drc          3 of 3 items passed, 2849 s
    PASS  mutants      2 of 2 items passed, 3061 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       9 of 9 items passed, 495 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=41357 ... cell_area_um2=8269.6
      wire_length_um=6.6552e+05 power_mw=58.319 period_ns=1
      setup_slack_ns=0.034193 hold_slack_ns=0.010801 ... cell_power_mw=16.215
    SIGNOFF PASS tamarack_zc-eco1: 31 passed; not applicable: antenna,
      rebuilt, levels

``make signoff``
----------------

::

    SIGNOFF PASS tamarack_zc: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels
    SIGNOFF PASS tamarack_zc-eco1: 31 passed; not applicable: antenna,
      rebuilt, levels
    build          PASS    1389 s
    signoff-runs   PASS    3432 s
    final-checks   PASS      17 s
    check-views    PASS      21 s
    pin-table      PASS       3 s
    scan-test      PASS       6 s
    equiv-final    PASS      38 s
    four-state     PASS       1 s
    eco-four-state PASS       2 s
    check-lanes    PASS       6 s
    bench-lanes    PASS      10 s
    eco-bench-lanes PASS       8 s
    12 passed, 0 failed

The whole target took 4,933 s. Its build step (1,389 s) includes the
sign-off's extraction of the base layout for the ECO, and the two
configurations' sign-offs ran side by side in 3,432 s, each against the
committed record (18 figures each) with the lock check passing.

Changes against release 1.1
---------------------------

=============================================== ============ ============
Figure                                          Release 1.1  Release 1.2
=============================================== ============ ============
status code of an evict of an empty slot        0            7
cells placed                                    50,156       50,164
setup at SS / hold at FF                        +34.4 /      +34.2 /
                                                +10.8 ps     +10.8 ps
power of the standard cells on the workload     16.213 mW    16.215 mW
standard-cell area                              8,268.9 um2  8,269.6 um2
wire length                                     664,972 um   665,518 um
CI on an idle machine                           857 s, one   1,021 s
                                                step failed
=============================================== ============ ============

The views of release 1.2 come from the ECO'd layout. Their pins, outline,
supply and bands equal those of release 1.1, the ``clk`` pin capacitance is
13.30 fF at SS and 14.22 fF at FF, and each view agrees with the block
within 1.3 ps at SS and 0.9 ps at FF.

Open at release
---------------

The sign-off command lists nothing open for either configuration. The
project's own list, ``signoff/pending``, holds one row: global routing of
the layout of release 1.1, which the ECO keeps, ends one track over its
reserve on one gcell edge before detailed routing, which then ends with no
violation. Four mutants survive and are judged unobservable by reasoning,
not by proof. No level above the block exists, so neither flat timing, the
placement of 16 instances nor the level above's drop was checked.
