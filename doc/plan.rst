Lufira-HMR design specification
===============================

Lufira-HMR answers the memory requests of the SSD under test on one x16 port of the
storage exerciser. A request enters on the west edge as a 512-bit AXI4-Stream beat, is
classified against the address windows, is resolved through a PRP list or SGL chain when it
reads a data buffer, reads one 64-byte line of a bank per cycle, and leaves on the east edge
as one CplD beat per line. Posted writes to the completion queue are checked for their phase
tag, and the head doorbell is written back to the SSD. The block is one flat level in ASAP7
with one clock, ``core_clk``. Stepping A signs off at 1.000 ns. Stepping B signs off at
0.962 ns by a timing ECO on the routed stepping A database, and stepping C at 0.926 ns by a
further timing ECO on stepping B's.

This document describes release 2.0, a derivative of release 1.1 for a new floorplan slot.
Release 2.0 adds a stored end to each list context, so that reads in list order keep full
rate where a list line ends inside a 64-byte line (section Stored end), and takes the
outline that 52% starting utilization gives to the larger netlist. The units, windows,
pipeline, latency, macros, pins and their order, clocks, modes and power grid plan are
release 1.1's. Release 2.1 adds stepping C to release 2.0 and changes nothing else, and
stepping C of release 1.2, made on release 1.1's design, is not part of either. Figures
below that come from a build are release 1.x's until release 2.0's own runs replace them.

What is seen at the ports, the registers and every ordering rule are given in the document
Lufira-HMR interface, which a testbench is written from. This document describes how the
block meets it: the units, the pipeline and its latency, the stall and skid design, the
memories, the clocks and the floorplan.

The sizing parameter is ``N_CONTEXTS``, the number of data windows and list contexts. The
requirements plan eight contexts and accept 4 to 12 after trial synthesis. Synthesis of the
whole block counted 43,035 cells at 8 contexts, 43,958 at 10 and 45,210 at 12, without
buffers and ties (runs record First synthesis and the number of contexts). Twelve contexts
come nearest the planned 48,000 cells (5.8% under it), so the top's default is 12, and the
block is built at that value. Every unit is at full size, with all 18 macros.

Release 2.0 keeps 12 contexts. Its size was planned as release 1.1's 47,725 synthesized
cells plus the stored ends and their select and enable logic, about 51,500 cells. Its trial
synthesis at commit 6b8a0ac counted 50,208 standard cells (49,975 without buffers and ties,
12,609 flops, 7,542 um2), 2,483 more than release 1.1 and 2.5% under the plan, so the
planned size of release 2.0 is the measured 50,208 (runs record Release 2.0, Trial
synthesis). Fewer contexts would bring the count nearer 48,000 but take walks away from the
released function, so the parameter is not set again. The 48,000 cells of the requirements
estimate release 1.x's netlist. The locked cell ceiling of 103,000 is twice the size first
planned.

Units
-----

Data flows from west to east. Each unit is one module in its own file, and the top is
``lufira_hmr``. The RX port, the classifier, the configuration registers and the walker are
grouped under ``hmr_front``, and the reset tree is ``hmr_reset``. The region is where the
unit's registers lie in the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 16 20 44 20

   * - Unit
     - Module
     - Job
     - Region
   * - RX port
     - ``hmr_rx_port``
     - Two beat slots, ``rx_tready``, TLP kind decoded on entry, beats dropped until a
       start of TLP after reset
     - West band
   * - Request classifier
     - ``hmr_classifier``
     - Decodes the header, computes byte count and first byte, matches windows, forms
       write byte enables, executes configuration writes in RX order
     - West band
   * - Configuration registers
     - ``hmr_config``
     - Windows, contexts, CQ settings, completer ID, doorbell address
     - West band
   * - List walker
     - ``hmr_list_walker``
     - Read queue, ``N_CONTEXTS`` cursors, walk issue and walk resolve, resolved reads to
       bank issue in RX order
     - Band under SQ's east pair, west of LIST
   * - Write path
     - ``hmr_write_path``
     - Holding register for one write beat, bank write requests, partial-word merges, CQ
       entry split
     - Band under SQ and LIST
   * - Line banks
     - ``hmr_line_bank`` (3)
     - SQ, LIST and PAYLOAD, each 256 lines of 64 bytes, write path first at the port
     - North row
   * - Completion bank
     - ``hmr_cq_bank``
     - 256 entries of 16 bytes, written one entry per cycle
     - South edge, centred at 55% of the width
   * - Tag tracker
     - ``hmr_tag_tracker``
     - Bank issue: head register, prefetch queue, ring of 512 entries, LIST port
       arbitration, doorbell slot
     - South band, east of the middle, beside its files
   * - Read return
     - ``hmr_read_return``
     - Capture registers at each channel mouth, bank select, transport east
     - Band under the row
   * - Dword rotator
     - ``hmr_dword_rotator``
     - Rotates the line so that the beat's first dword is lane 0
     - East band
   * - Completion builder
     - ``hmr_cpl_builder``
     - Headers, ``tx_tkeep``, builder queue, credit check, stall and freeze
     - East band
   * - CQ monitor
     - ``hmr_cq_monitor``
     - Phase-tag check, head and phase, doorbell request
     - South band
   * - TX port
     - ``hmr_tx_port``
     - TX register, ``tx_tvalid`` and ``tx_tlast``
     - East edge
   * - Wrappers
     - ``hmr_sram_sp``, ``hmr_sram_2p``, ``hmr_clock_gate``
     - The only modules that instantiate macros or kit cells
     -

Read pipeline
-------------

Every read, whether it comes through a window or through a walk, is issued to its bank at
one stage, and every issued chunk reaches the TX register exactly five edges later and can
transfer at the sixth unless TX stalls. A bank-issue slot therefore maps one to one onto a
TX slot. Edge 0 is the edge that accepts the MRd on RX, and a stage named at edge n is
registered at that edge.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Stage
     - Work
   * - 0
     - RX
     - Beat in an RX slot, TLP kind decoded, header in the head register
   * - 1
     - Classify
     - Decode, byte count, first byte F, window match on F, read into the walker's queue
   * - 2
     - Walk issue
     - Queue head or further step, cursor and walk end, LIST line into the macro. Window
       and failed reads pass as requests.
   * - 3
     - Walk resolve
     - LIST data in, and per slot the hit, overrun and end bits, the run bits and the
       candidate payload line, with the next line, registered
   * - 4
     - Bank issue
     - First-hit select, cursor and stored-end update, read to the head register,
       prefetch queue or ring, chunk line to the bank macro, span and lower address
       registered with the beat
   * - 5
     - Capture
     - Bank data registered at the channel mouth, Length and Byte Count of the beat
   * - 6
     - Transport
     - Bank select, line carried east
   * - 7
     - Rotate
     - Dword rotation by the first dword
   * - 8
     - Build
     - Header, ``tx_tkeep`` and credit need, beat into the builder queue
   * - 9
     - TX
     - Credit check of queue entry 0, beat into the TX register
   * - 10
     - Transfer
     - ``tx_tvalid`` and ``tx_tready`` both 1

A read found in walk step n transfers its first beat at edge 10 + 2(n - 1), which meets the
latency rule of the interface document. Window reads and failed reads skip the walk but
pass through the same two stages, so every read issues at edge 4 when nothing is ahead of
it. The walker hands resolved reads to bank issue strictly in RX order, so a window read or
failed read behind a read that needs several walk steps waits behind it, and nothing
overtakes at bank issue. Consecutive chunks of one read issue on consecutive cycles. One
chunk, one failed read or one doorbell enters the bank-issue stage per cycle.

List walker
~~~~~~~~~~~

The classifier pushes each read into the walker's queue of four entries in the classify
cycle, and holds the next read while the queue is full. A read stays in the queue until it
leaves the walker, so it can be issued again from there.

In the cycle after edge 1, the queue head selects its context's cursor by a one-hot select
and drives the cursor line to the LIST macro. A read that needs a further step goes ahead of
the queue and drives its next line from the resolve registers. At edge 2 the macro takes the
address and the walk issue stage registers the read, its cursor, the walk's end and the
context's list format, page shift and payload base. When the LIST port is refused (a
LIST-window chunk issues, or a LIST write is pending) the stage is left empty and the step
is asked again, because the grant only sets the valid bit.

In the cycle after edge 2 the LIST line arrives. The walk is split over two cycles because
a 64-bit subtract, a length compare and the priority over four or eight entries do not fit
one cycle after the macro access at the slow corner. The resolve cycle forms only per-slot
results for the eight PRP entries or the four SGL descriptors: the hit bit, the overrun
bit, the exact-end bit, whether the slot is the line's last data entry, and a candidate
payload line. Each candidate is one sum of nine 8-bit rows in a carry-save tree:
``PAYLOAD_BASE + P + A[13:6]`` with a constant, which is added from the stage registers
while the macro is read, the line counts of the earlier entries, and the inverted start line
of the slot. The next line (the head after the list's last entry, the chain line, or L + 1)
and whether it is the walk's start line are formed beside it.

For SGL lines the resolve cycle also follows runs of data blocks. It forms each block's end,
address plus length in 64 bits, and compares each data block's address with the end of the
data block before it in list order: the one before it in the line, past any skipped slot, or
for the line's first data block the walk's end from the walk issue stage (see Stored end).
The resolve registers carry the end of the last data block read, and a valid bit, to the
walk's next step, and the step after a wrap to the head has no end. In release 1.x a walk's
first step had no end, because its cursor's P already counted the first block's shared line.
Per slot the cycle registers whether the block continues the one before it, whether it
shares that block's last line, whether it holds the read's end, and whether it holds the
read's end or ends past the read's first chunk. For a hit in each slot, and for a run
carried into the line, it registers whether the run crosses into the next line: every data
block from the run's start on continues it and ends before the read does, the line does not
hold the list's last data block, and the run has crossing steps left. Bits 12 to 6 of the
end of each possible last block of a run are registered for a failed read. Everything is
registered at edge 3.

In the cycle after edge 3 the first hit is chosen by a tree of two-way selects that
registered bits steer, and the result goes to the tag tracker with no further register.
Before the tree each SGL candidate is lowered by one for each shared line up to its slot. A
read is resolved when its run holds its end, or when the run ends before it, at a data block
that the next one does not continue, at the list's last data block or at the crossing limit.
A run that ends in the read's first chunk gives a failed read with Completer Abort as
before, and one that ends later gives a payload read flagged to fail, with the number of the
chunk that holds the first byte past the run. A read whose run reaches the line's last data
block without its end drives the next LIST line in this cycle, like a further walk step, and
keeps its payload line in its queue entry. In that crossing step no hit is sought: the run
goes on with the line's first data block if it continues the carried end, and a line without
data blocks leaves it as it is. The search's limits (the start line and 256 steps) do not
end a run, whose crossing steps are counted from the hit, at most 255. Each further list
line costs two edges. The cursor is written at edge 4 with the last line that the walk read
and that line's P, less one when the line's first data block shares the line before it, and
is not written after a run that the crossing limit ends. It moves on to the next line when
the read's run reaches the line's last data entry and the read ends exactly at its end, and the stored end is
written with it. In release 1.x an SGL cursor moved on only when that end lies on a 64-byte
boundary. A read behind a read that needs a further step, or behind a resolved read that the
tag tracker cannot take yet, is dropped from walk issue and issued again from the queue.

A read must step from the cursor and stored end that every earlier read of its context
left. Both are written only at the edge that ends the resolve cycle, so a first step issued
while a read of its context is in walk resolve takes the cursor forwarded from walk
resolve, and the end and valid bit forwarded beside it. A data read whose context has a
read in walk issue waits one cycle, then does the same. While an earlier read of the
context is still walking, the later read waits until the walk ends.

For PRP lines the page size comes from the context's page shift, and the chain slot is
recognised from the line number and the remaining entry count. A PRP read never runs past
its entry, so an overrun is a failed read as before. For SGL lines the first chain
descriptor cuts the line. A search ends with Completer Abort when it comes back to its start
line or has taken 256 steps, so a looping chain cannot hold the walker, and a run ends after
255 crossing steps for the same reason. A run is laid out in consecutive payload lines, so a
read across continuing blocks needs one payload line in its ring entry, and the bytes past a
run are not looked up elsewhere in the list. Chain addresses and ``LIST_HEAD`` point at whole
64-byte lines, and a step always compares from slot 0. Every context field that the walker
selects by a context number reads as 0 for numbers of ``N_CONTEXTS`` and above, and
assertions check that no such number enters the walker. The formats of list lines, the
payload line mapping, runs and the Completer Abort cases are given in the interface
document, section List walk.

A configuration write to the registers takes effect when it leaves the classifier, in RX
order, and does not wait for earlier walks. The context's cursor is set to its head, and its
stored end cleared, one cycle later, and a read of that context still in the walker writes
neither back. Each read queue entry carries a write-back bit, set when the read is pushed and
cleared by the reset of its context, and walk issue takes it with the read. A read that waits
in the queue, or is dropped from walk issue and issued again, therefore keeps it cleared. A
read pushed in the cycle of the reset pulse was accepted after the register write, because
a read is pushed in the cycle in which it leaves the classifier, which passes one beat a
cycle in RX order, so it keeps its bit. The result of such a read is undefined (Lufira-HMR interface, section
Configuration).

Stored end
~~~~~~~~~~

Each context keeps a stored end beside its cursor: the 64-bit end a + n of the last data
entry of the line at which its cursor last moved on, and a valid bit. The 12 contexts take
780 flops, which stand with the cursors among the walker's registers (Floorplan, Walker
placement). The rules seen at the ports, with worked cases, are in the interface document
(Lufira-HMR interface, Stored end). This section gives how the walker keeps them.

The stored end has the cursor's write enable, so it is written at edge 4 whenever the cursor
is written and held whenever the cursor is held. The valid bit is set only when the cursor
moves on, other than by the wrap to the head, past a last data entry whose end has bits 5 to
0 not all 0, and the end then loads that entry's end, which is also the read's end F plus
byte count. On that move-on the cursor's P is the walk's position after the line's last data
block, not lowered for a share, because the next line has not been read. Every other cursor
write clears the valid bit: reset, a configuration write to the context's registers (one
cycle after it leaves the classifier), a hit that leaves the cursor on a line it read (the
cursor's own line or a further one), and the wrap. A walk that ends without a hit, or a run
that the crossing limit ends, writes neither.

The walk issue stage holds a walk end of 64 bits and a valid bit for the step that it
issues, loaded at the same edge as the cursor and the LIST address.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Walk end loaded from
   * - First step from the queue
     - The context's stored end and valid bit, by the same one-hot select as the cursor
   * - First step that takes the forwarded cursor
     - The end and valid bit that walk resolve forwards beside the cursor, which are the
       values written into the context's stored end at the same edge
   * - Further step, in a search or a crossing
     - The end and valid bit in the resolve registers, which the step before of the same
       read left there, with the valid bit cleared after the wrap to the head

In the resolve cycle the first data block of the line is compared with the walk end. When
they are equal and bits 5 to 0 of the end are not all 0, the block shares the line before
it, and every candidate of the line is lowered by one, as for an end carried from an earlier
step in release 1.1. A line without data blocks passes the walk end on to the resolve
registers unchanged. The first step never compares with the end in the resolve registers,
which belongs to whichever read resolved last, often one of another context (Lufira-HMR
design review, E4).

The select among the 12 stored ends is made before edge 2, like the cursor select, so the
compare behind the LIST macro output starts from a flop of the walk issue stage and is no
longer than in release 1.1. The forwarded end leaves the same first-hit select and cursor
update as the forwarded cursor and is registered in the issue cycle with it (design review,
G3). A read dropped from walk issue and issued again from the queue loads its walk end again
by the same rules. The walker is never stalled by S, so a TX stall does not reach the stored
ends. No stage is added, so a read found in walk step n still transfers at edge
10 + 2(n - 1). The stored ends, the walk's end register and their select and enable logic
make up release 2.0's growth over release 1.1, 2,483 cells and 844 flops in the trial
synthesis (about 3,800 cells were planned).

A LIST write changes no cursor or stored end. The interface requires a register write to the
context between a change of its list and its next read (Lufira-HMR interface, Ordering and
shared resources, and design review, G6), because a rewrite can change the payload lines of
the entries that the cursor's P already counts, and clearing the end alone would leave that
P in place. A reset of every context on each LIST write was reviewed and not adopted (design
review, H2 and H3).

Bank issue and tag ring
~~~~~~~~~~~~~~~~~~~~~~~

Bank issue stands in the tag tracker. The read being issued is held in a head register,
which keeps the next chunk's line, the remaining span and the next lower-address bit. A
prefetch queue of three entries stands between the head register and the four
``fakeregfile_128x64`` macros, which hold a ring of 512 entries, slot s in file s mod 4 at
row s / 4. The entry is 62 bits: a flag for a read that fails after its first chunk, the
requester ID (16), the 10-bit tag, TC (3), the attributes IDO, RO and NS (3), the byte count
(12, 0 for 4096), F[6:0] (7), the bank (2, with 3 for a failed read) and the line (8, with
bit 0 giving UR or CA for a failed read). Bits 63 and 62 of the file word are written as 0.

A resolved read takes the first of these places that applies:

#. Nothing waits: it goes straight to issue in the cycle it arrives, and into the head
   register when it cannot issue at once or has further chunks.
#. The head register frees in this cycle and nothing else waits: it goes into the head
   register.
#. The files are empty and the prefetch queue has room, or frees a place in this cycle: it
   goes into the prefetch queue.
#. Otherwise it is registered and written to the files at the next edge.

A read that fails after its first chunk is issued as a payload read up to its failed chunk.
The walker gives the failed chunk's number k with the read, and bank issue keeps the span
that the read has left at that chunk, bits 12 to 6 of the first chunk's span less k, in a
queue of four entries beside the ring, in issue order. When the head read is flagged and its
remaining span equals the queue's first entry, the chunk issues as a failed beat with
Completer Abort, the remaining span as its byte count and lower address 0x00. That beat ends
the read and frees its slot, and the entry leaves the queue. The tracker's ``rd_ready``,
which comes from registers, falls in the cycle after the queue holds three entries, so the
fourth takes a read accepted in that cycle. At most four reads that fail after their first
chunk are therefore held in bank issue at once, and while three or more are held the walker
holds every further resolved read.

A file read is launched while the ring holds entries and the prefetch queue and the reads
in flight from the files hold fewer than three entries, and the file output goes into the
prefetch queue. A file row is never read in the cycle in which it is written, because the
written slot lies as many slots past the read slot as the ring holds, which is 1 to 511
whenever both happen. Each slot has one writer and one reader, so no read-modify-write is
needed and back-to-back reads issue with no bubble. The tracker tells the walker that it
can take a read, from a register, while the ring and the write on its way hold fewer than
512 entries, so the ring cannot overflow.

One chunk issues per cycle unless the stall S is set, the doorbell takes the slot, or a
write to the head read's bank is queued or in progress. The LIST port goes to a LIST-window
chunk first and to the walker's step otherwise, and both wait while a LIST write is
pending. With TX held off, the ring, the head and prefetch registers and the stages between
the RX port and TX hold 529 one-chunk reads in the present RTL (measured in simulation, not
derived), which is the upper bound that the interface document gives.

Writes
~~~~~~

Every write beat (MWr and preload) waits in the classifier's output register until the
write path takes it into its holding register, so writes reach the banks in RX order. A
read waits at bank issue, and a walk step waits for its LIST grant, while either register
holds a write to that bank. This also covers writes accepted after the read, which is
contention and changes only its latency. The write path has the bank port ahead of any read
in the same cycle.

Whole-line beats to SQ, LIST and PAYLOAD go at one per cycle. A 16-byte macro word (8 bytes
in the completion bank) that a beat covers only in part is read in the beat's first cycle
and merged and written in the next, because the macros have no write mask. A CQ window beat
is split into the 16-byte entries it touches and written one entry per cycle, with one more
cycle for each entry that has an 8-byte half written in part. While the write path is busy,
the next write beat waits in the classifier, every later beat (reads included, since the
classifier works in RX order) waits in the RX port's two slots, and ``rx_tready`` falls when
both slots are full.

Backpressure and skid entries
-----------------------------

The completion builder keeps a queue of up to three beats (the build entry and two more) in
front of the TX register. ``tx_tvalid`` and ``tx_tlast`` are on the ungated clock, and the
TX data, keep and user register is held in four slices whose clock gates open only when a
beat is taken, so the TX register follows the AXI4-Stream handshake alone and is never
frozen by the stall. It takes entry 0 of the builder queue when it is empty or transfers in
that cycle (``tx_tready`` is used directly there), and when the credit check of that entry
passes.

Two registers in the builder control the stall. The stall register S is set in every cycle
in which the builder queue holds two or three beats, which happens only when ``tx_tready``
is 0 while ``tx_tvalid`` is 1 or when a credit check fails. S stops bank issue and the
doorbell slot in the same cycle. The freeze register F is S one cycle later. It holds the
control registers of stages 5 to 7, closes the clock gates of transport and rotate, and
stops the push into the builder queue. Bank issue resumes in the first cycle with S at 0,
and stages 5 to 8 move again one cycle after that.

Because F lags S by one cycle, a bank read issued in the last cycle before S rose is still
captured while stage 5 moves, so no macro read is in flight when stage 5 freezes. The
capture registers' clock gates open only in the cycle after a read of their bank, which is
never a cycle with F at 1. The skid depths follow from this.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Skid entry
     - Depth
     - What it catches
   * - Builder queue
     - 2
     - The beat pushed at the edge that sets S and the one pushed at the next edge, before
       F stops the push
   * - TX register
     - 1
     - The AXI4-Stream output register, which holds its beat until ``tx_tready``
   * - Bank capture
     - 0
     - Nothing is in flight when stage 5 freezes, because F lags S
   * - Ring read
     - 3
     - The prefetch queue. File reads are not stopped by S, and are launched only while
       the queue and the reads in flight hold fewer than three entries
   * - Walk resolve
     - 0
     - The walker is never stalled by S. A resolved read waits in the resolve stage until
       the tag tracker can take it

At full rate one beat enters and one leaves the queue per edge, so S never rises while
``tx_tready`` is 1 and credits do not bind. The classifier and the walker are held by the
ring's room, which drains whenever TX moves.

Every functional clock gate has its stage's reset in its enable (the TX register's slices
the port reset, the others their leaf reset), so a stage whose gate a stall has closed is
still cleared by reset. There are 36 gates: four at the TX register, twelve at the capture
registers and four at transport, four at the rotator and twelve in the builder queue.

Long single-cycle paths
~~~~~~~~~~~~~~~~~~~~~~~

Three paths have no stage of their own and are the ones to watch in the layout. The
resolved read leaves the walk resolve registers at the west end of the LIST macros, passes
the first-hit select and the head select in the tag tracker east of the middle, and reaches the
address and enable pins of the bank it reads, up to the SQ macros at the west end, whose
pins lie at the north end of their channels. The stall runs from S in the builder in the
east band to the issue select and on to the macro enables. The walk resolve cycle runs from
the LIST macro output through the slot compares and the candidate trees. Each must fit one
cycle less the 30 ps setup uncertainty and the macro's setup or output time with its 10%
derate. In stepping A's full sign-off in run 2.3-R1 the worst setup slack at the slow corner
is +34.9 ps, on the walk resolve path from LIST macro 3 to ``b_any_hit_q``, and the flow's own
extraction reads +27.9 ps.

Credits
-------

The builder keeps one consumed counter per credit type (8 bits for CplH and PH, 12 bits for
CplD and PD). For a beat that needs k credits of a type with counter width n and limit L,
the difference (L - consumed - k) mod 2^n is formed in n bits, and the beat may go when that
difference is at most 2^(n-1), that is when its top bit is 0 or it equals exactly 2^(n-1).
A set bit of the static ``tx_credit_infinite`` inputs bypasses the check for its type, and a
limit of 0 is an ordinary value. For example a CplH limit that has wrapped to 0, with 254
headers consumed, leaves (0 - 254 - 1) mod 256 = 1, so the beat goes. A CplD beat needs at
most 4 data credits, so the 12-bit subtract takes the beat's need directly.

The limits and the infinite bits are registered at the east edge, so every check uses
values one cycle old, and every check is made again in every cycle. A completion is checked
as entry 0 of the builder queue, and its credits are counted as spent at the edge at which
it enters the TX register. The builder also tells the CQ monitor, from a register, whether
one more doorbell's PH and PD credits are there, and the doorbell is checked again as entry
0 like a completion. Only one doorbell is between its slot and the TX register at a time.

Reset clears the consumed counters and the limit and infinite registers, and does not reach
the partner's limits. While ``rst_n`` is low and until the block leaves reset at edge s+2,
the link layer presents each limit as the credits that the partner has free, and afterwards
adds credits as they return (Lufira-HMR interface, section TX credits). The modulo compare
is then valid from the first beat after reset. The infinite bits are static and need no
rebasing.

CQ monitor and doorbell
-----------------------

The monitor sees the entries of CQ window writes one per cycle from the write path, and
checks only entries whose 16 bytes the beat writes in full. It keeps the head, the expected
phase and a doorbell-pending flag. When an entry at the head carries the expected phase, the
head advances, the phase toggles at the wrap and the flag is set. While the flag is set, no
doorbell is in flight and its credits are there, the doorbell takes the next bank-issue
slot at a read boundary (never between the chunks of one read), carrying the head of that
cycle, and the flag clears. Advances made while it waits are merged into it. A ``CQ_CTRL``
write clears the head, sets the expected phase and clears the flag one cycle after the
write, so a doorbell that has not taken its slot is cancelled.

Reset
-----

``rst_n`` is sampled at each end of the block by the two flops of the tree's first stage,
and a second stage of four leaf registers drives the regions (front and middle from the
west flop, read return and east from the east flop). With r the first edge that samples
``rst_n`` low and s the first that samples it high, every flop behind a leaf is in reset at
edges r+2 to s+1 and loads normal data again from edge s+2. The port flops (``rx_tready``,
``tx_tvalid`` and the TX register) take a port reset, the AND of ``rst_n`` itself, the
first-stage flop and the leaf of their end, so they are 0 after edge r whatever the stall,
and they are held at 0 until edge s+2. The pin therefore reaches the east first-stage flop,
``tx_tvalid`` and the TX register's clock gates within one cycle.

Reset clears every register and every flag but not the macro contents. After reset the RX
port drops beats until a start of TLP.

Scan and test
-------------

The RTL uses plain flops and ties ``scan_out`` to 0. After the power grid, every flop is
swapped for its muxed-D twin (``SDFH``), and after the first global placement the flops are
stitched by location into 16 chains. The flops are cut into 16 stripes of equal count from
south to north, and each stripe is chained from west to east, from ``scan_in`` on the west
edge to ``scan_out`` on the east edge, which a buffer of its own drives. With 11,601 flops,
15 chains hold 725 flops and one holds 726. Clock gates are kit ICGs behind
``hmr_clock_gate``, with their test enable on ``scan_en``, so every gate is open in shift.
Each macro's enables (``ce_in`` and ``we_in``, ``ren_in`` and ``wen_in``) are held low while
``scan_en`` is 1, so shifting never reads or writes a macro. ``scan_en`` gets its own buffer
tree. A shift simulation through every chain checks the stitching.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 30 10 12

   * - Bank
     - Macro
     - Count
     - Organization
     - Wrapper
     - Full load
   * - SQ
     - ``fakeram_256x128``
     - 4
     - 256 lines of 64 bytes, macro m holds bytes 16m to 16m+15
     - ``hmr_sram_sp``
     - 5 mW each
   * - LIST
     - ``fakeram_256x128``
     - 4
     - As SQ
     - ``hmr_sram_sp``
     - 5 mW each
   * - PAYLOAD
     - ``fakeram_256x128``
     - 4
     - As SQ
     - ``hmr_sram_sp``
     - 5 mW each
   * - Completion
     - ``fakeram_256x64``
     - 2
     - 256 entries of 16 bytes, macro m holds bytes 8m to 8m+7
     - ``hmr_sram_sp``
     - 3 mW each
   * - Tag ring
     - ``fakeregfile_128x64``
     - 4
     - 512 entries of 62 bits, slot s in file s mod 4, one read and one write port, whole
       rows written
     - ``hmr_sram_2p``
     - 3 mW each

Every macro has a typical timing view only, so paths to and from macros carry a 10%
derate, and every figure that rests on a macro is an estimate. The register file's shipped
Verilog model has the wrong ports, so the project has its own behavioural model of it.

Clocks and constraints
----------------------

There is one clock port, ``core_clk``. No clock mux sits inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 52

   * - Mode
     - Clock
     - Period
     - Conditions
   * - ``func``
     - ``core_clk``
     - 1.000 ns (stepping B 0.962 ns, stepping C 0.926 ns)
     - ``scan_en`` held at 0
   * - ``shift``
     - ``scan_clk``
     - 10 ns
     - Same port, fed by the chip's clock controller, ``scan_en`` held at 1

In both modes the clock uncertainty is 30 ps for setup and 10 ps for hold, with 5% on-chip
variation on cells and nets. Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold
at the slow and fast corners. Port budgets count from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1
   :widths: 42 10 48

   * - Ports
     - Edge
     - External budget in ``func``
   * - ``rx_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - West
     - 40% of the period (400 ps, 385 ps in stepping B, 370 ps in stepping C)
   * - ``tx_*``, ``scan_out``
     - East
     - 45% of the period (450 ps, 433 ps in stepping B, 417 ps in stepping C)

In ``shift`` every port has 50% of the scan period. The neighbours drive every input
through ``BUFx4_ASAP7_75t_R`` and load every output with 5 fF. Every output starts at a
flop (``scan_out`` through its chain's buffer). ``tx_tready`` reaches the builder queue in
the east band within the cycle, and ``rst_n`` is the only input that crosses the block in
one cycle.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle with the long side east-west, an aspect ratio of 1.6 and a
starting utilization of 52%, counting macros. The floorplan script measures the netlist it
is given, with each flop counted at the area of its scan twin because the swap comes later.
With A_cells that standard-cell area and A_macros the macro area:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad
   W = \sqrt{1.6\,A_{core}}, \qquad H = \frac{A_{core}}{W}

W is rounded to the nearest whole site (0.054 um) and H to the nearest whole row (0.27 um).
The die adds 2.16 um on every side. The macro area is 12 x 16.72 x 84 + 4 x 8.36 x 33.6 +
2 x 16.72 x 42 = 19,382 um2.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Case
     - A_cells
     - A_core
     - Core W x H
     - Utilization
   * - Estimate (48,000 cells at about 0.18 um2)
     - 8,500 um2
     - 53,600 um2
     - 293 x 183 um
     - 52%
   * - Commit 808f184, 12 contexts, 11,601 flops
     - 7,674.4 um2
     - 52,031 um2
     - 288.522 x 180.360 um
     - 51.99%

The die of release 1.x is therefore 292.842 x 184.680 um (54,082 um2).

Release 2.0 commits its outline in the layout settings, exactly, in place of deriving it at
each run (design review, E2). It was derived by ``make outline`` from the trial synthesis of
commit 6b8a0ac, with the spare cells added: 1% of the scan netlist's cells in clusters of
twelve gates and a tie cell, with a flop in every second cluster, 40 clusters of 52.8 um2.
The floorplan stops unless the core is whole sites and whole rows with 2.16 um on each side,
and prints the outline that its own netlist would give, so a change of the netlist shows.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Case
     - A_cells
     - A_core
     - Core W x H
     - Utilization
   * - Plan of release 2.0 (780 more flops)
     - about 8,700 um2
     - 54,029 um2
     - 294.0 x 183.8 um
     - 52%
   * - Commit 6b8a0ac, 12,609 flops, with 40 spare clusters
     - 8,461.5 + 52.8 um2
     - 53,627 um2
     - 292.950 x 183.060 um
     - 52.02%

The core is 5,425 sites by 678 rows, and the die 297.270 x 187.380 um (55,702 um2). The
floorplan check reads 51.92% on the scan netlist without the spares, inside 52 +/- 1%. The
plan's estimate took about 8,700 um2 of cells, so it came out 1.0 um wider and 0.7 um
taller than the trial netlist needs.

RTL freeze
~~~~~~~~~~

Release 1.0's RTL is frozen at the RTL of commit 62077f5, which is unchanged since commit 808f184,
with 12 list contexts. The outline it gives is held by the limits as a goal: the die may
take at most 54,100 um2, the die that 52% starting utilization gives for this RTL. From the
freeze on, an RTL change needs a reason from a report, a review finding or a failing test,
and that reason is named in the change's commit message and in its run record.

Macro row
~~~~~~~~~

The twelve ``fakeram_256x128`` macros (16.72 x 84 um) form one row along the north edge,
SQ at the west end, LIST in the middle and PAYLOAD at the east end. Their pins are all on
one long side, on M4. They stand in facing pairs, the west macro of a pair mirrored (MY)
and the east one unrotated (R0), so that the pins of both face one channel of 10 um. The
pairs stand back to back with a 0.432 um placement gap, since those sides have no pins. The
row is 12 x 16.72 + 6 x 10 + 5 x 0.432 = 262.80 um long and centred. On release 1.x's
outline it runs from x 15.01 to 277.81 um, which leaves 12.85 um at each end for the pin
fields and the clock and reset entries, and snapping the pins to M4 tracks set the row at
y 98.496 um, 0.024 um below the core top. On release 2.0's outline it runs from x 17.226 to
280.024 um, 15.07 and 15.09 um from the core's ends, at y 101.184 um.

Read data, addresses and enables leave a channel through its south mouth, where the
capture registers sit. Write data reaches a pair on M6 over the row and drops into the
channel from above. A channel holds about 640 vertical tracks on M3, M5 and M7 (10 um at
pitches of 36, 48 and 64 nm), less the power straps, for at most 534 signals of two macros,
so the channels are the main physical risk. Every macro has a halo of 5 um (half a channel)
east and west and 2 um north and south, and no row is left inside a channel. A soft
placement blockage 8 um deep thins the logic at each channel mouth, which halved the first
global-route overflow. If the channels or the band overflow, PAYLOAD and the small macros
move to a south row east of the middle and the band bends between the two rows.

Band and small macros
~~~~~~~~~~~~~~~~~~~~~

The logic band under the row is 96.3 um high (99.0 um in release 2.0) and carries the
west-to-east pipeline. No unit is held in a region, and the timing-driven placer sets every
unit. The four ``fakeregfile_128x64`` macros (8.36 x 33.6 um) stand on the south edge in two
facing pairs under the completion builder, 24 um off the east edge of the core (x 212.8 to
266.7 um, and x 217.2 to 271.1 um in release 2.0), so that the TX pins beside them still
reach the band. Their reader and writer, the tag tracker, is placed beside them. The two
``fakeram_256x64`` macros (16.72 x 42 um) stand on the south edge as one facing pair centred
at 55% of the core width (x 139.1 to 182.6 um, and x 141.6 to 185.0 um in release 2.0).

Walker placement
~~~~~~~~~~~~~~~~

The list walker stands west of the LIST macros, not under them. The placer sets its named
cells (its 2,447 registers) between the classifier and the west LIST channel, mostly under
SQ's east pair, and its resolve registers reach the LIST macros' west end. The 780
stored-end flops of release 2.0 stand among the walker's registers, beside the cursors
whose write enable they share. The walker's paths run both ways, from the RX port and the
classifier into its read queue and from the LIST outputs into its resolve registers, and
the placer sets it between the two.

One placement held the walker's named cells in an inclusive region of the band under the
LIST macros: the macros' span with their 5 um halos (x 100.0 to 197.3 um), from the core's
south edge up to the halos (y 2.2 to 99.2 um). The walker then spread over the whole band,
its resolve registers stood at the region's west edge, and the wires from the LIST outputs
to them grew to 80 ps on the worst path, against 36 ps into the same register without the
region. Of the 31 endpoints that failed, 15 start at the LIST macros and end in the
resolve registers, 4 lie inside the walker, 2 run from the RX port into the read queue and
10 from ``tx_tready`` into the completion builder. The layout therefore keeps the placer's
choice. Both placements below are timed at the slow corner in mode ``func``, with placement
parasitics and an ideal clock.

You can rebuild the region's placement with ``make place-walker-region``. It starts from
the default scan floorplan and writes its timing report, grouped worst paths and the
walker's spread in both placements to ``build/experiments/walker-region/reports``. Neither
CI nor ``make signoff`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 28 22 22 14 14

   * - Placement
     - Walker x, 10th, 50th and 90th percentile
     - Stored ends x
     - Worst setup slack
     - TNS
   * - No region (``make place``)
     - 58.9, 77.1, 113.3 um
     - 65.3, 73.7, 81.6 um
     - +22.3 ps
     - 0
   * - Walker region (``make place-walker-region``)
     - 102.0, 121.8, 193.8 um
     - 107.4, 124.6, 190.1 um
     - -44.1 ps
     - -337.2 ps

Pins
~~~~

Every signal pin is on M4, 0.192 um deep, on the west or east edge, and faces the band. No
pin is on the north or south edge. The west edge holds the RX stream, ``rst_n``,
``scan_en``, the 16 ``scan_in`` pins and ``core_clk`` (680 pins). The east edge holds the TX
stream, ``tx_tready``, the four credit limits, the four ``tx_credit_infinite`` bits and the 16
``scan_out`` pins (719 pins). Buses are placed in bit order from south to north on M4 tracks
spread evenly from y 3.18 to 96.49 um. Each chain's scan pin is set between the bus pins at
its share of the edge, chain 0 to the south, and ``core_clk`` takes the slot nearest the
middle of the die's height, between ``rx_tuser[105]`` and ``rx_tuser[106]``.

Release 2.0 keeps the edges, the order and the layer of every pin (``doc/pin_order.csv``)
and moves the positions with its taller edges. ``core_clk`` keeps its slot, and the west
edge's pins are spread so that the clock lands at the middle of the die's height
(y 93.708 um): the west pins run from y 3.180 to 97.884 um and the east pins from y 3.180 to
99.180 um. Release 2.0's positions are in ``doc/pin_order_2.csv``, which ``make pin-order``
writes from the placed layout, and ``make pin-order-check`` compares a layout with both
files.

Power grid
~~~~~~~~~~

The cell rows have M1 and M2 rails, and taps stand every 24 um in each row. M5 and M6 straps
(5.4 um pitch) run over the cells and the macros, M7 straps (5.4 um pitch) land the mesh's
vias, and M8 and M9 (10.8 um pitch) form the mesh. The block's supply pins are its M9 straps.
The supply pins of the line banks and the completion bank, on M4, are joined to the M5
straps. The four tag register files get M5 straps of their own at 1.08 um pitch, because
their M4 supply pins run the full 8.36 um width and the core's M5 straps cross a file only
once or twice.

M7 is set at 5.4 um so that both nets cross every register file on M7. With M7 at 21.6 um
the first sign-off read 3.77% under the files, and at 10.8 um a trial build read 1.76% VDD
and 1.81% VSS. The straps take about a fifth of the M7 tracks, and signals use 21% of the
rest after global routing.

The static drop must stay within 2% of the supply on each rail. It is measured with every
M9 strap held at the supply along its length, because the chip's grid lands on each strap
(Lufira-HMR integration guide, Power grid). The block's 2% then covers the drop from its
own pins down to the cells, and the chip's grid has its own budget above the pins. The
logic's current comes from the activity of the sustained workload, and each macro draws its
full-load figure. The macros alone draw 78 mW (12 x 5 mW + 6 x 3 mW), about 111 mA at
0.7 V.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the west edge and is built as a tree of LVT buffers over
the registers with a skew target of 30 ps. The macros' clock pins are taken off the clock
net before the tree is built. Each macro then gets a ``BUFx16f`` of its own just outside its
channel mouth, routed at double spacing and fed from the ungated tree net that brings the
macro nearest the registers' mean arrival at both corners, chosen among the three nearest
tree nets of each depth. In stepping A's routed layout of run 2.3-R1 the mean insertion delay
is 284.5 ps at the slow corner and 170.3 ps at the fast corner, register skew 41.0 and 32.3 ps,
and every macro clock pin lies within 19.3 and 21.1 ps of the registers' mean.

Routing
~~~~~~~

Signals are routed on M2 to M7, inside the specification's M1 to M7. M1 carries only the
cells' own pins, because signal wires on M1 crossed the cell contacts and broke the kit's
V0.M1.AUX.3 rule. Clock nets use M4 to M7. M8 and M9 carry power only.

Stepping B
----------

Stepping B closes timing at 0.962 ns by ECO rounds on the routed stepping A database. The
RTL, floorplan, macros, pins, power grid, outline and flops are frozen, so the latency
stays the same. Over all rounds at most 5% of the standard-cell instances may be resized,
changed in threshold voltage, added or moved. Release 2.0's stepping A holds 64,894 standard
cells besides taps and fillers, spares included, so the budget is 3,244. Each round is a script
that is proved equivalent to the frozen netlist and signed off again at 0.962 ns, with its
own sign-off configuration that includes the same limits and a frozen table. SLVT cells stay
at or below 25% of all cells in every stepping.

Stepping C
----------

Stepping C, added in release 2.1, closes timing at 0.926 ns (1.08 GHz) in the same way. It
starts from stepping B's last routed round, never from a new layout, so stepping B's cells
count in its budget: over the rounds of both steppings together at most 5% of stepping A's
64,894 standard cells, 3,244 cells, are resized, changed in threshold voltage, added or
moved, and the clock tree stays as built. The uncertainty, the on-chip variation and the
port budgets as shares of the period are those of stepping A, so the west-edge ports get
370 ps and the east-edge ports 417 ps. Hold is repaired within the same budget, and the
static drop must stay within 2% a rail with the workload run at 0.926 ns. No flop or pin
changes, so latency in cycles, throughput and the pin order are those of release 2.0.
Release 1.2 added a stepping C of the same period to release 1.1's design, which its own
commit builds.

Protocol models
---------------

Completion order, read-after-write order in host memory and TX flow control are main jobs
of the block, so they were model-checked in Murphi before the RTL of the tag ring, the write
path and the builder. You run them with ``make model`` (``model/run``), outside CI. The run
translates each model with rumur on four threads, compiles it with ``-O2 -mcx16``, and also
requires the pipeline model with the stall as first stated to fail.

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 14 14

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - Messages
     - Two tags, two one-word lines, a ring of two reads, a CQ of three entries, 2-bit
       credit counters, one partner buffer per credit type, one reset
     - 9,992,704
     - 47,412,224
     - 80 s
   * - Pipeline
     - Two ring files of one row, lines of two bytes, at most three reads in flight
     - 5,762,848
     - 115,256,960
     - 83 s
   * - Pipeline, stall as first stated
     - As above
     - 17,365
     - 74,340
     - 0 s, error found
   * - Walk (release 2.0)
     - Two contexts, a LIST bank of three lines of two SGL slots, at most three data
       entries, host lines of two bytes, reads of one to four bytes
     - 631,933
     - 6,218,041
     - 69 s

One run of ``model/run`` took 2 min 51 s and printed these lines among its progress
messages (tabs shown as one space)::

   model: messages: No error found.
   model: messages: 9992704 states, 47412224 rules fired in 80s.
   model: messages: PASS in 80 s
   model: pipeline: No error found.
   model: pipeline: 5762848 states, 115256960 rules fired in 83s.
   model: pipeline: PASS in 83 s
   model: pipeline_stated: 1 error(s) found.
   model: pipeline_stated: 17365 states, 74340 rules fired in 0s.
   model: pipeline_stated: PASS, failed as expected in 0 s
   model: pipeline_stated: found build beat overwritten
   model: all checks passed

The message model covers MRd (successful and failed), MWr, CplD, Cpl, the doorbell MWr,
the credits of CplH, CplD and posted requests, the link partner's buffers and a reset in
mid-traffic. A message that a state does not expect is an error. It checks that a read
returns the bytes of every write accepted before it, that completions of one read leave in
address order with the right byte count and status, that no partner buffer overflows, that
limit less consumed plus the partner's held and unreturned credits stays equal to its
capacity, and that after the reset every read completes and a doorbell reaches the last
posted head. It leaves out partial words, phase tags, windows, the walk, multi-beat writes,
infinite credits and more than one reset, and it takes PH and PD as one credit type.

The pipeline model follows the RX register, the classifier, a walk of fixed delay, the ring,
bank issue, the write queue with its partial-word merge, capture, transport and rotate as one
stage, build and TX, cycle by cycle. The checker chooses ``tx_tready``, the credit check and
the next TLP freely at every edge. It has only the stall, the skid entries, the ring bypass and the write-first port rule. It
checks that reads leave in ring order with no chunk lost or repeated, that no skid entry
overflows and no ring entry is overwritten before it is read, that a read issued behind a
write or merge sees the written bytes, and that while TX is ready and credits are there a
read in flight never waits 16 edges for a transfer. It leaves out the walker's cursor and its LIST port, doorbells, the
three-entry prefetch queue (one fetched entry stands in for it), multi-beat TLPs and reset.

These points had to be decided while writing the models. The first four are rules of this
specification and of the interface document, the fifth follows the register file, and the
last two keep the state space finite.

- A write accepted after a read may or may not reach the read's bytes, so the order of a
  read and a later write of the same bytes is free.
- Credits are counted as spent when a beat passes its check before the TX register, not at
  its transfer.
- The partner frees a buffer and returns the credit in two steps. At reset the link layer
  presents as the limit the credits it has back, the capacity less the buffers held and the
  credits freed but not yet returned, and adds those as they return.
- Reads lost at a reset get no completion, the SSD sets its queue up again, and liveness is
  judged only after the reset.
- A ring row written at one edge cannot be read at the same edge, because the two-port file
  would return the old word.
- CQ indices are counted from the last doorbell that the SSD received, and a doorbell must
  move the head forward and never past the posted entries.
- Reads are numbered from the oldest one still in flight, so that the state space stays
  finite.

With the stall as first stated (formed from the TX and credit state at one edge and acting
at the next, with no skid entry behind the build and TX registers) the pipeline model lost a
beat. These counterexamples are the
testbench's cases C1 to C4 in its hazards run:

- C1: ``tx_tready`` falls at the first edge at which the TX register holds a beat, with a
  second beat at build. The stall rises one edge late and the build beat overwrites the TX
  beat.
- C2 to C4: a completion at build fails its credit check with a beat directly behind it.
  The stall again rises one edge late, and the beat behind overwrites the waiting one. The
  testbench returns one header credit while the pipeline waits, with TX ready or stalled and
  a second read of one to three chunks, and expects exactly one beat to leave.

In the model the fix lets a beat move on into a free skid entry while the stages are frozen
and holds the stall while a skid entry is full. In the RTL it is the builder queue with two
skid entries, S set while the queue holds two or three beats, F one cycle later, and a TX
register that follows the handshake alone.

Walk model
~~~~~~~~~~

The walk model (``model/walk.m``) follows the list walker cycle by cycle through walk issue
and walk resolve, with each context's cursor and stored end, the walk's own end register in
the issue stage, the cursor and end forwarded from walk resolve, register writes and a hold
of walk resolve that stands for every stall behind bank issue. Reads of two contexts arrive
in any order at any edge. Each read's payload lines, its completion and its failing chunk are
checked against a reference that is built from the payload mapping alone, and the cursor
and stored end after each read against the rules of the Lufira-HMR interface (Stored end).
A liveness property checks that the stages always drain, and six cover statements show that
the collisions of the stored end are reached: a move-on with a share, a forwarded cursor, a
failed read and a register write.

``make model`` also seeds five faults into copies of the model and requires each to fail:
the first step's end taken from the stored-end flops instead of the forwarded end (G3), the
end kept on a hit of the cursor's own line (G2), the end taken from the resolve registers on
a first step (E4), the end cleared by a failed walk (G1) and the end set by the wrap (G5).
The run on commit 6b8a0ac's walk model printed, among its progress messages::

   model: walk: 631933 states, 6218041 rules fired in 69s.
   model: walk: PASS in 69 s
   model: walk_end_from_flops: found walk and mapping disagree on the payload line
   model: walk_end_kept_on_hit: found walk and statement disagree on the stored end's valid bit
   model: walk_end_from_resolve: found walk and mapping disagree on the payload line
   model: walk_end_cleared_on_miss: found walk and statement disagree on the stored end's valid bit
   model: walk_end_set_on_wrap: found walk and statement disagree on the stored end's valid bit
   model: all checks passed

Release 1.1's rule as first stated still fails at this size (``walk_stated``).

With the G3 fault, context A's read crosses into list line 1 and leaves its cursor there
with no end stored. Context B's read then moves B on to line 1 with its end stored, and at
the edge at which A's next read resolves, B's next read issues with the forwarded cursor. It
takes its end from the stored-end flops, which that same edge writes, misses the share and
gets the next payload line. This is the review's A, B, A case, and the bench's case
``g3_aba`` holds it.

The model is small. Two of the 12 contexts share one list. Two contexts overlap in the
stages only on lists of at most two entries in two lines with reads of at most two bytes,
and larger lists are walked by one context at a time. The step limit is 3 and the crossing
limit 2, in place of 256 and 255. Register writes only reset the cursor and the end. Reset
in mid-traffic, PRP lists, the address wrap, payload aliasing, latency and timing are left
out, and a LIST rewrite is allowed only with no read in flight and with a register write of
every context after it (G6). A three-line list with overlapping reads took 354 s and
9.4 million states, so it is not part of ``make model``.

These points had to be decided while writing the walk model, where the plan was silent:
a zero-length last data entry counts as the line's last entry; a run cut by the crossing
limit leaves the cursor and the end as they were; a search or crossing step carries the end
of the last data entry of the line just read, or its own end on through a line without data
entries, and the wrap clears it; a register write acts at the edge before its pulse, so reads
of that context in flight write nothing.
