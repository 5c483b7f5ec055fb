Lufira-HMR integration
======================

Lufira-HMR is the host memory that the SSD under test sees on one x16 port of the storage
exerciser, taking its PCIe reads and writes on a 512-bit AXI4-Stream at the west edge and
returning completions on a second stream at the east edge. It is one flat ASAP7 block with 18
SRAM macros and one clock, ``core_clk``, at 1.000 ns in stepping A, 0.962 ns in stepping B
and 0.926 ns in stepping C, built with 12 list contexts.

What the block does at its ports is given in the Lufira-HMR interface, and how it is built in
the Lufira-HMR design specification. This guide gives what you need to place and time the block
in the chip.

This guide describes release 2.3 at steppings A, B and C. Release 2.3 is release 2.1's design
with two mends of its RTL, a write-back bit in each entry of the list walker's read queue and
a prefetch entry in the tag tracker that counts a pop in the same cycle. It is laid out again
from a new synthesis, and steppings B and C are made by new ECO rounds of the same scripts, so
its netlists, spare cells and routed figures are its own. Release 2.1 is release 2.0's design
with stepping C added, and release 2.0 has the ports, pin order, clocks, modes, reset and
power grid plan of release 1.1, on a larger outline, so the pin positions, the supply straps
and the routed figures differ from release 1.x's. Where a figure below is release 1.x's, it
says so. The figures of the three steppings come from release 2.3's closing run, 2.3-R1 (run
records, Release 2.3), unless another run is named.

Release 2.2, a metal-only ECO on release 2.1's layouts, was never signed off and is not part
of release 2.3. Its ECO runs at commit 06e85e0. Releases 1.0 to 1.2 are built from their own
commits, whose guides describe them. Release 1.2's stepping C was made on release 1.1's design
and is not this one.

Views
-----

Run ``make final-views`` in the block's checkout (``make signoff`` builds and checks them
too). It writes stepping A's views, from the final layout with its spare cells, to
``build/views/A/``, stepping B's, from its last ECO round, to ``build/views/B/``, and stepping
C's, from its own last ECO round, to ``build/views/C/``, and reads each set back with its own
check.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - View
     - Stepping A (``views/A/``)
     - Stepping B (``views/B/``)
     - Stepping C (``views/C/``)
   * - LEF
     - Abstract with the outline, the signal pins and the supply straps, from stepping A's
       routed database.
     - The same, from the last ECO round's database. The build compares it with stepping
       A's abstract and writes the result to ``views/lef_diff.txt``. Every abstract is
       shipped.
     - The same, from stepping C's last round, compared in the same file.
   * - Liberty
     - Timing models ``lufira_hmr_SS.lib`` (SS, 0.63 V, 100 C) and ``lufira_hmr_FF.lib`` (FF,
       0.77 V, 0 C), at ``core_clk`` = 1.000 ns.
     - The same two corners, at 0.962 ns, from stepping B's constraints and parasitics.
     - The same two corners, at 0.926 ns, from stepping C's constraints and parasitics.
   * - Netlist
     - Routed Verilog netlist, scan chains and spare cells included.
     - The ECO netlist, which also uses SLVT cells.
     - The ECO netlist of stepping C, with more SLVT cells.
   * - SDC
     - ``lufira_hmr.sdc`` (``func``, 1.000 ns) and ``lufira_hmr_shift.sdc`` (``shift``).
     - ``lufira_hmr.sdc`` (``func``, 0.962 ns) and ``lufira_hmr_shift.sdc`` (``shift``,
       unchanged).
     - ``lufira_hmr.sdc`` (``func``, 0.926 ns) and ``lufira_hmr_shift.sdc`` (``shift``,
       unchanged).
   * - SPEF
     - Parasitics of the routed block, from the final layout's extraction.
     - Parasitics of the ECO layout, from the last round's own extraction.
     - Parasitics of stepping C's layout, from its last round's own extraction.
   * - GDS
     - The merged layout.
     - The merged ECO layout, with the SLVT cells' layouts.
     - The same for stepping C.

The kit has one set of extraction rules, so one SPEF serves every corner. The kit ships no
layout for the ``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64`` macros, so
they are empty cells of their own names in both GDS files, and you must fill them from the
memories' own layouts. Sign-off extracts its own parasitics from the layout and does not read
the SPEF. Use the SPEF for your own flat timing of the chip.

Each timing model is written in a session with one corner's cell libraries loaded, so the FF
model carries the fast clock-to-output delays. The models are written from the block's SDC
without its ``set_driving_cell`` lines, so they do not count the driving cell of
``core_clk`` or of the inputs into the arcs: add your own drivers' delays. What the models
leave out:

- The three macro types have typical timing views only. Both models time the paths to and from
  the macros with that one view under the SDC's 10% derate, so every arc that a macro path
  sets (a setup check at an input into a macro's address, or an output behind one) is an
  estimate at SS and FF alike.
- Only the two corners above. There is no typical model.
- No power, no noise and no crosstalk figures.
- The ``shift`` mode: the models are of the ``func`` mode only. ``scan_en`` has no check in
  them, because the functional constraints hold it at 0.
- The clock's insertion delay is inside the arcs, as the routed tree gives it at each corner.

Outline and pins
----------------

The block is a rectangle with its origin at the south-west corner. The figures are taken from
stepping A's final DEF of run 2.3-R1, which keeps release 2.0's outline and pins, with release
1.x's in parentheses. Steppings B and C keep the outline and every pin of stepping A.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Die
     - 297.270 x 187.380 um (292.842 x 184.680 um)
   * - Core
     - 292.950 x 183.060 um (288.522 x 180.360 um), 2.16 um inside the die on every side
   * - Placement grid
     - Sites 0.054 um wide, rows 0.27 um high
   * - Signal pins
     - M4, 0.192 um deep and 0.024 um wide, touching the die edge
   * - West edge
     - 680 pins at x = 0, from y 3.180 to 97.884 um (96.492 um)
   * - East edge
     - 719 pins at x = 297.270 um, from y 3.180 to 99.180 um (x = 292.842 um, y 3.180 to
       96.492 um)
   * - North and south edges
     - No signal pin
   * - Supply pins
     - VDD and VSS straps on M9 (see Power grid)

The pins face the logic band under the row of line-bank macros. North of the pin fields both
edges run beside the macro row, which starts at y 101.184 um (98.496 um), and carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 56 14 10 20

   * - Ports, from south to north
     - Edge
     - Pins
     - Direction
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tuser``, ``rx_tvalid``, ``rx_tlast``
     - West
     - 660
     - in
   * - ``rx_tready``
     - West
     - 1
     - out
   * - ``rst_n``, ``scan_en``
     - West
     - 2
     - in
   * - ``scan_in``
     - West
     - 16
     - in
   * - ``core_clk``
     - West
     - 1
     - in
   * - ``tx_tdata``, ``tx_tkeep``, ``tx_tuser``, ``tx_tvalid``, ``tx_tlast``
     - East
     - 658
     - out
   * - ``tx_tready``, ``tx_credit_cplh``, ``tx_credit_cpld``, ``tx_credit_ph``,
       ``tx_credit_pd``, ``tx_credit_infinite``
     - East
     - 45
     - in
   * - ``scan_out``
     - East
     - 16
     - out

Buses are placed in bit order, bit 0 to the south, in the order of the table, on M4 tracks
spread evenly over the pin field. Each ``scan_in[k]`` and ``scan_out[k]`` is set between the
bus pins at (k + 0.5) / 16 of the edge's pins from the south, so chain 0 starts and ends
at the south. ``core_clk`` stands between ``rx_tuser[105]`` and ``rx_tuser[106]`` at the
middle of the die's height, y 93.708 um (92.364 um in release 1.x): release 2.0 keeps the
released order and spreads the west pins so that the clock lands at the middle.

Pin order file
~~~~~~~~~~~~~~

``doc/pin_order.csv`` lists every signal pin of the west and east edges from south to north,
and is the order that the neighbors' pins must follow. Release 2.0 keeps its edges, order
and layers, and ``doc/pin_order_2.csv`` gives release 2.0's positions in the same columns.
``make pin-order`` writes that file from the placed layout, and ``make pin-order-check``
compares a layout with both files. It is generated by
``scripts/pin_order.tcl`` and committed with it, so never edit it by hand. The generator reads
a DEF, fails if any signal pin is on the north or south edge or any pin is unplaced, and writes
the file only when the DEF passes. The committed file was written from release 1.0's stepping A
routed DEF by ``make pin-order``, run from the block's root. ``make r11-pin-order`` writes it
again from the routed DEFs of release 1.1's steppings, in release 1.2's commit.
``make signoff`` compares the final DEF of each stepping with both files.

The files hold for all three steppings: the ECO rounds of steppings B and C leave every pin
where it was, and sign-off's frozen check finds the pins and the pin order unchanged.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Meaning
   * - ``edge``
     - ``west`` or ``east``
   * - ``order``
     - Position on the edge, 1 at the south end
   * - ``pin``
     - Port bit, for example ``rx_tdata[17]``
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - Metal layer of the pin
   * - ``x_um``, ``y_um``
     - Centre of the pin shape in um

Clock
-----

``core_clk`` is the only clock port. It enters on the west edge at y 93.708 um (92.364 um in
release 1.x) and drives a
balanced tree over the block's registers, with the macros' clock pins hung on that tree. No
clock mux sits inside the block, so the chip's clock controller selects the scan clock and
feeds it through the same port.

.. list-table::
   :header-rows: 1
   :widths: 12 18 34 36

   * - Mode
     - Clock in the SDC
     - Period you provide
     - ``scan_en``
   * - ``func``
     - ``core_clk``
     - 1.000 ns (0.962 ns in stepping B, 0.926 ns in stepping C)
     - Held at 0
   * - ``shift``
     - ``scan_clk``
     - 10 ns
     - Held at 1

The block is timed with 30 ps of setup uncertainty and 10 ps of hold uncertainty in both
modes, and 5% on-chip variation on cells and nets. Setup is checked at SS and hold at SS and FF.

.. note::

   Routed-run figure. The block's clock insertion delay, from the ``core_clk`` pin to the
   mean clock arrival at its registers, is taken from the routed and extracted run. In run
   2.3-R1 sign-off gives 288.4 ps at SS and 174.4 ps at FF in steppings A and B, and 288.5
   and 174.4 ps in stepping C, since the ECOs of steppings B and C leave the clock tree as it
   is. The flow's clock reports give 284.5 and 170.3 ps (284.6 and 170.3 ps in stepping C).
   Release 1.2's build of commit bf287ee (run R5) gave 287.6 ps at SS and 175.3 ps at FF. The
   clock report after routing gives it for every build, in
   ``build/final/reports/6_clock.rpt`` for stepping A,
   ``build/eco/round2/reports/6_clock.rpt`` for stepping B and
   ``build/eco-c/round2/reports/6_clock.rpt`` for stepping C (column ``mean``, rows
   ``func_slow`` and ``func_fast``).

Port budgets
------------

Each budget below is the part of the period that belongs to your side of the boundary. It is
counted from the mean clock arrival at the block's registers, so it holds as stated when the
clock reaches your port flops at that same time. Balance your tree against the insertion delay
above. Hold is checked with an outside delay of 0.

.. list-table::
   :header-rows: 1
   :widths: 32 8 6 14 13 13 14

   * - Ports
     - Edge
     - Dir
     - ``func``
     - Stepping B
     - Stepping C
     - ``shift``
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tuser``, ``rx_tvalid``, ``rx_tlast``
     - West
     - in
     - 40%, 400 ps
     - 385 ps
     - 370 ps
     - 50%, 5 ns
   * - ``rx_tready``
     - West
     - out
     - 40%, 400 ps
     - 385 ps
     - 370 ps
     - 50%, 5 ns
   * - ``rst_n``, ``scan_in``
     - West
     - in
     - 40%, 400 ps
     - 385 ps
     - 370 ps
     - 50%, 5 ns
   * - ``tx_tready``, ``tx_credit_*``
     - East
     - in
     - 45%, 450 ps
     - 433 ps
     - 417 ps
     - 50%, 5 ns
   * - ``tx_tdata``, ``tx_tkeep``, ``tx_tuser``, ``tx_tvalid``, ``tx_tlast``
     - East
     - out
     - 45%, 450 ps
     - 433 ps
     - 417 ps
     - 50%, 5 ns
   * - ``scan_out``
     - East
     - out
     - 45%, 450 ps
     - 433 ps
     - 417 ps
     - 50%, 5 ns

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, so neither mode times it. Its
change between shift and capture is not covered by the block's constraints.

Every output starts at a flop, ``scan_out`` through one buffer. The only input that fans out
across the block in one cycle is ``rst_n``, which reaches the east reset flop, the
``tx_tvalid`` flop and the TX register's clock gates at the east edge.

Drive and load
--------------

The block is timed with every input, ``core_clk`` included, driven by ``BUFx4_ASAP7_75t_R``,
and with 5 fF on every output. If your drivers or your loads, the wire to your pin included,
differ from these, time the boundary with your own figures against the block's Liberty model.

Reset
-----

``rst_n`` is synchronous and active low. The block times it as an ordinary input with the 40%
budget, so drive it from a flop on ``core_clk`` behind your reset synchronizer. One edge low is
enough. With r the first edge that samples ``rst_n`` low and s the first edge that samples it
high again, the ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - At the ports
   * - r
     - Last edge at which either stream can transfer
   * - After r
     - ``rx_tready`` and ``tx_tvalid`` are 0 and stay 0 through edge s+2
   * - After s+2
     - ``rx_tready`` is 1, and the first RX transfer can happen at edge s+3
   * - s+3 on
     - ``tx_tvalid`` rises when the first completion after reset is ready

A TX beat that is waiting at edge r is dropped, and reads accepted at edge r or before get no
further completion. After reset the RX port drops beats until one with ``rx_tuser[128]`` set.
The link layer must do two things for the TX credits (Lufira-HMR interface, section TX credits):

- While ``rst_n`` is low and until the block leaves reset at edge s+2, present each credit
  limit (``tx_credit_cplh``, ``tx_credit_cpld``, ``tx_credit_ph``, ``tx_credit_pd``) as the
  number of credits that the partner has free at that time, modulo 2^8 for headers and 2^12
  for data, and afterwards add credits as they return. The block's consumed counts restart
  at 0, and it does not reset the partner's limits.
- Drive ``tx_credit_infinite`` from flow-control initialization, with bit 0 CplH, bit 1 CplD,
  bit 2 PH and bit 3 PD set for each type that the partner advertised as infinite. A type
  whose bit is 0 is checked modulo its width, and a limit of 0 is an ordinary value. These
  bits are static inputs, reset does not change them, and they need no rebasing.

Power grid
----------

The supply pins are the block's M9 straps, 1.6 um wide, running north to south from y 2.151 to
185.229 um (182.529 um in release 1.x). The straps of each net are 10.8 um apart, and the two nets alternate 5.4 um apart.
Connect your grid to every strap.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Net
     - Straps
     - Centres
   * - VDD
     - 27 (26 in release 1.x)
     - x 10.26 to 291.06 um (280.26 um)
   * - VSS
     - 27
     - x 4.86 to 285.66 um

Inside the block, M8 and M9 form the mesh, M7 straps at 5.4 um land its vias, M5 and M6 straps
run over the cells and the macros, with denser M5 straps over the tag register files, and
M1 and M2 carry the rails. Signals are routed on M2 to M7, and M1 carries only the cells' own
pins.

The static drop must stay within 2% of the supply on each rail, measured with the block fed at
its M9 pins. The check uses the logic's power from the activity of the testbench's sustained
workload and these macro powers.

.. note::

   Sign-off figures of run 2.3-R1. The block's own static drop is 1.095% of VDD and 1.175%
   of VSS (7.66 and 8.23 mV) in stepping A and 1.122% of VDD and 1.205% of VSS (7.86 and
   8.43 mV) in stepping B, at a tag register file. The power of the workload run at TT is
   169.0 mW at 1.000 ns in stepping A and 172.5 mW at 0.962 ns in stepping B, of which
   sign-off puts 140.6 and 143.0 mW in the macros. Stepping C's are 1.150% of VDD and 1.235%
   of VSS (8.05 and 8.64 mV), and 176.1 mW at 0.926 ns, 145.4 mW of it in the macros.
   Release 1.2's figures are in its run records (Release 1.2, run R5).

The 2% is the block's limit with its M9 pins held at the supply. In a hierarchy the limit of
the chip is shared out: the drop in the parent's grid, from its bumps down to the block's M9
pins, adds to the block's own, so the parent's share is what the chip's limit leaves after
the block's figure above.

.. list-table::
   :header-rows: 1
   :widths: 30 12 24 34

   * - Macro
     - Count
     - Full load
     - Total
   * - ``fakeram_256x128``
     - 12
     - 5 mW
     - 60 mW
   * - ``fakeram_256x64``
     - 2
     - 3 mW
     - 6 mW
   * - ``fakeregfile_128x64``
     - 4
     - 3 mW
     - 12 mW
   * - All macros
     - 18
     -
     - 78 mW, about 111 mA at the typical supply of 0.7 V

Scan
----

The flops form 16 chains, from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east
edge. The flops are cut into 16 stripes of equal count from south to north, and each chain runs
along its stripe from west to east. The 12,613 flops of release 2.3 give 788 or 789 flops in
each chain, in each stepping. The 26 spare flops have no scan input and are in no chain. To shift, hold ``scan_en`` at 1 and clock ``core_clk`` with the 10 ns scan clock. Every
clock gate is then open and every macro enable is held low, so shifting never reads or writes
a memory. Functional behaviour is not defined while ``scan_en`` is 1, and the block needs a
reset after shifting. In functional operation ``scan_en`` must be held at 0.

Stepping B
----------

Stepping B runs ``core_clk`` at 0.962 ns (1.04 GHz). It is closed by timing ECO rounds on
stepping A's routed final database, spare cells included, which over all rounds may resize,
change in threshold voltage, add or move at most 5% of stepping A's standard cells. The RTL,
floorplan, macros, pins, power grid, outline, flops and clock tree are frozen, so the pin
order files, the latency in cycles, the throughput, the reset sequence and the scan chains
are those of stepping A. You get its own Liberty models, netlist, SDC, SPEF, GDS and LEF
abstract (see Views), and the port budgets keep their shares of the shorter period: 385 ps
for the west-edge ports and 433 ps for the east-edge ports, against 400 ps and 450 ps at
1.000 ns. Balance your tree against the insertion delay in Clock, which stepping B leaves as
it is.

Release 2.3's stepping B took two rounds. The first sized within RVT and LVT and touched 17
cells, and the second also offered SLVT and touched 19, 17 of which are SLVT. Two cells were
touched in both rounds, so the rounds touched 34 of stepping A's 65,690 cells. Sign-off counts
``eco_touched_pct`` = 0.058, since it counts a cell that was resized and moved twice (run
records, Release 2.3).

Stepping C
----------

Stepping C, which release 2.1 adds, runs ``core_clk`` at 0.926 ns (1.08 GHz). It is made as
stepping B is, by timing ECO rounds, here on stepping B's last routed database, and stepping
B's cells count in its budget: over the rounds of both steppings together at most 5% of
stepping A's standard cells may be resized, changed in threshold voltage, added or moved. The
RTL, floorplan, macros, pins, power grid, outline, flops and clock tree are stepping A's, so
everything that stepping B keeps, stepping C keeps too. You get its own views (see Views),
and the port budgets keep their shares of the period: 370 ps for the west-edge ports and
417 ps for the east-edge ports.

Stepping C took two rounds. The first sized within RVT and LVT and touched 56 cells but gained
only 2.0 ps, and the second also offered SLVT and touched 278, 251 of which are now SLVT. With
stepping B's 34, the rounds touched 352 of stepping A's 65,690 cells, and sign-off counts
``eco_touched_pct`` = 0.566 (run records, Release 2.3).

Sign-off figures
----------------

The three steppings of release 2.3 were signed off on one clean build in run 2.3-R1 (run
records, Release 2.3). Setup is checked at SS and hold at SS and FF, in mode ``func``, with
the uncertainty and on-chip variation of Clock.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Stepping A, 1.000 ns
     - Stepping B, 0.962 ns
     - Stepping C, 0.926 ns
   * - Setup slack at SS
     - +34.9 ps
     - +13.4 ps
     - +12.3 ps
   * - Hold slack at SS, FF
     - +35.7 ps, +12.4 ps
     - +35.7 ps, +12.4 ps
     - +35.7 ps, +12.4 ps
   * - Clock insertion at SS, FF
     - 288.4 ps, 174.4 ps
     - 288.4 ps, 174.4 ps
     - 288.5 ps, 174.4 ps
   * - Static drop, VDD and VSS
     - 1.095%, 1.175%
     - 1.122%, 1.205%
     - 1.150%, 1.235%
   * - Power of the workload at TT
     - 169.0 mW
     - 172.5 mW
     - 176.1 mW
   * - SLVT share
     - 0%
     - 0.03%
     - 0.40%
   * - Cells touched by the ECO
     - (none)
     - 34, 0.058% as sign-off counts
     - 352 with stepping B's, 0.566% as sign-off counts

Release 1.1
-----------

Release 1.1 changes the ports' behaviour only for data reads through SGL lists, as the
Lufira-HMR interface gives in List walk and Failed reads. A read that runs past its data
block now continues into the blocks that continue it in host memory, and a read that fails
after its first chunk sends its whole chunks before its Completer Abort. The outline, the
pins and their order, the macros and the power grid are release 1.0's, so the LEF abstract,
``doc/pin_order.csv`` and the grid connections stand. The netlist, the Liberty models, the
SPEF and the GDS are new, because stepping A was laid out again from the new RTL.

If you preload the PAYLOAD bank, note that the layout of a list changes where a data block
continues the one before it inside a 64-byte line (its address is the earlier block's address
plus length, and not a multiple of 64). Such a block starts in the payload line in which the
earlier block ends, at its own byte offset, and every later entry moves one line down for
each such shared line. Write the bytes of a run of continuing blocks as one block. Lists whose
entries do not continue each other, and every PRP list, are laid out as in release 1.0
(Lufira-HMR interface, Payload line mapping, with a worked example).

Spare cells
~~~~~~~~~~~

The block holds 650 spare cells and 52 tie cells for later metal-only changes, 1.00% of its
64,988 standard cells, in clusters of about 12 that share one tie cell. Half of the clusters lie on a grid
over the logic band and the others around the list walker, the classifier and the completion
builder, the units most likely to change.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Band
     - List walker
     - Classifier
     - Completion builder
   * - Inverters (INVx1, INVx2)
     - 104
     - 52
     - 20
     - 14
     - 18
   * - Buffers (BUFx2, BUFx4)
     - 52
     - 26
     - 10
     - 7
     - 9
   * - NAND2
     - 104
     - 52
     - 20
     - 14
     - 18
   * - NOR2
     - 104
     - 52
     - 20
     - 14
     - 18
   * - AO21, OA21
     - 52
     - 26
     - 10
     - 7
     - 9
   * - AOI21, OAI21, AOI22, OAI22
     - 104
     - 52
     - 20
     - 14
     - 18
   * - Multiplexer pairs (AO22 and an inverter for the select)
     - 104
     - 52
     - 20
     - 14
     - 18
   * - Flops (DFFHQNx1, no scan)
     - 26
     - 13
     - 5
     - 4
     - 4
   * - Tie cells (TIELOx1)
     - 52
     - 26
     - 10
     - 7
     - 9

Every spare has its inputs tied low and its outputs open, and the gates are do-not-touch.
The spare flops have their data and clock pins tied low, so they are untimed until a change
connects them, and the clock report counts them apart. The names begin with ``spare_`` and
give the region and cluster. Release 2.3 places them anew in its own layout:
``runs/release-2.3-spares.csv`` lists every one with its master and place, and
``runs/release-2.3-spares-summary.txt`` counts them by kind and region (both written by
``make spare-records`` from the spare stage's report). The lists of releases 2.0 and 1.1
(``runs/release-2.0-spares.csv``, and ``runs/release-1.1-spares.csv`` with
``doc/images/release-1.1-spares.png``) are of their own layouts, not of this one. The ECO
rounds of steppings B and C touch no spare, so every spare is free in all three steppings. The
kit has no multiplexer cell, so a multiplexer takes the AO22 and inverter of one cluster, wired
in metal.

Estimates
---------

The three macro types have typical timing views only. The block is timed with a 10% derate on
them, so every slack on a path to or from a macro is an estimate, and so is the block's timing
closure behind its Liberty model. The macro powers above are full-load figures assumed for the
drop check, not measured, so the static drop is an estimate as well.

Restrictions
------------

These are the design's stated restrictions, each in the section named. They stand in release
2.3 as in releases 2.1, 2.0 and 1.2. Releases 1.1 and 1.2 had one more, the cursor rule, which
release 2.0 lifts (Lufira-HMR release notes, Restriction of releases 1.1 and 1.2).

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
- Release 2.3, like release 2.1, drops every TLP other than an MRd or MWr with no
  completion, non-posted requests of I/O, configuration and AtomicOp type included, so the
  SSD meets its completion timeout on them. Release 2.2 would answer these requests with
  Unsupported Request, but it is not signed off (Lufira-HMR interface, Unsupported requests;
  Lufira-HMR release notes, Release 2.2).
- A locked read (MRdLk) would be dropped with no completion in release 2.2 as well, a
  deviation from PCIe that needs added flops to mend, and release 2.2 does not check a 4DW
  I/O or configuration header, an unaligned AtomicOp or a TC other than 0, which would get
  Unsupported Request (Lufira-HMR interface, Unsupported requests).
- The completion-entry bank's contents cannot be read at the ports: a read through the CQ
  window gets Unsupported Request (Lufira-HMR design review, C3; Lufira-HMR interface,
  Failed reads).
- The three macro types have typical timing views only, so every slack on a path to or from
  a macro, the Liberty models' macro arcs, and the static drop (which uses the limits' macro
  powers, not measured ones) are estimates (Estimates, above).
- The sign-off's DRC deck samples 114 of the die's 570 windows, as its note says; the
  router's own checker covers the whole die (run records, signoff-second-pass.rst).

Review findings whose cover is partial are listed with what they leave out in the
Lufira-HMR design review (S3, M1, M5 and C3).

Make targets
------------

Run every target in the block's checkout, with ``build/`` a link to a folder outside it (for
example under /var/cache).

::

    make ci            # the test command that CI runs: bench, mutants and coverage, the new
                       # tests on release 2.1's RTL, synthesis, equivalence, constraints,
                       # layout through detailed placement, checks
    make signoff       # release 2.3 from a clean checkout: the patched copies, synthesis,
                       # layout, spares, final layout, stepping B's ECO rounds, stepping C's
                       # rounds on stepping B, GDS and views of each stepping, then the
                       # sign-off run and own checks of steppings A, B and C
    make signoff-a     # stepping A alone (signoff-b, signoff-c: B or C alone)
    make sources       # the patched copies in build/patched/src and their design files
    make bench-before  # the bench runs that hold the new tests, on release 2.1's RTL, which
                       # must fail with the messages of eco/release23/bench_before.txt
    make spare-records # runs/release-2.3-spares.csv and its summary, from the spare stage
    make outline       # the outline that the synthesized netlist gives, with its spares
    make place_paths   # the placed layout's worst setup paths, grouped by cause
    make final         # stepping A's final layout with its spare cells, and its GDS
    make final-eco     # stepping B: the ECO rounds on stepping A's final database
    make final-eco-c   # stepping C: the ECO rounds on stepping B's last database
    make final-views   # the hand-off views of the three steppings, in build/views/A, B and C
    make final-picture # doc/images/release-2.3-a.png
    make eco-picture   # doc/images/release-2.3-b.png, with the ECO's cells highlighted
    make eco-start-paths # runs/release-2.3-start-paths-b.txt: stepping A timed at 0.962 ns
    make eco-records   # each ECO round's cells, summary and worst paths, into runs/
    make eco-start-paths-c # runs/release-2.3-start-paths-c.txt: stepping B timed at 0.926 ns
    make eco-c-records # the same for stepping C's rounds
    make eco-c-picture # doc/images/release-2.3-c.png, with steppings B's and C's cells
    make pin-order     # doc/pin_order_2.csv from the placed layout
    make pin-order-check # a layout's pin order against doc/pin_order.csv and doc/pin_order_2.csv
    make worst-paths   # the last sign-off run's worst paths, grouped by cause
    make place-walker-region # the experiment that holds the walker under the LIST macros
    make mutant-proofs # the proof that survivor 21 of the --seed 3 draw is equivalent
                       # (about 20 min); make mutant-proofs-bad must see it fail twice
    make model         # the Murphi models

``make signoff SIGNOFF_FLAGS=--record`` also writes ``runs/signoff.csv`` from the run.
``build/`` must be a link to a folder outside the checkout (for example under /var/cache).
Run the sign-off in a checkout beside the locked files, so that its ``lock`` line compares
them. Run 2.3-R1's ``make signoff`` took 97 min 7 s on 8 threads from a clean clone, three
steppings, synthesis and layout included (about 16 min of it).
