Design review
=============

The plan was reviewed against the requirements before design work
began, by working concrete cases through it. DR-1 to DR-14 come from
that review and DR-15 to DR-20 from a later reading of the plan. DR-21
and DR-22 were found in model checking and RTL design, and DR-23 to
DR-28 in layout, flat timing and the repair on the routed database. The
fix of each case is now in the specification.

The status column says whether the cover has run and what it showed. A
status refers to the RTL of commit ee97ab0, the testbench of commit
86c8a88 and ``make model`` of commit 4134eb2, unless it names a flow
commit or a run. The RTL was frozen at commit 988f716, which is the RTL
of every flow commit named here. Between the two, ``rtl/`` changed only
in ``rse_config.sv``, where the configuration address space is now
decoded as the ring request is captured, with the same cycle behaviour.
Every bench run passes on the frozen RTL in sign-off's bench check of
``make signoff`` on flow 6a10eb3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - DR-1
     - Two acknowledgments for one region back to back both read the
       count in A3 and write it in A4, so one decrement is lost and the
       fence never releases. A grant in the A3 cycle loses its increment
       and the fence releases early.
     - serious
     - The count is updated in place in A4 from its live value, minus
       one for the acknowledgment and plus one for a same-cycle grant,
       with zero detect on the new value.
     - Murphi model of the acknowledgment pipe; bench run ``acks``
       (back-to-back acknowledgments on one region, a grant in each
       cycle of the pipe).
     - covered: ``make model`` and bench ``acks`` pass
   * - DR-2
     - A set to a row reads in W3, the walker reads the same row in the
       free W4 cycle, the set writes the merged word in W5, and the
       walker's zero write then erases the new line.
     - serious
     - The walker reads a row only with no set for it in W3 to W5,
       clears the summary bit at its read, and zero-writes ahead of any
       W3 read. A later set waits for the zero write.
     - Murphi model of the bitmap pipeline; bench run ``walk_race``
       (a set to the row under walk at every offset).
     - covered: ``make model`` and bench ``walk_race`` pass
   * - DR-3
     - Credits returned at grant let the top keep granting while a flush
       port stalls, beyond any buffer.
     - serious
     - A credit covers the top's queue entry and the slice's command
       slot, and returns when the command leaves. Eight per slice.
     - Murphi stash protocol model; bench run ``fences`` (the flush
       port of slice 1 held low for 240 cycles in a dense walk at
       ``RATE`` 3).
     - covered: ``make model`` and bench ``fences`` pass
   * - DR-4
     - After a core reset an acknowledgment for an old tag frees the
       same tag granted again and releases a fence early.
     - serious
     - A core reset starts a quarantine. Acknowledgments are dropped and
       counted, and nothing is granted until a ring write or a 2048-cycle
       timer ends it.
     - Murphi stash protocol model with a reset; bench run
       ``reset_core``.
     - covered: ``make model`` and bench ``reset_core`` pass
   * - DR-5
     - The banks are not cleared by reset, so the first set to a row ORs
       in random bits and the walker flushes lines never written.
     - serious
     - The summary bit defines a row's content. A row with a clear
       summary bit is never read.
     - Bench reset runs; gate-level runs from random start states.
     - covered: bench ``random_start`` passes, and sign-off's gate-level
       runs of every bench test from three random start states and from
       all ones pass on the synthesized and routed netlists of both
       levels (``signoff run`` with ``--record``, slice of flow d1bcf71)
   * - DR-6
     - Re-issues bypass the rate limit, so up to four commands leave in
       a cycle.
     - minor
     - Re-issues pass the issue arbiter and take a token.
     - Bench run ``refusals`` at a low rate limit.
     - covered: bench ``refusals`` passes
   * - DR-7
     - The scan swap would turn the reset synchronizers' flops into scan
       flops without asynchronous clear.
     - minor
     - Those flops stay out of scan, and both resets are held inactive
       in shift.
     - Floorplan and scan check; scan shift simulation.
     - covered: ``make scan-shift`` traces all chains of the routed
       slice (8 chains) and of the routed top with the slices beneath it
       (12 chains). It finds only the clear flops of the reset
       synchronizers outside scan, and each chain shifts with 0 wrong
       bits (``make signoff`` on flow 6a10eb3, and before it from a
       clean checkout at b5a4ca1)
   * - DR-8
     - A refusal that rewrites the retry count in the tracker competes
       with the grant's write.
     - minor
     - Retry counts live in flops beside the busy vector. The tracker is
       written only at grant.
     - Bench run ``refusals`` during a dense walk.
     - covered: bench ``refusals`` passes
   * - DR-9
     - Two streams whose rows fall in one bank stall each other to one
       record in three cycles.
     - minor
     - The specification states the rate per stream.
     - Bench run ``conflicts`` against the reference model.
     - covered: bench ``conflicts`` passes
   * - DR-10
     - A registered ``l2_fl_ready`` halves the flush rate or sends a
       command twice. The same holds for ``fence_done_ready``.
     - serious
     - These ready inputs drive the load enable of their output
       registers directly.
     - Flush figure of the workload; bench checks that no command or
       release is sent twice.
     - covered: flush figure 1000 per 1000 cycles
   * - DR-11
     - Gated branches and a top balanced to an early abstract give more
       than 100 ps of skew.
     - serious (estimate)
     - Leaf-level gates, gated and free taps balanced before repair, the
       top balanced to the routed slices' Liberty, 50 ps per level.
     - Flat insertion and skew script on the routed design.
     - covered: ``make flat-timing`` on the routed top and slices of
       flow 6a10eb3 (``make signoff``) measures 513.8 ps of insertion
       against 600 ps and 83.5 ps of skew against 100 ps at func SS over
       21,863 flops and SRAMs. It measures 64.1 ps of clock slew against
       60 ps at a leaf buffer of the top. ``signoff`` clocks passes at
       TT on both levels (40.3 ps and 45.6 ps). The slice alone does not
       meet its share of 50 ps, because its late arrivals at SS spread
       over 66.9 ps in the final report of the flow
   * - DR-12
     - Tracker macros in a 20 um strip.
     - serious
     - Superseded by DR-17: the macros stand upright in a deeper strip.
     - First top placement and global route.
     - see DR-17
   * - DR-13
     - The top's mesh drop exceeds its share of the 2.5% limit.
     - serious (estimate)
     - 0.5% in a slice and 2.0% in the top, with the chip's feed points
       at most 40 um apart per rail. The feed is now every M9 strap in
       rows at most 30.5 um apart, because rows 40 um apart give about
       2.1% in the top (``runs/top_ir_feed.rst``).
     - ``signoff`` ir at both levels.
     - covered: ``signoff`` ir in ``make signoff`` on flow 6a10eb3 reads
       0.41% (2.9 mV) in the slice against 0.5%, and 1.49% on VDD and
       1.50% on VSS in the top against 2.0%, at the slices. These
       percentages are of the reference voltage in *Shiel-RSE
       specification*, Power, and in millivolts both levels are also
       inside their shares at SS. The chip's feed points were 21.6 um
       apart across and 30.5 um along the M9 straps. The trackers now
       stand under M9 strap pairs with twice the M5 straps. Before
       that, at b5a4ca1, the top dropped 3.16% at a tracker
   * - DR-14
     - The utilization measure and the halos were unstated.
     - minor
     - Defined in the specification (floorplan).
     - Floorplan check in CI.
     - covered: floorplan check in CI. ``make targets`` measured the
       routed slice of b5a4ca1 at 49.4%, below the 50% to 52% band, and
       the slice was resized to 114 x 121 um. At that size the routed
       slice of flow 6a10eb3 measures 51.4% (45.3% placed)
   * - DR-15
     - With all tags in flight and a flush port stalled, a queue of
       refused lines fills, and a full queue either drops a refusal or
       holds ``fab_ack_ready`` low, which can deadlock with the L2.
     - serious
     - No queue of lines. Refused tags are marked in a 256-bit vector
       and their lines are read again from the tracker in free read
       cycles. New grants to a slice wait while a refused tag of that
       slice waits (DR-21).
       ``fab_ack_ready`` never depends on re-issue.
     - Murphi stash protocol model; bench run ``refusals`` with a
       stalled flush port and all tags in flight.
     - covered: ``make model`` and bench ``refusals`` pass
   * - DR-16
     - A fence request can be accepted while the kernel's last write
       records still wait on an L2 write port, so the fence releases
       without them.
     - serious
     - The specification requires that ``fence_req_valid`` rises only
       after every record of the kernel has been accepted on all four
       write ports.
     - *Integration notes*; bench assertion on its fence driver.
     - covered: bench assertion on its fence driver
   * - DR-17
     - Tracker macros turned by 90 degrees put their gates across the
       fins, which the process cannot print.
     - serious
     - The trackers stand upright in a strip 58 um deep, with a 20 um
       lane under them for the nets that cross their columns. The die
       and the slice row are derived from that. The floorplan check
       rejects any turned macro.
     - Floorplan check in CI; first top placement.
     - covered: the floorplan check fails a turned bank. A first strip
       of 38 um did not converge in global routing, because the trackers
       block M1 to M4 over its depth and about 1,060 nets cross the
       column of each. In the 58 um strip the placed top routed globally
       with no overflow (run record *Top first route*), and all tops
       since have routed on it
   * - DR-18
     - An asynchronous reset assertion reaches synchronous logic untimed,
       so a ring request can cross with its address already cleared.
     - serious
     - Each reset synchronizer is followed by two ordinary flops of its
       domain, and only the second resets the logic.
     - Bench reset runs in each cycle of a ring transfer; timing of the
       reset flops in sign-off.
     - covered: bench reset runs pass. The reset flops are
       synchronous, so their paths are timed as ordinary setup and
       hold paths in sign-off's slack check, which passes in both modes
       at SS, TT and FF (slice of flow d1bcf71, ``signoff run`` with
       ``--record``)
   * - DR-19
     - The ring had no flow control, so a second request or a forwarded
       word arriving while the station is busy is lost.
     - serious
     - ``ring_in_ready`` and ``ring_out_ready`` added. The station stalls
       its input while it serves a request, and holds ready low in
       reset.
     - Bench run ``ring`` with back-to-back words and a stalled output.
     - covered: bench ``ring`` passes
   * - DR-20
     - A second fence request for a pending region merges with the first,
       so one release answers two requests.
     - serious
     - The second request waits in the port register until the first
       release is taken. One release per accepted request.
     - Murphi stash protocol model; bench run ``fences``.
     - covered: ``make model`` and bench ``fences`` pass
   * - DR-21
     - Found by model checking. With every grant stopped while any
       refused tag waits, one slice whose flush port is held low and
       whose re-issue slots are full stops the grants of all slices.
     - serious
     - Grants stop only to the slice that owns a waiting refused tag.
     - ``make model`` variant ``stash_protocol_grant_stop``; bench
       ``fences`` and ``refusals``.
     - covered: the variant fails as expected, both runs pass on RTL
       ee97ab0
   * - DR-22
     - Found while writing the RTL. A walker hold that stalls the record
       already in W3 deadlocks when that record is for the row that the
       walker waits on.
     - serious
     - After 16 cycles of waiting, no new record enters W3, and the
       record in W3 goes on.
     - ``make model`` variants ``bitmap_pipe_w3_stall`` and
       ``bitmap_pipe_no_hold``; bench ``walk_race`` walker hold case.
     - covered: both variants fail as expected, the run passes
   * - DR-23
     - Found in flat timing. A trunk net of the top's clock-gate tree (a
       BUFx12f driving a leaf buffer 77 um away) and the driver of the
       ``ring_clk`` port reach 64.1 ps of clock slew at SS, over the
       60 ps target. Sign-off judges clock slew at TT only.
     - serious
     - Each clock port gets a pin buffer, and upper clock nets are
       split by fanout as well as span. Clock slew at SS is reported
       on the tree's global routes and in the final stage.
     - ``reports/4_cts/clock_slew_global.txt``,
       ``reports/6_final/clock_slew.txt``, ``make flat-timing``
       (run record *Clock slew at SS*).
     - covered by measurement: in ``make signoff`` at 77a2e7a no clock
       pin is over 60 ps at SS (slice 45.0 ps and top 49.2 ps in their
       final stages, 49.2 ps in flat timing). The top needed a 50 um
       leaf split and a slice feed with shorter nets
   * - DR-24
     - OpenSTA 3.1.0 reads ``set_max_transition -clock_path 60`` but
       gives clock pins only the design's 100 ps data limit, so neither
       repair nor ``report_check_types`` aims at 60 ps.
     - serious
     - No form of the limit that this timer applies to clock pins alone
       was found (pins, nets and cells are refused, and ``-data_path``
       binds every data pin of the domain). Clock slew at SS is
       measured instead (DR-23).
     - ``make timing-rules-case`` on ``tests/cases/clock_slew.v``;
       ``make timing-rules``.
     - open: the case shows the behaviour, and ``make timing-rules``
       fails on the clock rule (listed in ``signoff/pending``)
   * - DR-25
     - Found in flat timing. Trunk segments of both levels lie below
       their layers, already in the global routes. The router lowers
       the layer range of a whole net when one edge finds no room on
       the trunk layers. The detailed router moves runs in gcell rows
       under a strap pair to M4, since the global router counts a track
       left there, and adds pin pieces of up to 2.2 um.
     - moderate
     - The pin stub rule is stated (a wire inside a pin grown by 1 um).
       ``make clock-wires`` reports the clock wire by layer and fails
       on any other trunk shape. The route stage of 8b8bc5c, which
       gave every trunk net a rule and blocked the tracks beside the
       slice's M5 and M6 straps for the global router, cut the slice's
       off-layer wire from 198.3 to 71.3 um but took four hours in the
       slice alone. It was set aside at cad7a92 (run record *Clock
       trunk layers*).
     - ``make clock-wires`` and its bad case ``make clock-wires-bad``.
     - open: ``make clock-wires`` fails at both levels in ``make
       signoff`` at 5aa215c (see ``signoff/pending``)
   * - DR-26
     - Found in flat timing. ``write_timing_model`` sets the derates
       aside while it times the inputs, so the slice's views held its
       setup and hold constraints underated, and the top read hold at
       the L2 write port about 20 ps better than flat timing at FF.
       Flat timing also counted the port budgets from a reference
       register moved by the registers of the slices.
     - serious
     - Each setup and hold constraint of a view is measured again with
       the derates in force and written into it. Flat timing picks the
       reference register with the slices' clocks stopped. The top's
       route stage repairs hold with a 25 ps margin, which covers its
       loss from the global routes to extraction and to flat timing,
       and a second round repairs the slew of its hold buffers.
     - ``make flat-timing`` against the run of the top (run records
       *Flat timing against the slice's views* and *Hold at the top's
       L2 write ports*); sign-off of the top on the new views.
     - covered: in ``make signoff`` at 77a2e7a the top ends ``SIGNOFF
       PASS`` with hold +6.8 ps at FF, and flat timing reads +5.6 ps in
       func mode and +5.2 ps in shift mode at FF
   * - DR-27
     - The clock arrival spread inside the slice was 66.9 ps against
       the 50 ps share per level, with flat skew at 83.5 ps.
     - moderate
     - The split of heavily loaded upper nets takes the slice's late
       tail out (41.6 ps on the global routes).
     - ``reports/6_final/clock_arrival.txt`` of the slice; ``make
       flat-timing``.
     - covered: in ``make signoff`` at 77a2e7a the slice's spread is
       42.1 ps at SS (sign-off skew 38.0 ps) and flat skew 54.1 ps,
       inside the 50 ps share and the 100 ps target
   * - DR-28
     - The repair stage on the routed database crashed in incremental
       detailed routing, so the last slew misses of the top stayed.
     - serious
     - The routed wires are set aside during extraction, and only nets
       whose pins or cells changed are routed again on their guides.
       With nothing to repair the stage copies its input.
     - ``make slice-eco`` and ``make top-eco`` in ``make signoff``
       (run record *Repair on the routed database*).
     - covered: in ``make signoff`` at 77a2e7a the stage, routing with
       the clock nets' spacing rule off, cleared two slew pins at each
       level with no routing violation (slice hold +5.6 ps, top setup
       +15.9 ps after it). At bc6dbfe its hold repair of the top was not
       routed clean and it kept its input, as designed
