#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "xcheck $level $view: FAIL, $*"
    exit 1
}

# A revision names its own design file (rtl) or the level's synthesis netlist (netlist) as the third argument.
level="${1:-}"
view="${2:-rtl}"
source_file="${3:-}"
usage="usage: scripts/xcheck.sh tsu_port|hornbill_tsu [rtl|netlist] [design file or netlist]"
case "$level" in
    tsu_port|hornbill_tsu) ;;
    *) echo "$usage"; exit 2 ;;
esac
case "$view" in
    rtl|netlist) ;;
    *) echo "$usage"; exit 2 ;;
esac
if [ "$view" = rtl ]; then
    design="${source_file:-designs/$level.json}"
else
    design=""
    top_netlist="${source_file:-build/$level/1_synth.v}"
fi

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
SIM_TIMEOUT="${SIM_TIMEOUT:-900}"
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
suffix=""
if [ -n "$source_file" ]; then
    if [ "$view" = rtl ]; then
        suffix="_$(basename "$source_file" .json)"
    else
        suffix="_$(basename "$(dirname "$source_file")")"
    fi
fi
out="build/checks/xcheck/${level}_$view$suffix"
rm -rf "$out"
mkdir -p "$out"

defines=()
if [ "$level" = tsu_port ]; then
    defines+=(-DPARTITION)
fi

# SOURCES
# The testbench goes first, so its timescale also covers the design files that have none
sources=(tests/xcheck/xcheck_tb.sv)
includes=()
if [ "$view" = rtl ]; then
    python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for folder in design.get("inc", []):
    print("-I" + folder)
for name in design["files"]:
    print(name)
' "$design" > "$out/files.txt" || fail "cannot read $design"
    while read -r entry; do
        case "$entry" in
            -I*) includes+=(-I "${entry#-I}") ;;
            *) sources+=("$entry") ;;
        esac
    done < "$out/files.txt"
    [ ${#sources[@]} -gt 1 ] || fail "no files in $design"
    sources+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
    # The PDK has Verilog for the RVT cells only, and every threshold shares its function
    netlists=("$top_netlist")
    if [ "$level" = hornbill_tsu ]; then
        netlists+=(build/tsu_port/1_synth.v)
    fi
    for netlist in "${netlists[@]}"; do
        [ -s "$netlist" ] || fail "missing $netlist"
        copy="$out/$(basename "$(dirname "$netlist")")_synth.v"
        sed -E 's/(_ASAP7_75t)_S?L\b/\1_R/g' "$netlist" > "$copy"
        sources+=("$copy")
    done
    sources+=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi
sources+=(sim/models/*.v)
for source in "${sources[@]}"; do
    [ -s "$source" ] || fail "missing $source"
done

# COMPILE
# Icarus has no concurrent assertions, so it skips the RTL's and keeps the immediate ones.
if ! iverilog -g2012 -gsupported-assertions -s xcheck_tb "${defines[@]}" "${includes[@]}" -o "$out/xcheck.vvp" "${sources[@]}" \
        > "$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" | head -n 20
    fail "compile error, log in $out/compile.log"
fi

# SIMULATE
start=$(date +%s)
status=0
timeout "$SIM_TIMEOUT" vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || status=$?
grep "xcheck:" "$out/run.log" || true
if [ $status -ne 0 ] || ! grep -q "^xcheck: PASS" "$out/run.log"; then
    [ $status -ne 124 ] || echo "xcheck $level $view: simulation stopped after $SIM_TIMEOUT s"
    fail "exit $status, log in $out/run.log"
fi
echo "xcheck $level $view: PASS in $(( $(date +%s) - start )) s"
