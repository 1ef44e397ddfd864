Setup repair after placement
============================

The placement stage first repaired only slew, capacitance and fan-out. On
the RTL with the evictor's separate residual module (10,140 registers) the
placed layout then missed the clock by 173.5 ps, although synthesis'
estimate had met it by 3 ps.

Cause
-----

The worst path is the evictor's format choice, from a column lane's depth
register to ``u_evictor.format[0]``. Synthesis built the residual sums from
full-adder cells, which the library offers in one weak size only. After
placement one inverter drives six adder inputs (23.5 fF, 130 ps slew), and
the adders' sum outputs reach 200 ps of slew, so a single adder stage takes
202 ps. Repair of slew and capacitance alone leaves such a chain as it is,
because no larger adder cell exists to size up to.

Fix
---

``flow/place_repair.tcl`` runs setup repair after the placement's buffering
and sizing (the flow's ``POST_RESIZE_TCL``), before legalization. It repairs
setup only, since with ideal clocks any hold padding would fix paths that
the clock tree is about to change. The repair rebuilt 1,867 cones of logic,
among them the adder chains, and moved many cells to faster flavours; the
bit-slice registers stayed on their sites.

Runs ``placed`` (see its record) and the same layout before the repair, on
one netlist:

====================================== ================== ==================
Figure                                 Without repair     With setup repair
====================================== ================== ==================
setup WNS / TNS                        -173.5 / -699.6 ps -6.8 / -12.1 ps
failing endpoints                      16                 2
setup WNS / TNS on global routes       -223.2 / -1,335 ps -30.8 / -93.2 ps
failing endpoints on global routes     34                 4
utilization                            54.1%              54.7%
SLVT share of the cells                13.9%              17.9%
global-route overflow                  1,355 tracks       1,340 tracks
====================================== ================== ==================

The repair rewrites logic, so an equivalence check of the placed netlist
against the synthesized one has more to prove. None was run here.
