Repairs of the arbiter, re-issue, constraints and IR feed
=========================================================

Two RTL defects of the top and three checks that were weaker than the
documents claimed were repaired in one layout run of both levels.

RTL
---

The round-robin index of the issue arbiter was a signed two-bit cast
of an ``int`` sum, so that under IEEE 1800-2017 slices 2 and 3 read as
indices -2 and -1, outside ``eligible[3:0]``. Verilator and the Yosys
netlist read the index as unsigned, so only a simulator that follows
the standard showed it. The four-state run now also runs a fence walk
in every slice on the RTL under Icarus. On the old RTL it failed::

    RESET-X FAIL: walk: slices 2 3 sent no flush command; walk: no
    fence_done within 550 cycles of the fence request (limit 55)

With the unsigned index (7289db6) the fence is released 47 cycles
after its request. The only other signed operand of a shift amount,
in ``rse_reissue``, is unsigned too.

Re-issue read the tracker only in a cycle in which the acknowledgment
pipe left its one read port free, so a steady stream of answers held a
refused tag back. Each row of both tracker macros now also holds
``{slice, region}`` of the two tags that share it, written under the
write mask at grant, so that re-issue reads the line from one macro
and the acknowledgment pipe the fields from the other in every cycle.
The ``refusals`` run of the testbench times every re-issue against the
rule of *Interface*, Flush path (14 cycles, and 6 more for each other
refused tag that waits meanwhile):

.. list-table::
   :header-rows: 1

   * - Case
     - Old RTL (cad7a92)
     - New RTL (6c6a675)
     - Limit
   * - A: refusal while 240 held answers stream back
     - 248 cycles
     - 14 cycles
     - 14
   * - B: three refusals beside a 2,000-line dense walk
     - 1,787, 1,788 and 1,796 cycles
     - 14, 15 and 22 cycles
     - 26 each

Top synthesis gives 19,444 standard cells against 19,482 at 988f716,
with two more flops for the registered macro and slot selects (4,297).

Constraints
-----------

The two address-space flags of the ring capture were missing from the
held words of the crossing, so they were timed as synchronous paths
with a hold check. Shift held ``scan_en`` at 1 by case analysis, so its
tree was timed in no mode. ``make exception-paths`` (new) times both on
the routed finals and fails on a missing path, a miss or a hold check
on a held word. Its bad case, with the flags dropped from the held
words, must fail.

The first shift constraints of the top gave ``scan_en`` an input delay
on both clocks. On the routed top the one counted from ``ring_clk``,
whose tree is about 220 ps shorter, failed hold at the core registers::

    exception: scan_en setup slack 5030.6 ps at SS, hold slack -105.8 ps at FF
    exception: FAIL scan_en misses in shift

Counted from ``clk`` alone (5aa215c) it meets both checks, and the ring
chain's enables meet them from ``clk`` as well.

IR feed
-------

The integration notes now require exactly the feed that the top's IR
drop was analysed with (``top_ir_feed.rst``).

Layout
------

The slice was built by ``make slice-gds slice-views`` from a clean
clone at cad7a92, with the route stage of 77a2e7a, in 83 minutes
(detailed route 60 minutes). Its final stage read setup +16.0 ps and
hold +5.7 ps, as at 77a2e7a. The top followed by ``make top-gds`` in
the same clone at a075d5a. Its repair stage on the routed database
found 12 pins over the 100 ps data slew limit (worst 107.5 ps, on the
configuration response nets) and, at its 20% slew margin, buffered 49
nets. A new cell left a scan input without an access point, and the
route after clearing around it left 20 shorts on M2::

    flow: wires of 180 nets around u_tag_allocator.retry\[285\]$_SDFFE_PP0P_/SI taken off, since the pin had no access point
    flow: the repair left 20 routing violations, so 5_eco.odb is the input database unchanged with 12 misses

At a 5% margin (ccf020b) the repair changed 15 nets and routed clean::

    flow: after, 0 pins over the slew limit (worst 94.56 ps), 0 over capacitance, 0 over fanout, setup SS 23.9 ps, FF 337.3 ps, hold SS 37.6 ps, FF 15.3 ps
    flow: repaired in 1037 s, 0 misses and 0 routing violations left

``make signoff`` at 5aa215c then found every layout stage up to date by
content and ran ``signoff`` on both levels and the project's scripts.
