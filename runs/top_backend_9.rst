.. ============================================================================
.. top_backend_9.rst : top with the port branch solved on global routes
.. ============================================================================

====================================================================
Run top_backend_9: port branch solved on global routes
====================================================================

Run
===

``make gds-top top-views THREADS=8`` in a build folder of its own
(top_port6), from the tree stage of run top_backend_8's top_port3 onward, at
commit 993693c on the partition of partition sign-off 5; 24 minutes beside
another run. It is the layout of top sign-off 3.

What changed against top_port3
==============================

* The branch's leaf nets are named ``port_clock_leaf_net_*``, apart from
  their buffers.
* On global routes the branch gets its length and mix again, with each
  edit of the chain routed incrementally before it is read. A first try
  (top_port4) read the edited nets unrouted, as wires of no length; it put
  two more cells in the chain and left the branch 71 ps after the mean at
  SS once the repair had routed them, and was stopped.
* The chain solver prefers mixes that keep LVT cells for the last trim.

The branch through the stages (``reports/*_port_clock.rpt``, nominal
arrivals in ps, aim 15 ps after the mean at SS and at the mean at FF):

.. code-block:: text

   after repair (tree)      SS port 633.2 mean 619.6 | FF port 397.0 mean 405.1 | chain L 3 SL 3
   global routes, round 1   SS port 730.7 mean 711.0 | FF port 473.8 mean 482.7 | chain L 1 SL 5
   after repair (global)    SS port 715.6 mean 692.9 | FF port 459.7 mean 466.5 | chain L 1 SL 5
   extracted, trimmed       SS port 689.3 mean 668.9 | FF port 448.6 mean 453.5 | chain SL 6

Results
=======

=============================== ============ ============ ============
Figure                          top_port3    top_port5    top_port6
=============================== ============ ============ ============
chain set on global routes      mix          mix          length, mix
hold and repair cells, tree     3,621        3,664        3,664
setup WNS at SS, flow final     -3.0 ps      -10.2 ps     -0.7 ps
hold WNS at FF, flow final      +2.8 ps      -1.8 ps      -6.2 ps
hold WNS, shift at FF           +1.2 ps      -3.0 ps      -7.3 ps
ECO cells added                 776          n/a          645
=============================== ============ ============ ============

top_port3's figures were read with the branch's leaf nets unextracted (the
naming fault), so they are not comparable with the other two. top_port5
set only the mix on global routes, as top_port3 did, on the same placement
as top_port6.

The last hold miss of top_port6 is the output stage's read pointer, which
captures ``h_tready`` and also starts the ``h_tdata`` paths with little
setup room, so it stays on the core tree:

.. code-block:: text

   func FF: 1 delay cells on branches, 1 misses left
     u_layer_sequencer.u_stream_out.read_pointer$_SDFF_PP0_/D -6.2 ps
     (setup through _19553_/C 15.8 ps)

Global-route overflow was 4,921 tracks (1,962 in run top_backend_6) and
the detailed route and the ECO's route closed with no violation.

Top sign-off 3, stopped
=======================

``signoff run signoff/juneau_lstm.toml -j 10 --record`` on this layout at
commit 0bc1031 ran 2,143 s and was stopped while its drc check ran, to
free the layout for run top_backend_10. Every check that had ended passed
but two: slack was open and lvs failed on its wells item, the 'tool:' row,
run again with version 1.6d and unchanged.

.. code-block:: text

   OPEN  slack        38 of 42 items passed, 434 s
         fail setup/func/SS: -0.0244 ns, scan_in[15] to u_partition_7/scan_in[2]; 21 of 14868 endpoints miss
         fail hold/func/FF: -0.00932 ns, h_tready to u_layer_sequencer.u_stream_out.read_pointer$_SDFF_PP0_/D; 1 of 14868
         fail hold/shift/FF: -0.012659 ns, h_tready to ...read_pointer$_SDFF_PP0_/D; 1 of 14868
   OPEN  lvs          6 of 7 items passed, 1534 s
         fail wells: 1392 n-wells reach no tap (fill every row): 889.65,176.31 um, ...
   PASS  ir           2 of 2 items passed, 1872 s
   PASS  routing      6 of 6 items passed, 2143 s

The 21 setup misses are the far scan input and input paths such as
``x_tdata[63]`` into ``x_data_sampled[63]`` (-12.4 ps), which the flow's
final report had given as met. There the reference register stood at
728 ps at SS, nominal, against the flow's mean of 669 ps: sign-off's
extraction reads the core tree about 60 ps later than the layout tool's,
and the branch about 30 ps later. Run top_backend_10 takes its trim and
repairs onto parasitics extracted as sign-off extracts them.

Not checked
===========

The drc check of this layout did not finish.
