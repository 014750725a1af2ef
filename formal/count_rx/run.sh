#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "count_rx proof: FAIL, $*"
    exit 1
}

# A variant argument makes a deliberately different mutant, which must fail
variant="${1:-mutant}"
case "$variant" in
    mutant|epoch|entry) ;;
    *) echo "usage: formal/count_rx/run.sh [mutant|epoch|entry]"; exit 2 ;;
esac

for tool in sby yosys yices-smt2 sed timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# The bounded run is the default, and TASK=prove tries k-induction
TASK="${TASK:-bmc}"
case "$TASK" in
    bmc|prove) ;;
    *) fail "unknown TASK $TASK" ;;
esac

OUT="${OUT:-/var/cache/hornbill/formal_work}"
TIME_LIMIT="${TIME_LIMIT:-3600}"
work="$OUT/count_rx_${variant}_$TASK"
rm -rf "$work"
mkdir -p "$work/rtl"

# SOURCES
for name in tsu_pkg tsu_clkgate tsu_sram_hist tsu_time tsu_servo tsu_hist tsu_corr tsu_resq tsu_port_regs tsu_port; do
    cp "rtl/$name.sv" "$work/rtl/" || fail "cannot copy rtl/$name.sv"
done
cp sim/models/fakeram_256x64.v formal/count_rx/icg_model.sv formal/count_rx/count_rx_twin.svh "$work/rtl/"
cp formal/count_rx/count_rx.sby "$work/"

# MUTANT
reset_value="20'h40"
if [ "$variant" = epoch ]; then
    reset_value="20'h1000"
fi
sed -e 's/^module tsu_time$/module tsu_time_mutant/' \
    -e "s/^\( *count_rx <= \)'0;\$/\1$reset_value;/" \
    rtl/tsu_time.sv > "$work/rtl/tsu_time_mutant.sv"
changed=$(diff rtl/tsu_time.sv "$work/rtl/tsu_time_mutant.sv" | grep -c '^>' || true)
[ "$changed" = 2 ] || fail "mutant sed changed $changed lines of rtl/tsu_time.sv, expected 2"
grep -q "count_rx <= $reset_value;" "$work/rtl/tsu_time_mutant.sv" || fail "mutant reset value not found"

if [ "$variant" = entry ]; then
    sed -i "s/^\( *history_entry <= \)'0;\$/\164'h0040_0000_0000_0000;/" "$work/rtl/tsu_servo.sv"
    grep -q "history_entry <= 64'h0040_0000_0000_0000;" "$work/rtl/tsu_servo.sv" \
        || fail "servo entry reset not found"
fi

# HARNESS
sed -i 's/^endmodule$/`include "count_rx_twin.svh"\nendmodule/' "$work/rtl/tsu_port.sv"
grep -q '^`include "count_rx_twin.svh"$' "$work/rtl/tsu_port.sv" || fail "tsu_port has no endmodule line"

# PROOF
start=$(date +%s)
set +e
(cd "$work" && timeout "$TIME_LIMIT" sby -f -j 2 count_rx.sby "$TASK") > "$work/sby.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -E "summary|DONE|ERROR|Assert failed" "$work/sby.log" | sed 's/^/  /' || true

[ "$status" -ne 124 ] || fail "sby timed out after $TIME_LIMIT s"
grep -q "DONE (PASS, rc=0)" "$work/sby.log" || fail "sby gave no proof, exit $status after $seconds s, see $work/sby.log"
[ "$status" -eq 0 ] || fail "sby exit $status"
echo "count_rx proof ($TASK): PASS in $seconds s"
