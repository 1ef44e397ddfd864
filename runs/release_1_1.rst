Release 1.1
===========

Release 1.1 is commit ``845e43a``. It holds the layout of commit
``c1d9d7f`` as signed off in run ``signoff_recovery`` (record Power and area
recovery), the goals of release 1.1, the shorter CI and the records and
documents of that layout. Against release 1.0 it changes no RTL, outline,
pin or supply: clock gates near their registers drive them with no buffer
behind them, scan chains keep each such gate's registers together, hold
repair may use the HB delay cells, and the tree's skew is bounded to 20 ps.

The same two runs first passed on commit ``0dd9219``, but CI of that
commit failed one layout check, ``equiv_inverted_output``: repair had left
an HB delay cell as the port buffer of ``l2_valid``, and the case stopped
before it damaged the netlist. Commit ``845e43a`` mends the case and
changes nothing that the flow or the sign-off reads, and the two runs were
made again on it.

Two runs from clean clones of ``845e43a`` on four threads, beside the
locked files, made it a release:

* ``make signoff``, which rebuilt the block to GDS and the views, ran the
  sign-off command against the committed record and then the own scripts;
* ``make final views`` and then ``signoff run signoff/tamarack_zc.toml
  --release``, which runs every check with the release bars.

Both rebuilt the layout of run ``signoff_recovery``: the record check
compared all 18 figures of ``runs/signoff.csv`` and passed, and the lock
check compared the project's copies of the locked limits and testbench with
the locked files. The two runs went side by side with a CI run, so their
times are those of a loaded machine.

Whole sign-off with the release bars
------------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2594 s
    PASS  mutants      2 of 2 items passed, 2754 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       8 of 8 items passed, 398 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_lanes=8 bench_samples_per_kcycle=7675 synth_cells=41254
      die_area_um2=20597 core_area_um2=19350 cell_area_um2=8268.9
      wire_length_um=6.6497e+05 power_mw=58.317 period_ns=1
      setup_slack_ns=0.034431 hold_slack_ns=0.010801 ... cell_power_mw=16.213
    SIGNOFF PASS tamarack_zc: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels

``make signoff``
----------------

::

    SIGNOFF PASS tamarack_zc: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels
    build          PASS     401 s
    signoff-run    PASS    3100 s
    final-checks   PASS      16 s
    check-views    PASS      21 s
    pin-table      PASS       2 s
    scan-test      PASS       8 s
    equiv-final    PASS      31 s
    four-state     PASS       2 s
    check-lanes    PASS       6 s
    bench-lanes    PASS       8 s
    10 passed, 0 failed

Changes against release 1.0
---------------------------

=============================================== ============ ============
Figure                                          Release 1.0  Release 1.1
=============================================== ============ ============
power of the standard cells on the workload     18.77 mW     16.21 mW
standard-cell area                              8,795.8 um2  8,268.9 um2
power on the workload                           60.88 mW     58.32 mW
cells placed                                    53,544       50,156
setup at SS / hold at FF                        +35.2 /      +34.4 /
                                                +11.3 ps     +10.8 ps
mean clock arrival at the registers, SS / FF    246.6 /      239.0 /
                                                145.6 ps     141.8 ps
``clk`` pin capacitance, SS / FF                8.19 /       13.31 /
                                                8.88 fF      14.23 fF
overflow before detailed routing                1 edge       1 edge
CI on an idle machine                           1,628 s      857 s, one
                                                             step failed
=============================================== ============ ============

The ``clk`` pin carries more load because the register-file branch's root
buffer now hangs on it directly, with one delay buffer on the register
tree where release 1.0 had one on each branch. The integration notes give
the new clock figures and views.

Open at release
---------------

The sign-off command lists nothing open. The project's own list,
``signoff/pending``, holds one row: global routing ends one track over its
reserve on one gcell edge before detailed routing, which then ends with no
violation (record Power and area recovery). Four mutants survive and are
judged unobservable by reasoning, not by proof. No level above the block
exists, so neither flat timing, the placement of 16 instances nor the level
above's drop was checked.
