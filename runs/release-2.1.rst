Release 2.1
===========

Release 2.1 adds stepping C to release 2.0, with ``core_clk`` at 0.926 ns (1.08 GHz). It is
made as stepping B is made: timing ECO rounds by ``flow/eco.tcl``, here on stepping B's
round-2 routed database. Nothing else changes. The RTL, bench, floorplan, macros, pins,
power grid, outline, flops and clock tree are release 2.0's, and steppings A and B are
rebuilt as in release 2.0. The bench and ``design.json`` are held by the locked files, equal
to release 2.0's.

Stepping C's configuration ``signoff/lufira_hmr_2_c.toml`` includes the locked limits and the
allowances, tightens the ``core_clk`` period to 0.926 ns, runs the power workload at 0.926 ns,
and holds ports, logic, clock tree, pins, pin order, outline and the layers V7, M8, V8 and M9
frozen against stepping A's final DEF. Its goals are ``period_ns`` <= 0.926 and
``eco_touched_pct`` <= 5 against stepping A's cells, so that stepping B's cells count in
stepping C's total. The functional SDC ``constraints/lufira_hmr_func_c.sdc`` sets the period
to 926 ps and takes every other line from stepping A's, whose port budgets are shares of the
period (370 ps on the west edge, 417 ps on the east edge).

Start paths
-----------

Before the first round, stepping B's signed-off layout was timed at 0.926 ns on its sign-off
SS extraction, with the period and the port budgets of sign-off's SDC set for 0.926 ns
(``make eco-start-paths-c`` on run 2.0-R1's stepping B sign-off, 300 worst endpoints,
grouped by ``scripts/group_paths.py`` in ``runs/release-2.1-start-paths-c.txt``). 60
endpoints fail, worst -23.5 ps. By endpoint register:

.. list-table::
   :header-rows: 1

   * - Group (cause, endpoint)
     - Failing endpoints
     - Slack (ps)
   * - LIST macro output, priority chain, into ``b_hit_low_q``, ``b_any_hit_q``,
       ``b_hit_q``, ``b_first_share_q``, ``b_hit_pair_q``
     - 8
     - -23.5 to -8.7
   * - LIST macro output, carry chain, into ``b_candidate_q``, ``b_run_ends_q``,
       ``b_write_q``, ``b_returned_q``, ``b_pass_q``, ``b_next_line_q``, ``b_share_q``,
       ``b_cross_q``
     - 23
     - -23.4 to -0.2
   * - Completion builder's consumed-credit compare into the TX slice gates (carry chain)
     - 4
     - -18.7 to -10.8
   * - Walker's stage-A registers into ``b_cross_q`` (logic depth)
     - 2
     - -16.9 to -14.9
   * - Walker's carry chains into ``cursor_lines_q``, ``b_candidate_q`` and ``a_lines_q``
     - 23
     - -14.8 to -2.2

Excerpt::

   slack ps  cause          cells AO/OA adder wire max wire sum  start -> end
      -23.5  macro output, priority chain    19    10     0     18.7     22.4  u_list_bank.g_word[3].u_sram.g_wide.u_macro -> u_front.u_list_walker.b_hit_low_q$_SDFFE_PP0P_
      -23.4  macro output, carry chain    19     2     3     12.0     21.6  u_list_bank.g_word[0].u_sram.g_wide.u_macro -> u_front.u_list_walker.b_candidate_q[23]$_SDFFE_PP0P_
      -22.8  macro output, priority chain    19    10     0     18.7     22.4  u_list_bank.g_word[3].u_sram.g_wide.u_macro -> u_front.u_list_walker.b_any_hit_q$_SDFFE_PP0P_

Every failing path is a chain of 13 to 27 gates with no wire over 21 ps, and 231 of the 408
gates on them are LVT x1 and 103 LVT x2, so each stage gains from a faster cell and buffers
gain little. The macro's clock pin and the capture flops hang on the frozen tree (the LIST
macro of the worst path is clocked 42 ps after its capture flop at SS), and the macro's
output delay is fixed, so the gain must come from the gates behind it. The builder's group
shares no cell with the walker's cones, and the same repair serves it.

Rounds
------

Round 1 sized within RVT and LVT only, sizing first and buffers after, aiming for 10 ps of
setup margin in the flow's timing (the flow's extraction read stepping B 2 ps worse than
sign-off's, +10.4 against +12.5 ps at 0.962 ns). SLVT cells already in stepping B were timed
but not offered. The router's repair changed 68 cells and then took back every further step
on the LIST macro's chains into ``b_run_ends_q`` and ``b_hit_low_q``, since each gained less
than it cost: their gates are LVT already, and a larger gate loads the one before it. The
flow's WNS went from -25.6 to -23.7 ps only, so sizing within RVT and LVT does not close
these groups.

Round 2 therefore offered SLVT on the paths still under the margin, sizing first, as stepping
B's round 2 did. It changed the Vt of 324 cells and resized 80 (2 of them also moved), 363 of
the 404 ending in SLVT, and added no buffer. No hold repair was needed in either round, since
hold stayed above the 5 ps margin at both corners. Both rounds routed without a violation,
and the final checks found no routing or antenna violation.

.. list-table::
   :header-rows: 1

   * - Round
     - VTs offered
     - Cells touched
     - Setup WNS at SS (flow)
     - Setup TNS (flow)
     - Hold WNS at SS, FF (flow)
   * - Start (stepping B at 0.926 ns)
     - 
     - 41 (stepping B's)
     - -25.6 ps
     - -1,153.0 ps
     - +40.9, +12.6 ps
   * - 1
     - RVT, LVT
     - 68 (109 with stepping B's)
     - -23.7 ps
     - -771.7 ps
     - +40.7, +12.6 ps
   * - 2
     - RVT, LVT, SLVT
     - 404 (495 with steppings B's and round 1's, 0.76% of 64,894)
     - +8.6 ps
     - 0
     - +40.7, +12.6 ps

Each round's cells, with old and new masters and places, are in
``runs/release-2.1-eco-c-round1-cells.csv`` and ``round2-cells.csv``, with each round's
summary (WNS and TNS before and after at every scene) and its grouped worst paths beside them
(``make eco-c-records``). Round 2's worst paths in the flow's timing lie between +8.6 and
+11.8 ps, on the LIST macro's carry and priority chains into the walker's candidate and hit
registers, and on logic-depth paths from the walker's stage-A registers.

``doc/images/release-2.1-c.png`` (``make eco-c-picture``) shows stepping C's layout with
stepping B's 41 cells in the first colour, round 1's 68 in the second, and the 387 cells that
only round 2 touched in the third. Of the rounds' 472 cell entries, 417 stand in the
walker's area of the logic band, between x 90 and 140 um.

Run 2.1-C1
----------

``make final-eco-c`` and ``make signoff-c THREADS=8``, on the working build with the sources
of commit 4d499d3, took 26 min 21 s for the sign-off and own checks. Steppings A and B were
rebuilt there from an empty folder first, and their routed DEFs equal run 2.0-R1's byte for
byte (bdd43100... and baaa3741...), and stepping C's round DEFs are 62b9948f... (round 1)
and 2e4f8408... (round 2). Sign-off passed 29 checks and failed on ``record`` alone,
since ``runs/signoff.csv`` had no row for ``lufira_hmr_2_c`` yet::

   PASS  frozen       10 of 10 items passed, 315 s
   PASS  slack        36 of 36 items passed, 388 s
   PASS  ir           2 of 2 items passed, 1013 s
   PASS  drc          3 of 3 items passed, 1376 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lufira_hmr_2_c: run once with --record, and commit it
   SIGNOFF FAIL lufira_hmr_2_c (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Sign-off's setup slack at SS was +8.9 ps, hold +41.7 ps at SS and +12.1 ps at FF,
``eco_touched_pct`` 0.7859 (sign-off counts a cell that was resized and moved twice, so it
counts 510 where the rounds count 495 cells), power 176.3 mW with the workload at 0.926 ns,
and the static drop 1.15% on VDD and 1.23% on VSS (8.05 and 8.64 mV). The own checks passed,
eight of eight besides sign-off: the ECO netlist proved EQUIVALENT to the synthesized netlist
with ``scan_en`` held low (53 s), all 16 scan chains shifted (789 edges), the reset four-state
simulation, the SLVT share (399 cells, 0.61% of 64,894), the floorplan, the clock report
(mean 288.1 ps at SS and 177.5 ps at FF, as in steppings A and B), the views read back, and
the pin order against both files.

Run 2.1-C2
----------

``make signoff-c SIGNOFF_FLAGS=--record THREADS=8`` on the same build, at commit 75c37a4
(commit 4d499d3 with the round records and the picture's make rule), found every layout
stage up to date and ran no round again (stepping C's DEF stays 2e4f8408...). It took 24 min
19 s and ended with every check passed, 9 of 9. Sign-off passed 29 checks and wrote
stepping C's 18 figures to ``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 322 s
   PASS  slack        36 of 36 items passed, 362 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  drc          3 of 3 items passed, 1312 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lufira_hmr_2_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not applicable: antenna (the kit has no antenna rules), rebuilt (no rebuilt view is listed),
levels (no macro is a hardened block with a GDS and no netlist), faults (no fault is listed)
and record, which ``--record`` wrote rather than compared. Every figure equals run 2.1-C1's.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 2.1-C2)
     - Stepping B at 0.926 ns (start)
     - Stepping C at 0.926 ns
   * - Setup WNS at SS
     - -23.5 ps (start paths)
     - +8.9 ps (LIST output into ``b_candidate_q[31]``)
   * - Hold WNS at SS, FF
     - 
     - +41.7 ps, +12.1 ps
   * - Mean clock arrival at the port registers, SS and FF
     - 
     - 289.4 ps, 179.5 ps, as in steppings A and B
   * - Static IR drop
     - 
     - 1.15% VDD, 1.23% VSS (8.05 and 8.64 mV)
   * - Power, workload at TT at 0.926 ns
     - 
     - 176.3 mW
   * - Cell area, wire length
     - 
     - 9,705.2 um2, 990,526 um
   * - SLVT share (own check)
     - 
     - 399 cells, 0.61%
   * - ``eco_touched_pct``
     - 0.0647 (stepping B's 41 cells)
     - 0.7859

Run 2.1-P1
----------

Run 2.1-P1 was a trial of the release run on a clean clone of commit dfcfb22 beside the
locked files, with ``build/`` linked to an empty folder under /var/cache: ``make signoff
THREADS=8`` without ``--record``, so that sign-off compared every stepping's figures with
``runs/signoff.csv``. It took 71 min 34 s, about 14 min of it for synthesis, the three
steppings' layouts and their views, and ended with every check passed, 27 of 27. The five
routed DEFs came out byte for byte those of runs 2.0-R1 and 2.1-C1: stepping A bdd43100...,
stepping B's rounds 34e3729a... and baaa3741..., stepping C's rounds 62b9948f... and
2e4f8408.... Sign-off's lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 316 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 208 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``--release`` runs were not made in this trial.

Mutant proofs
-------------

The record of release 2.0 (Bench, mutants and coverage) now gives the run times of the proof
that mutant 21 of the ``--seed 3`` draw is equivalent at the ports, and
``tests/mutants/prove.py`` allows 2,400 s a proof by default, since the walker's induction
step ran past the old limit of 1,200 s beside 8-thread layout runs. On commit 1d53053, with
the new default and one thread each beside stepping C's sign-off, ``make mutant-proofs``
gave EQUIVALENT for the walker in 1,227 s and the tag tracker in 4 s (20 min 32 s in all),
and ``make mutant-proofs-bad`` found an output that differs in cycle 6 on both changed
walkers (538 s and 386 s) and passed (15 min 25 s).

Lock lines of the earlier releases
----------------------------------

Since release 2.1 the locked files hold the bench and ``design.json`` besides the two limits
files: ten files in all. How each earlier release commit's ``lock`` line fares beside them
was checked on 2026-12-24 with signoff 1.6d, on a clean clone of each commit with no
locked file copied in, by ``signoff lock`` and by ``signoff run <configuration> --only lock
--out <own folder>`` (``lufira_hmr.toml`` for release 1.x's commits, ``lufira_hmr_2.toml``
for release 2.0's):

.. list-table::
   :header-rows: 1

   * - Release, commit
     - ``lock`` beside today's locked files
   * - 1.0, 341ed51
     - FAIL, 2 of 3 items: 6 of 10 locked files missing or changed: ``design.json``,
       ``tb/lufira_hmr_tb.sv``, ``tb/hmr_reference.sv``, ``tb/hmr_stimulus.sv`` and
       ``tb/lufira_hmr_tb_tests.svh`` differ, and ``signoff/lufira_hmr_2.limits.toml`` is
       missing
   * - 1.1, 195ddbb
     - FAIL, the same six files
   * - 1.2, 6d4030a
     - FAIL, the same six files
   * - 2.0, 23bde36
     - PASS, 3 of 3 items: 0 of 10 locked files missing or changed

The other checks of those commits were not run in this test. Beside release 2.0's locked
limits, the ``lock`` line of release 1.x's commits failed on
``signoff/lufira_hmr_2.limits.toml`` alone (release 2.0's record, Locked limits of the
earlier releases); the bench files and ``design.json`` are new in the lock.

Closing run 2.1-R1
------------------

Run 2.1-R1 is the closing run of release 2.1. It was made on one clean clone of commit
7293ed8 beside the locked files (so that sign-off's ``lock`` line compares them; copying
them in changed nothing), with ``build/`` linked to an empty folder under /var/cache and the
thread count pinned. The release commit adds only records and documents to 7293ed8. Steps,
with their wall times (UTC, 2026-12-24):

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
   * - 1
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, 08:44:48 to 10:01:48: synthesis,
       stepping A's layout, spares and final layout, stepping B's rounds 1 and 2, stepping
       C's rounds 1 and 2, the GDS and views of the three steppings (together about 11 min,
       to 08:55:40); then for each stepping its netlist's equivalence, sign-off and own
       checks: stepping A's sign-off 08:56:23 to 09:15:05, stepping B's 09:17:07 to 09:37:35,
       stepping C's 09:39:43 to 10:00:25
     - 77 min 0 s
   * - 2
     - ``signoff run signoff/lufira_hmr_2.toml --release -j 7 --out
       build/signoff/release-a``, started at 08:59:59 once step 1 had built the layouts
     - 21 min 49 s
   * - 3
     - ``signoff run signoff/lufira_hmr_2_b.toml --release -j 7 --out
       build/signoff/release-b``, started at 09:41:02 once step 1 had written stepping B's
       figures
     - 23 min 6 s
   * - 4
     - ``signoff run signoff/lufira_hmr_2_c.toml --release -j 7 --out
       build/signoff/release-c``, started at 10:02:32 once step 1 had ended
     - 22 min 34 s

At most two sign-off runs went side by side (steps 1 and 2, 1 and 3), on 8 and 7 threads of
the 15 cores; memory in use was 24 and 28 of 47 GB at the two times it was read (09:19 and
09:55).

Step 1 ended with every check passed, 27 of 27. Excerpt of stepping A's sign-off::

   signoff 1.6d: lufira_hmr_2 (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  slack        36 of 36 items passed, 441 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lufira_hmr_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

of stepping B's::

   signoff 1.6d: lufira_hmr_2_b (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 261 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lufira_hmr_2_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and of stepping C's::

   signoff 1.6d: lufira_hmr_2_c (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 275 s
   PASS  slack        36 of 36 items passed, 381 s
   PASS  ir           2 of 2 items passed, 915 s
   PASS  drc          3 of 3 items passed, 1240 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lufira_hmr_2_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``lock`` line of stepping A's configuration has three items (files, pending rows, and
locked limits files that the configuration does not include); those of steppings B and C,
which include the same limits through it, have two. Each ``lock`` found 0 of the 10 locked
files missing or changed. The ``frozen`` items of steppings B and C are ports, logic,
clock_tree, pins, pin_order, outline and the layers V7, M8, V8 and M9, each with 0 changes
against stepping A's final DEF. Goals: stepping A 5 of 5 (the four bench goals and
``die_area_um2`` 55,702, at most 55,720); stepping B 7 of 7, with ``period_ns`` 0.962 and
``eco_touched_pct`` 0.0647; stepping C 7 of 7, with ``period_ns`` 0.926 and
``eco_touched_pct`` 0.7859 (at most 5). ``--record`` wrote the figures of all three
steppings to ``runs/signoff.csv``, and the file came out byte for byte as committed: every
figure equals that of the runs that wrote it before (2.0-R1 for steppings A and B, 2.1-C2 for
stepping C).

The own checks of step 1:

.. list-table::
   :header-rows: 1

   * - Check
     - Stepping A
     - Stepping B
     - Stepping C
   * - Netlist equivalence with the synthesized netlist, ``scan_en`` held low (eqcheck)
     - EQUIVALENT, 43 s (final netlist)
     - EQUIVALENT, 38 s (ECO netlist)
     - EQUIVALENT, 41 s (ECO netlist)
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Scan shift on the final netlist
     - 16 chains of 788 and 789 flops, each out after exactly its length
     - the same
     - the same
   * - Reset four-state simulation
     - 1,206 checks passed
     - 1,206 checks passed
     - 1,206 checks passed
   * - SLVT share
     - 0.00% of 64,894 cells
     - 0.06% (37 cells)
     - 0.61% (399 cells)
   * - Floorplan, outline, scan chains and scan enable
     - 14 passed, 0 failed
     - 14 passed, 0 failed
     - 14 passed, 0 failed
   * - Clock report
     - written
     - written
     - written
   * - Views read back
     - PASS: abstract and both timing models, every port and arc
     - PASS
     - PASS
   * - Pin order against ``doc/pin_order.csv`` and positions against ``doc/pin_order_2.csv``
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS

The clock report writes figures and has no verdict of its own; that the trees of steppings B
and C are stepping A's rests on sign-off's ``frozen`` check (clock_tree: 0 changes).

The release bars. Stepping A's ``--release`` run gave::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

stepping B's::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 269 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

and stepping C's::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 241 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not applicable in every run: antenna (the kit has no antenna rules), rebuilt (no rebuilt
view is listed), levels (no macro is a hardened block with a GDS and no netlist) and faults
(no fault is listed); ``frozen`` at stepping A, whose configuration freezes nothing; and
``record`` in step 1, where ``--record`` wrote the figures rather than compared them.

Sign-off's figures of the three steppings, from step 1. The ``--release`` runs gave the same
figures in ``report.json``, all but the RTL simulation's run time (0.56 to 0.73 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A, 1.000 ns
     - Stepping B, 0.962 ns
     - Stepping C, 0.926 ns
   * - Setup WNS at SS
     - +33.5 ps (LIST output into ``b_hit_low_q``)
     - +12.5 ps (the same path)
     - +8.9 ps (LIST output into ``b_candidate_q[31]``)
   * - Hold WNS at SS, FF
     - +42.0 ps, +12.0 ps
     - +42.0 ps, +12.0 ps
     - +41.7 ps, +12.1 ps
   * - Mean clock arrival at the port registers, SS and FF
     - 289.4 ps, 179.5 ps
     - 289.4 ps, 179.5 ps
     - 289.4 ps, 179.5 ps
   * - Static IR drop
     - 1.095% VDD, 1.175% VSS (7.66 and 8.23 mV)
     - 1.122% VDD, 1.205% VSS (7.86 and 8.43 mV)
     - 1.150% VDD, 1.235% VSS (8.05 and 8.64 mV)
   * - Power, workload at TT
     - 169.2 mW (140.6 mW macros)
     - 172.7 mW
     - 176.3 mW (145.4 mW macros)
   * - Cell area, wire length
     - 9,706.2 um2, 990,474 um
     - 9,706.0 um2, 990,468 um
     - 9,705.2 um2, 990,526 um
   * - ``eco_touched_pct``
     - n/a
     - 0.0647
     - 0.7859

The round records that the build wrote (``build/eco/round*/reports`` and
``build/eco-c/round*/reports``: cells by instance and each round's summary) equal the
committed ones in ``runs/`` byte for byte.

The routed DEFs, with those of the earlier runs:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of the routed DEF
     - Same as
   * - Stepping A, final
     - bdd4310049ea2c85...
     - 2.0-F1, 2.0-F2, 2.0-R1, 2.1-C1, 2.1-P1
   * - Stepping B, round 1
     - 34e3729a16819c04...
     - 2.0-R1, 2.1-C1, 2.1-P1
   * - Stepping B, round 2
     - baaa374199a0ee83...
     - 2.0-P1, 2.0-R1, 2.1-C1, 2.1-P1
   * - Stepping C, round 1
     - 62b9948f57aff892...
     - 2.1-C1, 2.1-P1
   * - Stepping C, round 2
     - 2e4f8408090025b8...
     - 2.1-C1, 2.1-P1

What failed or went unchecked in run 2.1-R1: nothing failed. Not run in it: CI's own test
command (run on the release commit separately), ``make mutant-proofs`` (outside ``make
signoff``; its last run is on commit 1d53053, above), the walk model (``make model``) and
the walker region experiment, none of which ``make signoff`` runs. Sign-off's notes stand as
in the earlier runs: the RTL comparison rests 91 of 40,888 compare points on 20,000 random
cycles and compares with ``scan_en`` held low, and the macro views are typical-only.

Run 2.1-H1
----------

Run 2.1-H1 shows that the head after release 2.1 still builds what release 2.1 released. Its
commit, f939917, differs from the release commit dddae44 only in documents and comments: the
comments and ``reason`` texts of the three steppings' sign-off configurations and functional
SDCs, the opening comments of ``flow/eco.tcl`` and ``flow/eco_route.tcl``, one comment in
``flow/eco.mk``, the README, the new release notes, the integration guide and this record's
Open section. The commit that adds this record changes documents only. Since ``flow/eco.tcl`` and ``flow/eco_route.tcl`` are inputs of the ECO and final routing
stages, those stages ran anew on their changed text.

The run was made on one clean clone of f939917 beside the locked files (copying them in
changed nothing), with ``build/`` linked to an empty folder under /var/cache: ``make signoff
THREADS=8``, without ``--record``, so that sign-off's ``record`` line compared every
stepping's figures with ``runs/signoff.csv``. It ran alone on the machine from 14:41:00 to
16:16:18 UTC on 2026-12-24, 95 min 18 s: synthesis, the three steppings' layouts, GDS and
views by 14:53:46 (12 min 46 s); stepping A's sign-off from about 14:55 to 15:21, stepping
B's from about 15:24 to 15:47 and stepping C's from about 15:50 to 16:14, each about 5 min
longer than in run 2.1-R1, for a reason not traced. The ``--release`` runs were not made, and
``runs/signoff.csv`` was not written; the clone's tracked files were unchanged at the end.

It ended with every check passed, 27 of 27. Sign-off's lines::

   signoff 1.6d: lufira_hmr_2 (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: lufira_hmr_2_b (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 318 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: lufira_hmr_2_c (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 290 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lufira_hmr_2_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` found every figure of the three steppings equal to ``runs/signoff.csv``, and so to
run 2.1-R1's: setup at SS +33.5, +12.5 and +8.9 ps, and the rest of the README's targets
table. The own checks, from ``make signoff``'s summary: at each stepping the netlist's
equivalence with the synthesized netlist (the final netlist at A, the ECO netlist at B and
C), sign-off, scan shift, reset four-state, SLVT share, floorplan, views and pin order
passed and the clock report was written, 9 of 9 at each.

The five routed DEFs, SHA-256, equal run 2.1-R1's byte for byte:

.. list-table::
   :header-rows: 1

   * - DEF
     - SHA-256
   * - Stepping A, final
     - bdd4310049ea2c85...
   * - Stepping B, round 1
     - 34e3729a16819c04...
   * - Stepping B, round 2
     - baaa374199a0ee83...
   * - Stepping C, round 1
     - 62b9948f57aff892...
   * - Stepping C, round 2
     - 2e4f8408090025b8...

What failed or went unchecked in run 2.1-H1: nothing failed. Not run in it: the
``--release`` runs, ``make mutant-proofs``, the walk model (``make model``) and the walker
region experiment, none of which ``make signoff`` runs; CI's test command ran separately on
the commit that adds this record. Sign-off's notes stand as in run 2.1-R1: the RTL
comparison rests 91 of 40,888 compare points on 20,000 random cycles and compares with
``scan_en`` held low, and the macro views are typical-only.

Open
----

Release 2.1 is signed off and released at its three steppings on run 2.1-R1, and run 2.1-H1
built it again from the head after the release. Stepping C's
margin is +8.9 ps at SS, on the LIST macro's chains into the walker, which already hold SLVT
cells. Release 2.0's weak points stand, as the Lufira-HMR release notes list them (Release
2.1, Open weak points).
