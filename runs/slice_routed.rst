Slice routed and signed off in full
===================================

The slice of RTL 988f716 at 114 x 124 um (flow 22b7343) is the first to
reach a routed database and GDS. Its clock tree used the kit's HB delay
cells for hold repair: 1,544 of the 1,552 hold buffers are
``HB4xp67``, where the first tree had about 2,600 ``BUFx2``, and the
utilization after the tree came to 50.9% (4,983 um2 of cells) by the
specification's measure.

Detailed routing took 2 h 40 min on 8 threads (the first pass 27 min
with 14,024 violations, then 3,360, 2,849, 122 and 0) in up to 16 GB.
Filler placement then stopped::

    [ERROR DPL-0050] No fillers found for LVTN.

Each threshold voltage's implant needs fillers of its own, and only the
RVT fillers were given. Fill is now a stage of its own after routing,
with the fillers of all three threshold voltages, so that a fault there
no longer costs the route. The detailed route's database was kept and
filled by the new stage. Since the route stage's script and settings
changed after it had run (per-layer reductions, fill taken out), this
build's slice stages were carried on with ``make -o`` for the stages
before fill. A rebuild from the committed flow routes with the new
reductions.

``signoff run signoff/rse_slice.toml`` in full on that database
(report ``build/signoff-slice/report.json``) passed 24 checks, LVS,
equivalence, DRC, grid, IR drop, crossings, clocks, coverage and
mutants among them, and failed four:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -11.3 ps at func SS, 3 of 9,409 endpoints (TNS -17.8 ps);
       hold +1.4 ps at FF, +21.2 ps at SS
     - bank lock row to a summary clock gate's enable, after routing
   * - electrical
     - 1,318 pins over the 100 ps data slew at SS, worst 315.7 ps
     - none at the clock tree stage; the routed wires are longer than
       the estimates that repair used, and routing repairs nothing
   * - gatesim
     - ``random_start`` failed on the synthesized and final netlists
     - the bench kept a ring valid sampled while the reset was still on
       its way to the station's output; the bench no longer takes a
       handshake as pending across the ring reset, and the rerun of
       ``--only gatesim`` passed 22 of 22
   * - record
     - no row in ``runs/signoff.csv``
     - the run was made without ``--record``

A second full run with ``--record`` on the same database, after the
bench fix, passed 25 checks (gatesim 22 of 22 among them) and left
slack and electrical open on the pending list. It wrote the slice's
figures into ``runs/signoff.csv``, which ``signoff`` generates and which
is committed as it wrote it. Its only failure was the pending row for
the missing record, which that run itself settled, so the row is gone.

Other figures of the first run: clock latency 279.9 ps and skew 43.9 ps at
SS, clock slew 44.8 ps, IR drop 0.39% (2.7 mV, limit 0.5%), power
29.2 mW with 26.2 mW in the banks, 0 DRC violations beyond the 17,215
markers of the rules that stock blocks break too, line and branch
coverage 100%, mutants 93.3% (control 85.0%). The figures that touch
the banks rest on their typical-only timing view and are estimates.

The project's own checks on the routed slice: ``make scan-shift-slice``
passed (8 chains, 0 wrong bits); ``make targets-slice`` measured 3.6%
SLVT and 50.9% utilization and failed the trunk layers, with 231 um of
trunk wire on M2 to M4 beyond the pin stubs.

Repair on the routed database
-----------------------------

The ``slice-eco`` stage (``flow/scripts/eco.tcl``) extracts the routed
slice, repairs slew and setup on it, and routes the changed nets again
(``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route``). On flow 22b7343 the repair inserted 179 buffers in
175 nets and resized 19 cells, and it found the three setup endpoints::

    flow: before the repair worst slack max -11.35, worst slack min 1.38, 1318 slew violations
    [INFO RSZ-0038] Inserted 179 buffers in 175 nets.

Left free, the legalizer moved enough neighbours that 2,672 nets lost
their wires, and the incremental global route had not ended after 35
minutes, so the run was stopped. With the untouched cells locked, 212
nets were routed again, but the detailed router then reported::

    Completing 30% with 423824 violations.

and was stopped, since a patch of 212 nets cannot cause that many. The
likely cause is that the database read from disk carries the detailed
wires but no global route guides for the untouched nets, which the
router then treats as unguided. The final stage therefore still takes
the filled database without the repair, and the slice's slack and slew
misses stand. The next attempt writes the guides with the routed
database, or repairs before detailed routing on the global routes'
parasitics with the margins that the routed figures call for.
