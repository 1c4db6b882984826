Flat timing against the slice's views
=====================================

``make flat-timing`` on the routed top and slice of flow 6a10eb3 read a
hold miss at FF in the shift mode, on the path from each top pin
``l2_wr_valid[s]`` through the top's input buffer into the slice's
``u_intake.port_seen`` register::

  shift FF: hold WNS    -13.6 (TNS -691.7) against 0    FAIL
  shift FF: into u_slice_1, hold    -13.6 from l2_wr_valid[1] to u_slice_1/u_intake.port_seen$_DFF_P_/D

The top's own final run, which times the slices by their Liberty views,
passed hold at +4.6 ps. Two causes account for the difference, one in
the views and one in flat timing. Unless stated otherwise, the figures
below come from the routed top of 6a10eb3 (6_final.v and .spef) with
the routed slice of d1bcf71 (``build/rse_slice``, 6_final.v and .spef)
and its views, timed in ``sta`` at FF with the top's constraints in
sign-off mode. The top's run with the views as written reads +4.6 ps
on this pair as well.

Derates missing from the view's checks
--------------------------------------

``write_timing_model`` moves the derates aside while it times the
inputs, so each setup and hold constraint of the view holds the slice's
clock and data delays underated. The top then derates only its own
side of the path. The hold constraint of ``l2_wr_valid`` in the FF view
is 114.9 ps for a rising and 116.7 ps for a falling input. The same
path timed inside the slice with its SPEF at FF reads:

.. list-table::
   :header-rows: 1

   * - Part of the hold check
     - Underated (ps)
     - With the derates (ps)
   * - Clock to ``port_seen/CLK``, late
     - 168.8
     - 185.9
   * - Data from the pin to ``port_seen/D``, early
     - 57.6
     - 54.6
   * - Library hold time
     - 5.5
     - 5.5
   * - Constraint at the slice pin
     - 116.7
     - 136.8

The view was therefore 20 ps short at this pin. ``flow/scripts/views.tcl``
now measures every setup and hold constraint again in the same session
with the derates in force and writes it into the view, 658 values at
each corner. For ``l2_wr_valid`` the FF view now holds 134.5 and
136.7 ps (hold) and -87.2 and -81.3 ps (setup), and the SS view 178.0
and 164.2 ps (hold, from 146.8 and 131.6). The clock to output arcs
stay underated, because the top derates them as the view's own cell
arcs (230.7 ps in the top's report for a 242.9 ps arc at
``u_slice_2/iss_line[0]``).

Reference register of the port budgets
--------------------------------------

The top's SDC counts the port budgets from the register whose clock
arrival is nearest the mean of all registers. In the top's run that
mean covers only the top's own registers. In flat timing it also
covered the slices' registers, whose clocks arrive later, so the
reference moved later and every input path from a top pin gained
slack. In the shift mode, the kit's clock gate with its test enable
held at 1 passes no rising edge in OpenSTA, so the gated registers
dropped out of the mean and the reference moved back:

.. list-table::
   :header-rows: 1

   * - Run at FF
     - Reference register
     - Early arrival (ps)
   * - Top with views, func
     - ``u_tag_allocator.reserved[24]``
     - 244.3
   * - Top with views, shift
     - ``record_line[27]``
     - 242.4
   * - Flat, all registers, func
     - ``u_slice_0/u_bitmap.u_summary.lookup_row[6]``
     - 260.5
   * - Flat, all registers, shift
     - ``u_tag_allocator.busy[242]``
     - 245.0
   * - Flat, top registers, func
     - ``u_fence_control.walks_done[31]``
     - 244.4
   * - Flat, top registers, shift
     - ``u_tag_allocator.retry[194]``
     - 242.7

This is why flat timing passed in func (+0.7 ps here) and failed only in
shift. ``scripts/flat_timing.tcl`` now holds each slice's clock root
buffer (``clkbuf_pin``) at 0 while the top's SDC is read, so that the
reference is taken from the top's own registers as in the top's run,
and prints the register it chose.

Before and after
----------------

Worst hold at FF over the whole block:

.. list-table::
   :header-rows: 1

   * - Run
     - func (ps)
     - shift (ps)
   * - Top with the views as written
     - +4.6
     - +2.8
   * - Top with the derated views
     - -15.3
     - -17.2
   * - Flat, reference over all registers
     - +0.7
     - -14.7
   * - Flat, reference over the top's registers
     - -15.3
     - -17.0

With both fixes the top's run and flat timing agree within 0.2 ps on
this pair, and both show the miss at the L2 write port. The top of
6a10eb3 was balanced to the views of the slice of 6a10eb3, so this pair
is not a design that is signed off, only a test of the two timers.

The top was then built again on the views of the slice of d1bcf71, as
written before this change. On that top and slice, at FF:

.. list-table::
   :header-rows: 1

   * - Run
     - func (ps)
     - shift (ps)
   * - The top's own final report (views as written)
     - +3.9
     - not reported
   * - Top with the views as written, ``sta``
     - +3.7
     - +0.2
   * - Top with the derated views, ``sta``
     - -7.4
     - -10.9
   * - ``scripts/flat_timing.py`` with this change
     - -7.8
     - -11.1

In both modes the worst path is again ``l2_wr_valid[1]`` into
``u_slice_1/u_intake.port_seen``. The flat run's other figures at SS
are setup +14.1 ps and hold +22.6 ps in func, insertion 507.9 ps and
skew 82.1 ps. Its clock slew (64.8 ps at ``clkbuf_u_slice_3/A``) and
the clock transition rule fail as before.

The miss is now visible to the top's own flow, so the fix for the path
is the top's hold repair: write the slice's views again (``make
slice-views``) and build the top from its clock tree on them. With the
derated views the top's placed tree still reads +14.5 ps on this path
at FF on placement estimates, so the repair on the global routes
(``ROUTE_HOLD_MARGIN``, 15 ps) is the stage that has to take it.

Worst hold and setup slack (ps) across the slice boundary on the
rebuilt top, at FF in func, by port group and the worst of the four
slices. Flat timing takes its reference from the top's registers. In
shift only the L2 write, flush and scan groups differ, all by the
3.5 ps lower reference (L2 write in: -10.9 through the derated views,
-11.1 flat).

.. list-table::
   :header-rows: 1

   * - Group
     - Hold, views as written
     - Hold, derated views
     - Hold, flat
     - Setup, derated views
     - Setup, flat
   * - L2 write in
     - 12.6
     - -7.4
     - -7.8
     - 494.8
     - 493.5
   * - L2 write out
     - 103.6
     - 103.6
     - 96.3
     - 498.4
     - 499.0
   * - Flush in
     - 19.2
     - 0.1
     - 0.2
     - 384.3
     - 381.4
   * - Flush out
     - 72.0
     - 72.0
     - 64.2
     - 488.5
     - 489.0
   * - Configuration in
     - 56.0
     - 36.7
     - 36.7
     - 651.6
     - 628.4
   * - Configuration out
     - 27.2
     - 27.2
     - 20.9
     - 754.9
     - 754.2
   * - Walk in
     - 82.7
     - 63.4
     - 68.1
     - 723.5
     - 707.6
   * - Walk out
     - 40.7
     - 40.7
     - 34.1
     - 761.3
     - 760.7
   * - Issue in (grant)
     - 49.6
     - 30.4
     - 31.9
     - 699.3
     - 683.7
   * - Issue out
     - 30.1
     - 30.1
     - 21.6
     - 800.6
     - 800.1
   * - Re-issue in
     - 36.6
     - 17.2
     - 16.9
     - 743.0
     - 727.1
   * - Re-issue out
     - 42.3
     - 42.3
     - 37.3
     - 813.9
     - 812.9
   * - Scan in
     - 41.0
     - 20.7
     - 23.8
     - 558.1
     - 554.3
   * - Scan out
     - 137.1
     - 118.3
     - 116.2
     - 333.0
     - 333.3
   * - Reset in
     - 130.8
     - 109.9
     - 116.0
     - 746.6
     - 735.5

What is left
------------

Hold on the slice's outputs still reads 5 to 9 ps better through the
views than flat. ``write_timing_model`` writes each clock to output arc
from the late arrival, and at ``iss_line[0]`` the late and early
arrivals inside the slice differ by 9.6 ps even underated (246.5 and
236.9 ps). On the inputs that come from the top's registers
(configuration, walk, grant, re-issue, reset), setup reads up to 23 ps
better and hold up to 9 ps worse through the views, because the view
session drives the slice's inputs with an ideal slew while the top
drives them over long wires. The output hold margins are 20 ps or more
and these setup margins over 600 ps, so neither hides a miss today.

Not run: the TT view was not written again, the views in
``build/rse_slice/views`` are still the underated ones until
``make slice-views`` runs, and no top has yet been built on the derated
views, so no run yet shows this path passing. The per-group comparison
was made at FF only. ``signoff`` was not run.
