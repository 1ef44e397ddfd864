Release 1.0
===========

Release 1.0 is commit ``08f4949``. It holds the layout of
commit ``22fdf1d`` as signed off in run ``signoff_outline``, with the
record and the documents of the later commits. Two runs from clean clones of
``08f4949`` on four threads made it a release:

* ``make signoff``, which rebuilt the block to GDS and the views, ran the
  sign-off command against the committed record and then the own scripts;
* ``make final views`` and then ``signoff run signoff/tamarack_zc.toml
  --release``, which runs every check with the release bars.

Both rebuilt the layout of run ``signoff_outline``: the record check
compared all 17 figures of ``runs/signoff.csv`` and passed, and the figures
are those of that run. ``make views`` built all ten views in the first
clone. The two runs went side by side, so their times are those of a loaded
machine. Lock is N/A because a clean clone has no locked limits beside it to
compare with.

Whole sign-off with the release bars
------------------------------------

::

    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       8 of 8 items passed
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lanes=8 bench_samples_per_kcycle=7675 synth_cells=41254
      die_area_um2=20597 core_area_um2=19350 cell_area_um2=8795.8
      wire_length_um=6.6518e+05 power_mw=60.884 period_ns=1
      setup_slack_ns=0.035151 hold_slack_ns=0.011333 ...
    SIGNOFF PASS tamarack_zc: 29 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels

``make signoff``
----------------

::

    SIGNOFF PASS tamarack_zc: 29 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels
    build          PASS     536 s
    signoff-run    PASS    3112 s
    final-checks   PASS      13 s
    check-views    PASS      18 s
    pin-table      PASS       2 s
    scan-test      PASS       5 s
    equiv-final    PASS      30 s
    four-state     PASS       1 s
    check-lanes    PASS       6 s
    bench-lanes    PASS       9 s
    10 passed, 0 failed

Open at release
---------------

The sign-off command lists nothing open. The project's own list,
``signoff/pending``, holds one row: global routing ends one track over its
reserve on one gcell edge before detailed routing, which then ends with no
violation (record Outline and input registers). Four mutants survive and
are judged unobservable by reasoning, not by proof. No level above the
block exists, so neither flat timing, the placement of 16 instances, a
crossbar routed in the M7 bands nor the level above's drop was checked.
