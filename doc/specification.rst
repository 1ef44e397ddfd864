Tamarack-ZC specification
=========================

Tamarack-ZC is the depth-tile compressor of one memory partition of a desktop
GPU's depth backend. It accepts one depth write per cycle from the depth-test
unit, keeps 32 resident 8x8 tiles in SRAM, and writes each evicted tile to L2
as one, two or six 256-bit atoms. It is one flat hard macro on ASAP7, closed
at 1.1 GHz (909 ps) at the SS corner (0.63 V, 100 C) with hold met at FF,
and the same layout is the 1.0 GHz grade (section Budgets). The GPU
carries 16 instances.

What you can see at the ports, the packet and atom formats and the exact
arithmetic are in the interface description (``interface.rst``). This page
covers how the block is built: the pipeline, the memories, the floorplan, the
clock and the budgets.

Units
-----

============================ =====================================================
Module                       Function
============================ =====================================================
``tamarack_zc``              top level, reset registers and scan ports
``tamarack_zc_decoder``      S0 input register, ``dw_ready``, S1 decode and reads
``tamarack_zc_matcher``      S1 to S4 plane evaluation, LANES lanes
``tamarack_zc_allocator``    S5 tile state, slot allocation, S6 write-back, status
``tamarack_zc_config``       enables, CLEAR_DEPTH and counters
``tamarack_zc_evictor``      eviction buffer, format choice and atom generation
``tamarack_zc_packer``       six-atom buffer, replies and the L2 skid buffer
``tamarack_zc_sram``         one 1R1W register file macro with gated clocks
``tamarack_zc_clock_gate``   integrated clock gate with its test enable
============================ =====================================================

Pipeline
--------

A packet accepted at edge *n* is in stage S1 in the cycle after edge *n*, in
S2 after edge *n+1*, and so on. One packet or one bubble occupies each stage.

===== =====================================================================
Stage Work
===== =====================================================================
S0    input register at the west pins, ``dw_ready``
S1    decode; read addresses to the plane and selector stores; incoming
      plane's block term
S2    macro data into the stored planes' block terms; incoming plane's lane
      sums
S3    stored planes' lane sums; incoming plane rounded, clamped and compared
S4    stored planes rounded, clamped and compared; three LANES-bit match
      vectors; coefficient compares of the recent-plane rule; tile state of
      the slot read
S5    slot choice; selector, reference and mode update
S6    store writes; tile state written; status register at the east edge;
      counters
===== =====================================================================

The status of a packet accepted at edge *n* is loaded at edge *n+6* and
sampled by the status cache at edge *n+7*, one inside the limit of eight.

The stages are those of release 1.4 in both speed grades. The trial at
909 ps called for no change to the RTL, so no logic moved between stages
and every count in cycles is as before (record Trial at 909 ps).

No accepted packet ever waits. ``dw_ready`` is a register. When the packet
being accepted is an evict or a configuration packet, ``dw_ready`` is low in
the next cycle, so the cycle after it is a bubble. The evict or configuration
packet moves on from S0 only when the eviction unit is idle, and a
configuration packet also waits for the packer's atom buffer to empty and for
the reply of an earlier configuration packet to reach it. ``dw_ready`` stays
low until the packet has moved on. A
write or clear never waits.

With LANES = 4 each write passes S2 to S4 in two halves, in two consecutive
cycles, so ``dw_ready`` is low for one cycle after each write and the status
leaves one cycle later. An evict's status leaves one cycle later too, so
``dw_ready`` stays low both in the evict's S1 cycle and in the cycle after
it. The evict's status then still leaves within six edges of ``dw_ready``
rising.

Tile state
~~~~~~~~~~

Each slot has flip-flops, read in S4 and written in S6:

============== ====== ======================================================
Field          Bits   Meaning
============== ====== ======================================================
open           1      the slot holds a tile
written        8      blocks written since the tile was opened
clear_ref      8      blocks with a sample selecting clear (unwritten
                      blocks count)
slot0_ref      8      blocks with a sample selecting slot 0
slot1_ref      8      blocks with a sample selecting slot 1
raw_ref        8      blocks with a raw sample
clear_depth    24     the tile's clear depth
============== ====== ======================================================

A plane slot is free when its reference mask is zero. The status code and
the source count follow from the four masks. The packet in S4 reads its
slot into registers for S5, and takes the new state of the packets in S5 and
S6 in place of the slot's registers when they hold the same slot. S6 writes
the new state into the slot. The 32-way read and the write into the 32
slots therefore stay out of S5, which holds only the merge and the slot
choice.

Recent planes and selector merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plane and selector words are read in S1 and written back in S6. A packet
in S5 can therefore see a word that up to five packets ahead of it have
since written, the oldest on the same edge as the read. Two records cover
this:

* a packet history of the last RECENT_WINDOW (6) packets through S5: for each,
  whether it filled a plane slot, its slot, the plane slot and the plane. A
  plane slot of the tile filled by one of them uses the recent-plane rule, so
  a stale plane word never decides a match.
* a cycle history of the selector writes of the last five cycles, which
  overrides the selector word read in S1 for the same slot and block, newest
  first.

The same-edge read returns unknown bits in simulation, so any use of them
shows in the testbench.

Eviction
~~~~~~~~

The eviction unit has one eviction buffer: 64 samples, 64 selectors and two
planes, each with an override bit. For an evict in S1 in cycle *e*, with *L*
the cycles from S1 to S5 (``MATCH_LATENCY``, 4 with LANES = 8 and 5 with
LANES = 4):

========= ==================================================================
Cycle     Work
========= ==================================================================
*e*       read plane word and selector word 0; read sample words 0 of both
          groups
*e+1*     bubble in S1: read selector word 1; read sample words 1
*e+2*     read sample words 2
*e+3*     read sample words 3
*e* to    every S6 write to the evicted slot (all from packets ahead of the
*e+L*     evict) is written into the buffer and sets its override bits; read
          data never replaces an overridden bit
*e+L*     evict in S5: the tile state arrives from registers, unwritten
          blocks take the clear depth, and the slot becomes empty
*e+L+1*   evict in S6: residual check of each column lane over its eight
          rows, and the plane test, into registers
*e+L+2*   bubble in S6: format from those registers; the evict's status and
          counters
after     atoms into the packer, one a cycle, on a 256-bit bus
========= ==================================================================

Unwritten blocks take the clear depth and the clear selector in the buffer.
Later packets, including a write that reopens the slot, never wait for the
eviction. A packet behind the evict reaches S1 in cycle *e+2* at the earliest
(*e+3* with LANES = 4) and writes back five cycles later, after the last read
of the evict, so only the writes ahead of the evict need merging. The unit is idle again once its last atom is in the packer.

An evict whose slot is empty has no tile to write. Its choice cycle
(*e+L+1*) raises no atom and ends the eviction, so the unit is idle again
from cycle *e+L+2*, and the format is 0. The counters take the format as it
is, so the evict counts in ERRORS and adds nothing to ATOMS. The status
register loads code 7 in place of that 0, which lets the status cache tell
a fault in the depth-test unit's slot tracking from a slot that is simply
empty.

Releases 1.0 and 1.1 send the format itself, code 0, as the status of such
an evict (release 1.2 sends 7, through an ECO of the layout of 1.1). The
block's cycle timing is the same in every release.

Packer
~~~~~~

The packer holds up to six atoms in order, and takes a reply from a
configuration packet in its S6. Its output goes through a two-entry skid
buffer at the east pins, so ``l2_ready`` loads only that buffer.

Configuration unit and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet sets ENABLES or CLEAR_DEPTH in S5. Its command and
register are registered into S6 (``reply_valid``, ``reply_command`` and
``reply_register``), where the reply is read from the registers and goes to
the packer. The counters update at the end of the S6 cycle. Each counter has
an event, which adds its amount, and a zeroing select, which wins over the
event. The enable of its clock gate is the OR of the two.

=================== ====================================== =====================
Counter             Event in S6                            Zeroing select
=================== ====================================== =====================
2 to 8              a write, its samples on planes, an     reset or clearing
                    evict's format, its atoms, a stall
9 (ERRORS)          ``format_valid`` with format 0 (an     reset, clearing or
                    evict of an empty slot)                ``read_clear``
=================== ====================================== =====================

Here ``clearing`` is a clear-counters command in S6, and ``read_clear``
(from release 1.4) is a read of ERRORS in S6::

    read_clear = reply_valid && reply_command == 0 && reply_register == 9

The enable of ERRORS is therefore reset, clearing, ``read_clear`` or its
event, and the other counters are as in release 1.3. The reply is taken
from the register before the edge, so a read of ERRORS returns the count
and the register holds 0 from the next cycle.

An evict of an empty slot never counts in the cycle of a clearing read. Its
format arrives in cycle *e+L+2* (section Eviction), while a configuration
packet in S1 in cycle *c* is in S6 in cycle *c+L+1*, so the two would meet
only for *c* = *e+1*. In that cycle S1 holds the evict's bubble, and the
eviction unit is busy from *e+1* until it ends the eviction in *e+L+1*, so
the configuration packet cannot leave S0 before *e+L+2*. A configuration
packet ahead of the evict leaves at least one bubble between them and is
in S6 by *e+L-1*. Both arguments hold for LANES = 8 and 4. If the two did
meet, the zeroing select would win and the evict would be lost.

The assertion ``read_clear_alone`` in ``tamarack_zc_config`` states this:
outside reset, ``read_clear`` and the ERRORS event are never high in the
same cycle. Every testbench run checks it in the simulator, and synthesis
ignores it.

Memories
--------

All ten macros are ASAP7 fakeregfile macros behind ``tamarack_zc_sram``, with
both clock pins on ``core_clk`` through clock gates enabled by the read and
write enables. Writes use the bit mask, so no store needs a read-modify-write.

========== ============================= ===================================
Store      Macros                        Word and address
========== ============================= ===================================
Samples    6 x ``fakeregfile_128x64``,   one block of 8 x 24 bits, sample
           groups 0 and 1 of three       ``i`` at bits ``24i+23:24i``;
                                         group ``b[0]``, address
                                         ``slot * 4 + b[2:1]``
Planes     3 x ``fakeregfile_64x64``     slot 0 plane at bits 87:0, slot 1
                                         plane at 175:88, 191:176 unused;
                                         address ``slot``
Selectors  1 x ``fakeregfile_64x64``     rows 0 to 3 (word 0) or 4 to 7
                                         (word 1), sample (x, y) at bits
                                         ``2k+1:2k`` with
                                         ``k = (y mod 4) * 8 + x``; address
                                         ``slot * 2 + b[2]``
========== ============================= ===================================

Macro ``k`` of a store holds bits ``64k+63:64k`` of its word. Selector codes
are 0 slot 0, 1 slot 1, 2 raw, 3 clear. Read data appears 218 ps after the
edge in the typical view, which sign-off derates by 10% to 240 ps, and the
pins need 50 ps of setup and hold. The plane store's outputs feed the
stored planes' row terms directly in S2, which is the matcher's longest
stage. The sample and selector stores' outputs are registered before any
wide logic.

Reset, scan and clock gating
----------------------------

``rst_n`` is registered once for each port side that it resets (one register
for the input port, one for the L2 and status ports). Both registers stand
beside the ``rst_n`` pin, so the register of the L2 and status ports drives
its reset across the block within the cycle. These first registers force
``dw_ready``, ``l2_valid`` and ``st_valid`` low. A second
register stage per region drives the synchronous resets of the logic, and
the three signals rise only once it has released. Every register uses the
synchronous reset or none, since ASAP7 scan flip-flops have no asynchronous
reset.

Clock gates are inferred by synthesis on every register group with an enable
(pipeline stages, each tile's state entry, the eviction buffer, the packer
buffer and the counters), with the test enable on ``scan_en``. A gate's
enable includes the internal reset, so gated registers are reset too. The
macro clocks are gated by the wrapper. The port registers at each edge are
ungated or under one gate for that edge, to keep their skew small.

Flip-flops are swapped for SDFH scan flip-flops after the floorplan and
stitched by location after global placement into 16 chains from the west
edge to the east edge. The registers of a clock gate that drives them
directly (see Clock) follow one another in a chain, so that a shift path
seldom crosses from one gated clock to another.

Clock
-----

``clk`` sits at the middle of the west edge. The tree builder drives the
whole tree from the pin, with clock wire RC taken from M5 and large buffers.
A clock gate within 20 um of each of its registers drives them itself, with
no buffer behind it, and is sized up until the clock slew at those
registers is at most 70 ps at SS. A gate farther from one of its registers,
such as one beside an input pin, gets a tree of its own.
The macro clock pins are then taken off the register tree and hung on a
branch of their own that arrives 40 to 60 ps before the registers, which
helps the macros' 50 ps hold and their read paths. Registers on port paths
stay within 30 ps of the mean arrival.

Floorplan
---------

The outline is fixed at RTL freeze from the first synthesis, whose cells and
register files take 9,318.6 um2. At 48% starting utilization they need a
core of 19,414 um2. The core stands 2.16 um (eight rows) inside the die on
every side, and the die is 1.5 tall to 1 wide, so a die W wide holds a core
of (W - 4.32) by (1.5 W - 4.32) um, which gives W = 117.4 um. On the
placement grid of 0.054 um sites and 0.27 um rows, a die of 2,170 sites by
651 rows is exactly 1.5 : 1:

============ ===================== =====================
Item         Die                   Core
============ ===================== =====================
size         117.18 by 175.77 um   112.86 by 171.45 um
area         20,596.7 um2          19,349.9 um2
utilization                        48.2% at the first synthesis
============ ===================== =====================

The die is the outline that the level above reserves. The floorplan check
holds its height within one row (0.27 um) of 1.5 times its width. Data flows
from west to east:

=============== =========================================================
x (um)          Contents
=============== =========================================================
0 to 10         input registers and decoder, against the west pins
10 to 58        matcher, eight lane slices stacked north to south, lane 0
                north, pipeline registers in bit order, stages west to east
58 to 80        allocator and tile state, and the evictor's eight column
                lanes (60 to 80) facing the sample macros, in bit order
80 to 99        the ten macros, pins facing the logic
99 to 115       packer buffer and the ``l2_`` and ``st_`` registers,
                against the east pins
=============== =========================================================

The x positions above are on a plan 115 um wide, scaled to the core's
width. The ten files stand in two columns of five, pins facing west: sample
group 0 north and group 1 south, the three plane files in the west column
next to the matcher, the selector file in the east column. The files' pins
are 24 nm squares on M4 at their west edge, and the west column, whose nets
come from the logic on the low layers, steps east by whole sites until an M3
track crosses them. The evictor has more registers than the matcher in a band less than
half as wide, and the plane files' read nets cross its band on their way to
the matcher, so its band was widened from 16 to 20 um when global routing
overflowed there (record Outline and input registers).

Input registers
~~~~~~~~~~~~~~~

Each input's registers lie beside its pin, so that no unregistered input
wire is long and hold at the inputs does not rest on a wire estimate. Every
register, clock gate or register file that an input reaches through
combinational cells and buffers alone (at a D, SI, SE or ENA pin, or a
macro's input pin) must lie within 12 um of the input's pin on the final
layout. The distance is the Manhattan distance from the centre of the
input's pin to the reached pin. The placement script puts these cells on
free sites beside the pin before global placement and holds them there
until detailed routing. It starts 0.5 um inside the west edge of the core
and 2 um inside the east edge, so that a cell's pin lies at most 4 um in
from the port's pin, and looks up to 5.4 um along the row and eight rows
(2.16 um) up and down for a free site, which keeps every reached pin within
12 um. The
busiest group, the plane and the control fields in the middle of the west
edge, has about 115 pins in 16.5 um, and ``dw_valid`` and ``l2_ready`` each
enable 40 or more clock gates, which all fit inside that window.

``dw_valid`` and ``l2_ready`` enable the clock gates of the port registers
along their edges. Those clock gates stand beside the pin too, and their
gated clocks reach the registers through the clock tree. ``rst_n`` is
sampled by two registers beside its pin, one for the reset of each port.
``clk`` drives the clock tree and is left out. One input has no bound:

============ ====== ============================================================
Input        Bound  Reason
============ ====== ============================================================
``scan_en``  none   shift enable of every scan flip-flop and clock gate, a
                    buffer tree held at 0 in functional mode. Its reach is
                    reported, not judged.
============ ====== ============================================================

The flow takes the limit and the exception from its settings
``INPUT_REACH`` and ``INPUT_REACH_EXCEPTIONS``.

Spare cells
~~~~~~~~~~~

Groups of unused cells are placed and fixed across the block before global
placement, so that a late logic fix can be made in the metal layers alone,
without new base-layer masks. Their size comes first, and the count, the
places and the reach follow from it.

A group is sized on the last fix of this block, ECO 1 of release 1.2, whose
new logic was 16 cells (record ECO 1). It holds the 16 cells of that cone,
of the same types and drives. Two hold-delay cells and a buffer
let a late link between two clock nets meet hold without a new cell. Four
scan flip-flops can hold a late register, and two tie cells hold every input
low, one for the logic and one for the flip-flops' D. Every cell is LVT
(``_L``), like the registers. Widths are from the kit's LEF of the LVT
cells, and one site is 0.054 by 0.27 um (0.01458 um2):

=========== ===== ===== ==========
Cell        Cells Sites Area (um2)
=========== ===== ===== ==========
INVx1       4     12    0.1750
NAND2x1     1     6     0.0875
AND2x2      1     6     0.0875
OR3x1       1     6     0.0875
OR4x1       2     14    0.2041
AO21x1      3     18    0.2624
OA21x2      1     7     0.1021
OA22x2      1     10    0.1458
MAJx2       1     9     0.1312
OA331x1     1     10    0.1458
HB1xp67     2     8     0.1166
BUFx2       1     5     0.0729
SDFHx1      4     100   1.4580
TIELOx1     2     6     0.0875
group       25    217   3.1639
=========== ===== ===== ==========

The hold-delay cells serve a late register on a spare flip-flop, which is
clocked by the ungated core clock. When it is fed from a register behind a
clock gate, the link runs between two clock nets. In release 1.0, 29% of
the scan links between two clock nets needed a hold buffer, nearly one in
three (record Power and cell accounting of release 1.0). A buffer added
after the fact would change the base layers.

Size
^^^^

The standard-cell area goal of 8,356 um2 stands with the spares in, and is
not raised for them. It belongs to the layouts of releases 1.3 and 1.4. The
layout of release 2.0 has a goal of 8,774 um2 in both grades (section
Budgets), with the same spares. Release 1.2 used 8,269.6 um2 (run ``signoff_eco1``),
and the spares are held to about 60 um2 of what is left:

=================================== ========
Item                                um2
=================================== ========
standard-cell area goal             8,356
release 1.2 (run ``signoff_eco1``)  8,269.6
headroom                            86.4
19 groups of 3.164 um2 (475 cells)  60.1
left under the goal                 26.3
=================================== ========

Count
^^^^^

The 19 groups are shared among the four units in proportion to their
registers in the synthesis of the folded RTL. Each unit takes the whole part
of its share, and the groups left over go to the largest remainders:

=========== ========= ===== ======
Unit        Registers Share Groups
=========== ========= ===== ======
matcher     2,126     4.18  4
allocator   3,201     6.29  6
evictor     1,993     3.91  4
packer      2,355     4.62  5
total       9,675     19    19
=========== ========= ===== ======

The register counts are those that the placement script printed on the
trial placement of the folded floorplan. The registers of the decoder, the
configuration unit and the reset stages are left out of the count (603 in
the layout of release 1.2), and lie in the western part of the block.

Places
^^^^^^

The packer's five groups stand in one column down the middle of the strip
east of the register files. Its end groups stand 6 um from the core's north
and south edges, because they also serve the rows above and below the files.
The other 14 groups form a lattice of two columns by seven rows west of the
files, over the core from its west edge to the files' halo. Down the west
column the matcher's groups alternate with the allocator's, and down the
east column the evictor's do.

The allocator has no band of its own in practice. In the final layout of
release 1.2 (record Release 1.2), 74% of its 3,201 registers lay in the
southern 40 um of the block and 16% in the northern 56 um, and 89% lay west
of x = 60 um among the matcher's. There, 32% of the packer's registers also
lay west of the files. A group serves every register within its reach,
whatever its unit, so the count by unit only sets how many groups each part
of the lattice gets, and the lattice covers the rest.

No group takes a bit-slice site, the input-register strip beside the west
pins, or a register file's halo. The groups are placed after the bit slices
and the input registers, on free sites within six rows and 2.16 um along the
row of their lattice point, so that each takes three or four rows of about
4.3 um, and the placement script fails when a spare cell
lands in the input-register strip. Every spare cell is placed LOCKED, so
neither global nor detailed placement moves it.

Reach
^^^^^

The reach follows from the size. On the trial placement of the folded
floorplan, the placement script found every row site within 35.0 um
(Manhattan distance) of a group centre, the farthest at the north end of
the rows beside the register files. The limit is 36 um (``SPARE_REACH``),
and the placement script fails when a row site lies farther. It takes a
group's centre as the mean of its cells' centres and measures points 0.5 um
apart along every row and at each row's ends, so the farthest site can lie
up to 0.25 um beyond its figure.

A metal-only link therefore runs at most 36 um from a register to a group and
36 um back. The estimate below takes the platform's signal wire values
(32.3 ohm and 0.173 fF per um) and the SS Liberty tables of the LVT cells,
with the worst of rise and fall and of a cell's inputs, at an input
transition of 20 ps. It is an estimate from the tables, not a timing run.

One leg of 36 um has 1,163 ohm and 6.23 fF, and with one input at its end
(0.55 fF) it loads its driver with 6.78 fF. Its own delay, by Elmore, is
1.163 kohm x (6.23 / 2 + 0.55) fF = 4.3 ps. The driver's delay is the larger
part. For comparison the table also gives each driver into 1.1 fF, about two
inputs on a short wire inside a group:

=================== ============= ============= ============================
Driver              Into 6.78 fF  Into 1.1 fF   Output transition at 6.78 fF
=================== ============= ============= ============================
AO21x1              54.1 ps       28.0 ps       82.4 ps
BUFx2               37.8 ps       24.7 ps       43.7 ps
SDFHx1, CLK to QN   95.1 ps       60.4 ps       90.5 ps
=================== ============= ============= ============================

As an example, take the longest path of ECO 1's cone (OR4x1, OR4x1, INVx1,
AND2x2, OA22x2, AO21x1) built from one group, with both legs at the full
reach. Each cell's output transition is carried on to the next:

=============================================== ========
Step                                            Delay
=============================================== ========
register, CLK to QN, into the first leg alone   95.1 ps
first leg                                       4.3 ps
five cells inside the group                     169.0 ps
AO21x1 into the second leg                      50.7 ps
second leg                                      4.3 ps
setup of SDFHx1 at D (82 ps transition)         35.1 ps
total                                           358.5 ps
with the 5% derate on cells and nets            374.7 ps
=============================================== ========

That is well inside the 970 ps that the 1,000 ps period leaves after 30 ps
of uncertainty. With 1.1 fF links in place of both legs the same cells take
about 266 ps, so the full reach costs a fix about 90 ps. The estimate leaves
out the clock skew between the two registers, which the fix's own timing
run must include.

Connections and names
^^^^^^^^^^^^^^^^^^^^^

================= ============================================= ==========
Cells             Connections                                   dont_touch
================= ============================================= ==========
logic cells       every input on the group's logic tie cell,    yes
                  outputs open
tie cells         one drives the logic inputs, the other the    yes
                  flip-flops' D
scan flip-flops   D tied, CLK on the ungated core clock, SE on  no
                  ``scan_en``, SI and QN in a scan chain
================= ============================================= ==========

The flip-flops are left free of dont_touch because the tree builder must
connect their clock pins. They are stitched into the 16 chains with every
other flip-flop, so the block keeps full scan. A spare flip-flop left out of
the chains would still be a scan flip-flop, which the floorplan check's
test-enable rule and the scan shift run would both reject.

=========================== ===============================================
Instance                    Cell
=========================== ===============================================
``spare_gNN_<cell>_<k>``    logic cell of group NN (00 to 18), ``<cell>``
                            in lower case (``invx1``), ``<k>`` its place in
                            the group's list (0 to 18)
``spare_gNN_flop_<k>``      scan flip-flop, ``<k>`` 0 to 3
``spare_gNN_tie_logic``     tie cell of the logic inputs, on net
                            ``spare_gNN_logic_zero``
``spare_gNN_tie_flop``      tie cell of the flip-flops' D, on net
                            ``spare_gNN_flop_zero``
=========================== ===============================================

This section's figures come from the trial placement of the folded
floorplan. Those of the final layout (area, leakage and reach as placed)
come with its sign-off.

Using the spares
^^^^^^^^^^^^^^^^

The ECO stage of release 1.2 removes dead gates and fill cells and places
new cells, which a metal-only change may not do. Its metal-only mode, from
release 1.4, changes connections only:

#. The patch is the new logic between nets that the routed database
   already holds, not the changed registers' whole fan-in cones. The cone
   finder takes each changed register's D pin and the enable pin of its
   clock gate as roots, cuts the base netlist where a signal of the patched
   netlist would make each root right, and rebuilds that signal back to
   existing nets, each proven equal to its patched signal by SAT.
#. The new logic is mapped onto the group's logic types, and each gate is
   bound to the nearest free spare of its type, within ``SPARE_REACH`` of
   the pins that it connects. A type or count that the groups in reach lack
   stops the stage. No cell is placed, moved, resized or removed, and no
   fill cell is taken.
#. The stage lifts ``dont_touch`` on the spares that it uses and their
   group's logic tie, rewires them and the loads that the patch moves, and
   sets ``dont_touch`` again.
#. The changed nets are routed on M2 to M6 in a scratch layout in which
   every other net is held as special wiring, and their wiring is spliced
   into the database. Touched nets keep their wires and gain or lose
   branches only, and M7 to M9 with V6 to V8 stay as they are.
#. Hold on a new link is met at FF with a spare ``HB1xp67`` where needed,
   never with a new cell.

The sign-off configuration of such an ECO keeps base layers, placement,
abstract and clock tree frozen against the release's routed database, and
bounds cells added, removed, moved and resized at 0.

Power grid and routing layers
-----------------------------

Signals route on M2 to M7, and M8 and M9 carry power alone. The M9 straps
are the block's supply pins. The grid is built from these layers:

* rails on M1 and M2 along every row;
* a VDD and VSS pair of 0.12 um M5 straps in the free part of every M7
  reserve period, over the logic;
* M8 straps of 0.384 um every 5.4 um, joined to M5 by stacked vias of at most
  two rows of cuts, so that their landing on M6 stays 0.132 um tall under the
  640 nm limit on M6 height;
* M9 straps of 1.6 um, a VDD and VSS pair in every reserve period;
* over each register file, a grid of its own: six M5 straps of 0.408 um,
  VSS and VDD in turn, between two M7 bands, taking the files' M4 supply pins
  and stacked to M8 at every other M8 strap of each net, 10.8 um apart.

M6 has no straps. It is the only horizontal layer that crosses the register
files, so it is left to signals over the whole block. A stack over a file
closes the M6 tracks under its landing for routes across the whole column,
and the file stacks therefore stand only at every other M8 strap. The M7
reserve is a routing obstruction of 32 tracks in every 96, from the first M7
track of the die, and no via of the grid lands in it.

The register files draw their Liberty power plus the 2 mW that sign-off adds
to each. On the core straps alone, one 0.12 um strap carried a whole file's
current and the static drop reached 4.1%. With the files' own straps and a
stack at every M8 strap it was 1.5% on VDD and 1.3% on VSS (run
``signoff_first``), and with the stacks thinned it is 2.5% on VDD and 2.1%
on VSS at the 1.5 : 1 outline (run ``signoff_outline``), under the 3% limit.
At 909 ps the files' clock power rises with the clock, and with four straps
a file the drop at the selector file reached 2.66% on VDD and 2.27% on VSS.
Six straps on the same rows of stacks give each row three stacks of each
net instead of two and close no further M6 track, and the drop is 2.14% on
VDD and 1.85% on VSS at the 909 ps activity (run ``signoff_2_0_1g1``,
record Power grid at 1.1 GHz).

Budgets
-------

The block comes in two speed grades from one layout. The 1.1 GHz grade is
closed at 909 ps, and the 1.0 GHz grade is the same layout judged at
1000 ps. The flow builds at 909 ps, and ``constraints/func.sdc`` takes the
period from ``CORE_PERIOD_PS``, which each sign-off configuration sets in
its functional mode. The interface in cycles is the same in both grades.

================ ======================================= ===================
Item             Value                                   Source
================ ======================================= ===================
period           909 ps ``func`` (1.1 GHz grade) or      statement of work
                 1000 ps (1.0 GHz grade), 5000 ps
                 ``shift``
uncertainty      30 ps setup, 8 ps hold                  statement of work
hold slack       at least 10 ps at FF on every path      flat timing at the
                                                         top, 4 to 6 ps worse
derates          5% on cells and nets, 10% on the        sign-off rules
                 macros, which have a typical view only
input delay      400 ps ``dw_*`` and ``rst_n``, 500 ps   statement of work
                 ``l2_ready``
output delay     400 ps ``dw_ready``, 500 ps ``l2_*``,   statement of work
                 450 ps ``st_*``
block's share    509 ps ``dw_*`` and ``rst_n`` inputs,       period less the
at 909 ps        409 ps ``l2_ready``, 409 ps ``l2_*``    port delay, before
                 outputs, 459 ps ``st_*``, 509 ps        uncertainty
                 ``dw_ready`` (600, 500 and 550 ps at
                 1000 ps)
shift ports      1000 ps in and out                      20% of 5000 ps
status latency   7 edges (8 with LANES = 4)              limit 8
throughput       LANES samples a cycle, at least 95%     statement of work
                 over the sustained workload
cells            100,000 at most, 50,000 planned         statement of work
SLVT share       at most 35% of the standard cells       statement of work
utilization      48% at the start, outline fixed         statement of work
static IR drop   3% per rail, with 2 mW added per macro; statement of work;
                 at most 2.49% VDD and 2.13% VSS at the  release 1.4's drop
                 909 ps activity                         kept for the level
                                                         above
standard-cell    at most 18.6 mW at 909 ps and 16.9 mW   the same energy a
power            at 1000 ps on the workload              cycle as release 1.1
standard-cell    at most 8,774 um2, spares included      5% over release
area                                                     1.4's 8,356 um2
M7 reserve       one third of the tracks, in bands       statement of work
bit slices       lane registers within two rows of       statement of work
                 their scripted sites after repair
================ ======================================= ===================

An evict costs its own input cycle and one bubble, and a clear its own cycle.
On the sustained workload (an evict about every 64 writes, one reopening in
four by a clear) that is 64 x 8 samples in 66.25 cycles, 96.6% of the lane
rate, against the 95% floor, which allows 3.4 lost cycles per 64 writes.

With LANES = 4 a write takes two cycles and an evict three, so the same
workload takes 131.25 cycles for 64 x 8 samples, 97.5% of the lane rate.

Derivative with a wide outline
------------------------------

Release 2.1 adds a second hard macro, ``tamarack_zc_wide``, for chips whose
depth backends sit in a wide slot. Its outline is 1 tall to 1.5 wide, with
the area and the pin sides of the base: the depth-test unit still abuts
the west edge and the L2 crossbar port the east edge. The wide outline is a
requirement of this derivative alone. The base keeps the outline of the
statement of work, 1.5 tall to 1 wide, and its targets and sign-off do not
change.

The derivative is built from the RTL of release 2.0 (LANES = 8), so the
locked testbench judges it unchanged, and it is closed and signed off at
1.0 GHz (1000 ps) at SS with hold at FF. Its sign-off configuration is
``signoff/tamarack_zc_wide.toml``, which includes its locked limits, a copy
of the 1.0 GHz limits with the outline's words. The design top stays
``tamarack_zc``. The hand-off views carry the cell name
``tamarack_zc_wide``, given when they are written, so that one chip library
can hold both macros.

One set of flow scripts builds both outlines. ``OUTLINE=wide`` on make's
command line selects the settings file ``flow/outline_wide.mk``, which
gives the build folder (``build/wide``), the flow's period and every figure
of the floorplan that differs: die and core, the register-file arrangement,
the matcher's and the evictor's bands, the cell-free mouth of the channel
and the spare lattice. The M7 bands, the strap offsets and the slice sites
follow from these by query. The base's own settings file holds the figures
that the flow used before, and the base rebuilds with the same DEF at every
stage.

Outline
~~~~~~~

The first synthesis needs the same 19,414 um2 of core at 48%. With the core
2.16 um inside the die on every side and the die 1 tall to 1.5 wide, a die
H tall holds a core of (1.5 H - 4.32) by (H - 4.32) um, which gives
H = 117.4 um. A die of 3,255 sites by 434 rows is exactly 1.5 : 1:

============ ===================== =====================
Item         Die                   Core
============ ===================== =====================
size         175.77 by 117.18 um   171.45 by 112.86 um
area         20,596.7 um2          19,349.9 um2
utilization                        48.2% at the first synthesis
============ ===================== =====================

The floorplan check holds the die's height within one row, or its width
within one site, of the outline's ratio (``DIE_ASPECT``).

Pins
~~~~

The derivative has the base's 639 signal pins on M4, by name and in the
base's order along each edge. The west edge is 117.18 um long, so each lane
group of 26 pins is centred on a lane 14.1 um tall. Lanes 3 and 4 would
then overlap the 111-pin middle group of the depth-write port (y 50.5 to
66.4 um), so the pin script moves them clear of it, by whole pin pitches
and one pitch apart, as the east edge's middle slices already are. The
script stops before placing any pin if two groups of an edge overlap. The
pin table of the integration notes gives every group's span.

Floorplan
~~~~~~~~~

Data flows west to east over 171 um. The ten register files stand in two
rows of five, R0, pins facing west, flush with the core's north and south
edges, and each file's pins open into a channel of about 4.2 um west of it:

======= ========================================================== =========
Row     Files from west to east                                    y (um)
======= ========================================================== =========
north   plane 0, plane 1, sample 0 0, sample 0 1, sample 0 2       81.3 to
                                                                   115.0
south   plane 2, selector, sample 1 0, sample 1 1, sample 1 2      2.2 to
                                                                   35.8
======= ========================================================== =========

The plane files stand west, next to the matcher that reads them. Between
the rows runs a channel about 45 um tall with no file in it, for the
traffic to the packer and the east pins. The x positions below are die
coordinates:

=============== =========================================================
x (um)          Contents
=============== =========================================================
2 to 12         input registers and decoder, against the west pins
12 to 62        matcher, eight lane slices of 14.1 um stacked north to
                south, lane 0 north, stages west to east
64 to 94        the evictor's eight column lanes in the matcher's lane
                bands, first stage east, facing the files
96 to 124       the channel's mouth, kept free of cells by a soft
                placement blockage
99 to 158       the register files in their two rows; the allocator, tile
                state and repair cells fill the channel between them
158 to 174      packer buffer and the ``l2_`` and ``st_`` registers,
                against the east pins
=============== =========================================================

A wall of file columns across the band was not tried: it would leave about
900 M6 nets over the first column for 1,140 to 1,200 that must cross it
(design review, row V1). In the trial (record Wide outline trial), the
sample files in columns of two, with the plane and selector files west of
them, overflowed global routing by 1,297 tracks, and the two rows by 361,
both with the evictor's lanes stacked in the channel, 5.3 um tall and 61 um
long. The evictor therefore sits west of the files as in the base, in a
band 30 um wide, so that each lane of 14.1 um holds its registers as
sparsely as the base's lanes of 21.4 um in 20 um. The mouth of the channel
takes the nets of the files' west pins and the traffic to the packer, and
a soft placement blockage keeps cells out of its first 25 um, which takes
in the gap between the first and second file of each row. With these,
global routing ends with no edge over capacity.

Every file is stepped east by whole sites until an M3 track crosses its
pins and no M5 track runs inside them. Where an M5 track ran through the
middle of the pins, detailed routing left violations on M4 between the
pins and the file's M4 supply stripes 24 nm east of them, and none once
the files were stepped clear.

The spare lattice keeps the reach of 36 um. The packer's five groups stand
down the east strip as in the base. The other fourteen stand in rows of 5,
4 and 5 points west of it, the end points of each row half the fullest
row's spacing in from the region's ends, and a point that falls on a file
or its halo moves to the nearest rows. The input registers lie within
12 um of their pins, the 16 scan chains are stitched by location, and the
register-file clock branch keeps its lead of 40 to 60 ps. The east port
registers are 171 um from ``clk``.

Budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's period, ports, uncertainty, derates and limits are those
of the 1.0 GHz grade (section Budgets). Its own goals stand in its
sign-off configuration:

================ ======================================= ===================
Item             Value                                   Source
================ ======================================= ===================
standard-cell    at most 16.9 mW at 1000 ps on the       the 1.0 GHz goal
power            workload                                of release 2.0
standard-cell    at most 8,774 um2, spares included      release 2.0's goal
area
static IR drop   3% per rail; at most 2.49% VDD and      release 1.4's drop,
                 2.13% VSS                               so the level above
                                                         keeps 0.51% and
                                                         0.87%
hold slack       at least 10 ps at FF in both modes      as the base
insertion delay  under 300 ps at SS, port registers      as the base
                 within 30 ps of the mean
global route     no overflow before detailed routing,    as the base
                 no router violation
outline          1 tall to 1.5 wide within one row or    locked limits
                 site, die 20,400 to 21,100 um2
================ ======================================= ===================

The sign-off's goal on the drop reads the worse rail. The VSS figure is
read from the ir check's items.
