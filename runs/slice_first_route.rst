Slice first route
=================

The slice's routing stage (``make slice-route``, ``flow/scripts/route.tcl``)
ran on the fourth clock tree of ``slice_clock_tree.rst``, repaired with a
40 ps setup margin. Signals route on M2 to M6 with the platform's 25%
layer adjustment, and the trunk nets of the clock tree on M5 and M6.
Leaf clock nets, which drive registers, stay on the signal layers.

Global routing ended with no overflow on any layer, at 32% usage over
all layers and 51% on M3, the busiest::

    M3              353788        179140           50.63%             0 /  0 /  0
    M5              289624         76496           26.41%             0 /  0 /  0
    M6              211912         18585            8.77%             0 /  0 /  0
    Total          1381477        443525           32.11%             0 /  0 /  0

On the global routes' parasitics the worst setup path was 20.7 ps short
(TNS -147.3 ps) and hold held at both corners with 4.3 ps to spare. The
worst path runs from ``u_commands.ready_seen`` to the ``l2_fl_data``
port register on the south edge. It passes two hold buffers that serve
another load of the flop, and ends in a chain of nine ``BUFx2`` wire
repeaters across the slice::

    hold20717/Y (BUFx2_ASAP7_75t_R)      35.8   420.6
    hold18191/Y (BUFx2_ASAP7_75t_R)      31.1   451.7
    ...
    wire16660/Y (BUFx2_ASAP7_75t_L)      30.1  1344.1
                                         -20.7  slack (VIOLATED)

Detailed routing was started on this, since the overflow was nil and
setup was within the 20 to 45 ps that extraction usually gives back.
It had not finished after 65 minutes on 4 threads (13.7 GB) and was
stopped, so that the flow could be recorded as it stood. The router's
output is buffered in the stage log, which stops at its guide
processing, so its iteration and violation counts are not known. The final stage (``make slice-final``: database, DEF,
extraction, timing at SS and FF, clock arrivals and the clock wire
report by layer) and the stream-out (``make slice-gds``) have therefore
not run on the routed slice, and no routed figure is given here: DRC
count, routed and extracted slack, clock wire by layer and sign-off
are all open. The stream-out script ran once on the clock tree's DEF,
unrouted, to try its layer handling: the 311 pins came out on M5 and
M6 with their shapes on the drawn layer and their names on both the
pin and label datatypes, and ``fakeram_256x64`` stayed an empty cell.
ASAP7's technology LEF has no antenna rules, so ``check_antennas``
found nothing on the global routes and there was nothing to repair.
The routing stage places filler after detailed routing and no decap
cells, since decap placed after routing can break spacing to the wires
next to it.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - clock tree, placement estimate
     - 5.5
     - 0.0
     - 7.8
     - not run
   * - global route
     - -20.7
     - -147.3
     - 4.3
     - 0
   * - detailed route
     - not finished
     - not finished
     - not finished
     - not run

The clock tree stage took 106 s and global routing with its timing
report about 6 minutes, both on 4 threads. Detailed routing spent its
first 3 min 10 s on pin access.
