Release 1.1
===========

Release 1.1 completes an SGL read that runs on into data blocks that continue it in host
memory (Lufira-HMR interface, List walk, Runs and crossings), and adds spare cells for later
metal-only changes. Its RTL and bench are release 1.0's with the patches in ``eco/``
applied to a copy under ``build/release-1.1``.

Why stepping A is laid out anew
-------------------------------

The change was first to go into release 1.0's routed database as a functional patch that
touches at most 5% of its cells, counted as stepping B's figure is: 2,896 of release 1.0's
57,937 standard cells. It does not fit, for two reasons.

- The change itself adds 2,312 cells and 164 flops to the synthesized netlist (45,413 to
  47,725 cells, 11,601 to 11,765 flops), which is 80% of the budget before any removed gate
  or changed cone is counted. Most of it is the exact 64-bit continuation test of the four
  SGL slots and the carried end (about 1,170 cells).
- Synthesis maps the flat netlist as a whole, so the new netlist differs in structure far
  from the change. ``make r11-patch-size`` compares the two synthesized netlists by
  normalised structure, simulation, truth tables and decision diagrams, and reuses only nets
  that it proves equal to a net of release 1.0. It found 6,571 of 26,715 endpoints changed
  and 18,505 gates to add, against 2,896 cells (10 min 45 s, 600 s of proofs). A trial of
  the whole patch method on a small test change outside the repository (12 flops added, one
  removed, one clock gate added) was proved equivalent by the equivalence checker, but
  touched 29,310 cells, 50.6% of the block, for the same reason.

Stepping A of release 1.1 is therefore laid out by the flow from the new RTL on release
1.0's floorplan: ``flow/floorplan_keep.tcl`` takes the die from release 1.0's scan DEF, and
the macro, pin and grid scripts then give release 1.0's macros, pins and power grid. The
``[frozen]`` section of ``signoff/lufira_hmr_11.toml`` holds the ports, pin shapes, pin
order, outline and every shape on V7, M8, V8 and M9 against release 1.0's routed DEF. The
spare cells are then placed with every other cell locked and their tie nets routed
incrementally (``flow/eco_spares.tcl``, ``flow/eco_route.tcl``), and stepping B's timing ECO
rounds run on that layout by the same script as in release 1.0.

Run R4
------

Run R4 is the closing run of release 1.1. It was made on one clean clone of commit b972834
beside the locked limits (so that sign-off's ``lock`` line compares them), with ``build/``
linked to an empty folder under /var/cache, and with the thread count pinned. Commit b972834
differs from the sources of R3 and R3b in comments, a script's report wording and run-record
rows only. The release commit adds only records and documents to it. Steps, with their wall
times:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
   * - 1
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``: release 1.0's synthesis, scan floorplan
       and stepping A to its routed views; release 1.1's sources, synthesis, layout, spares,
       stepping B rounds 1 and 2 and the views of both steppings (together about 15 min 30 s);
       stepping A's sign-off and own checks (about 20 min 30 s); stepping B's sign-off and own
       checks (about 22 min)
     - 57 min 51 s
   * - 2
     - ``signoff run signoff/lufira_hmr_11.toml --release -j 7 --out build/signoff/release-a-11``,
       started once step 1 had written stepping A's figures, beside step 1's stepping B runs
     - 22 min 0 s
   * - 3
     - ``signoff run signoff/lufira_hmr_11_b.toml --release -j 7 --out build/signoff/release-b-11``,
       started once step 1 had ended, beside step 2's last minutes
     - 19 min 50 s

With 8 and 7 threads side by side, about 15 threads ran at once on the 15 cores; the
largest single process of step 1 held 13.4 GB. From the start of step 1 to the end of step
3 took 78 min.

The routed DEFs are byte for byte those of R3 (SHA-256):

.. list-table::
   :header-rows: 1

   * - DEF
     - R4
     - R3
   * - Release 1.1 stepping A, ``build/release-1.1/final/6_final.def``
     - 5aa26041...
     - 5aa26041..., equal
   * - Release 1.1 stepping B, ``build/release-1.1/eco/round2/6_final.def``
     - f63de9b5...
     - f63de9b5..., equal
   * - Release 1.0 stepping A, ``build/flow/6_final.def`` (``[frozen]``'s start)
     - 849a4692...
     - 849a4692... (R3b), equal

Every figure that sign-off recorded equals R3's and R3b's, so ``--record`` wrote
``runs/signoff.csv`` again with no change, and ``make r11-pictures`` drew
``doc/images/routed_b_small.png`` and ``doc/images/release-1.1-spares.png`` again byte for
byte.

Step 1's table (``make signoff``, every check passed: 15 of 15)::

   stepping  check            verdict
   A-1.1     final-equivalence PASS
   A-1.1     signoff          PASS
   A-1.1     scan_shift       PASS
   A-1.1     reset_xcheck     PASS
   A-1.1     vt_share         PASS
   A-1.1     check_floorplan  PASS
   A-1.1     clock-report     written
   A-1.1     views            PASS
   B-1.1     eco-equivalence  PASS
   B-1.1     signoff          PASS
   B-1.1     scan_shift       PASS
   B-1.1     vt_share         PASS
   B-1.1     check_floorplan  PASS
   B-1.1     clock-report     written
   B-1.1     views            PASS

The own checks gave:

- final-equivalence: stepping A's final netlist against release 1.1's synthesized netlist,
  EQUIVALENT with ``scan_en`` held at 0; eco-equivalence: stepping B's round 2 netlist
  against the same synthesized netlist, EQUIVALENT.
- scan_shift: all 16 chains of both final netlists shift their pattern out after exactly 735
  or 736 edges.
- reset_xcheck: the four-state reset simulation of release 1.1's RTL passes.
- vt_share: SLVT is 0.00% of 64,714 standard cells at stepping A and 0.42% at stepping B,
  against 25%.
- check_floorplan: every item passes at both steppings (utilization 52.54%, aspect 1.600,
  halos, keep-outs, bank rows, pin sides and order, clock pin, layers, 16 chains of 735 to
  736 flops, ``scan_en`` reaching all 11,765 scan flops).
- clock-report: insertion at ``func_slow`` 287.6 ps mean (277.0 to 319.5), at ``func_fast``
  175.3 ps (161.4 to 190.5), both steppings.
- views: the abstract and both timing models of each stepping read back with every port
  and arc.

Sign-off of stepping A in step 1 (``build/signoff/release-1.1-a``), excerpt::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       8 of 8 items passed, 221 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=168.43 period_ns=1 setup_slack_ns=0.017105 hold_slack_ns=0.011639 ...
   SIGNOFF PASS lufira_hmr_11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off of stepping B in step 1 (``build/signoff/release-1.1-b``), excerpt::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       10 of 10 items passed, 300 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=171.92 period_ns=0.962 setup_slack_ns=0.020951 hold_slack_ns=0.01162 ... eco_touched_pct=0.57638
   SIGNOFF PASS lufira_hmr_11_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release bars of stepping A, step 2, excerpt::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       8 of 8 items passed, 260 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lufira_hmr_11: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release bars of stepping B, step 3, excerpt::

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       10 of 10 items passed, 238 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lufira_hmr_11_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the release runs ``record`` compares the figures with ``runs/signoff.csv`` as step 1 wrote
it, and passes. The notes of all four runs are those of R3: the sign-off DRC deck ran on
114 of the die's 570 windows; 30 mutants were set aside by sign-off's rule and redrawn; 91
of 38,356 compare points of the RTL comparison rest on 20,000 random cycles; paths, power
and drop that touch the three macro types are estimates on typical views. No release bar
failed where the ordinary run passed. The figures of both steppings are in the sections
Stepping A and Stepping B below, which R4 gives unchanged.

Runs R3 and R3b (earlier)
-------------------------

Run R3 was the first attempt at the closing run of release 1.1: one clean clone of commit
bc76e0b beside the locked limits, with ``build/`` linked to an empty folder, on 8 threads.
It was to run, one after another:

1. ``make signoff SIGNOFF_FLAGS=--record THREADS=8``: release 1.0's stepping A to its routed
   database, release 1.1's sources, synthesis and layout, the spares, the stepping B rounds,
   the views of both steppings, both sign-off runs and the own checks.
2. ``signoff run signoff/lufira_hmr_11.toml --release -j 8`` into its own ``--out``.
3. ``signoff run signoff/lufira_hmr_11_b.toml --release -j 8`` into its own ``--out``.

``make signoff`` took 41 min 52 s and ended with one of its 15 checks failed: stepping A's
sign-off gave SIGNOFF FAIL on ``frozen`` alone ("there is no file build/flow/6_final.def"),
because the chain had built release 1.0 only to its scan DEF, which the kept floorplan
reads, and never to the routed DEF that ``[frozen]`` compares with. The other 28 checks of
stepping A passed, and so did stepping B's sign-off (SIGNOFF PASS, 29 passed, ``lock`` and
``frozen`` among them) and every own check of both steppings. Commit 7d89cea makes
``make signoff`` and ``make signoff-a`` build release 1.0's routed views first. In the same
clone, pulled to 7d89cea, ``make signoff-a SIGNOFF_FLAGS=--record THREADS=8`` (run R3b) then
built release 1.0 to its routed views and ran stepping A's sign-off and own checks again on
the unchanged release 1.1 layout.

R3b took 19 min 43 s and gave SIGNOFF PASS for stepping A (29 passed; ``frozen`` 8 of 8,
``lock`` compared with the locked limits; not applicable: antenna, rebuilt, levels, faults,
record) and every row of its own table::

   stepping  check             verdict
   A-1.1     final-equivalence PASS
   A-1.1     signoff           PASS
   A-1.1     scan_shift        PASS
   A-1.1     reset_xcheck      PASS
   A-1.1     vt_share          PASS
   A-1.1     check_floorplan   PASS
   A-1.1     clock-report      written
   A-1.1     views             PASS

In R3 stepping B's rows were eco-equivalence, signoff, scan_shift, vt_share and
check_floorplan PASS, clock-report written and views PASS.

The release runs (steps 2 and 3) were not finished in R3: stepping B's was started after
R3b and stopped before its end, and stepping A's was not started. Run R4 made them, and one
clean ``make signoff`` of both steppings in a single run.

The routed DEFs of release 1.1 were byte for byte those of the development build (SHA-256
5aa26041... for stepping A and f63de9b5... for round 2), since every stage runs with a
pinned thread count. ``runs/signoff.csv`` holds the figures that R3 and R3b recorded, which
R4 wrote again unchanged.

Stepping A
~~~~~~~~~~

Layout on the kept floorplan (flow figures, routed and extracted, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Setup WNS, FF
     - Hold WNS, SS
     - Hold WNS, FF
   * - Routed, before the spares
     - +5.5
     - +241.7
     - +41.1
     - +12.6
   * - Final, with the spares
     - +5.5
     - +241.7
     - +41.1
     - +12.6

Sign-off's own extraction (R4, as R3) gives setup +17.1 ps at SS and hold +41.2 ps at SS and +11.6 ps at
FF. The starting utilization of the kept core is 52.54% (7,959 um2 of cells with scan flops
and 19,382 um2 of macros), against 51.99% in release 1.0, and the layout holds 64,714 placed
standard cells, 638 of them spares and 51 their tie cells. The 16 scan chains hold 735 or
736 flops each.

Spare cells
~~~~~~~~~~~

638 spare cells and 51 tie cells, 1.00% of the cells, in clusters of about 12 that share one
tie cell. Half of the clusters are spread on a grid over the logic band, the others sit
around the centroids of the list walker's, the classifier's and the completion builder's
cells, found by query. Every spare's inputs are tied low, its outputs are open, and the
gates are set do-not-touch. The kit has no multiplexer cell, so a multiplexer spare is an
AO22 with an inverter for the select. The spare flops (DFFHQNx1, no scan) have their data and
clock tied low. ``runs/release-1.1-spares.csv`` lists every spare by instance and place, and
``runs/release-1.1-spares-summary.txt`` counts them:

.. include:: release-1.1-spares-summary.txt
   :literal:

The spares were placed with every other cell locked, and no other cell moved. The incremental
route rerouted 49 nets, the spares' tie nets and the signal nets around them, with no
routing or antenna violation, and the setup and hold figures did not change.
``doc/images/release-1.1-spares.png`` shows the spares in green.

Stepping B
~~~~~~~~~~

The rounds start from stepping A's layout at 0.962 ns, where setup is -24.5 ps at the flow's
extraction (release 1.0 started at +0.3 ps). Round 1 sizes within RVT and LVT and leaves
-15.0 ps; it hands that on, since only the last round must meet timing (the script stopped
after round 1 before). Round 2 also offers SLVT and reaches +18.8 ps:

.. include:: release-1.1-eco-b-round2-summary.txt
   :literal:

Over both rounds 365 cells were touched, 0.56% of 64,714 (the budget is 3,235), and sign-off
counts ``eco_touched_pct`` 0.576 (365 resized, 8 moved). The cells are listed by instance in
``runs/release-1.1-eco-b-round1-cells.csv`` and ``runs/release-1.1-eco-b-round2-cells.csv``.
SLVT is 0.42% of the cells. Sign-off (R4, as R3) gives setup +21.0 ps at SS, above the +10
ps aimed for, and hold +41.1 ps at SS and +11.6 ps at FF.

Not done, and weak points
-------------------------

- Stepping A is not a patch of release 1.0's layout, so its placement, clock tree and
  routing are new. Only what ``[frozen]`` names is held to release 1.0.
- ``scripts/eco_cones.py`` stops its proofs at a time budget and counts the rest as changed,
  so 18,505 is an upper bound of what its method needs; the change's own 2,312 cells are
  below the budget alone only before the cones that it changes are counted.
- The cursor no longer moves on past a line whose last data entry ends inside a 64-byte
  line, so a list whose line-final blocks end there costs one further walk step per line
  for in-order reads. Keeping release 1.0's behaviour would need the end of the last entry
  for every context (12 registers of 64 bits).
- The gate-level bench runs on the synthesized and final netlists through sign-off's gate
  simulation only; no own gate-level run was made.
