signoff-clean-3: clean run of the release 1.1 candidate without length repair at the top
=========================================================================================

The release 1.1 candidate of run hold-cells-2 took one more flow change at commit b322256, and the release run
started from it: one clean ``make signoff RECORD=1``. Sign-off passed at all four configurations, but flat
timing at 862.5 MHz missed setup by 12.5 ps, so the release bars were not run and release 1.0 stands. Every
figure in the b322256 columns below comes from this run, and every 1.0 figure from release 1.0 (commit
7587542, runs signoff-clean-2, release-1 and hold-cells-1).

Length repair at the top
------------------------

Run hold-cells-2 classed 1,441 of the top's 3,366 other repair buffers as length repair. The top repaired every
net to ``MAX_WIRE_LENGTH`` (100 um) at placement, after the clock tree and three times at global route, because
the partition's timing views gave its pins no slew limit, so nothing else bounded the slew into a partition
input. Global route alone added 813 of them. Of those, 308 drove only top cells, 324 only the next length buffer,
and 176 drove partition pins.

- ``write_timing_model`` writes no ``max_transition``. ``flow/scripts/write_views.tcl`` now gives every signal
  pin of a view the standard cells' ``default_max_transition`` of its corner (320 ps), read from the cell
  Liberty. A copy of the partition's SS view with 200 ps in place of 320 ps made OpenSTA report 9 partition pins
  over it on the global route trial of hold-cells-2, the worst ``u_port3/cfg_we`` at 275.4 ps, so the limit is
  read at the pins.
- The top's ``repair_design`` calls lose ``-max_wire_length``, and ``MAX_WIRE_LENGTH`` goes from the top's
  config. Slew and load now set the repair at the partition pins as everywhere else, with the stage's 20%
  margins.
- Sign-off reads the limit too. Its electrical check on the top now lists partition pins among the worst:
  ``u_port0/cfg_addr[3]`` at 230.6 ps at TT and ``u_port3/cfg_wdata[2]`` at 216.7 ps at FF, against 320 ps.

The partition's layout is that of run hold-cells-2 (equal DEF), and its SS view differs from that run's by the
460 ``max_transition`` lines only.

Clean run
---------

``make signoff THREADS=8 RECORD=1`` ran in a fresh clone of commit b322256 beside the locked limits, with an
empty HOME, an empty ``build/`` and only PATH and ``PYTHON_EXE`` in the environment. It took 3 h 3 min
(10,988 s) and ended with exit status 2.

::

    SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornbill_tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    === tsu_port power and IR at 862.5 MHz: passed in 292 s
    === hornbill_tsu power and IR at 862.5 MHz: passed in 249 s
    === flat timing: passed in 353 s
    === partition scan shift: passed in 114 s
    === top scan shift: passed in 72 s
    === four-state reset, netlists: passed in 55 s
    === targets on the final layouts: passed in 8 s
    === bump sources committed: passed in 0 s
    === cell classes of the final layouts: passed in 22 s
    === hand-off views: passed in 93 s
    SIGNOFF PASS tsu_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hornbill_tsu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    === ECO rounds within 3% of each level: passed in 0 s
    flat timing: FAIL, func_slow: setup into partitions slack -12.5 ps
    === flat timing at 862.5 MHz: FAILED in 300 s
    === partition scan shift, revision: passed in 102 s
    === top scan shift, revision: passed in 72 s
    === targets on the revision: passed in 6 s
    === bump sources of the revision unchanged: passed in 0 s
    === hand-off views of the revision: passed in 65 s
    8 passed, 1 failed
    === 862.5 MHz revision: FAILED in 2698 s
    12 passed, 1 failed

The run wrote new top figures into its copy of ``runs/signoff.csv`` (cell area, hold and setup slack, power
and wire length). They are not committed, since no release followed. A working build of the same commit on 6
threads gave the same sign-off figures, flat timing and cell classes, and showed the flat timing miss about
half an hour ahead of the clean run. The path:

::

    Startpoint: scan_in[2] (input port clocked by clk_cap)
    Endpoint: u_port0/u_servo.sample_time[75]$_DFF_P_
         Cap   Slew  Delay   Time   Description
                      579.7 1007.9 ^ input external delay
         7.9   66.1   31.5 1039.4 ^ scan_in[2] (in)
         1.4   11.2   37.9 1077.3 ^ wire1451/Y (BUFx12f_ASAP7_75t_R)
        17.8   82.8   37.8 1115.1 ^ place3925/Y (BUFx3_ASAP7_75t_L)
        36.8  168.1   96.5 1211.6 ^ place3924/Y (BUFx3_ASAP7_75t_L)
         0.6   36.2  211.7 1423.3 ^ u_port0/hold8271/Y (HB4xp67_ASAP7_75t_R)
         7.0   48.7   42.3 1465.6 ^ u_port0/input5924/Y (BUFx2_ASAP7_75t_L)
                             -12.5   slack (VIOLATED)

The last top buffer drives 36.8 fF over the whole run to ``u_port0``, and the partition's hold cell behind
the pin takes 212 ps with 168 ps of input slew. The partition's view gives ``scan_in[2]`` one setup value,
taken with no input slew, so the top's own sign-off met the path. The same path class set the worst flat
setup at 830.08 MHz, +3.5 ps from ``scan_in[1]`` (hold-cells-2: +18.7 ps). Release 1.0 and hold-cells-2
limited every top net to 100 um, which kept these slews low.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsu_port`` 1.0
     - ``tsu_port`` b322256
     - ``hornbill_tsu`` 1.0
     - ``hornbill_tsu`` b322256
   * - Standard cells
     - 35,944
     - 34,561
     - 25,694
     - 21,954
   * - Hold cells, other repair, clock tree
     - 2,242, 2,368, 653
     - 799, 2,428, 653
     - 4,084, 3,226, 895
     - 1,083, 2,313, 1,069
   * - Cell area (um2)
     - 5,304.7
     - 5,162.2
     - 3,766.9
     - 3,230.5
   * - Power at TT, workload run (mW, estimate)
     - 17.98
     - 17.98
     - 136.93
     - 137.38
   * - Wire length (um)
     - 174,704
     - 178,176
     - 251,703
     - 246,412
   * - Setup slack at SS (ps)
     - +23.9
     - +21.4
     - +32.5
     - +38.5
   * - Hold slack at FF (ps)
     - +4.6
     - +6.8
     - +3.8
     - +3.0
   * - ``clk_cap`` skew at registers, SS (ps)
     - not recorded
     - 34.9
     - 65.0
     - 57.6
   * - SLVT share
     - 12.4%
     - 13.0%
     - 9.3%
     - 10.7%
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
     - ``tsu_port_eco`` b322256
     - ``hornbill_tsu_eco`` 1.0
     - ``hornbill_tsu_eco`` b322256
   * - Vt swaps (share of instances)
     - 150 (0.42%)
     - 114 (0.33%)
     - 23 (0.09%)
     - 8 (0.04%)
   * - Setup slack at SS (ps)
     - +5.05
     - +5.2
     - +36.1
     - +53.5
   * - Hold slack at FF (ps)
     - +4.6
     - +6.8
     - +3.8
     - +3.0
   * - Power at TT, workload run (mW, estimate)
     - 18.38
     - 18.36
     - 140.11
     - 140.54
   * - SLVT share
     - 12.8%
     - 13.3%
     - 9.4%
     - 10.8%
   * - Static IR drop at 862.5 MHz (estimate)
     - 0.30%
     - 0.30%
     - 1.85%
     - 1.86%

The top's cells by class, from ``make cell-classes``, against run hold-cells-2 (the release 1.1 candidate before
this change):

::

    origin                          hold-cells-2       b322256
    design repair, wire length              1441           143
    design repair, placement                 912          1159
    design repair, fanout and slew           201           199
    port buffers                             812           812
    hold repair                             1175          1083
    clock tree                              1146          1069
    standard cells                         23176         21954
    cell area (um2)                       3584.1        3230.5

The 143 buffers still named as length repair are those that ``repair_design`` inserts on long nets for slew.
Placement's own repair rose by 247 cells, as slew took over part of what length had done. The top's hold cells,
traced at FF on the final layout (``make hornbill_tsu-hold-trace``):

::

    Start                End                          Hold cells   hold-cells-2
    top flip-flop        memory, all pins                    302            202
    top flip-flop        flip-flop SI                        210            198
    top flip-flop        flip-flop D                         205            356
    partition instance   flip-flop D                         160            148
    input port           flip-flop D                         128            128
    input port           partition input                      77            142
    input port           flip-flop SI                          1              1
    total                                                   1083           1175

Flat timing across both levels, 830.08 MHz: setup +3.5 ps and hold +1.4 ps, both into the partitions
(hold-cells-2: +18.7 and +3.9 ps). The hold path runs from ``p3_rx_txtime[48]`` into ``u_port3``, repaired by
the top's ECO to 5 ps on the views. At 862.5 MHz: setup -12.5 ps (one endpoint), hold +1.4 ps. Memory paths,
estimates on typical views: hold into the memories +6.8 ps, setup into them +322.7 ps (+277.4 ps at
862.5 MHz).

The ECO round table (``scripts/eco_rounds.py``)::

    level         round        WNS before WNS after TNS after hold after  changed  undone
    tsu_port      eco_1             -23.9      -3.6      -8.2        6.8      106       0
    tsu_port      eco_2              -3.6       5.2       0.0        6.8        8       0
    tsu_port      all rounds   114 of 34563 instances changed, 0.33% (at most 3%): pass
    hornbill_tsu  eco_1              18.3      51.0       0.0        3.4        8       0
    hornbill_tsu  eco_2              51.0      51.0       0.0        3.4        0       0
    hornbill_tsu  all rounds   8 of 21966 instances changed, 0.04% (at most 3%): pass

Stops seen to fail
------------------

The top's ECO stage was run once on this change's routed database with ``ECO_HOLD_MARGIN`` at -20 ps and
``ECO_PARTITION_HOLD_EXTRA`` at 0, so that its repair left hold failing. It stopped as it should::

    after repair, with the old wires and new ones estimated: setup 42.7 ps, hold -1.6 ps
    Error: top_eco.tcl, 114 hold still fails by 1.6 ps after the ECO's repair

What is open
------------

- Flat timing at 862.5 MHz missed setup by 12.5 ps, so this commit is not a release. The views' setup and hold
  at a pin are single values taken with no input slew, and slew-based repair lets the slew at a partition pin
  rise to about 256 ps, where length repair had kept it low. The next flow keeps the length limit on nets into
  partition inputs alone (run repair-buffers-1). Views whose pin constraints follow the input slew were not
  tried.
- The top's hold cells on memory pins rose from 202 to 302, on a new clock tree from the new placement. Their
  cause was not traced further.
