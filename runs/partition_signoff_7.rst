.. ============================================================================
.. partition_signoff_7.rst : seventh whole sign-off run of the partition
.. ============================================================================

=====================================================================
Partition sign-off 7: fed at the crossings of the 40 um strip's grid
=====================================================================

Cause
=====

Two inputs of the partition's run changed after partition sign-off 6. The
top's RTL gained the registered h output stage (commit 3274045), and the
partition's bench, which runs inside the top's testbench, reads it. The
west strip grew from 30 to 40 um (commit b210e5e), so the top's M7 straps
cross each partition's M6 straps 1.248 um further west in partition
coordinates, and the drop run's feed points moved with them (commit
ae4a421, 6,720 points a net).

Run
===

On a new build machine with an empty build folder: ``make backend-partition
THREADS=8`` from synthesis on (3 minutes 19 seconds), then ``signoff run
signoff/lstm_partition.toml -j 11 --record --out
build/signoff/lstm_partition`` at commit 6680e8b, 32 minutes. The
layout's content stamps and figures equal partition sign-off 5's: 23,707
cells after synthesis, 28,897 placed, the same slack, power and wire
length.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1170 s
   PASS  mutants      2 of 2 items passed, 1227 s
   PASS  power        3 of 3 items passed, 1358 s
   PASS  ir           2 of 2 items passed, 1897 s
   SIGNOFF PASS lstm_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

   drop/VDD  0.2381 % (at most 0.4), 1.5 mV at
             u_element_0.u_accumulator_bank.u_macro_clock_buffer (55.944, 72.63)
   drop/VSS  0.28921 % (at most 0.4), 1.82 mV at hold9516 (177.525, 72.9)

Setup +41.0 ps at SS and hold +6.8 ps at FF, 102.7 mW at peak. The drop
fed at the new crossings reads 0.238% VDD and 0.289% VSS, against 0.235%
and 0.290% at the old ones (partition sign-off 5).

Not checked
===========

The run reads one partition; the eight copies at the top share its
crossing pattern, which ``scripts/partition_feeds.py --expect`` compares
with the top's layout in the flat drop run.
