Lufira-HMR design review
========================

The tables record the faults found in the plan of Lufira-HMR and in its specification, each
with its failing case, its severity, the fix now in the specification (or the reason for
none) and the test or run that covers it. R1 to R12 were found in the first plan and R13 to
R17 in the revised plan. C1 and C2 record two architectural changes made while fixing them,
with their reasons, and C3 records a restriction of the completion bank. D1 to D5 and W1 to
W3 were found in the change of release 1.1. E1 to E4 were found in a stored-end change that
was reviewed and not made in release 1.2, and G1 to G8 in the plan of release 2.0, which
makes that change on an outline of its own. H1 to H3 were found in a hardware rule for LIST
rewrites that was reviewed and not made, and J1 to J4 in the plan of release 2.2, a
metal-only ECO for Unsupported Request. A bench run is named by its ``+test`` plusarg,
followed by the case inside it. The bench checks every beat against the reference model
(tb/hmr_reference.sv), and the protocol models in model/ run with ``make model``.

Review of the specification
---------------------------

The table below records a review of the specification itself (the interface document and
the design specification). This review read only the requirements and the specification,
not the RTL, the testbench or the models. S1 to S9 are serious and M1 to M13 minor. Where a
cover is partial, its entry says what it leaves out.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A window read accepted one edge after a data read that needed two walk steps
       bypassed the empty ring and left before it, out of RX order.
     - Serious
     - The walker hands resolved reads to bank issue strictly in RX order, and a read
       behind a long walk waits (contention). Nothing overtakes at bank issue.
     - Bench run hazards, S1 case. A window read, a first-step data read and a failed read
       arrive one edge behind a data read that walks several lines. The scoreboard takes
       beats only in RX order.
   * - S2
     - A read of one context stepped from the old cursor while the read ahead of it was
       still on its second step, and so resolved to a different SGL block.
     - Serious
     - A read always resolves with the cursor that every earlier read of its context left.
       A read directly behind one of its context waits one cycle and takes the forwarded
       cursor, and waits while an earlier walk goes on.
     - Bench run hazards, S2 case. A read of overlapping SGL blocks directly behind a
       two-step read of its context must return the payload line that the reference model
       finds from the cursor that read left.
   * - S3
     - A stream of one-chunk reads of one context, one per edge, ran at half rate although
       it met every stated throughput condition.
     - Serious
     - The throughput conditions are stated once as a list, which requires the first of
       two adjacent reads of one context to have two or more chunks.
     - Bench run workload, which never sends two reads of one context next to each other,
       with ``cpld_rate_pct`` held to 100 by the sign-off goal. The half-rate stream lies
       outside the stated conditions and is not run.
   * - S4
     - A data read behind a 512-byte LIST-window read waited for the LIST port, leaving a
       two-beat gap on TX in a stream that the throughput claim covered.
     - Serious
     - Stated as contention, and the throughput conditions exclude a mix of LIST-window
       and data reads.
     - Bench run ordering, data read behind a 2048-byte LIST-window read, with order and
       data compared against the reference model. Bench run workload sends its LIST-window
       reads after the data reads, with ``cpld_rate_pct`` held to 100.
   * - S5
     - A read written to a ring slot at the edge at which issue had to read the same row got
       either a stale entry or a one-cycle bubble.
     - Serious
     - A head register and a three-entry prefetch queue stand in front of the files, and a
       file row is never read in the cycle in which it is written.
     - Bench run hazards, S5 case. Back-to-back two-chunk and one-chunk SQ reads back up
       into the ring, and every header and data beat is compared against the reference
       model. A bubble would show only in the workload's ``cpld_rate_pct``.
   * - S6
     - With the TX register on the stall-gated clock, a beat that transferred while the
       stall was still set stayed on ``tx_tvalid`` and was sent twice.
     - Serious
     - The TX register and ``tx_tvalid`` are on the ungated clock and follow the handshake.
       The stall gates stages 5 to 8 only, and its clear condition is stated.
     - Bench run hazards, S6 case. Multi-chunk reads leave with ``tx_tready`` toggling every
       edge. A beat sent twice breaks the in-order scoreboard, and the bench fails a TX beat
       that changes before its transfer. Pipeline model (model/pipeline.m), error "chunk
       lost or repeated".
   * - S7
     - A reset during a TX stall left the gated ``tx_tvalid`` flop at 1, so one beat
       transferred twice after the link layer had rebased its limits.
     - Serious
     - The port flops are on the ungated clock and take a reset from ``rst_n`` itself, so
       ``tx_tvalid`` is 0 after edge r whatever the stall.
     - Bench run resets, reset during a TX stall. The bench requires ``tx_tvalid`` at 0 from
       edge r+1 to s+2, and no beat from before the reset may leave after it. Bench run
       hazards, S7 case, with ``tx_tready`` rising as the reset starts.
   * - S8
     - After reset a cleared infinite-credit register left the first completion without
       credit, and 512 reads ahead of the configuration write could deadlock the block.
     - Serious
     - The register is replaced by four static inputs ``tx_credit_infinite``, which reset
       does not touch. Offset 0x004 is ignored. The check is made again in every cycle.
     - Bench run credits, infinite credits case. With ``tx_credit_infinite`` set and limits
       that never grant a credit, 150 reads and then 30 CQ posts must all be answered. Bench
       run credits, S8 case. With CplD and PH, then CplH and PD, marked infinite, the block is
       reset in mid-traffic. The reads and posts queued for the first edge after reset must
       all be answered while the infinite types' limits stay at the consumed count, and each
       finite type must run out of credit with a TLP waiting and never be overdrawn.
   * - S9
     - A read of descriptor 12 of one 256-byte SGL segment took 16 cycles, where the
       requirement allows 10 if a segment is a whole SGL segment.
     - Serious
     - None. The specification defines a list segment, for the latency rule, as one 64-byte
       list line, which is one walk step.
     - Bench run latency, reads that skip ahead. Each must take the first-step latency plus
       2 edges for every further list line that the reference model walks. The sign-off
       goals hold ``read_latency_cycles`` to 10 and ``segment_step_cycles`` to 2.
   * - M1
     - A read waited at issue for a write to its bank that was accepted after it.
     - Minor
     - Kept and stated as contention. It changes only the read's latency.
     - Bench run ordering, read then write of the same bytes. Each returned byte may hold
       the old or the new value, as the reference model allows. The added latency is
       contention and is not measured.
   * - M2
     - With 272-byte SGL segments the chain-only line cost a step, so throughput fell to
       16/17.
     - Minor
     - The throughput conditions require every list line that a walk reads to hold a data
       entry.
     - Bench run workload, whose lists hold a data entry on every line that a walk reads,
       with ``cpld_rate_pct`` held to 100. Bench run walker, entry of a looping chain case,
       requires a line with only a chain descriptor to cost one step.
   * - M3
     - The ring files stood under the builder, far from their reader and writer, and the
       stall path to the SQ enables had no budget.
     - Minor
     - The files stand on the south edge under the builder, with the tag tracker placed
       beside them. Both long paths are stated with their length and checked at the first
       placement.
     - Sign-off setup check at the slow corner, which times both paths. check_floorplan
       (make ci), south-macros item, holds the tag files to the south edge.
   * - M4
     - The outline formula has no floor for the 263.1 um macro row if the cell area comes
       out small.
     - Minor
     - The outline is fixed from the measured area at RTL freeze, and the floorplan check
       requires half a channel between each end of the row and the core's edge.
     - check_floorplan (make ci), line-bank-row item, which fails on a copy of the placed
       design with the row's west macro moved to 2.84 um from the core's edge.
   * - M5
     - The ring entry was given as 63 bits, but its fields add up to 61.
     - Minor
     - 61 bits, with bits 63 to 61 of the file word at 0.
     - Bench run tags, multi-chunk reads with random tags and 600 reads that fill the ring,
       with every header field compared against the reference model. Bits 63 to 61 cannot be
       seen at the ports.
   * - M6
     - The register offset "0x100 + 0x40c" read as the constant 0x50C.
     - Minor
     - Written as 0x100 + 0x40 x c, with an example.
     - Bench runs workload and walker, which set up all 12 contexts at 0x100 + 0x40 x c and
       fail when a context gets no data read. Every data read is compared against the
       reference model.
   * - M7
     - The size exponent S was given as 6 to 63 and as any value in two places.
     - Minor
     - Stated once: legal from 6 to 63, and 0 to 5 act as 6.
     - Bench run windows, window sizes case. Every window is read at every size from 0 to 63
       (SQ, LIST, PAYLOAD and every data window), one address bit inside or outside, and the
       answers must match the reference model, which takes 0 to 5 as 6.
   * - M8
     - The write queue depth and the beats arriving after a merge or CQ split starts were
       not given.
     - Minor
     - ``rx_tready`` falls and at most two beats in flight arrive after it. The depth is
       stated in the design specification.
     - Bench run doorbells, back-to-back CQ beats of one, two and four entries. RX must take
       them at one entry per cycle, and the doorbells must reach every head posted. Bench
       run ordering, partial write then read of the same line, with the data compared.
   * - M9
     - ``CQ_CTRL`` sizes outside 2 to 256, and CQ writes before ``CQ_CTRL``, had no outcome.
     - Minor
     - Such sizes leave the monitor disabled, and entries written before ``CQ_CTRL`` are
       stored and not checked.
     - Bench run doorbells, M9 cases. Entries 0 to 7 with either phase are posted before
       the first ``CQ_CTRL`` write, after sizes 0, 1, 257, 384 and 511, and after a reset,
       and no doorbell may leave. A size of 1 written while a doorbell waits for credit
       cancels it. The next legal size must start again from head 0.
   * - M10
     - An MWr ended by a new start beat has no beat with ``rx_tlast`` for Last BE.
     - Minor
     - Last BE applies only to a beat with ``rx_tlast``. Otherwise the kept lanes of the
       last beat are written whole.
     - Bench run hazards, M10 case. An MWr of two beats is ended by the next start beat, and
       a read of its lines must return the data that the reference model writes, with every
       kept lane of the last beat whole.
   * - M11
     - The limit of 512 outstanding reads counted reads up to their first bank issue,
       which the ports do not show.
     - Minor
     - With TX held off, the block accepts at least 512 and at most 529 reads before
       ``rx_tready`` stays 0.
     - Bench run tags, 600 reads offered with TX stalled. The bench fails unless 512 to 529
       are accepted with ``rx_tready`` then at 0, and all 600 are answered in order once TX
       moves.
   * - M12
     - An SGL segment descriptor pointing 16 bytes into a line made the walk read the 16
       bytes before the segment as a descriptor.
     - Minor
     - Chain addresses and ``LIST_HEAD`` must point at 64-byte aligned lines, and address
       bits 5 to 0 of a chain are ignored.
     - Bench run walker, looping chain case. A last-segment descriptor points 32 bytes into
       a line, and the walk must read that line from slot 0, with the step count and
       Completer Abort of the reference model.
   * - M13
     - A read across two SGL data blocks that are contiguous in host memory gets Completer
       Abort.
     - Minor
     - None. Kept and stated as a known restriction, because a ring entry holds one payload
       run.
     - Bench run walker, block ends and overruns. Reads that run 1 to 8 bytes past an SGL
       data block get Completer Abort, as the reference model predicts. Bench run walker,
       M13 case. Blocks that continue each other in host memory, in one list line, across
       list lines and across a chain, are read across each boundary (Completer Abort) and
       up to it from either side (data), with the example of Lufira-HMR interface, section
       Cursor and steps.

Review of the plan
------------------

The table below records the faults found in the plan, R1 to R17, and the changes C1 to C3.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64-byte read of the CQ window needs four accesses of the 16-byte completion bank,
       so a workload that reads every window cannot keep one beat per cycle (one CQ chunk in
       eight gives 73%).
     - Serious
     - The CQ window takes posted writes only. A read of it gets Unsupported Request, and
       the read windows are SQ, LIST, PAYLOAD and DATA.
     - Bench run windows, reads of the CQ window. Each gets one Cpl with Unsupported
       Request, compared against the reference model. Bench run workload reads the SQ, LIST,
       PAYLOAD and data windows, with ``cpld_rate_pct`` held to 100 by the sign-off goal.
   * - R2
     - Window reads issued two edges earlier than data reads, so a window read behind a
       256-byte data read lost two TX slots, and alternating reads reached only 80%.
     - Serious
     - Every read issues at edge 4 and transfers at edge 10. Window and failed reads wait
       two cycles as requests.
     - Bench run workload, with window reads between the data reads of the measured stream
       and ``cpld_rate_pct`` held to 100. Bench run walker requires every in-order data read
       to take exactly the latency of a window read.
   * - R3
     - A partial-word write to PAYLOAD followed one edge later by a read of the same bytes
       returned the old bytes, because the read issued before the merge wrote.
     - Serious
     - Writes reach the banks in RX order and win the port. A read waits at issue while the
       write queue or a merge holds a write to its bank, and a walk step waits likewise for
       LIST writes.
     - Bench run ordering, partial write then read of the same line on every bank, and a
       LIST write then the walk that reads it, with the data compared against the reference
       model. Message model (model/messages.m), error "read returned stale or foreign data".
       Pipeline model (model/pipeline.m), error "read returned a line older than an earlier
       write".
   * - R4
     - The classifier wrote a new tag slot while the builder wrote back another slot of the
       same register file, which has one write port, so a completion left with a stale
       requester ID and tag.
     - Serious
     - Replaced by C1. The ring has one writer and one reader and no read-modify-write.
     - Bench run tags, back-to-back multi-chunk reads with random tags whose slots share
       register files, with every header compared against the reference model. Pipeline
       model (model/pipeline.m), errors "ring entry overwritten before it was read" and
       "read left out of ring order".
   * - R5
     - A doorbell took the TX register during a long read while bank issue went on, so a
       skid entry stayed full and the next drop of ``tx_tready`` lost a beat.
     - Serious
     - A doorbell waits for its posted credits, then takes a bank-issue slot. Head advances
       made while it waits are merged into it.
     - Bench run doorbells, posts during long reads with ``tx_tready`` toggling. Every
       completion beat is compared in order and every doorbell head is checked. The same run
       requires 16 completion beats to leave while a doorbell waits for posted credit.
   * - R6
     - With ``tx_tready`` low, a LIST read and a tag read issued in the same cycle had no
       register to land in when their consumers froze.
     - Serious
     - The classifier and walker are held by the read count and the ring, not by the stall.
       The stall takes effect one edge after it is raised, and one skid entry each at TX,
       bank capture and ring read catches what is in flight. The walker needs none. The
       depths were revised under S6.
     - Bench run backpressure (seed 7), random and burst ``tx_tready`` with tight credits
       during chained and skip-ahead data reads, with every beat compared. Bench run
       hazards, the stall and one-credit cases taken from the pipeline model. Pipeline model
       (model/pipeline.m), errors "skid overflow" and "chunk lost or repeated". ``make
       model`` also requires the stall as first stated (pipeline_stated) to fail.
   * - R7
     - The 8-bit CplH limit wraps every 256 headers, and a plain compare saw no credit
       with 5 left, so TX stopped and the block hung.
     - Serious
     - Limits in, consumed counters in the builder, modulo compare. Infinite credits come
       from separate marks (R15, S8).
     - Bench run credits, traffic over several wraps with limits returned late. The bench
       fails unless the CplH, CplD and PH limits each pass through zero twice, and fails any
       overdrawn credit. Message model (model/messages.m), invariant "credits conserved"
       with 2-bit counters.
   * - R8
     - Walking one descriptor per step, a read of descriptor 4 of a 256-byte SGL segment
       took 12 cycles without a further segment.
     - Serious
     - A step reads one 64-byte list line, which is the segment that the latency rule
       counts. The cursor moves on when a read ends the last entry of a line, so reads in
       list order resolve in their first step.
     - Bench run walker, in order through each list. Every read must resolve in one step at
       the window-read latency. Bench run latency, with ``read_latency_cycles`` and
       ``segment_step_cycles`` held to 10 and 2 by the sign-off goals.
   * - R9
     - The walk-resolve cycle held the macro access, a 64-bit subtract, a compare and the
       priority over four entries, about 700 to 950 ps against 566 ps left at 0.962 ns.
     - Serious
     - The resolve cycle registers per-entry hit bits, offsets and candidate lines. The
       issue cycle does the priority and the selects.
     - Sign-off setup check at the slow corner, at 1.000 ns and in stepping B at 0.962 ns.
       The placed walk paths before and after the rework are in runs/place-walker-paths.rst.
   * - R10
     - Ports gated from the reset pin behind the pipelined tree would have only 120 ps left
       after the port budgets, and after reset the RX port could take the tail of a cut TLP
       as a header.
     - Minor
     - The ``rx_tready`` and ``tx_tvalid`` flops sample ``rst_n`` at edge r and are held by
       the leaves until edge s+2. RX drops beats until a start of TLP.
     - Bench run resets, mid-traffic resets and an access in the first cycle after reset,
       once behind a stray tail beat that must be dropped. Every run requires ``rx_tready``
       and ``tx_tvalid`` at 0 from edge r+1 to s+2, and ``rx_tready`` at 1 at s+3. The
       sign-off port budget check covers the timing.
   * - R11
     - A row of twelve macros with 12 um channels took 272.6 um and left 20 um of the 293 um
       core for halos and ends.
     - Minor
     - 10 um channels, and pairs back to back with a 0.5 um placement gap, 263 um in all.
     - check_floorplan (make ci), line-bank-row item, which holds the row to 12 macros in
       facing pairs with 10 um channels. Sign-off placement and routing checks.
   * - R12
     - A locked ceiling of 96,000 cells lets synthesis grow to twice the 48,000 estimate.
     - Not adopted
     - None. The locked figure is a ceiling. The size is met by setting ``N_CONTEXTS``
       after the first synthesis, and the README reports the count against 48,000.
     - First synthesis cell count in runs/synth-sizing.rst. The sign-off size check holds
       the count to the locked ceiling.
   * - R13
     - Up to 512 reads can be outstanding, but the tracker had no storage for a read
       between its acceptance and its first beat, so a long wait at TX lost reads.
     - Serious
     - C1. Every read waiting for issue has a ring entry, and ``rx_tready`` falls when the
       ring is full. The bound seen at the ports is given under M11.
     - Bench run tags, 600 reads offered with TX stalled. Between 512 and 529 must be
       accepted, and all 600 must be answered in order. Pipeline model (model/pipeline.m),
       error "ring entry overwritten before it was read".
   * - R14
     - A reset in mid-traffic cleared the consumed counts but not the partner's limits, so
       the block could overdraw credits or wait forever after reset.
     - Serious
     - The link layer presents each limit as the partner's free credits while ``rst_n`` is
       low and until the block leaves reset, then adds returned credits.
     - Bench run resets, reset in mid-traffic with credits consumed and reads in flight
       while the partner rebases its limits, which fails on an overdrawn credit or a hang.
       Bench run credits, zero limits case. Message model (model/messages.m), reset rule
       with invariant "credits conserved".
   * - R15
     - A running credit limit that wrapped to zero was taken for infinite credits, so the
       block overdrew the partner.
     - Serious
     - Infinite types are marked apart from the limits, and zero is an ordinary limit. The
       marks are now the ``tx_credit_infinite`` inputs (S8).
     - Bench run credits. Finite limits must pass through zero at least twice, and in the
       zero limits case no completion may leave for 100 edges while the rebased limits are
       0.
   * - R16
     - A synchronous reset could not reach stages whose clock gates a stall had closed, so
       a stale beat could leave after reset.
     - Serious
     - Every functional clock gate's enable includes its stage's reset.
     - Bench run resets, reset during a TX stall. No beat from before the reset may leave
       after it. Bench run hazards, S7 case. Four-state reset check (make reset_xcheck, in
       make ci).
   * - R17
     - A CQ write beat that carried several entries had all but one of them lost, so the
       head stopped and no doorbell followed.
     - Serious
     - Each beat is split into its 16-byte entries, written and checked one per cycle in
       address order while RX is held.
     - Bench run doorbells, beats of two to four entries, also across the queue wrap. The
       last doorbell must carry the head after every entry posted.
   * - C1
     - The tag tracker kept 512 slots with a read-modify-write per beat at the builder.
     - Change
     - The tracker is a ring of 512 entries in the four register files. The walker side
       writes one entry per read at bank issue and the issue side reads it, one writer and
       one reader. Each beat's Byte Count and Lower Address are computed at issue. The change
       gives R13 its storage before the first beat and removes the write-port hazard of R4.
     - Bench run tags, multi-chunk reads and 600 reads through a full ring, with every
       header compared against the reference model. Pipeline model (model/pipeline.m).
   * - C2
     - A read that runs past the end of its SGL data block was to be resolved again in the
       next block.
     - Change
     - In release 1.0 such a read got Completer Abort, because a ring entry holds one
       payload line and no piece length. Release 1.1 completes it through the run of data
       blocks that continue each other in host memory, which the payload mapping lays out
       in consecutive lines (D1). A read past the end of its run still gets Completer
       Abort, after the whole chunks before the failure (D4). PRP reads cannot run past an
       entry, because a read never crosses 4 KB and a page is at least 4 KB.
     - Bench run walker, the table of 26 reads into and past runs of blocks, each
       compared with the reference model. Bench run windows, failed walks case.
   * - C3
     - The completion bank (two ``fakeram_256x64``) is written by CQ-window MWr and CQ
       preloads, but nothing reads it back to TX. Its macro read only fetches the old half of
       a partly written entry for the merge, and the monitor checks each entry as it is
       written, so a fault in the stored contents cannot be seen at the ports.
     - Minor
     - None in this stepping. The interface states that CQ bank contents cannot be read on
       TX and that a read of the CQ window gets Unsupported Request (Lufira-HMR interface,
       sections Bank preload map and Failed reads).
     - Bench run windows, reads of the CQ window. Each gets one Cpl with Unsupported
       Request, compared against the reference model. No run checks the stored contents,
       which the ports cannot show.

Review of the change for release 1.1
------------------------------------

Release 1.1 completes an SGL read that runs on into data blocks that continue it in host
memory. The change was reviewed once by reading, against the requirements, the plan and
release 1.0's specification, which found D1 to D5 in its first statement. The Murphi model
of the walk (model/walk.m) then found W1 to W3 in the corrected statement, each from a
counterexample trace.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Blocks 0x1000 to 0x1123 and 0x1124 to 0x13FF, 512 bytes read at 0x1100: chunk 0
       needs two payload lines, the ring entry has no room for a second line or an offset,
       and more ring slots would break 512 outstanding reads.
     - Serious
     - A data entry that continues the one before it in host memory continues its payload
       lines and shares the line in which that entry ends, so a crossing read is one run
       of consecutive lines (Lufira-HMR interface, Payload line mapping).
     - Bench run walker: the interface's mapping table, the D1 read, crossings on a line
       boundary in one list line, into the next list line and into a chained segment, and
       reads checked against the host bytes. Bench run workload, crossings inside a list
       line at full rate. Walk model, consecutive payload lines of every completed read.
   * - D2
     - A 48-byte read at 0x1110 across the same blocks would need a second access of one
       payload macro, so its first beat would leave at edge 11.
     - Serious
     - A crossing between entries of a line already read costs no cycle, and a crossing
       into a further list line costs that step's 2 cycles (Lufira-HMR interface, Latency
       and throughput).
     - Bench runs latency and walker: the D2 read and other crossings inside a line
       leave at edge 10. ``FIGURE crossing_step_cycles`` is 2.
   * - D3
     - An added flop tapped to the nearest ungated clock leaf keeps moving while
       ``tx_tready`` low freezes the chunk path, so lanes are merged wrongly after the
       stall, and equivalence fails.
     - Serious
     - Stepping A of release 1.1 is laid out by the flow from the new RTL, so every flop
       is clocked under the clock gate that synthesis gives it (runs/release-1.1.rst
       gives why the change is not a patch of release 1.0's layout).
     - Bench run backpressure, eight stalls of ``tx_tready`` or of the CplD credits in the
       middle of crossing reads, run by sign-off on the RTL, the synthesized netlist and
       the final netlist. Sign-off's equivalence of the final netlist with the synthesized
       one, and the project's own equivalence run of the two.
   * - D4
     - One block 0x1000 to 0x1123, nothing holds 0x1124, 512 bytes read at 0x1000: a CplD
       for 0x1100 to 0x1123 followed by a Completer Abort breaks the 64-byte completion
       boundary.
     - Serious
     - CplDs for the whole chunks before the failing one, then one Completer Abort that
       ends the read, with the byte count not yet sent and lower address 0x00, and no
       later completion of the tag (Lufira-HMR interface, Failed reads).
     - Bench run walker: the D4 read (byte counts 512, 448, 384 and 320, then Completer
       Abort with 256) and a failure inside the first chunk. Bench run tags, 600 reads
       with TX stalled, three in four of them failing after their first chunk.
   * - D5
     - The walker's reads of its context fields by a 4-bit context number can pass their 12
       entries, so the netlist may give any value there, and the bench cannot reach
       inside the design to check it.
     - Serious
     - Every such read gives 0 for numbers of 12 and above, and assertions in the walker
       check that a context number stays below ``N_CONTEXTS``.
     - The assertions in every bench run. Register writes to contexts 12 to 15 in every
       run that sets up the windows. Sign-off's equivalence of the final netlist with the
       RTL.
   * - W1
     - Lines H (0x1000 to 0x1123) and H + 1 (0x1124 to 0x13FF): a 512-byte read at 0x1100
       completes and leaves the cursor at H + 1. The same read again wraps to H, and its
       crossing into H + 1, the walk's start line, was cut, so it got Completer Abort.
     - Serious
     - The start line and the 256-step limit end only the search. A run may cross into the
       walk's start line.
     - Bench run walker, the read repeated and an out-of-order read into a run. Walk model,
       its rules as first stated fail (make model).
   * - W2
     - One step count served search and crossings, so a read that hit after many search
       steps was cut short of its run's end.
     - Moderate
     - A run takes at most 255 crossing steps, counted from its hit.
     - Bench run walker, a search of 142 steps followed by 141 crossings, and a run of
       exactly 255 crossings.
   * - W3
     - A run cut by the step limit in a line without data entries left the cursor there
       with a P that lacked the next entry's shared line, so a later read got the wrong
       payload line with Successful Completion.
     - Serious
     - After a run that the crossing limit ends, the cursor is unchanged.
     - Bench run walker, a chain that loops through a line without data entries: Completer
       Abort after 255 crossings, and the next read hits from the unchanged cursor. Walk
       model, the cursor checked after every read.

Review of the stored-end change (not made in release 1.2)
---------------------------------------------------------

A change was reviewed that would restore release 1.0's in-order full rate: a stored end of
64 bits and a valid bit for each context, carried into the first step of the next walk, on
an outline taken from committed settings. The review read the requirements, the plan and
release 1.1's specification, and its first finding stopped the change. The change was not
made in release 1.2, so no run of release 1.x covers E3 and E4. Release 2.0 makes the change
on an outline of its own, with the fixes of E3 and E4, and its bench covers both (see Review
of release 2.0's derivative plan). The area figures of E1 were checked against the floorplan
check's report of release 1.1's stepping A (52.54% of 52,037.8 um2, 7,959 um2 of cells and
19,382 um2 of macros), which gives a start of about 54.0% with the change, not 53.4%.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The frozen core of 52,037.8 um2 (5,343 sites by 668 rows) starts at 52.54%, with
       7,959 um2 of cells and 19,382 um2 of macros. The floorplan check allows 52% +/- 1%,
       which leaves 239 um2. The 780 stored-end flops take about 284 um2 as scan flops
       (``SDFHx1``, 0.365 um2 each), and their select and enable logic about 470 um2 more,
       so the start would be about 54.0%.
     - Serious
     - Not made. The outline is frozen, and fewer contexts would remove function. The
       cursor rule stays a stated restriction, and the specification and the release notes
       (Restriction of releases 1.1 and 1.2) give this reason.
     - The floorplan check's utilization item, on every layout.
   * - E2
     - An outline committed as 292.8 x 184.7 um is not release 1.0's die of 292.842 x
       184.680 um (core of 5,343 sites by 668 rows), so the frozen outline and pins fail by
       42 nm and 20 nm and the east pins move.
     - Serious
     - A layout that takes its outline from settings must commit release 1.0's die
       exactly, and must stop when the core is not a whole number of sites and rows.
     - Sign-off's frozen outline, pins and pin order.
   * - E3
     - A figure for "the read that starts where the last one ended" reads 2 for a list
       whose next line's first entry does not continue the end (that address is in no
       entry, so the read gets Completer Abort at edge 12), and 1 for back-to-back reads of
       one context, which wait a cycle for the forwarded cursor.
     - Moderate
     - No such figure is added. An in-order figure is defined over uncontended reads that
       start at the first byte of the next data entry in list order.
     - None in release 1.2, since the change was not made there. In release 2.0, bench run
       walker, case e3: after a move-on, a read at the stored end that no entry holds gets
       Completer Abort after two steps and leaves the cursor and stored end, and reads of
       one context accepted back to back leave two edges apart, against the reference model
       (Lufira-HMR interface, Stored end).
   * - E4
     - The first step of a walk compares a line's first data entry with the end held in the
       resolve registers. That end belongs to whichever read resolved just before, often of
       another context, so a share is missed and the read gets the next host line with
       Successful Completion.
     - Moderate
     - A stored end needs its own register in the walk issue stage, loaded from the cursor
       on a first step and from the resolve registers on a further step.
     - None in release 1.2, since the change was not made there. In release 2.0, bench run
       walker, case e4: a read of another context resolves between a move-on and the next
       read of the context, which must still share the payload line, against the reference
       model. Walk model, seeded fault END_FROM_RESOLVE.

The same review found sound the move-on and stored-end rules against the payload mapping in
every case worked (shares, chain-only lines, the list's last entry and the wrap, the crossing
limit, reads behind the cursor, failed reads, register writes, reset, cursor forwarding and a
TX stall), the latency and ``cpld_rate_pct`` figures, and the stepping disturbance budget.

Review of release 2.0's derivative plan
---------------------------------------

Release 2.0 adds a stored end per context to release 1.1's list walker and takes the outline
that 52% starting utilization gives to the larger netlist. Its plan was reviewed once by
reading, against the requirements, the whole plan, E1 to E4 and release 1.2's specification
of the walker. The cases use the example list of Lufira-HMR interface, Stored end: the SGL
list of Payload line mapping with ``PAYLOAD_BASE`` 0x20, entry 0 (0x1000 to 0x1123) on list
line L0, and entries 1 to 3 (0x1124 to 0x13FF, 0x8000 to 0x803F and 0x8040 to 0x813F) on L1.
The bench run ``latency,inorder`` runs the test ``latency`` and then the in-order test
``inorder``, and bench run walker also runs the stored-end cases.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - A read of all of entry 0 moves the cursor on to (L1, 1, 5) with the stored end
       0x1124 valid. The next read of the context is held by no entry, gets Completer Abort
       and leaves the cursor, but the plan cleared the stored end there. A read at 0x1124
       then missed the share and got payload line 0x25 instead of 0x24.
     - Serious
     - The stored end belongs to the cursor. It is written whenever the cursor is written
       and held whenever the cursor is held, so a walk without a hit leaves both.
     - Bench run walker, case g1: the move-on, the failed read, then the read of the
       continuing entry at 0x1124, compared with the reference model. Walk model, seeded
       fault END_CLEARED_ON_MISS (make model).
   * - G2
     - After the move-on, a read of all of entry 1 gets line 0x24 and writes the cursor
       (L1, 1, 4), whose P already counts the share. None of the plan's clearing cases
       covered this write, so the stored end stayed valid, and the next read, of entry 2,
       took the share a second time and got line 0x2F instead of 0x30.
     - Serious
     - Every cursor write clears the stored end, except a move-on without the wrap past a
       last data entry whose end lies inside a 64-byte line, which sets it.
     - Bench run walker, case g2: two and three reads on the line after a move-on. The
       in-order run, in which every list line after the first is this case. Walk model,
       seeded fault END_KEPT_ON_HIT.
   * - G3
     - One-chunk reads of contexts A, B and A are accepted at edges 0, 1 and 2, and the
       first, 0x1100 to 0x1123, moves the cursor of A on with a share. The second read of
       A takes the cursor forwarded from walk resolve, but its end came from the stored-end
       flops, which the first read writes at that same edge, so it missed the share and got
       line 0x25 instead of 0x24. Reads of A at edges 0 and 1 fail the same way.
     - Serious
     - A first step that takes the forwarded cursor also takes the end and valid bit
       forwarded from walk resolve, registered in the issue cycle with the cursor.
     - Bench run walker, cases g3_aba and g3_aa: the reads A, B, A and A, A across a
       move-on with a share, with payload lines and edges checked. Walk model, seeded fault
       END_FROM_FLOPS, whose counterexample is this case.
   * - G4
     - The in-order figure fixed where each read starts but not its length. With two-chunk
       reads, release 1.1's walker needs 6 cycles for a line of four entries against 8
       cycles of bank issue, so the figure read 100 without any stored end.
     - Serious
     - The figure is measured on one-chunk reads that each take one whole data entry inside
       one 64-byte host line. There release 1.1's rule gives n/(n + 2) of full rate with n
       entries a line (Lufira-HMR interface, In-order rate).
     - The in-order run (bench run ``latency,inorder``, test ``inorder``), with
       ``bench_min_inorder_rate_pct`` held to 100 by the sign-off goal. The same run on
       release 1.1's walker, recorded below 100 in the run records
       (runs/release-2.0.rst).
   * - G5
     - A list whose last data entry covers 0x1000 to 0x1123 and whose head entry starts at
       0x1124. A read of the last entry wraps the cursor to the head, which the plan counted
       both as setting and as clearing the stored end. Had it set it, the next read at
       0x1124 would have got line 0x1F instead of 0x20.
     - Moderate
     - Only a move-on that does not wrap sets the stored end. The wrap clears it.
     - Bench run walker, case g5: a read of the list's last entry, then a read at the
       head. Walk model, seeded fault END_SET_ON_WRAP.
   * - G6
     - With no read in flight after the move-on, a LIST preload rewrites entry 0 to end at
       0x111F, so entry 1 no longer continues it and 0x1124 maps to line 0x25. The stored
       end still matched entry 1, and the read got line 0x24. Release 1.1's cursor had
       stayed on L0 and read the new line.
     - Moderate
     - A LIST-window write or preload to a context's list must be followed by a register
       write to that context before its next read, or that read's result is undefined.
       Clearing the stored end on a LIST write would not do, because a rewrite can change
       the payload lines of the entries that the cursor's P already counts. Resetting every
       context on each LIST write was not adopted either (H2 and H3). It would make the
       results of a context with overlapping list entries depend on issue timing after an
       unrelated LIST write, and with twelve contexts deep in 4 KB PRP pages each LIST
       write would cost about 770 cycles without a CplD beat. The exerciser's normal order,
       the new list and then the context's registers, meets the rule at no cost.
     - The ordering table (Lufira-HMR interface, Ordering and shared resources). Bench run
       walker, case g6: the rewrite, a register write, then the read at 0x1124, which gets
       line 0x25 as the reference model gives.
   * - G7
     - The locked cell ceiling rises from 96,000 to 103,000.
     - Moderate
     - Not adopted. The ceiling bounds synthesis at twice the level's own planned size, and
       release 2.0's planned size was about 51,500 cells (its trial synthesis counted
       50,208). The 48,000 cells of the
       requirements estimate release 1.x's netlist and are not a target of release 2.0.
     - Sign-off's size check.
   * - G8
     - The lock held release 1.0's testbench with release 1.1's bench patch. Release 2.0
       folds that patch into tb/ and adds the in-order run, so its ``lock`` line would
       fail.
     - Moderate
     - Release 2.0 changes the function, so its lock holds only the limits files, release
       1.x's unchanged and release 2.0's own.
     - ``signoff run --only lock`` in CI.

The same review found sound the outline (a core of 54,029 um2, 294.0 by 183.8 um, and a die
of 298.3 by 188.1 um with margins of 2.16 um), 780 flops for 12 contexts, the planned
51,500 cells, about 15.6 um at each end of the macro row, the resolve-stage compare fed
from a flop, a latency of 10 edges and 2 per further step, clearing on reset and on
register writes, shares on a 64-byte boundary and without a continuation, a read behind the
cursor, PRP lists, and the goal name ``bench_min_inorder_rate_pct``.

Release 2.0's trial synthesis and layout measured less than the review's figures: 50,208
cells, a core of 292.950 by 183.060 um (53,627 um2) and a die of 297.270 by 187.380 um, with
15.07 and 15.09 um at the ends of the macro row (run records, Release 2.0).

Review of a hardware rule for LIST rewrites (not adopted)
---------------------------------------------------------

A change was reviewed that would keep G6's rule in hardware, as a metal-only ECO on the
spare cells of both of release 2.0's steppings. Every LIST-bank write, from an MWr to the
LIST window or a preload, would reset the cursor and stored end of all 12 contexts, as a
register write to each context does. The review read the requirements, the plan, release
2.0's specification and its RTL, and H1 was checked again by reading the RTL. H2 and H3
stopped the change, so it is not made and G6 stays a rule of the ordering table (Lufira-HMR
interface, Ordering and shared resources).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - A preload of a line of context A's list waits in the classifier's write register
       behind a partial-word write that is being merged, while a read of A accepted before
       the preload waits in the walker queue behind a long walk of context B. The reset
       pulses once, and the read then walks from the head. Had its step read the LIST bank
       before the preload was written, it would leave a cursor formed from the old list for
       the reads of A that follow the preload.
     - No fault
     - None needed. A walk step, first or continuing, issues only with ``list_grant``, which
       the tag tracker raises for ``list_req`` only while ``write_pending[BANK_LIST]`` is 0
       and no LIST-window chunk issues in that cycle. The write path forms
       ``write_pending`` from its held beat (``held_valid``, ``held_bank``) and from the
       classifier's write register (``wr_valid``, ``wr_bank``). The term therefore holds
       from the edge at which the classifier takes the preload, through the merge ahead of
       it and the hand-over, to the edge at which the line is written. The step of A's read
       can be granted only after that edge, so it reads the new line. Preloads and
       LIST-window MWr both reach that register with ``wr_bank`` at ``BANK_LIST``, so they
       are ordered alike. Any later change to the reset or the write path must keep this
       term.
     - None for the reset, since the change is not made. The pending term is covered in
       release 2.0 by bench run ordering, a LIST write then the walk that reads it (R3).
   * - H2
     - Context B's list holds two entries for the same host range, 0x2000 to 0x203F, on
       lines M0 and M1, so reads of 0x2000 return payload lines 0x40, 0x41 and 0x40 in
       turn. A preload of a line of A's list arrives while a read of B waits in the walker
       queue. Whether that read issues before or after the reset decides which line it
       returns, and which line the next read of B returns. In release 2.0 a write to A's
       list never changes B's results.
     - Serious
     - Not adopted. A reset of every context would make the results of any context whose
       list has overlapping entries, or returns to a line it has passed, depend on issue
       timing after an unrelated LIST write.
     - None, since the change is not made.
   * - H3
     - Twelve contexts read in order through 4 KB PRP pages, each cursor about 32 lines
       past its head. One preload line for a new command resets all twelve, and the next
       read of each takes about 32 further steps (64 cycles), one walk at a time, so about
       770 cycles pass without a CplD beat. An exerciser that writes one list line per 770
       data beats loses about half its rate.
     - Serious
     - Not adopted. The exerciser's normal order, the new list and then the context's
       registers, already meets G6 at no cost, so the rule stays with software.
     - None, since the change is not made.

The same review found sound the walker's clear of in-flight cursor writes on a reset
(continue steps, reads dropped from walk issue and G3's forwarded cursor), a read one cycle
after a LIST write that the write path does not hold, and the spare-cell count, since the
twelve ORs and their decode fit in three or four spare clusters with no flop or scan change.
The spare cells stay free for a later change.

Review of release 2.2's plan
----------------------------

Release 2.2 answers unsupported non-posted requests with a Cpl of Status Unsupported
Request, as a metal-only ECO on release 2.1's three routed databases (Lufira-HMR interface,
Unsupported requests). One review of the plan found J1 to J4. The bench cases named below
are those of release 2.2's bench, ``eco/tb.patch``, whose ``unsupported`` test runs in the
windows run (``+test=windows,unsupported``) because sign-off takes at most 12 runs.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J1
     - A FetchAdd (Length 1) at 0x8000_0048 in the SQ window gets Byte Count 4 but Lower
       Address 0x48, because the walker queue rebuilds Lower Address from
       ``read_address[6:0]`` and drops ``read_entry.first_address``. The same FetchAdd in a
       data window keeps ``read_walk``, so the walk moves the context's cursor and the SSD
       gets a CplD with stale bytes or Completer Abort. Equivalence cannot see this, since
       synthesis removes a forced field that nothing reads.
     - Serious
     - The RX port rewrites the header bits that become ``read_address[6:2]`` and the byte
       enables, and the classifier closes the bank and data windows, so the unchanged
       priority gives the failed entry with ``read_walk`` low.
     - ``unsupported``: a FetchAdd at SQ offset 0x48, a CAS of Length 8 at offset 0x30 in
       the SQ window and in all 12 data windows, a CfgRd0 with First BE 1100 and a 4DW
       CfgRd1, each with Lower Address 0 and the table's Byte Count; and AtomicOps between
       in-order reads of a three-line list, whose data must keep its order. A scratch copy
       of the RTL that keeps the walk for these requests fails the second case.
   * - J2
     - At 0.926 ns the window compare into the walker queue started stepping C at +2.1 ps,
       and a spare gate at the end of that cone costs about 25 to 40 ps.
     - Serious
     - The classifier gates the window enables with the head register's register-kind
       bit. The review took the head register to hold Fmt and Type, but synthesis removed
       those flops, so the decode stands ahead of the slot registers on the RX inputs, where
       it misses setup by 182.3, 203.9 and 224.8 ps at the three steppings in run 2.2-R1.
       The gate itself, from the head register's bit through spare cells to each enable,
       costs the compare into the walker queue up to 61.4 ps at stepping A
       (``runs/release-2.2.rst``).
     - The flow's timing of each ECO and the setup item of ``lufira_hmr_22``, ``_22_b``
       and ``_22_c``, which fail. The three steppings stay at release 2.1.
   * - J3
     - The locked windows run sends a legal CfgRd0 (tag 5, 0x8000_0000) and expects it
       dropped, so a release 2.2 configuration that names ``design.json`` fails that run on
       the ECO netlist, and ``rtl`` compares with the unpatched RTL.
     - Moderate
     - Make writes release 2.2's design file, ``build/release22/design.json``, beside the
       patched copies, and the bench patch checks that CfgRd0 as a UR completion.
     - ``windows``, the CfgRd0 of tag 5 against its Cpl header written out from the
       specification. Run 2.2-D1 shows the fault itself: release 2.1's bench fails the
       windows run on the ECO layout (``runs/release-2.2.rst``).
   * - J4
     - An MRdLk from the SSD is still dropped, so the SSD meets the same completion
       timeout.
     - Moderate
     - No flop of the layout can carry a locked bit to the completion builder, so the
       drop stays and the specification states it as a deviation from PCIe, with the three
       flops that a CplLk would need (Lufira-HMR interface, Unsupported requests).
     - ``unsupported``, every Fmt and Type at ten Lengths, which expects MRdLk dropped with
       and without the configuration flag.

The same review found sound the RX decode on the data side of the slot multiplexers, which
leaves the ``rx_tvalid`` push tree untouched, the new types never setting the write kind,
the Byte Count through the walker queue, credits, TX slot, order, latency, stalls, reset and
scan, the encodings and Byte Counts of the table, the base DEF hashes and ``[frozen]`` with
``base_layers``. It noted that the integration guide's spare list was release 1.1's, which
does not describe release 2.x's spares (Lufira-HMR integration, Spare cells).
