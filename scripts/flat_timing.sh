#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "flat timing: FAIL, $*"
    exit 1
}

usage() {
    echo "usage: scripts/flat_timing.sh [--threshold PS] [--period PS] [--func-sdc FILE] [--modes \"func shift\"]"
    exit 2
}

threshold=0
period=""
func_sdc=""
modes="func shift"
while [ $# -gt 0 ]; do
    case "$1" in
        --threshold) [ $# -ge 2 ] || usage; threshold="$2"; shift 2 ;;
        --period) [ $# -ge 2 ] || usage; period="$2"; shift 2 ;;
        --func-sdc) [ $# -ge 2 ] || usage; func_sdc="$2"; shift 2 ;;
        --modes) [ $# -ge 2 ] || usage; modes="$2"; shift 2 ;;
        *) usage ;;
    esac
done
[[ "$threshold" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "threshold $threshold is no number of ps"
[ -n "$modes" ] || usage
[ -z "$period" ] || [[ "$period" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "period $period is no number of ps"

PORT_NETLIST="${PORT_NETLIST:-build/tsu_port/6_final.v}"
PORT_SPEF="${PORT_SPEF:-build/tsu_port/6_final.spef}"
TOP_NETLIST="${TOP_NETLIST:-build/hornbill_tsu/6_final.v}"
TOP_SPEF="${TOP_SPEF:-build/hornbill_tsu/6_final.spef}"
OUT="${OUT:-build/checks/flat_timing}"
THREADS="${THREADS:-4}"
SESSION_TIMEOUT="${SESSION_TIMEOUT:-1800}"
# Drivers whose loads lack a wire, and SPEF reader warnings, each at most
ANNOTATION_LIMIT="${ANNOTATION_LIMIT:-5}"
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"

# INPUTS
for tool in sta python3 timeout awk; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$PORT_NETLIST" "$PORT_SPEF" "$TOP_NETLIST" "$TOP_SPEF" flow/hornbill_tsu/func.sdc \
        flow/hornbill_tsu/shift.sdc flow/scripts/top_clock_arrivals.tcl; do
    [ -s "$file" ] || fail "missing input $file"
done

declare -A process=([slow]=SS [fast]=FF)
declare -A libs
for corner in slow fast; do
    list=""
    for vt in L R SL; do
        for name in AO_${vt}VT_${process[$corner]}_nldm_211120.lib.gz INVBUF_${vt}VT_${process[$corner]}_nldm_220122.lib.gz \
                OA_${vt}VT_${process[$corner]}_nldm_211120.lib.gz SEQ_${vt}VT_${process[$corner]}_nldm_220123.lib \
                SIMPLE_${vt}VT_${process[$corner]}_nldm_211120.lib.gz; do
            list="$list $lib_dir/asap7sc7p5t_$name"
        done
    done
    list="$list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib"
    for file in $list; do
        [ -s "$file" ] || fail "missing Liberty $file"
    done
    libs[$corner]="$list"
done

rm -rf "$OUT"
mkdir -p "$OUT/spef" "$OUT/sdc" "$OUT/reports"
start=$(date +%s)

# CONSTRAINTS
# Mode func comes from --func-sdc where given. Otherwise a new capture period replaces clk_cap's in every
# budget of a copy of func's SDC, with uncertainty as written. Mode shift has its own clocks.
for mode in $modes; do
    sdc="flow/hornbill_tsu/$mode.sdc"
    [ "$mode" = func ] && [ -n "$func_sdc" ] && sdc="$func_sdc"
    [ -s "$sdc" ] || fail "missing input $sdc"
    if [ "$mode" = func ] && [ -n "$period" ] && [ -z "$func_sdc" ]; then
        count=$(grep -c "1204\.70" "$sdc" || true)
        [ "$count" -gt 0 ] || fail "no clk_cap period 1204.70 in $sdc"
        sed "s/1204\.70/$period/g" "$sdc" > "$OUT/sdc/$mode.sdc"
    else
        cp "$sdc" "$OUT/sdc/$mode.sdc"
    fi
done

# PARASITICS
python3 scripts/flat_spef.py --top "$TOP_SPEF" --partition "$PORT_SPEF" --out-top "$OUT/spef/top.spef" \
    --out-partition "$OUT/spef/partition.spef" --out-boundary "$OUT/spef/boundary.spef" \
    || fail "cannot join $TOP_SPEF and $PORT_SPEF"

# SESSIONS
# Setup at SS and hold at FF, one session for each mode and corner. Both corners of a mode run together
# and share the threads.
session_threads=$(( THREADS > 1 ? THREADS / 2 : 1 ))
session() {
    local mode="$1" corner="$2"
    local name="${mode}_$corner"
    mkdir -p "$OUT/reports/$name"
    SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="${libs[$corner]}" \
        FLAT_SDC="$OUT/sdc/$mode.sdc" FLAT_PORT_NETLIST="$PORT_NETLIST" FLAT_TOP_NETLIST="$TOP_NETLIST" \
        FLAT_SPEF_DIR="$OUT/spef" FLAT_DESIGN=hornbill_tsu FLAT_PARTITION=tsu_port FLAT_RESULT="$OUT/$name.txt" \
        FLAT_REPORTS="$OUT/reports/$name" FLAT_CLOCK_ARRIVALS=flow/scripts/top_clock_arrivals.tcl \
        THREADS="$session_threads" timeout "$SESSION_TIMEOUT" \
        sta -no_init -no_splash -exit scripts/flat_timing.tcl > "$OUT/$name.log" 2>&1
}

for mode in $modes; do
    declare -A jobs=()
    for corner in slow fast; do
        session "$mode" "$corner" &
        jobs[$corner]=$!
    done
    declare -A statuses=()
    for corner in slow fast; do
        statuses[$corner]=0
        wait "${jobs[$corner]}" || statuses[$corner]=$?
    done
    for corner in slow fast; do
        name="${mode}_$corner"
        status=${statuses[$corner]}
        if [ $status -ne 0 ] || [ "$(tail -n 1 "$OUT/$name.txt" 2>/dev/null)" != done ]; then
            grep -E -m 10 "^Error|error" "$OUT/$name.log" || tail -n 20 "$OUT/$name.log"
            fail "$name stopped with exit $status, log in $OUT/$name.log"
        fi
        # Reader warnings while the SPEF files are read
        warnings=$(awk '/^flat timing: parasitics begin/ {on = 1} /^flat timing: parasitics end/ {on = 0}
            on && /^Warning/ {count++} END {print count + 0}' "$OUT/$name.log")
        echo "spef_warnings $warnings" >> "$OUT/$name.txt"
    done
    echo "flat timing: $mode done after $(( $(date +%s) - start )) s"
done

# VERDICT
status=0
awk -v threshold="$threshold" -v limit="$ANNOTATION_LIMIT" -v period="${period:-1204.70}" '
function bad(text) { print "flat timing: FAIL, " text; failed = 1 }
function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
function slack(session, what, value) {
    if (value == "none") return
    if (!number(value)) { bad(session ": unparsed slack " value); return }
    if (value + 0 < -threshold) bad(session ": " what " slack " value " ps")
}
FNR == 1 { session = FILENAME; sub(/.*\//, "", session); sub(/\.txt$/, "", session); sessions[++count] = session }
$1 == "done" && NF == 1 { done[session] = 1; next }
$1 == "instances" { next }
$1 == "reference" && NF == 5 && number($5) {
    references[++referencerows] = sprintf("%-11s %-8s %8s  %s", session, $2, $5, $3); next
}
$1 == "annotation" && NF == 5 {
    if ($3 + $5 > limit) bad(session ": " $3 " unannotated and " $5 " partly annotated drivers")
    unwired[session] = $3 + $5; next
}
$1 == "spef_warnings" && NF == 2 {
    if ($2 > limit) bad(session ": " $2 " warnings while reading SPEF")
    next
}
$1 == "unclocked" && NF == 2 {
    if ($2 > 0) bad(session ": " $2 " register clock pins without a clock")
    next
}
$1 == "opened_gates" && NF == 2 { opened[session] = $2; next }
$1 == "no_rising_edge" && NF == 2 {
    if ($2 > 0) bad(session ": " $2 " register clock pins without a rising clock edge")
    next
}
($1 == "setup" || $1 == "hold") && $2 == "all" && NF == 6 {
    slack(session, $1, $4)
    wns[session, $2] = $4; tns[session, $2] = $6; next
}
($1 == "setup" || $1 == "hold") && NF == 10 {
    slack(session, $1 " " $2 " partitions", $4)
    wns[session, $2] = $4; tns[session, $2] = $6; ends[session, $2] = $10; next
}
$1 == "transmit" && NF == 9 {
    slack(session, "transmit " $2 " " $3, $5)
    transmit[++transmits] = sprintf("%-8s %-4s %9s %6s", $2, $3, $5, $7)
    if ($9 > 0) bad(session ": " $9 " transmit paths of " $2 " reach another instance")
    next
}
$1 == "memory" && NF == 7 {
    slack(session, "memory " $2 " " $3, $5)
    memories[++memoryrows] = sprintf("%-11s %-5s %-4s %8s %7s", session, $2, $3, $5, $7)
    memoryseen[session]++
    next
}
$1 == "clock" && NF == 10 {
    split(session, parts, "_")
    if ($2 == "top") top_mean = $8
    clocks[++clockrows] = sprintf("%-8s %-6s %6s %8s %8s %8s %8.1f %8.1f", $2, parts[2], $4, $6, $8, $10, $10 - $6, \
        $8 - top_mean)
    next
}
{ bad(session ": unparsed line: " $0) }
END {
    if (count == 0) bad("no results")
    for (i = 1; i <= count; i++) if (!(sessions[i] in done)) bad(sessions[i] ": no final line")
    for (i = 1; i <= count; i++) if (memoryseen[sessions[i]] != 2) bad(sessions[i] ": no memory paths in and out")
    printf "\nslack, ps: setup at SS (slow), hold at FF (fast)\n"
    printf "%-11s %8s %9s | %-24s | %-24s | %-8s %-8s | %5s %5s\n", "", "all", "", "into partitions", "out of partitions", \
        "between", "other", "wire", "gates"
    printf "%-11s %8s %9s | %7s %9s %6s | %7s %9s %6s | %8s %8s | %5s %5s\n", "session", "wns", "tns", "wns", "tns", "ends", \
        "wns", "tns", "ends", "wns", "wns", "miss", "open"
    for (i = 1; i <= count; i++) {
        s = sessions[i]
        printf "%-11s %8s %9s | %7s %9s %6s | %7s %9s %6s | %8s %8s | %5s %5s\n", s, wns[s, "all"], tns[s, "all"], \
            wns[s, "into"], tns[s, "into"], ends[s, "into"], wns[s, "out"], tns[s, "out"], ends[s, "out"], \
            wns[s, "between"], wns[s, "other"], unwired[s], opened[s]
    }
    if (transmits) {
        printf "\ntransmit boundary at SS, budget %.1f ps each way\n%-8s %-4s %9s %6s\n", 0.65 * period, "instance", "dir", \
            "wns", "paths"
        for (i = 1; i <= transmits; i++) print transmit[i]
    }
    if (memoryrows) {
        printf "\nmemory paths, estimates on typical views derated 10%%\n%-11s %-5s %-4s %8s %7s\n", "session", "check", \
            "dir", "wns", "paths"
        for (i = 1; i <= memoryrows; i++) print memories[i]
    }
    if (referencerows) {
        printf "\nport budgets count from, ps\n%-11s %-8s %8s  %s\n", "session", "clock", "arrival", "register"
        for (i = 1; i <= referencerows; i++) print references[i]
    }
    if (clockrows) {
        printf "\nclk_cap at the registers, ps\n%-8s %-6s %6s %8s %8s %8s %8s %8s\n", "level", "corner", "sinks", "min", "mean", \
            "max", "spread", "to top"
        for (i = 1; i <= clockrows; i++) print clocks[i]
    }
    exit failed
}' $(for mode in $modes; do for corner in slow fast; do echo "$OUT/${mode}_$corner.txt"; done; done) \
    > "$OUT/summary.txt" || status=$?
cat "$OUT/summary.txt"

echo "flat timing: $(( $(date +%s) - start )) s, reports in $OUT"
[ "$status" -eq 0 ] || fail "see $OUT/summary.txt"
echo "flat timing: PASS, no slack below -$threshold ps"
