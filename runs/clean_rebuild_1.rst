.. ============================================================================
.. clean_rebuild_1.rst : both levels rebuilt and signed off from an empty build
.. ============================================================================

========================================================================
Clean rebuild 1: make -k signoff on a fresh checkout, empty build folder
========================================================================

Purpose
=======

To show that the committed files alone rebuild every result: both levels
from synthesis to GDS, the views the top reads, both whole sign-off runs
and the project's own checks, and that the result is the layout that the
records describe.

Run
===

A fresh clone of commit 848f335 with ``build/`` linked to an empty folder,
then ``make -k signoff THREADS=8`` and ``make handoff THREADS=8``, with
signoff 1.6d, from 2026-12-22 23:57 to 2026-12-23 01:35 UTC (98 minutes,
nothing else running). Make ended with exit status 0.

Comparison with the main build folder
=====================================

Each file of the rebuild was compared with the one of the main build
folder from which runs top_backend_30, partition sign-off 9 and top
sign-off 11 were made (md5 of the whole file, and ``strmcmp`` for GDS,
whose headers hold the date of writing).

* Partition synthesis, placed, routed and final DEF, final netlist and
  SPEF, LEF, Liberty at SS, TT and FF, and clock tables: same bytes.
* Partition GDS: same shapes (``strmcmp``); read record by record, only
  the dates of the library and of 216 cell headers (BGNLIB
  and BGNSTR records) differ.
* Top synthesis, floorplan, placed, clock tree, routed and final DEF (md5
  101dcdd86b0a6183ce79dbda4a214ec1, that of run top_backend_30), final
  netlist, LEF, and Liberty at SS, TT and FF: same bytes.
* Top final SPEF: same bytes but the ``*DATE`` line.
* Top GDS: same shapes (``strmcmp``); read record by record, only the
  dates of the library and of 248 cell headers differ.

The thread count does not change the layout: the top of run
top_backend_30 was built with 4 threads and this one with 8.

Sign-off runs
=============

.. code-block:: text

   SIGNOFF PASS lstm_partition: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, goals, faults
   figures: synth_cells=23707 power_mw=102.7 setup_slack_ns=0.04104
            hold_slack_ns=0.006818

   OPEN  lvs          6 of 7 items passed, 826 s
           fail wells: 1392 n-wells reach no tap (fill every row):
           900.018,203.04 um, ... and 1387 more [open: tool: ...]
   figures: synth_cells=15184 power_mw=827.27 setup_slack_ns=0.001986
            hold_slack_ns=0.007451
   SIGNOFF OPEN juneau_lstm (not signed off): 28 passed; open: lvs;
   not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a fresh clone placed outside the
project's home, where the command finds no lock to compare with; it passes
in the main checkout (top sign-off 11). Item by item, each level's report
equals that of partition sign-off 9 or top sign-off 11 but for the lock
items, the folder named in the mutant and drc items, and the record items,
which those runs wrote with ``--record`` and this one compared with the
recorded figures and passed. Among the figures only the simulation time
differs (18.4 s against 14.7 and 15.3 s). The lvs wells item fails as
before, on the partitions' n-wells, and stays in ``signoff/pending`` as a
'tool:' row.

Own checks
==========

.. code-block:: text

   check-partition   every rule PASS (utilization 53.7%, 6,255 scan flops
                     in 4 chains, pins on the north edge on M5)
   checks            8 x BENCH PASS (scan shift, four-state reset, BIST);
                     vt_mix PASS, SLVT 4.7% partition, 7.0% top
   check-top-floorplan  every rule PASS, spine 11.880 um, row gaps 3.996 um
   check-top-wells   PASS
   flat-timing       PASS: func SS setup +2.99 ps, func FF hold +4.29 ps,
                     shift FF hold +2.67 ps
   flat-ir           PASS 1.874% at 1.25 x peak (limit 3.0%)

``make handoff`` then wrote the GDS, netlist, SPEF, LEF, Liberty at SS,
TT and FF, and SDC of both levels into ``build/handoff``.

Not checked
===========

The rebuild ran on the same machine as the main build; a different host
or tool version was not tried. The GDS files differ byte for byte in
their dates, as listed above.
