Shiel-RSE specification
=======================

Shiel-RSE collects the lines that a GPU kernel writes and, when the
kernel completes, stashes them into CPU L3 so that the CPU's first reads
hit. There is one per chip. Each of its four slices (``u_slice_0`` to
``u_slice_3``, module ``rse_slice``) faces one GPU L2 channel. The top
(``rse_top``) holds the tags, the injection tracker, the fences and the
configuration. The ports, records and registers are specified in
*Interface*.

Slice partition ports
---------------------

The slice ports toward the top are registered at both ends and are all
on ``clk``.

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
and the credit returns when the command of that candidate leaves on the
flush port. The top's request queue for the slice has eight entries and
cannot overflow. The top holds two re-issue credits for each slice. It
takes one with ``rei_valid`` and gets it back with ``rei_free``.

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
     - Port register and a two-entry skid buffer. Because ``l2_wr_ready``
       is a flop, the skid buffer catches the record that arrives in the
       cycle after a stall.
   * - W1
     - Region match of all entries (enable, stream, ``base <= line <=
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

Whether a row holds anything is given by its summary bit, not by the
SRAM. The banks therefore need no clearing after reset, the first set of
a row needs no read, and stale bank contents from before a reset are not
read.

A dense stream fills the 64 lines of one row and then moves to the next
bank. It writes each row in every second cycle and does not stall. Two
streams whose current rows fall in one bank each wait for the other's
row to leave W5, and together they get one record in three cycles.

Walker
~~~~~~

A walk start for region ``r`` sets a pending bit for ``r``. The walker
takes the lowest pending region when it is idle, once all records that
were in the slice at the start have left W5. It scans the summary bits
of the region's window at sixteen words per cycle and reads each dirty
word in a free bank cycle. The row's summary bit clears at the read, and
the row is written back as zero in the next bank cycle, ahead of any W3
read. Otherwise the set pipeline has priority on a bank. The walker
reads a row only when no record for that row is in W3 to W5.

The set bits of a word become candidates, one per cycle in ascending
order, while the next dirty word is fetched. Each candidate takes an
issue credit and goes to the top on ``iss_*``. The walk is done when the
window has been scanned and all its candidates have been granted.

Command buffer
~~~~~~~~~~~~~~

Candidates wait in an eight-entry in-order buffer. A grant from the top
gives the oldest ungranted entry its tag, and granted entries leave on
``l2_fl_data`` in order. Two further slots hold re-issues, which leave
ahead of new commands. Because credits return only as commands leave, a
stalled flush port stops grants to its slice after eight candidates.

Top
---

Issue arbiter and tags
~~~~~~~~~~~~~~~~~~~~~~

The top keeps an eight-entry request queue for each slice. In each cycle
it makes at most one grant or re-issue. Re-issues go first, and grants
follow in round robin over the slices whose queue is not empty. Each
grant or re-issue takes a token of the rate limit (one every ``RATE+1``
cycles). A grant to slice ``s`` needs a free tag, no refused tag of
slice ``s`` waiting, the grant enable set and the quarantine ended.

The grant takes the tag and writes the tracker entry
``{line, region, slice}``. It sets the tag busy with a retry count of
zero, raises the region's outstanding count and sends ``gnt_*`` to the
slice.

The 256 tags have a busy bit and a two-bit retry count each, in flops.
A free tag is searched ahead of time so that grants can leave in
consecutive cycles. The tracker is two 128x64 1R1W macros, addressed
by ``tag[6:0]``. Macro ``tag[7]`` holds the line of the tag (bits 0 to
39). Each row of both macros also holds ``{slice, region}`` of the two
tags that share it, in bits 40 to 45 for ``tag[7]`` = 0 and bits 46 to
51 for ``tag[7]`` = 1. A grant writes its row in both macros under a
write mask, which takes the line and the tag's field into macro
``tag[7]`` and only the field into the other macro. The rest of the row
keeps its value. Re-issue reads the line and slice from macro ``tag[7]``
of its tag, and the acknowledgment pipe reads the slice and region from
the macro that re-issue does not address, so both can read in every
cycle.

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
reads the line of a marked tag from the tracker, whatever the
acknowledgment pipe reads, and sends it to the owning slice if that
slice has a free re-issue slot. The search resumes
after the last tag tried, which keeps one stalled slice from holding
back the others. While a marked tag of a slice waits, new grants to that
slice wait too, and grants to the other slices go on.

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
acknowledge is high. Both therefore cross as qualified data. The core's
reset state crosses to the ring through a synchronizer. After a core
reset the core acts on a request only after it has seen the request
low, which keeps an old request from being served twice. After a ring
reset the station waits for the acknowledge to fall before it raises a
new request.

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

A clock net is a net reached from a clock port through buffers,
inverters and the clock pins of clock gates. It is a trunk net when all
of its loads are buffers, inverters, clock pins of clock gates or the
clock pin of a slice. Such a cell counts even when its output drives
nothing. The wires of a trunk net must lie on M5 and M6 in the slice and
on M6 and M7 in the top. The only exception is a pin stub, which is a
wire or router patch below the trunk layers that lies wholly inside one
of the net's pins grown by 1 um on each side. Both ``make clock-wires``
and the trunk check of ``make targets`` apply this rule. ``make
clock-wires`` reports the clock wire of both levels by layer. It lists
trunk, stub and leaf wire separately, with one line for each trunk net,
and fails on any other trunk shape off the trunk layers.

Clock gates are placed at leaf level. Each drives a local register group
and has its test enable tied to ``scan_en``.

Each reset pin is asserted asynchronously into an ``rse_reset_sync`` of
its domain and released on the second clock edge. Two ordinary flops
follow, and the second resets the synchronous logic of the domain. Reset
assertion is therefore timed like release. The slices take the core
reset through two more flops in the top and one in the slice, and a
slice leaves reset seven ``clk`` cycles after ``rst_n`` rises. The
minimum lengths in *Interface*, Resets, cover the synchronizers, these
flops, and the crossing of the core's reset state into the ring domain.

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

Floorplan
---------

Partition utilization is the standard-cell area (logic, buffers, clock
tree and taps, no fill) over the core area less the macros and their
halos. A halo is 2 um, and 5 um on a bank's pin edge to leave room for
the hold buffers of its inputs. The target is 52% for each slice.

Cell counts
~~~~~~~~~~~

The outlines were first sized from estimates of about 24,000 cells in
each slice and 14,000 in the top. The table sets them against the
frozen RTL (6c6a675). Synthesis counts standard cells without the
macros (``1_synth.cells.json`` of each level). The routed counts are
those of the final databases of ``make signoff`` at 5aa215c, with
buffers, hold cells and the clock tree included and fill, taps and
macros left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesis
     - Flops
     - Clock gates
     - Routed
   * - Slice (``REGIONS`` = 16)
     - 24,000
     - 22,767
     - 4,461
     - 191
     - 33,183
   * - Top
     - 19,500 (first 14,000)
     - 19,444
     - 4,297
     - 37
     - 33,605
   * - Block, four slices and the top
     - 115,500 (first 110,000)
     - 110,512
     - 22,141
     - 801
     - 166,337

The slice lies 5% under its estimate. Placement, clock tree and repair
add about 10,400 cells to the slice and 14,200 to the top, most of them
slew and wire buffers and hold cells.

The top's estimate is raised to about 19,500 cells, the count of the
frozen RTL. The estimate assumed about 3,000 flops, and the RTL holds
4,297. Most of the difference is state kept in flops for each of the
256 tags: the busy bit and two-bit retry count of the tag allocator, a
reserved bit that holds a tag from the free-tag search until its grant
is recorded, and the refused mark that waits for the re-issue. Each of
these 1,280 flops has a set and clear decode of the tag, and two
searches run over all 256 tags, one for a free tag and one for a
refused tag. The estimate gave the tag allocator 1,500 cells and counted
neither the reserved bits nor the refused marks. Counting each logic
cell of the synthesized top with the registers that it feeds, the tag
allocator and the re-issue unit take about 7,500 cells.

.. list-table::
   :header-rows: 1

   * - Top state
     - Flops
   * - Per tag (256): busy, reserved, retry count and refused mark
     - 1,280
   * - Request queues, four of eight entries of line and region
     - 1,408
   * - Fence control, 16 regions
     - 284
   * - Search, port, pipeline, ring station, configuration and counter
       registers
     - 1,325
   * - Total
     - 4,297

``REGIONS`` cannot bring the top back to 14,000 cells, because it
changes the top only in the fence control (about 18 flops for each
region). It stays at 16.

Slice
~~~~~

The four banks stand in two columns of two against the west and east
edges, with their pin edges facing the centre. Two banks of 42 um with
their halos need at least 92 um of height. The write path and the region
table lie in the south centre next to the L2 ports. The walker and the
issue logic lie in the north centre next to the ports toward the top.
The summary vectors are placed between the columns.

Because the utilization target counts the clock tree and the hold
buffers, the outline is derived from the cell area of the finished
slice. Hold repair at the bank inputs now uses the delay cells of the
kit, and gain buffering is kept to the scan enable. The table gives the
cell area of the slices behind this outline.

.. list-table::
   :header-rows: 1

   * - Slice
     - Outline
     - Placed
     - Finished
   * - First outline
     - 106 x 124 um
     -
     - 5,061 um2, about 57%
   * - Flow 22b7343
     - 114 x 124 um
     -
     - 4,983 um2
   * - RTL 988f716, flow b5a4ca1 (``make signoff`` from a clean
       checkout)
     - 114 x 124 um
     - 4,235 um2
     - 4,837 um2, 49.4% (``make targets``)
   * - ``make signoff`` at 77a2e7a
     - 114 x 121 um
     - 4,287 um2 over 9,461 um2, 45.3% (``scripts/check_floorplan.py``)
     - 4,905 um2, 51.8% (``make targets``)

The outline is derived from the finished area of b5a4ca1:

#. At 52%, 4,837 um2 of cells need 4,837 / 0.52 = 9,302 um2 of free
   core.
#. The keep-outs of the four banks take 3,825 um2, so the core must be
   at least 13,127 um2.
#. With the width of 114 um and the 1.08 um core margin, the core is
   111.84 um wide. It must then be 117.4 um high, which gives a die of
   114 x 119.5 um (13,623 um2).

The outline is set in whole microns, and one micron of height moves the
figure by about 0.6 points. The routed slice is held to 50% to 52%.
Because the finished cell area moved by 3% between the last two routed
slices (flows 22b7343 and b5a4ca1), the height is rounded up by one
micron more than the least. For the same area, 120 um would give 51.7%
and 121 um gives 51.1%. The die is 114 x 121 um (13,794 um2,
die_area_um2 13794).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 114 x 121 um (13,794 um2)
   * - Banks
     - 4 x ``fakeram_256x64``, 16.72 x 42.0 um, MY on the west side and
       R0 on the east, pins facing the centre
   * - Pins
     - L2 write and flush on the south edge, ports toward the top and
       ``clk`` on the north edge, supply pins on M6
   * - Routing
     - M1 to M6, clock trunk on M5 and M6

Top
~~~

The slices stand in a row along the south edge, 4 um above it to leave
room for the port buffers. The channels between them are 10.032 um
wide, which makes the slice pitch of 124.032 um a whole number of M5 and
M7 tracks. The pins of each slice then land on the top's tracks in the
same way. The row is 4 x 114 + 3 x 10.032 = 486.096 um long.

The strip along the north edge holds the top's logic and the two tracker
macros. Because ASAP7 is a FinFET process, the trackers stand upright
and are not turned by 90 degrees. Standing, they are 33.6 um tall. They
sit flush with the north edge under the fabric port at the centre, with
their pins facing each other across a gap of 34.8 um. Each is centred
under a pair of the M9 supply straps of the mesh, so that its current
(about 11 mA at TT) rises straight to the feed points above it. The
trackers block M1 to M4 over their whole height. The strip is 58 um
deep, which leaves a 20 um lane under the trackers for the horizontal
wiring from one half of the strip to the other. About 1,060 nets cross
the column of each tracker, and a 38 um strip could not route them (see
the run record *Top first route*). The ring, fence and scan ports are on
the west edge.

The length of the die is the row plus a 4 um side margin and the
1.08 um core margin at each end, 486.096 + 2 x 5.08 = 496.256 um. Its
depth is the slice with the 4 um margin below it, the 58 um strip and
the two core margins, 121 + 4 + 58 + 2.16 = 185.16 um. The die of
496.256 x 185.16 um (91,887 um2, die_area_um2 91887) is 2.68 times as
long as it is deep. The core is the extent of the rows, 9,149 sites of
0.054 um by 677 rows of 0.27 um, which is 494.046 x 182.79 um
(90,307 um2).

The slice row, not the utilization, sets the top's outline. The top
built by ``make signoff`` at b5a4ca1 had slices of 114 x 124 um, so its
die was 3 um deeper, 496.256 x 188.16 um, and its core was 688 rows
deep, 494.046 x 185.76 um (91,774 um2). The top's cells, tree and
repair included, took 4,562 um2. This is 13.3% of its free core of
34,349 um2 (``make targets``). An outline at 52% would be derived as
follows:

#. At 52% the cells need 4,562 / 0.52 = 8,773 um2 of free core.
#. The slices, the trackers and their keep-outs take 57,425 um2 of the
   91,774 um2 core, so the core would be 66,198 um2.
#. The row of slices fixes the core width at 494.046 um. The core would
   then be 134.0 um high, and the die 496.256 x 136.2 um (67,590 um2,
   die_area_um2 67590).

That die leaves about 6 um above the slices. The trackers alone stand
33.6 um tall and the strip needs 58 um to route, so the 52% outline
cannot hold the top. The top is instead 496.256 x 185.16 um with slices
of 114 x 121 um, and its cells are kept in the strip at about the
density of a slice.

Port budgets
~~~~~~~~~~~~

The L2 ports of a slice see 505 ps outside the slice. This is the
top's 445 ps budget, plus about 35 ps for the port buffer and the wire
from the top pin and 25 ps for the skew between the trees of the two
levels. The slice ports toward the top are flop to flop across a channel
and see 650 ps outside. This leaves the slice 428 ps for its port flop
and the wire to its edge.

Power
-----

Each slice has M1 and M2 rails and M5 and M6 straps, with straps over
the banks joined to their M4 supply pins and supply pins on M6. The top
has rails and M5 straps in the strip and channels and an M8 and M9 mesh
over the whole die. The M8 straps run directly over the M6 pins of the
slices, in the same net order, and the M5 straps of the strip reach the
mesh by stacked vias. The top has no M6 straps in the strip, because the router
of the power grid could not fill the M6 channels beside the slices.

The chip's grid lands on every M9 strap (21.6 um apart on each rail) in
rows at most 30.5 um apart along the straps and at most 15.2 um from
their ends, and the top's static analysis uses exactly these points.
With rows 40 um apart the top's drop rises to about 2.1%, above its
share, and to 3.9% if the rows leave the north end of the straps unfed
(an estimate with OpenROAD's solver on a placed top,
``runs/top_ir_feed.rst``).
The IR-drop limit of 2.5% is shared as 0.5% inside a slice and 2.0% in
the top, counting 4 mW for each 256x64 bank and 3 mW for each 128x64
tracker.

The limit is set at the SS corner, where 2.5% of 0.63 V is 15.75 mV.
In millivolts the shares are 3.15 mV in a slice and 12.6 mV in the top.
The sign-off configuration of each level runs its power and ir checks at
SS, and the ir check divides the static drop by the supply of that
corner. The bars of 0.5% and 2.0% are therefore the shares themselves.

Scan
----

All flops except those of the reset synchronizers are swapped to
``SDFH`` scan flops after floorplan, and the chains are stitched by
location after global placement. Each slice has eight chains on
``clk``, which pass through the four slices in turn at the top. The top
adds three ``clk`` chains and one ``ring_clk`` chain. No chain mixes
clocks or ends on the first stage of a synchronizer. Shift mode is
specified in *Interface*, Scan.

Model checking
--------------

The stash protocol and the two pipelines that read its state and write
it later are checked in Murphi before their RTL is written. The models
are in ``formal/``. You run them with ``make model``. It translates
each model into a C verifier with Rumur, compiles it with
``-O2 -mcx16`` and runs it on four threads. The verifiers, logs and
counterexample traces are kept in ``build/model/``. The target fails if
a model finds an error, if a variant does not reproduce the failure that
it was written for, or if any run takes more than five minutes. Variants
run on one thread so that their trace is the shortest one and is the
same in each run.

Each model is built at the smallest size at which requests collide.
Fields of an idle record are undefined, so that reading one is an error
and idle states do not multiply.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Size
   * - ``stash_protocol``
     - 2 slices, 2 regions, 3 tags, 1 line per walk in each slice,
       1 issue credit and 1 re-issue slot per slice, 3 re-issues before
       abandon, 2 fence requests per region, 1 core reset
   * - ``stash_protocol_wide``
     - As above with 2 tags, 2 lines per walk, 2 issue credits,
       2 re-issue slots and 1 re-issue before abandon
   * - ``bitmap_pipe``
     - 1 slice, 2 banks of 2 rows of 2 bits, one region over the whole
       bitmap. Bank 1 takes records for bit 0 only. The walker's hold
       starts after 2 cycles of waiting.
   * - ``ack_pipe``
     - 3 tags, 2 regions, 1 re-issue before abandon

What the models check
~~~~~~~~~~~~~~~~~~~~~

The stash protocol model treats the flush commands and acknowledgments
as messages. The fabric holds each command until it answers it, in any
order and after any delay, with stashed or refused. The model checks the
following properties.

* Ownership. A flush command is sent only with a busy tag whose tracker
  entry holds its line. The fabric does not hold two commands with one
  tag, a line has at most one busy tag, and a walk does not offer a
  line whose injection is still open.
* Data. A re-issue carries the line granted to its tag.
* Order. The region count equals the busy tags of the region, a release
  finds no open injection of its region, and each ``fence_done``
  answers an accepted request.
* Messages. These are errors: an acknowledgment for a free tag, for a
  tag that holds another line, or from before the reset outside the
  quarantine, a ``walk_done`` without a pending fence, a grant with a
  full command buffer, and a re-issue with no free slot.
* Progress. No reachable state is stuck, and from each reachable state
  some continuation completes all accepted fence requests.

The progress check assumes that each flush port takes a command, the
fabric answers a command and the requester takes ``fence_done``
eventually. A flush port held low indefinitely stops the grants and
fences of its slice, as intended.

The bitmap pipeline model steps each ``clk`` edge with a record offered
to W3 or none, and with the issue path ready or not. An offered record
enters W3 only when W3 is free and W0 to W2 are not held. The banks
start with undefined contents and all summary bits clear. A read of a
row whose summary bit is clear therefore fails at once (DR-5). The model
checks the following:

* The bit of an accepted record is in its bank word with the summary
  bit set, or in flight in W3 to W5, until the walker reads it.
* The walker emits each bit that it read exactly once, and no bit that
  no record set.
* Neither the bank nor W4 and W5 hold a bit that no record set.
* Once no record and no zero write is in flight for a row, its summary
  bit is set if and only if the row holds a set bit.
* No two users take a bank port in one cycle.
* A walk reads all words that were dirty at its start, and each walk
  ends.
* The walker reads a word within 7 cycles of its first wait (the limit
  of the hold plus 5) on all paths. This bound does not rely on the
  input falling idle, and it holds while a record arrives in each cycle.

The acknowledgment pipe model steps each edge with an acknowledgment, a
grant and ``fence_done_ready`` as inputs. It checks the following:

* The region count equals the busy tags of the region after each edge.
* A release does not find a busy tag of its region.
* A region whose last tag has been freed is released at the first edge
  with the release register free.
* Each pending fence can complete.

Results
~~~~~~~

Figures from one run of ``make model``. Run times vary with the
machine's load.

.. list-table::
   :header-rows: 1
   :widths: 32 36 16 16

   * - Run
     - Result
     - States
     - Time
   * - ``stash_protocol``
     - no error
     - 834,021
     - 31 s
   * - ``stash_protocol_wide``
     - no error
     - 1,057,971
     - 34 s
   * - ``stash_protocol_grant_stop``
     - fails as expected (grants wait on another slice)
     - 27,963
     - 1 s
   * - ``stash_protocol_dr3``
     - fails as expected (command buffer overflows)
     - 2,273
     - under 1 s
   * - ``stash_protocol_dr4``
     - fails as expected (old acknowledgment taken)
     - 961
     - under 1 s
   * - ``bitmap_pipe``
     - no error
     - 1,009,965
     - 78 s
   * - ``bitmap_pipe_dr2``
     - fails as expected (DR-2)
     - 3,643
     - under 1 s
   * - ``bitmap_pipe_no_hold``
     - fails as expected (walker read waits past 8 cycles)
     - 756,434
     - 63 s
   * - ``bitmap_pipe_w3_stall``
     - fails as expected (deadlock)
     - 596,192
     - 55 s
   * - ``ack_pipe``
     - no error
     - 171,231
     - 10 s
   * - ``ack_pipe_dr1``
     - fails as expected (DR-1)
     - 4,920
     - under 1 s

Rules settled by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following rules were left open by the interface and were settled
with the models. The models check the design with these rules, and the
RTL must follow them.

Bitmap pipeline:

#. A bank is busy while W4 or W5 holds a record for it. A record in W3
   for another row of a busy bank stalls.
#. A record in W3 whose row is in W4 joins W4's pending bits and leaves
   W3 in the same cycle. A record whose row is in W5, with no record of
   its bank in W4, moves on to W4 with W5's word as its read data. No
   SRAM read is made in either case.
#. The walker reads a row in a cycle only when all of the following
   hold in that cycle:

   * the summary bit of the row is set,
   * no record for the row is in W3, W4 or W5,
   * no record of the bank in W3 reads its row or takes zero,
   * W5 holds no record of the bank,
   * the previous zero write of the walker has been made.

   A record in W3 keeps the walker off its bank whether or not its row
   is dirty. The bank select of the walker therefore does not wait for
   the summary lookup. The summary bit clears at the edge that ends the
   read cycle.
#. The zero write takes the first cycle after the read in which W5
   holds no record of the bank. Until then W3 stalls a record for the
   read row and a record that would read the bank. A record of the bank
   that needs no read (summary bit clear, join or forward) goes on.
   W0 to W2 hold while W3 has a record of that bank that neither joins
   nor forwards, and a clean row that goes on leaves W3 empty behind it.
   With these rules the zero write waits at most one cycle.
#. If the walker has waited 16 cycles to read one row, no new record
   enters W3 until the read is made, while the record already in W3
   goes on. A stream of records to one row then cannot starve a walk.
   Once the hold is on, W3 to W5 drain and the read is made within
   5 cycles, so a read waits at most 21 cycles. Stalling the record in
   W3 instead would deadlock when that record is for the row that the
   walker waits on.

Acknowledgment pipe:

#. The stages are registers. The acknowledgment sampled at edge N is
   held in A1, which drives the tracker's read address. The tracker's
   output register holds the entry (A2) from N+1, and the decoded region
   is in A3 at N+2. A4 writes the busy bit, retry count and region count
   at N+3, and the release register (A5) loads at N+4 at the latest, on
   the count's new value. ``fence_done_valid`` is therefore high at the
   pin in the fifth cycle after ``fab_ack_valid``. The model carries one
   more register between A3 and the count update. That delays every
   acknowledgment alike and changes no outcome that it checks.
#. The tracker read returns the entry as it was before a grant written
   in the same cycle. A tag freed at N+3 is seen free by the tag
   allocator from the next cycle and is not granted in that cycle.
#. In every cycle the lowest region with its fence pending, its four
   walks done, a zero count and no release in the register loads the
   release register, when the register is empty or
   ``fence_done_ready`` takes it in that cycle. The pending bit clears
   when the release is taken, and a waiting request for the region is
   accepted after that.

Stash protocol:

#. An injection is sent at most four times: at grant and after each of
   up to three refusals. The retry count is cleared at grant and raised
   by each refusal that leads to a re-issue. A refusal that finds the
   count at three abandons the injection.
#. A refused tag waits from the A4 cycle of its refusal until its
   re-issue leaves on ``rei_*``. The set of waiting tags can hold all
   tags, and an acknowledgment is therefore not held back. The order in
   which waiting tags are re-issued is free.
#. New grants to slice ``s`` stop while a refused tag of slice ``s``
   waits. Grants to other slices go on (see the findings).
#. A slice runs one walk at a time, takes the lowest region whose start
   is pending, and starts the next walk only after ``walk_done`` of the
   current one.
#. A core reset cancels all pending and waiting fence requests without
   a ``fence_done``. The requester must send them again after the reset.
#. The quarantine may end only after all flush commands sent before the
   reset have been answered. Software may write ``CTRL[1]`` only when it
   knows this. The 2048-cycle timer ensures it through the latency limit
   of the fabric.

Findings
~~~~~~~~

No model finds an error in the design with the rules above.

The interface first stopped all grants while any refused tag waited.
With a flush port held low, that contradicts the rule that other slices
go on. Once the two re-issue slots of a slice are full and a third of
its tags is refused, the waiting tag can leave only when that flush port
takes a command, and no slice is granted meanwhile.
``stash_protocol_grant_stop`` keeps the first rule and reproduces this
in 18 steps. Slice 0 has one re-issue slot in the model and two of its
tags are refused. One re-issue waits behind its stalled flush port, and
the candidate of slice 1 cannot be granted although a tag is free. The
fix is rule 3 of the stash protocol, which applies the stop only to the
slice that owns the waiting tag.

The zero write of the walker waits at most one cycle under these rules,
which is within the interface's bound of two.

The hold of the walker is needed. ``bitmap_pipe_no_hold`` starts the
hold only after the wait bound and reproduces the starvation in 15
steps. A row of bank 1 is dirty when the walk starts, and a record for
that row enters W3 in every third cycle, with records for bank 0 between
them. One of them is always in W3 to W5. The walker then does not read
the row, and its wait passes 8 cycles. The check that each walk can end
passes without the hold, because it is met as soon as the input falls
idle.

``bitmap_pipe_w3_stall`` stalls the record in W3 while the hold is on
and deadlocks in 14 steps. The walker waits on the dirty row of bank 1.
Records for that row and for bank 0 keep entering W3, and when the wait
reaches the limit W3 holds a record for the waited row. The hold keeps
that record in W3, and the walker stays off a row that has a record in
W3, so from then on only the wait count changes.

Rule 3 of the walker and the hold of W0 to W2 in rule 4 change when the
walker reads and when a record enters W3. The model follows them cycle
by cycle, and no check fails with them.

The variants show that the models catch the failures found in
*Design review*.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Case
     - Variant
     - Failure
   * - DR-1
     - Count read in A3 and written in A4
     - The count breaks in six edges.
   * - DR-2
     - Walker read with a record for the row in W4
     - W5 holds bits that the walker has already taken, where the trace
       ends. The zero write that follows erases the new line.
   * - DR-3
     - Credit returned at grant
     - The command buffer of the slice overflows while its flush port
       waits.
   * - DR-4
     - Quarantine ended with commands from before the reset still in
       the fabric
     - An old acknowledgment acts on a tag after the quarantine.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Sizes. The 8 issue credits, 2 re-issue slots, 256 tags and 16
  regions are cut to the sizes above, and the wide run and the
  acknowledgment pipe use one re-issue before abandon. The larger sizes
  in the table were tried and dropped. Because the bitmap model did not
  finish with 2 bits on both banks, bank 1 takes bit 0 only. The stash
  protocol at its larger size came too close to the limit and runs as
  the two sizes above instead.

  .. list-table::
     :header-rows: 1

     * - Model
       - Larger size tried
       - Outcome
     * - Bitmap pipeline
       - 2 bits on both banks
       - not finished after five minutes (6.4 million states)
     * - Stash protocol
       - 3 tags, 2 lines per walk, 2 credits and 2 re-issue slots
       - 4.5 minutes
     * - Acknowledgment pipe
       - 4 tags
       - 4.8 minutes

* The stash protocol model takes each transfer on ``iss_*``, ``gnt_*``,
  ``rei_*``, ``rei_free``, ``walk_start`` and ``walk_done`` as one step,
  because those paths are in order and their latency changes no
  outcome that the delay of the fabric does not already cover. It processes an
  acknowledgment in one step, which the acknowledgment pipe model
  refines. It leaves out the rate limit, the grant enable and the ring,
  allows one core reset per run (at any point), and ends the quarantine
  nondeterministically once no old command remains.
* The stash protocol model chooses at each walk step whether the line
  is dirty. The bitmap model covers the sets themselves.
* The bitmap model starts a walk only with W3 to W5 empty, which is what
  the specified wait for earlier records gives at the first read of the
  walker. Records enter at W3 (W0 to W2 only delay them, and their hold
  keeps the next record out of W3). The walker scans one word per cycle
  and reads the next dirty word only after it has emitted the last bit
  of the current one. The prefetch is therefore left out.
* The hold of the walker starts after 2 cycles of waiting instead of
  16, because each cycle of the count adds states. Limits of 1 and 3
  were also run and give the same drain of 5 cycles (920,674 and
  1,098,657 states).
* The acknowledgment pipe model takes the fabric as correct: no stale or
  duplicate acknowledgment outside a reset. A refused tag is re-sent
  after any delay, and the four walks of a region end as one event.

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample is a directed case for the testbench. Cycles are
``clk`` edges counted from the first event of the case.

DR-1, count update against grants (bench run ``acks``). Region 0 has
its fence pending and its walks running. A4 is the stage named in the
acknowledgment pipe rules.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Event
     - Expected
   * - 1
     - Tag 0 granted to region 0
     - Count 1
   * - 2
     - Acknowledgment ``{0, tag 0}`` sampled. Tag 1 granted to region 0.
     - Count 2
   * - 3
     - Acknowledgment ``{0, tag 1}`` sampled, back to back
     -
   * - 5
     - Tag 2 granted to region 0, in the cycle in which the
       acknowledgment of tag 0 is in A3
     - Count 3 before the update
   * - 6
     - A4 frees tag 0 (count 2). The DR-1 design writes 1.
     - Count 2
   * - 7
     - A4 frees tag 1
     - Count 1
   * - later
     - Walks of region 0 end. Acknowledgment ``{0, tag 2}`` sampled at
       edge M.
     - ``fence_done`` for region 0 at edge M+5 at the latest, never
       before

DR-2, walker read against a set in flight (bench run ``walk_race``).
Lines A and B are bits 0 and 1 of one bitmap word W of region 0. Line C
lies in a clean word of the same bank. Cycle numbers give the cycle in
which a record is in W3.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Cycle
     - Event
     - Expected
   * - 1
     - Record for A in W3, W's summary bit clear
     - A written at cycle 3, summary bit of W set
   * - 4
     - Walk of region 0 starts and reaches W in cycle 6
     -
   * - 5
     - Record for B in W3
     - B reads W
   * - 6
     - Record for C in W3, B in W4, the walker at W with the bank port
       free
     - C stalls behind B's row. The walker does not read W. The DR-2
       design reads W without B.
   * - 7
     - B in W5
     - W written with A and B at the end of the cycle
   * - after
     - The walk goes on
     - C takes zero in cycle 8 and keeps the walker off the bank. The
       walker reads W in cycle 9. A and B are each flushed exactly once
       by this walk. The DR-2 design erases B with its zero write and
       never flushes it.

Walker hold (bench run ``walk_race``). Make one word W of bank 1 dirty
and start a walk of its region. From the walk start, write a line of W
every third cycle and lines of one row of bank 0 in the two cycles
between, for at least 200 cycles. The walk must end while these records
still arrive. Each line of W written before the walk start must be
flushed exactly once, and each later line must be flushed by this walk
or stay for the next.

Grant stop (bench run ``fences``). Hold ``l2_fl_ready[0]`` low after
two re-issues of slice 0 are in its re-issue slots, refuse a third
command of slice 0, and keep slice 1 walking with tags free. Slice 1
must go on being granted and flushing, and slice 0 must resume when its
flush port is ready again.

DR-3 (bench run ``fences``). Set ``RATE`` to 3 and hold
``l2_fl_ready[1]`` low for 240 cycles in a dense walk of slice 1 (200
lines), while the other slices walk 4 lines each. While the port is low,
``STATUS`` must show exactly 8 tags busy, the issue credits of slice 1,
and each other slice must send its 4 commands. After the port is ready
again, slice 1 must send at least 8 commands in the next 40 cycles and
no more than the bound for a stalled port in *Verification*, Expected
figures. No command is lost or sent twice, and the fence releases.

DR-4 (bench reset run). Grant a command, let it leave on the flush port,
reset the core, and deliver its acknowledgment after ``rst_n`` rises
and before the quarantine ends. It must be dropped and counted in
``STALE_COUNT``, and a fence requested after the reset must release
only after the acknowledgments of its own commands.
