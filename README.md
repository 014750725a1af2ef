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

**Status: release 1.1 (commit d2b6465) is signed off. Release 1.2 is in progress and not signed off.**
Release 1.1 takes most hold cells and repair buffers out of both levels of release 1.0 (commit 7587542)
without easing any target. One clean `make signoff RECORD=1` from an empty `build/` and `HOME` rebuilt both
levels of both revisions in 3 h 3 min and passed every step, and `signoff run --release` then gave SIGNOFF
PASS on all four configurations (run release-1.1). The release is described in Hornbill-TSU release notes,
and the hand-off in Hornbill-TSU integration notes. The table below gives release 1.1's figures, from the
runs named, whose records in `runs/` give their commits.

Release 1.2 adds spare cells to both levels and a third configuration, the LAT_CLAMP revision: the
862.5 MHz top with a latency clamp register added in metal only (Hornbill-TSU specification, sections Spare
cells and LAT_CLAMP revision). In a working build the partition with spares gave SIGNOFF PASS at both
revisions (run spares-1). The top passed every other check, but its clock slew at TT still exceeds the
60 ps limit on 7 pins behind the statistics units' clock gates, by up to 2.2 ps.
The LAT_CLAMP revision's RTL and bench patches pass the bench, coverage and mutants on RTL. Its metal-only
ECO routed clean on a trial but missed setup by 5.9 ns, because port 3's clamp flag maps to about 200 spare
gates spread over the strip (run metal-eco-1), so it is not signed off. `make signoff` now runs the
LAT_CLAMP revision's steps too, and fails on them until that is fixed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Capture clock, base | 830.08 MHz (1204.70 ps) at SS | partition +16.6 ps, top +52.2 ps, routed and extracted | release-1.1 |
| Hold | 8 ps uncertainty, SS and FF | partition +5.0 ps, top +2.6 ps at FF | release-1.1 |
| Flat timing, both levels | as the top's constraints | func setup +16.8 ps (+24.0 ps into the partitions), hold +2.6 ps (+12.7 ps into and +4.4 ps out of the partitions), shift setup +928.5 ps; transmit boundary +28.2 ps in, +223.2 ps out | release-1.1 |
| Memory paths, flat (estimates) | as the top's constraints | setup +363.8 ps in, +358.9 ps out (+318.5 and +313.6 ps at 862.5 MHz); hold +11.9 ps in, +136.2 ps out | release-1.1 |
| Capture clock, ECO | 862.5 MHz (1159.42 ps) at SS | partition +5.1 ps, top +48.1 ps; hold +5.0 and +2.6 ps at FF | release-1.1 |
| ECO changes | at most 3% of each level's instances, logic unchanged | 192 Vt swaps in the partition (0.56%), 11 at the top (0.05%); no cell moved or added, proved equivalent | release-1.1 |
| Flat timing at 862.5 MHz | as the top's constraints | func setup +5.5 ps (+18.5 ps into the partitions), hold +2.6 ps; transmit boundary +83.0 ps in | release-1.1 |
| Outline | partition at most 12,810 um2, block at most 76,040 um2 | 87.318 x 146.610 um (12,801.7 um2), 390.582 x 194.670 um (76,034.6 um2) | signoff-clean-2, release-1 |
| Partition cells | about 26,000 (first estimate); 36,000 planned from synthesis | 34,266 placed and routed: 25,304 logic, 5,352 scan flip-flops, 654 clock tree, 802 hold, 2,129 other repair | release-1.1 |
| Top cells | about 14,000 (first estimate); 26,000 planned from synthesis | 22,213 placed and routed: 13,321 logic, 3,627 flip-flops, 1,055 clock tree, 1,069 hold, 2,600 other repair, 512 tie | release-1.1 |
| All cells | about 118,000 (first estimate); 170,000 planned from synthesis | 159,277 placed (4 x 34,266 + 22,213) | release-1.1 |
| Partition utilization | 53% | 53.6% placed, 56.0% routed | port-route-4, hold-cells-2 |
| Block aspect | about 2:1 | 390.6 x 194.7 um (2.01:1) | top-route-2 |
| Channels between partitions | at most 12 um | 10.31 um | top-route-2 |
| SLVT share per level | at most 28% | partition 13.0%, top 10.7%; revision 13.5% and 10.8% | release-1.1 |
| Throughput per port | 1 receive and 1 transmit correction per cycle | rx_rate 1.0, tx_rate 1.0 | bench `workload` |
| Statistics updates | 4 per cycle | stats_rate 4.0 | bench `workload` |
| Transmit response | at most 10 cycles | 8 cycles at most over the workload run, at both revisions | bench `workload` (`bench_tx_latency`), RTL and netlists |
| Servo step latency | at most 8 cycles | 7 cycles from the capture-side hold register, over 16 step changes | bench `servo`, RTL and netlists; RTL assertion `step_latency` in `tsu_servo` |
| Static IR drop | 0.6% partition, 2.4% top | partition 0.31%, top 1.81% from 25 bumps; revision at 862.5 MHz 0.32% and 1.86% (estimates) | release-1.1 |
| Power, workload run at TT | none stated | 137.3 mW, 140.4 mW for the revision (estimates) | release-1.1 |
| DRC, LVS | no error beyond a stock block's | partition 0 and pass, top 0 and pass | port-route-4, top-route-2 |
| Mutants | 26 of 30, 14 of 20 | partition 30 and 20, top 29 and 20 (the survivor proved equivalent) | release-1.1 |
| Coverage | 90% lines and branches | partition 98.4% and 96.4%, top 98.9% and 97.1% | release-1.1 |

Both memories have only a typical Liberty view, which timing derates by 10%. Every timing figure on a path
into or out of a memory is therefore an estimate, and so is the power, which adds an assumed 2.0 mW per
history memory and 2.5 mW per statistics memory, and the IR drop that follows from it. The worst partition hold
path ends at a history memory's enable. The top's worst paths, and the partition's worst setup paths, touch
no memory.

One top-level mutant survives the bench: bit 6 of the reset value of the receive side's cycle count in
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

| Class | `tsu_port` 1.0 | `tsu_port` 1.1 | `hornbill_tsu` 1.0 | `hornbill_tsu` 1.1 |
|---|---|---|---|---|
| Logic | 25,304 | 25,304 | 13,321 | 13,321 |
| Flip-flops (all scan in the partition) | 5,352 | 5,352 | 3,627 (3,611 scan) | 3,627 (3,611 scan) |
| Clock gates | 25 | 25 | 29 | 29 |
| Clock tree | 653 | 654 | 895 | 1,055 |
| Hold delay cells and buffers | 2,242 | 802 | 4,084 | 1,069 |
| Other repair buffers | 2,368 | 2,129 | 3,226 | 2,600 |
| Tie cells | 0 | 0 | 512 | 512 |
| Standard cells | 35,944 | 34,266 | 25,694 | 22,213 |
| Tap cells | 1,683 | 1,683 | 1,905 | 1,905 |

## RTL freeze

The RTL is frozen at commit 5eba70d. The last changes before it came from the partition's timing
(port-trials-4): the servo selects among precomputed sums last, and the correction pipes form the raw time
over edges 2 and 3. From here on an RTL change needs a reason from a report, a review or a failing test, and
the 862.5 MHz revision changes no logic. The only later change is the assertion `step_latency` at the end of
`tsu_servo`, which measures the servo's step latency in every RTL run. Synthesis ignores assertions, and the
partition's synthesized netlist stayed byte for byte the same.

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
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` on each level and the project's own checks: flat timing, scan shift on the final layouts, four-state reset on the netlists, the targets and the committed bump sources, then the cell classes and the hand-off views, then the same for the 862.5 MHz revision (`make signoff-eco`) and the LAT_CLAMP revision (`make signoff-metal`). `RECORD=1` renews `runs/signoff.csv`, and `RELEASE=1` applies the release bars |
| `make eco`, `make signoff-eco` | The 862.5 MHz revision: Vt swap rounds on each level's base database, then its GDS and views in `build/LEVEL_eco/`; with `signoff-eco`, `signoff run` on `signoff/*_eco.toml` (bench from `make eco-bench`), the round table and 3% check (`scripts/eco_rounds.py`), flat timing at 862.5 MHz, scan shift and targets |
| `make handoff-eco` | The revision's views in `build/handoff/eco/`, as `make handoff` writes the base's |
| `make metal-rtl`, `make metal-bench` | The LAT_CLAMP revision's RTL and bench: copies with the patches in `eco/lat_clamp/` applied, in `build/metal_rtl/` and `build/metal_bench/` |
| `make metal`, `make signoff-metal` | The LAT_CLAMP revision: the patched RTL's synthesis, the patch found against the 862.5 MHz top (`flow/scripts/metal_patch.py`), the metal-only ECO on its spares and the hold repair, in `build/hornbill_tsu_metal/`; with `signoff-metal`, `signoff run` on `signoff/hornbill_tsu_metal.toml` and the own checks |
| `make flat-timing` | Both levels' final netlists and parasitics in one `sta` session a mode and corner, with the transmit boundary and `clk_cap` arrivals per level |
| `make handoff` | The block's views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode) in `build/handoff/base/` |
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
