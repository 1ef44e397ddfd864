Held-net route of the ECO 2 trial
=================================

ECO 2 is made in the metal layers alone, so its changed nets must be routed
without moving any other wire of the release 1.3 layout. The router's own
incremental route destroys each touched net's whole wire and lets detailed
routing move its neighbours, clock trunks included. The held-net route
routes the changed nets in a session of their own, read from DEF, in which
every other net is special wiring:

1. ``scripts/eco_route.py prepare`` writes ``scratch.def`` from the
   rewired DEF and the changed-net list. Each unchanged net goes to
   SPECIALNETS, one special path for each rectangle of its wire and one
   special via for each via. A touched net that lost pins has the branch to
   each removed pin cut back to the last node that still leads to another
   pin, and keeps the rest of its wire as ``+ FIXED``. New nets have no
   wire.
2. ``flow/eco_route_held.tcl`` routes the regular nets in the router on M2
   to M6 and writes ``routed.def``.
3. ``scripts/eco_route.py splice`` checks the result and writes the changed
   nets' complete wiring as a small DEF, which the apply step puts into the
   rewired database.

Run ``eco2_route_trial`` routed the 23 nets of the first binding of a
hand-written patch table of ECO 2: 7 new nets, 8 touched nets that gained
a spare gate's input and 8 that lost between 2 and 14 pins. Four threads
were used.

Old wire as routed or fixed
---------------------------

The first trial left the touched nets' old wire as ``+ ROUTED``. The router
kept most of it, but ``_00046_`` came back without an M2 stub of 36 nm whose
via already landed inside the M2 pin of an SDFHx1 ``SI``, and splice failed
on it. Given as ``+ FIXED``, all 16 old wires came back word for word, each
followed by its new branches as ``+ ROUTED``. A probe that added a spare
input to ``_36854_``, whose wire reaches M7, also kept its fixed M7 wire and
routed the new branch on M2 to M6.

Results
-------

The cut took 0.9 to 15.0 um of wire from each net that lost pins. The route
added these branches (``route_summary.tsv`` of the run):

===================== ======= ==== ============== ================ ===== ============
Net                   Kind    Pins Old wire (um)  Added wire (um)  Vias  Layers
===================== ======= ==== ============== ================ ===== ============
``_00046_``           touched 4    0.65           17.64            6     M2 to M5
``_00047_``           touched 5    2.18           15.55            6     M2 to M5
``_00048_``           touched 6    1.96           17.11            8     M2 to M5
``_00049_``           touched 7    2.90           16.23            8     M2 to M5
``_00050_``           touched 7    2.70           19.34            8     M2 to M5
``_00051_``           touched 8    4.50           17.88            8     M2 to M5
``_00263_``           touched 5    1.91           58.59            12    M2 to M4
``net7543``           touched 10   12.65          7.59             5     M2 to M5
``eco2_command_any``  new     2    --             2.92             2     M2
``eco2_errors_keep``  new     27   --             41.67            82    M2 to M4
``eco2_errors_zero``  new     9    --             32.52            36    M2 to M5
``eco2_read_clear_n`` new     2    --             4.73             6     M2 to M4
``eco2_read_other``   new     2    --             0.92             2     M2
``eco2_register_1``   new     2    --             1.51             4     M2, M3
``eco2_register_2``   new     2    --             1.66             4     M2, M3
``net7547``           touched 36   38.05          an M2 patch      0     M2
===================== ======= ==== ============== ================ ===== ============

The other seven nets that lost pins gained nothing. The patch on
``net7547`` mends a minimum-area violation that the cut left on a short M2
piece. In all, 255.9 um of wire was added, none of it on M6 or above.

========================== ============
Step                       Time
========================== ============
prepare                    22 to 24 s
global route               0.4 to 0.6 s
detailed route             9 to 13 s
splice                     15 to 27 s
========================== ============

Detailed routing began with 17 violations (14 of metal spacing on M5),
started over once after its fifth iteration and ended with none. Two routes
of the same ``scratch.def`` wrote the same ``routed.def`` byte for byte.

Checks
------

These checks ran on the trial, and every one passed:

* The shape totals by net and layer (count, bounding box, summed area, and
  the same for each via) of all 55,060 held nets were the same in a router
  session of the rewired DEF and one of ``scratch.def``
  (``flow/eco_route_shapes.tcl``).
* Splice found the 55,062 special nets of ``routed.def`` as they were, the
  placement unchanged, every changed net joined to its pins, no new wire on
  M7 to M9 or V6 to V8, and no new wire closer to one of the 74 held clock
  nets than their rule's spacing.
* The apply step put the wiring into the rewired database. On that
  database, ``flow/eco_route_check.tcl`` found no violation in the box of
  the changed nets (10.6 to 40.8 um by 110.1 to 163.9 um), where release
  1.3's ``6_final.odb`` has none either. Over the whole die it found the
  same 64 as on ``6_final.odb`` (VDD against macro obstructions on M7).
* The DEF written from that database differs from release 1.3's final DEF
  in the wiring of 23 of its 55,083 nets, the changed ones.

``tests/cases/eco_route_faults.py`` damages copies of the run's files and
expects each check to fail: a held shape moved by 1 nm, a cell moved by one
site, a via and a stub on M7, one element taken from a fixed wire, a via
taken from a new net, a stub 40 nm from a clock wire, a removed pin left on
its net, a changed wiring given to compare and a violation added to a rule
report. All nine failed as expected. The shape totals of the layout with
the moved shape differed from those of the rewired layout.
``tests/cases/eco_route_check_short.tcl`` copies an M2 segment of one
changed net into another, and the rule check then found 8 violations.

Not checked
-----------

* The route cannot see the rule of a held clock net, because special wiring
  carries none. Splice checks the spacing of new wire to those nets
  afterwards, but the route does not keep to it by itself.
* A removed pin through whose access the wire runs on to other pins, a port
  on a changed net and an instance turned other than N, S, FN or FS stop
  prepare with a message. None of them arose in the trial.
* How the router reads the shape type of a special path was not looked
  into. The rule check on the whole scratch layout found the 64 violations
  of release 1.3 and the minimum area of ``net7547``, and no other.
* Routing in a session started from the routed database was not tried.
