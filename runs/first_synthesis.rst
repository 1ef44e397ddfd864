First synthesis of the full RTL
===============================

This run is the first synthesis of the whole design once every unit
elaborated: the twelve RTL files of ``design.json``, synthesized at the slow
corner (SS, 0.63 V, 100 C) against ``constraints/func.sdc`` by ``make synth``.
Its size fixed the outline of the block, which has not moved since.

Count
-----

=========================== ===========================================
Figure                      Value
=========================== ===========================================
cells                       43,952 (10 of them the register files)
registers                   10,110 flip-flops, all ``DFFHQN``
clock gates                 1,492 inferred, plus 20 in the memory wrappers
area                        9,318.6 um2, register files included
flavours of the cells       59.6% RVT, 20.9% LVT, 19.5% SLVT
clock estimate              missed by 64 ps (synthesis' layout estimate)
=========================== ===========================================

The cell count is 44% of the specification's ceiling of 100,000 and below the
planned 50,000 as placed. The SLVT share is well under its 35% limit. The
synthesis log excerpt is in ``tools/logs/first_synthesis.txt``.

Outline
-------

At 48% utilization of cells and macros over the core and 1.5 tall to 1 wide,
9,318.6 um2 gives a core of 114.05 um by 170.91 um, snapped to the site and
row grid. With a 2.16 um margin the die is 118.41 um by 175.46 um. These are
now ``DIE_AREA`` and ``CORE_AREA`` in ``flow/config.mk``. The plan of the
Tamarack-ZC specification (section Floorplan) assumed 115 um by 174 um, so its
x positions scale by 0.992 and still hold.

The column of five register files nearest the packer is 162.4 um tall, which
leaves 8.5 um for gaps in a 170.9 um core. A core much shorter than this
would not take the two-column arrangement.

Long paths
----------

Synthesis' estimate named two paths beyond the clock, both for the RTL
owners:

=================================================== ======== ===================
Path                                                Slack    Unit
=================================================== ======== ===================
``u_evictor.written[5]`` to ``u_evictor.format[1]`` -64 ps   one-cycle format
                                                             choice (e+5)
``u_matcher.plane[4][74]`` to                       -42 ps   S5 status from the
``u_allocator.s6_code[0]``                                   match vectors
=================================================== ======== ===================

A later RTL (45,333 cells, 10,143 registers) missed by 36 ps on the same
format-choice path at this effort. Synthesis now runs at high effort (record
Synthesis effort).
