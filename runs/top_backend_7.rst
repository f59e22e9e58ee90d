.. ============================================================================
.. top_backend_7.rst : trial of the spine snapped down to 11.88 um
.. ============================================================================

===============================================
Run top_backend_7: spine of 11.88 um (trial)
===============================================

Run
===

``make gds-top top-views`` in a build folder of its own with 4 threads, at
commit 5dd17e7 with one change that was not kept: the floorplan snapped
the spine down to whole rows (11.88 um, die 1010.772 x 316.98 um, top row
at y = 164.43 um) instead of up (12.15 um), since the project's floorplan
check holds channels to 12 um. The bump sources and the partitions' feed
crossings came out unchanged.

Results
=======

========================== ================ ================
Figure                     top_backend_6    top_backend_7
                           (12.15 um)       (11.88 um)
========================== ================ ================
global-route overflow      1,962 tracks     12,495 tracks
                           (1,894 edges)    (10,865 edges)
routed setup, SS, func     -51.6 ps         -74.7 ps
                           (TNS -77 ps)     (TNS -1,063 ps)
routed hold, FF, func      -19.8 ps         -21.5 ps
ECO route                  closed           5,336 violations;
                                            edits dropped
final setup, SS, func      -2.0 ps          -74.7 ps
final hold, FF, func       -14.5 ps         -21.5 ps
========================== ================ ================

Before its route, the ECO had reached +1.0 ps of hold at FF with -44.5 ps
of setup at SS.

Findings
========

* One row less across the spine cost far more than its share of tracks:
  the spine crossings carry most of the timed buses, and the overflow grew
  six times. Why it grew that much was not traced.
* The change was not kept; the spine stays 12.15 um and is an open item.
