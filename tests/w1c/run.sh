#!/usr/bin/env bash
# W1C clear edge on bad RTL
# Usage: tests/w1c/run.sh [good | early | late]...
set -uo pipefail

cd "$(dirname "$0")/../.."

BUILD="${W1C_BUILD:-build/w1c}"
THREADS="${W1C_THREADS:-4}"
STATUS=rtl/dhz_status.v
TEST=collisions

# the bench run that holds the test, named as tests/run_bench.sh names its log
RUN=$(python3 -c 'import json, sys; print(next(entry for entry in json.load(open("design.json"))["bench"]["plusargs"] if entry.split()[0] == "+" + sys.argv[1]))' "test=$TEST" | sed 's/^+//; s/ +/,/g')
if [[ -z "$RUN" ]]; then
    echo "w1c: FAIL no bench run of test=$TEST in design.json"
    exit 1
fi

# the clk edge that the bench expects the clear on
CLEAR_EDGE=$(sed -n 's/^ *localparam int CLEAR_EDGE = \([0-9][0-9]*\);.*/\1/p' tb/dhz_tb.sv)
if [[ -z "$CLEAR_EDGE" ]]; then
    echo "w1c: FAIL no CLEAR_EDGE in tb/dhz_tb.sv"
    exit 1
fi

# Copy the RTL into $BUILD/$1/rtl and apply tests/w1c/$1.sed to the status block
make_copy() {
    local variant=$1
    local expected_lines=$2
    local copy="$BUILD/$variant/rtl"
    local changed
    rm -rf "${BUILD:?}/$variant"
    mkdir -p "$copy"
    cp rtl/*.v "$copy/"
    if [[ "$variant" == good ]]; then
        echo "w1c: $variant: unchanged copy of rtl/ in $copy"
        return 0
    fi
    sed -f "tests/w1c/$variant.sed" "$STATUS" > "$copy/$(basename "$STATUS")"
    changed=$(diff "$STATUS" "$copy/$(basename "$STATUS")" | grep -c '^[<>]')
    if [[ "$changed" -ne "$expected_lines" ]]; then
        echo "w1c: $variant: FAIL tests/w1c/$variant.sed changes $changed lines of $STATUS, not $expected_lines"
        return 1
    fi
    echo "w1c: $variant: $copy/$(basename "$STATUS") differs from $STATUS in:"
    diff "$STATUS" "$copy/$(basename "$STATUS")" | sed -n 's/^\([<>]\) */    \1 /p'
    return 0
}

# Build and run the collisions test through the bench script; its summary goes to bench.txt
run_bench() {
    local variant=$1
    local folder="$BUILD/$variant"
    local start
    local code
    echo "w1c: $variant: building and running test=$TEST with $THREADS threads"
    start=$(date +%s.%N)
    BENCH_BUILD="$folder" BENCH_RTL="$folder/rtl" BENCH_THREADS="$THREADS" \
        bash tests/run_bench.sh "$TEST" > "$folder/bench.txt" 2>&1
    code=$?
    sed 's/^/    /' "$folder/bench.txt"
    printf 'w1c: %s: bench script exit code %d after %.1f s\n' "$variant" "$code" "$(echo "$(date +%s.%N) - $start" | bc)"
    return "$code"
}

# The good RTL must pass and put the edge where the bench expects it
check_good() {
    local log="$BUILD/good/run.$RUN.log"
    make_copy good 0 || return 1
    if ! run_bench good; then
        echo "w1c: good: FAIL the bench fails on the unchanged RTL"
        return 1
    fi
    if ! grep -q "^PASS  $RUN " "$BUILD/good/bench.txt"; then
        echo "w1c: good: FAIL no PASS line for $RUN"
        return 1
    fi
    if ! grep -q "^sweep: a clear beats an error up to $((CLEAR_EDGE - 2)) edges after the write, the error stays from $((CLEAR_EDGE - 1)) edges" "$log"; then
        echo "w1c: good: FAIL $log has no sweep result for a clear on clk edge $CLEAR_EDGE"
        return 1
    fi
    echo "w1c: good: PASS $(grep -m 1 '^sweep: a clear beats' "$log")"
    return 0
}

# A bad copy must fail on the W1C edge check with the edges it moved the clear to
check_bad() {
    local variant=$1
    local expected_lines=$2
    local actual_edge=$3
    local log="$BUILD/$variant/run.$RUN.log"
    local message
    make_copy "$variant" "$expected_lines" || return 1
    if run_bench "$variant"; then
        echo "w1c: $variant: FAIL the bench passes with the clear on clk edge $actual_edge"
        return 1
    fi
    message="^BENCH FAIL sticky bit [0-9]+: the last error pixel cleared was $((actual_edge - 2)) edges after the write and the first kept $((actual_edge - 1)), expected $((CLEAR_EDGE - 2)) and $((CLEAR_EDGE - 1)) for a clear on clk edge $CLEAR_EDGE "
    if ! grep -q -E "$message" "$log"; then
        echo "w1c: $variant: FAIL the bench failed, but not on the W1C edge check: $(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log")"
        return 1
    fi
    echo "w1c: $variant: PASS the bench reports: $(grep -m 1 -E "$message" "$log")"
    return 0
}

variants=("$@")
if [[ ${#variants[@]} -eq 0 ]]; then
    variants=(good early late)
fi

# Run each variant, and every one even after a failure
failed=0
for variant in "${variants[@]}"; do
    case "$variant" in
        good)
            check_good || failed=$((failed + 1))
            ;;
        early)
            check_bad early 2 $((CLEAR_EDGE - 1)) || failed=$((failed + 1))
            ;;
        late)
            check_bad late 5 $((CLEAR_EDGE + 1)) || failed=$((failed + 1))
            ;;
        *)
            echo "usage: tests/w1c/run.sh [good | early | late]..."
            exit 2
            ;;
    esac
done

if [[ $failed -ne 0 ]]; then
    echo "w1c: FAIL $failed of ${#variants[@]} variants"
    exit 1
fi
echo "w1c: PASS ${variants[*]}"
