Interface
=========

Shiel-RSE has one core clock, ``clk`` (900 MHz), and one ring clock,
``ring_clk`` (100 MHz, asynchronous to ``clk``). All ports except the
clocks, the resets and the scan ports are sampled or driven on the
rising edge of their clock. A transfer on a valid/ready port happens in a cycle
in which both ``valid`` and ``ready`` are high at the rising edge. Once
a sender raises ``valid`` it holds ``valid`` and the payload until the
transfer happens. A receiver can raise or lower ``ready`` at any time.

``REGIONS`` is the number of region-table entries (16 in this build) and
``RW`` is ``$clog2(REGIONS)``. Widths below use the build's values.

Top ports
---------

All top ports are registered at the block edge. The only logic between
a pin and a flop is on ``l2_fl_ready[s]``, ``fence_done_ready`` and
``ring_out_ready``. Each of them drives the load enable of the output
register that it controls.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.111 ns.
   * - ``ring_clk``
     - in
     -
     - Ring clock, 10 ns.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low.
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low.
   * - ``l2_wr_valid[3:0]``
     - in
     - ``clk``
     - Write record valid, one bit per slice.
   * - ``l2_wr_ready[3:0]``
     - out
     - ``clk``
     - Slice ``s`` takes a record.
   * - ``l2_wr_data[191:0]``
     - in
     - ``clk``
     - Write record of slice ``s`` in bits ``48*s+47:48*s``.
   * - ``l2_fl_valid[3:0]``
     - out
     - ``clk``
     - Flush command valid, one bit per slice.
   * - ``l2_fl_ready[3:0]``
     - in
     - ``clk``
     - The L2 channel takes the command.
   * - ``l2_fl_data[191:0]``
     - out
     - ``clk``
     - Flush command of slice ``s`` in bits ``48*s+47:48*s``.
   * - ``fab_ack_valid``
     - in
     - ``clk``
     - Acknowledgment valid.
   * - ``fab_ack_ready``
     - out
     - ``clk``
     - High whenever the core is out of reset.
   * - ``fab_ack_data[15:0]``
     - in
     - ``clk``
     - Acknowledgment.
   * - ``fence_req_valid``
     - in
     - ``clk``
     - Fence request valid.
   * - ``fence_req_ready``
     - out
     - ``clk``
     - The fence port register can take a request. It is high in
       alternate cycles while the register is free. After a request is
       taken it is low for two cycles, so requests are taken at most
       once in three cycles.
   * - ``fence_req_region[3:0]``
     - in
     - ``clk``
     - Region to fence.
   * - ``fence_done_valid``
     - out
     - ``clk``
     - Fence released.
   * - ``fence_done_ready``
     - in
     - ``clk``
     - The requester takes the release.
   * - ``fence_done_region[3:0]``
     - out
     - ``clk``
     - Region released.
   * - ``ring_in_valid``
     - in
     - ``ring_clk``
     - Ring word valid.
   * - ``ring_in_ready``
     - out
     - ``ring_clk``
     - The station takes the word.
   * - ``ring_in_data[47:0]``
     - in
     - ``ring_clk``
     - Ring word.
   * - ``ring_out_valid``
     - out
     - ``ring_clk``
     - Ring word valid.
   * - ``ring_out_ready``
     - in
     - ``ring_clk``
     - The next station takes the word.
   * - ``ring_out_data[47:0]``
     - out
     - ``ring_clk``
     - Ring word.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[11:0]``
     - in
     -
     - Scan chain inputs.
   * - ``scan_out[11:0]``
     - out
     -
     - Scan chain outputs.

Record formats
--------------

.. list-table::
   :header-rows: 1

   * - Record
     - Bits
     - Fields
   * - Write record (``l2_wr_data``)
     - 48
     - ``[47:40]`` stream, ``[39:0]`` line (channel-local 64-byte line number)
   * - Flush command (``l2_fl_data``)
     - 48
     - ``[47:40]`` tag, ``[39:0]`` line
   * - Acknowledgment (``fab_ack_data``)
     - 16
     - ``[15:8]`` code (0 stashed, any other value refused), ``[7:0]`` tag
   * - Ring word (``ring_in_data``, ``ring_out_data``)
     - 48
     - ``[47:46]`` op, ``[45:32]`` address, ``[31:0]`` data

Write path
----------

Slice ``s`` matches each record against its region table. Entry ``r``
hits when it is enabled, its stream equals the record's stream, and
``base <= line <= limit``. The lowest entry that hits wins. The record
sets bit ``idx = line - base + (bitmap_base << 6)`` (modulo 65,536) of
the slice's dirty-line bitmap. A record that hits no entry is dropped
and counted in the slice's no-hit counter.

``l2_wr_ready[s]`` is a flop. It is low while the slice is in reset,
for two cycles around each write to a region-table entry (words 0 to
4) of the slice, and when
the set pipeline stalls. The set pipeline stalls on a bank conflict
(two records whose rows differ but fall in one bank within three
cycles), and on a row that the walker has read and not yet written back
as zero. A single stream written line by line fills a row of 64 lines
before it moves to the next bank, and it does not stall. Two streams
whose current rows fall in one bank are taken at one record in three
cycles until their rows part.

Records are applied in the order in which they are accepted. Any number
of records may set the same line or word, back to back or not. The
outcome is the union of their bits.

Flush path
----------

A fence request for region ``r`` starts a walk of entry ``r`` in every
slice. The walk covers bitmap words ``bitmap_base`` up to
``(bitmap_base*64 + limit - base) >> 6`` and skips words whose summary
bit is clear. A dirty word is read, written back as zero, and gives one
flush candidate for each set bit, in ascending line order. The line of
bit ``idx`` is ``base + idx - bitmap_base*64``. A walk of a disabled
entry, or of an entry with ``limit < base``, finds nothing.

A walk starts only after all records that the slice accepted before the
walk start reached it have been applied. A record accepted later is
flushed by the walk if it reaches its word before the walker does.
Otherwise it stays in the bitmap for the next walk of its region. No
record is lost, and no walk flushes a line twice.

The top grants each candidate a tag and makes at most one grant or
re-issue per cycle across the block. The command leaves on
``l2_fl_data[s]`` as ``{tag, line}``. Commands of one slice leave in
grant order, with re-issues ahead of new commands. A slice holds at most
eight new and two re-issued commands. While ``l2_fl_ready[s]`` is low,
grants to slice ``s`` stop once its eight commands are taken up, and
other slices go on.

The fabric answers each flush command with exactly one acknowledgment.

.. list-table::
   :header-rows: 1

   * - Acknowledgment
     - Tag state
     - Outcome
   * - code 0
     - busy
     - Tag freed, the region's outstanding count falls by one.
   * - code not 0
     - busy, fewer than three re-issues
     - Refusal counted, code kept in ``LAST_CODE``, the tag is re-issued
       to its slice with the same line.
   * - code not 0
     - busy, three re-issues made
     - Refusal counted, then the injection is abandoned: tag freed,
       count falls by one, ``ABANDON_COUNT`` rises.
   * - any
     - not busy, or quarantine
     - Dropped and counted in ``STALE_COUNT``.

While a refused tag of slice ``s`` waits for its re-issue, no new tag
is granted to slice ``s``. Grants to the other slices go on.
With ``RATE`` at 0, a free re-issue slot in slice ``s``,
``l2_fl_ready[s]`` high and no other refused tag waiting, the re-issued
command is on ``l2_fl_data[s]`` at most 14 cycles after the cycle in
which the refusing acknowledgment was taken, whatever other
acknowledgments arrive. Each other refused tag that waits meanwhile can
add up to six cycles.
Re-issues take a token of the rate limit like grants. ``fab_ack_ready``
does not depend on re-issue, and acknowledgments therefore always drain.

A duplicate acknowledgment that arrives while its tag is free is stale.
One that arrives after the tag has been granted again is taken for the
new injection. This is why the fabric must send only one.

Fences
------

A fence request for region ``r`` is taken into the port register when
``fence_req_ready`` is high. If region ``r`` has no fence pending, the
request starts a walk of ``r`` in all four slices on the next cycle and
the register is free again. If region ``r`` has a fence pending, the
request waits in the register, with ``fence_req_ready`` low, until the
earlier ``fence_done`` for ``r`` has been taken. Each accepted request
gets exactly one ``fence_done``. Take ``fence_done`` without waiting for
``fence_req_ready``.

Region ``r`` is released when all four slices have finished its walk
and its outstanding count (tags granted for ``r`` and not yet freed) is
zero. Releases that fall in one cycle leave one per cycle, lowest region
first. The release follows within five cycles of the acknowledgment
that frees the last tag of the region, counted from pin to pin. If
``fab_ack_valid`` is sampled at edge ``N``, ``fence_done_valid`` is high
at edge ``N+5`` or earlier, provided that the output register is free.

``fence_req_valid`` may rise only after all write records of the kernel
that it closes have been accepted on all four L2 write ports.
A record still waiting on a port is not covered by the fence.

Register ring
-------------

The ring is a chain of stations with valid/ready on both sides. The
station takes a word when ``ring_in_valid`` and ``ring_in_ready`` are
high. Words outside the station's window and all responses pass
through unchanged and in order. A request in the window (address bits
``[13:11]`` equal to ``3'b010``, addresses ``0x1000`` to ``0x17FF``)
is consumed. Its response takes its place in the stream, after all
words that arrived before it.

.. list-table::
   :header-rows: 1

   * - op
     - Meaning
   * - ``2'b00``
     - Read request
   * - ``2'b01``
     - Write request
   * - ``2'b10``
     - Response: done. Address as requested, data read (or the data
       written).
   * - ``2'b11``
     - Response: error, no effect. Address as requested, data zero.

A request gets an error response if its address decodes to no register,
or if it reaches a core or slice register while the core is in reset.
The station serves one request at a time, and ``ring_in_ready`` is low
while it waits for the core.

Registers
---------

Addresses are word addresses inside the window. Core registers are at
``0x1000 + offset``. Slice registers are at
``0x1400 + slice*0x100 + entry*8 + word``. Counters are 16 bits wide, stop at
``0xFFFF`` and clear on any write. An event in the cycle of the
clearing write is not counted. Fields not shown read as zero and
ignore writes. A write to a read-only register has no effect and gets a
done response with the data written.

.. list-table:: Core registers
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``CTRL``
     - RW
     - ``0x1``
     - ``[0]`` grant enable. ``[1]`` write 1 to end the quarantine,
       reads 0.
   * - ``0x01``
     - ``RATE``
     - RW
     - 0
     - ``[7:0]``: a grant or re-issue leaves at most once every
       ``RATE+1`` cycles.
   * - ``0x02``
     - ``STATUS``
     - RO
     -
     - ``[0]`` quarantine active, ``[16:8]`` tags busy, ``[20:17]``
       slices walking.
   * - ``0x03``
     - ``QUAR_LEFT``
     - RO
     - 2048
     - ``[11:0]`` cycles left in the quarantine.
   * - ``0x04``
     - ``STALE_COUNT``
     - RW
     - 0
     - ``[15:0]`` acknowledgments dropped.
   * - ``0x05``
     - ``REFUSE_COUNT``
     - RW
     - 0
     - ``[15:0]`` refusals.
   * - ``0x06``
     - ``LAST_CODE``
     - RO
     - 0
     - ``[7:0]`` code of the last refusal.
   * - ``0x07``
     - ``ABANDON_COUNT``
     - RW
     - 0
     - ``[15:0]`` injections abandoned.
   * - ``0x08``
     - ``FENCE_PENDING``
     - RO
     - 0
     - One bit per region.

.. list-table:: Slice registers, entry 0 to ``REGIONS-1``
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Word
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``BASE_LO``
     - RW
     - undefined
     - ``[31:0]`` base line, bits 31 to 0
   * - 1
     - ``BASE_HI``
     - RW
     - undefined
     - ``[7:0]`` base line, bits 39 to 32
   * - 2
     - ``LIMIT_LO``
     - RW
     - undefined
     - ``[31:0]`` last line, bits 31 to 0
   * - 3
     - ``LIMIT_HI``
     - RW
     - undefined
     - ``[7:0]`` last line, bits 39 to 32
   * - 4
     - ``ENTRY``
     - RW
     - enable 0
     - ``[31]`` enable, ``[23:16]`` stream, ``[9:0]`` ``bitmap_base``
       (bitmap index bits 15 to 6)

Entry 31 of each slice holds its status.

.. list-table:: Slice status registers, entry 31
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Word
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``NOHIT_COUNT``
     - RW
     - 0
     - ``[15:0]`` records that hit no entry
   * - 1
     - ``WALK_STATUS``
     - RO
     -
     - ``[0]`` walking, ``[8:4]`` region

All other words of the slice space decode to no register.

The fields of an entry other than its enable are undefined until
written. Program base, limit and ``ENTRY`` with the enable clear, and
then set the enable. Disable or change an enabled entry only when its
window holds no set line, that is after a fence of its region has been
released and no record for it has been accepted since the request.
Bitmap windows of enabled entries must not overlap, and a window must
lie within the 65,536 lines of the bitmap.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Records to one line or word, back to back
     - Merged. The word holds the union of their bits.
   * - Records to two rows of one bank
     - The later one stalls at W3 until the earlier one is written.
       Both are applied, in order.
   * - Walker and a record on one row
     - The walker reads a row only when no record for it is in W3 to
       W5. A record that reaches the row after the walker's read waits
       for the zero write and stays for the next walk. A record that
       reached it before is flushed by this walk.
   * - Walker and records on one bank
     - Records go first. The walker takes free bank cycles. Its zero
       write goes ahead of a record's read and therefore waits at most
       two cycles after a row has been read.
   * - Grant and acknowledgment on one region, same cycle
     - The count moves by both: plus one for the grant, minus one for
       the acknowledgment.
   * - Acknowledgments back to back on one region
     - Each takes effect. The release follows the one that makes the
       count zero.
   * - Acknowledgment for a tag being granted
     - Cannot happen for a correct fabric. A tag is granted only while
       free, and an acknowledgment for a free tag is stale.
   * - Two refusals of one tag
     - Each counts, and each raises the retry count.
   * - Grant and re-issue in one cycle
     - Only one leaves. Re-issues go first.
   * - Fence request for a pending region
     - Waits in the port register until the earlier release is taken.
   * - Region-table write during traffic
     - The slice stops taking records, lets W1 and W2 empty, applies
       the write, and resumes. Records accepted before the write use the
       old entry, records after it the new one. A write to an entry whose
       walk is running affects the next walk only.
   * - Ring request while one is being served
     - Waits on ``ring_in`` (``ring_in_ready`` low).
   * - Response and a word passing through
     - Leave in arrival order of their requests and words.
   * - Write to ``CTRL[1]`` outside the quarantine
     - No effect.

Resets
------

Each reset is asserted asynchronously at its pin and released through a
two-flop synchronizer in its domain. It then passes two more flops
before it resets the synchronous logic. The slices take the core reset
through two further flops in the top and one in the slice. Both clocks
must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum low
     - Effect
   * - ``rst_n`` alone
     - 50 ns (45 ``clk`` and 5 ``ring_clk`` cycles)
     - Clears tags, counts, fences, credits and slices. Cancels all
       pending and waiting fence requests without a ``fence_done``, and
       the requester sends them again. Keeps the bank contents, which
       are ignored because all summary bits clear. Starts the
       quarantine. The ring keeps forwarding and answers core and slice
       registers with an error. A ring request in service when the core
       resets gets an error response.
   * - ``ring_rst_n`` alone
     - 40 ns (4 ``ring_clk`` cycles)
     - Clears the station and its side of the handshake. Words in the
       station are lost. A core register access already passed to the
       core is completed there but gets no response.
   * - both
     - 50 ns
     - Both of the above.

While a domain is in reset, the ports of that domain hold ``ready``
low and ``valid`` low. Because assertion passes the same flops as
release, the ports follow a falling reset pin only after a few edges of
their clock.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Follow a falling reset pin after
   * - Top ports on ``clk``
     - 3 ``clk`` edges
   * - Slice ports (``l2_wr_*``, ``l2_fl_*``)
     - 6 ``clk`` edges
   * - Ring ports
     - 3 ``ring_clk`` edges

Until then the ports keep their last values, or are unknown at
power-up. The minimum lengths above include this delay. Data outputs
(``l2_fl_data``, ``fence_done_region``, ``ring_out_data``) are unknown
after reset until their first transfer, and are meaningful only while
their ``valid`` is high.

Each port is ready within 16 cycles of its clock after its reset pin
rises. A transfer in the first cycle in which ``ready`` is high is taken
normally. A ring request for a core or slice register in the first ring
cycles after ``rst_n`` rises gets either an error response with no
effect or a normal response with its effect. Once eight ``ring_clk``
cycles have passed since ``rst_n`` rose, such a request is served.

After a core reset, the quarantine drops all acknowledgments and blocks
all grants until software writes ``CTRL[1]`` or 2048 cycles have
passed. Write ``CTRL[1]`` only when all flush commands sent before the
reset have been answered. The longest acknowledgment latency of the
fabric must be under 2048 cycles (2.27 us).

Scan
----

In shift mode ``scan_en`` is 1, both resets are held high and both
clocks run at 10 ns. ``scan_in[7:0]`` and ``scan_out[7:0]`` carry
chains that pass through slices 0 to 3 in turn. ``scan_in[10:8]`` and
``scan_out[10:8]`` carry the ``clk`` chains of the top, and
``scan_in[11]`` and ``scan_out[11]`` its ``ring_clk`` chain. Because
scan flops have only an inverted output, the data inverts once at each
flop.
