ECO 1: status code 7
====================

Release 1.2 changes one output of the signed-off block of release 1.1: an
evict of an empty slot gives status code 7, where 1.1 gives 0. The frozen
design (RTL of ``2a8703c``, testbench, constraints and flow of ``845e43a``)
is not edited, so ``make final`` still rebuilds the 1.1 database. The
change is a patch of a copy (``eco/eco1_rtl.patch``), and the layout
change is a scripted stage on the routed database of 1.1 with the
sign-off's own parasitics of it (``make eco-final``).

The layout has no spare cells, so this is a functional ECO that places new
cells in the sites of fill cells.

Finding what changed
--------------------

The patched copy was synthesized with ``tools/synth.tcl`` unchanged (41,367
cells, 10,278 registers, against 41,264 and 10,278 for 1.1). Its netlist is
not a local edit of the frozen one. A comparison of the two netlists' cones,
with cells named by function alone, found 8,190 of 10,288 registers and
macros fed by differently built logic, so the registers to change were not
taken from the netlists' structure.

The equivalence checker, given the patched netlist against the frozen RTL,
stopped at the first difference (``st_code[0]``) with 12,031 points
undecided, so it could not list them either. ``scripts/eco_compare.sh``
compares the two RTL elaborations register by register instead: 28,895 of
28,898 points proved, and the three bits of ``u_allocator.st_code``
unproven, in 293 s. ``scripts/eco_cones.py`` maps those to the netlist's
three flip-flops, checks that their clock is unchanged and that the output
port that changed (``st_code``) is driven through them, and collects the
fan-in of their D pins in the patched netlist up to registers, macros and
ports: 16 cells, fed by 16 register outputs.

Bounds
------

The goals of the ECO's configuration were derived from that cone table. A
trial of the stage had already run once when they were written, and its
count of rerouted nets (48) was known then.

============== ===== ==========================================================
Figure         Bound Derivation
============== ===== ==========================================================
cells_added    32    twice the 16 cells of the new cones, room for a buffer or
                     delay cell on each if a repair needed them
cells_moved    0     no existing cell may move
nets_rerouted  70    the cones create 16 nets, join 16 register outputs and
                     take over 3 register inputs (35 nets); the dead gates
                     that they replace, at most as many, give up theirs
============== ===== ==========================================================

The stage
---------

``flow/eco.tcl`` reads ``6_final.odb`` of 1.1 and the sign-off's SPEF of
both corners, then:

1. copies the 16 cells in, named ``eco1_*``, with new nets for the cones'
   inner nets, and connects their inputs to the registers' own output nets;
2. moves the D pins of the three ``st_code`` flip-flops to the new cones;
3. sweeps back from the three old D nets and removes every gate that drives
   nothing any more: 8 gates (``_48391_``, ``_48392_``, ``_48393_``,
   ``_48405_``, ``_48406_``, ``_48407_``, ``rebuffer2925``,
   ``rebuffer6897``), which ``[frozen] except`` lists;
4. places each new cell at the mean of the pins that it connects to, in the
   nearest run of fill cells wide enough for it (within six rows), removing
   17 fill cells, with every other cell where it was;
5. repairs only below the sign-off's bars (setup below 0 at SS, hold below
   10 ps at FF, or a slew, capacitance or fanout miss), and places what a
   repair adds the same way: nothing was repaired here;
6. takes the wires off the 20 existing nets whose pins changed, routes them
   and the 16 new nets with the incremental global route and the detailed
   router, fills the sites left free and writes the routed stage of flow
   variant ``eco1``, whose final stage writes the DEF, netlist and GDS.

The same stage serves a timing or electrical ECO: with no cone table it only
repairs, places and routes.

========================================== ============ ==================
Stage report (``build/eco1/layout``)       Before       After placement
========================================== ============ ==================
worst setup at SS, whole block             +34.2 ps     +34.2 ps
worst setup at SS, ``st_code`` D pins      +457.5 ps    +248.8 ps
worst hold at FF, whole block              +10.8 ps     +10.8 ps
worst hold at FF, ``st_code`` D pins       +52.5 ps     +69.2 ps
========================================== ============ ==================

The figures after placement take the new nets without parasitics. The
detailed router found 7 violations on M2 in its first pass and none after
the second, in under 3 s. The whole stage takes about a minute, and the
flow's final stage another.

.. image:: eco1.png
   :width: 240

The picture shows the 16 new nets alone, with the register files: the
cones join the evictor's registers in the middle of the block to the status
register near the west edge.

Results
-------

Run ``eco1_trial`` is two partial sign-offs of the ECO's configuration on
the first ECO'd layout. Run ``signoff_eco1`` is ``signoff run --record`` of
the ECO's configuration on a clean build of commit ``8a00ebe``, and run
``signoff_base_1_2`` that of the base configuration on the same build. Both
gave SIGNOFF PASS, with 30 and 29 checks, lock included; the ECO's frozen,
goals and faults (nine of nine) among them. The clean build gave the same
ECO as the trial, cell for cell, and the same figures.

==================== ========================== ==========================
Figure               1.1 (``signoff_base_1_2``) ECO'd (``signoff_eco1``)
==================== ========================== ==========================
setup at SS          +34.4 ps                   +34.2 ps
hold at FF           +10.8 ps                   +10.8 ps
clock skew           43.5 ps                    44.0 ps
port skew            16.3 ps                    16.3 ps
standard-cell power  16.213 mW                  16.215 mW
total power          58.317 mW                  58.319 mW
standard-cell area   8,268.9 um2                8,269.6 um2
synthesized cells    41,264                     41,367
placed cells         50,156                     50,164
wire length          664,972 um                 665,518 um
static drop          2.49%                      2.49%
DRC                  none beyond stock (23,167  none beyond stock (23,176
                     stock markers)             stock markers)
router violations    0                          0
mutants caught       93.3%, 90.0% in control    93.3%, 90.0% in control
cells added          --                         16
cells removed        --                         8
cells moved          --                         0
nets rerouted        --                         48
==================== ========================== ==========================

The synthesized cells in this table were corrected from 41,254 and 41,357,
the sign-off's figure ``synth_cells``, which leaves out the ten register
files, to the count that synthesis gives (FLOW-040 in the synthesis logs of
the release 1.2 build) and that the text above uses.

The scan shift through all 16 chains, the equivalence of the final netlist
with the patched RTL (32 s), the views, the view checks, the pin table and
the final checks passed on the same layout in the working build.

What failed or was not done
---------------------------

* The netlist comparison and the equivalence checker could not find the
  changed registers (above).
* ``select`` and highlighting do not work in OpenROAD without its window,
  so the picture takes every other signal wire off in its own session.
* The cones are copied whole: the new ``format`` decode duplicates logic
  that the evictor already has, where reusing it would have added fewer
  cells and shorter wires. The bound of 32 cells allowed for that.
* The global-route overflow of 1.1 (one track on one gcell edge) is
  inherited: the ECO's incremental global route covers only its own nets.
