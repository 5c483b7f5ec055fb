Release 2.2
===========

Release 2.2 answers the non-posted requests that release 2.1 drops, IORd, IOWr, the four
configuration requests and the three AtomicOps, with one Cpl of Status Unsupported Request
(Lufira-HMR interface, Unsupported requests). It is made as a metal-only ECO on release
2.1's three routed databases, with the spare cells that release 2.0 placed. The ECO keeps
every cell, fill cell and power-grid shape of its base, reconnects 85 spares and reroutes
165 nets, and its netlist is proved equivalent to the patched RTL's at all three steppings.
It misses setup at every stepping, by 182.3, 203.9 and 224.8 ps at steppings A, B and C on
sign-off's extraction in run 2.2-R1, because the decode has to stand on the RX inputs ahead
of the header slots, so release 2.2 is not signed off and the three steppings stay at
release 2.1.

The patches and the bench
-------------------------

Release 2.1's ``rtl/``, ``tb/``, ``design.json``, constraints and scripts stay as they are,
so make still builds release 2.1's databases (``make signoff-2.1``). ``make
release22-sources`` copies ``rtl/`` and ``tb/`` to ``build/release22/src``, applies
``eco/rtl.patch`` and ``eco/tb.patch`` and writes release 2.2's design file,
``build/release22/design.json``, with ``scripts/release22_design.py``. That file names the
patched RTL, reference model and bench, and changes the windows run to
``+test=windows,unsupported`` (``eco/bench_plusargs.txt``), since sign-off takes at most 12
bench runs and release 2.1 has 12.

The RTL patch decodes the requests at the RX port's start-beat decode, ahead of the slot
registers, marks them as reads and as register accesses, and rewrites the header bits that
the classifier reads, so that the read gives Lower Address 0 and the Byte Count of the
table. The classifier closes the bank and data windows to a read with the register bit, so
that the unchanged priority gives the failed entry, line 0 and no walk. The bench patch
adds the ``unsupported`` test: every Fmt and Type at ten Lengths (2,480 TLPs, of which
exactly 26 forms get UR), every legal form at 24 places inside and outside every window and
with the configuration flag set, the J1 cases of the review, payload across two beats,
headers in later beats, the malformed cases not checked, latency, the TX slot, credits,
mixed traffic under backpressure and resets. It turns the windows run's CfgRd0 (tag 5,
0x8000_0000) into a UR check.

On the patched RTL all 12 runs pass in the simulator and in sign-off's bench. On release
2.1's RTL the windows run fails ("CfgRd0 of tag 5: read 11987 got no completion", then the
watchdog). Mutants and coverage of the patched copies run in CI (``make bench-22-ci``). CI's
figures are in `CI of the head`_ below.

A weakness of release 2.1's bench was found while writing the new test and is not mended,
since the locked bench stays as it is: in ``resets`` and ``credits``, the first-transfer
checks after a requested reset return at once and so check the reset before the intended
one. The new test waits for ``rst_n`` to fall.

The bases and their check
-------------------------

Each stepping's base is its release 2.1 routed database, rebuilt from committed files:
stepping A's final layout (``build/final``), stepping B's round 2 (``build/eco/round2``) and
stepping C's round 2 (``build/eco-c/round2``). ``make release22-bases`` compares their DEFs
with run 2.1-R1's SHA-256 in ``eco/base.sha256``, and each ECO checks its own base again
before it starts. The bases rebuilt from commit 413803e gave bdd43100..., baaa3741... and
2e4f8408..., equal to run 2.1-R1's. ``make release22-bases-bad`` moves one cell in a copy
of stepping B's DEF and runs the same comparison, which stops::

    build/final/6_final.def: OK
    build/eco/round2/6_final.def: FAILED
    build/eco-c/round2/6_final.def: OK
    sha256sum: WARNING: 1 computed checksum did NOT match
    the base check stopped on the changed DEF, as expected

The ECO stage
-------------

``flow/eco_metal.tcl`` runs on each base with that stepping's functional SDC.
``scripts/metal_eco_plan.py`` reads the base DEF and its spare list, finds the nets to tap
(the RX inputs, the header slots' kind-bit inputs, the window-enable flops' outputs and the
head register's register bit) and assigns each gate of the change to a free spare of a
fitting master, nearest to its inputs and loads, in four sweeps. A function that no spare
gives directly takes a second spare, an inverter. The stage then creates the new nets,
reconnects the spares' pins and the moved loads, routes the changed nets globally and in
detail with the fill in place, and checks that the routing has no violation, no antenna
violation, every cell in its place with its master and orientation, and every shape of the
grid on V7 to M9 unchanged. It fails on any of these. A layout that misses timing is kept,
so that its records stay and sign-off judges it.

The same plan came out at the three steppings, since their spares and tapped nets are the
same. Its record is ``runs/release-2.2-eco-a-cells.csv`` (and ``-b``, ``-c``), one row for
each gate with its function, spare, master, place, inputs, output and the loads it takes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Each stepping
   * - Gates of the change
     - 76, on 85 spares (9 with an inverter behind)
   * - Loads moved onto the ECO's nets
     - 73
   * - Pins reconnected
     - 354
   * - Nets rerouted (the flow's count)
     - 165: 80 with changed pins, 85 new
   * - Routing and antenna violations
     - 0 and 0
   * - Cells added, removed, moved or changed; grid shapes changed
     - 0; 0

Spares used and left, by kind and region (``runs/release-2.2-eco-a-spares.txt``)::

    region             inverter  buffer  nand2   nor2  and_or  and_or_inv   mux   flop    tie   total
    band                   2/48    0/25  14/36   8/42    4/21        7/43  7/43   0/13   0/25  42/296
    list_walker            4/16     1/9   4/16   3/17     2/8        2/18  4/16    0/5   0/10  20/115
    classifier             4/10     0/7    5/9   4/10     2/5        4/10  4/10    0/3    0/7   23/71
    completion_builder     0/18     0/9   0/18   0/18     0/9        0/18  0/18    0/5    0/9   0/122
    all                   10/92    1/50  23/79  15/87    8/43       13/89 15/87   0/26   0/51  85/604

No flop and no tie cell is used. ``doc/images/release-2.2-a.png`` (``make
release22-picture``) shows stepping A with the ECO's cells and nets highlighted: all of them
lie in the west third of the logic band, between the RX pins and the header slots.

Timing
------

The flow's timing of each ECO, at its own extraction (``runs/release-2.2-eco-a-summary.txt``
and ``-b``, ``-c``), in ps:

.. list-table::
   :header-rows: 1

   * - Stepping
     - Setup WNS at SS, base -> ECO
     - Setup TNS at SS, ECO
     - Hold WNS at SS, FF (unchanged)
     - Worst setup, hold through the ECO's cells
   * - A, 1.000 ns
     - +26.5 -> -212.3
     - -5,621.7
     - +40.9, +12.6
     - -212.3, +53.8
   * - B, 0.962 ns
     - +10.6 -> -236.0
     - -10,931.7
     - +40.9, +12.6
     - -236.0, +53.7
   * - C, 0.926 ns
     - +9.8 -> -252.0
     - -16,047.0
     - +40.7, +12.6
     - -252.0, +56.8

The worst path at stepping A (``runs/release-2.2-eco-a-worst-path.txt``)::

    Startpoint: rx_tuser[0] (input port clocked by core_clk)
    Endpoint: u_front.u_rx_port.head_q[2]$_SDFF_PP0_
                          400.0  711.9 ^ input external delay
         5   20.6   90.8   66.1  780.0 ^ hold23989/Y (BUFx4_ASAP7_75t_R)
         2    7.8   99.1   88.0  868.1 v spare_band_09_05/Y (NOR2x1_ASAP7_75t_R)
         1    7.2  127.3   92.0  960.1 ^ spare_band_10_08/Y (AOI21x1_ASAP7_75t_R)
         1    6.6   93.5   82.8 1042.9 v spare_band_09_08/Y (OAI21x1_ASAP7_75t_R)
         1    2.8   65.4   53.9 1096.9 ^ spare_band_10_05/Y (NOR2x1_ASAP7_75t_R)
         1    2.5   49.9   42.0 1138.9 v spare_classifier_01_09/Y (AOI22x1_ASAP7_75t_R)
         2    3.1   59.8   49.6 1188.5 ^ spare_list_walker_00_03/Y (NAND2x1_ASAP7_75t_R)
         3    6.9  112.0   78.6 1267.2 ^ spare_classifier_01_07/Y (AO21x1_ASAP7_75t_R)
         3    1.9   33.0   56.5 1323.7 ^ _076590_/Y (AO32x1_ASAP7_75t_L)
         1    8.0  105.1   75.4 1399.0 ^ _086404_/Y (AO32x1_ASAP7_75t_L)
                                1403.1   data arrival time
                                1190.8   data required time
                                -212.3   slack (VIOLATED)

Cause
~~~~~

Sign-off's timing of stepping A in run 2.2-R1 finds 113 of 27,370 endpoints short, worst
-182.3 ps, in two groups (the worst 120 paths, grouped by ``scripts/group_paths.py``; the
worst 20 are in ``runs/release-2.2-signoff-paths-a.txt``):

.. list-table::
   :header-rows: 1

   * - Start and end
     - Endpoints
     - Worst slack (ps)
   * - RX inputs into the head register and the two header slots (``head_q``,
       ``header_q``), through the decode on the spares
     - 22
     - -182.3
   * - The head register's register bit (``head_q[0]``) through the gated window enables
       into the walker queue (``queue_entry``, ``queue_context``, ``queue_context_select``,
       ``queue_walk``) and the classifier's write and continuation registers
     - 90
     - -61.4

The plan meant the classifier to decode the requests again from the header that it
already holds, but synthesis removed the head register's Type and Fmt flops, and those of
the header slots, because nothing read them. No flop of the layout carries the Type past
the slot registers, and no flop may be added or used, so the whole decode of Fmt, Type and
Length stands on the RX inputs, in series with the header slots' existing input
multiplexers. An RX input arrives 711.9 ps after the edge at stepping A (the west-edge
budget of 400 ps on the port register's clock latency), and these paths had 26.5 ps of
slack at stepping A, 10.6 ps at B and 9.8 ps at C before the change. The decode needs at
least 35 gates in 6 levels (Length equal to 1, 2, 4 or 8 over ten bits, and the seven Types
under two Fmt bits). The spares are RVT x1 cells at fixed places: the RX inputs enter at
x = 2 to 5 um and the header slots' multiplexers lie at x = 20 to 40 um, y = 68 to 87 um,
where one cluster of 12 spares lies within 20 um. The chain above spends 487 ps in seven
spares and their wires.

The second group is the window gate itself. The window enables are configuration flops,
but the bit that closes them is the head register's, so each of the 15 enables now waits
for ``head_q[0]`` through a spare buffer and a spare NAND2 (with a spare inverter where the
enable flop has no true output in use) placed near the enable's loads. The window compare
into the walker queue, which began stepping C's rounds 2.1 ps from failing (design review,
J2), thus starts from a flop's output plus three spare cells and their wires, and misses by
up to 61.4 ps at stepping A.

Three attempts
~~~~~~~~~~~~~~

Three plans were timed in the flow, each on the three bases, with every routing check
passing and no cell changed. The first two were made with earlier versions of
``scripts/metal_eco_plan.py``, which the head does not keep. Setup WNS at SS in ps:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spares, nets rerouted
     - A
     - B
     - C
   * - 1: the whole decode and the header rewrite on the RX inputs, taps behind the hold
       buffers
     - 68, n/a
     - -480.6
     - n/a
     - n/a
   * - 2: the full decode only for the two kind bits, the header rewrite keyed on Type bits
       3 to 1 alone, gates of two spares where none fits
     - 78, 157
     - -159.7
     - -241.3
     - -262.8
   * - 3: the decode rebalanced to six levels from the port nets (the head's plan)
     - 85, 165
     - -212.3
     - -236.0
     - -252.0

A variant of attempt 3 that tapped the first buffer of each RX input gave -226.8 at A and
-241.4 at C. No attempt came within 150 ps. Taking the decode into the classifier instead
would put it on ``read_start``, which has 129 ps of slack at stepping C from ``head_q[2]``,
and would still need the Type that no flop holds. A release that may add cells can keep
the Type in the header slots and the head register (five flops each, or one locked and one
unsupported bit) and decode it behind them; this one cannot, so the three steppings stay
at release 2.1 and release 2.2 is listed as open with these figures.

Run 2.2-D1
----------

The ECO was first made on release 2.1's bases rebuilt from commit 413803e, in a working
copy whose ECO scripts are those of commit 96f25f1, with the three ECOs side by side on 4
threads each (75 to 110 s each). The three ECO netlists were each proved equivalent to the
patched RTL's synthesis, ``scan_en`` held low, in 77 to 81 s. Sign-off of
``lufira_hmr_22`` then ran with release 2.1's bench in the design file, since the bench patch
did not exist yet. It failed as the design review's J3 predicts: the windows run, in RTL
and in gate-level simulation of both netlists, saw a completion for the CfgRd0 that
release 2.1's bench expects dropped. The same run showed ``frozen`` passing 10 of 10 items
with ``base_layers``, ``equiv`` and ``rtl`` passing against the patched copies, and setup
at -182.3 ps. Sign-off also counts at most 12 bench runs, so the new test joins the windows
run.

Run 2.2-P1
----------

The first clean ``make signoff`` of commit c47b89c rebuilt the three bases equal to run
2.1-R1's, saw the base check stop on the damaged copy, synthesized the patched copies and
made the three ECOs, whose DEFs came out equal to run 2.2-D1's byte for byte. Its three
sign-off runs stopped at their options (``-j`` with no value), because release22.mk
expanded the sign-off command where it is read, before ``SIGNOFF_JOBS`` is set. The other 24
own checks passed. Commit af8537b mends the rule.

Run 2.2-R1
----------

A clean clone of commit af8537b beside the locked files, ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 20:24:52 UTC. It rebuilt
release 2.1's three layouts, with DEFs equal to run 2.1-R1's (bdd43100..., baaa3741...,
2e4f8408...), saw the base check stop on the damaged copy, synthesized the patched copies,
made the three ECOs (DEFs efb49ba1..., b08cfa6c..., aaad46bb..., equal to runs 2.2-D1's and
2.2-P1's), and signed off the three levels with every own check. Each ``signoff run
--release`` ran beside it on 7 threads, with an output folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A, 1.000 ns
     - Stepping B, 0.962 ns
     - Stepping C, 0.926 ns
   * - Sign-off
     - FAIL, 28 passed, failed ``slack``
     - FAIL, 28 passed, failed ``slack``
     - FAIL, 28 passed, failed ``slack``
   * - ``--release``
     - FAIL, 29 passed (``record`` 19 of 19), failed ``slack``
     - FAIL, 29 passed (``record`` 19 of 19), failed ``slack``
     - FAIL, 29 passed (``record`` 19 of 19), failed ``slack``
   * - Own checks
     - 8 of 9, all but sign-off
     - 8 of 9, all but sign-off
     - 8 of 9, all but sign-off
   * - Setup WNS at SS (release 2.1)
     - -182.3 ps (+33.5)
     - -203.9 ps (+12.5)
     - -224.8 ps (+8.9)
   * - Endpoints short, TNS
     - 113, -3.708 ns
     - 152, -8.416 ns
     - 167, -13.84 ns
   * - Hold WNS at SS, FF (release 2.1)
     - +42.0, +12.0 ps (the same)
     - +42.0, +12.0 ps (the same)
     - +41.7, +12.1 ps (the same)
   * - ``frozen`` against the stepping's release 2.1 DEF
     - 10 of 10; 0 cells added, removed, moved or resized
     - 10 of 10; the same
     - 10 of 10; the same
   * - ``nets_rerouted`` (sign-off's count)
     - 173
     - 174
     - 175
   * - Equivalence with the patched synthesis, ``scan_en`` low
     - equivalent, 44 s
     - equivalent, 51 s
     - equivalent, 45 s
   * - Power at TT (release 2.1)
     - 169.2 mW (169.2)
     - 172.7 mW (172.7)
     - 176.3 mW (176.3)
   * - Static IR drop, worst rail (release 2.1)
     - 1.175% (1.175%)
     - 1.205% (1.205%)
     - 1.235% (1.235%)
   * - SLVT share
     - 0.00%
     - 0.06%
     - 0.61%
   * - Bench, mutants, coverage
     - 12 runs pass; mutants and control mutants 100%; lines 100%, branches 98.6%
     - the same
     - the same
   * - Routed DEF
     - efb49ba1...
     - b08cfa6c...
     - aaad46bb...

The make took 101 min 18 s of wall time, of which the three bases took under 17 min and
the three sign-off runs with their own checks the rest. Sign-off counts 8 to 10 more
rerouted nets than the flow's 165, which are only the nets that the ECO changed; which
further nets the router rewired was not listed.

Sign-off's lines of stepping A::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.18234 ns (at least 0), rx_tuser[0] to
            u_front.u_rx_port.head_q[2]$_SDFF_PP0_/D; 113 of 27370 endpoints miss, by 3.708 ns in all
    SIGNOFF FAIL lufira_hmr_22 (not signed off): 28 passed; failed: slack; not applicable:
    antenna, rebuilt, levels, faults, record

Stepping B's and stepping C's sign-off lines::

    fail setup/func/SS: -0.20393 ns (at least 0), rx_tuser[0] to
    u_front.u_rx_port.head_q[2]$_SDFF_PP0_/D; 152 of 27370 endpoints miss, by 8.416 ns in all
    SIGNOFF FAIL lufira_hmr_22_b (not signed off): 28 passed; failed: slack
    fail setup/func/SS: -0.22479 ns (at least 0), rx_tuser[0] to
    u_front.u_rx_port.head_q[2]$_SDFF_PP0_/D; 167 of 27370 endpoints miss, by 13.84 ns in all
    SIGNOFF FAIL lufira_hmr_22_c (not signed off): 28 passed; failed: slack

``--record`` wrote the three levels' figures into ``runs/signoff.csv``. Not run: no ECO
was tried that adds or resizes cells, which release 2.2 rules out, and no sign-off of
release 2.1's levels ran on this build (run 2.1-H1 is the last).

CI of the head
--------------

``.ci/run`` on a clean clone of commit c47b89c passed in 12 min 12 s on 8 threads. Release
2.2's part of it, ``make bench-22-ci``, passed lock, design, bench (15 of 15 items),
coverage and mutants: every mutant and every control mutant killed, 100% of lines and 98.6%
of branches, ``cpld_rate_pct`` 100, ``inorder_rate_pct`` 100 and a read latency of 10
cycles; ``make release22-equivalence`` proved the patched netlist equal to the patched RTL
in 17 s. ``.ci/run`` on a clean clone of commit 32b9b15, which adds only records and
documents to af8537b, passed in 13 min 11 s on 8 threads.
