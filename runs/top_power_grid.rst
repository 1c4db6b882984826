Top power grid
==============

The top joins the slices' M6 supply pins from an M8 mesh over the whole
die, with M9 straps above it. M8 and M6 are both horizontal, so the M8
straps must run exactly over the slices' M6 pins at the same pitch
(5.4 um) and in the same net order. ``flow/scripts/pdn_top.tcl`` finds
the lowest M6 strap of a slice and derives the M8 offset and first net
from it.

The first attempt also had M6 straps in the strip and the channels, as
in the slice. pdngen stopped on the channels beside each slice::

    [WARNING PDN-0178] Remaining channel (96.1140, 1.5210) - (108.0240, 120.9930) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Without the M6 straps, the macro grid of the slices got no vias, because
the M8 straps began with VDD where the slices' M6 straps begin with VSS::

    [WARNING PDN-0232] The grid "slices - u_slice_0" (Instance) does not contain any shapes or vias.

The grid now has M1 and M2 rails and M5 straps in the strip and the
channels, joined to the M8 mesh by stacked vias, and M8 straps that start
with the slices' first net. ``check_power_grid`` finds every shape of
VDD and VSS connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Strip straps
     - M8 order
     - Result
   * - 1
     - M5 and M6
     - offset from the VDD strap
     - PDN-0179, no grid
   * - 2
     - M5
     - starts with VDD
     - slices unconnected (PDN-0232, PSM-0069)
   * - 3
     - M5
     - starts with the slices' first net
     - all shapes connected

The strip has no M6 straps, unlike the plan, so the top's standard
cells reach the mesh through the M5 straps and stacked vias alone. The
cut pitches of the V6 to V8 stacks (0.078 um) and of V8 (0.114 um) are
taken from earlier runs on this kit and are not yet checked by the DRC
deck, which needs a routed top. Static IR drop was not analysed.
