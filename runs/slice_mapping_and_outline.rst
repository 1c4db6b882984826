Slice mapping, setup repair and outline
=======================================

The first placement of the slice RTL (commit ce6f956) on the planned
92 x 112 um outline missed the clock by 1.4 ns. Its worst path ran from
the walker's current word through a 40-bit ripple carry and a chain of
priority gates to ``iss_line``, 47 stages deep::

    Startpoint: u_walker.current_word[7]$_DFF_P_
    Endpoint: iss_line[39]$_DFF_P_
      _21020_/Y (MAJx2_ASAP7_75t_R)   ...  1196.6
      _21035_/Y (OR5x1_ASAP7_75t_R)   ...  1498.3
                                          -1423.3   slack (VIOLATED)

Yosys maps ``$alu`` as a ripple carry unless it is given another map, and
its default ABC script keeps such chains. Synthesis now maps carries
with ``+/choices/kogge-stone.v`` and runs ABC with
``flow/synth/abc_speed.script``, which alternates ``&syn2``, ``&if -g``
and ``&synch2`` before each ``&nf`` at the 800 ps target. The placement
stage then got ``repair_timing -setup`` after ``repair_design``.

The placed cell area came to 4,551 um2, or 75.6% of the free core by the
specification's measure, so the outline was resized. The banks fix the
height of the two outer columns (two banks of 42 um and their halos need
at least 92 um), and the free area needed at 52% is 4,551 / 0.52 =
8,752 um2. The keep-outs of the four banks take 3,823 um2 of the core,
which gives a core of about 12,575 um2. A die of 106 x 124 um, with a
1.08 um core margin, gives 12,652 um2 and keeps the top about three
times as long as it is deep.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Mapping
     - Repair
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - 1
     - 92 x 112
     - default, ripple
     - design
     - -1423.3
     - -422,787
     - not measured
   * - 2
     - 92 x 112
     - delay script, Kogge-Stone
     - design
     - -314.6
     - -314,384
     - not measured
   * - 3
     - 92 x 112
     - delay script, Kogge-Stone
     - design and setup
     - -22.0
     - -3,770
     - 75.6%
   * - 4
     - 106 x 124
     - delay script, Kogge-Stone
     - design and setup
     - -46.3
     - -9,250
     - 51.7%

All runs are at SS with the 1.11 and 0.95 cell derates, the 1.05 and
0.95 net derates, 10% more on the banks and 33 ps of setup uncertainty,
on placement wire estimates and ideal clocks. Hold was not checked,
since no clock tree exists yet. The larger outline lengthened the
worst paths by about 24 ps. SLVT stayed at 5% of the cells after setup
repair.
