Hornbill-TSU release notes
==========================

Changes after release 1.1
-------------------------

Commit ee36e8b is not a release. It mends two faults of release 1.1's top and is signed off at both
revisions (run reset-write-1). It also carries the spare cells of release 1.2 (Hornbill-TSU specification,
section Spare cells), whose LAT_CLAMP revision is not signed off and is left out of ``make signoff``.

- A write that ``rst_ahb_n`` abandoned could land with data that no master drove, because the register
  crossing took HWDATA when it raised its request, and behind another access that is after the first
  data-phase cycle. The crossing now takes write data in the first data-phase cycle, and a write's request
  waits until the synchronized fabric reset shows the pin as it stood at that edge. A write is therefore three
  ``clk_ahb`` cycles longer, and the longest transfer of the bench went from 11 to 13 cycles, against the 40
  allowed. The bench's run ``reset_write`` fails on release 1.1's RTL and passes on this one.
- The hand-off SDC files of release 1.1 sourced the sign-off command's Tcl file and held the scan controls
  only inside sign-off. Each mode is now written from the final database with every delay resolved and both
  scan controls held, and ``make handoff`` reads it alone in OpenSTA and fails on any fault.
- The top's leaf clock buffers below the statistics units' clock gates move onto their flops before the
  skew trim, which keeps the clock slew at TT under sign-off's 60 ps (worst flop clock pin 50.5 ps).
- The partition is unchanged apart from its spare cells.
- The top's mutant draw of this commit has a second survivor, the inverted clock of port 1's result queue
  entry 5, which no run reaches. It is a listed miss until the bench fills every queue.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Commit ee36e8b
   * - Standard cells, partition and top
     - 34,266 and 22,213
     - 34,857 and 23,193, with 588 and 748 spare cells
   * - Hold cells, partition and top
     - 802 and 1,069
     - 764 and 999
   * - Setup slack at SS, partition and top, 830.08 MHz
     - +16.6 ps, +52.2 ps
     - +27.4 ps, +38.9 ps
   * - Setup slack at SS, partition and top, 862.5 MHz
     - +5.1 ps, +48.1 ps
     - +5.1 ps, +53.8 ps
   * - Hold slack at FF, partition and top
     - +5.0 ps, +2.6 ps
     - +4.9 ps, +4.1 ps
   * - Flat timing, setup at 830.08 and 862.5 MHz, and hold
     - +16.8 and +5.5 ps, +2.6 ps
     - +11.7 and +5.6 ps, +4.1 ps
   * - Power, workload at TT, 830.08 and 862.5 MHz (estimates)
     - 137.3 and 140.4 mW
     - 138.1 and 141.5 mW
   * - Vt swaps of the revision, partition and top
     - 192 and 11
     - 223 and 21

Release 1.1
-----------

Release 1.1 is commit d2b6465. It takes most of the hold cells and over-repair buffers out of both
levels of release 1.0 without easing any target. The RTL, the bench, the constraints and the floorplan are
those of release 1.0. The clock tree stage of both levels stitches every scan chain again leaf by leaf of the
clock tree, the top's statistics memories take their clock from the tree level that their write data asks,
through a tap buffer, and hold on the partitions' outputs is repaired on the routed, extracted database only
(run hold-cells-2, design review rows R-22 to R-28). The partition builds its scan enable tree by bisection
(rows R-29 to R-35). The partition's views give every pin the cells' slew limit, and the top limits wire
length only on the nets into partition inputs (runs signoff-clean-3 and repair-buffers-1). Both revisions
are built from this checkout by ``make signoff``, and their views by ``make handoff`` and ``make
handoff-eco``.

Sign-off
~~~~~~~~

One clean ``make signoff RECORD=1``, from an empty ``build/`` and ``HOME``, rebuilt both levels of both
revisions in 3 h 3 min and passed every step. On its build, every configuration then gave SIGNOFF PASS under
the release bars, ``signoff run --release``: ``tsu_port`` and ``hornbill_tsu`` at 830.08 MHz,
``tsu_port_eco`` and ``hornbill_tsu_eco`` at 862.5 MHz (run release-1.1). Nothing is pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold cells, partition and top
     - 2,242 and 4,084
     - 802 and 1,069
   * - Other repair buffers, partition and top
     - 2,368 and 3,226
     - 2,129 and 2,600
   * - Standard cells, partition and top
     - 35,944 and 25,694
     - 34,266 and 22,213
   * - Cell area, partition and top
     - 5,304.7 and 3,766.9 um2
     - 5,102.5 and 3,292.6 um2
   * - Setup slack at SS, partition and top, 830.08 MHz
     - +23.9 ps, +32.5 ps
     - +16.6 ps, +52.2 ps
   * - Setup slack at SS, partition and top, 862.5 MHz
     - +5.05 ps, +36.1 ps
     - +5.1 ps, +48.1 ps
   * - Hold slack at FF, partition and top
     - +4.6 ps, +3.8 ps
     - +5.0 ps, +2.6 ps
   * - Flat timing, setup at 830.08 and 862.5 MHz, and hold
     - +1.8 and +5.0 ps, +3.8 ps
     - +16.8 and +5.5 ps, +2.6 ps
   * - Static IR drop, partition and top, 830.08 and 862.5 MHz
     - 0.29% and 1.81%, 0.30% and 1.85%
     - 0.31% and 1.81%, 0.32% and 1.85%
   * - Power, workload at TT, 830.08 and 862.5 MHz (estimates)
     - 136.9 and 140.1 mW
     - 137.3 and 140.4 mW
   * - Vt swaps of the revision, partition and top
     - 150 and 23
     - 192 and 11

Known limits
~~~~~~~~~~~~

- The top's hold margin is thinner than in release 1.0: +2.6 ps at FF. The partition's is +5.0 ps, and its
  setup at 862.5 MHz +5.1 ps.
- The partition's setup slack at 830.08 MHz fell from +23.9 to +16.6 ps on the new placement, and the
  revision took 192 swaps in place of 150.
- The partition's views give each input one setup and hold value, taken with no input slew. The top keeps
  the slew into partition inputs low by its length limit on those nets, and flat timing checks every such
  path at both revisions.
- The limits of release 1.0 on memory estimates, DRC windows, the surviving mutant and the ``clk_cap``
  uncertainty at 862.5 MHz stand as listed there.

Release 1.0
-----------

Release 1.0 is commit 7587542, from which it still builds with ``make signoff``. It is the block ``hornbill_tsu`` with its four ``tsu_port`` partitions, in two revisions: the base at
830.08 MHz and the revision at 862.5 MHz, which differs from the base only in the threshold voltage of 150
cells of the partition, in each of its four instances, and 23 cells of the top. Both revisions are built from this checkout by ``make signoff``, and their views by ``make handoff`` and
``make handoff-eco`` (see the integration notes, section Views).

Sign-off
~~~~~~~~

Every configuration gave SIGNOFF PASS under the release bars, ``signoff run --release`` (run release-1):
``tsu_port`` and ``hornbill_tsu`` at 830.08 MHz, ``tsu_port_eco`` and ``hornbill_tsu_eco`` at 862.5 MHz.
Nothing is pending. ``make signoff`` rebuilt both revisions from a clean checkout and passed every step
(run signoff-clean-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - 830.08 MHz
     - 862.5 MHz
   * - Setup slack at SS, partition and top
     - +23.9 ps, +32.5 ps
     - +5.05 ps, +36.1 ps
   * - Hold slack at FF, partition and top
     - +4.6 ps, +3.8 ps
     - +4.6 ps, +3.8 ps
   * - Flat timing across both levels, setup and hold
     - +1.8 ps, +3.8 ps
     - +5.0 ps, +3.8 ps
   * - Static IR drop, partition and top
     - 0.29%, 1.81%
     - 0.30%, 1.85%
   * - Power, workload at TT
     - 136.9 mW
     - 140.1 mW
   * - Transmit response, servo step latency
     - 8 and 7 cycles
     - 8 and 7 cycles

The revision's [frozen] check found no change in logic, ports, clock tree, placement, pins or outline.

What the figures rest on
~~~~~~~~~~~~~~~~~~~~~~~~

- Both memories have a typical Liberty view only, derated 10%. Timing on memory paths, power and IR drop are
  estimates. The partition's worst hold path, +4.6 ps at FF, ends at a history memory.
- DRC checks a draw of the die's 10 um windows at each run: 36 of the partition's 135 and 160 of the top's
  800. Four more draws on each base layout were clean (run drc-seeds-1). Which windows the draws share is not
  reported, so full coverage is not shown.
- The top is timed in sign-off through the partition's Liberty views. Flat timing across both levels is the
  project's own check, and it passes at both revisions.

Known limits
~~~~~~~~~~~~

- Hold margins are thin: +3.8 ps at the top and +4.6 ps in the partition at FF, at both revisions. Setup in
  the partition at 862.5 MHz is +5.0 ps.
- A sixth of the top's cells are hold delay cells. The cause and the fixes to try are in run hold-cells-1.
  None was applied to release 1.0. Release 1.1 applies them.
- One top-level mutant survives the bench, the reset value of ``count_rx``. A bounded formal proof
  (``make formal-mutant``) shows it equivalent. A k-induction proof did not close.
- The locked setup uncertainty of ``clk_cap``, 36.2 ps, is kept at 862.5 MHz, where 3% of the period would be
  34.8 ps.
