#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan shift $level: FAIL, $*"
    exit 1
}

level="${1:-}"
database="${2:-}"
case "$level" in
    tsu_port|hornbill_tsu) ;;
    *) echo "usage: scripts/scan_shift.sh tsu_port|hornbill_tsu [DATABASE]"; exit 2 ;;
esac

for tool in openroad verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
THREADS="${THREADS:-8}"
SIM_TIMEOUT="${SIM_TIMEOUT:-900}"
SCAN_PARTITION="${SCAN_PARTITION:-model}"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
out="build/checks/scan/$level"
rm -rf "$out"
mkdir -p "$out"

# LATEST STITCHED STAGE
latest_database() {
    for stage in 6_final 5_route 4_cts 3_place 3_1_gplace; do
        if [ -s "build/$1/$stage.odb" ]; then
            echo "build/$1/$stage.odb"
            return
        fi
    done
}

# The PDK has Verilog for the RVT cells only, and every threshold shares its function
simulation_netlist() {
    local name="$1"
    local source="$2"
    if ! SCAN_DATABASE="$source" SCAN_NETLIST="$out/$name.v" timeout 600 \
            openroad -no_init -no_splash -threads 4 -exit tests/scan/write_netlist.tcl > "$out/${name}_netlist.log" 2>&1; then
        tail -n 20 "$out/${name}_netlist.log"
        fail "no netlist written from $source"
    fi
    sed -E 's/(_ASAP7_75t)_S?L\b/\1_R/g' "$out/$name.v" > "$out/${name}_rvt.v"
    python3 tests/scan/flop_delay.py "$out/${name}_rvt.v" "$out/${name}_sim.v" || fail "cannot prepare $name"
}

# DATABASE
[ -n "$database" ] || database="$(latest_database "$level")"
[ -n "$database" ] && [ -s "$database" ] || fail "no placed database under build/$level"
echo "scan shift $level: $database"

# CHAIN TABLE
# Chains 4k to 4k+3 of the top run through partition u_port<k>, with the partition's own lengths. The clock
# tree stage stitches the chains again leaf by leaf, so a database from that stage on takes its report.
chain_report() {
    case "$(basename "$2")" in
        3_*) echo "build/$1/reports/3_scan_chains.rpt" ;;
        *) echo "build/$1/reports/4_scan_chains.rpt" ;;
    esac
}
report="$(chain_report "$level" "$database")"
[ -s "$report" ] || fail "missing $report"
python3 tests/scan/scan_chains.py "$report" > "$out/chains.txt" || fail "cannot read $report"

defines=()
sources=()
plusargs=(+chains="$out/chains.txt")
if [ "$level" = tsu_port ]; then
    defines+=(-DPARTITION)
else
    partition_report="$(chain_report tsu_port "$(latest_database tsu_port)")"
    [ -s "$partition_report" ] || fail "missing $partition_report"
    python3 tests/scan/scan_chains.py "$partition_report" > "$out/partition_chains.txt" \
        || fail "cannot read $partition_report"
    for port in 0 1 2 3; do
        python3 tests/scan/scan_chains.py --offset $((4 * port)) "$partition_report" >> "$out/chains.txt"
    done

    # The shift model stands for the partitions by default, because the four partition netlists take
    # about ten minutes to compile and shift
    case "$SCAN_PARTITION" in
        model)
            sources+=(tests/scan/tsu_port_shift.sv)
            plusargs+=(+partition_chains="$out/partition_chains.txt")
            ;;
        netlist)
            partition_database="$(latest_database tsu_port)"
            [ -n "$partition_database" ] || fail "no placed database under build/tsu_port"
            echo "scan shift $level: partitions from $partition_database"
            simulation_netlist tsu_port "$partition_database"
            sources+=("$out/tsu_port_sim.v")
            ;;
        *) fail "SCAN_PARTITION is model or netlist, not $SCAN_PARTITION" ;;
    esac
fi

# NETLIST
simulation_netlist "$level" "$database"
sources+=("$out/${level}_sim.v")

# COMPILE
start=$(date +%s)
if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j "$THREADS" --build-jobs "$THREADS" \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
        --top-module scan_shift_tb "${defines[@]}" -Mdir "$out/obj" tests/scan/scan_shift_tb.sv "${sources[@]}" \
        "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        sim/models/*.v > "$out/compile.log" 2>&1; then
    grep -m 20 "%Error" "$out/compile.log" || tail -n 20 "$out/compile.log"
    fail "compile error, log in $out/compile.log"
fi
echo "scan shift $level: compiled in $(( $(date +%s) - start )) s"

# SHIFT
start=$(date +%s)
status=0
timeout "$SIM_TIMEOUT" "$out/obj/Vscan_shift_tb" "${plusargs[@]}" > "$out/run.log" 2>&1 || status=$?
grep -E "^chain|scan:" "$out/run.log" || true
if [ $status -ne 0 ] || ! grep -q "^scan: PASS" "$out/run.log"; then
    [ $status -ne 124 ] || echo "scan shift $level: simulation stopped after $SIM_TIMEOUT s"
    fail "exit $status, log in $out/run.log"
fi
echo "scan shift $level: PASS in $(( $(date +%s) - start )) s"
