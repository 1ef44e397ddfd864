Power grid over the register files
==================================

The grid keeps its M6 straps off the register files, so that signals can
cross the macro band on M6. The first way of doing so cut the supply of the
east column of files, which only the static IR estimate (``make ir``)
showed: the flow's own grid step checks that each grid has shapes, not that
each net is connected.

Cause
-----

The M6 straps were kept off the files by M6 obstructions over each file and
its 1 um halo while the grid was built. The grid generator also honoured
them for the M6 landing of each M5-to-M8 via stack. The east column spans
the core from 3.3 um to 171.6 um, so its M5 straps (VDD at x = 95.06 um)
lie over files or halos along their whole length and had no stack left to
M8. The estimate stopped on connectivity: five files' VDD pins, with the
strap over them, formed a part cut off from the rest of VDD (log excerpt in
``tools/logs/power_grid_fault.txt``).

Fix
---

``flow/pdn.tcl`` now builds the whole grid, and ``flow/pdn_finish.tcl`` cuts
the M6 straps back to 1 um clear of each file afterwards, drops the M5-M6
vias that fed the cut parts, and drops the pieces left between two files that
no M5 strap feeds (30 VSS pieces in the channel between the columns). Only
straps are cut, not the M6 landings of the via stacks, which carry the files'
supply up to M8. The step then runs the connectivity check on both nets and
the M7 reserve check, so the flow stops on either fault.

Result
------

Run ``placed`` (see its record), at the typical corner with the timer's
default activity and 2 mW added for each register file:

======================================== ============== =============
Figure                                   Before         After
======================================== ============== =============
VDD pins of register files cut off       5 of 10        0
supply nets in one piece                 VDD failed,    VDD and VSS
                                         VSS unchecked
M6 straps over register files            0              0
worst static drop, VDD                   not computed   11.6 mV, 1.65%
worst static drop, VSS                   not computed   11.5 mV, 1.64%
total power in the estimate              not computed   24.7 mW
======================================== ============== =============

The drop is under the specification's 3% per rail. The estimate feeds each
rail over all of its M9 straps and uses the default switching activity, not
the workload, so it is a check of the grid's resistance rather than the
sign-off figure, which comes from the workload's power.

The M6 straps and their cut-back were later dropped, and each file got M5
straps of its own (record: First whole sign-off).
