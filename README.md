# Lufira-HMR

**Release 1.1**: both steppings signed off and released on one clean build, run R4 of commit
b972834: `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS at both steppings with every
own check passing, and `signoff run --release` passed at both on the same build. The
release commit adds only records and documents to b972834. Release 1.0 is commit 341ed51.

Lufira-HMR is the NVMe host-memory responder of a PCIe 5.0 storage exerciser: one flat
ASAP7 block that answers the SSD's memory reads and writes from on-chip banks, walks PRP
lists and SGL chains for data reads, checks completion entries and rings the CQ doorbell.
It has 18 SRAM macros and one clock, `core_clk`, at 1.000 ns in stepping A and 0.962 ns in
stepping B, which is closed by timing ECO rounds on stepping A's routed database. The
specification is the Lufira-HMR design specification (`doc/plan.rst`), the ports and
registers are in the Lufira-HMR interface (`doc/interface.rst`), and the integration notes
in `doc/integration.rst`.

<img src="doc/images/routed_b_small.png" width="600" alt="routed layout of stepping B">

Routed layout of release 1.1's stepping B, drawn by `make r11-pictures` with only the M4
wires shown: the row of twelve line-bank macros in the north, the completion-entry and tag
macros along the south edge, and the logic band between them, whose RX pins are on the west
edge and TX pins on the east edge. `doc/images/release-1.1-spares.png` shows stepping A with
its spare cells.

## Targets

Every figure in this table comes from one clean build, run R4 of the run records
(`runs/README.rst`, `runs/release-1.1.rst`): `make signoff SIGNOFF_FLAGS=--record` on 8
threads on commit b972834, then `signoff run --release` of each stepping on that build.
Times are sign-off's, setup at SS and hold at the worst of SS and FF, functional mode.

| Target | Specification | Stepping A, 1.000 ns | Stepping B, 0.962 ns | Run, commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS (29 passed; lock, frozen 8 of 8); `--release` PASS (30 passed, record compared) | PASS (29 passed; lock, frozen 10 of 10); `--release` PASS (30 passed, record compared) | R4, b972834 |
| Setup WNS at SS | >= 0 | +17.1 ps | +21.0 ps | R4, b972834 |
| Hold WNS at SS, FF | >= 0 | +41.2 ps, +11.6 ps | +41.1 ps, +11.6 ps | R4, b972834 |
| ECO on stepping A's routed database | <= 5% of cells over all rounds | n/a | 2 rounds, 365 of 3,235 allowed cells (0.56% of 64,714); sign-off counts 0.576% | R4, b972834 |
| Throughput | 1 CplD beat per cycle | `cpld_rate_pct` = 100 | 100 (the same RTL) | R4, b972834 |
| Latency | <= 10 cycles, +2 per list segment | 10 cycles, 2 per segment, 2 per crossing into a further line | the same (flops frozen) | R4, b972834 |
| Cells | 48,000 planned | 47,523 without buffers and ties (47,725 with them) | the same netlist, 365 cells changed | R4, b972834 |
| Die area | <= 54,100 um2 (limits' goal) | 54,082 um2 (292.8 x 184.7 um), release 1.0's outline | 54,082 um2 | R4, b972834 |
| Utilization, outline | 52%, about 1.6:1 | 52.54%, core 288.5 x 180.4 um | frozen | R4, b972834 |
| SLVT share | <= 25% of cells | 0% | 0.42% | R4, b972834 |
| Static IR drop | <= 2% a rail | 1.229% (worst rail) | 1.260% (worst rail) | R4, b972834 |
| Power, workload at TT | (reported) | 168.4 mW (140.7 mW macros) | 171.9 mW (143.0 mW macros) | R4, b972834 |
| DRC, LVS, routing | clean | PASS | PASS | R4, b972834 |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | R4, b972834 |
| Clock insertion at SS, FF | (reported) | 287.6 ps, 175.3 ps, spread 42.5, 29.2 ps | the same tree | R4, b972834 |
| Spare cells | about 1% | 638 spares and 51 tie cells (1.00%) | the same | R4, b972834 |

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

Both steppings of release 1.1 are **signed off and released** on the build of commit
b972834 (run R4). In a clean clone beside the locked limits, `make signoff
SIGNOFF_FLAGS=--record THREADS=8` gave SIGNOFF PASS for stepping A (29 passed, `lock`
compared, `frozen` 8 of 8 against release 1.0's routed DEF) and for stepping B (29 passed,
`lock` compared, `frozen` 10 of 10), and all 15 rows of its own table passed, in 57 min 51
s. On the same build, `signoff run signoff/lufira_hmr_11.toml --release` gave SIGNOFF PASS
(30 passed, `record` 18 of 18 compared) in 22 min 0 s, and `signoff run
signoff/lufira_hmr_11_b.toml --release` gave SIGNOFF PASS (30 passed, `record` 19 of 19) in
19 min 50 s; not applicable in all four runs: antenna (the kit has no antenna rules),
rebuilt, levels and faults (none listed). The routed DEFs are byte for byte those of the
earlier runs R3 and R3b, and every recorded figure is unchanged (`runs/release-1.1.rst`).

Closed: function and coverage (bench, mutants, coverage, gate-level bench), equivalence of
the final netlists with the synthesized one and with the RTL, timing at 1.000 ns and at
0.962 ns, clocks, electrical, DRC, LVS, routing, placement, crossings, static drop, die
area, the frozen outline, pins and grid, scan shift, reset four-state simulation, SLVT
share, the hand-off views of both steppings, and the pin order (`doc/pin_order.csv` written
again from release 1.1's stepping A and unchanged, stepping B's equal to it). No item is
pending.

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
- The stepping B equivalence takes the synthesized netlist as reference, which stepping A's
  final netlist is proved equal to: with stepping A's netlist as reference, the spare
  flops' tied-off clocks gave the equivalence checker no answer.

Open: nothing is pending against the specification's targets, and no run of this release
is outstanding. Stepping A is a new layout on release 1.0's floorplan, not a metal or cell
patch of release 1.0, because a patch would need 18,505 gates against the 2,896 cells of
the 5% budget (`make r11-patch-size`, `runs/release-1.1.rst`). That count is an upper bound:
the cone tool stops its proofs at a time budget and counts the nets it has not proved equal
as changed. The stepping B margin is +21.0 ps, above the +10 ps aimed for; its
worst paths start at LIST macros whose views are typical only, so it is an estimate.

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
| 1.1 | this commit, which adds only records and documents to b972834, the commit built and signed off in run R4 | `make signoff`, then `signoff run signoff/lufira_hmr_11.toml --release` and the same for `lufira_hmr_11_b.toml`, each with its own `--out` (run R4); the repository keeps no tags |

## Tools

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS
counts as signed off. Synthesis, place and route, simulation and equivalence run on the
tools named in `tools/README.rst`, which also gives their versions. OpenSTA (`sta`) lists the
worst paths, OpenROAD draws the pictures and reads the views back, KLayout merges the GDS,
and Debian's `rumur` runs the protocol models (`make model`).

## Use

    make ci          # the test command that CI runs: both releases' bench, mutants and coverage,
                     # synthesis, equivalence, constraints, layout through detailed placement, checks
    make signoff     # both steppings of release 1.1 from a clean checkout: release 1.0's stepping A
                     # to its routed database, release 1.1's layout, spares, ECO rounds and views,
                     # every sign-off run and own check, one table
    make signoff-a   # release 1.1's stepping A sign-off and own checks alone (signoff-b: stepping B)
    make signoff-1.0 # release 1.0's two steppings, as its release signed them off
    make r11-final   # release 1.1's stepping A layout with its spares
    make r11-eco     # release 1.1's stepping B rounds
    make r11-views   # hand-off views of release 1.1's steppings, in build/release-1.1/views
    make r11-records # copy the spares and each round's cells and summary to runs/
    make r11-pictures # the pictures in doc/images of release 1.1
    make r11-patch-size  # the size that a patch of release 1.0's layout would need
    make model       # the Murphi models

`make signoff SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv` from the run.
`build/` must be a link to a folder outside the checkout (for example under /var/cache).
Run the sign-off in a checkout beside the locked limits, so that its `lock` line compares
them. The pin order file is written from release 1.1's layouts by
`make pin-order FLOW_DIR=build/release-1.1/final ECO_FINAL=build/release-1.1/eco/round2 ECO_DIR=build/release-1.1/eco -o build/release-1.1/final/6_final.def -o build/release-1.1/eco/round2/6_final.def`.
In run R4 a full `make signoff` from a clean clone took 57 min 51 s on 8 threads (about 15
min 30 s of building, then about 20 min 30 s and 22 min of sign-off and own checks for the
two steppings), and the release bars 22 min 0 s for stepping A and 19 min 50 s for stepping
B, on 7 threads each, side by side with the other runs.
