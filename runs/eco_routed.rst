Repair on the routed database
=============================

The repair stage (``flow/scripts/eco.tcl``, ``make slice-eco`` and
``make top-eco``) runs between fill and the final stage at both levels.
Its first form extracted the routed database, repaired it, and routed
the changed nets incrementally. On the slice of 66973c5 the detailed
router then found the whole block in violation (417,974 violations
halfway through its first pass) and stopped with a segmentation fault
after ``checkConnectivity break, net rei_line[3]``. A full reroute in a
scratch copy left 21 slew pins, setup -5.3 ps and hold -21.1 ps.

Cause
-----

``extract_parasitics`` rewrites every routed wire in path order and
drops the router's patch rectangles. A DEF written from the slice after
extraction differs from one written before it on about 878,000 lines.
The incremental route therefore started from damaged wires.

The global-route guides are kept in the database in this OpenROAD
(every one of the slice's 33,358 nets and 32,630 of the top's routed
nets hold guides in ``5_fill.odb``), so no guide file is needed.

Fix
---

Each net's routed wire is set aside during extraction, and the net
gets a copy to extract. The routed wires go back afterwards, and a DEF
written then is identical to the input's. When no pin is over a slew,
capacitance or fanout limit and setup and hold are met at SS and FF,
the stage copies its input unchanged. Otherwise it repairs on the
extracted parasitics over Steiner estimates (without the estimates the
new nets counted no wire, and the repair left BUFx2 cells driving 63 um
and 11 slew misses of up to 136 ps), legalizes only the new and resized
cells, takes the wires off the nets whose pins or cells changed, and
routes them again on their guides. A swap of threshold voltage keeps
its wires, since the three flavours share every pin shape.

Runs
----

Both runs used the committed settings (``ECO_SLEW_MARGIN=20``,
``ECO_SETUP_MARGIN=10``, ``ECO_HOLD_MARGIN=5``) on three threads, in a
scratch folder.

.. list-table::
   :header-rows: 1

   * - Database
     - Slew pins
     - Worst slew (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Routing violations
   * - top of 6a10eb3, before
     - 20
     - 112.9
     - 17.6
     - 4.6
     - 0
   * - top of 6a10eb3, after
     - 0
     - 85.4
     - 3.4
     - 4.1
     - 0
   * - slice of d1bcf71
     - 0
     - 96.3
     - 15.2
     - 2.7
     - copied unchanged

On the top the repair resized 17 cells, put 162 buffers on 99 nets and
2 hold buffers, and legalized 181 cells (largest move 8.9 um). 310 nets
changed, 146 lost their wires, and the detailed router cleared 1,312
violations to none in four passes (20 min). The stage took 27.7 minutes
and 17.4 GB. Setup fell from 17.6 to 3.4 ps through a new slew buffer
(50 ps) on the ``lookup_tag[0]`` to ``u_ack_pipe.a3_retry[1]`` path.
The slice run printed that nothing was to be repaired, in 61 s.

In ``make signoff``
-------------------

The run of ``make signoff`` in a clean checkout of 2cb06d1 routed the
slice with its new clock tree to 2 pins over the data slew (worst
104.3 ps), setup +16.2 ps and hold +2.9 ps at FF. The repair stage took
both slew pins away (worst 91.3 ps, setup +15.3 ps, hold +5.9 ps at
FF), but its detailed route stopped in its third pass with::

  [ERROR DRT-1231] Pin u_commands.command_line\[181\]$_DFF_P_/D does not have access point

The pin's net was one that the repair had made. The stage now catches
the error and routes again after taking the wires off the nets around
the named pin (87e15b3, then every net of the cells within 2 um). In
the restarted run the second attempt routed through, but the router
stopped with 602 violations left: 474 on M2 and 103 on M1, 566 of them
metal spacing between clock nets that carry the tree's double-spacing
rule and VSS or neighbouring cells. The top, whose clock nets have no
spacing rule, routed clean in the scratch run. The stage reported the violations and exited normally, and the run was
stopped during the top's layout. The stage now keeps its input
database when the repair is not routed clean, and says so; that path
and the retry around the named pin's cells have not run.

Not run: sign-off, the final stage and the DRC deck on the repaired
top of the scratch run, where the router's own count is the only
routing figure. When timing or slew misses remain after one round, the
stage reports them and exits normally, and sign-off judges the result.

Spacing violations on the kept clock wires
------------------------------------------

The 602 violations were spread over the whole slice, on 430
nets (343 of them clock nets), most of which the repair had not touched (it changed 222
nets and took the wires off 115). The count stayed at 602 in every
pass, so the router did not regard those wires as its own to move. It
judges the kept clock wires beside their pins against the tree's
double spacing, while the full route that made them was clean, so the
doubled rule is applied differently in the two modes. The stage now
takes the rule off the clock nets before its detailed route and puts it
back afterwards. A clock net that the repair changes is then routed at
the normal spacing.

The stage of e64abe6, on the filled slice database of that run
(``5_fill.odb``, settings of its ``5_eco.inputs``, four threads, in a
scratch folder):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pins over the data slew
     - 2 (104.3 ps)
     - 0 (93.0 ps)
   * - setup SS, hold FF
     - +16.2 ps, +2.9 ps
     - +16.0 ps, +5.8 ps
   * - routing violations
     - 0
     - 0
   * - stage time
     - 
     - 1,079 s

The spacing rule came off 395 clock nets for the route. The retry
around a pin without an access point was not needed in this run.

Hold margin on the top
----------------------

In ``make signoff`` at bc6dbfe the stage counts slack under its margin
(10 ps setup, 5 ps hold) as a miss. The top read hold +1.1 ps at FF,
so the stage repaired it. Its detailed route stopped twice on a pin
without an access point (``u_issue_arbiter.gen_queue[1].u_queue.entry[271]``
and ``u_tag_allocator.busy[61]``), took the wires off 244 and 271 nets
around them, and then left 63 violations. The stage kept its input, as
it should, and said so::

  flow: the repair left 63 routing violations, so 5_eco.odb is the input database unchanged with 1 misses

The retry and the fallback ran here for the first time. The hold at
the L2 write data ports in shift mode at FF therefore stays open
(``signoff/pending``, ``flat_timing``).
