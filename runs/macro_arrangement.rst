Register-file arrangement
=========================

The specification's plan (section Floorplan) offers two ways to fill the macro
band between the allocator and evictor and the east strip. Both were placed
from the same netlist (45,333 cells, 10,143 registers) in the frozen outline,
with the same pins, grid and bit slices, and then routed globally by
``make route-probe``. The two columns are kept.

Arrangements
------------

Columns
  Two columns of five files, every file in R0 with its pins on the west edge.
  The west column holds sample group 0 file 0, the three plane files and
  sample group 1 file 0. The east column holds the other four sample files
  and the selector file. Group 0 is at the north and group 1 at the south,
  like the evictor's column lanes, and the plane files face the matcher. The
  east column's pins open into a 4.32 um channel and reach the logic over the
  west column on M5 to M7. The band is 21.0 um wide and ends at x = 100.3 um.

Ladder
  Five rungs, each a file turned R270 below one turned R90, so that both pin
  edges face an 8.1 um channel that runs west into the logic. The rungs hold
  the same files in the same north-to-south order. A turned file is 28 or
  33.6 um wide, so the band grows to 36 um and takes the east half of the
  allocator and evictor region.

Results
-------

Runs ``columns`` and ``ladder``, both from the same netlist:

====================================== =============== ===============
Figure                                 Columns         Ladder
====================================== =============== ===============
placed setup WNS / TNS (ps)            -20.1 / -47.1   -89.5 / -330.3
global-route overflow (tracks)         1,461           2,569
die area above 100% of routing         6.5%            7.7%
tightest area (um)                     (54.7, 68.4)    (63.8, 71.8)
wire length (um)                       689,357         699,143
setup WNS / TNS on global routes (ps)  -70.4 / -251.2  -158.9 / -2,102.3
utilization                            55.4%           55.4%
====================================== =============== ===============

The ladder pushes the evictor's column lanes 15 um west of their place in
the columns layout, into the allocator. The worst path in both is the
evictor's one-cycle format choice, which gathers all eight column lanes into
``u_evictor.format``; in the ladder it is 69 ps longer after placement and
88 ps longer on global routes. The ladder's rung channels fill with the
logic that reads the files, and their mouths are its tightest area. The
columns layout keeps its tightest area in the matcher, where the block term
fans out to eight lanes.

The router's summary lines are in ``tools/logs/global_route_arrangements.txt``.

Power grid of the ladder
------------------------

The M4 supply pins of a turned file run upright, parallel to the M5 straps,
and the two kinds of file have different pin pitches (0.768 um and
1.536 um), so no one strap spacing lands on both. The ladder run therefore
kept the M6 straps over the turned files, which the specification reserves
for the logic, and fed their pins from M6. The ladder would need per-file M5
straps to meet that rule. Because the columns layout won on routing and
timing, this was not pursued.
