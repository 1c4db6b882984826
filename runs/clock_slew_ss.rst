Clock slew at SS
================

The clock slew target of 60 ps stands at SS. ``make flat-timing`` on
the routed slice of d1bcf71 and top of 6a10eb3 read 64.1 ps at
``clkbuf_leaf_4_clk/A``. OpenSTA 3.1.0 applies no limit from
``set_max_transition -clock_path`` (``make timing-rules-case``), so the
tree's own repair never aimed at 60 ps there.

Diagnosis
---------

Read on the routed top of 6a10eb3 with its own SPEF, three pins were
over 60 ps at SS:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slew (ps)
     - Cause
   * - ``clkbuf_leaf_4_clk/A``
     - 64.1
     - a BUFx12f drives a leaf buffer 77 um away on a three-load net of
       105 um, left whole under the upper-net split limit of 150 um
   * - ``clkbuf_0_ring_clk/A``
     - 63.2
     - the ``ring_clk`` port's driving cell (BUFx2) drives two BUFx12f
       with no pin buffer
   * - ``delaybuf_0_ring_clk/A``
     - 63.0
     - the same

The slice's worst pin was 58.2 ps at ``clkbuf_leaf_11_clk/A``, on a
BUFx12f net with eight buffer loads. Its placement estimate read 24 ps.
The global router put it on M3 and M4, and the global-route estimate
read 61 ps. Over the slice's 7,432 clock pins the global-route estimate
came within 2.6 ps of the routed slews, while the placement estimate
missed trunk nets by up to 35 ps, so the tree is judged on a global
route. A BUFx16f or BUFx24 driver left that net at 60.9 ps; only a
split helped.

Fix
---

The clock tree stage now buffers every clock port as it did ``clk``,
splits upper nets with more than six loads (``CLOCK_SPLIT_FANOUT``) as
well as long ones, with the top's upper-net limit at 80 um, and only
where a buffer drives the net. It then routes the tree globally with
the route stage's layer adjustments and writes
``reports/4_cts/clock_slew_global.txt``. The final stage writes
``reports/6_final/clock_slew.txt``.

Runs
----

Clock tree stage and global route only, in scratch, from the placed
databases of d1bcf71 (slice) and of the top built at 02:07:

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - slice, worst clock pin on the global routes
     - 60.9 ps, 1 over 60
     - 44.2 ps, none over 60
   * - slice, late arrival spread on the global routes
     - 68.6 ps
     - 41.6 ps
   * - top, worst clock pin on the global routes
     - 78.0 ps, 18 over 60
     - 66.1 ps, 3 over 60
   * - slice, setup at the tree stage
     - +16.5 ps
     - +7.1 ps
   * - top, setup at the tree stage
     - -73.1 ps
     - -85.6 ps

Still over 60 ps in the top: a leaf net under the ``u_config``
capture clock gate (66.1 and 61.2 ps), which the span limit should have
split and did not, and one leaf pin at 60.3 ps. The slice feed net
``clkbuf_slices_clk`` read 56 to 74 ps from run to run. None of this
was detail-routed in these runs; the run of ``make signoff`` that
follows gives the routed figures.

The top's leaf nets and slice feed
----------------------------------

The ``u_config`` capture gate's two long leaf nets (88 and 85 um) each
had an inverter whose output drives nothing, a dummy load of the tree
builder. The split counted only buffers as dummies, took the nets for
mixed ones and left them whole. Inverters now count as dummies too.
With that, the top's tree stage still had eight pins of one leaf net
over 60 ps: 24 registers over 69 um on a BUFx8 (62.9 ps). The top's
leaf limit is now 50 um (``CLOCK_SPLIT_UM='50 80'``).

The slice feed then stood out. A feed buffer with two loads half a
slice pitch away on each side (124 um of net, on M6 and M7) read 57 to
86 ps at the far load from run to run, on ``clkbuf_slices_clk`` and on
the pair nets (62.7 ps at ``clkbuf_u_slice_3/A``). A BUFx12f with one
load 61 um away read 39 to 45 ps. Every feed buffer now drives one
load up to half a pitch away or two loads a quarter pitch away, which
adds two buffers between the centre and each slice pin.

Tree stage of the top with its global route, in scratch, on the placed
top and slice views used above:

.. list-table::
   :header-rows: 1

   * - Change
     - Pins over 60 ps
     - Worst pin
   * - inverter dummies (f56eef5)
     - 8
     - 62.9 ps, ``clknet_leaf_55_clk_regs``
   * - and the 50 um leaf limit
     - 1
     - 62.7 ps, ``clkbuf_u_slice_3/A``
   * - and repeaters at the slice pins
     - 2
     - 85.9 ps, ``clkbuf_slices_0_repeater/A``
   * - and the near buffers at the centre (74e1de2)
     - 0
     - 46.1 ps, a leaf register

The mean arrival at the slices' registers, which the top's registers
are balanced to, rose from 444.6 to 466.8 ps with the two added
stages. The routed figures are those of the run of ``make signoff`` at
74e1de2.
