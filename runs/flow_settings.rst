Figures behind flow settings
============================

Some settings and script steps of the flow rest on figures from runs
whose records do not hold them. The flow's comments give only the
action and its reason, and the figures are kept here.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting or step
     - Figure and run
   * - Clock net split by two buffers (``clock_split.tcl``)
     - Splitting by an added buffer level instead left some registers
       50 ps after the others.
   * - No split below a clock gate (``clock_split.tcl``)
     - A split there left the gate driving two BUFx12f inputs, 87 ps at
       SS on the global routes of the slice.
   * - Split limits of 50 and 80 um (``CLOCK_SPLIT_UM``)
     - In the top of b5a4ca1, a 13-load net of 235 um gave three leaf
       buffers 109 to 142 ps of input slew at SS, and a 25-register leaf
       net of 111 um gave eight registers 59 to 62 ps of clock slew at
       TT. In the routed slice of d1bcf71, an upper net with eight
       buffer loads over 18 x 14 um gave them up to 58 ps.
   * - Slew margin of 20% in placement repair (``repair.tcl``)
     - At a 10% margin, ``repair_design`` passed long gain-buffered nets
       that reached 108 ps at their far pins.
   * - Gain buffering kept to the scan enable (``repair.tcl``)
     - On every net, it built buffers of up to 55 loads spread over
       60 um.
   * - Hold repair on the global routes (``route.tcl``)
     - The top's tree left scan-in paths at -10.8 ps on the global
       routes after +5.3 ps on placement estimates.
   * - Top route hold margin of 15 ps (flow before f488fd4)
     - The top lost about 11 ps of hold from its global to its detailed
       routes.
   * - Top route hold margin of 25 ps (f488fd4)
     - In ``make signoff`` at bc6dbfe, hold at FF went from +15.0 ps on
       the top's global routes to +1.1 ps extracted, and flat timing in
       shift mode read 3.3 ps less again (-2.2 ps at ``l2_wr_data`` into
       ``u_slice_2``).
   * - Tracker columns under the M9 strap pairs (``TRACKER_COLUMNS``)
     - Placed 3.5 to 12 um beside the strap pairs, the trackers dropped
       3.06% on VDD and 3.16% on VSS against the top's 2%, while the
       cells around them dropped 1.75% (``make signoff`` at b5a4ca1).
       Each tracker draws about 8 mW at TT (11 mA).
   * - Root delay step of 22 ps (``CTS_ROOT_DELAY_STEP``)
     - One BUFx4 stage at the top's clock root measured about 22 ps at
       SS.
