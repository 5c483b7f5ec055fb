Release 1.2
===========

Release 1.2 adds stepping C, with ``core_clk`` at 0.926 ns (1.08 GHz). It is a timing ECO
on release 1.1's routed stepping A database, made by the same script as stepping B, and it
changes nothing else: RTL, bench, floorplan, macros, pins, power grid, outline and flops are
release 1.1's. Steppings A and B are built and signed off as in release 1.1.

Run R5
------

Run R5 is the closing run of release 1.2. It was made on one clean clone of commit bf287ee
beside the locked limits (so that sign-off's ``lock`` line compares them), with ``build/``
linked to an empty folder under /var/cache and the thread count pinned. The release commit
adds only records and documents to bf287ee. Steps, with their wall times:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
   * - 1
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``: release 1.0's synthesis, scan
       floorplan and stepping A to its routed views; release 1.1's sources, synthesis,
       layout and spares, stepping B's rounds 1 and 2, stepping C's round 1 and the views of
       the three steppings (together about 19 min); the sign-off and own checks of stepping
       A (about 24 min), stepping B (about 23 min) and stepping C (about 22 min)
     - 88 min 46 s
   * - 2
     - ``signoff run signoff/lufira_hmr_11.toml --release -j 7 --out
       build/signoff/release-a-11``, started once step 1 had built the layouts
     - 24 min 41 s
   * - 3
     - ``signoff run signoff/lufira_hmr_11_b.toml --release -j 7 --out
       build/signoff/release-b-11``, started when step 2 ended
     - 23 min 33 s
   * - 4
     - ``signoff run signoff/lufira_hmr_11_c.toml --release -j 8 --out
       build/signoff/release-c-11``, started when step 1 had written stepping C's figures
     - 21 min 42 s

Step 1 ended with every check passed, 23 of 23: SIGNOFF PASS for stepping A (29 passed,
``frozen`` 8 of 8 against release 1.0's routed DEF), stepping B (29 passed, ``frozen`` 10 of
10) and stepping C (29 passed, ``frozen`` 10 of 10, both against release 1.1's stepping A
DEF), with ``lock`` compared in each. Not applicable in each: antenna (the kit has no
antenna rules), rebuilt, levels, faults, and record, which ``--record`` wrote. The own
checks: equivalence of the final netlists of steppings A, B and C with the synthesized
netlist (``scan_en`` held low), the scan shift of each (16 chains, 735 and
736 edges), the reset four-state simulation, the SLVT share (0%, 0.42%, 1.50%), the
floorplan check, the clock reports, the views of each stepping read back, and stepping C's
pin order, which ``make r11-pin-order`` found equal to ``doc/pin_order.csv`` for all three
steppings. The release bars passed for each stepping: stepping A 30 passed with ``record``
18 of 18 compared, stepping B 30 passed with 19 of 19, and stepping C 30 passed with 19 of 19.

The routed DEFs are those of the earlier runs, byte for byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of the routed DEF
     - Same as
   * - Release 1.0, stepping A
     - 849a4692...
     - R4
   * - Release 1.1, stepping A
     - 5aa26041...
     - R4
   * - Stepping B, round 2
     - f63de9b5...
     - R4
   * - Stepping C, round 1
     - 585c8f8b...
     - C1

Every figure of steppings A and B that sign-off records equals R4's, so ``--record`` added
only stepping C's 17 figures to ``runs/signoff.csv``. Stepping C's figures equal C1's.

Where the paths were at 0.926 ns
--------------------------------

``make r11-c-start-paths`` timed stepping A's and stepping B's routed layouts at SS on their
own sign-off extraction and SDC, with the period and the port budgets (shares of the period)
set to 0.926 ns, and grouped the worst 100 setup endpoints by cause
(``release-1.2-start-paths-a.txt``, ``release-1.2-start-paths-b.txt``). The figures are from
R4's sign-off runs at b972834.

.. list-table::
   :header-rows: 1

   * - Group
     - Stepping A at 0.926 ns
     - Stepping B at 0.926 ns
   * - LIST macro output into the walker's candidate, hit, share, cross and end registers
       (``macro output``, with a carry chain in most)
     - 59 endpoints, -56.9 to -5.0 ps
     - 54 endpoints, -15.0 to 0 ps
   * - Walker's line and entry registers into ``b_candidate_q`` and ``b_ends_q`` (carry
       chain)
     - 30 endpoints, worst -48.6 ps
     - 30 endpoints, worst -8.7 ps
   * - Completion builder's ``consumed_pd`` into its clock-gate enables, write path's byte
       enables into ``wr_ready``, walker hit into the tag tracker (logic depth)
     - 11 endpoints, worst -34.1 ps
     - worst -4.9 ps (walker only)
   * - Failing endpoints in all
     - 79, WNS -56.9 ps
     - 50, WNS -15.0 ps

Excerpt of stepping A's list::

    slack ps  cause          cells AO/OA adder wire max wire sum  start -> end
       -56.9  macro output, carry chain    21     1     6      9.5     25.2  u_list_bank.g_word[0]... -> u_front.u_list_walker.b_candidate_q[23]
       -52.1  macro output      20     3     2      9.6     16.9  u_list_bank.g_word[0]... -> u_front.u_list_walker.b_run_ends_q
       -48.6  carry chain       23     0    10      0.4      3.4  u_front.u_list_walker.a_lines_q[1] -> u_front.u_list_walker.b_candidate_q[46]
       -34.1  logic depth       18     2     2      9.5     24.3  u_cpl_builder.consumed_pd[1] -> u_cpl_builder.g_entry[2].g_slice[1].u_gate.u_cell
       -30.4  logic depth       18     3     0      4.2     17.6  u_write_path.held_byte_enable[27] -> u_write_path.wr_ready

The RX valid fan-out into the RX port's data registers, one of release 1.1's two worst
groups at 0.962 ns, does not fail at 0.926 ns: on stepping A, the worst path from
``rx_tvalid`` (into ``u_rx_port.head_q[53]``) has +41.0 ps, timed the same way. Every
failing path is a chain of 15 to 23 single-fanout gates, with wires of
at most 16 ps (25 ps summed). None is a long wire or a high fan-out net, so buffering gains
little, and every stage gains from a faster cell.

The fix of each group is the one that served stepping B on the same cones: SLVT and larger
cells along the chain, with buffers only where those leave a path short. The macro output
itself cannot be changed, so the gain must come from the gates behind it. The logic-depth
group shares no cell with the walker's cones, and the same repair serves it.

Where stepping C starts
-----------------------

Stepping C starts from stepping B's last round, and B's cells count in C's total: every
round counts its cells against stepping A's own 64,714 cells, read from the record that
stepping B's round 1 writes, and sign-off's ``eco_touched_pct`` compares stepping C's DEF
with stepping A's. The reasons are these.

- Stepping B's 365 cells are on the same cones, and they already gain 42 ps of the 57 that
  stepping A lacks at 0.926 ns. Starting from A would touch those cells again, and more.
- Stepping B's layout is signed off at 0.962 ns. Stepping C adds 15 ps more on top of it
  and leaves its hold and routing untouched elsewhere.

Round 1
-------

Round 1 (``flow/eco.tcl``, stepping C, round 1) sizes and changes the Vt of cells first,
offering SLVT with RVT and LVT, and then buffers where paths are still short. It aims for a
20 ps setup margin at the flow's extraction, as stepping B's last round did, because that
extraction read within 3 ps of sign-off's there. Flops, clock gates, macros and the clock
tree are left alone. Hold is repaired only if a scene falls under 5 ps, and it did not.
Its summary (flow's extraction)::

    round 1 from build/release-1.1/eco/round2 at 926.000000 ps
    cells touched in the round: 813; by all rounds together: 1146 of 3235 allowed (1.77% of 64714, budget 5%)
    scene               setup WNS ps        setup TNS ps         hold WNS ps         hold TNS ps
    func_slow       -17.2 ->     18.6   -829.2 ->      0.0     41.1 ->     41.1      0.0 ->      0.0
    func_fast       213.0 ->    222.6      0.0 ->      0.0     12.6 ->     12.6      0.0 ->      0.0
    shift_slow     4458.9 ->   4473.9      0.0 ->      0.0     41.1 ->     41.1      0.0 ->      0.0
    shift_fast     4692.0 ->   4697.8      0.0 ->      0.0     12.6 ->     12.6      0.0 ->      0.0

The round changed the Vt of 682 cells, resized 131 and moved 8 (711 of them are now SLVT),
and added and removed none. They are listed by instance in
``release-1.2-eco-c-round1-cells.csv``. 2,138 nets were routed again, and the router and
the final checks left no routing or antenna violation. The round met the target, so it is
stepping C's only round, and no second attempt was needed. Its worst 20 paths at the flow's
extraction (``release-1.2-eco-c-round1-worst-paths.txt``) all lie between +18.6 and +21.0
ps, spread over the same groups.

``doc/images/release-1.2-eco-c.png`` shows stepping C's layout, with stepping B's cells in
the first highlight colour and the cells that only stepping C touched in the second. They
lie in the walker's area under the LIST macros, west of the middle.

Sign-off of stepping C, run C1
------------------------------

Run C1 was ``make signoff-c THREADS=8`` at dd48e69, in a build that held R4's products of
b972834. Steppings A and B were not laid out again: the changed ECO script reran stepping
B's rounds, whose routed DEF came out byte for byte R4's (SHA-256 f63de9b5...), and
stepping C's round ran on it. Every check passed but sign-off's ``record`` item, since
``runs/signoff.csv`` had no row for ``lufira_hmr_11_c`` before a run with ``--record``
(23 min 54 s). Sign-off excerpt (``build/signoff/release-1.1-c``)::

    PASS  frozen       10 of 10 items passed, 293 s
    PASS  slack        36 of 36 items passed, 419 s
    PASS  ir           2 of 2 items passed, 718 s
    PASS  drc          3 of 3 items passed, 1222 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lufira_hmr_11_c: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, C1)
     - Stepping B at 0.926 ns (start)
     - Stepping C at 0.926 ns
   * - Setup WNS at SS
     - -15.0 ps
     - +19.4 ps
   * - Hold WNS at SS, FF
     - +41.1, +11.6 ps
     - +40.4, +11.6 ps
   * - ``eco_touched_pct``
     - 0.576
     - 1.796 (1,146 resized or changed in Vt, 16 moved)
   * - SLVT share
     - 0.42%
     - 1.50%
   * - Static drop, VDD and VSS
     - n/a
     - 1.291%, 1.245%
   * - Power with the workload at 0.926 ns
     - n/a
     - 175.5 mW (145.5 mW of it macros, an estimate)

The own checks of C1: the ECO netlist is equivalent to the synthesized netlist (scan_en
held low, 54 s), the scan shift passes on all 16 chains (735 and 736 edges), the floorplan
check passes, and the views of all three steppings read back. The abstracts of steppings B
and C differ from stepping A's only by the SLVT implant layers over the outline
(``build/release-1.1/views/lef_diff.txt``). Stepping C's hold at FF stays at +11.6 ps, because its hold-critical endpoints
are outside the cones that the round made faster.

Not done, and weak points
-------------------------

- Stepping C's equivalence takes the synthesized netlist as reference, as stepping B's
  does, not stepping A's routed netlist.
- Stepping C's rounds and sign-off read the macros' typical views, so every slack through a
  LIST macro output (all of the groups above) is an estimate.
- The worst paths of each round are grouped at the flow's extraction. Only the start was
  grouped at sign-off's.
