.. ============================================================================
.. top_backend_30.rst : threshold voltage stage without SLVT hold buffers
.. ============================================================================

====================================================================
Run top_backend_30: hold buffers kept off SLVT in the last ECO stage
====================================================================

Change
======

On the layout of run top_backend_28 the threshold voltage stage took two
HB1xp67 hold buffers (``hold_branch22217`` and ``hold_branch22210``, on the
``h_tready`` paths into ``head[34]`` and ``head[18]``) from LVT to SLVT,
and ``make check-vt`` failed on them: the specification's Vt mix allows no
SLVT hold buffer. Commit a37cd57 stops hold buffers at LVT in that stage.

Run
===

``make gds-top THREADS=4`` and ``make top-views THREADS=4`` at commit
a37cd57, in the main build folder of run top_backend_28, which ran the
threshold voltage stage and the stages after it again; then ``make
flat-timing`` and ``make checks``.

.. code-block:: text

   threshold voltage stage, on OpenRCX parasitics
   30 swaps in 3 rounds: 18 BUFx2 and 5 BUFx4 hold buffers RVT to LVT,
   6 AND2x2 and 1 OR2x2 LVT to SLVT
   func, swapped   SS  setup WNS +1.5 ps, hold WNS 5.9 ps; FF hold WNS 3.4 ps
   shift, swapped  SS  hold WNS 8.6 ps, FF hold WNS 2.9 ps

   check-vt        SLVT 7.0% of the top's 35,602 cells; no SLVT hold buffer

   flat timing     func SS setup +2.99 ps, hold +13.55 ps
                   func FF setup +96.95 ps, hold +4.29 ps
                   shift SS hold +10.93 ps; shift FF hold +2.67 ps

Findings
========

* Without the two swaps the stage leaves ``head[34]`` and ``head[18]``
  at +1.5 ps on OpenRCX parasitics, under its 2 ps margin and above zero.
* Kept (commit a37cd57); judged by top sign-off 11.
