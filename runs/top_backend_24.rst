.. ============================================================================
.. top_backend_24.rst : ECO with the input port buffers restored
.. ============================================================================

==================================================================
Run top_backend_24: run 23's layout with its port buffers restored
==================================================================

Change
======

Top sign-off 6 found ``rst_reg_n`` and ``scan_in[12]`` on logic with no
buffer between. Placement's repair had put a repeater behind each of the
two ports, so ``buffer_ports`` in the clock tree stage passed them by, and
that stage's setup repair then removed the repeaters. The ECO now gives
every input port that drives anything but a buffer the port buffer
(BUFx4) again, after its setup repair and ahead of its hold repair
(commit 56d30e4).

Run
===

On the build of top sign-off 6 (run top_backend_23's layout, rebuilt from
synthesis on at commit 6680e8b): ``make gds-top THREADS=4`` and ``make
top-views THREADS=8``, which reran the ECO stage only (4 minutes), then
the GDS merge and the views.

.. code-block:: text

   input ports given a buffer again: 2 (rst_reg_n, scan_in[12])
   cells added 525, resized or moved 175, removed 0; nets routed again 311
   ECO route closed with no violation
   func, final   SS  setup WNS  0.6 ps, hold WNS 19.8 ps   (router's extraction)
   func, final   FF  setup WNS 111.5 ps, hold WNS  9.8 ps
   shift, final  FF  hold WNS 9.8 ps

The ECO's figures are the router's own extraction; the sign-off figures on
OpenRCX parasitics are in top sign-off 7.

Sign-off
========

See the top's sign-off 7.
