release-1: the release bars at both levels and revisions
========================================================

``signoff run --release`` applies the release bars: nothing may be open, and every main figure must lie within
2% of ``runs/signoff.csv``. It ran at commit 9ab1928 on the four configurations, each with its own ``--out``
and ``-j 4``, the partitions first, and each top with ``-D port_report`` naming its partition's release run.
The layouts read were the working build's, whose DEF and final netlists equal those of the clean run
signoff-clean-2 byte for byte at both levels.

::

    SIGNOFF PASS tsu_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hornbill_tsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tsu_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hornbill_tsu_eco: 31 passed; not applicable: antenna, rebuilt, faults

The first release run of the partition failed its record check, because the record had no entry for the two
new bench figures:

::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_step_latency, bench_tx_latency

``signoff run --only lock,design,bench --record`` on each configuration added them (8 and 7 at every level and
revision) and changed no other row. The four runs above came after that commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_port``
     - ``hornbill_tsu``
     - ``tsu_port_eco``
     - ``hornbill_tsu_eco``
   * - Setup slack at SS (ps)
     - +23.9
     - +32.5
     - +5.05
     - +36.1
   * - Hold slack at FF (ps)
     - +4.6
     - +3.8
     - +4.6
     - +3.8
   * - Die area (um2), goal
     - 12,802, at most 12,810
     - 76,035, at most 76,040
     - 12,802
     - 76,035
   * - ``bench_tx_latency``, goal
     - 8
     - 8, at most 10
     - 8
     - 8, at most 10
   * - ``bench_step_latency``
     - 7
     - 7
     - 7
     - 7
   * - Power (mW)
     - 17.98
     - 136.93
     - 18.38
     - 140.11
   * - Coverage, lines and branches (%)
     - 98.4, 96.4
     - 98.9, 97.1
     - 98.4, 96.4
     - 98.9, 97.1
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

The top's one surviving mutant is the ``count_rx`` reset value, proved equivalent by ``make formal-mutant``.
Power and the partition's hold figure are estimates, as both memories have a typical view only. DRC ran on
sign-off's own draw of windows (36 of the partition's 135, 160 of the top's 800).
