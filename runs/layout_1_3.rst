Release 1.3 layout
==================

Release 1.3 lays the block out again from the folded RTL (status code 7
for an evict of an empty slot in ``rtl/``) with spare-cell groups fixed
before global placement. The outline, the pins, the M7 reserve bands, the
register-file places and the power grid come from the unchanged floorplan
scripts. Every figure below is from ``make`` at four threads in one build
folder, unless a line names a sign-off run.

Spare plan and placement
------------------------

Synthesis of the folded RTL gave 41,367 cells and 10,278 registers (FLOW-040,
as the ECO's patched copy gave in release 1.2). ``flow/spare_place.tcl``
counts the registers of the four units by name and shares 19 groups among
them by largest remainder. A group is ECO 1's cone of 16 logic cells, two
HB1xp67, a BUFx2, four SDFHx1 and two TIELOx1 (specification, Spare cells).

============ ========= ====== ==================================
Unit         Registers Groups Farthest register from a group
============ ========= ====== ==================================
matcher      2,126     4      29.5 um
allocator    3,201     6      34.9 um
evictor      1,993     4      29.3 um
packer       2,355     5      34.8 um
============ ========= ====== ==================================

The farthest registers are those of the final layout, from the spare check
in ``make final-checks`` (``Spare reach`` lines), against the limit of
36 um. The placement script found every row site within 35.0 um of a group
centre, the farthest at (79.7, 173.5) um, at the north end of the rows
beside the register files.

============================ ============== ===============
Figure                       Release 1.2    Release 1.3
============================ ============== ===============
spare groups                 none           19 of 25 cells
spare cells                  0              475
spare cell area              0              60.1 um2
spare leakage at TT          0              0.6 uW
spare clock power at TT      0              0.11 mW
============================ ============== ===============

The leakage and clock power are from ``report_power -instances`` on the
spare cells of the final database at the typical corner with the router's
default activity, not the sign-off's workload. Nearly all of it is the
internal power of the 76 spare flip-flops, whose clock pins toggle every
cycle. The area and power of the whole block under the goals are the
sign-off's (section Sign-off).

Three trials came before the kept layout:

* A group spread along two rows took 10.7 um of the 12 um strip east of the
  files, and the cells' sites were off the site grid, so detailed
  placement stopped (DPL-0006, 456 cells). Groups now take sites within
  2.16 um either side of their lattice point, three or four rows of
  4.3 um, on the site grid.
* The tie nets took the names of their tie cells, which a Verilog netlist
  cannot hold: the sign-off's netlist reader stopped on
  ``spare_g00_tie_flop``. The nets are now ``spare_gNN_logic_zero`` and
  ``spare_gNN_flop_zero``. On the placed DEF the sign-off's structure
  check then passed (6 of 6 items) with no entry for the spares.
* Groups of 15 logic cells, one inverter short of ECO 1's cone, gave a
  routed layout with hold at 9.1 ps at FF (below). They now hold four
  inverters, and that layout was dropped.

Global route
------------

``make global-route`` judged each trial before detailed routing.

======================================== ======================== ==========================
Layout                                   Edges over (tracks)      Where
======================================== ======================== ==========================
groups of 15 logic cells                 9 (9)                    x 59 to 68, y 71 to 76 um
                                                                  and y 102 to 109 um
the same, density cap 35% in the strip   9 (9)                    x 39 to 44 and 57 to 70,
where matcher and evictor slices meet                             y 80 to 104 um
kept layout (groups of 16 logic cells)   2 (2)                    (32.5, 58.7) and
                                                                  (70.1, 58.1) um
kept layout, clock nets at default       1 (1)                    (63.3, 101.5) um
spacing
======================================== ======================== ==========================

On the first trial seven of the nine edges lay in the evictor's band at
x = 59 to 68 um, where single-load repair buffer chains of setup repair run
north and south through the column lanes (``rebuffer5714``, 76 um long, and
others at x = 63 to 64 um) across gcells where an M7 reserve band and an
M5 strap pair cut the vertical tracks to 15 to 20. Capping the placement
density at 35% from 8 um west to 12 um east of the boundary of the two
units' slices, during global placement only, thinned that strip from 44 to
51% to 38 to 41% but pushed its cells west, to 50 to 70% at x = 36 to
48 um, and the nine edges moved there.

The kept layout ends two tracks over. The horizontal edge at (32.5, 58.7) um
is crossed by two root nets of the clock tree (``clknet_2_1__f_clk``,
``clknet_3_4__f_clk``), which the tree builder routes on its rule of double
spacing; the vertical edge at (70.1, 58.1) um lies in the evictor's band as
before. The attempt made on this layout took the 74 clock nets off that
rule before global routing. It cleared the first edge and left one
vertical edge at (63.3, 101.5) um in the evictor's band, so the overflow
was not cleared, and the tree keeps its spacing. Detailed routing of the
kept layout ends with no violation. The item stays in ``signoff/pending``.

Hold after routing
------------------

Global route repairs hold to 14 ps. On the first trial the routed layout
read 9.1 ps at FF on two scan links between clock gates of the packer
(``u_packer.buffer[2][202]`` to ``u_packer.buffer[1][197]``, launch clock
131.6 ps, capture clock 155.1 ps), below the block's 10 ps.
``flow/route_hold_repair.tcl`` now runs after detailed routing: it extracts
the wires, times both corners on them, and pads the ends below 12 ps at FF
(``ROUTED_HOLD_MARGIN``), with every other cell held in place. Its first
form took 717 buffers for three ends, because the repair also padded ends
that met the bar. With ``-hold_missed_only`` it added one buffer to the
kept layout:

::

  Routed hold: worst hold slack 11.5 ps at fast, 28.4 ps at slow, repaired below 12 ps
  Routed hold: 1 buffers added, 2 nets routed again
  Routed hold: after repair 13.1 ps at fast, 28.4 ps at slow, setup 34.3 ps at slow

Final layout
------------

From the flow's own report of the routed layout (``make final``):

=============================== ============= ==============
Figure                          Release 1.2   Release 1.3
=============================== ============= ==============
setup WNS at slow               25.4 ps       34.1 ps
hold WNS at fast                11.8 ps       13.2 ps
router violations               0             0
cells (without taps and fill)   50,156        50,705
hold buffers                    1,740         2,066
cell area (flow's count)        8,361.8 um2   8,395.5 um2
=============================== ============= ==============

The release 1.2 column is the flow's report of the layout of 1.1, before
the ECO's 16 cells. The flow's area figure ran 92.9 um2 above the
sign-off's cell area on that layout (8,361.8 against 8,268.9 um2 in run
``signoff_recovery``); the sign-off's figures are in the section below.

Sign-off
--------

Run ``signoff_1_3`` is ``signoff run signoff/tamarack_zc.toml --record`` on
a clean build of commit ``919a3d3`` at four threads:

::

  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       9 of 9 items passed, 459 s
  SIGNOFF PASS tamarack_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=============================== ==================== ====================
Figure (sign-off)               Release 1.2          Release 1.3
                                (``signoff_eco1``)   (``signoff_1_3``)
=============================== ==================== ====================
setup slack at SS               +34.2 ps             +37.6 ps
hold slack at FF                +10.8 ps             +12.7 ps
standard-cell power             16.215 mW            16.531 mW
total power                     58.319 mW            58.633 mW
standard-cell area              8,269.6 um2          8,302.6 um2
placed cells                    50,164               50,705
wire length                     665,518 um           638,580 um
static drop, VDD and VSS        2.49%, 2.13%         2.49%, 2.13%
port-register skew at SS        16.3 ps              16.3 ps
DRC markers of stock rules      23,176               22,430
router violations               0                    0
=============================== ==================== ====================

The spares take 60.1 um2 of the 33.0 um2 of added area; the rest of the
layout came out 27.1 um2 smaller than that of release 1.2. Cell power rose
by 0.32 mW, a third of it the spare flip-flops' clock pins (0.11 mW at TT,
above). Both stay under the goals of 16.9 mW and 8,356 um2. The
abstract's outline and pins equal release 1.2's: the SIZE, ORIGIN, CLASS
and FOREIGN lines and all 641 PIN blocks of ``build/views/tamarack_zc.lef``
are identical to those of the release 1.2 build (``diff`` of the lines
before OBS), and ``make pin-table`` passed against the same integration
notes. The DEF and abstract of the sign-off's clean build are identical to
those of the working build that the final checks, views and scan shift ran
on (same checksums).

Not checked here
----------------

* The clock-spacing attempt was judged at global route alone; its layout
  was not routed in detail or timed.
* The spare cells' power is at the typical corner with default activity.
