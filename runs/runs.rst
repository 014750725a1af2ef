Runs
====

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
36.2 ps of setup uncertainty and ideal clocks before the clock tree. Hold, overflow and DRC figures come with
the routed runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `port-place-1 <port-place-1.rst>`_
     - ``tsu_port``
     - b31446e + RTL at 24 drift bits
     - placement
     - -31.3
     - -1,328.6
     - not run
     - not run
     - not run
     - 31,526
     - 4,579 cells + 1,405 macros
   * - `port-place-2 <port-place-2.rst>`_
     - ``tsu_port``
     - 095cecb
     - placement
     - -4.3
     - -11.0
     - not run
     - not run
     - not run
     - 30,741
     - 4,569 cells + 1,405 macros
   * - `top-place-1 <top-place-1.rst>`_
     - ``hornbill_tsu``
     - 095cecb
     - placement
     - +194.7
     - 0
     - not run
     - not run
     - not run
     - 19,899
     - 2,909 cells + 8 memories + 4 partitions
   * - `port-route-1 <port-route-1.rst>`_
     - ``tsu_port``
     - 9142757 (RTL)
     - GDS and full sign-off
     - +20.6
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 28,907 logic, 33,677 placed
     - 4,982 cells + 1,405 macros
   * - `port-route-2 <port-route-2.rst>`_
     - ``tsu_port``
     - d7b9f8b
     - GDS and full sign-off
     - -12.1
     - -22.5
     - +6.4 (FF)
     - 0
     - 0
     - 28,692 logic, 34,289 placed
     - 5,061 cells + 1,405 macros
   * - `port-route-3 <port-route-3.rst>`_
     - ``tsu_port``
     - 5b8a35b
     - GDS and full sign-off
     - +20.9
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 28,832 logic, 34,314 placed
     - 5,063 cells + 1,405 macros
   * - `port-trials-4 <port-trials-4.rst>`_
     - ``tsu_port``
     - 4fe5c39 to 5eba70d
     - clock tree or global route, five runs
     - -64.2 to -43.8 at global route
     - not run
     - not run
     - not run
     - not run
     - 32,881 to 36,315
     - not run
   * - `port-route-4 <port-route-4.rst>`_
     - ``tsu_port``
     - fd954d9
     - GDS and full sign-off
     - +23.9
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 30,822 logic, 35,944 placed
     - 5,305 cells + 1,405 macros
   * - `top-route-1 <top-route-1.rst>`_
     - ``hornbill_tsu``
     - 9893777
     - GDS and full sign-off
     - +16.1
     - 0
     - -11.2 (FF)
     - 0
     - not judged
     - 19,899 at placement
     - not recorded
   * - `top-route-2 <top-route-2.rst>`_
     - ``hornbill_tsu``
     - 93982a0
     - GDS, full sign-off and flat timing
     - -2.9
     - -2.9
     - -5.5 (FF)
     - 0
     - 0
     - 16,977 logic, 25,670 placed
     - 3,764 cells + 8 memories + 4 partitions
   * - `top-eco-1 <top-eco-1.rst>`_
     - ``hornbill_tsu``
     - e8e4506
     - timing ECO stage, GDS, full sign-off and flat timing
     - +32.5
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 16,977 logic, 25,694 placed
     - 3,767 cells + 8 memories + 4 partitions
   * - `signoff-clean-1 <signoff-clean-1.rst>`_
     - both
     - 6b56a7b
     - ``make signoff`` from a clean checkout, then ``make signoff-eco`` at d7569a0, SIGNOFF PASS at all four
     - +23.9, +32.5
     - 0
     - +4.6, +3.8 (FF)
     - 0
     - 0
     - as port-route-4 and top-eco-1
     - as port-route-4 and top-eco-1
   * - `eco-862-1 <eco-862-1.rst>`_
     - both, 862.5 MHz
     - 092eabc
     - Vt swap rounds, GDS, SIGNOFF PASS at both levels, flat timing
     - +5.0, +36.1
     - 0
     - +4.6, +3.8 (FF)
     - 0
     - 0
     - 150 and 23 cells swapped
     - unchanged
   * - `drc-seeds-1 <drc-seeds-1.rst>`_
     - both
     - 58fcfbc
     - DRC on four more draws of windows, all clean
     - not run
     - not run
     - not run
     - not run
     - 0
     - as top-eco-1
     - as top-eco-1
   * - `hold-cells-1 <hold-cells-1.rst>`_
     - both
     - d206cfa
     - cell classes of the base layouts, and the cause of the top's hold cells; nothing rebuilt
     - as top-eco-1
     - as top-eco-1
     - as top-eco-1
     - not run
     - not run
     - 25,694 and 35,944, 4,084 and 2,242 hold cells
     - as top-eco-1
   * - `release-1 <release-1.rst>`_
     - both, both revisions
     - 9ab1928
     - ``signoff run --release`` on all four configurations, SIGNOFF PASS at each
     - +23.9, +32.5; +5.05, +36.1
     - 0
     - +4.6, +3.8 (FF)
     - 0
     - 0
     - as hold-cells-1
     - 12,802 and 76,035 (die)
   * - `signoff-clean-2 <signoff-clean-2.rst>`_
     - both, both revisions
     - 891e951
     - ``make signoff`` from a clean checkout in one run, base and revision, SIGNOFF PASS at all four, every step passed
     - +23.9, +32.5; +5.05, +36.1
     - 0
     - +4.6, +3.8 (FF)
     - 0
     - 0
     - as hold-cells-1
     - 12,802 and 76,035 (die)
   * - `hold-cells-2 <hold-cells-2.rst>`_
     - both, both revisions
     - aa14dd4
     - hold cell recovery, both levels rebuilt to GDS and signed off in the working build, SIGNOFF PASS at all four
     - +21.4, +34.8; +5.2, +47.2
     - 0
     - +6.8, +5.0 (FF)
     - 0
     - 0
     - 34,561 and 23,176, 799 and 1,175 hold cells
     - 12,802 and 76,035 (die)
   * - `signoff-clean-3 <signoff-clean-3.rst>`_
     - both, both revisions
     - b322256
     - ``make signoff`` from a clean checkout without length repair at the top: SIGNOFF PASS at all four, flat timing at 862.5 MHz failed (-12.5 ps into ``u_port0``)
     - +21.4, +38.5; +5.2, +53.5
     - 0
     - +6.8, +3.0 (FF)
     - 0
     - 0
     - 34,561 and 21,954, 799 and 1,083 hold cells
     - 12,802 and 76,035 (die)
   * - `scan-enable-1 <scan-enable-1.rst>`_
     - ``tsu_port``
     - 9c95bd0
     - placement stage only, with the scan enable tree built by bisection
     - -7.6
     - -39.9
     - not run
     - not run
     - not run
     - 32,367
     - 4,768.5 cells + 1,404.5 macros
   * - `repair-buffers-1 <repair-buffers-1.rst>`_
     - both, both revisions
     - c369b23
     - scan enable tree and length repair on partition inputs only, both levels rebuilt to GDS in the working build; SIGNOFF PASS at the partition at both revisions, the tops failed only the record check; every own check passed
     - +16.6, +52.2; +5.1, +48.1
     - 0
     - +5.0, +2.6 (FF)
     - 0
     - 0
     - 34,266 and 22,213, 802 and 1,069 hold cells
     - 12,802 and 76,035 (die)
   * - `release-1.1 <release-1.1.rst>`_
     - both, both revisions
     - 90c379c (clean run), d2b6465 (release bars)
     - ``make signoff RECORD=1`` from a clean checkout in 3 h 3 min, every step passed; then ``signoff run --release`` on all four configurations, SIGNOFF PASS at each
     - +16.6, +52.2; +5.1, +48.1
     - 0
     - +5.0, +2.6 (FF)
     - 0
     - 0
     - 34,266 and 22,213, 802 and 1,069 hold cells
     - 12,802 and 76,035 (die)
   * - `spares-1 <spares-1.rst>`_
     - both, both revisions
     - 2c669e8 to f15e9f8 (working build)
     - final and sign-off of each configuration; partition SIGNOFF PASS at both revisions, top FAIL on clock slew at TT (7 pins, 62.2 ps against 60)
     - +27.4, +35.1; +5.1, +55.2 (flow)
     - 0
     - +4.9, +5.3 (FF)
     - 0
     - 0
     - 34,857 and 23,264, with 588 and 748 spare cells
     - 12,802 and 76,035 (die)
   * - `metal-eco-1 <metal-eco-1.rst>`_
     - ``hornbill_tsu``, LAT_CLAMP revision
     - 2c669e8 with fixes (trial build)
     - metal-only ECO routed, 0 routing violations; not signed off
     - -5,932.4
     - not read
     - -20.3 (FF, placed)
     - 0
     - 0
     - 16 flip-flops and 382 gates taken from spares
     - 76,035 (die)
   * - `reset-write-1 <reset-write-1.rst>`_
     - both, both revisions
     - ee36e8b (working build from an empty ``build/``)
     - final and sign-off of each configuration with the commands of ``make signoff RECORD=1``, SIGNOFF PASS at each, every own check passed
     - +27.4, +38.9; +5.1, +53.8
     - 0
     - +4.9, +4.1 (FF)
     - 0
     - 0
     - 34,857 and 23,193, with 588 and 748 spare cells, 764 and 999 hold cells
     - 12,802 and 76,035 (die)
