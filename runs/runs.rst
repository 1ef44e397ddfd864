Runs
====

Each row is a run of the flow that decided something. A record with the
run's cause, fix and figures stands beside this table.

============================ ========================================== ===========================================
Run                          What it tried                              Outcome
============================ ========================================== ===========================================
``first_synthesis``          first synthesis of the full RTL            43,952 cells, 10,110 registers,
                                                                        9,318.6 um2; outline fixed at
                                                                        114.05 x 170.91 um
                                                                        (record: First synthesis of the full RTL)
synthesis effort             default and high effort from one RTL       high: 10% fewer cells, WNS -10.0 ps
                                                                        against -31.2 ps, less overflow; kept
                                                                        (record: Synthesis effort)
bit slices on a stand-in     slice registers freed after global         276 of 1,120 beyond two rows; held
                             placement                                  through legalization since
                                                                        (record: Bit-slice placement)
``columns``                  register files in two columns facing       1,461 tracks of global-route overflow,
                             west                                       WNS -20.1 ps; kept
                                                                        (record: Register-file arrangement)
``ladder``                   register files in turned pairs around      2,569 tracks of overflow, WNS -89.5 ps;
                             west-running channels                      dropped (record: Register-file arrangement)
grid over the files          M6 kept off the files by obstructions      east column's VDD cut off; M6 straps
                                                                        now cut back after the grid is built
                                                                        (record: Power grid over the register files)
setup repair                 setup repair after placement's sizing      WNS from -173.5 ps to -6.8 ps on one
                                                                        netlist; kept
                                                                        (record: Setup repair after placement)
``placed``                   ``make`` with the chosen floorplan,        WNS -6.8 ps, TNS -12.1 ps, 54.7%
                             high-effort synthesis and setup repair     utilization, early sign-off PARTIAL
                                                                        (record: Placed layout)
``lane_count``               synthesis with LANES = 8 and LANES = 4     41,264 against 40,799 cells; 8 kept
                                                                        (record: Lane count)
``routed``                   scan chains, clock tree, routing and GDS;  overflow 1,546 to 199 tracks, 0 router
                             bit slices in every other row, a packer    violations, setup 48.0 ps at SS, hold
                             region tried and dropped                   6.0 ps at FF, sign-off PARTIAL with
                                                                        5 checks passed (record: Routed layout)
``signoff_first``            a grid of four M5 straps over each file,   drop 3.98% / 4.08% to 1.45% / 1.32%, M6.W.2
                             M8 every 5.4 um, two-row stacks, no M6     markers 121 to 0, overflow 199 to 6 tracks;
                             straps, 20% M6 reserve at global route,    whole sign-off failed on the record alone,
                             then a whole sign-off                      then PASS with ``--record``
                                                                        (record: First whole sign-off)
``margins``                  file stacks at every other M8 strap, 15%   overflow before detailed routing 6 to 1
                             M6 reserve, hold margin 13 ps and more     track, hold at FF 3.9 to 10.2 ps, setup
                             for inputs far from their first cell       51.0 ps, drop 2.31% / 2.08%, partial
                                                                        sign-off PARTIAL with 5 checks passed
                                                                        (record: Routing and hold margins)
``signoff_margins``          whole sign-off of the ``margins`` layout,  PASS with ``--record``; setup 51.0 ps,
                             with the ``directed`` testbench run, then  hold 10.2 ps, drop 2.31% / 2.08%
                             ``make signoff`` from a clean clone        (record: Whole sign-off of the margins
                                                                        layout)
``views``                    views rebuilt with a netlist with supply   every arc within 3.4 ps at SS and 1.5 ps
                             pins, and each Liberty view compared with  at FF; output arcs carry no derate
                             the block's own timing                     (record: Timing views against the block)
``outline_inputs``           die of 1.5 : 1, input registers and clock  overflow before detailed routing 7 to 0
                             gates held beside their pins, wider        tracks; detailed routing 678 violations
                             evictor band, M6 reserve 10%               at the west column's pins (record:
                                                                        Outline and input registers)
``pin_tracks``               west file column stepped to an M3 track    detailed routing 0 violations, overflow
                             through its pins, clock gates held         1 track; hold at FF 9.9 ps at 13 ps of
                             through the tree, hold repaired to 14 ps   repair, 10.4 ps at 14 ps (record:
                                                                        Outline and input registers)
``signoff_outline``          whole sign-off of the ``pin_tracks``       PASS with ``--record``; setup 35.2 ps,
                             layout, then ``make signoff`` from a       hold 11.3 ps, drop 2.49% / 2.13%
                             clean clone                                (record: Outline and input registers)
``release_1_0``              ``make signoff`` and ``signoff run         both PASS on commit ``08f4949``
                             --release`` from clean clones              (record: Release 1.0)
``account_1_0``              cell and power accounting of release 1.0   13,230 cells added and 940 removed, among
                             from run ``signoff_release``               them 3,893 hold buffers; the 1,644 buffers
                                                                        behind clock gates draw 4.04 of 60.88 mW
                                                                        (record: Power and cell accounting of
                                                                        release 1.0)
``ci_idle``                  ``.ci/run`` on an idle machine, commits    1,628 s before; mutants and faults moved
                             ``7a7c7cb`` and ``0dd9219``                to ``make signoff``; 857 s after, with one
                                                                        case failing early (record: CI time)
``P1`` to ``P12``            clock gates driving their registers, scan  P11 kept: 486 tree and 1,740 hold buffers,
                             chains by clock gate, HB cells, tree skew  16.21 mW and 8,268.9 um2 of standard cells,
                             bound and slew aim, gate sizing            1 edge of overflow (record: Power and area
                                                                        recovery)
``A1`` to ``A3``             placement swelling, a second full global   3 to 6 edges of overflow, none zero
                             route, M3 and M5 reserves at 20%           (record: Power and area recovery)
``signoff_recovery``         whole sign-off of P11 with ``--record``    PASS, 29 checks, lock and goals included;
                             on a clean build of ``1df4909``, then      setup 34.4 ps, hold 10.8 ps, 58.32 mW
                             ``make account``                           (record: Power and area recovery)
``release_1_1``              ``make signoff`` and ``signoff run         both PASS with 30 checks, lock and record
                             --release`` from clean clones of           included (record: Release 1.1)
                             ``845e43a``
``eco1_trial``               the ECO's stage on the routed database of  16 cells added, 8 removed, 0 moved, 48
                             1.1 and two partial sign-offs of the ECO   nets rerouted; setup 34.2 ps, hold
                             configuration                              10.8 ps, 16.215 mW (record ECO 1)
``ci_1_2``                   ``.ci/run`` on an idle machine with the    all 10 steps in 1,021 s (record CI time)
                             mutants check back, commit ``8a00ebe``
``signoff_eco1``,            ``signoff run --record`` of both           both PASS, 30 and 29 checks; ECO: setup
``signoff_base_1_2``         configurations on a clean build of         34.2 ps, hold 10.8 ps, 16.215 mW, 16 cells
                             ``8a00ebe``                                added, 48 nets rerouted (record ECO 1)
``release_1_2``              ``make signoff`` from a clean clone and    both configurations PASS (30 and 31
                             ``signoff run --release`` of the ECO's     checks), all 12 steps; release bars PASS
                             configuration, ``b7f6696``                 with 31 checks (record: Release 1.2)
``mutant_proofs``            ``make mutant-proofs`` on commit           two proved at all 79,013 points in 49
                             ``65e8ab6``: the four surviving mutants    minutes each, two not proved (record Mutant
                             against the RTL, register by register      proofs)
``mutant_case``              the caught mutant ``mutant_plane_slot_``   proof fails with 5,810 of 79,013 points
                             ``zero`` alone with the mended proof       unproven in 3,027 s, so the case passes
                             script, commit ``89c5103``                 (record Mutant proofs)
``spares_trials``            spare groups fixed before global           sites off the grid (DPL-0006), a tie net
                             placement on the folded RTL: two-row       named as its cell, 15-cell groups with
                             groups, then groups of 15 logic cells      9 edges of overflow and hold 9.1 ps at FF
                                                                        once routed (record: Release 1.3 layout)
``crossing_relief``          density cap of 35% where the matcher's     9 edges moved west, none cleared; dropped
                             and evictor's slices meet, during global   (record: Release 1.3 layout)
                             placement
``layout_1_3``               groups of ECO 1's 16 cells, 475 spare      2 edges of overflow, 0 router violations,
                             cells, hold repaired on the extracted      setup 34.1 ps, hold 13.2 ps (flow's
                             wires after detailed routing               report); kept (record: Release 1.3 layout)
``clock_spacing``            the tree's nets at default spacing on      1 edge of overflow; not kept (record:
                             ``layout_1_3``                             Release 1.3 layout)
``signoff_1_3``              ``signoff run --record`` on a clean build  PASS, 29 checks, lock, goals and nine
                             of ``919a3d3``                             faults included; setup 37.6 ps, hold
                                                                        12.7 ps, 16.531 mW, 8,302.6 um2 (record:
                                                                        Release 1.3 layout)
``ci_1_3``                   ``.ci/run`` on an idle machine, commit     all 9 steps in 989 s (record CI time)
                             ``a178ef9``
``release_1_3``              ``make signoff`` from a clean clone and    both PASS with 30 checks, lock and record
                             ``signoff run --release``, ``e154754``     included; all 10 steps (record: Release
                                                                        1.3)
``eco_trials``               two ECOs through the generic targets on    ``trial`` stopped in the cone finder (a
                             the new layout, patches not committed      wire both RTLs hold); ``undo`` to GDS,
                                                                        proved equal, after the sweep was mended
                                                                        (record: Release 1.3)
``eco2_route_trial``         the changed nets of a trial binding of     23 nets routed on M2 to M5 beside 55,062
                             ECO 2 routed with every other net held     held nets, 255.9 um added, 0 router
                             as special wiring, old wires fixed         violations, no new rule-check violation
                                                                        (record: Held-net route of the ECO 2
                                                                        trial)
``eco2_trials``              ECO 2 through ``make eco-final`` with the  the cut stopped on a net that both gains
                             metal-only mode, before two fixes of the   and loses pins; then new M6 wire 32 nm
                             held route                                 from a clock net of a 64 nm rule, which
                                                                        the splice step failed (record ECO 2)
``eco2_layout``              ``make eco-final ECO=eco2`` in a clean     4 spares of g00, 33 pins moved, 15 nets
                             build of ``ed099d0``                       routed on M2 to M6 with 130.3 um added,
                                                                        0 router violations, no hold buffer
                                                                        (record ECO 2)
``signoff_1_4``              ``signoff run --record`` of the ECO 2      PASS, 30 checks, lock, frozen, goals and
                             configuration on the clean build of        twelve faults included; setup 37.6 ps,
                             ``ed099d0``                                hold 12.7 ps, 16.532 mW, 8,302.6 um2, 15
                                                                        nets rerouted (record ECO 2)
``release_1_4``              ``make signoff`` from a clean clone and    base PASS with 30 checks, ECO 2 with 31,
                             ``signoff run --release`` of ECO 2,        lock and record included; all 15 steps
                             ``5fea08a``                                (record: Release 1.4)
``ci_1_4``                   ``.ci/run``, commit ``d65d164``, the last  all 9 steps in 906 s (record CI time)
                             7 minutes of a ``make signoff`` beside it
``trial_2_0``                the RTL of release 1.4 at 909 ps on the    placed +17.7 ps after repair, RTL
                             floorplan and settings of release 1.3      frozen; routed +29.4 ps, 44 tracks over;
                                                                        cell power 18.74 and 17.06 mW, over both
                                                                        goals (records Trial at 909 ps, Release
                                                                        2.0 layout)
``inflation_coef``           stronger cell inflation in the placer's    61 tracks over on 61 edges; dropped
                             congestion rounds, on the trial            (record Release 2.0 layout)
``check_overflow``           congestion rounds from a placement         4 tracks over, 39 router violations at the
                             overflow of 0.4, on the trial              east file column's pins; dropped
                                                                        (record Release 2.0 layout)
``recover_power``            power recovery on the global routes, on    no cell changed; dropped
                             the trial                                  (record Release 2.0 layout)
``leaf_slew``                the tree's slew aim at 70 ps, on the       17.82 mW at 909 ps, setup +10.7 ps;
                             trial                                      not kept (record Release 2.0 layout)
grid runs 1 and 2            six M5 straps over each file, VDD or VSS   run 2 kept: 2.14% VDD, 1.85% VSS,
                             first                                      17.91 mW, 49 tracks over
                                                                        (record Power grid at 1.1 GHz)
``eco_probe_2_0``            ``make eco-probe`` on the trial's layout   all steps PASS in 545 s (verification,
                                                                        section ECO stage tests)
``signoff_2_0_1g1``,         ``signoff run --record`` of both grades    PASS, 29 checks each; setup +28.1 and
``signoff_2_0_1g0``          on the layout of ``92cfbfd``               +119.1 ps, hold +11.7 ps, 17.91 and
                                                                        16.30 mW, 8,310.8 um2 (record Release
                                                                        2.0 layout)
``rel_1_4_at_909``           the routed base layout of release 1.4      setup -56.9 ps at SS on 398 endpoints,
                             (``5fea08a``) in the flow's report with    against +34.1 ps at 1000 ps (record
                             the constraints of 2.0 at 909 ps           Release 2.0)
``release_2_0``              ``make signoff`` from a clean clone and    both grades PASS with 30 checks, lock and
                             ``signoff run --release`` of the 1.1 GHz   record included; all 13 steps; release
                             grade, ``56ac9f0``                         bars PASS (record: Release 2.0)
``ci_2_0``                   ``.ci/run``, commit ``56ac9f0``, beside    all 9 steps in 1,417 s; alone afterwards
                             the two release runs                       in 907 s (record CI time)
``wide_rows``                the derivative's files in two rows of      361 tracks of overflow on 316 edges in
                             five, evictor lanes in the channel         the evictor's lanes; rows kept over
                                                                        stacks (record Wide outline trial)
``wide_stacks``              sample files in columns of two, plane and  1,297 tracks on 872 edges, 6 failing
                             selector files west of them                endpoints at global route; dropped
                                                                        (record Wide outline trial)
``wide_evictor_west``        the evictor west of the files in the       15 tracks on 15 edges; 642 router
                             matcher's bands, 20 um band                violations at the first sample files'
                                                                        pins (record Wide outline trial)
``wide_mouth_15``            a 15 um cell-free strip at the channel's   18 tracks on 18 edges, all in the
                             mouth                                      evictor's band; not kept alone
``wide_evictor_30``          the evictor's band 30 um wide, with the    3 tracks on 3 edges; 635 router
                             15 um mouth                                violations at the same pins
``wide_m5_clear``            files stepped until no M5 track runs       1 track on 1 edge, no router violation
                             inside their pins                          (record Wide outline trial)
``wide_mouth_25``            the mouth 25 um wide; kept                 no overflow before detailed routing, no
                                                                        router violation (record Wide outline
                                                                        trial)
``signoff_2_1_wide``         ``signoff run --record`` of the            PASS, 29 checks; setup +35.3 ps, hold
                             derivative's configuration on the layout   +11.8 ps, 15.82 mW, 8,233.6 um2, drop
                             of ``ac56d9b``'s flow                      1.48% (record Wide outline trial)
``ci_2_1``                   ``.ci/run``, commit ``991f045``, idle      all 12 steps in 883 s (record CI time)
``release_2_1``              ``make signoff`` from a clean clone and    all three configurations PASS with 30
                             ``signoff run --release`` of the           checks; all 19 steps; release bars PASS
                             derivative, ``02e527d``                    (record: Release 2.1)
``reset_assertions``         the reset run's one-cycle reset with an    fails on release 2.1's RTL at the
                             atom held, a one-edge power-up reset in    evictor's "atom held" and at seven checks
                             four states and 400 random two-state       at power-up; passes on the mended RTL;
                             starts, on the RTL before and after the    115 of 400 random starts fire at the
                             mended assertions                          first edge (record Assertions after a
                                                                        one-cycle reset)
``equiv_2_1_mended``         the mended RTL of ``ab61cfa`` against the  EQUIVALENT for both outlines (record
                             final netlists of ``02e527d``, rebuilt     Assertions after a one-cycle reset)
``ci_b81261d``               ``.ci/run``, commit ``b81261d``, idle,     all 12 steps in 470 s (record CI time)
                             another machine
``signoff_ab29cf5``          ``make signoff`` from a clean clone of     all three configurations PASS with 30
                             ``ab29cf5``                                checks, all 19 steps, release 2.1's
                                                                        figures, every stage's DEF unchanged
                                                                        (record Assertions after a one-cycle
                                                                        reset)
============================ ========================================== ===========================================

Figures by run
--------------

Setup (WNS, TNS) is at SS in the functional mode and hold at FF; the
placement runs are timed with ideal clocks, and synthesis rows give the
synthesis estimate. Overflow is in global-route tracks, DRC counts markers
of rules that stock blocks do not break, and area is the standard cells'
(the register files add 2,621.7 um2). A dash marks a figure that the run did
not make.

================= ============ ========= ========= ========= ========== ===== ===========
Run               Stage        WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Area (um2)
================= ============ ========= ========= ========= ========== ===== ===========
first_synthesis   synthesis    -64       --        --        --         --    6,696.9
columns           placement    -20.1     -47.1     +17.0     1,461      --    --
ladder            placement    -89.5     --        --        2,569      --    --
placed            placement    -6.8      -12.1     --        1,340      --    --
lane_count        synthesis    +1        --        --        --         --    6,689.6
routed            sign-off     +48.0     0         +6.0      199        121   8,689.1
signoff_first     sign-off     +47.5     0         +3.9      6          0     8,679.9
margins           sign-off     +51.0     0         +10.2     1          --    --
signoff_margins   sign-off     +51.0     0         +10.2     1          0     8,697.2
outline_inputs    global route +27.8     --        --        0          --    --
pin_tracks        routed       +32.9     0         +10.4     1          0     8,888.7
signoff_outline   sign-off     +35.2     0         +11.3     1          0     8,795.8
P7                sign-off     +38.8     0         +12.2     6          --    8,219.8
P11               routed       +25.4     0         +11.8     1          0     8,268.9
signoff_recovery  sign-off     +34.4     0         +10.8     1          0     8,268.9
signoff_eco1      sign-off     +34.2     0         +10.8     1          0     8,269.6
spares_trials     global route --        --        --        9          --    --
crossing_relief   global route --        --        --        9          --    --
layout_1_3        routed       +34.1     0         +13.2     2          --    --
clock_spacing     global route --        --        --        1          --    --
signoff_1_3       sign-off     +37.6     0         +12.7     2          0     8,302.6
eco2_layout       routed       +34.1     --        +13.1     --         --    --
signoff_1_4       sign-off     +37.6     0         +12.7     2          0     8,302.6
trial_2_0         routed       +29.4     0         +13.5     44         0     8,439.4
check_overflow    global route +15.7     --        +14.1     4          --    --
leaf_slew         routed       +10.7     0         +12.9     36         0     8,412.7
signoff_2_0_1g1   sign-off     +28.1     0         +11.7     49         0     8,310.8
signoff_2_0_1g0   sign-off     +119.1    0         +11.7     49         0     8,310.8
rel_1_4_at_909    routed       -56.9     -7,614.4  +13.2     --         0     8,395.5
wide_rows         global route +12.3     --        +14.0     361        --    --
wide_stacks       global route -28.8     --        +14.0     1,297      --    --
wide_evictor_west routed       --        --        --        15         642   --
wide_mouth_15     global route +12.5     --        +14.0     18         --    --
wide_evictor_30   routed       --        --        --        3          635   --
wide_m5_clear     routed       +31.4     0         +13.1     1          0     8,324.3
wide_mouth_25     routed       +28.5     0         +12.4     0          0     8,299.4
signoff_2_1_wide  sign-off     +35.3     0         +11.8     0          0     8,233.6
================= ============ ========= ========= ========= ========== ===== ===========
