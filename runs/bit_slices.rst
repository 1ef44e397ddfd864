Bit-slice placement
===================

``flow/bit_slice_place.tcl`` puts the pipeline registers of the matcher's
lanes (``u_matcher.gen_lane[k]``) and the evictor's column lanes
(``u_evictor.gen_column[x]``) on scripted sites before global placement. It
finds them by name, orders each register's bits from bit 0, and sorts the
registers of a lane into stages by the other lane registers in their fan-in.
Lane k of each unit takes the k-th eighth of the core height from the north.
Matcher stages run west to east over x = 10 to 62 um of the plan, and the
evictor's first stage lies against the macro band. The sites go to
``bit_slice_sites.tsv`` in the flow's results, and ``flow/bit_slice_check.tcl``
fails if any register ends more than two rows (0.54 um) from its site in x
or y.

Cause
-----

The first version held the registers fixed through global placement only
and freed them for repair and legalization. On a stand-in top with the real
ports and macros (1,120 slice registers), legalization then moved them to
make room for the cells that global placement had left overlapping them:

::

    u_matcher.gen_lane\[0\].depth_s2\[9\]$_DFF_P_: 0.918 um from its site
    Bit-slice check: 1120 registers, 276 beyond two rows, 0 missing, worst 1.620 um

Fix
---

The registers now stay fixed through global placement, repair and
legalization, so the other cells are legalized around them, and the sites
are chosen free of taps and inside rows. They are freed after the check at
the end of placement, for the clock tree and the repair after it, where the
same check has to run again.

============================= ========================== ==================
Run                           Registers                  Beyond two rows
============================= ========================== ==================
stand-in, freed after global  1,120                      276 (worst 1.62 um)
placement
stand-in, held through        1,120                      0
legalization
``placed``                    3,152 (1,424 matcher,      0
                              1,728 evictor)
============================= ========================== ==================

The check was seen to fail on a bad layout: ``make test`` moves one slice
register four rows north in a copy of the placed layout, and the check stops
with its error (case ``tests/cases/bit_slice_moved.tcl``).

The stages come from the netlist, not from the RTL's stage names, so a
register that only the lane's own control reads may land one stage west of
where a designer would draw it. That was not reviewed register by register.
