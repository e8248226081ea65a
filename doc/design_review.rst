============================
Flumendosa-PDX Design Review
============================

1 Plan review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and reported only faults that they could show. Each finding is given in the
table below with its failing case, its severity, the fix now in the
specification or the reason for none, and what covers it. A testbench run is
named by its ``test=`` plusarg, and an own check by its script.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the ring full, a read and a release of the oldest row in one cycle
       let a waiting row be written to that address at the edge at which the
       read sampled it, so the engine got the new row or undefined data.
     - high
     - The release travels down the read pipeline and frees the row only
       after the read has passed the macro. A row counts in ``stg_written``
       only after its write has landed.
     - ``test=ring_full``
   * - R2
     - Both macro pairs mirrored their outer column, which turned about 850
       pins of the outer east column toward the die edge and left no staging
       pin facing its channel.
     - medium
     - The column whose channel lies to its east is mirrored (MY), which is
       the outer west column and the inner east column. Signals cross a
       column on M6.
     - ``scripts/check_floorplan.py`` in CI (macro orientation and pin side)
   * - R3
     - A core reset alone was invisible at the east edge, so the engine read
       the 56 rows that it still held as undefined data and released them,
       the held count wrapped and the expander stopped, and a cut egress
       packet merged with the next one.
     - high
     - Registered ``stg_abort`` and ``egr_abort`` with the neighbours'
       response specified. A release with no row held is ignored.
     - ``test=core_reset``, ``scripts/reset_xcheck.sh`` (no control output
       unknown after reset)
   * - R4
     - A core reset during a register write cleared only the core half of the
       crossing, so the stale write was applied again and the next access
       returned wrong data. A register reset gave the mirror case.
     - medium
     - Each reset is synchronized into the other domain and clears that
       half of every crossing. A core access during a core reset completes
       with data 0. Each reset lasts at least 4 ``reg_clk`` cycles.
     - ``test=reg_crossing``, ``test=min_reset``
   * - R5
     - An extra token 300 cycles after row 127 raised the malformed flag after
       the chunk had been read and released.
     - medium
     - Row 127 is published only once the end of the chunk is parsed, and
       ``stg_chunk_error`` is valid with the step of ``stg_written`` to a
       multiple of 128.
     - ``test=malformed``
   * - R6
     - At 60% density a chunk needs 85 beats and a dense chunk 136, so one
       chunk per packet overflowed the 64-beat segment buffer.
     - medium
     - Packets hold at most 64 beats of whole tokens, a chunk may span
       packets, and chunk marks frame it in both directions.
     - ``test=workload``, ``test=spanning``
   * - R7
     - A goal of 950 and a density of at most 60% passed a design that lost
       one cycle in 25 rows, and left zero runs unexercised.
     - medium
     - The workload is defined exactly, the goal is 980 rows per kcycle, and
       every row's write cycle is checked against the row write bound.
     - ``test=workload`` (``FIGURE rows_per_kcycle``), row bound in every run
   * - R8
     - With ideal feeds along every M9 strap the drop read under 1%, while
       bump feeds 50 um apart give about 3.7% for this block.
     - medium
     - The IR run feeds each rail at bump points 50 um apart, VSS offset by
       25 um, each over a 16 um pad, stated as an integration assumption.
     - sign-off IR check with the bump sources
   * - R9
     - A registered ready was still high in the cycle whose ending edge reset
       the skid buffer, so the sender counted a beat that was lost.
     - medium
     - Ready outputs are cleared one cycle ahead of the logic behind them,
       from the early stage of the reset synchronizer.
     - ``test=reset_edges``, ``test=min_reset``
   * - R10
     - The cell limit of 100,000 lets through a netlist far larger than the
       planned core can hold.
     - medium
     - Not adopted. The limit is a ceiling against synthesis settings, not
       the planned size. The outline is fixed at RTL freeze from the measured
       area at 46%, ``LANES`` is set to 24, which came nearest 50,000 cells
       in the trial synthesis run, and the count is reported against 50,000.
     - cell count in the run table, ``scripts/check_floorplan.py`` in CI
       (utilization)

2 Later reading
===============

A later reading of the plan found the three further cases given in the table
below. Each is settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The block could not tell when a chunk ended, so a short last chunk
       waited for rows that never came and hung, and a long one passed as
       good.
     - high
     - ``ing_chunk_last`` and ``egr_chunk_last`` mark the final packet of a
       chunk, and the chunk end rules fill, flag and publish it.
     - ``test=malformed``
   * - S2
     - Surplus rows needed a free row, so with the staging array full,
       parsing stopped before the chunk's close and the engine waited for
       row 127.
     - high
     - Surplus rows are dropped in the format decoder and need no free row.
     - ``test=malformed``
   * - S3
     - After a core reset the engine and the packet buffer could resume at
       different chunks.
     - high
     - Fixed in the specification. An abort ends the aggregation job, every
       port restarts at one agreed chunk, and the lost result chunk is
       resent.
     - ``test=core_reset`` (specification rule only, since the block cannot
       see chunk numbers)

3 Checked and found sound
=========================

The plan review recomputed the items in the table below and found them sound.
Each is held in the design by the check named beside it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Covered by
   * - Macro area of 4,120 um2 and core of 135 x 216 um at 46%
     - ``scripts/check_floorplan.py`` in CI (outline and utilization)
   * - Pin counts per edge
     - ``scripts/check_floorplan.py`` in CI (pin sides and order)
   * - Channel occupancy of 35 to 47% and M6 capacity over the macro columns
     - sign-off routing checks, with ``scripts/m7_reserved.py`` holding the
       reserved M7 tracks free
   * - Port budgets of 540, 490 and 440 ps inside the block
     - sign-off timing, ``scripts/check_placed.tcl`` in CI (every endpoint
       constrained)
   * - Staging read of 5 cycles against the limit of 7
     - ``test=read_latency``, ``scripts/read_path.tcl``
   * - Token loop, three-beat window and select fan-out of 16
     - sign-off timing, ``test=workload``
   * - Recompressor's zero rule
     - ``test=spanning`` (result chunk with -0.0 elements)
   * - Clock plan
     - ``scripts/clock_report.tcl``
   * - Scan plan
     - ``scripts/scan_shift.sh``, ``scripts/check_floorplan.py`` in CI
       (chains)
