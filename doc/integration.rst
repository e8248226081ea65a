================================
Flumendosa-PDX Integration Notes
================================

1 Block
=======

Flumendosa-PDX is one flat hardened block per switch port, 64 instances in
all. It sits between the port's packet buffer on its west edge and the
reduction engine on its east edge, with its register port, clocks, resets and
test ports on the north edge. Its ports, registers and reset behaviour are
specified in the Flumendosa-PDX Interface Specification. The frozen outline,
area and measured figures are given in the README's results table.

2 Pin order
===========

The pin order for both neighbours is generated from one table,
``flow/pins.csv``, which gives every pin its edge and position. The
block's pin placement and the neighbours' pin order are both built from it, so
the table is the only source. Ingress data and staging read data are in lane
order from north to south, with halfword 0 and lane 0 to the north. The
``ing_`` and ``egr_`` pins face the packet buffer, and the ``stg_`` and
``res_`` pins face the engine.

3 Clocks, resets and port timing
================================

``clk`` (1.0 GHz) and ``reg_clk`` (100 MHz) are asynchronous and enter on the
north edge. Both resets are active low and are synchronized inside the block.
Each must be held low for at least 40 ns, and both clocks must run while
either reset is low.

The port budgets count from the mean clock arrival at the block's registers.
The chip's clock tree must therefore deliver ``clk`` to the block and to its
neighbours with a matched mean arrival. The external delays that the
neighbours and the wiring between them may use are given in the table below.

===============  ===========  ============  ============
Ports            Neighbour    Input delay   Output delay
===============  ===========  ============  ============
``ing_ egr_``    packet       400 ps        400 ps
                 buffer
``res_``         engine       450 ps        450 ps
``stg_``         engine       500 ps        500 ps
``reg_``         controller   4.5 ns        4.5 ns
===============  ===========  ============  ============

The staging read returns data 5 cycles after the address is presented.

4 Abort protocol
================

A core reset of the block is seen by its neighbours on ``stg_abort`` and
``egr_abort``, which are high from 2 to 3 ``clk`` cycles after ``rst_n`` falls
until the block accepts transfers again. The reset ends the aggregation job.
Both neighbours discard every unfinished chunk, and software restarts every
port of the job at one agreed chunk, since the block cannot see chunk numbers.
The engine must resend the result chunk that the block had accepted but not
fully sent. The exact response of each neighbour is given in the
Flumendosa-PDX Interface Specification, section 5.3.

5 Reserved M7 tracks
====================

The block keeps every third M7 track free for the switch's cross-tile buses,
with no shape of its own on it, power included. M7 has a pitch of 0.064 um.
The free tracks lie at x = 0.016 + 0.192k um from the block's west edge. The
block must therefore be placed in R0 with its west edge 0.016 um west of a
reserved chip track, or at any multiple of 0.192 um from that position. A
mirrored placement must be checked again against the frozen die width. The LEF
abstract shows these tracks free over the whole block.

6 Power and bumps
=================

The block's supply pins are its M9 straps, and M8 and M9 carry power only. The
IR sign-off run assumes that the chip feeds each rail from bumps 50 um apart
in both directions, with the VSS bumps offset by 25 um from the VDD bumps, each
bump over a 16 um pad. The block's limit of 3% static drop per rail is counted
from these pads and includes the block's own M9. The drop of the package and
of the chip above the pads is not included and must come from the chip's own
share. If the chip's bump pattern differs, the IR run must be repeated with
its feed points. The macros are counted at 5 mW per 128x64 and 3 mW per 64x64
macro, 64 mW in all (estimates).

7 Scan
======

The block has 24 scan chains on ``scan_in[23:0]`` and ``scan_out[23:0]``.
Chains 0 to 22 shift on ``clk`` and chain 23 on ``reg_clk``, both at 100 MHz,
with ``scan_en`` and ``test_mode`` high. No chain holds more than 1,000 flops.
Every chain inverts, because the kit's scan flop has only a QN output.
``scan_en`` and ``test_mode`` must be driven to 0 in functional operation,
because either one high opens every clock gate and the datapath then loses
the data that it holds.

8 Hand-off views
================

The Makefile builds the hand-off views listed below from a clean checkout.

=======================  ===============================================================
View                     Content
=======================  ===============================================================
GDS                      routed layout of the block
LEF abstract             outline, pins, obstructions on M1 to M7, reserved M7 tracks free
Liberty timing model     ports and timing arcs at the SS and FF corners (estimates)
Scan-inserted netlist    Verilog of the routed block
SPEF                     parasitics of the routed block
SDC                      constraints for the ``func`` and ``shift`` modes
Pin table                ``flow/pins.csv``
Floorplan note           bank placement and the measured worst staging read path
=======================  ===============================================================

The timing model rests on the typical-only SRAM views, so its macro paths are
estimates. The measured worst read path is given in the README's results
table.
