Release 2.0 layout
==================

The layout of release 2.0 is the trial of record Trial at 909 ps with the
grid over the register files of record Power grid at 1.1 GHz: the RTL of
``a1e71a6``, the floorplan, spare groups and settings of release 1.3, and
six M5 straps over each file (commit ``4f5e2a6``). This record holds the
power of the standard cells on the workload, which the trial missed, the
attempts on global-route overflow, and the figures of the layout that was
kept.

Standard-cell power
-------------------

The whole sign-off of the trial in both configurations (runs
``so_trial_1g1`` and ``so_trial_1g0``) passed every check but the goals
and the record, which had no row for the 1.1 GHz configuration yet:

::

    FAIL  goals        8 of 9 items passed, 0 s
            fail cell_power_mw: 18.737 (at most 18.6)
    FAIL  goals        8 of 9 items passed, 0 s
            fail cell_power_mw: 17.056 (at most 16.9)

``make account`` on the trial and run ``so_trial_1g1`` put 8.49 mW of the
18.74 mW in the clock network, 3.97 mW in the registers' clock pins,
2.60 mW in the synthesized logic and 1.44 mW in the inverters and buffers
of setup repair. Leakage was 0.074 mW, so the SLVT cells were not the
cause. The leaf buffers of the tree alone drew 3.90 mW and the clock gates
2.06 mW.

Two changes were tried on the trial, each from the stage that it touches:

* ``recover_power``: a call of ``repair_timing -recover_power 100`` with a
  10 ps setup margin in ``flow/global_route_finish.tcl``, before hold
  repair. It changed no cell (setup WNS 20.6 ps before and after on the
  global routes), so it was dropped.
* ``leaf_slew``: the tree builder's slew aim at the registers raised from
  40 to 70 ps, the clock gates' own bound. The tree came out with 450
  buffers against 582 and the standard cells drew 17.82 mW at 909 ps (run
  ``so_power_1g1``, ``--only power,goals``), but routed setup at SS fell to
  10.7 ps in the flow's report against 29.4 ps, so it was not kept.

The layout with the new grid (run 2 of record Power grid at 1.1 GHz)
placed the cells anew, and its tree came out with 469 buffers. Its clock
network drew 7.68 mW, and the standard cells 17.91 mW at 909 ps, under the
goal without any change aimed at power. The 0.8 mW between the trial and
this layout came from the placement alone, so the margin under the goal
is not held by any setting. A later placement can lose it, and
``leaf_slew`` is the change that would win it back, at a cost in setup
slack.

Global-route overflow
---------------------

The trial ended global routing 44 tracks over the adjusted capacity on 44
gcell edges before detailed routing, against release 1.3's 2 on 2. The
congestion report before detailed routing places the edges in two groups:
x 45 to 71 um at y 99 to 106 um, where the matcher's last slice column
meets the evictor's band, and x 52 to 64 um at y 58 to 76 um. Each edge is
one track over.

The trial's global placement stopped its congestion rounds after three,
with the top 5% of vertical demand at 1.05 of the target, because it reached
its overflow target first (record Trial at 909 ps). Both attempts below act
on those rounds, in ``GLOBAL_PLACEMENT_ARGS`` of ``flow/config.mk``, and
each reran the flow from the floorplan on a copy of the trial's build
folder at four threads.

=================================== ================ ============= ============== ====
Run                                 first route      before        detailed       kept
                                    overflow         detailed      routing
                                                     routing
=================================== ================ ============= ============== ====
trial                               30,288 tracks on 44 tracks on  0 violations   yes
                                    15,426 edges     44 edges
``inflation_coef``: inflation ratio --               61 tracks on  not run        no
coefficient 3                                        61 edges
``check_overflow``: congestion      15,363 tracks on 4 tracks on   39 violations, no
rounds from an overflow of 0.4      7,362 edges      4 edges       not closed
=================================== ================ ============= ============== ====

``inflation_coef`` inflated the cells of congested bins more strongly in
each round. It ended worse than the trial, so it went no further than
global route.

``check_overflow`` starts the congestion rounds earlier, at a placement
overflow of 0.4, so that the placer runs five of them. It halved the first
route's overflow and left 4 tracks on 4 edges before detailed routing.
Timing held: on the global routes WNS was -12.5 ps on one endpoint before
the route stage's repair and +15.7 ps after it, and hold +14.1 ps at FF. Detailed
routing then stopped with 39 violations after its six rounds, every one at
x = 90.9 to 91.0 um, on the pins of the west edge of the east column of
register files (``u_sample_group0_macro1`` 10, ``u_sample_group1_macro1``
8, ``u_sample_group1_macro2`` 4, ``u_sample_group0_macro2`` 2, the rest on
vias beside them):

::

    3 Cut Spacing, 12 Lef58SpacingEndOfLine, 14 Metal Spacing, 10 Short
    [WARNING DRT-9910] 39 violations are left after 6 rounds; this layout does not close.

The extraction in the hold repair after it found 8 nets touching metal of
another net and kept no parasitics (RCX-0577), so the run stopped. Why the
extra rounds crowded those pins, which the trial routed cleanly, was not
traced. The trial's settings were kept. ``check_overflow`` ran twice on the
trial's grid, the second time to read its violations, with the same
figures.

Layout kept
-----------

The layout of release 2.0 is built from commit ``92cfbfd``. Runs
``signoff_2_0_1g1`` and ``signoff_2_0_1g0`` are ``signoff run --record``
of the two configurations on it, side by side at four threads each, and
both gave SIGNOFF PASS with 29 checks.

==================================== ===================== =====================
Figure                               1.1 GHz grade         1.0 GHz grade
==================================== ===================== =====================
setup WNS at SS                      +28.1 ps (909 ps)     +119.1 ps (1000 ps)
hold WNS at FF, both modes           +11.7 ps              +11.7 ps
standard-cell power on the workload  17.91 mW (goal 18.6)  16.30 mW (goal 16.9)
power with the register files        62.06 mW              58.40 mW
standard-cell area                   8,310.8 um2           8,310.8 um2
static drop, VDD and VSS             2.14%, 1.85%          2.00%, 1.73%
wire length                          627,370 um            627,370 um
synthesized cells                    41,535                41,535
==================================== ===================== =====================

The flow's report of the routed layout gives setup +21.1 ps at SS and hold
+12.7 ps at FF, 50,760 cells without taps and fill, 5,119 buffers (1,879
for hold, 469 in the clock tree), 8,403.7 um2 of cells by the flow's count,
and no router violation. Global routing ended 49 tracks over on 49 gcell
edges before detailed routing (record Power grid at 1.1 GHz). ``make
final-checks`` passed its 38 checks and cases, with 13.4% SLVT cells, and
``make check-views``, ``make pin-table`` and ``make scan-test`` passed.
