.. ============================================================================
.. partition_signoff_4.rst : fourth whole sign-off run of the partition
.. ============================================================================

=========================================================
Partition sign-off 4: fed at the one M7 crossing pattern
=========================================================

Run
===

``signoff run signoff/lstm_partition.toml -j 6 --out build/signoff/lstm_partition``
at commit 745fced, on the partition that ``make backend-partition`` rebuilt
from a clean build folder (flow unchanged since commit a82be65: the same
timing and area as sign-off 3), 42 minutes. The drop is fed only at the
points where the top's M7 straps cross the partition's M6 straps. With the
column pitch of 246.24 um, 81 M7 pitches, all eight partitions meet the
same 6,636 VDD and 6,720 VSS crossings (``make partition-feeds`` reads one
pattern on the routed tops of runs top_backend_4 and top_eco_2), so this one run holds for
every partition.

A first start of the run used a feed list taken from a top built with the
20 um west strip; it was stopped before its drop check, and the feed script
now fails when the configuration's list differs from the layout's.

Results
=======

Every check passed. The report's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2117 s
   PASS  mutants      2 of 2 items passed, 2164 s
   PASS  ir           2 of 2 items passed, 2513 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS lstm_partition: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

The drop items:

.. code-block:: text

   drop/VDD  0.24476 % (at most 0.4), 1.54 mV at u_element_1.u_accumulator_bank.u_macro_clock_buffer (61.992, 72.63)
   drop/VSS  0.26667 % (at most 0.4), 1.68 mV at rebuffer1814 (60.939, 72.9)

Setup slack +11.2 ps at SS, hold slack +3.7 ps at FF, power 102.6 mW over
the peak timestep: the figures of sign-off 3, which the record check
compared with ``runs/signoff.csv``.

======================= ================ =====================
Figure                  Sign-off 3       Sign-off 4
======================= ================ =====================
feed points             column 1 only    all eight partitions
                        (M7 at 6.25 um)  (M7 at 3.04 um)
IR drop VDD / VSS       0.27% / 0.34%    0.24% / 0.27%
checks passed           27               28
======================= ================ =====================

Not checked
===========

The memories' power counts both their Liberty views and the
specification's SRAM powers, so power and drop are estimates on the high
side. The run was not made with ``--record``, so ``runs/signoff.csv`` keeps
the rows of sign-off 3, which its figures equal.
