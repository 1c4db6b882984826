Slice routing layer adjustments
===============================

The slice at 114 x 124 um (flow 22b7343, RTL 988f716) went through
global routing with no overflow, but the detailed router was slow: its
first pass took 27 minutes on 8 threads and left 14,024 violations,
most of them on M2 and M3 (end-of-line keep-outs, shorts and spacing
around cell pins)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       28    346      0   1237      0    190      0    129
    Short                0   1258     71    616     16    215     21    103
    eolKeepOut           0   3870      0   1091      0    743      0     66

The global router had put 35% of M2 and 45% of M3 to use, against 23%
of M4 and M5 and 7% of M6, since every layer got the same 25% capacity
reduction. The same clock tree database was routed a second time with
the reductions at 50% on M2, 40% on M3 and 20% on M4 to M6
(``ROUTE_ADJUSTMENTS``), so that the global routes leave the pin layers
room and move up.

.. list-table::
   :header-rows: 1

   * - Adjustment
     - M2 / M3 / M4 / M5 / M6 use
     - Global route WNS / hold (ps)
     - First pass
     - Violations after it
   * - 25% on every layer
     - 35 / 45 / 23 / 23 / 7%
     - -15.6 / +5.8
     - 27 min
     - 14,024
   * - 50, 40, 20, 20, 20%
     - 39 / 50 / 31 / 31 / 11% of the smaller capacity
     - -19.9 / -4.9
     - 20 min
     - 10,112

The second run was stopped after its first pass, so that the first could
finish on all the threads. The slice of this session is therefore routed
with the uniform 25%, and the flow now sets the per-layer reductions for
both levels' next runs. Hold at global route read 4.9 ps short with the
new reductions, from the longer detours of the hold-repaired nets.
