Tamarack-ZC verification
========================

The block is verified against the interface description by a sequential
reference model and a self-checking testbench that sees only the ports. The
sign-off command then runs the same testbench on the RTL, on the synthesized
netlist and on the final netlist, measures coverage, draws mutants and
plants the deliberate bugs of ``tests/cases``. This page says what each part
checks and what it leaves out.

Reference model
---------------

``tb/tamarack_zc_model_pkg.sv`` applies each accepted packet alone, in stream
order, and gives its status, atoms or reply. It keeps the six-packet window
of the recent-plane rule, and it decodes every evicted tile's atoms back to
its depths and compares them with the tile, so every eviction checks the
formats losslessly. STALLS is the only figure that depends on timing, and the
model leaves it to the testbench.

Testbench
---------

``tb/tamarack_zc_tb.sv`` drives the ports only. Every run compares each
status, atom and reply with the model, in order. It also keeps its own copy
of each tile and its own counters, so a fault of the model shows too. At the
ports it checks that a write's or clear's status arrives within 8 edges and
an evict's within 6 edges of ``dw_ready`` rising behind it, that ``l2_*``
hold while stalled, that nothing is transferred in reset, that ``dw_ready``
rises within 4 edges of the reset's end, and, in four states, that no control
output is unknown once the reset has acted. Each run ends by draining,
evicting every open tile and reading all registers.

A configuration packet moves on only when the atom buffer is empty and no
earlier reply is on its way to it, so every earlier atom or reply is then in
the two-entry skid buffer or has already left. The testbench therefore
checks, at the first edge after a configuration packet that samples
``dw_ready`` high, that earlier packets still owe at most two atoms or
replies on ``l2_*``. While ``l2_ready`` is held low nothing leaves, so a
configuration packet that moves on too early shows as a third owed entry,
even though the replies still leave in order. Each run prints how many
configuration packets it checked this way and the most that were owed.

============================ =================================================
Run                          Adds
============================ =================================================
``workload``                 the sustained workload; prints ``lanes`` and
                             ``samples_per_kcycle`` and fails under 95%
``hazard``                   same-tile bursts, planes that agree at some
                             samples 1 to 8 packets apart (mostly 6 and 7),
                             an evict followed at once by a reopening write,
                             clears of open tiles
``ops``                      every command and register, all eight enable
                             settings against six tile shapes, evicts of empty
                             slots, a changed CLEAR_DEPTH, counter clears,
                             depths one bit away from a plane's value
``backpressure``             random ``l2_ready`` and two 300-cycle stalls
                             with evicts and configuration packets queued,
                             then configuration packets back to back under a
                             held ``l2_ready``, a reset while the fourth one
                             waits, and six more offered from the first cycle
                             after the reset
``reset``                    resets in mid-traffic and mid-tile, with a
                             packet offered in the first cycle after the
                             reset, and after each an evict of an empty slot
                             and a read of ERRORS as ``dw_ready`` rises; last
                             a one-cycle reset with ``l2_ready`` held low,
                             while an evict's atom waits for a full atom
                             buffer and the next evict waits in S0
``reopen``                   the three tiles that must leave as one plane atom
``directed``                 writes and configuration packets queued behind
                             evicts that wait for ``l2_ready``, evicts
                             followed by a reopening packet after 0 to 6 idle
                             cycles, a tile's second selector word rewritten
                             at once after its evict, and writes to tiles
                             whose raw or clear samples lie in other blocks
                             (design review items R18 to R21); evicts of
                             empty slots behind held atoms and right behind
                             the evict that emptied the slot, each followed
                             by a read of ERRORS (R28)
``random`` (seeds 1 to 3)    random mixes with resets and back-pressure
============================ =================================================

The ten runs take about 40 s of build and well under a second of
simulation in Verilator. The sustained workload gives 7,675 samples a
kilocycle with eight lanes, 95.9% of the lane rate.

Sign-off function checks
------------------------

============= ========================================================= ==========
Check         Result                                                    Where
============= ========================================================= ==========
bench         all ten runs pass (run ``signoff_eco1`` of release 1.2;   CI
              run ``signoff_1_4`` passed them on ECO 2's patched copy,
              which the current files equal)
coverage      100% of lines and branches (run ``signoff_eco1``)         CI
mutants       28 of 30 caught over all modules (2 more proved           CI
              equivalent), 18 of 20 in control (run ``fn``, and CI of
              ``e15188f``), and the same shares in run ``signoff_eco1``
gatesim       every run on the synthesized and the final netlist, from  whole run
              three random starts and from all ones
faults        eleven deliberate bugs in twelve entries (section         whole run
              Deliberate bugs)
============= ========================================================= ==========

Two configurations judge the one layout of release 2.0,
``signoff/tamarack_zc_1g1.toml`` for the 1.1 GHz grade and
``signoff/tamarack_zc.toml`` for the 1.0 GHz grade, and a third,
``signoff/tamarack_zc_wide.toml``, the wide derivative of release 2.1 at
1000 ps. They share the RTL, testbench and fault list. Their design files differ in the clock period
alone (``designs/tamarack_zc_1g1.json`` gives 0.909 ns), so that the
workload's power is taken at each grade's period. CI runs bench, coverage
and mutants with the 1.1 GHz grade's configuration, and ``make signoff``
runs every check with all three. Release 1.1 had moved the mutants check out of
CI to save its 465 s; release 1.2 puts it back and keeps CI near
20 minutes by leaving the clock tree, routing, GDS and views to ``make
signoff`` (record CI time). The faults check runs in the whole sign-off
alone.

The sign-off simulates each mutant on the design as Yosys writes it, with
no assertions, so a mutant is caught only by what the testbench sees at the
ports. Run ``mut0``, on the testbench before the configuration check above,
caught 28 of 30 over all modules and 17 of 20 in control. The decoder's count
of replies on their way to the packer (``reply_on_way``), cleared in every
cycle outside reset, survived there. A second configuration packet then
moved on before the first one's reply had reached the packer, and the replies
still left in order. In run ``fn`` the ``backpressure`` run catches it, where
a configuration packet moved on while three earlier atoms or replies were
still owed. The draw was the same in both runs.

The four mutants left were each judged unobservable at the ports by
reasoning. ``make mutant-proofs`` compares each with the RTL register by
register (record Mutant proofs): two are proved, and two stay judged by
reasoning alone.

=========================================== =============================================== ======================
Mutant (patch in ``tests/cases``)           Why the ports cannot see it                     Proof (run
                                                                                            ``mutant_proofs``)
=========================================== =============================================== ======================
``wen_in`` of sample group 0 macro 0 stuck  The write clock comes through a gate enabled by proved, with
at 1 (``mutant_wen_stuck``)                 the same write enable, so the macro sees an     ``scan_en`` at 0
                                            edge only when the enable is high and writes
                                            the same words.
test enable of that macro's write clock     The write clock then runs in every cycle, but   proved
gate stuck at 1                             the macro writes only while its own ``wen_in``
(``mutant_write_test_stuck``)               is high, which is the unchanged write enable.
                                            Only clock power changes.
S0 block field (``issue_block``) loaded in  A write or clear is loaded on its acceptance    not proved
every cycle (``mutant_issue_block_load``)   edge either way and uses the block only in the
                                            next cycle, its S1, where every user is
                                            qualified by ``issue_valid``. The packets that
                                            wait in S0 (evicts and configuration packets)
                                            carry the block on, but only a write's block is
                                            used.
evictor's ``differential_allowed`` loaded   Its inputs are the differential enable and the  not proved
in every cycle                              plane test on the evicted tile's state. The
(``mutant_differential_allowed_load``)      state is loaded only in an evict's S5, and one
                                            evict runs at a time, while a configuration
                                            packet waits until the evictor is idle. From
                                            the choice step to the last atom the register
                                            therefore reloads the value that it holds.
=========================================== =============================================== ======================

The proof reads both copies of the RTL in Yosys, pairs every register and
port by name, and proves each pair from its fan-in over one or two cycles.
It passes only when every pair is proved.
Both copies start in the same state, and ``scan_en`` is held at 0, as in
the sign-off's simulations. With ``scan_en`` high the first mutant writes
its macro in every cycle, so its proof holds in function mode only. The
clock gates and register files come from ``scripts/mutant_models.v``, in
which a gate passes its enable on in place of a clock, because the proof
takes one step a cycle and does not follow clock pins.

The other two mutants change a register that the RTL leaves holding an old
value while nothing uses it, so that register is left out of the
comparison. Every register fed from it must still be proved, and some of
them differ too:

* with ``issue_block`` loaded in every cycle, the matcher's ``block_s2``
  and the registers behind it take the block of an evict or configuration
  packet that waited in S0 from the port's idle lines, where the RTL takes
  the block that came with it. Their users are qualified by the write
  opcode several stages later, which a proof over two cycles cannot see;
* with ``differential_allowed`` loaded in every cycle, the evictor's
  ``busy`` and ``atom_valid`` depend on it through the format while atoms
  wait for ``l2_ready``. That wait has no bound, so a proof over a fixed
  number of cycles cannot show that the format's inputs stay unchanged.

Copies with the last two changes made by hand also pass all ten runs with
LANES = 8 and with LANES = 4 in the simulator, with the RTL assertions on
(run ``probe``). That is evidence, not proof. A proof of either needs an
invariant of the whole block (no configuration packet reaches S5 while the
evictor is busy, and an evict's block is unused after S1) or a sequential
comparison of the outputs alone.

Deliberate bugs
---------------

Each deliberate bug in ``tests/cases`` is a ``[[fault]]`` of both sign-off
configurations, whose fault lists are the same. The sign-off's ``faults`` check applies the patch to a copy
of the project and passes only when the named item, or the named own
target, passes on the clean copy and fails on the patched one. Five of the
``bench_*`` bugs stand for design review items R18 to R21 and must fail the
``directed`` run, item ``run/test=directed`` of the ``bench`` check, and
``bench_config_ignores_reply`` must fail the ``backpressure`` run.
``empty_evict_code_zero`` stands for R28. It lets the status register take
the evictor's format unchanged, so an evict of an empty slot gives code 0
again, and it must fail the ``directed`` run too. Two more bugs break the
clear of ERRORS on a read, and section Clear of ERRORS on a read describes
them. The bugs ``four_state_unreset_offer`` and ``lanes4_no_write_gap`` show
in four states and with four lanes, which the sign-off's bench does not
run. Their entries run ``make four-state`` and ``make bench-lanes``
instead, and look for the testbench's error text in the output, and so does
the second entry of ``errors_clear_order_broken``.

================================ ================================ ================================
Patch                            Must fail                        Result (run ``so_faults``)
================================ ================================ ================================
``bench_ready_ignores_wait``     ``directed`` run                 edge 41, a configuration packet
                                                                  moved on with 7 earlier atoms
                                                                  or replies owed
``bench_evict_without_gap``      ``directed`` run                 the decoder's ``ordered_gap``
                                                                  assertion
``bench_bubble_word_zero``       ``directed`` run                 edge 861, wrong L2 atoms of an
                                                                  evict
``bench_raw_block_only``         ``directed`` run                 edge 1062, write status code 1
                                                                  for 3
``bench_clear_block_only``       ``directed`` run                 edge 45, write status code 1
                                                                  for 2
``bench_config_ignores_reply``   ``backpressure`` run             edge 278, a configuration packet
                                                                  moved on with 3 earlier atoms
                                                                  or replies owed
``four_state_unreset_offer``     ``make four-state``, printing    ``l2_valid`` unknown in both
                                 ``unknown control output``       runs (in all three of
                                                                  ``ab29cf5``'s ``make
                                                                  signoff``)
``lanes4_no_write_gap``          ``make bench-lanes``, printing   all ten runs fail
                                 ``status of packet``
``empty_evict_code_zero``        ``directed`` run                 edge 384, evict status code 0
                                                                  for 7
``errors_clear_other_read``      ``directed`` run                 edge 1351, a read of ERRORS
                                                                  gives 9 for 10
``errors_clear_order_broken``    ``reset`` run                    the testbench's bubble check at
                                                                  edge 10, then
                                                                  ``read_clear_alone``
``errors_clear_order_broken``    ``make bench-lanes``, printing   all ten runs fail,
(second entry)                   ``tamarack_zc_config.sv``        ``read_clear_alone`` in
                                                                  ``reset``
================================ ================================ ================================

Run ``so_faults`` judged the testbench of release 2.0, whose ``directed``
run starts with a read of ERRORS, so the older bugs fail two or three edges
later than in the earlier records.

The faults check alone on commit ``65e8ab6``, the first with the folded
RTL and testbench, caught all nine bugs in 1,288 s on one thread. The eight
older bugs failed as in the table, at the same edges.

The faults check took 287 s in the CI run of commit ``e15188f``, beside
the mutants check on four threads, and 780 s alone in an earlier run on a
loaded machine (run ``faults``). Nearly all of it is the builds of the
testbench, one for the clean copy and one for each ``bench_*`` bug, each on
one thread. The simulation itself takes under a second.

Status code 7
-------------

An evict of an empty slot gives status code 7 (design review item R28). The
model and testbench took this change in release 1.2, as a patch that the
ECO's own configuration ran, and hold it directly from release 1.3. They
equal that patched copy file for file:

* The model gives code 7, still with no atom and a count in ERRORS.
* Every evict of an empty slot in the ``hazard``, ``ops`` and ``directed``
  runs expects code 7.
* After every reset of the ``reset`` run, an evict of an empty slot and a
  read of ERRORS go first, in the first cycle after the reset ends, and the
  testbench fails if that evict is not the first packet taken (cases (c)
  and (d) of R28).
* The ``directed`` run ends with two sections (cases (a), (b) and (d)).
  In the first, with ``l2_ready`` held low, an evict of a raw tile, a second
  evict of the same slot, an evict of another raw tile and an evict of an
  empty slot are taken while their atoms wait, then a read of ERRORS. The
  second has four rounds of an evict of an open slot, a second evict of the
  same slot 2 to 4 edges behind it, and a read of ERRORS.

On these files all ten runs passed with line and branch coverage at 100%
(467 lines, 274 branches) in the ECO's configuration of release 1.2 (record
ECO 1). On the RTL of release 1.1 the testbench fails eight runs, first with
``status of packet 37 (evict slot 3 ...): expected slot 3 code 7, seen slot 3
code 0`` in ``directed``. The ECO's configuration is gone, and the bug that
undoes the change, ``empty_evict_code_zero``, is a fault of the base
configuration.

The testbench has three weaknesses here. One of the nine resets of the
``reset`` run ends on the edge where the next one begins, so its evict is
discarded as the reset rules say, and only eight are checked. Held packets
follow that evict and read, so the ``reset`` run's later stimulus differs
from that of release 1.1. No check of its own says that code 0 never
appears, which rests on every status being compared with the model.

Clear of ERRORS on a read
-------------------------

From release 1.4 a read of ERRORS sets it to 0 (ECO 2). Release 1.4 made
the change in the metal layers alone, and its RTL, model and testbench
were ECO 2's patches of a copy of release 1.3's files. From release 2.0
``rtl/`` and ``tb/`` hold the change and equal that patched copy file for
file. In the model and testbench:

* The model sets ERRORS to 0 after it gives the reply of a read of ERRORS,
  and the testbench does the same to its own count, so every reply is still
  compared with both.
* The ``directed`` run reads ERRORS as the first packet after the first
  reset, and fails unless that read is taken at the edge where ``dw_ready``
  first rises.
* The ``directed`` run ends with four new sections. Four slots are evicted
  twice, so at least four evicts find their slot empty, then every register
  but ERRORS is read, then ERRORS twice (8, then 0). In three rounds an evict
  of an empty slot reaches an idle evictor with a read of ERRORS straight
  behind it (1 each time), and a last read gives 0. With ``l2_ready`` held low
  while the atom buffer is empty, a read of ERRORS whose reply is held is
  followed by a second read of ERRORS (2, then 0), and in a second round by
  an evict of an empty slot and the second read (2, then 1). Last, an evict
  of an empty slot is followed by a reset of two edges and a read of ERRORS
  in the first cycle that ``dw_ready`` is high (0), checked as after the
  first reset.

These are the only resets of the ``directed`` run. The ``reset`` run still
reads ERRORS as ``dw_ready`` rises after each of its resets, behind an evict
of an empty slot. The reply is 1 as before, and ERRORS is 0 after it.

The configuration unit's assertion ``read_clear_alone`` (specification,
section Configuration unit and counters) runs in every simulation of the
RTL.

Results
~~~~~~~

In release 1.4 the function part of ECO 2's sign-off configuration ran
with ``--only lock,design,bench,faults`` on the patched copy (run
``signoff_eco2_function``). The four-state and four-lane runs were own
checks on that copy.

================================= ============================================
Check                             Result
================================= ============================================
lock                              not applicable in that run, with no lock to
                                  compare against
design                            14 of 14 items pass
bench                             all ten runs pass, with 7,675 samples a
                                  kilocycle in the workload
faults                            12 of 12 entries caught
``make eco-four-state ECO=eco2``  both runs pass
``make eco-bench-lanes ECO=eco2`` all ten runs pass with LANES = 4, with 3,896
                                  samples a kilocycle
================================= ============================================

The faults were the nine of the base configuration, each built with
``make eco-source ECO=eco2``, and three entries for the two deliberate
bugs of ECO 2, then named ``eco2_clear_other_read`` and
``eco2_order_broken``. From release 2.0 the two bugs are
``errors_clear_other_read`` and ``errors_clear_order_broken``, faults of
both configurations with the same three entries, and patch ``rtl/``
directly. On the working tree of this change, the faults check of the
1.1 GHz grade's configuration alone (run ``so_faults``, ``--only faults``
on four threads beside other layouts) caught all twelve entries in 828 s,
with the same first errors as in release 1.4. The faults check of the
1.0 GHz grade's configuration, whose entries are the same, was not run.

``errors_clear_other_read`` makes ``read_clear`` leave out the register
compare, so any read clears ERRORS. Release 1.4's version edited ECO 2's
RTL patch in the same way. It must fail the ``directed`` run. In the
fault's own sign-off run of release 1.4 it fails six runs,
``directed``, ``hazard``, ``ops`` and the three ``random`` runs, and passes
``workload``, ``backpressure``, ``reopen`` and ``reset``. In ``directed`` it
first fails at edge 1351, where a read of ERRORS gives 9 against 10, and the
new section fails at edge 1618 with 0 against 8.

``errors_clear_order_broken`` lets an evict go without its bubble and a
configuration packet leave S0 with the evictor busy, so a read of ERRORS
taken straight behind an evict of an empty slot reaches S6 in the cycle of
that evict's format. It also takes out the decoder's ``ordered_gap`` and the
allocator's ``format_in_bubble``, which state the same order and would fire
first. The ``reset`` run sends that pair as each reset ends. With eight
lanes the sign-off's bench stops there on ``read_clear_alone`` (at 16 ns
in release 1.4), and the entry must fail ``run/test=reset``. The other nine
runs fail on the testbench's bubble check or the packer's assertion. With
four lanes ``make bench-lanes`` fails all ten runs, and in the ``reset``
run the first failed assertion is at ``tamarack_zc_config.sv`` line 162,
which is ``read_clear_alone``. The reply of that read is 0 where the
testbench counts 1, because the zeroing select wins over the evict.

In run ``so_faults`` the ``reset`` run also failed the testbench's bubble
check at edge 10, before the assertion fired. The first entry would
therefore be caught without ``read_clear_alone``. Only the second entry,
which looks for ``tamarack_zc_config.sv`` in the output, ties the catch to
the assertion, and it does so with four lanes alone.

The release 1.3 testbench cannot judge the change. On the correct patched
RTL it fails five runs (``directed``, ``hazard``, ``ops``, ``random`` seed 1
and ``reset``), because it expects ERRORS to keep counting, and on
``errors_clear_other_read`` it fails seven. Its order alone, with the model
and counts taught the clear, also fails ``errors_clear_other_read`` in the
same six runs as the patched testbench. In ``directed`` that rests on a read
of EVICT_PLANE in an earlier section, and in the other runs on the final
reads of every register, where registers 0 to 8 come before ERRORS. The
``reset`` run's order, an evict of an empty slot followed at once by a read
of ERRORS, passes the bug (design review, row R29). These comparisons ran in
the simulator outside the sign-off, on copies of the patched tree.

Own checks
----------

============================== ============================================== ==================
Check (``make`` target)        What it holds                                  Failure case
============================== ============================================== ==================
``check-lanes``                LANES = 8 and 4 elaborate, 5 to 7 are rejected the check removed
``bench-lanes``                every testbench run passes with LANES = 4      ``lanes4_no_``
                                                                              ``write_gap``, a
                                                                              sign-off fault
``four-state``                 no unknown control output after reset and no   ``four_state_``
                               failed assertion, in the testbench's reset and ``unreset_offer``,
                               ops runs, and in the reset run with a power-up a sign-off fault
                               reset of one edge (``bench_power_up_one_``
                               ``edge``, a test input)
``mutant-proofs``              each surviving mutant of the mutants check     ``mutant_plane_``
                               equals the RTL at every register and port;     ``slot_zero``, a
                               fails, since two of the four are not proved    caught mutant
``scan-test``                  a shift of 1,000 cycles through each of the 16 ``scan_chain_cut``
                               chains of the final netlist
``equiv``, ``equiv-final``     the placed and the final netlist equal the     ``equiv_inverted_``
                               RTL, with ``scan_en`` held at 0                ``output``
``place``, ``test``            floorplan, scan, layout and constraint targets one case each in
                               of the placed layout, among them the die ratio ``tests/cases``,
                                                                              such as
                                                                              ``floorplan_``
                                                                              ``die_ratio``
``place`` (pin groups)         no two pin groups of an edge overlap, and the  ``pin_place_``
                               wide outline's lane groups move clear of the   ``overlap``
                               middle group
``crossings``                  nets across each register file against 60% of  ``count_crossings_``
                               the tracks that they can use (a report, with   ``overfull``
                               a verdict when asked)
``final-checks``               M7 bands in the layout and the abstract, SLVT  one case each in
                               share, utilization, die ratio, pin sides, bit  ``tests/cases``,
                               slices, input reach, abstract pins against the such as ``input_``
                               layout's, supply pins on M9, supply netlist    ``reach_moved_pin``
                               connections
``final-checks`` (spares)      every spare group complete and ``LOCKED`` at   18 cases, such as
                               its site, every spare but the flip-flops       ``spare_cell_firm``,
                               ``dont_touch``, free logic inputs tied and     ``spare_used_``
                               outputs open, used cells wired as the used     ``miswired`` and
                               list says, spare flip-flops on the ungated     ``spare_register_``
                               clock, ``scan_en`` and their chain places,     ``past_reach``
                               the registers of the four units, of the
                               configuration unit and of the patch table's
                               roots within 36 um of a group
``eco-test``                   the ECO stage's cone finder gives the expected ``eco_cones_``
                               table on small netlists, and in the metal-only ``unproven_lost``,
                               mode the expected patch for a change on a      ``eco_cones_``
                               wire that both netlists name alike, a clock    ``unproven_cut``,
                               gate's new enable and a cone bounded by        ``eco_cones_rare``
                               existing nets, and it stops on a boundary net
                               that only a rare input tells apart
``eco-route-test``             the held-net route's splice step and rule      9 cases such as
                               check fail on a held shape moved by 1 nm, a    ``eco_route_upper_``
                               moved cell, wire on M7, an old wire element    ``layer``, and
                               removed, an open changed net, new wire 40 nm   ``eco_route_check_``
                               from a clock wire, a removed pin kept, and a   ``short``
                               short between two changed nets; the held
                               nets' shapes in the scratch layout equal the
                               rewired layout's
``eco-metal-test``             the binding step stops on every bad patch      ``eco_bind_faults``
                               table and edit, and binds a small patch; the   (17 cases),
                               apply step applies good wiring and stops on    ``eco_apply_faults``
                               bad wiring, a net stripped of its wire, an     (12 cases)
                               open or short, a changed cell and a hold miss
                               below 10 ps at FF
``eco-route-check``            the router's rule check finds no violation in  ``eco_route_drc_new``
                               the changed nets' box that the base layout     in ``eco-route-test``
                               lacks
``eco-probe``                  the probe ECO is made in the metal layers      the cases of the
                               alone on the base layout, and the three        three targets above
                               targets above pass on it; the base layout's
                               files are unchanged
``check-views``                each Liberty view against the block's own      ``views_arc_scaled``,
                               timing at its corner, within 5 ps; pin         ``views_pin_flipped``,
                               directions against the RTL; the view's cell    ``views_cell_name``
                               name is the outline's (``tamarack_zc`` or
                               ``tamarack_zc_wide``)
``pin-table``                  every port has a pin on an edge of the die;    ``pin_table_``
                               the integration notes hold the tables of the   ``missing_pin``,
                               final layout                                   ``pin_table_``
                                                                              ``inner_pin``,
                                                                              ``pin_table_``
                                                                              ``stale_doc``
============================== ============================================== ==================

The layout checks run on each outline's own layout with ``OUTLINE=wide``
for the derivative. ``make signoff`` runs ``final-checks``,
``check-views``, ``pin-table``, ``scan-test`` and ``equiv-final`` on both
layouts, and CI runs ``place``, ``equiv`` and ``early`` on both.

Both checks were first run on the layout of the old outline, where they
failed as they should: the die was 1.482 tall to 1 wide, 2.155 um short of
1.5 times its width, and 101 of 317 inputs reached a register beyond their
bound, ``dw_mask[0]`` by 116.2 um and ``l2_ready`` by 157.2 um (record
Outline and input registers).

ECO stage tests
---------------

``make eco-test`` needs no layout. The tests of the metal-only mode
(``eco-route-check``, ``eco-route-test`` and ``eco-metal-test``) need a real
ECO on a routed layout, because the route cases and the apply cases damage
that ECO's own databases, DEF files and lists. HEAD carries no ECO, so
``make eco-probe`` makes one for them. You must build the base layout with
``make final`` first.

The probe ECO lives in ``tests/cases`` (``eco_probe_rtl.patch`` and
``eco_probe.mk``, which the ECO stage reads through ``ECO_PATCH_DIR``). It
changes the reset value of ENABLES from 7 to 6. It is never released, and no
testbench run is made on it. ``make eco-probe`` runs the metal-only stage on
the base layout of ``make final``, the hand-off of release 2.0, in
``build/eco_probe``. It then runs the three targets on the result, each
whatever the result of the one before it. If the probe ECO cannot be
built, none of them runs and each counts as failed. The probe never
remakes the base layout (make's ``-o``) and keeps its stamps and routed
database in its own folder. It fails unless the files of
``build/flow/final``, the base layout's stamps and ``6_final.*`` have the
same hashes after the run as before.

Run ``eco_probe_2_0`` (``make eco-probe`` at commit ``04338c8``, from an
empty ``build/eco_probe``, on the base layout built from ``dde4ee8``, 4
threads, on a machine shared with other builds) gave these results:

==================== ====== ========= ==============================================
Step                 Result Wall time  Detail
==================== ====== ========= ==============================================
``eco-layout``       PASS   423 s     synthesis 59 s, RTL comparison 275 s, cone
                                      finder 13 s, binding, held-net route and
                                      apply 75 s
``eco-route-check``  PASS   2 s       0 violations in the changed nets' box, in
                                      the base layout and in the ECO's
``eco-route-test``   PASS   63 s      4 of 4 (9 damaged-copy cases, the short
                                      and the two shape comparisons)
``eco-metal-test``   PASS   50 s      2 of 2 (17 binding cases, 12 apply cases)
base layout          PASS   0 s       30 files unchanged
==================== ====== ========= ==============================================

The whole target took 545 s. Run again with its stamps in place, it
repeated the three targets alone, in 97 s.

The cone finder found one register whose next value changes,
``u_config.enables[0]``, and cut its D pin. Two spares of group g00, an
INVx1 and an AND2x2, rebuild its next value from two existing nets,
``_14410_`` (``u_reset.middle_reset`` inverted) and ``net9938``. The SAT
solver proved 5 of 5 points. Six nets changed, two of them new, and the
route added 72.95 um of wire on M2 to M6. The old D net ``_14939_`` lost its only load. The first run of the
probe stopped in the apply step on it, because the held-net route had cut
its whole wire and the apply step took a net without wire as a fault. The
apply step now removes the wire of a net that keeps its driver alone and
still stops on any other net without wire (case ``wire_stripped``).

The binding cases read the base layout alone. Their small patch
(``tests/cases/eco_bind_patch.tsv``) is a template, whose names
``eco_bind_faults.tcl`` reads off the layout that it runs on: the output
nets of the registers of ``u_config.reply_command[0]`` and ``[1]``, which
synthesis names after the RTL, the logic cell with inputs A1 and B and
output Y nearest to the first of them, and the first INVx1 spare of the
sites file. On the layout of HEAD these are ``_00050_``, ``_00051_`` and
``_47881_`` (an AO21x1). The test fails when it finds any of them missing,
as it did with a signal name that the layout lacks. With the check for a
pin rewired twice taken out of a copy of the binding script, ``pin_twice``
stopped with FLW-1450 instead of FLW-1448 and the test failed.

The binding cases (``eco_bind_faults``) and the apply cases
(``eco_apply_faults``) of ``eco-metal-test`` catch these faults:

=================== ================================================================
Case                Bad input, and the stop it must give
=================== ================================================================
``unknown_kind``    a line of unknown kind (FLW-1440)
``unparsed_pin``    a gate pin without ``=`` (FLW-1440)
``missing_net``     a gate input on a net that the layout lacks (FLW-1442)
``no_spare_type``   a gate of a type that no spare group holds (FLW-1444)
``missing_output``  a gate without its output (FLW-1445)
``existing_output`` a gate that drives an existing net (FLW-1446)
``output_rewired``  a rewire of a cell's output pin (FLW-1447)
``no_such_pin``     a rewire of a pin that the cell lacks (FLW-1447)
``spare_rewired``   a rewire of a spare's pin (FLW-1447)
``pin_twice``       one pin rewired twice (FLW-1448)
``two_drivers``     a new net with two drivers (FLW-1450)
``no_driver``       a new net with no driver (FLW-1450)
``dangling``        a new net with no load (FLW-1450)
``out_of_reach``    a reach of 1 um, within which no group centre lies (FLW-1456)
small patch         the good patch, which must bind to two spares
``cell_moved``      a filler moved by one site once the edit has begun (FLW-1458)
``pin_dropped``     pin A1 of the rewired cell taken off its net once the edit has
                    begun (FLW-1458)
good wiring         the good wiring, which must apply and be timed
``hold_margin``     a hold margin 1 ps above the worst hold slack of a new link
                    (FLW-1466, and a hold buffer in the hold patch)
``slew_limit``      a base layout claimed to miss one slew limit fewer (FLW-1469)
``wire_on_m7``      a wire on M7 (FLW-1463)
``via_to_m7``       a via up to M7 (FLW-1463)
``net_left_out``    a changed net left out (FLW-1464)
``count_off``       a net count one too high (FLW-1464)
``unchanged_net``   wiring of a net that did not change (FLW-1463)
``unknown_via``     an unknown via (FLW-1463)
``nondefault_rule`` a non-default rule (FLW-1463)
``wire_stripped``   a net of two pins or more without wire (FLW-1463)
``open_net``        a new net of two pins without its last pin access, an open that
                    the extraction finds (FLW-1472)
=================== ================================================================

The cases of ``eco-route-test`` damage copies of the held-net route's
inputs and outputs, and each must stop the splice step, the prepare step,
the comparison or the rule check:

============================= ============================================================
Case                          Bad input
============================= ============================================================
``eco_route_held_moved``      a held shape of the routed DEF moved by 1 nm
``eco_route_cell_moved``      a cell of the routed DEF moved by one site
``eco_route_upper_layer``     a via and a stub on M7
``eco_route_old_wire_cut``    one element taken from a touched net's fixed wire
``eco_route_open_net``        a via taken from the largest new net
``eco_route_rule_spacing``    a new stub 40 nm from an M4 wire of a clock net whose rule
                              asks for more
``eco_route_pin_kept``        a changed-net list that keeps a removed pin on its net,
                              given to the prepare step
``eco_route_compare_differs`` the route against the copy of ``eco_route_open_net``,
                              which must differ
``eco_route_drc_new``         an ECO rule report with one violation more than the base
                              layout's, on the ECO's own nets
``eco_route_check_short``     an M2 segment of one changed net copied into another, where
                              the rule check must find violations
``eco_route_shapes``          the held nets' shape totals in the scratch layout, which
                              must equal the rewired layout's
``eco_route_shapes_moved``    a held shape moved by 1 nm, which must change the totals
============================= ============================================================

Not checked by the probe:

* The probe changes one register and binds two spares of one group. It
  has no clock-gate root and needs no hold buffer. The hold fix is
  exercised only by the case ``hold_margin``, which writes a hold patch,
  and no second binding pass is run.
* ``eco-final``, ``eco-equiv``, the spare check with a used list and the
  sign-off are not run on the probe.
* ``make eco-probe`` is a step of ``make signoff`` but not of CI, which
  builds no final layout. Its times above come from a machine that other
  builds shared (load average 6 to 9 on 15 cores).
* The route summary lists ``_14939_``, whose whole wire was cut, as a new
  net of one pin.
* The binding cases pick their cells by name and place on the layout they
  run on, so a layout without the two registers stops them.

Not covered
-----------

* LANES = 4 runs every testbench run in the simulator (``make
  bench-lanes``, where the workload gives 3,896 samples a kilocycle, 97.4%
  of the four-lane rate), but gets no coverage, mutants or gate-level runs,
  and is neither synthesized nor laid out.
* No run reaches a counter wrap at 2^32.
* The scan shift runs without cell timing; shift timing rests on the
  sign-off's shift mode.
* The spare check reads ``LOCKED`` and dont_touch from the database. A DEF
  read back gives every ``FIXED`` cell as ``FIRM`` without dont_touch, so
  the check cannot judge a layout rebuilt from its DEF. Clock and chain
  tracing go by cell names (``BUF*``, ``INV*``, ``HB*``), and a buffer tree
  of inverter pairs on ``scan_en`` is accepted.
* Every row site lies within the reach, so the reach cases move registers
  off the rows. ``spare_register_far`` moves one out of the die, and
  ``spare_register_past_reach`` moves two to a point over a register file
  inside the die, 36.06 um from the nearest group. A fault that leaves a
  group incomplete also drops the group from the reach, so it brings reach
  faults on the registers around that group as well.
* The spare check holds a used cell's pins to the used list, but neither
  the list to the patch table nor the listed nets to the new logic. The
  ECO's equivalence run covers the logic. A used list can name logic cells
  only, because the check has no rule for a used spare flip-flop or tie.
* The sign-off's bench runs keep the RTL assertions (run ``faults`` saw
  the decoder's ``ordered_gap`` fire), but the mutants check reads the RTL
  without its assertions.
* Each RTL assertion passes at an edge that samples its reset high, and a
  look back with ``$past`` leaves out such an edge. The ``reset`` run's last
  step and the four-state run with a power-up reset of one edge fail
  without that; no run fails without the look-back part in the decoder's
  two checks and the packer's ``l2_*`` check, whose looked-back terms the
  port reset already holds low there. A two-state simulation with a random
  start can fire an assertion at the first edge, before the reset has
  reached its unit (115 of 400 random starts, record Assertions after a
  one-cycle reset); no own target runs two states with a random start.
* That an evict of an empty slot never meets a clearing read of ERRORS
  rests on the reasoning in the specification and on ``read_clear_alone``
  in simulation. No proof covers it. ``errors_clear_order_broken`` takes out two
  other assertions to show this one, and the mutants check reads the RTL
  without assertions.
* The new sections of the testbench are in the ``directed`` run alone, and
  the ``reset`` run passes ``errors_clear_other_read``.
* The input reach check follows the netlist, not timing. A path that a
  constant or a timing exception cuts still counts, and a register clock pin
  reached through logic is not counted at all.
