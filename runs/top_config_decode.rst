Top configuration decode
========================

With the slice grown to 114 x 124 um the top's die became 496.16 x
168.16 um, and its placement (``make top-place`` with views of the
placed slice, flow 22b7343, RTL ee97ab0) missed setup by 96.1 ps. The
worst path ran from the captured ring address through the decode of the
address space to the ring error register, and the quarantine counter
and control registers followed at -37 to -41 ps::

    u_config.access_address[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    59.2
    wire23870/Y (BUFx2_ASAP7_75t_L)                                 93.1
    ...
    _19055_/Y (OA211x2_ASAP7_75t_SL)                               869.2
    ...
    _19061_/Y (AO32x1_ASAP7_75t_SL)                               1150.9
                                                        -96.1  slack (VIOLATED)

All of these registers sat within 80 um of the address flops (x = 27
to 34 um against 101 to 106 um), but the path ran 30 buffers long. The
decode gates were shared with the requests to the four slices, and the
placer had pulled them along the strip: the address bit went east to
x = 242 um, back to 61 um, east again to the decode gate at 304 um and
back to 106 um.

The space flags are now decoded from the ring station's address as the
request is captured, and held in two flops beside the address
(``access_slice_space``, ``access_core_space``). The access sequence
is cycle for cycle the same, and the testbench passes
(``signoff run signoff/rse_top.toml --only lock,design,bench`` and
``--only mutants`` at RTL 988f716).

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - ee97ab0
     - -96.1
     - -403.7
     - ring error register (``core_error``)
   * - 988f716
     - -49.0
     - -226.3
     - grant record (``record_region[3]``)

The remaining misses are the grant record registers, which take the
issued line from a slice's ``iss_line`` output. At placement the slice
is timed by views of its placed database with ideal clocks, so these
figures are estimates until the routed slice's views are in.
