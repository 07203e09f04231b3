#!/usr/bin/env bash
# Lockstep comparison against a release
# Usage: tests/compare/run.sh [--eco] [--bad]
set -uo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
REPO=$(cd "$HERE/../.." && pwd)

mode=good
eco=no
for option in "$@"; do
    case "$option" in
        --bad) mode=bad ;;
        --eco) eco=yes ;;
        *)
            echo "usage: tests/compare/run.sh [--eco] [--bad]"
            exit 2
            ;;
    esac
done

# Pick the reference and its design under test. The ECO is compared with
# BYPASS held at 0, with the ID version and BYPASS read data masked, and with
# the differences of the repaired RTL allowed (+repaired).
if [[ "$eco" == yes ]]; then
    RELEASE=ba5b58b
    RELEASE_NAME=1.1
    DEFAULT_BUILD=build/compare-eco
    DEFAULT_RTL=$REPO/build/eco/src/rtl
    OPTIONS=(+reference=1.1 +bypass_clear +mask_new_fields +repaired)
    FAULTS=(bypass_reset:bypass_reset.pl:dhz_regfile.v bypass_invert:bypass_invert.pl:dhz_recover.v
            id_order:id_order.pl:dhz_regfile.v)
else
    RELEASE=cb8332e
    RELEASE_NAME=1.0
    DEFAULT_BUILD=build/compare
    DEFAULT_RTL=$REPO/rtl
    OPTIONS=()
    FAULTS=(input_user:input_user.pl:dhz_input.v coef_predict:coef_predict.pl:dhz_coef.v)
fi

# folders and knobs; the build folder is relative to the calling directory
BUILD=$(realpath -m "${COMPARE_BUILD:-$DEFAULT_BUILD}")
RTL=$(realpath -m "${COMPARE_RTL:-$DEFAULT_RTL}")
THREADS="${COMPARE_THREADS:-4}"
CYCLES="${COMPARE_CYCLES:-3000000}"
read -r -a SEEDS <<< "${COMPARE_SEEDS:-1 2 3 4 5 6 7 8}"
read -r -a DIRECTED_SEEDS <<< "${COMPARE_DIRECTED_SEEDS:-1 2 3 4}"
SRAM="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
GATE="$REPO/tb/models/sg13g2_slgcp_1.v"

fail() {
    echo "compare: FAIL $*"
    exit 1
}

# check the tools and inputs
for tool in git verilator perl python3 prlimit; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
for model in "$SRAM"/RM_IHPSG13_1P_{core_behavioral_bm_bist,256x64_c2_bm_bist,512x64_c2_bm_bist,256x32_c2_bm_bist}.v "$GATE"; do
    [[ -f "$model" ]] || fail "missing model $model"
done
git -C "$REPO" rev-parse --git-dir > /dev/null 2>&1 || fail "$REPO is not a git checkout"
git -C "$REPO" cat-file -e "$RELEASE^{commit}" 2> /dev/null || fail "commit $RELEASE (release $RELEASE_NAME) is not in $REPO"
[[ "$CYCLES" =~ ^[0-9]+$ ]] && [[ "$CYCLES" -ge 100000 ]] || fail "COMPARE_CYCLES must be a number of 100000 or more, not $CYCLES"
[[ ${#SEEDS[@]} -gt 0 ]] || fail "no seeds in COMPARE_SEEDS"
[[ ${#DIRECTED_SEEDS[@]} -gt 0 ]] || fail "no seeds in COMPARE_DIRECTED_SEEDS"
mkdir -p "$BUILD" || fail "cannot make $BUILD"

# Take the release RTL from git and prefix its modules
make_reference() {
    local folder="$BUILD/ref/rtl"
    local files
    rm -rf "$folder"
    mkdir -p "$folder"
    mapfile -t files < <(git -C "$REPO" ls-tree --name-only "$RELEASE" rtl/ | grep '\.v$')
    [[ ${#files[@]} -gt 0 ]] || fail "no RTL files in $RELEASE:rtl/"
    for file in "${files[@]}"; do
        git -C "$REPO" show "$RELEASE:$file" > "$folder/$(basename "$file")" || fail "git show $RELEASE:$file"
    done
    python3 "$HERE/prefix_modules.py" ref_ "$folder"/*.v || fail "prefixing the reference modules"
    echo "compare: reference is $RELEASE:rtl/ (${#files[@]} files) in $folder"
}

# Build the bench for one RTL folder: build NAME RTL_FOLDER
build() {
    local name=$1
    local rtl=$2
    local folder="$BUILD/$name"
    local start
    local clash
    [[ -f "$rtl/dhz.v" ]] || fail "$name: no dhz.v in $rtl"
    clash=$(grep -h -o -E '^\s*module\s+ref_[A-Za-z0-9_]*' "$rtl"/*.v | head -n 1)
    [[ -z "$clash" ]] || fail "$name: $rtl defines a module named like the reference: $clash"
    mkdir -p "$folder"
    echo "compare: $name: building $rtl against the reference in $folder"
    start=$(date +%s.%N)
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
            --x-initial unique --x-assign unique -j "$THREADS" --Mdir "$folder/obj" \
            --top-module compare_tb -o compare_bench \
            "$rtl"/*.v \
            "$BUILD/ref/rtl"/*.v \
            "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
            "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
            "$GATE" \
            "$HERE/compare_tb.sv" > "$folder/build.log" 2>&1; then
        grep -m 5 '%Error' "$folder/build.log"
        fail "$name: the bench does not build, see $folder/build.log"
    fi
    if grep -q '%Warning-MODDUP' "$folder/build.log"; then
        grep -m 3 '%Warning-MODDUP' "$folder/build.log"
        fail "$name: a module is defined twice, see $folder/build.log"
    fi
    printf 'compare: %s: built in %.0f s\n' "$name" "$(echo "$(date +%s.%N) - $start" | bc)"
}

# Run every seed of a list on one build, THREADS at a time, and print one
# line each: run_seeds NAME BUILD_NAME SEED_LIST PLUSARG...
# Sets passed and failed; each seed's first mismatch is in its log.
run_seeds() {
    local name=$1
    local bench="$BUILD/$2/obj/compare_bench"
    local -n seeds=$3
    shift 3
    local folder="$BUILD/$name"
    local seed
    local log
    local code
    local last
    local start
    local pids=()
    mkdir -p "$folder"
    rm -f "$folder"/run.seed*.log "$folder"/run.seed*.log.code
    start=$(date +%s.%N)
    echo "compare: $name: ${#seeds[@]} seeds of $CYCLES cycles, $THREADS at a time"
    for seed in "${seeds[@]}"; do
        while [[ $(jobs -r -p | wc -l) -ge $THREADS ]]; do
            wait -n
        done
        log="$folder/run.seed$seed.log"
        (
            prlimit --core=0 "$bench" +verilator+seed+"$seed" \
                +seed="$seed" +cycles="$CYCLES" "$@" > "$log" 2>&1
            echo $? > "$log.code"
        ) &
        pids+=($!)
    done
    wait "${pids[@]}"
    passed=0
    failed=0
    for seed in "${seeds[@]}"; do
        log="$folder/run.seed$seed.log"
        code=$(cat "$log.code" 2> /dev/null || echo none)
        last=$(grep -v -E '^(- |$)' "$log" | tail -n 1)
        if [[ "$code" == 0 ]] && [[ "$last" == "COMPARE PASS"* ]] \
                && ! grep -q -E 'COMPARE FAIL|%Error|%Fatal' "$log"; then
            passed=$((passed + 1))
            echo "PASS  $name seed $seed: ${last#COMPARE PASS seed "$seed": }"
        else
            failed=$((failed + 1))
            echo "FAIL  $name seed $seed: $(grep -m 1 -E 'COMPARE FAIL|%Error|%Fatal' "$log" || echo "exit code $code, last line: $last")"
        fi
    done
    printf 'compare: %s: %d passed, %d failed in %.0f s\n' "$name" "$passed" "$failed" "$(echo "$(date +%s.%N) - $start" | bc)"
}

# Copy an RTL folder and apply one fault script: make_bad NAME SCRIPT FILE SOURCE
make_bad() {
    local name=$1
    local script=$2
    local file=$3
    local source=$4
    local copy="$BUILD/bad/$name"
    [[ -f "$source/$file" ]] || fail "bad $name: no $file in $source"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp "$source"/*.v "$copy/"
    perl "$HERE/faults/$script" < "$source/$file" > "$copy/$file" || fail "bad $name: $script does not apply to $source/$file"
    if cmp -s "$source/$file" "$copy/$file"; then
        fail "bad $name: $script leaves $source/$file unchanged"
    fi
    echo "compare: bad $name: $copy/$file differs from $source/$file in $(diff "$source/$file" "$copy/$file" | grep -c '^[<>]') lines"
}

make_reference
total_start=$(date +%s)

# Check that each directed seed hit every expected difference, from the line
# before COMPARE PASS: pixels that differ after a bank reload, with a new
# airlight and for a new floor alone, and dropped clears and restarts.
# Sets missed.
check_directed() {
    local name=$1
    local seed
    local line
    local masked
    local differed
    local floor_differed
    local clears
    local restarts
    local figures
    local pattern='([0-9]+) pixels masked after a bank reload \(([0-9]+) differ\), ([0-9]+) of them for the floor alone \(([0-9]+) differ\); ([0-9]+) STATUS clears and ([0-9]+) restarts dropped'
    missed=0
    for seed in "${DIRECTED_SEEDS[@]}"; do
        line=$(grep -v -E '^(- |$)' "$BUILD/$name/run.seed$seed.log" | tail -n 2 | head -n 1)
        if [[ ! "$line" =~ $pattern ]]; then
            missed=$((missed + 1))
            echo "FAIL  $name seed $seed: the line before COMPARE PASS gives no figures of the expected differences"
            continue
        fi
        masked=${BASH_REMATCH[1]}
        differed=${BASH_REMATCH[2]}
        floor_differed=${BASH_REMATCH[4]}
        clears=${BASH_REMATCH[5]}
        restarts=${BASH_REMATCH[6]}
        figures="$masked pixels masked, $differed differ ($floor_differed for the floor alone), $clears clears and $restarts restarts dropped"
        if [[ $differed -gt $floor_differed && $floor_differed -ge 1 && $clears -ge 1 && $restarts -ge 1 ]]; then
            echo "PASS  $name seed $seed: $figures"
        else
            missed=$((missed + 1))
            echo "FAIL  $name seed $seed: $figures; needs a differing pixel with a new airlight and one for the floor alone, a dropped clear and a dropped restart"
        fi
    done
}

# Check that every seed of a bad run stopped on one port: check_stop NAME PORT
check_stop() {
    local name=$1
    local port=$2
    local seed
    local first
    stopped=0
    for seed in "${DIRECTED_SEEDS[@]}"; do
        first=$(grep -m 1 'COMPARE FAIL first mismatch' "$BUILD/$name/run.seed$seed.log" 2> /dev/null)
        if [[ "$first" == *": $port is "* ]]; then
            stopped=$((stopped + 1))
        else
            echo "compare: $name seed $seed does not stop on $port: ${first:-no mismatch}"
        fi
    done
    [[ $stopped -eq ${#DIRECTED_SEEDS[@]} ]] \
        || fail "$name: $stopped of ${#DIRECTED_SEEDS[@]} directed seeds stop on $port, see $BUILD/$name"
    echo "compare: $name: every directed seed stops on $port, first: $(grep -h -m 1 'COMPARE FAIL first mismatch' "$BUILD/$name"/run.seed*.log | head -n 1 | sed 's/^COMPARE FAIL //')"
}

if [[ "$mode" == good ]]; then
    build dut "$RTL"
    run_seeds dut dut SEEDS "${OPTIONS[@]}"
    [[ $failed -eq 0 ]] || fail "$failed of ${#SEEDS[@]} seeds differ from release $RELEASE_NAME ($RTL)"

    # directed trials for the expected differences of the repaired RTL
    if [[ "$eco" == yes ]]; then
        run_seeds directed dut DIRECTED_SEEDS "${OPTIONS[@]}" +directed
        [[ $failed -eq 0 ]] || fail "$failed of ${#DIRECTED_SEEDS[@]} directed seeds differ from release $RELEASE_NAME ($RTL)"
        check_directed directed
        [[ $missed -eq 0 ]] || fail "$missed of ${#DIRECTED_SEEDS[@]} directed seeds miss an expected difference"
        echo "compare: PASS $RTL behaves as release $RELEASE_NAME in ${#SEEDS[@]} random and ${#DIRECTED_SEEDS[@]} directed seeds of $CYCLES cycles ($(( $(date +%s) - total_start )) s)"
        exit 0
    fi
    echo "compare: PASS $RTL behaves as release $RELEASE_NAME in ${#SEEDS[@]} seeds of $CYCLES cycles ($(( $(date +%s) - total_start )) s)"
    exit 0
fi

# Without the mask the ECO must differ on its first ID read, because the
# version field changes there. Every seed is expected to stop on it.
if [[ "$eco" == yes ]]; then
    build dut "$RTL"
    run_seeds unmasked dut SEEDS +reference=1.1 +bypass_clear +repaired
    id_mismatches=0
    for seed in "${SEEDS[@]}"; do
        if grep -q -E 'COMPARE FAIL first mismatch .*: s_axil_rdata is 44480104 in release 1.1 and 44480204 ' \
                "$BUILD/unmasked/run.seed$seed.log"; then
            id_mismatches=$((id_mismatches + 1))
        fi
    done
    [[ $id_mismatches -eq ${#SEEDS[@]} ]] \
        || fail "unmasked: $id_mismatches of ${#SEEDS[@]} seeds stop on the ID read, see $BUILD/unmasked"
    echo "compare: unmasked: every seed stops on the ID read, first: $(grep -h -m 1 'COMPARE FAIL first mismatch' "$BUILD/unmasked"/run.seed*.log | head -n 1 | sed 's/^COMPARE FAIL //')"

    # Without the bank reload mask every directed seed must stop on a pixel,
    # and without the STATUS bits of a dropped clear on a register read.
    run_seeds reload_unmasked dut DIRECTED_SEEDS "${OPTIONS[@]}" +directed +reload_unmasked
    check_stop reload_unmasked m_axis_tdata
    run_seeds clear_unmasked dut DIRECTED_SEEDS "${OPTIONS[@]}" +directed +clear_unmasked
    check_stop clear_unmasked s_axil_rdata
fi

# each bad copy must differ from the release in at least one seed
caught=0
for fault in "${FAULTS[@]}"; do
    IFS=: read -r name script file <<< "$fault"
    if [[ "$eco" == yes ]]; then
        make_bad "$name" "$script" "$file" "$RTL"
    else
        make_bad "$name" "$script" "$file" "$REPO/rtl"
    fi
    build "bad_$name" "$BUILD/bad/$name"
    run_seeds "bad_$name" "bad_$name" SEEDS "${OPTIONS[@]}"
    mismatches=$(grep -l 'COMPARE FAIL first mismatch' "$BUILD/bad_$name"/run.seed*.log 2> /dev/null | wc -l)
    if [[ $mismatches -eq 0 ]]; then
        echo "compare: bad $name: FAIL the compare finds no mismatch"
    else
        caught=$((caught + 1))
        echo "compare: bad $name: caught in $mismatches of ${#SEEDS[@]} seeds, first: $(grep -h -m 1 'COMPARE FAIL first mismatch' "$BUILD/bad_$name"/run.seed*.log | head -n 1 | sed 's/^COMPARE FAIL //')"
    fi
done
[[ $caught -eq ${#FAULTS[@]} ]] || fail "$((${#FAULTS[@]} - caught)) of ${#FAULTS[@]} bad copies pass the compare"
echo "compare: PASS every bad copy fails the compare ($(( $(date +%s) - total_start )) s)"
