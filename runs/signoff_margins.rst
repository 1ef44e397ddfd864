Whole sign-off of the margins layout
====================================

Run ``signoff_margins`` is the whole sign-off of the layout of run
``margins`` (record: Routing and hold margins), which thinned the stacks over
the register files, kept 15% of M6 at global route and widened the hold
margin. ``make final views`` was run in a clean clone of commit ``6844fcc``
on four threads, then ``signoff run signoff/tamarack_zc.toml --record`` on
that build, which wrote ``runs/signoff.csv`` (commit ``319f349``). A
``make signoff`` in a clean clone of commit ``319f349`` then rebuilt the
layout from nothing and ran the command and the own scripts against the
committed record.

The testbench now has ten runs (the ``directed`` run was added for design
review items R18 to R21), so the bench, coverage, mutant and gate-level
checks ran on it too. The RTL did not change.

Results
-------

Before is run ``signoff_first``. Both are whole sign-off runs.

============================================ ======================= =======================
Figure                                       ``signoff_first``       ``signoff_margins``
============================================ ======================= =======================
verdict                                      PASS (with --record)    PASS (with --record)
setup WNS at SS                              +47.5 ps                +51.0 ps
hold WNS at FF                               +3.9 ps                 +10.2 ps
worst hold path at FF                        ``dw_mask[0]`` to       ``issue_mask[2]`` to
                                             ``issue_mask[0]``       ``issue_depth[127]/SI``
port register skew at SS                     --                      11.2 ps (limit 50 ps)
static drop VDD / VSS                        1.45% / 1.32%           2.31% / 2.08%
global-route overflow before detail route    6 tracks, 5 edges       1 track, 1 edge
router violations                            0                       0
DRC beyond a stock block                     none                    none
cell area                                    8,679.9 um2             8,697.2 um2
signal wire                                  654,873 um              652,570 um
power on the workload                        60.8 mW                 60.9 mW
testbench runs                               9                       10
============================================ ======================= =======================

Lines of the ``--record`` run's log, with some items of its ``report.json``:

::

    PASS  slack        36 of 36 items passed, 191 s
      setup/func/SS  0.050961 ns, u_plane_macro0.gen_64.u_macro/rdata_out[61] to
                     u_matcher.stored_row_s3[0][1][28]$_DFFE_PP_/D
      hold/func/FF   0.010186 ns, u_decoder.issue_mask[2]$_DFFE_PP_/QN to
                     u_decoder.issue_depth[127]$_DFFE_PP_/SI
    PASS  clocks       10 of 10 items passed, 513 s
      port_skew/func/SS/core_clk  0.011154 ns (at most 0.05); 0 of 622 port registers over
    PASS  routing      6 of 6 items passed, 501 s
      rules  0 violations
    PASS  ir           2 of 2 items passed, 692 s
      drop/VDD  2.305 % (at most 3), 16.1 mV at u_selector_macro.gen_64.u_macro (96.142, 87.36)
      drop/VSS  2.0773 % (at most 3), 14.5 mV at u_selector_macro.gen_64.u_macro (96.142, 87.36)
    PASS  drc          3 of 3 items passed, 815 s
    PASS  gatesim      20 of 20 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 907 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tamarack_zc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Make signoff from a clean clone
-------------------------------

``make signoff THREADS=4`` in a clean clone of commit ``319f349`` ended as
follows. The record check compared the run's figures with the committed
``runs/signoff.csv`` and passed, and the figures equalled those of the
``--record`` run.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tamarack_zc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    build          PASS     142 s
    signoff-run    PASS    1124 s
    final-checks   PASS       4 s
    scan-test      PASS       5 s
    equiv-final    PASS      18 s
    four-state     PASS       2 s
    check-lanes    PASS       4 s
    bench-lanes    PASS      10 s
    bench-cases    PASS       3 s
    9 passed, 0 failed

The own checks on that build gave 10.0% SLVT (5,281 of 52,586 cells),
58.5% utilization, all 3,160 bit-slice registers within two rows, and 16
chains that shift through the final netlist.

Not checked and open
--------------------

* Global routing still ends one track over its reserve on one gcell edge,
  at (57.6, 108.3) um in the band of plane file 0's read nets, so the rule
  of starting detailed routing with no overflow is not met. Detailed
  routing ends with no violation.
* Hold at FF keeps 10.2 ps, 0.2 ps above the 10 ps that the block keeps for
  flat timing at the top. Flat timing with a top was not run, since no top
  exists here.
* The lock check is N/A in a clone outside the project folder, which has no
  lock to compare with. It passes in the working copy (``make ci``).
* The drop is static, on the workload's activity, with 2 mW added to each
  register file.
