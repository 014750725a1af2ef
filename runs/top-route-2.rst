top-route-2: top on the signed-off partition, full sign-off and flat timing
==========================================================================

The top was rebuilt from synthesis on the views of port-route-4 (commit 93982a0), with the fixes of
top-route-1: gated branches moved down the register branch's delay chain, a BUFx24 for each statistics
memory, the denser M5 straps and M8 and M9 mesh, 15 ps of hold kept, and slew repaired once more after the
last incremental route. The partition's run said SIGNOFF PASS, so the top's levels check passed.

::

    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.002944 ns (at least 0), scan_in[3] to u_port0/scan_in[3]; 1 of 8774 endpoints miss
            fail hold/func/FF: -0.005531 ns (at least 0), u_stats0.write_stream[5]$_DFF_P_/QN to
                 u_stats0.stream_written[112]$_SDFFE_PN0P_/D; 38 of 8606 endpoints miss, by 0.05754 ns in all
            fail hold/shift/FF: -0.005531 ns, the same 38 paths
    PASS  ir           2 of 2 items passed
            drop/VDD 1.6341 % (at most 2.4), drop/VSS 1.806 % (at most 2.4)
    SIGNOFF FAIL hornbill_tsu (not signed off): 28 passed; failed: slack

Every other check passed: DRC, LVS, equivalence, crossings, structure, clocks, electrical, power, mutants and
gate-level simulation.

- The hold misses run from flops behind the write gates of ``u_stats*`` to ungated flops of the same unit.
  At FF the gated flops are still 18 ps ahead of the others (the gated branches were balanced at the mean
  of both corners), and hold repair had kept 15 ps at global route estimates.
- The setup miss is a scan input in func: ``scan_in[3]`` enters on the east edge and runs across the strip
  to the scan input of ``u_port0`` at the west end, against the half period that the project gives scan
  ports in func.
- Hold repair took 3,702 buffers in the clock tree stage and 358 at global route, so the top places 25,670
  cells, against 19,899 at top-place-1.

Both timing misses are left for a scripted ECO stage on the routed top, which the 862.5 MHz revision needs
anyway. They stand in ``signoff/pending``.

Flat timing (``make flat-timing``: both levels' final netlists, each partition's SPEF under its instance,
boundary nets joined):

.. list-table::
   :header-rows: 1

   * - Session
     - WNS (ps)
     - Into partitions (ps)
     - Out of partitions (ps)
   * - func, setup at SS
     - -32.9
     - -32.9 (``scan_in[3]`` into ``u_port0``)
     - +37.3
   * - func, hold at FF
     - -5.5 (the top's own 38 paths)
     - +7.2
     - +5.7
   * - shift, setup at SS
     - -175.4
     - -175.4 (``rst_cap_n`` through the reset bypass into ``u_port3``)
     - +4,169
   * - shift, hold at FF
     - -5.5
     - +10.8
     - +5.7

The transmit boundary (design review DR-10) holds at SS: requests keep +19.3 to +28.4 ps and responses
+212.4 to +242.0 ps of the 783.1 ps budgets. In shift, the top bounds the resets at 1.2 ns from the pin,
while the partition's own constraints give ``rst_cap_n`` half the shift period, and the reset tree inside
the partition alone takes about 1 ns. The two constraint sets have to be brought together, and the locked
limits allow no bound above 1.2 ns.

``clk_cap`` at the registers, from the flat run (ps):

.. list-table::
   :header-rows: 1

   * - Level
     - SS mean
     - SS to the top
     - FF mean
     - FF to the top
   * - top (3,453 registers)
     - 400.7
     - 0
     - 242.3
     - 0
   * - ``u_port0``
     - 389.4
     - -11.3
     - 249.9
     - +7.6
   * - ``u_port1``
     - 393.8
     - -6.9
     - 253.7
     - +11.4
   * - ``u_port2``
     - 416.7
     - +16.0
     - 275.0
     - +32.7
   * - ``u_port3``
     - 413.3
     - +12.6
     - 272.1
     - +29.8

Power at the workload was 136.9 mW. Power and IR drop also ran at 862.5 MHz, with clk_cap at 1159.42 ps,
the workload at that period and each partition at its own 862.5 MHz run (18.38 mW a partition, against
17.98 mW): 140.2 mW, and a drop of 1.67% on VDD and 1.85% on VSS against the top's 2.4%. The partition's own
drop at 862.5 MHz is 0.30%, against its 0.6%.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-2
   * - setup at SS, func (ps)
     - +16.1
     - -2.9
   * - hold at FF (ps)
     - -11.2 (32 endpoints)
     - -5.5 (38 endpoints)
   * - IR drop VDD, VSS
     - 3.23%, 3.03%
     - 1.63%, 1.81%
   * - cells placed, SLVT share
     - 19,899 at placement
     - 25,670, 9.3%
   * - block
     - 383.8 x 191.4 um
     - 390.6 x 194.7 um (2.01:1), channels 10.31 um
   * - clock skew at the top's registers, SS
     - not recorded
     - 64.4
   * - DRC, router markers
     - not judged
     - 0, 0

Also run on this layout: scan shift through all 20 chains (pass), the four-state reset simulation on both
netlists (pass) and the target check (pass). Not run: ``make signoff`` from a clean checkout, and gate-level
simulation of the flat netlist beyond sign-off's own.
