Tamarack-ZC integration notes
=============================

Tamarack-ZC is delivered as one hard macro, placed once per memory partition
(16 instances in the GPU). This page tells you what the macro needs from the
level above it and what it guarantees. The behaviour at the ports is in the
interface description, and the block's plan is in the specification.

Release 2.1 adds a second macro, ``tamarack_zc_wide``, in an outline 1 tall
to 1.5 wide, whose own figures are in section Derivative with a wide
outline. Everything else on this page is the base's.

Release 2.0 hands off one new layout in two speed grades: the 1.1 GHz grade,
closed at 909 ps, and the 1.0 GHz grade, the same layout judged at 1000 ps.
Its function is that of release 1.4, with the clear of ERRORS on a read in
the RTL, and it takes the same number of cycles at every port. Its outline,
pins, supply pins and M7 bands are those of release 1.4, so it drops into
the same place. The outline, pin, supply and band tables are those that
``make pin-table`` wrote for the layouts of releases 1.1 to 1.4, which are
equal. The target writes them for the hand-off layout to
``build/views/pins.rst`` and fails until this page holds the same tables.
The other figures come from run ``signoff_2_0_1g1``, the whole sign-off of the
1.1 GHz grade on the layout of release 2.0, and from run ``signoff_2_0_1g0``, that
of the 1.0 GHz grade, with the flow's report of that layout, unless the
text names another run (record Release 2.0 layout).

Outline and orientation
-----------------------

============= ===========================================================
Item          Value
============= ===========================================================
die           117.180 by 175.770 um, lower left corner at (0.000, 0.000)
core          (2.160, 2.160) to (115.020, 173.610), 112.860 by 171.450 um
signal pins   639 of 0.240 by 0.024 um on M4
on tracks     639 pin centres on a track of their layer
M4 tracks     y from 0.012 um, pitch 0.048 um
M4 tracks, MX y from 0.030 um
M7 tracks     x from 0.016 um, pitch 0.064 um
M7 tracks, MY x from 0.044 um
============= ===========================================================

Positions on this page, in the abstract and in the GDS are measured from
the lower left corner of the die. Each M7 reserve band spans whole M7
tracks.

The views describe the macro in R0, and every figure on this page holds in
that orientation. No level above exists here, so no other orientation was
placed or checked. The abstract states no symmetry. In R0 the pins and the
bands fall on your M4 and M7 tracks when your tracks start as the block's
do and the instance's origin lies on a multiple of each pitch.

A mirrored instance keeps its pin shapes, straps and bands, but they move:

* MX keeps every pin on its edge, so the depth-test unit still faces the
  west edge and the L2 crossbar the east edge, but the order along each edge
  is reversed. The bands and straps keep their x. The first M4 track above
  the instance's lower edge then lies at the offset of the row marked MX,
  so shift the origin in y by the difference to keep the pins on your
  tracks.
* MY moves the depth-write port, ``clk``, ``rst_n``, ``scan_en`` and
  ``scan_in`` to the east edge and the L2 and status ports and ``scan_out``
  to the west edge. The bands and straps are mirrored in x, so they no
  longer line up with those of an R0 instance at the same x, and the first
  M7 track east of the instance's west edge lies at the offset of the row
  marked MY. Shift the origin in x by the difference to keep the bands on
  your M7 tracks.
* R180 combines both.
* R90 and R270 would turn the M4 pins, the M7 bands and the M9 straps across
  their layers' routing direction. Do not rotate the macro.

Signal pins
-----------

The table gives each bus by its lowest and highest pin centre (y from the
lower left corner of the die), the pitch inside a group of adjacent pins,
and the number of groups that the bus is split into along the edge.
The abstract holds every pin's exact shape. The depth-test unit abuts the
west edge and the L2 crossbar port the east edge.

=========== ===================== ========= ==== ===== ====== ======= ===== ======
Interface   Ports                 Direction Edge Layer y from y to    Pitch Groups
=========== ===================== ========= ==== ===== ====== ======= ===== ======
depth write ``dw_depth[191:0]``   input     west M4    11.340 164.700 0.144 8
depth write ``dw_plane_z[31:0]``  input     west M4    91.212 95.676  0.144 1
depth write ``dw_op[1:0]``        input     west M4    90.924 91.068  0.144 1
depth write ``dw_valid``          input     west M4    90.780 90.780  --    1
depth write ``dw_ready``          output    west M4    90.636 90.636  --    1
depth write ``dw_slot[4:0]``      input     west M4    89.628 90.204  0.144 1
depth write ``dw_block[2:0]``     input     west M4    89.196 89.484  0.144 1
depth write ``dw_mask[7:0]``      input     west M4    88.044 89.052  0.144 1
depth write ``dw_plane_dx[27:0]`` input     west M4    83.868 87.756  0.144 1
depth write ``dw_plane_dy[27:0]`` input     west M4    79.836 83.724  0.144 1
L2 atoms    ``l2_data[255:0]``    output    east M4    10.764 165.276 0.144 8
L2 atoms    ``l2_valid``          output    east M4    91.260 91.260  --    1
L2 atoms    ``l2_ready``          input     east M4    91.116 91.116  --    1
L2 atoms    ``l2_last``           output    east M4    90.972 90.972  --    1
L2 atoms    ``l2_reply``          output    east M4    90.828 90.828  --    1
L2 atoms    ``l2_atom[2:0]``      output    east M4    90.396 90.684  0.144 1
L2 atoms    ``l2_tile[31:0]``     output    east M4    85.788 90.252  0.144 1
status      ``st_valid``          output    east M4    85.644 85.644  --    1
status      ``st_slot[4:0]``      output    east M4    84.924 85.500  0.144 1
status      ``st_code[2:0]``      output    east M4    84.492 84.780  0.144 1
clock       ``clk``               input     west M4    87.900 87.900  --    1
reset       ``rst_n``             input     west M4    90.492 90.492  --    1
scan        ``scan_in[15:0]``     input     west M4    11.052 161.244 0.144 8
scan        ``scan_out[15:0]``    output    east M4    10.476 160.668 0.144 8
scan        ``scan_en``           input     west M4    90.348 90.348  --    1
=========== ===================== ========= ==== ===== ====== ======= ===== ======

Supply and static drop
----------------------

The supply pins are the block's M9 straps, which run over nearly the whole
height. Connect every strap to your grid.

======= ===== ========= ====== ===== ====== ============ =========== ================
Port    Layer Direction Straps Width Pitch  First centre Last centre Length
======= ===== ========= ====== ===== ====== ============ =========== ================
``VDD`` M9    vertical  9      1.600 12.288 16.280       114.584     2.151 to 173.619
``VSS`` M9    vertical  9      1.600 12.288 13.680       111.984     2.151 to 173.619
======= ===== ========= ====== ===== ====== ============ =========== ================

The specification allows a static drop of 3% on each rail. The block keeps
its own drop within the budget of release 1.4, and the rest is the share of
the level above, from your supply to the straps::

    share of the level above = 3% - budget inside the block

==== ================== =================== ============= =============
Rail Budget inside      Share of the level  Drop at       Drop at
     block              above               909 ps        1000 ps
==== ================== =================== ============= =============
VDD  2.49% (17.4 mV)    0.51% (3.6 mV)      2.14% (15.0   2.00% (14.0
                                            mV)           mV)
VSS  2.13% (14.9 mV)    0.87% (6.1 mV)      1.85% (13.0   1.73% (12.1
                                            mV)           mV)
==== ================== =================== ============= =============

The budget and the share are those of release 1.4, so a level above built
to its notes needs no change. The drops come from the sign-off runs of both
grades on the activity of the testbench workload at each period, with 2 mW
added to each register file, and the worst point of both rails lies at the
selector file. The percentages are of 0.70 V. The block drew 62.1 mW on the
workload at 909 ps and 58.4 mW at 1000 ps, so 16 instances draw about
0.99 W and 0.93 W.

Clock
-----

``clk`` carries ``core_clk`` at 909 ps in the 1.1 GHz grade and at 1000 ps
in the 1.0 GHz grade. Both grades are the same layout with the same clock
tree, so the figures below hold for both. The tree is built inside the
block from the pin, and its insertion delay is the mean arrival of the clock
at the block's registers, counted from the edge at the ``clk`` pin with the
constraints' ``BUFx4_ASAP7_75t_L`` driver on it.

=================================== ========= =========
Figure (routed report)              SS        FF
=================================== ========= =========
mean arrival at the registers       247.6 ps  147.5 ps
port registers, farthest from mean  15.4 ps   9.8 ps
register-file lead on the mean      45.5 ps   22.5 ps
``clk`` pin capacitance (Liberty)   15.17 fF  16.09 fF
=================================== ========= =========

The registers on port paths must stay within 30 ps of the mean, which keeps
the port budgets below valid for each of them. The register files hang on a
branch of their own that arrives ahead of the registers, for their read
paths and their 50 ps hold. Both the skew and the lead are inside the macro
and need nothing from you.

The Liberty views give the tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk`` (143 to 293 ps at SS over the slew
range), so a tree builder that reads them can balance the macro's registers
with yours.

Port budgets
------------

Port delays count from the mean arrival of the clock at the block's
registers, in both directions. The level above has the port delay of each
interface, and the block has the rest of the cycle, before the 30 ps of
setup uncertainty. The port delays are the same in both grades, because the
neighbouring units keep their own paths to and from the pins, so the
block's share of each port is 91 ps smaller at 909 ps.

============== ========= =========== ============ =========== ================================
Ports          Direction Level above Block at     Block at    Note
                                     1000 ps      909 ps
============== ========= =========== ============ =========== ================================
``dw_*``       in        400 ps      600 ps       509 ps      from the depth-test unit
``rst_n``      in        400 ps      600 ps       509 ps
``l2_ready``   in        500 ps      500 ps       409 ps      loads only the skid buffer
``dw_ready``   out       400 ps      600 ps       509 ps      from a register
``l2_*``       out       500 ps      500 ps       409 ps      from registers
``st_*``       out       450 ps      550 ps       459 ps      from registers
============== ========= =========== ============ =========== ================================

At 1000 ps the depth-test unit has 40% of each cycle on ``dw_*``, the L2
link is split evenly, and the status cache has 45% on ``st_*``.

Because the delays count from the registers' clock rather than from the
pin, an input with a 400 ps budget may reach its pin up to 648 ps after the
edge at the ``clk`` pin at SS (400 ps plus the 247.6 ps insertion delay).
The minimum port delays are 0, so an input must not change before the clock
reaches the block's registers. The hold arcs of the FF view ask ``dw_valid``
to stay stable 49 to 99 ps after the edge at the ``clk`` pin, depending on
the slews.

Plan the level above to the budgets. The Liberty views hold the block as it
was built, and on most ports it needs less than its share (the SS view asks
``dw_valid`` to be set up at most 137 ps before the edge at the ``clk``
pin). Timing with the views therefore shows slack at the ports that a later
layout of the block need not keep.

Inputs are driven as if by ``BUFx4_ASAP7_75t_L``. Outputs are sized for
5 fF (10 fF on ``l2_*``).

Hold margin for flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every path of the block, ports included, keeps at least 10 ps of hold slack
at FF (11.7 ps in run ``signoff_2_0_1g1``, 12.7 ps in the routed report).
The margin is there for flat timing at the level above, which the
specification expects to read hold 4 to 6 ps worse than the block alone.
Your own hold fixing must not count on more than these 10 ps. A flat run
whose hold uncertainty or early derate is harsher than the block's (8 ps and
0.95) spends part of this margin, and the paths that then fail lie inside
the macro, where you cannot repair them.

Reset
-----

``rst_n`` is synchronous and active low. Two registers sample it, one for
the depth-write port and one for the L2 and status ports, and each drives a
second stage that resets the logic behind its port one cycle later. It has
the 400 ps input budget of the table above.

========================================== =====================================
Event                                      Behaviour
========================================== =====================================
first edge that samples ``rst_n`` low      a packet accepted at this edge is
                                           discarded
from the cycle after that edge             ``dw_ready``, ``l2_valid`` and
                                           ``st_valid`` are low, so no transfer
                                           is offered or accepted
during the reset                           a tile cut off on ``l2_*`` ends
                                           without ``l2_last``, and packets in
                                           the pipeline give no status
first edge that samples ``rst_n`` high     the reset ends
third edge after that one                  ``dw_ready`` is sampled high (the
                                           interface allows four)
packet offered in the first cycle after    held with ``dw_valid`` high and
the reset                                  accepted at that third edge
after the reset                            ``l2_valid`` and ``st_valid`` rise
                                           only for the output of a new packet
========================================== =====================================

One cycle of ``rst_n`` low is enough. The reset state is given in the
interface description (section Reset). The testbench run ``reset`` (seed 1,
eight lanes) applies resets of one to four cycles in mid-traffic and
mid-tile, and ``dw_ready`` was sampled high at the third edge after each of
its nine resets. In one of them the waiting packet was first offered in the
cycle after the reset ended.

The RTL holds assertions, and a simulation of the RTL runs them. Each one
is off while the reset of its unit is high and passes at an edge that
samples that reset high, so it holds after a reset of any length, one
cycle included. Before the first edge that samples ``rst_n`` low, the
block's state is not defined. In four states the reset registers are
unknown from the start and keep the assertions off, as long as ``rst_n`` is
low at the first edge. In two states with a random start, an assertion can
fire at that first edge, before the reset has reached its unit: 115 of 400
random starts did so in the simulator with a reset of one edge, and none
did with the assertions turned off until just after that edge
(``$assertoff`` at time 0, ``$asserton`` after the edge; record Assertions
after a one-cycle reset). Keep them off until the first edge that samples
``rst_n`` low has passed.

Status codes
------------

The status cache receives one status on ``st_*`` for every write, clear and
evict, with the codes that the interface description gives:

====================== ======
Status of              Code
====================== ======
write or clear         1 to 3
evict of an open slot  4 to 6
evict of an empty slot 7
====================== ======

Code 7 means that the depth-test unit evicted a slot that held no tile,
which is a fault in that unit's slot tracking. Record the slot as empty,
which it is, and treat the status as an error report rather than as the
slot's state. ERRORS counts these evicts as well. Releases 1.0 and 1.1 send
code 0 for such an evict, so a status cache built for them must be changed
to accept code 7.

Scan
----

In functional mode hold ``scan_en`` low. The constraints hold it at 0 and
the Liberty views have no arc on it. With ``scan_en`` high the block shifts
at up to 200 MHz (5000 ps in shift mode, with 1000 ps for the level above
on every port) through 16 chains, from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge.

The scan flip-flops have only an inverted output, so every stage inverts
the bit. A chain with an even count of flip-flops returns each bit as it was
shifted in, and a chain with an odd count returns it inverted.

=================================== =========== ===============
Chains                              Flip-flops  ``scan_out``
=================================== =========== ===============
7, 15                               648 each    as shifted in
0 to 6 and 8 to 14                  647 each    inverted
=================================== =========== ===============

The counts come from the stitching record of the layout of release 2.0
(10,354 flip-flops in all, the 76 spare flip-flops among them), and are
those of release 1.3. ``make
scan-test`` shifted a random stream through that final netlist and found
each chain's length and polarity as listed. The layout of release 1.2 had
642 or 643 flip-flops a chain.

M7 reserve
----------

One third of the M7 tracks belongs to the level above, for the memory
crossbar that crosses the depth backends. The block leaves M7 free in bands
of 32 tracks every 96 tracks, starting at the first M7 track of the die and
running the full height. Each band reaches half a track pitch beyond its
outer tracks, and the die edges cut the first and last bands. No block
shape, supply via landing included, lies in a band, and the abstract leaves
the bands free. Route the crossbar only in the bands.

==== ======= ======= ===== ======
Band x from  x to    Width Tracks
==== ======= ======= ===== ======
0    0.000   2.032   2.032 32
1    6.128   8.176   2.048 32
2    12.272  14.320  2.048 32
3    18.416  20.464  2.048 32
4    24.560  26.608  2.048 32
5    30.704  32.752  2.048 32
6    36.848  38.896  2.048 32
7    42.992  45.040  2.048 32
8    49.136  51.184  2.048 32
9    55.280  57.328  2.048 32
10   61.424  63.472  2.048 32
11   67.568  69.616  2.048 32
12   73.712  75.760  2.048 32
13   79.856  81.904  2.048 32
14   86.000  88.048  2.048 32
15   92.144  94.192  2.048 32
16   98.288  100.336 2.048 32
17   104.432 106.480 2.048 32
18   110.576 112.624 2.048 32
19   116.720 117.180 0.460 7
==== ======= ======= ===== ======

Views
-----

The hand-off views are the GDS, the abstract LEF, Liberty at SS and FF, two
netlists (without and with supply pins), SPEF and the SDC of both modes for
each speed grade. ``make views`` writes them from the final layout of
``make final`` into ``build/views``, with their checksums in
``SHA256SUMS``. The 1.1 GHz and the 1.0 GHz grade are the same layout, so
they share every view but the SDC. The views of release 1.4 were written
from the layout of ECO 2, the final stage of its flow variant.

==================================================== ===========================================
File                                                 Contents
==================================================== ===========================================
``tamarack_zc.gds``                                  the streamed layout
``tamarack_zc.lef``                                  abstract: size, pins, obstructions by layer
``tamarack_zc.v``                                    netlist without taps, fill and decap
``tamarack_zc_pg.v``                                 the same cells, each with its ``VDD`` and
                                                     ``VSS`` pins tied to the supply ports
``tamarack_zc_ss.lib``, ``tamarack_zc_ff.lib``       timing at SS and FF, functional mode
``tamarack_zc_slow.spef``, ``tamarack_zc_fast.spef`` parasitics of the routed wires
``tamarack_zc_func.sdc``, ``tamarack_zc_shift.sdc``  constraints of each mode, 1.1 GHz grade
                                                     (909 ps)
``tamarack_zc_1g0_func.sdc``,                        constraints of each mode, 1.0 GHz grade
``tamarack_zc_1g0_shift.sdc``                        (1000 ps)
``tamarack_zc_spares.tsv``                           the spare cells, one a line, with their
                                                     sites (section Spare cells below)
==================================================== ===========================================

The abstract leaves the M7 bands open: no obstruction or pin shape of the
block lies in them, although the block's own layout keeps them as routing
obstructions. Every pin of the abstract has exactly the shape and layer of
the layout's pin. Signal pins lie on the west and east edges as listed
above (on M4), and the supply pins are the M9 straps. ``make final-checks``
checks all of this on the abstract, and checks that every cell of
``tamarack_zc_pg.v`` ties both supply pins to the ports.

Use the views as follows:

================================== ==============================================
Task at the level above            Views
================================== ==============================================
floorplan, placement and routing   ``tamarack_zc.lef``
timing with the macro as one cell  ``tamarack_zc_ss.lib``, ``tamarack_zc_ff.lib``
flat timing, and timing in shift   ``tamarack_zc.v`` with the SPEF of the corner
mode                               and ``tamarack_zc_func.sdc`` or
                                   ``tamarack_zc_shift.sdc`` (for the 1.0 GHz
                                   grade ``tamarack_zc_1g0_func.sdc`` or
                                   ``tamarack_zc_1g0_shift.sdc``)
gate-level simulation              ``tamarack_zc.v`` with the kit's cell models
                                   and models of the register files
LVS and netlists with supplies     ``tamarack_zc_pg.v``
the merged GDS                     ``tamarack_zc.gds`` and the register files'
                                   layouts
================================== ==============================================

Each Liberty view was written with one corner loaded, from the functional
constraints of the 1.1 GHz grade without their input drivers, and serves
both grades, because its arcs do not depend on the period (the SS view
written from the 1.0 GHz grade's constraints on the same layout was
identical byte for byte). An input arc holds no driver delay of the
block's own. Give the inputs your own drivers at the level above.
``scan_en`` has no arcs, because functional mode holds it low, and no view
models shift mode: time it flat, with the netlist and the SPEF.

ASAP7 has a single set of extraction rules, so the slow and fast SPEF hold
the same parasitics and differ only in the numbering of inner nodes. The
SDC files are the project's constraints as read on the final layout, with
each port budget tied to the register clock pin nearest the mean clock
arrival at SS.

The kit has no layout for the register files, so the GDS holds their cells
empty. Merge their layouts at the level above, or treat them as boxes.

Timing views
~~~~~~~~~~~~

Each Liberty view models the block at one corner from its pins. Every input
has a setup and a hold arc to the rising edge of ``clk``, and every output a
latest and an earliest arc from it (the earliest in the timing groups with
an ``sdf_cond``). ``clk`` carries the tree latency, the minimum period and
the pulse width. Keep these points in mind when you time the macro:

* Every arc starts at the ``clk`` pin and leaves the clock uncertainty out.
  Apply your own uncertainty at the level above.
* The setup and hold arcs hold the derates of the block's functional
  constraints. The clock-to-output arcs hold no derate. Derate the macro's
  cell delays as you derate your own cells, and leave its checks as they
  are.
* The output tables are indexed by the total capacitance of the net at the
  pin, the block's own wire to the pin included. The pin's capacitance
  gives that wire (0.92 fF on ``dw_ready`` at SS). Read the tables at your
  load plus that wire.
* No port's worst path starts or ends at a register file, so no compared
  arc rests on the files' typical-only view.

``make check-views`` compares each view with the block's own timing at its
corner. It loads the routed layout with that corner's cell libraries, the
corner's SPEF from the views and ``constraints/func.sdc`` as it stands,
drivers and loads included, then sets the clock uncertainty to 0. For each
port and each data edge it takes the block's worst path and computes the
figure below, and reads the view's table at the slews and load that the
block has there, by linear interpolation.

================== ================================================ ===============================
Arc                Block figure                                     View read at
================== ================================================ ===============================
setup of input P   capture edge at ``clk`` minus the required time  ``clk`` slew early, P slew late
                   at P
hold of input P    required time at P minus the capture edge at     ``clk`` slew late, P slew early
                   ``clk``
latest output O    latest arrival at O minus the launch edge at     ``clk`` slew late, total
                   ``clk``, timed without derates                   capacitance of the net at O
earliest output O  earliest arrival at O minus the launch edge at   ``clk`` slew early, same load
                   ``clk``, timed without derates
================== ================================================ ===============================

The clock edges are taken at the ``clk`` pin after its driving cell, where
the view starts, and the required times leave out the reconvergence credit,
which the level above cannot share with the block. The check also compares
the capacitance of the ``clk`` pin with that of the block's clock net, and
the direction of every pin with the top module's port list in
``rtl/tamarack_zc.sv``.

Every arc must agree within 5 ps, and the ``clk`` capacitance within 1% or
0.05 fF, whichever is larger. The figures behind these limits come from run
``views``. Timed with ideal port transitions, where the tables begin, the
block and the SS view agreed within 0.05 ps on every input arc and within
0.8 ps on every output arc, whose loads fall between the table's points. At
the slews that the ``BUFx4_ASAP7_75t_L`` drivers give, the input arcs
differed by up to 3.4 ps at SS and 1.5 ps at FF in that run, most on
``dw_mask[0]`` to ``dw_mask[2]``, whose farthest cells then lay 116 to 72 um
from their pins, and the cause was not found. With every input's registers
beside its pin (run ``signoff_outline``), the largest difference of any arc
was 1.1 ps at SS and 0.4 ps at FF, and on the layout of release 1.1 (run
``signoff_recovery``) it was 1.3 ps at SS and 0.9 ps at FF. The views of
release 1.3 give 1.0 ps at SS and 1.2 ps at FF, and those of release 2.0
1.3 ps at SS and 1.1 ps at FF.

The faults that the check must show are larger than 5 ps. Hold uncertainty
left in an arc moves it by 8 ps, and derates left out of the setup and hold
arcs moved them by 16 to 21 ps at SS.

Spare cells
~~~~~~~~~~~

The layout carries groups of spare cells for a later change in the metal
layers alone. Each group is placed ``LOCKED`` before global placement
(``FIXED`` in the DEF), so no later step moves it, and holds the cells below,
all LVT. ``SPARE_CELLS``, ``SPARE_FLOPS`` and ``SPARE_GROUPS`` in
``flow/config.mk`` set the contents and the count (19 groups of 25 cells, 475
in all), and the groups are shared among the matcher, allocator, evictor and
packer in proportion to their registers.

=================================== ========================================
Cells of a group                    Connection
=================================== ========================================
four ``INVx1``, ``NAND2x1``,        every input on the group's logic tie,
``AND2x2``, ``OR3x1``, two          whose net is ``dont_touch`` as well,
``OR4x1``, three ``AO21x1``,        outputs open, ``dont_touch``
``OA21x2``, ``OA22x2``, ``MAJx2``,
``OA331x1``, two ``HB1xp67``,
``BUFx2``
four ``SDFHx1`` scan flip-flops     D on the group's flip-flop tie, CLK on
                                    the ungated clock tree, SE on
                                    ``scan_en``, stitched into the scan chains
two ``TIELOx1``                     the logic tie ``spare_gNN_tie_logic``
                                    and the flip-flop tie
                                    ``spare_gNN_tie_flop``, ``dont_touch``
=================================== ========================================

The spare flip-flops are ordinary members of the 16 chains and count in
their lengths. Every register of the four units and of the configuration
unit lies within the reach that the specification sets (section Spare
cells) of a complete group, measured
from the register's centre to the mean of the group's cell centres
(Manhattan).

To make a change with them, take the nearest group of the unit from the
list. Lift ``dont_touch`` from each cell that you use and from its tie net,
move its inputs from the tie to the new nets, and connect its output. Set
``dont_touch`` again on the cell and the tie net afterwards, because the
spare check requires it on every logic cell and tie, used or free. A
spare flip-flop keeps its place in its chain: connect D and take the new
signal, inverted, from QN, which still feeds the next flip-flop's SI. Then
route the changed nets incrementally, so that no cell moves and the base
layers stay as they are. Edit the routed database itself and not a DEF
read back from it, because a DEF gives every ``FIXED`` cell back as
``FIRM`` and drops ``dont_touch``.

The change records each spare that it used in a list of used spares, one
tab-separated line per cell, with ``#`` starting a comment line. Every pin of
the cell that is no longer on the group's logic tie is listed, outputs
included, and a pin left out must still be on the tie:

=============== ==========================================================
Field           Contents
=============== ==========================================================
spare           instance name, such as ``spare_g00_or4x1_7``
ECO             name of the change that used the cell (``eco2``)
gate            the change's own name for the gate mapped onto the cell
cell            cell type without its ``_ASAP7_75t_L`` suffix (``OR4x1``)
pins            one field per pin, ``<pin>=<net>`` with the database's net
                name (``A=_00263_``)
=============== ==========================================================

Only the logic cells can be listed, because the ECO stage maps new logic onto
nothing else.

``make views`` writes the list from the final database with
``flow/report_spares.tcl``, and marks the cells that a change used from its
used list (``USED_SPARES=<file>`` on the command line, none for the base
layout). Its first line says what wrote it, the second names the columns,
and each further line is one cell:

=============== ==========================================================
Column          Contents
=============== ==========================================================
``name``        instance name: ``spare_gNN_<cell>_<position>`` for a logic
                cell (``spare_g03_oa21x2_11``), ``spare_gNN_flop_<k>``,
                ``spare_gNN_tie_logic`` and ``spare_gNN_tie_flop``
``cell``        cell type, such as ``OA21x2_ASAP7_75t_L``
``x_um``        x of the cell's lower left corner, from the die's lower
                left corner
``y_um``        y of the same corner
``orientation`` the cell's orientation, that of its row (``R0`` or ``MX``)
``group``       ``spare_gNN``
``unit``        the unit whose region the group serves: ``matcher``,
                ``allocator``, ``evictor`` or ``packer``
``state``       ``free``, or ``used`` by a change
``eco``         the change that used the cell, ``-`` when free
``gate``        the change's gate on the cell, ``-`` when free
=============== ==========================================================

The list's generator also prints the count of free cells of each type by
the unit of their group, ties left out. The table below is that summary for
the list of release 2.0, printed by ``make build/views/tamarack_zc_spares.tsv``
(a part of ``make views``) on the base layout, where every spare is free.
Each unit has 4 (matcher), 6, 4 and 5 groups' worth of each type, as the
groups' contents in the specification give.

=========== ======= ========= ======= ====== =====
Cell        matcher allocator evictor packer total
=========== ======= ========= ======= ====== =====
INVx1       16      24        16      20     76
NAND2x1     4       6         4       5      19
AND2x2      4       6         4       5      19
OR3x1       4       6         4       5      19
OR4x1       8       12        8       10     38
AO21x1      12      18        12      15     57
OA21x2      4       6         4       5      19
OA22x2      4       6         4       5      19
MAJx2       4       6         4       5      19
OA331x1     4       6         4       5      19
HB1xp67     8       12        8       10     38
BUFx2       4       6         4       5      19
SDFHx1      16      24        16      20     76
=========== ======= ========= ======= ====== =====

The configuration unit has no groups of its own. Its registers lie in the
western part of the block among the matcher's and the allocator's, and the
groups of those units serve them.

``make final-checks`` holds the final layout to this plan with
``flow/check_spares.tcl``. Every cell must be present, of its type and
``LOCKED`` at the site that placement recorded, and every cell but the
flip-flops must be ``dont_touch``. A free logic cell keeps its inputs on the
tie and its outputs open. A used one must have each listed pin on the listed
net and every other input on its group's logic tie. Each flip-flop's clock
must trace back to ``clk`` with no clock gate on the way, its shift enable
to ``scan_en``, and its chain links must be as the stitching recorded them.
The reach is measured for the registers of the four units, of the
configuration unit, and of the registers that a change alters (the root
lines of its patch table). In release 1.4 ``make final-checks`` gave the
check the used list and patch table of ECO 2. The hand-off layout of HEAD
holds no change, so ``make final-checks`` gives it neither, and the check
expects every spare free.

Derivative with a wide outline
------------------------------

Release 2.1 adds ``tamarack_zc_wide``, the same function as release 2.0 in
an outline 1 tall to 1.5 wide, for partitions that sit in a wide slot. It
runs at 1.0 GHz only. Its pins keep the base's names, order and edges, so
the depth-test unit abuts the west edge and the L2 crossbar the east edge,
and its views carry the cell name ``tamarack_zc_wide``, so one library can
hold both macros. Build it with ``make final views OUTLINE=wide``, which
writes the views to ``build/views_wide``. The sections above hold for the
derivative except where this section gives its own figures. The tables
below are those that ``make pin-table OUTLINE=wide`` writes to
``build/views_wide/pins.rst``, and the target fails until this section
holds the same tables. The other figures come from run ``signoff_2_1_wide``, the sign-off
of the derivative, and the flow's report of its layout.

Outline and pins
~~~~~~~~~~~~~~~~

============= ===========================================================
Item          Value
============= ===========================================================
die           175.770 by 117.180 um, lower left corner at (0.000, 0.000)
core          (2.160, 2.160) to (173.610, 115.020), 171.450 by 112.860 um
signal pins   639 of 0.240 by 0.024 um on M4
on tracks     639 pin centres on a track of their layer
M4 tracks     y from 0.012 um, pitch 0.048 um
M4 tracks, MX y from 0.048 um
M7 tracks     x from 0.016 um, pitch 0.064 um
M7 tracks, MY x from 0.074 um
============= ===========================================================

The west edge is 117.18 um long, so the middle group of the depth-write
port (y 50.5 to 66.3 um) would meet the lane groups of lanes 3 and 4 if
they were centred on their lanes. Those two groups stand moved clear of it,
one pin pitch away. Every other group is centred on its lane or slice as in
the base.

=========== ===================== ========= ==== ===== ====== ======= ===== ======
Interface   Ports                 Direction Edge Layer y from y to    Pitch Groups
=========== ===================== ========= ==== ===== ====== ======= ===== ======
depth write ``dw_depth[191:0]``   input     west M4    7.692  109.788 0.144 8
depth write ``dw_plane_z[31:0]``  input     west M4    61.884 66.348  0.144 1
depth write ``dw_op[1:0]``        input     west M4    61.596 61.740  0.144 1
depth write ``dw_valid``          input     west M4    61.452 61.452  --    1
depth write ``dw_ready``          output    west M4    61.308 61.308  --    1
depth write ``dw_slot[4:0]``      input     west M4    60.300 60.876  0.144 1
depth write ``dw_block[2:0]``     input     west M4    59.868 60.156  0.144 1
depth write ``dw_mask[7:0]``      input     west M4    58.716 59.724  0.144 1
depth write ``dw_plane_dx[27:0]`` input     west M4    54.540 58.428  0.144 1
depth write ``dw_plane_dy[27:0]`` input     west M4    50.508 54.396  0.144 1
L2 atoms    ``l2_data[255:0]``    output    east M4    7.116  110.364 0.144 8
L2 atoms    ``l2_valid``          output    east M4    61.980 61.980  --    1
L2 atoms    ``l2_ready``          input     east M4    61.836 61.836  --    1
L2 atoms    ``l2_last``           output    east M4    61.692 61.692  --    1
L2 atoms    ``l2_reply``          output    east M4    61.548 61.548  --    1
L2 atoms    ``l2_atom[2:0]``      output    east M4    61.116 61.404  0.144 1
L2 atoms    ``l2_tile[31:0]``     output    east M4    56.508 60.972  0.144 1
status      ``st_valid``          output    east M4    56.364 56.364  --    1
status      ``st_slot[4:0]``      output    east M4    55.644 56.220  0.144 1
status      ``st_code[2:0]``      output    east M4    55.212 55.500  0.144 1
clock       ``clk``               input     west M4    58.572 58.572  --    1
reset       ``rst_n``             input     west M4    61.164 61.164  --    1
scan        ``scan_in[15:0]``     input     west M4    7.404  106.332 0.144 8
scan        ``scan_out[15:0]``    output    east M4    6.828  105.756 0.144 8
scan        ``scan_en``           input     west M4    61.020 61.020  --    1
=========== ===================== ========= ==== ===== ====== ======= ===== ======

Supply pins and M7 bands
~~~~~~~~~~~~~~~~~~~~~~~~

The M9 straps run over the whole height and are the supply pins. The wider
die holds more of them than the base. Connect every strap to your grid.

======= ===== ========= ====== ===== ====== ============ =========== ================
Port    Layer Direction Straps Width Pitch  First centre Last centre Length
======= ===== ========= ====== ===== ====== ============ =========== ================
``VDD`` M9    vertical  13     1.600 12.288 16.280       163.736     2.151 to 115.029
``VSS`` M9    vertical  14     1.600 12.288 13.680       173.424     2.151 to 115.029
======= ===== ========= ====== ===== ====== ============ =========== ================

The M7 reserve keeps the base's rule over the 175.77 um width: 32 tracks in
every 96 from the first M7 track of the die, left free in the abstract.

==== ======= ======= ===== ======
Band x from  x to    Width Tracks
==== ======= ======= ===== ======
0    0.000   2.032   2.032 32
1    6.128   8.176   2.048 32
2    12.272  14.320  2.048 32
3    18.416  20.464  2.048 32
4    24.560  26.608  2.048 32
5    30.704  32.752  2.048 32
6    36.848  38.896  2.048 32
7    42.992  45.040  2.048 32
8    49.136  51.184  2.048 32
9    55.280  57.328  2.048 32
10   61.424  63.472  2.048 32
11   67.568  69.616  2.048 32
12   73.712  75.760  2.048 32
13   79.856  81.904  2.048 32
14   86.000  88.048  2.048 32
15   92.144  94.192  2.048 32
16   98.288  100.336 2.048 32
17   104.432 106.480 2.048 32
18   110.576 112.624 2.048 32
19   116.720 118.768 2.048 32
20   122.864 124.912 2.048 32
21   129.008 131.056 2.048 32
22   135.152 137.200 2.048 32
23   141.296 143.344 2.048 32
24   147.440 149.488 2.048 32
25   153.584 155.632 2.048 32
26   159.728 161.776 2.048 32
27   165.872 167.920 2.048 32
28   172.016 174.064 2.048 32
==== ======= ======= ===== ======

Static drop, clock and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the base's drop budget, so a level above built to the
base's notes keeps its share:

==== ================== =================== ================
Rail Budget inside      Share of the level  Drop at 1000 ps
     block              above
==== ================== =================== ================
VDD  2.49% (17.4 mV)    0.51% (3.6 mV)      1.48% (10.3 mV)
VSS  2.13% (14.9 mV)    0.87% (6.1 mV)      1.40% (9.8 mV)
==== ================== =================== ================

The drops come from the sign-off run on the testbench workload at 1000 ps,
with 2 mW added to each register file. The block drew 57.9 mW on the
workload.

``clk`` carries ``core_clk`` at 1000 ps. The east port registers stand
171 um from the ``clk`` pin:

=================================== ========= =========
Figure (routed report)              SS        FF
=================================== ========= =========
mean arrival at the registers       256.6 ps  155.3 ps
port registers, farthest from mean  19.4 ps   13.8 ps
register-file lead on the mean      42.2 ps   20.8 ps
=================================== ========= =========

The drop is lower than the base's, with 27 M9 straps of 117 um against 18
of 175 um, but no run separated the causes. The worst point of VDD lies in
the logic at the west edge, that of VSS at the selector file.

The port budgets are those of the 1.0 GHz grade (section Port budgets,
column 1000 ps), counted from the mean arrival at the block's registers:
600 ps for the block on ``dw_*``, ``rst_n`` and ``dw_ready``, 500 ps on
``l2_ready`` and ``l2_*``, and 550 ps on ``st_*``. Every path keeps at
least 10 ps of hold slack at FF (11.8 ps in run ``signoff_2_1_wide``).

What was not checked
--------------------

* No level above exists here. No 16 instances were placed together, no
  crossbar was routed in the bands, and neither flat timing nor a drop
  analysis was run at a top.
* Only R0 was looked at. No mirrored instance went through DRC, LVS or
  extraction.
* The register files have a typical Liberty view only, which the sign-off
  derates by 10%, and no layout.
* No view models shift mode.
* No change of the hand-off layout has been made with the spare cells. The
  probe ECO of ``make eco-probe`` uses two of group g00 in a copy of the
  layout in its own build folder, and is not handed off.
* The reset figures come from the RTL testbench. The hold margin at the top
  rests on the specification's estimate of 4 to 6 ps, not on a flat run.
