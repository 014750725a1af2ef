PYTHON ?= python3
OUT := build/signoff

.PHONY: all cases check-model bench verify mutants early xcheck xcheck-netlist targets scan-shift flat-timing \
    ci signoff signoff-build bumps handoff eco eco-bench flat-timing-eco signoff-eco handoff-eco layout-pictures \
    cell-classes formal-mutant metal-rtl metal-bench metal flat-timing-metal signoff-metal
all: ci

include flow/Makefile.flow
include flow/Makefile.top

# REFERENCE MODEL
cases:
	$(PYTHON) model/gen_cases.py

check-model:
	$(PYTHON) model/check_tracking.py

# SIGN-OFF GROUPS
bench:
	signoff run signoff/tsu_port.toml --only lock,design,bench --out $(OUT)/tsu_port_bench
	signoff run signoff/hornbill_tsu.toml --only lock,design,bench --out $(OUT)/hornbill_tsu_bench

# Bench, coverage and mutants on RTL, as CI runs them
verify:
	signoff run signoff/tsu_port.toml --only lock,design,bench,coverage,mutants --out $(OUT)/tsu_port_verify
	signoff run signoff/hornbill_tsu.toml --only lock,design,bench,coverage,mutants --out $(OUT)/hornbill_tsu_verify

mutants:
	signoff run signoff/tsu_port.toml --only lock,design,bench,mutants --out $(OUT)/tsu_port_mutants
	signoff run signoff/hornbill_tsu.toml --only lock,design,bench,mutants --out $(OUT)/hornbill_tsu_mutants

early: tsu_port-gplace hornbill_tsu-synth
	signoff run signoff/tsu_port.toml --early build/tsu_port/3_1_gplace.odb --out $(OUT)/tsu_port_early
	signoff run signoff/hornbill_tsu.toml --early build/hornbill_tsu/1_synth.v --out $(OUT)/hornbill_tsu_early

# OWN CHECKS
# The top's surviving mutant (count_rx's reset value) against the design, by a bounded proof
formal-mutant:
	OUT=build/checks/formal formal/count_rx/run.sh

xcheck:
	scripts/xcheck.sh tsu_port
	scripts/xcheck.sh hornbill_tsu

xcheck-netlist: tsu_port-synth hornbill_tsu-synth
	scripts/xcheck.sh tsu_port netlist
	scripts/xcheck.sh hornbill_tsu netlist

TARGETS_STAGE ?= 3_place
CHECK_TARGETS = openroad -exit -no_init -no_splash scripts/check_targets.tcl
targets:
	CHECK_DESIGN=build/tsu_port/$(TARGETS_STAGE).odb $(CHECK_TARGETS)
	CHECK_DESIGN=build/hornbill_tsu/$(TARGETS_STAGE).odb $(CHECK_TARGETS)

# Both levels' final netlists and parasitics in one sta session a mode and corner
FLAT_THRESHOLD ?= 0
flat-timing:
	OUT=build/checks/flat_timing scripts/flat_timing.sh --threshold $(FLAT_THRESHOLD)

scan-shift:
	scripts/scan_shift.sh tsu_port
	scripts/scan_shift.sh hornbill_tsu

# CI
ci:
	scripts/run_steps.sh \
	    "model check" "$(MAKE) check-model" \
	    "cases up to date" "$(MAKE) cases && git diff --exit-code tests/cases" \
	    "bench, coverage and mutants" "$(MAKE) verify" \
	    "four-state reset, RTL" "$(MAKE) xcheck" \
	    "surviving mutant proved equivalent" "$(MAKE) formal-mutant" \
	    "partition flow to global placement" "$(MAKE) ci-flow" \
	    "partition scan shift" "scripts/scan_shift.sh tsu_port build/tsu_port/3_1_gplace.odb" \
	    "four-state reset, partition netlist" "scripts/xcheck.sh tsu_port netlist" \
	    "partition SLVT share" "CHECK_DESIGN=build/tsu_port/3_1_gplace.odb openroad -exit -no_init -no_splash scripts/check_targets.tcl" \
	    "early sign-off" "$(MAKE) early"

# SIGN-OFF
# Both levels from the committed sources to GDS, then the sign-off command on each level, the partition
# first since the top's levels check reads its result, and the project's own checks on the final layouts.
# RECORD=1 renews runs/signoff.csv, and RELEASE=1 applies the release bars.
# The release bars compare figures with the record, so the two never run together.
ifneq ($(and $(RECORD),$(RELEASE)),)
$(error RECORD and RELEASE go in runs of their own: record first, then commit runs/signoff.csv and release)
endif
SIGNOFF_FLAGS = $(if $(RECORD),--record) $(if $(RELEASE),--release)
# The grid is frozen for the 862.5 MHz revision, so power and IR drop run at its period too. Lvs joins the
# partition's run, since the top takes a partition's power only from a run that names its GDS.
WORKLOAD_862 = workload=test=workload +period_ns=1.15942

signoff-build:
	$(MAKE) tsu_port-final
	$(MAKE) hornbill_tsu-views
	$(MAKE) hornbill_tsu-final
	$(MAKE) tsu_port-pictures
	$(MAKE) hornbill_tsu-pictures

signoff: signoff-build
	scripts/run_steps.sh \
	    "tsu_port sign-off" "signoff run signoff/tsu_port.toml $(SIGNOFF_FLAGS) --out $(OUT)/tsu_port" \
	    "hornbill_tsu sign-off" "signoff run signoff/hornbill_tsu.toml $(SIGNOFF_FLAGS) --out $(OUT)/hornbill_tsu" \
	    "tsu_port power and IR at 862.5 MHz" "signoff run signoff/tsu_port.toml --only power,ir,lvs \
	        -D func_sdc=flow/tsu_port/func_862.sdc -D '$(WORKLOAD_862)' --out $(OUT)/tsu_port_862" \
	    "hornbill_tsu power and IR at 862.5 MHz" "signoff run signoff/hornbill_tsu.toml --only power,ir \
	        -D func_sdc=flow/hornbill_tsu/func_862.sdc -D '$(WORKLOAD_862)' \
	        -D port_report=$(OUT)/tsu_port_862/report.json --out $(OUT)/hornbill_tsu_862" \
	    "flat timing" "$(MAKE) flat-timing" \
	    "partition scan shift" "scripts/scan_shift.sh tsu_port build/tsu_port/6_final.odb" \
	    "top scan shift" "scripts/scan_shift.sh hornbill_tsu build/hornbill_tsu/6_final.odb" \
	    "four-state reset, netlists" "$(MAKE) xcheck-netlist" \
	    "targets on the final layouts" "$(MAKE) targets TARGETS_STAGE=6_final" \
	    "bump sources committed" "$(MAKE) bumps" \
	    "cell classes of the final layouts" "$(MAKE) cell-classes" \
	    "hand-off views" "$(MAKE) hornbill_tsu-handoff" \
	    "862.5 MHz revision" "$(MAKE) signoff-eco"

# 862.5 MHZ REVISION
# Timing ECO rounds on each level's signed-off base database, the partition first, since the top's rounds
# time it by the revision's views. Both revisions are then signed off at 862.5 MHz, with the same own
# checks as the base.
eco:
	$(MAKE) tsu_port-eco
	$(MAKE) hornbill_tsu-eco

# The bench of the revision: a copy of tb/ with the patches in eco/ applied, named by designs/*_eco.json
eco-bench:
	rm -rf build/eco_bench
	mkdir -p build/eco_bench
	cp -r tb build/eco_bench/tb
	for patch in eco/*.patch; do patch -d build/eco_bench -p1 --no-backup-if-mismatch < $$patch || exit 1; done

flat-timing-eco:
	PORT_NETLIST=build/tsu_port_eco/6_final.v PORT_SPEF=build/tsu_port_eco/6_final.spef \
	    TOP_NETLIST=build/hornbill_tsu_eco/6_final.v TOP_SPEF=build/hornbill_tsu_eco/6_final.spef \
	    OUT=build/checks/flat_timing_eco scripts/flat_timing.sh --threshold $(FLAT_THRESHOLD) --period 1159.42 \
	    --func-sdc flow/hornbill_tsu/func_862.sdc

signoff-eco: eco eco-bench
	scripts/run_steps.sh \
	    "tsu_port_eco sign-off" "signoff run signoff/tsu_port_eco.toml $(SIGNOFF_FLAGS) --out $(OUT)/tsu_port_eco" \
	    "hornbill_tsu_eco sign-off" "signoff run signoff/hornbill_tsu_eco.toml $(SIGNOFF_FLAGS) \
	        --out $(OUT)/hornbill_tsu_eco" \
	    "ECO rounds within 3% of each level" "$(PYTHON) scripts/eco_rounds.py" \
	    "flat timing at 862.5 MHz" "$(MAKE) flat-timing-eco" \
	    "partition scan shift, revision" "scripts/scan_shift.sh tsu_port build/tsu_port_eco/6_final.odb" \
	    "top scan shift, revision" "scripts/scan_shift.sh hornbill_tsu build/hornbill_tsu_eco/6_final.odb" \
	    "targets on the revision" "CHECK_DESIGN=build/tsu_port_eco/6_final.odb $(CHECK_TARGETS) && \
	        CHECK_DESIGN=build/hornbill_tsu_eco/6_final.odb $(CHECK_TARGETS)" \
	    "bump sources of the revision unchanged" \
	        "cmp build/hornbill_tsu_eco/reports/6_final_bumps.toml signoff/hornbill_tsu.bumps.toml" \
	    "hand-off views of the revision" "$(MAKE) hornbill_tsu-handoff-eco"

# LAT_CLAMP REVISION
# The 862.5 MHz revision with the latency clamp flags, changed in metal only. Its RTL and bench are copies
# with the patches in eco/lat_clamp applied, the bench on top of the 862.5 MHz revision's. Its ECO does not
# meet timing yet, so make signoff leaves it out.
metal-rtl:
	rm -rf build/metal_rtl
	mkdir -p build/metal_rtl
	cp -r rtl build/metal_rtl/rtl
	patch -d build/metal_rtl -p1 --no-backup-if-mismatch < eco/lat_clamp/rtl.patch

metal-bench: eco-bench
	rm -rf build/metal_bench
	mkdir -p build/metal_bench
	cp -r build/eco_bench/tb build/metal_bench/tb
	patch -d build/metal_bench -p1 --no-backup-if-mismatch < eco/lat_clamp/tb.patch

# The metal-only ECO on the 862.5 MHz top, which must be built first
metal: metal-rtl
	$(MAKE) hornbill_tsu-metal

flat-timing-metal:
	PORT_NETLIST=build/tsu_port_eco/6_final.v PORT_SPEF=build/tsu_port_eco/6_final.spef \
	    TOP_NETLIST=build/hornbill_tsu_metal/6_final.v TOP_SPEF=build/hornbill_tsu_metal/6_final.spef \
	    OUT=build/checks/flat_timing_metal scripts/flat_timing.sh --threshold $(FLAT_THRESHOLD) --period 1159.42 \
	    --func-sdc flow/hornbill_tsu/func_862.sdc

signoff-metal: metal metal-bench
	scripts/run_steps.sh \
	    "hornbill_tsu_metal sign-off" "signoff run signoff/hornbill_tsu_metal.toml $(SIGNOFF_FLAGS) \
	        --out $(OUT)/hornbill_tsu_metal" \
	    "flat timing of the LAT_CLAMP revision" "$(MAKE) flat-timing-metal" \
	    "top scan shift, LAT_CLAMP revision" "scripts/scan_shift.sh hornbill_tsu build/hornbill_tsu_metal/6_final.odb" \
	    "four-state reset, LAT_CLAMP RTL" "scripts/xcheck.sh hornbill_tsu rtl designs/hornbill_tsu_metal.json" \
	    "four-state reset, LAT_CLAMP netlist" "scripts/xcheck.sh hornbill_tsu netlist build/hornbill_tsu_metal/1_synth.v" \
	    "targets on the LAT_CLAMP revision" "CHECK_DESIGN=build/hornbill_tsu_metal/6_final.odb $(CHECK_TARGETS)" \
	    "bump sources of the LAT_CLAMP revision unchanged" \
	        "cmp build/hornbill_tsu_metal/reports/6_final_bumps.toml signoff/hornbill_tsu.bumps.toml" \
	    "cell classes of the LAT_CLAMP revision" "$(MAKE) cell-classes CLASS_LEVELS=hornbill_tsu_metal" \
	    "hand-off views of the LAT_CLAMP revision" "$(MAKE) hornbill_tsu-handoff-metal"

# The top's final stage writes the bump sources that its sign-off configuration includes
bumps:
	cmp build/hornbill_tsu/reports/6_final_bumps.toml signoff/hornbill_tsu.bumps.toml || \
	    { echo "signoff/hornbill_tsu.bumps.toml differs from the final stage's; copy it over and commit"; exit 1; }

handoff: signoff-build
	$(MAKE) hornbill_tsu-handoff

handoff-eco: eco
	$(MAKE) hornbill_tsu-handoff-eco

# LAYOUT PICTURES
# The committed pictures in runs/pics, from the final layouts of both levels and the partition's revision
ASAP7_LEF = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
CELL_LEFS = $(addprefix --lef $(ASAP7_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
layout-pictures:
	$(PYTHON_EXE) scripts/layout_png.py build/hornbill_tsu/6_final.def runs/pics/hornbill_tsu_route.png $(CELL_LEFS) \
	    --lef $(ASAP7_LEF)/fakeregfile_128x64.lef --lef build/tsu_port/tsu_port.lef --width 1400
	$(PYTHON_EXE) scripts/layout_png.py build/tsu_port/6_final.def runs/pics/tsu_port_route.png $(CELL_LEFS) \
	    --lef $(ASAP7_LEF)/fakeram_256x64.lef --width 1000
	$(PYTHON_EXE) scripts/layout_png.py build/tsu_port_eco/6_final.def runs/pics/tsu_port_eco_swaps.png $(CELL_LEFS) \
	    --lef $(ASAP7_LEF)/fakeram_256x64.lef --width 1000 \
	    --mark build/tsu_port_eco/eco_1.swaps --mark build/tsu_port_eco/eco_2.swaps

# CELL CLASSES
# Cells of each final layout by class and origin, in build/checks/cell_classes_LEVEL.txt
CLASS_LEVELS ?= tsu_port hornbill_tsu
cell-classes:
	mkdir -p build/checks
	for level in $(CLASS_LEVELS); do \
	    CELLS_ODB=build/$$level/6_final.odb openroad -exit -no_init -no_splash scripts/cell_classes.tcl \
	        > build/checks/cell_classes_$$level.txt || { tail -n 5 build/checks/cell_classes_$$level.txt; exit 1; }; \
	    sed -n '1,/cells less taps/p' build/checks/cell_classes_$$level.txt; \
	done
