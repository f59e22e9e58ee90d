.. ============================================================================
.. partition_signoff_8.rst : eighth whole sign-off run of the partition
.. ============================================================================

==================================================================
Partition sign-off 8: the partition rebuilt on a new build machine
==================================================================

Cause
=====

The build folder was empty on a new machine. The partition was rebuilt
from synthesis on, and its GDS, written again from the same DEF, is a new
file that no run of the partition had judged, so the top's levels item
failed (top sign-off 8) and the top counted the partitions' power at
nothing. The partition's views stage also writes its registers' mean clock
latency since commit 0182b8e; that changes no view and no layout.

Run
===

``make backend-partition THREADS=8`` (about 2 minutes) at commit 723c6be
and again at 0182b8e, which ran the views stage only, then ``signoff run
signoff/lstm_partition.toml -j 10 --record --out
build/signoff/lstm_partition`` at commit 0182b8e, 19 minutes, beside
builds of the top. Every figure equals partition sign-off 7's.

.. code-block:: text

   SIGNOFF PASS lstm_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

   setup/func/SS  0.04104 ns, u_elementwise.u_cell_candidate.activation[10] to
                  u_elementwise.u_input_product.low_partial[17]
   hold/func/FF   0.006818 ns, wl_data[35] to wl_data_q[35]
   drop/VDD       0.2381 % (at most 0.4), 1.5 mV
   drop/VSS       0.28921 % (at most 0.4), 1.82 mV
   power          102.7 mW at peak; 23,707 cells after synthesis

Not checked
===========

The run reads one partition; the eight copies at the top share its
crossing pattern, which ``scripts/partition_feeds.py --expect`` compares
with the top's layout in the flat drop run.
