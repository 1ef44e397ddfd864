Power grid at 1.1 GHz
=====================

Each register file is fed by a grid of its own. M5 straps 0.408 um wide
fill the stretch between two M7 bands over the file, VSS and VDD in turn,
and cross the file's M4 supply pins. Stacks of vias take them up to the M8
straps, and ``flow/pdn_finish.tcl`` keeps the stacks of every other M8
strap of each net, so that the landings on M6 close as few tracks as
possible. M8 carries the current on to the M9 straps, which are the
block's supply pins.

Release 2.0 must keep the static drop at the 909 ps workload to 2.49% on
VDD and 2.13% on VSS, the figures of release 1.4. The trial layout (commit
``dde4ee8``) measured 2.66% and 2.27%. The drops and slacks below come from
``signoff run signoff/tamarack_zc_1g1.toml`` with the checks and run folder
named, on four threads.

Cause
-----

The worst point of both nets lies on the selector file in run
``so_ir_trial`` (``--only power,ir``):

::

    drop/VDD: 2.6594 % (at most 3), 18.6 mV at u_selector_macro.gen_64.u_macro (95.116, 87.12)
    drop/VSS: 2.2721 % (at most 3), 15.9 mV at u_selector_macro.gen_64.u_macro (95.116, 87.12)

    Net              : VDD
    Total power      : 6.29e-02 W
    Worstcase IR drop: 1.86e-02 V
    Percentage drop  : 2.66 %

The selector file draws 7.50 mW on the workload (5.50 mW from Liberty and
the 2 mW added for each file), a plane file 4.9 mW and a sample file
3.65 mW. The drop at each file follows its own power: 18.6 mV at the
selector file, 12.8 to 13.0 mV at the plane files and 6.3 to 8.2 mV at the
sample files. The drop is therefore made in each file's own grid, not in
M9.

The branch currents in ``ir/VDD.current.csv`` of that run, with the sheet
and cut resistances that the IR step sets, split the selector file's VDD
drop as follows. The analysis feeds a file's current into its M4 pins at
the file's centre line (x = 95.116 um).

========================================================== ========== ==========
Part of the path                                           Current    Drop
========================================================== ========== ==========
M4 pin from the centre line to the VDD strap (0.52 um)     0.77 mA    2.0 mV
M4-M5 vias                                                 1.0 mA     0.9 mV
M5 strap to the stack (0.66 um)                            1.1 mA     0.8 mV
M5-M8 stack, ten cuts on each of V5, V6 and V7             2.07 mA    5.8 mV
M8 strap to the M9 strap west of the file (4.9 um)         1.6 mA     8.1 mV
========================================================== ========== ==========

These parts add up to 17.6 of the 18.6 mV. The rest lies in the M8-M9 vias
and M9. About 14 mV is in the stacks and in M8, and less than 4 mV in the
file straps and pins. Each file strap had one stack of its net on every
kept row, so all of the selector file's VDD current rose through six stacks.
The M8 and M9 straps must stay where they are, so the stacks and the place
where the current reaches M8 are the parts left to change.

Fix
---

``flow/pdn.tcl`` now puts six straps instead of four into the same stretch,
0.32 um apart. Every row of stacks that ``flow/pdn_finish.tcl`` keeps then
has three stacks of each net instead of two, and 192 stacks stand over the
files instead of 128. The kept rows are the same, so no further M6 track is
closed. The straps keep the order VSS, VDD from the west. The M7 reserve
check and the connectivity check on both nets passed in ``make final``.

Runs
----

Runs 1 and 2 are ``make final`` from the trial's build, followed by
``--only power,ir`` and ``--only slack,electrical``. The trial's timing
comes from a second clone of ``dde4ee8`` with a copy of the same build.

Before the flow runs, the selector file's straps were redrawn in a copy of
the trial's database, and a copy of the sign-off's generated IR script of
run ``so_ir_trial`` was run again by hand on it, for the selector file
alone, as an estimate. Nothing of it is kept in the project, and the
sign-off's own ir check on the flow runs below is the figure. Six straps in either order, and
eight straps, each met both bars there. A VDD strap at the file's west end,
in the stretch beside the VDD M9 strap, cut the selector file's VDD drop to
12.5 mV. That strap was not tried in the flow because it would stand 0.1 to
0.3 um from the file's signal pins on its west edge. The two flow runs gave
the same selector file drops as these estimates, to 0.1 mV.

======== ======================================= =================================== ==============
Run      Change                                  Folders                             Outcome
======== ======================================= =================================== ==============
trial    four straps (commit ``dde4ee8``)        ``so_ir_trial``, ``so_slack_trial`` both bars missed
1        six straps, VDD first from the west     ``so_ir_1``, ``so_slack_1``         bars met, 62 tracks
                                                                                     over, dropped
2        six straps, VSS first as before         ``so_ir_2``, ``so_slack_2``         bars met, 49 tracks
                                                                                     over, kept
======== ======================================= =================================== ==============

Run 1 gave the lower drop, but its placement came out with more overflow
and 13.4 ps of setup slack. Run 2 is kept because it is the smaller change
and is closer to the trial in overflow and setup slack. The committed
``flow/pdn.tcl`` differs from run 2's only in comment lines, and ``make
final`` with it gave run 2's final DEF again, byte for byte.

Results
-------

================================== ============================ ============================ ============================
Figure                             Trial                        Run 1                        Run 2 (kept)
================================== ============================ ============================ ============================
static drop, VDD                   2.66%, 18.6 mV, selector     2.11%, 14.7 mV, selector     2.14%, 15.0 mV, selector
static drop, VSS                   2.27%, 15.9 mV, selector     1.74%, 12.1 mV, selector     1.85%, 13.0 mV, selector
power on the workload              62.89 mW                     62.47 mW                     62.06 mW
cell power (without the files)     18.74 mW                     18.31 mW                     17.91 mW
setup WNS at SS, 909 ps            35.3 ps                      13.4 ps                      28.1 ps
hold WNS at FF                     12.2 ps                      12.8 ps                      11.7 ps
overflow before detailed routing   44 tracks on 44 edges        62 tracks on 60 edges        49 tracks on 49 edges
router violations                  0                            0                            0
M6 tracks closed, west / east      116 of 2,364 / 114 of 2,539  116 / 114                    116 / 114
stacks over the files              128                          192                          192
free M5 tracks in a stretch        40 of 85                     16 of 85                     16 of 85
================================== ============================ ============================ ============================

The drops come from ``--only power,ir`` (``so_ir_trial``, ``so_ir_1``,
``so_ir_2``) and the slacks from ``--only slack,electrical``
(``so_slack_trial``, ``so_slack_1``, ``so_slack_2``). The electrical
check passed in all three. Cell power is the goal figure ``cell_power_mw``
of the configuration, the total less the 44.16 mW of the ten files, with a
goal of at most 18.6 mW. The trial was above it, and both new layouts are
below it. The difference lies mostly in clock power (8.49, 8.10 and
7.68 mW) and comes with the new placements, since the grid itself draws no
power. Overflow is the flow's own line in ``build/flow/route/route.log``,
and router violations are from ``build/flow/final/report.txt``. The M6
and M5 track counts and the stacks were counted from the final DEF by a
script outside the project. A track counts as closed where a minimum-width
wire on it would come within the minimum spacing of a stack's M6 landing
over a file.

What failed or went unchecked
-----------------------------

* Global-route overflow before detailed routing is worse than the trial's,
  49 tracks on 49 edges against 44 on 44. Every edge has free tracks, and
  detailed routing ended with no violation. In run 2, 47 of the 49 edges
  lie in the logic and the other two at the west edge of the west column,
  none over a file's stretch. The grid changes the placer's routing
  estimate, so each run placed the cells differently. Three placements with
  only the file grid changed gave 44, 62 and 49 tracks, with 44, 56 and 45
  of their edges in the logic at x = 44 to 72 um (record: Trial at 909 ps).
* Setup slack at SS fell from 35.3 ps to 28.1 ps with the new placement.
  Hold at FF is 11.7 ps, 1.7 ps above the block's 10 ps.
* The six straps leave 16 of the 85 M5 tracks of a stretch free, against
  40 before. M7 in the stretch is unchanged.
* The router's own count leaves 64 markers between cells, supplies and
  blockages out of its total, in the trial and in both runs alike. They
  were not looked at.
* Besides power, ir, slack and electrical, only the grid, routing and drc
  checks ran on the kept layout (run ``so_checks_2``), and all three
  passed. The DRC deck ran on 44 of the die's 216 windows, and whether
  those windows hold the added stacks was not worked out. LVS, antenna, the
  other checks and the 1000 ps configuration did not run.
* The drop is static, with each file's current fed in at its centre line.
  The edge strap above and an eighth strap were only estimated.
