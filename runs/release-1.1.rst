release-1.1: the clean run and the release bars of release 1.1
==============================================================

Release 1.1 rests on one clean ``make signoff RECORD=1`` of commit 90c379c and on ``signoff run --release``
at the release commit, d2b6465, which adds only that run's ``runs/signoff.csv`` and drops the
over-repair row from ``signoff/pending``.

The clean run
-------------

A fresh clone under the project's parent folder, with ``build/`` an empty folder and an empty ``HOME``, ran::

    env -i PATH=$PATH HOME=<empty folder> PYTHON_EXE=python3 make signoff THREADS=8 RECORD=1

It exited 0 after 10,959 s (3 h 2 min 39 s) of wall time. Every step passed: both levels from synthesis to
GDS, ``signoff run --record`` on each level, power and IR drop at 862.5 MHz, flat timing, scan shift on both
levels, the four-state reset simulation on both netlists, the targets, the bump sources, the cell classes, the
hand-off views, and then the same for the 862.5 MHz revision with its round table.

::

    SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornbill_tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tsu_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornbill_tsu_eco: 31 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the record. The final DEF and netlists of both
levels, at both revisions, equal those of the working build of run repair-buffers-1 byte for byte, on 6 threads there and 8
here, so that run's figures stand, with one correction: power (below).

The release bars
----------------

``signoff run --release`` ran at d2b6465 on the clean run's build, on the four configurations, each
with its own ``--out`` and ``-j 4``, the partitions first, and each top with ``-D port_report`` naming its
partition's release run. The four runs took 3,499 s (58 min) of wall
time: the two partitions side by side in 22 min, then the two tops side by side in 36 min.

::

    SIGNOFF PASS tsu_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hornbill_tsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsu_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hornbill_tsu_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at each, every figure equal to the clean run's. The bench, coverage and mutants ran
again under the release bars: lines and branches 98.4% and 96.4% in the partition, 98.9% and 97.1% at the top;
mutants caught 30 of 30 and 20 of 20 control in the partition, 29 of 30 and 20 of 20 at the top, at both
revisions. The top's one survivor is the ``count_rx`` reset value of release 1.0, proved equivalent by
``make formal-mutant``. DRC ran on sign-off's own draw of windows.

Figures
-------

Against release 1.0 (commit 7587542, runs signoff-clean-2 and release-1). Power is that of the workload run
at TT, an estimate, since both memories have a typical view only.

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
   * - Power (mW)
     - 17.98
     - 17.97
     - 136.93
     - 137.27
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

The 862.5 MHz revision:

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
   * - Power (mW)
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

Flat timing across both levels (``make flat-timing``, ``make flat-timing-eco``):

::

    830.08 MHz  setup +16.8 ps (+24.0 into the partitions, +60.5 out), hold +2.6 ps (+12.7 into, +4.4 out)
                shift setup +928.5 ps; transmit boundary +28.2 ps in, +223.2 ps out (budget 783.1 ps)
    862.5 MHz   setup +5.5 ps (+18.5 into the partitions, +49.8 out), hold +2.6 ps
                transmit boundary +83.0 ps in, +207.3 ps out (budget 753.6 ps)
    memories    setup +363.8 ps in, +358.9 ps out (+318.5 and +313.6 ps at 862.5 MHz);
                hold +11.9 ps in, +136.2 ps out (estimates on typical views derated 10%)

The ECO round table (``scripts/eco_rounds.py``)::

    level         round        WNS before WNS after TNS after hold after  changed  undone
    tsu_port      eco_1             -28.7      -6.6     -11.2        5.0      181       0
    tsu_port      eco_2              -6.6       5.1       0.0        5.0       11       0
    tsu_port      final slew                                                    0
    tsu_port      all rounds   192 of 34268 instances changed, 0.56% (at most 3%): pass
    hornbill_tsu  eco_1              28.8      51.2       0.0        2.6       11       0
    hornbill_tsu  eco_2              51.2      51.2       0.0        2.6        0       0
    hornbill_tsu  final slew                                                    0
    hornbill_tsu  all rounds   11 of 22225 instances changed, 0.05% (at most 3%): pass

Hold cells
----------

Traced at FF on the clean run's final layouts after the run (``make tsu_port-hold-trace``,
``make hornbill_tsu-hold-trace``). A group is a hold cell's worst FF hold path. "Fail without" counts the
endpoints whose slack would be negative with the hold cells of their worst path taken out, with no new
timing.

::

    tsu_port, start      End                          Hold cells  Endpoints  Fail without
    input port           flip-flop D                         283        212           210
    partition flip-flop  flip-flop D                         260        657            42
    partition flip-flop  memory write data                   130        128           126
    partition flip-flop  flip-flop SI                         96        102            29
    partition flip-flop  memory address                       28         16            12
    input port           flip-flop SI                          4          4             4
    partition flip-flop  memory chip enable                    1          1             0
    total                                                    802       1121           423

    hornbill_tsu, start  End                          Hold cells  Endpoints  Fail without
    top flip-flop        flip-flop D                         330        856             1
    top flip-flop        flip-flop SI                        223        219            30
    input port           partition instance input            163        163             0
    input port           flip-flop D                         128        120           112
    top flip-flop        memory write data                   125        148             7
    partition instance   flip-flop D                          92        130             0
    top flip-flop        memory write address                  4          8             0
    top flip-flop        memory read address                   3          6             0
    input port           flip-flop SI                          1          1             1
    total                                                   1069       1656           151

At the top, 132 hold cells now serve memory pins, against 302 in run signoff-clean-3 and 202 in run
hold-cells-2. Of the 330 cells on top flip-flop D pins, 233 have their worst path ending in the statistics
units and 81 in ``u_ref_cdc``. The worst paths of most of their endpoints run through no hold cell, hence one
endpoint failing without: the cells delay other paths to the same endpoints, and the one-path estimate does
not measure those. Whether a hold repair on the routed database alone would leave some of them out was not
tried.

Power
-----

Run repair-buffers-1 gave the top 138.87 mW at 830.08 MHz, 1.9 mW over release 1.0, and the clean run gives
137.27 mW on the same layouts. The top counts each ``tsu_port`` with the power of a partition run that names
the same GDS, the one ``port_report`` names or else one found under ``build/signoff``. In run
repair-buffers-1 the sign-off runs were started by hand, the partition's own folder had been emptied by a
stopped run when the top's base run read it, and the partition's run at 862.5 MHz (18.37 mW) was taken in
place of its base run (17.97 mW). ``make signoff`` runs the top's base sign-off before the partition's
862.5 MHz run. The top's own cells and memories give 45.37 mW from their activity in both runs, and the top
is 0.3 mW above release 1.0. After the release, the top's base configuration names the partition's base run
as its ``port_report`` by default, so that a run started by hand can no longer take another.

What is open
------------

- Margins stay thin: hold +2.6 ps at the top and +5.0 ps in the partition, and setup +5.1 ps in the
  partition at 862.5 MHz.
- The partition's views still give each input one setup and hold value, taken with no input slew. The top's
  length limit on nets into partition inputs keeps those slews low, and flat timing checks it.
