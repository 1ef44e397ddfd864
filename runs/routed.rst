Routed layout
=============

Run ``routed`` takes the block from synthesis to GDS with ``make final``,
then ``make scan-test`` and ``make equiv-final``. Its netlist is the second
one in this record: 41,264 cells and 10,278 registers, synthesized from the
RTL that reads the tile state in S4 and chooses the evict's format over two
cycles. The first netlist, of the Placed layout record (40,132 cells, 10,140
registers), served the first congestion runs below, and each table names
its netlist. From the placed layout the tree, routing and GDS take about a
minute on eight threads, and detailed routing 11 s of it.

Congestion
----------

The placed layout of the first netlist overflowed global routing by 1,340
tracks. The congestion map put the overflow in a band at x = 45 to 75 um,
y = 40 to 110 um, worst in one gcell column at x = 69 um, all along the
height. Classifying the nets of the overflowing gcells by the registers at
their ends showed that most were the evictor's atom gathering: a raw atom
takes ten consecutive samples in tile order, which lie in all eight column
lanes, so each atom bit's multiplexer reads lanes spread over the whole
height. The tile state, which the Placed layout record suspected, sat at
x = 0 to 50 um, west of the band. Two placement effects made the gathering
worse:

* The packer's buffer registers and their multiplexers were spread over
  x = 20 to 90 um, in among the gathering.
* The evictor's last two stages filled whole columns of their lanes, a
  register in every row. The scan flip-flops' M2 shapes close M2 over such a
  column, so every net that crossed it took M4 or M6. The column at
  x = 69.6 um was the overflowing gcell column.

Fixes, in the order they were tried:

* A placement region for the packer in the east strip. With its registers
  alone, the router kept every other cell out of the region, the packer's
  own gates and its port buffers among them, and 4,708 nets crossed the
  middle of the register files, against 1,379 without the region. With its gates as members too, and the region removed
  after global placement so that clock and hold buffers could join them, it
  helped the first netlist. On the second netlist it cost routing (table
  below), so it is not in the flow.
* A region for the tile state at x = 38 to 62 um. It raised the overflow to
  2,106 tracks and was dropped.
* ``-routability_target_rc_metric 0.8`` for global placement, which spreads
  the gathering over more tracks.
* Bit-slice registers in every other row (``flow/bit_slice_place.tcl``,
  row step 2), for the evictor and then the matcher, so that M2 passes every
  second row of each register column.
* Lower global-route layer adjustments. At 15% on M2 to M7 the overflow fell
  to 22 tracks on one layout of the second netlist, but the router's own
  estimate then put 13% of the die above what detailed routing can fill,
  against 7.1% at the platform's 25% on the same layout. The flow keeps 25%.

First netlist, global route probe of the placed layout (``make route-probe``),
or the flow's global route after the tree where the row says so:

============================================ ========= ============ ==============
Layout                                       Overflow  Die over     Wire length
                                             (tracks)  100%         (um)
============================================ ========= ============ ==============
placed, as committed                         1,340     6.7%         646,065
packer region, registers only                61,210    25.6%        879,917
packer region with its gates                 1,499     8.0%         703,619
routability target 0.8 alone                 1,597     1.0%         736,900
packer region and routability target 0.8     447       1.0%         743,436
the same with a tile-state region            2,106     10.6%        871,174
the same, scan chains stitched               630       1.1%         761,976
after the tree: evictor in every other row   191       4.4%         --
after the tree: matcher too                  33        0.6%         --
============================================ ========= ============ ==============

Second netlist, the flow's global route after the tree and its repairs. Each
of the first five rows adds one change to the row above it. The last three
drop the packer region again, and the last is the routed run:

============================================ ========= ============ ==============
Layout                                       Overflow  Die over     Setup slack on
                                             (tracks)  100%         global routes
============================================ ========= ============ ==============
committed placement, stitched, tree          1,546     7.6%         12.7 ps
packer region                                2,029     9.2%         20.5 ps
routability target 0.8                       1,070     5.2%         14.2 ps
evictor in every other row                   512       7.6%         22.0 ps
matcher in every other row                   288       7.1%         18.9 ps
without the packer region                    167       1.7%         19.6 ps
without the packer region, placement seed 2  76        0.5%         13.7 ps
routed run (slew margin, scan_en repair)     199       1.6%         --
============================================ ========= ============ ==============

The packer region with seed 2 gave 163 tracks and 3.1%, so the region lost
on both seeds. Without it the packer registers spread west again (in the
run without the region, a third of the buffer registers lay between x = 10
and 90 um), and the band of the gathering now takes them.

The overflow was not brought to zero. The last 199 tracks lie on 186 gcell
edges, one or two tracks each over the 25% reserve, and every one of them
has free tracks. Detailed routing was started with them and ended with no
violation. The evictor's gathering is a property of its RTL and of the
column lanes' stacking, and the layout can only spread it.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitches the 10,278 scan flip-flops after global
placement into 16 chains of 642 or 643, by location: the flip-flops are cut
into sixteen bands of rows, north to south in the order of the scan_in pins,
and each band is walked west to east in 6 um columns, turning at each
column's end. The register that samples rst_n at each edge never ends a
chain. A buffer beside each chain's last flip-flop replaces the RTL's tie
on scan_out. The chains hold 23,715 um of wire. No lockup cells were used,
since every scan flip-flop takes the rising edge of core_clk, and the
shift paths were repaired for hold with the rest.

``make scan-test`` shifts 1,000 random cycles through the final netlist with
scan_en high and finds each chain's length from the delay and inversion
between scan_in and scan_out:

::

    scan shift: chain 15 pass, 643 flip-flops
    scan shift: the chains hold all 10278 scan flip-flops
    17 passed, 0 failed

The same run cuts chain 5 at position 300 in a copy of the netlist
(``tests/cases/scan_chain_cut.py``) and requires a failure:

::

    scan shift: chain 5 FAIL, no single length fits scan_out (broken chain)
    scan shift: FAIL, the chains hold 9635 of the netlist's 10278 scan flip-flops
    scan_chain_cut: PASS, the cut chain failed

Clock tree
----------

The tree builder drives the tree from the clk pin with large LVT buffers
and clock wires estimated as M5. Before it runs, ``clock_tree_setup.tcl``
takes the twenty clock gates of the register-file wrappers off the clock
and holds the bit-slice registers on their sites. After it,
``clock_tree_finish.tcl`` hangs the gates on a branch of two BUFx24 from the
pin, gives each gate a buffer into its register file's 25 fF clock pin
(the wrapper's x1 gate took 200 ps and 390 ps of slew there), and delays the
register tree at its root until the register files lead by 40 to 52 ps at
the slow corner (two BUFx12f at the tree's root and one ahead of the
branch's root on this run). It then checks the port registers, reads the constraints
again with ``clock_tree_built`` set and repairs setup and hold at both
corners.

======================================== ============== ==============
Figure                                   Slow corner    Fast corner
======================================== ============== ==============
register-file lead, after the tree       40.6 ps        14.7 ps
register-file lead, routed               41.1 ps        18.6 ps
port registers from the mean, tree       9.4 ps         8.2 ps
port registers from the mean, routed     13.5 ps        8.7 ps
======================================== ============== ==============

The lead shrinks at the fast corner, because the branch's gates and buffers
speed up less than the register tree. The plan's 40 to 60 ps is met at the
slow corner only. Both checks stop the flow outside their limits, and each
was seen to fail on a damaged copy of the tree (``make test-cts``: three
buffers ahead of the branch root, four ahead of one port register).

Routed figures
--------------

Flow figures are the router's, on its own extraction of the final database
(``flow/report_routed.tcl``). Sign-off figures are from the run below.

======================================== =================== ===================
Figure                                   Flow                Sign-off
======================================== =================== ===================
global-route overflow                    199 tracks          --
router violations after detailed route   0                   0
setup WNS / TNS, SS                      39.7 / 0 ps         48.0 ps, none
setup WNS, TT / FF                       -- / 243.4 ps       179.3 / 244.5 ps
hold WNS / TNS, SS                       27.4 / 0 ps         27.7 ps, none
hold WNS, TT / FF                        -- / 7.6 ps         17.2 / 6.0 ps
shift mode setup / hold WNS              --                  3,558.2 / 6.0 ps
clock latency at SS, skew, slew at TT    --                  254 ps, 31.9 ps,
                                                             24.5 ps
port registers from the mean             13.5 ps             14.5 ps
utilization                              58.6%               58.6%
cells without taps and fill              52,649              52,649
hold buffers / clock buffers             3,065 / 1,667       --
cell area                                8,795.5 um2         8,702.2 um2
signal wire                              --                  670,979 um
======================================== =================== ===================

The final netlist was proved equal to the RTL with scan_en held at 0
(``make equiv-final``, 12 s).

.. image:: routed.png
   :width: 400

The picture shows the register files and the routed clock nets: the tree
from the clk pin at the middle of the west edge, and the register files'
branch, which runs from the pin to the east strip, where placement put all
twenty wrapper clock gates (x = 104 um). The cells and signal wires are
left out.

First sign-off
--------------

``signoff run signoff/tamarack_zc.toml --only slack,clocks,electrical,placement,routing``
on the first routed layout of the second netlist, which still had the packer
region, passed slack (setup 36.9 ps, hold 7.0 ps), clocks, placement and
routing, and failed electrical: 27 pins over the 320 ps slew limit at SS, on
nets that repair had sized for estimated wires. A slew margin of 20% left two, the scan_en pins of
u_packer.spare_valid and u_packer.out_valid at 325 ps: under the
functional case analysis repair takes scan_en for a constant and leaves its
tree alone. ``flow/global_route_finish.tcl`` now repairs that tree on the
global routes with the case analysis lifted. The final layout gives:

::

    PASS  placement    4 of 4 items passed, 12 s
    PASS  electrical   13 of 13 items passed, 98 s
    PASS  slack        36 of 36 items passed, 98 s
    PASS  routing      6 of 6 items passed, 134 s
    PASS  clocks       10 of 10 items passed, 349 s
    SIGNOFF PARTIAL tamarack_zc (not signed off): 5 passed

Not checked
-----------

* Only the five checks above were run. DRC and LVS of the GDS, antennas,
  the grid, power and drop, the gate-level bench and the equivalence check
  of the sign-off were not.
* The global-route overflow is 199 tracks over the reserve, not zero.
* The register files lead the registers by 41 ps at the slow corner and 19
  ps at the fast one, where their 50 ps of hold rests on 77 hold buffers
  at their inputs.
* The router's own routed report reads the final database with its own
  extraction, and its slacks differ from sign-off's by up to 9 ps.
* The scan shift runs without timing, so it checks the chains' order and
  length, not shift timing, which the sign-off's shift mode covers.
* ``make ci`` stops at placement, so CI runs none of the stages, tests or
  checks of this record.
