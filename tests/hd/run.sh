#!/usr/bin/env bash
# 1280x720 frame pair on the dhz testbench
# Usage: tests/hd/run.sh [--bad | --judge LOG | --gen]
#        tests/hd/run.sh --netlist FILE [--bad | --case NAME]
set -uo pipefail

# resolve the netlist before leaving the caller's folder
NETLIST=""
if [[ "${1:-}" == "--netlist" ]]; then
    if [[ -z "${2:-}" ]]; then
        echo "usage: tests/hd/run.sh --netlist FILE [--bad | --case NAME]"
        exit 2
    fi
    NETLIST=$(realpath -m -- "$2")
    shift 2
fi

cd "$(dirname "$0")/../.."

PYTHON="${PYTHON:-python3}"
WIDTH=1280
HEIGHT=720
PIXELS=$((2 * WIDTH * HEIGHT))
PIXELS_MAX=$((1 << 21))
KIT="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"

# Folder of the RTL, bench, model and case generator: the checkout, or a patched copy such as build/eco/src
SRC="${HD_SRC:-.}"
export HD_SRC="$SRC"
SRAM="$KIT/sg13g2_sram/verilog"
TIME_LIMIT="${HD_TIME_LIMIT:-3600}"

# The netlist runs from random flop and memory states at a fixed thread count, so that its run time can be compared
# between builds
if [[ -n "$NETLIST" ]]; then
    TAG=hd-netlist
    BUILD="${HD_BUILD:-build/hd_netlist}"
    THREADS=4
    CELLS="${HD_CELLS:-liberty}"
    PROGRESS=$((PIXELS / 100))
    RUN_OPTIONS=(+verilator+seed+1 +verilator+rand+reset+2)
else
    TAG=hd
    BUILD="${HD_BUILD:-build/hd}"
    THREADS=3
    PROGRESS=$((PIXELS / 20))
    RUN_OPTIONS=(+verilator+seed+1)
fi
CASES="$BUILD/cases"
BENCH="$BUILD/obj/bench"

# short bench case of the netlist's bad inputs, and the limit that cuts off the pair there
SHORT_CASE=workload
CUT_LIMIT=60

# limits of the pair (the solver's come from doc/plan.rst)
MIN_PIXELS_PER_KCYCLE=1000
MAX_LATENCY=12
PASSTHROUGH=2
MAX_HOLD=0
SOLVER_BOUND=$(sed -n 's/^Solver bound per block  *\([0-9][0-9]*\) cycles.*/\1/p' doc/plan.rst | head -n 1)
SOLVER_BUDGET=$(sed -n 's/^Solver budget per block  *\([0-9][0-9]*\) cycles.*/\1/p' doc/plan.rst | head -n 1)

# sources of the case and of the bench, for the staleness checks
GEN_SOURCES=(tests/hd/gen_hd.py "$SRC"/tests/cases/gen_cases.py "$SRC"/model/*.py "$SRC"/rtl/dhz.v)
BENCH_SOURCES=("$SRC"/tb/dhz_tb.sv tb/models/sg13g2_slgcp_1.v tests/hd/run.sh)

# true when the first file exists and is newer than all the others
newer_than() {
    local target=$1
    local source
    shift
    [[ -s "$target" ]] || return 1
    for source in "$@"; do
        [[ "$target" -nt "$source" ]] || return 1
    done
    return 0
}

# The bench's own verdict on a log: its last line is BENCH PASS and no line reports a failure
bench_verdict() {
    local log=$1
    local last
    if [[ ! -s "$log" ]]; then
        echo "no log $log"
        return 1
    fi
    last=$(grep -v -E '^(FIGURE |- |$)' "$log" | tail -n 1)
    if grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
        grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"
        return 1
    fi
    if [[ "$last" != "BENCH PASS" ]]; then
        echo "the bench did not pass, last line: $last"
        return 1
    fi
    return 0
}

# Judge a bench log: the bench's own verdict, the pixel counts and the figures
judge() {
    local log=$1
    local verdict
    local summary
    local pixels_in
    local checked
    local dropped
    local value
    local name
    local problem
    local problems=()
    declare -A figure=()

    if [[ ! -s "$log" ]]; then
        echo "$TAG: FAIL no log $log"
        return 1
    fi
    if [[ -z "$SOLVER_BOUND" ]] || [[ -z "$SOLVER_BUDGET" ]]; then
        echo "$TAG: FAIL doc/plan.rst gives no solver bound and budget per block"
        return 1
    fi

    # the bench's verdict
    if ! verdict=$(bench_verdict "$log"); then
        problems+=("$verdict")
    fi
    if ! grep -q '^bench: test hd, ' "$log"; then
        problems+=("the log is not of the hd run")
    fi

    # every pixel of both frames sent and compared with the model, none dropped
    summary=$(grep -m 1 '^summary: ' "$log")
    pixels_in=$(sed -n 's/^summary: \([0-9]*\) pixels in, .*/\1/p' <<< "$summary")
    checked=$(sed -n 's/^summary: [0-9]* pixels in, \([0-9]*\) checked, .*/\1/p' <<< "$summary")
    dropped=$(sed -n 's/^summary: .* checked, \([0-9]*\) dropped .*/\1/p' <<< "$summary")
    if [[ -z "$pixels_in" ]] || [[ -z "$checked" ]] || [[ -z "$dropped" ]]; then
        problems+=("no summary line with the pixel counts")
    elif [[ "$pixels_in" -ne $PIXELS ]] || [[ "$checked" -ne $PIXELS ]] || [[ "$dropped" -ne 0 ]]; then
        problems+=("pixel count: $pixels_in sent, $checked compared with the model, $dropped dropped, for $PIXELS")
    fi
    if [[ $(grep -c '^in: frame [0-9]* starts' "$log") -ne 2 ]]; then
        problems+=("$(grep -c '^in: frame [0-9]* starts' "$log") frame starts, not 2")
    fi

    # figures
    for name in pixels_per_kcycle latency_cycles passthrough_cycles solver_cycles input_hold_cycles cycles; do
        value=$(sed -n "s/^FIGURE $name \\([0-9][0-9]*\\)\$/\\1/p" "$log" | tail -n 1)
        if [[ -z "$value" ]]; then
            problems+=("no figure $name")
        else
            figure[$name]=$value
        fi
    done
    if [[ -n "${figure[pixels_per_kcycle]:-}" ]] && [[ ${figure[pixels_per_kcycle]} -lt $MIN_PIXELS_PER_KCYCLE ]]; then
        problems+=("pixels_per_kcycle ${figure[pixels_per_kcycle]} is below $MIN_PIXELS_PER_KCYCLE")
    fi
    if [[ -n "${figure[latency_cycles]:-}" ]] && [[ ${figure[latency_cycles]} -gt $MAX_LATENCY ]]; then
        problems+=("latency_cycles ${figure[latency_cycles]} is above $MAX_LATENCY")
    fi
    if [[ -n "${figure[passthrough_cycles]:-}" ]] && [[ ${figure[passthrough_cycles]} -ne $PASSTHROUGH ]]; then
        problems+=("passthrough_cycles ${figure[passthrough_cycles]} is not $PASSTHROUGH")
    fi
    if [[ -n "${figure[solver_cycles]:-}" ]] && [[ ${figure[solver_cycles]} -gt $SOLVER_BOUND ]]; then
        problems+=("solver_cycles ${figure[solver_cycles]} is above the plan's bound of $SOLVER_BOUND (budget $SOLVER_BUDGET)")
    fi
    if [[ -n "${figure[input_hold_cycles]:-}" ]] && [[ ${figure[input_hold_cycles]} -gt $MAX_HOLD ]]; then
        problems+=("input_hold_cycles ${figure[input_hold_cycles]} is above $MAX_HOLD")
    fi

    if [[ ${#problems[@]} -gt 0 ]]; then
        for problem in "${problems[@]}"; do
            echo "$TAG: FAIL $problem"
        done
        return 1
    fi
    echo "$TAG: PASS $checked of $PIXELS pixels match the model, none dropped"
    echo "$TAG:   pixels_per_kcycle ${figure[pixels_per_kcycle]} (at least $MIN_PIXELS_PER_KCYCLE)"
    echo "$TAG:   latency_cycles ${figure[latency_cycles]} (at most $MAX_LATENCY)"
    echo "$TAG:   passthrough_cycles ${figure[passthrough_cycles]} (exactly $PASSTHROUGH)"
    echo "$TAG:   solver_cycles ${figure[solver_cycles]} (plan: bound $SOLVER_BOUND, budget $SOLVER_BUDGET per block)"
    echo "$TAG:   input_hold_cycles ${figure[input_hold_cycles]} (at most $MAX_HOLD)"
    echo "$TAG:   cycles ${figure[cycles]}"
    return 0
}

# The case files, from the model, when missing or older than their sources
generate() {
    local start
    if newer_than "$CASES/hd.exp.hex" "${GEN_SOURCES[@]}" && [[ -s "$CASES/hd.in.hex" ]] \
            && [[ -s "$CASES/hd.cmd.hex" ]]; then
        echo "$TAG: case files in $CASES are up to date"
        return 0
    fi
    echo "$TAG: generating the case in $CASES"
    start=$(date +%s)
    rm -rf "$CASES" "$CASES.tmp"
    if ! "$PYTHON" tests/hd/gen_hd.py --folder "$CASES.tmp"; then
        echo "$TAG: FAIL the case generator failed"
        return 1
    fi
    mv "$CASES.tmp" "$CASES"
    echo "$TAG: case generated in $(($(date +%s) - start)) s"
}

# The netlist's cell models, written into the build folder from the kit's Liberty or from its Verilog models
write_cells() {
    local folder="$BUILD/cells"
    local liberty="$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    local verilog="$KIT/sg13g2_stdcell/verilog"
    local file
    local driven
    mkdir -p "$folder"
    case "$CELLS" in
        liberty)
            file="$folder/sg13g2_stdcell_liberty.v"
            CELL_MODELS=("$file" tb/models/sg13g2_slgcp_1.v)
            if newer_than "$file" "$liberty" tests/hd/run.sh; then
                echo "$TAG: cell models in $file are up to date"
                return 0
            fi

            # read_liberty skips sg13g2_slgcp_1, whose function is a state table, so the bench's own model of the
            # clock gate stands in for it, as in the RTL run
            echo "$TAG: writing cell models from $liberty"
            if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $file.tmp" \
                    > "$folder/yosys.log" 2>&1; then
                echo "$TAG: FAIL read_liberty failed, see $folder/yosys.log"
                return 1
            fi
            if grep -q '^module sg13g2_slgcp_1(' "$file.tmp"; then
                echo "$TAG: FAIL read_liberty wrote a model of sg13g2_slgcp_1, which tb/models/sg13g2_slgcp_1.v also gives"
                return 1
            fi
            ;;
        verilog)
            file="$folder/sg13g2_stdcell_driven.v"
            CELL_MODELS=("$file" "$verilog/sg13g2_udp.v")
            if newer_than "$file" "$verilog/sg13g2_stdcell.v" tests/hd/run.sh; then
                echo "$TAG: cell models in $file are up to date"
                return 0
            fi

            # Verilator ignores specify blocks, so the delayed_ copies of the pins that $setuphold would drive are
            # left undriven and no flop ever loads. Drive each copy from its pin.
            echo "$TAG: writing cell models from $verilog/sg13g2_stdcell.v"
            awk '
                { print }
                /^[ \t]*wire[ \t]+delayed_/ {
                    names = $0
                    sub(/^[ \t]*wire[ \t]+/, "", names)
                    sub(/[ \t]*;.*$/, "", names)
                    count = split(names, list, /[ \t]*,[ \t]*/)
                    for (i = 1; i <= count; i++) {
                        pin = list[i]
                        sub(/^delayed_/, "", pin)
                        printf "\tassign %s = %s;\n", list[i], pin
                    }
                }' "$verilog/sg13g2_stdcell.v" > "$file.tmp"
            driven=$(grep -c '^[[:space:]]*assign delayed_' "$file.tmp")
            if [[ $driven -eq 0 ]]; then
                echo "$TAG: FAIL no delayed_ pin found in $verilog/sg13g2_stdcell.v"
                return 1
            fi
            echo "$TAG: $driven delayed_ pins driven"
            ;;
        *)
            echo "$TAG: FAIL HD_CELLS is '$CELLS', not liberty or verilog"
            return 1
            ;;
    esac
    mv "$file.tmp" "$file"
}

# The bench with room for both frames, on the RTL as tests/run_bench.sh builds it, or on a netlist
build_bench() {
    local netlist=$1
    local obj=$2
    local log
    local start
    local source
    local design=()
    local inputs=()
    local options=()
    log="$obj/build.log"
    if [[ -n "$netlist" ]]; then
        if [[ ! -s "$netlist" ]]; then
            echo "$TAG: FAIL no netlist $netlist"
            return 1
        fi
        design=("$obj/netlist.v" "${CELL_MODELS[@]}")
        inputs=("$netlist" "${CELL_MODELS[@]}")
        options=(--threads "$THREADS" -Wno-SPECIFYIGN)
        source="netlist $netlist, $CELLS cell models"
    else
        design=("$SRC"/rtl/*.v tb/models/sg13g2_slgcp_1.v)
        inputs=("${design[@]}")
        source="RTL"
    fi
    if newer_than "$obj/bench" "${inputs[@]}" "${BENCH_SOURCES[@]}" \
            && [[ "$(cat "$obj/source.txt" 2> /dev/null)" == "$source" ]]; then
        echo "$TAG: bench $obj/bench is up to date"
        return 0
    fi
    mkdir -p "$obj"
    echo "$TAG: building the bench on the $source in $obj, $THREADS jobs"
    start=$(date +%s)
    rm -f "$obj/bench" "$obj/source.txt"

    # Rename every cell instance in a copy of the netlist, because OpenROAD gives some clock buffers the name of
    # the net they drive and Verilator rejects an instance named like a net
    if [[ -n "$netlist" ]]; then
        sed -E 's/^ ((sg13g2|RM_IHPSG13)_[A-Za-z0-9_]+) (\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) +\(/ \1 \3_cell (/' \
            "$netlist" > "$obj/netlist.v"
        echo "$TAG: $(grep -c -E '^ (sg13g2|RM_IHPSG13)_[A-Za-z0-9_]+ [^ ]+_cell \(' "$obj/netlist.v") cell instances in $obj/netlist.v"
    fi
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
            --x-initial unique --x-assign unique -j "$THREADS" "${options[@]}" --Mdir "$obj" \
            --top-module dhz_tb -GPIXELS_MAX=$PIXELS_MAX -o bench -Itb \
            "${design[@]}" \
            "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
            "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
            "$SRC"/tb/dhz_tb.sv > "$log" 2>&1; then
        grep -m 5 '%Error' "$log"
        echo "$TAG: FAIL the bench does not build, see $log"
        return 1
    fi
    echo "$source" > "$obj/source.txt"
    echo "$TAG: bench built in $(($(date +%s) - start)) s"
}

# How far a cut-off run got, from the bench's last progress line. The bench stops at the first mismatch and fixes
# the latency at 11 cycles without backpressure, so every pixel accepted 11 cycles before that line has matched.
progress_text() {
    local log=$1
    local total
    local accepted
    local cycle
    total=$(sed -n 's/^bench: \([0-9]*\) pixels, watchdog .*/\1/p' "$log" | tail -n 1)
    accepted=$(sed -n 's/^in: \([0-9]*\) of [0-9]* pixels accepted, cycle [0-9]*$/\1/p' "$log" | tail -n 1)
    cycle=$(sed -n 's/^in: [0-9]* of [0-9]* pixels accepted, cycle \([0-9]*\)$/\1/p' "$log" | tail -n 1)
    if [[ -z "$accepted" ]]; then
        echo "no progress line, 0 of ${total:-?} pixels checked"
        return 0
    fi
    echo "about $((accepted > 11 ? accepted - 11 : 0)) of ${total:-?} pixels checked against the model by cycle $cycle" \
        "($accepted accepted)"
}

# Run one case of the bench, progress on the terminal, cut off after TIME_LIMIT seconds
run_bench() {
    local folder=$1
    local test=$2
    local log=$3
    local bench=$4
    local start
    local status
    local seconds
    if [[ ! -s "$folder/$test.cmd.hex" ]] || [[ ! -s "$folder/$test.in.hex" ]] || [[ ! -s "$folder/$test.exp.hex" ]]; then
        echo "$TAG: FAIL no case files of $test in $folder"
        return 1
    fi
    echo "$TAG: running $test, log in $log, limit $TIME_LIMIT s"
    echo "run: $test from $folder on the $(cat "$(dirname "$bench")/source.txt"), $bench, limit $TIME_LIMIT s" > "$log"
    start=$(date +%s)
    prlimit --core=0 timeout --kill-after=30 "$TIME_LIMIT" stdbuf -oL "$bench" "${RUN_OPTIONS[@]}" "+test=$test" \
        "+cases=$folder" +progress=$PROGRESS +period_ns=8.333 2>&1 | tee -a "$log" \
        | grep --line-buffered -E '^(bench: [0-9]|in: frame|in: [0-9]+ of|out: pixels|BENCH|FIGURE|summary|holds|%)' \
        | sed -u 's/^/  /'
    status=${PIPESTATUS[0]}
    seconds=$(($(date +%s) - start))

    # keep a time-out or a crash in the log, so that no later look at it can pass
    if [[ $status -eq 124 ]] || [[ $status -eq 137 ]]; then
        echo "$TAG: FAIL time-out after $seconds s, $(progress_text "$log")" | tee -a "$log"
        return 1
    fi
    if [[ $status -ne 0 ]]; then
        echo "$TAG: FAIL the bench exited with status $status after $seconds s" | tee -a "$log"
        return 1
    fi
    echo "$TAG: bench finished in $seconds s"
}

run_good() {
    generate || return 1
    if [[ -n "$NETLIST" ]]; then
        write_cells || return 1
    fi
    build_bench "$NETLIST" "$BUILD/obj" || return 1
    run_bench "$CASES" hd "$BUILD/run.log" "$BENCH" || return 1
    judge "$BUILD/run.log"
}

# One case of tests/cases on the netlist, judged by the bench's verdict alone
run_case() {
    local name=$1
    local log=$2
    local bench=$3
    local verdict
    run_bench tests/cases "$name" "$log" "$bench" || return 1
    if ! verdict=$(bench_verdict "$log"); then
        echo "$TAG: FAIL case $name: $verdict"
        return 1
    fi
    echo "$TAG: PASS case $name, $(grep -m 1 '^summary: ' "$log" | sed 's/^summary: //')"
}

# One bad input: judge a log, which must fail with a line matching a pattern
expect_rejected() {
    local title=$1
    local log=$2
    local pattern=$3
    local judge_with=${4:-judge}
    local verdict
    verdict=$("$judge_with" "$log")
    if [[ $? -eq 0 ]]; then
        echo "$TAG-bad: NOT caught: $title"
        return 1
    fi
    if grep -q -E "$pattern" <<< "$verdict"; then
        echo "$TAG-bad: caught: $title -> $(grep -m 1 -E "$pattern" <<< "$verdict")"
        return 0
    fi
    echo "$TAG-bad: caught for another reason: $title -> $verdict"
    return 1
}

# Bad inputs: one expected pixel changed, and logs with a figure or count moved
run_bad() {
    local bad="$BUILD/bad"
    local index=$((WIDTH * HEIGHT + (HEIGHT / 2) * WIDTH + WIDTH / 2))
    local line=$((index + 2))
    local word
    local changed
    local caught=0
    local tried=0
    local entry
    local title
    local edit
    local pattern
    local number

    # a passing log of the pair is needed for the log edits
    if ! newer_than "$BUILD/run.log" "$BENCH" "$CASES/hd.exp.hex" || ! judge "$BUILD/run.log" > /dev/null; then
        echo "hd-bad: no passing log of the current bench and case, running the pair first"
        run_good || { echo "hd-bad: FAIL the pair itself does not pass"; return 1; }
    fi
    build_bench "" "$BUILD/obj" || return 1

    rm -rf "$bad"
    mkdir -p "$bad/cases"

    # 1: the case expects one pixel of frame 2 one LSB off
    cp "$CASES/hd.cmd.hex" "$CASES/hd.in.hex" "$bad/cases/" || return 1
    word=$(sed -n "${line}p" "$CASES/hd.exp.hex")
    changed=$(printf '%07x' $((0x$word ^ 1)))
    sed "${line}s/.*/$changed/" "$CASES/hd.exp.hex" > "$bad/cases/hd.exp.hex"
    if [[ $(diff "$CASES/hd.exp.hex" "$bad/cases/hd.exp.hex" | grep -c '^>') -ne 1 ]]; then
        echo "hd-bad: FAIL the corrupted expectation file differs in more or less than one line"
        return 1
    fi
    tried=$((tried + 1))
    echo "hd-bad: bad input $tried: expected pixel $index (frame 2, x $((WIDTH / 2)), y $((HEIGHT / 2))) changed from $word to $changed"
    run_bench "$bad/cases" hd "$bad/run.pixel.log" "$BENCH"
    if expect_rejected "changed expected pixel" "$bad/run.pixel.log" \
            "BENCH FAIL pixel $index \\(frame 2, x $((WIDTH / 2)), y $((HEIGHT / 2))\\): expected"; then
        caught=$((caught + 1))
    fi

    # 2 on: copies of the passing log, each with one edit
    number=0
    for entry in \
        "pixels_per_kcycle 999|s/^FIGURE pixels_per_kcycle .*/FIGURE pixels_per_kcycle 999/|pixels_per_kcycle 999 is below" \
        "latency_cycles 13|s/^FIGURE latency_cycles .*/FIGURE latency_cycles 13/|latency_cycles 13 is above" \
        "passthrough_cycles 3|s/^FIGURE passthrough_cycles .*/FIGURE passthrough_cycles 3/|passthrough_cycles 3 is not" \
        "passthrough_cycles 1|s/^FIGURE passthrough_cycles .*/FIGURE passthrough_cycles 1/|passthrough_cycles 1 is not" \
        "solver_cycles $((SOLVER_BOUND + 1))|s/^FIGURE solver_cycles .*/FIGURE solver_cycles $((SOLVER_BOUND + 1))/|solver_cycles $((SOLVER_BOUND + 1)) is above" \
        "input_hold_cycles 1|s/^FIGURE input_hold_cycles .*/FIGURE input_hold_cycles 1/|input_hold_cycles 1 is above" \
        "figure solver_cycles missing|/^FIGURE solver_cycles /d|no figure solver_cycles" \
        "one pixel fewer compared|s/^summary: \\([0-9]*\\) pixels in, \\([0-9]*\\) checked/summary: \\1 pixels in, $((PIXELS - 1)) checked/|pixel count: $PIXELS sent, $((PIXELS - 1)) compared" \
        "no BENCH PASS line|/^BENCH PASS\$/d|the bench did not pass" \
        "a BENCH FAIL line|s/^BENCH PASS\$/BENCH FAIL injected (test hd, cycle 1)/|BENCH FAIL injected"; do
        title=${entry%%|*}
        edit=${entry#*|}
        pattern=${edit#*|}
        edit=${edit%%|*}
        number=$((number + 1))
        tried=$((tried + 1))
        sed "$edit" "$BUILD/run.log" > "$bad/run.edit$number.log"
        if cmp -s "$BUILD/run.log" "$bad/run.edit$number.log"; then
            echo "hd-bad: FAIL the edit '$title' did not change the log"
            continue
        fi
        echo "hd-bad: bad input $tried: log with $title"
        if expect_rejected "$title" "$bad/run.edit$number.log" "$pattern"; then
            caught=$((caught + 1))
        fi
    done

    echo "hd-bad: $caught of $tried bad inputs rejected for the expected reason"
    [[ $caught -eq $tried ]]
}

# One bad netlist, a copy of the good one, on the short case
try_bad_netlist() {
    local title=$1
    local name=$2
    local netlist="$BUILD/bad/$name.v"
    echo "$TAG-bad: bad input $tried: $title, $netlist, case $SHORT_CASE"
    build_bench "$netlist" "$BUILD/bad/obj.$name" || return 1
    run_bench tests/cases "$SHORT_CASE" "$BUILD/bad/case.$name.log" "$BUILD/bad/obj.$name/bench"
    expect_rejected "$title" "$BUILD/bad/case.$name.log" 'BENCH FAIL .*expected .*, got ' bench_verdict
}

# Bad inputs of the netlist run: two damaged copies of the netlist on a short case, and the pair cut off early
run_netlist_bad() {
    local bad="$BUILD/bad"
    local caught=0
    local tried=0

    write_cells || return 1
    build_bench "$NETLIST" "$BUILD/obj" || return 1
    rm -rf "$bad"
    mkdir -p "$bad"

    # check that the netlist itself passes the short case
    echo "$TAG-bad: control: case $SHORT_CASE on $NETLIST"
    if ! run_case "$SHORT_CASE" "$bad/case.control.log" "$BENCH"; then
        echo "$TAG-bad: FAIL the netlist itself fails case $SHORT_CASE"
        return 1
    fi

    # invert the output of the cell that drives m_axis_tdata[0]
    if [[ $(grep -c -F '.X(m_axis_tdata[0])' "$NETLIST") -ne 1 ]] || [[ $(grep -c '^endmodule' "$NETLIST") -ne 1 ]]; then
        echo "$TAG-bad: FAIL the netlist does not have one module with one buffer driving m_axis_tdata[0]"
        return 1
    fi
    sed -e 's/\.X(m_axis_tdata\[0\])/.X(inverted_net)/' \
        -e "s/^endmodule/ wire inverted_net;\n assign m_axis_tdata[0] = ~inverted_net;\nendmodule/" \
        "$NETLIST" > "$bad/inverted.v"
    tried=$((tried + 1))
    try_bad_netlist "output of the m_axis_tdata[0] driver inverted" inverted && caught=$((caught + 1))

    # swap the nets of s_axis_tdata[0] and s_axis_tdata[1] at their first cells
    if [[ $(grep -c -F -e '.A(s_axis_tdata[0])' -e '.A(s_axis_tdata[1])' "$NETLIST") -ne 2 ]]; then
        echo "$TAG-bad: FAIL the netlist does not have one cell input each on s_axis_tdata[0] and s_axis_tdata[1]"
        return 1
    fi
    sed -e 's/\.A(s_axis_tdata\[0\])/.A(swapped_net)/' -e 's/\.A(s_axis_tdata\[1\])/.A(s_axis_tdata[0])/' \
        -e 's/\.A(swapped_net)/.A(s_axis_tdata[1])/' "$NETLIST" > "$bad/swapped.v"
    tried=$((tried + 1))
    try_bad_netlist "nets of s_axis_tdata[0] and s_axis_tdata[1] swapped" swapped && caught=$((caught + 1))

    # cut the pair off after CUT_LIMIT seconds
    generate || return 1
    tried=$((tried + 1))
    echo "$TAG-bad: bad input $tried: the pair cut off after $CUT_LIMIT s"
    local TIME_LIMIT=$CUT_LIMIT
    run_bench "$CASES" hd "$bad/run.cut.log" "$BENCH"
    if expect_rejected "the pair cut off after $CUT_LIMIT s" "$bad/run.cut.log" \
            "time-out after [0-9]+ s, about [0-9]+ of $PIXELS pixels checked against the model by cycle [0-9]+"; then
        caught=$((caught + 1))
    fi

    echo "$TAG-bad: $caught of $tried bad inputs rejected for the expected reason"
    [[ $caught -eq $tried ]]
}

if [[ -n "$NETLIST" ]]; then
    mkdir -p "$BUILD"

    # take the build folder for one run at a time
    exec 9> "$BUILD/lock"
    if ! flock -n 9; then
        echo "$TAG: waiting for the run that holds $BUILD/lock"
        flock 9
    fi

    echo "$TAG: netlist $NETLIST, $CELLS cell models, $THREADS threads, limit $TIME_LIMIT s"
    start=$(date +%s)
    case "${1:-}" in
        --bad)
            run_netlist_bad
            ;;
        --case)
            if [[ -z "${2:-}" ]]; then
                echo "usage: tests/hd/run.sh --netlist FILE [--bad | --case NAME]"
                exit 2
            fi
            write_cells && build_bench "$NETLIST" "$BUILD/obj" && run_case "$2" "$BUILD/case.$2.log" "$BENCH"
            ;;
        "")
            run_good
            ;;
        *)
            echo "usage: tests/hd/run.sh --netlist FILE [--bad | --case NAME]"
            exit 2
            ;;
    esac
    code=$?
    echo "$TAG: total $(($(date +%s) - start)) s"
    exit $code
fi

case "${1:-}" in
    --judge)
        judge "$2"
        exit $?
        ;;
    --gen)
        generate
        exit $?
        ;;
    --bad)
        run_bad
        exit $?
        ;;
    "")
        start=$(date +%s)
        run_good
        code=$?
        echo "hd: total $(($(date +%s) - start)) s"
        exit $code
        ;;
    *)
        echo "usage: tests/hd/run.sh [--bad | --judge LOG | --gen]"
        echo "       tests/hd/run.sh --netlist FILE [--bad | --case NAME]"
        exit 2
        ;;
esac
