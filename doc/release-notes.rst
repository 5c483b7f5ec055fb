Lufira-HMR release notes
========================

The releases of Lufira-HMR, newest first: what each one changed, what it closed, and the
figures of release 1.2, whose targets table the README no longer carries. Every figure names
the run that gave it; the run records in ``runs/`` hold the runs themselves
(``runs/README.rst``). How to rebuild each release from its commit is in the README,
Releases, and in `Rebuilding the earlier releases`_ below.

Release 2.3
-----------

Release 2.3 mends two faults of release 2.1's RTL and one of its constraints, and lays the
design out again from the mended RTL at steppings A (``core_clk`` at 1.000 ns), B (0.962 ns)
and C (0.926 ns). It is signed off and released on one clean build, run 2.3-R1 of commit
259e968 (``runs/release-2.3.rst``, Closing run 2.3-R1). The targets table with run 2.3-R1's
figures is in the README.

Changes in release 2.3
~~~~~~~~~~~~~~~~~~~~~~

- A read that waited in the walker's read queue while a register write of its context reset
  the cursor, or that was dropped from walk issue and issued again, no longer writes back a
  cursor and stored end found from the old list: each queue entry carries a write-back bit
  that the reset clears (Lufira-HMR design specification, List walker).
- A read that arrives as the full prefetch queue frees a place goes into the prefetch queue,
  not the ring, so a stream of one- and two-beat reads keeps one CplD beat per edge
  (Lufira-HMR design specification, Bank issue and tag ring).
- The macros' setup and hold checks carry the 10% derate as well as their delays, in both
  modes' SDCs.
- The RTL and bench changes are patches in ``eco/release23/`` that make applies to copies of
  ``rtl/`` and ``tb/`` under ``build/patched/src``, which stay as release 2.1 froze them.
  The bench patch adds the ``writeback`` test to the hazards run and the ``fullrate`` test
  to the latency,inorder run. ``make bench-before`` shows both runs failing on release 2.1's
  RTL.
- Synthesis, the stepping A layout and stepping B's and C's ECO rounds are redone from the
  mended RTL by release 2.1's scripts and settings. Floorplan, macros, pins, power grid,
  outline and round settings are unchanged.
- Release 2.2's make rules, ``flow/release22.mk``, are no longer part of the build. They
  stay in the tree and run at commit 06e85e0.

Closed in release 2.3
~~~~~~~~~~~~~~~~~~~~~

Figures from run 2.3-R1 on commit 259e968: the three steppings signed off with every own
check passing and ``--release`` passing, setup +34.9, +13.4 and +12.3 ps at SS and hold
+12.4 ps at FF with the macros' checks derated; stepping B within 0.05% and stepping C within
0.54% of stepping A's 65,690 cells over all rounds; a register write of a context during a
walk now gives every later read of it the new cursor, and a stream of reads keeps one CplD
beat per edge where the prefetch queue frees a place, each with a test that fails on release
2.1's RTL; the hand-off views of the three steppings, read back; the ECO records of the
rounds by instance, the start paths and the pictures.

Open weak points
~~~~~~~~~~~~~~~~

Release 2.3 keeps release 2.1's open weak points below, with its own figures, and adds the
first three:

- No drawn mutant falls on the mended lines. Two scratch copies of the mended RTL, one that
  clears the write-back bit only for reads not yet issued and one that also clears a read
  pushed in the pulse cycle, each fail the ``writeback`` test (``runs/release-2.3.rst``).
- The bench runs 12 contexts only, so the register-write case is not run with 4, and
  ``fullrate`` covers three stream shapes, not a random stream.
- Mutant draws other than the default (``--seed`` 5 and 9) leave eight survivors in code
  that release 2.3 does not change, with no better tests yet (``runs/release-2.3.rst``,
  Other mutant draws).
- Stepping C's margin is +12.3 ps and stepping B's +13.4 ps at SS, on the LIST macro's
  outputs into the walker's resolve registers.
- Sign-off's comparison of the RTL with the netlist rests 91 of its 40,900 compare points
  (walker registers' next states) on 64 random runs of 20,000 cycles, and compares with
  ``scan_en`` held low, as the project's own equivalence checks do.
- Macro paths, macro power and the static drop are estimates on the typical-only macro views.
- The walk model is small, the walker region experiment stops at placement, and the
  mutant-21 proof reads release 2.1's RTL in ``rtl/`` and was not run on release 2.3's walker.

Release 2.2 (not signed off)
----------------------------

Release 2.2 answers the non-posted requests that release 2.1 drops, IORd, IOWr, CfgRd0,
CfgWr0, CfgRd1, CfgWr1, FetchAdd, Swap and CAS of a legal Length, with one Cpl of Status
Unsupported Request (Lufira-HMR interface, Unsupported requests). It is made as a metal-only
ECO on release 2.1's three routed databases, with release 2.0's spare cells. Its RTL and bench
are patches in ``eco/`` that make applies to copies, and its levels are
``signoff/lufira_hmr_22.toml``, ``_22_b.toml`` and ``_22_c.toml``. It is not signed off and
not released: its ECO layouts miss setup at every stepping, so the three steppings stay at
release 2.1 (``runs/release-2.2.rst``).

Changes in release 2.2
~~~~~~~~~~~~~~~~~~~~~~

- The RTL patch ``eco/rtl.patch`` decodes the requests at the RX port's start beat, marks
  them as reads of no window, rewrites the header bits that give Lower Address 0 and the
  Byte Count of the table, and closes the bank and data windows in the classifier.
- The bench patch ``eco/tb.patch`` adds the ``unsupported`` test to the windows run and
  turns that run's CfgRd0 into a UR check. Release 2.2's design file is written by make
  beside the patched copies.
- ``flow/eco_metal.tcl`` with ``scripts/metal_eco_plan.py`` makes the ECO on each stepping's
  release 2.1 database: 85 spares reconnected, 165 nets rerouted on M2 to M7, every cell,
  fill cell and grid shape unchanged, checked by the stage itself and by sign-off's
  ``frozen`` check with ``base_layers``.
- ``make signoff`` signs off release 2.2. ``make signoff-2.1`` signs off release 2.1, whose
  scripts and files the head keeps unchanged.
- The integration guide points to release 2.0's spare list, ``runs/release-2.0-spares.csv``,
  which the later releases keep; it pointed to release 1.1's.
- The design review holds J1 to J4, the review of release 2.2's plan.

Open in release 2.2
~~~~~~~~~~~~~~~~~~~

- Setup misses at all three levels. The decode of Fmt, Type and Length has to stand on the
  RX inputs ahead of the header slots, because synthesis removed the Type and Fmt flops
  behind them, and no flop may be added or used. Three plans of the ECO missed by 160 to
  480 ps (``runs/release-2.2.rst``, Three attempts).
- A locked read (MRdLk) is still dropped, a stated deviation from PCIe, since no flop of the
  layout carries a locked bit (Lufira-HMR interface, Unsupported requests).
- The malformed cases that the block does not check (a 4DW I/O or configuration header, an
  unaligned AtomicOp, a TC other than 0) get UR.
- In release 2.1's bench, the ``resets`` and ``credits`` runs check their first transfer
  after the reset before the intended one, since their wait for a requested reset returns
  at once. The locked bench is not mended; release 2.2's new test waits for ``rst_n``.

Release 2.1
-----------

Release 2.1 is release 2.0's design at steppings A (``core_clk`` at 1.000 ns), B (0.962 ns)
and C (0.926 ns), signed off and released at the three steppings on one clean build, run
2.1-R1 of commit 7293ed8 (``runs/release-2.1.rst``, Closing run 2.1-R1). Its release commit,
dddae44, adds only records and documents to 7293ed8. The targets table with run 2.1-R1's
figures is in the README; the README's picture of stepping A is drawn from the final DEF
that runs 2.0-F1, 2.0-F2, 2.0-R1 and 2.1-R1 made the same byte for byte. Run 2.1-H1 built
release 2.1 again from commit f939917, which changes only documents and comments after the
release commit, with the same figures and DEFs (``runs/release-2.1.rst``, Run 2.1-H1).

Changes in release 2.1
~~~~~~~~~~~~~~~~~~~~~~

- Stepping C runs ``core_clk`` at 0.926 ns (1.08 GHz), in its own functional SDC
  (``constraints/lufira_hmr_func_c.sdc``) and sign-off configuration
  (``signoff/lufira_hmr_2_c.toml``). Two scripted ECO rounds on stepping B's round-2 routed
  database (``flow/eco.tcl``) close it: round 1 sized within RVT and LVT and gained only 1.9 ps
  in the flow's timing, and round 2 offered SLVT on the paths still short. No flop,
  clock-tree cell, pin or supply strap changes, so the latency, the LEF outline and the pin
  order stay as in steppings A and B (``runs/release-2.1.rst``).
- The bench and ``design.json`` are held by the locked files, equal to release 2.0's.
- The design review holds H1 to H3, the review of a hardware rule for LIST rewrites that was
  not adopted; the rule stays with software (Lufira-HMR design review, G6 and H1 to H3).
- Nothing else in the design changes: RTL, floorplan, macros, pins, power grid, outline,
  flops and clock tree are release 2.0's.

Closed in release 2.1
~~~~~~~~~~~~~~~~~~~~~

Figures from run 2.1-R1 on commit 7293ed8: stepping C at 0.926 ns, signed off with every own
check passing and ``--release`` passing, within 0.76% of stepping A's cells with stepping B's
counted, its ECO netlist proved equivalent with ``scan_en`` held low, hold met at SS and FF;
steppings A and B rebuilt byte for byte as in run 2.0-R1, signed off and released again on
the same build; the hand-off views of the three steppings, read back; the ECO record of
stepping C's rounds by instance (``runs/``), its start paths and its picture; the
integration guide for stepping C; the design review's rows H1 to H3, a change that was not
made; the run times of the mutant-21 proof in release 2.0's record.

Open weak points
~~~~~~~~~~~~~~~~

Release 2.1 keeps these open weak points, none of them a failing check:

- Stepping C's margin is +8.9 ps at SS, on the LIST macro's chains into the walker's
  registers, which already hold SLVT cells.
- Stepping B's margin is +12.5 ps at SS; its worst path is the LIST output into the walker's
  hit register, which the ECO closed with SLVT cells on 37 instances.
- Sign-off's comparison of the RTL with the netlist rests 91 of its 40,888 compare points
  (list walker registers) on 20,000 random cycles, and compares with ``scan_en`` held low;
  the project's own equivalence checks hold ``scan_en`` low as well, and the scan path is
  checked by the shift simulation of the 16 chains.
- Macro paths, macro power and the static drop are estimates on the macros' typical-only
  views (Lufira-HMR integration, Estimates).
- The walk model is small: two contexts and a three-line list (Lufira-HMR design
  specification, Walk model).
- The walker stands west of the LIST macros, where the placer puts it, not under them as the
  plan first drew it; the experiment that holds it under them stops at placement (no tree,
  routing or sign-off), only one region shape was tried, and why the ``tx_tready`` paths into
  the completion builder lost slack there was not traced.
- The proof of mutant 21 runs outside CI (about 20 minutes on one thread), treats X
  assignments in the RTL as 0 on both sides, and is a proof over the walker and tag tracker
  modules with the consumer of ``rd_fail_chunk`` checked in the flattened top, not over the
  whole block at once.

.. image:: images/release-2.1-c.png
   :width: 600px
   :alt: layout of stepping C, with the ECO cells of steppings B and C highlighted

Stepping C's layout after its second ECO round, drawn by ``make eco-c-picture`` with no wires
shown: stepping B's 41 cells, round 1's 68 and the 387 further cells of round 2 are
highlighted, each in a colour of its own; most stand in the walker's area of the logic band,
west of the middle.

Release 2.0
-----------

Release 2.0 is a new design, whose 12 list contexts each keep the end of the last data entry
at which the cursor moved on, so that reads that follow each list in order keep one CplD beat
per cycle, at steppings A (1.000 ns) and B (0.962 ns). It was signed off and released on run
2.0-R1 of commit 2b2b33b; its release commit, 23bde36, adds only records and documents to
2b2b33b. Its figures are in its run record (``runs/release-2.0.rst``).

Changes in release 2.0
~~~~~~~~~~~~~~~~~~~~~~

- Each list context keeps a stored end and a valid bit, written with its cursor, and the
  cursor moves on whenever a read ends at the line's last data entry, as in release 1.0. A
  first step carries the stored end, so that the next line's first entry that continues it
  shares its payload line (Lufira-HMR interface, Cursor and steps, and Stored end). Latency
  stays 10 cycles and 2 per further step.
- A LIST-window write or preload to a context's list must be followed by a register write to
  that context before its next read, or that read's result is undefined (Lufira-HMR
  interface, Ordering and shared resources; Lufira-HMR design review, G6).
- The outline grows to a core of 292.950 x 183.060 um and a die of 297.270 x 187.380 um.
  Every pin keeps its edge, order and layer, and the positions follow the new edges
  (``doc/pin_order_2.csv``).
- The bench's ``latency,inorder`` run prints ``FIGURE inorder_rate_pct``, and its ``walker`` run
  holds the cases of the design review's G1 to G6, E3 and E4.
- ``rtl/``, ``tb/`` and ``model/`` hold release 2.0 as plain files; release 1.1's patches are
  folded in.
- Stepping B runs ``core_clk`` at 0.962 ns. Two scripted ECO rounds on stepping A's routed
  database (``flow/eco.tcl``) resize 16 cells, of which one also moves, and change the
  threshold voltage of 25 more, 37 of the 41 to SLVT; no flop, clock-tree cell, pin or supply
  strap changes, so the latency, the LEF outline and the pin order stay as in stepping A
  (``runs/release-2.0.rst``, Stepping B).
- The walker's place is a recorded deviation from the plan's floorplan: the placer keeps it
  west of the LIST macros, and the committed experiment ``make place-walker-region``, which
  holds it under them, misses timing at placement (Lufira-HMR design specification,
  Floorplan).

Closed in release 2.0
~~~~~~~~~~~~~~~~~~~~~

Figures from run 2.0-R1 on commit 2b2b33b unless named: the specification of the stored end
and the review rows G1 to G8; the walk model with the stored end (``make model``); the RTL and
bench with every G case; the in-order figure at 100, and at 68.1 on release 1.1's walker; the
outline and the die goal; the walker region experiment, rebuilt from the repository (``make
place-walker-region``, run 2.0-W1: -44.1 ps at placement), and the plan's floorplan section
stating where the walker stands; the three survivors of the ``--seed 3`` draw: two killed by
new cases of the walker run, and the third (``a_end_q``'s reset value) proved equivalent at
the ports by ``make mutant-proofs``, which ``make mutant-proofs-bad`` sees fail on two changed
walkers (``runs/release-2.0.rst``, Bench, mutants and coverage).

.. image:: images/release-2.0-b.png
   :width: 600px
   :alt: layout of stepping B, with the ECO's cells highlighted

Stepping B's layout after its second ECO round, drawn by ``make eco-picture`` with no wires
shown: the 2 cells of round 1 and the 39 of round 2 are highlighted, each round in a colour
of its own; 39 of them stand between x 96 and 130 um in the logic band, one at x 173 um and
one by the east edge.

Release 1.2
-----------

Release 1.2 is release 1.1's design with a third stepping, C at 0.926 ns, signed off and
released on run R5 of commit bf287ee; its release commit, 6d4030a, adds only records and
documents to bf287ee (``runs/release-1.2.rst``).

Release 1.2 targets
~~~~~~~~~~~~~~~~~~~

Every figure in this table comes from one clean build, run R5 of the run records
(``runs/README.rst``, ``runs/release-1.2.rst``): ``make signoff SIGNOFF_FLAGS=--record`` on 8
threads on commit bf287ee, then ``signoff run --release`` of each stepping on that build.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Stepping A, 1.000 ns
     - Stepping B, 0.962 ns
     - Stepping C, 0.926 ns
   * - Sign-off
     - SIGNOFF PASS
     - PASS (29 passed; lock, frozen 8 of 8); ``--release`` PASS (30 passed, record compared)
     - PASS (29 passed; lock, frozen 10 of 10); ``--release`` PASS (30 passed, record compared)
     - PASS (29 passed; lock, frozen 10 of 10); ``--release`` PASS (30 passed, record compared)
   * - Setup WNS at SS
     - >= 0
     - +17.1 ps
     - +21.0 ps
     - +19.4 ps
   * - Hold WNS at SS, FF
     - >= 0
     - +41.2 ps, +11.6 ps
     - +41.1 ps, +11.6 ps
     - +40.4 ps, +11.6 ps
   * - ECO on stepping A's routed database
     - <= 5% of cells over all rounds
     - n/a
     - 2 rounds, 365 of 3,235 allowed cells (0.56% of 64,714); sign-off counts 0.576%
     - 1 round on stepping B's, 1,146 of 3,235 cells with B's (1.77%); sign-off counts 1.796%
   * - Throughput
     - 1 CplD beat per cycle
     - ``cpld_rate_pct`` = 100
     - 100 (the same RTL)
     - 100 (the same RTL)
   * - Latency
     - <= 10 cycles, +2 per list segment
     - 10 cycles, 2 per segment, 2 per crossing into a further line
     - the same (flops frozen)
     - the same (flops frozen)
   * - Cells
     - 48,000 planned
     - 47,523 without buffers and ties (47,725 with them)
     - the same netlist, 365 cells changed
     - the same netlist, 1,146 cells changed
   * - Die area
     - <= 54,100 um2 (limits' goal)
     - 54,082 um2 (292.8 x 184.7 um), release 1.0's outline
     - 54,082 um2
     - 54,082 um2
   * - Utilization, outline
     - 52%, about 1.6:1
     - 52.54%, core 288.5 x 180.4 um
     - frozen
     - frozen
   * - SLVT share
     - <= 25% of cells
     - 0%
     - 0.42%
     - 1.50%
   * - Static IR drop
     - <= 2% a rail
     - 1.229% (worst rail)
     - 1.260% (worst rail)
     - 1.291% (worst rail)
   * - Power, workload at TT
     - (reported)
     - 168.4 mW (140.7 mW macros)
     - 171.9 mW (143.0 mW macros)
     - 175.5 mW (145.5 mW macros)
   * - DRC, LVS, routing
     - clean
     - PASS
     - PASS
     - PASS
   * - Signal layers
     - M1 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
   * - Pin order
     - ``doc/pin_order.csv``
     - equal
     - equal
     - equal
   * - Clock insertion at SS, FF
     - (reported)
     - 287.6 ps, 175.3 ps, spread 42.5, 29.2 ps
     - the same tree, the same figures
     - the same tree, 287.8 ps, 175.4 ps, spread 42.1, 29.0 ps
   * - Spare cells
     - about 1%
     - 638 spares and 51 tie cells (1.00%)
     - the same
     - the same

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The files and make targets named here are those of release 1.2's commit.

- Stepping C runs ``core_clk`` at 0.926 ns (1.08 GHz). One ECO round on stepping B's routed
  database changes the Vt of 682 cells, resizes 131 and moves 8 (813 cells, 711 of them
  now SLVT), on the list walker's cones behind the LIST macros, where stepping A lacks 56.9 ps
  at 0.926 ns (``runs/release-1.2.rst``). Nothing else in the design changes.
- Stepping C has its own sign-off configuration (``signoff/lufira_hmr_11_c.toml``), constraints
  (``constraints/lufira_hmr_func_c.sdc``), hand-off views and round record in ``runs/``.
- ``make r11-pin-order`` compares the pin order of all three steppings with
  ``doc/pin_order.csv``.
- The design review records E1 to E4 of a stored-end change that would restore release
  1.0's in-order full rate. It was not made, because it does not fit the frozen outline's
  starting utilization band.

Release 1.1
-----------

Release 1.1 is release 1.0's design with a patch, at steppings A (1.000 ns) and B (0.962 ns),
signed off and released on run R4 of commit b972834; its release commit, 195ddbb, adds only
records and documents to b972834 (``runs/release-1.1.rst``).

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The files and make targets named here are those of release 1.1's commit.

- An SGL read that runs past its data block is completed through the run of blocks that
  continue each other in host memory, in the same list line at no extra cycle, and across
  list lines and chained segments at 2 cycles a crossing step (Lufira-HMR interface, Runs
  and crossings). A block that continues the one before it inside a 64-byte line shares
  that block's last payload line, which changes the PAYLOAD layout of such lists only
  (Lufira-HMR interface, Payload line mapping; Lufira-HMR integration, Release 1.1).
- A read that fails after its first chunk sends its whole chunks as CplDs and then one
  Completer Abort with the bytes not sent and lower address 0x00 (Lufira-HMR interface,
  Failed reads). At most four such reads wait for bank issue at once.
- The cursor moves on after a read that ends at a line's last data entry only when that end
  lies on a 64-byte boundary (Lufira-HMR interface, Cursor and steps).
- Context-indexed walker reads are defined for every context number, with assertions.
- The RTL and bench changes are patches in ``eco/`` that make applies to a copy. A patch of
  release 1.0's routed database would touch far more than 5% of its cells, so stepping A is
  laid out anew on release 1.0's floorplan, with outline, macros, pins, pin order and power
  grid held by sign-off's ``[frozen]`` check against release 1.0's routed DEF
  (``runs/release-1.1.rst``).
- 638 spare cells with 51 tie cells are placed near the list walker, the classifier and the
  completion builder and over the band, for later metal-only changes.
- The design review records D1 to D5 of the change's review and W1 to W3 of the new Murphi
  model of the walk (``model/walk.m``, in ``make model``).

Restriction of releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 and 1.2 keep full rate for in-order reads only when the last data entry of each
list line ends on a 64-byte boundary (the cursor rule), because the stored end did not fit
their frozen outline (Lufira-HMR interface, Cursor and steps; Lufira-HMR design review, E1).
Release 2.0 lifts that restriction.

Release 1.0
-----------

Release 1.0 is commit 341ed51, at steppings A (1.000 ns) and B (0.962 ns), closed on run R1
of commit e7960fd and built again by ``make signoff`` on run R2 of 341ed51
(``runs/release-1.0.rst``).

RTL freezes
-----------

Release 2.0's RTL is frozen at commit 6b8a0ac, whose RTL ``rtl/`` still holds: 12 list
contexts, 50,208 synthesized standard cells (49,975 without buffers and ties, 12,609 flops).
Its measured outline is a core of 292.950 x 183.060 um (53,627 um2, 5,425 sites by 678 rows)
and a die of 297.270 x 187.380 um (55,702 um2), committed in ``flow/config.tcl``. From the
freeze on, an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message and its run record. Release 2.0's locked limits hold this die
as the goal ``die_area_um2`` <= 55,720, for both steppings; release 2.1 adds stepping C on the
same RTL and die.

Release 1.0's RTL was frozen at commit 62077f5, and release 1.1's is that RTL with its patch,
on release 1.0's outline (a die of 292.842 x 184.680 um, 54,082 um2). Both stay in their
commits.

Rebuilding the earlier releases
-------------------------------

Each earlier release is rebuilt from its own commit in a clean clone, with ``build/`` linked
to an empty folder; the README's Releases table gives the commands. Today's locked files hold
the two limits files, the bench and ``design.json``, ten files in all. Beside them, the
``lock`` line of release 1.0's, 1.1's and 1.2's commits fails on six of the ten:
``design.json`` and the four bench files differ and ``signoff/lufira_hmr_2.limits.toml`` is
missing; release 2.0's release commit, 23bde36, passes ``lock`` (0 of 10 missing or
changed). This was checked with ``signoff lock`` and ``signoff run ... --only lock`` on a
clean clone of each commit; their other checks were not run in that test
(``runs/release-2.1.rst``, Lock lines of the earlier releases). With no locked files beside
the clone, ``lock`` has nothing to compare (``runs/release-2.0.rst``).

Beside the lock of release 1.2's time, release 1.0's ``lock`` line failed too, on release
1.1's bench patch and design file, which that commit lacks (checked on a lock rebuilt from
release 1.2's locked files, ``runs/release-2.0.rst``). Release 1.0's commit names a tag
``v1.0`` in its README, which the repository does not keep; the commit names the release.
