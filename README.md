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

<img src="doc/images/release-2.3-a.png" width="400" alt="final layout of stepping A">

Stepping A's final layout (`make final-picture`, M4 wires only): the twelve line-bank macros
in the north, the completion-entry and tag macros along the south edge, the logic band
between them, RX pins on the west edge and TX pins on the east edge.

## Release 2.3 targets

Release 2.3 is release 2.1's design with two RTL mends, the walker's write-back after a
register write and the tag tracker's prefetch entry, and with the macro derate on the macros'
setup and hold checks, laid out again from the mended RTL (`runs/release-2.3.rst`). The RTL
and bench mends are patches in `eco/release23/` that make applies to copies, since `rtl/` and
`tb/` stay as release 2.1 froze them. Release 2.3 is signed off and released at its three
steppings on run 2.3-R1: a clean clone of commit 259e968 beside the locked files, `build/`
linked to an empty folder, `make signoff SIGNOFF_FLAGS=--record THREADS=8`, then `signoff run
--release` of each stepping on that build. Every figure below comes from that run. Times are
sign-off's, setup at SS and hold at SS and FF, functional mode. ECO cell counts and spare
cells are the flow's records of the same build (`runs/release-2.3-*`).

| Target | Specification | Stepping A, 1.000 ns | Stepping B, 0.962 ns | Stepping C, 0.926 ns |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS (28 passed; `lock` 3 of 3; `record` written) | PASS (29 passed; `lock` 2 of 2; `frozen` 10 of 10 against stepping A's final DEF; goals 7 of 7; `record` written) | PASS (29 passed; `lock` 2 of 2; `frozen` 10 of 10 against stepping A's final DEF; goals 7 of 7; `record` written) |
| `--release` | SIGNOFF PASS | PASS (29 passed; `record` 19 of 19 compared) | PASS (30 passed; `record` 20 of 20 compared) | PASS (30 passed; `record` 20 of 20 compared) |
| Own checks | all pass | 9 of 9: final netlist equivalence, sign-off, scan shift, reset four-state, SLVT share, floorplan, views, pin order, clock report | 9 of 9, with the ECO netlist's equivalence | 9 of 9, with the ECO netlist's equivalence |
| Setup WNS at SS | >= 0 | +34.9 ps | +13.4 ps | +12.3 ps |
| Hold WNS at SS, FF | >= 0 | +35.7 ps, +12.4 ps | +35.7 ps, +12.4 ps | +35.7 ps, +12.4 ps |
| Macro checks | 10% derate on setup and hold | in both modes' SDCs | the same | the same |
| ECO on the routed database | <= 5% of stepping A's 65,690 cells over all rounds of B and C (`eco_touched_pct`) | n/a | 2 rounds on stepping A's, 17 and 19 cells, 34 distinct (18 resized, 4 of them moved, and 17 changed in Vt, one cell both); `eco_touched_pct` 0.058 | 2 rounds on stepping B's, 56 and 278 cells; with stepping B's, 352 distinct cells (0.54%); `eco_touched_pct` 0.566 (sign-off counts a cell both resized and moved twice) |
| Throughput | 1 CplD beat per cycle | `cpld_rate_pct` = 100; `fullrate`: 16 beats on 16 edges | 100 | 100 |
| In-order rate | 100 (`bench_min_inorder_rate_pct`) | `inorder_rate_pct` = 100 | 100 | 100 |
| Latency | <= 10 cycles, +2 per list segment | 10 cycles, 2 per segment, 2 per crossing step | the same (no flop changes) | the same (no flop changes) |
| Register write during a walk | later reads see the new cursor | `writeback`: R2 gets PAYLOAD line 0x42 at every placement | the same bench | the same bench |
| Cells | 48,000 planned; at most 103,000 (limits) | 50,427 synthesized (50,252 without buffers and ties); 65,690 placed | the same netlist, 34 cells changed | the same netlist, 352 cells changed with stepping B's |
| Outline | 52%, about 1.6:1 | core 292.950 x 183.060 um, aspect 1.600 | frozen | frozen |
| Die area | <= 55,720 um2 (limits' goal) | 55,702 um2 (297.270 x 187.380 um) | 55,702 um2 | 55,702 um2 |
| SLVT share | <= 25% of cells | 0% | 0.03% (17 cells) | 0.40% (266 cells) |
| Static IR drop | <= 2% a rail | 1.095% VDD, 1.175% VSS | 1.122% VDD, 1.205% VSS | 1.150% VDD, 1.235% VSS |
| Power, workload at TT | (reported) | 169.0 mW | 172.5 mW at 0.962 ns | 176.1 mW at 0.926 ns |
| DRC, LVS, routing | clean | PASS | PASS | PASS |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 (V7 to M9 frozen) | M2 to M7 (V7 to M9 frozen) |
| Pin order | `doc/pin_order.csv`, positions `doc/pin_order_2.csv` | equal to both | equal to both | equal to both |
| Clock insertion at SS, FF | (reported) | 288.4 ps, 174.4 ps at the port registers | the same tree, 288.4 ps, 174.4 ps | the same tree, 288.5 ps, 174.4 ps |
| Spare cells | about 1% | 650 spares and 52 tie cells (1.00%) | the same | the same |
| Mutants, coverage | 85% and 70%; 90% | 100% of mutants and of control mutants; 100% lines, 98.6% branches | the same bench | the same bench |
| Routed DEF | (recorded) | e741a970..., equal to run 2.3-D1's | round 2 8f4f3b78..., equal | round 2 6efba647..., equal |

## Closed and open

Closed: release 2.3, the three steppings signed off and released on run 2.3-R1 with every
own check passing; the two RTL faults, each with a bench test that fails on release 2.1's RTL
(`make bench-before`, in CI) and passes on release 2.3's; the macro check derate in both
modes. What each release closed is in the release notes.

Open, none of them a failing check (detail in the Lufira-HMR release notes, Open weak points,
and in the section named):

- Release 2.2's Unsupported Request answers are not in release 2.3, which drops those requests as release 2.1 does; release 2.2's metal-only ECO missed setup at every stepping and stays unreleased (`runs/release-2.2.rst`).
- Two further mutant draws (`--seed` 5 and 9) pass their bars but leave eight survivors in code that release 2.3 does not change (completion builder, configuration, TX port, tag tracker, walker), which have no better tests yet, and `--seed` 3 leaves survivor 21 (`runs/release-2.3.rst`, Other mutant draws).
- No mutant of the default draw falls on the mended lines; two scratch copies of the mended RTL show that the new tests catch a partial mend (`runs/release-2.3.rst`, The bench).
- The bench runs 12 contexts only, so the register-write case is not run with 4, and `fullrate` covers three stream shapes, not a random stream (`runs/release-2.3.rst`, The bench).
- Release 2.1's bench checks the first transfer after a requested reset against the reset before it, in the resets and credits runs; the locked bench is not mended (`runs/release-2.2.rst`, The patches and the bench).
- Stepping C's setup margin is +12.3 ps and stepping B's +13.4 ps, on the LIST macro's outputs into the walker's resolve registers (`runs/release-2.3.rst`, Closing run 2.3-R1).
- Sign-off's RTL comparison rests 91 of its 40,900 compare points (walker registers' next states) on random cycles, and equivalence is checked only with `scan_en` low; the scan path rests on the shift simulation (`runs/release-2.3.rst`, Closing run 2.3-R1).
- Macro paths, macro power and the static drop rest on typical-only macro views (Lufira-HMR integration, Estimates).
- The walk model is small: two contexts and a three-line list (Lufira-HMR design specification, Walk model).
- The walker region experiment stops at placement (`runs/release-2.0.rst`, Walker region experiment).
- The mutant-21 proof runs outside CI, treats X as 0, and reads release 2.1's RTL in `rtl/`; it was not run on release 2.3's walker (`runs/release-2.0.rst`, Bench, mutants and coverage).

## Restrictions of the specification

The design's stated restrictions, with their sections, are listed in Lufira-HMR
integration, Restrictions. They stand in release 2.3 as in releases 2.1, 2.0 and 1.2.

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
| 2.1 | dddae44, records on 7293ed8 | `make signoff`, then `--release` of `signoff/lufira_hmr_2.toml`, `_2_b.toml` and `_2_c.toml` (run 2.1-R1) | passes (run 2.1-R1, on 7293ed8) |
| 2.2 (not signed off) | af8537b; at the head its files stand outside the build and run at 06e85e0 | `make signoff`, then `--release` of `signoff/lufira_hmr_22.toml`, `_22_b.toml` and `_22_c.toml` (run 2.2-R1) | passes (run 2.2-R1) |
| 2.3 | 259e968, records in the commits after it | `make signoff`, then `--release` of `signoff/lufira_hmr_2.toml`, `_2_b.toml` and `_2_c.toml` (run 2.3-R1) | passes (run 2.3-R1) |

Each `--release` run is `signoff run <configuration> --release --out <folder of its own>`.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS
counts as signed off. Synthesis, place and route, simulation and equivalence run on the tools
named in `tools/README.rst`, with their versions. OpenSTA (`sta`) lists the worst paths,
OpenROAD draws the pictures and reads the views back, KLayout merges the GDS, and Debian's
`rumur` runs the protocol models.

## Use

`build/` must be a link to a folder outside the checkout (for example under /var/cache).

    make ci            # the test command that CI runs: bench, mutants and coverage, the new
                       # tests on release 2.1's RTL, synthesis, equivalence, constraints,
                       # layout through detailed placement, checks
    make signoff       # release 2.3's three steppings from a clean checkout: the patched
                       # copies, layouts, views, sign-off and own checks (97 min on 8 threads
                       # in run 2.3-R1)
    make signoff-a     # stepping A alone (signoff-b, signoff-c: B or C alone)
    make bench-before  # the two changed bench runs on release 2.1's RTL, which must fail
    make final-views   # the hand-off views of the three steppings, in build/views/A, B and C
    make mutant-proofs # the proof of mutant 21 (about 20 min); mutant-proofs-bad must fail
    make model         # the Murphi models

`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`. Run the sign-off beside
the locked files, so that its `lock` line compares them. Every make target is listed with
what it makes in Lufira-HMR integration, Make targets.
