scan-enable-1: the partition's scan enable tree, trial of the placement stage
=============================================================================

Release 1.1 classes the partition's other repair buffers by cause. The largest group with one source is the
``scan_en`` net: 476 buffers for 5,377 SE pins (5,352 scan flip-flops and 25 clock gates), every one of them
placed by the placement stage's ``repair_design`` and kept to the final layout. The tree is up to ten levels
deep. Its 260 fanout buffers (BUFx2, 24 loads each) were spread over the partition, so slew repair then added
188 large buffers (BUFx12f and BUFx16f) on their long wires, and 28 length buffers came on top.

We trialled two fixes on release 1.1's placement input (``3_1_gplace.odb``, commit b322256), one thread each,
and stopped at the placement stage.

- ``repair_design -buffer_gain 4.0`` in place of the stage's ``repair_design``. Gain buffering acts on every
  net, not only on ``scan_en``. Standard cells rose from 32,612 to 40,812 and setup fell from -6.8 to -587.1 ps.
  Rejected.
- A tree of our own, built ahead of ``repair_design`` (``flow/scripts/scan_en_tree.tcl``). The SE pins are
  split by recursive bisection across the longer side of their spread into near-equal groups of at most
  ``MAX_FANOUT`` (24), each driven by a BUFx4f at its centre, and the next level groups those buffers the same
  way until the port buffer drives at most 24.

::

    scan enable tree level 1: 5377 loads in 225 groups
    scan enable tree level 2: 225 loads in 10 groups
    scan enable tree: 235 buffers in 2 levels for 5377 SE pins

.. list-table::
   :header-rows: 1

   * - Placement stage of ``tsu_port``
     - Release 1.1
     - Own tree
   * - Buffers on ``scan_en`` (below the port buffer)
     - 476
     - 238 (235 tree, 3 length)
   * - Levels
     - up to 10
     - 2, with 3 length buffers from ``repair_design``
   * - Standard cells
     - 32,612
     - 32,367
   * - Cell area (um2)
     - 4,823.4
     - 4,768.5
   * - Setup WNS at SS (ps)
     - -6.8
     - -7.6
   * - Setup TNS at SS (ps)
     - -33.7
     - -39.9

Setup at placement is repaired again at the clock tree stage. The failing paths at placement do not end at SE
pins. The review of the change (rows R-29 to R-35 of Hornbill-TSU design review) measured on the first version
of the trial, whose groups were 224 of 24 and one of 1, that the worst setup slack on an SE pin at SS went
from 1.3 to 95.4 ps and hold at FF from 40.0 to 57.5 ps, with no slew, load or fanout violator and every tree
buffer within 1.2 um of its group's centre after legalization.

The script's checks were seen to stop the stage on bad inputs in a harness of the placement stage: one clock
gate's SE pin taken off the net (``net5920 drives 5376 pins, 0 of them not SE, and the design has 5377 SE
pins``) and ``MAX_FANOUT`` of 1. The stage stamp was written twice unchanged and then with another
``SCAN_EN_BUFFER``, which reported changed inputs.

What is open
------------

- Only the placement stage was run. The clock tree, routing, sign-off, the partition's views, the top and the
  862.5 MHz revision have not been run with the tree, so the change is not in release 1.1 and its effect on the
  final cell count is not known. Run repair-buffers-1 then built both levels and both revisions with it.
