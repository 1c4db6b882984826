Shiel-RSE specification
=======================

Shiel-RSE collects the lines that a GPU kernel writes and, when the
kernel completes, stashes them into CPU L3 so that the CPU's first reads
hit. There is one per chip. Each of its four slices (``u_slice_0`` to
``u_slice_3``, module ``rse_slice``) faces one GPU L2 channel. The top
(``rse_top``) owns tags, the injection tracker, fences and
configuration. The ports, records and registers are in
:doc:`interface`.

Slice partition ports
---------------------

Every slice port toward the top is driven by a flop and captured by a
flop on both sides. All are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock. Synchronous reset from the top's reset pipeline.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - Scan. ``scan_out`` is tied low in the RTL and stitched by the flow.
   * - ``l2_wr_valid``, ``l2_wr_ready``, ``l2_wr_data[47:0]``
     - in/out/in
     - L2 write port of the slice.
   * - ``l2_fl_valid``, ``l2_fl_ready``, ``l2_fl_data[47:0]``
     - out/in/out
     - L2 flush port of the slice.
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr[7:0]``,
       ``cfg_req_data[31:0]``
     - in
     - Configuration access, one at a time. ``cfg_req_addr`` is
       ``{entry[4:0], word[2:0]}``.
   * - ``cfg_rsp_valid``, ``cfg_rsp_error``, ``cfg_rsp_data[31:0]``
     - out
     - One response for each access.
   * - ``walk_start_valid``, ``walk_start_region[RW-1:0]``
     - in
     - Start a walk of an entry. At most one start per region is
       outstanding.
   * - ``walk_done_valid``, ``walk_done_region[RW-1:0]``
     - out
     - The walk has ended and all its candidates have been granted.
   * - ``iss_valid``, ``iss_line[39:0]``, ``iss_region[RW-1:0]``
     - out
     - A flush candidate. Takes one issue credit.
   * - ``gnt_valid``, ``gnt_tag[7:0]``
     - in
     - Grant of the slice's oldest ungranted candidate.
   * - ``rei_valid``, ``rei_tag[7:0]``, ``rei_line[39:0]``
     - in
     - Re-issue of a refused tag. Takes a re-issue slot.
   * - ``rei_free``
     - out
     - A re-issued command has left on the flush port.

The slice holds eight issue credits after reset. ``iss_valid`` takes one,
and a credit returns when the command of that candidate leaves on the
flush port. The top's request queue for the slice has eight entries, so
it never overflows. The top holds two re-issue credits for each slice,
takes one with ``rei_valid``, and gets it back with ``rei_free``.

Slice
-----

Write pipeline
~~~~~~~~~~~~~~

A slice takes one write record per cycle and applies it in six stages.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - W0
     - Port register and a two-entry skid buffer. ``l2_wr_ready`` is a
       flop, so the skid buffer catches the record that arrives in the
       cycle after a stall.
   * - W1
     - Region match of every entry (enable, stream, ``base <= line <=
       limit``). The hit vector is registered.
   * - W2
     - The lowest hit wins. The bitmap index of the winner is
       ``line - base + bitmap_base*64``. A record with no hit is dropped
       and counted.
   * - W3
     - Bank ``idx[7:6]``, row ``idx[15:8]``, bit ``idx[5:0]``. Merge,
       forward, stall or read, as below.
   * - W4
     - Read word (zero when the summary bit was clear, or the word being
       written in W5 when forwarded) OR pending bits OR the record's bit,
       into the write register beside the bank.
   * - W5
     - Write back and set the row's summary bit.

Each bank has at most one row in flight between W3 and W5. In W3 a
record whose row is the bank's open row merges into it. If that row is
in W4 the record's bit joins W4's pending bits. If it is in W5 the
record moves on to W4 with the word being written as its read data, and
no SRAM read is made. A record for another row of a bank that has a row
in W4 or W5 stalls in W3. A record for a row that the walker has read
and not yet written back as zero also stalls. Otherwise the record
reads its row in W3 if the row's summary bit is set, and takes zero if
it is clear.

The summary bit, not the SRAM, says whether a row holds anything. The
banks need no clearing after reset, a row's first set needs no read,
and stale bank contents from before a reset are never read.

A dense stream fills 64 lines of one row and then moves to the next
bank, so it writes each row every second cycle and never stalls. Two
streams whose current rows fall in one bank each wait for the other's
row to leave W5, which gives one record in three cycles between them.

Walker
~~~~~~

A walk start for region ``r`` sets a pending bit for ``r``. The walker
takes the lowest pending region when it is idle, once every record that
was in the slice at the start has left W5. It scans the summary bits of
the region's window sixteen words per cycle, reads each dirty word in a
free bank cycle, clears the row's summary bit at the read, and writes
the row back as zero in the next bank cycle, ahead of any W3 read. The
set pipeline otherwise has priority on a bank. The walker reads a row
only when no record for that row is in W3 to W5.

The set bits of a word become candidates, one per cycle in ascending
order, while the next dirty word is fetched. Each candidate takes an
issue credit and goes to the top on ``iss_*``. The walk is done when the
window has been scanned and every candidate has been granted.

Command buffer
~~~~~~~~~~~~~~

Candidates wait in an eight-entry in-order buffer. A grant from the top
gives the oldest ungranted entry its tag, and granted entries leave on
``l2_fl_data`` in order. Two further slots hold re-issues, which leave
ahead of new commands. A credit returns when its command leaves, so a
stalled flush port stops grants to its slice after eight candidates.

Top
---

Issue arbiter and tags
~~~~~~~~~~~~~~~~~~~~~~

The top keeps an eight-entry request queue for each slice. In each cycle
it makes at most one grant or re-issue: re-issues first, then round
robin over the slices whose queue is not empty. Each takes a token of
the rate limit (one every ``RATE+1`` cycles). A grant needs a free tag,
no refused tag waiting, the grant enable set and the quarantine ended.
It takes the tag, writes the tracker entry ``{line, region, slice}``,
sets the tag busy with a retry count of zero, raises the region's
outstanding count and sends ``gnt_*`` to the slice.

The 256 tags have a busy bit and a two-bit retry count each, in flops.
A free tag is searched ahead of time so that grants can leave in
consecutive cycles. The tracker is two 128x64 1R1W macros, selected by
``tag[7]``. It is written only at grant and read by the acknowledgment
pipe and by re-issue.

Acknowledgment pipe
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - A1
     - Port register (``fab_ack_ready`` high outside reset).
   * - A2
     - Tracker read at the tag.
   * - A3
     - Region decode of the entry.
   * - A4
     - Busy check and clear, retry update, and the region's count
       updated in place from its live value, minus one for a freed tag
       and plus one for a same-cycle grant, with zero detect on the new
       value.
   * - A5
     - ``fence_done`` output register.

No count is read in one stage and written in a later one. A refused tag
is marked in a 256-bit vector. While any mark is set, the re-issue unit
reads the line of a marked tag from the tracker in a cycle when the
acknowledgment pipe does not need the read port, and sends it to the
owning slice if that slice has a free re-issue slot. The search moves on
from the last tag tried, so one stalled slice cannot hold back the
others. New grants wait while any mark is set.

Fence control
~~~~~~~~~~~~~

Each region has a pending bit, four walk-done bits and an outstanding
count. A fence request starts the walks of its region in all slices.
The region is released once all four walks are done and the count is
zero, which is checked both when the last walk ends and when the count
reaches zero in A4.

Register ring station
~~~~~~~~~~~~~~~~~~~~~

The station runs on ``ring_clk``. It has a two-word input buffer and an
output register. A request in its window is passed to the core by a
four-phase request and acknowledge handshake through ``rse_sync_bit``
flops. Address, op and write data are held in ring flops while the
request is high, and read data is held in core flops while the
acknowledge is high, so both cross as qualified data. The core's reset
state crosses to the ring through a synchronizer. After a core reset
the core acts on a request only once it has seen the request low, so an
old request is never served twice. After a ring reset the station waits
for the acknowledge to fall before it raises a new request.

Clocks and resets
-----------------

``clk`` enters at the centre of the top's north edge. Its trunk is an
H-tree on M6 and M7 in the top strip, with equal branches to the four
slices' clock pins at the centres of their north edges and leaf trees
for the top's registers and tracker macros. In each slice the trunk runs
on M5 and M6 from the pin to the slice centre and on to the banks and
register groups. ``ring_clk`` has a small tree at the west end of the
strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Budget
   * - Insertion, ``clk`` pin to any flop or SRAM, SS with derates
     - 600 ps
     - top trunk 250 ps, slice 350 ps
   * - Skew over all flops and SRAMs of both levels
     - 100 ps
     - 50 ps per level
   * - Clock slew
     - 60 ps
     - BUFx12f-class trunk buffers, short leaf nets

Clock gates sit at leaf level, each driving a local register group, with
their test enable tied to ``scan_en``.

Each reset pin is asserted asynchronously into an ``rse_reset_sync`` of
its domain and released on the second clock edge. Two ordinary flops
follow, and the second resets the domain's synchronous logic, so that
reset assertion is timed like release. The slices take the core reset
through two more flops in the top and one in the slice, so a slice
leaves reset seven ``clk`` cycles after ``rst_n`` rises. The minimum
lengths in :doc:`interface` cover the synchronizers, these flops, and
the crossing of the core's reset state into the ring domain.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
   * - Write records, one stream per slice
     - one per cycle per slice (at least 950 in 1000 cycles)
   * - Write records, two streams in one bank
     - one in three cycles between them while their rows share the bank
   * - Flush commands, dense walk in one slice
     - one per cycle across the block (at least 900 in 1000 cycles)
   * - Issue credit loop
     - eight credits per slice cover the loop from ``iss_valid`` to the
       command leaving the flush port

Model checking
--------------

The stash protocol and the two pipelines that read protocol state and
write it later are checked in Murphi before their RTL is written. The
models are in ``formal/``. ``make model`` turns each one into a C
verifier with Rumur, compiles it with ``-O2 -mcx16``, runs it on four
threads, and writes the verifiers, logs and counterexample traces to
``build/model/``. The target fails if a model finds an error, if a
variant does not reproduce its review failure, or if any run takes
longer than five minutes.

Each model is built at the smallest size at which requests collide.
Fields of an idle record are left undefined, so that the models read no
stale value and the state count stays small.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Model
     - Covers
     - Size
   * - ``formal/stash_protocol.m``
     - Credits, grants, tags, tracker, flush commands, acknowledgments
       in any order, refusal and re-issue, fences, walks, core reset
       and quarantine, as messages
     - 2 slices, 2 regions, 3 tags, 2 issue credits and 2 re-issue
       credits per slice
   * - ``formal/bitmap_pipe.m``
     - W3 to W5, the summary bits, the walker's read, zero write and
       candidates, cycle by cycle
     - 1 slice, 2 banks of 2 rows of 2 bits
   * - ``formal/ack_pipe.m``
     - A1 to A5 against grants, busy vector, retry counts, region
       counts and the release register, cycle by cycle
     - 3 tags, 2 regions, 1 re-issue before abandon

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Run time
   * - ``ack_pipe``
     - no error
     - 171,231
     - 9 s
   * - ``ack_pipe``, DR-1 variant
     - count invariant fails after 6 cycles
     - 727
     - under 1 s
   * - ``bitmap_pipe``
     - not run yet
     -
     -
   * - ``stash_protocol``
     - not run yet
     -
     -

The figures come from ``make model`` on four threads.

Rules settled by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface left the following open. The models check the design
with these rules, and the RTL must follow them.

Bitmap pipeline:

#. A bank is busy while W4 or W5 holds a record for it. A record in W3
   for another row of a busy bank stalls.
#. A record in W3 whose row is in W4 joins W4's pending bits and leaves
   W3 in the same cycle. A record whose row is in W5, with no record of
   its bank in W4, moves on to W4 with W5's word as its read data. No
   SRAM read is made in either case.
#. The walker reads a row in a cycle only when the row's summary bit is
   set, no record for the row is in W3, W4 or W5, W3 makes no read of
   the bank in that cycle, W5 holds no record of the bank, and no zero
   write of the walker is outstanding. The summary bit is cleared at
   the edge that ends the read cycle.
#. The zero write takes the first cycle after the read in which W5
   holds no record of the bank. Until it is made, W3 stalls a record
   for the read row and a record that would read the bank. A record of
   the bank that needs no read (its summary bit is clear, or it joins
   or forwards) goes on.
#. If the walker has waited 16 cycles to read one row, W3 stalls every
   record of that bank until the read is made, so that a dense stream
   cannot starve a walk.

Acknowledgment pipe:

#. The stages are registers: the acknowledgment is captured in A1 at
   edge N, the tracker macro's output register holds the entry (A2)
   from edge N+1, the decoded region is in A3 at N+2, and A4 writes the
   busy bit, retry count and region count at edge N+3. The release
   register (A5) loads at N+4 at the latest, so ``fence_done_valid`` is
   high in the fifth cycle after ``fab_ack_valid`` was at the pin.
#. A tag freed in A4 is not granted in the same cycle. The free-tag
   search sees it free from the next cycle.
#. The release condition (fence pending, four walks done, count zero,
   not already in the release register) is evaluated every cycle on the
   count's new value, the one that A4 writes in that cycle, so that a
   release follows its last acknowledgment without a further cycle. The lowest such region loads the release
   register when it is empty or when ``fence_done_ready`` takes it in
   that cycle. The region's pending bit clears when the release is
   taken, and a waiting request for the region is then accepted.

Stash protocol:

#. An injection is sent at most four times: once at grant and after
   each of up to three refusals. The retry count is cleared at grant and
   raised by each refusal that leads to a re-issue. A refusal that finds
   the count at three abandons the injection.
#. A refused tag waits from the A4 cycle of its refusal until its
   re-issue is sent on ``rei_*``. New grants stop while any tag waits.
   The waiting set can hold every tag, so an acknowledgment is never
   held back. The order in which waiting tags are re-issued is free.
#. A slice runs one walk at a time, lowest pending region first, and
   starts the next walk only after ``walk_done`` of the current one.
#. A core reset cancels every pending fence without a ``fence_done``.
   The requester must send the request again after the reset.
#. Every flush command sent before a core reset must be answered
   before the quarantine ends. Software may write ``CTRL[1]`` only once
   it knows this, and the 2048-cycle timer covers it by the fabric's
   latency limit.
