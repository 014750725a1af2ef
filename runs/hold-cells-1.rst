hold-cells-1: cell classes, and what drove the top's hold cells
================================================================

The top places 25,694 standard cells against 18,198 from synthesis, and sign-off still ends at +3.8 ps of
hold. We classed every cell of the base layouts (those of top-eco-1 and port-route-4, equal to
signoff-clean-1's) with ``scripts/cell_classes.tcl`` and traced each hold cell of the top through its worst
hold path at FF. Nothing was rebuilt, because no constraint fault turned up.

Cells by class
--------------

``make cell-classes`` on the final layouts, and the same script on the top's stage databases:

.. list-table::
   :header-rows: 1

   * - Class
     - Top, placed
     - Top, tree
     - Top, global route
     - Top, final
     - Partition, final
   * - Logic
     - 13,321
     - 13,321
     - 13,321
     - 13,321
     - 25,304
   * - Flip-flops (scan)
     - 3,627 (3,611)
     - 3,627 (3,611)
     - 3,627 (3,611)
     - 3,627 (3,611)
     - 5,352 (5,352)
   * - Clock gates
     - 29
     - 29
     - 29
     - 29
     - 25
   * - Clock tree
     - 0
     - 895
     - 895
     - 895
     - 653
   * - Hold delay cells and buffers
     - 0
     - 3,702
     - 4,060
     - 4,084
     - 2,242
   * - Other repair buffers
     - 2,374
     - 2,374
     - 3,226
     - 3,226
     - 2,368
   * - Tie cells
     - 512
     - 512
     - 512
     - 512
     - 0
   * - Standard cells
     - 19,863
     - 24,460
     - 25,670
     - 25,694
     - 35,944
   * - Tap cells
     - 1,905
     - 1,905
     - 1,905
     - 1,905
     - 1,683

The top's ECO stage (``5_2_eco``) added the last 24 hold cells, although its log line reads "Inserted 2 hold
buffers". Every hold delay cell is an HB4xp67, although hold repair may use HB1xp67 to HB4xp67. Hold cells
take 416.6 um2 at the top, a third of its logic area. The README's earlier "16,977 logic" matched no class
and is replaced by this table.

Where the top's hold cells sit
------------------------------

Each hold cell was traced through its worst FF hold path on the final database, with the final stage's
session (both corners, the partition's views, ``6_final.spef``), which gives the same +3.78 ps as the final
report. The columns on the right estimate each endpoint's slack without its hold cells, by taking out their
cell delay and input wire, with no new timing.

.. list-table::
   :header-rows: 1

   * - Start, end
     - Hold cells
     - Endpoints
     - Mean skew (ps)
     - Fail without
     - Pass by 0 to 15 ps without
   * - top flip-flop, scan input of a top flip-flop
     - 1,876
     - 1,946
     - 35.5
     - 443
     - 1,438
   * - top flip-flop, memory write port
     - 1,312
     - 632
     - 64.0
     - 488
     - 84
   * - partition output, top flip-flop
     - 313
     - 313
     - 153.1
     - 0
     - 24
   * - top flip-flop, top flip-flop D
     - 255
     - 1,860
     - 43.3
     - 104
     - 219
   * - input port, partition input
     - 199
     - 199
     - 116.4
     - 96
     - 85
   * - input port, top flip-flop
     - 129
     - 133
     - 131.1
     - 117
     - 10

Skew is the late capture clock less the early launch clock, before pessimism removal.

Cause
-----

- Scan links. Each chain link is a bare QN to SI net with about 32 ps of clock to output. The chains are
  stitched by location, so a link often crosses from a gated branch to an ungated one (25 ps of skew on
  ``clk_ahb`` in one traced path). Three quarters of these endpoints would pass without a cell, but by less
  than the tree stage's ``HOLD_MARGIN`` of 15 ps, so the margin drove them. Each took one HB4xp67 of about
  45 ps and sits near +52 ps. The SI hold arc has no condition in the Liberty, so the func mode's
  ``scan_en = 0`` keeps these checks.
- Statistics memories. Their typical view has a flat 50 ps hold time, the write clock arrives 64 ps after
  the launching flip-flops (most sit behind the write clock gates), and the tree stage adds 20 ps of hold
  uncertainty at memory pins. This need is real: 488 of 632 write endpoints fail without their cells.
- Partition outputs. All 313 cells pass without their cell at sign-off, 289 by 15 ps or more. They were
  placed on estimates before routing and are over-repair.
- Ports. Every minimum input delay is 0 against the register at the clock's mean arrival, and ``u_port2``
  and ``u_port3`` arrive about 30 ps after the top's mean at FF, because the tree balances the mean of the
  SS and FF offsets.

Fixes to try
------------

None of these was run. The base stays as signed off.

- Stitch each chain link between flip-flops of one clock branch, or route the link through the smallest
  HB cell first.
- Hang each statistics memory's clock pin on the gated branch of its write-data flip-flops, which removes
  most of the 64 ps.
- Repair hold at the tree stage to about 5 ps on scan inputs, and leave the rest to the routed ECO, which
  repairs on extracted wires.
- Balance ``u_port2`` and ``u_port3`` at FF rather than at the mean of both corners.

What was not checked
--------------------

The slack without hold cells is an estimate. The analysis is at FF, with the slow corner read only on the
traced example paths, and no hold-cell count was measured against a changed setting.
