port-trials-4: five partition runs stopped before routing
=========================================================

Run port-route-3 closed setup at SS by +20.9 ps, only after repeated repair passes on a path of about 40
levels from ``u_servo.live_4`` into the step and entry registers. The 862.5 MHz revision removes 45.3 ps
with the tree frozen, so we changed the RTL and the repair settings before the freeze. Each run below was
stopped as soon as its clock tree or global route stage showed that it would not close. Every figure is the
flow's own worst setup slack at SS, after that stage's repair passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - Clock tree
     - Global route
     - Worst endpoint
   * - a
     - Servo: step, residual and entry line summed for each outcome, ``load`` selects last. Repair
       margins 30 ps setup, 15 ps hold
     - -33.5
     - -49.8
     - -86.7 before repair
     - ``u_corr_rx.raw_2[63]``, ``u_servo.history_entry[34]``
   * - b
     - As a, margins back to 10 and 10 ps
     - -33.5
     - -49.7
     - -64.2
     - ``u_corr_rx.raw_2[63]``
   * - c
     - As b, with T + 1 of the raw time's high half registered a cycle early
     - -12.3
     - -21.4
     - -50.9 before repair
     - ``u_corr_rx.raw_2[63]``, ``u_servo.history_entry[35]``
   * - d
     - As c, with the position times step product built from three radix-4 partial products
     - -221.6
     - stopped
     - stopped
     - ``u_corr_tx.raw_2[58]``
   * - e
     - As c, with hold repair kept off paths within 40 ps of failing setup
     - -12.3
     - -21.4
     - -43.8 after the first pass
     - ``u_corr_rx.raw_2[63]``

What each run showed:

- The 30 ps setup target left 844 endpoints for the repair after the tree, and it stopped at -57 ps with
  its iteration limit reached. A larger margin does not build slack on this design, so the margins stay
  at 10 ps.
- After the servo change, the worst path moved to the receive pipe's raw time. Yosys folded the select
  between T and T + 1 into an incrementer behind the low half's carry, seven OR levels deep.
  Registering T + 1 a cycle early (run c) gained 28 ps at placement and after the tree.
- In runs a and c the entry line path began at a 125 ps hold buffer (``HB4xp67``) on the output of
  ``u_servo.residual[16]``, which feeds both the capture register of the next sample and the entry
  line. Hold repair had met setup with no margin at the tree's estimates, and global routing then
  took 50 ps. Hold repair now leaves alone every path with less than 40 ps of setup slack
  (``HOLD_SETUP_GUARD``).
- The radix-4 form (run d) made the whole partition slower: Yosys built three carry-propagate adders in a
  row where it had built one multiplier, and repair ran out before it reached other paths. It was
  reverted.

- Run e placed and built its tree exactly as run c. The receive pipe's raw time still missed by 44 ps at
  global route, about 1.1 ns of logic for the 6 by 40 bit product, the 46-bit add and the select. The
  raw time is not needed before edge 7, so the product now takes edge 2 and the add and select edge 3,
  where the raw time was only delayed before. The pipe's latency stays 8 cycles, for 62 more flops in
  each pipe.

The next run (port-route-4) is run e's settings with the raw time split over edges 2 and 3.
