.. ============================================================================
.. top_backend_25.rst : partition clock delay set at the tree stage only
.. ============================================================================

=====================================================================
Run top_backend_25: partition clock delay on placement estimates only
=====================================================================

Change
======

Flat timing on run top_backend_24 counted the port budgets from the mean
clock arrival over the whole engine and missed hold on ``h_tready`` by
20.1 ps at SS, where top sign-off 7, which counts from the top's registers
alone, met it. An exploratory session of the static timer on the flat
run's inputs (not committed) read the mean arrival of the top's 6,524
registers at 637.1 ps at SS and 429.4 ps at FF, and that of the
partitions' 50,168 registers at 600.2 ps and 406.8 ps: the tree builder had
balanced each partition pin for the partition's latest sink (its view's
clock tree path reaches 184 ps at SS) while its registers' mean latency is
145 to 151 ps.

This trial, not kept as it stood: the partition's views stage writes its
registers' mean clock latency per corner, and the tree stage puts BUFx4
cells in front of each partition clock pin until the partition's register
mean meets the top's at SS, on placement estimates. RTL and all other
scripts as at commit 723c6be.

Run
===

``make gds-top THREADS=4`` and ``make top-views THREADS=8`` in a build
folder of its own, from synthesis, against the partition of partition
sign-off 7.

.. code-block:: text

   tree stage, SS, placement estimates   1 or 2 cells a pin; partition register
                                         mean -48.2 to -33.3 ps before, -10.3 to
                                         +11.5 ps after (FF -6.5 to +4.2 ps)
   final, SS, router's extraction        top registers' mean 616.9 ps, partitions'
                                         registers (pin plus 145.2 ps) 593.1 ps
   func, final   SS  setup WNS -2.3 ps (TNS -7.5 ps), hold WNS 15.8 ps
   func, final   FF  setup WNS 109.1 ps, hold WNS 9.3 ps
   shift, final  FF  hold WNS 9.3 ps

Findings
========

* On placement estimates one BUFx4 at a partition pin adds 25 to 30 ps at
  SS. On the routed wires the partitions' registers still came 24 ps before
  the top's: the estimates read the top's tree shorter than extraction.
* The delay cells were named after their partition, and the flat run,
  which finds the partitions by their instance names, stopped on them; they
  were renamed.
* The delay is therefore completed in the ECO on extracted wires (run
  top_backend_26).
