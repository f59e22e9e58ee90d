.. ============================================================================
.. partition_signoff_6.rst : sixth whole sign-off run of the partition
.. ============================================================================

=====================================================
Partition sign-off 6: the same layout after a top RTL
=====================================================

Cause
=====

The partition's bench runs inside the top's testbench and so reads the
top's RTL. Commit d0d6ad1 changed ``rtl/juneau_lstm.sv`` (the gated chain
inputs), and top sign-off 5 failed its levels item: the partition's report
said PASS but its inputs had changed since. The partition's own RTL,
constraints and layout are those of partition sign-off 5.

Run
===

``signoff run signoff/lstm_partition.toml -j 12 --record --out
build/signoff/lstm_partition`` at commit d3e30c5 on the layout of
partition sign-off 5 (commit 5a436ac), 36 minutes. Then the top's levels
item alone: ``signoff run signoff/juneau_lstm.toml --only levels --out
/var/cache/juneau/so_levels/juneau_lstm``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1018 s
   PASS  ir           2 of 2 items passed, 1929 s
   SIGNOFF PASS lstm_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

   PASS  levels       1 of 1 items passed, 18 s      (juneau_lstm, alone)

Every figure equals partition sign-off 5's: setup +41.0 ps at SS, hold
+6.8 ps at FF, IR drop 0.24% VDD and 0.29% VSS at the M7 crossings, 102.7 mW
at peak, 28,897 placed cells.

Not checked
===========

The top's whole sign-off was not run again after this run; its levels item
was run alone and passes.
