Release 1.3
===========

Release 1.3 is commit ``e154754``. It is a new layout of the block with the
same outline, pins, M7 reserve bands, register-file places and power grid
as release 1.2, built from the RTL with status code 7 folded in and with 19
groups of spare cells (record Release 1.3 layout). The RTL of ``77c570f``
is the frozen RTL from this release on.

Folding ECO 1
-------------

``rtl/`` and ``tb/`` are the frozen RTL and the locked testbench of
release 1.2 with ``eco/eco1_rtl.patch`` and ``eco/eco1_bench.patch``
applied, and nothing else changed in them. ``make eco-source`` in a clean
clone of ``b7f6696`` built its patched copy in ``build/eco1/src``, and
``diff -r`` of that copy's ``tb`` and ``rtl`` folders against those of
commit ``77c570f`` printed nothing for either. The deliberate bug of ECO 1
is ``tests/cases/empty_evict_code_zero.patch``, rewritten against the
allocator, a fault of the base configuration that the ``directed`` run
catches (code 0 where 7 was expected). ECO 1's patches, make include and
configuration left HEAD.

Runs
----

Three kinds of run, each on four threads beside the locked files, made it a
release:

* ``signoff run --record`` on a clean build of commit ``919a3d3`` (run
  ``signoff_1_3``, record Release 1.3 layout), whose figures
  ``runs/signoff.csv`` holds from ``e154754`` on;
* ``make signoff`` from a clean clone of ``e154754``;
* ``signoff run signoff/tamarack_zc.toml --release`` on the clean build of
  the record run, brought to ``e154754``, where ``make -n final views``
  found nothing to rebuild.

The commits between ``919a3d3`` and ``e154754`` add the mutant proofs and
the record file, and change no file of the layout or of the sign-off's
configuration. A first ``make signoff`` from ``89c5103`` was stopped in its
sign-off step, because that commit still held the record of release 1.1,
whose wire length lies 4% from the new layout's, outside the record
check's 2%. The runs went side by side, so their times are those of a
loaded machine.

Sign-off with the release bars
------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  structure    6 of 6 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 470 s
    PASS  slack        36 of 36 items passed, 882 s
    PASS  routing      6 of 6 items passed, 1774 s
    PASS  ir           2 of 2 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 2581 s
    PASS  mutants      2 of 2 items passed, 2740 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       9 of 9 items passed, 398 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=41357 ... cell_area_um2=8302.6
      wire_length_um=6.3858e+05 power_mw=58.633 period_ns=1
      setup_slack_ns=0.037584 hold_slack_ns=0.012734 ... cell_power_mw=16.531
    SIGNOFF PASS tamarack_zc: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels

The structure check passed with no entry for the spare cells, whose tied
inputs and open outputs it does not count, and equivalence with the RTL
passed with the 76 spare flip-flops in the netlist. The mutants check names
the same four survivors as before (draws 6, 9, 94 and 103), and the record
check compared 18 figures with the committed ``runs/signoff.csv``.

``make signoff``
----------------

::

    SIGNOFF PASS tamarack_zc: 30 passed; not applicable: frozen, antenna,
      rebuilt, levels
    build          PASS     461 s
    signoff-run    PASS    3073 s
    final-checks   PASS      23 s
    check-views    PASS      22 s
    pin-table      PASS       3 s
    scan-test      PASS       7 s
    equiv-final    PASS      32 s
    four-state     PASS       1 s
    check-lanes    PASS       6 s
    bench-lanes    PASS       8 s
    10 passed, 0 failed

The whole target took 3,636 s. The final checks passed 30 of 30, the spare
check and its ten cases among them; the scan shift found all 10,354
flip-flops in the 16 chains; the final netlist was proved equal to the RTL
in 31 s; the views' checks, the pin table against the integration notes,
the four-state runs and the four-lane runs passed.

ECO stage on the new layout
---------------------------

Two trial ECOs ran the generic targets (``make eco-final eco-equiv
ECO=name``) on a copy of the record build, with a patch in ``eco/`` of a
scratch clone that was not committed:

* ``trial``, the patch of the deliberate bug (the status register takes
  the evictor's format). The RTL comparison left 4 of 28,901 points
  unproven: the three bits of ``u_allocator.evict_code``, a wire that both
  elaborations hold, and ``u_config.counting[0]``. The comparison takes an
  unproven point's reference value downstream, so every register behind
  ``evict_code`` was proved and the cone finder found no register whose
  fan-in changed. It stopped, as it must when it has nothing to change
  (``eco_cones: FAIL, no register's fan-in changed``). A change on a wire
  that both versions hold therefore needs a comparison of registers and
  ports alone, as ``scripts/mutant_proof.sh`` makes, which this stage does
  not yet run.
* ``undo``, release 1.2's RTL patch reversed, which takes ``evict_code``
  away. The comparison left the three ``st_code`` registers unproven, and
  the finder took 15 cells from the patched netlist. The stage first
  stopped on a net that its dead-gate sweep had destroyed after noting it
  as touched (``dbNet_getWire: the object was destroyed``). With that
  mended (commit ``f704f99``, after the release) it added 15 cells, removed
  9 dead gates and 16 fill cells, routed 36 nets again with no router
  violation, repaired nothing, and wrote the GDS in 108 s; ``eco-equiv``
  proved the ECO'd netlist equal to the patched RTL in 39 s. No sign-off
  configuration was written for it, so ``eco-function`` and
  ``signoff-run-eco`` were not run.

The spare cells took no part: the stage still places new cells in fill
and removes dead gates, which a metal-only change may not do.

Not checked
-----------

* The release commit holds the ECO stage before the sweep was mended;
  the layout and the sign-off do not use the stage.
* CI was timed on ``a178ef9``, after the release, where it passed all 9
  steps in 989 s (record CI time); the commits after ``e154754`` change
  the ECO stage and records, which CI does not run.
