Integration notes
=================

Shiel-RSE is delivered as one hard block, ``rse_top``, that contains
four hardened ``rse_slice`` partitions. You place it between the GPU L2
channels (south edge) and the CPU fabric (north edge), with the ring and
the fence handshake coming in on the west edge.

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
     - The fabric sends exactly one acknowledgment for every flush
       command, within 2048 ``clk`` cycles (2.27 us). A later one can be
       taken for a new injection after a core reset.
   * - Register ring
     - Valid and ready on both sides. Keep ``ring_rst_n`` low for at
       least 40 ns and ``rst_n`` low for at least 50 ns, with both clocks
       running.
   * - Region windows
     - Program an entry with its enable clear. Bitmap windows of enabled
       entries must not overlap.
   * - Clock
     - ``clk`` arrives at the centre of the north edge. The block's
       insertion delay is at most 600 ps and its skew at most 100 ps at
       SS with the aging derate.
   * - Power feed
     - The chip's grid lands on the block's M9 mesh at feed points at
       most 40 um apart on each rail, spread across each landing. The
       block's IR-drop share is 2.0% in the top and 0.5% in each slice.
   * - Scan
     - Hold ``rst_n`` and ``ring_rst_n`` high and ``scan_en`` high while
       shifting. Both clocks run at 10 ns in shift.

Port timing
-----------

Budgets are the external delay at each side, counted from the mean
clock arrival at the port registers.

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
