Tamarack-ZC integration notes
=============================

Tamarack-ZC is delivered as one hard macro, placed once per memory partition
(16 in the GPU). This page tells you what the macro needs from the level
above it and what it guarantees. The behaviour at the ports is in the
interface description, and the block's plan is in the specification.

Outline and pins
----------------

============== ====================================================
Item           Value
============== ====================================================
die            118.41 um wide by 175.46 um tall
core           2.16 um inside the die on every side
west edge      ``dw_*`` (``dw_ready`` included), ``clk`` at the
               middle, ``rst_n``, ``scan_en``, ``scan_in``
east edge      ``l2_*`` (``l2_ready`` included), ``st_*``,
               ``scan_out``
signal layers  M2 to M7 inside the block
supply pins    VDD and VSS straps on M9
============== ====================================================

The depth-test unit abuts the west edge and the L2 crossbar port the east
edge, so the port budgets below leave most of each cycle to the level above.

M7 reserve
----------

One third of the M7 tracks belongs to the level above, for the memory
crossbar that crosses the depth backends. The block leaves M7 free in bands
of 32 tracks every 96 tracks, starting at the first M7 track of the die and
running the full height. No block shape, supply via landing included, lies
in a band, and the abstract leaves the bands free. Route the crossbar only in
the bands.

Clock and reset
---------------

``clk`` carries ``core_clk`` at 1000 ps. The clock tree is built inside the
block from the pin. ``rst_n`` is synchronous and active low, and is sampled
by one register at each edge of the block, so it needs only the 400 ps input
budget below. Hold ``rst_n`` low for at least one cycle.

Timing budgets
--------------

Port delays count from the mean arrival of the clock at the block's
registers, in both directions.

================= ========= ========= ============================
Ports             Input     Output    Note
================= ========= ========= ============================
``dw_*``          400 ps              from the depth-test unit
``dw_ready``                400 ps    from a register
``rst_n``         400 ps
``l2_ready``      500 ps              loads only the skid buffer
``l2_*`` out                500 ps    from registers
``st_*``                    450 ps    from registers
scan ports        1000 ps   1000 ps   shift mode, 5000 ps period
================= ========= ========= ============================

Inputs are driven as if by ``BUFx4_ASAP7_75t_L``. Outputs are sized for
5 fF (10 fF on ``l2_*``). Hold keeps at least 10 ps at FF on every path of
the block, ports included (10.2 ps, run ``signoff_margins``), to leave room
for flat timing at the level above, which can read hold a few picoseconds
worse than the block alone.

Modes
-----

In functional mode hold ``scan_en`` low. In shift mode (``scan_en`` high,
up to 200 MHz) the sixteen chains run from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge, through inverting scan flip-flops.

Power
-----

The block draws its supply from the M9 straps. The static drop inside the
block is held to the specification's 3% per rail, and the drop of the level
above adds to it, so budget the share above accordingly. The block's own
drop is 2.31% on VDD and 2.08% on VSS, fed over its M9 pins (run
``signoff_margins``). The register files'
clocks are gated by their enables.

Views
-----

The hand-off views are the GDS, the abstract LEF, Liberty at SS and FF, the
netlist, SPEF and the SDC of both modes. The register files have a typical
Liberty view only, so their timing inside the macro's Liberty carries the
10% derate of the sign-off.

``make views`` writes them from the final layout into ``build/views``,
with their checksums in ``SHA256SUMS``.

==================================================== ===========================================
File                                                 Contents
==================================================== ===========================================
``tamarack_zc.gds``                                  the streamed layout
``tamarack_zc.lef``                                  abstract: size, pins, obstructions by layer
``tamarack_zc.v``                                    netlist without taps, fill and decap
``tamarack_zc_ss.lib``, ``tamarack_zc_ff.lib``       timing at SS and FF, functional mode
``tamarack_zc_slow.spef``, ``tamarack_zc_fast.spef`` parasitics of the routed wires
``tamarack_zc_func.sdc``, ``tamarack_zc_shift.sdc``  constraints of each mode
==================================================== ===========================================

The abstract leaves the M7 bands open: no obstruction or pin shape of the
block lies in them, although the block's own layout keeps them as routing
obstructions. Signal pins lie on the west and east edges as listed above,
and the supply pins are the M9 straps.

Each Liberty view was written with one corner loaded, from the functional
constraints without their input drivers, so an input arc holds no driver
delay of the block's own. Give the inputs your own drivers at the level
above. ``scan_en`` has no arcs, because functional mode holds it low, and
no view models shift mode: time it flat, with the netlist and the SPEF.

ASAP7 has a single set of extraction rules, so the slow and fast SPEF hold
the same parasitics and differ only in the numbering of inner nodes. The
SDC files are the project's constraints as read on the final layout, with
each port budget tied to the register clock pin nearest the mean clock
arrival at SS.

The kit has no layout for the register files, so the GDS holds their cells
empty. Merge their layouts at the level above, or treat them as boxes.
