First synthesis counts
======================

Both levels were synthesized with the flow's own script (Yosys with
``read_slang``, flat within the level, flops from the LVT sequential
library without DFFHQx4, ABC over LVT, RVT and SLVT). The slice was
built from ``designs/rse_slice.json`` and the top from ``design.json``
with ``rse_slice`` as a black box. ``REGIONS`` was 16 in every run.

The counts come from ``build/<level>/1_synth.cells.json``, which
``flow/scripts/cell_count.py`` writes after each synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL commit
     - Mapping
     - Cells
     - Flops
     - Clock gates
     - Estimate
   * - Slice
     - ce6f956
     - default ABC script, ripple adders
     - 19,961
     - 4,363
     - 191
     - 24,000
   * - Slice
     - ce6f956
     - delay script, Kogge-Stone adders
     - 23,907
     - 4,363
     - 191
     - 24,000
   * - Slice
     - e8e623c
     - delay script, Kogge-Stone adders
     - 22,771
     - 4,461
     - 191
     - 24,000
   * - Top
     - 2fd966e
     - delay script, Kogge-Stone adders
     - 19,130
     - 4,218
     - 37
     - 14,000
   * - Top
     - e8e623c
     - delay script, Kogge-Stone adders
     - 18,825
     - 4,257
     - 37
     - 14,000

Cells include the tie cells and the macros (4 banks in a slice, 2
trackers and 4 slices in the top). The slice lies 5% under its estimate,
so the current 16 region-table entries fit the 52% outline. The top lies
34% over its estimate of 14,000 and within the 28,000 of its limits. Of
its flops, 4 are the reset synchronizers' asynchronous-clear flops.

The delay script costs the slice 20% more cells than the default mapping
but takes its placed slack from -1423 ps to -315 ps (see
``slice_mapping_and_outline.rst``).
