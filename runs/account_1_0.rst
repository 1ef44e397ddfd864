Power and cell accounting of release 1.0
========================================

Release 1.0 (commit ``08f4949``) places 53,544 cells where synthesis gave
41,254, and draws 60.88 mW at the typical corner on the ``workload``
testbench (run ``signoff_release``, the release sign-off of that commit).
This record (run ``account_1_0``) splits both figures by cause, so that you
can tell which cells and which milliwatts serve the function and which serve
repair or a margin.

Inputs and method
-----------------

The record reads the build of commit ``08f4949`` and runs nothing of the
sign-off again:

* the final database of the layout (``6_final.odb`` of the flow's results)
  and the synthesized netlist;
* the power of every instance that the sign-off computed in run
  ``signoff_release`` (``power/instances.tsv``, typical corner, the
  workload's activity), its figures (``report.json``), its pin activity and
  its parasitics at TT.

``make account`` runs three scripts on a built layout and a sign-off run of
it (``SIGNOFF_OUT``, by default the run that ``make signoff`` writes), and
writes ``build/flow/final/account.txt``. The tables below are that file's,
as ``scripts/account.py`` printed them. Here the layout and the netlist of
the release build were given on the command line::

    make account THREADS=1 ACCOUNT_DB=.../results/asap7/tamarack_zc/base/6_final.odb \
      ACCOUNT_NETLIST=.../synth/tamarack_zc.v SIGNOFF_OUT=.../signoff_release

It took 13 seconds on one thread, and ended with::

    account: 113040 instances written to build/flow/final/account/cells.tsv
    account: 10278 registers, clock pin internal power 3.5607 mW, written to ...
    account: 13230 cells added, 940 removed
    account: the groups meet the sign-off's totals within 0.1%
    account: PASS, 53544 placed cells and 60.88 mW accounted for
    account_power_truncated: PASS, the accounting failed on the cut table

``flow/account_cells.tcl`` writes one row per instance: its master and area
from the LEF, its origin, and for the cells that need it the sink and
source of a hold buffer, the scan link of a register and the level of a
clock buffer. The origin comes from the name that the repair step gave the
cell (``hold``, ``rebuffer``, ``remap``, ``load_slew``, ``input``,
``output``, ``clkbuf_``) or from what the cell is (register, clock gate,
macro, tie, fill, tap). ``scripts/account.py`` then compares the names with
the synthesized netlist, so that a cell counts as added only if synthesis
did not write it.

The counts follow the sign-off's: fill, decap, taps and the register files
are left out, and tie cells are counted. The script fails unless the layout
and the sign-off's power table hold the same instances with the same
masters, unless its counts equal the sign-off's ``placed_cells`` and
``synth_cells``, and unless the
power groups add up to the sign-off's internal, switching, leakage and
total power within 0.1%.

A hold buffer is classed by the pins at the end of its chain of buffers
(and of the inverters that repair inserted), taking an SI pin first, then a
D pin, then a register-file pin, then any other logic. For an SI or D pin
the chain is followed back to its driver, through every buffer and
inverter, and the clock nets at the CLK pins of the source and the sink
register are compared. The scan link of every register is traced the same
way from its SI pin.

A clock buffer is a root, trunk or leaf buffer of the core clock's tree by
its depth below the delay buffer at the clock pin and by whether it drives anything besides
other tree buffers. A buffer whose tree starts at a clock gate is counted
as a buffer behind a clock gate. The register-file clock branch holds the
three ``macro_clock`` buffers, the 20 register-file clock gates and the 20
buffers behind them.

Cells added after synthesis
---------------------------

Of the 53,544 placed cells, 40,314 come from synthesis and 13,230 were added
by the flow. The other 940 synthesized cells, 542 of them inverters, are not
in the layout. Which step removed each of them was not traced. The net
change is the 12,290 cells between the two counts.

======================================== ====== ========== ==================
Group                                    Cells  Area (um2) Serves
======================================== ====== ========== ==================
hold buffers into SI, clock nets differ  2,761  221.40     hold margin
hold buffers into D, from an input port  867    81.37      hold margin
hold buffers into register-file wdata_in 106    7.90       hold margin
hold buffers into SI, from scan_in       75     6.52       hold margin
hold buffers into D, clock nets differ   44     3.32       hold margin
hold buffers into D, from logic          33     2.55       hold margin
hold buffers into logic                  5      0.45       hold margin
hold buffers into SI, same clock net     2      0.15       hold margin
setup repair inverters                   4,368  230.73     setup repair
setup repair buffers                     1,674  162.83     setup repair
setup repair, restructured logic         644    65.20      setup repair
slew and capacitance repair buffers      193    15.75      electrical repair
clock tree, buffers behind a clock gate  1,644  432.33     clock distribution
clock tree, leaf                         107    30.12      clock distribution
clock tree, trunk                        23     7.09       clock distribution
register-file clock branch               23     4.05       clock distribution
clock tree, root                         1      0.32       clock distribution
clock tree, delay ahead of the root      1      0.20       clock distribution
output port buffers                      304    22.39      interface
input port buffers                       301    25.50      interface
scan-out buffers                         16     1.17       test
tie cells                                38     1.66       function
synthesized cells removed                -940   -65.84
net change                               12,290 1,257.16
======================================== ====== ========== ==================

The table leaves out what the sign-off does not count: 3,186 tap cells
(646 in the rows and 2,540 at the row ends, 92.9 um2) and 56,300 fill and
decap cells (5,782.8 um2).

The kept cells changed their masters as follows. The scan swap turns every
flip-flop into its scan twin, which alone adds 750.7 um2. Another 9,232
kept cells changed threshold voltage with no change of size, in both
directions.

====================== ====== =================
Change                 Cells  Area change (um2)
====================== ====== =================
unchanged              17,570 +0.00
scan swap              10,278 +750.68
Vt swapped RVT to LVT  3,260  +0.00
Vt swapped LVT to RVT  3,176  +0.00
resized and Vt swapped 1,430  +19.48
Vt swapped LVT to SLVT 1,350  +0.00
Vt swapped RVT to SLVT 1,310  +0.00
downsized              1,073  +5.95
upsized                731    +19.68
Vt swapped SLVT to LVT 86     +0.00
Vt swapped SLVT to RVT 50     +0.00
====================== ====== =================

Scan links and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan stitch links registers by location, so most links join registers on
different clock nets: the clock gates give 1,517 nets of their own, and only
232 registers hang on the leaf buffers of the core tree.

============================== ===== ================= ============
Source of the SI pin           Links With hold buffers Hold buffers
============================== ===== ================= ============
register on another clock net  7,935 2,336             2,761
register on the same clock net 2,327 2                 2
scan_in port                   16    16                75
============================== ===== ================= ============

Of the 2,327 links between registers on one clock net, 2 needed a hold
buffer. Of the 7,935 links across clock nets, 2,336 (29%) needed one, with
2,761 buffers. These buffers therefore pay for the skew between
the gated branches of the tree, not for the scan function.

Clock gates and the buffers behind them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder put at least one buffer behind 1,509 of the 1,517
register clock gates (1,644 buffers, 1,637 of them BUFx12f). Behind 1,404
gates this is a single buffer that drives all the gate's registers:

=============================== ======
Gates                           Count
=============================== ======
no buffer behind the gate       8
one buffer, 5 registers         5
one buffer, 6 registers         532
one buffer, 7 registers         867
two buffers                     91
three to five buffers           14
=============================== ======

Power by group
--------------

The groups below take every instance of ``power/instances.tsv``. The
switching power of a cell is that of the net it drives, wire and pin loads,
so the switching column of the clock rows is the clock wiring. The 20.0 mW
that the sign-off adds to the register files (2 mW a file) is in no
instance, and stands in a row of its own.

======================================= ======= ============= ============== ============ ========== =========
Group                                   Cells   Internal (mW) Switching (mW) Leakage (mW) Total (mW) Share (%)
======================================= ======= ============= ============== ============ ========== =========
clock tree, delay ahead of the root     1       0.005         0.001          0.000        0.006      0.0
clock tree, root                        1       0.008         0.021          0.000        0.028      0.0
clock tree, trunk                       23      0.172         0.204          0.000        0.376      0.6
clock tree, leaf                        107     0.699         2.095          0.000        2.795      4.6
clock tree, buffers behind a clock gate 1,644   2.787         1.241          0.011        4.039      6.6
register clock gates                    1,517   1.093         0.545          0.004        1.642      2.7
register-file clock branch              43      0.077         0.152          0.000        0.228      0.4
clock network (the rows above)          3,336   4.840         4.259          0.016        9.115      15.0
registers, clock pins (estimate)        10,278  3.561         0.000          0.000        3.561      5.8
registers, data and outputs                     1.135         0.641          0.007        1.782      2.9
synthesized logic                       28,499  0.783         1.484          0.034        2.301      3.8
setup repair inverters                  4,368   0.054         0.805          0.005        0.864      1.4
setup repair buffers                    1,674   0.083         0.460          0.005        0.549      0.9
hold buffers into D                     944     0.174         0.047          0.000        0.222      0.4
hold buffers into SI                    2,838   0.080         0.024          0.000        0.104      0.2
slew and capacitance repair buffers     193     0.010         0.069          0.000        0.079      0.1
input port buffers                      301     0.047         0.016          0.000        0.063      0.1
hold buffers into register-file pins    106     0.015         0.040          0.000        0.055      0.1
setup repair, restructured logic        644     0.023         0.025          0.003        0.051      0.1
output port buffers                     304     0.004         0.023          0.000        0.027      0.0
hold buffers into logic                 5       0.001         0.000          0.000        0.001      0.0
scan-out buffers                        16      0.000         0.000          0.000        0.001      0.0
tie cells                               38      0.000         0.000          0.000        0.000      0.0
fill, decap and taps                    59,486  0.000         0.000          0.000        0.000      0.0
register files                          10      20.665        0.155          1.289        22.109     36.3
register files, added by the sign-off                                                     20.000     32.8
total                                   113,040 31.477        8.048          1.359        60.884     100.0
======================================= ======= ============= ============== ============ ========== =========

The row for the registers' clock pins is an estimate. It was made by the
router from the TT Liberty files, the layout's TT parasitics and the
workload's activity: every register pin but CLK kept its duty but was given
no toggles, so the internal power left is what the clock edges cost with D,
SI and Q still. With the workload's full activity on all pins the same
script gives the sign-off's register internal power exactly (4.696 mW). The
rest of the registers' power is in the row for data and outputs.

==================== ============ =========
Cells                Leakage (mW) Share (%)
==================== ============ =========
register files       1.2890       94.9
SLVT                 0.0435       3.2
LVT                  0.0208       1.5
RVT                  0.0056       0.4
fill, decap and taps 0.0000       0.0
total                1.3589       100.0
==================== ============ =========

The groups meet the sign-off's own four categories to the microwatt:

============= ============= ================= ===============
Category      Sign-off (mW) These groups (mW) Difference (mW)
============= ============= ================= ===============
clock         9.115         9.115             +0.000
sequential    5.343         5.343             -0.000
combinational 4.317         4.317             +0.000
macro         42.109        42.109            +0.000
============= ============= ================= ===============

Function, repair and margin
---------------------------

Register files
~~~~~~~~~~~~~~

The ten files draw 22.11 mW by their Liberty views, 36% of the total, and
the 20.0 mW that the sign-off adds brings them to 42.11 mW (69%). The
Liberty part serves the function. The 20.0 mW is the allowance of 2 mW a
file that the limits set for the drop analysis, a margin that no change of
the layout can lower. The files also hold 95% of the leakage, so the threshold voltage of the standard cells does not matter
for leakage in this block.

Clock network
~~~~~~~~~~~~~

The clock network draws 9.12 mW (15%). The gates stop the clock at the
registers for 69.5% of the cycles on average, so the tree, the gates and the
wires serve the function. The 1,644 buffers behind the clock gates are the
exception. They draw 4.04 mW (6.6%) and take 432.3 um2, 4.9% of the cell
area, more than all hold buffers together. An ICGx1 can drive 46 fF by its
Liberty view, and the five to seven CLK pins behind one of them would load
it with at most 3.3 fF and their wire, where the buffer's input now loads
it with 2.4 fF. Without these buffers their internal power of 2.79 mW would
go, while the wiring they drive would stay. On this reasoning they serve no
need that the gate itself could not meet. Slew, skew and hold without them
were not checked.

Registers
~~~~~~~~~

The clock edges at the register CLK pins cost about 3.56 mW, twice what the
data and outputs cost (1.78 mW). This is the function's cost at the
workload's gating. The scan swap added 750.7 um2 and serves test.

Hold buffers
~~~~~~~~~~~~

The 3,893 hold buffers take 323.7 um2 and draw only 0.38 mW, because the
scan paths idle in the functional mode. They serve the hold margin of
14 ps at both corners that the flow repairs to, so that the block keeps the
specification's 10 ps at FF after routing. The 2,838 into SI pins serve that
margin across clock nets in the scan links. The 867 on paths from the input
ports to the input registers serve the same margin at the inputs.

Setup and electrical repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup repair added 6,686 cells (458.8 um2). They draw 1.46 mW, most of it switching in the 4,368
inverters, and serve timing closure at 1.0 GHz at SS. The 193 slew and
capacitance buffers draw 0.08 mW.

Ports, scan outputs and ties
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 605 port buffers (47.9 um2, 0.09 mW) isolate the ports from the logic.
The 16 scan-out buffers serve test. The 38 tie cells, named after the
register files whose pins they tie, serve the function.

Estimated and not checked
-------------------------

* The clock-pin row is an estimate from the router's power model with the
  other pins held still, and it weights the Liberty conditions by the
  workload's duty. It is not a figure of the sign-off.
* The saving of the buffers behind the clock gates is reasoned from their
  own power. No layout without them was built, and their slew, skew and
  hold were not checked.
* Glitches are not in the sign-off's power, so none is here.
* The origin of an added cell rests on the names that the repair steps
  give. A later flow that names its cells otherwise will show them as
  other added cells, and the script does not fail on that.
* The class of a hold buffer that feeds several kinds of pin is its first
  in the order SI, D, register-file pin, logic. How many buffers feed more
  than one kind was not counted.
* The accounting was run on the release build and its sign-off run only.
  ``make account`` was not run on a layout built from this clone.
