Integration notes
=================

Shiel-RSE is delivered as one hard block, ``rse_top``, that contains
four hardened ``rse_slice`` partitions. You place it between the GPU L2
channels (south edge) and the CPU fabric (north edge), with the ring and
the fence handshake coming in on the west edge. The die is
496.256 x 185.16 um. The slices stand in a row along its south edge,
each under its L2 ports, and the top's logic and its two tracker macros
lie in a strip along the north edge.

The figures below were read from the databases and reports of ``make
signoff`` at 5aa215c, which built the slice and then the top from a clean
checkout (RTL 6c6a675). Each table names the database or report that it
comes from. Figures that depend on
the SRAM macros are estimates, as explained under Estimates.

Requirements on the chip
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - Fence request
     - Raise ``fence_req_valid`` for a kernel only after every write
       record of that kernel has been accepted on all four L2 write
       ports. A record still waiting on a port is not covered by the
       fence.
   * - Acknowledgments
     - The fabric must send exactly one acknowledgment for each flush
       command, within 2048 ``clk`` cycles (2.27 us). An acknowledgment
       later than that can be taken for a new injection after a core
       reset.
   * - Register ring
     - Connect ``ring_in_*`` and ``ring_out_*`` with valid and ready on
       both sides.
   * - Region windows
     - Program an entry with its enable clear. Bitmap windows of enabled
       entries must not overlap.
   * - Clock
     - ``clk`` arrives at the centre of the north edge. The block's
       insertion delay is at most 600 ps and its skew at most 100 ps at
       SS with the aging derate.
   * - Resets
     - Hold each reset low for at least its minimum length (see Resets),
       with both clocks running.
   * - Port drive and load
     - Drive each input at least as strongly as a
       ``BUFx2_ASAP7_75t_R`` and load each output with at most 4 fF.
       The port budgets were met with this driver and load.
   * - Power feed
     - Land the chip's grid on every M9 strap of the block's mesh, in
       rows at most 30.5 um apart along the straps and at most 15.2 um
       from their ends, spread across each landing. The top's IR drop
       was analysed with exactly this feed, and a sparser one is not
       covered. The IR-drop shares of the block are given under Power.
   * - Scan
     - Hold ``rst_n`` and ``ring_rst_n`` high and ``scan_en`` high while
       shifting. Both clocks run at 10 ns in shift.

Pins
----

Signal pins are on M4 and M5 at the die edge, and the supplies are M9
straps over the whole die. The table was read from the DEF of the
routed top of ``make signoff`` at 5aa215c (``6_final.def``). Positions
are pin centres in um from the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 8 28

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position
   * - South
     - M5
     - ``l2_wr_*`` and ``l2_fl_*`` of slice 0
     - 100
     - x 50.2 to 74.0
   * - South
     - M5
     - ``l2_wr_*`` and ``l2_fl_*`` of slice 1
     - 100
     - x 174.3 to 198.0
   * - South
     - M5
     - ``l2_wr_*`` and ``l2_fl_*`` of slice 2
     - 100
     - x 298.3 to 322.0
   * - South
     - M5
     - ``l2_wr_*`` and ``l2_fl_*`` of slice 3
     - 100
     - x 422.3 to 446.1
   * - North
     - M5
     - ``clk``
     - 1
     - x 248.1
   * - North
     - M5
     - ``fab_ack_valid``, ``fab_ack_ready``, ``fab_ack_data[15:0]``
     - 18
     - x 250.2 to 254.3
   * - West
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 102
     - y 138.3 to 162.5
   * - West
     - M4
     - ``fence_req_*``, ``fence_done_*``
     - 12
     - y 162.8 to 165.4
   * - West
     - M4
     - ``rst_n``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - 26
     - y 165.7 to 171.7
   * - Die
     - M9
     - ``VDD``, ``VSS``
     - 23 straps each
     - see Power

Each slice's L2 group is centred under its slice, with the 50 write
pins west of the 50 flush pins. Slice ``s`` spans x = 5.088 + 124.032
``s`` to 119.088 + 124.032 ``s``. The east edge has no pins.

Clocks
------

``clk`` enters on M5 at the centre of the north edge and ``ring_clk`` on
M4 at the west edge. The two clocks are asynchronous. The block's tree
is balanced against the trees inside the slices. Connect each clock pin
as a single sink with the arrivals below.

The table gives the latest rising arrival from the clock pin at every
flop and SRAM clock pin, with the aging and OCV derates in force. It
was read by flat timing of the routed top with its four slices, each
level's netlist with its own extracted parasitics (``make
flat-timing``, file ``clock.txt`` of each session). Clock gates are
left out. The banks and trackers have typical-only timing views, so
their rows are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - ``clk``, the top's registers and trackers (4,005)
     - 440.6 to 497.1
     - 284.3 to 323.0
   * - ``clk``, registers and banks of each slice (4,465)
     - 455.4 to 509.3
     - 300.2 to 341.0
   * - ``clk``, all sinks (21,865)
     - 440.6 to 509.3
     - 284.3 to 341.0

The limits of ``clk`` are met as follows at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Flat timing at SS
   * - Insertion delay
     - 600 ps
     - 509.3 ps
   * - Spread of the sinks
     - 100 ps
     - 68.7 ps (440.6 to 509.3 ps)

Port timing
-----------

Budgets are the external delay at each side. Each budget is counted
from the mean clock arrival over the top's registers of its clock, and
the constraints take as reference the register whose arrival lies
nearest that mean at each corner. In flat timing of the routed block
the reference registers were
``u_tag_allocator.reserved[95]$_SDFF_PN0_`` at SS and
``u_issue_arbiter.gen_queue[3].u_queue.entry[88]$_DFF_P_`` at FF in the
functional mode.
An input budget of 445 ps means that the data can reach
the pin up to 445 ps after the clock edge at that reference register.
An output budget of 445 ps leaves that much of the cycle to the logic
beyond the pin. The hold budget is 0 ps on all ports.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input
     - Output
   * - L2 write and flush
     - ``clk``
     - 445 ps
     - 445 ps
   * - Fabric acknowledgment
     - ``clk``
     - 555 ps
     - 555 ps
   * - Fence handshake
     - ``clk``
     - 500 ps
     - 500 ps
   * - Register ring
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - Scan chains 0 to 10, functional mode
     - ``clk``
     - 300 ps
     - 300 ps
   * - Scan chain 11, functional mode
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - Every port, shift mode
     - ``clk`` or ``ring_clk``
     - 4.0 ns
     - 4.0 ns

The L2 ports are captured and driven by registers inside the slices,
behind a port buffer in the top. All other ports have their register
in the top strip. The table gives the latest rising arrival from the
clock pin at the registers that capture each group's inputs through
logic alone or launch its outputs, read in the same flat timing (file
``ports.txt``). The ring groups count from ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Port registers
     - SS (ps)
     - FF (ps)
   * - L2 write (``l2_wr_valid``, ``l2_wr_data``, ``l2_wr_ready``), 200 registers
     - 468.6 to 484.6
     - 308.1 to 325.8
   * - L2 flush (``l2_fl_valid``, ``l2_fl_data``, ``l2_fl_ready``), 200 registers
     - 456.7 to 494.7
     - 305.1 to 331.0
   * - Fabric acknowledgment, 18 registers
     - 443.7 to 452.1
     - 288.2 to 293.2
   * - Fence handshake, 13 registers
     - 444.4 to 456.1
     - 288.6 to 296.4
   * - Ring input (``ring_in_*``), 50 registers
     - 126.1 to 128.3
     - 81.5 to 83.6
   * - Ring output (``ring_out_*``), 50 registers
     - 126.0 to 137.0
     - 81.6 to 87.0

Resets
------

Both resets are active low and asserted asynchronously. Each is
released through a synchronizer in its domain, and the slices take the
core reset through a further register pipeline. Both clocks must run
while either reset is low. Hold each reset low for at least the minimum
length in the table. What each reset clears, and when the ports follow
it, is given in *Interface*, Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low
   * - ``rst_n``
     - ``clk``, the top's core and the slices
     - 50 ns (45 ``clk`` and 5 ``ring_clk`` cycles)
   * - ``ring_rst_n``
     - ``ring_clk``, the ring station
     - 40 ns (4 ``ring_clk`` cycles)
   * - both together
     -
     - 50 ns

Scan
----

All flops except the four asynchronous-clear flops of the two reset
synchronizers are scan flops. The shift conditions are listed under
Requirements on the chip. The clock gates take ``scan_en`` as their test
enable, and all registers are clocked while you shift.

The chains were traced from ``scan_out`` back to ``scan_in`` in the
netlist of the routed top of ``make signoff`` at 5aa215c with the slice
netlist of the same run beneath it. All 22,137 scan flops are on a
chain, and no chain mixes clocks or ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops
     - Path
     - Data at ``scan_out``
   * - 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2,232 each
     - 558 flops in each of slices 0 to 3 in turn
     - as shifted in
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 2,220
     - 555 flops in each of slices 0 to 3 in turn
     - as shifted in
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk``
     - 1,334
     - top
     - as shifted in
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``clk``
     - 1,335
     - top
     - inverted
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``clk``
     - 1,332
     - top
     - as shifted in
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``ring_clk``
     - 292
     - ring station
     - as shifted in

The ASAP7 scan flop (``SDFH``) has only an inverted output. A chain with
an odd number of flops therefore delivers the complement of what was
shifted in. In the block this is true of chain 9 only. When a slice is
tested alone, its chain 7 (555 flops) inverts as well.

After its synchronizer, each reset passes two ordinary flops in the top,
and the slices' reset passes further flops in the top and in each slice.
These are scan flops, and the synchronous reset of each domain follows
the shifted data and toggles while the chains shift. The shift is not
disturbed, because all resets behind these flops are synchronous and
each flop takes its scan input while ``scan_en`` is high. Your pattern
generator must still treat these flops as scan cells whose loaded value
resets the logic behind them in the capture cycle.

Power
-----

The block has a mesh of M9 straps that run the full height of the die.
Straps of one rail are 21.6 um apart. Land your grid on this mesh as
given under Requirements on the chip.

.. list-table::
   :header-rows: 1

   * - Rail
     - Straps
     - Width
     - Centre x (um)
     - Extent (um)
   * - ``VSS``
     - 23
     - 1.6 um
     - 5.08 + 21.6 ``k``, ``k`` from 0 to 22
     - y 1.07 to 183.88
   * - ``VDD``
     - 23
     - 1.6 um
     - 8.28 + 21.6 ``k``, ``k`` from 0 to 22
     - y 1.07 to 183.88

The IR-drop limit of 2.5% is shared between the levels because their
drops add. The static analysis fed the mesh on each strap at six points
30.5 um apart along it (138 points on each rail). It counted 4 mW for
each 256x64 bank and 3 mW for each 128x64 tracker.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Worst drop
     - Run
   * - Top
     - 2.0%
     - 1.89% (11.9 mV, ``VSS``)
     - sign-off record of the top, ``make signoff`` at 5aa215c
   * - Each slice
     - 0.5%
     - 0.45% (2.8 mV, ``VDD``)
     - sign-off record of the slice, ``make signoff`` at 5aa215c

Both drops were computed at the power of the SS corner, and the
percentages are of its supply (*Shiel-RSE specification*, Power).
Together the drops come to 14.7 mV, inside the limit.

The same sign-off record of the top gives 141.2 mW for the whole block
at SS on the testbench workload, with each slice counted at the 29.8 mW
of the slice run. This figure is an estimate.

Estimates
---------

The banks (``fakeram_256x64``) and trackers (``fakeregfile_128x64``)
have typical timing views only, which serve both SS and FF with 10% more
derate. The following figures rest on those views or on the fixed
macro power, and are therefore estimates:

* setup and hold slack on all paths into or out of a bank or tracker,
  and the arcs of the hand-off Liberty that contain such paths
* clock arrival at the clock pins of the banks and trackers
* the block's power and the IR drop of both levels

The kit has no layout for either macro. They are empty cells in the
GDS, and nothing inside them has been checked by DRC or LVS.

Hand-off
--------

``make handoff`` writes the hand-off folder ``build/handoff/`` from the
final databases of both levels. It then reads each view back in the
tool that loads it. It also times the top from its hand-off netlist and
parasitics, and fails if a figure moves by more than 1.0 ps from the
final stage.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``rse_top.gds``, ``rse_slice.gds``
     - Routed layouts. The top's GDS contains the slice layout. The
       SRAM macros are empty cells.
   * - ``rse_top.lef``, ``rse_slice.lef``
     - Abstracts of the routed levels.
   * - ``rse_top_SS.lib``, ``rse_top_TT.lib``, ``rse_top_FF.lib`` and
       the same for ``rse_slice``
     - Timing models of the routed levels, one corner each, written
       without a port driver. The header states the corner, the sources
       and the derates in force. The top's models time the slices by
       the slice models.
   * - ``rse_top.v``, ``rse_slice.v``
     - Netlists without fill, tap and other physical-only cells.
   * - ``rse_top_physical.v``, ``rse_slice_physical.v``
     - Netlists with all placed cells.
   * - ``rse_top.spef``, ``rse_slice.spef``
     - Extracted parasitics. Because ASAP7 has one set of extraction
       rules, one file serves all corners.
   * - ``rse_top_func.sdc``, ``rse_top_shift.sdc``,
       ``rse_slice_func.sdc``, ``rse_slice_shift.sdc``
     - Constraints by mode. They source the sign-off command's
       ``sdc.tcl`` for the port budgets. Set ``SIGNOFF_MODE`` to time
       the functional mode as it was signed off, with ``scan_en`` held
       low.
   * - ``manifest.json``
     - Each file with its size, SHA-256, source, the database behind
       it and the make target that built it. Also the commit of the
       checkout and the stages that fed each database.

``make clock-wires`` writes the clock wire of both routed levels by
layer into ``build/clock_wires/``. It fails on any trunk shape off the
trunk layers, by the rules in *Shiel-RSE specification*, Clocks and
resets. On the routed top of ``make signoff`` at 5aa215c, 4,405.5 um
of the 4,547.6 um of trunk wire lie on M6 and M7, and 115 trunk shapes
lie off them beyond a pin stub (``reports/6_final/clock_wires.txt``).
The report fails on them.
