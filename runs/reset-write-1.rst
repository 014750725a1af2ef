reset-write-1: the register crossing's fabric-reset mend, the stand-alone hand-off SDC, and both levels rebuilt
=============================================================================================================

Two faults of the delivered top were mended. A write that ``rst_ahb_n`` abandoned could land with data that
no master drove, because ``tsu_cfg_cdc`` took HWDATA when it raised its request, which behind another access
is the second data-phase cycle or later, and raised the request before the synchronized reset could show a
pin that fell before the data was taken. The crossing now takes write data in the first data-phase cycle and
holds a write's request until the synchronizer shows the pin of that edge (commit 57813d0). The hand-off SDC
files were copies of the flow's, which source the sign-off command's Tcl file and hold the scan controls
only when sign-off sets SIGNOFF_MODE. ``make handoff`` now writes each mode from the final database and reads
it alone in OpenSTA (commit 71d368a).

The machine was new, so ``build/`` began empty and both levels of both revisions were built from this
checkout: the partition on 8 threads (its ECO rounds on 4), the top and its ECO rounds on 8. The partition's
RTL did not change, and its results equal run spares-1's: setup +27.4 ps and hold +4.9 ps in the flow's
final report, and +5.1 ps at 862.5 MHz after 223 Vt swaps (215 and 8). Each configuration was then signed
off by hand with the commands of ``make signoff RECORD=1``, the partitions side by side and then the tops.

Bench
-----

A new run, ``reset_write``, lets ``rst_ahb_n`` fall 100 ps and 2.4 ns after every edge of a write's data
phase, for a write alone and one behind a read, with a master whose HWDATA goes to 0 as the pin falls and one
whose HWDATA changes at its next edge. After each reset SCRATCH must read its old or its new value, and a
SNAP_CMD write with clear must either take effect exactly or leave the snapshot registers and streams as they
were. On the RTL before the mend it gave 16 misses in 160 resets::

    ERROR at 752.500 ns: SCRATCH reads 00000000 after rst_ahb_n fell at A+0, write of 93db87ff alone,
        HWDATA 0 as the pin falls, 0.1 ns after the edge; expected 66666666 or 93db87ff
    ERROR at 48905.000 ns: SNAP_CMD reads 00010176, snapshot ffffffff 00000000 00_00000000 0, after rst_ahb_n
        fell at A+1, write of 00010369 behind a read, HWDATA random from the next edge, 2.4 ns after the edge

With the mend every one of its 192 resets lands whole or not at all, on the base and the 862.5 MHz bench.

The mend makes every register write three ``clk_ahb`` cycles longer (the longest transfer of the ``ahb``
run went from 11 to 13 cycles, against the 40 allowed). Three existing runs then failed, because their
reference samples were planned a fixed time ahead of a register write:

- ``servo``: ``bench: st_lock 0111 before the large error``. The step samples planned at elapsed 1,250 and
  1,500 fell within 4 ``clk_ref`` cycles of the lock schedule's last sample, so the crossing ignored them
  (the one at 1,250 was already lost on the old RTL, unseen). They now come at 1,600, 1,750 and 1,900, after
  the schedule, and the lock samples before the large error keep the +1 ns sample's phase.
- ``servo`` at 862.5 MHz: the step latency run's acquiring sample was pushed 51 cycles late and dropped. It
  now comes at elapsed 700.
- ``holdover`` at 862.5 MHz: ``after the reference returns st_lock 0000 st_alarm 0000``. The returning
  samples, 16 ``clk_ref`` cycles apart, moved their phase error by up to a capture period, and two exceeded
  the lock threshold. They now come 25 cycles apart at that period, as the servo run already did.

Every planned sample now goes through a check that it was accepted on its own edge and took effect in its
planned cycle. That check found two more silent losses, in the epoch run, whose samples now come at elapsed
4,260 and 8,350. No check was dropped or eased. One case tests nothing on either RTL and is listed, not
mended: in the ``ahb`` run, the jump meant to end a running interval of P comes after the interval has ended.
``bench`` passed with 16 runs on both revisions.

Top clock slew
--------------

Run spares-1 left 7 flop clock pins of the top over sign-off's 60 ps slew limit at TT. A first top build
here, with the new RTL and the flow as it stood, was routed and read with its extracted SPEF at TT::

    67.9 u_stats0.write_old_a[4]$_DFF_P_/CLK       clkskew5337/Y   BUFx12_ASAP7_75t_L  20 loads

The leaf buffers below the statistics units' clock gates stood up to 58 um from the centroid of their flops,
near the strip's top edge, and the skew trim's buffers went in beside them. The placement estimate of those
leaves was 11 ps. The clock tree stage now moves every leaf buffer farther than ``CTS_STRAY_DISTANCE`` (30 um)
from its flops onto their centroid, ahead of the skew trim. It moved 184 buffers. Routed, the worst flop
clock pin at TT fell to 50.5 ps, at the spare flip-flops of a register group, and the worst clock gate input
to 57.9 ps. Setup in the flow's final report went from +39.6 to +39.3 ps and hold from +2.4 to +1.5 ps
(sign-off's hold below). The clock tree has 1,317 cells, against 1,162 in run spares-1.

Hand-off SDC
------------

The new step of ``make handoff`` read the two written files cleanly, and failed, as it must, on these inputs
(each in a scratch folder with the same netlists)::

    FAIL func: .../hornbill_tsu_func.sdc sources another file or calls the sign-off command's procedures
    FAULT Error 366: hornbill_tsu_shift.sdc line 2587, while reading hornbill_tsu_shift.sdc: port 'nosuchport' not found.
    FAIL func: .../hornbill_tsu_func.sdc does not hold scan_mode at 0
    FAULT input ports missing set_input_delay: ahb_hsel

The first is the func SDC that the hand-off used to copy. In mode func, 8 items that OpenSTA lists as
unconstrained are timed by the reset pins' 1.2 ns bound alone (the three pins and five synchronizer first
stages). In mode shift, the check sets 129 clock gates' SE pins to 0, as flat timing does, since OpenSTA
drops the gate's clock arc once SE is constant 1.

A partition view written with the derates left out of its SDC was byte for byte the view written with them,
so the Liberty views carry no derate. The integration notes now say so. The top's SS view gives ``scan_en``
setup and hold against all three clocks, from the routed netlist, as the integration notes' section Test
says.

Results
-------

Each configuration ran ``signoff run --record``, each with its own ``--out`` and ``-j 4`` or ``-j 5``, the
two partitions side by side (38 and 39 min) and then the two tops (about 58 min each). The runs renewed
their rows of ``runs/signoff.csv``, so the record check is not applicable in them::

    SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornbill_tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hornbill_tsu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Power and IR drop at 862.5 MHz ran as ``make signoff`` runs them. Every own check passed at both revisions:
flat timing, scan shift on both levels, the four-state reset on both netlists, the targets, the bump
sources, the cell classes, the ECO round table (223 of 34,859 and 21 of 23,205 instances, 0.64% and 0.09%)
and the hand-off views with the new SDC check. A clean clone of ee36e8b passed ``.ci/run`` with an empty
``HOME`` in 1,655 s, on a loaded machine.

The top's mutants caught 28 of 30 at both revisions. One survivor is the known ``count_rx`` reset value.
The other is new in this draw: the clock of port 1's result queue entry 5 inverted at its clock gate. The
bench never fills port 1's queue six deep while checking what leaves it, so the mutant is a listed miss.
A run that holds full-rate streams on every port and takes snapshots back to back would reach all seven
entries. It was not written here.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_port``
     - ``hornbill_tsu``
   * - Setup at SS, 830.08 MHz, sign-off
     - +27.4 ps
     - +38.9 ps (release 1.1: +52.2 ps)
   * - Setup at SS, 862.5 MHz, sign-off
     - +5.1 ps
     - +53.8 ps
   * - Hold at FF, both revisions
     - +4.9 ps
     - +4.1 ps (release 1.1: +2.6 ps)
   * - Cell area
     - 5,153.9 um2
     - 3,411.2 um2
   * - Standard cells, spares, hold cells, clock tree
     - 34,857, 588, 764, 685
     - 23,193, 748, 999, 1,317
   * - Power, workload at TT, 830.08 and 862.5 MHz (estimates)
     - 18.03 and 18.45 mW
     - 138.1 and 141.5 mW
   * - Static IR drop, 830.08 and 862.5 MHz
     - 0.31% and 0.32%
     - 1.82% and 1.86%
   * - SLVT share, base and revision
     - 12.7% and 13.3%
     - 11.6% and 11.7%
   * - Flat timing, setup at 830.08 and 862.5 MHz, hold
     - +11.7 and +5.6 ps, +4.1 ps
     - both levels in one session
   * - Coverage, lines and branches
     - 98.4% and 96.4%
     - 98.9% and 97.1%

Not run or not met
------------------

- The LAT_CLAMP revision was not built. Its metal-only ECO still misses timing (run metal-eco-1), so
  ``make signoff`` leaves it out, and its stages run at commit 02077da. Its bench patch still applies, but its
  ``lat_clamp`` run fails on the mended RTL, because it assumes that a read and a write from the same bus
  phase are decoded in the same cycle.
- The capture clock's phase is not swept by ``reset_write``, and only two fall times per edge are tried.
  After the mend a write behind a read has the same data-phase length as one alone, so the run no longer
  holds a request back behind a read's acknowledge. Stray clears are looked for in the written stream and
  one other, not in all 512.
