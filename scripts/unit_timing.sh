#!/usr/bin/env bash
# Unit timing report: synthesize one module alone with the flow's recipe (flat coarse synthesis with the
# Kogge-Stone carry map, the flow's ABC area script, the slow corner's Liberty) and report its worst register
# paths with OpenSTA, with ideal clocks and no wires. It ranks RTL forms of one unit against each other in a
# minute; it is no substitute for the layout's timing.
#   scripts/unit_timing.sh MODULE OUT_DIR FILE... [-- PARAM=VALUE...]
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 MODULE OUT_DIR FILE... [-- PARAM=VALUE...]" >&2
    exit 2
fi
module=$1
out=$2
shift 2
files=()
params=()
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        params=("$@")
        break
    fi
    files+=("$(realpath "$1")")
    shift
done

flow_home=${FLOW_HOME:?FLOW_HOME is not set}
platform=$flow_home/platforms/ihp-sg13g2
lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
root=$(cd "$(dirname "$0")/.." && pwd)
for file in "$lib" "$flow_home/scripts/abc_area.script" "$flow_home/platforms/common/lcu_kogge_stone.v"; do
    if [ ! -f "$file" ]; then
        echo "unit_timing: missing $file" >&2
        exit 1
    fi
done
mkdir -p "$out"

chparam=""
for param in "${params[@]}"; do
    chparam+="chparam -set ${param%%=*} ${param#*=} $module; "
done
yosys -q -l "$out/synth.log" -p "read_liberty -lib $lib; read_verilog -sv ${files[*]} $root/rtl/dhz_clock_gate.v; \
    $chparam hierarchy -check -top $module; \
    synth -flatten -top $module -run :fine -extra-map $flow_home/platforms/common/lcu_kogge_stone.v; \
    synth -top $module -run fine: -extra-map $flow_home/platforms/common/lcu_kogge_stone.v; opt -purge; \
    splitnets; rename -wire t:*DFF*; dfflibmap -liberty $lib; opt; \
    abc -script $flow_home/scripts/abc_area.script -liberty $lib -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1; \
    opt_clean -purge; tee -o $out/stat.txt stat -liberty $lib; write_verilog -noattr $out/netlist.v"
# OpenSTA reads no signed nets
sed -i 's/^\( *\)\(wire\|input\|output\|reg\) signed/\1\2/' "$out/netlist.v"

cat > "$out/sta.tcl" <<TCL
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $lib
read_verilog $out/netlist.v
link_design $module
create_clock -name clk -period 8.333 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
report_checks -path_group clk -group_path_count 5 -format end
report_checks -path_group clk -fields {fanout}
TCL
if [ -n "${UNIT_TO:-}" ]; then
    cat >> "$out/sta.tcl" <<TCL
puts "UNIT_TO"
report_checks -to [get_pins {${UNIT_TO}/D}] -format end
TCL
fi
openroad -exit -no_init -threads 1 "$out/sta.tcl" > "$out/sta.log" 2>&1
area=$(sed -n "s/.*Chip area for module.*: *//p" "$out/stat.txt" | tail -n 1)
worst=$(awk '/slack \((MET|VIOLATED)\)/ {print $1; exit}' "$out/sta.log")
if [ -z "$area" ] || [ -z "$worst" ]; then
    echo "unit_timing: no area or no slack in $out (see synth.log, sta.log)" >&2
    exit 1
fi
arrival=$(awk '/data arrival time/ {print $1; exit}' "$out/sta.log")
echo "unit_timing $module: area $area um2, worst register path arrives at $arrival ns, slack $worst ns at 8.333 ns (slow, no wires)"
if [ -n "${UNIT_TO:-}" ]; then
    into=$(awk '/^UNIT_TO$/ {found = 1} found && /\((MET|VIOLATED)\)/ {print $(NF-2); exit}' "$out/sta.log")
    if [ -z "$into" ]; then
        echo "unit_timing: no path into ${UNIT_TO} in $out/sta.log" >&2
        exit 1
    fi
    echo "unit_timing $module: worst path into ${UNIT_TO} arrives at $into ns"
fi
