First whole sign-off
====================

Run ``signoff_first`` is ``make signoff`` in a clean clone of commit
``9388c25`` with the grid, global-route and report changes below, on four
threads: synthesis to GDS and the views in 107 s, the sign-off command in
896 s, then the own checks. The build matched, figure for figure, the same
files built in a working copy. Two comment lines of ``flow/pdn.tcl`` were
added after the run; no command changed. Before these changes the last whole sign-off
of the routed layout (run ``routed``) had failed on the static drop, on one
DRC rule of the power grid, on slew at SS (mended since by the repair of the
``scan_en`` tree) and on the run record, and global routing still ended 199
tracks over before detailed routing.

Static drop over the register files
-----------------------------------

Each register file draws its Liberty power plus the specification's 2 mW.
On the workload that is 7.0 mW for the selector file, 4.6 mW for each plane
file and 3.5 mW for each sample file, 42 of the block's 61 mW. The M4 supply
pins of a file met one core pair of M5 straps, 0.12 um wide, which took the
file's whole current to a stack to M8 every 10.8 um. The drop map of the
sign-off put 27.9 mV on the selector file, 17 to 18 mV on the plane files,
and no more than 9 mV on any cell.

Each file now has a grid of its own (``flow/pdn.tcl``). It fills the
stretch between two M7 bands over the file with four M5 straps, 0.408 um
wide, VSS and VDD in turn, in place of the core pair, and stacks them to M8
at every crossing. M8 straps are 0.384 um wide every 5.4 um, against
0.96 um every 10.8 um before, so a file strap meets a stack of each net
every 5.4 um. The script finds each file and its stretch from the M7 track
grid, so the straps and their M7 landings stay out of the bands. The file
grid replaces the core straps over each file and its 1 um halo, which cut
off rows in the 3.3 um gaps between the files of the west column from the
straps. Rows now keep 1.62 um from the files above and below
(``MACRO_ROWS_HALO_Y``), so those gaps hold no cells.

Height of the M6 landings (M6.W.2)
----------------------------------

The 121 markers of rule M6.W.2 in the last whole run (124 in a run of the
DRC check alone on the rebuilt layout) were the M6 landings of the M5-M8
stacks: 54 nm wide and 912 nm tall under the 0.96 um M8 straps, above the
rule's 640 nm. A KLayout count of merged M6 over the whole GDS found 576
such shapes, one per stack, since the deck of the sign-off runs on 44 of the
216 windows. The stacks now keep to two rows of cuts
(``add_pdn_connect -max_rows 2``), so their M6 landing is 132 nm tall under
any M8 width. M6 also lost its core straps, since the stacks at every M5
crossing feed the M5 straps from M8. M6 is left to signals, and over the
files it is the only horizontal layer, which design review item R8 names as
the block's routing risk.

Global-route overflow
---------------------

The congestion map of the routed layout put 262 of the first route's 444
overflowing tracks over the two file columns, all horizontal, and half of
them over the east column at y = 90 to 130 um, where the nets to the packer
cross to the east strip. There the only horizontal layer, M6, had 6 or 7
tracks per gcell edge after the platform's 25% reserve, and 1 to 3 where a
stack landing stood. The rest lay in the logic at x = 50 to 70 um, on gcell
columns that hold a core stack. The shorter landings and the dropped M6
straps took most of it away. ``flow/global_route_setup.tcl`` then keeps 20%
of M6 in reserve instead of 25%, in the global-route stage only, since no
pin needs reaching on M6 over a file.

The overflow before detailed routing fell from 199 tracks to 6 tracks on 5
gcell edges, each one track over the reserve with free tracks left. It was
not brought to zero. On a trial grid with one row of cuts in the stacks,
10%, 15% and 20% on M6 ended at 1, 5 and 3 tracks. On other trial grids,
lower reserves on M4, M5 or M7, placement density 0.52 to 0.56 and 100
route rounds left between 1 and 42 tracks. The router's estimate of the die
above what detailed routing can fill rose as the reserve fell: 1.6% on the
old layout at 25%, 2.2% on this run at 20%, 4.0% at 10% on the trial grid.
A trial with 20% on M3 and M4 and 10% on M6 left 26 violations after
detailed routing. The flow now prints its own count of the edges over the
reserve (``flow/global_route_finish.tcl``). Detailed routing ended with no
violation. The router's lines are in ``tools/logs/signoff_first.txt``.

Other changes
-------------

* The repairs of the global-route stage moved one evictor register 0.97 um
  off its site, which the final slice check caught. The bit-slice registers
  are now held through those repairs, as through the clock tree, and
  checked and freed at the end of the stage.
* The clock tree's lead window of 40 to 52 ps is narrower than one delay
  buffer, and on the new placement no count of BUFx12f landed in it (39.6
  or 54.4 ps). ``flow/clock_tree_finish.tcl`` now tries the last delay
  buffer in sizes from x4 to x24 and keeps the one nearest 46 ps.
* ``flow/report_routed.tcl`` reads its extracted parasitics for each corner
  by name and prints how many drivers have none. The 52 without are
  outputs with no load: carry and sum outputs of adders, and bits 191:176
  of the plane store, which are unused.
* ``make ir`` now gives each file its Liberty power plus 2 mW, as its
  comment always said, instead of 2 mW alone. On the old grid it then gave
  3.04% and 3.01%, against 1.69% and 1.64% before this change.
* ``make final`` also draws the supply straps over the files
  (``flow/grid_picture.tcl``).

.. image:: signoff_first.png
   :width: 400

The picture, drawn by ``make final`` (``flow/grid_picture.tcl``), shows the
middle of the two file columns, the plane 1 file on the left and the
selector file on the right. Each file has its four M5 straps, the M8 pairs
cross both columns, and core M5 straps run in the logic and in the channel
between the columns.

Results
-------

Before is the layout of run ``routed``, rebuilt from commit ``9388c25``; its
drop and DRC figures are from ``signoff run ... --only ir,grid,drc`` on that
rebuild. After is run ``signoff_first``.

============================================ ======================= =======================
Figure                                       Before                  After
============================================ ======================= =======================
static drop, VDD (sign-off)                  3.98%, 27.9 mV          1.45%, 10.2 mV
static drop, VSS (sign-off)                  4.08%, 28.5 mV          1.32%, 9.24 mV
static drop, VDD / VSS (``make ir``)         3.04% / 3.01%           2.23% / 1.19%
M6.W.2 markers (sign-off, 44 windows)        124                     0
M6 shapes over 640 nm tall (whole GDS)       576                     0
global-route overflow before detail route    199 tracks, 186 edges   6 tracks, 5 edges
router violations after detailed route       0                       0
setup WNS at SS, flow report / sign-off      39.7 / 48.0 ps          43.1 / 47.5 ps
hold WNS at FF, flow report / sign-off       7.6 / 6.0 ps            1.9 / 3.9 ps
register-file lead at SS, routed             41.1 ps                 58.4 ps
power on the workload (sign-off)             60.6 mW                 60.8 mW
placed cells / hold buffers                  52,649 / 3,065          52,229 / 2,654
signal wire                                  670,979 um              654,873 um
============================================ ======================= =======================

Lines of the run's log, with some items of its ``report.json`` under
their checks:

::

    PASS  ir           2 of 2 items passed, 585 s
        drop/VDD: 1.4544 % (at most 3), 10.2 mV at u_selector_macro.gen_64.u_macro (96.142, 87.36)
        drop/VSS: 1.3203 % (at most 3), 9.24 mV at u_selector_macro.gen_64.u_macro (96.142, 87.36)
    PASS  drc          3 of 3 items passed, 786 s
        note: the deck ran on 44 of the die's 216 windows; --seed draws others
    PASS  slack        36 of 36 items passed, 412 s
        setup/func/SS: 0.047474 ns (at least 0)
        hold/func/FF: 0.003899 ns (at least 0), dw_mask[0] to
          u_decoder.issue_mask[0]$_DFFE_PP_/D
    PASS  electrical   13 of 13 items passed, 411 s
        slew/func/SS: 0 pins over; worst u_matcher.gen_lane[7].depth[3][0][14]$_DFFE_PP_/SE
          0.2575 ns (at most 0.32)
    PASS  routing      6 of 6 items passed, 750 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for tamarack_zc: run once with --record, and commit it
    SIGNOFF FAIL tamarack_zc (not signed off): 27 passed; failed: record; not applicable: lock,
      frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passed, and the own checks after it (final
checks, scan shift, four-state run, lane check) passed too. The record was
then written by a second whole run on the same build, below.

Sign-off record
---------------

``signoff run signoff/tamarack_zc.toml --record --out build/signoff_record -j 4``
ran in the same clone on the same build and took 15 min 39 s. Three short
jobs of this work ran beside it, about a minute in all: a KLayout count of
the GDS, one timing-view session of the old layout and one hold report. It wrote 15 figures to ``runs/signoff.csv``
and passed every other check with the same figures as the run above:

::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tamarack_zc: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
      levels, faults, record

No check failed, so ``signoff/pending`` holds no row.

Not checked and weak points
---------------------------

* The overflow gate before detailed routing is not met: 6 tracks on 5
  edges remain.
* Hold at FF is thinner than before: 3.9 ps at the sign-off, on the input
  path from ``dw_mask[0]``. The timing-view session, whose constraints have
  no input drivers, gives -10.1 ps on that path at SS (and a hold WNS of
  -4.1 ps at FF), against +21.1 ps at SS on the old layout. Hold on this
  input therefore rests on the BUFx4 driver that the constraints assume.
* The register-file lead reached 58.4 ps at SS after routing, near the
  plan's 60 ps, although the tree's check held it to 51.8 ps.
* The drop is static, on the workload's activity, with the register files
  drawing only their Liberty power plus 2 mW. ``make ir`` uses the timer's
  default activity (83 mW) and gives a higher VDD figure than the sign-off.
* The DRC deck ran on 44 of 216 windows. The whole-GDS count above covers
  M6.W.2 alone.
* The sign-off's notes name 5 surviving mutants, 78 compare points of the
  rtl check that rest on random cycles, and glitch power left out; none of
  them failed a check, and none was looked into here.
* The ladder arrangement of the files is no longer fed by the grid: the grid
  step stops on a turned file.
