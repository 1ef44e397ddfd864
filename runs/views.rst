Timing views against the block
==============================

Run ``views`` took the routed layout of the build of commit ``514a9c8``
(``6_final.odb``, setup WNS 47.7 ps at SS and hold WNS 10.5 ps at FF in the
views' own sessions), rebuilt every view with ``make views``, and compared
both Liberty views with the block's own timing by ``make check-views``.
``make final-checks`` then ran with the new abstract and supply netlist
checks. The layout flow was not run. All views but the new
``tamarack_zc_pg.v`` came out byte for byte the same as those already built
from that layout.

Supply netlist and abstract
---------------------------

``flow/write_abstract.tcl`` now also writes ``tamarack_zc_pg.v``, the same
52,596 cells as ``tamarack_zc.v`` with their supply pins. The abstract check
now compares every pin with the layout's own shape and layer, and the
supply netlist's connections with the cells kept:

.. code-block:: text

   Abstract: tamarack_zc 118.410 x 175.460 um, 319 pins on the west edge, 320 on the east edge, 2 supply pins
   Abstract: 55924 obstruction shapes, 20 M7 reserve bands, 0 shapes inside a band
   Abstract: supply netlist with 52596 cells, supply pins tied 52596 on VDD, 52596 on VSS
   Abstract check: 0 faults

Its three new cases failed as they must: ``clk`` moved to M5
(``layers``), VDD moved to M8 (``layers`` and ``supply``), and one cell's
VSS pin left open (``netlist``). ``make final-checks`` gave 17 passed and
0 failed.

Output arcs
-----------

The first comparison passed every input arc within 3.4 ps but missed the
clock-to-output arcs by up to 93 ps. Two causes were found.

* The output tables are indexed by the total capacitance of the port's net,
  and the view's lowest load point is the block's own wire to the pin
  (3.78 fF on ``dw_ready``, which is also the pin's capacitance). The check
  had read them at the external load of the constraints alone (5 or 10 fF).
* The clock-to-output arcs carry no derate, while the setup and hold arcs
  carry the block's. With the derates left on, the view came out 5% below
  the latest arrivals and 5% above the earliest (``l2_data``: 532.1 ps
  against 558.9 ps, and 358.5 ps against 340.6 ps).

The check now reads the output tables at the net's total capacitance and
times the outputs with the derates removed. Derates removed from the inputs
as well moved their arcs 16 to 21 ps off, which shows that the setup and
hold arcs do hold them.

======================================== =============== ================
Comparison at SS                         Largest input   Largest output
                                         difference      difference
======================================== =============== ================
external load, block derated             3.4 ps          93.2 ps
external load, no derates anywhere       20.8 ps         67.3 ps
net capacitance, block derated           3.4 ps          27.8 ps
net capacitance, outputs not derated     3.4 ps          0.7 ps
======================================== =============== ================

Timed with the constraints' drivers removed (ideal port transitions), every
input arc agreed within 0.05 ps and every output arc within 0.8 ps. With an
ideal ramp of 20 ps at every input, the setup arcs of ``dw_mask`` differed
by up to 2.0 ps, and with 30 ps by 2.8 ps. The farthest cells of these bits
lie 116 um (``dw_mask[0]``) to 72 um (``dw_mask[2]``) from their pins, and
why their arcs drift with slew was not found.

Figures
-------

Worst port of each group, view against block, in ps, from the final run.
Inputs give setup and hold, outputs the latest and earliest clock to output.
The figures in brackets are the largest difference over the group's ports
and edges. No group's worst paths start or end at a register file, so no
figure rests on their typical-only view. ``scan_en`` has no arc in the view
and no timed path in the block, since functional mode holds it low.

============== ===== ============================== ==============================
Group          Ports SS setup or latest             SS hold or earliest
============== ===== ============================== ==============================
dw_block       3     -53.3 / -53.3 (+0.1)           142.7 / 142.7 (-0.1)
dw_depth       192   -21.6 / -21.5 (+0.2)           152.0 / 151.9 (-0.1)
dw_mask        8     -28.6 / -29.2 (+3.4)           143.7 / 146.8 (-3.0)
dw_op          2     50.2 / 49.7 (+0.7)             122.0 / 122.3 (-0.6)
dw_plane_dx    28    -29.6 / -29.6 (+0.3)           144.8 / 144.9 (-0.3)
dw_plane_dy    28    -27.8 / -27.7 (+0.1)           143.1 / 143.1 (-0.1)
dw_plane_z     32    -22.8 / -22.8 (-0.1)           142.3 / 142.3 (+0.1)
dw_slot        5     -21.1 / -21.8 (+0.8)           113.9 / 114.4 (-0.7)
dw_valid       1     100.5 / 100.0 (+0.6)           138.2 / 138.7 (-0.5)
l2_ready       1     107.4 / 107.4 (-0.1)           89.5 / 89.5 (+0.1)
rst_n          1     -10.4 / -11.2 (+0.9)           136.6 / 137.4 (-0.8)
scan_in        16    -25.1 / -25.5 (+0.4)           144.2 / 144.5 (-0.3)
dw_ready       1     467.2 / 466.9 (+0.3)           384.2 / 384.3 (-0.1)
l2_atom        3     528.9 / 528.7 (+0.4)           481.3 / 481.5 (-0.3)
l2_data        256   532.1 / 532.3 (-0.6)           358.5 / 358.6 (-0.7)
l2_last        1     542.8 / 542.5 (+0.3)           507.8 / 508.0 (-0.3)
l2_reply       1     536.5 / 536.5 (+0.1)           494.4 / 494.4 (-0.1)
l2_tile        32    554.3 / 554.0 (+0.5)           429.2 / 429.1 (-0.3)
l2_valid       1     564.5 / 563.9 (+0.5)           409.0 / 408.9 (+0.1)
scan_out       16    402.2 / 401.7 (+0.5)           339.1 / 339.2 (-0.2)
st_code        3     452.5 / 452.3 (+0.2)           393.9 / 393.9 (-0.3)
st_slot        5     392.6 / 392.3 (+0.5)           349.0 / 348.8 (-0.2)
st_valid       1     556.8 / 556.7 (-0.1)           488.6 / 488.9 (-0.5)
============== ===== ============================== ==============================

============== ===== ============================== ==============================
Group          Ports FF setup or latest             FF hold or earliest
============== ===== ============================== ==============================
dw_block       3     -51.2 / -51.3 (+0.2)           97.5 / 97.7 (-0.3)
dw_depth       192   -38.1 / -38.2 (+0.3)           103.5 / 103.7 (-0.3)
dw_mask        8     -42.3 / -42.8 (+1.5)           98.3 / 99.2 (-1.4)
dw_op          2     -6.1 / -6.6 (+0.7)             88.1 / 88.6 (-0.6)
dw_plane_dx    28    -42.2 / -42.3 (+0.4)           98.9 / 99.3 (-0.4)
dw_plane_dy    28    -41.2 / -41.3 (+0.2)           97.9 / 98.1 (-0.3)
dw_plane_z     32    -39.5 / -39.7 (+0.2)           98.7 / 98.9 (-0.2)
dw_slot        5     -38.8 / -39.2 (+0.6)           85.2 / 85.7 (-0.6)
dw_valid       1     39.7 / 39.2 (+0.5)             101.3 / 101.8 (-0.5)
l2_ready       1     50.9 / 50.8 (+0.1)             71.4 / 71.5 (-0.2)
rst_n          1     -33.9 / -34.7 (+0.8)           90.8 / 91.4 (-0.7)
scan_in        16    -39.2 / -39.6 (+0.4)           103.3 / 103.7 (-0.4)
dw_ready       1     258.9 / 258.8 (+0.1)           214.4 / 214.6 (-0.2)
l2_atom        3     281.4 / 281.4 (+0.1)           264.0 / 264.3 (-0.3)
l2_data        256   286.3 / 286.4 (-0.3)           198.4 / 198.6 (-0.4)
l2_last        1     289.7 / 289.7 (-0.1)           277.4 / 277.6 (-0.3)
l2_reply       1     290.1 / 290.2 (-0.1)           276.7 / 276.8 (-0.1)
l2_tile        32    304.3 / 304.3 (+0.2)           251.6 / 251.8 (-0.3)
l2_valid       1     313.5 / 313.4 (+0.1)           230.5 / 230.6 (-0.2)
scan_out       16    221.4 / 221.4 (+0.2)           190.6 / 190.7 (-0.3)
st_code        3     248.1 / 248.1 (-0.0)           223.0 / 223.2 (-0.3)
st_slot        5     215.0 / 215.0 (+0.2)           197.0 / 197.2 (-0.2)
st_valid       1     304.1 / 304.2 (-0.1)           263.4 / 263.8 (-0.4)
============== ===== ============================== ==============================

The ``clk`` pin's capacitance is 7.362 fF in the SS view against 7.361 fF on
the block's clock net, and 8.281 fF against 8.281 fF at FF. All 639 pins of
both views have the directions of the RTL's port list. Each corner compared
2,548 arcs with 0 faults, and both failure cases failed as they must: the
hold arc of ``l2_ready`` scaled by 0.8 (64.7 ps in the view against 80.8 ps
in the block) and ``l2_valid`` turned into an input.

Not checked
-----------

* The register-file mark looks only at the worst path of each port, edge
  and check, not at every path.
* The ``clk`` arcs for tree latency, minimum period and pulse width, and
  the capacitance of the other input pins, are not compared.
* How a timer at the level above forms the load of an output pin (with or
  without the pin's own capacitance) was not tried, since no top exists yet.
* The failure cases run against the SS view only.
* The supply netlist was counted, not simulated or compared with the
  layout. The SPEF and SDC views were rebuilt but not checked here.

At the new outline
------------------

On the layout of run ``signoff_outline`` (commit ``22fdf1d``), ``make
views``, ``make check-views`` and ``make final-checks`` ran again. Every
view was rebuilt, and the comparison now finds every arc within 1.1 ps at
SS and 0.4 ps at FF, since every input's registers lie beside its pin and
the drift of ``dw_mask[0]`` to ``dw_mask[2]`` is gone:

.. code-block:: text

   Timing view check ss: clk capacitance 8.189 fF in the view, 8.189 fF in the block
     dw_mask      input      8  -29.4 / -29.3 (-0.2)         151.1 / 150.9 (+0.3)
     l2_data      output   256  447.0 / 446.2 (+0.8)         362.5 / 362.5 (+0.3)
     st_code      output     3  559.0 / 558.1 (+1.1)         478.6 / 478.4 (-0.2)
   Timing view check ss: 2548 arcs compared, 0 faults
   Timing view check ff: clk capacitance 8.878 fF in the view, 8.878 fF in the block
   Timing view check ff: 2548 arcs compared, 0 faults
   Abstract: tamarack_zc 117.180 x 175.770 um, 319 pins on the west edge, 320 on the east edge, 2 supply pins
   Abstract: supply netlist with 53554 cells, supply pins tied 53554 on VDD, 53554 on VSS
   Abstract check: 0 faults

Both failure cases failed the check as they must, and the final checks
passed 19 of 19. As before, no port's worst path starts or ends at a
register file, so no compared arc rests on the files' typical-only model.
