Hornbill-TSU integration notes
==============================

Hornbill-TSU is delivered as one hard block, ``hornbill_tsu``, with its four ``tsu_port`` partitions already
placed inside it. These notes cover what chip integration needs beyond the interface document.

Views
-----

``make handoff`` writes the views of the base into ``build/handoff/base/``, and ``make handoff-eco`` those of
the 862.5 MHz revision into ``build/handoff/eco/``, each with a SHA256SUMS file over them:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``hornbill_tsu.gds``
     - Partitions and memories merged in
   * - Abstract
     - ``hornbill_tsu.lef``
     - Pins, obstructions on M1 to M7, supply pins on M9
   * - Timing
     - ``hornbill_tsu_{SS,TT,FF}.lib``
     - One corner per file, written from constraints without a driving cell. Setup and hold at each input
       are single values taken with no input slew. A slow edge at an input adds to its setup what it adds
       to the delay of the input's port buffer. Every signal pin carries the standard cells' slew limit of its
       corner (``max_transition`` of 320 ps), which the partition's views give the top as well
   * - Netlist
     - ``hornbill_tsu.v``, ``tsu_port.v``
     - With scan, clock tree and repair buffers, the partition once for its four instances
   * - Parasitics
     - ``hornbill_tsu.spef``, ``tsu_port.spef``
     - One extraction serves SS and FF, since the kit has one set of RC rules. The partition's file
       applies to each of its four instances
   * - Constraints
     - ``hornbill_tsu_func.sdc``, ``hornbill_tsu_shift.sdc``
     - The signed-off modes func (at the revision's period) and shift, written from the final database as
       sign-off reads them. Mode func holds ``scan_en`` and ``scan_mode`` at 0 and mode shift holds both at
       1. Each port delay is resolved against the clock pin of the register nearest its clock's mean
       arrival, at SS and FF together. Neither file sources another, and ``make handoff`` reads each one
       alone with the netlists in OpenSTA and fails on any warning or unconstrained endpoint
   * - Scan chains
     - ``hornbill_tsu_scan_chains.rpt``, ``tsu_port_scan_chains.rpt``
     - Each chain's flip-flops from scan in to scan out, as the clock tree stage stitched them. The
       partition's chains 0 to 3 are chains 4k to 4k+3 of instance ``u_port<k>``

Both revisions are signed off, and both sets of views come from the databases that passed. Timing on paths
into and out of the memories rests on their typical-only views, derated 10% in sign-off, and the block's
power includes an assumed 2.0 mW per history memory and 2.5 mW per statistics memory, so those figures are
estimates. The Liberty views carry no derate, because write_timing_model takes its arcs without the
constraints' derates (a partition view written with the derates left out of its SDC came out byte for byte
the same, run reset-write-1). The chip's own on-chip variation margins apply to them as to any other cell.

Timing at the pins
------------------

Each port's external delay is a share of its clock's period in mode func, with a ``BUFx2_ASAP7_75t_R``
driver and 5 fF of load assumed at every pin. The block meets timing with these shares taken outside it:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay the chip may use
     - Output delay the chip may use
   * - ``p*_txreq_*``, ``p*_txrsp_*``
     - ``clk_cap``
     - 65%
     - 65%
   * - ``p*_rx_*``
     - ``clk_cap``
     - 45%
     - none
   * - ``ref_*``
     - ``clk_ref``
     - 40%
     - none
   * - ``ahb_*``
     - ``clk_ahb``
     - 50%
     - 50%
   * - ``st_*``
     - ``clk_cap``
     - none
     - 40%

The budgets count from the arrival of each clock at the block's port registers. At SS the ``clk_cap`` tree
reaches the top's registers at 423.7 ps on average, and each partition's registers at 411.5 to 436.4 ps on
average; at FF the figures are 257.2 ps and 262.9 to 285.0 ps (flat timing of run reset-write-1). The block's
Liberty views give every arc from the clock pin, with this insertion included, so a chip that balances its
``clk_cap`` tree to the block pin uses them as written.

Minimum input delays are zero at the register nearest the clock's mean arrival, and the block meets hold with
that. A chip-level path that arrives earlier than the clock edge at the pin needs its own hold repair.

Clocks and resets
-----------------

- ``clk_cap`` is the capture clock of the MAC's 512-bit bus. The block's transmit and receive ports are
  timed against the mean arrival of ``clk_cap`` at the block's port registers, so the chip's ``clk_cap``
  tree must arrive at the block pin with the latency that the block's timing view assumes.
- ``clk_ahb`` and ``clk_ref`` are asynchronous to ``clk_cap`` and to each other. No chip-level exception is
  needed between them inside the block, since its own constraints bound every crossing.
- The three resets are asynchronous active-low pins, each synchronized inside. Their minimum lengths are in
  the specification, section Clocks, modes and resets.

Software sequence
-----------------

1. Release the resets. Every stream reads as cleared, and every servo is disabled.
2. On the 862.5 MHz revision, write NOM_LO = 0x28CF_C4A3 and NOM_HI = 0x01 on every port.
3. Write COMP with the mean delay from the reference edge to the partition's sample cycle, 3.5 capture
   periods (276,330 at 830.08 MHz, 265,943 at 862.5 MHz, in 2^-16 ns), plus the board's own reference
   delay.
4. Set the gains and limits if the reset values do not suit, then set CTRL.SERVO_EN on each port.
   GAIN = 0x0000_0E0C (KP 12, KI 14) gives the tracking bound of Hornbill-TSU specification, section Servo.
5. The first sample jumps local time to the reference. Poll STATUS.LOCKED or the ``st_lock`` pins.
6. Take statistics with SNAP_CMD, using clear for interval statistics. A stream's count saturates after
   2^24 - 1 events (about 20 ms at one event per cycle), so snapshot with clear faster than that.

Test
----

Scan has 20 chains at the block pins, four per partition and four in the top (two ``clk_cap``, one
``clk_ahb``, one ``clk_ref``). ``scan_mode`` replaces each synchronized reset with its pin, and ``scan_en``
selects the shift path and opens every clock gate. Chains invert, since the scan flip-flops have only an
inverted output.
Inside each chain the flip-flops are ordered leaf by leaf of the clock tree, so the order in the hand-off
files is the one to use for pattern mapping. It is not the order of placement.

The top's sign-off holds ``scan_en`` at 0 in mode func and at 1 in mode shift, so the top's ``scan_en`` tree
is not timed by sign-off. The setup and hold that the block's timing views give for ``scan_en`` come from the
routed netlist and its parasitics, and ``scan_en`` must settle within that window before a capture edge. Shift
runs at 100 MHz, and a ``scan_en`` change at the functional clock rate (launch off shift) is not signed off.

Both levels carry spare cells for metal-only changes (Hornbill-TSU specification, section
Spare cells). Their flip-flops are plain ``DFFHQNx1`` cells off the chains, so a flip-flop that a change
puts to use is neither loaded nor unloaded by scan. Pattern generation must take the netlist of the
revision that is built, since the spares' connections differ between revisions.

Power
-----

The block takes VDD and VSS from bumps over its M9 mesh. The static drop budget is 0.6% inside each
partition and 2.4% from the bumps to the partitions' pins, for 3% in all.
