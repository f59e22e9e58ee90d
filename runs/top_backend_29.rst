.. ============================================================================
.. top_backend_29.rst : ports timed against the engine's mean, spine 12.15 um
.. ============================================================================

==========================================================================
Run top_backend_29: ports timed against both means, spine of 12.15 um
==========================================================================

Change
======

The first two changes of run top_backend_28 (latency at the clock pin's
transition, ports timed against both means) with the spine of run
top_backend_26 (12.15 um), run beside run 28 to tell the changes apart
from the spine's.

Run
===

As run top_backend_28, in a build folder of its own, at 12.15 um.

.. code-block:: text

   global-route overflow after the tree   1,556 tracks
   ECO: cells added 514, resized or moved 264, removed 57; route closed
   with no violation
   threshold voltage stage, on OpenRCX parasitics: no setup end under its
   margin, no swap
   func     SS  setup WNS +4.8 ps, hold WNS 6.7 ps; FF hold WNS 6.2 ps
   shift    SS  hold WNS 8.3 ps; FF hold WNS 5.6 ps

   flat timing   func SS setup +6.55 ps, hold +9.07 ps; func FF hold +5.69 ps
                 shift SS hold +6.59 ps; shift FF hold +4.28 ps
                 (run 26: +2.37, +5.04, +2.48, +3.56, +1.49 ps)

Findings
========

* At 12.15 um the changes raised every flat figure of run 26 by 2 to 4 ps.
* Not kept: the spine of run 28 keeps the channel limit, and its flat run
  meets every end.
