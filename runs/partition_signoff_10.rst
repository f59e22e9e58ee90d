.. ============================================================================
.. partition_signoff_10.rst : tenth whole sign-off run of the partition
.. ============================================================================

=====================================================================
Partition sign-off 10: the partition rebuilt on an empty build folder
=====================================================================

Cause
=====

The top was built again after commit f13d8ff (run top_backend_31) on a
new machine whose build folder started empty. The partition's files are
unchanged since partition sign-off 9, and its layout was rebuilt from
synthesis by ``make backend-partition THREADS=8``. The top's levels item
and its power and drop figures read the partition's own run of the GDS
that the top holds, so the partition is judged again.

Run
===

``signoff run signoff/lstm_partition.toml -j 11 --record --out
build/signoff/lstm_partition`` at commit 3361752, 19 minutes, alone. Every
figure equals partition sign-off 9's.

.. code-block:: text

   SIGNOFF PASS lstm_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

   setup/func/SS  0.04104 ns, u_elementwise.u_cell_candidate.activation[10] to
                  u_elementwise.u_input_product.low_partial[17]
   hold/func/FF   0.006818 ns, wl_data[35] to wl_data_q[35]
   drop/VDD       0.2381 % (at most 0.4), 1.5 mV
   drop/VSS       0.28921 % (at most 0.4), 1.82 mV
   clock slew TT  40.1 ps (at most 60)
   power          102.7 mW at peak; 23,707 cells after synthesis

Not checked
===========

The run reads one partition; the eight copies at the top share its
crossing pattern, which ``scripts/partition_feeds.py --expect`` compares
with the top's layout in the flat drop run. The rebuilt partition was not
compared byte by byte with the layout of partition sign-off 9, whose build
folder is gone; its sign-off figures are the same.
