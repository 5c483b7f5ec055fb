# Lufira-HMR

Lufira-HMR is the NVMe host-memory responder of a PCIe 5.0 storage exerciser: one flat ASAP7
block that answers the SSD's memory reads and writes from on-chip banks, walks PRP lists and
SGL chains for data reads, checks completion entries and rings the CQ doorbell. It has 12
list contexts, 18 SRAM macros and one clock, `core_clk`, at three steppings: A at 1.000 ns,
B at 0.962 ns and C at 0.926 ns, each of the last two made by timing ECO rounds on the routed
database of the one before it. The specification is the Lufira-HMR design specification
(`doc/plan.rst`), the ports and registers are in the Lufira-HMR interface
(`doc/interface.rst`), the integration notes in Lufira-HMR integration
(`doc/integration.rst`), and the history of the releases in the Lufira-HMR release notes
(`doc/release-notes.rst`).

<img src="doc/images/release-2.0-a.png" width="400" alt="final layout of stepping A">

Stepping A's final layout (`make final-picture`, M4 wires only): the twelve line-bank macros
in the north, the completion-entry and tag macros along the south edge, the logic band
between them, RX pins on the west edge and TX pins on the east edge.

## Release 2.2 (not signed off)

Release 2.2 answers I/O, configuration and AtomicOp requests with a Cpl of Status
Unsupported Request (Lufira-HMR interface, Unsupported requests), as a metal-only ECO on
release 2.1's three routed databases with release 2.0's spare cells (`eco/`,
`flow/release22.mk`, `flow/eco_metal.tcl`). It is not signed off: its layouts miss setup at
every stepping, because the request decode must stand on the RX inputs, so the three
steppings stay at release 2.1, which remains the released design (`runs/release-2.2.rst`).
The figures below come from run 2.2-R1, one clean `make signoff SIGNOFF_FLAGS=--record
THREADS=8` of commit af8537b beside the locked files, with `signoff run --release` of each
level on that build; release 2.1's figures from run 2.1-R1 stand beside them where they move.

| Target | Specification | Stepping A, 1.000 ns | Stepping B, 0.962 ns | Stepping C, 0.926 ns |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | FAIL (28 passed; `slack` failed; `frozen` 10 of 10 against release 2.1's final DEF with `base_layers`; `record` written) | FAIL (28 passed; `slack` failed; `frozen` 10 of 10 against release 2.1's round-2 DEF) | FAIL (28 passed; `slack` failed; `frozen` 10 of 10 against release 2.1's round-2 DEF) |
| `--release` | SIGNOFF PASS | FAIL (29 passed; `record` 19 of 19 compared; `slack` failed) | FAIL (29 passed; `record` 19 of 19 compared; `slack` failed) | FAIL (29 passed; `record` 19 of 19 compared; `slack` failed) |
| Own checks | all pass | 8 of 9: all but sign-off; ECO netlist equivalent to the patched synthesis | 8 of 9, the same | 8 of 9, the same |
| Setup WNS at SS | >= 0 | -182.3 ps, 113 endpoints (release 2.1: +33.5) | -203.9 ps, 152 endpoints (+12.5) | -224.8 ps, 167 endpoints (+8.9) |
| Hold WNS at SS, FF | >= 0 | +42.0, +12.0 ps (the same) | +42.0, +12.0 ps (the same) | +41.7, +12.1 ps (the same) |
| Metal-only ECO | no cell added, removed, moved, resized or changed in Vt; fill, tree, grid kept | 85 spares reconnected, 0 cells changed; `nets_rerouted` 173 | the same spares; 174 | the same spares; 175 |
| Spare cells left | (reported) | 527 of 612 spare gates, all 26 flops and 51 tie cells | the same | the same |
| Function | UR for the table's requests, 10-cycle latency | 12 bench runs pass; UR latency 10 cycles; mutants 100%, control 100%; lines 100%, branches 98.6% | the same bench | the same bench |
| Power, workload at TT | (reported) | 169.2 mW (169.2) | 172.7 mW (172.7) | 176.3 mW (176.3) |
| Static IR drop, worst rail | <= 2% | 1.175% (1.175%) | 1.205% (1.205%) | 1.235% (1.235%) |
| Base DEF | equal to run 2.1-R1's | bdd43100..., equal | baaa3741..., equal | 2e4f8408..., equal |
| Routed DEF | (recorded) | efb49ba1..., equal in runs 2.2-D1, 2.2-P1 and 2.2-R1 | b08cfa6c..., equal in the three | aaad46bb..., equal in the three |

<img src="doc/images/release-2.2-a.png" width="400" alt="stepping A with release 2.2's ECO highlighted">

Stepping A with release 2.2's ECO (`make release22-picture`): the 85 spare cells and 138
reconnected nets, all in the west third of the logic band between the RX pins and the
header slots.

## Release 2.1 targets

Release 2.1 is signed off and released at its three steppings on run 2.1-R1: a clean clone of
commit 7293ed8 beside the locked files, `build/` linked to an empty folder, `make signoff
SIGNOFF_FLAGS=--record THREADS=8`, then `signoff run --release` of each stepping on that
build (`runs/release-2.1.rst`, Closing run 2.1-R1). Every figure below comes from that run;
the release commit, dddae44, adds only records and documents to 7293ed8. Times are
sign-off's, setup at SS and hold at the worst of SS and FF, functional mode. ECO cell counts
and spare cells are the flow's records of the same build, equal to the committed ones.

Run 2.1-H1, one clean `make signoff THREADS=8` of commit f939917 beside the locked files,
built what release 2.1 released: SIGNOFF PASS at the three steppings, `record` finding every
figure equal to the table's (19, 20 and 20 of them), own checks 27 of 27, and the five routed
DEFs equal to run 2.1-R1's byte for byte (`runs/release-2.1.rst`, Run 2.1-H1). The head keeps
release 2.1's RTL, bench, constraints and layout scripts, and its `make signoff-2.1` is
release 2.1's `make signoff`; run 2.2-R1 rebuilt release 2.1's three routed DEFs from it equal
to run 2.1-R1's, but no sign-off of release 2.1's levels has run on the head since.

| Target | Specification | Stepping A, 1.000 ns | Stepping B, 0.962 ns | Stepping C, 0.926 ns |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS (28 passed; `lock` 3 of 3; `record` written) | PASS (29 passed; `lock` 2 of 2; `frozen` 10 of 10 against stepping A's final DEF; goals 7 of 7; `record` written) | PASS (29 passed; `lock` 2 of 2; `frozen` 10 of 10 against stepping A's final DEF; goals 7 of 7; `record` written) |
| `--release` | SIGNOFF PASS | PASS (29 passed; `record` 19 of 19 compared) | PASS (30 passed; `record` 20 of 20 compared) | PASS (30 passed; `record` 20 of 20 compared) |
| Own checks | all pass | 9 of 9: final netlist equivalence, sign-off, scan shift, reset four-state, SLVT share, floorplan, views, pin order, clock report | 9 of 9, with the ECO netlist's equivalence | 9 of 9, with the ECO netlist's equivalence |
| Setup WNS at SS | >= 0 | +33.5 ps | +12.5 ps | +8.9 ps |
| Hold WNS at SS, FF | >= 0 | +42.0 ps, +12.0 ps | +42.0 ps, +12.0 ps | +41.7 ps, +12.1 ps |
| ECO on the routed database | <= 5% of stepping A's 64,894 cells over all rounds of B and C (`eco_touched_pct`) | n/a | 2 rounds on stepping A's, 41 cells (16 resized, one of them moved, and 25 changed in Vt); `eco_touched_pct` 0.065 | 2 rounds on stepping B's, 68 and 404 cells; with stepping B's, 495 distinct cells (0.76%); `eco_touched_pct` 0.786 (sign-off counts a cell both resized and moved twice) |
| Throughput | 1 CplD beat per cycle | `cpld_rate_pct` = 100 | 100 | 100 |
| In-order rate | 100 (`bench_min_inorder_rate_pct`) | `inorder_rate_pct` = 100 | 100 | 100 |
| Latency | <= 10 cycles, +2 per list segment | 10 cycles, 2 per segment, 2 per crossing step | the same (no flop changes) | the same (no flop changes) |
| Cells | 48,000 planned; at most 103,000 (limits) | 50,208 synthesized (49,975 without buffers and ties); 64,894 placed | the same netlist, 41 cells changed | the same netlist, 495 cells changed with stepping B's |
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

## Closed and open

Closed: release 2.1, the three steppings signed off and released on run 2.1-R1 with every
own check passing; what each release closed is in the release notes. Of release 2.2, in
run 2.2-R1: the RTL and bench patches, the bench with mutants and coverage on the patched
copies, the spare cells' first change (85 of 612 spare gates reconnected, 0 cells added,
moved, resized or removed, fill and grid unchanged), the ECO netlists' equivalence with the
patched RTL, and every own check at the three levels.

Open, failing checks (`runs/release-2.2.rst`):

- Release 2.2's setup at SS misses at all three levels, by 182.3, 203.9 and 224.8 ps in run 2.2-R1. The decode of Fmt, Type and Length stands on the RX inputs, since synthesis removed the Type flops behind them and no flop may be added, and the window gate from the head register's register bit delays the compare into the walker queue. Three plans of the ECO missed (Three attempts); the steppings stay at release 2.1.

Open, none of them a failing check (detail in the Lufira-HMR release notes, Open weak points,
and in the section named):

- A locked read (MRdLk) stays dropped in release 2.2, a stated deviation from PCIe that needs three added flops (Lufira-HMR interface, Unsupported requests).
- Release 2.1's bench checks the first transfer after a requested reset against the reset before it, in the resets and credits runs; the locked bench is not mended (`runs/release-2.2.rst`, The patches and the bench).

- Stepping C's setup margin is +8.9 ps, on LIST-macro chains that already hold SLVT cells (`runs/release-2.1.rst`, Rounds).
- Stepping B's setup margin is +12.5 ps, on the LIST output into the walker's hit register (`runs/release-2.0.rst`, Stepping B).
- Sign-off's RTL comparison rests 91 of its 40,888 compare points on random cycles (`runs/release-2.1.rst`, Closing run 2.1-R1).
- Equivalence is checked only with `scan_en` low; the scan path rests on the shift simulation (`runs/release-2.1.rst`, Closing run 2.1-R1).
- Macro paths, macro power and the static drop rest on typical-only macro views (Lufira-HMR integration, Estimates).
- The walk model is small: two contexts and a three-line list (Lufira-HMR design specification, Walk model).
- The walker region experiment stops at placement (`runs/release-2.0.rst`, Walker region experiment).
- The mutant-21 proof runs outside CI and treats X as 0 (`runs/release-2.0.rst`, Bench, mutants and coverage).

## Restrictions of the specification

The design's stated restrictions, with their sections, are listed in Lufira-HMR
integration, Restrictions. They stand in release 2.1 as in releases 2.0 and 1.2. Release 2.2
would answer part of the one on dropped TLPs, and adds its own: MRdLk stays dropped, and a
4DW I/O or configuration header, an unaligned AtomicOp and a TC other than 0 are not
checked.

## Releases

Each release is rebuilt from its commit in a clean clone beside the locked files, with
`build/` linked to an empty folder. The `lock` column is how the commit's `lock` line fares
beside today's ten locked files (`runs/release-2.1.rst`, Lock lines of the earlier releases);
more in the release notes, Rebuilding the earlier releases.

| Release | Commit | Rebuild | `lock` today |
|---|---|---|---|
| 1.0 | 341ed51 | `make signoff` (runs R1, R2) | fails on 6 of 10 files |
| 1.1 | 195ddbb, records on b972834 | `make signoff`, then `--release` of `signoff/lufira_hmr_11.toml` and `_11_b.toml` (run R4) | fails on 6 of 10 files |
| 1.2 | 6d4030a, records on bf287ee | `make signoff`, then `--release` of `signoff/lufira_hmr_11.toml`, `_11_b.toml` and `_11_c.toml` (run R5) | fails on 6 of 10 files |
| 2.0 | 23bde36, records on 2b2b33b | `make signoff`, then `--release` of `signoff/lufira_hmr_2.toml` and `_2_b.toml` (run 2.0-R1) | passes |
| 2.1 | dddae44, records on 7293ed8 | `make signoff`, then `--release` of `signoff/lufira_hmr_2.toml`, `_2_b.toml` and `_2_c.toml` (run 2.1-R1); at the head, `make signoff-2.1` | passes (run 2.1-R1, on 7293ed8) |
| 2.2 (not signed off) | af8537b | `make signoff`, then `--release` of `signoff/lufira_hmr_22.toml`, `_22_b.toml` and `_22_c.toml` (run 2.2-R1) | passes (run 2.2-R1) |

Each `--release` run is `signoff run <configuration> --release --out <folder of its own>`.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS
counts as signed off. Synthesis, place and route, simulation and equivalence run on the tools
named in `tools/README.rst`, with their versions. OpenSTA (`sta`) lists the worst paths,
OpenROAD draws the pictures and reads the views back, KLayout merges the GDS, and Debian's
`rumur` runs the protocol models.

## Use

`build/` must be a link to a folder outside the checkout (for example under /var/cache).

    make ci            # the test command that CI runs: bench, mutants and coverage, synthesis,
                       # equivalence, constraints, layout through detailed placement, checks
    make signoff       # release 2.2 from a clean checkout: release 2.1's layouts as bases,
                       # their DEFs checked, the metal-only ECOs, views, sign-off and own
                       # checks of the three levels (101 min on 8 threads in run 2.2-R1)
    make signoff-2.1   # release 2.1's three steppings from a clean checkout, layouts, views,
                       # sign-off and own checks (77 min on 8 threads in run 2.1-R1)
    make signoff-a     # release 2.1's stepping A alone (signoff-b, signoff-c: B or C alone)
    make final-views   # the hand-off views of the three steppings, in build/views/A, B and C
    make mutant-proofs # the proof of mutant 21 (about 20 min); mutant-proofs-bad must fail
    make model         # the Murphi models

`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`. Run the sign-off beside
the locked files, so that its `lock` line compares them. Every make target is listed with
what it makes in Lufira-HMR integration, Make targets.
