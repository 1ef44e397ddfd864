Wide outline trial
==================

The trial lays out the RTL of release 2.0 in the derivative's outline,
175.77 by 117.18 um, at 1000 ps, to choose the register files' arrangement
and the regions around it. Each run is ``make place crossings cts
global-route paths OUTLINE=wide`` at four threads, with the arrangement
and the regions given on make's command line and a folder of its own
(``TRIAL``). The kept settings then went to ``flow/outline_wide.mk`` and
through ``make final views OUTLINE=wide``. Synthesis at 1000 ps gave 40,999
cells and 10,278 registers, 9,300.7 um2 with the register files, and
estimated the clock met with 0 ps to spare (FLOW-040).

Arrangements
------------

Both arrangements keep a channel with no file in it from west to east, as
the plan review asked (row V1), and all files in R0 with their pins facing
west into a channel of about 4.3 um:

* ``rows``: two rows of five files flush with the north and south edges of
  the core, plane 0, plane 1 and sample group 0 north, plane 2, the selector
  and sample group 1 south, plane files west. The channel between the rows
  is 45 um tall.
* ``stacks``: the sample files in three columns of two and the plane and
  selector files in two columns of two west of them, all flush with the
  north edge. The channel south of them is 45 um tall under the sample
  files and 57 um under the others.

In the first runs of both, the evictor's eight lanes stood stacked north to
south in the channel (``EVICTOR_LANES = channel``), each 5.3 um tall and
61 um long, first stage west, so that columns 0 to 3 faced the north files.

Crossing nets
-------------

``make crossings`` (``flow/count_crossings.tcl``) counts, on the global
placement, the signal nets whose pins lie both west and east of a cut at
the west edge, the middle and the east edge of each file, and sets them
against 60% of the horizontal tracks that they can use there: M4 and M6
where no file stands, M6 over the files. Clock nets are left out. On the
base layout of release 2.0 the worst cut is 0.946 of that share (1,758
nets against 1,859). On the wide outline every arrangement stood above it:

=========================== ================ ====== ======= ===== =========
Run                         Worst cut x (um) Nets   60% of  Ratio Overflow
                                                    tracks        (tracks)
=========================== ================ ====== ======= ===== =========
``rows``, evictor in        107.1            2,832  1,768   1.60  361
channel
``stacks``, evictor in      102.7            2,806  1,758   1.60  1,297
channel
``rows``, evictor west      98.7             2,900  1,768   1.64  15
(20 um band)
``rows``, evictor west      107.4            2,766  1,708   1.62  0
(30 um band), mouth 25 um
=========================== ================ ====== ======= ===== =========

The count includes the nets of the cells that stand in the channel, which
also use M2, so it does not separate the arrangements: it stayed near 1.6
while the overflow fell from 1,297 tracks to none. Global route decided.

Global route of the two arrangements
------------------------------------

==================================== ================ =================
Figure (flow's global route, after   ``rows``         ``stacks``
its repair)
==================================== ================ =================
overflow before detailed routing     361 tracks on    1,297 tracks on
                                     316 edges        872 edges
horizontal / vertical                361 / 0          1,258 / 39
setup WNS after the tree's repair    +5.4 ps          +19.4 ps
failing endpoints at ``cts_grt``     25               70
failing endpoints at ``grt``         0                6 (worst -28.8 ps)
worst plane-file read path at        +30.1 ps         +22.6 ps
``grt``
wire length (global route)           733,571 um       729,604 um
==================================== ================ =================

Hot spots, tracks over capacity by 10 um square of the die:

=========================== ===========================================
Run                         Hot spots (x, y in um: tracks)
=========================== ===========================================
``rows``                    110-120, 50-60: 38; 100-110, 50-60: 32;
                            110-120, 60-70: 30; 100-110, 40-50: 29;
                            120-130, 40-50: 24; 100-110, 60-70: 24
``stacks``                  110-120, 10-20: 110; 110-120, 20-30: 94;
                            110-120, 30-40: 90; 110-120, 0-10: 88;
                            100-110, 20-30: 76; 120-130, 10-20: 72
=========================== ===========================================

Endpoints within 50 ps of failing after the tree, on a fresh global route
before the route stage's repair (``make paths``, point ``cts_grt``), by
slack:

================= ========== ===========
Slack (ps)        ``rows``   ``stacks``
================= ========== ===========
-100 to -50       0          8
-50 to -30        5          18
-30 to -10        7          36
-10 to 0          13         8
0 to 10           7          24
10 to 30          88         104
30 to 50          126        241
================= ========== ===========

In both, the overflow lies in the evictor's lanes in the channel, and in
``stacks`` also at the channel's narrow west end under the plane and
selector columns. ``rows`` overflowed less and its macro paths were
shorter, so ``rows`` was kept. The failing families at ``cts_grt`` were the
same in both: the packer's buffer from the evictor's lanes (worst -49.5 ps
in ``rows``, -95.8 ps in ``stacks``) and the evictor's format choice
(``u_lane.fits``). At ``grt`` the ten worst paths of ``rows`` lay between
+12.3 and +22.1 ps, the matcher's slot compare (``slot_s4``) and the
evictor's ``fits`` first. Those of ``stacks`` were the evictor's depth into
the packer's buffer, at -28.8 to +25.2 ps.

Overflow of the kept arrangement
--------------------------------

Each change below was read from the congestion report of the run before it
and from its layout picture.

======= ============================================ ========= =============
Attempt Change                                       Overflow  Where
                                                     (tracks)
======= ============================================ ========= =============
--      evictor lanes stacked in the channel         361 on    the channel,
                                                     316 edges x 95 to 130
1       evictor west of the files in the matcher's   15 on     channel mouth
        lane bands, band 20 um wide (as the base),   15 edges  x 100; evictor
        first stage east                                       band x 78 to 82
2       as 1, and a soft placement blockage over     18 on     evictor band
        the channel's first 15 um (its mouth)        18 edges  x 80 to 90
3       as 2, with the evictor's band 30 um wide     3 on 3    x 90 to 110,
        and the matcher's 50 um                      edges     y 80 to 90
3, kept as 3, files stepped clear of M5 tracks       1 on 1    x 119, y 76
built   (below)                                      edge
4       as 3, with the blockage 25 um wide           0         --
======= ============================================ ========= =============

The evictor's lanes in the channel were 61 um long in 5.3 um of height, so
their stage-to-stage wires, which run west to east, crowded the channel's
horizontal tracks at about twelve times the density of the base's lanes.
West of the files, in the matcher's bands, each lane is 14.1 um tall. The
mouth of the channel takes the nets of the files' west pins and the
traffic to the packer, and with cells standing in it the edges there
overflowed. The blockage cleared the mouth, but the cells it displaced
crowded the evictor's band, so that band was widened to 30 um, which holds
its registers as sparsely as the base's 20 um band of 21.4 um lanes. The
last edge lay 5 um east of a 15 um blockage, below the gap between the
first and second file of the north row, and a 25 um blockage took in that
gap.

Router violations at the first sample files
-------------------------------------------

Attempts 1 and 3 went to detailed routing and ended with 642 and 635
violations, all on M4 and V5 at x 124.0 to 124.1 um along the west edges of
sample files 0 0 and 1 0. The file's signal pins are 24 nm wide at its west
edge, and its M4 supply stripes start 48 nm in. Every file had an M3 track
9 nm into its pins, but at those two files an M5 track ran through the
middle of the pins (12 nm in), while at the others M5 tracks fell on a pin
edge or outside. The markers lie on the router's M4 between those pins and
the supply stripes, and V5 cuts above them, which fits an access from M5
through V4 whose M4 landing reaches toward the stripes; the router's
access choice itself was not read. The macro script now steps each file east by whole sites until an M3 track
crosses its pins and no M5 track runs inside them. Three of the five file
x positions moved east, by 0.11 to 0.33 um, and the base's west column,
already clear, stays where it was.

Kept layout
-----------

Attempt 4's settings are the derivative's: ``rows``, matcher band 10 to
60 um and evictor band 62 to 92 um of the core, channel mouth 25 um
(``flow/outline_wide.mk``). ``make final views OUTLINE=wide`` then gave:

====================================== ==================================
Figure                                 Value
====================================== ==================================
global route before detailed routing   no edge over capacity
router violations                      0
setup WNS at SS, flow's routed report  +28.5 ps
hold WNS at FF, flow's routed report   +12.4 ps
cells (without taps and fill)          49,706, 10,354 registers
cell area                              8,299.4 um2
mean clock arrival                     256.6 ps at SS, 155.3 ps at FF
register-file lead                     42.2 ps at SS, 20.8 ps at FF
port registers from the mean           20.7 ps at SS, 13.7 ps at FF, after
                                       the tree (limit 30 ps)
global-route wire length               716,598 um
====================================== ==================================

At ``grt`` no endpoint failed. The worst paths were the matcher's incoming
compare from the plane register (+21.6 ps), the allocator's slot update
(+24.0 ps) and the evictor's ``fits`` (+26.2 ps), so no timing line called
for an RTL change. The sign-off of this layout is in record Release 2.1.

The layout picture of the kept layout is ``runs/layout_2_1.png``.

Base layout from the same scripts
---------------------------------

The base's settings file holds the figures that the flow used before the
outline had a file of its own. ``make final views`` on the working tree of
``ac56d9b`` (base outline) rebuilt the base layout, and its DEF at every
stage equals the DEF of release 2.0's build of ``56ac9f0``, header
comments aside (SHA-256 of the rest):

============= ================
Stage         DEF, both builds
============= ================
floorplan     ``df8e3e141965``
placement     ``9a79608828c4``
clock tree    ``6f237639f29a``
routing       ``51911594f6b2``
final         ``b11cbf566951``
============= ================

Twelve of the thirteen views are byte for byte those of release 2.0. The
GDS has the same size (75,728,674 bytes) and differs in the date records
alone. The M5 condition of the macro script leaves the base's west column
where it was, and its east column is not stepped.

Not done
--------

* The wall of file columns that the plan review rejected (row V1) was not
  placed or routed; its count stands on the review's figures.
* Attempts 2 and 4 ran through global route only, and attempt 4 then as
  the full build above.
* The crossing count does not predict the overflow here, as the table
  shows, and is kept as a report without a verdict (``make crossings``).
