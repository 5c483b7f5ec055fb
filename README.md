# Lufira-HMR

**Release 1.2**: steppings A, B and C signed off and released on one clean build, run R5
of commit bf287ee: `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS at all three
steppings with every own check passing, and `signoff run --release` passed at all three on
the same build. The release commit adds only records and documents to bf287ee. Release 1.1
is commit 195ddbb, and release 1.0 commit 341ed51.

Lufira-HMR is the NVMe host-memory responder of a PCIe 5.0 storage exerciser: one flat
ASAP7 block that answers the SSD's memory reads and writes from on-chip banks, walks PRP
lists and SGL chains for data reads, checks completion entries and rings the CQ doorbell.
It has 18 SRAM macros and one clock, `core_clk`, at 1.000 ns in stepping A, 0.962 ns in
stepping B and 0.926 ns in stepping C. Steppings B and C are closed by timing ECO rounds on
stepping A's routed database, stepping C's on top of stepping B's. The
specification is the Lufira-HMR design specification (`doc/plan.rst`), the ports and
registers are in the Lufira-HMR interface (`doc/interface.rst`), and the integration notes
in `doc/integration.rst`.

<img src="doc/images/routed_b_small.png" width="600" alt="routed layout of stepping B">

Routed layout of release 1.1's stepping B, drawn by `make r11-pictures` with only the M4
wires shown: the row of twelve line-bank macros in the north, the completion-entry and tag
macros along the south edge, and the logic band between them, whose RX pins are on the west
edge and TX pins on the east edge. `doc/images/release-1.1-spares.png` shows stepping A with
its spare cells, and `doc/images/release-1.2-eco-c.png` stepping C with the cells that the
ECO rounds of steppings B and C touched.

## Targets

Every figure in this table comes from one clean build, run R5 of the run records
(`runs/README.rst`, `runs/release-1.2.rst`): `make signoff SIGNOFF_FLAGS=--record` on 8
threads on commit bf287ee, then `signoff run --release` of each stepping on that build.
Times are sign-off's, setup at SS and hold at the worst of SS and FF, functional mode.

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

## Changes since release 1.1

- Stepping C runs `core_clk` at 0.926 ns (1.08 GHz). One ECO round on stepping B's routed
  database changes the Vt of 682 cells, resizes 131 and moves 8 (813 cells, 711 of them
  now SLVT), on the list walker's cones behind the LIST macros, where stepping A lacks 56.9 ps
  at 0.926 ns (`runs/release-1.2.rst`). Nothing else in the design changes.
- Stepping C has its own sign-off configuration (`signoff/lufira_hmr_11_c.toml`), constraints
  (`constraints/lufira_hmr_func_c.sdc`), hand-off views and round record in `runs/`.
- `make r11-pin-order` compares the pin order of all three steppings with
  `doc/pin_order.csv`.
- The design review records E1 to E4 of a stored-end change that would restore release
  1.0's in-order full rate. It was not made, because it does not fit the frozen outline's
  starting utilization band.

## Changes since release 1.0

- An SGL read that runs past its data block is completed through the run of blocks that
  continue each other in host memory, in the same list line at no extra cycle, and across
  list lines and chained segments at 2 cycles a crossing step (Lufira-HMR interface, Runs
  and crossings). A block that continues the one before it inside a 64-byte line shares
  that block's last payload line, which changes the PAYLOAD layout of such lists only
  (Lufira-HMR interface, Payload line mapping; Lufira-HMR integration, Release 1.1).
- A read that fails after its first chunk sends its whole chunks as CplDs and then one
  Completer Abort with the bytes not sent and lower address 0x00 (Failed reads). At most
  four such reads wait for bank issue at once.
- The cursor moves on after a read that ends at a line's last data entry only when that end
  lies on a 64-byte boundary (Cursor and steps).
- Context-indexed walker reads are defined for every context number, with assertions.
- The RTL and bench changes are patches in `eco/` that make applies to a copy. A patch of
  release 1.0's routed database would touch far more than 5% of its cells, so stepping A is
  laid out anew on release 1.0's floorplan, with outline, macros, pins, pin order and power
  grid held by sign-off's `[frozen]` check against release 1.0's routed DEF
  (`runs/release-1.1.rst`).
- 638 spare cells with 51 tie cells are placed near the list walker, the classifier and the
  completion builder and over the band, for later metal-only changes.
- The design review records D1 to D5 of the change's review and W1 to W3 of the new Murphi
  model of the walk (`model/walk.m`, in `make model`).

## Status

All three steppings of release 1.2 are **signed off and released** on the build of commit
bf287ee (run R5). In a clean clone beside the locked limits, `make signoff
SIGNOFF_FLAGS=--record THREADS=8` gave SIGNOFF PASS for stepping A (29 passed, `lock`
compared, `frozen` 8 of 8 against release 1.0's routed DEF), for stepping B (29 passed,
`frozen` 10 of 10 against release 1.1's stepping A) and for stepping C (29 passed, `frozen`
10 of 10 against release 1.1's stepping A), and all 23 rows of its own table passed, in
88 min 46 s. On the same build, `signoff run --release` gave SIGNOFF PASS for each stepping
(stepping A 30 passed with `record` 18 of 18 compared, in 24 min 41 s; stepping B 30 passed, 19 of 19, 23 min 33 s; stepping C 30 passed, 19 of 19, 21 min 42 s); not applicable in every run: antenna (the kit has no antenna rules), rebuilt,
levels and faults (none listed). The routed DEFs of steppings A and B are byte for byte
those of release 1.1's run R4 (SHA-256 5aa26041... and f63de9b5...), and stepping C's is
that of run C1 (585c8f8b...).

Closed: function and coverage (bench, mutants, coverage, gate-level bench), equivalence of
the final netlists with the synthesized one and with the RTL, timing at 1.000 ns, 0.962 ns
and 0.926 ns, clocks, electrical, DRC, LVS, routing, placement, crossings, static drop, die
area, the frozen outline, pins and grid, scan shift, reset four-state simulation, SLVT
share, the hand-off views of the three steppings, and the pin order (`doc/pin_order.csv`
written from release 1.0's stepping A, and equal to the order of each of the three
steppings of release 1.2). No item is pending.

Limits of the checks, as sign-off's notes and the run record state them:
- Sign-off's comparison of the RTL with the netlist rests 91 of its 38,356 compare points
  (list walker registers) on 20,000 random cycles, not on a proof, and compares with
  `scan_en` held low; the scan chains are checked by the own scan-shift simulation.
- Sign-off set aside 30 mutants by its own rule, without proof, and drew others in their
  place (RAM idle pins, unused reads, word order or scan mode only).
- Eight RX header input bits are unread by design, and listed with their reasons under the
  sign-off's allowances.
- The reset four-state simulation runs on release 1.1's RTL; the netlists are proved equal
  to its synthesized netlist instead.
- The equivalence of steppings B and C takes the synthesized netlist as reference, which
  stepping A's final netlist is proved equal to: with stepping A's netlist as reference, the
  spare flops' tied-off clocks gave the equivalence checker no answer.

Open: nothing is pending against the specification's targets, and no run of this release
is outstanding. Stepping A is a new layout on release 1.0's floorplan, not a metal or cell
patch of release 1.0, because a patch would need 18,505 gates against the 2,896 cells of
the 5% budget (`make r11-patch-size`, `runs/release-1.1.rst`). That count is an upper bound:
the cone tool stops its proofs at a time budget and counts the nets it has not proved equal
as changed. The margins of steppings B and C (+21.0 and +19.4 ps) rest on worst
paths that start at LIST macros whose views are typical only, so they are estimates.

## Restrictions of the specification

These are stated restrictions of the design, each in the section named, and they stand in
this release:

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
- In-order reads keep full rate only when the last data entry of each list line ends on a
  64-byte boundary: after a read that ends at such an entry inside a 64-byte line, the next
  read takes one further walk step, since the cursor cannot know whether the next entry
  shares that line. Keeping release 1.0's behaviour would need a stored end and a valid
  bit for every context, 780 flops. As scan flops they take about 284 um2, with about
  470 um2 of select and enable logic, and the frozen outline's 52% +/- 1% starting
  utilization leaves 239 um2 (52.54% of 52,037.8 um2 now), so the change was not made
  (Lufira-HMR interface, Cursor and steps; Lufira-HMR design review, E1).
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

## RTL freeze

The RTL of release 1.0 is frozen at commit 62077f5 (unchanged since commit 808f184), 12 list
contexts, and stays in `rtl/`, so that release 1.0 rebuilds. Release 1.1's RTL is that RTL
with `eco/release-1.1-rtl.patch` applied, a change made for the review finding C2 and its
review D1 to D5 (Lufira-HMR design review). Its outline is release 1.0's, a core of 288.5 x
180.4 um (52,038 um2) and a die of 292.8 x 184.7 um (54,082 um2) with an aspect of 1.60,
held by the limits' goal of at most 54,100 um2 of die and by sign-off's `[frozen]` check.

## Releases

| Release | Commit | How to rebuild and sign it off |
|---|---|---|
| 1.0 | 341ed51 | `git checkout 341ed51`, then `make signoff` (run R1 on e7960fd, R2 on 341ed51); that commit's README names a tag `v1.0`, which the repository does not keep, so the commit names the release |
| 1.1 | 195ddbb, which adds only records and documents to b972834, the commit built and signed off in run R4 | `git checkout 195ddbb`, then `make signoff`, then `signoff run signoff/lufira_hmr_11.toml --release` and the same for `lufira_hmr_11_b.toml`, each with its own `--out` (run R4) |
| 1.2 | this commit, which adds only records and documents to bf287ee, the commit built and signed off in run R5 | `make signoff`, then `signoff run --release` of `signoff/lufira_hmr_11.toml`, `lufira_hmr_11_b.toml` and `lufira_hmr_11_c.toml`, each with its own `--out` (run R5); the repository keeps no tags |

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS
counts as signed off. Synthesis, place and route, simulation and equivalence run on the
tools named in `tools/README.rst`, which also gives their versions. OpenSTA (`sta`) lists the
worst paths, OpenROAD draws the pictures and reads the views back, KLayout merges the GDS,
and Debian's `rumur` runs the protocol models (`make model`).

## Use

    make ci          # the test command that CI runs: both releases' bench, mutants and coverage,
                     # synthesis, equivalence, constraints, layout through detailed placement, checks
    make signoff     # the three steppings of release 1.2 from a clean checkout: release 1.0's
                     # stepping A to its routed database, release 1.1's layout and spares, the
                     # ECO rounds of steppings B and C, the views, every sign-off run and own
                     # check, one table
    make signoff-a   # stepping A's sign-off and own checks alone (signoff-b, signoff-c likewise)
    make signoff-1.0 # release 1.0's two steppings, as its release signed them off
    make r11-final   # release 1.1's stepping A layout with its spares
    make r11-eco     # stepping B's rounds (r11-eco-c: stepping C's, after them)
    make r11-views   # hand-off views of the three steppings, in build/release-1.1/views
    make r11-records # copy the spares and each round's cells, summary and worst paths to runs/
    make r11-pictures # the pictures in doc/images of release 1.1's database
    make r11-pin-order # the pin order of each stepping against doc/pin_order.csv
    make r11-c-start-paths # steppings A and B timed at 0.926 ns, worst paths grouped into runs/
    make r11-patch-size  # the size that a patch of release 1.0's layout would need
    make model       # the Murphi models

`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` from the run.
`build/` must be a link to a folder outside the checkout (for example under /var/cache).
Run the sign-off in a checkout beside the locked limits, so that its `lock` line compares
them. In run R5 a full `make signoff` from a clean clone took 88 min 46 s on 8 threads
(about 19 min of building the three steppings, then about 24, 23 and 22 min of sign-off and own checks for steppings A, B and C), and the release bars 24 min 41 s, 23 min 33 s and 21 min 42 s for steppings A, B and C, on
7, 7 and 8 threads, side by side with the other runs.
