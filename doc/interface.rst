.. ----------------------------------------------------------------------------
.. interface.rst  ports, registers and resets of the nsp block
.. ----------------------------------------------------------------------------

================================
Seamount-NSP interface datasheet
================================

1. Design
=========

The ``nsp`` block computes the null-space projection precoder of one subband at
a time. Coupling and channel data arrive on a 128-bit AXI4-Stream with ready on
the west edge. The weights leave on a 128-bit AXI4-Stream with valid only on the
east edge, because the downstream weight buffer captures them on a fixed
timeline. An AXI4-Lite slave on the north edge holds the configuration and the
status. The streams and the compute engine run on ``clk`` (941 ps), and the
register interface runs on ``reg_clk`` (1,882 ps), which is ``clk`` divided by
two outside the block.

Every input lands in a register at the port and every output is driven from a
register, so all times in this document are counted in rising edges of the
port's own clock. A transfer is accepted at the rising edge at which its valid
and ready are both 1. Edge c+n is the n-th rising edge of the same clock after
edge c, and cycle c is the clock period that begins at edge c.

The function, the number formats, the fixed latency L from the last input beat
to the first weight beat, the reset values given by the specification and the
engine's cycle counts are defined in the Seamount-NSP specification. This
document defines what is seen at the ports and registers.

2. Ports
========

The block has one parameter, ``LANES`` (default 4), which does not change any
port. The tables below list the ports by interface.

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports all sit on the south edge.

==============  ===  =====  ======================  ======================================
Port            Dir  Width  Clock                   Function
==============  ===  =====  ======================  ======================================
``clk``         in   1                              core clock, streams and engine
``rst_n``       in   1      asynchronous            core reset, active low
``reg_clk``     in   1                              register clock, ``clk`` divided by two
``reg_rst_n``   in   1      asynchronous            register interface reset, active low
``test_mode``   in   1      static                  1 in scan shift, 0 in function
``scan_en``     in   1      static in function      scan enable, opens every clock gate
``scan_in``     in   16     ``clk`` (chains 0-14)   scan chain inputs
                            ``reg_clk`` (chain 15)
``scan_out``    out  16     as ``scan_in``          scan chain outputs. In function each
                                                    carries the inverted state of its
                                                    chain's last flip-flop (tied to 0 only
                                                    in the RTL).
==============  ===  =====  ======================  ======================================

2.2 Input stream
----------------

The input stream is on the west edge and is timed on ``clk``.

==================  ===  =====  ================================================
Port                Dir  Width  Function
==================  ===  =====  ================================================
``s_axis_tvalid``   in   1      beat valid
``s_axis_tready``   out  1      beat accepted when 1 together with valid
``s_axis_tdata``    in   128    four complex elements
``s_axis_tlast``    in   1      last beat of a subband (beat 256)
==================  ===  =====  ================================================

2.3 Output stream
-----------------

The output stream is on the east edge and is timed on ``clk``. It has no ready,
and the receiver must take every beat.

==================  ===  =====  ================================================
Port                Dir  Width  Function
==================  ===  =====  ================================================
``m_axis_tvalid``   out  1      beat valid
``m_axis_tdata``    out  128    four complex weights
``m_axis_tlast``    out  1      last beat of a subband (beat 128)
==================  ===  =====  ================================================

2.4 Register interface
----------------------

The AXI4-Lite slave is on the north edge and is timed on ``reg_clk``. It has no
protection or cache signals.

==================================================  ===  =====
Port                                                Dir  Width
==================================================  ===  =====
``s_axil_awvalid``, ``s_axil_wvalid``               in   1
``s_axil_bready``, ``s_axil_arvalid``               in   1
``s_axil_rready``                                   in   1
``s_axil_awaddr``, ``s_axil_araddr``                in   8
``s_axil_wdata``                                    in   32
``s_axil_wstrb``                                    in   4
``s_axil_awready``, ``s_axil_wready``               out  1
``s_axil_bvalid``, ``s_axil_arready``               out  1
``s_axil_rvalid``                                   out  1
``s_axil_bresp``, ``s_axil_rresp``                  out  2
``s_axil_rdata``                                    out  32
==================================================  ===  =====

3. Input stream
===============

3.1 Format
----------

An element is a complex number with a 16-bit two's-complement real part in bits
[15:0] and imaginary part in bits [31:16] of a 32-bit slot. A beat carries four
elements, element e in bits [32e+31:32e]. A memory word holds eight elements and
travels as two beats, elements 0 to 3 first.

A subband is 256 beats, in the order below, with ``s_axis_tlast`` on beat 256
only.

===========  =====  ========================================================
Beats        Words  Contents
===========  =====  ========================================================
1 to 128     0-63   coupling, word i is column i of G (antenna i), element r
                    is receive direction r
129 to 256   0-63   channels, word i holds the eight users' coefficients at
                    antenna i, element u is user u
===========  =====  ========================================================

The coupling words are stored conjugated, so the imaginary part of every
coupling element is negated on the way in, with -32768 becoming +32767. The
channel words are stored as received.

3.2 Flow control
----------------

Beats of one subband are written into one of two buffer pairs while the engine
computes the previous subband from the other pair. After a reset the first
subband goes into pair 0, and each completed subband moves the input to the
other pair.

``s_axis_tready`` is 1 outside reset except while the next beat to be accepted
is beat 256 of a subband and the engine cannot yet start a subband. The engine
can start once it has finished the previous subband's computation, as the
Seamount-NSP specification defines in cycles. Beat 256 is therefore held
back by the block, and earlier beats never are. The 256th beat is held back in
this way whether or not it carries ``s_axis_tlast``.

When beat 256 with ``s_axis_tlast`` is accepted at edge c, the subband is
complete. Its configuration is copied at that point (section 5.3), and its first
weight beat leaves at edge c+L.

A stream that stops in the middle of a subband is waited for without limit. The
count of beats and the contents already written are kept, and the subband
continues when the source resumes.

3.3 Framing
-----------

The block counts the beats of a subband from 1, and checks ``s_axis_tlast``
against the count. The table below gives the outcome of each case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``s_axis_tlast`` on beat 256
     - The subband is complete and is computed.
   * - ``s_axis_tlast`` on beat 1 to 255 (early)
     - The partial subband and the beat with ``s_axis_tlast`` are discarded,
       FRAME_ERRORS counts one, and the next beat is beat 1 of a subband in the
       same buffer pair.
   * - beat 256 without ``s_axis_tlast`` (missing)
     - The subband and every following beat up to and including the next beat
       with ``s_axis_tlast`` are discarded, FRAME_ERRORS counts one, and the
       beat after that one is beat 1 of a subband in the same buffer pair.
       Beats that are discarded this way are accepted without delay.

A source that keeps sending through a core reset is therefore realigned at its
next ``s_axis_tlast``, because the count restarts at beat 1 after the reset.
FRAME_ERRORS counts the misaligned subband, if there is one.

4. Output stream
================

Each subband leaves as 128 beats on consecutive ``clk`` cycles, starting L edges
after its last input beat was accepted. The beats carry antenna words 0 to 63 of
W, two beats a word with elements 0 to 3 first, and element u of word i is user
u's weight at antenna i. ``m_axis_tlast`` is 1 on beat 128 only. Each completed
subband gives exactly one such burst, in the order in which the subbands
completed.

``m_axis_tdata`` and ``m_axis_tlast`` are 0 in every cycle in which
``m_axis_tvalid`` is 0, with one exception. In the first cycle of a core reset
(cycle E2 in section 6.1) they carry the beat that the engine handed to the
output registers in the previous cycle, which is the beat that would have
followed, although ``m_axis_tvalid`` is already 0.

5. Register interface
=====================

5.1 Transfers
-------------

The slave handles one write and one read at a time, and the two are
independent. The write address and the write data each have their own holding
register, so AW and W may be presented in either order or together. The table
below gives the handshake timing in ``reg_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Timing
   * - ``s_axil_awready``, ``s_axil_wready``
     - 1 while the channel's holding register is empty. Each falls after its
       handshake and rises at the edge at which the write takes effect.
   * - write takes effect
     - At the first edge after both AW and W have been accepted, provided no
       write response is pending, else at the edge after the pending response
       is accepted. ``s_axil_bvalid`` rises at that edge.
   * - ``s_axil_arready``
     - 1 while no read is in progress. It falls after the AR handshake at edge
       a and rises at the edge at which the read response is accepted.
   * - read data
     - ``s_axil_rvalid`` rises at edge a+1, and ``s_axil_rdata`` holds the
       register's value from before that edge. It stays until the response is
       accepted.

Addresses 0x20 to 0xFF, and every address whose bits [1:0] are not 0, are
unmapped. A read of an unmapped address returns 0 with SLVERR (2'b10), and a
write to one changes nothing and answers SLVERR. Every other access answers
OKAY (2'b00). A write to a read-only register changes nothing. Each byte lane of
a read-write register is written only when its bit of ``s_axil_wstrb`` is 1.
Between responses ``s_axil_bresp``, ``s_axil_rresp`` and ``s_axil_rdata`` hold
the values of the last response, except in a register reset (section 6.1), and
they are 0 after reset.

5.2 Register map
----------------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. The table
below lists the register map.

======  ============  ======  =================  ================================================
Offset  Name          Access  Reset              Contents
======  ============  ======  =================  ================================================
0x00    ID            RO      0x4E535001         block identifier
0x04    LAMBDA        RW      see specification  [25:18] exponent, [17:0] mantissa of the
                                                 regularization, in the scalar format
0x08    COMMAND       RW      0                  [0] CLEAR
0x0C    STATUS        RO      0                  [0] engine busy
0x10    SUBBANDS      RO      0                  [15:0] subbands completed, wraps
0x14    FRAME_ERRORS  RO      0                  [15:0] subbands discarded by framing,
                                                 saturates at 0xFFFF
0x18    LATENCY       RO      L                  [31:0] the fixed latency L in ``clk`` cycles
0x1C    SCRATCH       RW      0                  [31:0] no function
======  ============  ======  =================  ================================================

The reset value of LAMBDA and the value of L are given in the Seamount-NSP
specification.

5.3 Register behaviour
----------------------

LAMBDA is copied into the engine's shadow register when the last beat of a
subband is accepted, and that subband is computed with the copy. The subband
whose last beat is accepted at ``clk`` edge c uses every LAMBDA write whose
``s_axil_bvalid`` rose at or before ``clk`` edge c+1. A later write applies from
the next subband on. LAMBDA must hold a value of the scalar format of the
Seamount-NSP specification (a mantissa from 2^17 to 2^18 - 1, or 0 with
exponent 0), and other encodings give unspecified weights.

Writing 1 to COMMAND bit 0 requests that SUBBANDS and FRAME_ERRORS be cleared.
If ``s_axil_bvalid`` of that write rises at ``clk`` edge w, both counters are
cleared at edge w+1. COMMAND bit 0 reads 1 from the write until the clear has
been performed and the request has been withdrawn, which takes four ``clk``
cycles (two ``reg_clk`` cycles). A read whose ``s_axil_rvalid`` rises at
``clk`` edge w+2 (the next ``reg_clk`` edge) returns 1, and a read whose
``s_axil_rvalid`` rises at ``clk`` edge w+4 or later returns 0. Writing 0 has no
effect, and a write of 1 that takes effect while the bit reads 1 is ignored.

STATUS bit 0 is the engine's busy level, as the Seamount-NSP specification
defines it.

SUBBANDS counts a subband at the ``clk`` edge at which its ``m_axis_tlast`` is
presented. This includes the ``m_axis_tlast`` that cycle E2 of a core reset
carries with ``m_axis_tvalid`` at 0, and the reset clears the count at E3.
FRAME_ERRORS counts a discarded subband at edge c+2, where c is the edge at
which the beat that showed the framing error was accepted. A read
returns the count as it stood before the edge at which ``s_axil_rvalid`` rises.
Both counters are cleared by the core reset and by CLEAR, and not by the
register interface reset.

6. Resets
=========

6.1 Reset timing
----------------

Each reset port passes through a two-stage synchronizer clocked by its own
domain's clock, and the synchronizer output is the one reset of that domain. It
resets every control register synchronously, and it forces the domain's
handshake outputs to 0 after their registers. The reset is asserted and
released synchronously, so both clocks must run during reset.

For each reset port, E1 is the first rising edge of its clock at which the port
is sampled low, and R1 is the first rising edge at which it is sampled high
again. The table below gives the resulting timing, which is the same for both
domains.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Edge or cycle
   * - Internal reset asserted
     - after E2
   * - Last transfer that a handshake can accept (its data is discarded)
     - E2
   * - Handshake outputs of the domain held at 0
     - cycles E2 to R1
   * - Data outputs of the domain (``m_axis_tdata``, ``m_axis_tlast``,
       ``s_axil_rdata``, ``s_axil_bresp``, ``s_axil_rresp``) at 0. In cycle
       E2 of a register reset the ``s_axil_`` data outputs can carry the
       response of a transfer accepted at E1, which is discarded.
     - from E3 to the first transfer after reset
   * - Internal reset released
     - after R2
   * - Handshake outputs back to their idle values
     - from R2
   * - First transfer accepted
     - R3

The handshake outputs are ``s_axis_tready`` and ``m_axis_tvalid`` in the core
domain, and ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` in the register domain. Their idle
values after reset are 1 for the three ready outputs and 0 for the valid
outputs. Transfers accepted at E1 and E2 complete their handshake but are
discarded, and no response is given for an AXI4-Lite transfer in flight.

These counts hold when the reset port changes outside the setup and hold window
of its clock. Otherwise the first synchronizer stage can resolve either way, and
each count can be one edge later.

6.2 Minimum reset length
------------------------

The internal reset is high for as many cycles as edges that sampled the port
low. One of those edges can fall in the synchronizer's setup and hold window, so
the port must be held low for one cycle more than the internal reset needs.

The core reset must be seen by the register domain, which samples it only at
``reg_clk`` edges, so the internal core reset must be high for two ``clk``
cycles. The memory request registers, which have no reset of their own, clear
one cycle after the internal reset and so also within those two cycles.
``rst_n`` must therefore be low for at least 3 ``clk`` cycles (2,823 ps).

The register reset is sampled by the core domain at every ``clk`` edge, and one
``reg_clk`` cycle of internal reset spans two of them. ``reg_rst_n`` must
therefore be low for at least 2 ``reg_clk`` cycles (3,764 ps).

The same lengths apply when both resets are asserted together, from any start
state.

6.3 Core reset alone
--------------------

A reset on ``rst_n`` alone has the effects below.

* The partial subband at the input is discarded, and the next beat accepted is
  beat 1 of a subband in buffer pair 0.
* Every subband that has been accepted but whose 128 output beats have not all
  left is discarded. An output burst stops without ``m_axis_tlast``.
* SUBBANDS and FRAME_ERRORS are cleared, and STATUS bit 0 reads 0.
* LAMBDA, SCRATCH and the register interface keep working and keep their
  values.
* A pending CLEAR that has not been performed is withdrawn. A CLEAR written
  while the core is in reset is accepted with OKAY and dropped, since the reset
  clears the counters anyway.

6.4 Register interface reset alone
----------------------------------

A reset on ``reg_rst_n`` alone has the effects below.

* LAMBDA, COMMAND and SCRATCH return to their reset values, and AXI4-Lite
  transfers in flight are abandoned without a response.
* The shadow copy of LAMBDA in use by the engine is kept, so the subband being
  computed is not affected. The next subband takes LAMBDA as it is when its
  last beat is accepted.
* Both streams, the engine, SUBBANDS and FRAME_ERRORS are not affected.
* A pending CLEAR that has not been performed is withdrawn.

7. Meeting requests
===================

The table below gives the outcome wherever two requests meet on one register or
resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - LAMBDA written while a subband is being received or computed
     - The subband in the engine keeps its copy. The new value applies to the
       subband whose last beat is accepted at or after ``clk`` edge w-1, where
       w is the edge at which the write's ``s_axil_bvalid`` rose.
   * - Write and read of one register meet
     - The read is ordered first. A read whose ``s_axil_rvalid`` rises at the
       same edge as the write's ``s_axil_bvalid`` returns the old value, which
       is the case when AR is accepted at the same edge as the later of AW and
       W.
   * - CLEAR meets a subband completion or a framing error
     - An event counted at the same ``clk`` edge as the clear is kept, so the
       counter reads 1 after the clear. Events counted at earlier edges are
       cleared.
   * - CLEAR written while the core is in reset, so that its
       ``s_axil_bvalid`` rises at a ``clk`` edge from E2 to R2 of the core
       reset
     - The write answers OKAY and the request is dropped. The counters read 0
       after the reset. COMMAND bit 0 reads 1 at edge w+2 only when w is E2,
       and 0 from w+4.
   * - CLEAR whose ``s_axil_bvalid`` rises at the first ``reg_clk`` edge
       after R2 of a core reset, or at the first possible edge after a
       register reset (R3 plus one)
     - Performed as usual.
   * - AXI4-Lite access at the first possible edge after the register reset
       (R3)
     - Accepted, and the registers hold their reset values.
   * - Stream beat at the first possible edge after the core reset (R3)
     - Accepted as beat 1 of a subband in buffer pair 0.
   * - Core reset while a CLEAR is pending
     - The request is withdrawn and the counters are 0 after the reset.
   * - Register reset while a CLEAR is pending
     - The request is withdrawn. A clear already performed stands.
   * - Early or missing ``s_axis_tlast``
     - As in section 3.3.
   * - Stream stops in the middle of a subband
     - Waited for without limit (section 3.2).

8. Integration
==============

8.1 Clocks
----------

``reg_clk`` must be ``clk`` divided by two, with every rising edge of
``reg_clk`` on a rising edge of ``clk``. Both clocks must run continuously,
and stopping either is not supported. The two clock ports may arrive up to
40 ps apart, in either direction. The constraints add these 40 ps to the setup
and hold uncertainty of every path between the two clocks, which are timed as
synchronous. Signals from ``clk`` to ``reg_clk`` are levels held for at least two
``clk`` cycles, and signals from ``reg_clk`` to ``clk`` are levels.

8.2 Resets and test
-------------------

Each reset port must be held low for at least the length given in section 6.2.
The reset ports may change at any time. In function ``test_mode`` and
``scan_en`` must be 0. In scan shift ``test_mode`` is 1, which bypasses both
synchronizers, so each reset port then acts directly on its domain's registers.

8.3 Unit connections
--------------------

The input writer, output streamer, register file, memory wrapper, clock gate and
reset synchronizer are connected in the top as the table below states. Every
``scan_en`` input is the top's ``scan_en`` port. Every reset is the synchronous,
active-high output of its domain's ``nsp_reset_sync`` (``rst`` for ``clk``,
``reg_rst`` for ``reg_clk``).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Unit
     - Ports
     - Timing
   * - ``nsp_reset_sync``
     - ``clk``, ``rst_port_n``, ``test_mode``, ``rst``
     - ``rst`` rises after E2 and falls after R2. With ``test_mode`` at 1,
       ``rst`` is the inverse of ``rst_port_n``.
   * - ``nsp_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``enable`` in cycle t gives a ``gated_clk`` edge at t+1. The enable of
       a group with a reset must include the reset.
   * - ``nsp_sram``
     - ``clk``, ``scan_en``, ``request``, ``write``, ``address`` [5:0],
       ``write_data`` [255:0], ``read_data`` [255:0]
     - A read requested in cycle t gives ``read_data`` in cycle t+3. A write
       requested in cycle t is in the array at edge t+2. ``read_data`` holds
       its value until the next read returns.
   * - ``nsp_input``
     - ``clk``, ``rst``, ``scan_en``, the ``s_axis_`` ports,
       ``start_ready``, ``start``, ``start_pair``, ``frame_error``,
       ``write_enable`` [3:0], ``write_address`` [5:0], ``write_data`` [255:0]
     - For a beat accepted at edge c, a completed word is requested in cycle
       c+1 and ``frame_error`` is a pulse in cycle c+1. For the last beat,
       ``start`` is a pulse in cycle c+1 together with the request of channel
       word 63, with ``start_pair`` naming the completed pair. ``start_ready``
       at 1 in cycle t lets beat 256 be accepted from edge t+2.
   * - ``nsp_output``
     - ``clk``, ``rst``, ``scan_en``, ``beat_valid``, ``beat_last``,
       ``beat_data`` [127:0], the ``m_axis_`` ports
     - A beat presented in cycle t is at the port in cycle t+1.
   * - ``nsp_regs``
     - ``reg_clk``, ``reg_rst``, the ``s_axil_`` ports, ``clk``, ``rst``,
       ``scan_en``, ``capture``, ``shadow_lambda`` [25:0], ``subband_done``,
       ``frame_error``, ``engine_busy``, ``clear``; parameters ``LATENCY`` and
       ``LAMBDA_RESET``
     - ``capture`` in cycle t loads ``shadow_lambda`` at edge t+1. An event
       pulse in cycle t is counted at edge t+1. ``clear`` is a pulse in the
       cycle that begins at the edge at which the counters are cleared.

The bits of ``write_enable`` select ``u_cbuf0``, ``u_cbuf1``, ``u_hbuf0`` and
``u_hbuf1``, from bit 0 up, and at most one is 1. ``capture`` must be driven by
``start``, ``frame_error`` of ``nsp_regs`` by ``frame_error`` of
``nsp_input``, and ``subband_done`` by ``beat_valid`` and ``beat_last`` of the
output streamer's input in the same cycle, so that the counts fall on the edges
given in section 5.3. ``start_ready`` must be 1 only while the engine is idle,
and must stay 1 until ``start``.

8.4 Buffer pair ownership
-------------------------

Each buffer pair (``u_cbuf0`` with ``u_hbuf0``, and ``u_cbuf1`` with
``u_hbuf1``) belongs either to the input writer or to the engine. The pair
named by ``start_pair`` passes to the engine from the cycle after ``start``, and
the other pair passes to the input writer at the same time. The hand-over must
be registered on ``start``, because the request of channel word 63 is in the
same cycle as ``start``. The input writer's first request to its new pair comes
two cycles after ``start`` at the earliest. After the core reset the input
writer owns pair 0 and the engine pair 1.
