Top placement
=============

The top was placed on the slices' abstract and SS timing view, both
written from the placed slice in a session of their own. The four
slices stand in a row on a 4 um margin with 10 um channels, and the two
tracker macros stand upright in the 38 um strip along the north edge,
pins facing each other across a 24 um gap under the fabric port. The die
follows from the slice outline: 464.16 x 168.16 um.

Setup closed at placement on the first three runs, on the RTL of
commits ce6f956 and 9177e26. The first run left the tracker
macros' write-mask pins on a single tie cell::

    u_tracker.u_tracker_low/wmask_in[63]  100.00 5010.98 -4910.98 (VIOLATED)

The placement stage now gives each constant load its own tie cell with
``repair_tie_fanout``. Setup repair then left 13 pins up to 8 ps over
the 100 ps limit on long gain-buffered nets, which a last
``repair_design`` at a 20% margin removed.

.. list-table::
   :header-rows: 1

   * - Flow commit
     - WNS before setup repair (ps)
     - WNS (ps)
     - TNS (ps)
     - Slew or capacitance violations
   * - 2fd966e
     - -88.8
     - 0.0
     - 0.0
     - 64 write-mask pins and more, up to 4911 ps over
   * - e060630
     - 0.0
     - 0.0
     - 0.0
     - 13, up to 8.4 ps over
   * - 7830507
     - 0.0
     - 0.0
     - 0.0
     - none
   * - e0fcfae (RTL ee97ab0)
     - -51.0
     - -47.8
     - -230.1
     - none

The re-issue changes of RTL commit ee97ab0 added 600 cells and brought
the configuration read and the acknowledgment pipe to the limit. The
read path is mostly wire: the registers that it selects lie across the
strip, and 21 of its 27 stages are buffers.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Stages
     - Of which buffers
   * - -47.8
     - ``u_config.access_address[8]``
     - ``core_read_data[2]``
     - 27
     - 21
   * - -42.6
     - ``lookup_tag[0]``
     - ``u_ack_pipe.a3_retry[1]``
     - 23
     - 12
   * - 25.9
     - ``check_tag[1]``
     - ``u_issue_arbiter.gen_queue[2].u_queue.head_valid``
     - 23
     - 9

Both misses are within the -55 ps allowed at placement, but they leave
little for the clock tree. Registering the read data nearer its sources,
or splitting the read multiplexer over two cycles, would give the read
path back its margin.

The slices' arcs come from a placed slice with ideal clocks, and the
top's global derates apply to them again, so these figures are
estimates. Paths inside the slices are not in them.
