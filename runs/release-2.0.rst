Release 2.0
===========

Release 2.0 is a derivative of release 1.1 for a new floorplan slot. Each of the 12 list
contexts keeps a stored end, so that in-order reads keep full rate whatever the alignment of
each list line's last data entry (Lufira-HMR interface, Stored end). The outline is the one
that 52% starting utilization gives the larger netlist. This record covers the trial
synthesis, the outline, the placement, the first full pass to GDS with its sign-off run, the
RTL freeze, stepping B at 0.962 ns, the surviving mutants of an extra draw, and the closing
run of both steppings.

Trial synthesis
---------------

Synthesis of commit 6b8a0ac (12 contexts, slow corner, RVT and LVT) reported::

   synth: 50208 standard cells, 49975 without buffers and ties, 7542.3 um2

.. list-table::
   :header-rows: 1

   * - Netlist
     - Standard cells
     - Flops
     - Cell area (um2)
   * - Release 1.1 (commit 5694471, rebuilt here)
     - 47,725
     - 11,765
     - 7,101.2
   * - Release 2.0 (commit 6b8a0ac)
     - 50,208
     - 12,609
     - 7,542.3

The stored ends add 780 flops and the walk's end register 65, less the one-bit register it
replaces. The count is 2.5% under the planned 51,500, because the select is an AND-OR on the
one-hot context select that the cursor already uses. The design specification now gives the
measured count as the planned size. The locked ceiling is 103,000.

Outline
-------

``make outline`` on that netlist printed::

   scan netlist: 50208 cells, 8461.5 um2 (12609 flops at scan size), 19381.8 um2 of macros
   spares: 40 clusters, 52.8 um2
   derived core: 292.950 x 183.060 um (5425 sites by 678 rows), die 297.270 x 187.380 um

The outline is committed exactly in the layout settings, and the floorplan stops unless the
core is whole sites and rows with the 2.16 um margin on each side (design review, E2). The
plan estimated a core of 294.0 x 183.8 um from about 8,700 um2 of cells; the netlist needs
8,514 um2 with its spares, so the core is 1.0 um narrower and 0.7 um lower. The die is
55,702 um2. The floorplan check on the placed layout read::

   PASS utilization: 51.92% of the 292.9 x 183.1 um core (8461 um2 cells with scan flops, 19382 um2 macros), target 52%
   PASS outline: die 297.270 x 187.380 um, core 292.950 x 183.060 um, as committed
   PASS line-bank-row: 12 macros, SQ-LIST-PAYLOAD west to east, MY then R0 in pairs, channels 10.01 9.96 10.01 10.01 10.01 10.01 um, ends 15.07 15.09 um

The check counts the scan netlist without the spares, which the floorplan puts at 52.02%.
The first commit of the outline (55bc85f) was made on this netlist while the walker was
still being finished; CI on a clone of that commit, which still held release 1.1's walker,
read 50.98% and failed the utilization item, as it should.

Pins
----

On the taller west edge the pin placement first gave ``core_clk`` the slot nearest the
middle, between ``rx_tuser[96]`` and ``rx_tuser[97]``, nine slots from its place in
``doc/pin_order.csv``. The clock now keeps its released slot, between ``rx_tuser[105]`` and
``rx_tuser[106]``, and the west pins are spread so that it lands at the middle of the die's
height (y 93.708 um). Every pin keeps its edge, order and layer, and ``doc/pin_order_2.csv``
holds release 2.0's positions. ``make pin-order-check`` compares a layout with both files.
Its bad case first edited the DEF with a pattern that missed the indented pin lines, so the
copy equalled the layout; it seemed to fail only while the committed order still differed,
and CI on commit ba4a687 then reported that the check passed the unchanged copy. The case
now swaps ``rx_tdata[0]`` and ``rx_tdata[1]`` in the PINS section, stops unless exactly
those two lines changed, and the check fails on the copy as it should::

   FAIL pin-order: edges, order or layers of build/pin_order/swapped.def differ from doc/pin_order.csv
   FAIL pin-positions: build/pin_order/swapped.def differs from doc/pin_order_2.csv

Placement
---------

The placed layout of commit 6b8a0ac's netlist (slow corner, functional mode, placement
parasitics, ideal clock, with the scan flops, clock gates, 5% OCV and the SDC's uncertainty)
has a worst setup slack of +22.3 ps and hold of +13.4 ps, so no RTL change was needed before
the full pass. ``make place_paths`` grouped the 30 worst paths by cause::

   carry chain      9 paths, slack 22.3 to 44.3 ps
   macro output, priority chain   6 paths, slack 23.7 to 41.9 ps
   macro output    10 paths, slack 25.4 to 39.0 ps
   logic depth      2 paths, slack 33.9 to 42.1 ps
   macro output, carry chain   2 paths, slack 36.9 to 42.6 ps
   priority chain   1 paths, slack 40.8 to 40.8 ps

They are release 1.1's worst groups: the walker's line and entry registers into
``b_candidate_q`` and ``b_ends_q`` through carry chains, and the LIST macro outputs into the
hit, share, pass and cross registers. No new path of the stored end is among them, since
its select feeds the walk issue stage from flops (timed on the synthesized netlist with
ideal clocks and no wires, the worst stored-end path, from the resolve registers into
``a_end_valid_q``, had +147 ps). Global routing for the congestion estimate found no tile
over capacity.

Where the walker stands
~~~~~~~~~~~~~~~~~~~~~~~

The plan puts the stored ends with the walker in the band under the LIST macros (x 105.0 to
192.3 um). The timing-driven placer, which no region holds, put the walker's named cells
(its registers, 2,447 cells) at x 58.9 to 113.2 um (10th to 90th percentile, median 77.0 um)
in the final layout, between the classifier and the west LIST channel, and the 780
stored-end flops with them at x 65.4 to 81.6 um (median 73.7 um). The stored ends therefore
stand with the walker, but the walker stands west of the LIST macros, under SQ's east pair,
as in release 1.1, whose flow held no unit in a region either.

One placement run, first made outside the repository, held the walker's named cells in a
region of the band under the LIST macros and missed timing by 44.1 ps. It is now the
committed experiment below, which gave the same result, so the layout keeps the placer's
choice, and the design specification (Floorplan, Walker placement) states where the walker
and its stored ends stand.

Walker region experiment
~~~~~~~~~~~~~~~~~~~~~~~~

The placement that held the walker under the LIST macros now rebuilds from the repository.
``flow/walker_region.tcl`` reads the default flow's scan floorplan (``2_5_scan``), finds the
four LIST macros by the line-bank pattern of the layout settings, and adds an inclusive
region ``list_walker`` over their span with the 5 um halos, from the core's south edge up to
the 2 um halo under the row (x 99.976 to 197.274 um, y 2.160 to 99.184 um). The group holds
every instance named ``u_front.u_list_walker.*``, which are the walker's 2,447 scan flops. A
second make then runs the default global placement, scan stitching, detailed placement and
placement report on that database in ``build/experiments/walker-region``, with its own stamps
in that folder, and ``scripts/cell_spread.py`` writes the walker's spread in both placements.
The target is in ``flow/walker_region.mk``, and neither ``make ci`` nor ``make signoff``
builds it. No input or setting of a default stage changed, so the default stamps stayed as
they were, and ``make place place_paths final`` had nothing to redo afterwards. The run (run 2.0-W1) was::

   make place-walker-region THREADS=4

From an empty build folder it took 2 min 27 s, with synthesis and the default placement,
which the spread compares against. With those built it took 1 min 10 s (global placement
20.5 s, detailed placement and repair 24.3 s). The result equals the run made earlier outside
the repository: the same worst path, slack and TNS. Two builds, one of them from an empty
folder, gave the same placed DEF (SHA-256 70f0daa7...)::

   list walker: 2447 cells held in x 100.0 to 197.3 um, y 2.2 to 99.2 um
   walker region: worst slack max -44.1
   walker region: tns max -337.2

Grouped worst paths (``reports/3_place_worst_paths.txt``), the first lines and the summary::

   slack ps  cause          cells AO/OA adder wire max wire sum  start -> end
      -44.1  macro output      24     3     2     37.6     80.4  u_list_bank.g_word[2].u_sram.g_wide.u_macro -> u_front.u_list_walker.b_hit_low_q$_SDFFE_PP0P_
      -40.2  macro output      24     3     2     37.6     80.5  u_list_bank.g_word[2].u_sram.g_wide.u_macro -> u_front.u_list_walker.b_any_hit_q$_SDFFE_PP0P_
      -27.7  macro output      21     4     1     13.9     45.7  u_list_bank.g_word[0].u_sram.g_wide.u_macro -> u_front.u_list_walker.b_write_q$_SDFF_PP0_
       -8.5  input port        13     0     0     28.1     67.5  tx_tready -> u_cpl_builder.g_entry[2].g_slice[1].user[24]$_SDFF_PP0_
       -7.5  priority chain    16     6     0     18.2     48.6  u_front.u_rx_port.head_q[27]$_SDFF_PP0_ -> u_front.u_list_walker.queue_context[2][0]$_SDFFE_PP0P_

   macro output    12 paths, slack -44.1 to -0.6 ps
   macro output, priority chain   2 paths, slack -26.1 to -11.6 ps
   logic depth      1 paths, slack -15.8 to -15.8 ps
   carry chain      3 paths, slack -13.5 to -0.7 ps
   input port       9 paths, slack -8.5 to -2.1 ps
   priority chain   2 paths, slack -7.5 to -0.7 ps
   macro output, carry chain   1 paths, slack -2.3 to -2.3 ps

31 endpoints fail. 15 run from the LIST macros into the walker's resolve registers (hit,
any-hit, write, run-end, first-share, pass, cross, cover, share and candidate), 4 lie inside
the walker (``a_entry_q`` and ``a_payload_base_q`` into ``b_cross_q`` and ``b_candidate_q``),
2 run from the RX port's header register into the read queue, and 10 run from ``tx_tready``
into ``u_cpl_builder.g_entry[2].g_slice[1].user``. In the region the walker's registers spread
over the whole band, while the resolve registers stood at the region's west edge (x 100.0 to
100.4 um for ``b_hit_low_q``, ``b_any_hit_q``, ``b_write_q`` and ``b_hit_pair_q[0]``, against
x 101.8 to 103.9 um without the region). The worst LIST path's wires sum to 80.4 ps, against
35.9 ps into ``b_hit_low_q`` and 23 to 36 ps on the LIST paths among the 30 worst without the
region. Both placements were timed at SS in mode ``func`` with OCV, the SDC's uncertainty,
placement parasitics and an ideal clock, and made on the same machine from the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 12 14 16

   * - Figure
     - No region
     - Walker region
     - Change
     - Source
     - Note
   * - Worst setup slack
     - +22.3 ps
     - -44.1 ps
     - -66.4 ps
     - ``3_place.rpt``
     -
   * - TNS
     - 0.0 ps
     - -337.2 ps
     -
     - ``3_place.rpt``
     - 31 failing endpoints
   * - Worst hold slack
     - +13.4 ps
     - +7.1 ps
     - -6.3 ps
     - ``3_place.rpt``
     - ideal clock
   * - Design area
     - 28,703 um2 (54%)
     - 29,346 um2 (55%)
     - +643 um2
     - ``3_place.rpt``
     -
   * - Gcell directions over capacity
     - 0
     - 438 of 341,776
     -
     - ``3_place.rpt``
     - congestion estimate
   * - Walker x, 10th, 50th, 90th percentile
     - 58.9, 77.1, 113.3 um
     - 102.0, 121.8, 193.8 um
     -
     - ``walker_spread.txt``
     - 2,447 cells
   * - Stored ends x, same percentiles
     - 65.3, 73.7, 81.6 um
     - 107.4, 124.6, 190.1 um
     -
     - ``walker_spread.txt``
     - 780 flops

The percentiles are of the placed cells' origins in each ``3_3_placed.def``, interpolated
between neighbours. The final layout of the default flow gives 58.9 to 113.2 um for the
walker and 65.4 to 81.6 um for the stored ends, within 0.1 um of the placed layout.

The default flow is unchanged. Its placed DEF equals the main build's (SHA-256
5e8fbea5...), and ``make final THREADS=4`` in the same clone gave the final DEF
bdd4310049ea2c85..., byte for byte that of runs 2.0-F2 and 2.0-F3. The experiment stops
at detailed placement: it has no clock tree, routing or sign-off, and only this one region
was tried (inclusive, the full band height under LIST). An exclusive fence, a narrower band
or a region for the stored ends alone was not run, and why the ``tx_tready`` paths into the
builder lost slack was not traced. The layout keeps the placer's choice.

First full pass, run 2.0-F1
---------------------------

The layout ran from the synthesized netlist through the floorplan, scan insertion and
stitching, placement, the clock tree, routing and the finishing step in ``build/flow``, then
took 51 clusters of spare cells (638 spares and 51 tie cells, 0.99% of 64,205 standard
cells) and the routing of their ties into ``build/final``, in about 10 minutes on 8 threads.
The router left no violation::

   routing violations after detailed route: 0; after fill: 0; antenna violations: 0

``make signoff THREADS=8`` on the build of commit ba4a687 (whose layout inputs are those of
commit 6b8a0ac's RTL and the flow of commit 55bc85f; the placement report's paths were added
later and change no layout) then ran the whole sign-off and the project's own checks in
26 min. The sign-off run ended::

   PASS  slack        36 of 36 items passed, 530 s
   PASS  ir           2 of 2 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 1212 s
   PASS  drc          3 of 3 items passed, 1232 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lufira_hmr_2: run once with --record, and commit it
   SIGNOFF FAIL lufira_hmr_2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Class
     - Checks
     - Result
   * - Project
     - record
     - Fails: no figures of release 2.0 recorded yet. The fix is a run with ``--record``
       and its ``runs/signoff.csv`` committed.
   * - Project
     - lock, goals
     - Pass: both locked limits files compared; the four bench goals met
   * - Function
     - design, bench, coverage, mutants, gatesim
     - Pass: 12 runs, 24 gate-level runs, 100% lines and 98.6% branches, mutants 30 of 30
       and 20 of 20
   * - Logic
     - size, equiv, rtl, structure, crossings
     - Pass: 49,975 of 103,000 cells; 91 of 40,888 compare points rest on random cycles
   * - Layout and decks
     - placement, macros, grid, routing, power, ir, drc, lvs
     - Pass; antenna not applicable (no rules in the kit)
   * - Timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - Pass
   * - Own checks
     - final-equivalence, scan shift, reset four-state, SLVT share, floorplan, clock
       report, views, pin order
     - Pass, 8 of 8

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2.0-F1
   * - Setup at SS
     - +33.5 ps, LIST macro output into ``b_hit_low_q``
   * - Hold at SS, FF
     - +42.0 ps, +12.0 ps (scan paths in the completion builder)
   * - Static drop
     - 1.095% VDD, 1.175% VSS, at a tag register file
   * - Power, workload at TT
     - 169.2 mW
   * - Clock insertion at SS, FF
     - 288.1 ps, 177.5 ps; port skew 17.8 ps at SS
   * - Die, cell area
     - 55,702 um2; 9,706.2 um2 of cells
   * - Final netlist against the synthesized one
     - EQUIVALENT in 50 s, ``scan_en`` held low
   * - Scan shift
     - 16 chains of 788 to 789 flops
   * - SLVT
     - 0.00% of 64,894 standard cells

Run 2.0-F2
----------

The one failure of run 2.0-F1 calls for the figures to be recorded. Run 2.0-F2 made them
from a clean clone of commit 32ae265 beside the locked limits, with ``build/`` linked to an
empty folder under /var/cache: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` rebuilt
synthesis, the layout, the spares, the final layout, its GDS and views, and ran the sign-off
and the own checks, in 26 min 32 s. It ended::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lufira_hmr_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   every check passed: 9 of 9

Its final DEF equals run 2.0-F1's byte for byte (SHA-256 bdd4310049ea2c85...), so every
figure above is that of both runs, and ``runs/signoff.csv`` now holds release 2.0's 17
figures.

Run 2.0-F3, ``make signoff THREADS=8`` on run 2.0-F1's build at commit 0338b6c (the record
and documents added), compared the record::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   every check passed: 9 of 9

No RTL change was called for: timing, drop and the function checks pass, and the worst
paths are those of release 1.1. The RTL of commit 6b8a0ac is therefore release 2.0's RTL
freeze, with 50,208 synthesized cells, a core of 292.950 x 183.060 um and a die of
297.270 x 187.380 um (55,702 um2).

Stepping B
----------

Stepping B is a timing ECO on stepping A's final database, spare cells included, at 0.962
ns. Its configuration ``signoff/lufira_hmr_2_b.toml`` holds ports, logic, clock tree, pins,
pin order, outline and the layers V7 to M9 frozen against stepping A's final DEF, and sets
the goals ``period_ns`` <= 0.962 and ``eco_touched_pct`` <= 5.

Start paths
~~~~~~~~~~~

Before the first round, stepping A's signed-off layout was timed at 0.962 ns on its sign-off
SS extraction, with the period and the port budgets of sign-off's SDC set for 0.962 ns
(``make eco-start-paths``, 200 worst endpoints, grouped in
``runs/release-2.0-start-paths-b.txt``). Three endpoints miss::

   slack ps  cause          cells AO/OA adder wire max wire sum  start -> end
      -4.5  macro output, priority chain    20     7     3      9.1     20.7  u_list_bank.g_word[3].u_sram.g_wide.u_macro -> u_front.u_list_walker.b_hit_low_q$_SDFFE_PP0P_
      -3.8  macro output, priority chain    20     7     3      9.1     20.7  u_list_bank.g_word[3].u_sram.g_wide.u_macro -> u_front.u_list_walker.b_any_hit_q$_SDFFE_PP0P_
      -1.9  carry chain       20     1    12      1.9      4.5  u_front.u_list_walker.a_lines_q[2]$_SDFF_PP0_ -> u_front.u_list_walker.b_candidate_q[31]$_SDFFE_PP0P_

They are release 1.1's worst groups at 0.962 ns, the LIST outputs into the walker's hit
registers and a carry chain into ``b_candidate_q``, built of LVT gates, most of them x1. The
flow's own extraction reads stepping A 7 ps worse than sign-off (+26.5 against +33.5 ps at
1.000 ns), and so starts the ECO at -11.5 ps. Each round therefore aims 10 ps past zero in
the flow's timing.

Rounds
~~~~~~

Round 1 sized and buffered within RVT and LVT, sizing first. The router's repair tried
larger cells and buffers on the hit-register chains and took each of them back, since each
gained less than it cost, at its default weighting of area against period and again with
period priced at the top of the router's range (``tools/eco_settings.tcl``). It resized two
cells elsewhere and left the worst path as it was. Round 2 then offered SLVT as well, with
sizing first: 25 cells changed Vt alone and 14 were resized, 37 of them ending in SLVT,
among them seven full adders (FAx1, which has no larger size). No cell was added, and none
moved but the one that round 1 resized smaller. Each round's cells, with old and new
masters and places, are in ``runs/release-2.0-eco-b-round1-cells.csv`` and
``round2-cells.csv``, with the summaries and grouped worst paths beside them (``make
eco-records``).

.. list-table::
   :header-rows: 1

   * - Round
     - VTs offered
     - Cells touched
     - Setup WNS at SS (flow)
     - Setup TNS (flow)
     - Hold WNS at SS, FF (flow)
   * - Start (stepping A at 0.962 ns)
     - 
     - 
     - -11.5 ps
     - -34.8 ps
     - +40.9, +12.6 ps
   * - 1
     - RVT, LVT
     - 2
     - -11.3 ps
     - -26.6 ps
     - +40.9, +12.6 ps
   * - 2
     - RVT, LVT, SLVT
     - 39 (41 over both rounds, 0.06% of 64,894)
     - +10.4 ps
     - 0
     - +40.9, +12.6 ps

Both rounds routed without a violation. No hold repair was needed, since hold stayed above
the 5 ps margin. Round 2's worst path in the flow's timing is still the LIST output into
``b_hit_low_q`` (+10.4 ps). ``doc/images/release-2.0-b.png`` shows the ECO's cells, round 1
in one colour and round 2 in another (``make eco-picture``).

Run 2.0-B1
~~~~~~~~~~

``make final-eco`` then ``make signoff-b THREADS=8`` on the working build, with the sources
of commit 7097e99, took 23 min 18 s. Sign-off passed 29 checks and failed on ``record``
alone, since ``runs/signoff.csv`` had no row of ``lufira_hmr_2_b`` yet::

   PASS  frozen       10 of 10 items passed, 276 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL lufira_hmr_2_b (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Sign-off's setup slack at SS was +12.5 ps, hold +42.0 ps at SS and +12.0 ps at FF, and it
counted 41 cells resized and 1 moved, ``eco_touched_pct`` = 0.065. The own checks passed,
eight of eight besides sign-off. The equivalence row of that run still ran the earlier rule,
which compared the ECO netlist with a scan reference made from the RTL, while the make files
were being edited; the committed rule, against the synthesized netlist with ``scan_en`` held
low, was run after it and proved the two EQUIVALENT in 49 s.

Run 2.0-P1
~~~~~~~~~~

Run 2.0-P1 was a trial of the closing run on a clean clone of commit 7600ec8 (the stepping B
sources): ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, with ``build/`` linked to an
empty folder. Synthesis, both steppings' layouts and their views took about 8 minutes.
Stepping A's final DEF equalled run 2.0-F2's byte for byte (SHA-256 bdd43100...). The run
was stopped during stepping A's sign-off, with 21 checks passed, 3 not applicable and none
failed so far, once the bench had changed (below), since the closing run had to build the
new commit. Its stepping B DEFs are the ones that run 2.0-R1 gave again (below).

Bench, mutants and coverage
---------------------------

On commit 6b8a0ac's walker with commit ba4a687's bench, ``signoff run --only
design,bench,mutants,coverage`` passed: 12 runs, ``cpld_rate_pct`` 100,
``read_latency_cycles`` 10, ``segment_step_cycles`` 2, ``crossing_step_cycles`` 2,
``inorder_rate_pct`` 100, 0.72 s of simulation in all. Sign-off's draw of mutants was caught
in full (30 of 30, and 20 of 20 in control logic). Coverage reached 100% of lines (1,267) and
98.6% of branches (425 of 431); the six branches left are the walker's defaults for a context
number of 12 or more, which 12 contexts never reach (design review, D5).

Two further draws were run while the bench was written, outside CI. Their first survivors
were answered by tests (a long block in the random stress, reads of disabled contexts, CQ and
register decode bits in the windows run); then ``--seed 2`` was caught in full and ``--seed
3`` left 3 of 30 on the bench of commit 7600ec8 (``signoff run signoff/lufira_hmr_2.toml
--only lock,design,bench,mutants --seed 3``):

- 19: ``b_fits_q[2]`` stuck at 1 in ``through && b_fits_q[j]``, in the logic of ``run_fits``
  (``rtl/hmr_list_walker.sv``, line 658);
- 21: bit 12 of ``a_end_q``'s reset value inverted (line 932), which changes the register
  only until its first load;
- 23: bit 38 of the stored end after a cursor reset stuck at 1 (line 1127).

The bench's stored-end cases were also run against five wrong copies of the reference model
(end cleared on a failed walk, kept on a hit, set on the wrap, kept through a register
write, taken from another context's walk) and one with no stored end, and the walker run
failed on each.

Commit 81f6699 adds two cases to the walker run, and the RTL and the draw are unchanged:

- D4 in every slot past the list's last run: in each context the failing run starts in
  another slot of the list's last line and is followed by descriptors of no data type, by
  data blocks past the entry count, or by nothing, and three reads each fail in their first
  chunk, fail in their second, or end with the run. With mutant 19, reads of this case that
  must fail in their first chunk return a successful completion with data (``tkeep``
  ``00ff`` where ``0000`` is due), and the walker run fails.
- Stored ends in windows whose bits above the window size are inverted, so that every upper
  bit of a stored end takes both values: each context walks to entry 0 of the example, shares
  its payload line with the next entry, and has the end forwarded to a read on the next edge.
  Mutant 23 makes context 8's shared-line read return the wrong host bytes (``36`` where
  ``33`` is due, at ``0xffffffbd00001124``), and the walker run fails. Run alone with
  ``+signoff_mutant=23`` it prints two errors and BENCH FAIL; unmutated it passes.

On commit 2b2b33b, ``signoff run signoff/lufira_hmr_2.toml -j 4 --only
lock,design,bench,mutants,coverage --seed 3`` passed: 29 of 30 caught (19 and 23 by the
walker run), 20 of 20 in control logic, lines 100% and branches 98.6% as before. The default
draw, the one that CI runs (``make bench-ci``), stayed 30 of 30 on the same commit. Mutant 21 still survives the
bench, and the proof below shows that no test can kill it.

It is shown equal to the design at the block's ports by ``make mutant-proofs``
(``tests/mutants/prove.py``, with the mutant as ``tests/cases/mutants/walker_a_end_reset.patch``).
The proof reads the list walker twice, the design's and the mutant's, from the same inputs,
exposes every register, and proves by temporal induction (Yosys ``sat -tempinduct``, from
all-zero registers) a relation in which every register is equal, except ``a_end_q`` while
its stage holds no read, no stored end and no run, and three stage-B registers while their
stage holds no read; and every output is equal, except ``rd_fail_chunk`` while ``rd_valid``
and the entry's ``fails_late`` bit are not both set. A second step checks, in the flattened
top, that the tag tracker's ``rd_fail_chunk`` input is the output's only reader, and a second
proof shows the tag tracker equal to a copy that reads ``rd_fail_chunk`` only under that
condition (``tests/cases/mutants/tag_tracker_fail_chunk_mask.patch``). On commit 2b2b33b
both proofs gave EQUIVALENT on one thread, but that run's times were not kept. A new run of
``make mutant-proofs`` on commit 23bde36, whose RTL, bench and proof files are 2b2b33b's,
gave EQUIVALENT again: the walker in 1,202 s and the tag tracker in 5 s, 20 min 8 s in all,
on one thread beside layout and sign-off runs of 8 threads, with
``MUTANT_PROOF_TIMEOUT_S=3600``. A first run of the same commit under the same load, with the
default limit of 1,200 s, stopped the walker's induction step at that limit and failed, so
``tests/mutants/prove.py`` now allows 2,400 s by default. So mutant 21 is equivalent at the
ports, and no test can kill it. The proof treats X assignments in the RTL as 0 on both
sides.

``make mutant-proofs-bad`` runs the same proof on two walker mutants that the walker run
kills (a stored end's valid bit held at 1, and a stored end bit held at 1): induction does
not close on either, and the bounded search (ABC's ``bmc3``, 12 cycles) finds an output that
differs, in cycle 6 after the start for both (478 s and 345 s). Both proofs fail, and the
target passes, as it must.

Closing run 2.0-R1
------------------

Run 2.0-R1 is the closing run of release 2.0. It was made on one clean clone of commit
2b2b33b beside the locked limits (so that sign-off's ``lock`` line compares them), with
``build/`` linked to an empty folder under /var/cache and the thread count pinned. The
release commit adds only records and documents to 2b2b33b. Steps, with their wall times:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
   * - 1
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``: synthesis, stepping A's layout,
       spares and final layout, stepping B's rounds 1 and 2, the GDS and views of both
       steppings (together about 9 min, 03:37:36 to 03:46); stepping A's final netlist
       equivalence, sign-off (18 min 50 s) and own checks; stepping B's ECO netlist
       equivalence, sign-off (20 min 52 s) and own checks
     - 52 min 6 s
   * - 2
     - ``signoff run signoff/lufira_hmr_2.toml --release -j 7 --out
       build/signoff/release-a``, started at 03:55 once step 1 had built both layouts
     - 21 min 38 s
   * - 3
     - ``signoff run signoff/lufira_hmr_2_b.toml --release -j 8 --out
       build/signoff/release-b``, started at 04:32 once step 1 had written stepping B's
       figures
     - 21 min 25 s

Step 1 ended with every check passed, 18 of 18. Excerpt of stepping A's sign-off::

   signoff 1.6d: lufira_hmr_2 (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lufira_hmr_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of stepping B's::

   signoff 1.6d: lufira_hmr_2_b (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       10 of 10 items passed, 253 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lufira_hmr_2_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Stepping B's ``frozen`` items are ports, logic, clock_tree, pins, pin_order, outline and the
layers V7, M8, V8 and M9, each with 0 changes against stepping A's final DEF. Its goals
passed 7 of 7: ``die_area_um2`` 55,702 (at most 55,720), ``period_ns`` 0.962, and
``eco_touched_pct`` 0.0647 (at most 5), with the four bench goals. ``--record`` wrote
stepping B's 18 figures to ``runs/signoff.csv`` and left stepping A's 17 rows as run 2.0-F2
had written them, since every figure was the same.

The own checks of step 1:

.. list-table::
   :header-rows: 1

   * - Check
     - Stepping A
     - Stepping B
   * - Final netlist equivalence with the synthesized netlist, ``scan_en`` held low
       (eqcheck)
     - EQUIVALENT, 33 s
     - EQUIVALENT, 34 s (the ECO netlist)
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - Scan shift on the final netlist
     - 16 chains of 788 and 789 flops, each out after exactly its length
     - the same
   * - Reset four-state simulation
     - 1,206 checks passed
     - 1,206 checks passed
   * - SLVT share
     - 0.00% of 64,894 cells
     - 0.06% of 64,894 cells (37)
   * - Floorplan, outline, scan chains and scan enable
     - 14 passed, 0 failed
     - 14 passed, 0 failed
   * - Clock report
     - written: mean insertion 288.1 ps at SS and 177.5 ps at FF
     - written: 288.1 ps and 177.5 ps, the same tree (sign-off's ``frozen`` clock_tree: 0
       changes)
   * - Views read back
     - PASS: abstract and both timing models, every port and arc
     - PASS
   * - Pin order against ``doc/pin_order.csv`` and positions against ``doc/pin_order_2.csv``
     - PASS, PASS
     - PASS, PASS

The clock report writes figures and has no verdict of its own; that stepping B's tree is
stepping A's rests on sign-off's ``frozen`` check. The two reports differ only in the SDC's
name and in 0.1 ps of two spreads, from the extraction of the nets routed again beside the
tree.

The release bars: stepping A's ``--release`` run gave::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and stepping B's::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 243 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not applicable in every run: antenna (the kit has no antenna rules), rebuilt (no rebuilt
view is listed), levels (no macro is a hardened block with a GDS and no netlist) and faults
(no fault is listed); ``frozen`` at stepping A, whose configuration freezes nothing; and
``record`` in step 1, where ``--record`` wrote the figures rather than compared them.

Sign-off's figures of both steppings, from step 1 (the ``--release`` runs gave the same):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A, 1.000 ns
     - Stepping B, 0.962 ns
   * - Setup WNS at SS
     - +33.5 ps (LIST output into ``b_hit_low_q``)
     - +12.5 ps (the same path)
   * - Hold WNS at SS, FF
     - +42.0 ps, +12.0 ps
     - +42.0 ps, +12.0 ps
   * - Mean clock arrival at the port registers, SS and FF
     - 289.4 ps, 179.5 ps
     - 289.4 ps, 179.5 ps
   * - Static IR drop
     - 1.095% VDD, 1.175% VSS (7.66 and 8.23 mV)
     - 1.122% VDD, 1.205% VSS (7.86 and 8.43 mV)
   * - Power, workload at TT
     - 169.2 mW
     - 172.7 mW
   * - Cell area, wire length
     - 9,706.2 um2, 990,474 um
     - 9,706.0 um2, 990,468 um
   * - ``eco_touched_pct``
     - n/a
     - 0.0647

The routed DEFs, with those of the earlier runs:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of the routed DEF
     - Same as
   * - Stepping A, final
     - bdd4310049ea2c85...
     - 2.0-F1, 2.0-F2, 2.0-P1
   * - Stepping B, round 1
     - 34e3729a16819c04...
     - 2.0-P1
   * - Stepping B, round 2 (final)
     - baaa374199a0ee83...
     - 2.0-P1

In the clone after step 1, ``make eco-records`` wrote each round's cells, summary and worst
paths equal to the committed files, and ``make final-picture`` and ``make eco-picture`` drew
``doc/images/release-2.0-a.png`` and ``release-2.0-b.png`` equal to the committed pictures,
byte for byte. Run 2.0-B1's stepping B layout came from the working build and its DEF hash
was not kept, so 2.0-R1's stepping B is compared with 2.0-P1's only.

In-order figure on release 1.1's walker
---------------------------------------

The ``inorder`` test was run once, outside CI, on release 1.1's walker: the RTL of commit
5694471, whose only difference from release 2.0's is the walker, built with release 2.0's
bench by the same Verilator command that sign-off uses, and run with ``+test=inorder``. It
printed ``FIGURE inorder_rate_pct 68.1``: 768 beats from edge 265 to edge 1392, 1,128 cycles,
which is 768 / (768 + 12 x 15 x 2), two cycles for every list line after each context's
first. The run then ended with BENCH FAIL, since the test requires 100. This is the
n/(n + 2) of the interface at four entries a line, less the first line of each context
(design review, G4). On release 2.0's walker the same test prints 100.

Locked limits of the earlier releases
-------------------------------------

Beside today's locked limits, ``signoff run --only lock`` on clones of commits 341ed51
(release 1.0), 195ddbb (release 1.1) and 6d4030a (release 1.2) failed on one file alone::

   fail files: 1 of 2 locked files are missing or changed: signoff/lufira_hmr_2.limits.toml

With no locked limits beside the clone (release 1.0's commit in a folder of its own) the
lock line was not applicable, with nothing to compare, and the run failed only because it
judged nothing else.

Release 1.2's README did not say how release 1.0's commit fared beside the lock of release
1.2's time, which held the bench, release 1.1's bench patch and both design files. With a
lock rebuilt from those files of commit 6d4030a, release 1.0's ``lock`` line failed::

   fail files: 2 of 11 locked files are missing or changed: eco/design.json, eco/release-1.1-tb.patch

and release 1.2's own commit passed (0 of 11 missing or changed).
