Synthesis effort
================

Synthesis first ran at its default effort. On an earlier copy of the RTL
(10,143 registers) its own estimate missed the clock by 36 ps on the
evictor's format choice and named the high effort as the remedy, so both
efforts were taken through placement and the global route probe from one
later copy of the RTL (10,148 registers), with everything else equal. High
effort is kept in ``tools/synth.tcl``. The synthesis notes of both builds
are in ``tools/logs/synthesis_effort.txt``.

=========================================== ================= =================
Figure                                      Default effort    High effort
=========================================== ================= =================
cells after synthesis                       45,696            40,929
area after synthesis (with register files)  9,472.2 um2       9,206.7 um2
clock by synthesis' estimate                met by 3 ps       met by 4 ps
synthesis time, 4 threads                   about 10 s        about 32 s
placed setup WNS / TNS                      -31.2 / -117.3 ps -10.0 / -81.1 ps
utilization after placement                 55.7%             54.2%
global-route overflow                       1,842 tracks,     1,159 tracks,
                                            6.9% of the die   5.3% of the die
wire length                                 662,531 um        631,115 um
setup WNS on global routes                  -64.9 ps          -43.8 ps
setup TNS on global routes                  -252.4 ps         -9,457.6 ps
=========================================== ================= =================

High effort is better on every figure but one. On global routes its total
negative slack is far larger: 748 endpoints end up to 44 ps late, half of
them SI pins, which share the D nets until the chains are stitched. Of
these, 726 are the allocator's tile-state masks (``tile_raw_ref`` 462,
``tile_slot1_ref`` 169, ``tile_clear_ref`` 61, ``tile_slot0_ref`` 34), which
the default build left just inside the clock. That
is the one-cycle S5 update of the specification's tile state, which fans
out from the slot choice to all 32 slots. It is a single path structure that
timing repair after the clock tree should recover, whereas the wider netlist
of the default effort costs routing everywhere. The allocator's owner should
know that this update is the next limit after the evictor's format choice.

The default effort's numbers here are from a later RTL than the first
synthesis record, which was also at the default effort.
