============================
Flumendosa-PDX Specification
============================

1 Design
========

Flumendosa-PDX expands the compressed BF16 gradient payload of one 400GbE
switch port into dense rows of 32 lanes for the in-network reduction engine,
and recompresses the reduced rows for egress. The switch holds 64 instances,
one per port. The block is one flat level with the top module ``flumendosa``
in ASAP7, with 16 SRAM macros and about 69,000 standard cells at synthesis,
and runs at 1.0 GHz.

The size parameter ``LANES`` is the number of packed values that the scatter
network takes and the gather network gives in one cycle. It may lie from 24
to 32 and is set to 24, its floor. The plan of 50,000 standard cells was an
estimate that the design does not meet with its function intact. At 24 lanes
the synthesis of run r11 gives 68,711 cells, counted by unit in section 3.1.
A dense row always has 32 lanes, and a row with more than ``LANES`` nonzeros
takes two cycles. Every figure that rests on the abstract SRAM models is an
estimate.

2 Payload format
================

2.1 Tokens
----------

The payload is a stream of 16-bit halfwords. Halfword k of a beat is
``data[16k+15:16k]``, and a beat holds 32 halfwords. Lane j of a dense row is
bits ``[16j+15:16j]``. The two token kinds are given in the table below.

============  ==========================================  =================================  =============
Token         Header (two halfwords, low first)           Then                               Rows
============  ==========================================  =================================  =============
Bitmap group  presence mask ``[15:0]``, mask ``[31:16]``  popcount(mask) values, lowest      1
              (mask not zero)                             lane first
Zero run      0x0000, 0x0000                              one halfword n, from 1 to 128      n zero rows
============  ==========================================  =================================  =============

A bitmap group is therefore 2 + popcount halfwords long (3 to 34), and a zero
run 3 halfwords. An element is zero when its bits 14:0 are zero, so -0.0
leaves the recompressor as +0.0. The expander writes packed values as it
receives them.

2.2 Packets and chunks
----------------------

Rows are grouped into chunks of 128 rows. A packet is at most 64 beats (4 KB),
holds whole tokens only, and starts its first token at halfword 0 of its first
beat. The unused halfwords of its last beat are the highest-numbered ones and
are counted by ``ing_empty``. A chunk may span several packets, but a packet
never holds rows of two chunks. The first packet of a chunk carries
``ing_chunk_start`` and the final packet carries ``ing_chunk_last``. One
packet may carry both.

Row i of every chunk is written to staging address i, because every chunk is
delivered as exactly 128 rows and the ring starts at address 0 after a core
reset. A chunk ends at the end of its packet marked ``ing_chunk_last``, or when
a packet with ``ing_chunk_start`` arrives while the chunk is still open. At its
end the chunk is filled with zero rows to 128, flagged if malformed, and
published. The last row of a chunk is published only at this point, so that
``stg_chunk_error`` is valid with it. In well-formed traffic the last token of
a chunk ends in the beat that carries ``ing_last``, so this costs no cycle.

No chunk is open after reset or after a packet marked ``ing_chunk_last``. A
packet that arrives while no chunk is open and does not carry
``ing_chunk_start`` is discarded whole and counted in ``PACKETS_DROPPED``.

2.3 Malformed chunks
--------------------

A malformed chunk is still delivered as exactly 128 rows, and is flagged to the
engine and counted in ``CHUNK_ERRORS``. A chunk is malformed in each of the
following cases:

* a packet of the chunk ends inside a token (the partial token is dropped and
  gives no row),
* a zero run has n = 0,
* the tokens give more than 128 rows,
* the chunk ends with fewer than 128 rows (early chunk start, or a final
  packet that ends short).

Rows past the 128th are surplus. A zero run longer than the rows left is cut
to them. Surplus rows are dropped in the format decoder before the staging
ring and need no free row, so parsing goes on while the staging array is full.

2.4 Egress packets
------------------

The recompressor forms egress packets from result chunks with the same tokens.
Consecutive all-zero rows of one chunk merge into one zero run, which ends at
a nonzero row or at ``res_last``. Each chunk starts a new packet. Before a
token is appended, the packet is closed if the token would take it past the
egress packet limit (``CONTROL[6:0]``, 64 beats after reset), so no token is
split between packets. The last token of a chunk closes the chunk's final
packet. Unused halfwords of a last beat are zero.

3 Units and pipeline
====================

3.1 Units
---------

The datapath is built from the six units in the table below, with one module
per file.

===================  ===================================================  ===========
Unit                 Function                                             Macros
===================  ===================================================  ===========
``ingress_aligner``  input register, segment buffer, four-beat ring,      8 x 64x64
                     token extraction, output and skid registers
``format_decoder``   run expansion, split of rows above ``LANES``,
                     prefix sum of the mask, lane selects
``scatter_network``  triangular expansion of ``LANES`` packed values
                     into 32 lanes, two register stages
``staging_banks``    row write into eight banks, 128-row ring,            8 x 128x64
                     east read pipeline
``recompressor``     result skid buffer, zero detect, triangular
                     gather, token forming, beat packer, egress skid
                     buffer
``reg_port``         register file on ``reg_clk`` and its crossings
                     to the core
===================  ===================================================  ===========

The synthesis of run r11 is flat and gives 68,711 cells, which are 68,695
standard cells and the 16 macros. The count by unit in the table below comes
from a second synthesis of the same RTL with the same script, in which the
hierarchy is kept through mapping. That synthesis gives 68,828 standard cells,
133 more than the flat one, because no logic is merged or removed across unit
boundaries. The planned figures were estimates made before the RTL existed.

===================================  ==============  =======  =======
Unit                                 Standard cells  Flops    Planned
===================================  ==============  =======  =======
``ingress_aligner``                  26,622          5,860    12,000
``format_decoder``                   4,044           1,395    5,000
``scatter_network``                  8,330           1,096    8,000
``staging_banks``                    3,641           1,730    4,000
``recompressor``                     24,773          4,456    17,000
``reg_port``                         1,372           314      1,500
Reset synchronizers and top level    46              12
Total                                68,828          14,863   47,500
===================================  ==============  =======  =======

The ingress aligner and the recompressor hold three quarters of the cells. In
the aligner, the four-entry beat ring takes 2,048 data flops and 904 flops of
precomputed token ends, and the rotator that takes a token of up to 34
halfwords out of the ring window has seven stages with 358 halfword
multiplexers in all. The segment write register, the read register, the side
memory of 64 entries and the output and skid registers add about 2,600
flops. The recompressor carries each row through eight 512-bit register
stages, from the result skid buffer to the egress port, which account for
about 4,100 of its flops. Its triangular gather selects each packed position
from up to 32 lanes (528 halfword sources over both passes), and its beat
packer rotates a 512-bit piece to the fill offset in five stages (2,560
multiplexer bits) before merging it with the held beat.

Lane j of the scatter network picks from the first j + 1 packed values, at
most ``LANES``, which makes 492 halfword sources over the 32 lanes. The format
decoder is set by its 512-bit register of held token values, the prefix sum
of the 32-bit mask and the registers of the ``LANES`` output values and the
lane selects. The staging banks are mostly the 512-bit write data, read data
and read port output registers around the macros. The library flop has an
inverted output only, so nearly every one of these flops drives an inverter
(1,720 in the unit). The register port holds four 32-bit event counters, the
scratch, write data and read data registers, and the synchronizers to the
core.

``LANES`` sets only the scatter network, the gather and the decoder outputs.
The remaining cells follow from the 512-bit beat, which the payload format
fixes, so the count cannot be brought down to the plan by the lane setting.

3.2 Critical loops
------------------

Token extraction is the hardest path, because the start of the next token
follows from the length of the current one and must be found in one cycle.
The length is 3 halfwords for a zero run and 2 + popcount of the mask
otherwise. Every beat that enters the beat ring carries a precomputed 7-bit
token end for each of its 32 offsets, which is the position just past a token
whose header starts there. The entry for offset 31 needs the first halfword of
the next beat and is completed when that beat arrives. The loop therefore
holds only a select of the token end by ring slot and offset, a compare with
the halfwords available in the window, and the pointer updates, with no adder
on the offset.

The beat ring has four entries, which hold the three-beat window and one
prefetched beat. The window holds three beats because a 34-halfword token can
start at halfword 31. The ring is refilled at one beat per cycle from the
segment buffer through a read register. The token start is registered in 25
copies, which steer the rotator that takes the 34 halfwords of the token out
of the ring, each copy driving one group of four halfword positions. The token
leaves the aligner through an output register with one skid register behind
it.

Each mask's prefix sum steers all 512 scatter output bits. The decoded selects
are therefore registered per lane and replicated beside the lane's output bits,
so that no copy drives more than 16 bits.

3.3 Row rate
------------

With ingress valid, the expander writes one row per cycle. It writes fewer
only for a bitmap group longer than 32 halfwords, for the second pass of a row
with more than ``LANES`` nonzeros, and while the staging array is full. A zero
run gives one zero row per cycle. A token that gives no row (a zero run with
n = 0, a surplus token, a partial token at a packet end) takes one cycle, two
for a surplus bitmap group longer than 32 halfwords, and so does the close of
a chunk of 128 rows by an early chunk start. An early chunk start reaches the
decoder as a close token, which the aligner sends as soon as the beat with
``ing_chunk_start`` is the head of its beat ring, ahead of the packet's first
token and whatever the packet buffer does with the packet's later beats. The
close token fills and closes the open chunk, so the first fill row follows
the chunk's last row in the next cycle. The aligner sends no close token when
no chunk is open. The bound that verification applies to every row is given
in section 11.2.

3.4 Staging ring
----------------

Rows are written to the ring in order, and row i of a chunk lies at address i.
A row is published, that is counted in ``stg_written``, at the edge at which
its macro write lands. ``stg_written`` shows it two cycles after the row
reaches the staging banks.
Row 127 of a chunk is withheld until the chunk's close, which follows it
through the same stage. A close that finds no row withheld is ignored.

A read travels down a five-stage pipeline, and a release travels beside it so
that the slot is freed only after the read issued with it has passed the
macro. The timing of a read and a release presented together in cycle c is
given in the table below.

===============  ==============================================================
Cycle            Event
===============  ==============================================================
c                read and release presented at the east pins
c+1              release judged against the ``stg_written`` that the engine
                 saw in cycle c
end of c+2       macro samples the read address
c+3              the slot's credit reaches the format decoder
c+5              ``stg_rd_data`` and ``stg_rd_data_valid`` at the pins
end of c+8       earliest rewrite of the slot lands
===============  ==============================================================

A row is issued only against a credit, and the row issued on the credit of
cycle c+3 passes the decoder, the scatter network and the bank write registers
before its write lands. A rewrite of the slot therefore never meets the read
that was presented with the release.

3.5 Register port
-----------------

The register file sits on ``reg_clk``. ``ID``, ``SCRATCH`` and ``CONTROL`` are
answered on the register side, and an access to a core register crosses to
``clk`` by a four-phase request and acknowledge handshake. ``CONTROL`` is
sanitized on the register side, where a limit outside 8 to 64 is replaced by
64, while the register itself reads back the 7 bits as written. The core keeps
its own copy of the limit. A toggle flips after each ``CONTROL`` write, and
the core loads its copy when it sees the synchronized toggle change. The copy
is held at 64 while the core sees the register reset, and a core reset leaves
it alone.

The event inputs of the core counters are registered, so each count lands one
cycle after its event. An event that meets a ``COUNTER_CLEAR`` is counted after
the clear.

4 Interfaces
============

Every port, the link rules, the registers and the reset behaviour seen at the
pins are specified in the Flumendosa-PDX Interface Specification. The
interfaces are summarized in the table below.

=================  ==========  =====================================================
Interface          Edge        Use
=================  ==========  =====================================================
Ingress ``ing_``   west        compressed packets from the packet buffer
Egress ``egr_``    west        recompressed packets to the packet buffer
Result ``res_``    east        reduced rows from the reduction engine
Staging ``stg_``   east        row reads and releases by the engine, row count
Register ``reg_``  north       32-bit request/acknowledge port on ``reg_clk``
Clocks and test    north       ``clk``, ``reg_clk``, resets, scan ports
=================  ==========  =====================================================

All streams are 512-bit valid/ready links on ``clk``. The staging read returns
a row 5 cycles after its address is presented, for every bank, against the
requirement of 7 cycles or fewer.

5 Clocks, resets and modes
==========================

5.1 Clocks and modes
--------------------

The clocks are defined by mode in the table below. The two clocks are
asynchronous, and every macro runs on ``clk``.

=============  ============  ============  ======================================
Clock          ``func``      ``shift``     Drives
=============  ============  ============  ======================================
``clk``        1.0 ns        10.0 ns       core logic, all macros
``reg_clk``    10.0 ns       10.0 ns       register file and its crossing half
=============  ============  ============  ======================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. In
``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis. In
``shift``, both are free with an input delay of 45% of the shift clock,
``scan_en`` against ``clk`` and ``reg_clk`` and ``test_mode`` against
``clk``. Every register is then clocked through its clock gate, and
``scan_en`` is timed at every scan flop's SE pin and at every gate's test
enable. The chip holds ``test_mode`` at 1 through the whole of test, but the
constraints do not, because the timer passes no clock through a clock gate
whose test enable is held at 1. The core clock follows from the port rate.
400 Gb/s on a 512-bit bus needs 781 MHz, and 28% speedup for segment
alignment gives 1.0 GHz.

The clock gates carry function as well as power, because a gated register
holds its data only while its gate is closed. With ``scan_en`` or
``test_mode`` high every gate is open, and every gated register loads in every
cycle. The datapath then loses the data that it holds, for example the beats
in the aligner's ring and the first pass of a two-pass row in the scatter
network. Both test inputs must therefore be 0 in functional operation.

5.2 Resets
----------

Each domain has its own active-low reset (``rst_n``, ``reg_rst_n``). Each is
synchronized by a ``reset_sync`` in its own domain with two sampling stages and
one further stage. The early stage clears the ready outputs and ``egr_valid``
and sets the abort outputs, and the late stage resets the logic one cycle
later, so that no transfer completes on the edge at which the reset acts. Each
reset is also synchronized into the other domain, where it clears that
domain's half of every crossing. In the register domain the early stage resets
the register port's access sequencer and the late stage its register file.
The sampling stages let two ``reg_clk`` edges pass before either stage acts,
so ``reg_ack`` is also masked by the raw ``reg_rst_n``, and no acknowledge is
seen from the fall of the reset on. Apart from that mask all resets act
synchronously, and both clocks must run while either reset is low. Data
registers of the wide payload have no reset. Valid bits, counters and state
machines have a synchronous reset.

The minimum length of each reset is given in the table below. It is the same
for both resets, alone or together.

=============  ======================  =========================================
Reset          Minimum low time        Clears
=============  ======================  =========================================
``rst_n``      4 ``reg_clk`` (40 ns)   core datapath, ring, core counters
``reg_rst_n``  4 ``reg_clk`` (40 ns)   register file, register side of crossings
=============  ======================  =========================================

The length is set by the slower clock. A reset seen by a ``reg_clk``
synchronizer needs two cycles to pass its sampling stages, one cycle for the
unknown phase of the edge, and one cycle in which it acts, which gives 4
``reg_clk`` cycles. The same 40 ns is 40 ``clk`` cycles, which covers the
``clk`` synchronizers, the pipelines and the core half of the register
handshake. The ``cdc_sync`` stages have no reset. They are flushed within this
length because the registers that drive them are held in reset for at least
two cycles of the receiving clock. What each reset clears, and what the
neighbours must do, is given in the Flumendosa-PDX Interface Specification,
section 5.

5.3 Clock gating
----------------

Clock gates sit behind the ``clock_gate`` wrapper on the kit's ICG cell
(``ICGx1_ASAP7_75t_R``). They gate the wide pipeline registers by their valid
bits. The aligner's output and skid registers are gated more loosely. Their
gates open whenever the beat ring holds a beat and the register may take a
token, because the decision whether the next token fits is too deep for a gate
that sits early in the clock tree. A token loaded without being sent stays
behind a low valid bit, and the decoder reads the token fields only in a
transfer. The test enable of every gate is ``scan_en`` or ``test_mode``, so that
all gates are open in scan shift.

6 Memories and wrappers
=======================

The 16 macros are the kit's 1R1W register files, wrapped as shown below.

===============  =========================  ==============  =====  ====================================
Wrapper          Macro                      Size (um)       Count  Use
===============  =========================  ==============  =====  ====================================
``segment_ram``  ``fakeregfile_64x64``      8.36 x 28.0     8      segment buffer, 64 beats (4 KB),
                                                                   bank m holds halfwords 4m to 4m+3
``staging_ram``  ``fakeregfile_128x64``     8.36 x 33.6     8      staging array, 128 rows,
                                                                   bank b holds lanes 4b to 4b+3
===============  =========================  ==============  =====  ====================================

Both read and write clocks of every macro are tied to ``clk``, and the full
write mask is used. The macros have a typical Liberty view only, with a 218 ps
clock-to-output and 50 ps setup and hold. Sign-off derates them by 10%, on the
clock-to-output (240 ps late, 196 ps early) and on the setup and hold checks
(55 ps each). Every figure that rests on them is an estimate. The behavioural models
shipped with the kit have the wrong ports, so the project keeps its own models
with the pin names of the LEF. The macros leave a read and a write of one word
in one cycle undefined. Neither array does this, because the ring never writes
a held row and the segment buffer never reads a beat in the cycle it is
written.

The fetch path of the segment buffer uses the macro output as one of its
stages. It relies on the macro holding its output word while no read is
issued. The project's models do so, but the kit's Liberty view does not state
it, and it stands as an assumption on the macro.

Synchronizers (``cdc_sync``, two stages) and reset synchronizers
(``reset_sync``) have wrappers too, as do the clock gates.

7 Floorplan and clocking
========================

7.1 Core size
-------------

The outline is an upright rectangle, 1.6 high to 1 wide, at 46% utilization as
sign-off counts it (cells, taps and macros over the core). The utilization is
low because the scatter and gather networks are wire-bound. The first core
size followed from the planned areas in the table below, which rest on the
planned 50,000 cells that the design exceeds (section 3.1).

================================  ============  ===============================
Quantity                          Value         Derivation
================================  ============  ===============================
Standard cells after repair       9,300 um2     about 50,000 cells (estimate)
Segment macros                    1,873 um2     8 x 8.36 x 28.0 um
Staging macros                    2,247 um2     8 x 8.36 x 33.6 um
Core area                         29,170 um2    (9,300 + 4,120) / 0.46
Core width                        135.0 um      square root of 29,170 / 1.6
Core height                       216.0 um      1.6 x 135.0 um
================================  ============  ===============================

The outline was fixed at RTL freeze from the routed area of run r11, which
counted 15,896 um2 of cells and macros and 153 um2 of taps. A core of exactly
46% would be 147.67 x 236.28 um. The height is a whole number of M6 strap
pitches, so it is rounded to 44 x 5.4 um, which gives the frozen outline in
the table below (``CORE_WIDTH`` in the flow settings).

================  ======================  ============
Quantity          Size                    Area
================  ======================  ============
Core              148.50 x 237.60 um      35,284 um2
Die               152.82 x 241.92 um      36,970 um2
Utilization       45.5% in run r11
================  ======================  ============

7.2 Macro placement
-------------------

The expander runs west to east across the upper part of the block, and the
recompressor east to west across the lower part. The segment buffer is a pair
of four-macro columns against the west edge, and the staging array a pair
against the east edge. Both pairs are placed against the north edge of the
core. The four macros of a column are stacked edge to edge, so a segment
column is 112.0 um high and a staging column 134.4 um. The lower 77 um of the
east edge and the lower 100 um of the west edge stay free for the result and
egress pins. No macro sits in the middle, where the scatter and gather wiring
needs the tracks.

In each pair the two columns face each other across a shared pin channel of
16 um. The channel holds the bank-local write and read registers and the hold
buffers for the macro pins. Every signal pin of both macros lies on M4 at the
west edge in R0, so the column whose channel lies to its east is mirrored
(MY). That is the outer column of the west pair and the inner column of the
east pair. Halos are 2 um on the closed sides, and the channel serves as the
halo on the pin side. The width of the upper part is shared out in the table
below.

=====================  ===========  ==============================================
Region                 Width (um)   Derivation
=====================  ===========  ==============================================
West pair              36.7         2.0 + 8.36 + 16.0 + 8.36 + 2.0
Middle                 61.6         135.0 - 2 x 36.7
East pair              36.7         2.0 + 8.36 + 16.0 + 8.36 + 2.0
=====================  ===========  ==============================================

The channel beside a staging column is 16.0 x 134.4 = 2,150 um2. Its eight
banks need about 1,150 registers for write data, read data and addresses,
which take about 420 um2 (20%) as scan flops of 0.36 um2. With the hold
buffers the channel is expected at 35 to 47% occupancy.

7.3 Routing layers
------------------

The block routes on M1 to M7, and M8 and M9 carry power only. The macros block
M1 to M4. M5 and M7 run north to south, so signals cross a macro column on M6
(east to west, 0.064 um pitch). The capacity over each column is given in the
table below.

================  ===========  ==========  ================  ==========
Column            Height (um)  M6 tracks   Crossing signals  Share
================  ===========  ==========  ================  ==========
Staging           134.4        2,100       about 530         25%
Segment           112.0        1,750       about 520         30%
================  ===========  ==========  ================  ==========

The chip top reserves every third M7 track for the switch's cross-tile buses.
M7 has a pitch of 0.064 um with its first track 0.016 um from the die's west
edge. The reserved tracks are track 0 and every third track after it, at
x = 0.016 + 0.192k um from the die's west edge. These tracks carry nothing of
the block, power included, and are kept free by routing obstructions. Over the
135 um core width this removes 703 of 2,109 M7 tracks and leaves 1,406. The
placement grid that the chip top must keep for this phase is given in the
Flumendosa-PDX Integration Notes, section 5.

7.4 Pins
--------

Pins follow the edges of section 4, with ingress data and staging read data
in lane order from north to south. The ``ing_`` pins lie beside the segment
columns and the ``egr_`` pins below them. The ``stg_`` pins lie beside the
staging columns and the ``res_`` pins below them. The pin count of each edge
is given in the table below.

==========  ======  =================================================
Edge        Pins    Interfaces
==========  ======  =================================================
West        1,045   ``ing_`` (522), ``egr_`` (523)
East        1,047   ``stg_`` (532), ``res_`` (515)
North       129     ``reg_`` (75), clocks and resets (4), test (50)
==========  ======  =================================================

The pin order for both neighbours is generated from one table.

7.5 Clock distribution
----------------------

Both clocks enter at the north edge, where a buffer beside the ``clk`` pin
drives the wire to the root. The ``clk`` tree serves every core flop, and the
gated branches of section 5.3 hang below the clock gates. The ``reg_clk`` tree
serves only the register file and its half of the crossings.

The 32 macro clock pins are taken off the net while the tree is built, since
the tree builder would give them a tree of their own, clocked well ahead of
the flops. Each pin is then driven by a short buffer chain from the tree net
whose arrival best matches the mean arrival at the registers that feed and
capture that macro, less 60 ps. The lead meets the macros' 50 ps input hold
without a hold buffer on every input, and the macros' read paths have over
500 ps to spare. Port budgets count from the mean clock arrival
at the registers, so skew and insertion delay are measured by the project's
own check rather than absorbed into the budgets.

8 Timing budgets
================

Timing is closed at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. SLVT
cells are held to 28% of all cells, and LVT is unrestricted. The port budgets
and the time they leave inside the block are given in the table below. The
time left is the clock period less the external delay, the 30 ps setup
uncertainty and about 30 ps for the register's own setup or clock-to-output.

================  =========  ============  ============  ==============  =========================================
Ports             Edge       Input delay   Output delay  Left at SS      Consequence
================  =========  ============  ============  ==============  =========================================
``ing_ egr_``     west       400 ps        400 ps        about 540 ps    first and last registers at the west edge
``res_``          east       450 ps        450 ps        about 490 ps    result skid buffer at the east edge
``stg_``          east       500 ps        500 ps        about 440 ps    read pipeline starts and ends at the
                                                                         east edge
``reg_``          north      4.5 ns        4.5 ns        about 5.5 ns    register file near the north edge
other north       north      45%           45%           55% of period   resets synchronized, ``scan_en`` and
                                                                         ``test_mode`` timed in shift
================  =========  ============  ============  ==============  =========================================

The staging read pipeline has five stages: pin input registers at the east
edge, bank-local address registers, the macro read, bank-local data registers
and east output registers. The margin to the limit of 7 cycles is two cycles,
which is room for one more stage each way if the farthest bank does not close.
The measured worst read path is given in the README's results table.

The recompressor's fill count and the synchronized resets each reach 600 to
1,100 loads. After global placement, every net that reaches 64 loads or more
through buffers is built as a tree of clusters cut by count, with leaves of
at most 24 loads and nodes of at most six, so that no long wire carries many
loads. Left to timing-driven placement, such nets became repeaters in
series, and the worst of them took 430 ps from the register to its last
load. The estimates before detailed routing read long nets low (r15's
extraction read 409 ps of slew on scan port nets that the estimate kept
under 320 ps), so the repair on global-route parasitics keeps a 30% slew
margin and 10 ps of setup margin. Even so, run r19's extraction read setup
50 ps worse than global routing had, on a repair buffer of 23 loads and a
capture register early in the tree. The ECO stage therefore times the
extracted database and swaps the LVT cells of every path under 10 ps at SS
to their SLVT twins, which have the same outline and pins (399 cells in run
r23, whose SLVT share is then 0.88% against the limit of 28%), and finishes
hold by delay cells at the endpoints under 5 ps at SS, TT or FF. The 10 ps cover the
change that its whole-block route brings: run r23 read +16.4 ps before that
route and +8.5 ps after it, in sign-off. The stage reads the constraints
after the extraction, as sign-off does, since the port budgets count from the
register nearest the mean clock arrival as timed when they are read. Before
its repairs it gives each register clock pin over 45 ps of slew a clock
buffer of its own (one pin in run r31, 62 um from its leaf buffer), and
each input port whose net meets logic a buffer at its pin. Placement
buffers the ports under the functional constraints, which hold
``test_mode`` constant, so that port alone reaches the ECO stage without
one.

Every hold repair, after the clock tree, at global route and in the ECO
stage, runs once in the functional mode and once more with ``scan_en`` free,
as in scan shift. The second round applies the scan flops' checks for both
values of SE, and with the test enable of the clock gates left free it
reaches the registers behind them too.

Crossings between ``reg_clk`` and ``clk`` are bounded by ``set_max_delay`` of
one ``clk`` period in the functional mode and one shift period in scan shift,
and have a false path on hold. Every crossing is a synchronizer, a reset
synchronizer, or a bus held stable while a synchronized flag qualifies it.
The one path from a reset pin to logic outside its synchronizers is the mask
of ``reg_ack`` by ``reg_rst_n`` (section 5.2), bounded to 500 ps from pin to
pin. There is no multicycle path inside a clock.

9 Power grid
============

The grid has M1 and M2 rails, M5 and M6 straps, M5 straps over each macro
joined to its M4 supply pins, and M8 and M9 straps. On M7 only via landings
under the M8 straps are drawn, and only on unreserved tracks. M8 and M9 carry
power only. The block's supply pins are its M9 straps, and the chip feeds them
from bumps. The static drop is limited to 3% of the 0.7 V supply, 21 mV, on
each rail, counted from the bump pads.

9.1 Load
--------

The drop is judged at the power that sign-off measures on the workload at TT,
with each register file at its own Liberty power and no fixed power added.
The load of run r11 on that basis is given in the table below. It is the
r11 sign-off figure of 184.9 mW less the 64 mW that the earlier limits added
to the macros.

==============================  ============  ================  ==============
Load                            Power         Current per rail  Density
==============================  ============  ================  ==============
Logic, 78,182 cells             32.6 mW       46.6 mA           1.5 uA/um2
``fakeregfile_64x64``, each     5.52 mW       7.9 mA            34 uA/um2
``fakeregfile_128x64``, each    5.51 mW       7.9 mA            28 uA/um2
16 macros                       88.3 mW       126 mA
Total                           120.9 mW      173 mA
==============================  ============  ================  ==============

A macro's power is its Liberty internal power of 5.39 mW on the clock and
0.13 mW of leakage, so it hardly depends on the workload. It exceeds the
requirement's 5 mW per 128x64 and 3 mW per 64x64 macro. The macros draw
three quarters of the current from 12% of the core, in the four macro
columns at the east and west edges of the upper part, so these columns set
the drop.

9.2 Feed points
---------------

Each rail's bumps lie 50 um apart in both directions, the VSS bumps offset by
25 um from the VDD bumps, each over a 16 um pad (Flumendosa-PDX Integration
Notes, section 8.1). Each pad feeds its rail at three points along every M9
strap of that rail that lies wholly under it. The 15 VDD pads lie in columns
at x = 12.5, 62.5 and 112.5 um, and the 12 VSS pads in columns at x = 37.5,
87.5 and 137.5 um, up to y = 187.5 um. The north macros of the segment
columns therefore lie up to 50 um north and 33 um west of the nearest VSS
pad, and the staging columns up to 36 um east of the last VDD column.

9.3 Resistance
--------------

Sign-off takes the kit's resistances whatever the flow sets, as given in the
table below.

==============  ==============  ==============  ==============
Layer           Sheet           Cut             Resistance
==============  ==============  ==============  ==============
M1              1.268 ohm/sq    V1 to V3        17.2 ohm
M2              0.832 ohm/sq    V4, V5          11.8 ohm
M5              0.463 ohm/sq    V6, V7          8.2 ohm
M6              0.380 ohm/sq    V8              6.3 ohm
M7 to M9        0.401 ohm/sq
==============  ==============  ==============  ==============

9.4 Straps
----------

The straps are given in the table below. The effective sheet resistance of a
net's straps on a layer is the layer's sheet resistance times the pitch of
that net's straps over their width.

==============  ==========  ==========  ===============  =====================
Layer           Direction   Width (um)  Pitch per net    Sheet per net
==============  ==========  ==========  ===============  =====================
M9              N-S         1.776       5.556 um         1.25 ohm/sq
M8              E-W         1.7         5.4 um           1.27 ohm/sq
M7 landings     N-S         0.032       0.768 um         under M8 only
M6              E-W         0.288       5.4 um           7.1 ohm/sq
M5              N-S         0.120       5.4 um           20.8 ohm/sq
M5 over macros  N-S         0.408       2.0 um           2.27 ohm/sq
M1, M2 rails    E-W         0.018       0.54 um          every row
==============  ==========  ==========  ===============  =====================

The M9 pitch puts nine VDD and VSS pairs in the bump pitch of 50 um, so that
every pad of either rail has three straps of its rail wholly under it, the
middle one on the pad's centre. The deck asks for 1.0 um between straps that
run side by side for more than 1 um, so the width is 5.556 / 2 - 1.0 =
1.778 um, rounded down to 1.776 um. It stays within the layer's maximum of
2.0 um.

An M8 strap reaches the core grid only where it covers an M6 strap of its
own net. The VDD and VSS M6 straps of a pair lie 0.384 um apart, so one net
lands on each M6 pair, VDD and VSS in turn, and each net has a landing strap
every 10.8 um. A spreading strap of the other net lies in each gap. It has no
landings and only carries current along M8 between the M9 straps. Four
straps and four spaces of 1.0 um in 10.8 um give the width of 1.7 um.

The M7 landings lie on the free tracks every 0.768 um, four groups of three
tracks, and only under the landing straps. Each holds 22 V7 cuts and 4 V6
cuts, about 2.4 ohm. A 64x64 macro lies under about 28 landings of each net,
0.09 ohm in parallel. Under each landing strap the landings take one free M7
track in eight, and M7 carries little signal wiring (6,400 um in run r11).

The macro straps are 0.408 um wide, the widest value of the layer's width
table under the deck's maximum of 0.48 um. Each macro has four of each net,
with seven V4 cuts where they cross each of the macro's 20 M4 pins of that
net and seven V5 cuts under each M6 strap. They block M5 over the macros
only, where run r11 routed 460 um of signal wiring, since signals cross the
columns on M6.

9.5 Drop budget
---------------

With the grid of run r11 and the load of section 9.1, the worst point was
41.3 mV (5.9%) on VSS at the north-west segment macro. Of this, 30 mV lay in
M8 and M9, whose straps then had 2.71 ohm/sq per net on each layer. That
part scales with the sheet resistance, since the feed points and the load
stay where they are, which gives 30 x 1.26 / 2.71 = 14 mV on the present
straps. The budget for each part of the path to the worst point is given in
the table below. The measured share of a part is the fall of the worst macro
drop when that part is given no resistance, in a static analysis of run
r11's layout with the present grid, with sign-off's solver, resistances,
power and feed points.

==================================  ==========  ==============================================  ==========
Part of the path                    Budget      Basis                                           Measured
==================================  ==========  ==============================================  ==========
Feed points, M9 and M8 straps, V8   14.0 mV     30 mV in run r11, x 1.26 / 2.71                 13.0 mV
M7 landings, V7 and V6              1.5 mV      0.09 ohm x 7.9 mA, and the logic nearby         1.3 mV
M6, M5 and macro straps, V5         2.0 mV      5.7 mV in run r11, macro straps 3.4 x wider     1.6 mV
Macro pins, V4 and M4               1.5 mV      1.8 mV in run r11, 7 V4 cuts for 2              1.1 mV
Total                               19.0 mV     2.71% of 0.7 V                                  17.0 mV
==================================  ==========  ==============================================  ==========

The drop scales with the load. The budget leaves 2.0 mV of the 21 mV limit
as margin, and the measured 17.0 mV (2.42%) leaves 4.0 mV, so the limit is
reached at 24% more load than in section 9.1 (150 mW) with the same
distribution. The logic cells see at most 15.8 mV, at the north-west corner.
The result of the sign-off ir check on that test layout is given in the table
below, against the grid of run r11 at the same load and bumps.

==============  ==========================  ==========================
Rail            Grid of run r11             Present grid
==============  ==========================  ==========================
VDD             26.3 mV (3.75%)             11.2 mV (1.60%)
VSS             41.3 mV (5.90%)             17.0 mV (2.42%)
==============  ==========================  ==========================

The worst VDD point lies at the staging macros on the east edge, and the
worst VSS point at the north-west segment macro. The measured drop of each
full run is given in the README's results table.

10 Scan
=======

Every flop is scanned, and the scan plan is given in the table below. ASAP7's
scan flop has no asynchronous reset and only a QN output, so the datapath uses
synchronous resets and every chain inverts.

==================  =====================  =========================================
Item                Value                  Note
==================  =====================  =========================================
Chains              24 (``SCAN_CHAINS``)   ``scan_in[23:0]``, ``scan_out[23:0]``
``clk`` chains      0 to 22                no chain mixes clocks, so no lockup latch
``reg_clk`` chain   23
Chain length        1,000 flops at most
Shift clock         100 MHz, both clocks
==================  =====================  =========================================

No chain ends on the first stage of a synchronizer. Chains are stitched by
location after placement. Once the clock tree is built, the flops of each
chain are reordered from the latest clock arrival at the fast corner to the
earliest, in bands of 2 ps, so that a shift never passes from an early flop
into a late one. The first and last flop of each chain keep their places.
The macros are not scanned, and their inputs and outputs are registered by scan flops in the
channels. ``scan_out`` is tied to 0 in the RTL and driven after scan
insertion.

11 Throughput and row timing
============================

11.1 Workload
-------------

The throughput goal is ``bench_rows_per_kcycle`` of at least 980, taken from
the line ``FIGURE rows_per_kcycle N`` of the workload run (``test=workload``).
N counts rows written to the staging array per 1,000 ``clk`` cycles, from the
first ingress beat to the last row written. The workload is defined exactly as
follows:

* it holds 40 chunks, each sent as packets of up to 64 beats of whole tokens,
* rows are drawn in order, and each draw starts a zero run of 1 to 8 rows
  (uniform) with probability 1/8, gives a fully dense row with probability
  1/64, and otherwise gives a row whose elements are each nonzero with
  probability 0.5, independently, and a zero run drawn past row 127 is cut
  there,
* nonzero elements are random halfwords with bits 14:0 not all zero, and zero
  elements are +0.0,
* ingress is always valid, and egress is always ready,
* the engine model reads each row as soon as it is written and releases it in
  the same cycle.

Note that the goal has little margin. At ``LANES`` = 24 every fully dense row
takes a second pass in the decoder, and such rows are about 1.1% of the rows.
If every row ran at the bound of section 11.2, the reference model would give
977 to 982 rows per kcycle for 20 chunks, depending on the seed, and about 984
for 40 chunks (estimates). The rows arrive well inside the bound, and the
workload figures at both settings of ``LANES`` are given in the trial
synthesis run. The current figure is given in the README's results table.

11.2 Row write bound
--------------------

The testbench checks the cycle of every row against the bound below. For each
row r written to the ring,

    write(r) <= max(arrive(r) + 24, write(r-1) + gap(r)) + spent(r)

where write(r) is the cycle in which ``stg_written`` first counts row r, and
arrive(r) is the cycle in which the ingress beat that holds the last halfword
of the row's token was accepted. For fill rows arrive(r) is the cycle of the
beat that ends the chunk, and rows of one zero run share it. For row 127,
arrive(r) is the later of its token's beat and the beat that ends the chunk.
gap(r) is 2 if the row's token is longer than 32 halfwords or the row has more
than ``LANES`` nonzeros, and 1 otherwise. spent(r) is the number of cycles of
section 3.3 spent between row r-1 and row r on tokens that give no row, and for
row 127 on the close by an early chunk start. A row that waits for a full ring
is bounded by the larger of this bound and the release that frees its slot +
24 + spent(r).

The figure 24 is ROW_LATENCY, the row write latency that the testbench uses.
About half of it is taken in well-formed traffic. A token transferred to the
format decoder at edge E gives ``row_valid`` at the staging banks after edge
E+3, and the staging banks publish a row two cycles after it reaches them. The
rest is the aligner's input register, segment buffer, read register, beat ring
and output register. The largest latency that the testbench measured, from the
accepted beat to the published row, over the rows written later than
write(r-1) + gap(r) + spent(r), is given in the table below. Other rows wait
behind the row before them, in the workload for up to about 290 cycles. The
workload figure is reported as ``bench_row_latency_cycles``.

====================================  ==========
Traffic                               Latency
====================================  ==========
Workload                              12 cycles
Other runs with well-formed traffic   13 cycles
Malformed traffic                     19 cycles
====================================  ==========

12 Own checks
=============

The project's own scripts cover what sign-off does not measure. They are
listed in the table below. The first two run in CI on the placed design.

==================================  ==============================  ==============================================
Check                               Script                          Target
==================================  ==============================  ==============================================
Floorplan and scan targets          ``scripts/check_floorplan.py``  utilization of 46%, keep-outs, pin sides,
                                                                    macro orientation and pin side, chains,
                                                                    routing layers
Constraints, macros and supplies    ``scripts/check_placed.tcl``    no unconstrained endpoint, no constraint that
                                                                    matches nothing, no illegal macro, no
                                                                    unconnected supply, in both modes
Four-state reset simulation         ``scripts/reset_xcheck.sh``     no control output unknown after reset (Icarus)
Scan shift simulation               ``scripts/scan_shift.sh``       every chain shifts a pattern end to end
Farthest-bank read path             ``scripts/read_path.tcl``       7 cycles or fewer, by timed paths
SLVT share                          ``scripts/vt_share.py``         28% of cells or fewer
Clock network                       ``scripts/clock_report.tcl``    utilization, skew and insertion delay on
                                                                    ``clk`` and ``reg_clk``, slew at every pin of
                                                                    the clock tree
Reserved M7 tracks                  ``scripts/m7_reserved.py``      no shape of the block on a reserved track
Row write bound                     testbench                       every row in every testbench run
==================================  ==============================  ==============================================

13 RTL freeze
=============

The RTL is frozen at ``LANES`` = 24, set from the trial synthesis run, with
ROW_LATENCY at 24 cycles, which leaves the margin of section 11.2. The frozen
RTL gives 68,711 cells at synthesis and 78,182 placed cells in the routed
design of run r11. From the freeze on, the RTL changes only for a reason from
a report, a review finding or a failing test, and the run record names that
reason. The outline is frozen at the same point (section 7.1).

One change was made under the freeze. The worst setup path of run r11, with a
slack of -1.6 ps at the SS corner, started at the beat packer's second-piece
flag (``second``). The flag selected the piece that enters the beat and drove
about 840 gate inputs, so a buffer with 46 loads stood at the head of the fill
adder on that path. The flag is now registered in eight more copies, each of
which selects the piece for one group of four halfwords, and the flag itself
drives only the fill and room loop. The ports behave exactly as before, cycle
for cycle, so the function of this specification, the testbench and the
reference model are unchanged. The recompressor's unit testbench, synthesis
and the function checks of sign-off (lock, design, bench, coverage and
mutants) were rerun on the changed RTL and passed, as did the sign-off
comparison of the synthesized netlist with the RTL.

A second change was made under the freeze. At global route in run r15 the
worst setup path was the clock-gating check of the aligner's output register,
-16.3 ps at SS, because its gate sits early in the clock tree and its enable
held the whole fit compare. The output and skid gates now open on any held
beat (section 5.3). A token loaded without being sent stays behind a low
valid bit. Only the bench, coverage and mutant checks of sign-off and the
aligner's unit testbench were rerun on this change, and they passed.

With both changes, synthesis gives 68,818 cells after the first (run r15) and
68,772 after the second.

Two further changes were made under the freeze, each for a failing testbench
run. The register port's acknowledge is masked by ``reg_rst_n`` and its
sequencer takes the early reset stage (section 5.2, run ``test=reg_reset``),
and an early chunk start is passed to the decoder as a close token (section
3.3, run ``test=early_close``). Synthesis of the RTL with all four changes
gives 68,787 cells (run r29).
