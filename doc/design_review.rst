Hornbill-TSU design review
==========================

The plan was reviewed against the requirements by working concrete cases through it: area and pins against
the floorplan, budgets across boundaries and corners, clocks, power, and the design's own hazards. Every fault
that could be shown with a failing case is listed here with its fix and the test or run that covers it. Each
set of rows comes from one review, of one subject, on the material listed.

- R-1 to R-11: the plan, on the requirements and the plan alone.
- R-12 to R-16: the plan, on a second reading of the plan and the requirements.
- R-17 and R-18: faults of the plan shown by the implementation runs named in their rows.
- R-19 to R-21: the signed-off design, on its documents and results as an integrator would read them.
- R-22 to R-28: the scan reorder and memory clock change for release 1.1, on the change and the partition's
  trial databases.
- R-29 to R-35: the partition's scan enable tree, on the change and a trial of the partition's placement
  stage.
- R-36 to R-45: the spare-cell plan for release 1.2, on the specification, the plan and its flow settings,
  with the release 1.1 databases and a trial of the spared placement for measurements.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Servo locked, a sample at elapsed cycle 1,000 with err = 2 ns and kp = 14 changes the step from about
       cycle 1,007. A transmit request at cycle 4,000 of that epoch, corrected with the entry written at
       cycle 0, is 365 ps off.
     - high
     - Every change of P rewrites the current epoch's entry, effective from the step's own cycle, through the
       same bypass as the epoch write. The rewrite formula is that of R-12.
     - bench ``servo`` (step changes at several elapsed cycles), model tracking check
   * - R-2
     - ``rst_cap_n`` alone while the reference reads hours ahead. The error is near 2^41 ns, P overflows
       the step, and a saturated step takes minutes to close the gap while I winds up.
     - high
     - A one-cycle phase jump on the first sample and whenever the unlocked error exceeds JUMP_LIMIT, with P,
       I, the step, the offset and the drift saturated and flagged.
     - bench ``servo`` (hours ahead and behind), placed timing of the three-input accumulator add
   * - R-3
     - The reference toggle is at 1 and ``rst_ref_n`` alone clears the toggle and hold register, so the
       capture side takes 0 as a sample. Or ``rst_cap_n`` alone with the toggle at 1 reloads an old sample.
     - high
     - The reference reset is synchronized into ``clk_cap`` and holds the detector, whose previous value
       follows the synchronizer while either reset is active and for two cycles after.
     - bench ``resets`` (each reset alone with the toggle at 0 and 1, and both)
   * - R-4
     - The macros' Liberty gives 2.23 mW per history macro and 4.47 mW per statistics macro, and sign-off
       adds the assumed figures. The block is then near 165 mW, and a 2.0% top share with one source point
       per bump reads about 3% of drop.
     - high
     - Drop split 0.6% in the partition and 2.4% at the top, bumps modelled as several points under each pad,
       grid sized for 862.5 MHz power.
     - ``ir`` check at both levels, top IR run at the 862.5 MHz workload
   * - R-5
     - With the logic frozen, a constant nominal step of 1.2047 ns at 862.5 MHz gains 45 ps a cycle, and I
       must hold 29 signed bits.
     - medium
     - The nominal step is a register (NOM), reset to 0x1_3467_6D26 and written to 0x1_28CF_C4A3 at
       862.5 MHz, with I sized for the difference.
     - bench ``eco``
   * - R-6
     - A transmit request or receive result in every cycle leaves no idle cycle for a history readback or a
       snapshot, so ``ahb_hreadyout`` stays low. Registered ``res_valid`` and ``res_ready`` also lose results
       when ready falls.
     - medium
     - Bounded waits of 4 and 8 cycles, then one taken cycle. The transmit pipe reads the bypass in that
       cycle. A two-entry buffer at the statistics input, and drops only at a full result queue.
     - bench ``load_access``
   * - R-7
     - ``rst_ahb_n`` alone in mid-transfer clears the address and data while the capture side samples them,
       and a wrong value lands in a wrong register.
     - medium
     - The crossing's holding registers have no reset. Only request, acknowledge and the state machines do.
     - bench ``resets`` (``rst_ahb_n`` in each cycle of a transfer)
   * - R-8
     - Configuration, bypass and snapshot banks sit behind gates whose enable is the load strobe, so a
       synchronous reset never reaches them and ``st_lock`` is X after power-up.
     - medium
     - Each gate's enable is the bank's load OR its synchronous reset.
     - four-state reset simulation, bench reset from a random state
   * - R-9
     - ``clk_cap`` and ``rst_cap_n`` on the partition's south edge while the tree starts at the north edge
       add about 124 um of insertion to every partition register.
     - medium
     - Both on the north edge, ``clk_cap`` at the middle.
     - floorplan check of pin sides, insertion figures of the first tree
   * - R-10
     - One BUFx4 at the slow corner into 11.5 fF takes 55 ps against 25 ps allowed, so the partition meets its
       constraints and fails flat by 30 ps on the transmit boundary.
     - low
     - Allowance from the slow-corner Liberty of the port buffer: 60 ps on outputs and 35 ps on inputs.
     - flat timing on the transmit paths at the slow corner, base and 862.5 MHz
   * - R-11
     - BUFx2 is 0.270 um wide and BUFx4 0.378 um, so an upsize needs legalization and counts against the 3%
       limit.
     - low
     - Resized cells count as moved, unchanged cells are locked around detailed placement, moves are
       recorded per round.
     - ECO round records and the ``frozen`` figures
   * - R-12
     - Entry (0, 0). At elapsed 2,048 a sample gives err = +1 ns with kp = 12. Rewriting with the plan's
       formula cancels the steering, and the natural readings of the epoch write give a next offset of
       +1 ns or -0.5 ns where +0.5 ns is right.
     - high
     - The entry written in cycle k is the line that the phase residual R follows: offset = R + P times the
       elapsed cycle, drift = -P. A sample loads R with the error less the P applied since it was taken.
     - model tracking check case (a), bench ``servo``
   * - R-13
     - kp = 12, samples 4,096 cycles apart, jump limit 1 us, a first error of hours. The jump leaves a
       saturated P in the step, and the error then alternates between +4.9 and -4.9 us without end.
     - high
     - A jump sets P and I to zero, so the step returns to nominal, and writes an entry for the jump's cycle.
     - model case (b), bench ``servo``
   * - R-14
     - Locked with kp = 12 and a last error of 1 ns, P is about 203 ppm. When the reference stops, the step
       keeps P and local time is about 203 us wrong after one second.
     - high
     - P applies for 2^kp cycles after each sample and is removed on entry to holdover, with an entry
       written for each change. Holdover runs at NOM + I.
     - model case (c), bench ``holdover``
   * - R-15
     - With 16 drift bits at the step's LSB the drift range is about 6.3 ppm, and err = 1 ns with kp = 12
       needs 22 bits. Widths 16 to 21 saturate in normal operation while trial synthesis shows them as
       smaller.
     - medium
     - The drift range is fixed at that of P, and DRIFT_BITS sets only the LSB. The specification states the
       residual for each width.
     - model case (d)
   * - R-16
     - HREADYOUT is high in reset as usual, so a master issues a write in the first cycle after ``rst_ahb_n``
       rises, while the synchronizer still holds the slave in reset. The write ends OKAY and is lost.
     - medium
     - HREADYOUT is low while the synchronized fabric reset is active and for one cycle after, and rises only
       when the slave can take an address phase.
     - bench ``ahb`` and ``resets``
   * - R-17
     - The raw time at edge 2 is a 6 by 40 bit product, a 46-bit add and the select of T or T + 1 for the
       high half, about 1.1 ns of logic at SS. The receive pipe missed setup by 44 ps at global route, and the
       862.5 MHz revision removes 45 ps more.
     - medium
     - The product is registered at edge 2 with T and T + 1, and the add and select fill edge 3, which only
       delayed the raw time before. The latency stays 8 cycles.
     - bench ``tx_exact`` and ``workload``, run port-route-4
   * - R-18
     - In shift the reset bypass carries ``rst_cap_n`` through each register's D-side reset logic, about
       1.3 ns from the pin in flat timing, while the shift constraints bound the reset pins at the 1.2 ns that
       the limits allow. Flat timing missed by 175 ps.
     - low
     - The tester holds every reset inactive while it shifts, so the top's shift constraints hold the reset
       pins at 1. Mode func keeps them as asynchronous inputs with the 1.2 ns bound.
     - flat timing in shift, scan shift simulation, run top-eco-1
   * - R-19
     - The minimum reset lengths named what each reset reaches but not the crossing it must clear. A
       capture reset of 9 cycles can leave the register crossing's request synchronizer, which has no reset,
       high into the first normal cycle, and a stale request then runs. The bench tried ``rst_cap_n`` at one
       point of a register crossing and ``rst_ref_n`` only at toggle 0 and 1.
     - low
     - The specification derives each minimum from what it clears (11.2 ns for ``rst_cap_n``, 4 ``clk_ref``
       cycles for ``rst_ref_n``) under the 16 cycles required. The interface states that epoch 0's entry is
       written as zero during a capture reset, and when a sample accepted as ``rst_ref_n`` falls is taken.
     - bench ``resets``: ``rst_cap_n`` in each cycle of a register crossing and ``rst_ref_n`` in each cycle of
       a sample's crossing, each followed by an access or a sample in the first cycle after it
   * - R-20
     - The plan's size, about 26,000 cells per partition and 14,000 at the top, was below the first
       synthesis at the narrowest drift width, so the floorplan and cell limits rested on an estimate.
     - low
     - The specification takes the planned size from the synthesis at ``DRIFT_BITS`` = 16: 32,559 and 18,198
       cells synthesized, about 36,000 and 26,000 placed, 170,000 in all.
     - synthesis reports, run hold-cells-1
   * - R-21
     - Hold repair adds 4,084 delay cells at the top, a sixth of its cells, and the top still ends at +3.8 ps
       of hold. Scan links stitched across gated and ungated clock branches took 1,876 of them, three quarters
       for the tree stage's 15 ps margin alone, and the statistics memories' write data, whose clock arrives
       64 ps after the launching flip-flops, took 1,312.
     - low
     - Release 1.1: the clock tree stage stitches every chain again leaf by leaf, each statistics memory's clock
       is taken from the tree level that gives its inputs the best hold slack within a setup guard, and the
       partitions' outputs are repaired for hold only in the routed ECO (rows R-22 to R-28).
     - runs hold-cells-1, hold-cells-2
   * - R-22
     - The top's half of the change (memory clock level, partition outputs, the top's reorder) had not run when
       it was reviewed. Skew trim runs before the memories are hung, so a memory branch higher up the tree
       could push leaves outside ``CTS_SKEW_WINDOW`` with nothing to correct it. The first top trial did
       exactly that: memory buffers hung on tree nets up to 150 um away took the registers' ``clk_cap`` skew
       at the tree stage from 33.2 to 97.2 ps at SS.
     - high
     - Each memory's buffer is fed by a tap buffer placed beside the driver of the tree net that it takes,
       so the long wire hangs on the tap and the tree net carries one more pin. The register skew then came
       out at 33.0 ps at SS and 40.8 ps at FF. The top is built through routing and the ECO on the changed
       partition before the change is kept.
     - ``4_cts_clock.rpt`` of the top, run hold-cells-2 (sign-off skew at port registers, flat timing)
   * - R-23
     - The first reorder ranked each leaf by the mean place of its flops in the old order. Two leaves with close
       ranks could sit at opposite ends of a 142 um stripe, so the partition's scan links grew from 9,166 to
       27,057 um (longest 131.6 um), 33 nets broke the slew limit, and global route wire grew 7%.
     - medium
     - The chain walks to the nearest unvisited leaf, a leaf behind another clock gate counting 15 um farther,
       and to the nearest flop inside a leaf. Slew and load are repaired once more after the reorder.
     - stage log lines ``scan reorder`` (link length before and after), ``4_cts_summary.rpt`` (slew
       violators), run hold-cells-2
   * - R-24
     - The partition's SRAM clock taken higher up the tree hung both SRAMs on a net that drives 35% of the
       registers, through 22 and 24 um of wire. Those registers came 2 to 6 ps later, the tree's skew grew from
       32.0 to 37.1 ps at SS, and the transmit boundary, the tight path at 862.5 MHz, lost about 3 ps.
     - medium
     - Withdrawn from the partition, whose SRAMs keep their buffer on the parent net of the nearest leaf and
       their 160 hold cells. The top's memories take their net through a tap buffer (row R-22).
     - ``4_cts_clock.rpt`` of the partition (skew 31.9 ps at SS, release 1.0 32.0 ps), run hold-cells-2
   * - R-25
     - The routed ECO now repairs the partitions' outputs for hold on its own, yet printed its result and went
       on, so an endpoint that the repair left would first show at sign-off.
     - low
     - The ECO stage stops when hold at FF is still below zero after its repair.
     - ``top_eco.tcl``, run hold-cells-2
   * - R-26
     - ``unset_path_exceptions -hold -through`` removes every hold exception through the partitions' outputs,
       including any that an SDC might set.
     - low
     - The top's SDC sets none through those pins, which the stage's comment states. A later exception there
       must move the repair's own exception to pins of its own.
     - review of ``flow/hornbill_tsu/func.sdc``
   * - R-27
     - The chain order is no longer the one in ``3_scan_chains.rpt``, the scan shift check read only that
       report, and the hand-off carried no chain order.
     - low
     - The clock tree stage writes ``4_scan_chains.rpt``, the scan shift check reads the report of the stage
       that its database comes from, and the hand-off views include both levels' chain order. The shift check
       still uses lengths and inversion alone and shifts through the netlist itself.
     - ``make signoff`` steps partition and top scan shift, ``make hornbill_tsu-handoff``
   * - R-28
     - The first top comment on the partitions' outputs said that their paths met hold by 15 ps or more once
       extracted, where run hold-cells-1 counts 24 of 313 under 15 ps, from estimates without their cells.
     - low
     - The comment quotes the run record.
     - ``top_cts.tcl``
   * - R-29
     - A clock gate's SE pin tied low, or left floating, passed the scan enable tree's check, which counted
       only the pins found on the net at the start.
     - medium
     - The tree script counts the SE pins of every scan flip-flop and clock gate in the design and stops
       unless the port buffer's net drives exactly those.
     - placement harness with one clock gate's SE pin taken off the net, which stopped the stage
   * - R-30
     - The placement stage's stamp listed neither the tree script nor its settings, so a change to either
       left an old database in place.
     - medium
     - ``3_place`` hashes ``scan_en_tree.tcl``, ``SCAN_EN_BUFFER`` and ``SCAN_ENABLE_PORT``, and the config
       exports ``SCAN_EN_BUFFER``.
     - a stamp written twice, then with another ``SCAN_EN_BUFFER``, which reported changed inputs
   * - R-31
     - The trial stopped at placement, so hold after the clock tree, routed slew on the upper level, the
       partition's views and the top were not measured with the new tree.
     - medium
     - Both levels and both revisions are rebuilt and signed off with the tree before a release takes it.
     - run repair-buffers-1 (working build). The clean release run is still to come
   * - R-32
     - The tree moves ``scan_en``'s setup and hold at the block pins by up to 130 ps, and the integration notes
       gave no rule for ``scan_en`` before a capture edge.
     - low
     - The Test section of Hornbill-TSU integration notes states the window and that a ``scan_en`` change at
       the functional clock rate is not signed off. The views are written again by the flow.
     - the next release's hand-off views
   * - R-33
     - The first comment of the tree script said that ``scan_en`` is constant in both modes, where mode func
       times it with half the period of input delay.
     - low
     - The comment says that mode func times the tree.
     - ``scan_en_tree.tcl``
   * - R-34
     - A port buffer without an output net stopped the script with a Tcl error, and ``MAX_FANOUT`` below 2
       looped without end.
     - low
     - Both stop with a message of their own.
     - placement harness with ``MAX_FANOUT`` of 1
   * - R-35
     - 5,377 loads in groups of 24 left one buffer on a single SE pin, and the names ran the group number into
       the suffix that ``insert_buffer`` appends.
     - low
     - Each level splits its loads into near-equal groups (225 groups of 23 or 24), and each given name ends
       in an underscore.
     - placement trial, 235 tree buffers in two levels
   * - R-36
     - The netlist leaves out the open output of an unused spare flip-flop, so the shift simulation stopped on
       "flop spare_regs_0_1 has no Q or QN pin" at both levels and both revisions.
     - high
     - The shift simulation passes over a spare flip-flop without an output and still fails on any other one.
     - scan shift in ``make signoff`` at both levels, and the same script on a netlist whose non-spare
       flip-flop has no output, which fails
   * - R-37
     - The four statistics units keep different stage R nets after synthesis. Port 0 has the saturation and
       sign nets, port 1 the saturation net, port 2 a partial OR of the high difference bits, and port 3 none,
       with difference bits 42, 54, 62 and 63 present only inside merged gates. The LAT_CLAMP flags then cost
       about 6 gates on ports 0 to 2 and about 22 on port 3, which needs four XOR2.
     - medium
     - Top groups carry two XOR2. The ECO's patch is taken from a proof against the routed netlist. Open: for
       port 3 the patch search still builds about 200 gates, not the 22 of the hand count, and draws spares
       from every region of the strip.
     - run metal-eco-1, not met
   * - R-38
     - The new read bits land on ``u_cfg_cdc.response_rdata``, which has 79 ps (bit 0) and 98 ps (bit 2) of setup
       slack at 862.5 MHz. One AOI21 and one inverter on bit 0 left 20.5 ps.
     - medium
     - The ECO reports the placed timing through every patch cell before it routes, and the revision is signed
       off at 862.5 MHz.
     - ECO stage report, sign-off of ``hornbill_tsu_metal``
   * - R-39
     - A used spare flip-flop is off the chains. The 8 sticky bits of LAT_CLAMP also feed scanned capture
       flip-flops as sources that scan cannot control, so their faults are lost as well.
     - medium
     - Not stitched, because the chains are stitched before the spares exist. The specification states the
       coverage lost, and the cell-class report lists every used spare.
     - ``make cell-classes`` on the revision
   * - R-40
     - 15 of the 36 planned top group points lie over 30 um from an ungated ``clk_cap`` leaf, whose registers
       are already the latest, so spare flip-flops there can set a new latest arrival.
     - low
     - None needed. A trial top clock tree with the spares gave 29.5 ps of skew at SS (30.4 ps without) and a
       mean 2.8 ps later, with 72 more sinks.
     - trial tree stage of the top with spares
   * - R-41
     - A metal-only route had not been tried, and the router may move neighbouring wires. A new 143 um net into
       an xp gate input gives 323 ps of slew, over the 320 ps limit.
     - medium
     - The ECO stage reroutes only the nets whose pins change, checks routing, antennas and that every net is
       routed, and the revision's sign-off judges slew and hold.
     - ECO stage, sign-off of ``hornbill_tsu_metal``
   * - R-42
     - OpenROAD refuses to connect or disconnect a pin of a dont_touch cell.
     - low
     - The ECO clears dont_touch on each spare that it uses and on that spare's tie net, and sets it again
       after the edits.
     - ECO stage
   * - R-43
     - Each tie cell drives 41 inputs, so the stage reports gain 28 (partition) and 36 (top) fanout entries.
     - low
     - None. No limit of sign-off or the SDC binds a tie net, and the entries are named ``spare_*_low``.
     - stage reports
   * - R-44
     - Sorted together along the strip (165 um), the decode, crossing and AHB slave put 10 of the 24 spare
       flip-flops among the AHB logic, 20 to 30 um from the decode, where the local utilization reached 104%.
     - low
     - The decode is a region of its own (8 groups), and the crossing and AHB slave share 3.
     - placement of the spared top
   * - R-45
     - The plan called LVT the Vt of most of the base's logic, where RVT holds 55 to 65% of the cells, and the
       spare stage's share is of the area at global placement, not of the final area.
     - low
     - The specification names LVT as the flip-flops' and clock buffers' Vt, and the final share comes from the
       cell-class report.
     - this specification
