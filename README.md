# Lufira-HMR

**Release 2.1** is the latest release: release 2.0's design at steppings A (`core_clk` at
1.000 ns), B (0.962 ns, by a timing ECO on stepping A's routed database) and C (0.926 ns, by
timing ECO rounds on stepping B's routed database), signed off and released on one clean
build, run 2.1-R1 of commit 7293ed8. The release commit adds only records and documents to
that commit. All three steppings gave SIGNOFF PASS with every own check passing (27 of 27),
`signoff run --release` passed at all three on the same build, and the five routed DEFs equal
those of runs 2.0-R1 (steppings A and B) and 2.1-C1 (stepping C) byte for byte. Release 2.0,
steppings A and B of the same design, was released on run 2.0-R1 of commit 2b2b33b; its
figures are in its run record (`runs/release-2.0.rst`).

Lufira-HMR is the NVMe host-memory responder of a PCIe 5.0 storage exerciser: one flat
ASAP7 block that answers the SSD's memory reads and writes from on-chip banks, walks PRP
lists and SGL chains for data reads, checks completion entries and rings the CQ doorbell.
It has 18 SRAM macros and one clock, `core_clk`. The repository's head builds release 2.0's
design, whose 12 list contexts each keep the end of the last data entry at which the cursor
moved on, so that reads that follow each list in order keep one CplD beat per cycle, at
steppings A, B and C. The
specification is the Lufira-HMR design specification (`doc/plan.rst`), the ports and
registers are in the Lufira-HMR interface (`doc/interface.rst`), and the integration notes
in `doc/integration.rst`.

<img src="doc/images/release-2.0-a.png" width="600" alt="final layout of stepping A">

Final layout of stepping A, drawn by `make final-picture` from the final DEF (the same byte
for byte in runs 2.0-F1, 2.0-F2, 2.0-R1 and 2.1-R1) with only the M4 wires shown: the row of
twelve line-bank macros in the north, the completion-entry and tag macros along the south
edge, and the logic band between them, whose RX pins are on the west edge and TX pins on the
east edge.

<img src="doc/images/release-2.0-b.png" width="600" alt="layout of stepping B, with the ECO's cells highlighted">

Stepping B's layout after its second ECO round, drawn by `make eco-picture` with no wires
shown: the 2 cells of round 1 and the 39 of round 2 are highlighted, each round in a colour
of its own; 39 of them stand between x 96 and 130 um in the logic band, one at x 173 um and
one by the east edge.

<img src="doc/images/release-2.1-c.png" width="600" alt="layout of stepping C, with the ECO cells of steppings B and C highlighted">

Stepping C's layout after its second ECO round, drawn by `make eco-c-picture` with no wires
shown: stepping B's 41 cells, round 1's 68 and the 387 further cells of round 2 are
highlighted, each in a colour of its own; most stand in the walker's area of the logic band,
west of the middle.

## Release 2.1 targets

Every figure in this table comes from run 2.1-R1: a clean clone of commit 7293ed8 beside the
locked files, `build/` linked to an empty folder, `make signoff SIGNOFF_FLAGS=--record
THREADS=8` for the three steppings, then `signoff run --release` of each stepping on that
build (`runs/release-2.1.rst`, Closing run 2.1-R1). Times are sign-off's, setup at SS and hold
at the worst of SS and FF, functional mode. ECO cell counts and spare cells are the flow's
records of the same build, equal to the committed ones.

| Target | Specification | Stepping A, 1.000 ns | Stepping B, 0.962 ns | Stepping C, 0.926 ns |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS (28 passed; `lock` 3 of 3; `record` written) | PASS (29 passed; `lock` 2 of 2; `frozen` 10 of 10 against stepping A's final DEF; goals 7 of 7; `record` written) | PASS (29 passed; `lock` 2 of 2; `frozen` 10 of 10 against stepping A's final DEF; goals 7 of 7; `record` written) |
| `--release` | SIGNOFF PASS | PASS (29 passed; `record` 19 of 19 compared) | PASS (30 passed; `record` 20 of 20 compared) | PASS (30 passed; `record` 20 of 20 compared) |
| Own checks | all pass | 9 of 9: final netlist equivalence, sign-off, scan shift, reset four-state, SLVT share, floorplan, views and pin order pass, and the clock report is written | 9 of 9, the same rows, with the ECO netlist's equivalence | 9 of 9, the same rows, with the ECO netlist's equivalence |
| Setup WNS at SS | >= 0 | +33.5 ps | +12.5 ps | +8.9 ps |
| Hold WNS at SS, FF | >= 0 | +42.0 ps, +12.0 ps | +42.0 ps, +12.0 ps | +41.7 ps, +12.1 ps |
| ECO on the routed database | <= 5% of stepping A's 64,894 cells over all rounds of B and C (`eco_touched_pct`) | n/a | 2 rounds on stepping A's, 41 cells (16 resized, one of them moved, and 25 changed in Vt); `eco_touched_pct` 0.065 | 2 rounds on stepping B's, 68 and 404 cells; by all rounds with stepping B's, 495 distinct cells (0.76%); `eco_touched_pct` 0.786 (sign-off counts a cell both resized and moved twice) |
| Throughput | 1 CplD beat per cycle | `cpld_rate_pct` = 100 | 100 | 100 |
| In-order rate | 100 (`bench_min_inorder_rate_pct`) | `inorder_rate_pct` = 100 | 100 | 100 |
| Latency | <= 10 cycles, +2 per list segment | 10 cycles, 2 per segment, 2 per crossing step | the same (no flop changes) | the same (no flop changes) |
| Cells | at most 103,000 (limits) | 50,208 synthesized (49,975 without buffers and ties); 64,894 placed | the same netlist, 41 cells changed | the same netlist, 495 cells changed with stepping B's |
| Outline | 52%, about 1.6:1 | core 292.950 x 183.060 um, aspect 1.600 | frozen | frozen |
| Die area | <= 55,720 um2 (limits' goal) | 55,702 um2 (297.270 x 187.380 um) | 55,702 um2 | 55,702 um2 |
| SLVT share | <= 25% of cells | 0% | 0.06% (37 cells) | 0.61% (399 cells) |
| Static IR drop | <= 2% a rail | 1.095% VDD, 1.175% VSS | 1.122% VDD, 1.205% VSS | 1.150% VDD, 1.235% VSS |
| Power, workload at TT | (reported) | 169.2 mW | 172.7 mW at 0.962 ns | 176.3 mW at 0.926 ns |
| DRC, LVS, routing | clean | PASS | PASS | PASS |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 (V7 to M9 frozen) | M2 to M7 (V7 to M9 frozen) |
| Pin order | `doc/pin_order.csv`, positions `doc/pin_order_2.csv` | equal to both | equal to both | equal to both |
| Clock insertion at SS, FF | (reported) | 289.4 ps, 179.5 ps at the port registers | the same tree, 289.4 ps, 179.5 ps | the same tree, 289.4 ps, 179.5 ps |
| Spare cells | about 1% | 638 spares and 51 tie cells (0.99%) | the same | the same |
| Mutants, coverage | 85% and 70%; 90% | 100% of mutants and of control mutants; 100% lines, 98.6% branches | the same bench | the same bench |
| Routed DEF | equal to run 2.0-R1's | bdd43100..., equal | round 2 baaa3741..., equal | round 2 2e4f8408..., equal to run 2.1-C1's |

## Status of release 2.1

Closed in release 2.1 (figures from run 2.1-R1 on commit 7293ed8): stepping C at 0.926 ns,
signed off with every own check passing and `--release` passing, within 0.76% of stepping
A's cells with stepping B's counted, its ECO netlist proved equivalent with `scan_en` held
low, hold met at SS and FF; steppings A and B rebuilt byte for byte as in run 2.0-R1, signed
off and released again on the same build; the hand-off views of the three steppings, read
back; the ECO record of stepping C's rounds by instance (`runs/`), its start paths and its
picture; the integration guide for stepping C; the design review's rows H1 to H3, a change
that was not made; the run times of the mutant-21 proof in release 2.0's record.

Closed in release 2.0 and standing in release 2.1 (figures from run 2.0-R1 on commit 2b2b33b
unless named): the specification of the stored end and the review rows G1 to G8; the walk
model with the stored end (`make model`); the RTL and bench with every G case; the in-order
figure at 100, and at 68.1 on release 1.1's walker; the outline and the die goal; the walker
region experiment, rebuilt from the repository (`make place-walker-region`, run 2.0-W1:
-44.1 ps at placement), and the plan's floorplan section stating where the walker stands;
the three survivors of the `--seed 3` draw: two killed by new cases of the walker run, and
the third (`a_end_q`'s reset value) proved equivalent at the ports by `make mutant-proofs`,
which `make mutant-proofs-bad` sees fail on two changed walkers (`runs/release-2.0.rst`,
Bench, mutants and coverage).

Open and weak points, none of them a failing check:

- Stepping C's margin is +8.9 ps at SS, on the LIST macro's chains into the walker's
  registers, which already hold SLVT cells.
- Stepping B's margin is +12.5 ps at SS; its worst path is the LIST output into the walker's
  hit register, which the ECO closed with SLVT cells on 37 instances.
- Sign-off's comparison of the RTL with the netlist rests 91 of its 40,888 compare points
  (list walker registers) on 20,000 random cycles, and compares with `scan_en` held low;
  the project's own equivalence checks hold `scan_en` low as well, and the scan path is
  checked by the shift simulation of the 16 chains.
- Macro paths, macro power and the static drop are estimates on the macros' typical-only
  views (Lufira-HMR integration, Estimates).
- The walk model is small: two contexts and a three-line list (Lufira-HMR design
  specification, Walk model).
- The walker stands west of the LIST macros, where the placer puts it, not under them as the
  plan first drew it; the experiment that holds it under them stops at placement (no tree,
  routing or sign-off), only one region shape was tried, and why the `tx_tready` paths into
  the completion builder lost slack there was not traced.
- The proof of mutant 21 runs outside CI (about 20 minutes on one thread), treats X
  assignments in the RTL as 0 on both sides, and is a proof over the walker and tag tracker
  modules with the consumer of `rd_fail_chunk` checked in the flattened top, not over the
  whole block at once.

## Changes in release 2.1

- Stepping C runs `core_clk` at 0.926 ns (1.08 GHz), in its own functional SDC
  (`constraints/lufira_hmr_func_c.sdc`) and sign-off configuration
  (`signoff/lufira_hmr_2_c.toml`). Two scripted ECO rounds on stepping B's round-2 routed
  database (`flow/eco.tcl`) close it: round 1 sized within RVT and LVT and gained only 1.9 ps
  in the flow's timing, and round 2 offered SLVT on the paths still short. No flop,
  clock-tree cell, pin or supply strap changes, so the latency, the LEF outline and the pin
  order stay as in steppings A and B (`runs/release-2.1.rst`).
- The bench and `design.json` are held by the locked files, equal to release 2.0's.
- The design review holds H1 to H3, the review of a hardware rule for LIST rewrites that was
  not adopted; the rule stays with software (Lufira-HMR design review, G6 and H1 to H3).
- Nothing else in the design changes: RTL, floorplan, macros, pins, power grid, outline,
  flops and clock tree are release 2.0's.

## Changes in release 2.0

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
  (`doc/pin_order_2.csv`).
- The bench's `latency,inorder` run prints `FIGURE inorder_rate_pct`, and its `walker` run
  holds the cases of the design review's G1 to G6, E3 and E4.
- `rtl/`, `tb/` and `model/` hold release 2.0 as plain files; release 1.1's patches are
  folded in.
- Stepping B runs `core_clk` at 0.962 ns. Two scripted ECO rounds on stepping A's routed
  database (`flow/eco.tcl`) resize 16 cells, of which one also moves, and change the
  threshold voltage of 25 more, 37 of the 41 to SLVT; no flop, clock-tree cell, pin or supply strap changes, so the
  latency, the LEF outline and the pin order stay as in stepping A (`runs/release-2.0.rst`,
  Stepping B).
- The walker's place is a recorded deviation from the plan's floorplan: the placer keeps it
  west of the LIST macros, and the committed experiment `make place-walker-region`, which
  holds it under them, misses timing at placement (Lufira-HMR design specification,
  Floorplan).

## Release 1.2 targets

Every figure in this table comes from one clean build, run R5 of the run records
(`runs/README.rst`, `runs/release-1.2.rst`): `make signoff SIGNOFF_FLAGS=--record` on 8
threads on commit bf287ee, then `signoff run --release` of each stepping on that build.

| Target | Specification | Stepping A, 1.000 ns | Stepping B, 0.962 ns | Stepping C, 0.926 ns |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS (29 passed; lock, frozen 8 of 8); `--release` PASS (30 passed, record compared) | PASS (29 passed; lock, frozen 10 of 10); `--release` PASS (30 passed, record compared) | PASS (29 passed; lock, frozen 10 of 10); `--release` PASS (30 passed, record compared) |
| Setup WNS at SS | >= 0 | +17.1 ps | +21.0 ps | +19.4 ps |
| Hold WNS at SS, FF | >= 0 | +41.2 ps, +11.6 ps | +41.1 ps, +11.6 ps | +40.4 ps, +11.6 ps |
| ECO on stepping A's routed database | <= 5% of cells over all rounds | n/a | 2 rounds, 365 of 3,235 allowed cells (0.56% of 64,714); sign-off counts 0.576% | 1 round on stepping B's, 1,146 of 3,235 cells with B's (1.77%); sign-off counts 1.796% |
| Throughput | 1 CplD beat per cycle | `cpld_rate_pct` = 100 | 100 (the same RTL) | 100 (the same RTL) |
| Latency | <= 10 cycles, +2 per list segment | 10 cycles, 2 per segment, 2 per crossing into a further line | the same (flops frozen) | the same (flops frozen) |
| Cells | 48,000 planned | 47,523 without buffers and ties (47,725 with them) | the same netlist, 365 cells changed | the same netlist, 1,146 cells changed |
| Die area | <= 54,100 um2 (limits' goal) | 54,082 um2 (292.8 x 184.7 um), release 1.0's outline | 54,082 um2 | 54,082 um2 |
| Utilization, outline | 52%, about 1.6:1 | 52.54%, core 288.5 x 180.4 um | frozen | frozen |
| SLVT share | <= 25% of cells | 0% | 0.42% | 1.50% |
| Static IR drop | <= 2% a rail | 1.229% (worst rail) | 1.260% (worst rail) | 1.291% (worst rail) |
| Power, workload at TT | (reported) | 168.4 mW (140.7 mW macros) | 171.9 mW (143.0 mW macros) | 175.5 mW (145.5 mW macros) |
| DRC, LVS, routing | clean | PASS | PASS | PASS |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Pin order | `doc/pin_order.csv` | equal | equal | equal |
| Clock insertion at SS, FF | (reported) | 287.6 ps, 175.3 ps, spread 42.5, 29.2 ps | the same tree, the same figures | the same tree, 287.8 ps, 175.4 ps, spread 42.1, 29.0 ps |
| Spare cells | about 1% | 638 spares and 51 tie cells (1.00%) | the same | the same |

## Restrictions of the specification

These are stated restrictions of the design, each in the section named. They stand in release
2.1 as in releases 2.0 and 1.2:

- The latency rule's list segment is one 64-byte list line per walk step, so a 4 KB PRP list
  page is 64 segments and a 256-byte SGL segment is 4 (Lufira-HMR interface, Latency and
  throughput).
- A stream of one-chunk reads of one context, one per edge, runs at half rate; the
  full-rate claim needs the first of two adjacent reads of one context to have two or more
  chunks (Lufira-HMR design review, S3; Lufira-HMR interface, Latency and throughput).
- LIST-window reads mixed with data reads fall outside the full-rate claim, since the chunks
  of a LIST-window read and the walk steps share the LIST bank port (Lufira-HMR design
  review, S4; Lufira-HMR interface, Ordering and shared resources).
- A read whose bytes lie past the end of its run of continuing entries gets Completer Abort
  from the chunk of the first such byte, even when another entry of the list holds them,
  because a read is completed from one run of consecutive payload lines (Lufira-HMR
  interface, Runs and crossings).
- While three or more reads that fail after their first chunk wait for bank issue, no
  further read is taken, so a stream of such reads is held to fewer than 512 outstanding
  (Lufira-HMR interface, Ordering and shared resources).
- The completion-entry bank's contents cannot be read at the ports: a read through the CQ
  window gets Unsupported Request (Lufira-HMR design review, C3; Lufira-HMR interface,
  Failed reads).
- The three macro types have typical timing views only, so every slack on a path to or from
  a macro, the Liberty models' macro arcs, and the static drop (which uses the limits' macro
  powers, not measured ones) are estimates (Lufira-HMR integration, Estimates).
- The sign-off's DRC deck samples 114 of the die's 570 windows, as its note says; the
  router's own checker covers the whole die (run records, signoff-second-pass.rst).

Review findings whose cover is partial are listed with what they leave out in the
Lufira-HMR design review (S3, M1, M5 and C3).

Release 1.1 and 1.2 also keep full rate for in-order reads only when the last data entry of
each list line ends on a 64-byte boundary (the cursor rule), because the stored end did not
fit their frozen outline (Lufira-HMR interface, Cursor and steps; Lufira-HMR design review,
E1). Release 2.0 lifts that restriction.

## RTL freeze

Release 2.0's RTL is frozen at commit 6b8a0ac, whose RTL `rtl/` still holds: 12 list
contexts, 50,208 synthesized standard cells (49,975 without buffers and ties, 12,609 flops).
Its measured outline is a core of 292.950 x 183.060 um (53,627 um2, 5,425 sites by 678 rows)
and a die of 297.270 x 187.380 um (55,702 um2), committed in `flow/config.tcl`. From the
freeze on, an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message and its run record. Release 2.0's locked limits hold this die
as the goal `die_area_um2` <= 55,720, for both steppings.

Release 1.0's RTL was frozen at commit 62077f5, and release 1.1's is that RTL with its patch,
on release 1.0's outline (a die of 292.842 x 184.680 um, 54,082 um2). Both stay in their
commits.

## Releases

Head builds release 2.1: release 2.0's design at steppings A, B and C. Each earlier release
is rebuilt from its own commit in a clean clone, with `build/` linked to an empty folder.
Today's locked files hold the two limits files, the bench and `design.json`, ten files in
all. Beside them, the `lock` line of release 1.0's, 1.1's and 1.2's commits fails on six of
the ten: `design.json` and the four bench files differ and
`signoff/lufira_hmr_2.limits.toml` is missing; release 2.0's release commit, 23bde36,
passes `lock` (0 of 10 missing or changed). This was checked with `signoff lock` and
`signoff run ... --only lock` on a clean clone of each commit; their other checks were not
run in that test (`runs/release-2.1.rst`, Lock lines of the earlier releases). With no
locked files beside the clone, `lock` has nothing to compare (`runs/release-2.0.rst`).

| Release | Commit | How to rebuild and sign it off |
|---|---|---|
| 1.0 | 341ed51 | `git checkout 341ed51`, then `make signoff` (run R1 on e7960fd, R2 on 341ed51). Beside the lock of release 1.2's time its `lock` line failed too, on release 1.1's bench patch and design file, which that commit lacks (checked on a lock rebuilt from release 1.2's locked files, `runs/release-2.0.rst`). That commit's README names a tag `v1.0`, which the repository does not keep |
| 1.1 | 195ddbb, which adds only records and documents to b972834, the commit built and signed off in run R4 | `git checkout 195ddbb`, then `make signoff`, then `signoff run signoff/lufira_hmr_11.toml --release` and the same for `lufira_hmr_11_b.toml`, each with its own `--out` (run R4) |
| 1.2 | 6d4030a, which adds only records and documents to bf287ee, the commit built and signed off in run R5 | `git checkout 6d4030a`, then `make signoff`, then `signoff run --release` of `signoff/lufira_hmr_11.toml`, `lufira_hmr_11_b.toml` and `lufira_hmr_11_c.toml`, each with its own `--out` (run R5) |
| 2.0 | 23bde36, which adds only records and documents to 2b2b33b, the commit built and signed off in run 2.0-R1 | `git checkout 23bde36` beside the locked files, then `make signoff` (both steppings and both sets of own checks), then `signoff run signoff/lufira_hmr_2.toml --release --out build/signoff/release-a` and `signoff run signoff/lufira_hmr_2_b.toml --release --out build/signoff/release-b` (run 2.0-R1) |
| 2.1 | the release commit, which adds only records and documents to 7293ed8, the commit built and signed off in run 2.1-R1 | check out the release commit beside the locked files, then `make signoff` (the three steppings and their own checks), then `signoff run signoff/lufira_hmr_2.toml --release --out build/signoff/release-a`, `signoff run signoff/lufira_hmr_2_b.toml --release --out build/signoff/release-b` and `signoff run signoff/lufira_hmr_2_c.toml --release --out build/signoff/release-c` (run 2.1-R1) |

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS
counts as signed off. Synthesis, place and route, simulation and equivalence run on the
tools named in `tools/README.rst`, which also gives their versions. OpenSTA (`sta`) lists the
worst paths, OpenROAD draws the pictures and reads the views back, KLayout merges the GDS,
and Debian's `rumur` runs the protocol models (`make model`).

## Use

    make ci            # the test command that CI runs: bench, mutants and coverage, synthesis,
                       # equivalence, constraints, layout through detailed placement, checks
    make signoff       # release 2.1's three steppings from a clean checkout:
                       # synthesis, layout, spares, final layout, stepping B's ECO rounds,
                       # stepping C's rounds on stepping B, GDS and views of each stepping,
                       # then the sign-off run and own checks of steppings A, B and C
    make signoff-a     # the same for stepping A alone (signoff-b, signoff-c: B or C alone)
    make outline       # the outline that the synthesized netlist gives, with its spares
    make place_paths   # the placed layout's worst setup paths, grouped by cause
    make final         # stepping A's final layout with its spare cells, and its GDS
    make final-eco     # stepping B: the ECO rounds on stepping A's final database
    make final-eco-c   # stepping C: the ECO rounds on stepping B's last database
    make final-views   # the hand-off views of the three steppings, in build/views/A, B and C
    make final-picture # doc/images/release-2.0-a.png
    make eco-picture   # doc/images/release-2.0-b.png, with the ECO's cells highlighted
    make eco-start-paths # runs/release-2.0-start-paths-b.txt: stepping A timed at 0.962 ns
    make eco-records   # each ECO round's cells, summary and worst paths, into runs/
    make eco-start-paths-c # runs/release-2.1-start-paths-c.txt: stepping B timed at 0.926 ns
    make eco-c-records # the same for stepping C's rounds
    make eco-c-picture # doc/images/release-2.1-c.png, with steppings B's and C's cells
    make pin-order     # doc/pin_order_2.csv from the placed layout
    make pin-order-check # a layout's pin order against doc/pin_order.csv and doc/pin_order_2.csv
    make worst-paths   # the last sign-off run's worst paths, grouped by cause
    make place-walker-region # the experiment that holds the walker under the LIST macros
    make mutant-proofs # the proof that survivor 21 of the --seed 3 draw is equivalent
                       # (about 20 min); make mutant-proofs-bad must see it fail twice
    make model         # the Murphi models

`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` from the run.
`build/` must be a link to a folder outside the checkout (for example under /var/cache).
Run the sign-off in a checkout beside the locked files, so that its `lock` line compares
them. Run 2.1-R1's `make signoff` took 77 min 0 s on 8 threads from a
clean clone, three steppings, synthesis and layout included (about 11 min of it), and each
`--release` run 22 to 23 min beside it on 7 threads.
