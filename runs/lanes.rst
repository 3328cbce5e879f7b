.. ===========================================================================
.. lanes.rst  Run 1, lane count from the first synthesis
.. ===========================================================================

==========================
Run 1: Lane Count
==========================

The first full synthesis was run at both lane counts that the specification
allows, with the scan-ready flop mapping and LVT and RVT cells.

=======  =============  ======  =================
LANES    Cells          Flops   Cell area (um2)
=======  =============  ======  =================
8        65,515         11,391  8,551.6
4        64,930         11,391  8,463.7
=======  =============  ======  =================

The lane count moves the size far less than the plan expected, because the
residual unit's two-tile store, the packer's funnel and the decoder's
512-bit tile registers are the same at both counts, and only the lane
subtractors and width logic scale. Four lanes come nearest the planned
50,000 cells, so ``LANES`` is 4. Both counts stand well above the plan's
estimate of 49,000, mostly in the decoder (about 15,700 cells against
9,000), the packer (13,100 against 9,000) and the writer (10,000 against
5,000). No logic was added or removed to move the count.

At four lanes the workload run of the testbench gives 10.98 cycles per tile
against the bound of 11 and an ingest latency of 9 cycles against 16.
