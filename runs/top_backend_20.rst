.. ============================================================================
.. top_backend_20.rst : run 16 rebuilt from the route with the first padding stop
.. ============================================================================

=================================================================
Run top_backend_20: run 16 rebuilt with the first padding stop
=================================================================

Change
======

Commit fdb69b7: every hold padding step stops on a delay cell that leaves
the endpoint's hold slack where it was. Its stamps now hold the padding
procedures, so the route and ECO stages of the top run again.

Run
===

``make gds-top top-views THREADS=8`` in a copy of run top_backend_16's
build folder, from the global route after the tree on (the earlier stages
unchanged).

The route stage padded 5 delay cells at FF where run top_backend_16 padded
7: two of its cells had raised no hold slack. The layout then differed from
there on. The ECO's route closed with no violation. Figures of the flow's
final report (OpenRCX parasitics, both corners loaded, not sign-off
figures):

.. code-block:: text

                      run top_backend_16      this run
   func  SS  setup    -59.7 ps (TNS -1,574)   -66.1 ps (TNS -1,386)
   func  FF  hold     +4.2 ps                 +2.2 ps
   shift SS  hold     -6.3 ps                 -0.3 ps
   shift FF  hold     +4.2 ps                 +2.2 ps

Findings
========

* The new stop changed a stage whose padding was already bounded by its
  setup margin, and with it the layout that top sign-off 5 judged. It is
  kept to the one step that has no such bound (commit 433d04d, run
  top_backend_21). This layout is not kept.
