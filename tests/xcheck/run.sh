#!/usr/bin/env bash
# Four-state reset check of dhz with Icarus Verilog
# Usage: tests/xcheck/run.sh [--bad]
set -uo pipefail

cd "$(dirname "$0")/../.."

BUILD="${XCHECK_BUILD:-build/xcheck}"
RTL="${XCHECK_RTL:-rtl}"
VERSION="${XCHECK_VERSION:-1}"
SRAM="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
TIME_LIMIT=120
CANDIDATES="${CANDIDATES:-$(sed -n 's/.*parameter *CANDIDATES *= *\([0-9]*\).*/\1/p' rtl/dhz.v | head -n 1)}"

# Build and run the bench on a list of RTL files; the log is in $1/run.log
simulate() {
    local folder=$1
    shift
    local start
    local code
    mkdir -p "$folder"
    if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -Wno-timescale -s dhz_xcheck_tb \
            -P "dhz_xcheck_tb.CANDIDATES=$CANDIDATES" -P "dhz_xcheck_tb.VERSION=$VERSION" -o "$folder/sim.vvp" \
            "$@" \
            "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
            "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
            tb/models/sg13g2_slgcp_1.v \
            tests/xcheck/dhz_xcheck_tb.sv > "$folder/build.log" 2>&1; then
        head -n 20 "$folder/build.log"
        echo "xcheck: FAIL the bench does not build, see $folder/build.log"
        return 1
    fi
    echo "xcheck: running in $folder, CANDIDATES $CANDIDATES"
    start=$(date +%s.%N)
    timeout "$TIME_LIMIT" vvp -n "$folder/sim.vvp" > "$folder/run.log" 2>&1
    code=$?
    sed 's/^/  /' "$folder/run.log"
    printf 'xcheck: simulation finished in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
    if [[ $code -eq 124 ]]; then
        echo "xcheck: FAIL the simulation took more than $TIME_LIMIT s"
        return 1
    fi
    return 0
}

# The bench's verdict: its last line, and nothing that Icarus reports as an error
judge() {
    local log=$1
    local last
    last=$(grep -v -E '^\S+: \$finish called' "$log" | tail -n 1)
    if grep -q -E '^(ERROR|error|Error|%load|VVP error|internal error)|sorry:' "$log"; then
        echo "xcheck: FAIL simulator error: $(grep -m 1 -E '^(ERROR|error|Error|%load|VVP error|internal error)|sorry:' "$log")"
        return 1
    fi
    if [[ "$last" != "XCHECK PASS" ]]; then
        echo "xcheck: FAIL $(grep -m 1 -E '^xcheck: FAIL' "$log" | sed 's/^xcheck: FAIL //')"
        return 1
    fi
    echo "xcheck: PASS $(grep -c '^xcheck: PASS' "$log") checks, control outputs known after reset"
    return 0
}

run_good() {
    local files=("$RTL"/*.v)
    simulate "$BUILD" "${files[@]}" || return 1
    judge "$BUILD/run.log"
}

# The register reset of the write-response flag removed in a copy
run_bad() {
    local bad="$BUILD/bad"
    local files=()
    local changed
    local file
    local verdict
    rm -rf "$bad"
    mkdir -p "$bad/rtl"
    # only the asynchronous reset branch of the write channel names write_response
    sed '/if (!axil_rst_n) begin/,/end else begin/{/write_response <= 1.b0;/d}' \
        rtl/dhz_regfile.v > "$bad/rtl/dhz_regfile.v"
    changed=$(diff rtl/dhz_regfile.v "$bad/rtl/dhz_regfile.v" | grep -c '^[<>]')
    if [[ "$changed" -ne 1 ]]; then
        echo "xcheck: the bad copy changes $changed lines of rtl/dhz_regfile.v, not the one reset line"
        return 1
    fi
    echo "xcheck: bad input: $bad/rtl/dhz_regfile.v without the line"
    diff rtl/dhz_regfile.v "$bad/rtl/dhz_regfile.v" | sed -n 's/^< */    /p'
    for file in rtl/*.v; do
        if [[ "$file" == rtl/dhz_regfile.v ]]; then
            files+=("$bad/rtl/dhz_regfile.v")
        else
            files+=("$file")
        fi
    done
    simulate "$bad" "${files[@]}" || return 1
    if verdict=$(judge "$bad/run.log"); then
        echo "xcheck-bad: FAIL the check passed on RTL with a missing reset"
        return 1
    fi
    echo "xcheck-bad: the check reports: ${verdict#xcheck: }"
    if grep -q -E '^xcheck: FAIL after both resets: .* first s_axil_bvalid = x at cycle' "$bad/run.log"; then
        echo "xcheck-bad: PASS the check failed for the expected reason (s_axil_bvalid unknown after both resets)"
        return 0
    fi
    echo "xcheck-bad: FAIL the check failed, but not with s_axil_bvalid unknown after both resets"
    return 1
}

case "${1:-}" in
    "")
        run_good
        ;;
    --bad)
        run_bad
        ;;
    *)
        echo "usage: tests/xcheck/run.sh [--bad]"
        exit 2
        ;;
esac
