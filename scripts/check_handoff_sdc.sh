#!/bin/bash
# Every hand-off SDC must stand alone: it sources nothing, calls no sign-off procedure, and reads cleanly in
# a plain OpenSTA session with the hand-off netlists, with every endpoint and port constrained.
set -u
handoff=${1:?hand-off folder}
logs=${2:-$handoff}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=""
for vt in L R SL; do
    for name in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
        libs="$libs $platform/lib/NLDM/asap7sc7p5t_$name"
    done
done
libs="$libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib"

status=0
for mode in func shift; do
    sdc=$handoff/hornbill_tsu_$mode.sdc
    log=$logs/check_handoff_$mode.log
    if [ ! -s "$sdc" ]; then
        echo "FAIL $mode: no $sdc"
        status=1
        continue
    fi

    # STANDALONE
    if grep -nE '^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival|::env|SIGNOFF_MODE|/opt/signoff' "$sdc"; then
        echo "FAIL $mode: $sdc sources another file or calls the sign-off command's procedures"
        status=1
        continue
    fi

    # SCAN CONTROLS
    # Mode func holds both at 0 and mode shift at 1, as sign-off does.
    held=$([ $mode = func ] && echo 0 || echo 1)
    for port in scan_en scan_mode; do
        if ! grep -qE "^set_case_analysis $held \[get_ports \{?$port\}?\]" "$sdc"; then
            echo "FAIL $mode: $sdc does not hold $port at $held"
            status=1
        fi
    done

    # PLAIN OPENSTA
    HANDOFF=$handoff CHECK_SDC=$sdc CHECK_MODE=$mode CHECK_LOGS=$logs CHECK_LIBS="$libs" \
        timeout 1200 sta -no_splash -exit "$(dirname "$0")/check_handoff_sdc.tcl" > "$log" 2>&1
    code=$?
    if [ $code -ne 0 ] || ! grep -q "^checked hornbill_tsu_$mode.sdc" "$log"; then
        grep -E '^FAULT|^Error' "$log" | head -n 20
        tail -n 3 "$log"
        echo "FAIL $mode: $sdc does not read cleanly in OpenSTA (exit $code), see $log"
        status=1
        continue
    fi
    echo "PASS $mode: $(grep -E '^(read|clock gates|check_setup)' "$log" | paste -sd ';' -)"
done
exit $status
