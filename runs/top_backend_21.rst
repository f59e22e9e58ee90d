.. ============================================================================
.. top_backend_21.rst : run 16 rebuilt from the route with the bounded stop
.. ============================================================================

==============================================================
Run top_backend_21: run 16 rebuilt with the padding stop bound
==============================================================

Change
======

Commit 433d04d: the stop on a delay cell that raises no hold slack applies
only to the ECO's last step, which has no setup bound, and a pin takes at
most 50 delay cells.

Run
===

``make gds-top top-views THREADS=8`` in a copy of run top_backend_16's
build folder, from the global route after the tree on. That stage ran
before the 50-cell limit was written in; the later stages ran at the
content of commit 433d04d.

Compared with run top_backend_16's files (``cmp``): the global route after
the tree, the detailed route, the routed database, the final DEF and
netlist, the ECO report and the LEF and SS Liberty views are identical. The
final SPEF differs only in its date line. The final GDS has the same size
and 1,476 differing bytes, the first in the library's date record; it was
not compared further.

Findings
========

* The flow at commit 433d04d rebuilds the layout that top sign-off 5
  judged, from the route stage on; top sign-off 5's figures stand for it.
