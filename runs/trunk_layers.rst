Clock trunk layers
==================

``make targets`` found 165 trunk shapes in the slice of d1bcf71 and 121
in the top of 6a10eb3 off their layers (M5 and M6 in the slice, M6 and
M7 in the top) beyond 1 um of a pin. ``make clock-wires`` counts 165
shapes (222.6 um on 90 nets) in that slice and 154 (289.7 um on 62
nets) in the top of d1bcf71.

Diagnosis
---------

The router assigns the trunk nets M5 and M6, but when one edge of a
net finds no room on those layers during layer assignment it lowers
the whole net's range to the nearest layer with room, without a
message. Nets with a non-default rule are assigned first. On the
slice's tree database (global route only):

- all 20 trunk nets that went off their layers were among the 419
  trunk nets without the tree's double-spacing rule; none of the 395
  with it went off;
- room on M5 and M6 is thin in the gcells under the power straps, and
  the route stage's adjustment of 0.2 takes more; routing only the 814
  trunk nets, with no signal nets, still left 6 off;
- ``clknet_2_1_1_clk`` ended whole on M3 and M4 once one edge was
  lowered, since those layers cost fewer vias from M1 pins.

Of the 90 off-layer nets in the routed slice, the detailed router alone
made 74 (98.3 um): M3 and M4 pieces at pins, 1.1 to 2.2 um long, of
which 53 reach 1.0 to 1.5 um from the pin.

Attempts
--------

Global route of the slice's tree database, off-layer trunk wire in the
route segments:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets off
     - Wire off (um)
     - Overflow
   * - as built
     - 20
     - 188.7
     - 0
   * - M5 and M6 adjustment 0
     - 4
     - 25.6
     - 0
   * - spacing rule off every clock net
     - 29
     - 161
     - 0
   * - the same with M5 and M6 adjustment 0
     - 13
     - 46
     - 0
   * - ``-resistance_aware``
     - 28
     - 53
     - 0
   * - ``-use_cugr``
     - 0
     - 0
     - 563
   * - signal range ending at M4
     - 7
     - 26
     - 0
   * - the tree's rule on every trunk net, M5 and M6 adjustment 0
     - 0
     - 0
     - 0

The last row kept overflow at 0 and ended the repair on the global
routes at setup +9.3 ps and hold +5.6 ps (against +9.1 and +5.1 ps),
with no slew miss. The rule on every trunk net with the adjustment of
0.2 ran past 50 congestion iterations and was stopped. The signal
range ending at M4 was rejected because the router then ignored
obstructions above it (trunk guides over blockages went from 0.1% to
5.0% in the top).

The last row was not taken into the flow. It leaves the detailed
router's pin pieces, which are most of the routed misses, and the
top's trunk nets carry no rule, so it does nothing there (the top's
global route with M6 and M7 adjustment 0 left 8 nets and 107 um). The
slice's clock pin is on M5, so the four nets that feed the slices in
the top must come down to M5 for about 2 um in any case. No slice was
detail-routed with it.

What is left: the stub rule of 1 um against the router's pin pieces of
up to 2.2 um, the top's feed nets to the slices' M5 pins, and the
top's global-route lowering. The pending row ``clock_wire_layers``
keeps the figures.
