#!/usr/bin/env bash
# Run the dhz testbench with Verilator
set -uo pipefail

cd "$(dirname "$0")/.."

# runs of the bench, read from design.json
mapfile -t PLUSARGS < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [[ ${#PLUSARGS[@]} -eq 0 ]]; then
    echo "run_bench: no bench runs in design.json"
    exit 1
fi
PERIOD="+period_ns=8.333"

# build folder, RTL folder (a mutated copy, for example) and compile threads
BUILD="${BENCH_BUILD:-build/tb}"
RTL="${BENCH_RTL:-rtl}"
THREADS="${BENCH_THREADS:-4}"
SRAM="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$BUILD"

# build as the sign-off bench check does
echo "run_bench: building $RTL in $BUILD"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique -j "$THREADS" --Mdir "$BUILD/obj" \
        --top-module dhz_tb -o bench -Itb \
        "$RTL"/*.v \
        "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        tb/models/sg13g2_slgcp_1.v \
        tb/dhz_tb.sv > "$BUILD/build.log" 2>&1; then
    grep -m 5 '%Error' "$BUILD/build.log"
    echo "run_bench: the bench does not build, see $BUILD/build.log"
    echo "0 passed, ${#PLUSARGS[@]} failed"
    exit 1
fi

# run and judge each entry, or those whose test is named on the command line
passed=0
failed=0
for entry in "${PLUSARGS[@]}"; do
    test_name=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$entry")
    if [[ $# -gt 0 ]] && [[ ! " $* " == *" $test_name "* ]]; then
        continue
    fi
    name=$(sed 's/^+//; s/ +/,/g' <<< "$entry")
    log="$BUILD/run.$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    prlimit --core=0 "$BUILD/obj/bench" +verilator+seed+1 $entry "$PERIOD" > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v -E '^(FIGURE |- |$)' "$log" | tail -n 1)
    if [[ $code -eq 0 ]] && [[ "$last" == "BENCH PASS" ]] \
            && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
        passed=$((passed + 1))
        printf 'PASS  %-28s %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
        failed=$((failed + 1))
        reason=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log")
        printf 'FAIL  %-28s %6.1f s  %s\n' "$name" "$seconds" "${reason:-exit code $code, last line: $last}"
    fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
