# Hornbill-TSU

Hornbill-TSU is a four-port timestamp correction and latency-measurement unit for a 16-port 400GbE network
latency tester. Each port keeps an 80-bit local time that a servo steers to the tester's reference time,
corrects every transmit and receive timestamp with the offset and drift of its 4,096-cycle epoch, and folds
each receive latency into per-stream minimum, maximum, sum and count. The block is built in ASAP7 as a top
level, `hornbill_tsu`, holding four copies of one hardened partition, `tsu_port`, for 830.08 MHz, with a
second revision at 862.5 MHz reached by timing ECO.

<img src="runs/pics/hornbill_tsu_route.png" width="300" alt="routed hornbill_tsu top level">

*The top level after routing (runs repair-buffers-1 and release-1.1): the four partitions in a row, each under its two statistics
memories, with the top's logic in the north strip coloured by unit. Pictures in `runs/pics` are drawn by
`make layout-pictures`; unit colours of unnamed logic cells are inferred from their connections.*

**Status: release 1.1 (commit d2b6465) is signed off, and so is commit ee36e8b, which mends two faults of
its top and carries the spare cells of release 1.2 (run reset-write-1). Release 1.2 is not complete.**
Release 1.1 takes most hold cells and repair buffers out of both levels of release 1.0 (commit 7587542)
without easing any target (run release-1.1). The release is described in Hornbill-TSU release notes, and the
hand-off in Hornbill-TSU integration notes.

Commit ee36e8b mends the register crossing, which could land a write that `rst_ahb_n` abandoned with data
that no master drove, and writes each hand-off SDC from the final database so that it stands alone. The top
was built again with the mended RTL, and the partition, whose RTL did not change, with it. Both levels of
both revisions gave SIGNOFF PASS, and every own check passed (run reset-write-1). The table below gives that
run's figures, at commit ee36e8b.

Release 1.2 adds spare cells to both levels, which are in this build, and a third configuration, the
LAT_CLAMP revision: the 862.5 MHz top with a latency clamp register added in metal only (Hornbill-TSU
specification, sections Spare cells and LAT_CLAMP revision). Its metal-only ECO routed clean on a trial but
missed setup by 5.9 ns, because port 3's clamp flag maps to about 200 spare gates spread over the strip (run
metal-eco-1), so it is not signed off. `make signoff` leaves it out. Its stages and the patches in
`eco/lat_clamp/` run at commit 02077da.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture clock, base | 830.08 MHz (1204.70 ps) at SS | partition +27.4 ps, top +38.9 ps, routed and extracted | reset-write-1 |
| Hold | 8 ps uncertainty, SS and FF | partition +4.9 ps, top +4.1 ps at FF | reset-write-1 |
| Flat timing, both levels | as the top's constraints | func setup +11.7 ps (+11.7 ps into and +35.1 ps out of the partitions), hold +4.1 ps (+8.1 ps into and +4.5 ps out of the partitions), shift setup +897.9 ps; transmit boundary +16.1 ps in, +213.4 ps out | reset-write-1 |
| Memory paths, flat (estimates) | as the top's constraints | setup +333.7 ps in, +359.5 ps out (+288.4 and +314.2 ps at 862.5 MHz); hold +4.1 ps in, +106.0 ps out | reset-write-1 |
| Capture clock, ECO | 862.5 MHz (1159.42 ps) at SS | partition +5.1 ps, top +53.8 ps; hold +4.9 and +4.1 ps at FF | reset-write-1 |
| ECO changes | at most 3% of each level's instances, logic unchanged | 223 Vt swaps in the partition (0.64%), 21 at the top (0.09%); no cell moved or added, proved equivalent | reset-write-1 |
| Flat timing at 862.5 MHz | as the top's constraints | func setup +5.6 ps (+25.0 ps into the partitions), hold +4.1 ps; transmit boundary +79.0 ps in | reset-write-1 |
| Outline | partition at most 12,810 um2, block at most 76,040 um2 | 87.318 x 146.610 um (12,801.7 um2), 390.582 x 194.670 um (76,034.6 um2) | signoff-clean-2, release-1 |
| Partition cells | about 26,000 (first estimate); 36,000 planned from synthesis | 34,857 placed and routed: 25,304 logic, 5,352 scan flip-flops, 685 clock tree, 764 hold, 2,139 other repair, 588 spare | reset-write-1 |
| Top cells | about 14,000 (first estimate); 26,000 planned from synthesis | 23,193 placed and routed: 13,373 logic, 3,629 flip-flops, 1,317 clock tree, 999 hold, 2,586 other repair, 512 tie, 748 spare | reset-write-1 |
| All cells | about 118,000 (first estimate); 170,000 planned from synthesis | 162,621 placed (4 x 34,857 + 23,193) | reset-write-1 |
| Partition utilization | 53% | 53.6% placed (run port-route-4); 55.9% routed, 55.5% without the spare cells | reset-write-1 |
| Block aspect | about 2:1 | 390.6 x 194.7 um (2.01:1) | top-route-2 |
| Channels between partitions | at most 12 um | 10.31 um | top-route-2 |
| SLVT share per level | at most 28% | partition 12.7%, top 11.6%; revision 13.3% and 11.7% | reset-write-1 |
| Throughput per port | 1 receive and 1 transmit correction per cycle | rx_rate 1.0, tx_rate 1.0 | bench `workload` |
| Statistics updates | 4 per cycle | stats_rate 4.0 | bench `workload` |
| Transmit response | at most 10 cycles | 8 cycles at most over the workload run, at both revisions | bench `workload` (`bench_tx_latency`), RTL and netlists, run reset-write-1 |
| Servo step latency | at most 8 cycles | 7 cycles from the capture-side hold register, over 16 step changes | bench `servo`, RTL and netlists, run reset-write-1; RTL assertion `step_latency` in `tsu_servo` |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.31%, top 1.82% from 25 bumps; revision at 862.5 MHz 0.32% and 1.86% (estimates) | reset-write-1 |
| Power, workload run at TT | none stated | 138.1 mW, 141.5 mW for the revision (estimates) | reset-write-1 |
| DRC, LVS | no error beyond a stock block's | partition 0 and pass, top 0 and pass | port-route-4, top-route-2 |
| Mutants | 26 of 30, 14 of 20 | partition 30 and 20, top 28 of 30 and 20 (two survivors, listed below) | reset-write-1 |
| Coverage | 90% lines and branches | partition 98.4% and 96.4%, top 98.9% and 97.1% | reset-write-1 |

Both memories have only a typical Liberty view, which timing derates by 10%. Every timing figure on a path
into or out of a memory is therefore an estimate, and so is the power, which adds an assumed 2.0 mW per
history memory and 2.5 mW per statistics memory, and the IR drop that follows from it. The worst partition hold
path ends at a history memory's enable. The top's worst paths, and the partition's worst setup paths, touch
no memory.

A second top-level mutant of run reset-write-1's draw survives and is a listed miss, not yet killed: the
clock of port 1's result queue entry 5 inverted at its clock gate (`rtl/tsu_clkgate.sv`, `u_port1.u_resq.g_entry[5]`).
No run fills port 1's queue six deep while checking what leaves it. The better test is a run that holds a
full-rate result stream on every port and takes snapshots back to back, so that each queue reaches all seven
entries. It was not written in this run.

The first top-level survivor is bit 6 of the reset value of the receive side's cycle count in
`rtl/tsu_time.sv` (`count_rx`). It changes the elapsed cycle of a receive event in the first cycle after
reset, from 0 to 64, and that event always meets epoch 0's entry with zero drift, because the reset writes
that entry as zero. A bench case with a nonzero-drift entry before a capture reset and a receive event in
the first cycle after it does not kill it. We list it as an equivalent mutant: `make formal-mutant`
(`formal/count_rx`) proves with SymbiYosys that a mutant time unit and receive pipe, beside the design's,
give the same partition outputs. The proof is bounded (14 cycles from arbitrary states through a reset edge)
and ends with every register of the mutant's pipe equal to the design's, from where equal inputs keep the
outputs equal. A k-induction proof did not close in 15 minutes. The proof fails, as it should, on a mutant
that changes the epoch bits and on a design whose reset entry has nonzero drift.

## Cells by class

From `make cell-classes` on the final layouts. Release 1.1 takes most hold cells out of both
levels (run hold-cells-2): the clock tree stage stitches each scan chain again leaf by leaf, the top's
statistics memories take their clock from higher up the tree, and hold on the partitions' outputs is
repaired after routing. It also takes out over-repair (run repair-buffers-1): the partition's scan enable
tree is built in two levels, and the top limits wire length only on nets into partition inputs. The 1.1
columns come from run release-1.1.

| Class | `tsu_port` 1.0 | `tsu_port` 1.1 | `tsu_port` ee36e8b | `hornbill_tsu` 1.0 | `hornbill_tsu` 1.1 | `hornbill_tsu` ee36e8b |
|---|---|---|---|---|---|---|
| Logic | 25,304 | 25,304 | 25,304 | 13,321 | 13,321 | 13,373 |
| Flip-flops (all scan in the partition) | 5,352 | 5,352 | 5,352 | 3,627 (3,611 scan) | 3,627 (3,611 scan) | 3,629 (3,613 scan) |
| Clock gates | 25 | 25 | 25 | 29 | 29 | 29 |
| Clock tree | 653 | 654 | 685 | 895 | 1,055 | 1,317 |
| Hold delay cells and buffers | 2,242 | 802 | 764 | 4,084 | 1,069 | 999 |
| Other repair buffers | 2,368 | 2,129 | 2,139 | 3,226 | 2,600 | 2,586 |
| Tie cells | 0 | 0 | 0 | 512 | 512 | 512 |
| Spare cells | none | none | 588 | none | none | 748 |
| Standard cells | 35,944 | 34,266 | 34,857 | 25,694 | 22,213 | 23,193 |
| Tap cells | 1,683 | 1,683 | 1,683 | 1,905 | 1,905 | 1,905 |

The ee36e8b columns come from run reset-write-1. The mended register crossing adds 52 logic cells and two
flip-flops to the top. Its clock tree grew as the leaf buffers below the statistics units' clock gates moved
onto their flops and the skew trim rebalanced them.

## RTL freeze

The RTL is frozen at commit 5eba70d. The last changes before it came from the partition's timing
(port-trials-4): the servo selects among precomputed sums last, and the correction pipes form the raw time
over edges 2 and 3. From here on an RTL change needs a reason from a report, a review or a failing test, and
the 862.5 MHz revision changes no logic. Two later changes followed. The assertion `step_latency` at the end
of `tsu_servo` measures the servo's step latency in every RTL run. Synthesis ignores assertions, and the
partition's synthesized netlist stayed byte for byte the same. `tsu_cfg_cdc` takes write data in the first
data-phase cycle and holds a write's request until the synchronized fabric reset shows the pin of that edge
(commit 57813d0), because a write that `rst_ahb_n` abandoned could land with data that no master drove.
The bench's run `reset_write` fails without it.

## What is needed

The project builds from its own checkout with the tools installed on the machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, OpenSTA (`sta`, for flat timing), Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout's Python module
(`PYTHON_EXE`), Python 3, and z3 for the metal-only ECO's proofs. Only SIGNOFF PASS from `signoff` counts as signed off.

## How to build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tracking check, regenerates the directed cases and checks that they are
committed unchanged, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state reset
simulation on the RTL of both levels, the proof of the surviving mutant, builds `tsu_port` through global placement with the floorplan check,
simulates scan shift through its four chains, repeats the reset simulation on its netlist, and runs
`signoff run --early` on both levels. Open sign-off items, when there are any, stand in `signoff/pending` with their figures.

Other targets:

| Target | What it does |
|---|---|
| `make tsu_port-place`, `make hornbill_tsu-place` | Synthesis through placement of one level, a database per stage under `build/LEVEL/` |
| `make tsu_port-check` | The floorplan and scan check on the placed partition |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make cases`, `make check-model` | The reference model's directed cases and its tracking check |
| `make verify` | The bench, coverage and mutants on both levels, as CI runs them |
| `make mutants` | The bench and its mutants on both levels |
| `make tsu_port-final`, `make hornbill_tsu-final` | One level to GDS, the top on the partition's views (`make hornbill_tsu-views` first) |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` on each level and the project's own checks: flat timing, scan shift on the final layouts, four-state reset on the netlists, the targets and the committed bump sources, then the cell classes and the hand-off views, then the same for the 862.5 MHz revision (`make signoff-eco`). `RECORD=1` renews `runs/signoff.csv`, and `RELEASE=1` applies the release bars. The LAT_CLAMP revision is left out until its ECO meets timing |
| `make eco`, `make signoff-eco` | The 862.5 MHz revision: Vt swap rounds on each level's base database, then its GDS and views in `build/LEVEL_eco/`; with `signoff-eco`, `signoff run` on `signoff/*_eco.toml` (bench from `make eco-bench`), the round table and 3% check (`scripts/eco_rounds.py`), flat timing at 862.5 MHz, scan shift and targets |
| `make handoff-eco` | The revision's views in `build/handoff/eco/`, as `make handoff` writes the base's |
| `make metal-rtl`, `make metal-bench` | The LAT_CLAMP revision's RTL and bench: copies with the patches in `eco/lat_clamp/` applied, in `build/metal_rtl/` and `build/metal_bench/` |
| `make metal`, `make signoff-metal` | The LAT_CLAMP revision: the patched RTL's synthesis, the patch found against the 862.5 MHz top (`flow/scripts/metal_patch.py`), the metal-only ECO on its spares and the hold repair, in `build/hornbill_tsu_metal/`; with `signoff-metal`, `signoff run` on `signoff/hornbill_tsu_metal.toml` and the own checks. These stages, and the patches in `eco/lat_clamp/`, run at commit 02077da, on whose base they were written; neither CI nor `make signoff` runs them |
| `make flat-timing` | Both levels' final netlists and parasitics in one `sta` session a mode and corner, with the transmit boundary and `clk_cap` arrivals per level |
| `make handoff` | The block's views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode) in `build/handoff/base/`. Each mode's SDC is written from the final database with every delay resolved, and is then read alone with the netlists in OpenSTA (`scripts/check_handoff_sdc.sh`), which fails on a file that sources another, a read warning or an unconstrained endpoint |
| `make formal-mutant` | The bounded proof that the surviving top-level mutant is equivalent |
| `make cell-classes` | Cells of both final layouts by class, in `build/checks/` |
| `make tsu_port-hold-trace`, `make hornbill_tsu-hold-trace` | Every hold cell of a level traced to its start and end points at FF, grouped by class, with the slack its endpoints would have without it (`TRACE_STAGE=4_cts` for another stage), in `build/LEVEL/reports/` |
| `make layout-pictures` | The pictures in `runs/pics` from the final layouts, the revision's swaps marked |
| `make xcheck`, `make xcheck-netlist` | Four-state reset simulation (Icarus) on the RTL or the synthesized netlists |
| `make targets` | SLVT share per level, and the top's partition row, channels and aspect (`TARGETS_STAGE=6_final` for the final layouts) |
| `make scan-shift` | Scan shift simulation through every chain of the placed partition and top |

A stage is rebuilt only when the content of its inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/models/` | Simulation models of the two memory macros |
| `tb/` | The self-checking top-level testbench |
| `model/` | Python reference model, tracking check and case generator |
| `tests/cases/` | Directed cases written by `model/gen_cases.py` |
| `flow/` | Synthesis settings, constraints by mode and the Tcl stages of each level |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `designs/` | Design descriptions read by `signoff` |
| `doc/` | Specification, interface, design review, integration notes and release notes |
| `runs/` | The run table, a record of each run that decided something, and layout pictures |
| `formal/` | Formal proofs, one folder each, with the script that runs it |
| `eco/` | Test changes of the 862.5 MHz revision, as patches that `make eco-bench` applies to a copy of `tb/` |
| `scripts/` | The project's own checks and small tools |
