Runs
====

Each row is a run of the flow from RTL to a placed database (``make
top-place``, which builds the slice first), or of the slice on to its
clock tree and routes (``make slice-final slice-gds``). Slack at
placement is at SS with the functional mode's derates and uncertainty,
on placement wire estimates and ideal clocks. From the clock tree on,
setup slack is the worst of SS and FF and hold slack the worst of both,
on propagated clocks. Area is the standard-cell area after placement
repair (taps and buffers included), and for the slice the utilization
by the specification's measure. On placed rows, overflow gives the
global placer's final density overflow, and on routed rows the global
router's total overflow. Hold and DRC say "not run" where the stage
does not build them.

.. list-table::
   :header-rows: 1

   * - Flow
     - RTL
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - b7f81e2
     - ce6f956
     - slice, 92 x 112
     - placed
     - -1423.3
     - -422,787
     - not run
     - not kept
     - not run
     - not kept
   * - d13ba07
     - ce6f956
     - slice, 92 x 112
     - placed
     - -22.0
     - -3,770
     - not run
     - not kept
     - not run
     - 4,551 (75.6%)
   * - d13ba07
     - ce6f956
     - slice, 106 x 124
     - placed
     - -46.3
     - -9,250
     - not run
     - not kept
     - not run
     - 4,557 (51.7%)
   * - 2fd966e
     - ce6f956
     - top
     - placed
     - 0.0
     - 0.0
     - not run
     - not kept
     - not run
     - 4,249
   * - 7830507
     - 9177e26
     - slice, 106 x 124
     - placed
     - -2.8
     - -2.8
     - not run
     - 0.10
     - not run
     - 4,525 (51.3%)
   * - 7830507
     - 9177e26
     - top
     - placed
     - 0.0
     - 0.0
     - not run
     - 0.10
     - not run
     - 4,219
   * - e0fcfae
     - ee97ab0
     - slice, 106 x 124
     - placed
     - -2.8
     - -2.8
     - not run
     - 0.10
     - not run
     - 4,525 (51.3%)
   * - e0fcfae
     - ee97ab0
     - top
     - placed
     - -47.8
     - -230.1
     - not run
     - 0.10
     - not run
     - 4,374
   * - 916e85e
     - ee97ab0
     - slice, 106 x 124
     - clock tree
     - 5.5
     - 0.0
     - 7.8
     - not run
     - not run
     - 5,061 (about 57%)
   * - 916e85e
     - ee97ab0
     - slice, 106 x 124
     - global route
     - -20.7
     - -147.3
     - 4.3
     - 0
     - not run
     - 5,061 (about 57%)
   * - 916e85e
     - ee97ab0
     - slice, 106 x 124
     - detailed route, not finished
     - not run
     - not run
     - not run
     - 0
     - not run
     - 5,061 (about 57%)
   * - 22b7343
     - ee97ab0
     - top, 496.16 x 168.16
     - placed (views of the placed slice)
     - -96.1
     - -403.7
     - not run
     - not kept
     - not run
     - not kept
   * - 22b7343
     - 988f716
     - top, 496.16 x 168.16
     - placed (views of the placed slice)
     - -49.0
     - -226.3
     - not run
     - not kept
     - not run
     - not kept
   * - 22b7343
     - 988f716
     - slice, 114 x 124
     - placed
     - -11.7
     - -103.4
     - not run
     - not kept
     - not run
     - 4,512 (46.1%)
   * - 22b7343
     - 988f716
     - slice, 114 x 124
     - clock tree
     - 9.2
     - 0.0
     - 8.7
     - not run
     - not run
     - 4,983 (50.9%)
   * - 22b7343
     - 988f716
     - slice, 114 x 124
     - global route
     - -15.6
     - -35.8
     - 5.8
     - 0
     - not run
     - 4,983 (50.9%)
   * - 22b7343 (fill 70c3469)
     - 988f716
     - slice, 114 x 124
     - routed, extracted, ``signoff``
     - -11.3
     - -17.8
     - 1.4
     - 0
     - 0 (router and deck)
     - 4,983 (50.9%)
   * - 688fd27
     - 988f716
     - top, 496.16 x 168.16
     - placed (views of the routed slice)
     - -41.1
     - -290.3
     - not run
     - not kept
     - not run
     - not kept
   * - 688fd27
     - 988f716
     - top, 496.16 x 168.16
     - clock tree
     - 37.4
     - 0.0
     - 7.9
     - not run
     - not run
     - not kept
   * - 688fd27
     - 988f716
     - top, 496.16 x 168.16
     - global route, stopped unconverged
     - not run
     - not run
     - not run
     - not reached
     - not run
     - not kept

``signoff.csv`` holds the figures that ``signoff run --record`` wrote
for each level's last recorded run, as the command generated them.

Records of the runs that decided something:

- ``first_synthesis.rst``: cell counts of both levels after their first
  synthesis.
- ``slice_mapping_and_outline.rst``: adder and logic mapping, setup
  repair, and the slice outline of 106 x 124 um.
- ``scan_enable_tree.rst``: the scan enable as a buffer tree.
- ``top_power_grid.rst``: the M8 mesh on the slices' M6 pins.
- ``top_first_placement.rst``: the top's tie cells and slew.
- ``slice_clock_tree.rst``: the banks on the register tree, trunk
  buffering, SLVT tree and tap balancing.
- ``slice_first_route.rst``: the slice's global and detailed route.
- ``top_config_decode.rst``: the configuration decode at the top's
  capture.
- ``slice_route_layers.rst``: per-layer capacity reductions in global
  routing.
- ``slice_routed.rst``: the slice's first complete route, its fill, its
  sign-off run and the repair on the routed database.
- ``top_first_route.rst``: the top's clock tree on the routed slice's
  views, and its global route that did not converge.

``rse_slice_placed.png`` and ``rse_top_placed.png`` show flow 22b7343's
placed databases (RTL 988f716), and ``rse_slice_routed.png`` its routed
slice (logic blue, flops green, macros grey, pins red, fill left out). They
are made by ``make flow-images`` and ``make flow-images-routed`` with ``flow/scripts/image_boxes.py``
and ``flow/scripts/image.py``.

Run times of 7830507 on 4 threads, each stage from its inputs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (s)
     - Top (s)
   * - synthesis
     - 28
     - 26
   * - floorplan, scan swap and power grid
     - 13
     - 17
   * - placement, stitching, repair and report
     - 108
     - 156
   * - slice views (SS, TT, FF)
     - 26
     -

``make flow-ci`` (the slice from RTL through the floorplan check and its
failing case) took 2 min 27 s.
