port-route-4: partition on the frozen RTL, closed with 24 ps of setup margin
===========================================================================

The partition was rebuilt from synthesis on the RTL of port-trials-4: the servo selects among its
precomputed sums last, and the correction pipes form the product at edge 2 and the raw time at edge 3.
Hold repair leaves paths within 40 ps of failing setup alone. Repair targets stay at 10 ps.

The stages converged without the repeated passes that port-route-3 needed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup at SS (ps)
     - Worst endpoint
   * - placement, ideal clock
     - -6.8
     - ``u_servo.i_new_4[0]``
   * - clock tree, after repair
     - +11.7
     - ``u_servo.history_entry[36]``
   * - global route, after repair
     - +9.5
     - ``u_servo.history_entry[35]``
   * - sign-off, extracted
     - +23.9
     - ``u_servo`` entry line

The first full sign-off run passed every check but two::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 8 pins over; worst _53732_/B 0.322 ns (at most 0.32)
    SIGNOFF FAIL tsu_port (not signed off): 26 passed; failed: electrical; open: record

All eight pins were loads of one net, driven by an RVT ``AO21x1`` with nine loads. The final stage now has a
second session that reads the extracted parasitics and gives each driver of a net over the slew limit its
SLVT twin, which has the same footprint, so no cell moves and no wire changes::

    round 1: _43972_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_SL
    swapped 1 drivers, 0 pins over the slew limit left

The partition's LEF and Liberty views written after the swap are equal byte for byte to those before it,
so the top was not rebuilt for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - port-route-3
     - port-route-4
   * - setup slack at SS (ps)
     - +20.9
     - +23.9
   * - hold slack at FF (ps)
     - +5.1
     - +4.6
   * - clock insertion and skew at SS (ps)
     - 283, 33
     - 289, 37
   * - port register skew (ps)
     - 16.8
     - 18.8
   * - static IR drop
     - 0.36%
     - 0.29%
   * - cells placed, SLVT share
     - 34,314, 13.6%
     - 35,944, 12.4%
   * - registers
     - 5,160
     - 5,352
   * - power at the workload
     - 17.6 mW
     - 18.0 mW
   * - DRC, router markers
     - 0, 0
     - 0, 0

The margin is still short of the 45.3 ps that the 862.5 MHz revision removes. The five worst endpoints are
all in the servo: the entry line (+23.9 ps), the step (+31.6 ps), the P times elapsed product (+33.5 ps) and
the clamped P (+34.5 ps). The ECO has to take these with Vt swaps and sizing. Hold at FF keeps 4.6 ps, and
flat timing reads the partition's hold inside the top.

Not run here: the top on these views (run top-route-2).
