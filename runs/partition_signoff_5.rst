.. ============================================================================
.. partition_signoff_5.rst : fifth whole sign-off run of the partition
.. ============================================================================

==========================================================
Partition sign-off 5: memory vias with an odd M4 height
==========================================================

Cause
=====

The top's first whole sign-off found 33,757 markers of M4.W.3 inside the
eight partitions. The grid joins the M5 straps over each memory to the
memory's M4 supply stripes, which are 96 nm tall, and the V4 arrays that
the grid drew there (two rows of cuts) took that height for their M4
shape. The memories have no layout in the kit, so in the GDS that shape
stands alone, and the deck bars an M4 height that is an even multiple of
the 24 nm minimum width. The partition's own sign-off 4 had passed its
deck.

Fix
===

``flow/lstm_partition/pdn.tcl`` gives the memory grids' M4 to M5
connection one row of cuts and draws each such via anew with an M4
enclosure of 24 nm, an M4 shape of 72 nm (three times the minimum width)
inside the stripe. The grid stage then stops if any via of the grid still
has an M4 shape of a barred height. It stopped on the first attempt, which
had one row of cuts but still the full-height enclosure, so the check is
seen to fail on a bad via. 13,312 vias were redrawn.

Run
===

``make backend-partition THREADS=8`` (2.5 minutes), then
``signoff run signoff/lstm_partition.toml -j 7 --out build/signoff/lstm_partition --record``
at commit 5a436ac, 45 minutes, with a top flow run beside it. The report's
last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1829 s
   PASS  mutants      2 of 2 items passed, 1888 s
   PASS  ir           2 of 2 items passed, 2709 s
   SIGNOFF PASS lstm_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

   drop/VDD  0.2354 % (at most 0.4), 1.48 mV at u_element_0.u_accumulator_bank.u_macro_clock_buffer (55.944, 72.63)
   drop/VSS  0.28952 % (at most 0.4), 1.82 mV at hold9516 (177.525, 72.9)
   setup/func/SS pass 0.04104 ns (at least 0), u_elementwise.u_cell_candidate.activation[10]$_DFF_P_/QN
                     to u_elementwise.u_input_product.low_partial[17]$_DFF_P_/D

======================= ================ ================
Figure                  Sign-off 4       Sign-off 5
======================= ================ ================
setup slack at SS       +11.2 ps         +41.0 ps
hold slack at FF        +3.7 ps          +6.8 ps
IR drop VDD / VSS       0.24% / 0.27%    0.24% / 0.29%
power at peak           102.6 mW         102.7 mW
placed cells            28,884           28,897
======================= ================ ================

The routed result differs from sign-off 4 although only the vias inside
the memories' outlines changed: the router's searches start from another
database and end elsewhere. With ``--record`` the run wrote its figures to
``runs/signoff.csv``, so its record item is not applicable.

Not checked
===========

The mutant check passed with 27 of 30 caught. Its notes name three
survivors (a bit of the forget product stuck at 0, an address bit of one
weight bank inverted ahead of the BIST multiplexer, and an accumulator slot
marker stuck at 0); each is listed in ``tb/pending`` with its outcome.
