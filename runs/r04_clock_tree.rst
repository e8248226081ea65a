=======================================
R04 Clock tree with the macros matched
=======================================

The first trial of the clock-tree stage, on the ``LANES`` = 32 placement,
hung each macro's clock pins on the nearest ungated leaf of the register
tree. The macros then ended about 697 ps into the tree against about
372 ps for their registers, and hold at FF missed by 147 ps at the macros'
``wdata_in`` pins after 6,307 hold buffers (+7.2% area). The tree builder
also treated the 75 clock gates as a separate macro tree.

``flow/cts.tcl`` now takes the macro clock pins off the tree before it is
built, and afterwards hangs each one on a tap whose arrival matches the
registers that drive and capture that macro (its bank-local registers in
the channel), with delay stages where needed. The macro table of run r07
(``cts_macro_clocks.txt``) shows every macro clock pin within 8 ps of its
registers' mean arrival::

    u_staging_banks.gen_bank\[0\].u_ram.u_macro/rclk   72   335.6   333.0   -2.6   3  delaynet_12_clk

Run r07 is ``make cts`` on the placement of run r06 (commit 5dbae50 with
the clock-tree script of commit 1c447c8), 6 threads. The figures below are
from the stage summary and from ``scripts/clock_report.tcl`` on its
database, with placement-estimated wires.

The table below gives the figures at the slow corner unless stated.

=======================================  ==============
Figure                                   r07
=======================================  ==============
Worst setup slack (SS)                   -6.8 ps
Total negative slack (SS)                -10.9 ps
Worst hold slack (FF)                    +6.5 ps
Cells                                    80,562
Hold delay cells                         7,762
SLVT share                               0.6%
Utilization (cells, taps, macros)        50.5%
``clk`` insertion delay, SS / FF         498 / 338 ps
``clk`` skew, SS / FF                    184 / 131 ps
``reg_clk`` insertion delay, SS          98 ps
Clock-pin slew, worst, SS / TT           180 / 175 ps
=======================================  ==============

Open after this run: the worst clock-pin slew (175 ps at TT) is far above
the 60 ps that sign-off allows for ASAP7 at the typical corner, so the
clocks check will fail until the tree's leaf nets are rebuffered. The
7,762 delay cells raised utilization from 46.2% to 50.5%, above the
planned 46%, which the outline fixed at RTL freeze must allow for. The
worst hold paths start at the ``res_data`` pins, whose 0 ps minimum input
delay meets registers that sit 340 ps into the tree.

Run r09 is ``make route`` on the tree of r07 (commit 1c447c8), 8 threads.
Global routing on M2 to M7, with the reserved M7 tracks blocked, ended with
no overflow (28.8% of the capacity used, 874 mm of wire). On global-route
parasitics the setup slack at SS was -78.0 ps (TNS -5,989 ps) and the hold
slack at FF +4.0 ps; repair on those parasitics brought them to +0.1 ps
setup (TNS 0) and +10.0 ps hold (``route_summary.txt``). Detailed routing
was in its first iteration, at half the nets with 7,247 violations still to
clean, when this record was written; its result is not part of this
revision.
