.. ============================================================================
.. top_backend_22.rst : h ports together on a 40 um west strip (not kept)
.. ============================================================================

=======================================================
Run top_backend_22: h ports together, 40 um west strip
=======================================================

Change
======

Run top_backend_17's h port span (46 to 94 um of the west edge) with the
west strip widened from 30 to 40 um (die 1021.14 x 317.25 um), on the RTL
of commit 433d04d (the read pointer output stage). Not kept as such: it
tested whether a wider strip takes the nets that the h span puts across
the strip above the spine.

Run
===

``make gds-top`` with 4 threads in a build folder of its own, from
synthesis on.

.. code-block:: text

   global route          overflow 4,831 tracks   (run 17: 6,081)
   after the tree        overflow 2,308 tracks   (run 17: 4,080; run 16: 2,384)
   detailed route        closed; ECO route closed
   final, OpenRCX        read pointer input setup -76.6 ps at SS, its output
   (sign-off's            setup +39.5 ps (run 16: +17.0 on the same reading);
    parasitics)           x_data_sampled down to -28.7 ps; every hold met

Findings
========

* At 40 um the strip routes with the h ports together, with less overflow
  after the tree than run top_backend_16 had with them spread.
* The read pointer still misses: on the tree its h_tready path needs more
  hold delay at FF than setup at SS can pay, whatever its output room. The
  x port registers came out worse on this tree.
* Next: the registered output stage on this floorplan (run top_backend_23).
