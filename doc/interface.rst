Lufira-HMR interface
====================

Lufira-HMR is the host memory that the SSD under test sees on one x16 port of the
storage exerciser. It receives the SSD's memory reads (MRd) and memory writes (MWr) as
PCIe transaction layer packets on a 512-bit AXI4-Stream, answers every read with
completions on a second 512-bit stream, and writes the completion queue head doorbell back
to the SSD. Reads are served from three line banks (SQ, LIST and PAYLOAD) through address
windows, or through a PRP list or SGL chain for data windows. Posted writes to the CQ
window are checked for their phase tag, and every advance of the queue head is reported by
a doorbell MWr. The exerciser sets the block up, and preloads every bank, by configuration
writes on the same RX stream.

This document gives everything that can be seen at the ports. Times are counted in rising
edges of ``core_clk``. An edge at which a stream's valid and ready are both 1 is a transfer.
The top module is ``lufira_hmr`` with one parameter, ``N_CONTEXTS``, the number of data
windows and list contexts. It is 12 in the delivered block, and the RTL accepts 4 to 12.

This document describes release 2.0. At the ports it differs from releases 1.1 and 1.2 only
in the list walk. Each context keeps a stored end beside its cursor (see Stored end), so
reads that follow a list in order resolve in their first step after every list line, and a
change to a context's list must be followed by a register write to that context (see
Ordering and shared resources). Where release 1.x behaves differently, the difference is
noted.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Clock. In scan shift the same port carries the scan clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low (see Reset).
   * - ``rx_tdata``
     - in
     - 512
     - RX data, address aligned. Byte lane n (bits 8n+7 to 8n) carries the byte whose
       address modulo 64 is n.
   * - ``rx_tkeep``
     - in
     - 16
     - One bit per dword lane. Bit n covers ``rx_tdata[32n+31:32n]``.
   * - ``rx_tuser``
     - in
     - 130
     - ``[127:0]`` TLP header, valid on the start beat. ``[128]`` start of TLP.
       ``[129]`` configuration write.
   * - ``rx_tvalid``
     - in
     - 1
     - RX beat valid.
   * - ``rx_tlast``
     - in
     - 1
     - Last beat of the TLP.
   * - ``rx_tready``
     - out
     - 1
     - The block takes the RX beat. Driven from a flop.
   * - ``tx_tdata``
     - out
     - 512
     - TX payload. The first payload dword is in dword lane 0.
   * - ``tx_tkeep``
     - out
     - 16
     - One bit per dword lane, set for lanes 0 to Length minus 1.
   * - ``tx_tuser``
     - out
     - 128
     - TLP header of the beat.
   * - ``tx_tvalid``
     - out
     - 1
     - TX beat valid. Driven from a flop.
   * - ``tx_tlast``
     - out
     - 1
     - Equal to ``tx_tvalid``, because every TX TLP is one beat.
   * - ``tx_tready``
     - in
     - 1
     - The link layer takes the TX beat.
   * - ``tx_credit_cplh``
     - in
     - 8
     - Partner's running credit limit for completion headers.
   * - ``tx_credit_cpld``
     - in
     - 12
     - Partner's running credit limit for completion data.
   * - ``tx_credit_ph``
     - in
     - 8
     - Partner's running credit limit for posted headers.
   * - ``tx_credit_pd``
     - in
     - 12
     - Partner's running credit limit for posted data.
   * - ``tx_credit_infinite``
     - in
     - 4
     - Static. Bit 0 CplH, bit 1 CplD, bit 2 PH, bit 3 PD. A set bit marks a type for which
       the partner advertised infinite credits at flow-control initialization.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Tied to 0 in the RTL and connected when the chains are stitched.

Data bytes are little endian throughout. Dword lane n of ``tx_tdata`` holds the dword's
byte at offset b in bits 32n+8b+7 to 32n+8b, and the same holds for ``rx_tdata``.

Streams
-------

Both streams follow AXI4-Stream. Once ``tx_tvalid`` is 1, it stays 1 with the same beat,
every lane of ``tx_tdata`` included, until that beat transfers, except when a reset drops the beat. ``rx_tready`` and
``tx_tvalid`` come from flops, so neither depends on an input in the same cycle. The block
does not rely on ``rx_tvalid`` staying high until a transfer, and gaps between the beats of
one TLP are allowed. ``rx_tready`` can be 0 at any time, also in the middle of a TLP.

A TLP on RX starts with a beat that has ``rx_tuser[128]`` set and ends with the first
beat that has ``rx_tlast`` set. The header is read from the start beat only. An MRd is one
beat, and any further beats up to ``rx_tlast`` are dropped. The start beat of an MWr
already carries payload, in the lanes of the first line that the write covers, and beat k
of the TLP covers the 64-byte line k after the first. A beat with ``rx_tuser[128]`` set
always starts a new TLP, and the TLP before it ends at the beat before. A beat without
``rx_tuser[128]`` that arrives while no TLP is open is dropped.

Every TX TLP is exactly one beat, with ``tx_tlast`` equal to ``tx_tvalid``. Lanes of
``tx_tdata`` whose ``tx_tkeep`` bit is 0 carry no defined value.

TLP headers
-----------

The header occupies ``tuser[127:0]`` in both directions. Header dword 0 is
``tuser[31:0]``, dword 1 is ``tuser[63:32]``, dword 2 is ``tuser[95:64]`` and dword 3 is
``tuser[127:96]``. Inside a dword the bits are numbered as in the PCIe specification, so bit
31 is the most significant bit of the first header byte. Dwords that a header does not use
are 0 on TX and ignored on RX.

Dword 0 has the same layout in every TLP.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Use
   * - 31:29
     - Fmt
     - 000 MRd 3DW, 001 MRd 4DW, 010 MWr 3DW or CplD, 011 MWr 4DW, 000 Cpl
   * - 28:24
     - Type
     - 00000 memory request, 01010 completion
   * - 23
     - T9
     - Tag bit 9
   * - 22:20
     - TC
     - Traffic class
   * - 19
     - T8
     - Tag bit 8
   * - 18
     - Attr2 (IDO)
     - ID-based ordering
   * - 17
     - LN
     - Ignored on RX, 0 on TX
   * - 16
     - TH
     - Ignored on RX, 0 on TX
   * - 15
     - TD
     - Ignored on RX, 0 on TX
   * - 14
     - EP
     - Ignored on RX, 0 on TX
   * - 13
     - Attr1 (RO)
     - Relaxed ordering
   * - 12
     - Attr0 (NS)
     - No snoop
   * - 11:10
     - AT
     - Ignored on RX, 0 on TX
   * - 9:0
     - Length
     - Payload dwords, 0 encodes 1024

Requests on RX
~~~~~~~~~~~~~~

The block supports MRd and MWr with 3DW and 4DW headers and lengths up to 1024 dwords.
A TLP with any other Fmt or Type (locked reads, messages, completions, TLP prefixes) is
dropped up to its ``rx_tlast`` and gets no completion in the signed-off releases 2.1 and
2.3. Release 2.2, which is not signed off, would answer some of them (see Unsupported
requests). The 10-bit tag is
{T9, T8, Tag[7:0]}. Address bits 1 and 0 are taken as 0.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - Dword
     - Bits
     - Field
     - Notes
   * - 1
     - 31:16
     - Requester ID
     - Returned in every completion
   * - 1
     - 15:8
     - Tag[7:0]
     -
   * - 1
     - 7:4
     - Last BE
     - Byte enables of the last dword
   * - 1
     - 3:0
     - First BE
     - Byte enables of the first dword
   * - 2 (3DW)
     - 31:2
     - Address[31:2]
     - Address bits 63 to 32 are 0
   * - 2 (4DW)
     - 31:0
     - Address[63:32]
     -
   * - 3 (4DW)
     - 31:2
     - Address[31:2]
     -

A request must not cross a 4 KB address boundary, as PCIe requires. The block does not
check this.

Unsupported requests
~~~~~~~~~~~~~~~~~~~~

The signed-off releases 2.1 and 2.3 drop the non-posted requests that the block does not
support, like every other TLP that is not an MRd or MWr. Release 2.2 would answer them, as
PCIe asks of a completer (PCI Express Base Specification, Request Handling Rules), but no
layout of release 2.2 is signed off (Lufira-HMR release notes, Release 2.2). Its RTL is
release 2.1's with the patch ``eco/rtl.patch``.

In release 2.2, a request of one of the types below, with a Length that the table allows, is
accepted as a read that matches no window, whatever its address and whether or not
``rx_tuser[129]`` (the configuration flag) is set. It gets one Cpl beat with Status
Unsupported Request, Length 0, ``tx_tkeep`` 0, and the Requester ID, tag, TC and attributes
of the request. Its Byte Count is given in the table and its Lower Address is 0 (PCI Express
Base Specification, Completion Rules). It keeps RX order with the reads, takes one CplH
credit and one TX slot, and leaves within the read latency of 10 cycles. Its payload beats,
if any, are dropped up to ``rx_tlast``.

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 34

   * - Request
     - Fmt; Type
     - Lengths
     - Byte Count of the Cpl
   * - IORd, IOWr
     - 000, 010; 00010
     - 1
     - 4
   * - CfgRd0, CfgWr0, CfgRd1, CfgWr1
     - 000, 010; 00100, 00101
     - 1
     - 4
   * - FetchAdd, Swap
     - 010, 011; 01100, 01101
     - 1, 2
     - Length x 4 (the operand size)
   * - CAS
     - 010, 011; 01110
     - 2, 4, 8
     - Length x 2 (the operand size)

Any other Length of these types makes a malformed TLP, which is dropped with no
completion, as is every other TLP that is not an MRd or MWr.

The block does not check the following malformed cases, each of which gets Unsupported
Request as above: an I/O or configuration request with a 4DW header (Fmt 001 or 011), an
AtomicOp whose address is not aligned to its operand size, and a TC other than 0 on an
I/O, configuration or AtomicOp request. The TC of the request is returned unchanged.

A locked read (MRdLk, Type 00001) is still dropped with no completion, which PCIe does not
allow of a completer that does not support locked requests. A CplLk (Type 01011) needs a
locked bit to reach the completion builder, and in release 2.1's layouts no flop carries
it: synthesis removed the Type and Fmt flops of the header slots and of the head
register, which nothing read, and the kind bits of a header have no free code. The answer
needs three added flops, a locked bit in each of the two header slots and in the head
register, so it waits for a release that may add cells.

Completions on TX
~~~~~~~~~~~~~~~~~

A CplD carries data (Fmt 010, Type 01010). A Cpl carries none (Fmt 000, Type 01010,
Length 0). In dword 0, T9, T8, TC, IDO, RO and NS are copied from the request, and Length
is the number of payload dwords in this beat.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 50

   * - Dword
     - Bits
     - Field
     - Value
   * - 1
     - 31:16
     - Completer ID
     - ``COMPLETER_ID`` register
   * - 1
     - 15:13
     - Status
     - 000 successful, 001 Unsupported Request, 100 Completer Abort
   * - 1
     - 12
     - BCM
     - 0
   * - 1
     - 11:0
     - Byte Count
     - Bytes of the read not yet sent, this beat included, 4096 encoded as 0
   * - 2
     - 31:16
     - Requester ID
     - From the request
   * - 2
     - 15:8
     - Tag[7:0]
     - From the request
   * - 2
     - 7
     - Reserved
     - 0
   * - 2
     - 6:0
     - Lower Address
     - Address bits 6 to 0 of the beat's first byte
   * - 3
     - 31:0
     -
     - 0

Doorbell MWr on TX
~~~~~~~~~~~~~~~~~~

The doorbell is a one-dword MWr. It uses a 3DW header (Fmt 010) when bits 63 to 32 of
the doorbell address are 0, and a 4DW header (Fmt 011) otherwise, with the address placed
as in a request. In dword 0, Type, T9, TC, T8, every attribute and every ignored field are
0, and Length is 1.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - Dword
     - Bits
     - Field
     - Value
   * - 1
     - 31:16
     - Requester ID
     - ``COMPLETER_ID`` register
   * - 1
     - 15:8
     - Tag
     - 0
   * - 1
     - 7:4
     - Last BE
     - 0000
   * - 1
     - 3:0
     - First BE
     - 1111
   * - 2, 3
     -
     - Address
     - ``DOORBELL_HI`` and ``DOORBELL_LO`` with bits 1 and 0 cleared

The payload is ``tx_tdata[31:0]`` = {16'h0000, head}, with the 8-bit head zero-extended
to 16 bits, and ``tx_tkeep`` is 16'h0001.

Reads and completions
---------------------

Byte count and first byte
~~~~~~~~~~~~~~~~~~~~~~~~~

The byte count of a read follows the PCIe rule. With Length 1 it is the span of First BE
from its lowest to its highest set bit. A read with Length 1 and First BE 0000 is a
zero-length read, with byte count 1, and one dword of data is returned for it. With Length
above 1 the byte count is 4 times Length, less the index of the lowest set bit of First
BE, less 3 minus the index of the highest set bit of Last BE. First BE or Last BE of 0000
with Length above 1 is illegal and is counted as 1111.

The first byte address F is the request address plus the index of the lowest set bit of
First BE (plus 0 for a zero-length read). The read covers the bytes from F up to, but not
including, the end address F plus the byte count. Windows are matched on F.

Beats
~~~~~

A read is split at 64-byte address boundaries. Chunk k covers the bytes from the larger of
F and the start of line k to the smaller of the end address and the end of line k, where
line 0 is the line that holds F and line k is the k-th line after it. Every chunk is one
CplD TLP of one beat, and the chunks leave in address order. For each beat:

- Length is the number of dwords from the dword that holds the beat's first byte to the
  dword that holds its last byte.
- Byte Count is the byte count of the read less the bytes of the earlier beats.
- Lower Address is F[6:0] for the first beat, and {line address bit 6, 6'b000000} for
  every later beat.
- ``tx_tdata`` dword lane j carries the (j + d)-th dword of the line, where d is F[5:2] for
  the first beat and 0 for every later beat. Each returned dword holds the four bytes of
  memory at its address, including bytes outside the requested range.
- ``tx_tkeep`` has its lowest Length bits set.

Completions leave strictly in the order in which their reads were accepted on RX, whatever
the window, the walk length or the outcome of each read. A read never overtakes an earlier
one, so a window read or a failed read behind a data read with a long walk waits for it.
The beats of one read leave in address order. A doorbell leaves between two reads, never
between the beats of one read.

Failed reads
~~~~~~~~~~~~

A read that matches no window, or matches the CQ window, gets Status Unsupported Request.
A read through a data window gets Status Completer Abort when its walk fails (see List
walk): no data entry holds its first byte, or a byte of the read lies past the end of its
run. A read that fails at its first chunk is answered by one Cpl beat with Length 0,
``tx_tkeep`` 0, Byte Count equal to the byte count of the whole read and Lower Address
F[6:0]. It takes one TX slot, the same as one CplD beat.

When the first byte past the end of the run lies in chunk k of the read, with k of 1 or
more, chunks 0 to k - 1 leave as CplD beats exactly as for a read that succeeds. Chunk k is
answered by one Cpl beat with Status Completer Abort, Length 0, ``tx_tkeep`` 0, Byte Count
equal to the byte count of the read less the bytes of the earlier beats, and Lower Address
0x00. That beat ends the read, and no later completion carries its tag. The completions
thus keep the 64-byte completion boundary up to the failure.

For example, with one SGL data block from 0x1000 to 0x1123 and no entry that continues it,
a read of 512 bytes at 0x1000 fails at byte 0x1124, which lies in chunk 4 (0x1100 to
0x113F). Chunks 0 to 3 leave as CplD beats with Byte Counts 512, 448, 384 and 320, followed
by one Cpl beat with Completer Abort, Byte Count 256 and Lower Address 0x00.

Worked example
~~~~~~~~~~~~~~

The PAYLOAD window is enabled with base 0x0001_0000 and S = 16, no other window
matches, and ``COMPLETER_ID`` is 0x0008. The SSD sends a 3DW MRd with Requester ID 0x0100,
10-bit tag 0x2A5, RO set, address 0x0001_2344, Length 40, First BE 1100 and Last BE 0011.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - ``rx_tuser[127:0]``
     - {32'h0000_0000, 32'h0001_2344, 32'h0100_A53C, 32'h0080_2028}
   * - Byte count
     - 160 less 2 less 2 = 156
   * - F and end
     - F = 0x1_2346, end = 0x1_23E2
   * - Lines
     - PAYLOAD window lines are A[13:6], so the read covers bank lines 0x8D, 0x8E and 0x8F

The read leaves as three CplD beats on consecutive edges.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 12 10 12 28

   * - Beat
     - Bytes
     - Length
     - Byte Count
     - Lower Address
     - ``tx_tkeep``
     - ``tx_tdata`` dword j
   * - 0
     - 0x1_2346 to 0x1_237F
     - 15
     - 156
     - 0x46
     - 16'h7FFF
     - line 0x8D dword j + 1
   * - 1
     - 0x1_2380 to 0x1_23BF
     - 16
     - 98
     - 0x00
     - 16'hFFFF
     - line 0x8E dword j
   * - 2
     - 0x1_23C0 to 0x1_23E1
     - 9
     - 34
     - 0x40
     - 16'h01FF
     - line 0x8F dword j

The headers are as follows. Dword 3 is 0 in each.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Beat
     - Dword 0
     - Dword 1
     - Dword 2
   * - 0
     - 0x4A80_200F
     - 0x0008_009C
     - 0x0100_A546
   * - 1
     - 0x4A80_2010
     - 0x0008_0062
     - 0x0100_A500
   * - 2
     - 0x4A80_2009
     - 0x0008_0022
     - 0x0100_A540

The three beats take 3 completion header credits and 4, 4 and 3 completion data credits.

Windows
-------

There are four bank windows (SQ, LIST, PAYLOAD and CQ) and one data window per context.
Each window has a 64-bit base, a size of 2^S bytes and an enable. A request's first byte
address A (F for a read) matches a window when the window is enabled and ((A xor base) >>
S) is 0, so base bits below S are ignored. The size exponent S is legal from 6 to 63. A
value from 0 to 5 acts as 6, so the smallest window is one 64-byte line. When several
windows match, the first in this order wins: SQ, LIST, PAYLOAD, CQ, then DATA 0 up to DATA
N_CONTEXTS minus 1. The window of a TLP is decided by its first byte alone, and the beats
and chunks after it continue the line count, even past the window's end.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Window
     - Location of the first byte
     - MRd
     - MWr
   * - SQ
     - SQ bank line offset[13:6]
     - Data from the SQ bank
     - Written to the SQ bank
   * - LIST
     - LIST bank line offset[13:6]
     - Data from the LIST bank
     - Written to the LIST bank
   * - PAYLOAD
     - PAYLOAD bank line A[13:6]
     - Data from the PAYLOAD bank
     - Written to the PAYLOAD bank
   * - CQ
     - CQ entry offset[11:4]
     - Unsupported Request
     - Written to the CQ bank and checked by the CQ monitor
   * - DATA c
     - Through the list walk of context c
     - Data from the PAYLOAD bank
     - Dropped
   * - none
     -
     - Unsupported Request
     - Dropped

The offset is A with every bit from S up cleared. A window larger than 16 KB (4 KB for CQ)
aliases onto its bank, and the PAYLOAD window aliases 16 KB of host memory by address
alone. Chunk k of a read takes bank line L + k modulo 256, and beat k of an MWr takes line
L + k modulo 256, where L is the line of the first byte. For the CQ window, beat k takes
the group of four entries offset[11:6] + k modulo 64.

Writes
~~~~~~

An MWr writes each byte lane whose dword lane has ``rx_tkeep`` set, further limited by
First BE in the first dword of the TLP and by Last BE in the last. The first dword is lane
Address[5:2] of the start beat, and the last dword is lane (Address[5:2] + Length - 1)
modulo 16 of the beat with ``rx_tlast``. An MWr with Length 1 uses First BE alone. Length
selects only that lane, so the beats and their ``rx_tkeep`` decide which lanes are written. An MWr that is ended by a new start beat has no beat with
``rx_tlast``, so Last BE is not applied, and every lane of its last beat with ``rx_tkeep``
set is written whole. Bytes not written keep their value. The data and ``rx_tkeep`` of an
MRd beat are ignored.

Configuration
-------------

A configuration write is an MWr whose start beat has ``rx_tuser[129]`` set. The bit is
ignored on every other TLP, so an MRd with it set is an ordinary read. Address bits 17 to
14 select a region, and the bits above 17 are ignored. The payload is placed and enabled
exactly as for an MWr.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Address[17:14]
     - Region
     - Effect
   * - 0
     - Registers
     - Offset is Address[13:0]
   * - 1
     - SQ preload
     - SQ bank, line Address[13:6]
   * - 2
     - LIST preload
     - LIST bank, line Address[13:6]
   * - 3
     - PAYLOAD preload
     - PAYLOAD bank, line Address[13:6]
   * - 4
     - CQ preload
     - CQ bank, entry Address[11:4], group of four entries Address[11:6]
   * - 5 to 15
     -
     - Dropped

A preload uses the same write path as an MWr, with the same order and byte enables, and
beat k writes line (or CQ group) k after the first, modulo 256 (64 for CQ). A CQ preload is
never checked by the CQ monitor.

Registers
~~~~~~~~~

Every register is 32 bits wide and write only. A register write stores the
whole dword of every dword lane with ``rx_tkeep`` set, whatever the byte enables. Dword
lane n of beat k of a register write goes to offset (Address[13:6] + k) times 64 plus 4n.
Writes to offsets not listed, to bits not listed and to contexts c of N_CONTEXTS or above
are ignored. Offset 0x004 is not used, and a write to it is ignored. Context c has its six
registers at 0x100 + 0x40 x c, so context 3 starts at 0x1C0, and the 12 contexts of the
delivered block take 0x100 to 0x3FF.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 8 44

   * - Offset
     - Name
     - Bits
     - Reset
     - Effect
   * - 0x000
     - ``COMPLETER_ID``
     - 15:0
     - 0
     - Completer ID of every completion, Requester ID of the doorbell
   * - 0x010
     - ``SQ_BASE_LO``
     - 31:0
     - 0
     - SQ window base bits 31 to 0
   * - 0x014
     - ``SQ_BASE_HI``
     - 31:0
     - 0
     - SQ window base bits 63 to 32
   * - 0x018
     - ``SQ_CTRL``
     - 31, 5:0
     - 0
     - Bit 31 enable, bits 5 to 0 size exponent S (see Windows)
   * - 0x020 to 0x028
     - ``LIST_BASE_LO``, ``LIST_BASE_HI``, ``LIST_CTRL``
     - as SQ
     - 0
     - LIST window
   * - 0x030 to 0x038
     - ``PAYLOAD_BASE_LO``, ``PAYLOAD_BASE_HI``, ``PAYLOAD_CTRL``
     - as SQ
     - 0
     - PAYLOAD window
   * - 0x040 to 0x048
     - ``CQ_BASE_LO``, ``CQ_BASE_HI``, ``CQ_WINDOW_CTRL``
     - as SQ
     - 0
     - CQ window
   * - 0x050
     - ``CQ_CTRL``
     - 8:0
     - 0
     - Queue size in entries (see Completion queue). A write sets the head to 0 and the
       expected phase to 1, and cancels a doorbell that has not yet been issued.
   * - 0x058
     - ``DOORBELL_LO``
     - 31:0
     - 0
     - Doorbell address bits 31 to 0 (bits 1 and 0 ignored)
   * - 0x05C
     - ``DOORBELL_HI``
     - 31:0
     - 0
     - Doorbell address bits 63 to 32
   * - 0x100 + 0x40 x c
     - ``DATA_BASE_LO``
     - 31:0
     - 0
     - Context c, data window base bits 31 to 0
   * - 0x104 + 0x40 x c
     - ``DATA_BASE_HI``
     - 31:0
     - 0
     - Data window base bits 63 to 32
   * - 0x108 + 0x40 x c
     - ``DATA_CTRL``
     - 31, 30, 21:16, 3:0
     - 0
     - Bit 31 enable, bit 30 list format (0 PRP, 1 SGL), bits 21 to 16 size exponent S
       (see Windows), bits 3 to 0 PRP page shift less 12 (page size 2^(12 + value))
   * - 0x10C + 0x40 x c
     - ``LIST_HEAD``
     - 7:0
     - 0
     - LIST bank line of the first list line (a whole 64-byte line)
   * - 0x110 + 0x40 x c
     - ``PAYLOAD_BASE``
     - 7:0
     - 0
     - PAYLOAD bank line of the line that holds the first data byte
   * - 0x114 + 0x40 x c
     - ``ENTRY_COUNT``
     - 15:0
     - 0
     - Data entries in the list (PRP entries or SGL data blocks)

A write to any register of context c sets that context's cursor to its head and clears its
stored end (see List walk).

A configuration register write takes effect in RX order, when it leaves the classifier.
Every TLP accepted after it sees the new value, and windows are matched with the values
in force when the TLP is classified. Reads accepted earlier can still be walking, so a
write to a context's registers or to the LIST window's registers while reads of that context are
outstanding gives undefined results for those reads. ``COMPLETER_ID`` and the doorbell
address are applied when a beat is built, so change them only while no read or doorbell is
outstanding.

Bank preload map
~~~~~~~~~~~~~~~~

The SQ, LIST and PAYLOAD banks each hold 256 lines of 64 bytes. Byte b of line L is
preloaded by a configuration write to region address L times 64 plus b, and is read back
by an MRd through the bank's window. The CQ bank holds 256 entries of 16 bytes. Byte b of
entry i is preloaded at CQ region address i times 16 plus b. CQ bank contents cannot be
read on TX.

List walk
---------

A read whose first byte matches the data window of context c is resolved through that
context's list, which is held in the LIST bank starting at line ``LIST_HEAD``. The list
holds data entries, each of which gives a host address range. The data of the entries is
packed into the PAYLOAD bank in list order, starting at line ``PAYLOAD_BASE``.

List line formats
~~~~~~~~~~~~~~~~~

One LIST line of 64 bytes is one step of the walk. All fields are little endian.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Format
     - Slot j
     - Content
   * - PRP
     - Bytes 8j to 8j+7 (j = 0 to 7)
     - Page address of a data entry (bits 1 and 0 zero). Entry length is the page size
       less (address modulo page size).
   * - SGL
     - Bytes 16j to 16j+15 (j = 0 to 3)
     - Bytes 0 to 7 address, bytes 8 to 11 length in bytes, byte 15 bits 7 to 4 type.
       Bytes 12 to 14 and byte 15 bits 3 to 0 are ignored.

In SGL format, type 0 is a data block and is a data entry. A data block of length 0 is
counted as a data entry but never holds a read. Type 2 (segment) and type 3 (last segment)
are chain descriptors. Every other type is skipped and is not a data entry.

In PRP format, slot 7 of a line is a chain slot when both of these hold:

- the line is the last line of a list page, so ((line + 1) times 64) modulo the page size
  is 0, with line the LIST bank line (0 to 255)
- more than 8 data entries remain at the start of the line (``ENTRY_COUNT`` less E above 8)

Data entries are numbered in list order from 0. A slot that would hold entry number
``ENTRY_COUNT`` or above is not a data entry.

Next line
~~~~~~~~~

After line L the list continues at the first rule that applies:

#. If the last data entry of the list lies in L or before (E plus the data entries of L is
   ``ENTRY_COUNT`` or more), the next line is ``LIST_HEAD`` with E = 0 and P = 0. This is
   the wrap to the head.
#. If L has a chain descriptor (SGL) or a chain slot (PRP), the next line is the LIST
   window line of the chain address, bits 13 to 6 of the address with every bit from the
   LIST window's S up cleared. Bits 5 to 0 of the chain address are ignored and the step
   reads the whole line from slot 0, so every list page and SGL segment must start on a
   64-byte boundary, as ``LIST_HEAD`` does. In SGL format the slots after the first chain
   descriptor of a line are ignored.
#. Otherwise the next line is L + 1 modulo 256.

Payload line mapping
~~~~~~~~~~~~~~~~~~~~

Entry e with address a(e) and length n(e) touches lines(e) = ((a + n - 1)[13:6] - a[13:6] +
1) modulo 256 lines. Entry e continues entry e - 1 when a(e) = a(e - 1) + n(e - 1) in 64-bit
arithmetic. It shares the last line of entry e - 1 when it continues it and a(e)[5:0] is not
0, so that the two entries meet inside one 64-byte host line.

The data of entry e starts at PAYLOAD bank line ``PAYLOAD_BASE`` + P(e), modulo 256, where
P(0) = 0 and P(e) is P(e - 1) + lines(e - 1), less 1 when entry e shares the last line of
entry e - 1. Host byte X of entry e is payload byte X[5:0] of line ``PAYLOAD_BASE`` + P(e) +
(X[13:6] - a(e)[13:6]), modulo 256. Address bits 5 to 0 are kept, so one host chunk of 64
bytes is one payload line. A run of entries that continue each other is laid out as if it
were one entry that covers their whole host range, and a read that crosses from one entry of
a run into the next reads consecutive payload lines.

Entries that do not continue each other are mapped as in release 1.0. Every PRP entry ends
on a page boundary, so a PRP entry that continues the one before it starts on a 64-byte
boundary and never shares a line: the mapping of PRP lists is unchanged.

The table below gives an SGL list with ``PAYLOAD_BASE`` 0x20.

.. list-table::
   :header-rows: 1
   :widths: 8 26 30 8 8 20

   * - Entry
     - Host range
     - Relation to the entry before
     - lines
     - P
     - Payload lines
   * - 0
     - 0x1000 to 0x1123
     -
     - 5
     - 0
     - 0x20 to 0x24
   * - 1
     - 0x1124 to 0x13FF
     - continues, shares line 0x24
     - 12
     - 4
     - 0x24 to 0x2F
   * - 2
     - 0x8000 to 0x803F
     - does not continue
     - 1
     - 16
     - 0x30
   * - 3
     - 0x8040 to 0x813F
     - continues on a line boundary
     - 4
     - 17
     - 0x31 to 0x34

A host that preloads the PAYLOAD bank writes the bytes of each run as one block. In the
example, line 0x24 holds host bytes 0x1100 to 0x113F, of which 0x1100 to 0x1123 belong to
entry 0 and 0x1124 to 0x113F to entry 1. Compared with release 1.0, only lists in which an
entry continues the one before it inside a 64-byte line are laid out differently: from the
sharing entry on, every entry starts one line lower for each shared line before it.

Cursor and steps
~~~~~~~~~~~~~~~~

Each context has a cursor (L, E, P) and a stored end (D, V). L is a LIST bank line, E the
number of data entries before L, and P the value P(e) of the first data entry e at or after
L. V is the valid bit of D, a 64-bit end address. While V is 1, P does not yet count the
line that e may share with the entry that ends at D (see Stored end). A register write to
the context, and reset, set the cursor to (``LIST_HEAD``, 0, 0) and V to 0.

A read always resolves with the cursor and stored end that every earlier read of its context
left, also when the earlier read is still in flight. A walk starts at the cursor. A step
reads line L and compares the first byte A with every data entry e of the line. Entry e
holds A when A is at least a and A - a is below n, using 64-bit unsigned arithmetic.

- If an entry holds A, the first such slot is the hit. The read gets the payload line of A
  by the mapping above, and its chunks read the lines after it. The read is then completed
  through its run, as given below.
- If no entry holds A, the walk takes the next line, advancing E by the data entries of L
  and P by their lines, less the lines that they share. The walk carries the end a + n of
  the last data entry that it has read, so that in the next line it can tell whether the
  first data entry continues that entry and shares its line, and then takes one line off
  that entry's P. The first step of a walk carries D when V is 1 and no end when V is 0, and
  the step after the wrap to the head carries no end.
- When the next line would be the line at which the walk started, or after 256 steps, the
  walk ends with Completer Abort.

A read resolves to the first entry that holds A from the cursor on, within the search's
limits. In a list whose entries do not overlap and that does not come back to a line it has
passed, the result does not depend on the cursor, only the number of steps does.

After a walk that found a hit, the cursor is left at the last line that the walk read,
which is the hit's line unless the read crossed into further lines (see Runs and
crossings). If the read's run reaches the last data entry of that line and the read ends
exactly at its end, the cursor moves on to the next line by the rules of Next line. After a walk that ends without
a hit, and after a run that the crossing limit ends, the cursor is unchanged. A read behind
the cursor therefore walks to the end of the list, wraps to the head and finds its entry
from there.

When the end of that last data entry lies inside a 64-byte line, whether the next data entry
shares the line is known only once the next line is read. A move-on past such an end, other
than the wrap to the head, therefore sets the stored end, and the next walk's first step
makes the test (see Stored end). Reads of a context that follow its list in order resolve in
their first step, whatever the alignment of the line ends.

Release 1.x has no stored end. In releases 1.1 and 1.2 the cursor moves on only when the
end of the line's last data entry lies on a 64-byte boundary, and otherwise stays on the
line, so the next read of the context in list order takes one further step. This cursor
rule is a restriction of those releases. Release 1.0 shares no payload lines and moves on
at every such end. The stored end was left out of release 1.x because its 780 flops, about
284 um2 as scan flops, and their select and enable logic, about 470 um2 more, would have
raised the frozen outline's starting utilization of 52.54% of the 52,037.8 um2 core to
about 54.0%, above the limit of 53% (Lufira-HMR design review, E1). Release 2.0 has an
outline of its own.

Runs and crossings
~~~~~~~~~~~~~~~~~~

The run of a read starts at its hit and takes each following data entry that continues the
one before it, up to the list's last data entry, number ``ENTRY_COUNT`` - 1. A run never
wraps to the head of the list. The read is completed when its run holds all of its bytes,
that is, when its end address F + byte count is at most a + n of some entry of the run.
These sums are compared without wrapping, so an entry can end at 2^64. Its chunks then read consecutive payload lines from the line of F, and it leaves like any other
read, with byte counts and lower addresses as given in Reads and completions. Otherwise the
read fails at the first byte past the end of its run, as given in Failed reads.

The walk follows a run through the entries of the hit's line in the same step, at no extra
cost. When the run reaches the last data entry of the line without holding the whole read,
and that entry is not the list's last data entry, the walk reads the next line, found by
the rules of Next line, so a chained segment is followed. This crossing step costs two
cycles, like any further walk step, and the run goes on with the first data entry of the
new line if it continues the entry before it. A line without data entries leaves the run
as it is and the walk reads the line after it. The limits of the search do not apply to
crossing steps, so a run may cross into the line at which the walk started. A run takes at
most 255 crossing steps, counted from the hit, and ends where it stands when it would need
another. A list that does not come back to a line it has passed never reaches that limit.

For example, with SGL data blocks 0x1000 to 0x11FF and 0x1200 to 0x13FF in one list line, a
read of 512 bytes at 0x1100 hits the first block, crosses into the second in the same step
and leaves as eight CplD beats from consecutive payload lines.

Completer Abort is returned in these cases:

- no data entry of the list holds A
- a byte of the read lies past the end of its run, because the next data entry does not
  continue the run in host memory, or the run ends at the list's last data entry, or the
  crossing limit ends it. This is a restriction of the block: a read is completed from one
  run of consecutive payload lines, so the bytes past a run are not looked up elsewhere in
  the list, even when another entry holds them
- the walk takes 256 steps without a hit, for example in a chain that loops without
  returning to its start

A PRP read cannot run past its entry, because an entry ends at a page boundary, a page is
at least 4 KB, and a read never crosses a 4 KB boundary.

Stored end
~~~~~~~~~~

The stored end belongs to the cursor. It is written whenever the cursor is written and held
whenever the cursor is held, so a walk that ends without a hit leaves both as they were. It
takes 64 bits and a valid bit for each context, 780 flops for the 12 contexts of the
delivered block. The table gives what each write of the cursor leaves.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Cursor write
     - Cursor after it
     - Stored end after it
   * - Reset, or a register write to the context
     - (``LIST_HEAD``, 0, 0)
     - V = 0
   * - A hit without a move-on, with the cursor left at the last line read, which is the
       cursor's own line or a further one
     - That line, with a P that counts any line its first data entry shares
     - V = 0
   * - A move-on to the next line, other than the wrap, past a last data entry whose end
       a + n lies inside a 64-byte line ((a + n)[5:0] not 0)
     - The next line, with E and P advanced past the line read
     - D = a + n, V = 1
   * - A move-on to the next line, other than the wrap, past an end on a 64-byte boundary
     - The next line, with E and P advanced past the line read
     - V = 0
   * - The wrap to the head
     - (``LIST_HEAD``, 0, 0)
     - V = 0
   * - A walk that ends without a hit, or a run that the crossing limit ends
     - Unchanged
     - Unchanged

A read that hits and then fails past the end of its run writes the cursor like any other
hit, so V is cleared. A TX stall does not reach the walk and changes neither.

The first step of the next walk of the context carries D when V is 1. When the first data
entry of line L starts at D, it continues the entry that ended there, and because D lies
inside a 64-byte line it shares that entry's last payload line. Its P, and the P of every
later entry of L, is then one lower than the cursor gives. A first data entry that starts
elsewhere takes nothing off. When L holds no data entry, D is carried on to the next line
like the end of an entry that the walk has read. With V at 0 the first step carries no end,
because the cursor's P already counts any share.

With these rules every read gets the payload line that the mapping gives, wherever the
cursor stands, as long as the context's list has not changed since the last register write
to the context (see Ordering and shared resources). The stored end adds no edge, so a read
that hits in its first step transfers at edge 10 and each further step adds 2. In a PRP
list V is never 1, because every PRP entry ends on a page boundary.

The cases below use the SGL list of Payload line mapping as the list of context A. The data
window of A is enabled with base 0 and S = 16, ``PAYLOAD_BASE`` is 0x20 and ``ENTRY_COUNT``
is 4. ``LIST_HEAD`` is line L0, which holds entry 0 in slot 0, and line L1 = L0 + 1 holds
entries 1, 2 and 3 in slots 0 to 2. Every other slot holds a descriptor of type 1, which the
walk skips. Each case starts with a register write to A, so the cursor is (L0, 0, 0) with V
at 0. A read named by a host range reads exactly that range, and a read that resolves in n
steps transfers its first beat at edge 10 + 2(n - 1) after its acceptance when it is
uncontended. B is another context with a window and a list of its own, whose reads hit in
their first step. The review findings that each case answers are named after it (Lufira-HMR
design review, G1 to G6, E3 and E4).

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Case
     - Reads of A in order, and their results
     - Cursor and stored end after the last read
   * - Move-on with a share
     - 0x1000 to 0x1123 gets lines 0x20 to 0x24 in one step and moves the cursor on to
       (L1, 1, 5) with D = 0x1124 and V = 1. 0x1124 to 0x113F then gets line 0x24 in one
       step. In releases 1.1 and 1.2 the cursor stays on L0 and the second read takes two
       steps.
     - (L1, 1, 4), V = 0
   * - Failed read between (G1)
     - 0x1000 to 0x1123 as above. 0x4000 to 0x4003 is held by no entry and gets Completer
       Abort after two steps (L1, then L0 after the wrap), leaving (L1, 1, 5), D = 0x1124
       and V = 1. 0x1124 to 0x113F gets line 0x24 in one step.
     - (L1, 1, 4), V = 0
   * - Further reads of the line after a move-on (G2)
     - Two reads: 0x1000 to 0x1123, then 0x1124 to 0x13FF gets lines 0x24 to 0x2F, then
       0x8000 to 0x803F gets line 0x30. Three reads: 0x1000 to 0x1123, then 0x1124 to
       0x113F gets 0x24, 0x1140 to 0x13FF gets 0x25 to 0x2F and 0x8000 to 0x803F gets 0x30.
       Every read after the first resolves in one step.
     - (L1, 1, 4), V = 0
   * - Forwarded cursor (G3)
     - A, B and A accepted at edges 0, 1 and 2: 0x1100 to 0x1123 gets line 0x24 at edge
       10, B's read leaves at edge 11, and 0x1124 to 0x113F gets line 0x24 at edge 12. A and
       A accepted at edges 0 and 1: the same two reads get line 0x24 at edges 10 and 12,
       because the second waits one cycle for the forwarded cursor, which is contention.
     - (L1, 1, 4), V = 0
   * - Move-on on a 64-byte boundary
     - List K instead of the example: ``LIST_HEAD`` K0 holds entry 0, 0x1124 to 0x13FF,
       and K1 = K0 + 1 holds entry 1, 0x1000 to 0x1123, with ``ENTRY_COUNT`` 2. Entry 0
       takes lines 0x20 to 0x2B, and entry 1, which does not continue it, takes 0x2C to
       0x30. 0x1124 to 0x13FF gets 0x20 to 0x2B in one step and leaves (K1, 1, 12) with
       V = 0, because it ends at 0x1400. 0x1000 to 0x1123 then gets 0x2C to 0x30 in one
       step.
     - (K0, 0, 0), V = 0, from the wrap
   * - Wrap to the head (G5)
     - List K. 0x1000 to 0x1123 gets lines 0x2C to 0x30 in two steps, and its end 0x1124
       is the end of the list's last data entry, so the cursor wraps to (K0, 0, 0) with
       V = 0. 0x1124 to 0x113F then gets line 0x20 in one step. A stored end set by the wrap
       would give 0x1F.
     - (K0, 0, 0), V = 0
   * - List changed (G6)
     - 0x1000 to 0x1123 as in the first case. A LIST preload then rewrites slot 0 of L0 to
       address 0x1000 and length 0x11F, so entry 1 no longer continues entry 0, and a
       register write to A follows. 0x1124 to 0x113F gets line 0x25 in two steps. Without
       the register write the read's result is undefined.
     - (L1, 1, 5), V = 0
   * - Read at the end of the last read, no continuation (E3)
     - List J instead of the example: L0 as before, and L1 holding 0x8000 to 0x803F and
       0x8040 to 0x813F, with ``ENTRY_COUNT`` 3 (lines 0x20 to 0x24, 0x25, and 0x26 to
       0x29). 0x1000 to 0x1123 moves the cursor on with D = 0x1124. 0x1124 to 0x113F is
       held by no entry and gets Completer Abort after two steps, and the cursor and stored
       end stay. 0x8000 to 0x803F then gets line 0x25 in one step, since it does not
       continue D.
     - (L1, 1, 5), V = 0
   * - Another context between (E4)
     - 0x1000 to 0x1123, then a read of B, then 0x1124 to 0x113F, which gets line 0x24 in
       one step. After a further register write to A: a read of B, then 0x1124 to 0x113F,
       which gets line 0x24 in two steps with the end of entry 0 from its own first step.
       Neither result depends on the end of B's read.
     - (L1, 1, 4), V = 0
   * - Read behind the cursor
     - 0x1000 to 0x1123, then 0x1000 to 0x103F, which gets line 0x20 in two steps (L1,
       then L0 after the wrap) and leaves (L0, 0, 0) with V = 0. 0x1124 to 0x113F then gets
       line 0x24 in two steps.
     - (L1, 1, 4), V = 0
   * - Crossing read
     - 0x1100 to 0x13FF gets lines 0x24 to 0x2F in two steps, crossing from entry 0 into
       entry 1. It ends at the end of entry 1, which is not the last data entry of L1, so
       the cursor stays on L1. 0x8000 to 0x803F then gets line 0x30 in one step.
     - (L1, 1, 4), V = 0
   * - Failure after the hit
     - 0x1000 to 0x1123, then 0x13C0 to 0x143F, which sends line 0x2F as a CplD with Byte
       Count 128 and then a Completer Abort with Byte Count 64, because entry 2 does not
       continue entry 1. 0x8000 to 0x803F then gets line 0x30 in one step.
     - (L1, 1, 4), V = 0
   * - Register write or reset after a move-on
     - 0x1000 to 0x1123, then a register write to A (or a reset and the setup again), then
       0x1124 to 0x113F, which gets line 0x24 in two steps.
     - (L1, 1, 4), V = 0

Completion queue
----------------

An MWr to the CQ window writes the CQ bank and is checked by the CQ monitor. Each beat is
split into the 16-byte entries it touches, one entry per cycle in address order, with one
more cycle for an entry that has an 8-byte half written in part. While a beat is split,
later beats wait inside the block, and ``rx_tready`` falls once its two RX slots are full.
Entry i is offset[11:4] for the first beat and
continues across beats. Every entry whose 16 bytes are all written by the beat is checked
in that order, and entries written only in part are stored but not checked.

The monitor keeps the head h (0 to size - 1) and the expected phase p. A checked entry at
index i, with phase tag at entry bit 112 (bit 16 of its dword 3, byte 14 bit 0), advances
the head when i equals h and the tag equals p. The head wraps to 0 at the queue size, and p
toggles at the wrap. Any other entry changes nothing and causes no doorbell.

The monitor is enabled by a ``CQ_CTRL`` write with a queue size from 2 to 256. After reset
the size is 0, and a size written below 2 or above 256 leaves the monitor disabled. While
it is disabled, CQ window writes are stored in the CQ bank but no entry is checked, the
head does not move and no doorbell is sent, so entries written before the first
``CQ_CTRL`` write are never checked.

After the head advances, one doorbell MWr carrying the new head is due. It waits until a
PH and a PD credit are available, then takes one bank-issue slot, and leaves on TX six
edges later like a completion beat. Head advances made while a doorbell waits are merged
into it, so the doorbell carries the head at the time it takes its slot. Doorbells leave in
the order of the heads they carry, every doorbell carries a head that the monitor reached,
and after the last advance a doorbell with the final head leaves once credits and TX allow.

TX credits
----------

The credit inputs are the partner's running credit limits, which only move forward
(modulo their width) as the partner returns credits. The block keeps a consumed count for
each type, 8 bits for headers and 12 bits for data, all 0 after reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - TLP
     - Header credits
     - Data credits
   * - CplD beat of Length d
     - 1 CplH
     - d / 4 rounded up, CplD
   * - Cpl
     - 1 CplH
     - 0
   * - Doorbell MWr
     - 1 PH
     - 1 PD

A TLP is sent only when, for each type it uses, (limit - (consumed + need)) modulo 2^n is
at most 2^(n-1), with n the counter width, or the type's ``tx_credit_infinite`` bit is 1. A
type whose bit is 1 is never checked. A limit of 0 is an ordinary value. The block
registers the limits and the bits at every edge, and the check is made again in every cycle
with the values registered at the edge before, so a waiting beat goes one cycle after the
limit moves on. Credits are counted as spent when the TLP passes the check and enters the
TX register, which is before its TX transfer. A completion beat that lacks credit holds the TX pipeline,
and every beat behind it, until the limit moves on. A doorbell never waits in the pipeline
for credit, because it takes its bank-issue slot only once its credits are there.

The block's consumed counts are cleared by reset, and the partner's limits are not, so the
link layer rebases the limits. While ``rst_n`` is low and until the block leaves reset at
edge s+2 (see Reset), it must present each limit as the number of credits that the partner
has free at that time, modulo 2^n, and afterwards add credits as they return. The
``tx_credit_infinite`` bits are static inputs, driven from flow-control initialization. Reset
does not change them and they need no rebasing.

Reset
-----

``rst_n`` is sampled at every edge. Let r be the first edge that samples it low and s the
first edge that samples it high again. One edge low is enough.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - At the ports
   * - r
     - The last edge at which a transfer can happen on either stream.
   * - after r
     - ``rx_tready`` and ``tx_tvalid`` are 0, also when a beat was waiting for
       ``tx_tready``, and stay 0 through edge s+2.
   * - after s+2
     - ``rx_tready`` is 1. The first RX transfer can happen at edge s+3.
   * - s+3 on
     - ``tx_tvalid`` rises when the first completion after reset is ready.

Reset clears every register, windows, contexts, cursors, stored ends, the CQ head and the
credit counters included, but not the contents of the banks. Every read accepted at edge r
or before that has not sent all its beats is lost, and gets no further completion. A TX
beat that waits at edge r without transferring is dropped. An MWr or preload accepted at
edge r or before leaves each of its bytes with either the old or the new value. After reset
the RX port drops beats until one with ``rx_tuser[128]`` set, so the tail of a TLP cut by
the reset is dropped.

Ordering and shared resources
-----------------------------

Reads complete in the order of acceptance, and writes reach the banks in the order of
acceptance. The table gives the outcome wherever two requests meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two writes to the same bytes
     - The later write's bytes remain. Merges of partial words are done one at a time in
       RX order.
   * - Write, then read of the same bytes
     - The read returns the written bytes. It waits at bank issue while the write queue or
       a merge holds any write to its bank.
   * - Read, then a later write to the same bank
     - The read can also wait for writes to its bank that were accepted after it, when they
       reach the write queue before the read issues. This is contention and changes only
       the read's latency.
   * - Read, then write of the same bytes
     - The order is free. Each returned byte holds either the old or the new value.
   * - Write and read at one bank port in the same cycle
     - The write takes the port and the read issues in a later cycle.
   * - Read of a line with a merge in progress
     - The read waits until the merge has written, then returns the merged bytes.
   * - LIST write, then data read whose walk reads that line
     - The walk sees the write. A walk step waits while the write queue or a merge holds a
       LIST write. When the line belongs to the list of the read's context, the next case
       applies as well.
   * - LIST-window write or preload to a line of a context's list, then a read of that
       context
     - A register write to that context must follow the LIST write and come before the
       context's next read, or that read's result is undefined, also when no read was in
       flight. The cursor and the stored end were formed from the old list, and only the
       register write sets them to the head. A context's list is every line that its walks
       can read, from ``LIST_HEAD`` through its chained segments or pages. Release 1.x did
       not state this rule. Its walks read the new line, but a cursor that stood past the
       changed line kept a P counted from the old entries.
       The block does not reset the cursors on a LIST write by itself, because that would
       make the lines returned for a context with overlapping entries depend on issue
       timing after an unrelated LIST write, and with twelve contexts deep in 4 KB PRP
       pages each LIST write would cost about 770 cycles without a CplD beat (Lufira-HMR
       design review, H2 and H3). Write the new list and then the context's registers,
       which meets the rule at no cost.
   * - Data read, then LIST write to a line its walk reads
     - The order is free, and so is the result of the read. Do not change a list while
       reads of it are in flight if you check their data.
   * - LIST-window read and a walk step in the same cycle
     - Each chunk of the LIST-window read takes the LIST port in its cycle, and the walk
       step issues in the first cycle in which no chunk does. Both return correct data.
   * - Reads of one context in flight together
     - Each read resolves with the cursor and stored end that every earlier read of the
       context left (see Cursor and steps). A read that directly follows a read of its
       context can wait for that cursor, which is contention.
   * - Configuration register write while reads are outstanding
     - Later TLPs see the new values. Reads of a context whose registers, or the LIST
       window's registers, are rewritten while they are outstanding get undefined results.
   * - Outstanding reads
     - Reads are answered in acceptance order. The block holds at least 512 reads that have
       not yet sent their first beat, and holds a few more in its pipeline. With
       ``tx_tready`` held at 0 from before the first read, and a stream of reads offered
       on RX, the block accepts at least 512 and at most 529 reads, after which
       ``rx_tready`` stays 0 until TX moves. Every accepted read is then answered in full.
       Of the reads that fail after their first chunk (see Failed reads), at most four wait
       for bank issue at once. While three or more of them wait, the block takes no further
       read of any kind until one has issued its Completer Abort beat, so a stream of such
       reads is held to fewer than 512.
   * - Doorbell and completion beats
     - The doorbell's place between reads is free, and it never falls between two beats of
       one read. The two use separate credit types.
   * - CQ write beat with several entries
     - The entries are written and checked one per cycle in address order, so a beat that
       holds entries h, h+1 and h+2 with the expected phase advances the head by three.
   * - ``CQ_CTRL`` write with a doorbell waiting
     - A doorbell that has not taken its bank-issue slot is cancelled. One that has taken
       it is sent.
   * - Reset during a TLP
     - See Reset. The TLP is lost, and its tail is dropped after reset.
   * - Reset during a TX stall
     - The waiting beat is dropped and the consumed counts clear. The link layer rebases
       its limits (see TX credits).

An undefined result leaves the status and the data of the read free. The read is still
answered in RX order, chunk by chunk as in Reads and completions, with CplD beats up to an
optional Completer Abort beat that ends it.

Latency and throughput
----------------------

Latency is counted from the edge that accepts the MRd on RX (edge 0) to the edge that
transfers its first completion beat on TX. Without contention it is 10 edges for a window
read, a failed read, and a data read that hits in the first step of its walk. Each further
walk step adds 2 edges, so a read found on the third line read from the cursor transfers
at edge 14. A crossing into a further line of the list is a walk step too and adds 2 edges,
while a crossing between entries of a line already read adds none. The later beats of a read
transfer on the edges directly after the first.

A walk step reads one 64-byte list line, and a list segment, in the latency rule of 10
cycles plus 2 per further list segment, is one such line. A PRP list page of 4 KB is
therefore 64 segments, and an SGL segment of 256 bytes is 4.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Uncontended data read, first step hit
   * - 0
     - MRd accepted on RX
   * - 2
     - Walk step issued to the LIST bank (two more edges for each further step)
   * - 4
     - First chunk issued to the PAYLOAD bank
   * - 10
     - First CplD beat transferred on TX
   * - 10 + k
     - Beat k transferred

A read is uncontended when none of the following holds:

- ``tx_tready`` is 0, or a credit check fails, between its bank issue and its last beat
- the bank-issue slot it needs is taken by an earlier read, an earlier read's later
  chunks, or a doorbell
- a write to its bank (or to the LIST bank, for a walk step) is in the write queue or in a
  merge, including a write accepted after the read
- the read directly follows a data read of its own context, and so waits for that read's
  cursor
- a LIST-window read takes the LIST port in the cycle of one of its walk steps
- an earlier read takes more than one walk step, because reads leave in RX order

The block sustains one CplD beat per edge, from the first to the last beat of a stream of
reads, from the SQ, LIST, PAYLOAD and DATA windows, when all of these hold:

#. Reads arrive on RX at least as fast as their beats leave, so a backlog of reads is
   always waiting.
#. ``tx_tready`` is 1 and the credit checks never fail.
#. No MWr, configuration write or CQ post arrives during the stream.
#. Every data read hits in the first step of its walk and crosses into no further list
   line. This holds when the reads of each context follow its list in order and every list
   line that a walk reads holds at least one data entry (a line with only a chain
   descriptor costs a step). In releases 1.1 and 1.2 the last data entry of every list line
   must also end on a 64-byte boundary (see Cursor and steps).
#. When two reads of one context follow each other on RX with no other read between them,
   the first has at least two chunks. Reads of alternating contexts, or with a window read
   between them, meet this with chunks of any number.
#. LIST-window reads and data reads are not mixed in the stream, because the chunks of a
   LIST-window read and the walk steps share the LIST bank port.

In-order rate
~~~~~~~~~~~~~

The in-order figure measures data reads that follow their lists in order across list lines
that end inside a 64-byte line, where the stored end decides the rate. The testbench prints
it as ``FIGURE inorder_rate_pct``, which is 100 times the CplD beats divided by the cycles
from the first to the last beat of an in-order run. An in-order run has all of these
properties:

- Every context is read. Each read is one chunk that takes one whole data entry inside one
  64-byte host line, and starts at the first byte of the next data entry of its list in list
  order.
- The lists are SGL lists. Every list line ends in a data entry whose end lies inside a
  64-byte line, and the first data entry of the next line continues it.
- The contexts are interleaved so that no two adjacent reads are of one context.
- ``tx_tready`` is 1 and the credit checks never fail.
- No LIST-window read is made.
- Every list line that a walk reads holds a data entry.

For example, list line k of a context can hold four data blocks of 16 bytes at H + 0x10,
H + 0x40, H + 0x80 and H + 0xC0, with H = 0x1000 + 0xC0 x k. The block at H + 0xC0 ends at
H + 0xD0, where the first block of line k + 1 starts.

In such a run the walk steps set the rate. Release 1.1's cursor rule keeps the cursor on
each list line after its last entry is read, so the first read of every further line takes
one further step, which costs two cycles of bank issue. With n data entries a line that
gives n/(n + 2) of full rate, about 67% at four. With the stored end every read resolves in
its first step and the run keeps one beat per cycle, so the figure is 100. The sign-off
goal ``bench_min_inorder_rate_pct``, the lowest figure over the bench runs that print it,
must be at least 100, beside ``cpld_rate_pct``.

The bench's in-order run reads 16 lines of four entries for each of the 12 contexts, 768
reads. It prints 100 on release 2.0, and 68.1 on release 1.1's walker, a little above 4/6
because each context's first line costs no further step (run records, Release 2.0).

Scan
----

With ``scan_en`` at 1, every macro's enables are held low and every clock gate is open, so
the flops shift from ``scan_in`` to ``scan_out`` on 16 chains. Functional behaviour is not
defined while ``scan_en`` is 1, and a reset is needed after shifting.
