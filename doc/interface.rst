Tamarack-ZC interface
=====================

Tamarack-ZC takes a stream of depth writes from the depth-test unit, keeps 32
resident 8x8 tiles, and writes each tile to L2 as one, two or six 256-bit
atoms when you evict it. After every write, clear and evict it sends the
tile's status to the status cache. This page gives everything that you can
see at the ports, fully enough to build a model or a testbench from it.

Every packet acts as if it were alone, in stream order. The pipeline never
changes an outcome, only its timing.

Ports
-----

All ports are synchronous to the rising edge of ``clk``.

=============== ===== ===== ===================================================
Port            Dir   Width Meaning
=============== ===== ===== ===================================================
``clk``         in    1     core clock, 1.0 GHz
``rst_n``       in    1     synchronous reset, active low
``dw_valid``    in    1     packet valid
``dw_ready``    out   1     packet accepted when both are high at an edge
``dw_op``       in    2     0 write, 1 clear, 2 evict, 3 configuration
``dw_slot``     in    5     resident tile slot
``dw_block``    in    3     block of the tile (write only)
``dw_mask``     in    8     coverage of the block's samples (write only)
``dw_depth``    in    192   samples, or the operation's fields
``dw_plane_z``  in    32    plane depth at tile sample (0,0) (write only)
``dw_plane_dx`` in    28    plane gradient in x (write only)
``dw_plane_dy`` in    28    plane gradient in y (write only)
``l2_valid``    out   1     atom valid
``l2_ready``    in    1     atom taken when both are high at an edge
``l2_data``     out   256   atom, or a reply in bits 31:0
``l2_tile``     out   32    tile address of the evict packet (0 in a reply)
``l2_atom``     out   3     atom index within the tile (0 in a reply)
``l2_last``     out   1     last atom of the tile (1 in a reply)
``l2_reply``    out   1     the atom is a configuration reply
``st_valid``    out   1     status valid for one cycle, no back-pressure
``st_slot``     out   5     slot of the status
``st_code``     out   3     status code
``scan_en``     in    1     scan shift enable, 0 in functional mode
``scan_in``     in    16    scan chain inputs
``scan_out``    out   16    scan chain outputs
=============== ===== ===== ===================================================

Tiles, blocks and samples
-------------------------

A tile has 8 x 8 samples of 24-bit unsigned depth. Sample (x, y) has tile
index ``y * 8 + x``. A tile has eight blocks of 4 x 2 samples. Block ``b``
starts at x = 4 * b[0] and y = 2 * b[2:1]. Sample ``i`` (0 to 7) of a block
lies at dx = i mod 4 and dy = i / 4 from the block's start. In a write packet,
sample ``i`` is ``dw_depth[24i+23:24i]`` and is covered when ``dw_mask[i]``
is set.

Plane arithmetic
----------------

A plane has three coefficients, 88 bits in all:

* ``z``, 32 bits unsigned, the depth at tile sample (0,0) with 8 fraction bits;
* ``dx`` and ``dy``, 28 bits two's complement each, the change per sample in x
  and in y, with 8 fraction bits.

The depth of a plane at tile sample (x, y) is computed in 36-bit two's
complement arithmetic, which holds every sum exactly::

    v     = z + dx * x + dy * y
    r     = (v + 128) >> 8          (arithmetic shift: round half up)
    depth = 0 if r < 0, 16777215 if r > 16777215, else r

A sample matches a plane when the sample's depth equals this value exactly.

Tile state
----------

Each slot is empty or open. An open tile holds:

* a clear depth (24 bits);
* two plane slots, each free or holding a plane;
* a selector for each of its 64 samples: slot 0, slot 1, raw or clear;
* the depth of each sample whose selector is slot 0, slot 1 or raw.

The sources of a tile are the clear depth, if any sample selects clear, and
each plane slot that some sample selects. A plane slot that no sample selects
is free. The tile's status code follows from its selectors:

==== ======================================================================
Code Meaning
==== ======================================================================
0    empty slot
1    open, one source and no raw sample
2    open, two sources and no raw sample
3    open, with a raw sample, or with clear samples and both plane slots
4    stored as one plane atom (reported by an evict)
5    stored as two differential atoms (reported by an evict)
6    stored as six raw atoms (reported by an evict)
7    an evict found its slot empty (reported by the evict)
==== ======================================================================

Code 7 is not a tile state. It tells you that the depth-test unit evicted a
slot that held no tile, which is a fault in that unit's tracking of its
slots. The slot is empty afterwards, as it was before. No status carries
code 0, which is the state of a slot after a reset or an evict.

Releases 1.0 and 1.1 send code 0 for an evict of an empty slot and never
send code 7 (release 1.2 sends 7, through an ECO of the layout of 1.1).
Apart from this and the clear of ERRORS on a read of it from release 1.4
(section Registers), nothing at the ports differs between the releases in
functional mode, timing included.

An evict's code describes the tile that the evict closed, or reports with
code 7 that there was none. Because statuses leave in stream order, it
always comes before the status of a packet that reopens the slot.

Packets
-------

Bits that a packet does not use are ignored.

Write (``dw_op`` = 0)
~~~~~~~~~~~~~~~~~~~~~

A write carries one block (``dw_slot``, ``dw_block``, ``dw_mask``,
``dw_depth``) and its triangle's plane (``dw_plane_z``, ``dw_plane_dx``,
``dw_plane_dy``). It is applied in these steps.

1. If the slot is empty, it is first opened as a clear packet would open it,
   with the CLEAR_DEPTH register's value as its clear depth.
2. If the block has not been written since the tile was opened, every
   uncovered sample of the block takes the clear depth, and keeps the clear
   selector.
3. Each covered sample takes the first of these that holds: slot 0 holds a
   plane that matches the sample; slot 1 holds a plane that matches the
   sample; the sample matches the incoming plane and the incoming plane is
   given a slot in step 4. Otherwise the sample is raw. Its depth is stored
   in every case. Whether a slot holds a plane is judged on the tile as it
   was before this write, so a plane whose last samples this write replaces
   can still match here.
4. The incoming plane is given a slot when at least one covered sample
   matches it and no stored plane (as step 3 and the recent-plane rule judge
   matches), and a plane slot is free once this write's
   samples are counted (samples waiting for the incoming plane count as raw
   for this test). Slot 0 is taken before slot 1.
5. The status code of the tile is sent.

The recent-plane rule changes step 3 for a plane slot that one of the
previous six packets (RECENT_WINDOW = 6, counting packets of every kind, in
stream order) filled with a plane in step 4. A covered sample matches such a
slot only when the incoming plane has exactly the same 88 coefficient bits as
that slot and the sample matches the incoming plane. Two different planes
that give the same depth at a sample therefore do not match there while the
stored one is recent.

A write with an empty mask is still a write: it opens an empty slot, marks
its block as written and fills the block with the clear depth.

Clear (``dw_op`` = 1)
~~~~~~~~~~~~~~~~~~~~~

A clear opens ``dw_slot`` with clear depth ``dw_depth[23:0]``, both plane
slots free and every sample selecting clear. An open tile in that slot is
discarded without output. The status code is 1.

Evict (``dw_op`` = 2)
~~~~~~~~~~~~~~~~~~~~~

An evict writes the tile in ``dw_slot`` to L2 with tile address
``dw_depth[31:0]`` on ``l2_tile`` and leaves the slot empty. The first format
that holds is used:

* plane: the plane enable is set, the tile has no raw sample, and it has one
  source, or two sources (a plane and the clear depth count as two) with the
  two-plane enable set;
* differential: the differential enable is set and every residual fits in
  7 bits;
* raw, in every other case.

The status code is the format's (4, 5 or 6). An evict of an empty slot emits
no atom, counts in ERRORS, and gives status code 7.

Configuration (``dw_op`` = 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet acts once every earlier packet has taken effect,
including the format choice of every earlier evict. It gives no status and
exactly one reply, after the atoms of every earlier evict.

===================== ============= ==========================================
Field                 Bits          Meaning
===================== ============= ==========================================
command               ``[1:0]``     0 read, 1 set enables, 2 set CLEAR_DEPTH,
                                    3 clear counters
register              ``[7:4]``     register to read (command 0)
enables               ``[10:8]``    new enables (command 1)
clear depth           ``[47:24]``   new CLEAR_DEPTH (command 2)
===================== ============= ==========================================

The reply carries, in ``l2_data[31:0]``, the register read, the new
enables, the new CLEAR_DEPTH, or 0 after clearing the counters.
``l2_data[255:32]``, ``l2_tile`` and ``l2_atom`` are 0, and ``l2_last`` and
``l2_reply`` are 1.

Registers
---------

Counters are 32 bits and wrap to 0. Clearing the counters sets registers 2 to
9 to 0 and leaves ENABLES and CLEAR_DEPTH as they are. A read of ERRORS also
sets ERRORS to 0 (release 1.4 on).

== ================== ====== ===================================================
#  Name               Reset  Content
== ================== ====== ===================================================
0  ENABLES            7      bit 0 plane, bit 1 two-plane, bit 2 differential
1  CLEAR_DEPTH        FFFFFF depth of a slot that a write opens
2  WRITES             0      write packets
3  PLANE_SAMPLES      0      covered samples that select slot 0 or slot 1
4  EVICT_PLANE        0      evicts stored as a plane atom
5  EVICT_DIFFERENTIAL 0      evicts stored as differential atoms
6  EVICT_RAW          0      evicts stored as raw atoms
7  ATOMS              0      atoms of evicts whose format has been chosen
8  STALLS             0      cycles with ``dw_valid`` high and ``dw_ready`` low
9  ERRORS             0      evicts of an empty slot since the last read of
                             ERRORS, reset or counter clear
== ================== ====== ===================================================

Registers 10 to 15 read as 0. STALLS counts at the port and is the only
figure that depends on timing. After a reset, STALLS counts from the first
edge that samples ``rst_n`` high. A read of it returns at least the count when
the configuration packet was accepted, and at most the count when its reply
left on ``l2_*``.

From release 1.4, a read of ERRORS returns the count and sets ERRORS to 0.
The reply counts the evicts of an empty slot accepted since the last read of
ERRORS, reset or counter clear, and an evict accepted after the read counts
from 0. You can therefore add up the replies to get the total, and no evict
is counted twice or lost. The clear takes effect
when the read acts, not when its reply leaves, so a read held behind
``l2_ready`` still clears ERRORS before the next packet acts. Reads of other
registers, and every other command but the counter clear, leave ERRORS as
it is. Releases 1.0 to 1.3 never clear ERRORS on a read, so their replies
give the count since the last reset or counter clear.

Atom formats
------------

Every atom of a tile has that tile's address on ``l2_tile``, its index
(0 to 5) on ``l2_atom``, and ``l2_last`` on the last one. A plane is packed
as ``{dy, dx, z}``, with ``z`` in its low 32 bits.

Plane atom
~~~~~~~~~~

============= ============================================================
Bits          Field
============= ============================================================
``[2:0]``     header, 4
``[3]``       1 when the tile has two sources
``[91:4]``    plane A
``[179:92]``  plane B, 0 with one source
``[243:180]`` selector bit of tile sample ``i`` at bit 180 + i: 0 plane A, 1 plane B
``[255:244]`` 0
============= ============================================================

The sources are taken in the order clear, slot 0, slot 1. Plane A is the
first present and plane B the second. The clear source travels as the plane
``z = clear depth * 256`` with zero gradients, which gives the clear depth at
every sample.

Differential atoms
~~~~~~~~~~~~~~~~~~

The two atoms are bits 255:0 and 511:256 of a 512-bit word, with ``d(x, y)``
the tile's depths:

============= ==============================================================
Bits          Field
============= ==============================================================
``[2:0]``     header, 5
``[26:3]``    anchor ``d(0,0)``
``[51:27]``   gradient ``gx = d(1,0) - d(0,0)``, 25 bits two's complement
``[76:52]``   gradient ``gy = d(0,1) - d(0,0)``, 25 bits two's complement
``[503:77]``  61 residuals of 7 bits two's complement
``[511:504]`` 0
============= ==============================================================

The residuals follow the tile index order, leaving out samples 0, 1 and 8.
Residual ``k`` is at bits ``77 + 7k + 6 : 77 + 7k``. The residual of sample
(x, y) is ``d(x, y) - p(x, y)`` with this predictor:

* on row 0, for x of 2 or more: ``p = 2 d(x-1, 0) - d(x-2, 0)``;
* in column 0, for y of 2 or more: ``p = 2 d(0, y-1) - d(0, y-2)``;
* elsewhere (x and y of 1 or more): ``p = d(x-1, y) + d(x, y-1) - d(x-1, y-1)``.

A residual fits when it lies in -64 to 63. A decoder rebuilds the tile in
index order.

Raw atoms
~~~~~~~~~

The six atoms are the 1536-bit word with tile sample ``i`` at bits
``24i+23:24i``, atom ``j`` holding bits ``256j+255:256j``.

Ordering and timing
-------------------

=================================== ===========================================
Event                               Rule
=================================== ===========================================
acceptance                          ``dw_valid`` and ``dw_ready`` high at an edge;
                                    until it is accepted, a packet may change
                                    or be withdrawn, and only the packet at
                                    the accepting edge takes effect
status of a write or clear          ``st_valid`` sampled high at most 8 edges
                                    after the packet's acceptance edge
status of an evict                  ``st_valid`` sampled high at most 6 edges
                                    after the first edge, after the evict's
                                    acceptance, that samples ``dw_ready``
                                    high (8 edges after acceptance with
                                    LANES = 8 when the evict does not wait)
order of statuses                   stream order; one status per write, clear
                                    and evict, none for configuration packets
order on ``l2_*``                   stream order of evicts and configuration
                                    packets; a tile's atoms in index order,
                                    without gaps of other tiles' atoms
``l2_*`` under back-pressure        held stable while ``l2_valid`` is high and
                                    ``l2_ready`` low
``dw_ready``                        from a register; it is low in the cycle
                                    after an evict or configuration packet is
                                    accepted, and stays low while that packet
                                    waits: an evict for the eviction unit to
                                    finish the previous evict (its format
                                    chosen and its atoms, if any, handed to
                                    the atom buffer), a configuration packet
                                    also for that buffer to empty
=================================== ===========================================

Where requests meet
-------------------

================================================== ==============================
Case                                               Outcome
================================================== ==============================
writes to one tile closer than six packets         as in stream order; the
                                                   recent-plane rule decides
                                                   matches on a newly filled slot
a read and a write of one memory word on one edge  the read bits that the write
                                                   enables are never used
evict, then a write to the same slot               the write reopens the slot at
                                                   CLEAR_DEPTH after the evict;
                                                   the evict's atoms hold the old
                                                   tile, and its status (4 to 6,
                                                   or 7 for an empty slot)
                                                   leaves before the write's
clear of an open slot                              the old tile is discarded with
                                                   no output
evict of an empty slot                             no atom, ERRORS counts, status
                                                   code 7
evict of an empty slot right before or after a     the read's reply counts the
read of ERRORS                                     evict only if the evict came
                                                   first; after the read ERRORS
                                                   holds only the evicts that
                                                   came after it (release 1.4)
configuration read during an eviction              the read waits for the format
                                                   choice, and its reply follows
                                                   the tile's atoms
counter at 2^32 - 1                                wraps to 0
``l2_ready`` low                                   atoms and replies wait in
                                                   order; writes and clears go
                                                   on, and after an evict or
                                                   configuration packet
                                                   ``dw_ready`` stays low until
                                                   the earlier atoms have left
================================================== ==============================

Reset
-----

``rst_n`` is sampled at the rising edge. The reset empties every slot, clears
the counters, and sets ENABLES to 7 and CLEAR_DEPTH to FFFFFF. Memory
contents are not cleared and are never read before they are written.

* The first edge that samples ``rst_n`` low may still accept a packet. That
  packet is discarded.
* ``dw_ready``, ``l2_valid`` and ``st_valid`` are low from the cycle after
  that edge until the reset has ended. No port accepts or offers a transfer
  while the logic behind it is in reset.
* A tile whose atoms are cut off by the reset ends without ``l2_last``.
  Packets that were in the pipeline give no status.
* After the first edge that samples ``rst_n`` high, ``dw_ready`` rises within
  four cycles. A packet offered in the first cycle after the reset ends is
  accepted when ``dw_ready`` rises.

Scan
----

With ``scan_en`` high, the sixteen chains shift from ``scan_in[k]`` to
``scan_out[k]`` at up to 200 MHz. The chain flip-flops have only an inverted
output, so a chain passes each bit inverted once per inverting stage. Hold
``scan_en`` low in functional mode.
