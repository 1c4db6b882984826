Slice clock tree
================

The clock tree stage (``make slice-cts``, ``flow/scripts/cts.tcl``)
builds the slice's ``clk`` tree on the placed database of RTL ee97ab0
and repairs setup and hold at SS and FF. The
banks' clock pins are taken off the net before the tree is built and
each gets a buffer of its own afterwards, fed from the same net as the
nearest leaf buffer of the ungated register tree. Left on the net, the
tree builder puts them on a macro tree of their own, clocked well ahead
of the flops.

The 191 clock gates each drive a local register group. The tree builder
places them on one tree and the free registers on another, and then
balances the two trees coarsely. After the tree is built, the stage
measures the mean late arrival of the registers below each tap (the
ungated tree and each gate's own tree) and puts a chain of
``BUFx4`` delay buffers ahead of every tap that is early. The target
is the latest tap's mean and stays fixed, so that a tap that ends up
late does not pull the others after it.

Four trees were built before routing. The first hung each bank on the
nearest leaf net of any kind, which put two of the banks behind the
clock gates of unrelated register groups. That would have stopped the
banks whenever those gates were closed, so banks are now hung only on
the ungated tree. The second tree had no buffers at its branch points,
and one ``BUFx12f`` drove the 20 leaf buffers of the register tree
across the whole slice::

    clkbuf_4_12__f_clk_regs/A   100.00  123.57  -23.57 (VIOLATED)
    clkbuf_0_clk/A              100.00  116.53  -16.53 (VIOLATED)
    clk                         100.00  115.22  -15.22 (VIOLATED)

The clock port's own driver also pulled the 51 um wire to the root
buffer. The third tree put buffers every 30 um along the trunk and at
branch points over 20 um long, and a ``BUFx12f`` beside the clock pin.
The slew violations went away, but the insertion delay grew to 387 ps
against the budget of 350 ps. The fourth tree has SLVT buffers and
clock gates, with trunk buffers every 40 um. After the tree and its
repairs, SLVT cells rose from 2.3% to 6.9% of the cells (2,438 of
35,146), well within the 35% limit. The tree has 951 buffers.

.. list-table::
   :header-rows: 1

   * - Tree
     - Cells
     - Insertion at SS (ps)
     - Clock nets over the slew limit
     - WNS (ps)
     - Hold WNS (ps)
   * - 2
     - LVT, no branch buffers
     - 339
     - 24, up to 124 ps
     - 4.9
     - 7.9
   * - 3
     - LVT, branch and pin buffers
     - 387
     - none
     - -6.2
     - 7.4
   * - 4
     - SLVT, branch and pin buffers
     - 340
     - none
     - 4.5
     - 7.8

Insertion is the latest rising arrival at a register or bank clock pin
at SS with the late derates. Slack is after setup and hold repair, at
SS and FF on placement wire estimates. Hold repair was given a 10 ps
margin and inserted about 2,600 buffers in every run.

The late arrivals at the fourth tree's register and bank clock pins
spread over 58 ps before the taps were balanced and over 50 ps after,
with 288 delay buffers. The 1st to 99th percentile spread was 36 ps.
``report_clock_latency`` gives 98 ps, because it sets early arrivals
against late ones and so counts the 16% between the early and late cell
derates. The tree builder also added 227 dummy loads to even out its
own branches.

Global routing of the fourth tree read 62 ps worse than the placement
estimate (WNS -62.4 ps, TNS -1,172 ps, hold +0.06 ps). Setup and hold
repair on the global routes, with an incremental route of the changed
nets, made the worst path 133 ps short: the incremental route took one
repaired fanout net far around, and its load wire came to 433 ps::

    gain16257/Y (BUFx24_ASAP7_75t_L)   54.4   573.8
    _25635_/Y (AND2x4_ASAP7_75t_R)    432.8  1006.5
                                      -132.9  slack (VIOLATED)

The routing stage therefore repairs nothing, and the clock tree stage
repairs setup with a 40 ps margin instead. That margin was not reached
(WNS +5.5 ps after repair), since the worst paths are long chains of
OR and AND gates in the walker and the bank read path that upsizing no
longer shortens.
