repair-buffers-1: scan enable tree and length repair on partition inputs only
=============================================================================

Run signoff-clean-3 removed every length limit from the top and missed flat timing at 862.5 MHz. This run keeps
the length limit on the nets into partition inputs alone, and adds the partition's scan enable tree of run
scan-enable-1. It was built in a working build at commit c369b23, on 6 threads for the flow stages and 8 for
the top's ECO rounds, with the cell class rule of commit 73c2515. The build's stages ran by ``make signoff``,
and the sign-off runs and own checks were started by hand in three parallel chains, with the same commands
as ``make signoff``, to finish inside the session. Every own step of ``make signoff`` ran. The 1.0 figures
come from release 1.0 (commit 7587542), and the hold-cells-2 figures from that run.

Changes
-------

- Top (``flow/scripts/top_repair.tcl``). Each of the top's repairs of slew and load, at placement, after the
  clock tree and at global route, is followed by a length repair that sees only the nets into partition
  inputs (``PARTITION_WIRE_LENGTH``, 100 um), with every other net marked dont-touch for it. That kept
  787 to 867 nets in scope at global route. The partition's views keep the slew limit of run signoff-clean-3.
- Partition (``flow/scripts/scan_en_tree.tcl``). The scan enable tree of run scan-enable-1, reviewed in rows
  R-29 to R-35 of Hornbill-TSU design review: 235 buffers in two levels in place of 476 in up to ten.

Results
-------

::

    SIGNOFF PASS tsu_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hornbill_tsu (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsu_port_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL hornbill_tsu_eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

The record check compares with ``runs/signoff.csv``, which holds run hold-cells-2's figures: the top's cell
area fell from 3,584.1 to 3,292.6 um2, beyond the 2% it allows. The partition's fell 1.2% and passed. The
top's levels check failed because the partition's sign-off folder had been emptied by a stopped second run
when the top read it. After the partition's sign-off ran again (SIGNOFF PASS, as above), ``--only levels`` on
the top passed. Every own step of ``make signoff`` passed: flat timing at both periods, scan shift on both
levels of both revisions, the four-state reset simulation on both netlists, the targets, the bump sources,
the cell classes, the ECO round table and the hand-off views of both revisions. The lock check was not
applicable, as the working build sat outside the folder that holds the locked limits. The pictures in
``runs/pics`` are renewed from this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_port`` 1.0
     - ``tsu_port`` 1.1
     - ``hornbill_tsu`` 1.0
     - ``hornbill_tsu`` 1.1
   * - Standard cells
     - 35,944
     - 34,266
     - 25,694
     - 22,213
   * - Hold cells, other repair, clock tree
     - 2,242, 2,368, 653
     - 802, 2,129, 654
     - 4,084, 3,226, 895
     - 1,069, 2,600, 1,055
   * - Cell area (um2)
     - 5,304.7
     - 5,102.5
     - 3,766.9
     - 3,292.6
   * - Power at TT, workload run (mW, estimate)
     - 17.98
     - 17.97
     - 136.93
     - 138.87 (137.27, see below)
   * - Wire length (um)
     - 174,704
     - 176,417
     - 251,703
     - 247,414
   * - Setup slack at SS (ps)
     - +23.9
     - +16.6
     - +32.5
     - +52.2
   * - Hold slack at FF (ps)
     - +4.6
     - +5.0
     - +3.8
     - +2.6
   * - ``clk_cap`` skew at registers, SS (ps)
     - not recorded
     - 39.4
     - 65.0
     - 64.4
   * - SLVT share
     - 12.4%
     - 13.0%
     - 9.3%
     - 10.7%
   * - Static IR drop (estimate)
     - 0.29%
     - 0.31%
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
     - 192 (0.56%)
     - 23 (0.09%)
     - 11 (0.05%)
   * - Setup slack at SS (ps)
     - +5.05
     - +5.1
     - +36.1
     - +48.1
   * - Hold slack at FF (ps)
     - +4.6
     - +5.0
     - +3.8
     - +2.6
   * - Power at TT, workload run (mW, estimate)
     - 18.38
     - 18.37
     - 140.11
     - 140.44
   * - SLVT share
     - 12.8%
     - 13.5%
     - 9.4%
     - 10.8%
   * - Static IR drop at 862.5 MHz (estimate)
     - 0.30%
     - 0.32%
     - 1.85%
     - 1.85%

Other repair buffers by cause, against run hold-cells-2 (``make cell-classes``):

::

    tsu_port                      hold-cells-2   repair-buffers-1
    port buffers                           459                459
    scan enable tree                         -                235
    design repair, fanout                  678                419
    design repair, slew                    479                289
    design repair, wire length             236                211
    setup repair                           576                516
    total                                 2428               2129

    hornbill_tsu                  hold-cells-2   repair-buffers-1
    port buffers                           812                812
    design repair, fanout and slew         201                201
    design repair, wire length            1441                437
    design repair, placement               912               1150
    total                                 3366               2600

At the top, the length repair acted on 739 nets into partition inputs at placement and 787 to 867 at global
route. Flat timing into the partitions, against run signoff-clean-3 without any length limit: setup +24.0 ps
at 830.08 MHz and +18.5 ps at 862.5 MHz (+3.5 and -12.5 ps there), hold +12.7 ps (+1.4 ps). The worst flat
setup at 862.5 MHz, +5.5 ps, lies inside each partition (``u_corr_tx``), and the worst flat hold, +2.6 ps, is
the top's own worst path, the same as its sign-off figure.

The partition's setup slack at 830.08 MHz came out 4.8 ps lower than in run hold-cells-2 on the new placement,
and its 862.5 MHz revision took 192 swaps in place of 114 to reach +5.1 ps.
The top's power here, 138.87 mW, is 1.6 mW high. When the top's base run read
``build/signoff``, the partition's own folder had been emptied by the stopped run named above, and the only
partition run there that named the same GDS was the one at 862.5 MHz, so each partition counted 18.37 mW in
place of 17.97 mW. The clean run of the same layouts (run release-1.1) gives 137.27 mW.

What is open
------------

- Release 1.1 needed one clean ``make signoff RECORD=1`` of this flow and the release bars. They came in run
  release-1.1, and the over-repair item left ``signoff/pending`` there.
- The partition's views still give each input one setup and hold value, taken with no input slew. The top's
  length limit on nets into partition inputs covers this by keeping those slews low, and flat timing checks
  it. Views whose constraints follow the input slew were not tried.
- The sign-off folders of this run were filled by hand in three parallel chains, not by one ``make signoff``.
