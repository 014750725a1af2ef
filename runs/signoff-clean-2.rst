signoff-clean-2: make signoff from a clean checkout, base and revision in one run
=================================================================================

``make signoff THREADS=8 RECORD=1`` ran in a fresh clone of commit 891e951, with an empty HOME, an empty
``build/`` and only PATH and ``PYTHON_EXE`` in the environment. One make built both levels from RTL to GDS,
signed off the base, ran the own checks, wrote the hand-off views, and then did the same for the 862.5 MHz
revision. The commits after 891e951 touch only documents, run records, the record's two new bench figures
and the release bars' run.

::

    SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornbill_tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    === tsu_port power and IR at 862.5 MHz: passed in 411 s
    === hornbill_tsu power and IR at 862.5 MHz: passed in 339 s
    === flat timing: passed in 412 s
    === partition scan shift: passed in 110 s
    === top scan shift: passed in 78 s
    === four-state reset, netlists: passed in 59 s
    === targets on the final layouts: passed in 7 s
    === bump sources committed: passed in 0 s
    === cell classes of the final layouts: passed in 28 s
    === hand-off views: passed in 89 s
    SIGNOFF PASS tsu_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornbill_tsu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    === ECO rounds within 3% of each level: passed in 0 s
    === flat timing at 862.5 MHz: passed in 263 s
    === partition scan shift, revision: passed in 88 s
    === top scan shift, revision: passed in 53 s
    === targets on the revision: passed in 4 s
    === bump sources of the revision unchanged: passed in 0 s
    === hand-off views of the revision: passed in 58 s
    9 passed, 0 failed
    === 862.5 MHz revision: passed in 2256 s
    13 passed, 0 failed

The lock check passed in this run, since the clone sat beside the locked limits. The record check is not
applicable in a run that writes the record. The run's ``runs/signoff.csv`` equals the committed one.

Figures
-------

The layouts equal those of the working build: both levels' final DEF and netlists, and the revision's swap
lists, match byte for byte, so every layout figure of runs port-route-4, top-eco-1 and eco-862-1 stands.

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
     - 12,801.7, at most 12,810
     - 76,034.6, at most 76,040
     - 12,801.7
     - 76,034.6
   * - ``bench_tx_latency``, ``bench_step_latency``
     - 8, 7
     - 8, 7
     - 8, 7
     - 8, 7
   * - Power at TT (mW), estimate
     - 17.98
     - 136.93
     - 18.38
     - 140.11
   * - Static IR drop (%), estimate
     - 0.29
     - 1.81
     - 0.30
     - 1.85

Flat timing of the base, from ``build/checks/flat_timing/summary.txt``:

::

    session          wns       tns |     wns       tns   ends |     wns       tns   ends
    func_slow        1.8       0.0 |     1.8       0.0    940 |    37.3       0.0   1420
    func_fast        3.8       0.0 |    14.3       0.0    940 |     5.6       0.0   1420

    memory paths, estimates on typical views derated 10%
    func_slow   setup in      258.0    1232
    func_slow   setup out     258.9    1228
    func_fast   hold  in        4.6    1232
    func_fast   hold  out     156.6    1228

Flat timing of the revision, from ``build/checks/flat_timing_eco/summary.txt``:

::

    session          wns       tns |     wns       tns   ends |     wns       tns   ends
    func_slow        5.0       0.0 |    12.6       0.0    940 |    63.1       0.0   1420
    func_fast        3.8       0.0 |    14.3       0.0    940 |     5.6       0.0   1420

    memory paths, estimates on typical views derated 10%
    func_slow   setup in      212.7    1232
    func_slow   setup out     213.6    1228
    func_fast   hold  in        4.6    1232
    func_fast   hold  out     156.6    1228

The revision's rounds swapped the same cells as run eco-862-1: 150 of 35,946 instances in the partition
(0.42%) and 23 of 25,706 at the top (0.09%), with 3 swaps undone for hold.

Wall time
---------

The run took 10,000 s (2 h 47 min) on 8 threads. For its first 90 minutes the machine also ran the release
bars' runs at 4 threads each.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Both levels to GDS and views
     - 86 min (the partition's stages 33 min, the top's 54 min)
   * - Base sign-off runs
     - 18 min
   * - Base own checks, 862.5 MHz power and IR, hand-off views
     - 25 min
   * - Revision rounds, GDS and views
     - 12 min
   * - Revision sign-off runs
     - 18 min
   * - Revision own checks and hand-off views
     - 8 min

A first attempt, in another clean clone of commit 6812025, built both levels to GDS in 85 minutes with the same
results, and then stopped at its first sign-off run:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It had been started with ``RECORD=1 RELEASE=1``. The Makefile now refuses that pair, and the release bars
ran on their own afterwards (run release-1).
