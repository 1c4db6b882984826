Verification
============

The top-level testbench (``tb/rse_tb.sv``, module ``rse_tb``) drives
the ports of ``rse_top`` by the rules of *Interface* and checks all
outputs against a scoreboard built from the same rules. Because it does
not look inside the design, it runs unchanged on the RTL and on
netlists. The slices are tested in place, as ``dut.u_slice_0`` to
``dut.u_slice_3``. The reference model (``model/rse_model.py``)
computes the figures that depend on cycle timing or on the order of
lines, and writes them to ``tests/cases/``, where the bench reads them
with ``$readmemh``.

Running the bench
-----------------

Regenerate the expected figures whenever you change the model or its
region table, and commit them with it:

.. code-block:: sh

   python3 model/rse_model.py --cases tests/cases

The unit tests of the model take a moment:

.. code-block:: sh

   python3 -m unittest discover -s model/tests

Sign-off builds the bench with Verilator and runs each entry of the
plusargs in the design description. This is the run that counts:

.. code-block:: sh

   signoff run signoff/rse_top.toml --only lock,design,bench --out build/<area>/signoff-bench

To run one test by hand, build the same file list and call the binary
from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module rse_tb \
     $(python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"]))') \
     tb/rse_tb.sv --Mdir /tmp/<area>/obj -o vtb -j 4
   /tmp/<area>/obj/vtb +test=walk_race +period_ns=1.111

``+trace`` prints each fence request and release. ``+seed=N`` changes
the random sequence that the bench uses in all runs for reset phases,
gaps, latencies and refusals. Each run prints its progress with the
cycle count and ends in ``BENCH PASS`` or ``BENCH FAIL``. A watchdog of
400,000 cycles, a limit of 20 errors and a time-out on each wait stop a
run that hangs.

At first the bench was compiled as one process. The simulator inlined
all tasks and unrolled all constant loops, which gave a single C++
function of 680,000 lines. Keep the structure that fixed this:

* each run is a separate ``initial`` process,
* the tasks that wait are a few lines each,
* ring accesses are queued and then synchronized on the last one,
* loops that contain waits run to a variable bound.

How the bench drives the ports
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Ports
     - Bench behaviour
   * - ``clk``, ``ring_clk``
     - ``clk`` at ``+period_ns`` (1.111 ns). ``ring_clk`` at 10 ns with
       an offset of 0.37 ns, because the two are asynchronous.
   * - ``rst_n``, ``ring_rst_n``
     - Low from time 0 (60 ns, or the minimum lengths of 50 ns and
       40 ns in ``random_start``), and asserted and released at an
       arbitrary phase in the reset runs.
   * - ``l2_wr_*``
     - One queue of records per slice. A record stays on the port until
       it is taken, also across a reset. Gaps can be inserted at random.
   * - ``l2_fl_*``
     - ``l2_fl_ready`` is high, random, or held low per slice.
   * - ``fab_ack_*``
     - A fabric model answers each flush command once, after a latency
       drawn per command. Refusals are chosen by line offset (from
       ``tests/cases/refusals.hex``) or by a hash of the line. The model
       can hold all answers and release them in bursts. After a core
       reset it delivers the answers it still owes, which must be
       dropped.
   * - ``fence_*``
     - A queue of requests. ``fence_done_ready`` is high, random or held
       low.
   * - ``ring_*``
     - The bench is the previous and the next station. Each word sent
       has an expected place in the output stream. ``ring_out_ready`` is
       high, random or held low.
   * - ``scan_*``
     - ``scan_en`` and ``scan_in`` are held at 0. ``scan_out`` is not
       checked, because the flow stitches it.

Checks made in each run
-----------------------

The scoreboard follows each line of each slice through the walks of its
region. A record accepted before a fence request is taken must be
flushed by that walk. A record accepted while the walk runs must be
flushed by that walk or by the next. A record accepted after the walk
flushed its line stays for the next walk. The bench fails a run when:

#. a line is flushed that was not written since the last core reset, or
   is flushed twice in one walk, or outside a walk of its region;
#. a walk ends (``fence_done``) with a line still due to it;
#. the lines of one walk leave a slice out of ascending order;
#. a flush command carries a tag that is still in flight, or a
   re-issue carries another line or goes to another slice than the
   refused command;
#. ``fence_done`` comes for a region with no request waiting, or while
   a flush command of its walk has not been acknowledged as stashed or
   abandoned, or a request ends the run unanswered;
#. ``fence_req_ready`` is high in a later cycle while a second request
   for a pending region waits in the port register;
#. ``l2_fl_valid``, ``fence_done_valid`` or ``ring_out_valid`` drops,
   or its payload changes, before the transfer;
#. a port is ready or valid while its domain is in reset (after 10
   ``clk`` or 4 ``ring_clk`` edges for the reset to arrive), is not
   ready within 16 cycles of its reset pin rising, or ``fab_ack_ready``
   is low outside reset;
#. a ring word outside the window, or a response, does not leave
   unchanged and in order, or a request is not replaced in place by its
   response, or an error response carries data;
#. a flush command leaves during the quarantine;
#. a slice sends more than its 8 granted commands while one of its
   refused tags waits for its re-issue;
#. a register reads other than the bench expects (reset values from
   ``tests/cases/registers.hex``, written values, and the counters that
   the bench keeps of stale acknowledgments, refusals, abandons, the
   last refusal code and no-hit records per slice).

The fence driver of the bench also fails the run if it raises
``fence_req_valid`` while a record of that region's kernel still waits
on any write port (DR-16 in *Design review*).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 55 20 12

   * - Run
     - What it does
     - Covers
     - Time (s)
   * - ``workload``
     - Dense phase, one stream per slice, for 1000 cycles
       (``FIGURE write_permille``). Dense walk of 1500 lines in slice 0
       with its port ready, ``RATE`` 0 and answers after 24 cycles
       (``FIGURE flush_permille``), with the release timed against the
       last answer. Then walks in slices 1 to 3 while slice 0 writes,
       the ring reads and 1% of lines are refused once. This run gives
       the activity for power.
     - DR-10; Throughput
     - 0.7
   * - ``conflicts``
     - Five record sequences from the model (two streams in one bank,
       streams whose rows part and meet, one dense stream, back-to-back
       sets on one line and word, and three rows of one bank in turn).
       Walks of regions 4 and 5 against the flush lists of the model.
       Region match with overlapping entries, stream and limit misses,
       a disabled entry, an entry with limit under base, the last
       bitmap word, and the no-hit counter.
     - DR-9; Write path; Where requests meet
     - 0.7
   * - ``walk_race``
     - A set into the row under walk at offsets 0 to 47 cycles after
       the fence, with sets to a set bit, to another row of the bank and
       to another slice. The DR-2 case of the specification's model
       checking (line A set before the walk, B into its word and C into
       a clean word of its bank) at offsets 0 to 15. In the walker hold
       case, records alternate between the word under walk and a row of
       bank 0, and the walk must end while they still arrive. Dense rows
       with sets at offsets 0 to 69 into the word being emitted, the
       words around it and a clean word. A walk in the banks of a dense
       stream, which must end while the stream still runs. A walk of
       eight rows of each bank while a stream sets one other row of the
       same bank in each cycle. The records of that stream join W4 or
       take W5's word. No stall rule applies to them, and
       ``l2_wr_ready`` must stay high throughout the walk.
     - DR-2; walker wait rule of Model checking
     - 1.1
   * - ``fences``
     - Fences on three regions with answers held (``FENCE_PENDING``).
       A second request for a pending region, back to back and 30
       cycles later, with another request behind it. Slice 1's flush
       port low for 240 cycles in a dense walk at ``RATE`` 3. Then 8
       tags are busy, the other slices finish, and slice 1 sends at most
       21 commands in the 40 cycles after. Empty walks,
       ``fence_done_ready`` held low, and random flush readiness. The
       grant-stop case of the model checking, with three refused
       commands of slice 0 behind its stalled port while slice 1 must go
       on being granted.
     - DR-3, DR-20; Fences
     - 0.5
   * - ``refusals``
     - Refusals at ``RATE`` 7 (at most 10 commands in any 64 cycles),
       exact token spacing at ``RATE`` 1 and 3, one line in 16 refused
       in a dense walk at ``RATE`` 0 (grant rate), and retries run out
       (8 abandons). All 256 tags in flight with refusals while slice
       3's port is stalled. The other slices go on being granted and
       their refused tags are re-issued, and no slice sends more than
       its 8 granted commands while one of its refused tags waits.
       All 256 tags in flight again, with tags 8 to 11 of each group of
       16 refused while slice 1's port is stalled. Its waiting tags then
       sit right below those of other slices, and the other slices must
       finish and leave no refused tag behind. A stash answer for a
       refused tag of slice 2, 1 to 12 cycles after the refusal, frees
       the tag whether or not its re-issue has left (a re-issue that
       has left is answered as stale). Slice 2 must go on being granted
       after each one. Two cases time every re-issue: a refusal of
       slice 2 answered while 240 held answers of slice 1 come back one
       per cycle with no grants, and three refusals of slice 2 beside a
       dense walk of 2,000 lines in slice 1 whose answers follow each
       command by 2 cycles.
     - DR-6, DR-8, DR-15; acknowledgment table
     - 0.7
   * - ``acks``
     - Acknowledgments for free tags with grants disabled, duplicates
       after the tags were freed, bursts of 1 to 5 answers on one region
       while grants go on at ``RATE`` 0 to 4, pairs at offsets 0 to 3
       after each command, the DR-1 case of the model checking (two
       answers back to back while a third tag is granted, at RATE 1 to
       3 and offsets 0 to 3), the release within five cycles after
       answers back to back and after a single last answer, and all 256
       tags in flight.
     - DR-1 and its Murphi counterexample; Fences
     - 0.6
   * - ``ring``
     - Reset values, all window addresses with no register (read and
       write), each read-write register written and then read back,
       ``CTRL`` and the counters, writes to each read-only register
       (done, no effect), 48 words back to back with
       ``ring_out_ready`` random and then low for 40 cycles,
       ``l2_wr_ready`` around configuration writes, and configuration
       writes during traffic and during a walk.
     - DR-19; Register ring; Registers
     - 4.2
   * - ``reset_core``
     - Core reset of 50 ns in mid-traffic with 40 or more answers owed.
       The answers are dropped and counted, a fence and a record held on
       their ports are taken in the first ready cycle, and nothing is
       granted in the quarantine until ``CTRL[1]`` is written. A second
       reset whose quarantine ends by its timer (first command 2048 to
       2148 cycles after ``rst_n`` rises). Resets during a slice
       register access and as a ring write arrives.
     - DR-4; Resets
     - 0.6
   * - ``reset_ring``
     - Ring reset of 40 ns in mid-traffic. A ring reset at 45 offsets
       (2.5 ns apart) across a slice register write, with words passing
       through and ``ring_out_ready`` low. A core reset at 30 offsets
       (3.3 ns apart) across a ``RATE`` write and across a read of a
       slice counter. Both resets together for 50 ns in mid-traffic.
     - DR-18; Resets
     - 1.8
   * - ``random_start``
     - Random start state (``+verilator+rand+reset+2``), both resets at
       their minimum from time 0, sparse lines and a fence on each
       region. Then lines written before a core reset that must not be
       flushed, new lines in the same words, and the minimum resets
       alone and together. Then one entry per slice over the whole
       bitmap, with a line in each of the 1024 words walked, and lines
       in each word before a core reset that must not be flushed.
     - DR-5; Resets
     - 1.6
   * - ``mixed``
     - 6000 cycles of random records (with misses), fences, refusals
       and abandons, flush, fence and ring backpressure and ring reads.
     - all of the above at once
     - 0.7

The times are from one run on this machine. All eleven runs take about
13 s, and the build takes about 30 s.

Expected figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``regions.hex``
     - The region table that every run programs from, per slice and
       entry. The line bits 12 to 19 of the bases vary, so that every
       bit of the tracker carries both values.
   * - ``registers.hex``
     - Every register's address, kind, writable bits and reset value.
   * - ``unmapped.hex``
     - Window addresses that decode to no register.
   * - ``conflicts.hex``
     - The record sequences of ``conflicts``, each with the span of its
       W3 cycles, and the flush list of each slice for the walks of
       regions 4 and 5.
   * - ``refusals.hex``
     - Refusals per line offset of entry 13, and the refusal and
       abandon counts of each phase of ``refusals``.

The model is a transaction model. Two parts are cycle-approximate. The
W3 schedule applies the bank rule (another row of a bank at least three
cycles later, the same row at once) with no walker running. The bench
measures the span from the first to the last accepted record, which is
shorter than the W3 span by the records that the skid buffer and W0 to
W2 hold. The tolerance is 6 cycles plus 2% of the model's span, rounded
down. That is 13 cycles for the stalling sequences of 381 and 357
cycles and 20 cycles for the one of 705 cycles, so the measured span of
each, 10 cycles shorter, passes. The sequences without stalls came out
equal. The issue schedule folds the delays between grant, command and
acknowledgment into one latency, and only its counts are used.

Bounds that the bench derives itself:

* At ``RATE`` ``k``, consecutive commands are at least ``k+1`` cycles
  apart, with at most two longer gaps in a walk. At ``RATE`` 7 there are
  at most ``64/(k+1) + 2`` commands in any 64 cycles.
* With a stalled flush port at ``RATE`` 3, at most 8 + 2 + 40/4 + 1 = 21
  and at least 8 commands leave in the 40 cycles after the port opens.
* With refusals, the grant rate is at least ``1000 n / (n + r (L + 24))``
  per 1000 cycles for ``n`` commands, ``r`` refusals and answer latency
  ``L``. This allows 24 cycles of re-issue delay per refusal beyond the
  latency of the answer.
* The release follows at most 5 cycles after the last acknowledgment.
  This is checked when all lines of the walk have been flushed, no other
  region has a fence pending and ``fence_done_ready`` is high. A slice
  walks one region at a time, and another walk can hold this one back.
* ``l2_wr_ready`` is low for at most two cycles per configuration write
  to a slice that takes a dense stream.
* A stream into one row does not stall while the walker reads other
  rows of the same bank, because *Interface* lists only bank conflicts
  and the row under the walker as causes of a stall.
* While the flush port of one slice is stalled, the other slices finish
  their lines within 3000 cycles and leave no refused tag waiting.
* A re-issue leaves at most 14 cycles after its refusal, plus 6 for
  each other refused tag that waits at any time during its wait
  (*Interface*, Flush path). The bench prints each wait and the
  longest of each case (``FIGURE reissue_wait_answers`` and
  ``FIGURE reissue_wait_traffic``).

Results
-------

These are the results of ``signoff run ... --only
lock,design,bench,coverage,mutants`` at both levels in the CI run of a
clean clone at a075d5a. Gate-level runs and power are
not part of these runs. They are part of the full run of each level
(see the run table, *Runs*).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - all 11 runs pass, 120 s with the build on a loaded machine
   * - ``bench_write_permille``
     - 1000 (limit 950)
   * - ``bench_flush_permille``
     - 1000 (limit 900)
   * - ``bench_reissue_wait_answers``
     - 14 cycles (limit 14)
   * - ``bench_reissue_wait_traffic``
     - 22 cycles (limit 26)
   * - mutants of the top, all modules
     - 28 of 30 caught (bar 26)
   * - mutants of the top, control logic
     - 18 of 20 caught (bar 14)
   * - mutants of the slice, all modules
     - 29 of 30 caught (bar 26)
   * - mutants of the slice, control logic
     - 19 of 20 caught (bar 14)
   * - line coverage, top
     - 99.6% (1074 of 1078)
   * - branch coverage, top
     - 99.5% (397 of 399)
   * - line and branch coverage, slice
     - 100% (393 lines, 123 branches)

The lines and branches not reached are the default arms of two state
machines (re-issue search and ring station), which no input reaches.

The first full sign-off run of the slice (flow 22b7343) failed the
``random_start`` run on the synthesized and routed netlists of the
slice, with random initial values. The ring monitor had kept a
``ring_out_valid`` sampled while the ring reset was still on its way to
the station's output, where the interface allows any value. It then
reported the word as dropped when the reset pin rose. The monitor now
treats no handshake as pending across a ring reset, and the second run
passed all 22 gate-level runs of the slice.

None of the surviving mutants changes what a port shows. The first four
in the table are from the draw of the top and the last two from the draw
of the slice.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - Slice configuration response valid not cleared by reset
       (``u_slice_0``)
     - Only the reset of ``cfg_rsp_valid`` is lost, and the other state
       of the access still resets. A response can then leave only in
       the slice's first reset cycle, from an access still open. The top
       enters reset three cycles before its slices and holds its
       response register and access sequence cleared, so it takes
       nothing from a slice in that cycle. This holds for all resets of
       the minimum length or longer.
   * - Skid buffer occupancy compare in the write port (``u_slice_2``)
     - Bit 0 of the backlog held at 1 turns ``backlog == 1`` into
       ``backlog <= 1``. The added case, a backlog of zero, already
       raises ``ready_next`` through the first term, and the function is
       unchanged.
   * - Ring station ``input_ready_seen`` not cleared by the ring reset
     - The station's reset lasts at least two ``ring_clk`` edges,
       because its synchronizer releases on the second edge and two
       flops follow. The mutant differs only at the first edge, where it
       copies ``ring_in_ready``. At the second edge it reads 0 again and
       the slot valid bits and ``ring_in_ready`` are cleared. The only
       trace is a write of a slot word, which the next accepted word
       overwrites before anything reads it.
   * - Re-issue search group loaded in every state
     - The search group, its one-hot form and its above flag are used
       only in ``FIND_TAG``, which is entered only from ``FIND_GROUP``.
       The value loaded at the edge that leaves ``FIND_GROUP`` is the
       one used in either case.
   * - Slice draw: the walk-done state constant
     - The constant only sets the region that the walker reports while
       ``walk_done_valid`` is low. The register is loaded with the right
       region whenever valid rises, and the fence control reads it only
       with valid, so no port of the top shows the change.
   * - Slice draw: the bank enable held by a zero write (bank 0)
     - The bank is then read in idle cycles as well. The read data is
       taken only in the cycle after a real set or walker read, and
       only the pins of the bank change.

Three survivors of the top's draw are caught by tests drawn from
*Interface*:

* The walker's row lock applied to every row of the bank stalls W3 for
  any record of a bank with a zero write pending, including records that
  join W4 or take W5's word. The ``walk_race`` stream into one row beside
  a walk of the other rows of that bank then stalls 16 cycles per walk,
  where no stall is allowed.
* One bit of the re-issue search's constant 11 inverted makes the search
  skip place 11 of a group after places 9 and 10. A waiting tag of a
  stalled slice at place 9 or 10 then hides place 11 of another slice
  for as long as the stall lasts. The ``refusals`` case that refuses
  places 8 to 11 with slice 1 stalled leaves refused tags of slice 3
  waiting past 3000 cycles.
* The candidate's marked flag stuck at 1 re-issues a tag that a stash
  answer freed while it was the candidate. Its slice's count of waiting
  tags then falls twice and grants to that slice stop for good, which
  the stash answers at 1 to 12 cycles after a refusal show as a walk of
  slice 2 that is never granted.

Three survivors of the slice's draw were caught earlier by two changes
to the tests. The ``conflicts`` run moved all entries of slice 0 up by
0xfc0 lines, which sets base bits 6 to 11 that no base of the region
file had set. The ``walk_race`` run walked words holding two adjacent
lines, and timed a walk of one bank beside a record stream into the
other three. The three mutants were one bit of the base priority pick,
the several-bits tree of the walker, and the W3 bank claim. The last
held the walker off bank 2 for 140 cycles against 21 alone.

Scan shift simulation
---------------------

``make scan-shift`` checks all scan chains of the final slice and top
netlists, with the top simulated together with the slice netlist
beneath it. ``scripts/scan_shift.py`` traces each chain from
``scan_out`` back to ``scan_in`` and prints its length, its inversion
parity and its clock. SDFH cells have only QN, and each flop inverts.
The script also checks the following:

* each scan flop is on exactly one chain and takes SE from ``scan_en``,
* no chain mixes clocks or ends on the first stage of a synchronizer,
* the only flops outside scan are the clear flops of the reset
  synchronizers (DR-7).

Icarus then shifts a pseudo-random pattern, 256 bits longer than the
longest chain, into each chain, with ``scan_en`` and both resets held
high and both clocks at 10 ns. Each output must show the pattern after
exactly the traced length, with the traced parity and no unknown bit.
The cell models are written at run time from the kit's Liberty with zero
delay. The run therefore shows connectivity and shift function. Shift
timing is left to the shift mode of static timing.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops per chain
     - Result
   * - Routed slice
     - 8
     - 558, and 555 in chain 7
     - 0 wrong bits
   * - Routed top with the routed slice netlist beneath it
     - 12
     - 2,232 in pass-through chains 0 to 6 and 2,220 in chain 7, 1,332
       to 1,334 in the three ``clk`` chains of the top, 292 in its
       ``ring_clk`` chain
     - 0 wrong bits

Both rows are ``make scan-shift`` in ``make signoff`` on flow 6a10eb3,
which reads the final netlists (``6_final.v``) of both levels. The
routed slice of flow 22b7343 gave the same chains. ``make
scan-shift-placed`` runs the same checks on netlists written from the
placed databases, for use before the final netlists exist.

``make scan-shift-bad`` moves one scan input of the slice to
``scan_en`` and passes only if the check then fails. It fails on both
the trace and the simulation. The reset flops of the top toggle while
the chains shift, as described in *Integration notes*, Scan. A pattern
generator must know this.

Flat timing and clock figures
-----------------------------

``make flat-timing`` reads the routed netlist and extracted parasitics
of the top and of each slice instance (``read_spef -path u_slice_N``)
into OpenSTA, one process per mode and corner. It times the whole block
with the top's constraints as sign-off reads them. It reports setup and
hold slack, the worst paths into and out of each slice, and a comparison
with the final run of the top. At SS in the functional mode it also
measures the following over the flop and SRAM clock pins of all five
partitions:

* insertion, the latest rising ``clk`` arrival (target 600 ps),
* skew, the spread of those arrivals, with the 1st to 99th percentile
  (target 100 ps),
* the worst transition on the clock paths (target 60 ps).

In shift mode nothing is held by case analysis. ``scan_en`` is timed
as an input to every scan flop and clock gate, and the functional
inputs of the scan flops are timed as well.

Flat timing picks the reference register for the port budgets with the
slices' clocks stopped. It then counts from the top's registers, as the
top's run does. The timing views of the slice carry setup and hold
constraints measured with the derates in force, because
``write_timing_model`` writes them underated. With both measures, the
top's run on the views and flat timing agree within 0.5 ps at the L2
write port (run record *Flat timing against the slice's views*).

``make timing-rules`` checks in each level, mode and corner that the
following are in force: the cell derates of 1.11 late and 0.95 early,
the net derates of 1.05 and 0.95, and the transition limits of 100 ps
and 60 ps.

OpenSTA 3.1.0 reads ``set_max_transition -clock_path`` but applies only
the design's 100 ps limit to the clock pins. The 60 ps clock limit is
therefore checked by measurement, in flat timing, in the clock slew
reports of the tree and final stages, and by ``signoff``. The other
forms of the limit do not help. A limit on pins, nets or cells is
refused, and ``-data_path 60`` on the clock reaches the clock pins but
also holds every data pin of the domain to 60 ps. ``repair_design``
ignores a limit set on a clock, and no form of the limit steers the
repair in the flow. ``make timing-rules-case`` shows this behaviour on
three cells (``tests/cases/clock_slew.v``). The case fails once the
timer changes, and the limit can then be put in force.

``make flat-timing-bad`` and ``make timing-rules-bad`` show both checks
failing on the bad inputs in ``tests/cases/``.

Target checks
-------------

``make targets`` checks the routed levels against the targets that
``signoff`` does not measure, and prints each figure with PASS or FAIL.
It checks the following:

* the SLVT share of all standard cells (at most 35%) for each level and
  the whole block,
* the utilization of the slice by the specification's measure (50% to
  52%),
* the channels between slices (at most 12 um), with each slice at least
  4 um above the south edge of the core,
* the clock trunk wire, which must lie on M5 and M6 in the slice and on
  M6 and M7 in the top.

Trunk nets and pin stubs are as defined in *Shiel-RSE specification*,
Clocks and resets. ``make targets-bad`` runs the checks on a faulty copy
and shows that each fault is named.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Routed slice of flow 22b7343
   * - SLVT share
     - 3.6% (7.5% without fill and taps)
   * - Utilization
     - 50.9%
   * - Trunk layers
     - FAIL. 5,028 um on M5 and M6, and 166 shapes (231 um) on M2 to M4
       beyond the pin stubs, which the global router had already put
       there.

Four-state reset simulation
---------------------------

``make reset-x`` elaborates ``rse_top`` with Yosys (``read_slang``,
``proc``, each branch a multiplexer, no initial values) and simulates
that netlist in Icarus. All flops and SRAM words start unknown, and an
unknown select gives an unknown output as a gate would. Simulating the
RTL directly would hide a missed reset, because an ``if`` on an unknown
value takes one branch. Both resets are held low from time 0 for their
minimum lengths (50 ns and 40 ns) with both clocks running and all
inputs idle, and the run continues for 320 ns after.

From the sixth ``clk`` edge and the third ``ring_clk`` edge, when the
reset has reached all flops that it clears, the 13 ready and valid
outputs must be 0 or 1. They must also stay 0 until the logic behind
them leaves reset, which is 7 ``clk`` cycles after ``rst_n`` rises for
the slices and 4 cycles for the top and the ring station. The data
outputs ``l2_fl_data``, ``fence_done_region`` and ``ring_out_data`` may
stay unknown while their valid is low, and are checked only while it is
high, which an idle run never reaches.

The script then compiles the RTL itself in Icarus and runs a fence
walk in every slice (``+walk``). It programs one region in each slice
over the ring, ends the quarantine, writes three lines into each slice,
sends a fence for the region and answers every command with code 0
after 8 cycles. Each slice must send its three commands, and
``fence_done`` must follow the request within 55 cycles (1 to take the
request, 21 for the walker's longest read wait, 8 for the issue credit
loop, 12 grants, 8 for the answer and 5 for the release). This run is
on the RTL because Icarus follows IEEE 1800-2017 where a signed index
falls outside its range, while Verilator and the Yosys netlist read it
as unsigned. The signed round-robin index failed it, with slices 2
and 3 sending nothing and no ``fence_done``.

``make reset-x-bad`` runs the same check on a copy of the RTL whose
ring station has no reset on ``ring_in_ready``
(``tests/cases/reset_x_ring_in_ready.patch``) and passes only if the
check fails and names that port. At RTL 988f716 the design passes in
27 s on a loaded machine. The faulty copy fails with ``ring_in_ready``
unknown in 34 ``ring_clk`` cycles from cycle 3. The run covers both
resets together from an all-unknown start only. Each reset alone and a
reset in mid-traffic are covered by the testbench runs, which start from
known values.

What the bench does not cover
-----------------------------

* Counter saturation at ``0xFFFF``, which takes 65,535 events.
* A configuration change to an entry whose lines are still in the
  bitmap, and entries of one slice whose line ranges overlap with
  different streams. The scoreboard assigns each line one region.
* A duplicate acknowledgment that arrives after its tag was granted
  again, and two refusals of one tag, since a correct fabric sends
  neither.
* The order of releases that fall in one cycle (lowest region first).
* The exact extra stalls of the set pipeline while the walker holds a
  row, which only cost throughput.
* Data outputs while their valid is low, and ``scan_out``.
* ``REGIONS`` other than 16, and a bitmap window that wraps at 65,536.
* Shift mode, which the scan shift simulation covers.
