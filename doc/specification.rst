Shiel-RSE specification
=======================

Shiel-RSE collects the lines that a GPU kernel writes and, when the
kernel completes, stashes them into CPU L3 so that the CPU's first reads
hit. There is one per chip. Each of its four slices (``u_slice_0`` to
``u_slice_3``, module ``rse_slice``) faces one GPU L2 channel. The top
(``rse_top``) owns tags, the injection tracker, fences and
configuration. The ports, records and registers are in
:doc:`interface`.

Slice partition ports
---------------------

Every slice port toward the top is driven by a flop and captured by a
flop on both sides. All are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock. Synchronous reset from the top's reset pipeline.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - Scan. ``scan_out`` is tied low in the RTL and stitched by the flow.
   * - ``l2_wr_valid``, ``l2_wr_ready``, ``l2_wr_data[47:0]``
     - in/out/in
     - L2 write port of the slice.
   * - ``l2_fl_valid``, ``l2_fl_ready``, ``l2_fl_data[47:0]``
     - out/in/out
     - L2 flush port of the slice.
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr[7:0]``,
       ``cfg_req_data[31:0]``
     - in
     - Configuration access, one at a time. ``cfg_req_addr`` is
       ``{entry[4:0], word[2:0]}``.
   * - ``cfg_rsp_valid``, ``cfg_rsp_error``, ``cfg_rsp_data[31:0]``
     - out
     - One response for each access.
   * - ``walk_start_valid``, ``walk_start_region[RW-1:0]``
     - in
     - Start a walk of an entry. At most one start per region is
       outstanding.
   * - ``walk_done_valid``, ``walk_done_region[RW-1:0]``
     - out
     - The walk has ended and all its candidates have been granted.
   * - ``iss_valid``, ``iss_line[39:0]``, ``iss_region[RW-1:0]``
     - out
     - A flush candidate. Takes one issue credit.
   * - ``gnt_valid``, ``gnt_tag[7:0]``
     - in
     - Grant of the slice's oldest ungranted candidate.
   * - ``rei_valid``, ``rei_tag[7:0]``, ``rei_line[39:0]``
     - in
     - Re-issue of a refused tag. Takes a re-issue slot.
   * - ``rei_free``
     - out
     - A re-issued command has left on the flush port.

The slice holds eight issue credits after reset. ``iss_valid`` takes one,
and a credit returns when the command of that candidate leaves on the
flush port. The top's request queue for the slice has eight entries, so
it never overflows. The top holds two re-issue credits for each slice,
takes one with ``rei_valid``, and gets it back with ``rei_free``.
