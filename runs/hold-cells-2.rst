hold-cells-2: hold cell recovery at both levels, release 1.1 candidate
=====================================================================

Run hold-cells-1 traced most of the top's 4,084 hold cells to scan links stitched across clock branches and
to the statistics memories' write data. We traced the partition's 2,242 the same way, changed the clock tree
stage of both levels, and rebuilt both levels and both revisions at commit aa14dd4 on 8 threads. The RTL,
the bench and the constraints are unchanged. Every figure in the before column comes from release 1.0
(commit 7587542, runs signoff-clean-2 and hold-cells-1), and every figure in the after column from this run.

Trace
-----

``make LEVEL-hold-trace`` (``scripts/hold_trace.tcl``) times every hold cell's worst FF hold path, classes its
start and end, and estimates the slack that each endpoint would have without its hold cells. On release
1.0's partition, rebuilt here from commit 7587542 with the same cell count and slacks, with its extracted
parasitics:

::

    Start                End                          Hold     Endpoints  Mean skew   Fail     Pass by
                                                      cells               ps          without  0-15 ps
    partition flip-flop  flip-flop SI                 1612      1682      28.6      770        909
    input port           flip-flop D                   276       211      21.1      211          0
    partition flip-flop  flip-flop D                   206       740      27.4       73        379
    partition flip-flop  memory write data             115       128      42.6      127          1
    partition flip-flop  memory address                 26        16      31.8       11          5
    input port           flip-flop SI and SE             6         7                  3          3
    partition flip-flop  memory chip enable              1         1      33.7        0          0
    Total                                             2242      2786                1195       1297

Skew is before pessimism removal, so it includes the derates on the shared part of the tree. The top's
tree stage, rebuilt here from release 1.0's scripts on 4 threads (3,702 hold cells, as in release 1.0), gave
1,816 cells on scan inputs, 1,122 on memory write data, 278 on flip-flop D inputs, 184 from input ports into
the partitions, 127 from input ports into flip-flops and 90 from the partitions' outputs.

Causes and fixes
----------------

- Scan links. Both levels stitched their chains by location at global placement, before any clock leaf
  existed, so 3,184 of the partition's 5,348 links and 1,821 of the top's 3,607 joined flops of different
  leaves. The clock tree stage now stitches every chain again (``flow/scripts/scan_reorder.tcl``). A chain
  keeps its flops and its first and last flop, walks to the nearest unvisited leaf (a leaf behind another
  clock gate counts 15 um farther), and to the nearest flop inside a leaf. The partition's chains now cross
  between leaves 468 times and between gate branches 67 times, for 4,577 um more scan wire, and the top's
  381 and 54 times. Slew and load are repaired once more after the reorder, since the first trial left QN
  nets over the slew limit.
- Scan inputs at the top are repaired to ``SCAN_HOLD_MARGIN`` (5 ps) before routing, in place of the 15 ps of
  ``HOLD_MARGIN``, which stays for every other endpoint. A link inside one leaf sees almost the same wire
  change from estimates to extraction at both ends. The routed ECO repairs what is left on extracted wires.
- Statistics memories. Each memory's leaf buffer is fed by a tap buffer beside the driver of a tree net above
  the nearest register leaf, the lowest of six that gives the memory's inputs the hold slack repair asks, with
  100 ps of setup kept on every path into and out of the memory. A first trial hung the memory buffers on
  those nets directly, over up to 150 um of wire, and the registers' ``clk_cap`` skew at the tree stage grew
  from 33.2 to 97.2 ps at SS. With the taps it came out at 33.0 ps. Seven memories moved 34 to 70 ps ahead of
  their launching flops at FF. ``u_stats3.u_mem_b`` found no level with enough slack and moved 17 ps, so its
  write data still took hold cells.
- Partition outputs. Hold repair before routing skips paths through the partitions' outputs, which took 313
  cells on estimated skew in release 1.0 and all met hold at sign-off without them. The routed ECO repairs
  them. A first build repaired them there to 5 ps, the ECO's margin, and flat timing then missed hold by
  4.0 ps on ``u_port3/u_resq.head`` into ``u_stats3.tail_txtime``, since flat timing reads these paths up to
  9 ps worse than the partitions' views. The ECO now gives the 1,135 flops that capture the partitions'
  outputs 10 ps more hold uncertainty (``ECO_PARTITION_HOLD_EXTRA``).
- The partition's SRAMs were taken higher up its tree in a trial, which left 78 fewer hold cells at the tree
  stage but loaded a net that drives 35% of the registers (review row R-24). It was withdrawn, so the
  partition's memory write data and address keep 160 hold cells, all needed.

The design review of the change is in rows R-22 to R-28 of Hornbill-TSU design review.

Results
-------

Hold cells by start and end, at FF with extracted parasitics (``make LEVEL-hold-trace``):

::

    tsu_port                                      1.0      1.1
    partition flip-flop   flip-flop SI            1612       98
    input port            flip-flop D              276      287
    partition flip-flop   flip-flop D              206      248
    partition flip-flop   memory, all pins         142      160
    input port            flip-flop SI, SE           6        6
    total                                         2242      799

    hornbill_tsu                                  1.0      1.1
    top flip-flop         flip-flop SI            1876      198
    top flip-flop         memory, all pins        1312      202
    partition output      top flip-flop            313      148
    top flip-flop         flip-flop D              255      356
    input port            partition input          199      142
    input port            top flip-flop            129      129
    total                                         4084     1175

The top's 1.0 column is run hold-cells-1's trace, made by hand with the same method. Of the top's 1.1 cells,
291 came from the routed ECO, which times the 1,135 flops that capture the partitions' outputs with 10 ps
more hold uncertainty. Repairing to its own 5 ps margin alone, it had added 22.

Before and after, from the sign-off runs of release 1.0 (commit 7587542) and of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_port`` 1.0
     - ``tsu_port`` 1.1
     - ``hornbill_tsu`` 1.0
     - ``hornbill_tsu`` 1.1
   * - Standard cells (hold, other repair, clock tree)
     - 35,944 (2,242, 2,368, 653)
     - 34,561 (799, 2,428, 653)
     - 25,694 (4,084, 3,226, 895)
     - 23,176 (1,175, 3,366, 1,146)
   * - Cell area (um2)
     - 5,304.7
     - 5,162.2
     - 3,766.9
     - 3,584.1
   * - Power at TT, workload run (mW, estimate)
     - 17.98
     - 17.97
     - 136.93
     - 137.66
   * - Wire length (um)
     - 174,704
     - 178,176
     - 251,703
     - 250,192
   * - Setup slack at SS (ps)
     - +23.9
     - +21.4
     - +32.5
     - +34.8
   * - Hold slack at FF (ps)
     - +4.6
     - +6.8
     - +3.8
     - +5.0
   * - Clock skew at registers, SS (ps)
     - not recorded
     - 34.9
     - 65.0
     - 66.0
   * - SLVT share
     - 12.4%
     - 13.0%
     - 9.3%
     - 10.3%
   * - Static IR drop (estimate)
     - 0.29%
     - 0.29%
     - 1.81%
     - 1.81%

And for the 862.5 MHz revision:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_port_eco`` 1.0
     - ``tsu_port_eco`` 1.1
     - ``hornbill_tsu_eco`` 1.0
     - ``hornbill_tsu_eco`` 1.1
   * - Vt swaps (share of instances)
     - 150 (0.42%)
     - 114 (0.33%)
     - 23 (0.09%)
     - 18 (0.08%)
   * - Setup slack at SS (ps)
     - +5.05
     - +5.2
     - +36.1
     - +47.2
   * - Hold slack at FF (ps)
     - +4.6
     - +6.8
     - +3.8
     - +5.0
   * - Power at TT, workload run (mW, estimate)
     - 18.38
     - 18.36
     - 140.11
     - 140.8
   * - SLVT share
     - 12.8%
     - 13.3%
     - 9.4%
     - 10.3%
   * - Static IR drop at 862.5 MHz (estimate)
     - 0.30%
     - 0.30%
     - 1.85%
     - 1.86%

Flat timing across both levels: setup +18.7 ps and hold +3.9 ps at 830.08 MHz (release 1.0: +1.8 and
+3.8 ps), setup +5.2 ps and hold +3.9 ps at 862.5 MHz (+5.0 and +3.8 ps). Memory paths, estimates on typical
views: hold into the memories +6.8 ps (+4.6 ps), setup into them +322.7 ps (+258.0 ps).

The round table of the revision (``scripts/eco_rounds.py``)::

    level         round        WNS before WNS after TNS after hold after  changed  undone
    tsu_port      eco_1             -23.9      -3.6      -8.2        6.8      106       0
    tsu_port      eco_2              -3.6       5.2       0.0        6.8        8       0
    tsu_port      all rounds   114 of 34563 instances changed, 0.33% (at most 3%): pass
    hornbill_tsu  eco_1              15.9      50.9       0.0        5.0       18       0
    hornbill_tsu  eco_2              50.9      50.9       0.0        5.0        0       0
    hornbill_tsu  all rounds   18 of 23188 instances changed, 0.08% (at most 3%): pass

Both revisions' swaps were proved equivalent by sign-off's ``equiv`` check, and its ``frozen`` check found
no change in logic, placement or clock tree. The pictures in ``runs/pics`` are renewed from this build.

Sign-off::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornbill_tsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tsu_port_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornbill_tsu_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check was not applicable because the working build sat outside the folder that holds the locked
limits. The copies in ``signoff/`` are unchanged. Every own check of ``make signoff`` passed on this build:
flat timing at both periods, scan shift on both levels of both revisions, the four-state reset simulation on
both netlists, the targets, the bump sources, the cell classes and the hand-off views of both revisions.


What is open
------------

- Release 1.1 is not yet released: the clean ``make signoff RECORD=1`` and the release bars
  (``RELEASE=1``) at the release commit are still to run.
- Other repair buffers went up, 60 in the partition and 140 at the top, and none were removed. By cause, the
  partition's 2,428 are 459 port buffers, 678 fanout, 479 slew, 236 wire length and 576 setup repair; the top's
  3,366 are 812 port buffers, 188 fanout, 13 slew, 1,441 wire length and 912 placement repair. Nearly all of
  the top's wire length buffers (813 of 1,441 here, and 852 other repair buffers in release 1.0) come from
  global route's repair with ``MAX_WIRE_LENGTH`` on routed lengths. In the partition, 476 buffers make the ``scan_en`` tree for 5,377
  loads, twice what a tree of fanout 24 needs. Both are candidates for over-repair. One trial reran only the
  top's global route stage with ``MAX_WIRE_LENGTH`` at 1,000 um there. It added 49 wire length buffers in
  place of 813, and 788 fewer standard cells in all. Setup at that stage was +12.9 ps (+11.1 ps with the
  repair), no slew or capacitance violator was reported, and the worst slew at a partition input pin was
  275 ps at SS (232 ps with the repair), within the 320 ps limit. The partitions' views carry no slew limit on
  their pins, which is why the stage repairs by length. The trial was not routed or signed off, and nothing
  was changed.
- The top's clock tree grew by 251 buffers, nearly all from its skew trim (295 leaf buffers against 55), on
  a tree that the builder made from the new placement, before any of the top's own changes acted. Power at
  the top rose 0.7 mW (0.5%). The extra clock buffers are the likely cause, which was not measured.
- 142 hold cells at the top sit between input ports and the partitions' inputs. None of their endpoints
  would fail without them, and 121 would pass by less than 15 ps, so the 15 ps tree-stage margin placed them.
  Balancing the partitions at FF (suggested by run hold-cells-1) was not tried. The partitions are 17.7 ps
  late at FF and 7 ps early at SS, and moving them 18 ps earlier would take about as much from flat setup
  into the partitions, now +18.7 ps.
- ``u_stats3.u_mem_b`` found no tree level with enough hold slack within the six it may take.
- The partition's history memories keep 160 hold cells, all needed (review row R-24).
- The chain order is not compared with a report by any check. The scan shift check uses lengths and
  inversion, and shifts through the netlist.
- The ECO stage's new stop on hold below zero after its repair was not seen to fail. The reorder stopped, as
  it should, on a chain report with two flops swapped, and the hold trace on a hold cell without an endpoint
  and on a missing or broken SPEF.
