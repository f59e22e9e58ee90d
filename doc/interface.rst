.. ============================================================================
.. interface.rst : ports, streams and registers of the engine
.. ============================================================================

=============================
Juneau-LSTM engine interfaces
=============================

The engine has three AXI4-Stream ports on clk_core, one AXI4-Lite register port
on clk_reg and a scan port. This document gives everything that can be seen at
them, so that a testbench can check the engine from the ports alone. Arithmetic
and weight format are in the specification, sections 2 to 5.

1. Ports
========

The following table lists the top-level ports of ``juneau_lstm``. Every input
of the vector and weight ports goes straight to a flop, except ``h_tready``,
which passes one level of selection (``ready_select``: an AND gate and an
exclusive OR) before the head, count, valid and last-accepted flops of the
two-entry output buffer. Every output of those ports comes from a flop
through one AND gate with a flop that the asynchronous core reset clears, so
that ``x_tready``, ``wt_tready``, ``h_tvalid``, ``h_tdata`` and ``h_tlast``
fall as soon as ``rst_core_n`` is asserted. In the same way the AXI4-Lite
readies, ``csr_bvalid``, ``csr_rvalid`` and ``csr_irq`` pass an AND gate with
the register reset's synchronizer and fall as soon as ``rst_reg_n`` is
asserted.

================== ===== ======= ========= ==================================
Port               Dir   Width   Clock     Function
================== ===== ======= ========= ==================================
clk_core           in    1       --        core clock, 1.0667 GHz
clk_reg            in    1       --        register clock, clk_core / 2
clk_scan           in    1       --        scan shift clock, 100 MHz
rst_core_n         in    1       async     core reset, active low
rst_reg_n          in    1       async     register reset, active low
x_tvalid           in    1       clk_core  vector in
x_tready           out   1       clk_core
x_tdata            in    64      clk_core  eight INT8 activations
x_tlast            in    1       clk_core  last beat of x(t)
h_tvalid           out   1       clk_core  vector out
h_tready           in    1       clk_core
h_tdata            out   64      clk_core  eight INT8 hidden values
h_tlast            out   1       clk_core  last beat of h(t)
wt_tvalid          in    1       clk_core  weight load
wt_tready          out   1       clk_core
wt_tdata           in    128     clk_core  header or data beat
wt_tlast           in    1       clk_core  last beat of a packet
csr_awvalid        in    1       clk_reg   write address
csr_awready        out   1       clk_reg
csr_awaddr         in    12      clk_reg
csr_wvalid         in    1       clk_reg   write data
csr_wready         out   1       clk_reg
csr_wdata          in    32      clk_reg
csr_wstrb          in    4       clk_reg
csr_bvalid         out   1       clk_reg   write response
csr_bready         in    1       clk_reg
csr_bresp          out   2       clk_reg
csr_arvalid        in    1       clk_reg   read address
csr_arready        out   1       clk_reg
csr_araddr         in    12      clk_reg
csr_rvalid         out   1       clk_reg   read data
csr_rready         in    1       clk_reg
csr_rdata          out   32      clk_reg
csr_rresp          out   2       clk_reg
csr_irq            out   1       clk_reg   interrupt, active high
scan_mode          in    1       static    1 in every test mode
scan_en            in    1       clk_scan  shift enable
scan_in            in    16      clk_scan  chain inputs
scan_out           out   16      clk_scan  chain outputs
================== ===== ======= ========= ==================================

clk_reg is divided from clk_core outside the engine, and the rising edges of
both arrive aligned, so every path between them is synchronous. The AXI4-Lite
port has no protection signals. In functional mode ``scan_mode`` and
``scan_en`` are 0.

2. Vector in (x)
================

A vector x(t) is ``INPUTS / 8`` beats, where ``INPUTS`` is taken from the
LAYER register when the timestep starts. Byte ``j`` of beat ``k``
(``x_tdata[8j+7:8j]``) is input ``8k + j``, a signed INT8 activation. Input
``i`` is column ``i`` of the weight matrices.

``x_tlast`` must be high on the last beat of the vector and low on the others.
The engine counts beats and does not use ``x_tlast`` to end the vector. A
beat whose ``x_tlast`` differs from the count sets ERROR.X_LAST, and the beat
is used as if ``x_tlast`` had been right.

A timestep starts when the first beat of its x vector is accepted, and the
configuration (LAYER and SCALE) is sampled in that cycle. The first x beat of
t+1 is accepted as soon as the broadcast of t is complete and the
element-wise phase of t-1 has ended. At most two timesteps accumulate at
once, and with h stalled a third waits to send its h vector.

3. Vector out (h)
=================

Each timestep sends one vector h(t) of ``CELLS / 8`` beats, with ``CELLS`` as
sampled at the start of that timestep. Byte ``p`` of beat ``k`` is the
hidden value of cell ``8k + p``, a signed INT8. ``h_tlast`` is high on the
last beat. The beat count is latched when the element-wise phase of the
timestep starts and held until its last beat is accepted, so register writes
and register resets in the meantime do not change it.

The vectors leave in timestep order. ``h_tvalid`` may stay high with
``h_tready`` low for any time. While the last beat of h(t) has not been
accepted, the element-wise phase of timestep t+1 does not start, because the
hidden buffer holds one vector. Back-pressure on h therefore stops the x
stream through the credits, and no beat is lost or changed.

A core reset clears the output buffer: from the rise of ``rst_core_n`` until
the first beat of the next vector is offered, ``h_tvalid``, ``h_tdata`` and
``h_tlast`` are all 0. At other times ``h_tdata`` and ``h_tlast`` carry no
meaning while ``h_tvalid`` is low.

4. Weight load (wt)
===================

4.1 Packets
-----------

Loads are packets of one header beat followed by data beats, with
``wt_tlast`` on the last beat. A header with ``wt_tlast`` high writes
nothing. The header fields are listed in the following table. Bits not listed
are ignored and should be 0.

========== ========== =======================================================
Bits       Field      Meaning
========== ========== =======================================================
3:0        target     0 weights, 1 pointers, 2 codebook, 3 end pointers,
                      4 h(0), 5 c(0), others reserved
6:4        partition  partition p (targets 0, 1, 2, 3 and 5)
9:8        element    element e (targets 0 and 2); bit 9 selects the pair
                      for target 1
24:16      address    first word address of the packet
========== ========== =======================================================

Each data beat writes one address, starting at the header's address and
counting up by one per beat. The address wraps at the depth of the target.
A packet with a reserved target is accepted to its last beat and discarded,
and sets ERROR.LOAD.

4.2 Data beats
--------------

The following table gives the meaning of a data beat for each target.

======== ======= ============================================================
Target   Depth   Data beat at address ``a``
======== ======= ============================================================
0        512     weight word ``a`` of element e: entry ``16a + i`` in bits
                 ``8i+7:8i``
1        256     pointer word ``a`` of two elements: bits 63:0 to element
                 ``2m``, bits 127:64 to element ``2m + 1``, where
                 ``m = header bit 9``. Pointer of column ``4a + i`` in bits
                 ``16i+15:16i`` of each half
2        1       codebook of element e: value of index ``i`` in bits
                 ``8i+7:8i``
3        1       end pointers of the partition: element e's end of column
                 1023 in bits ``16e+15:16e``
4        64      h(0) beat ``a``, in bits 63:0, laid out as an h beat
5        8       c(0) of the partition: local row ``8a + j`` in bits
                 ``16j+15:16j``
======== ======= ============================================================

Address ``a`` of target 0 is a word of 16 entries, so an element holds 8,192
entries. Pointers are entry addresses from 0 to 8,192. Column ``j`` of an
element holds the entries from its pointer ``j`` up to, not including,
pointer ``j + 1``, and column 1023 ends at the element's end pointer.

4.3 When a load is accepted
---------------------------

A header is accepted only while the engine is idle: no timestep started whose
last h beat has not been accepted, no h beat waiting and no BIST running.
From the header until the last data beat has been written into its memory,
``x_tready`` is low. A load therefore never meets a timestep, an h vector or
BIST on a memory, and the following x beat sees every loaded word.

If the engine is idle and both streams offer a transfer, the order is free.
The engine never accepts an x beat and a header in the same cycle, and it
completes whichever it accepts first, the load packet to its last beat or the
timestep to its last h beat, before it accepts the other.

5. Registers
============

5.1 Access
----------

Registers are 32 bits wide at 4-byte aligned addresses. ``csr_wstrb`` selects
the bytes written. The low two address bits are ignored. A read or a write to
an address not in the map answers SLVERR, reads return 0 and writes change
nothing. Write and read channels are served one transfer at a time, and a
write whose address and data arrive in different cycles is accepted when both
have arrived. Read-only fields ignore writes. Bits outside the fields read 0.
A write to a read-only register answers OKAY.

5.2 Map
-------

The following table lists the registers.

======= =============== ====== ==============================================
Offset  Name            Access Fields (reset value)
======= =============== ====== ==============================================
0x000   ID              RO     31:0 identifier 0x4A4C5354
0x004   LAYER           RW     5:0 CELL_BEATS (63), 13:8 INPUT_BEATS (63)
0x008   SCALE           RW     4:0 ACC_SHIFT (1), 12:8 H_SHIFT (23)
0x00C   STATUS          RO     0 BUSY, 1 CORE_RESET, 2 BIST_RUNNING
0x010   ERROR           W1C    0 ROW, 1 X_LAST, 2 LOAD (all 0)
0x014   IRQ_ENABLE      RW     0 TIMESTEP, 1 BIST, 2 ERROR (all 0)
0x018   IRQ_STATUS      W1C    0 TIMESTEP, 1 BIST, 2 ERROR (all 0)
0x01C   BIST_CONTROL    RW     0 START (0)
0x020   BIST_RESULT     RO     7:0 FAIL per partition, 8 DONE (all 0)
0x024   TIMESTEP_COUNT  RO     31:0 h vectors completed (0)
======= =============== ====== ==============================================

``CELLS = 8 (CELL_BEATS + 1)`` and ``INPUTS = 8 (INPUT_BEATS + 1)``, so a
layer has 8 to 512 cells and 8 to 512 inputs. ACC_SHIFT and H_SHIFT are the
shifts of the specification, section 5.

STATUS.BUSY is high while a timestep, an h vector or a load is outstanding.
After a load packet, a header-only one included, BUSY stays high until its
last beat is written, at most 40 clk_core cycles after that beat. BUSY is
free while CORE_RESET is 1. STATUS.CORE_RESET is high while the core is in
reset, including the synchronizer, stretch and pipeline delay. ERROR bits are
sticky and each sets IRQ_STATUS.ERROR. Every error event sets
IRQ_STATUS.ERROR, also when its ERROR bit is already set.
IRQ_STATUS.TIMESTEP is set when the last beat of an h vector is accepted,
and IRQ_STATUS.BIST is set when BIST completes, not when a reset aborts it.
``csr_irq`` is high while any IRQ_STATUS bit is set with its enable.
TIMESTEP_COUNT counts completed h vectors since the last reset of either
domain and wraps.

The registers show a core event within 16 clk_core cycles: TIMESTEP_COUNT
and IRQ_STATUS.TIMESTEP after the last h beat, ERROR.X_LAST after the x beat,
ERROR.LOAD between the packet's header and 16 cycles after its last beat, and
ERROR.ROW between the x beat that carries the entry's column and 16 cycles
after that vector's last h beat. An event that meets a register reset or a
write-1-to-clear in that time may land before or after it.

5.3 BIST
--------

Writing 1 to BIST_CONTROL.START asks the core for BIST. The write response
waits for the core's answer. It is SLVERR, with START left at 0, while the
core is in reset, while BUSY is high, or if a beat is accepted on either
stream while the request is decided. Otherwise it is OKAY, START reads 1, both
streams are closed (``x_tready`` and ``wt_tready`` low) and every partition
runs March C- over its 16 macros. When all partitions have finished, START
falls, BIST_RESULT.FAIL holds one bit per partition, BIST_RESULT.DONE is set,
the streams open again and IRQ_STATUS.BIST is set. Writing 0 to START has no
effect. Writing 1 to START while BIST runs answers OKAY and has no effect.
A granted request clears DONE and FAIL. BIST leaves the contents of the 16
macros of every partition undefined, so all weights and pointers must be
loaded again afterwards. The codebooks and end pointers are held in flops and
keep their values. The hidden buffer and the cell state keep theirs too.

A core reset during BIST aborts it: START falls and DONE stays 0. A register
reset during BIST also aborts it.

6. Resets
=========

Both resets are asserted asynchronously and released synchronously. Each must
be held low for at least one period of its clock. Inside each domain the
assertion is synchronized too, so that no flop with a synchronous reset sees
it change near its clock edge.

The following table states what a reset of one domain alone does.

========== ==================================================================
Reset      Effect
========== ==================================================================
rst_core_n Aborts the timesteps, the load packet and BIST in progress,
           empties the streams, FIFOs, spine and credits, and sets
           TIMESTEP_COUNT to 0. The internal reset lasts at least 16
           clk_core cycles however short the pulse. Registers, weight,
           pointer and accumulator memories, codebooks, end pointers,
           the hidden buffer and the cell state keep their contents.
rst_reg_n  Returns every register to its reset value and answers no
           transfer meanwhile. The core keeps running. Timesteps already
           started complete with the configuration sampled at their start.
========== ==================================================================

A timestep aborted by a core reset during its element-wise phase can leave
the hidden buffer and the cell state partly updated, so the host loads h(0)
and c(0) again before the next utterance. The weights need no reload.

No port accepts a transfer while the logic behind it is in reset, and none
offers one. ``x_tready``, ``wt_tready`` and ``h_tvalid`` are low at every
clk_core edge while ``rst_core_n`` is low, and the AXI4-Lite readies,
``csr_bvalid``, ``csr_rvalid`` and ``csr_irq`` at every clk_reg edge while
``rst_reg_n`` is low. No beat or response of the aborted work is offered
after the release either (section 3 for h). After
``rst_core_n`` rises, ``x_tready`` and ``wt_tready`` first accept a beat at
the 26th to 28th rising clk_core edge, once the reset has passed the
partitions' pipeline, and after ``rst_reg_n`` rises, ``csr_awready``,
``csr_wready`` and ``csr_arready`` first accept a transfer at the 5th to 7th
rising clk_reg edge, each range allowing one cycle either way for the reset
synchronizer. Until then the host keeps its transfer offered.

7. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

============================== ================================================
Requests                       Outcome
============================== ================================================
register write during a        the timestep keeps the configuration sampled
timestep                       at its start; the write applies to timesteps
                               whose first x beat is accepted after its write
                               response, and a timestep that starts between
                               the write's acceptance and its response takes
                               either value
load during a timestep or an   the header waits with ``wt_tready`` low until
h vector                       the engine is idle
x beat during a load packet    ``x_tready`` is low until the last load beat
                               has been written
x and weight streams offered   order free, one completes before the other
together while idle            starts, never both beats in one cycle
BIST start while busy or in    SLVERR, nothing starts
core reset
x or weight beat during BIST   both streams closed until BIST ends
h back-pressure                ``ew_start`` of t+1 waits for the last beat of
                               h(t), and x stalls through the credits
register reset during a        timesteps complete with their sampled copy,
timestep or h vector           h(t) keeps its latched beat count
two entries of one element     the later entry adds to the earlier one's sum
on one row in adjacent cycles  (forward on buffer and row)
============================== ================================================
