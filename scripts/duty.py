#!/usr/bin/env python3
# Clock gate and load-enable duty on the workload
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]
FLOP_TYPES = {"$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}
ENABLE_TYPES = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}
GATE_CELL = "sg13g2_slgcp_1"
ROOT_CLOCKS = ("clk", "axil_clk")
GROUP_WIDTH = 8
TOP_COUNT = 25

# The first and the last edge of the run can fall outside the sampled window.
EDGE_TOLERANCE = 2


class DutyError(Exception):
    pass


def fail(what, detail):
    raise DutyError(f"FAIL {what}: {detail}")


def say(text):
    print(f"duty: {text}", flush=True)


def parameter(cell, name):
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


def run(command, log_path, cwd=ROOT):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


# Elaborate the RTL as yosys sees it before mapping
def elaborate(rtl, build):
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [sram / name for name in SRAM_MODELS]
    for path in models:
        if not path.is_file():
            fail("setup", f"no SRAM model {path}")
    sources = sorted(Path(rtl).glob("*.v"))
    if not sources:
        fail("setup", f"no RTL in {rtl}")
    design = build / "design.json"
    script = "\n".join([
        "read_verilog -lib tb/models/sg13g2_slgcp_1.v",
        "read_verilog -lib -DFUNCTIONAL " + " ".join(str(path) for path in models),
        "read_verilog " + " ".join(str(path) for path in sources),
        "hierarchy -check -top dhz",
        "proc",
        "opt",
        "opt_dff",
        "flatten",
        "opt_clean",
        "stat",
        f"write_json {design}",
    ]) + "\n"
    (build / "elaborate.ys").write_text(script)
    say(f"elaborating {rtl} ({len(sources)} files)")
    if run(["yosys", "-q", "-l", str(build / "elaborate.log"), "-s", str(build / "elaborate.ys")],
           build / "elaborate.out") != 0:
        fail("yosys", f"elaboration failed, see {build / 'elaborate.log'}")
    return json.loads(design.read_text())


# Name every flop bit after its register
def bit_names(module):
    owner = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        hdlname = net.get("attributes", {}).get("hdlname")
        parts = hdlname.split(" ") if hdlname else [name]
        scope = ".".join(parts[:-1])
        offset = int(net.get("offset", 0))
        upto = int(net.get("upto", 0))
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            index = offset + (width - 1 - position if upto else position)
            owner.setdefault(bit, []).append((scope, parts[-1], index, width))
    return owner


def cell_scope(name):
    if not name.startswith("$flatten"):
        return ""
    head = name[len("$flatten"):].rsplit(".$", 1)[0]
    return head.replace("\\", "")


def register_bits(cell_name, bits, owner):
    scope = cell_scope(cell_name)
    names = []
    for bit in bits:
        candidates = owner.get(bit, [])
        if not candidates:
            fail("netlist", f"flop {cell_name} bit {bit} has no public name")
        local = [entry for entry in candidates if entry[0] == scope]
        names.append(local[0] if local else max(candidates, key=lambda entry: len(entry[0])))
    return names


def ranges(bits):
    per_register = defaultdict(list)
    widths = {}
    for scope, register, index, width in bits:
        per_register[(scope, register)].append(index)
        widths[(scope, register)] = width
    text = []
    for key in sorted(per_register):
        indices = sorted(set(per_register[key]))
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        for low, high in runs:
            if widths[key] == 1:
                text.append((key[0], key[1]))
            elif low == high:
                text.append((key[0], f"{key[1]}[{low}]"))
            else:
                text.append((key[0], f"{key[1]}[{high}:{low}]"))
    return text


def group_label(named):
    scopes = sorted({scope for scope, _ in named})
    if len(scopes) == 1:
        return scopes[0] or "dhz", " ".join(register for _, register in named)
    prefix = os.path.commonprefix([scope + "." for scope in scopes]).rsplit(".", 1)[0]
    cut = len(prefix) + 1 if prefix else 0
    return prefix or "dhz", " ".join(f"{(scope + '.')[cut:]}{register}" for scope, register in named)


# Find the gates, the flops they clock and the enable groups
def analyse(design):
    module = design["modules"].get("dhz")
    if module is None:
        fail("netlist", "no module dhz")
    cells = module["cells"]
    port_bit = {}
    for name in ROOT_CLOCKS:
        port = module["ports"].get(name)
        if port is None:
            fail("netlist", f"no port {name}")
        port_bit[port["bits"][0]] = name

    gates = {}
    gate_of_clock = {}
    for name, cell in cells.items():
        if cell["type"] != GATE_CELL:
            continue
        path = name[:-len(".u_cell")] if name.endswith(".u_cell") else name
        connections = cell["connections"]
        root = port_bit.get(connections["CLK"][0])
        if root is None:
            fail("gate " + path, "clock pin is not on clk or axil_clk")
        gates[path] = {"gate": path, "clock": root, "enable": connections["GATE"][0],
                       "scan": connections["SCE"][0], "output": connections["GCLK"][0], "flops": 0, "macros": 0}
        gate_of_clock[connections["GCLK"][0]] = path
    if not gates:
        fail("netlist", f"no {GATE_CELL} cell")

    # macros on each gated clock
    for name, cell in cells.items():
        if cell["type"].startswith("RM_IHPSG13"):
            gate = gate_of_clock.get(cell["connections"]["A_CLK"][0])
            if gate:
                gates[gate]["macros"] += 1

    owner = bit_names(module)
    groups = {}
    ungated = defaultdict(int)
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in FLOP_TYPES:
            continue
        connections = cell["connections"]
        clock = connections["CLK"][0]
        width = parameter(cell, "WIDTH")
        gate = gate_of_clock.get(clock)
        if gate:
            gates[gate]["flops"] += width
            root = gates[gate]["clock"]
        elif clock in port_bit:
            root = port_bit[clock]
            ungated[root] += width
        else:
            fail("flop " + name, "clock is neither a gate output nor a clock port")
        if kind not in ENABLE_TYPES:
            continue
        enable = connections["EN"][0]
        polarity = parameter(cell, "EN_POLARITY")
        reset = None
        if kind == "$sdffe":
            reset = (connections["SRST"][0], parameter(cell, "SRST_POLARITY"))
        key = (clock, enable, polarity, reset, kind in ("$sdffe", "$sdffce"))
        group = groups.setdefault(key, {"gate": gate or "none", "clock": root, "enable": enable,
                                        "polarity": polarity, "reset": reset,
                                        "sync_reset": kind in ("$sdffe", "$sdffce"),
                                        "width": 0, "bits": []})
        group["width"] += width
        group["bits"] += register_bits(name, connections["Q"], owner)

    listed = []
    for group in groups.values():
        if group["width"] < GROUP_WIDTH:
            continue
        named = ranges(group["bits"])
        group["instance"], group["registers"] = group_label(named)
        group["key"] = f"{group['instance']}:{group['registers']}"
        listed.append(group)
    listed.sort(key=lambda group: group["key"])
    keys = [group["key"] for group in listed]
    if len(set(keys)) != len(keys):
        fail("netlist", "two enable groups carry the same name")
    return module, dict(sorted(gates.items())), listed, dict(ungated)


def list_rows(gates, groups):
    gate_rows = [[gate["gate"], gate["clock"], str(gate["flops"]), str(gate["macros"])] for gate in gates.values()]
    group_rows = [[group["instance"], group["registers"], str(group["width"]), group["clock"], group["gate"],
                   "yes" if group["sync_reset"] else "no"] for group in groups]
    return gate_rows, group_rows


def write_tsv(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")


def read_tsv(path):
    if not Path(path).is_file():
        fail("input", f"no file {path}")
    lines = Path(path).read_text().splitlines()
    if not lines:
        fail("input", f"{path} is empty")
    return [line.split("\t") for line in lines[1:] if line.strip()]


GATE_LIST_HEADER = ["gate", "clock", "flops", "macros"]
GROUP_LIST_HEADER = ["instance", "registers", "width", "clock", "gate", "sync_reset"]


# Write the netlist with a named probe on every counted bit and a counting monitor
def probe_netlist(design, module, gates, groups, build):
    probes = {}

    def probe(bit, polarity=1):
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                fail("netlist", f"counted bit is {bit}")
            return "1'b1" if (bit == "1") == bool(polarity) else "1'b0"
        name = f"duty_probe_{bit}"
        probes[name] = bit
        return name if polarity else f"!{name}"

    counters = []

    def counter(kind, key, what, clock, expression):
        counters.append((kind, key, what, clock, expression))

    edges = []
    for gate in gates.values():
        passes = f"({probe(gate['enable'])} || {probe(gate['scan'])})"
        gate["passes"] = passes
        counter("gate", gate["gate"], "passes", gate["clock"], passes)
        edges.append((gate["gate"], probe(gate["output"])))
    for group in groups:
        enable = probe(group["enable"], group["polarity"])
        load = enable
        if group["reset"]:
            load = f"({enable} || {probe(*group['reset'])})"
        passes = gates[group["gate"]]["passes"] if group["gate"] != "none" else "1'b1"
        counter("group", group["key"], "enable", group["clock"], load)
        counter("group", group["key"], "loads", group["clock"], f"({passes} && {load})")

    for name, bit in probes.items():
        if name in module["netnames"]:
            fail("netlist", f"net {name} exists already")
        module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
    probed = build / "probed.json"
    probed.write_text(json.dumps(design))

    netlist_folder = build / "netlist"
    netlist_folder.mkdir(exist_ok=True)
    netlist = netlist_folder / "dhz.v"
    say(f"writing the netlist with {len(probes)} probes and {len(counters)} counters")
    if run(["yosys", "-q", "-l", str(build / "netlist.log"), "-p",
            f"read_json {probed}; write_verilog -noattr {netlist}"], build / "netlist.out") != 0:
        fail("yosys", f"netlist not written, see {build / 'netlist.log'}")

    counts = (build / "counts.tsv").resolve()
    monitor = [
        "",
        "    // workload duty counters",
        f"    longint unsigned duty_count [0:{len(counters) + 2}] = '{{default: 0}};",
        f"    longint unsigned duty_edges [0:{len(edges) - 1}] = '{{default: 0}};",
        "    bit duty_started = 1'b0;",
        "    integer duty_file;",
        "",
        "    always @(posedge clk) duty_started <= 1'b1;",
        "",
        "    // Sample at the falling edge of clk, where a gate latch is open and every enable has settled. The",
        "    // axil_clk gates are sampled in the clk low phase before a rising axil_clk edge.",
        "    always @(negedge clk) begin",
        "        if (duty_started) begin",
        "            duty_count[0] += 1;",
        f"            if (s_axis_tvalid && s_axis_tready) duty_count[{len(counters) + 2}] += 1;",
    ]
    for index, (_, _, _, clock, expression) in enumerate(counters):
        if clock == "clk":
            monitor.append(f"            if ({expression}) duty_count[{index + 2}] += 1;")
    monitor += ["            if (!axil_clk) begin", "                duty_count[1] += 1;"]
    for index, (_, _, _, clock, expression) in enumerate(counters):
        if clock == "axil_clk":
            monitor.append(f"                if ({expression}) duty_count[{index + 2}] += 1;")
    monitor += [
        "            end",
        "        end",
        "    end",
        "",
        "    // count the edges each gate passes, to check the sampled enables",
    ]
    for index, (_, output) in enumerate(edges):
        monitor.append(f"    always @(posedge {output}) if (duty_started) duty_edges[{index}] += 1;")
    monitor += [
        "",
        "    final begin",
        f"        duty_file = $fopen(\"{counts}\", \"w\");",
        "        $fwrite(duty_file, \"cycles\\tclk\\tcycles\\t%0d\\n\", duty_count[0]);",
        "        $fwrite(duty_file, \"cycles\\taxil_clk\\tcycles\\t%0d\\n\", duty_count[1]);",
        f"        $fwrite(duty_file, \"pixels\\ts_axis\\taccepted\\t%0d\\n\", duty_count[{len(counters) + 2}]);",
    ]
    for index, (kind, key, what, _, _) in enumerate(counters):
        monitor.append(f"        $fwrite(duty_file, \"{kind}\\t{key}\\t{what}\\t%0d\\n\", duty_count[{index + 2}]);")
    for index, (gate, _) in enumerate(edges):
        monitor.append(f"        $fwrite(duty_file, \"gate\\t{gate}\\tedges\\t%0d\\n\", duty_edges[{index}]);")
    monitor += ["        $fclose(duty_file);", "    end", ""]

    text = netlist.read_text()
    match = list(re.finditer(r"^endmodule\b", text, re.M))
    if len(match) != 1:
        fail("netlist", f"expected one module in {netlist}, found {len(match)}")
    cut = match[0].start()
    netlist.write_text(text[:cut] + "\n".join(monitor) + "\n" + text[cut:])
    if counts.exists():
        counts.unlink()
    return netlist_folder


# Run the workload on the probed netlist, built as the bench script builds it
def run_workload(netlist_folder, build, threads):
    environment = dict(os.environ, BENCH_RTL=str(netlist_folder.resolve()), BENCH_BUILD=str((build / "bench").resolve()),
                       BENCH_THREADS=str(threads))
    say("building and running +test=workload on the netlist")
    with open(build / "bench.log", "w") as log:
        result = subprocess.run(["bash", "tests/run_bench.sh", "workload"], cwd=ROOT, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    for line in result.stdout.splitlines():
        say(line)
    if result.returncode != 0:
        fail("bench", f"the workload run did not pass, see {build / 'bench.log'}")
    return build / "bench" / "run.test=workload.log"


def check_log(path):
    if not Path(path).is_file():
        fail("bench", f"no run log {path}")
    lines = Path(path).read_text().splitlines()
    if any(re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed", line) for line in lines):
        fail("bench", f"{path} reports a failure")
    judged = [line for line in lines if line and not line.startswith(("FIGURE ", "- "))]
    if not judged or judged[-1] != "BENCH PASS":
        fail("bench", f"{path} does not end with BENCH PASS")
    if not any(line.startswith("bench: test workload") for line in lines):
        fail("bench", f"{path} is not a workload run")
    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = int(fields[2])
    return figures


def read_counts(path):
    counts = {}
    for fields in read_tsv_all(path):
        if len(fields) != 4 or not fields[3].isdigit():
            fail("counts", f"unparsed line in {path}: {' '.join(fields)}")
        counts[(fields[0], fields[1], fields[2])] = int(fields[3])
    return counts


def read_tsv_all(path):
    if not Path(path).is_file():
        fail("counts", f"no file {path}")
    return [line.split("\t") for line in Path(path).read_text().splitlines() if line.strip()]


def fraction(numerator, denominator):
    return numerator / denominator if denominator else 0.0


def short_list(registers):
    names = registers.split(" ")
    return " ".join(names[:2]) + (f" and {len(names) - 2} more" if len(names) > 2 else "")


def local_name(gate, instance):
    return gate[len(instance) + 1:] if gate.startswith(instance + ".") else gate


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


# Match every listed gate and group to its counts and write the tables
def report(gates, groups, gate_list, group_list, counts, figures, out, title):
    failures = []
    known_gates = {gate["gate"]: gate for gate in gates.values()}
    known_groups = {group["key"]: group for group in groups}

    listed_gates = set()
    for row in gate_list:
        listed_gates.add(row[0])
        if row[0] not in known_gates:
            failures.append(f"FAIL gate {row[0]}: not a {GATE_CELL} instance of the netlist")
        elif any(("gate", row[0], what) not in counts for what in ("passes", "edges")):
            failures.append(f"FAIL gate {row[0]}: no count")
        elif abs(counts[("gate", row[0], "passes")] - counts[("gate", row[0], "edges")]) > EDGE_TOLERANCE:
            failures.append(f"FAIL gate {row[0]}: {counts[('gate', row[0], 'passes')]} sampled passes against "
                            f"{counts[('gate', row[0], 'edges')]} output edges")
    for name in known_gates:
        if name not in listed_gates:
            failures.append(f"FAIL gate {name}: missing from the gate list")

    listed_groups = set()
    for row in group_list:
        key = f"{row[0]}:{row[1]}"
        listed_groups.add(key)
        if key not in known_groups:
            failures.append(f"FAIL group {key}: no such enable group of {GROUP_WIDTH} bits or more in the netlist")
        elif any(("group", key, what) not in counts for what in ("enable", "loads")):
            failures.append(f"FAIL group {key}: no count")
    for key in known_groups:
        if key not in listed_groups:
            failures.append(f"FAIL group {key}: missing from the group list")
    for what in (("cycles", "clk", "cycles"), ("cycles", "axil_clk", "cycles"), ("pixels", "s_axis", "accepted")):
        if what not in counts:
            failures.append(f"FAIL counts: no {' '.join(what)}")
    if ("cycles", "clk", "cycles") in counts and "cycles" in figures \
            and abs(counts[("cycles", "clk", "cycles")] - figures["cycles"]) > EDGE_TOLERANCE:
        failures.append(f"FAIL counts: {counts[('cycles', 'clk', 'cycles')]} clk cycles counted, the bench gives "
                        f"{figures['cycles']}")
    if failures:
        raise DutyError("\n".join(failures))

    cycles = {"clk": counts[("cycles", "clk", "cycles")], "axil_clk": counts[("cycles", "axil_clk", "cycles")]}
    if not cycles["clk"] or not cycles["axil_clk"]:
        fail("counts", "no cycles counted")
    accepted = counts[("pixels", "s_axis", "accepted")]

    gate_rows = []
    for gate in known_gates.values():
        passes = counts[("gate", gate["gate"], "passes")]
        gate["duty"] = fraction(passes, cycles[gate["clock"]])
        gate["idle"] = gate["flops"] * (1 - gate["duty"])
        gate_rows.append(gate)
    group_rows = []
    for group in known_groups.values():
        total = cycles[group["clock"]]
        loads = counts[("group", group["key"], "loads")]
        group["enable_duty"] = fraction(counts[("group", group["key"], "enable")], total)
        group["load_duty"] = fraction(loads, total)
        gate_passes = counts[("gate", group["gate"], "passes")] if group["gate"] != "none" else total
        group["gate_duty"] = fraction(gate_passes, total)
        group["waste"] = 1 - fraction(loads, gate_passes) if gate_passes else 0.0
        group["idle"] = group["width"] * (group["gate_duty"] - group["load_duty"])
        group_rows.append(group)

    write_tsv(out / "gates.tsv",
              ["gate", "clock", "flops", "macros", "cycles", "passes", "duty", "flops_x_idle"],
              [[gate["gate"], gate["clock"], str(gate["flops"]), str(gate["macros"]), str(cycles[gate["clock"]]),
                str(counts[("gate", gate["gate"], "passes")]), f"{gate['duty']:.4f}", f"{gate['idle']:.1f}"]
               for gate in gate_rows])
    write_tsv(out / "groups.tsv",
              ["instance", "registers", "width", "clock", "gate", "gate_duty", "sync_reset", "enable_duty",
               "load_duty", "passed_no_load", "width_x_idle"],
              [[group["instance"], group["registers"], str(group["width"]), group["clock"], group["gate"],
                f"{group['gate_duty']:.4f}", "yes" if group["sync_reset"] else "no", f"{group['enable_duty']:.4f}",
                f"{group['load_duty']:.4f}", f"{group['waste']:.4f}", f"{group['idle']:.1f}"]
               for group in group_rows])

    top_gates = sorted(gate_rows, key=lambda gate: -gate["idle"])[:TOP_COUNT]
    top_groups = sorted(group_rows, key=lambda group: -group["idle"])[:TOP_COUNT]
    total_flops = sum(gate["flops"] for gate in gate_rows)
    active = fraction(accepted, cycles["clk"])
    summary = (f"{cycles['clk']} clk cycles, {cycles['axil_clk']} axil_clk cycles, {accepted} pixels accepted "
               f"({100 * active:.1f}% of clk cycles); {len(gate_rows)} gates clocking {total_flops} flops, "
               f"{len(group_rows)} enable groups of {GROUP_WIDTH} bits or more")

    lines = [".. Generated by scripts/duty.py (make duty) from the bench's workload run; do not edit.", "",
             title, "=" * len(title), "",
             f"The workload run (``+test=workload``, ``+period_ns=8.333``) of the bench lasts {cycles['clk']:,} "
             f"``clk`` cycles (the bench counts {figures.get('cycles', 0):,}), and a pixel is accepted in "
             f"{accepted:,} of them ({100 * active:.1f}%). The {len(gate_rows)} gates clock {total_flops:,} flops "
             f"of the netlist that yosys elaborates from the RTL, and {len(group_rows)} groups of "
             f"{GROUP_WIDTH} bits or more load through an enable. The duty of a gate is the fraction of its "
             f"clock's cycles in which it passes the edge. The load duty of a group counts the cycles in which "
             f"its gate passes and its enable (or its synchronous reset) is asserted.", "",
             "Gates by clocked flops", "----------------------", ""]
    lines += rst_table(["gate", "clock", "flops", "duty", "flops x duty", "flops x (1 - duty)"],
                       [[f"``{gate['gate']}``", gate["clock"], gate["flops"], f"{gate['duty']:.3f}",
                         f"{gate['flops'] * gate['duty']:.0f}", f"{gate['idle']:.0f}"]
                        for gate in sorted(gate_rows, key=lambda gate: (-gate["flops"] * gate["duty"], -gate["idle"]))])
    clocked = sum(gate["flops"] * gate["duty"] for gate in gate_rows)
    lines += ["", f"On average {clocked:,.0f} of the {total_flops:,} flops are clocked in a cycle.", ""]
    lines += ["", "Enable groups by idle bits", "--------------------------", ""]
    lines += rst_table(["instance", "registers", "width", "gate", "gate duty", "sync reset", "load duty",
                        "passed, no load", "width x (gate - load)"],
                       [[f"``{group['instance']}``", short_list(group["registers"]), group["width"],
                         local_name(group["gate"], group["instance"]),
                         f"{group['gate_duty']:.3f}", "yes" if group["sync_reset"] else "no",
                         f"{group['load_duty']:.3f}", f"{group['waste']:.3f}", f"{group['idle']:.0f}"]
                        for group in sorted(group_rows, key=lambda group: -group["idle"])])
    (out / "duty.rst").write_text("\n".join(lines) + "\n")

    say(summary)
    say(f"top {TOP_COUNT} gates by flops x (1 - duty)")
    for gate in top_gates:
        print(f"GATE  {gate['gate']:<48} {gate['clock']:<8} {gate['flops']:>5}  duty {gate['duty']:.4f}  "
              f"idle {gate['idle']:8.1f}")
    say(f"top {TOP_COUNT} groups by width x (gate duty - load duty)")
    for group in top_groups:
        print(f"GROUP {group['instance']}:{group['registers']:<40} width {group['width']:>3}  "
              f"gate {group['gate']} {group['gate_duty']:.4f}  load {group['load_duty']:.4f}  "
              f"passed, no load {group['waste']:.4f}  idle {group['idle']:7.1f}")
    say(f"wrote {out / 'gates.tsv'}, {out / 'groups.tsv'} and {out / 'duty.rst'}")


def main():
    parser = argparse.ArgumentParser(description="Clock gate and load-enable duty on the workload")
    parser.add_argument("--rtl", default=os.environ.get("DUTY_RTL", "rtl"))
    parser.add_argument("--build", default=os.environ.get("DUTY_BUILD", "build/duty"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report-only", action="store_true", help="judge the counts of an earlier run")
    parser.add_argument("--gates", help="gate list to judge (default: the build's)")
    parser.add_argument("--groups", help="group list to judge (default: the build's)")
    parser.add_argument("--log", help="workload run log to judge (default: the build's)")
    parser.add_argument("--out", help="folder for the tables (default: the build folder)")
    parser.add_argument("--title", default="Clock gate and load-enable duty", help="title of duty.rst")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    if not build.is_absolute():
        build = ROOT / build
    rtl = Path(arguments.rtl)
    if not rtl.is_absolute():
        rtl = Path.cwd() / rtl
    out = Path(arguments.out) if arguments.out else build
    build.mkdir(parents=True, exist_ok=True)
    out.mkdir(parents=True, exist_ok=True)

    try:
        if arguments.report_only:
            design_path = build / "design.json"
            if not design_path.is_file():
                fail("input", f"no {design_path}, run the measurement first")
            design = json.loads(design_path.read_text())
            module, gates, groups, ungated = analyse(design)
            log = Path(arguments.log) if arguments.log else build / "bench" / "run.test=workload.log"
        else:
            design = elaborate(rtl, build)
            module, gates, groups, ungated = analyse(design)
            gate_rows, group_rows = list_rows(gates, groups)
            write_tsv(build / "gates.list.tsv", GATE_LIST_HEADER, gate_rows)
            write_tsv(build / "groups.list.tsv", GROUP_LIST_HEADER, group_rows)
            say(f"{len(gates)} gates, {len(groups)} enable groups of {GROUP_WIDTH} bits or more, "
                f"ungated flops {ungated or 'none'}")
            netlist_folder = probe_netlist(design, module, gates, groups, build)
            log = run_workload(netlist_folder, build, arguments.threads)
            if arguments.log:
                log = Path(arguments.log)
        figures = check_log(log)
        say(f"{log} ends with BENCH PASS")
        gate_list = read_tsv(arguments.gates or build / "gates.list.tsv")
        group_list = read_tsv(arguments.groups or build / "groups.list.tsv")
        counts = read_counts(build / "counts.tsv")
        report(gates, groups, gate_list, group_list, counts, figures, out, arguments.title)
    except DutyError as error:
        print(error, flush=True)
        print("DUTY FAIL", flush=True)
        return 1
    print("DUTY PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
