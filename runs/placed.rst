Placed layout
=============

Run ``placed`` is ``make`` on the RTL as it stood at the end of this work
(40,132 cells after synthesis, 10,140 registers, with the evictor's
residual module): synthesis at high effort, the floorplan with the register
files in two columns, the scan swap, taps and grid, bit-slice placement,
global placement, repair of slew, load and setup, and legalization. A full
rebuild takes about a minute on four threads, and rebuilds of one RTL gave
the same figures. Timing is at the slow corner with the scan flip-flops,
clock gates, derates and uncertainty of ``constraints/func.sdc``, and with
ideal clocks, since no tree is built yet.

Figures
-------

======================================= ================================
Figure                                  Value
======================================= ================================
setup WNS / TNS, functional mode        -6.8 ps / -12.1 ps
failing endpoints                       2 (one register, D and SI)
setup WNS, shift mode                   +3,663.6 ps
hold WNS, ideal clocks                  +17.0 ps
core                                    114.05 um x 170.91 um
utilization (cells, taps, macros)       54.7%
cells without taps                      47,214 (3,198 taps)
scan flip-flops (SDFH)                  10,140
clock gates                             1,517
buffers                                 2,547
SLVT share of the cells                 17.9%
cell area / register-file area          8,043.3 um2 / 2,621.7 um2
bit-slice registers off their sites     0 of 3,152
M7 shapes in the reserve bands          0 of 1,152
global-route overflow                   1,340 tracks, 6.7% of the die
setup WNS / TNS on global routes        -30.8 ps / -93.2 ps
static drop (typical, default activity) 1.65% VDD, 1.64% VSS at 24.7 mW
======================================= ================================

The WNS meets the target of -50 ps for placement. Utilization rose from the
outline's 48% to 54.7% with the scan swap (SDFH is 25% wider than DFFHQN),
the taps and the buffers of repair, less the cells that high-effort
synthesis saved after the outline was fixed.

.. image:: placed.png
   :width: 450

The picture shows the cells and register files without the grid
(``flow/picture.tcl``, run by ``make place``). The input registers and
decoder hug the west pins, the matcher's lane slices show as upright columns
of registers between x = 10 and 62 um, and the evictor's column lanes stand
against the west column of files. The channel between the two columns holds
no rows, and the packer fills the east strip. The south-west corner is
sparse, as only the lanes' own pins lead there.

Worst paths
-----------

========================================================= ======= =========
Path                                                      Slack   On global
                                                                  routes
========================================================= ======= =========
``u_evictor.gen_column[1].u_lane.depth[6]`` to            -6.8    -30.8
``u_evictor.format[0]``
the same start to ``u_evictor.format[1]``                 +7.9    -15.5
``u_plane_macro0`` read data to                           +47.6   +36.8
``u_matcher.stored_row_s3[0][1][32]``
========================================================= ======= =========

The evictor's format choice, which judges the whole eviction buffer in one
cycle (cycle e+5 of the specification's eviction timeline), is the only
path that fails. It runs from a column lane's depth register through the
residual adders, the range test and a wide AND of all columns' results, 14
cells in all after repair. It has the most logic of any path, not the
longest wires, so the evictor's RTL has to shorten it, and the clock tree's
skew will move it either way. Next come the plane store's read data, which
the matcher adds into the stored planes' row terms in S2 with no register
between (240 ps of it is the macro's derated read delay), and, on earlier
RTL, the allocator's one-cycle S5 update of all 32 slots' reference masks
(record Synthesis effort).

Congestion sits in the middle of the core, at x = 40 to 80 um and y = 40 to
120 um, worst at x = 50 to 70 um. The placer has spread the allocator's tile
state (2,080 registers) over x = 0 to 50 um, under the matcher, and put 820
of the packer's 2,355 registers between x = 40 and 80 um, far from its east
strip, so the tile state's 32-way choice and the atom bus cross the middle of
the block. 6.7% of the die is above what detailed routing can fill. Regions
for the tile state (x = 62 to 80 um of the plan) and the packer would be the
next step if detailed routing fails there.

Early sign-off
--------------

``signoff run signoff/tamarack_zc.toml --early build/flow/place/tamarack_zc.def``
returned SIGNOFF PARTIAL, the best verdict of an early run:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 80 s
    PASS  constrained  19 of 19 items passed, 80 s
    PASS  sdc          20 of 20 items passed, 81 s
    figures: timed_endpoints=46990 exceptions=2 excepted_endpoints=0

The two exceptions are the case analyses on ``scan_en`` in the two modes.

The flow's own checks were each seen to fail on a damaged copy of this
layout (``make test``, 4 passed): a slice register moved four rows, an M7
strap in a reserve band, a latch left for the scan swap and a port that the
pin plan does not know.

Not checked
-----------

* The scan chains are not stitched: each SI pin joins its own D net, so SI
  endpoints time like D, and ``scan_out`` is still tied low in the RTL.
* Global routing overflows by 1,340 tracks, and detailed routing was not
  run.
* The IR figures use the timer's default activity, not the workload.
* Hold, the clock tree, its latency and the port budgets against the mean
  arrival are for the stages after placement.
* The equivalence of the synthesized netlist with the RTL was not checked by
  this flow.
