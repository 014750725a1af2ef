spares-1: both levels and both revisions rebuilt with spare cells
================================================================

Release 1.2 adds spare cells to the base of both levels (Hornbill-TSU specification, section Spare cells).
This run rebuilt both levels of both revisions with them, in a working build on 8 threads for the flow and
6 for the partition's ECO rounds, and signed each configuration off by hand with the same commands as
``make signoff``. It started from the stages of release 1.1, which the spare stage leaves alone: synthesis,
floorplan and global placement are unchanged, and everything from the spare stage on was built again. The
release 1.1 figures come from run release-1.1.

Faults found on the way
-----------------------

- Each group's tie net had the name of its tie cell. The partition's first sign-off then stopped in rtl,
  structure, crossings and equiv, because Yosys cannot read a netlist with a net and an instance of one
  name, and parasitics missed all 28 tie nets. The tie nets are now named ``spare_*_low``. The partition was
  rebuilt from the spare stage and its results did not change.
- The shift simulation stopped on the open output of an unused spare flip-flop (review row R-36), and was
  fixed before it ran here.
- At the top, the first rebuild placed each group's two flip-flops with its gates. Sign-off's clock check
  then failed at TT::

      fail slew/func/TT: 76.422 ps (at most 60), spare_stats3_4_2/CLK; 19 of 3695 pins over

  The 19 pins were the spare flip-flops of three statistics groups and of one reference group, and the
  clock gates that the tree put on the same leaves. Those flip-flops lay up to 55 um from any ungated
  register, as review row R-40 had measured, so the tree gave them long leaves of their own. At the top,
  a group's flip-flops now sit beside the nearest flip-flop of its region on the ungated clock
  (``SPARE_FLOPS_AT_LEAVES``), and the top was built again from the spare stage. Every other check of that
  first top sign-off had passed.

Results
-------

::

    SIGNOFF PASS tsu_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsu_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FAIL  clocks       20 of 22 items passed (hornbill_tsu and hornbill_tsu_eco)
            fail slew/func/TT: 62.229 ps (at most 60), u_stats1.write_old_a[39]$_DFF_P_/CLK; 7 of 3695 pins over

With the spare flip-flops beside ungated registers the top's tree came out with 31.4 ps of skew at SS and
40.3 ps at FF (first rebuild 32.6 and 48.0 ps, release 1.1 30.4 and 44.2 ps), but 7 pins still exceed the
clock slew limit at TT, by up to 2.2 ps. They sit behind the statistics units' clock gates, whose input
pins already had 60 to 64 ps in release 1.1, where sign-off passed. The top is therefore not signed off in
this run. Both top configurations' record checks failed as well, as they must until the next record: the
cell area of 3,402.5 um2 is 110 um2 over release 1.1's, against the 2% (65.9 um2) that the check allows, and
the spares alone are 67.4 um2. Every other check of both top configurations passed (28 and 29). Every own
check passed too: at the base flat timing, scan shift on both levels, the four-state reset on both
netlists, the targets, the bump sources and the cell classes; at 862.5 MHz the round table within 3%, flat
timing, scan shift on both levels, the targets and the bump sources. The hand-off views were not written.
At 862.5 MHz the top has +57.1 ps of setup and 141.27 mW on the workload (release 1.1: +48.1 ps, 140.44 mW).

The partition's 862.5 MHz rounds swapped Vt on 215 and then 8 instances, 223 of 34,859 (0.64%, release 1.1:
192), from -17.9 ps to +5.1 ps at SS. The spares take 588 cells and 51.8 um2 in each partition, 1.0% of its
cell area, and 748 cells and 67.4 um2 at the top, 2.0%. The option that moves the top's spare flip-flops is
off in the partition, whose stages were not run again for it.

.. list-table:: ``tsu_port``, release 1.1 against this run
   :header-rows: 1

   * - Figure
     - 1.1
     - spares-1
   * - Logic, scan flip-flops, clock gates
     - 25,304, 5,352, 25
     - 25,304, 5,352, 25
   * - Clock tree, hold cells, other repair
     - 654, 802, 2,129
     - 685, 764, 2,139
   * - Spare cells
     - none
     - 588 (56 flip-flops)
   * - Standard cells, taps and fill aside
     - 34,266
     - 34,857
   * - Cell area (um2)
     - 5,102.5
     - 5,153.9
   * - Utilization, with and without spares
     - 56.0%
     - 55.9%, 55.5%
   * - Setup at 830.08 MHz, SS
     - +16.6 ps
     - +27.4 ps
   * - Setup at 862.5 MHz, SS
     - +5.1 ps
     - +5.1 ps
   * - Hold at FF
     - +5.0 ps
     - +4.9 ps (both revisions)
   * - Power, workload at TT
     - 17.97 mW
     - 18.06 mW (862.5 MHz revision 18.46 mW)
   * - SLVT share
     - 13.0%, revision 13.5%
     - 12.7%, revision 13.3%
   * - Static IR drop
     - 0.31%
     - 0.31%

The 31 more clock buffers serve the 56 spare flip-flops. Hold cells fell by 38 and other repair rose by 10,
as placement moved around the spares. Utilization is of the core with taps and macros, as the floorplan
check counts it.

.. list-table:: ``hornbill_tsu``, release 1.1 against this run
   :header-rows: 1

   * - Figure
     - 1.1
     - spares-1
   * - Logic, flip-flops (scan), tie cells
     - 13,321, 3,627 (3,611), 512
     - 13,321, 3,627 (3,611), 512
   * - Clock tree, hold cells, other repair
     - 1,055, 1,069, 2,600
     - 1,162, 1,293, 2,572
   * - Spare cells
     - none
     - 748 (68 flip-flops)
   * - Standard cells, taps and fill aside
     - 22,213
     - 23,264
   * - Cell area (um2)
     - 3,292.6
     - 3,402.5
   * - Setup at 830.08 MHz, SS
     - +52.2 ps
     - +35.1 ps
   * - Setup at 862.5 MHz, SS (flow)
     - +48.1 ps
     - +55.2 ps, after 14 Vt swaps (0.06%)
   * - Hold at FF
     - +2.6 ps
     - +5.3 ps
   * - Power, workload at TT
     - 137.27 mW
     - 138.07 mW
   * - SLVT share
     - 10.7%, revision 10.8%
     - 10.1%, revision 10.2%
   * - Static IR drop
     - 1.81%
     - 1.81%

The tree takes 107 more buffers for the 68 spare flip-flops, and hold repair 224 more cells, still well
under the 2,000 that release 1.1 set. Setup at 830.08 MHz fell by 17 ps on the new placement, and hold
rose by 2.7 ps. The spare stage's own report gives the spares' share against the area at global
placement (2.45% at the top), where the final share is 2.0%.

Open
----

- The top's clock slew at TT: 7 pins behind the statistics units' clock gates, 62.2 ps against 60. The
  next rebuild keeps spare flip-flops off the leaves that feed clock gates, or repairs those leaves' slew.
- Both top configurations' sign-off and the clean run are still to come.

