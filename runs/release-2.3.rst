Release 2.3
===========

Release 2.3 mends two faults of release 2.1's RTL and one of its constraints, and is laid out
again from the mended RTL: new synthesis, a new stepping A layout, and stepping B's and C's
ECO rounds by ``flow/eco.tcl`` on it. Release 2.1's RTL and bench in ``rtl/`` and ``tb/`` stay
frozen. The mends are the patches ``eco/release23/rtl.patch`` and ``eco/release23/tb.patch``,
which make applies to copies under ``build/patched/src`` (``flow/sources.mk``), and the design
file written beside them is the one that synthesis, the bench and the three sign-off
configurations read. The floorplan, macro and pin placement, power grid, outline, layout
scripts and ECO round settings are release 2.1's. Release 2.2's metal-only ECO is not part of
release 2.3.

The faults
----------

Write-back after a register write
    A write to a context's registers resets its cursor and stored end one cycle later, and a
    read of that context still in the walker must write neither back. The walker cleared the
    write-back flag only of a read in walk issue or walk resolve at the reset pulse. A read
    that waited in the read queue, behind another context's walk or behind a LIST write,
    issued after the pulse with the flag set, and wrote back a cursor found from the old
    list, so a later read of the context got the wrong payload line. A read dropped from walk
    issue and issued again got its flag back the same way. The mend gives each of the four
    queue entries a write-back bit, set when the read is pushed and cleared by the reset
    pulse of its context, which walk issue takes with the read. A read pushed in the pulse
    cycle left the classifier after the register write, since the classifier passes one
    beat a cycle in RX order, so it keeps its bit.

Lost cycle at full rate
    A read that arrived while the full prefetch queue popped went to the ring, because the
    prefetch entry did not count the pop. Its way back to the head register is longer than
    that of the one-chunk reads ahead of it, so the head register was empty for one cycle.
    The mend counts the pop in the prefetch entry. Where the ring still holds entries, or
    its last entry is on its way into the prefetch queue, a read still goes to the ring to
    keep its order.

Macro check derate
    The constraints derated the macros' delay arcs by 10% (``-cell_delay``), but not the
    setup and hold checks at their inputs. Timed in OpenSTA on one flop into
    ``fakeram_256x128`` with the SS libraries, the setup check at ``ce_in`` stays 50.00 ps
    with ``-cell_delay`` alone and becomes 55.00 ps with ``-late 1.10 -cell_check``, and
    the hold check 55.00 ps with ``-early 1.10 -cell_check`` (an early factor of 0.90
    would shorten it to 45.00 ps). Both modes' SDCs now derate both checks by 1.10.

The bench
---------

The bench patch adds two tests, run inside existing runs because sign-off allows at most
12 (``eco/release23/bench_plusargs.txt``). ``writeback``, in the hazards run, sets up
contexts 0 and 1 as below and context 2 with the list of the interface's stored-end cases,
and preloads every PAYLOAD dword with its own line and lane, so that a check names the line
that came back.

- Context 1 walks 20 lines to its last block, read R1 of context 0 waits behind that walk,
  and the ``LIST_HEAD`` write of context 0 with its own value 0x40 comes 0 to 58 cycles
  after R1. R2 at A + 0x80 must then get PAYLOAD line 0x42 in one step, 10 edges after its
  acceptance. R1 must be answered, and its data is not checked.
- R1 behind one to four partial LIST preloads, with the register write 0 to 4 cycles
  behind it, and the same check of R2.
- A read accepted 0 to 3 cycles after the register write must still write its cursor back,
  so that the next read gets line 0x46.
- List changed (Lufira-HMR interface, Stored end), with the first read behind context 1's
  walk: the read of 0x1124 to 0x113F must take two steps, edge 12.

``fullrate``, in the latency,inorder run, sends each stream on consecutive edges with
infinite credits and ``tx_tready`` held at 1, and checks that the first beat leaves by edge
10 and every beat on the next edge: four reads of two beats and eight of one through the
PAYLOAD window, two of three beats and eight of one, and the first shape through two data
windows. The reference model gained a mark for a read whose result is free, which is then
matched by its tag alone.

``make bench-before`` runs the two changed runs on release 2.1's RTL under the patched bench,
and passes only if both fail with the messages of ``eco/release23/bench_before.txt``;
``make bench-before-bad`` sees the same check fail on the mended RTL's passing runs. On
release 2.1's RTL the runs gave:

::

    ERROR cycle 3383: PAYLOAD, four reads of two beats and eight of one: no CplD beat at edge 21, beat 11 of 16 left at edge 22
    ERROR cycle 5066: register write 0 cycles behind R1, behind context 1's walk, R2 at A + 0x80: first dword 4c4d4600 is lane 0 of PAYLOAD line 0x46, expected line 0x42

The sweep fails at 0 to 36 cycles and passes from 37, once R1 has left the read queue;
nine of the LIST-write placements and the List changed case fail too (93 errors in all).
Two scratch copies of the mended RTL were also run: one that clears the bit only for reads
not yet issued fails every even sweep placement, so the sweep reaches a read that was
dropped and issued again, and one that also clears a read pushed in the pulse cycle fails
the read accepted after the write. With the mend all 12 runs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1's RTL
     - Release 2.3's RTL
   * - ``writeback``
     - 93 errors
     - passes
   * - ``fullrate``, 4 + 8 stream
     - 16 beats on edges 10 to 26, none at edge 21
     - 16 beats on edges 10 to 25
   * - Mutants, control mutants
     - 100%, 100% (release 2.1's bench, run 2.1-R1)
     - 100% (30 of 30), 100% (20 of 20)
   * - Lines, branches
     - 100%, 98.6% (the same)
     - 100% (1,276), 98.6% (430 of 436)

No drawn mutant falls on the mended lines, so the mutant figure says nothing of them; the
two scratch copies above are the evidence that the tests guard the mend. The bench runs 12
contexts only, so the same case with 4 contexts is not run, and ``fullrate`` covers its three
shapes but no random stream.

Run 2.3-X1, the constraints alone
---------------------------------

Release 2.1's RTL with the new constraints, laid out by ``make eco-c THREADS=6`` in a scratch
clone of commit a526d00, shows what the check derate costs before the RTL changes. Flow
figures at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Cells touched
   * - Stepping A final
     - +28.4
     -
   * - Stepping B round 1, round 2
     - -9.6 to +2.1, then +10.0
     - 54, then 69 in all
   * - Stepping C round 1, round 2
     - -26.0 to -26.0, then +9.5
     - 120, then 441 in all

Sign-off's timing of stepping C (``--only slack,electrical``) read +10.2 ps setup and +11.3 ps
hold, against +8.9 ps and +12.1 ps in release 2.1's run 2.1-R1, so the flow repairs the
longer checks within the rounds' margins.

Run 2.3-D1
----------

The mended RTL with the new constraints, laid out by ``make eco-c THREADS=8`` in a clone of
the working tree of commit 259e968 (its bench patch differs from the commit's in one comment,
which the layout does not read). Synthesis gave 50,427 standard cells (50,252 without buffers
and ties), against 50,208 in release 2.1. Flow figures at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Cells touched
   * - Stepping A placed, after the tree
     - -7.9, +14.7
     -
   * - Stepping A final
     - +27.9
     -
   * - Stepping B round 1, round 2
     - -10.1 to -11.9, then +10.2
     - 17, then 34 in all
   * - Stepping C round 1, round 2
     - -25.8 to -23.8, then +7.2
     - 88, then 352 in all (0.54% of 65,690)

Sign-off's timing (``--only slack,electrical``) read +13.4 ps setup at stepping B and +12.3 ps
at C, with hold +12.4 ps at both. The own checks run by hand on this build passed: the
equivalence of the final, stepping B and stepping C netlists with the synthesized one, the
four-state reset check and its bad case, scan shift at A and C, the SLVT share and the
floorplan check at C.

Start paths and rounds
----------------------

Stepping A's signed-off layout of run 2.3-R1, timed at 0.962 ns on its sign-off SS
extraction (``make eco-start-paths``, ``runs/release-2.3-start-paths-b.txt``), has one
failing endpoint, -3.1 ps from LIST macro 3 into ``b_any_hit_q``. Stepping B's, timed at
0.926 ns (``make eco-start-paths-c``, ``runs/release-2.3-start-paths-c.txt``), has 40, worst
-22.6 ps from LIST macro 3 into ``b_hit_low_q``, the rest on the carry chains into
``b_candidate_q`` and the LIST outputs into the resolve registers, as in release 2.1. The
rounds took release 2.1's settings unchanged (flow extraction, SS, every count against
stepping A's 65,690 cells):

.. list-table::
   :header-rows: 1

   * - Round
     - Offered
     - Cells
     - WNS (ps)
     - Hold at FF (ps)
   * - B1
     - RVT and LVT, sizing first
     - 17
     - -10.1 to -11.9
     - +13.5
   * - B2
     - SLVT as well
     - 19, 34 in all
     - to +10.2
     - +13.5
   * - C1
     - RVT and LVT, sizing first
     - 56
     - -25.8 to -23.8
     - +13.5
   * - C2
     - SLVT as well
     - 278, 352 in all (0.54%)
     - to +7.2
     - +13.5

Round B1 ends worse than it starts once routed, as round 1 did in release 2.1's stepping C:
its sizing on the LIST macro's chains gains less than the routing takes back. Round 2 of each
stepping closes with SLVT on those chains (17 SLVT cells in stepping B, 266 in stepping C with B's). No hold repair was
needed. The records by instance are ``runs/release-2.3-eco-b-round*`` and
``runs/release-2.3-eco-c-round*``, and the pictures ``doc/images/release-2.3-b.png`` and
``release-2.3-c.png``.

Closing run 2.3-R1
------------------

A clean clone of commit 259e968 beside the locked files (copying them changed nothing),
``build/`` linked to an empty /var/cache folder, 8 threads:

#. ``make signoff SIGNOFF_FLAGS=--record THREADS=8``: 05:39:16 to 07:16:23 UTC, 97 min 7 s.
   The layouts with their GDS and views took about 16 min of it.
#. ``signoff run signoff/lufira_hmr_2.toml --release -j 7 --out build/signoff/release-a``,
   beside step 1 once stepping A's record was written: 26 min 46 s.
#. The same for ``lufira_hmr_2_b.toml`` (``release-b``): 27 min 10 s.
#. The same for ``lufira_hmr_2_c.toml`` (``release-c``): 26 min 0 s.

::

    SIGNOFF PASS lufira_hmr_2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lufira_hmr_2_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lufira_hmr_2_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    every check passed: 27 of 27

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1, run 2.1-R1
     - Stepping A
     - Stepping B
     - Stepping C
   * - ``--release``
     - PASS at A, B and C
     - PASS, 29 passed, ``record`` 19 of 19
     - PASS, 30 passed, ``record`` 20 of 20
     - PASS, 30 passed, ``record`` 20 of 20
   * - Setup at SS (ps)
     - +33.5, +12.5, +8.9
     - +34.9
     - +13.4
     - +12.3
   * - Hold at SS, FF (ps)
     - +42.0, +12.0 (C +41.7, +12.1)
     - +35.7, +12.4
     - +35.7, +12.4
     - +35.7, +12.4
   * - ``eco_touched_pct``
     - 0.065, 0.786
     -
     - 0.058
     - 0.566
   * - SLVT share
     - 0%, 0.06%, 0.61%
     - 0%
     - 0.03%
     - 0.40%
   * - Power, workload at TT (mW)
     - 169.2, 172.7, 176.3
     - 169.0
     - 172.5
     - 176.1
   * - Static drop, VSS
     - 1.175%, 1.205%, 1.235%
     - 1.175%
     - 1.205%
     - 1.235%
   * - Cells synthesized, placed
     - 50,208, 64,894
     - 50,427, 65,690
     - the same
     - the same
   * - Registers
     - 12,609
     - 12,613
     - the same
     - the same

The four added registers are the walker's write-back bits. ``--record`` rewrote the three
levels' rows of ``runs/signoff.csv``, and the ``--release`` runs compared every figure with
them. Sign-off's RTL comparison proved 12,522 of the 12,613 registers' next states and every
output, clock, reset and macro input, and ran 64 random runs of 20,000 cycles with no
difference for the other 91 (walker registers). The five routed DEFs equal run 2.3-D1's byte
for byte: A e741a970..., B round 1 c8fd85f3... and round 2 8f4f3b78..., C round 1
ab172932... and round 2 6efba647.... The worst setup paths of stepping C's sign-off run
(``make worst-paths SIGNOFF_RUN=build/signoff/full-c``) start at the LIST macros' outputs:

::

    slack ps  cause          cells AO/OA adder wire max wire sum  start -> end
        12.3  macro output      21     1     1      8.7     26.2  u_list_bank.g_word[1].u_sram.g_wide.u_macro -> u_front.u_list_walker.b_write_q$_SDFF_PP0_
        13.5  macro output, carry chain    18     0     5     12.2     29.4  u_list_bank.g_word[2].u_sram.g_wide.u_macro -> u_front.u_list_walker.b_candidate_q[30]$_SDFFE_PP0P_
        13.7  macro output      19     3     2     12.7     16.9  u_list_bank.g_word[0].u_sram.g_wide.u_macro -> u_front.u_list_walker.b_first_share_q$_SDFFE_PP0P_

Not run on this build: ``make mutant-proofs``, whose proof reads release 2.1's RTL in
``rtl/``, ``make model`` and the walker-region experiment, since ``make signoff`` runs none
of them.

Other mutant draws
------------------

The default draw is the one that sign-off and CI judge. Three further draws ran on run
2.3-R1's build with ``signoff run signoff/lufira_hmr_2.toml --only lock,design,bench,mutants
--seed N -j 4``, to see whether any mutant falls on the mended lines. One did, in the ``--seed
3`` draw's control set (``incoming_to_head`` inverted in the prefetch entry's term), and was
caught by the ordering run. Each draw passed its bars, but left survivors, all in code that
release 2.3 does not change:

.. list-table::
   :header-rows: 1

   * - Seed
     - All, control
     - Survivors
   * - 3
     - 29 of 30, 20 of 20
     - 21, the walker's ``a_end_q`` reset value, proved equivalent on release 2.1's walker
       (``make mutant-proofs``), not on release 2.3's
   * - 5
     - 26 of 30 (1 proved equivalent), 19 of 20
     - 2, ``page_low_mask`` constant bit 0; 3, ``doorbell_addr[41]`` stuck at 0 in
       ``doorbell_long``; 5, ``payload_enable`` stuck at 1 after a global write; 12, a TX
       slice's ``user[20]`` stuck at 0; control 100, ``context_write`` bit 62 stuck at 1 in
       ``page_shift``
   * - 9
     - 28 of 30 (1 proved equivalent), 19 of 20
     - 1, ``pd_room[8]`` stuck at 1 in ``pd_room_after``; 18, ``late_span`` clear stuck at 0;
       control 99, ``consumed_pd[0]`` stuck at 0

These survivors need better tests, which are not written: they lie outside this release's
change, and a bench change would need another closing run.

CI
--

``.ci/run`` on a clean clone of commit 259e968 (``env -i``, empty HOME) passed in 9 min 0 s,
with ``bench-before`` and ``bench-before-bad`` among its checks, and on a clean clone of
commit 5488575, which adds the records and documents, in 7 min 41 s.
