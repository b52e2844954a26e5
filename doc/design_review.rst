Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported faults that they could
show. A second reading of the plan later added three cases (rows 12 to 14). The table keeps each
failing case, its severity, the fix that went into the specification, and the test or run that
covers it. The last column says whether that test has run and passed on the current design, in the
whole sign-off runs of both levels and the project's checks on the final files that the README's
results table names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A group's first block cleared the accumulator by multiplying with r = 0. After a group whose
       word 5 overflowed to Inf, the next clean group computed Inf x 0 + o = NaN in dimension 5 of
       every row, with no flag. Power-up values (all ones is NaN) did the same.
     - high
     - The first block loads ``acc_d = o_d`` and ``l = S_p`` through a select. The accumulator has
       no reset.
     - model check ``test_first_block_select``; bench run ``specials`` (overflowing group, then a
       clean group); gate simulation from all ones in the sign-off gatesim check
     - passes: the model check, the bench, and the sign-off gatesim check, which runs every bench
       run on the synthesized and the final netlist of both levels from all ones and from three
       random starts
   * - 2
     - The results SRAM holds one group and the drain cannot stall. With two-block groups and the
       result port stalled for 300 cycles, the next drain overwrote unread rows.
     - high
     - A group's last block starts only when the results buffer is free. A second results SRAM was
       not added, since the SRAM set is fixed.
     - bench run ``backpressure`` on case ``short`` (a 600-cycle stall across a drain, groups of one and two blocks)
     - passes
   * - 3
     - Words holding rows 2k and 2k+1 of one dimension needed eight reads per row-major beat, 768
       SRAM cycles per group, 384 per block.
     - medium
     - The collector holds drain beats *d* and *d+1* and writes words of one row, so a result beat is
       four reads.
     - bench run ``workload`` (result order and ``block_cycles``)
     - passes
   * - 4
     - A 38-bit window lost q = (448, 448, 2^-9), k = (448, -448, 2^-9), whose exact sum is 2^-18.
     - high
     - Products span 2^-18 to 2^17 and sums use a 42-bit two's-complement window.
     - model check ``test_window_exact``; bench run ``specials`` (cancellation, smallest subnormal
       products, 32 products of 448 x 448)
     - passes
   * - 5
     - The drain latched the NaN flag after the next group's first key beats could already have set
       or cleared it, so a NaN moved between groups.
     - medium
     - Two flags indexed by group parity, every event tagged with its parity, Q checked when used.
     - model check ``test_nan_per_group``; bench run ``specials`` (NaN in the last value beat, then a
       clean group, and the reverse order)
     - passes
   * - 6
     - A query load through the 32-bit Q staging SRAM took 128 cycles at each group boundary, so
       ``block_cycles`` never reached 308.
     - high
     - The query set travels on a side channel of the stream during the previous group's last block.
     - bench run ``workload``, ``FIGURE block_cycles`` against the goal
     - passes (``block_cycles`` 308)
   * - 7
     - A registered ``tready`` stayed high at the edge after ``core_rst_n`` fell, so a beat counted as
       sent was dropped by the reset.
     - medium
     - Superseded by row 14: reset assertion is synchronized, and the handshake outputs drop from
       flops one edge before the logic behind them resets.
     - bench runs ``core_reset`` and ``core_reset_readout``
     - passes
   * - 8
     - The root gate's force-on dropped with ``rst_n``, so the gate blocked the edge that releases the
       tile's registered reset, and the first query word after reset was lost.
     - medium
     - Root gates stay forced on until two cycles after the tile's registered reset has released.
     - bench run ``core_reset`` (traffic in the first cycle after reset)
     - passes
   * - 9
     - About 50 ps of hold on 720 SRAM inputs would need four hold buffers each, 12.5% of the top's
       cell area against the 8% target.
     - medium
     - The SRAM wrappers launch from falling-edge flops, which gives about 500 ps of hold margin.
     - the cell-mix check at both levels, hold at FF in sign-off
     - passes: hold buffers are 4.74% of the tile's and 6.53% of the top's cell area (limit 8%), and
       sign-off's hold slack at FF is +2.2 ps at the tile and +10.1 ps at the top
   * - 10
     - About 6,500 scan flops in an 86 um tile left 0.089 um2 for each other cell against about 0.11.
     - medium
     - The tile is sized from the first synthesized scan netlist at 58%, and the die is derived again.
     - first synthesis and floorplan, with the floorplan check; sign-off of the routed tile
     - passes: the 90.72 um tile holds 31,517 cells at 64.9% of its core after the tree and all
       repairs, and sign-off finds no DRC marker in it beyond those that stock blocks also have
   * - 11
     - Channel rows are about 6 um long, and the tap command skips rows under 14 um, so seven root
       gates broke the 30 um tap rule.
     - medium
     - Taps are placed by script in every channel row that can hold a cell, and the floorplan check
       counts them.
     - ``signoff run --early`` at the top (tap rule), the channel check, sign-off of the routed top
     - passes: the taps are placed by script, and sign-off's layout checks and the channel check
       pass on the final layout
   * - 12
     - A one-block group passed the "results buffer empty" test one cycle after the previous group's
       last value beat, because that group's first result word is written only about 35 cycles
       later. Its drain then overwrote unread rows and collided with reads.
     - high
     - The results buffer is reserved when a last block starts and released when that group's final
       result beat is accepted.
     - bench run ``backpressure`` on case ``short`` (a one-block group right after a group's last block, result port stalled)
     - passes
   * - 13
     - After a core reset the router's held beat (beat 41 of 64 key beats) was taken as the start of a
       new block, so later keys were misplaced without an error.
     - high
     - ``s_load_tuser[3]`` marks a group's first beat. After a core reset, or a load-order error, the
       load port accepts and discards beats until one carries it.
     - bench run ``core_reset`` (reset while the router holds a key beat, then a full group)
     - passes
   * - 14
     - Gating ``tready`` and ``tvalid`` with an asynchronously asserted reset changed them inside the
       neighbour's setup window, so a beat could be lost or repeated.
     - medium
     - Reset assertion is synchronized through two flops as well. The handshake outputs drop from
       flops at one edge and the logic behind them resets at the next.
     - bench runs ``core_reset``, ``core_reset_readout`` and ``apb_reset`` (reset asserted off the
       clock edge, handshakes checked to change only after an edge)
     - passes

The reviewers also recomputed these parts and found them sound: the 52-cycle budget, the accumulator
read before the next group's write, the K/V, scale and Q capacities, pin counts against tracks, the
link budget and the SRAM read path, and recomputed ``LANES`` at 8. The design is built with 16 lanes,
since the first synthesis counted 24,922 tile cells at 16 and 22,832 at 8, and 16 came nearer the
28,000 estimate (see "Size" in the specification). They left three points open that were not failing:
the skew plan had no margin (20 ps now), the top's clock path to the far row was close to its budget
(now on M6 and M7), and the fold needs M3 as well as M5 in the east margin.

Review of the 1.2 GHz grade
---------------------------

The grade's plan, its limits and its work were read in one pass by a reviewer who had no part in
writing them, against the requirements and release 1.0's records. That review numbers its five
findings 12 to 16, and the table keeps its numbers; they are not rows 12 to 14 above. The last column
gives the runs of release 1.1 (run records "Sign-off of the 1.2 GHz grade" and "Release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - 12
     - The released outline cannot hold the grade under the 58% sizing rule: 93 um2 more scan area
       moves the tile's core from 88.56 to 90.72 um, and with one RTL the 1.0 GHz grade would move
       too.
     - high
     - The grade's tile keeps the released core whatever its utilization, within 70% at the end of the
       flow; RTL stages would be charged against it first and switched on by a define. The grade
       needed none, so both grades synthesize the same sources.
     - the LEF comparison of both grades (``make check-lef-grades``, run by the grade's hand-off), the
       tile's utilization check, and the utilization at each stage in the layout record
     - passes: both LEFs equal pin for pin (626 and 561 pins), the tile at 65.5% of the 88.56 um core,
       and the 1.0 GHz grade's netlists and views byte for byte release 1.0's
   * - 13
     - With the SRAMs at 6.0 and 2.4 mW the top's drop reaches about 1.49% against 1.5%, and the M6 and
       M7 straps are the supply pins, so the chip's share shrinks.
     - high
     - The grid below the supply pins is stronger (M5 straps of 0.312 um in the column and 0.408 um,
       1.08 um apart, over the SRAMs), the tile's clock buffers sit between its straps, and the
       cluster's total is held at release 1.0's 1.31%.
     - sign-off ``ir`` at both levels of the grade, ``make check-grade-figures-1200``, the integration
       notes' grade table
     - passes: 0.076% (tile) and 1.207% (top), 1.282% together, leaving 0.718% to the chip grid
   * - 14
     - Sign-off's bar on port registers shrinks to 41.7 ps, against 43.0 ps on the released top, and the
       chip balances each cluster at its mean insertion.
     - medium
     - No useful skew, on port registers or elsewhere; the grade's mean insertion stays within 10 ps of
       release 1.0's at each corner.
     - sign-off ``clocks`` at the grade's top, ``make check-grade-figures-1200``, the flat clock check
     - passes: port registers 24.7 ps in func and 33.6 ps in shift at SS; mean arrival 521.8, 378.2
       and 296.8 ps; insertion 534.4 ps and skew 48.1 ps at SS
   * - 15
     - A tile RTL stage can add a mutant survivor that the locked bench cannot answer, since the tile
       catches 26 of 30, exactly the bar.
     - medium
     - The mutant check runs on the grade's RTL before a stage is built on; a survivor stays open with
       its argument, and the bench is not edited. The grade added no stage.
     - sign-off ``mutants`` at both levels of the grade
     - passes: tile 26 of 30 and 17 of 20, top 27 of 30 and 16 of 20, the same draws and survivors
       as the 1.0 GHz grade
   * - 16
     - Spare flops as first written fail scan or the tree: tied scan spares on no chain, plain flops
       that break full scan once used, dont_touch flops that stop the tree builder.
     - medium
     - Spare flops are scan flops with D tied, on the chains and the clock tree, without dont_touch;
       spare gates have tied inputs and are dont_touch.
     - the scan check of the grade's final netlists, the spare-cell lists in the grade's hand-off
     - passes: 58,483 flops on 35 chains with the spare flops, 11,727 bits shifted with no error; 640
       spare cells in the tile and 240 in the top listed

Review of revision 2 of the 1.2 GHz grade
-----------------------------------------

The review of the plan for revision 2 (``ERROR.NAN`` by a metal-only change), which covered the
released RTL, bench, spare-cell script, configurations and records, numbers its four findings 17 to
20, and the table keeps its numbers. The last column gives the runs of the revision (run record
"Revision 2 of the 1.2 GHz grade", the whole sign-off of ``attn_cluster_1200_eco1`` with
``--record``, and the two runs of release 1.2 with its whole sign-off on the final bench, run record
"Release 1.2").

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - 17
     - A drain-side event flags the wrong group, since the next group drains before the host has read
       the last one, and its latency cannot be checked.
     - high
     - The event is an accepted result beat whose first value is 0x7FC0 in all 16 bits, taken at the
       port, and the register shows it within eight ``pclk`` cycles of that beat.
     - the patched bench: ERROR.NAN read within the latency after the first NaN beat and after each
       group of the specials and corners cases, set, clear, and clear then set again
     - passes: all twelve runs in Verilator, the four-state simulator and sign-off's ``bench`` and
       ``gatesim``; 7 of 11 specials groups set it, none of 19 corners groups (group 18's
       infinities included)
   * - 18
     - The changed nets are long (the SRAMs block M1 to M4) and an x1 spare misses the slew limit past
       about 23 fF; the crossing's bound is 833 ps, not 10 ns.
     - medium
     - BUFx2 relays on the long nets that leave the crossing, the compare from the port's output
       register with ``m_result_tready`` at the last gate, in the group nearest its port buffer.
     - sign-off ``slack`` and ``electrical`` of the revision at SS and FF, ``make eco-paths`` for each
       new endpoint, the route's layers in the run record
     - passes: every changed wire on M2 to M4; the longest x1-driven net 83 um, 14.3 fF and 247 ps
       at SS; ready to the held bit +76.3 ps and to the pending bit +78.2 ps; held bit to ERROR.NAN
       +351.5 ps of 833 ps
   * - 19
     - Reading ``apb_pwdata[1]`` breaks the shared list of unread inputs and the port-buffer rule, and
       no spare is a hold delay cell while the moved flop's clock is a new branch.
     - medium
     - The revision has its own list of unread inputs; group 19's BUFx2 buffers the port; hold at FF
       was timed on trial layouts for the three groups near the APB logic before keeping group 19.
     - sign-off ``structure``, ``electrical`` and hold at FF of the revision
     - passes: hold at FF +25.8 ps into the moved flop (+30.2 and +37.3 ps in the trials of groups 6
       and 2), +63.5 ps from ``apb_pwdata[1]``; ``apb_pwrite``, first tapped at its port, got a
       second port buffer
   * - 20
     - One sign-off run does not check the changed wires for DRC: it draws a fifth of the windows.
     - medium
     - Further draws with ``--seed`` until every window that a changed wire crosses has been drawn, or
       ten draws.
     - ``make eco-drc`` (seeds 1 to 5, then 6 to 10 while a window is undrawn) and ``make
       eco-drc-windows``, within the release, in the run record
     - passes: the 20 windows that the changed wiring crosses were all drawn by the default draw and
       draws 1 to 5, each with 0 violations; the north-west window first by draw 5

Review of the 256x256 derivative
--------------------------------

The review of the plan for the derivative with one fakeram7_256x256 per K/V buffer, which covered the
released RTL, constraints, flow, bench and records and the kit's views of the new macro, numbers its
three findings 21 to 23, and the table keeps its numbers. The last column gives the runs of the
derivative (run records "First placement of the 256x256 derivative" and "Sign-off of the 256x256
derivative", the whole sign-off of ``attn_cluster_kv256`` with ``--record``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - 21
     - The released constraints and flow cannot build or sign off a top with six SRAMs: the SDCs'
       derate names fakeram_256x128, the tree stops on "6 SRAMs, expected 8", the SRAM grid, the
       floorplan and the view and model lists name only the old macros.
     - medium
     - The derivative's SDCs are generated from the released ones with the derate on its macros; its
       settings give the column, the SRAM grid's masters and the tree's SRAM count; every list of SRAM
       views and models follows the level's macros. The shared scripts changed only where the released
       levels rebuild byte for byte.
     - sign-off ``sdc``, ``constrained``, ``macros`` and ``grid`` on ``attn_cluster_kv256``;
       ``make check-derived-sdc-kv256``; the released levels rebuilt from a copy of the changed tree and
       compared with the release's checksums
     - passes: ``sdc`` 21, ``constrained`` 19, ``macros`` 15 and ``grid`` 7 items; the SDCs as generated;
       all 49 hand-off files of release 1.2 (three hand-offs) rebuilt byte for byte
   * - 22
     - A whole-row read on every beat doubles the bits read (65,536 a block against 32,768), which no
       sign-off power figure would show, with the drop already at the 1.31% bar.
     - medium
     - The row is read once, on the low-half beat; the high half comes from a 128-bit register per
       buffer on the next beat, never from the macro.
     - the bench's runs unchanged on the derivative; ``make check-kv-enables-kv256``, which counts the
       chip-enable cycles per block on the workload; sign-off ``ir``
     - passes: 12 of 12 runs; 128 reads and 128 writes a block against the pair's 256 and 256, the
       same 32,768 bits; the check fails on sign-off's surviving mutant that reads on both beats; drop
       of tile and top 1.162%
   * - 23
     - A bench model copied from the kit's Verilog ORs each write into the word, which fails the
       workload's reused slot in the bench and in gate simulation.
     - low
     - ``tb/models/fakeram7_256x256.sv`` is written like the bench's two: a plain write, and unknown
       read data in a cycle without a read.
     - the bench's runs and sign-off ``gatesim`` on ``attn_cluster_kv256``
     - passes: ``bench`` 16 and ``gatesim`` 24 items

Review of the power-recovery revision
-------------------------------------

The review of the plan for the revision that gates each SRAM's clock with its chip enable numbers its
four findings 24 to 27, and the table keeps its numbers. The last column gives the runs of the revision
(run records "First placement of the power-recovery revision" and "Sign-off of the power-recovery
revision", the whole sign-off of ``attn_cluster_lp`` with ``--record``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - 24
     - The released clock gate (ICGx1) cannot drive an SRAM's 25 fF clock pin: 220 ps of slew at TT
       and 357 ps at SS.
     - high
     - The gate drives only the SRAM's buffer, which the tree moves behind it and places beside the
       gate; stronger gates were read from the kit's tables and not taken (section "The power-recovery
       revision" of "Floorplan and clocking").
     - sign-off ``electrical`` and ``clocks`` of ``attn_cluster_lp``; ``make check-flat-lp`` at the
       macro pins
     - passes: worst clock slew 23.9 ps at TT, no pin over its limit at any corner
   * - 25
     - A gate balanced as a tree sink puts the macro pin outside insertion and skew, and the released
       tree step stops on an SRAM clock pin that is not on ``clk_core``.
     - high
     - The macro pin stays the balanced sink; the level's settings let the tree take the gate's clock
       pin instead, and the gate taps the register tree up to two nets above its leaf, with the tap and
       buffer chosen for the registers' mean. The enable path is budgeted against the earlier gate
       clock.
     - the flat clock check at every corner; sign-off ``slack`` at the gates' enables at SS
     - passes: insertion 526.6, 388.6 and 309.5 ps, skew 44.4, 34.3 and 30.9 ps, mean arrival 524.5,
       379.2 and 296.6 ps; enables +42.6 ps at SS
   * - 26
     - With stopped SRAM clocks the bench no longer checks that read data is taken only in the cycle
       after a read.
     - medium
     - A checker bound into the RTL fails a run on any capture of SRAM read data that does not follow a
       read edge at that macro. Sign-off's design check counts a ``bind`` in a bench file as reaching
       inside the design, so the checker runs as the project's own check, and sign-off plants the
       fault ``read_scale_fresh`` and runs that check on it.
     - ``make check-read-timing-lp`` and its self-test; sign-off ``bench``, ``gatesim``, ``mutants``
       and ``faults`` on ``attn_cluster_lp``
     - passes: 12 of 12 runs with the checker; it fails on ``read_scale_fresh`` stuck at 1 and on
       sign-off's surviving mutant of ``write_enable_q`` in ``u_results``; ``bench`` 16, ``gatesim`` 24,
       mutants 27 of 30 and 16 of 20, ``faults`` 1 item
   * - 27
     - The plan quoted a read-path margin from the 1.2 GHz grade.
     - low
     - The records give the read and half-cycle write paths' slack at release 1.0 and on the revision.
     - ``make report-sram-paths-top`` and ``make report-sram-paths-top-lp`` on the routed tops
     - at SS: reads 367.2 and 360.2 ps (K/V), writes 87.4 and 102.6 ps (K/V), release 1.0 and revision
