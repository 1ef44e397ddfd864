Tamarack-ZC design review
=========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Rows R14 to R17 record changes made later, while the specification was
written and the block laid out, which went through the same review. Rows
R18 to R21 come from a second reading of the plan. Each held for the plan,
and the design as built already handled each, which the ``directed`` run
shows; no design change followed. Rows R22 to R27 come from a review of the
landed layout, flow and checks, each with a fix. Row R28 records the
functional change of release 1.2, and the section below the table works its
cases through the patched RTL. Row R29 comes from the testbench of the
functional change of release 1.4, and row R30 from folding that change into
the RTL for release 2.0. The last sections hold the review of the
plan of release 1.3, the cases that the metal-only change of release 1.4
failed, with their fixes, and the review of the plan of release 2.0. Test names are runs of the testbench
(``+test=NAME``). A run that is not yet written or not yet passing is named as
such in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Write B to tile 5 one cycle behind write A, which fills a slot. Held in
       S1 until A wrote back, B's status left 12 cycles after acceptance, and
       every later packet as late. An evict behind L2 back-pressure made the
       wait unbounded.
     - high
     - No accepted packet waits. ``dw_ready`` drops before an evict or
       configuration packet that cannot start is followed by another packet.
       Status leaves 6 cycles after acceptance.
     - 8-edge status assertion at the ports in every run; decoder assertions
       that a write or clear reaches S1 at once; ``hazard``.
   * - R2
     - W0 fills slot 1 of a tile with plane A. W6, six packets later, reads
       the plane word on W0's write-back edge and compares against the old
       slot, so its samples go raw or pick the wrong plane.
     - high
     - Recent-plane rule with a window of six packets, fixed in the
       interface description, so the outcome depends on packet order alone.
       S5 merges the selector writes of the previous five cycles.
     - ``hazard`` (pairs exactly 6 and 7 packets apart), against the model.
   * - R3
     - A write to tile T, five packets to other tiles, then a write to T: the
       selector and plane words are read on the first write's write-back edge,
       for which the macro views define no result.
     - high
     - The design never uses read bits that a same-edge write enables. The
       macro models return X for those bits.
     - ``hazard`` and the four-state run after reset (an X on an output or a
       model mismatch fails them).
   * - R4
     - A reopened slot kept the old plane in slot 0, and a tile with one
       unwritten block kept the clear plane in slot 0, so a second triangle
       went raw and an A+B tile left as six raw atoms.
     - high
     - A tile opens with both slots free and a clear depth in flip-flops. A
       fourth selector code marks clear samples, and the plane atom carries
       the clear source as a plane with zero gradients.
     - ``reopen`` (reopened slot, two-triangle tile, one unwritten block).
   * - R5
     - Evict, clear and reopen waited on each other for 9 to 13 cycles, giving
       83% to 94% of the lane rate on the sustained workload.
     - high
     - The evict reads its sample words from S1 through the read port that
       only evictions use and merges the writes of packets ahead of it. An
       evict costs one bubble and a clear nothing extra, about 96.6%.
     - ``workload`` figure ``samples_per_kcycle`` and the locked throughput
       goal.
   * - R6
     - LANES = 6 needs two passes for 8 samples and gives 4 samples a cycle,
       67% of the lane count.
     - medium
     - LANES is 8 or 4, checked at elaboration. LANES = 4 adds one cycle of
       status latency.
     - ``make check-lanes`` (elaborates LANES = 8 and 4, and sees 5, 6 and
       7 rejected).
   * - R7
     - With ``dw_ready`` cleared by the second reset stage, transfers were
       accepted on the edges after ``rst_n`` fell and lost. Gated registers
       never saw the reset.
     - medium
     - The first reset register of each port side forces ``dw_ready``,
       ``l2_valid`` and ``st_valid`` low. A packet accepted at the edge that
       first samples ``rst_n`` low is discarded. Every clock gate's enable
       includes the reset.
     - ``reset`` (mid-traffic and mid-tile reset, access in the first cycle
       after it) and the four-state run.
   * - R8
     - Only M6 crosses the macros from west to east. Two west-facing columns
       put 1,170 to 1,650 nets on about 1,580 usable M6 tracks.
     - high
     - M6 crossings below 60% of the tracks left after straps, no M6 straps
       over the macros, a packer bus of at most 384 bits (256 as built), and
       the turned-macro ladder tried against two columns.
     - Global-route congestion of the first floorplans, in runs/.
   * - R9
     - The 12 um east strip beside the macros gets no taps from the stock
       step, so about 580 rows of packer cells break the tap distance.
     - high
     - A tap in every row segment beside a macro, placed by script.
     - Tap rule of the early sign-off run in CI.
   * - R10
     - Gated branches under a hand trunk are not balanced (84 ps of skew with
       72 gates), so port registers 100 um apart miss 30 ps of the mean.
     - medium
     - The tree builder drives the whole tree from the pin with M5 clock RC.
       Only the macro clock pins move to a branch of their own. Port registers
       are ungated.
     - Sign-off clocks check (port registers within 14.5 ps of the mean on
       the routed block) and the port skew after the tree in the runs/ record
       Routed layout.
   * - R11
     - An ungated fakeregfile macro draws 5.4 mW from its clock pins, and
       sign-off adds 2 mW: 75 mW for ten against the 20 mW planned.
     - medium
     - Macro clocks are gated by their enables in the memory wrapper, and the
       grid over the macros is sized for the Liberty power plus 2 mW.
     - Sign-off power and ir checks on the routed block: 60.8 mW, static
       drop 1.5% on VDD and 1.3% on VSS.
   * - R12
     - With writes every cycle, an evict's stored-format status, known only
       after its samples were checked, never found a free cycle on the status
       port.
     - medium
     - The bubble behind each evict carries the evict's status.
     - Testbench check that every evict gives exactly one status with its
       format, in every run.
   * - R13
     - ``l2_ready`` was placed on the west edge with the inputs and given no
       input delay.
     - low
     - Pins are placed by interface, ``l2_ready`` on the east edge with a
       500 ps input budget.
     - Floorplan check script (pin sides) and the sign-off sdc check.
   * - R14
     - Evict of slot 5 with the bubble a few cycles behind it, then a write
       that reopens slot 5 between the two: the write's status (1) leaves
       before the evict's (4 to 6), so the status cache ends with a stored
       code for an open slot.
     - high
     - The bubble follows the evict at once, so every status leaves in stream
       order. The evict reads the plane word, both selector words and the
       four sample words in its first four cycles and chooses its format in
       its own S6, one cycle after the last write ahead of it lands.
     - Status order checked against the model in every run; ``hazard``
       (evict followed at once by a reopening write).
   * - R15
     - The plan's two-entry skid buffer at S0 only serves a ready that is
       computed late. Here ``dw_ready`` is decided from ``dw_op`` at
       acceptance, and a packet behind an evict or configuration packet is
       never taken, so a second entry would hold nothing.
     - low
     - S0 is one input register. ``dw_ready`` is low in the cycle after an
       evict or configuration packet and while it waits.
     - ``backpressure`` (evicts waiting behind held atoms, and configuration
       packets back to back under a held ``l2_ready`` with a reset among
       them), ``ops``, the port check of what earlier packets still owe when
       a configuration packet moves on, and ``bench_config_ignores_reply``.
   * - R16
     - With the bubble right behind the evict, the plan's format choice over
       four cycles (two rows a cycle) would end two cycles after the bubble
       reaches write-back.
     - medium
     - The format choice runs over the whole eviction buffer in eight column
       lanes of eight rows each. Each lane registers its residual fit in the
       cycle after the last write ahead of the evict lands, and the format is
       decoded from those registers in the next cycle, in time for the
       bubble's S6.
     - Placed timing of the evictor's format path (runs/), and every
       eviction in the testbench against the model.
   * - R17
     - The plan's M6 straps over the logic, with M5-M8 stacks under 0.96 um
       M8 straps: each stack landed on M6 as tall as the M8 strap, 124
       places broke the 640 nm limit on M6 height, and the straps and pads
       closed M6 tracks in front of the register files, the only horizontal
       layer across them. The files' supply ran through single 0.12 um M5
       straps and dropped 4.1%.
     - high
     - No M6 straps. M8 straps of 0.384 um with stacks of at most two cut
       rows. A grid of four 0.408 um M5 straps over each register file
       (six from release 2.0, row U3).
     - Sign-off drc (no marker beyond a stock block's) and ir (1.5% VDD,
       1.3% VSS) on the routed block.
   * - R18
     - An evict waits because L2 holds the atoms of an earlier one. The
       plan's ``dw_ready``, a register, could only drop a cycle after the
       evict was taken, so a write taken on the next edge would wait behind
       the evict in a skid buffer for as long as L2 stalled and miss the
       8-cycle status limit. A configuration packet waiting for a format
       choice does the same.
     - high
     - ``dw_ready`` is low in the cycle after every evict and
       configuration packet, whether or not it can start, and stays low
       while it waits (R15). That empty cycle is the evict's bubble, which is
       needed anyway, so throughput does not suffer.
     - ``directed`` (writes and configuration packets queued behind three
       evicts under 300 cycles of ``l2_ready`` low), decoder assertion that
       a write or clear reaches S1 at once, and the deliberate bug
       ``bench_ready_ignores_wait``.
   * - R19
     - Slot 5 is evicted and a write reopens it on the next edge. With the
       plan's bubble several cycles after the evict, the write's status
       (code 1 or 2) would leave before the evict's code 4 to 6, or before
       the code 0 of an evict of an empty slot, and the status cache would
       keep a stored code for an open slot.
     - high
     - As R14. The bubble follows the evict at once and carries its status,
       so every status leaves in stream order. The interface description
       states that codes 4 to 6 and an evict's code 0 describe the tile
       that the evict closed, ahead of any packet that reopens the slot.
     - ``directed`` (evicts followed by a reopening write or clear after 0
       to 6 idle cycles, and evicts of empty slots), status order against
       the model in every run, and ``bench_evict_without_gap``.
   * - R20
     - An evict reads the second selector word in its bubble. In the plan
       the bubble came late enough that a write reopening the slot could
       write that word first (block 4 to 7), so the evicted tile's plane
       atom would take the new tile's selectors, or X from a read that
       meets the write.
     - high
     - The bubble reads the word in the cycle after the evict, and a
       reopening write reaches S1 one cycle later at the earliest and
       writes the word five cycles after that. The sample words are read in
       the evict's first four cycles, also before any later write lands.
     - ``directed`` (tiles whose blocks 4 to 7 use the other plane, evicted
       after the writes have landed and then rewritten at once in blocks 4
       to 7), and ``bench_bubble_word_zero``.
   * - R21
     - The plan's tile state held one block mask per plane slot and a
       touched mask. Tiles A and B have a raw sample in block 0, and B
       another in block 4. A write that covers block 0 with slot 0's plane
       sees the same state and selector word for both, but A must report
       code 1 and B code 3. Clear samples left in partly covered blocks
       are lost the same way.
     - high
     - The tile state holds a raw mask and a clear mask of eight bits each
       beside the two slot masks, 32 x 16 more flip-flops, read in S4 and
       written in S6 like the rest, so S5 only merges them.
     - ``directed`` (the A and B tiles, and tiles with clear samples left
       only in blocks 0 and 4), ``bench_raw_block_only`` and
       ``bench_clear_block_only``.
   * - R22
     - The die was 118.41 by 175.46 um, 1.482 tall to 1 wide. The core was
       1.5 : 1, but the level above reserves the die.
     - medium
     - The specification derives a die of 2,170 sites by 651 rows (117.18
       by 175.77 um), exactly 1.5 : 1, from the first synthesis at 48%.
     - The floorplan check in CI, and ``floorplan_die_ratio``.
   * - R23
     - ``dw_mask[0]`` reached its register 116 um from the pin, and 13 more
       inputs lay over 30 um from their first cell, ``l2_ready`` 159 um from
       clock gates that it enables. Their hold rested on an extra margin
       derived from one path.
     - medium
     - Every register, clock gate and register-file pin that an input
       reaches through logic is placed beside the pin and held there. The
       mask pins join the control group. The extra margin is gone.
     - ``check_input_reach`` in the final checks (12 um), and
       ``input_reach_moved_pin``.
   * - R24
     - Global routing ended one track over on one gcell edge before
       detailed routing.
     - low
     - The evictor's band is wider and M6 keeps 10%. At the new outline the
       layout still ends one track over on one edge, with free tracks, and
       detailed routing ends clean.
     - Record Outline and input registers. Open in ``signoff/pending``.
   * - R25
     - With the reply count of the decoder cleared outside reset, a
       configuration packet moved on before the earlier reply reached the
       packer. Only an RTL assertion could see it, and the mutant runs have
       none.
     - medium
     - Every testbench run checks at the ports that a configuration packet
       moving on leaves no more earlier atoms or replies owed than the skid
       buffer holds, and ``backpressure`` stalls configuration packets with
       a reset among them.
     - ``backpressure``, the mutant run, and ``bench_config_ignores_reply``.
   * - R26
     - The deliberate bugs ran under an own script, so the sign-off's
       ``faults`` check was N/A.
     - low
     - Each is a ``[[fault]]`` of the sign-off configuration.
     - ``faults`` in the whole sign-off, and in CI until release 1.1.
   * - R27
     - The integration notes said that the port budgets leave most of each
       cycle to the level above. With 400 ps of input delay the level above
       has 40%.
     - low
     - The notes give each budget and the level above's share, and the die,
       pins and M7 bands of the final layout.
     - ``make pin-table``.
   * - R28
     - In release 1.1 an evict of an empty slot sends status code 0, the
       code of a slot that is simply empty. The status cache cannot see that the
       depth-test unit evicted a slot that it had not opened, and only
       ERRORS, read by a configuration packet, records it.
     - low
     - From release 1.2 the status register sends code 7 where the
       evictor's format is 0. The evictor, the counters, the atoms and the
       cycle timing are unchanged, so ERRORS still counts the evict and no
       atom leaves. Release 1.2 built the change into the layout of
       release 1.1 by a functional ECO, and release 1.3 folds it into the
       RTL.
     - The testbench as changed for release 1.2: ``directed`` for (a), (b)
       and (d), ``reset`` for (c) and (d); cases in section Release 1.2
       cases.
   * - R29
     - From release 1.4 a read of ERRORS clears it. With the fault
       ``errors_clear_other_read`` any read clears it. The
       release 1.3 order, with the model taught the clear, catches this only
       where a read of another register happens to fall between an evict of
       an empty slot and a read of ERRORS (a read of EVICT_PLANE in
       ``directed``, and the final reads of every register). The ``reset``
       run's order, an evict of an empty slot and then at once a read of
       ERRORS, passes it, and so do ``workload``, ``backpressure`` and
       ``reopen``.
     - medium
     - The ``directed`` run, as ECO 2's testbench patch changed it and as
       ``tb/`` holds it from release 2.0, evicts empty slots,
       reads every other register, then reads ERRORS twice and expects the
       count and then 0. It also reads ERRORS straight behind an evict of an
       empty slot, behind a held reply and as ``dw_ready`` rises after each
       reset.
     - ``directed`` in both configurations, and the fault
       ``errors_clear_other_read`` (verification, section Clear of ERRORS on
       a read).
   * - R30
     - The fault that clears ERRORS on another register's read patches
       ECO 2's RTL patch, which the fold retires. Once the patch leaves
       HEAD, the fault has nothing to apply to, and the clear on read in
       ``rtl/`` has no fault of its own.
     - low
     - The fault is rewritten against ``rtl/`` as
       ``errors_clear_other_read``, and the order fault, which already
       patched ``rtl/``, is renamed ``errors_clear_order_broken``. Both are
       faults of both base configurations. ECO 2's configuration and make
       steps leave HEAD.
     - The faults check of both configurations,
       ``signoff/tamarack_zc.toml`` and ``signoff/tamarack_zc_1g1.toml``
       (verification, section Clear of ERRORS on a read).

Release 1.2 cases
-----------------

The cases of R28 were worked through the RTL as patched for release 1.2,
which the RTL of release 1.3 equals file for file.
Cycle *c* lies between edges *c* and *c+1*, and the evict is in S1 in cycle
*e*. The figures are for LANES = 8. With LANES = 4, ``dw_ready`` is also
low in cycle *e+1*, so a packet behind the evict is accepted one edge
later, and every step from the S4 read on comes one cycle later.

Once it has left S0, an evict of an empty slot always takes these steps:

======== ======================================================================
Cycle    Evict of an empty slot
======== ======================================================================
*e*      S1; the evictor starts and is busy from the next edge;
         ``dw_ready`` low
*e+1*    bubble in S1; ``dw_ready`` high again
*e+3*    S4 reads the slot's open bit, 0, taking the updates of the packets
         in S5 and S6 first
*e+4*    S5; the evictor loads the open bit (``tile_open`` = 0), and the
         update for S6 leaves the slot empty
*e+5*    S6 writes the open bit 0 and sends no status; in the evictor's
         choice cycle ``atom_valid`` stays low and the eviction ends, so the
         evictor is idle from *e+6*
*e+6*    bubble in S6; ``format_valid`` high with format 0; ERRORS counts at
         the end of the cycle, and ATOMS does not, since the atom count of
         format 0 is 0; the status register loads the slot and code 7
*e+7*    ``st_valid`` high for one cycle with ``st_code`` = 7, sampled at
         edge *e+8*
======== ======================================================================

The status is sampled six edges after edge *e+2*, the first that samples
``dw_ready`` high behind the evict, which meets the interface's limit.

(a) Evict of a slot that an evict has just emptied
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Evict E1 closes the open slot *s* from S1 in cycle *e1*, and evict E2 of
slot *s* is offered at once behind it. E2 is accepted at edge *e1+2* and
waits in S0 with ``dw_ready`` low while the evictor is busy with E1. With
room in the packer, E1's last atom enters it at the end of cycle *e1+6*
for a plane atom, *e1+7* for differential atoms or *e1+11* for raw atoms,
so E2 reaches S1 in cycle *e* = *e1+7*, *e1+8* or *e1+12*. E1's S6 wrote
the open bit 0 at the end of cycle *e1+5*, and E1's status (4 to 6) left
in cycle *e1+7*. No packet for slot *s* is in S5 or S6 when E2 reads the
bit in cycle *e+3*, so E2 reads the flip-flop, finds the slot empty and
takes the steps above: code 7, ERRORS one higher, no atom.

If E1 also found the slot empty, the evictor is idle from *e1+6*, E2
reaches S1 in that cycle, and both evicts send code 7 and count in ERRORS.

(b) Evict of an empty slot under a low ``l2_ready``, behind waiting atoms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``l2_ready`` low the packer takes up to eight atoms, six in its buffer
and two in the skid buffer. The evictor is idle once an evict's last atom
is in the packer, whether or not L2 has taken it.

When the earlier evict's atoms all fit, such as a raw tile into an empty
packer, the evictor goes idle as the last one enters the packer, and the
evict of the empty slot reaches S1 in the next cycle although ``l2_ready``
is still low. It then takes the steps above. It hands no atom to the packer
and ``st_*`` has no back-pressure, so ``l2_ready`` does not delay it.

When they do not fit, such as a raw tile behind another raw tile, the
evictor stays busy and the evict of the empty slot waits in S0 with
``dw_ready`` low. A packet offered behind it stalls, and STALLS counts those
cycles as it does behind any waiting evict in release 1.1. Once L2 has taken
enough atoms for the last one to enter the packer, the evict reaches S1 in
the next cycle and takes the steps above. Its code 7 is sampled six edges
after the first edge that samples ``dw_ready`` high, and the earlier tile's
atoms leave whole and in order, since the evict adds nothing to ``l2_*``.

(c) Evict of an empty slot in the first cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let edge *h* be the first that samples ``rst_n`` high. The port reset
registers are low from cycle *h* and the second reset stage from cycle
*h+1*. The second stage is still high in cycle *h*, so every slot's open
bit, the pipeline's valid bits, the evictor's steps and busy flag, and the
counters are cleared at the end of that cycle. This holds for a reset of any
length, one cycle included, and for slots that were open before it.

An evict offered in cycle *h* sees ``dw_ready`` low in cycles *h* and *h+1*,
cleared by the port reset at edge *h* and by the second stage at edge
*h+1*, and high in cycle *h+2*. It is accepted at edge *h+3* and is in S1
in cycle *e* = *h+3* with the evictor idle. No packet is ahead of it, so its
S4 read in cycle *h+6* finds the slot empty, and the steps above follow:
``format_valid`` in cycle *h+9*, ERRORS 1 at the end of that cycle, and
code 7 on ``st_*`` in cycle *h+10*, sampled at edge *h+11*. The evictor's
own copy of the open bit is not reset and may hold 1 from a tile that the
reset cut off, but the evict loads it again in its S5 (cycle *h+7*), before
the format cycle.

(d) Configuration read of ERRORS behind it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet offered at once behind the evict is accepted at edge
*e+2* and waits in S0, because the evictor is busy until the end of cycle
*e+5*. With the packer empty and no reply on its way, the packet reaches
S1 in cycle *e+6*, S5 in *e+10* and S6 in *e+11*, where it reads ERRORS.
ERRORS counted the evict at the end of cycle *e+6*, so the reply includes
it. The reply enters the packer at the end of cycle *e+11* and leaves after
every earlier atom. In case (b) the packet also waits for the packer to
empty, which only moves its S6 later, so the reply includes the evict
there too. After the reset of case (c) the reply is 1.

Outcome
~~~~~~~

No case shows a fault. In each, the evict of the empty slot sends one
status with code 7 in the cycle where release 1.1 sends code 0, emits no
atom and counts once in ERRORS, and every other output is as in
release 1.1.

Release 1.3 plan review
-----------------------

Release 1.3 folds the status code of ECO 1 into the RTL and testbench, so
that the base layout gives code 7 itself, and places spare cells for later
fixes in the metal layers (specification, section Spare cells). The plan of
the release was read by one reviewer who had not written it, with the
requirements, the plan and the project at release 1.2 in hand. Each row
below is a case that failed the plan as written, with the fix now in the
plan and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare flip-flop with its clock and scan enable tied, left out of the
       chains, is still a scan flip-flop. The floorplan check's test-enable
       rule fails on it, stitching stops on it, and the scan shift run finds
       fewer chained flip-flops than the netlist holds, so full scan is
       lost. A stitched spare, in turn, fails a plain rule that no spare pin
       is connected.
     - high
     - The spare flip-flops are scan flip-flops with D tied, CLK on the
       ungated core clock and SE on ``scan_en``, stitched into the 16 chains
       like every other. The spare check exempts their CLK, SE and SI pins
       and a QN that continues the chain.
     - Scan shift through every chain (``make scan-test``), the spare check
       in ``make final-checks``, and the floorplan check in CI.
   * - S2
     - ``tests/cases/eco1_empty_evict_code_zero.patch`` edited
       ``eco/eco1_rtl.patch``, which is gone after the fold. The faults
       check could not apply the bug, so neither the record nor the release
       run could pass.
     - high
     - The bug is rewritten against the allocator in ``rtl/`` as
       ``empty_evict_code_zero``, in which the status register takes the
       evictor's format unchanged. It is a fault of the base configuration.
     - The sign-off's ``faults`` check.
   * - S3
     - A group of 16 logic cells, four scan flip-flops and two tie cells
       takes about 3.0 um2. A reach of 20 um over the standard-cell area
       needs about 45 groups, 135 um2, against 86.4 um2 of headroom under
       the 8,356 um2 goal. Raising the goal would relax a target.
     - high
     - The goal stands. The spares are sized to about 60 um2 (19 groups,
       60.1 um2), and the reach of 36 um is derived from that size.
     - The sign-off's standard-cell area goal, the reach figure of the
       placement script, and the spare check.
   * - S4
     - A late register on a spare flip-flop, on the ungated clock, fed from
       a register behind a clock gate, is a link between two clock nets.
       Nearly one such link in three needed a hold buffer in release 1.0,
       and a buffer added later changes the base layers.
     - medium
     - Every group holds two hold-delay cells (HB1xp67) and a buffer
       (BUFx2).
     - The spare check (every group complete). Hold on a real late link
       waits for the metal-only ECO of the next release.
   * - S5
     - The ECO stage's targets, its cone finder and the finder's test lived
       in ECO 1's make include, which the fold removes, and the hand-off, CI
       and ``make signoff`` named that include. The stage would lose its
       driver. It also removes dead gates and fill cells, which a metal-only
       change may not do.
     - medium
     - A generic make include, keyed by the ECO's name, drives the stage
       and keeps the finder's test. The metal-only mode is named as the next
       release's work.
     - CI (the include is read and the cone finder's test runs), and the
       ECO of the next release.

When this section was written, only the faults check had run on the
release's files. On commit ``65e8ab6`` it caught all nine faults of the base
configuration, ``empty_evict_code_zero`` among them. The other checks wait
for the layout of release 1.3.

Release 1.4 metal-only change
-----------------------------

Release 1.4 makes ECO 2 on the routed database of release 1.3 with spare
cells and new wiring alone. The rows below are cases that the ECO stage,
the held-net route or the spare check of release 1.3 failed or could not
judge, found by reading them against the change and by trial runs of ECO 2,
with the fix and the case or run that covers it. Row R29 above holds the
testbench's case. The M rows' cases of the cone finder run in ``make
eco-test``. The route, binding and apply cases (``make eco-route-test`` and
``make eco-metal-test``) and the sign-off's frozen check need a built ECO,
so they ran in ``make signoff`` of release 1.4. On HEAD the route, binding
and apply cases run on the probe ECO of ``make eco-probe``, which is one of
the steps of ``make signoff``. Row M7 was found by that probe on the layout
of release 2.0. The SC rows' cases run in ``make final-checks``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The counters sit behind clock gates. A patch taken from the D pins'
       fan-in alone zeroes D on a read of ERRORS, but the gate's enable
       stays ``reset || clearing || counting``, so the registers are not
       clocked and ERRORS is unchanged on a read.
     - high
     - The cone finder takes the enable pin of each changed register's
       clock gate as a root too, found by tracing the clock back through
       the tree's buffers. ECO 2's patch moves the enable's zeroing term to
       the new select.
     - ``eco_cones_clock_gate``: the finder of release 1.3 copies the D
       cones and never touches the gate.
   * - M2
     - The resynthesized cone of the ERRORS registers is the 32-bit
       incrementer, more than 60 gates with an exclusive-OR a bit. Copying
       it needs cells that no spare group holds, while the change is a few
       gates.
     - high
     - The metal-only mode cuts the base netlist at pins whose required
       function the patched netlist holds, and rebuilds that function back
       to nets that the base already holds, proven equal by SAT. ECO 2
       takes 4 spare cells and moves 33 pins.
     - ``eco_cones_bounded``, and ECO 2's own patch (record ECO 2)
   * - M3
     - The placing mode's route destroys each touched net's wire and runs
       the router on the whole routed database, which moves neighbouring
       nets and the clock trunks. A moved trunk shifts hold at FF, which
       had 2.7 ps above its bar.
     - high
     - The held-net route: a scratch layout from DEF in which every other
       net is special wiring, the changed nets routed on M2 to M6, and
       their wiring spliced into the database. The splice step fails when a
       held net, the placement or a touched net's old wire comes back
       changed, or when new wire lies on M7 to M9 or V6 to V8. The
       sign-off's frozen check keeps the clock tree and the layers M7 to M9
       and V6 to V8.
     - ``eco_route_faults`` in ``make eco-route-test`` (a held shape moved
       by 1 nm, wire added on M7, an old wire element removed), and the
       frozen check of the ECO's configuration
   * - M4
     - A net that both gains and loses pins (``net7546`` in ECO 2, which
       gives up ERRORS loads and feeds the new AND gate) stopped the held
       route: the gained pin has no wire yet, and the cut took it for a
       third group of pins.
     - medium
     - The cut leaves gained pins out.
     - ECO 2's own route (record ECO 2)
   * - M5
     - Special wiring carries no non-default rule, so the router kept only
       the layer's spacing from the held clock nets. On ECO 2 it ran new M6
       wire 32 nm from a clock net whose rule asks for 64.
     - medium
     - Routing blockages near the changed nets widen each held clock shape
       by what the rule adds to the layer's spacing. The splice step still
       measures the rule's spacing on new wire and fails below it.
     - ``eco_route_faults`` (a stub 40 nm from a clock wire), and ECO 2's
       own route, which the splice step failed before the fix
   * - M6
     - Spare cells and their tie nets are ``dont_touch``, and the database
       refuses to connect or disconnect their pins. An ECO that could not
       lift it would have to place new cells; one that lifts it and does
       not set it again leaves the used spares to later repairs.
     - medium
     - The binding step lifts ``dont_touch`` on exactly the spares that it
       uses and their group's logic tie, rewires, and sets it again; it
       checks every cell's master, place, status and ``dont_touch`` against
       the start. The spare check (SC1) holds the result.
     - ``eco_bind_faults`` in ``make eco-metal-test``,
       ``spare_used_dont_touch_lost``
   * - M7
     - A changed net whose last load moves to the new logic keeps its
       driver alone. The held-net route cuts its whole wire away, and the
       apply step stopped on it as a net with no routed wiring. The probe
       ECO, which moves the only load of one register's D net, failed
       there. No change of release 1.4 had such a net.
     - medium
     - The apply step removes the wire of a changed net that is left with
       its driver alone, and still stops on any net of two pins or more
       without wire.
     - ``wire_stripped`` in ``make eco-metal-test``, and the probe ECO of
       ``make eco-probe``

The spare check of release 1.3 expected every spare unused. The SC rows
are cases that it passed or could not judge once an ECO connects spares,
found by reading the check and by runs of it on the layout of release 1.3,
with the fix in the check and the case that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC1
     - An ECO lifts ``dont_touch`` from the spares that it uses, and from
       their tie nets, to connect them. If it does not set it again, a later
       repair step may resize, buffer or remove a used cell, which changes
       the base layers. The check failed every connected spare on its pins,
       so it could not tell a used spare with ``dont_touch`` from one without.
     - medium
     - The check reads the ECO's used spare list and judges a used spare by
       it, and a used spare must be ``dont_touch`` after the ECO. Every
       spare, used or free, must be ``dont_touch``, except the flip-flops,
       which the plan leaves free of it for the tree builder.
     - ``spare_used_dont_touch_lost``: a spare wired as its list says
       passes, then fails once ``dont_touch`` is lifted from it.
       ``spare_used_miswired``.
   * - SC2
     - A spare left ``FIRM`` passed the check, which accepted ``FIRM`` as
       well as ``LOCKED``. The flow holds cells ``FIRM`` for a step and frees
       them after it (the bit slices go back to ``PLACED`` after detailed
       placement), and a database read back from DEF gives every ``FIXED``
       cell as ``FIRM``. Such a spare can be moved by a later step.
     - medium
     - The check requires ``LOCKED``, which spare placement sets. In the
       database of release 1.3 all 475 spare cells are ``LOCKED``, and the
       logic cells and ties are ``dont_touch``.
     - ``spare_cell_firm``
   * - SC3
     - ECO 2 changes the ERRORS counter of the configuration unit, but the
       reach was measured only for the registers of the four units. A
       register of the configuration unit, or any other register that an
       ECO changes, could lie beyond the reach of every group and pass.
     - medium
     - The check also measures the configuration unit's registers and,
       given the ECO's patch table, the registers of its root lines, and
       prints the farthest of each set. On the layout of release 1.3 the
       configuration unit's 290 registers lie within 25.50 um of a group
       (``make final-checks``) and its 32 ERRORS registers within 15.60 um
       (``spare_patch_table``).
     - ``spare_register_past_reach`` (ERRORS bit 0 and a packer register
       moved past the reach inside the die), ``spare_patch_table``

Release 2.0 plan review
-----------------------

Release 2.0 is a 1.1 GHz grade of the hard macro on a new layout of the
RTL of release 1.4 (specification, section Budgets). Its plan was read once
against the requirements and the project at release 1.4. The rows below are
the cases that failed the plan as written, with the fix now in the plan and
the check or run that covers each. U4 gathers the minor cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - One layout serves both grades, so it must meet the cell area goal in
       the 1.0 GHz configuration too. Setup repair at 1.0 GHz already took
       458.8 um2, and a few hundred duplicated flip-flops or part of that
       repair again for 909 ps would break the 8,356 um2 goal of release
       1.4.
     - high
     - The cell area goal of the 2.0 layout is 8,774 um2 (5% over) in both
       configurations, and the 8,356 um2 goal stays with the layout of
       release 1.4. Faster flavours and restructured logic come before
       upsizing and duplicated registers.
     - The goals check of both configurations (``cell_area_um2``), and the
       SLVT share in ``make final-checks``.
   * - U2
     - With one SDC and one design file, the 1.0 GHz configuration's
       workload runs 10% off the period of its SDC, which the power check
       refuses, or the 1.1 GHz configuration's SDC check fails.
     - medium
     - ``constraints/func.sdc`` takes its period from ``CORE_PERIOD_PS``,
       which each configuration's functional mode sets (909 and 1000), and
       the 1.1 GHz configuration names its own design file with a 0.909 ns
       clock.
     - The ``sdc`` and ``power`` checks of both configurations. The SDC
       stops when the variable is unset.
   * - U3
     - The drop estimate of the plan left out the register files' clock
       power, which rises with the clock. At 909 ps the drop would reach
       about 2.65% on VDD at the selector file, and a level above built to
       the integration notes of release 1.4 about 3.16%.
     - medium
     - Six M5 straps over each file in place of four, on the same rows of
       stacks, so that each row has three stacks of each net and no further
       M6 track is closed. The M8 and M9 straps and the M7 bands are
       unchanged. The drop at 909 ps is 2.14% on VDD and 1.85% on VSS
       (run ``signoff_2_0_1g1``), so the level above keeps its share.
     - The ir check and the drop goal of ``signoff/tamarack_zc_1g1.toml``
       (at most 2.49%, the worse rail), the share table of the integration
       notes, and record Power grid at 1.1 GHz.
   * - U4
     - Minor cases. (a) ECO 2's fault patched a patch that the fold
       retires. (b) A compare on a carry-save sum cannot decide the clamp
       ends, since a sample of 0 or 0xFFFFFF matches every evaluation
       beyond the clamp. (c) The plan proposed placement regions for the
       tile state and the packer, which lost in release 1.0. (d) The worst
       path of run ``signoff_outline`` is the matcher's S1 term, not S2 to
       S3. (e) The abstract's obstructions follow the new layout. (f) The
       allocator's family is its one-cycle tile-state update. (g) The
       integration notes lacked the port shares at 909 ps.
     - low
     - (a) Row R30. (b) A carry-save compare keeps the carry at the clamp
       ends, and any such change is shown equal on its unit by an
       exhaustive or formal check. The trial called for no RTL change, so
       none was made. (c) No region is tried without a new reason, and the
       trial gave none. (d), (f) The trial record names the families as
       they were measured. (e) The abstract is written from the final
       layout. (g) The integration notes give the block's share of each
       port at both periods.
     - (a) The faults check of both configurations. (b), (c) Nothing to
       cover, since no such change was made (record Trial at 909 ps).
       (e) ``make final-checks`` (abstract checks on the 2.0 layout).
       (g) Integration notes, section Port budgets.

Release 2.1 plan review
-----------------------

Release 2.1 adds the derivative ``tamarack_zc_wide``, the RTL of release
2.0 in an outline 1 tall to 1.5 wide, signed off at 1.0 GHz
(specification, section Derivative with a wide outline). Its plan was read
once against the requirements and the project at release 2.0. The rows
below are the cases that failed the plan as written, with the fix now in
the plan and the check or run that covers each. V5 gathers the minor cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - M6 is the only signal layer that crosses an R0 file from west to
       east. Over a column of three 128x64 files (100.8 um) it has about
       1,500 tracks after straps, so 60% of them carry about 900 nets. A
       wall of four file columns puts about 1,200 nets over the first
       column, and two sample columns with the 785 other nets that crossed
       release 2.0's columns put 1,140 to 1,200 there.
     - high
     - No wall of columns. The band keeps a channel with no file in it from
       west to east, and two such arrangements are counted and globally
       routed before one is kept: two rows of five R0 files along the
       north and south edges, and the sample files in columns of two with
       the plane and selector files west of them.
     - The crossing count of each arrangement and its global route
       (record Wide outline trial, ``make crossings OUTLINE=wide``). The
       columns of two overflowed by 1,297 tracks and the rows by 361, and
       the rows reached no overflowing edge after the changes that the
       record gives.
   * - V2
     - With only the 3% limit, a derivative at 2.8% on VDD passes, and a
       chip built to the base's notes, which leave 0.51% to the level
       above, reaches 3.31%.
     - medium
     - The derivative's drop is held to release 1.4's figures, 2.49% on
       VDD and 2.13% on VSS, as a goal of its configuration. The limit
       stays 3%.
     - The ir check and the drop goal of ``signoff/tamarack_zc_wide.toml``
       (the worse rail; VSS read from the check's items), and the share
       table of the integration notes.
   * - V3
     - Regions taken from the base's plan positions misplace the
       derivative's logic: with the plane and selector files between the
       matcher and the allocator, the slice script ends the evictor's band
       at the row found at plan x 40, so its lanes land on the matcher,
       and the spare script's two lattices leave a row 44 um from a group,
       over the 36 um reach, which stops the flow.
     - medium
     - Every region that a placement script uses comes from the outline's
       settings file: the matcher's and the evictor's bands, the channel's
       mouth, the macro band's east end and a spare lattice of rows of
       points, each point moved off the files to the nearest rows.
     - The bit-slice and spare reach checks of ``make final-checks
       OUTLINE=wide``, and the base's DEF, equal to release 2.0's at every
       stage (record Wide outline trial).
   * - V4
     - Centred on lanes 14.1 um tall, lane 3's 26 pins span y 63.8 to
       67.4 um and lane 4's 49.7 to 53.3 um, inside the 111-pin middle
       group at 50.5 to 66.4 um, so 38 lane pins interleave with it one M4
       track apart and the order is no longer release 2.0's.
     - medium
     - The pin script moves a lane group that would meet the middle group
       clear of it by whole pin pitches, keeps the order, and stops before
       placing any pin when two groups of an edge overlap.
     - ``tests/cases/pin_place_overlap.tcl`` in ``make test`` (centred
       groups fail, moved ones pass), and the derivative's pin table in
       the integration notes.
   * - V5
     - Minor cases. (a) The requirements fix the outline at 1.5 tall to 1
       wide. (b) The derivative's placement, early sign-off and
       equivalence add about 330 s to CI's 907 s. (c) Zero global-route
       overflow has not been reached on the base since release 1.1, and
       the wide band has less M6 over the files.
     - low
     - (a) The base keeps that outline, and the specification states the
       wide outline as the derivative's own requirement. (b) The
       derivative's steps run beside the base's in CI. (c) A miss after
       three attempts is listed with its figure.
     - (a) Specification, section Derivative with a wide outline. (b) The
       CI times in record CI time. (c) The derivative reached no overflow
       (record Wide outline trial), so no row was needed.
