=========================================
Flumendosa-PDX Interface Specification
=========================================

1 Overview
==========

Flumendosa-PDX takes compressed packets from the packet buffer on its west
edge, writes the expanded rows into a staging array that the reduction engine
reads from the east edge, takes the reduced rows back from the engine, and
sends them recompressed to the packet buffer. A register port on its own clock
sits on the north edge. The payload, token and chunk rules are given in the
Flumendosa-PDX Specification, section 2. The top module is ``flumendosa``, with
the parameters ``LANES`` (24, legal from 24 to 32) and ``SCAN_CHAINS`` (24).
``LANES`` changes no port.

2 Ports
=======

2.1 Ingress
-----------

The ingress ports lie on the west edge, in the upper part, and are listed
below.

=====================  ====  =====  =======  ==================================================
Port                   Dir   Width  Clock    Meaning
=====================  ====  =====  =======  ==================================================
``ing_valid``          in    1      clk      beat offered
``ing_data``           in    512    clk      payload beat, halfword k at ``[16k+15:16k]``
``ing_last``           in    1      clk      last beat of a packet
``ing_empty``          in    5      clk      unused halfwords at the top of the last beat
``ing_chunk_start``    in    1      clk      packet opens a chunk, read on its first beat
``ing_chunk_last``     in    1      clk      packet ends its chunk, read on its last beat
``ing_ready``          out   1      clk      block accepts a beat (register)
=====================  ====  =====  =======  ==================================================

2.2 Egress
----------

The egress ports lie on the west edge, below the ingress ports, and are listed
below.

=====================  ====  =====  =======  ==================================================
Port                   Dir   Width  Clock    Meaning
=====================  ====  =====  =======  ==================================================
``egr_valid``          out   1      clk      beat offered
``egr_data``           out   512    clk      payload beat, halfword k at ``[16k+15:16k]``
``egr_last``           out   1      clk      last beat of a packet
``egr_empty``          out   5      clk      unused halfwords at the top of the last beat
``egr_chunk_start``    out   1      clk      first beat of a chunk's first packet
``egr_chunk_last``     out   1      clk      last beat of a chunk's final packet
``egr_abort``          out   1      clk      core reset in progress (register)
``egr_ready``          in    1      clk      packet buffer accepts a beat
=====================  ====  =====  =======  ==================================================

2.3 Result
----------

The result ports lie on the east edge, in the lower part, and are listed
below.

=====================  ====  =====  =======  ==================================================
Port                   Dir   Width  Clock    Meaning
=====================  ====  =====  =======  ==================================================
``res_valid``          in    1      clk      reduced row offered
``res_data``           in    512    clk      dense row, lane j at ``[16j+15:16j]``
``res_last``           in    1      clk      row 127, the last row of a chunk
``res_ready``          out   1      clk      block accepts a row (register)
=====================  ====  =====  =======  ==================================================

2.4 Staging read
----------------

The staging read ports lie on the east edge, in the upper part, and are listed
below. Every output is a register.

=======================  ====  =====  =======  ================================================
Port                     Dir   Width  Clock    Meaning
=======================  ====  =====  =======  ================================================
``stg_rd_valid``         in    1      clk      read request
``stg_rd_addr``          in    7      clk      row address of the read
``stg_release``          in    1      clk      free the oldest held row
``stg_rd_data``          out   512    clk      row read, lane j at ``[16j+15:16j]``
``stg_rd_data_valid``    out   1      clk      ``stg_rd_data`` carries a read
``stg_written``          out   8      clk      rows published, modulo 256
``stg_chunk_error``      out   1      clk      the chunk just completed was malformed
``stg_abort``            out   1      clk      core reset in progress
=======================  ====  =====  =======  ================================================

2.5 Register port
-----------------

The register port lies on the north edge and is listed below.

=====================  ====  =====  ===========  ==============================================
Port                   Dir   Width  Clock        Meaning
=====================  ====  =====  ===========  ==============================================
``reg_req``            in    1      reg_clk      access requested
``reg_write``          in    1      reg_clk      1 for a write, 0 for a read
``reg_addr``           in    8      reg_clk      word address
``reg_wdata``          in    32     reg_clk      write data
``reg_ack``            out   1      reg_clk      access complete, high for one cycle
``reg_rdata``          out   32     reg_clk      read data, valid with ``reg_ack``
=====================  ====  =====  ===========  ==============================================

2.6 Clocks, resets and test
---------------------------

The clock, reset and test ports lie on the north edge and are listed below.

=====================  ====  =====  ===========  ==============================================
Port                   Dir   Width  Clock        Meaning
=====================  ====  =====  ===========  ==============================================
``clk``                in    1      -            core clock, 1.0 GHz
``reg_clk``            in    1      -            register clock, 100 MHz, asynchronous
``rst_n``              in    1      async        core reset, active low
``reg_rst_n``          in    1      async        register reset, active low
``scan_en``            in    1      -            scan shift enable, must be 0 in function
``test_mode``          in    1      -            test mode, must be 0 in function
``scan_in``            in    24     see note     chain inputs
``scan_out``           out   24     see note     chain outputs
=====================  ====  =====  ===========  ==============================================

Chains 0 to 22 shift on ``clk`` and chain 23 on ``reg_clk``. ``scan_out`` is
0 until scan insertion. Either test input high opens every clock gate, and the
datapath then loses the data that it holds, as the Flumendosa-PDX
Specification, section 5.1, describes.

3 Link rules
============

3.1 Transfers
-------------

A transfer on a valid/ready link happens at a rising ``clk`` edge at which
valid and ready are both high. Once a sender raises valid it must hold valid
and every field steady until the transfer. The block does so on egress except
at a core reset (section 5.1). The block's ready outputs and ``egr_valid`` are
registers, and ``egr_valid`` never waits for ``egr_ready``. A data output is
undefined while its valid is low, and so is ``reg_rdata`` while ``reg_ack`` is
low. The block may hold ``ing_ready`` and ``res_ready``
low for any number of cycles, and so may the packet buffer ``egr_ready``.

3.2 Ingress
-----------

A packet is a run of beats ending with the beat that carries ``ing_last``. It
holds at most 64 beats of whole tokens and its first token starts at halfword
0. ``ing_empty`` (0 to 31) is read only with ``ing_last``, and the highest
``ing_empty`` halfwords of that beat are ignored. ``ing_chunk_start`` is read
only on the first beat of a packet and ``ing_chunk_last`` only on the beat with
``ing_last``. Both are ignored on every other beat. A packet longer than 64
beats is outside this specification.

3.3 Egress
----------

The block sends packets of whole tokens, at most the egress packet limit long
(section 4). ``egr_chunk_start`` is high only on the first beat of a chunk's
first packet, and ``egr_chunk_last`` only on the last beat of the chunk's
final packet, together with ``egr_last``. Both are 0 on every other beat.
``egr_empty`` is valid only with ``egr_last``, and the unused halfwords of
that beat are zero. Every egress chunk comes from one result chunk, and its
rows are those of the result chunk with -0.0 sent as +0.0.

3.4 Result
----------

Each result transfer is one dense row. The engine must send every chunk as
exactly 128 rows and mark the 128th with ``res_last``. The block does not
count result rows and ends a result chunk at the row with ``res_last``.

3.5 Staging read and release
----------------------------

A read is presented in cycle c with ``stg_rd_valid`` high and its address on
``stg_rd_addr``. The row is returned on ``stg_rd_data`` with
``stg_rd_data_valid`` high in cycle c+5 exactly, for every bank. A read can be
presented in every cycle and is never refused.

A row is published when ``stg_written`` counts it, and is held from that cycle
until its release. ``stg_written`` steps by at most one in a cycle, and after a
core reset it reads 0 and row i of every chunk lies at address i. A held row
may be read from the cycle in which ``stg_written`` first counts it up to and
including the cycle of its release. Each cycle with ``stg_release`` high frees
the oldest held row. A read of a row that is not held returns undefined data,
with ``stg_rd_data_valid`` still high in cycle c+5.

A release presented in cycle c is judged against the value of
``stg_written`` in cycle c. ``stg_chunk_error`` changes only in the cycle in
which ``stg_written`` steps to a multiple of 128. It then gives the flag of
the chunk just completed, and holds it until the next such step. It is 0
after a core reset.

4 Registers
===========

4.1 Register map
----------------

The registers are listed below by word address. Registers of the ``reg``
domain sit on ``reg_clk``, and those of the ``core`` domain on ``clk``.

=======  ===================  ======  ======  ===============  ===========  ===========================================
Address  Name                 Access  Domain  Reset value      Cleared by   Contents
=======  ===================  ======  ======  ===============  ===========  ===========================================
0x00     ``ID``               RO      reg     0x464C_5044      none         constant
0x01     ``SCRATCH``          RW      reg     0x0000_0000      reg_rst_n    scratch
0x02     ``CONTROL``          RW      reg     0x0000_0040      reg_rst_n    [6:0] egress packet limit in beats
0x10     ``STATUS``           RO      core    0x0000_0000      rst_n        [7:0] rows held, [8] ingress chunk open,
                                                                            [9] egress packet open
0x11     ``CHUNKS_IN``        RO      core    0x0000_0000      rst_n        chunks published to the engine
0x12     ``CHUNK_ERRORS``     RO      core    0x0000_0000      rst_n        malformed chunks
0x13     ``PACKETS_DROPPED``  RO      core    0x0000_0000      rst_n        ingress packets discarded outside a chunk
0x14     ``CHUNKS_OUT``       RO      core    0x0000_0000      rst_n        result chunks fully sent on egress
0x15     ``COUNTER_CLEAR``    WO      core    \-               \-           any write clears 0x11 to 0x14
=======  ===================  ======  ======  ===============  ===========  ===========================================

``CONTROL[6:0]`` values from 8 to 64 are used as given, and any other value
acts as 64. The 7 bits read back as written. Bits 31:7 of ``CONTROL`` and every
unused bit of ``STATUS`` read 0. Writes to read-only registers are ignored,
and ``COUNTER_CLEAR`` reads 0. Every other address reads 0, ignores writes and
is acknowledged like a register of the ``reg`` domain.

Rows held are rows published and not yet released (0 to 128).
``STATUS[7:0]`` counts a publish one ``clk`` cycle and a release three ``clk``
cycles after it. ``STATUS[8]`` shows a chunk open at the ingress port. It is
set at the edge at which the first beat of a packet with ``ing_chunk_start``
is taken and cleared at the edge at which the last beat of the chunk's final
packet is taken. ``STATUS[9]`` shows an egress packet open at the port. It is
set at the edge at which the first beat of a packet is taken and cleared at
the edge at which the beat with ``egr_last`` is taken. The counters wrap at
2^32. Their event inputs are registered, so each count lands one ``clk`` cycle
after its event, and an event that meets a ``COUNTER_CLEAR`` in the core is
counted after the clear. A discarded packet counts at its first beat.

4.2 Register protocol
---------------------

An access starts when the port, idle and out of reset, sees ``reg_req`` high
at a ``reg_clk`` edge. The requester holds ``reg_req``, ``reg_write``,
``reg_addr`` and ``reg_wdata`` until ``reg_ack`` has been high for one cycle,
and then drops ``reg_req``. ``reg_req`` must be low for at least one cycle
between accesses, and a new access starts only after the port has seen it low.
``reg_rdata`` is valid in the cycle in which ``reg_ack`` is high, and is 0 for
a write.

A register of the ``reg`` domain is acknowledged in the second cycle after the
edge at which the port first sees ``reg_req`` high. A register of the ``core``
domain is acknowledged once the request has crossed to ``clk`` and the answer
has crossed back, in about the eighth cycle and always within 16 ``reg_clk``
cycles of that edge. Its read data is the value that the register held in one
``clk`` cycle between the request and the acknowledgement. A read of several
counters is not a snapshot of one cycle.

While the register side sees the core in reset, an access to a ``core``
register completes without waiting for the core, in the second cycle like a
register of the ``reg`` domain, with read data 0 and the write dropped. This
view follows ``rst_n`` alone, and a register reset leaves it alone. The register side sees the core reset begin and end 2 to 4
``reg_clk`` cycles after the edges of ``rst_n``.

A write to ``CONTROL`` reaches the core within 4 ``reg_clk`` cycles after
``reg_ack``. The recompressor reads the limit when a token enters its token
register, and a packet keeps the limit read with its first token. A change
therefore applies from the next packet opened after it, and an open packet
keeps its limit.

5 Resets
========

5.1 Length and timing
---------------------

Each reset must be held low for at least 4 ``reg_clk`` cycles (40 ns), alone
or together with the other, and both clocks must run while either reset is
low. With both resets high ``reg_clk`` may stop, and an access in progress
completes within 16 cycles of the running clock. A reset may start in any
state of the block.

``stg_abort`` and ``egr_abort`` rise 2 to 3 ``clk`` cycles after ``rst_n``
falls. In the same cycle ``ing_ready``, ``res_ready`` and ``egr_valid`` are
low, and the core logic is reset at the end of that cycle. An egress beat that
was offered and not taken is withdrawn at that point. The aborts are high in
exactly the cycles in which the core logic is held in reset, and ``egr_valid``
stays low while they are high. The aborts fall 2 to 3 ``clk``
cycles after ``rst_n`` rises, in the first cycle in which the core logic runs
again. From that cycle on the core accepts transfers, reads and releases.
``ing_ready`` and ``res_ready`` are therefore low in every cycle whose ending
edge resets the logic behind them, and no transfer completes while that logic
is in reset.

After ``reg_rst_n`` rises the register port leaves reset within 4 ``reg_clk``
cycles. ``reg_ack`` is low from the fall of ``reg_rst_n`` until the port
leaves reset, and is otherwise high for exactly one cycle per access. A request that is still high when the port
leaves reset is served as a new access, so a request raised in the first cycle
after ``reg_rst_n`` rises is answered. A requester should drop ``reg_req`` when
``reg_rst_n`` is asserted, because a request held through the reset is served
again.

5.2 What each reset clears
--------------------------

The state cleared by each reset alone is given in the table below. Each reset
is also synchronized into the other domain, where it clears that domain's half
of the register crossing, so that no handshake is left half done.

===========================================  =====================  =====================
State                                        ``rst_n`` alone        ``reg_rst_n`` alone
===========================================  =====================  =====================
Ingress buffers, open packet, open chunk     cleared                kept
Decoder and scatter pipeline                 cleared                kept
Staging ring, held rows                      cleared                kept
``stg_written``, ``stg_chunk_error``         0                      kept
Recompressor, open egress packet and chunk   cleared                kept
``STATUS`` and the counters 0x11 to 0x14     0                      kept
``ID``, ``SCRATCH``, ``CONTROL``             kept                   reset values
Egress limit used by the core                kept                   64
Core half of the register crossing           cleared                cleared
Register half of the register crossing       cleared                cleared
Macro contents                               kept, not held         kept
===========================================  =====================  =====================

A row left in a macro by a core reset is not held, so a read of it returns
undefined data.

5.3 Core reset alone
--------------------

A core reset ends the aggregation job. Both neighbours discard every
unfinished chunk, and software restarts every port of the job at one agreed
chunk, because the block cannot see chunk numbers. The neighbours must respond
to the aborts as follows:

* While ``stg_abort`` is high the engine ignores ``stg_rd_data_valid``,
  ``stg_written`` and ``stg_chunk_error``, drops its row counts and stops
  sending result rows. The block ignores reads and releases presented in that
  time. When ``stg_abort`` falls no row is held and ``stg_written`` reads 0.
* A result chunk that the block had accepted but not fully sent is lost. The
  engine must resend it after the restart, from its first row.
* While ``egr_abort`` is high the packet buffer discards the open egress
  packet and every packet of an egress chunk that has not ended with
  ``egr_chunk_last``. No beat is transferred while ``egr_abort`` is high.
* The packet buffer restarts ingress at a packet with ``ing_chunk_start``. A
  packet without it is discarded and counted, because no chunk is open after
  the reset.

The register side keeps ``ID``, ``SCRATCH`` and ``CONTROL``, and a core reset
leaves the core's copy of the egress limit alone.

5.4 Register reset alone
------------------------

A register reset returns ``SCRATCH`` and ``CONTROL`` to their reset values.
The datapath runs on and the core counters keep their values. The core's copy
of the egress limit is held at 64 while the core sees the register reset, and
stays 64 until ``CONTROL`` is written again. The core sees the register reset
2 to 3 ``clk`` cycles after each edge of ``reg_rst_n``, and its copy of the
limit is 64 from the next cycle. An access outstanding when ``reg_rst_n``
falls is abandoned without ``reg_ack``. ``reg_ack`` falls with ``reg_rst_n``
itself, so an access whose ``reg_ack`` is high when ``reg_rst_n`` falls is
abandoned too, and the requester must not count it as complete. A
``COUNTER_CLEAR`` write in an abandoned access may or may not take effect, and
is never applied twice. A write to ``SCRATCH`` or ``CONTROL`` in it is undone
by the reset. A request
held high across the end of the reset is served again (section 5.1).

5.5 Both resets together
------------------------

With both resets low the outcome is that of each alone, combined. Each must
meet the minimum length of section 5.1. The order in which they fall and the
order in which they rise are free. In either order the core's egress limit is
64 after both.

6 Colliding requests
====================

The outcome of every case in which two requests can meet on one address or
resource is given in the table below. Where the table says the order is free,
the testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Read and release of one row in one cycle
     - The read returns the row. The row is freed after the read has passed the
       macro.
   * - Read of a row in a cycle after its release
     - The row is not held. The data are undefined.
   * - Read of a row that is being written and not yet counted by
       ``stg_written``
     - The row is not held. The data are undefined and the write is not
       disturbed.
   * - Read of an address outside the held rows
     - Undefined data, with ``stg_rd_data_valid`` high in cycle c+5.
   * - Release with no row held
     - Ignored. A release counts as having no row held when every row counted
       by ``stg_written`` in that cycle has already been released.
   * - Release in the first cycle in which ``stg_written`` counts the row
     - Accepted. The row is held from that cycle.
   * - Read or release while ``stg_abort`` is high
     - Ignored. An ignored read returns no ``stg_rd_data_valid``.
   * - Read presented 1 to 4 cycles before ``stg_abort`` rises
     - Never returns.
   * - Read presented 5 cycles before ``stg_abort`` rises
     - Returns in the first cycle with ``stg_abort`` high, and the engine
       discards it.
   * - Surplus rows while the staging array is full
     - Parsed and dropped without a free row. Parsing goes on.
   * - Packet with ``ing_chunk_start`` while a chunk is open (early chunk
       start)
     - The open chunk is closed and published first. A chunk that already
       holds 128 rows is good unless it faulted earlier. Only a shorter chunk
       is flagged, and it is filled with zero rows to 128. The packet then
       opens the next chunk.
   * - Packet with both ``ing_chunk_start`` and ``ing_chunk_last``
     - A one-packet chunk. An open chunk is closed first, as above.
   * - Packet without ``ing_chunk_start`` while no chunk is open
     - Accepted, discarded whole and counted in ``PACKETS_DROPPED``.
   * - Packet that ends inside a token
     - The partial token gives no row and the chunk is flagged. The next packet
       of the chunk starts a token at its halfword 0.
   * - ``CONTROL`` written while an egress packet is open
     - The open packet keeps its limit. The new limit applies from the next
       packet opened after the write (section 4.2).
   * - ``CONTROL`` written while the core is in reset
     - The write completes and reaches the core's copy of the limit, which a
       core reset leaves alone.
   * - ``COUNTER_CLEAR`` written while a counter counts
     - An event between the request and ``reg_ack`` is either cleared or
       counted after the clear. The order is free. Every later event is
       counted.
   * - Read of a core register while it changes
     - A value that the register held in one ``clk`` cycle between the request
       and ``reg_ack``.
   * - Access to a core register across ``rst_n``
     - It completes either normally or with read data 0 and the write dropped.
       The order is free. It is never applied twice and never returns the data
       of another access.
   * - Access across ``reg_rst_n``
     - Abandoned without ``reg_ack``, also where ``reg_ack`` is high when
       ``reg_rst_n`` falls. A write to a core register in it may or may not
       take effect, and is never applied twice. A request still high
       when the port leaves reset is served again as a new access.
   * - Request raised in the first ``reg_clk`` cycle after ``reg_rst_n``
       rises
     - Held by the requester and served as a new access once the port leaves
       reset.
   * - Request raised in the first ``reg_clk`` cycle after ``rst_n`` rises
     - A register of the ``reg`` domain is served normally. An access to a
       ``core`` register that the port takes while it still sees the core
       reset completes with read data 0 and the write dropped, and one taken
       later is served normally.
   * - Beat or result row offered in the first cycle after ``rst_n`` ends
     - Accepted as soon as the ready output is high, from the first cycle with
       the aborts low.
   * - Read or release in the first cycle with ``stg_abort`` low
     - Accepted. No row is held, so a release is ignored and a read returns
       undefined data.
   * - ``rst_n`` and ``reg_rst_n`` together
     - The outcome of each alone, combined. The order of their edges is free.
   * - Ingress chunks and result chunks
     - The expander and the recompressor share no state. Their relative order
       is free.
