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
   * - b5a4ca1 (slices of 22b7343)
     - 988f716
     - top, 496.256 x 188.16
     - routed, extracted, ``signoff``
     - -4.7
     - not kept
     - -9.3
     - 0
     - 134 (deck, M7.W.2)
     - not kept
   * - b5a4ca1, ``make signoff``
     - 988f716
     - slice, 114 x 124
     - placed
     - -31.9
     - -328.7
     - not run
     - not kept
     - not run
     - 4,235 (43.2%)
   * - b5a4ca1, ``make signoff``
     - 988f716
     - slice, 114 x 124
     - clock tree
     - 38.7
     - 0.0
     - 0.3
     - not run
     - not run
     - not kept
   * - b5a4ca1, ``make signoff``
     - 988f716
     - slice, 114 x 124
     - global route, repaired
     - -4.4
     - -7.4
     - 6.4
     - 0
     - not run
     - not kept
   * - b5a4ca1, ``make signoff``
     - 988f716
     - slice, 114 x 124
     - routed, extracted, ``signoff``
     - 3.8
     - 0.0
     - 6.0
     - 0
     - 0 (router and deck)
     - 4,837 (49.4%)
   * - b5a4ca1, ``make signoff``
     - 988f716
     - top, 496.256 x 188.16
     - placed (views of the routed slice, ideal clocks)
     - -379.5
     - -11,645
     - not run
     - not kept
     - not run
     - not kept
   * - b5a4ca1, ``make signoff``
     - 988f716
     - top, 496.256 x 188.16
     - clock tree
     - -45.0
     - -143.5
     - 9.3
     - not run
     - not run
     - not kept
   * - b5a4ca1, ``make signoff``
     - 988f716
     - top, 496.256 x 188.16
     - global route, repaired
     - -38.5
     - -138.7
     - -4.9
     - 0
     - not run
     - not kept
   * - b5a4ca1, ``make signoff``
     - 988f716
     - top, 496.256 x 188.16
     - routed, extracted, ``signoff``
     - -2.7
     - -4.3
     - -15.5
     - 0
     - 134 (deck, M7.W.2)
     - 4,562 (13.3%)
   * - 5db1e14
     - 988f716
     - slice, 114 x 121
     - global route, repaired (unlocked legalization)
     - -202.3
     - -449.2
     - 7.0
     - 0
     - not run
     - not kept
   * - b5f5ac2
     - 988f716
     - slice, 114 x 121
     - placed
     - -55.5
     - -257.6
     - not run
     - not kept
     - not run
     - 4,237 (44.8%)
   * - b5f5ac2
     - 988f716
     - slice, 114 x 121
     - clock tree
     - 13.1
     - 0.0
     - 4.5
     - not run
     - not run
     - not kept
   * - b5f5ac2
     - 988f716
     - slice, 114 x 121
     - global route, repaired
     - 10.2
     - 0.0
     - 5.5
     - 0
     - not run
     - not kept
   * - b5f5ac2
     - 988f716
     - slice, 114 x 121
     - routed, extracted, ``signoff``
     - 8.4
     - 0.0
     - 4.7
     - 0
     - 0 (router and deck)
     - 4,816 (50.9%)

   * - 6a10eb3
     - 988f716
     - slice, 114 x 121
     - placed
     - -56.4
     - -264.0
     - not run
     - not kept
     - not run
     - 4,287 (45.3%)
   * - 6a10eb3
     - 988f716
     - slice, 114 x 121
     - clock tree
     - 16.5
     - 0.0
     - 8.7
     - not run
     - not run
     - not kept
   * - 6a10eb3
     - 988f716
     - slice, 114 x 121
     - global route, repaired
     - 10.2
     - 0.0
     - 5.1
     - 0
     - not run
     - not kept
   * - 6a10eb3
     - 988f716
     - slice, 114 x 121
     - routed, extracted, ``signoff`` (make signoff)
     - 9.9
     - 0.0
     - 2.8
     - 0
     - 0 (router and deck)
     - 4,824 (51.4%)
   * - 6a10eb3
     - 988f716
     - top
     - placed
     - -97.4
     - -1,007.8
     - not run
     - not kept
     - not run
     - 4,239
   * - 6a10eb3
     - 988f716
     - top
     - clock tree
     - 17.9
     - 0.0
     - 9.2
     - not run
     - not run
     - not kept
   * - 6a10eb3
     - 988f716
     - top
     - global route, repaired
     - 9.3
     - 0.0
     - 14.6
     - 0
     - not run
     - not kept
   * - 6a10eb3
     - 988f716
     - top
     - routed, extracted, ``signoff`` (make signoff)
     - 17.6
     - 0.0
     - 4.6
     - 0
     - 0 (router and deck)
     - 4,464

   * - d1bcf71
     - 988f716
     - slice, 114 x 121
     - global route, repaired
     - 9.1
     - 0.0
     - 5.1
     - 0
     - not run
     - not kept
   * - d1bcf71
     - 988f716
     - slice, 114 x 121
     - routed, extracted, ``signoff`` (record)
     - 15.2
     - 0.0
     - 2.7
     - 0
     - 0 (router and deck)
     - 4,862 (51.8%)
   * - d1bcf71
     - 988f716
     - top
     - routed, extracted, ``signoff`` (record)
     - 14.1
     - 0.0
     - 3.4
     - 0
     - 0 (router and deck)
     - 4,538
   * - 2cb06d1 / 87e15b3
     - 988f716
     - slice, 114 x 121
     - routed, repaired on the routed database (make signoff, stopped)
     - 15.3
     - 0.0
     - 5.9
     - 0
     - 602 (router, after the repair)
     - not kept
   * - 74e1de2 / bc6dbfe
     - 988f716
     - slice, 114 x 121
     - routed, repaired, ``signoff`` (make signoff, record)
     - 16.0
     - 0.0
     - 5.7
     - 0
     - 0 (router and deck)
     - 4,863 (51.8%)
   * - 74e1de2 / bc6dbfe
     - 988f716
     - top
     - routed, ``signoff`` (make signoff, record)
     - 14.0
     - 0.0
     - 0.02
     - 0
     - 0 (router and deck)
     - 4,545
   * - 77a2e7a
     - 988f716
     - slice, 114 x 121
     - routed, repaired, ``signoff`` (make signoff, record, release)
     - 16.1
     - 0.0
     - 5.6
     - 0
     - 0 (router and deck)
     - 4,863 (51.8%)
   * - 77a2e7a
     - 988f716
     - top
     - routed, repaired, ``signoff`` (make signoff, record, release)
     - 15.9
     - 0.0
     - 6.8
     - 0
     - 0 (router and deck)
     - 4,682
   * - 8b8bc5c
     - 988f716
     - slice, 114 x 121
     - routed, repaired, ``signoff`` (make signoff, not completed)
     - 1.8
     - 0.0
     - 6.0
     - 0
     - 0 (router and deck)
     - 4,856
   * - 5aa215c
     - 6c6a675
     - slice, 114 x 121
     - routed, repaired, ``signoff`` (make signoff, record)
     - 16.0
     - 0.0
     - 5.7
     - 0
     - 0 (router and deck)
     - 4,863 (51.8%)
   * - 5aa215c
     - 6c6a675
     - top
     - routed, repaired, ``signoff`` (make signoff, record)
     - 23.9
     - 0.0
     - 14.8
     - 0
     - 0 (router and deck)
     - 4,695

The rows of 6a10eb3 are one run of ``make signoff`` that began with an
empty build folder. Its repair stage on the routed slice crashed, and
the run was restarted at 6a10eb3 from the filled database. The slice
rows of d1bcf71 route the tree database of 6a10eb3 again with slew
repair on the global routes. The run ended with 4 of 15 steps failed:
the top's ``signoff`` (open on electrical and levels), ``make
targets`` (trunk layers), ``make flat-timing`` (hold at shift FF, clock
slew and the clock transition rule) and ``make timing-rules``.

The top row of d1bcf71 is ``make top-gds`` on the slice of d1bcf71, then
``signoff run --record``. Every check of the top passed, and the slew
repair on the global routes left no slew miss at any corner.

The row of 2cb06d1 is ``make signoff`` in a clean checkout, restarted
at 87e15b3 when the repair stage on the routed slice stopped with
DRT-1231. The repair then cleared both slew pins but left 602 routing
violations (``eco_routed.rst``), and the run was stopped at the start
of the top's layout.

The row of 8b8bc5c is the slice of a ``make signoff`` from a clean
checkout at that commit, which keeps the clock trunks on their layers
in the route stage (``trunk_layers.rst``). The detailed route took 3 h
29 min, and the run was stopped during the top's layout. ``signoff
run signoff/rse_slice.toml -j 4``, started by hand on the final slice
beside the top's layout and without ``--record``, ended ``SIGNOFF PASS
rse_slice`` (28 checks passed) with setup +1.8 ps and hold +6.0 ps. The
slice's utilization by the specification's measure was not measured.
``rse_slice_routed_8b8bc5c.png`` is that final slice, drawn by the two
scripts of ``make flow-images-routed`` (``image_boxes.py`` and
``image.py``), which could not run whole without the top.

The rows of 5aa215c are the run that decides closure:
``make signoff`` from a clean checkout at 5aa215c on the machine's 15
cores, with the RTL repairs of the round-robin index and the re-issue
read, the crossing and ``scan_en`` constraints and the required supply
feed (``repairs_5aa215c.rst``). Its layout stages were built from clean
clones at cad7a92 (the slice, 83 minutes, detailed route 60 minutes),
a075d5a (the top to its fill) and ccf020b (the top's repair on the
routed database at a 5% slew margin, 20 minutes), and the run found
them up to date by content. It ended with ``SIGNOFF PASS`` at
``rse_slice`` (27 checks passed, 9 minutes) and ``rse_top`` (28 passed,
16 minutes), and ``signoff: 17 passed, 4 failed``. The four failures
are ``make targets`` and ``make clock-wires`` (trunk shapes off their
layers, 170 in the slice and 115 in the top), ``make timing-rules`` and
``make flat-timing`` (the clock transition rule that OpenSTA does not
apply; every flat slack and clock figure passed). The floorplan check,
scan shift, reset, the new ``make exception-paths``, the bad-input
cases and ``make handoff`` (``HANDOFF CHECK PASS``) passed.
``clock_wires_5aa215c.txt`` holds the head of the clock wire report,
and ``exception_paths_5aa215c.txt`` the held words' and ``scan_en``'s
paths. Two earlier starts of ``make signoff`` at a075d5a and ccf020b
were stopped during the slice's ``signoff``, the first when the top's
repair stage had kept its routed input with 12 slew misses, the
second when ``make exception-paths``, run by hand, found the top's
``scan_en`` failing hold in shift.

The rows of 77a2e7a are the run that decided closure for release 1.0: ``make signoff``
from a clean checkout at 77a2e7a on the machine's 15 cores. It ended
with ``SIGNOFF PASS`` at ``rse_slice`` (27 checks passed) and
``rse_top`` (28 passed), and ``signoff: 15 passed, 4 failed``. The slice took
85 minutes to its GDS and views (its detailed route 60 minutes beside a
scratch run of the top), the top 73 minutes to GDS, ``signoff`` 10
minutes on the slice and 22 on the top. The repair stage on the routed
database cleared two slew pins at each level and routed clean. The top
is the first built with the 25 ps hold margin and the second repair
round on its global routes (``top_hold_margin.rst``), and flat timing
read hold +5.6 ps in func and +5.2 ps in shift mode at FF. Four
scripts failed: ``make targets`` and ``make clock-wires`` (trunk shapes
off their layers, 171 in the slice and 182 in the top), ``make
timing-rules`` and ``make flat-timing`` (the clock transition rule that
OpenSTA does not apply; every flat slack and clock figure passed). The
floorplan check, scan shift, reset, the bad-input cases and ``make
handoff`` (``HANDOFF CHECK PASS``) passed. ``clock_wires_77a2e7a.txt`` holds the
head of the clock wire report. The release runs on the same databases
(``signoff run --release``) are recorded in ``release_1.0.txt``.

The rows of 74e1de2 / bc6dbfe are the previous deciding run, from a
clean checkout restarted at 74e1de2 and repeated at bc6dbfe with the
same databases. Both levels passed ``signoff``, and flat timing read
hold -2.2 ps in shift mode at FF at ``l2_wr_data`` into ``u_slice_2``.

The rows marked ``make signoff`` are a run from a clean checkout at
b5a4ca1, 3 h 31 min in all, which ended with 7 of 15 steps failed,
among them both levels' ``signoff``.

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
  views, its global route that did not converge at a 38 um strip, the
  58 um strip, the clock nets' spacing rules and the pins' access.
- ``slice_route_repair.rst``: the slice outline of 114 x 121 um and the
  locked legalization after the repair on the global routes.
- ``slew_after_routing.rst``: the scan enable's wire estimate, the data
  slew left after routing, and the repair on the routed database.
- ``flat_vs_views.rst``: the slice's timing views and flat timing at the
  L2 write port, and the derated view constraints.
- ``eco_routed.rst``: the repair stage on the routed database.
- ``clock_slew_ss.rst``: clock slew at SS and the split of long or
  heavily loaded clock nets.
- ``trunk_layers.rst``: trunk segments off their layers in the global
  and detailed routes.
- ``flow_settings.rst``: figures behind flow settings whose comments
  give only the action and its reason.
- ``top_hold_margin.rst``: the top's hold at the L2 write ports, its
  route hold margin and the second repair round.
- ``top_ir_feed.rst``: the top's IR drop with sparser supply feeds, and
  the feed required of the chip.
- ``repairs_5aa215c.rst``: the round-robin index, the re-issue read,
  the crossing and ``scan_en`` constraints, the top's repair margin, and
  the run that signed them off.

``rse_slice_placed.png`` and ``rse_top_placed.png`` show flow 22b7343's
placed databases (RTL 988f716), and ``rse_slice_routed.png`` and
``rse_top_routed.png`` the routed slice (drawn the same at 77a2e7a and 5aa215c) and
the routed top of make signoff at 5aa215c (logic blue,
flops green, macros grey, pins red, fill left out). They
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
