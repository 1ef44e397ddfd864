Lane count
==========

The matcher's lane count was set from synthesis of the full RTL at commit
``ee5b867``, once with ``LANES = 8`` and once with ``LANES = 4`` (the
package changed in a scratch copy), each by ``make synth`` at four threads.

========== ======== ========== ============ ==================================
LANES      Cells    Registers  Area (um2)   Estimated slack at 1000 ps
========== ======== ========== ============ ==================================
8          41,264   10,278     9,311.3      +1 ps
4          40,799   10,284     9,226.3      +3 ps
========== ======== ========== ============ ==================================

Four lanes save only 465 cells, because each lane still needs its compare
and the second half of a write needs registers of its own. With eight
lanes the placed block holds about 47,000 cells and 3,200 taps (record
Placed layout), the nearer of the two to the planned 50,000, and it gives
twice the throughput. ``LANES`` stays at 8.
