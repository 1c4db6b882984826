Top IR drop and the chip's feed
===============================

The top's sign-off configuration feeds every M9 strap (21.6 um apart on
each rail) in six rows 30.5 um apart along it, 138 points a rail, and
``signoff`` ir read 1.88% (11.87 mV) at SS in ``make signoff`` at
77a2e7a against the top's 2.0% share. The integration notes asked the
chip only for feed points at most 40 um apart on each rail, so the
figure did not cover the sparser feeds that they allowed.

The sparser feeds were measured on a placed top at cad7a92, built with
early slice views (``make top-place SLICE_VIEW_SOURCE=3_place``).
``signoff`` cannot judge a placed database, because its extraction
stops on a design without routed nets::

    ERROR power        0 of 1 items passed, 121 s
            error run: extraction found no routed net
    [WARNING RCX-0107] Nothing is extracted out of 29063 nets!

The figures below therefore come from OpenROAD's static solver
(``analyze_power_grid -vsrc``) with the kit's layer resistances (the
pattern rules for M8 and M9), 0.63 V, the 140.9 mW of the last top
sign-off (29.76 mW a slice, 3 mW more on each tracker) and a 1 um feed
square at each point. On the present feed the solver gives 11.57 mV on
VSS, about 2.5% below ``signoff``. They are estimates.

.. list-table::
   :header-rows: 1

   * - Feed
     - Points a rail
     - VDD
     - VSS
     - Worst
   * - every strap, 6 rows 30.5 um apart (present)
     - 138
     - 10.72 mV (1.70%)
     - 11.57 mV (1.84%)
     - slices 0 and 1
   * - every strap, 4 rows 40 um apart, centred
     - 92
     - 13.67 mV (2.17%)
     - 13.24 mV (2.10%)
     - slices 0 and 1, trackers 13.47 mV
   * - every other strap, 5 rows 40 um apart
     - 60
     - 16.65 mV (2.64%)
     - 19.82 mV (3.15%)
     - slice 0
   * - every strap, 4 rows 40 um apart, north 40 um unfed
     - 92
     - 24.61 mV (3.91%)
     - 22.88 mV (3.63%)
     - tracker ``u_tracker_high``

With rows 40 um apart each strap has 31.4 um unfed at both ends instead
of 15.2 um. Raising one layer's resistance by 25% at a time puts 3.9 mV
of the 13.7 mV at slice 0 in M8, 3.6 mV in M9, 3.7 mV in the slices' M6
pins and 1.1 mV in the V6 to V8 stacks and M7.

Halving the M9 pitch to 10.8 um, tried in the same build, brought the
centred 40 um feed to 1.80% but left 2.93% at the tracker when the
chip's rows miss the north 40 um of the straps. No top grid of
reasonable metal covers every phase of a 40 um grid, so the grid was
not changed. The integration notes now require the chip to land on
every strap in rows at most 30.5 um apart and at most 15.2 um from the
strap ends, which is exactly the feed of ``signoff/rse_top.toml``.
``make top-feed-points`` gives the same points from the placed top.

Not checked: the pitch change was not routed or checked for DRC, and no
feed was judged by ``signoff`` other than the present one.
