.. ============================================================================
.. top_backend_31.rst : top rebuilt with the h and register outputs gated
.. ============================================================================

=====================================================================
Run top_backend_31: the top rebuilt after the reset-assertion change
=====================================================================

Change
======

Commit f13d8ff, a change to the RTL after its freeze, gates ``h_tvalid``,
``h_tdata`` and ``h_tlast`` with ``core_port_open`` and ``csr_bvalid``,
``csr_rvalid`` and ``csr_irq`` with ``reg_port_open``. Before it, an h beat
or a register response that was held when a reset pin fell stayed valid for
up to 8 clk_core or 3 clk_reg edges, until the pipelined internal reset
cleared it. The h outputs now pass one AND gate after the head entry's
flops, inside the 610 ps outside budget of the vector port.

Commit 3361752 takes the hold repair's ``hold*`` buffers back from SLVT in
the threshold voltage stage and stops them at LVT there. On the first pass
of this run the stage had left five of them at SLVT, which the
specification's Vt mix forbids and which ``check-vt`` did not then see.

No ECO script or metal patch of an earlier layout stands outside the flow:
the top was built again from synthesis by the committed stages.

Run
===

On a new machine with an empty build folder: ``make backend-partition
THREADS=8`` (the partition from synthesis to GDS and views, 1.5 minutes,
partition files unchanged since partition sign-off 9), then ``make
top-on-partition THREADS=8`` at commit f13d8ff (7 minutes), then the same
target at commit 3361752, which ran the threshold voltage stage and the
stages after it again (1.4 minutes).

.. code-block:: text

   synthesis          15,147 cells (the stage's count)
   placement          SS setup WNS -276.0 ps (before the tree and repair)
   global route       SS setup WNS +55.2 ps, overflow 2,835 tracks
   clock tree         SS setup WNS +23.4 ps, each partition pin 1 delay cell
   after the tree     SS setup WNS -35.8 ps, overflow 1,540 tracks (run 30:
                      1,025); worst ends h_tdata outputs and h_tready into
                      the head entry
   detailed route     0 violations, 0 antenna violations
   ECO                cells added 352, resized or moved 180, removed 0;
                      route closed with no violation

   threshold voltage stage, on OpenRCX parasitics
   func, before              SS setup WNS  +0.3 ps, hold 9.5 ps; FF hold 4.4 ps
   4 hold buffers SL -> L    SS setup WNS  -5.2 ps (h_tdata[50])
   func, swapped             SS setup WNS  +2.1 ps, hold 3.3 ps; FF hold 4.4 ps
   shift, swapped            SS hold 5.8 ps; FF hold 4.1 ps
   13 swaps in 2 rounds: 7 inverters and output buffers between the head
   flops and h_tdata L to SL, 5 hold buffers and 1 input buffer R to L

   final DEF md5 27fac0657ad04d55c46bc885061d7649

Findings
========

* After the tree the worst setup ends are the h outputs and the
  ``h_tready`` paths into the head entry. The flow's repair and the
  threshold voltage stage close them with 2.1 ps left on OpenRCX
  parasitics, as in run top_backend_30 (1.9 ps at top sign-off 12).
* Four of the five SLVT hold buffers of the first pass came from the setup
  repair of the earlier stages. Taken back to LVT, they cost 5.5 ps of
  setup on ``h_tdata[50]``, which one output buffer swapped to SLVT
  returned.
* Kept (commits f13d8ff and 3361752); judged by top sign-off 12.
