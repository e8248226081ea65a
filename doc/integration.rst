================================
Flumendosa-PDX Integration Notes
================================

1 Block
=======

Flumendosa-PDX is one flat hardened block per switch port, 64 instances in
all. It sits between the port's packet buffer on its west edge and the
reduction engine on its east edge, with its register port, clocks, resets and
test ports on the north edge. Its south edge has no pins. Its ports, registers
and reset behaviour are specified in the Flumendosa-PDX Interface
Specification. The outline is frozen at a die of 152.82 x 241.92 um
(36,970 um2) with a core of 148.50 x 237.60 um, as given in the
Flumendosa-PDX Specification, section 7.1.

Every figure in these notes names the run that produced it. Run r11 is the
routed design of commit 820f792, run r15 that of commits 20898b9 and d73dad0.
Run r23 is the routed design of commit 1ab54a9 with the ECO stage of commit
c5d08e7. Run r25 is the same routed design with the ECO stage of commit
ed0b93c; it gives SIGNOFF PASS, and its timing models are those committed
with the block, written by ``make views``; its abstract equals r15's. Run
r27 is release 1.0: ``make signoff`` in a clean checkout of commit a6328ab,
which gives SIGNOFF PASS under the release bars. Its databases, abstract
and timing models are byte for byte r25's, so every r25 figure below is
r27's too. Run r29 is ``make signoff`` of the mended register port and
chunk close, with ``scan_en`` timed in scan shift and the register files'
checks derated, in a clean clone of commit e53f080, finished from commit
74e4f31. Run r31 is r29's routed design with the ECO stage of commit
c8ae477, which reads the constraints after the extraction and gives one far
register a clock buffer of its own; it gives SIGNOFF PASS, and the pin
order is generated from it. Its stages up to routing are r29's, so r29's
figures of those stages (scan chains among them) are r31's too. Run r34
laid the block out again at commit c497584, whose shift constraints time
every register, and its databases equal r31's. Run r38 is r34's routed
design with the ECO stage of commit a1e8852, which buffers ``test_mode`` at
its port and repairs hold at SS, TT and FF. Run r39 is r38 with the finish
stage of commit ba7531a, which makes the drivers of the clock gates' test
enable SLVT; it gives SIGNOFF PASS. Its timing models equal r38's and are
committed with the block, its abstract equals r25's, and it keeps r31's
pins. The open items are listed in the README. Figures of earlier runs that
are not yet restated for runs r38 and r39 keep their run's name. Figures that rest on the register files' typical-only views are estimates.

2 Pin order
===========

2.1 Edges
---------

Every pin lies 0.5 um deep on a die edge, on M6 on the west and east edges and
on M5 on the north edge. Ingress data and staging read data run in lane order
from north to south, with halfword 0 and lane 0 to the north. The groups on
each edge in run r11 are given in the table below, with positions measured
from the die's south edge on the sides and from its west edge on the north
edge.

=======  ==========  ===========  =====  =====  ==================  ===================================
Edge     Neighbour   Group        Pins   Layer  Span (um)           Order
=======  ==========  ===========  =====  =====  ==================  ===================================
West     packet      ``ing_``     522    M6     236.752 to 123.984  ``ing_data[0]`` first, controls
         buffer                                                     between halfwords 255 and 256
West     packet      ``egr_``     523    M6     117.904 to 5.200    ``egr_data[0]`` first, controls
         buffer                                                     between halfwords 255 and 256
East     reduction   ``stg_``     532    M6     236.752 to 123.984  ``stg_rd_data[0]`` first, controls
         engine                                                     between bits 255 and 256
East     reduction   ``res_``     515    M6     117.904 to 5.200    ``res_data[0]`` first, controls
         engine                                                     between bits 255 and 256
North    chip top    scan, test   26     M5     42.012 to 55.260    ``scan_in[11:0]``,
                                                                    ``scan_out[11:0]``, ``scan_en``,
                                                                    ``test_mode``
North    chip top    clocks and   4      M5     55.740 to 57.612    ``rst_n``, ``clk``, ``reg_clk``,
                     resets                                         ``reg_rst_n``
North    chip top    ``reg_``     75     M5     58.140 to 97.740    request, write, address, write
                                                                    data, acknowledge, read data
North    chip top    scan         24     M5     98.220 to 110.844   ``scan_in[23:12]``,
                                                                    ``scan_out[23:12]``
=======  ==========  ===========  =====  =====  ==================  ===================================

Every pin with its position is listed in the Flumendosa-PDX Pin Order, which
``scripts/pin_order.py`` generates from the routed database. The script also
holds the database to the pin table of the flow (``flow/pins.csv``): each pin
must lie on the edge and layer that the table gives, in the table's order
within its group, or it writes nothing.

2.2 Abutment
------------

The packet buffer and the reduction engine abut without crossings when each
of their facing pins lies at the same height as the block's pin. Read from
north to south along the shared edge, a neighbour's order is the block's.
Counted counterclockwise around each outline, as pin orders are usually given,
the two orders are mirror images. The block counts its west edge from north
to south and its east edge from south to north, while the packet buffer
counts its facing east edge from south to north and the engine its facing
west edge from north to south. The Pin Order lists both counts for every pin,
so that each neighbour's pin k in its own order faces the block's pin that
the table gives. The north edge follows the same rule.

The pitch follows the free tracks between the block's supply straps, so it
is not uniform. On the sides it is mostly 0.192 um, with steps of 0.128 um,
0.896 to 0.960 um across each M6 strap pair and 6.08 um between the two
groups of an edge. On the north edge it is 0.480 to 0.912 um (run r11).

3 Floorplan
===========

3.1 Macro placement
-------------------

The 16 register files are placed as in the table below (run r11). Positions
are the lower-left corners of the placed outlines in um from the die's
south-west corner. Every signal pin of a register file lies on M4 on its west
edge in R0, so a mirrored (MY) macro has its pins on its east edge.

========================================================  =========  ======================  ======  ======================
Instance                                                  Bank       Master                  Orient  Lower left (um)
========================================================  =========  ======================  ======  ======================
``u_ingress_aligner.g_segment[0].u_segment_ram.u_macro``  segment 0  ``fakeregfile_64x64``   MY      (4.212, 209.520)
``u_ingress_aligner.g_segment[1].u_segment_ram.u_macro``  segment 1  ``fakeregfile_64x64``   R0      (28.620, 209.520)
``u_ingress_aligner.g_segment[2].u_segment_ram.u_macro``  segment 2  ``fakeregfile_64x64``   MY      (4.212, 179.280)
``u_ingress_aligner.g_segment[3].u_segment_ram.u_macro``  segment 3  ``fakeregfile_64x64``   R0      (28.620, 179.280)
``u_ingress_aligner.g_segment[4].u_segment_ram.u_macro``  segment 4  ``fakeregfile_64x64``   MY      (4.212, 149.040)
``u_ingress_aligner.g_segment[5].u_segment_ram.u_macro``  segment 5  ``fakeregfile_64x64``   R0      (28.620, 149.040)
``u_ingress_aligner.g_segment[6].u_segment_ram.u_macro``  segment 6  ``fakeregfile_64x64``   MY      (4.212, 118.800)
``u_ingress_aligner.g_segment[7].u_segment_ram.u_macro``  segment 7  ``fakeregfile_64x64``   R0      (28.620, 118.800)
``u_staging_banks.gen_bank[0].u_ram.u_macro``             staging 0  ``fakeregfile_128x64``  R0      (140.292, 203.040)
``u_staging_banks.gen_bank[1].u_ram.u_macro``             staging 1  ``fakeregfile_128x64``  MY      (115.884, 203.040)
``u_staging_banks.gen_bank[2].u_ram.u_macro``             staging 2  ``fakeregfile_128x64``  R0      (140.292, 166.320)
``u_staging_banks.gen_bank[3].u_ram.u_macro``             staging 3  ``fakeregfile_128x64``  MY      (115.884, 166.320)
``u_staging_banks.gen_bank[4].u_ram.u_macro``             staging 4  ``fakeregfile_128x64``  R0      (140.292, 129.600)
``u_staging_banks.gen_bank[5].u_ram.u_macro``             staging 5  ``fakeregfile_128x64``  MY      (115.884, 129.600)
``u_staging_banks.gen_bank[6].u_ram.u_macro``             staging 6  ``fakeregfile_128x64``  R0      (140.292, 92.880)
``u_staging_banks.gen_bank[7].u_ram.u_macro``             staging 7  ``fakeregfile_128x64``  MY      (115.884, 92.880)
========================================================  =========  ======================  ======  ======================

The segment macros are 8.36 x 28.0 um and the staging macros 8.36 x 33.6 um.
Segment bank m holds halfwords 4m to 4m+3 of each beat, and staging bank b
holds lanes 4b to 4b+3 of each row.

3.2 Halos and channels
----------------------

Each macro carries a halo of 2.0 um on all four sides, in which no standard
cell is placed. The macros of a segment column are 2.24 um apart and those of
a staging column 3.12 um apart. The outer columns lie 2.05 um (west) and
2.01 um (east) inside the core edge, and the top macros 2.24 um (segment)
and 3.12 um (staging) below it. Each column pair faces a shared pin channel of
16.05 um, which holds the bank-local registers and the hold buffers of the
macro pins, as listed below.

==============  ======================  ================================
Pair            Channel x (um)          Columns
==============  ======================  ================================
Segment, west   12.572 to 28.620        MY outer, R0 inner
Staging, east   124.244 to 140.292      MY inner, R0 outer
==============  ======================  ================================

The macros block M1 to M4. Signals cross a column on M6, and M5 and M7 pass
over it north to south. The chip places nothing inside the block's outline.

3.3 Staging read path
---------------------

The staging read returns data 5 cycles after the address is presented on
``stg_rd_addr``, for every bank. The farthest bank is staging bank 7, whose
address and data wiring spans 143.8 um from the address pins to the macro and
back to its data pins. Its pipeline was timed in run r15 by
``scripts/read_path.tcl`` at SS with the flow's extraction, 5% OCV and the
functional constraints, and its stages are given in the table below. The
figures rest on the register files' typical view with a 10% derate, so they
are estimates.

=====  ============================================  ==========  ==========
Stage  From and to                                   Arrival     Slack
=====  ============================================  ==========  ==========
1      ``stg_rd_addr`` pin to pin address register   1,078.5 ps  227.4 ps
2      pin address to bank address register          613.1 ps    699.4 ps
3      bank address register to macro                591.0 ps    653.9 ps
4      macro read to bank data register              612.9 ps    737.8 ps
5      bank data register to output register         537.0 ps    819.0 ps
6      output register to ``stg_rd_data`` pin        636.1 ps    209.7 ps
=====  ============================================  ==========  ==========

Arrivals count from the launching clock edge and include the clock tree. The
first and last stages carry the 500 ps port budget. The worst stage of any
bank is in bank 5, at 175.1 ps of slack (run r15); in run r25 every bank
reads in 5 cycles and the worst stage is in bank 6, at 194.8 ps.

4 Clocks and resets
===================

4.1 Clocks
----------

The chip provides two clocks at the north edge, as given in the table below.
The two are asynchronous.

=============  ===============  ==============  ==========================================
Clock          Pin              Period          Source
=============  ===============  ==============  ==========================================
``clk``        M5, x = 56.268   1.0 ns, 10 ns   the port's core clock, which also clocks
                                in shift        both neighbours' interfaces
``reg_clk``    M5, x = 57.132   10 ns           the switch's register controller
=============  ===============  ==============  ==========================================

The block's own clock trees add the insertion delays below, from the pin to
the registers, as the timing model of run r38 states them
(``min_clock_tree_path`` and ``max_clock_tree_path`` of the clock pin, rising
edge, without derates).

=============  ==================  ==================  ==================
Clock          SS                  TT                  FF
=============  ==================  ==================  ==================
``clk``        289.1 to 418.7 ps   219.5 to 317.4 ps   178.4 to 258.8 ps
``reg_clk``    61.6 to 70.8 ps     46.2 to 53.6 ps     37.7 to 44.2 ps
=============  ==================  ==================  ==================

The port budgets of section 4.3 count from the mean clock arrival at the
block's registers, so the chip's tree must deliver ``clk`` to the block's
pin ahead of its neighbours' registers by the block's insertion delay. The
timing model carries that delay, so a tree built to the model's clock pin
balances it. Both clocks must run while either reset is low.

4.2 Resets
----------

Both resets are active low, asynchronous at the pins and synchronized inside
the block. Each must be held low for at least 4 ``reg_clk`` cycles (40 ns),
alone or together, with both clocks running, as the Flumendosa-PDX
Specification, section 5.2, derives. ``rst_n`` resets the core and
``reg_rst_n`` the register file. The pins have no timing budget. In the
functional mode each is bounded by one ``clk`` period to the first stage of
its reset synchronizers, and in scan shift by one shift period.
``reg_rst_n`` also masks ``reg_ack`` through one gate, bounded to 500 ps from
pin to pin in both modes, so ``reg_ack`` falls with the reset whatever the
phase of ``reg_clk``. A controller that samples ``reg_ack`` on ``reg_clk``
can therefore see a shortened pulse or a metastable value at the edge after
the fall, and must treat ``reg_ack`` as void from the fall of ``reg_rst_n``
on, as the Flumendosa-PDX Interface Specification, section 5.4, states.

4.3 Port timing
---------------

The external delays that the neighbours and the wiring between them may use
are given in the table below.

===============  ===========  ============  ============
Ports            Neighbour    Input delay   Output delay
===============  ===========  ============  ============
``ing_ egr_``    packet       400 ps        400 ps
                 buffer
``res_``         engine       450 ps        450 ps
``stg_``         engine       500 ps        500 ps
``reg_``         controller   4.5 ns        4.5 ns
===============  ===========  ============  ============

5 Reserved M7 tracks
====================

The block keeps every third M7 track free for the switch's cross-tile buses,
with no shape of its own on it, power included. M7 has a pitch of 0.064 um
with its first track 0.016 um from the die's west edge. The reserved tracks
are track 0 and every third track after it, 796 in all, at
x = 0.016 + 0.192k um from the block's west edge. The block must therefore be
placed with its west edge 0.016 um west of a reserved chip track, or at any
multiple of 0.192 um from that position, in R0 or MX. MY and R180 move the
tracks off the chip's grid, because the die width of 152.82 um is not a whole
number of M7 pitches.

In the LEF abstract each reserved track is free of obstruction for 0.048 um
on each side of its centre, which is half a wire and the layer's spacing.
The two tracks between, and every other layer from M1 to M6 and M8, are
covered by obstructions over the whole block. ``scripts/m7_reserved.py``
holds the routed database to the reserved tracks, and with ``--lef`` it reads
the abstract back and holds it to the same tracks. In run r25 it found
27,344 M7 shapes of the block (1,736 of signal nets, the rest of the power
grid), none on a reserved track, 796 reserved tracks free in the abstract
and the 1,592 others covered.

6 Abort protocol
================

A core reset of the block is seen by its neighbours on ``stg_abort`` and
``egr_abort``, which are high from 2 to 3 ``clk`` cycles after ``rst_n`` falls
until the block accepts transfers again. The reset ends the aggregation job.
Both neighbours discard every unfinished chunk, and software restarts every
port of the job at one agreed chunk, since the block cannot see chunk numbers.
The engine must resend the result chunk that the block had accepted but not
fully sent. The exact response of each neighbour is given in the
Flumendosa-PDX Interface Specification, section 5.3.

7 Scan and test
===============

The block has 24 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 22 shift on ``clk`` and chain 23 on ``reg_clk``, both at 100 MHz,
with ``scan_en`` and ``test_mode`` high. Every flop is on a chain, and the
register files are not scanned. The chain lengths of run r29 are given in the
table below.

==============  ===========  ======================  ================
Chains          Clock        Flops each              Flops in all
==============  ===========  ======================  ================
0 to 22         ``clk``      640 or 641              14,722
23              ``reg_clk``  136                     136
==============  ===========  ======================  ================

The order of the flops in a chain is the order of the scan-inserted netlist,
in which each flop's scan input follows the previous flop's output. The
chip's test tool traces it from that netlist. Every chain inverts, because the
kit's scan flop has only a QN output. No chain ends on the first stage of a
synchronizer.

``test_mode`` opens every clock gate and ``scan_en`` selects the scan path of
every flop. The chip must hold both at 0 in functional operation, because
either one high opens every clock gate and the datapath then loses the data
that it holds. The chip must hold ``test_mode`` at 1 through the whole of
test, shift and capture alike, so that every clock gate's test enable stays
high and ``scan_en`` reaches no gate enable. A change of ``scan_en``, between
shift and capture as in any other cycle, must reach the block's pin no earlier
than the shift clock edge and within 45% of the period after it.

The shift constraints do not hold ``test_mode`` at 1, because the timer
passes no clock through a clock gate whose test enable is held at 1, and
every register behind a gate would be left untimed. Both test pins are
timed free instead, so every register is clocked in both modes. Apart from
the first stages of the four reset synchronizers, which only
``set_max_delay`` bounds, neither mode has an unconstrained endpoint.

The test pins and resets are timed by mode as given in the table below. A
budget counts from the mean clock arrival at the block's registers, as in
section 4.3, and the resets are bounded from the pin by ``set_max_delay``
with no hold check.

==================  =========================  ================================
Pins                ``func``                   ``shift``
==================  =========================  ================================
``scan_en``         held at 0                  45% of ``clk`` and of
                                               ``reg_clk``, at every scan
                                               flop's SE pin and every clock
                                               gate's test enable
``test_mode``       held at 0                  45% of ``clk``, at every clock
                                               gate's test enable
``scan_in[22:0]``   45% of ``clk``             45% of ``clk``
``scan_out[22:0]``  45% of ``clk``             45% of ``clk``
``scan_in[23]``     45% of ``reg_clk``         45% of ``reg_clk``
``scan_out[23]``    45% of ``reg_clk``         45% of ``reg_clk``
``rst_n``           1 ns to the synchronizers  10 ns to the synchronizers
``reg_rst_n``       1 ns to the synchronizers  10 ns to the synchronizers
                    and 500 ps to ``reg_ack``  and 500 ps to ``reg_ack``
==================  =========================  ================================

The timing models of section 9.2 are written from the functional constraints,
so they hold arcs only for what is timed in that mode. ``scan_in`` has a
setup and a hold arc and ``scan_out`` a clock-to-output arc, each against
the clock of its chain. ``rst_n`` and ``reg_rst_n`` have a setup arc against
``clk`` and against ``reg_clk``, from their bound to the synchronizers, and no
hold arc. ``scan_en`` and ``test_mode`` have a pin capacitance and no arc. The
chip must therefore time both in the shift mode with the block's
netlist, parasitics and shift constraints (section 9.1), and not with the
models. ``reg_rst_n`` also has a combinational arc to ``reg_ack`` (82.2 ps
at SS at the pin's own load in run r38's model).

8 Power
=======

8.1 Supply pins and bumps
-------------------------

The block's supply pins are its M9 straps, 1.776 um wide, with VDD and VSS
alternating every 2.778 um (26 VDD and 27 VSS straps). Their pitch of 5.556 um
per rail is a ninth of the bump pitch, so that three straps of a pad's rail
lie wholly under each pad, the middle one on the pad's centre. M8 and M9 carry
power only. The IR sign-off run assumes that the chip feeds each rail from
bumps 50 um apart in both directions, with the VSS bumps offset by 25 um from
the VDD bumps, each bump over a 16 um pad. The pattern's phase is taken with
the VDD pad centres at (12.5 + 50i, 12.5 + 50j) um from the die's south-west
corner and the VSS pad centres at (37.5 + 50i, 37.5 + 50j) um, counting every
pad that lies wholly on the die. Each pad feeds its rail at three points along
every M9 strap of that rail that lies wholly under it. The block's limit of 3%
static drop per rail is counted from these pads and includes the block's own
M9. The drop of the package and of the chip above the pads is not included and
must come from the chip's own share.

8.2 Drop with the chip's bumps
------------------------------

If the chip's bump pattern or phase over the block differs, the drop analysis
must be repeated with the chip's pads. The pitch, pad size and origin are set
at the top of ``scripts/bump_sources.py``. After they are changed, ``make
bumps`` writes the feed points again into ``signoff/bumps.toml`` from the
power grid, and ``signoff run signoff/flumendosa.toml --only ir`` repeats the
analysis. The M9 pitch follows the assumed bump pitch, so a pattern of another
pitch or phase puts fewer straps of a rail under some pads. Each of the 64
copies needs its own run if the pattern's phase differs between them.

8.3 Power per macro
-------------------

Sign-off counts each register file at the power that its own Liberty gives on
the sustained workload at TT. In run r15 that was 5.5 mW for every register
file of either size, 88.3 mW for the 16 macros, and 121.2 mW for the block in
all. The specification's estimates are 3 mW per 64x64 and 5 mW per 128x64
macro at full activity, 64 mW in all, and every macro counts at or above its
estimate, so no macro is a miss. Both are estimates, since the register
files' views are abstract.

8.4 Static drop
---------------

With the bumps of section 8.1, sign-off's static analysis of run r15 (commit
d73dad0) read a worst drop of 11.2 mV (1.60%) on VDD and 17.0 mV (2.42%) on
VSS, against 21 mV (3%) for each rail. The block therefore takes at most
17.0 mV of the chip's drop budget at the pads, and leaves 4.0 mV of the
block's own limit. The grid, its drop budget and this margin are derived in
the Flumendosa-PDX Specification, section 9. The figures are estimates, since
they rest on the register files' abstract power.

9 Hand-off views
================

9.1 Views
---------

``make views`` writes the hand-off views into ``$(BUILD)/views`` from the
finished database and the flow's extraction, and then checks them as
described below. The views are listed in the table below. The LEF abstract
and the three timing models are also kept in the repository under
``views/``, and sign-off's ``rebuilt`` check holds them equal to those just
written. ``VIEWS_SPEF`` names the parasitics (``$(BUILD)/spef/final_%.spef``
by default, where % stands for the corner), and an empty ``VIEWS_INPUTS``
writes the views of a database that already lies in ``$(BUILD)`` without
building the earlier stages.

========================  ===================================  ===========
View                      File                                 In the
                                                               repository
========================  ===================================  ===========
GDS                       ``flumendosa.gds``                   no
LEF abstract              ``flumendosa.lef``                   yes
Timing model, SS TT FF    ``flumendosa_SS.lib`` and so on      yes
Scan-inserted netlist     ``flumendosa.v``                     no
Parasitics, SS TT FF      ``flumendosa_SS.spef`` and so on     no
Constraints by mode       ``flumendosa_func.sdc``,             no
                          ``flumendosa_shift.sdc``
Constraints of the model  ``flumendosa_model.sdc``             no
Pin order                 ``pin_order.rst``                    yes, in doc
========================  ===================================  ===========

The committed abstract, models and Pin Order are renewed after each release
run by copying them from ``$(BUILD)/views`` (the Pin Order to ``doc/``), with
``VIEWS_RUN`` and ``VIEWS_COMMIT`` set to the run's name and commit. The
constraints are those of sign-off and source its helper for the mean clock
arrival (``at_mean_arrival``). The parasitics are copied from the
flow's extraction, which gives every corner the same values because the kit
ships one set of extraction rules.

9.2 Timing model
----------------

Each model is written by ``write_timing_model`` in a session of its own with
one corner loaded, because with several corners loaded every model gets the
slow corner's clock-to-output. The session reads the corner's cell Liberty,
the register files' typical view, the routed database and its parasitics, and
the functional constraints with the clock ports' driving cell removed. A
driving cell on a clock port would add its own delay to every arc of the
model. The data inputs keep the driving cell of sign-off, so their
slews are sign-off's, and their figures hold its delay of about 5 ps.

The model holds, for each input, one setup and one hold figure for each data
edge against the rising edge of its clock, and for each output the latest
clock-to-output delay over a table of the load. It holds no derate, since the
model writer sets derates aside. Sign-off times the block with 5% OCV and a
further 10% on the register files, so the chip must apply its own OCV to the
model's arcs as to any cell. The one path from an input to an output,
from ``reg_rst_n`` to ``reg_ack``, is held as a combinational arc over the
load.

``scripts/compare_views.tcl`` times the routed block at each corner, with the
same parasitics and constraints, every port from the clock edge and no derate,
and compares each figure of the model with the block's. An input's setup
figure is the data delay less the capture clock's latency plus the register's
setup time, and its hold figure the latency less the data delay plus the hold
time, each the worst over its endpoints. An output's figure is its latest
clock-to-output delay with the port's own load, where the model's table is
read at the pin's capacitance, and the combinational arc is compared the
same way. Any figure more than 1.0 ps from the block's,
and any arc in one that the other lacks, fails the check.

The tolerance follows from what a correct model can differ by, which is the
Liberty's printed digits (0.00001 ps) and the linear reading of its load
table between the driving cell's own points. Runs r11, r23 and r25 gave
0.00 ps at every corner. The smallest fault that the check must catch, a driving cell left on
the clock ports, moved every figure by 7 to 15 ps at SS in run r11, so 1.0 ps
lies well between the two. A model of another corner moves the figures by far
more. The FF model compared at SS in run r11 put 6,658 figures beyond the
tolerance, by up to 110 ps on an input's setup, 120 ps on its hold and
291 ps on an output delay.

Two differences remain that the model cannot hold, and the check reports
them as figures without failing. At the constraints' load of 10 fF the
model's latest output delay was up to 3.3 ps earlier than the block's at SS
in run r38, because its table extends the load at the driving cell alone and
leaves out the wire behind it. The model has one clock-to-output figure, the
latest, and the block's earliest output delay was up to 27.7 ps earlier than
it at SS and 14.3 ps at FF. A neighbour's input timed against the model is
therefore optimistic by up to 3.3 ps in setup and 27.7 ps in hold (4.4 ps
and 26.0 ps in run r11). The chip must leave these margins on paths from the block's
outputs, or time them flat with the netlist and parasitics of section 9.1.
The figures of run r38 are given in the table below.

=====================================  ===========  ===========  ===========
Block less model (run r38)             SS           TT           FF
=====================================  ===========  ===========  ===========
Input setup, largest difference        0.00 ps      0.00 ps      0.00 ps
Input hold, largest difference         0.00 ps      0.00 ps      0.00 ps
Output delay at own load               0.00 ps      0.00 ps      0.00 ps
``reg_rst_n`` to ``reg_ack``           0.00 ps      0.00 ps      0.00 ps
Output delay at 10 fF, latest          +3.32 ps     +2.76 ps     +2.62 ps
Output delay at 10 fF, earliest        -27.74 ps    -18.98 ps    -14.29 ps
=====================================  ===========  ===========  ===========

9.3 Checks of the views
-----------------------

``make views`` ends with ``make check-views``, which runs the comparison of
section 9.2 at SS, TT and FF and the abstract check of section 5, and fails if
any of them fails. ``make own-checks`` runs it too, and ``make signoff`` writes
the views before the sign-off run, whose ``rebuilt`` check compares the
committed abstract and models with them (Liberty figures within 1% or
0.5 ps, the abstract exactly).
