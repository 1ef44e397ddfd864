Mutant proofs
=============

The sign-off's mutants check draws 30 mutants over all modules and 20 in
control logic. On the RTL of release 1.2's ECO configuration, which the RTL
now holds folded in, it caught 28 and 18 of them and proved two more
equivalent (record Release 1.2). Its own proof did not decide the four
others, and the verification notes judged them unobservable at the ports by
reasoning alone. Run ``mutant_proofs`` compares each with the RTL of commit
``65e8ab6`` register by register.

Method
------

Each survivor is a patch against ``rtl/`` in ``tests/cases``, written from
the check's description of it. The two mutants at the register file change
one instance alone (``u_sample_group0_macro0``), so their patches add a
parameter that only that instance sets.

``make mutant-proofs THREADS=4`` applies each patch to a copy of ``rtl/``
in ``build/mutant_proofs`` and runs ``scripts/mutant_proof.sh`` on it, four
at a time. The script reads the RTL and the patched copy in Yosys with
``read_slang``, flattens both, holds ``scan_en`` at 0 as the sign-off's
simulations do, and hides every name but those of registers and ports.
``equiv_make`` pairs the two copies by name, and ``equiv_simple`` proves
each pair from its fan-in over the given number of cycles (``-seq 1`` or
``-seq 2``). The register that a mutant changes on purpose
(``issue_block``, ``differential_allowed``) is left out of the comparison,
and every register and port fed from it must still be proved. A proof
passes only when every pair is proved. A patch that does not apply, a
crash, a register clocked by anything but ``clk``, a register or port in
one copy alone or a missing status is an error. The last check was added
after run ``mutant_proofs``, whose lists of the two copies agree in every
proof.

The clock gates and register files are read from
``scripts/mutant_models.v``. Black boxes, as in the ECO's comparison, would
leave the outputs of a register file unproven as soon as a mutant changes
one of its pins. The testbench's models cannot stand in either: they write
on an edge of the gated clock, and the proof takes one step a cycle and
does not follow clock pins. In the proof models a gate passes its enable
on, and a register file port acts in a cycle when that enable and its own
enable are both high. Every word of the ten register files is then a
register of the comparison, 65,536 bits in all.

Results
-------

The run took 71 minutes on four threads, beside other jobs on the machine,
and ended with ``2 passed, 3 failed``. Points are bits: 78,997 register
bits (65,536 of them the register files' words and 640 their read words)
and 16 bits of combinational outputs.

==================================== ======= ============================= ============ =======
Mutant                               Depth   Result                        Points       Time
==================================== ======= ============================= ============ =======
``mutant_wen_stuck``                 1       proved                        79,013 of    2,921 s
                                                                           79,013
``mutant_write_test_stuck``          1       proved                        79,013 of    2,922 s
                                                                           79,013
``mutant_issue_block_load``          2       not proved, 72 bits differ    78,938 of    4,132 s
                                                                           79,010
``mutant_differential_allowed_load`` 2       not proved, stopped by hand   2 failed in  391 s
                                                                           8,062 tried
==================================== ======= ============================= ============ =======

From the log of ``mutant_wen_stuck``::

    Found 79013 $equiv cells in equiv:
      Of those cells 79013 are proven and 0 are unproven.
      Equivalence successfully proven!
    End of script. ... time: 2919.72s, user: 2874.75s, system: 2.17s, MEM: 844.95 MB peak

In this run the script also ran ``equiv_induct -seq 1`` on what
``equiv_simple`` left. It had nothing to do for the two proved mutants and
proved none of the 72 bits of ``mutant_issue_block_load``, in about ten
minutes and 6.6 GB, so it was taken out of the script afterwards.

The proof of ``mutant_differential_allowed_load`` was stopped after 391 s,
with ``u_evictor.atom_valid`` and ``u_evictor.busy`` unproven, to free its
thread for the failure case. Why they cannot be proved this way is given
below, and a complete run would only have added their followers.

The caught mutant ``mutant_plane_slot_zero`` (the S6 write's plane slot
stuck at 0, caught by the ``reopen`` run) is the failure case: its proof
must end with unproven points, and a proof that cannot run fails the case.

In run ``mutant_proofs`` that proof left 5,810 of 79,013 points unproven
after ``equiv_simple``, in about 50 minutes: the evictor's plane registers
and the words of the plane register files, among them 176 bits of
``u_evictor.plane``. The script was then still in ``equiv_induct``, which
had not finished after more than ten minutes on so many points, and it was
stopped by hand, so the target counted the case as an error. The script
also lost its result line to a pipe that stopped early under ``pipefail``.
Both are mended (``equiv_induct`` taken out, the listing done in ``awk``).
The case was run again alone with the mended script (``make
build/mutant_proofs/mutant_plane_slot_zero.result``), but that run was
stopped after 1,485 s, with 37,260 points tried and 178 unproven. A
full run of the case alone on one thread, on a clean clone of commit
``89c5103`` (run ``mutant_case``), then ended as it must:

::

  mutant_plane_slot_zero: proving, sequence depth 1, 0 registers not compared
  mutant_plane_slot_zero: FAIL, 5810 of 79013 points unproven, 3027 s
  mutant_plane_slot_zero PASS 3027

so the mended script is seen to fail on the caught mutant, with the same
5,810 unproven points as the first run. The four survivors were not run
again with the mended script; the changes touch only the steps after the
proof and the removed ``equiv_induct``, which had proved nothing for them.

Open
----

``mutant_issue_block_load`` loads ``u_decoder.issue_block`` in every cycle,
which is left out of the comparison. With a depth of 2 the proof cannot
tell that the registers loaded from it in S1 matter only for writes. The
first stage's ``u_allocator.stage_block`` and the matcher's ``block_s2``
and ``incoming_row_s2`` take the block of an evict or configuration packet
that waited in S0 from the port's idle lines, where the RTL takes the block
that came with the packet. These 72 bits really differ from the RTL's. A
proof would leave them out as well, together with the registers behind
them, and would have to reach back to the write opcode over the five stages
to S5. Each such step was one run of about an hour here, so it was not
tried.

``mutant_differential_allowed_load`` loads
``u_evictor.differential_allowed`` in every cycle. It feeds the format, and
through ``atom_last`` the evictor's ``busy`` and ``atom_valid``, while
atoms wait for ``l2_ready``. That wait has no bound, so no fixed depth
shows that the register's inputs (the differential enable and the tile
state) stay unchanged from the choice step to the last atom. That rests on
the order of packets: a configuration packet waits in S0 until the evictor
is idle and writes the enables in its S5, before the choice step of any
evict behind it. A proof needs that as an invariant of the whole block, or
a sequential comparison of the outputs alone, which the sign-off's own
proof attempted and did not decide.

Neither is killed by a test: both are judged unobservable, for the reasons
the verification notes give, and stay listed there as not proved.

Not checked
-----------

* Both copies start in the same state. A mutant that changed a register's
  power-up value would not be seen, and none of the four does.
* ``scan_en`` is held at 0. With it high, ``mutant_wen_stuck`` writes its
  register file in every cycle, by a reading of the RTL that no run
  checked.
* The proof models return the old word for a read and a write of one word
  in one cycle, where the testbench's models give unknown bits.
* The RTL was read with LANES = 8 only.
