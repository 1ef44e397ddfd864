Routing and hold margins
========================

Run ``margins`` is ``make final views final-checks scan-test equiv-final
test ir`` from an empty build folder in a clone of commit ``029f69e`` with
the changes below, on eight threads, and ``signoff run
signoff/tamarack_zc.toml --only slack,electrical,routing,grid,ir`` on its
layout. An earlier build of the same files gave the same final DEF, byte for
byte. The run takes up the two items that run ``signoff_first`` left
open. Global routing ended 6 tracks over its reserve on 5 gcell edges, and
hold at FF had 3.9 ps on the input path from ``dw_mask[0]``. Before is commit ``029f69e`` rebuilt, which gave the flow
figures of run ``signoff_first`` again. The router's own lines are in
``tools/logs/margins.txt``.

Overflow before detailed routing
--------------------------------

The first global route of the old layout went 49 tracks over on 49 gcell
edges. Of these, 32 were on M6, most over the two register-file columns,
where a gcell edge keeps 7 of its 9 M6 tracks at a 20% reserve and 3 or 4
where a stack of the file grid lands. After the repairs of the stage, the
flow's count ended at 5 edges. Four lay in the logic at x = 44 to 64 um and
y = 100 to 109 um, one over the east column at (97.5, 102.6) um, at the
mouth of the gap between the selector file and sample file 0-2. At that
height both columns send out their read data. Plane file 0 has its 64 read
pins at y = 104.9 to 110.9 um, and sample file 0-2, whose read nets cross
the west column on M6, has its own at y = 103.0 to 112.1 um.

Every M5-M8 stack of a file grid lands on M6 with a pad of 0.366 by
0.132 um. A route that crosses a column on M6 must pass each landing in its
way, so one landing closes its tracks for the whole column. Counted from the
grid, the landings closed 190 of the 2,359 M6 tracks over the west column
and 202 of 2,535 over the east one, 8% in each.

``flow/pdn_finish.tcl`` now removes the stacks of every second M8 strap of
each net over a file, with their M6 and M7 landings, and keeps the lowest
row. Each file strap then meets a stack of its net every 10.8 um instead of
5.4 um, and the connectivity check that follows still passes on both nets.
The drop rose from 1.45% to 2.31% on VDD, under the limit of 3%, and the
worst point stayed on the selector file. ``flow/global_route_setup.tcl``
keeps 15% of M6 in reserve instead of 20%.

The overflow before detailed routing fell from 6 tracks on 5 edges to 1
track on 1 edge. It is not zero. The edge left is at (57.6, 108.3) um, in the
band of plane file 0's read nets, and it has free tracks. Detailed routing
ended with no violation, after 10 passes where it took 7 before.

Hold at FF
----------

The port buffer of ``dw_mask[0]`` stands at (2.3, 46.2) um, beside its
register ``u_decoder.issue_mask[0]``, and 117 um from its pin at (0.1,
160.8) um, which the pin plan puts at the height of matcher lane 0. The
estimate at global route overrates such a wire. There the path read
19.8 ps at FF, with 51.5 ps in the buffer behind a slow edge. Once routed,
the buffer took 34.5 ps and the slack fell to 1.9 ps in the flow's report
and 3.9 ps at sign-off. No other input lost more than 5.2 ps between global
route and the routed layout. A register path repaired to 13 ps at global
route came out at 8.8 ps.

The repair now works in two steps. ``HOLD_SLACK_MARGIN`` in
``flow/config.mk`` rises from 10 ps to 13 ps, so that register paths keep
10 ps at FF after routing. ``flow/global_route_finish.tcl`` then repairs
hold once more on the global routes for the 14 inputs whose first cell
lies over 30 um from the pin (``INPUT_HOLD_REACH``). These are
``dw_mask[0]`` to ``dw_mask[3]``, ``dw_op``, ``dw_slot``, ``dw_valid``,
``rst_n`` and ``scan_en``, which the functional mode holds at 0. Each is
timed against a minimum input delay earlier by 0.16 ps for each um of that
reach (``INPUT_HOLD_PS_PER_UM``), 18 ps for ``dw_mask[0]``. The constraints
are read again afterwards, so the written constraints and
``constraints/func.sdc`` are unchanged. On the routed layout these inputs
keep 17.3 ps of hold or more at FF (29.7 ps from ``dw_mask[0]``) and
211 ps of setup or more at SS.

A repair of all inputs to 20 ps or 25 ps took 523 or 588 buffers, against
296 for the far inputs alone, and is not used.

Results
-------

Sign-off figures are from run ``signoff_first`` before and from the partial
sign-off of this run after. Flow figures are from ``make final``
(``flow/report_routed.tcl``) and ``make ir``.

=============================================== ============================= =============================
Figure                                          Before                        After
=============================================== ============================= =============================
overflow before detailed routing (flow count)   6 tracks on 5 edges           1 track on 1 edge
edges over the reserve after the first route    49                            35
router violations after detailed routing        0                             0
setup WNS at SS, flow / sign-off                43.1 / 47.5 ps                47.7 / 51.0 ps
hold WNS at FF, flow / sign-off                 1.9 / 3.9 ps                  10.5 / 10.2 ps
worst hold path at FF (sign-off)                ``dw_mask[0]`` to             ``u_decoder.issue_mask[2]``
                                                ``u_decoder.issue_mask[0]``   to ``issue_depth[127]/SI``
worst input-port hold at FF (flow)              1.9 ps, ``dw_mask[0]``        11.5 ps, ``dw_depth[125]``
static drop VDD / VSS (sign-off)                1.45% / 1.32%                 2.31% / 2.08%
static drop VDD / VSS (``make ir``)             2.23% / 1.19%                 2.44% / 2.11%
utilization                                     58.5%                         58.5%
cells / hold buffers                            52,229 / 2,654                52,586 / 3,125
signal wire (sign-off)                          654,873 um                    652,572 um
bit-slice registers beyond two rows             0 of 3,160                    0 of 3,160
global route / detailed route (wall)            6.2 / 11.3 s                  9.2 / 24.7 s
=============================================== ============================= =============================

The partial sign-off of this run ended as follows:

::

    PASS  grid         7 of 7 items passed, 29 s
    PASS  slack        36 of 36 items passed, 89 s
    PASS  electrical   13 of 13 items passed, 89 s
    PASS  routing      6 of 6 items passed, 153 s
    PASS  ir           2 of 2 items passed, 257 s
    figures: wire_length_um=6.5257e+05 period_ns=1 setup_slack_ns=0.050961 hold_slack_ns=0.010186
    SIGNOFF PARTIAL tamarack_zc (not signed off): 5 passed; not run: lock, design, bench,
      coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement,
      macros, antenna, power, drc, lvs, corners, parasitics, clocks, sdc, constrained,
      exceptions, rebuilt, levels, goals, faults, record

    hold/func/FF pass 0.010186 ns (at least 0), u_decoder.issue_mask[2]$_DFFE_PP_/QN to
      u_decoder.issue_depth[127]$_DFFE_PP_/SI
    drop/VDD pass 2.305 % (at most 3), 16.1 mV at u_selector_macro.gen_64.u_macro (96.142, 87.36)

Trials
------

Each trial was judged at global route, with the flow's stages run again
from the one that changed. "Base tree" is the placement and tree of
commit ``029f69e``. Setup slack and utilization are those of the global
route stage, and hold buffers count those added at that stage.

====================================== ============ =========== ========== ============ =======
Trial                                  Overflow     Setup (ps)  Hold (ps)  Hold buffers Util.
                                       (tracks /
                                       edges)
====================================== ============ =========== ========== ============ =======
commit ``029f69e``                     6 / 5        21.2        10.2       936          58.5%
stacks thinned on the base tree        2 / 2        20.9        10.3       924          58.4%
M6 10% over the columns, 20.8% else    3,209 / 870  24.8        10.1       1,012        58.5%
all inputs to 25 ps, base tree         9 / 8        21.2        10.2       1,524        58.8%
far inputs, base tree                  9 / 8        21.2        10.2       1,232        58.7%
far inputs, margin 13, base placement  11 / 11      15.5        13.0       784          58.7%
the same and M6 at 15%                 5 / 5        18.7        13.0       772          58.7%
stacks thinned, far inputs, margin 10  4 / 4        15.5        10.4       1,209        58.5%
the same, margin 13                    8 / 8        13.4        13.0       840          58.6%
the same, 10 at the tree, 13 after     6 / 6        15.4        13.0       1,325        58.6%
the same, margin 10, M6 at 15%         2 / 2        11.2        10.3       1,204        58.5%
the same, margin 10, M6 at 10%         1 / 1        15.4        10.6       1,218        58.6%
the same, margin 13, M6 at 15%         1 / 1        33.2        13.0       785          58.6%
====================================== ============ =========== ========== ============ =======

The region trial failed on the router's behaviour, not on the layout. A
region adjustment can only cut capacity, so M6 was set to 10% and a cut of
12% was put on M6 outside the columns. The gcell edges along each region's
boundary then kept 1 of their M6 tracks, and the route went 3,209 tracks
over. At 10% on the whole of M6, the router's estimate of the die above what
detailed routing can fill rose from 2.5% to 3.0% and its tightest area to
119%, so the flow stays at 15%. With the stacks thinned, routed with the
same flow, a margin of 10 ps left a register path at 8.8 ps at FF, and
13 ps left 10.5 ps.

The last row is run ``margins``. Two early runs, the thinned grid and a
placement density of 0.601, were placed by the trial script with both
corners loaded, which the flow does only from the tree on. Their placements
differed from the flow's, and one of them went 125 tracks over. They are
left out of the table.

You can repeat a trial at global route alone with ``make global-route``,
which reruns only that stage from the tree's database and prints the
flow's count.

.. image:: margins.png
   :width: 400

The picture, drawn by ``make final``, is the routed block of this run.

Not checked and weak points
---------------------------

* The overflow gate before detailed routing is still not met. One edge
  remains one track over, in the band of plane file 0's read nets.
* Only the checks slack, electrical, routing, grid and ir of the sign-off
  ran. DRC, LVS, antenna, power and the function checks did not run on this
  layout, so the thinned stacks have not been through the DRC deck.
* Hold at FF is 10.2 ps at sign-off, only 0.2 ps above the 10 ps that the
  block must keep. Flat timing at the top was not run.
* The reach rule for inputs rests on one path, ``dw_mask[0]``. An input
  under 30 um from its first cell gets no extra margin. The pin of
  ``dw_mask[0]`` still lies over 100 um from its port buffer.
* The drop rose by 0.86 points on VDD. It is static, on the workload's
  activity, with 2 mW added to each file.
* The detailed router took 24.7 s instead of 11.3 s.
* ``README.rst`` still gives the figures of run ``signoff_first``, since no
  whole sign-off ran on this layout.
