ECO 2: ERRORS clears on a read
==============================

Release 1.4 changes one behaviour of the signed-off block of release 1.3: a
read of ERRORS (configuration register 9) returns the count and then sets
ERRORS to 0 (interface notes, section Registers). The RTL and testbench of
release 1.3 are not edited, so ``make final`` still rebuilds its database.
The change is two patches of a copy, ``eco/eco2_rtl.patch`` and
``eco/eco2_bench.patch``, and the layout change is made on the routed
database of release 1.3 with spare cells and new wiring alone
(``eco/eco2.mk`` selects the metal-only mode of the ECO stage).

The figures below come from ``make eco-final ECO=eco2`` in a clean build of
commit ``ed099d0`` (run ``eco2_layout``), which gave the same patch table,
wiring and DEF, byte for byte, as the trial build before it, and whose base
DEF is identical to release 1.3's.

The patch
---------

``scripts/eco_cones.py --metal`` simulated the release 1.3 routed netlist
and the resynthesized patched netlist on 4,096 random vectors. The 32 bits
of ``u_config.counter[9]`` take a different next value, and no other
register does. Its roots are their 32 D pins and the enable pins of the
five clock gates ``clockgate$_959`` to ``clockgate$_963`` that clock them.
The cut lies at 33 pins: on each bit's D gate, the one pin that the
counters' shared zeroing select drives (25 bits on its true polarity, 7 on
the inverted one), and pin B of ``_47796_``, whose output is the five
gates' enable. Two cells of the patched netlist rebuild the new select, and
the mapping onto the spare types gave four cells. Yosys's SAT solver proved
260 of 260 points: the four boundary nets and the next values of every
register that the patch reaches.

================ ================================ ========= ==================================
Boundary net     Patched signal                   Polarity  What it is
================ ================================ ========= ==================================
``_00046_``      ``u_config.reply_register[0]``   inverted  the register's QN
``_00047_``      ``u_config.reply_register[1]``   inverted  the register's QN
``_17018_``      ``_15344_``                      same      an OR4 of the read-data decode:
                                                            ``reply_valid`` low, a command
                                                            other than a read, or
                                                            ``reply_register[3]`` low
``net7546``      ``_15176_``                      inverted  one buffer of the zeroing select's
                                                            tree, !(reset || clearing)
================ ================================ ========= ==================================

The cone as mapped and bound
----------------------------

``flow/eco_bind.tcl`` bound each gate to the nearest free spare of its
type, all four in group g00. The distance to the target is to the mean of
the pins that the gate connects; the last column is the Manhattan distance
from the spare to the nearest and farthest of the 32 ERRORS registers that
it serves.

=================== ======= ======================== ===== ========== ================
Gate                Type    Spare                    Group To target  To the registers
=================== ======= ======================== ===== ========== ================
``counter_9_n1``    INVx1   ``spare_g00_invx1_3``    g00   5.75 um    1.3 to 18.6 um
``counter_9_n2``    OR3x1   ``spare_g00_or3x1_6``    g00   6.09 um    2.9 to 20.2 um
``counter_9_sel``   NAND2x1 ``spare_g00_nand2x1_4``  g00   8.20 um    0.9 to 16.4 um
``counter_9_sel_n`` AND2x2  ``spare_g00_and2x2_5``   g00   9.17 um    1.2 to 16.0 um
=================== ======= ======================== ===== ========== ================

``counter_9_n2`` is low exactly on a read of ERRORS in S6.
``counter_9_sel_n`` (keep) drives the 25 D gates on the true polarity, and
``counter_9_sel`` (zero) the 7 on the inverted one and the enable's pin B.
The binding lifted ``dont_touch`` from the four spares and
``spare_g00_logic_zero``, moved 33 loads and the spares' pins, and set it
again. Every one of the 112,755 cells kept its master, place, orientation,
placement status and ``dont_touch``.

Nets changed
------------

The patch changes 15 nets, which bound the configuration's
``nets_rerouted``: the 4 outputs of the mapped gates, the 4 boundary nets
that they read (``net7546`` is also among the next), the 7 nets of the
zeroing select that give up the ERRORS loads, and the logic tie of g00. The
wire lengths are the apply step's, from the router's extraction
(``apply_report.txt``):

======================== ======= ================= ================= =============
Net                      Kind    Pins added, cut   Wire before (um)  Wire after
======================== ======= ================= ================= =============
``_00046_``              touched +1                0.65              17.66
``_00047_``              touched +1                2.18              17.76
``_17018_``              touched +1                9.43              17.24
``net7546``              touched +1, -2            45.32             49.09
``net7544``              touched -10               68.35             53.32
``net7545``              touched -4                57.25             50.45
``net7547``              touched -5                43.79             38.21
``net7548``              touched -4                46.98             43.36
``net7549``              touched -4                68.00             60.59
``net7550``              touched -4                62.44             60.63
``spare_g00_logic_zero`` touched -8                8.08              7.09
``eco2_counter_9_n1``    new     2 pins            --                1.48
``eco2_counter_9_n2``    new     3 pins            --                5.09
``eco2_counter_9_sel``   new     9 pins            --                38.20
``eco2_counter_9_sel_n`` new     26 pins           --                40.90
======================== ======= ================= ================= =============

The held-net route
------------------

``scripts/eco_route.py prepare`` held the other 55,065 nets as special
wiring, cut each touched net back from its removed pins (0.9 to 15.0 um of
wire each) and kept the rest of its wire as fixed wiring, and added 226
routing blockages that widen the held clock shapes near the change by what
their rule adds to the layer's spacing. The router routed the 15 nets on M2
to M6 in 8.9 s of detailed routing with no violation left on a routed net.
The splice step found all 55,067 held nets unchanged, each touched net's
old wire unchanged, no new wire closer to a clock net than its rule, and
nothing on M7 to M9; 130.3 um of wire was added in all.

The two trials before this one failed and were mended (review rows M4 and
M5): the cut stopped on ``net7546``, which both gains and loses pins, and
the splice step then failed new M6 wire that lay 32 nm from a clock net
whose rule asks for 64. Record Held-net route of the ECO 2 trial holds the
route of an earlier, hand-written patch of 7 gates.

Layers changed
--------------

A comparison of the release 1.3 and the ECO'd DEF, element by element over
the 15 nets, found wire removed on M2 to M5 and added on M2 to M6, and vias
VIA12 to VIA45 removed and VIA12 to VIA56 added. The masks that change are
therefore M1 (the via landings) to M6 and V1 to V5. Nothing changed on M7,
M8, M9, V6, V7 or V8, which the sign-off's frozen check holds.

Timing of the new paths
-----------------------

``flow/eco_timing.tcl`` timed the release 1.3 database and the ECO'd one
with the router's own extraction of each (not the sign-off's), in ps:

========================= ======== ====== ====== ========================================
Scope                     Check    Before After  Endpoint after
========================= ======== ====== ====== ========================================
design                    setup SS 34.1   34.1   design
design                    hold FF  13.2   13.1   design
the 37 roots              setup SS 143.0  142.6  ``u_config.counter[9][31]$_DFFE_PP_/D``
the 37 roots              hold FF  39.8   39.7   ``u_config.counter[9][1]$_DFFE_PP_/D``
through the new nets      setup SS --     205.6  ``clockgate$_961/ENA``
through the new nets      hold FF  --     85.3   ``u_config.counter[9][10]$_DFFE_PP_/D``
``_17018_`` (one load     setup SS 164.1  152.1  ``u_packer.buffer[0][53]$_DFFE_PP_/D``
more)
========================= ======== ====== ====== ========================================

Every path through a new net keeps more than 10 ps of hold at FF, so no
spare hold-delay cell was needed, and no limit of slew, capacitance or
fanout was missed before or after.

Own checks on the ECO'd layout
------------------------------

In the same build, the own checks of the hand-off passed on the ECO'd
layout: ``make views`` (abstract, netlists, timing views, SPEF, SDC, GDS,
spare list), ``make final-checks`` (38 checks and cases, the spare check
with the used list: 4 spares used by eco2, the 32 served registers within
15.60 um of g00, the configuration unit's 290 within 25.50 um),
``make check-views``, ``make pin-table``, ``make scan-test``, ``make
equiv-final`` (the ECO'd netlist equivalent to the patched RTL in 36 s),
``make eco-route-check`` (0 router rule violations in the changed nets' box
before and after), ``make eco-route-test`` (4 of 4) and ``make
eco-metal-test`` (2 of 2). The abstract's SIZE and all 641 PIN blocks are
identical to release 1.3's.

Sign-off
--------

``signoff run signoff/tamarack_zc_eco2.toml --record`` on that clean build
(run ``signoff_1_4``) gave SIGNOFF PASS with 30 checks. The frozen check
passed 13 of 13 items, with 0 cells added, removed, resized or moved and 15
nets rerouted against a bound of 15. Against release 1.3's run
``signoff_1_3``:

========================== =============== ===============
Figure                     1.3             1.4
========================== =============== ===============
setup, SS                  +37.58 ps       +37.59 ps
hold, FF                   +12.73 ps       +12.72 ps
standard-cell power        16.5313 mW      16.5318 mW
total power                58.6334 mW      58.6338 mW
standard-cell area         8,302.61 um2    8,302.61 um2
placed cells               50,705          50,705
wire                       638,580 um      638,668 um
port-register skew, SS     16.3 ps         16.3 ps
drop, VDD and VSS          2.49%, 2.13%    2.49%, 2.13%
stock DRC markers          22,430          22,430
router violations          0               0
synthesized cells          41,357          40,989 (the
                                           patched RTL)
========================== =============== ===============

The new paths are among the configuration unit's, whose slack the
sign-off's worst paths do not reach, so the block's setup and hold stand
where release 1.3 left them. The faults check caught all twelve faults of
the configuration, the two of ECO 2 among them (verification, section
Clear of ERRORS on a read).

Not checked
-----------

- The cone finder's proof is combinational, with register outputs free and
  ``scan_en`` at 0; the whole ECO'd netlist is proven against the patched
  RTL by the equivalence checker and by the sign-off's equiv check.
- The held route relies on the router honouring fixed wiring of the touched
  nets; the splice step checks it on every run.
- The blockages that stand in for the clock rule were placed only within
  20 um of the changed nets' instances, and the router reports them against
  held wiring; the route step counts only violations between a routed net
  and a net.
- The hold fix with a spare HB1xp67 was exercised only by the apply step's
  failure cases, since ECO 2 needed none.
- The binding is greedy, nearest first, not a global assignment.
