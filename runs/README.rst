Lufira-HMR runs
===============

Each row is one run of the flow at ``core_clk`` = 1.000 ns, unless it names 0.962 ns or 0.926 ns. Setup is at the slow corner (SS,
0.63 V, 100 C) and hold at the worst of SS and FF, both in functional mode, in ps. Placement
rows use ideal clocks. Routed rows use the finishing step's own extraction. DRC is the
router's marker count, and area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - First placement, 8 contexts
     - before d789d11
     - Placement
     - +23.8
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - Walker rework, 8 contexts
     - d789d11
     - Placement
     - +49.9
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - 12 contexts
     - 808f184
     - Placement
     - +62.0
     - 0
     - +29.9
     - n/a
     - n/a
     - 7,674 (cells with scan flops)
   * - D4 (see route-macro-clocks.rst)
     - before 808f184
     - Final, 8 contexts
     - +26.3
     - 0
     - +7.8
     - 0
     - 0
     - n/a
   * - Full pass F1
     - 5cbf565
     - GDS and full sign-off
     - +48.6
     - 0
     - +9.7
     - 0
     - 0
     - 28,193 (with macros)
   * - Full pass F2, register-file straps (M5 only)
     - 66ad53f without its M7 straps
     - GDS, power and IR
     - +35.0
     - 0
     - +13.1
     - 0
     - 0
     - 28,194 (with macros)
   * - Full pass F3, register-file grid with own M7
     - fd8c041
     - GDS and full sign-off (sign-off slack)
     - +27.8
     - 0
     - +9.5
     - 0
     - 0
     - n/a
   * - Trial, core M7 at 5.4 um, 6 threads
     - 52c7c6b
     - GDS, power and IR
     - +50.2
     - 0
     - +13.2
     - 0
     - 0
     - 28,189 (with macros)
   * - Full pass F4, core M7 at 5.4 um
     - 52c7c6b
     - GDS and full sign-off (sign-off slack)
     - +53.0
     - 0
     - +11.6
     - 0
     - 0
     - n/a
   * - Port buffers held
     - c4bf7c5
     - GDS
     - +17.5
     - 0
     - +11.7
     - 0
     - 0
     - 28,301 (with macros)
   * - Full pass F5, macro clock taps
     - 62077f5
     - GDS and full sign-off
     - +32.1
     - 0
     - +10.5
     - 0
     - 0
     - see signoff-second-pass.rst
   * - Release R1, stepping A (see release-1.0.rst)
     - e7960fd
     - GDS, full sign-off and ``--release`` (sign-off slack)
     - +40.9
     - 0
     - +9.9
     - 0
     - 0
     - 8,760.3 (sign-off's cell area)
   * - Release R1, stepping B at 0.962 ns, ECO rounds 1 and 2
     - e7960fd
     - GDS, full sign-off and ``--release`` (sign-off slack)
     - +21.9
     - 0
     - +9.9
     - 0
     - 0
     - 8,760.5 (sign-off's cell area)
   * - Release R2, both steppings, record compared (see release-1.0.rst)
     - 341ed51
     - GDS and full sign-off of both (sign-off slack, A / B)
     - +40.9 / +21.9
     - 0
     - +9.9
     - 0
     - 0
     - as R1
   * - Release 1.1 trial, stepping A on release 1.0's floorplan, before the walk fixes
     - before 9ce828a (first RTL patch)
     - GDS (flow slack)
     - +38.8
     - 0
     - +12.8
     - 0
     - 0
     - 28,648 (design area)
   * - Release R4, release 1.1 stepping A (see release-1.1.rst)
     - b972834
     - GDS with spares, ``make signoff`` and ``--release``, both SIGNOFF PASS (sign-off slack)
     - +17.1
     - 0
     - +11.6
     - 0
     - 0
     - 9,396.0 (sign-off's cell area)
   * - Release R4, release 1.1 stepping B at 0.962 ns, ECO rounds 1 and 2
     - b972834
     - GDS, ``make signoff`` and ``--release``, both SIGNOFF PASS (sign-off slack)
     - +21.0
     - 0
     - +11.6
     - 0
     - 0
     - as stepping A, 365 cells changed
   * - Stepping C round 1 at 0.926 ns, from stepping B's last round (see release-1.2.rst)
     - dd48e69
     - ECO round to GDS (flow slack, from -17.2)
     - +18.6
     - 0
     - +12.6
     - 0
     - 0
     - 813 cells touched, 1,146 over B and C
   * - Run C1, stepping C sign-off (see release-1.2.rst)
     - dd48e69
     - ``make signoff-c``, all passed but ``record`` (sign-off slack)
     - +19.4
     - 0
     - +11.6
     - 0
     - 0
     - 9,396.5 (sign-off's cell area)
   * - Release R5, release 1.2, steppings A, B and C (see release-1.2.rst)
     - bf287ee
     - ``make signoff`` and ``--release`` of each, all SIGNOFF PASS (sign-off slack, A / B / C)
     - +17.1 / +21.0 / +19.4
     - 0
     - +11.6
     - 0
     - 0
     - 9,396.0 / as A / 9,396.5, routed DEFs equal to R4's and C1's
   * - Release 2.0 placement, stored end per context (see release-2.0.rst)
     - 6b8a0ac
     - Placement
     - +22.3
     - 0
     - +13.4
     - 0
     - n/a
     - 8,461 (cells with scan flops)
   * - Run 2.0-F1, release 2.0 first full pass (see release-2.0.rst)
     - ba4a687
     - GDS, full sign-off and own checks; sign-off FAIL on ``record`` alone (sign-off slack)
     - +33.5
     - 0
     - +12.0
     - 0
     - 0
     - 9,706.2 (sign-off's cell area)
   * - Run 2.0-F2, clean clone, ``--record`` (see release-2.0.rst)
     - 32ae265
     - ``make signoff``, SIGNOFF PASS, own checks 9 of 9 (sign-off slack); final DEF equal
       to 2.0-F1's
     - +33.5
     - 0
     - +12.0
     - 0
     - 0
     - 9,706.2 (sign-off's cell area)
   * - Run 2.0-F3, record compared (see release-2.0.rst)
     - 0338b6c
     - ``make signoff`` on 2.0-F1's build, SIGNOFF PASS (29 passed), own checks 9 of 9
     - +33.5
     - 0
     - +12.0
     - 0
     - 0
     - 9,706.2 (sign-off's cell area)
   * - Run 2.0-B1, stepping B at 0.962 ns, ECO rounds 1 and 2 (see release-2.0.rst)
     - 7097e99
     - ``make final-eco`` and ``make signoff-b``: sign-off FAIL on ``record`` alone (29
       passed, frozen 10 of 10, goals 7 of 7), own checks 8 of 8 besides it; 41 cells touched
     - +12.5
     - 0
     - +12.0
     - 0
     - 0
     - n/a
   * - Run 2.0-W1, walker held under the LIST macros (see release-2.0.rst)
     - f308ed8
     - Placement, ``make place-walker-region``
     - -44.1
     - -337.2
     - +7.1
     - 438 gcell directions
     - n/a
     - 29,346 (design area)
   * - Run 2.0-P1, clean clone of the stepping B sources (see release-2.0.rst)
     - 7600ec8
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, stopped during stepping A's
       sign-off once the bench changed; both steppings' layouts built, stepping A's final
       DEF equal to 2.0-F2's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Run 2.0-R1, closing run of release 2.0, steppings A and B (see release-2.0.rst)
     - 2b2b33b
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone: SIGNOFF PASS at
       both steppings, own checks 18 of 18; ``--release`` PASS at both. Figures of stepping A
       (stepping B: setup +12.5, hold +12.0, 41 cells touched)
     - +33.5
     - 0
     - +12.0
     - 0
     - 0
     - 9,706.2 (sign-off's cell area)
   * - Run 2.1-C1, stepping C at 0.926 ns, ECO rounds 1 and 2 on stepping B (see
       release-2.1.rst)
     - 4d499d3
     - ``make final-eco-c`` and ``make signoff-c``: sign-off FAIL on ``record`` alone (29
       passed, frozen 10 of 10, goals 7 of 7), own checks 8 of 8 besides it; 495 cells
       touched with stepping B's; steppings A and B rebuilt equal to 2.0-R1
     - +8.9
     - 0
     - +12.1
     - 0
     - 0
     - 9,705.2 (sign-off's cell area)
   * - Run 2.1-C2, stepping C's sign-off with the record written (see release-2.1.rst)
     - 75c37a4
     - ``make signoff-c SIGNOFF_FLAGS=--record``: SIGNOFF PASS (29 passed, frozen 10 of
       10, goals 7 of 7, record written), own checks 9 of 9; figures equal to 2.1-C1's
     - +8.9
     - 0
     - +12.1
     - 0
     - 0
     - 9,705.2 (sign-off's cell area)
   * - Run 2.1-P1, trial of the release run on a clean clone, steppings A, B and C (see
       release-2.1.rst)
     - dfcfb22
     - ``make signoff THREADS=8``, record compared: SIGNOFF PASS at the three steppings,
       own checks 27 of 27; the five routed DEFs equal to 2.0-R1's and 2.1-C1's. Figures of
       stepping C
     - +8.9
     - 0
     - +12.1
     - 0
     - 0
     - 9,705.2 (sign-off's cell area)
   * - Run 2.1-R1, closing run of release 2.1, steppings A, B and C (see release-2.1.rst)
     - 7293ed8
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone: SIGNOFF PASS at
       the three steppings, own checks 27 of 27; ``--release`` PASS at the three; the five
       routed DEFs equal to 2.0-R1's and 2.1-C1's. Figures of stepping C (stepping A: setup
       +33.5, hold +12.0; stepping B: setup +12.5, hold +12.0)
     - +8.9
     - 0
     - +12.1
     - 0
     - 0
     - 9,705.2 (sign-off's cell area)
   * - Run 2.1-H1, the head after release 2.1, steppings A, B and C (see release-2.1.rst)
     - f939917
     - ``make signoff THREADS=8`` from a clean clone, record compared: SIGNOFF PASS at the
       three steppings, own checks 27 of 27; the five routed DEFs equal to 2.1-R1's.
       Figures of stepping C (stepping A: setup +33.5, hold +12.0; stepping B: setup +12.5,
       hold +12.0)
     - +8.9
     - 0
     - +12.1
     - 0
     - 0
     - 9,705.2 (sign-off's cell area)
   * - Run 2.2-D1, release 2.2's ECO at steppings A, B and C on release 2.1's bases rebuilt
       from 413803e, and sign-off of ``lufira_hmr_22`` with release 2.1's bench (see
       release-2.2.rst)
     - 96f25f1 (ECO scripts), in a working copy
     - ECO routed with 0 violations, cells and grid unchanged, ECO netlists equivalent to
       the patched synthesis at A, B and C; SIGNOFF FAIL at A (23 passed; setup, and
       release 2.1's bench on the windows run, as expected). Figures of stepping A at
       sign-off's extraction (flow: A -212.3, B -236.0, C -252.0)
     - -182.3
     - -3,708
     - +12.0
     - 0
     - 0
     - 9,706.2 (sign-off's cell area)
   * - Run 2.2-P1, first clean ``make signoff`` of release 2.2 (see release-2.2.rst)
     - c47b89c
     - Bases equal to 2.1-R1's, ECO DEFs equal to 2.2-D1's; the three sign-off runs stopped
       at their options (a make fault), the other 24 own checks passed
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - Run 2.2-R1, clean ``make signoff`` of release 2.2, levels A22, B22 and C22 (see
       release-2.2.rst)
     - af8537b
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone, 101 min: bases
       equal to 2.1-R1's, ECO DEFs equal to 2.2-D1's; SIGNOFF FAIL at the three levels on
       ``slack`` alone (28 passed each), own checks 24 of 27 (all but the three sign-off
       runs); ``--release`` failing on ``slack`` alone. Figures of stepping C (A: -182.3,
       hold +12.0; B: -203.9, hold +12.0)
     - -224.8
     - -13,840
     - +12.1
     - 0
     - 0
     - 9,705.2 (sign-off's cell area)
   * - Run 2.3-X1, release 2.1's RTL with the macro check derate, three steppings (see
       release-2.3.rst)
     - a526d00, in a scratch clone
     - ``make eco-c THREADS=6``: flow setup A +28.4, B +10.0, C +9.5 after release 2.1's round
       settings; stepping C's sign-off timing (``--only slack,electrical``) +10.2, hold +11.3.
       Figures of stepping C at sign-off's extraction
     - +10.2
     - 0
     - +11.3
     - 0
     - 0
     - n/a
   * - Run 2.3-D1, release 2.3's mended RTL, three steppings (see release-2.3.rst)
     - 259e968, in a working copy
     - ``make eco-c THREADS=8``: flow setup A +27.9, B +10.2, C +7.2; sign-off timing of B
       +13.4 and C +12.3, hold +12.4; own checks by hand passed. Figures of stepping C at
       sign-off's extraction
     - +12.3
     - 0
     - +12.4
     - 0
     - 0
     - n/a
   * - Run 2.3-R1, closing run of release 2.3, steppings A, B and C (see release-2.3.rst)
     - 259e968
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean clone, 97 min: SIGNOFF
       PASS at A (28 passed), B and C (29 each), own checks 27 of 27, ``--release`` passing
       at the three; DEFs equal to 2.3-D1's. Figures of stepping C (A: +34.9, hold +12.4;
       B: +13.4, hold +12.4)
     - +12.3
     - 0
     - +12.4
     - 0
     - 0
     - 9,765.3 (sign-off's cell area)

Records
-------

The make targets named ``r11-*`` below, and ``eco-records`` where it names release 1.0's
files, are those of the commits that wrote the records (release 1.0 to 1.2); head builds
release 2.0's design at its three steppings, its ``eco-records`` writes release 2.0's
stepping B files and ``eco-c-records`` release 2.1's stepping C files.

- synth-sizing.rst: first cell count and the choice of ``N_CONTEXTS``.
- place-walker-paths.rst: the worst placed paths before and after the walker rework.
- route-macro-clocks.rst: first routed runs, macro clocks, pin access and the scan-enable tree.
- signoff-first-pass.rst: the first full sign-off and its failures.
- signoff-second-pass.rst: the register-file grid, port buffers, macro clock taps and the
  full sign-off that followed.
- eco-b.rst: the stepping B timing ECO, its rounds, figures by round and worst paths.
- eco-b-round1-cells.csv, eco-b-round2-cells.csv: the instances each ECO round touched, one
  row each with the kinds of change and the old and new master and place; and
  eco-b-round1-summary.txt, eco-b-round2-summary.txt: each round's figures before and
  after. Generated by ``flow/eco.tcl`` and copied by ``make eco-records``.
- eco-b-worst-paths-round1.txt, eco-b-worst-paths-round2.txt: the worst 20 setup paths of
  each round's sign-off timing, generated by ``scripts/group_paths.py``.
- release-1.0.rst: run R1, the closing run of both steppings for release 1.0, and run R2,
  which repeated ``make signoff`` on the release commit.
- release-1.0-worst-paths-a.txt, release-1.0-worst-paths-b.txt: the worst 20 setup paths of
  R1's sign-off timing of each stepping, generated by ``scripts/group_paths.py``.
- release-1.1.rst: why release 1.1's stepping A is laid out anew rather than patched, the
  spare cells, the stepping B rounds, run R4, the closing run of release 1.1, and the
  earlier runs R3 and R3b.
- release-1.1-spares.csv and release-1.1-spares-summary.txt: every spare cell by instance,
  kind and place, and their count by region, generated by ``flow/eco_spares.tcl``;
  release-1.1-eco-b-round1-cells.csv, release-1.1-eco-b-round2-cells.csv and the rounds'
  summaries, generated by ``flow/eco.tcl``. All copied by ``make r11-records``.
- release-1.1-eco-b-round1-worst-paths.txt, release-1.1-eco-b-round2-worst-paths.txt: the
  worst 20 setup paths of each stepping B round at the flow's extraction, grouped by
  ``scripts/group_paths.py``, copied by ``make r11-records``.
- release-1.2.rst: stepping C, its plan from the worst paths at 0.926 ns, round 1, run C1
  and the closing run of release 1.2.
- release-1.2-start-paths-a.txt, release-1.2-start-paths-b.txt: the worst 100 setup paths of
  steppings A and B at 0.926 ns on R4's sign-off extraction, grouped by
  ``scripts/group_paths.py``, written by ``make r11-c-start-paths``.
- release-1.2-eco-c-round1-cells.csv, release-1.2-eco-c-round1-summary.txt and
  release-1.2-eco-c-round1-worst-paths.txt: stepping C's round by instance, its figures
  before and after, and its grouped worst paths, generated by ``flow/eco.tcl`` and
  ``scripts/group_paths.py`` and copied by ``make r11-records``.
- signoff.csv: the sign-off figures of release 1.0's steppings, written on R1, of release
  1.1's, written on R3 and R3b and written again unchanged on R4 and R5, and of stepping C,
  written on R5, and of release 2.0's stepping A, written on run 2.0-F2, and written again
  with stepping B's on run 2.0-R1, by ``make signoff SIGNOFF_FLAGS=--record``, and of
  release 2.1's stepping C, written on run 2.1-C2 by ``make signoff-c
  SIGNOFF_FLAGS=--record``, and written again unchanged for the three steppings on run
  2.1-R1, the closing run of release 2.1, and of release 2.2's three levels, written on run 2.2-R1 by ``make signoff
  SIGNOFF_FLAGS=--record``.
- release-2.0.rst: release 2.0's trial synthesis, outline, pins, placement, the walker
  region experiment 2.0-W1, the first full pass 2.0-F1 and runs 2.0-F2 and 2.0-F3, stepping
  B with run 2.0-B1, the mutants of the extra draw and their proof, the in-order figure on
  release 1.1's walker, the lock lines of the earlier releases' commits, run 2.0-P1 and the
  closing run 2.0-R1.
- release-2.0-start-paths-b.txt: the worst 200 setup paths of stepping A at 0.962 ns on its
  sign-off extraction, grouped by ``scripts/group_paths.py``, written by ``make
  eco-start-paths``.
- release-2.0-eco-b-round1-cells.csv, release-2.0-eco-b-round2-cells.csv and each round's
  summary and worst paths: stepping B's rounds by instance, their figures before and after,
  and their grouped worst paths, generated by ``flow/eco.tcl`` and ``scripts/group_paths.py``
  and copied by ``make eco-records``.
- release-2.1.rst: stepping C of release 2.0's design at 0.926 ns, its start paths, rounds 1
  and 2, runs 2.1-C1 and 2.1-C2, the trial 2.1-P1, the mutant proofs' new run, the lock
  lines of the earlier releases' commits, the closing run 2.1-R1 and run 2.1-H1, which built
  release 2.1 again from the head after it.
- release-2.1-start-paths-c.txt: the worst 300 setup paths of stepping B at 0.926 ns on run
  2.0-R1's sign-off extraction, grouped by ``scripts/group_paths.py``, written by ``make
  eco-start-paths-c``.
- release-2.1-eco-c-round1-cells.csv, release-2.1-eco-c-round2-cells.csv and each round's
  summary and worst paths: stepping C's rounds by instance, their figures before and after,
  and their grouped worst paths, generated by ``flow/eco.tcl`` and ``scripts/group_paths.py``
  and copied by ``make eco-c-records``.
- release-2.0-spares.csv and release-2.0-spares-summary.txt: every spare cell and tie cell of
  release 2.0's layout, which releases 2.1 and 2.2 keep, by instance, master, kind, region
  and place, and their count by kind and region, generated by ``flow/eco_spares.tcl`` and
  copied by ``make spare-records``.
- release-2.2.rst: release 2.2's patches and bench, the bases and their check, the
  metal-only ECO stage, its timing and its cause, the three attempts, runs 2.2-D1 and 2.2-P1
  and the clean run 2.2-R1.
- release-2.2-eco-a-cells.csv, release-2.2-eco-a-spares.txt, release-2.2-eco-a-summary.txt
  and release-2.2-eco-a-worst-path.txt (and ``-b``, ``-c``): each stepping's ECO by gate and
  spare, the spares used and left by kind and region, the figures before and after, and the
  worst setup path through the ECO's cells, generated by ``scripts/metal_eco_plan.py`` and
  ``flow/eco_metal.tcl`` and copied by ``make release22-records``.
- release-2.2-signoff-paths-a.txt: the worst 20 setup paths of stepping A's level in run
  2.2-R1's sign-off timing, grouped by ``scripts/group_paths.py``, written by ``make
  worst-paths SIGNOFF_RUN=build/signoff/full-A22
  WORST_PATHS_NETLIST=build/release22/eco-A/6_final.v``.
- release-2.3.rst: release 2.3's faults and mends, the bench's new tests and their runs on
  release 2.1's RTL, runs 2.3-X1 and 2.3-D1, the start paths and rounds, and the closing run
  2.3-R1.
- release-2.3-start-paths-b.txt and release-2.3-start-paths-c.txt: stepping A at 0.962 ns and
  stepping B at 0.926 ns on run 2.3-R1's sign-off extractions, grouped by
  ``scripts/group_paths.py``, written by ``make eco-start-paths`` and ``make eco-start-paths-c``.
- release-2.3-eco-b-round1-cells.csv, release-2.3-eco-b-round2-cells.csv, the same for
  ``-eco-c-``, and each round's summary and worst paths: the rounds of steppings B and C by
  instance, their figures before and after and their grouped worst paths, generated by
  ``flow/eco.tcl`` and ``scripts/group_paths.py`` and copied by ``make eco-records`` and
  ``make eco-c-records``.
- release-2.3-spares.csv and release-2.3-spares-summary.txt: every spare cell and tie cell of
  release 2.3's layout, generated by ``flow/eco_spares.tcl`` and copied by ``make
  spare-records``.
- release-2.3-signoff-paths-c.txt: the worst 20 setup paths of stepping C in run 2.3-R1's
  sign-off timing, grouped by ``scripts/group_paths.py``, written by ``make worst-paths
  SIGNOFF_RUN=build/signoff/full-c WORST_PATHS_NETLIST=build/eco-c/round2/6_final.v``.
