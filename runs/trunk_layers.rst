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

That row was not taken into the flow at first. It left the detailed
router's pieces, which are most of the routed misses, and it did
nothing in the top, whose clock nets carry no rule.

Strap rows
----------

Read net by net, many of the routed slice's pieces at pins are not pin
access. In the slice of 77a2e7a, ``clknet_leaf_28_clk`` runs 5.6 um on
M4 at y = 72.24 um between two buffers, while its guide puts that run
on M6 in the gcell row from 71.82 to 72.39 um. The VSS and VDD M6
straps cover 71.649 to 72.321 um, which leaves no M6 track in that
row. The global router still counts one there, and the detailed router
leaves the guide for M4. Of the 198.3 um off the layers in that slice,
74.7 um (37 shapes) are horizontal pieces within 0.2 um of an M6 strap
pair.

Global route of the tree databases of 77a2e7a, off-layer trunk wire in
the route segments (M2 to M4 in the slice, M2 to M5 in the top):

.. list-table::
   :header-rows: 1

   * - Level and attempt
     - Nets off
     - Wire off (um)
     - Overflow
   * - slice, as built in 77a2e7a
     - 27
     - 114.6
     - 0
   * - slice, the tree's rule on every trunk net, M5 and M6 adjustment 0
     - 0
     - 0
     - 0
   * - slice, a default-width rule on every trunk net, M5 and M6 adjustment 0
     - 4
     - 45.0
     - 0
   * - slice, the tree's rule, adjustment 0, blockages beside the M5 and M6 straps
     - 0
     - 0
     - 0
   * - top, as built
     - 9
     - 217.2
     - 0
   * - top, a default-width rule on every trunk net
     - 6
     - 73.0
     - 0
   * - top, the same with M6 and M7 adjustment 0
     - 6
     - 90.1
     - 0
   * - top, the same with blockages beside the M6 and M7 straps
     - 10
     - 192.7
     - 0

With the strap blockages, the slice's trunk wire on M6 in strap rows
fell from 40.5 um (11 nets) to none, against 75.8 um (23 nets) as
built. The blockages take 134 rectangles and are removed before
detailed routing. Setup after the repair on the global routes read
+4.9 ps in the slice of the run at 8b8bc5c (+5.7 ps at 77a2e7a) and
+8.0 ps in a scratch route of the top's tree database of 77a2e7a (-3.0
ps in that run), with hold +5.8 and +25.0 ps.

The flow of 8b8bc5c takes the slice's last row and the top's default-
width rule. The top's rule has the default width and spacing and only
puts the trunk nets first in layer assignment. A clock pin on M6 in the
slice was considered for the four feed nets and dropped, because the
top's M7 VDD strap over slice 0 (x = 62.028 to 62.316 um) covers the
pin.

What is left in the top's global routes: the four feed nets down to
the slices' M5 pins (2.3 to 2.9 um each), ``clknet_3_4_0_clk_regs``
(37.1 um on M4) and ``clknet_0_u_config.capture_clk`` (16.5 um on M4).
``clknet_3_4_0_clk_regs`` is driven by a buffer at x = 254.66 um, beside
the M5 to M8 power via stack at x = 255.3 um. Whether the stacks cause
it was not traced further.

Detailed route of 8b8bc5c
-------------------------

``make signoff`` from a clean checkout at 8b8bc5c routed the slice.
Its detailed route took 3 h 29 min on 8 threads, against 55 minutes at
77a2e7a, and ended with no violation. It began with 11,515 violations
after the first iteration (9,272 at 77a2e7a), and its sixth iteration
alone took 42 minutes. The first 40 minutes ran beside two scratch
routes of 4 threads each. ``flow/scripts/clock_wires.py`` reads the
same figures on the routed database and on the final one, after the
repair stage and fill (head of the report in
``clock_wires_8b8bc5c_slice.txt``):

.. list-table::
   :header-rows: 1

   * - Slice
     - 77a2e7a, final
     - 8b8bc5c, final
   * - Trunk shapes off M5 and M6 beyond a pin stub
     - 171 in 91 nets
     - 145 in 86 nets
   * - Their length
     - 198.3 um
     - 71.3 um
   * - On M4 / M3 / M2
     - 139.9 / 53.5 / 4.9 um
     - 30.8 / 40.2 / 0.3 um
   * - Longest shape
     - 7.31 um
     - 3.46 um
   * - Shapes under 0.5 um
     - 64
     - 88

The long M4 runs under the strap pairs are gone. What is left are
pieces at the pins on M3 and M4, 88 of them under 0.5 um and 36 from
1 to 3.5 um. Of the 86 nets, 59 lie in the trees behind the clock
gates. Setup paid for it. The extracted slice read +1.3 ps at SS
before the repair stage, against
+16.3 ps at 77a2e7a, with hold +5.6 ps at FF and 5 pins over the slew
limit (2 at 77a2e7a). The repair stage cleared the slew pins and
ended at setup +1.8 ps at SS and hold +6.0 ps at FF, short of its own
setup margin of 10 ps. The final stage read a clock slew of 42.6 ps
and a spread of 36.2 ps in the late clock arrival at SS. ``signoff``
on the final slice, run by hand beside the run, ended ``SIGNOFF PASS
rse_slice`` (28 checks passed). The run was stopped during the top's
layout.

The route stage returned to that of 77a2e7a at cad7a92, because the
layout run for the repairs of the arbiter index, the re-issue read, the
crossing constraints and the IR feed had to finish in one working day,
and the slice alone had taken about four hours at 8b8bc5c with setup
short of the repair margin. The scripts of this section run at
8b8bc5c. The trunk wire off its layers is therefore that of the route
stage of 77a2e7a again, and the pending row ``clock_wire_layers`` gives
the figures of the last complete run.
