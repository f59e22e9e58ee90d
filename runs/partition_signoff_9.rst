.. ============================================================================
.. partition_signoff_9.rst : ninth whole sign-off run of the partition
.. ============================================================================

=====================================================================
Partition sign-off 9: the partition after the views' latency table
=====================================================================

Cause
=====

Commit 2168db6 made the partition's views stage write its registers' mean
clock latency for a table of clock-port transitions. The stage ran again
and gave the same LEF and Liberty files; the partition's layout is that of
partition sign-off 8. The run confirms the partition at the commit that
the top's sign-off 11 is judged at.

Run
===

``make views-partition THREADS=4`` at commit 2168db6, then ``signoff run
signoff/lstm_partition.toml -j 8 --record --out
build/signoff/lstm_partition`` with the partition's files of commit
0895f9f (unchanged at a37cd57), 17 minutes, beside builds of the top. Every
figure equals partition sign-off 8's.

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
