Scan enable buffering
=====================

The scan swap puts ``scan_en`` on every SE pin, about 4,400 in a slice
and 190 clock gates besides. On the first slice placement, made on the
slice RTL as it stood before its first commit, the worst path ran from
``scan_en`` through a chain of about 40 buffers that timing-driven
global placement had inserted and kept::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_bitmap.g_bank[2].write_word[0]$_DFF_P_
         650.0  650.0 v input external delay
      load_slew4344/Y (BUFx3_ASAP7_75t_L)  ...  699.0
      load_slew4343/Y (BUFx3_ASAP7_75t_L)  ...  730.8
      ...
                                        -2068.3   slack (VIOLATED)

``repair_design`` alone rebuilt the same chain. The placement stage now
removes the buffers kept by global placement and runs ``repair_design``
with ``-buffer_gain 4.0``, which builds the enable as a fanout tree.
OpenROAD reports the flag as deprecated (RSZ-0149) but still applies it.

.. list-table::
   :header-rows: 1

   * - Repair
     - Worst endpoint
     - WNS (ps)
     - TNS (ps)
   * - kept buffers, design repair
     - ``scan_en`` to a bank write register
     - -2068.3
     - -3,669,746
   * - buffers removed, gain buffering
     - walker to ``iss_line`` (RTL path)
     - -1335.3
     - -97,101

The functional constraints also stop timing setup from ``scan_en`` in
the flow, since it is static while the clocks run functionally. Sign-off
holds it low in that mode instead, and the shift mode times it at 10 ns.
