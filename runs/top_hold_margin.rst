Hold at the top's L2 write ports
================================

In ``make signoff`` at bc6dbfe, flat timing read a hold miss at FF in
shift mode on the paths from the top's ``l2_wr_data`` pins, through one
input buffer, into the slices' ``u_intake.port_record`` registers::

  shift FF: hold WNS    -2.2 (TNS -8.2) against 0    FAIL
  func FF: into u_slice_2, hold    0.1 from l2_wr_data[121] to u_slice_2/u_intake.port_record[25]$_DFF_P_/D

The top's own sign-off on the slices' views read +0.02 ps on the same
paths. The loss came in two steps:

.. list-table::
   :header-rows: 1

   * - Point in the top's flow (bc6dbfe)
     - Hold at FF (ps)
   * - Global routes after the route stage's repair, 15 ps margin
     - +15.0
   * - Routed and extracted (final stage, views)
     - +1.1
   * - ``signoff`` on the views
     - +0.02
   * - Flat timing, func mode
     - +0.1
   * - Flat timing, shift mode
     - -2.2

The 13.9 ps lost from the global routes to extraction is the larger
step, and the repair on the routed database could not take it back. Its
hold buffers at the slices' pins found no access point (DRT-1231) and
the stage kept its input (``eco_routed.rst``). Shift mode reads 2.3 ps
less than func mode because the port budgets count from a reference
register nearer an earlier mean arrival once the clock gates' test
enable is held (``flat_vs_views.rst``).

Fix
---

The top's route stage now repairs hold with a 25 ps margin
(``ROUTE_HOLD_MARGIN``), which covers the 13.9 ps and the 3.3 ps from
the views to flat shift mode with about 5 ps to spare. The first try,
on the top's tree database of bc6dbfe in a scratch build, put 2,581
hold buffers in (920 at 15 ps) and left 14 pins over the data slew
limit on the repaired global routes, all at hold buffers and their
loads. After detailed routing there were 16 (worst 123.8 ps at SS). The
repair on the routed database cleared them and routed clean, but its
new buffers cost setup, and the top ended at -4.0 ps at SS with hold
+8.2 ps at FF.

A second round on the repaired global routes
(``flow/scripts/route_after_hold.tcl``, top only) repairs slew again,
then hold with the same margin, then the slew of the new hold buffers.
On the same repaired global routes it resized 15 cells, added 19
buffers and 8 hold buffers, and left no slew miss, with setup
unchanged and hold +25.0 ps at FF.

Routed in the same scratch build on the tree database of bc6dbfe and
the slice of that run, the top with the second round came out as
follows. The repair on the routed database then found nothing to
repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - bc6dbfe (15 ps)
     - 25 ps, no second round
     - 25 ps and second round
   * - Hold buffers in the route stage
     - 920
     - 2,581
     - 2,587
   * - Pins over the data slew limit, routed
     - 0
     - 16 (123.8 ps)
     - 0 (worst 94.5 ps)
   * - Setup at SS, final
     - +14.0
     - -4.0 (after the repair)
     - +13.3
   * - Hold at FF, final (views)
     - +1.1
     - +8.2
     - +8.4
   * - Flat hold at FF, func and shift
     - +0.1 and -2.2
     - not run
     - +5.7 and +5.1

Flat timing read 2.7 ps less hold than the top's final stage on the
views in func mode, and 3.3 ps less in shift mode, as at bc6dbfe.

In ``make signoff`` at 77a2e7a, on that run's own slice, the top's tree
stage already left hold at +8.6 ps, and the route stage added 2 hold
buffers in its first round and 3 in the second, ending at +25.0 ps on
the global routes. Routed, the top read setup +16.5 ps, hold +7.2 ps at
FF and two pins over the data slew limit (103.9 ps). The repair on the
routed database cleared them and routed clean (setup +15.9 ps). Signoff
of the top reads hold +6.8 ps, and flat timing +5.6 ps in func and
+5.2 ps in shift mode at FF. Each flat session still fails the clock
transition rule (``timing_rules``).
