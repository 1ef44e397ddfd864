Power and area recovery
=======================

Release 1.0 spent 18.77 mW of its 60.88 mW in the standard cells and
8,795.8 um2 on them. The accounting of that release (record Power and cell
accounting of release 1.0) put most of what the flow added on three causes,
each of which is mended at its cause here with the RTL unchanged:

* The tree builder put a BUFx12f behind each clock gate: 1,644 buffers,
  432.3 um2 and 4.04 mW, most of them for the six or seven registers of one
  gate within 10 um of it.
* 2,838 hold buffers sat on scan links, 2,761 of them between registers of
  different clock gates. Of 2,327 links within one gate, 2 needed a buffer.
* Hold repair could use only small buffers (BUFx2 and BUFx4), since the
  platform's pattern for weak cells also bars the HB delay cells.

Changes
-------

``flow/clock_tree_setup.tcl`` hands the tree builder, through
``set_cts_config -skip_nets``, the net of every clock gate that lies within
``CLOCK_GATE_REACH`` (20 um, ``flow/config.mk``) of each of its registers.
Those gates drive their registers themselves. A gate farther from one of its
registers, such as those held beside the ``dw_valid`` and ``l2_ready``
pins, still gets a tree. ``flow/clock_tree_finish.tcl`` then sizes each gate
that drives registers directly up from ICGx1 until the slew at their clock
pins is at most 70 ps at SS.

``flow/scan_stitch.tcl`` keeps the registers of each such gate together in
its chain. Each band of rows is walked from the chain's head to the gate
whose register is nearest, through that gate's registers from nearest to
nearest, and on. Registers of far gates and of the clock's own net stay
single, since the tree clusters them by place.

The Makefile frees the four HB delay cells, and only those, from the weak
cells that the platform bars.

The tree builder's skew is bounded to 20 ps (``tools/tools.mk``). With every
gated net left to its gate, a trial tree put the port registers 40.1 ps
from the mean at SS, over the flow's check of 30 ps, and the bound brought
them to 15.6 ps.

Runs
----

Each run went from the stage that its change touched, at four threads, in a
build folder of its own. Hold buffers are counted after the tree's repair
and after the repair at global route. Overflow is that before detailed
routing, in gcell edges, each one track over.

====== ================================================ ======= ============ ======== ===========================
Run    Change                                           Tree    Hold         Overflow Result
                                                        buffers buffers
====== ================================================ ======= ============ ======== ===========================
1.0    release 1.0                                      1,775   2,962 + 931  1        18.77 mW, 8,795.8 um2
P1     chains by clock net, in columns of gates         1,798   1,162 + 360  3        42.1 mm of chain wire,
                                                                                      against 23.0 mm
P2     tree on the ``clk`` net alone (``-clk_nets``),   127     3,316        1        port registers 22.7 ps
       placement of 1.0                                                               from the mean
P3     P1, P2 and the HB cells                          139     --           --       port registers 40.1 ps
                                                                                      from the mean, stopped
P4     P3 with the skew bound of 20 ps                  214     1,021        --       484 ps of slew behind the
                                                                                      gates beside the pins
P5     near gates skipped (20 um), HB cells, skew       539     578 + 455    6
       bound, chains in columns of gates
P6     P5 without the skew bound                        488     699 + 431    10
P7     P5 with chains walked from gate to nearest gate  536     723 + 430    6        routed clean, 16.50 mW,
       (25.9 mm)                                                                      8,219.8 um2, clock slew
                                                                                      73.2 ps at TT on 164 pins
P8     P7 with BUFx4f to BUFx8 in the tree's list       674     781 + 711    1        35 router violations at
                                                                                      the east file column
P9     P7 with only near gates' registers kept          486     1,035 + 695  3        16.20 mW, 8,244.2 um2
       together (19.8 mm)
P10    P9 with a slew aim of 55 ps in the tree          429     957 + 805    4        15.95 mW, 8,235.1 um2
P11    P9 with the gates sized for 70 ps at SS          486     1,014 + 726  1        kept: 16.21 mW,
                                                                                      8,268.9 um2, all clock
                                                                                      checks pass
P12    P10 with the gates sized for 70 ps at SS         429     968 + 815    5        15.94 mW, 8,214.3 um2
====== ================================================ ======= ============ ======== ===========================

P2 showed what the tree builder does with the gates' nets left to it: 127
buffers in place of 1,775. Left to the gates alone (P4), the gates beside
the input pins drove registers up to 155 um away with no buffer. Skipping
only the nets of near gates (P5) kept a tree behind the far ones.

Chains that kept every gate's registers together (P5, P7) cut the hold
buffers at the tree from 2,962 to 578 to 723, but the registers of a spread
gate took long links, and the chain wire rose from 23.0 mm to 25.9 mm. Those
registers get a tree of their own anyway, so P9 keeps together only the
registers of gates that drive them directly, for 19.8 mm of chain wire.

P7 failed the sign-off's clock slew: 164 register clock pins behind x1 gates
came over 60 ps at TT, the worst at 73.2 ps. Sizing those gates (P11, 228
sizes up) brought the worst clock pin to 46.5 ps.

P10 and P12 eased the tree's slew aim from 40 to 55 ps and saved a further
0.25 to 0.27 mW, but left 4 and 5 edges of overflow. P11 is kept, with the
slew aim of release 1.0 and the least overflow.

Global route
------------

No run reached zero overflow before detailed routing. Every edge over lies
at x = 42 to 68 um and y = 75 to 106 um, between the matcher's and the
evictor's bit slices, where long vertical nets between the two, many of
them through setup repair buffers, run from y = 40 to 160 um. The two
rows of hot edges face the gaps at each end of plane file 1 in the west
column, through which the nets to the selector file pass. The worst gcell, at (57.0, 104.9) um,
has 14 vertical tracks where its neighbours have 25 to 27, since an M7
reserve band (x = 55.28 to 57.33 um) and an M5 strap pair (57.37 to
58.26 um) meet there. The router reports free tracks on every edge over
(GRT-9010), and detailed routing ends clean.

Three attempts on P7 did not clear it:

====== ============================================================ ========
Run    Change from P7                                               Overflow
====== ============================================================ ========
A1     routability target of global placement 0.7, not 0.8, so that 6
       cells swell more in crowded bins
A2     every net routed again, with 100 rounds, when the repairs    4
       at global route left overflow
A3     M3 and M5 reserve 20%, not 25%, since every edge over is     3
       vertical with free tracks
A2, A3 both                                                         3
====== ============================================================ ========

The kept layout (P11) ends one track over on one gcell edge, at (55.9,
78.1) um, as release 1.0 did, and the item stays in ``signoff/pending``
with this cause.

Results
-------

Run ``signoff_recovery`` is ``signoff run signoff/tamarack_zc.toml
--record`` on a clean build of commit ``1df4909`` on four threads, which
rebuilt P11 exactly (the flow reports of the two agree line for line). It
passed with 29 checks, lock and goals included (not applicable: frozen,
antenna, rebuilt, levels, record). ``make account`` then ran on that build
and run. Before is run ``signoff_outline`` (release 1.0) with its
accounting.

The sign-off printed::

    signoff 1.6d: tamarack_zc (block, asap7); logs in build/signoff_record
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  structure    6 of 6 items passed, 96 s
    PASS  lvs          7 of 7 items passed, 334 s
    PASS  equiv        6 of 6 items passed, 404 s
    PASS  crossings    2 of 2 items passed, 691 s
    PASS  electrical   13 of 13 items passed, 732 s
    PASS  parasitics   3 of 3 items passed, 736 s
    PASS  slack        36 of 36 items passed, 740 s
    PASS  corners      11 of 11 items passed, 741 s
    PASS  bench        13 of 13 items passed, 1017 s
    PASS  macros       11 of 11 items passed, 1307 s
    PASS  coverage     3 of 3 items passed, 1786 s
    PASS  exceptions   3 of 3 items passed, 1915 s
    PASS  clocks       10 of 10 items passed, 1915 s
    PASS  constrained  19 of 19 items passed, 1916 s
    PASS  sdc          20 of 20 items passed, 1916 s
    PASS  routing      6 of 6 items passed, 2032 s
    PASS  power        3 of 3 items passed, 2148 s
    PASS  rtl          7 of 7 items passed, 2153 s
    PASS  ir           2 of 2 items passed, 2513 s
    PASS  gatesim      20 of 20 items passed, 2519 s
    PASS  drc          3 of 3 items passed, 2598 s
    PASS  mutants      2 of 2 items passed, 2781 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       8 of 8 items passed, 454 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tamarack_zc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=============================================== ============ ============ ==========
Figure                                          Release 1.0  Release 1.1  Bound
=============================================== ============ ============ ==========
power of the standard cells on the workload     18.77 mW     16.21 mW     16.9 mW
(``power_mw`` - ``macro_power_mw``)
clock network                                   9.12 mW      6.93 mW
register files, with the sign-off's 20 mW       42.11 mW     42.10 mW
power on the workload                           60.88 mW     58.32 mW
standard-cell area (``cell_area_um2``)          8,795.8 um2  8,268.9 um2  8,356 um2
cells placed / synthesized                      53,544 /     50,156 /
                                                41,254       41,254
buffers behind clock gates                      1,644        345
other clock tree buffers                        132          142
hold buffers                                    3,893        1,740
hold buffers on scan links                      2,838        840
hold buffers on input paths                     867          713
chain wire (estimate at stitching)              23.0 mm      19.8 mm
utilization routed                              59.5%        56.8%
setup at SS / hold at FF                        +35.2 /      +34.4 /      >= 0 /
                                                +11.3 ps     +10.8 ps     >= 10 ps
registers on port paths from the mean           15.7 ps      16.3 ps      30 ps
clock slew at a register pin, TT                25.4 ps      46.5 ps      60 ps
clock skew                                      28.2 ps      43.5 ps
static drop VDD / VSS                           2.49% /      2.49% /      3%
                                                2.13%        2.13%
SLVT share                                      10.5%        9.9%         35%
farthest input register or gate                 10.5 um      10.5 um      12 um
bit-slice registers beyond two rows             0            0            0
overflow before detailed routing                1 edge       1 edge       0
router violations                               0            0            0
=============================================== ============ ============ ==========

The gates that drive their registers directly now carry part of what the
buffers did, and the register clock gates draw 1.95 mW where they drew
1.64 mW. The slower clock edges at the registers (46.5 ps at TT, against
25.4 ps) cost no register power that the sign-off shows: the registers drew
5.26 mW, against 5.34 mW. Most hold buffers left are on the input paths,
whose registers stand within 12 um of their pins and whose inputs may change
right at the mean clock arrival (minimum input delay 0), and on the 2,007
scan links between registers of different clock nets.

Not checked or not closed:

* Overflow before detailed routing is not zero (Global route above).
* The 20 mW that the sign-off adds to the register files is an allowance of
  its own, which no layout change moves.
* The hold margin stays at 14 ps in the flow. Routing took up to 3.6 ps from
  it before, and the kept layout ends at 10.8 ps at FF, so a lower margin
  would have needed a repair on the routed layout, which was not tried.
* The power figures come from the sign-off's own power check on the
  workload; glitch power is not in them.
