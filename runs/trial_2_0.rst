Trial at 909 ps
===============

The trial lays out the function of release 1.4 (ECO 2 folded into
``rtl/``, commit ``a1e71a6``) at 909 ps with the floorplan, spare groups
and settings of release 1.3 unchanged. Only the functional period differs:
``constraints/func.sdc`` takes it from ``CORE_PERIOD_PS``, which the
Makefile sets to 909. The run is ``make place global-route`` and then
``make final`` at four threads in one build folder, and ``make paths``
on its databases.

Synthesis and placement
-----------------------

Synthesis at 909 ps gave 41,545 cells and 10,278 registers, 9,337.6 um2
with the register files, and estimated the clock met by 4 ps (FLOW-040).
Release 1.3's synthesis at 1000 ps gave 41,367 cells.

======================================== ============ ============ ==========
Point of the flow                        WNS (ps)     TNS (ps)     failing
======================================== ============ ============ ==========
placement, before setup repair           -362.2       -3,274.3     70
placement, after setup repair            +17.7        0            0
clock tree, after its repair             +20.9        --           0
global route, before its repair          -29.7        -231.4       12
global route, after its repair           +21.2        0            0
routed, flow's report at SS              +29.4        0            0
======================================== ============ ============ ==========

The rows are the flow's own logs (``3_4_place_resized``, the clock tree
step, ``5_1_grt`` and ``build/flow/final/report.txt``). Placed timing after
repair is 17.7 ps positive, with scan flip-flops, clock gates, OCV and
uncertainty in, so it is inside the 5% of the period at which the RTL is
frozen. No timing line called for an RTL change, and the RTL of ``a1e71a6``
is the frozen RTL of release 2.0.

Setup repair at placement changed the threshold flavour of 15,582 cells,
sized 5,238 up and 2,974 down, removed 1,088 buffers and inserted 1,451. The SLVT share after it is
13.5% of cells, against 9.2% in release 1.3, and placed cell area is
8,132.4 um2.

Path families
-------------

``make paths`` times three databases. ``place_gp`` is the globally placed
netlist after slew repair, before setup repair, with placement estimates
and ideal clocks (63 failing endpoints against the flow's 70: the
script's slew repair is not the flow's step for step). ``cts_grt`` is the
database after the clock tree on a fresh global route, before the route
stage's repair (6 failing against the flow's 12). ``grt`` is the database
that detailed routing starts from. Each lists every endpoint within 45 ps
(5% of 909 ps) and the ten worst paths.

The families that the plan names, by their worst endpoint:

=========================================== ============ ============ ==========
Family (endpoint, main start)               place_gp     cts_grt      grt
=========================================== ============ ============ ==========
evictor's format choice at e+5              -362.2 (8)   +15.8        +24.8
(``u_lane.fits``, ``u_lane.depth``)
packer's atom muxing                        -78.6 (24)   -33.5 (6)    +24.0
(``u_packer.buffer``, evictor lanes)
plane store read into stored terms          -44.0 (21)   +32.1        +24.3
(``stored_row_s3``, ``u_plane_macro*``)
output ports ``l2_tile``                    -23.2 (4)    +38.7        +26.6
matcher fan-in (``slot_s4``)                -2.9 (1)     +25.5        +36.2
clock gate enables                          -2.7 (5)     +18.4        +26.7
(``l2_ready``, matcher planes)
matcher's S1 term of the incoming plane     +4.7         +39.0        +28.3
(``incoming_row_s2``, ``issue_plane``)
allocator's tile-state update               +19.5        over 45      over 45
(``state_clear_depth``, ``stage_slot``)
=========================================== ============ ============ ==========

Slacks are in ps, with the failing endpoints in parentheses. Before setup
repair the evictor's format choice is far the worst: 13 to 15 cells deep
and 2 to 3% wire, so it is bound by logic that sizing and faster flavours
can shorten, which the repair did. The packer's muxing from the evictor's
lanes is the one family still failing on the global routes before their
repair. None is wire-bound: the largest wire share among the worst paths
is 7.3%, on a two-cell output path.

Slack histogram of ``grt`` (endpoints within 45 ps):

::

      20 to     30 ps     14
      30 to     40 ps     85
      40 to     50 ps     48

The ten worst paths of ``grt``, with depth in cells, inverters and buffers
among them, the share of wire delay in the data path, and the data path
delay:

::

      slack depth inv+buf wire %  delay  start -> end
       24.0    18       8    3.6  746.7  u_evictor.gen_column[1].u_lane.depth[144] -> u_packer.buffer[4][192]
       24.3    22       2    1.1  841.0  u_plane_macro1.gen_64.u_macro/rdata_out[1] -> u_matcher.stored_row_s3[0][1][26]
       24.8    14       2    2.7  814.1  u_evictor.gen_column[3].u_lane.depth[63] -> u_evictor.gen_column[3].u_lane.fits
       26.4    18       8    3.6  746.7  u_evictor.gen_column[1].u_lane.depth[144] -> u_packer.buffer[3][192]
       26.6     2       2    7.3  305.8  u_packer.out_entry[27] -> l2_tile[22]
       26.7     4       2    1.3  673.6  l2_ready -> clockgate$_304/ENA
       26.8     4       2    1.3  673.5  l2_ready -> clockgate$_306/ENA
       28.3    25       2    0.9  781.8  u_decoder.issue_plane[33] -> u_matcher.incoming_row_s2[1][32]
       28.7    21       3    1.2  866.0  u_plane_macro1.gen_64.u_macro/rdata_out[1] -> u_matcher.stored_row_s3[0][0][25]
       29.3    21       3    1.2  866.0  u_plane_macro1.gen_64.u_macro/rdata_out[1] -> u_matcher.stored_row_s3[0][0][32]

The ten worst of ``place_gp``, before setup repair:

::

      slack depth inv+buf wire %  delay  start -> end
     -362.2    13       1    2.7 1212.0  u_evictor.gen_column[5].u_lane.depth[7] -> u_evictor.gen_column[6].u_lane.fits
     -342.0    15       3    2.1 1193.0  u_evictor.gen_column[4].u_lane.depth[34] -> u_evictor.gen_column[5].u_lane.fits
     -290.8    14       3    2.0 1141.0  u_evictor.gen_column[4].u_lane.depth[16] -> u_evictor.gen_column[4].u_lane.fits
     -227.4    14       2    1.3 1078.0  u_evictor.gen_column[2].u_lane.depth[39] -> u_evictor.gen_column[3].u_lane.fits
     -176.5    14       2    1.8 1027.0  u_evictor.gen_column[7].u_lane.depth[31] -> u_evictor.gen_column[7].u_lane.fits
      -78.6    11       2    3.0  907.4  u_evictor.gen_column[4].u_lane.depth[30] -> u_packer.buffer[3][183]
      -78.6    11       2    3.0  907.4  u_evictor.gen_column[4].u_lane.depth[30] -> u_packer.buffer[4][183]
      -78.6    11       2    3.0  907.3  u_evictor.gen_column[4].u_lane.depth[30] -> u_packer.buffer[1][183]
      -78.5    11       2    3.0  907.3  u_evictor.gen_column[4].u_lane.depth[30] -> u_packer.buffer[0][183]
      -78.5    11       2    3.0  907.3  u_evictor.gen_column[4].u_lane.depth[30] -> u_packer.buffer[2][183]

Register names are shortened by their ``$_DFFE_PP_`` suffix and pins.

Routed layout
-------------

``make final`` routed the trial with no router violation. The flow's report
(``build/flow/final/report.txt``):

::

    setup WNS / TNS, slow     29.4 / 0.0 ps
    hold WNS / TNS, fast      13.5 / 0.0 ps
    router violations            0
    cells                    51030 (without taps and fill), 3186 taps, 59715 fill and decap
    buffers                   5247, 1902 of them for hold, 582 in the clock tree
    cell area               8439.4 um2, macros 2621.7 um2

What failed
-----------

Global routing ended 44 tracks over the adjusted capacity on 44 gcell edges
before detailed routing, against release 1.3's 2 tracks on 2 edges. The
first pass had 114 edges over, most of them vertical at x 50 to 70 um and
y 100 to 110 um, where the matcher's last slice column meets the evictor's
band. Tracing the nets over those edges to their registers found the
evictor's atom gathering (``atom_index``, ``step``, ``plane_chosen``,
``tile_open``) and the read data of the sample register files. The placer's
congestion rounds explain part of the difference: in release 1.3 global
placement ran five rounds and brought the top 5% of vertical demand to
0.92 of the target, while the trial stopped after three at 1.05, because
the third round raised no density and placement reached its overflow
target first. The attempts on this overflow are in record Release 2.0
layout.
