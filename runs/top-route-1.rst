top-route-1: first routed top, and a trial build for hold and IR drop
=====================================================================

The top was taken through its own clock tree, routing to M7, fill and GDS for the first time (commit
9893777), on the views of the routed partition of port-route-3, and ``signoff run
signoff/hornbill_tsu.toml`` ran every check::

    SIGNOFF FAIL hornbill_tsu (not signed off): 25 passed; failed: structure, crossings, slack, levels, record
    setup_slack_ns=0.016088 hold_slack_ns=-0.011178 power_mw=135.72

- structure: ``ahb_htrans[0]`` is never read, since the slave treats every beat as a single transfer. It is
  now listed with the other unread AHB inputs.
- crossings: no ``[[crossing]]`` was listed. The resets, the handshake, the reference toggle and the held
  data are now listed, and the check passes on this layout.
- slack: hold at FF missed by 11.2 ps on 32 writes into the statistics memories. The flops that write them
  sit behind the clock gates ``u_stats*.u_gate_write``, which the tree builder put on a tree of their own,
  sharing only the root with the register tree and its eight-buffer delay chain, so the gated flops were
  clocked 25 to 33 ps early. Each memory also hung on a BUFx12 driving 50 fF, 8 to 49 ps after the register
  mean. The flow's own final report showed the same -11.2 ps, and +7.4 ps at global route.
- With bump sources (a 40 um checkerboard of 20 um pads, five points each), IR drop read 3.2% on VDD and
  3.0% on VSS against the top's 2.4%, worst at ``u_stats*.u_mem_b``. About half came from the memories'
  0.096 um M4 bars between M5 straps 2.7 um apart, the rest from each pad landing on only one M9 strap at the
  20 um mesh pitch.

A trial build on the same partition views then tested the fixes: the gates' tree moved down the register
branch's delay chain, a BUFx24 for each memory placed for the mean arrival of the flops that write it,
28 ps of hold uncertainty at the memories' clock pins during hold repair, M5 straps over the memories at
1.08 um, and the M8 and M9 mesh at 10 um, so each pad lands on two straps of its rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - trial build
   * - setup at SS, func (ps)
     - +16.1
     - +19.2
   * - hold at FF, func and shift (ps)
     - -11.2 (32 endpoints)
     - -4.2 (7 endpoints)
   * - memory write hold at FF (ps)
     - -11.2
     - +11.5 to +25.0
   * - IR drop VDD, VSS
     - 3.23%, 3.03% (125 points a rail)
     - 1.53%, 1.70% (250 points a rail)
   * - slew at SS
     - pass
     - 19 pins over, worst 400 ps against 320

The grid experiments, each on the old layout with only its grid rebuilt:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as top-route-1
     - 3.23%
     - 3.03%
   * - memory M5 at 1.08 um only
     - 2.96%
     - 2.69%
   * - M8 and M9 at 10 um only
     - 1.70%
     - 2.03%
   * - both
     - 1.46%
     - 1.70%

The remaining hold misses run from gated flops (still early at FF) to late leaves. The slew misses sit on a
placement fanout buffer (a BUFx2 on 18 loads over 100 um in the register read decode) whose net the last
incremental route lengthened. The next run keeps 15 ps of hold instead of 10 and repairs slew once more
after that route. A hold margin of 20 ps took 2,632 hold buffers instead of 378 and put setup at -23 ps at
global route, so it was not kept.

Not run on the trial build: the full sign-off run and flat timing.
