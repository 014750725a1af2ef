PYTHON ?= python3
OUT := build/signoff

.PHONY: all cases check-model bench verify mutants early xcheck xcheck-netlist targets scan-shift flat-timing \
    ci signoff signoff-build bumps handoff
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
xcheck:
	scripts/xcheck.sh tsu_port
	scripts/xcheck.sh hornbill_tsu

xcheck-netlist: tsu_port-synth hornbill_tsu-synth
	scripts/xcheck.sh tsu_port netlist
	scripts/xcheck.sh hornbill_tsu netlist

TARGETS_STAGE ?= 3_place
targets:
	CHECK_DESIGN=build/tsu_port/$(TARGETS_STAGE).odb openroad -exit -no_init -no_splash scripts/check_targets.tcl
	CHECK_DESIGN=build/hornbill_tsu/$(TARGETS_STAGE).odb openroad -exit -no_init -no_splash scripts/check_targets.tcl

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
	    "partition flow to global placement" "$(MAKE) ci-flow" \
	    "partition scan shift" "scripts/scan_shift.sh tsu_port build/tsu_port/3_1_gplace.odb" \
	    "four-state reset, partition netlist" "scripts/xcheck.sh tsu_port netlist" \
	    "partition SLVT share" "CHECK_DESIGN=build/tsu_port/3_1_gplace.odb openroad -exit -no_init -no_splash scripts/check_targets.tcl" \
	    "early sign-off" "$(MAKE) early"

# SIGN-OFF
# Both levels from the committed sources to GDS, then the sign-off command on each level, the partition
# first since the top's levels check reads its result, and the project's own checks on the final layouts.
# RECORD=1 renews runs/signoff.csv.
SIGNOFF_FLAGS = $(if $(RECORD),--record)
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
	    "bump sources committed" "$(MAKE) bumps"

# The top's final stage writes the bump sources that its sign-off configuration includes
bumps:
	cmp build/hornbill_tsu/reports/6_final_bumps.toml signoff/hornbill_tsu.bumps.toml || \
	    { echo "signoff/hornbill_tsu.bumps.toml differs from the final stage's; copy it over and commit"; exit 1; }

handoff: signoff-build
	$(MAKE) hornbill_tsu-handoff
