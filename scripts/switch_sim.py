#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import itertools
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PHASES = 8
# No core clock phase may be shorter than half the ln6 period, on the RTL or on the laid-out mux
RTL_PULSE_LIMIT_PS = 407.0
LAID_OUT_PULSE_LIMIT_PS = 407.0
INPUT_PORTS = ["ln6_clk", "ln3_clk", "scan_clk", "scan_mode", "mode_half", "core_rst_n", "clear_ln6", "clear_ln3"]
# Outputs of the ln6 and ln3 select gates in the states that each run of the laid-out mux
# passes through. The switch also holds both selects low between the two line clocks.
MODES = {"full": [(1, 0)], "half": [(0, 1)], "switch": [(1, 0), (0, 0), (0, 1)]}
SELECTS = sorted({state for states in MODES.values() for state in states})
RUN_LINE = re.compile(
    r"^SWITCH_RUN phase (\d+) events (\d+) pulses (\d+) min_high ([\d.]+) min_low ([\d.]+) glitches (\d+) "
    r"stalls (\d+) wrong (\d+) steady_ln6 ([\d.]+) ([\d.]+) steady_ln3 ([\d.]+) ([\d.]+)$")


class Failure(Exception):
    pass


def run(command, log, timeout=1800):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def flow_settings():
    """SLOW_LIBS, FAST_LIBS and PLATFORM_DIR as the flow exports them."""
    wanted = ["SLOW_LIBS", "FAST_LIBS", "PLATFORM_DIR"]
    if all(os.environ.get(name) for name in wanted):
        return {name: os.environ[name] for name in wanted}
    text = subprocess.run(["make", "-np"], cwd=ROOT, capture_output=True, text=True).stdout
    found = {}
    for line in text.splitlines():
        match = re.match(r"^(SLOW_LIBS|FAST_LIBS|PLATFORM_DIR) :?= (.*)$", line)
        if match and match.group(1) not in found:
            found[match.group(1)] = match.group(2).strip()
    missing = [name for name in wanted if not found.get(name)]
    if missing:
        raise Failure(f"make -np gives no {', '.join(missing)}")
    return found


# EXTRACTION
# The session dumps the mux cells, and the clock buffers between them and the ports, with
# the SDF of the whole block. Derates are removed, so the SDF holds the corner's own delays.
EXTRACT_TCL = r"""
set_thread_count 4
foreach lib {LIBS} { read_liberty $lib }
read_db {ODB}
source {PLATFORM}/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set spef "{SPEF}"
if {$spef ne ""} {
  read_spef $spef
} else {
  if {{TREE}} { set_wire_rc -clock -layer M5 }
  estimate_parasitics -placement
}
read_sdc sdc/mux_live.sdc
unset_timing_derate
write_sdf -no_timestamp -digits 3 {SDF}

set block [ord::get_db_block]
set expected {PORTS}
set members {}
foreach inst [$block getInsts] {
  if {[string match u_core_mux/* [$inst getName]]} { dict set members [$inst getName] $inst }
}
set queue [dict values $members]
set ports {}
while {[llength $queue]} {
  set queue [lassign $queue inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $ports [$net getName]]} continue
    set name [$net getName]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {[llength [$net getBTerms]]} {
      dict set ports $name [[lindex [$net getBTerms] 0] getName]
    } elseif {$driver ne "" && [dict exists $members [[$driver getInst] getName]]} {
      continue
    } elseif {$name in $expected} {
      dict set ports $name $name
    } elseif {$driver ne "" && [regexp {^(BUF|HB|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      dict set members [$buffer getName] $buffer
      lappend queue $buffer
    } else {
      error "net $name into [$inst getName] reaches no port of the mux"
    }
  }
}
set dump [open {DUMP} w]
dict for {name inst} $members {
  puts $dump "INST $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    puts $dump "PIN $name [[$iterm getMTerm] getName] $direction [$net getName]"
  }
}
dict for {net port} $ports { puts $dump "PORT $net $port" }

# Constant pins of each state, from the SDC's case analysis and the state's selects
set ln6_select [get_pins -quiet u_core_mux/u_ln6_select/Y]
set ln3_select [get_pins -quiet u_core_mux/u_ln3_select/Y]
if {![llength $ln6_select] || ![llength $ln3_select]} { error "no select gates u_ln6_select and u_ln3_select" }
foreach {ln6 ln3} {SELECTS} {
  set_case_analysis $ln6 $ln6_select
  set_case_analysis $ln3 $ln3_select
  dict for {name inst} $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      set value [sta::pin_sim_logic_value [get_pins "$name/$pin"]]
      if {$value in {0 1}} { puts $dump "CASE $ln6 $ln3 $name $pin $value" }
    }
  }
  unset_case_analysis [concat $ln6_select $ln3_select]
}
set out [[[$block findInst u_core_mux/u_out] findITerm Y] getNet]
puts $dump "OUT [$out getName]"
close $dump
puts "EXTRACT [dict size $members] cells"
"""


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def read_dump(path):
    cells, pins, ports, out = {}, [], {}, None
    values = {state: {} for state in SELECTS}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "INST" and len(fields) == 3:
                cells[fields[1]] = fields[2]
            elif fields[0] == "PIN" and len(fields) == 5:
                pins.append(tuple(fields[1:]))
            elif fields[0] == "PORT" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] == "OUT" and len(fields) == 2:
                out = fields[1]
            elif fields[0] == "CASE" and len(fields) == 6 and all(x in ("0", "1") for x in fields[1:3] + fields[5:]):
                values[(int(fields[1]), int(fields[2]))].setdefault(fields[3], {})[fields[4]] = int(fields[5])
            else:
                raise Failure(f"{path}: unparsed line {line.strip()!r}")
    if not cells or out is None:
        raise Failure(f"{path}: no mux cells or no mux output")
    unknown = sorted(set(ports.values()) - set(INPUT_PORTS))
    if unknown:
        raise Failure(f"{path}: mux inputs {unknown} are no ports of clk_core_mux")
    for state in SELECTS:
        gate = values[state].get("u_core_mux/u_out", {})
        if (gate.get("A2"), gate.get("B2")) != state:
            raise Failure(f"{path}: selects {state[0]} {state[1]} give u_out A2 {gate.get('A2')} B2 {gate.get('B2')}")
    return cells, pins, ports, out, values


def write_netlist(path, cells, pins, ports, out):
    def wire(net):
        if net == out:
            return "core_clk"
        return ports.get(net, "n_" + sanitize(net))

    internal = sorted({wire(net) for _, _, _, net in pins} - set(INPUT_PORTS) - {"core_clk"})
    connections = {}
    for inst, pin, _, net in pins:
        connections.setdefault(inst, []).append(f".{pin}({wire(net)})")
    lines = ["module clk_core_mux (", "  input  " + ", ".join(INPUT_PORTS) + ",", "  output core_clk", ");"]
    lines += [f"  wire {name};" for name in internal]
    for inst, master in sorted(cells.items()):
        lines.append(f"  {master} {sanitize(inst)} ({', '.join(connections.get(inst, []))});")
    lines.append("endmodule")
    with open(path, "w") as netlist:
        netlist.write("\n".join(lines) + "\n")


def platform_models(platform):
    """Module and primitive texts of the kit's Verilog models, by name."""
    modules, primitives = {}, {}
    for path in sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^module (\w+) .*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive (\w+) .*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    if not modules:
        raise Failure(f"no cell models under {platform}/verilog/stdcell")
    return modules, primitives


def write_models(path, masters, platform):
    # The kit's specify blocks list state-dependent paths, which Icarus does not tell apart.
    # Each model keeps the kit's function and gets one path from every input to every
    # output, annotated with the IOPATH that filter_sdf picks for the state simulated.
    modules, primitives = platform_models(platform)
    texts = []
    for master in sorted(masters):
        source = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)
        if source not in modules:
            raise Failure(f"no Verilog model for {master}")
        text = modules[source].replace(f"module {source} ", f"module {master} ", 1)
        header = re.match(r"module \w+ \(([^)]*)\);", text)
        names = [name.strip() for name in header.group(1).split(",")]
        outputs = [name for name in names if re.search(rf"^\s*output\s+{name}\s*;", text, re.M)]
        inputs = [name for name in names if name not in outputs]
        delayed = re.findall(r"\bdelayed_(\w+)\b", text)
        paths = [f"    ({source_pin} => {target}) = 0;" for source_pin in inputs for target in outputs]
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "specify\n" + "\n".join(paths) + "\n  endspecify", text, flags=re.S)
        wires = [f"  assign delayed_{name} = {name};" for name in sorted(set(delayed))]
        text = text.replace("\n\tspecify", "\n" + "\n".join(wires) + "\n\tspecify", 1) if wires else text
        texts.append(text)
    body = "\n\n".join(list(primitives.values()) + texts)
    with open(path, "w") as models:
        models.write("`timescale 1ns/1fs\n`celldefine\n" + body.replace("`celldefine", "").replace("`endcelldefine", "")
                     + "\n`endcelldefine\n")


def unescape(name):
    return name.replace("\\", "")


# CONDITIONS
COND_TOKEN = re.compile(r"\s*(1'b[01]|'b[01]|[01](?![\w'])|[A-Za-z_]\w*|==|!=|&&|\|\||[~!&|^()])")
COND_LEVELS = [("||",), ("&&",), ("|",), ("^",), ("&",), ("==", "!=")]
COND_OPERATORS = {"||": lambda a, b: a | b, "&&": lambda a, b: a & b, "|": lambda a, b: a | b,
                  "^": lambda a, b: a ^ b, "&": lambda a, b: a & b, "==": lambda a, b: int(a == b),
                  "!=": lambda a, b: int(a != b)}


def condition_holds(text, inputs, values):
    """Whether an SDF condition can be true with the pins in values fixed and every other input free."""
    tokens, position = [], 0
    while text[position:].strip():
        match = COND_TOKEN.match(text, position)
        if match is None:
            raise Failure(f"COND {text!r}: cannot parse {text[position:].strip()!r}")
        tokens.append(match.group(1))
        position = match.end()

    def binary(level, index):
        if level == len(COND_LEVELS):
            return unary(index)
        left, index = binary(level + 1, index)
        while index < len(tokens) and tokens[index] in COND_LEVELS[level]:
            right, after = binary(level + 1, index + 1)
            left, index = (tokens[index], left, right), after
        return left, index

    def unary(index):
        token = tokens[index] if index < len(tokens) else None
        if token in ("~", "!"):
            operand, index = unary(index + 1)
            return ("~", operand), index
        if token == "(":
            node, index = binary(0, index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise Failure(f"COND {text!r}: unbalanced parentheses")
            return node, index + 1
        if token is not None and re.match(r"^(1?'b)?[01]$", token):
            return int(token[-1]), index + 1
        if token is not None and re.match(r"^[A-Za-z_]\w*$", token):
            if token not in inputs:
                raise Failure(f"COND {text!r}: {token} is no input of the cell")
            return token, index + 1
        raise Failure(f"COND {text!r}: cannot parse at {token!r}")

    def evaluate(node, pins):
        if isinstance(node, int):
            return node
        if isinstance(node, str):
            return pins[node]
        if node[0] == "~":
            return 1 - evaluate(node[1], pins)
        return COND_OPERATORS[node[0]](evaluate(node[1], pins), evaluate(node[2], pins))

    tree, end = binary(0, 0)
    if end != len(tokens):
        raise Failure(f"COND {text!r}: cannot parse at {tokens[end]!r}")
    free = sorted({token for token in tokens if re.match(r"^[A-Za-z_]", token)} - set(values))
    return any(evaluate(tree, {**values, **dict(zip(free, bits))})
               for bits in itertools.product((0, 1), repeat=len(free)))


def cell_blocks(path):
    """Lines of each CELL of an SDF, as write_sdf lays them out."""
    block, depth = None, 0
    with open(path) as sdf:
        for line in sdf:
            if block is None and line.strip() == "(CELL" and depth == 1:
                block = []
            if block is not None:
                block.append(line.rstrip("\n"))
            depth += line.count("(") - line.count(")")
            if block is not None and depth == 1:
                yield block
                block = None
    if depth != 0 or block is not None:
        raise Failure(f"{path}: unbalanced parentheses")


def filter_sdf(source, target, cells, inputs, states):
    """The mux cells' delays in the given pin states, in ns, each with the wire into its input added."""
    # Icarus takes SDF numbers in the module's time unit whatever the TIMESCALE says, and
    # loses the clocks with -ginterconnect, so every value is written in ns and each wire
    # is folded into the delays of the cell input that it drives.
    # Icarus does not tell state-dependent paths apart either. A path with COND entries gets,
    # for each output edge, the latest of those whose condition can hold with the constant
    # pins of one of the states. A path that none of them fits cannot move the output in
    # those states and keeps its unconditional IOPATH.
    triple = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")
    number = re.compile(r"\((-?[\d.]+)\)")
    iopath = re.compile(r"^\(IOPATH (\S+) (\S+) (.*)\)$")
    conditional = re.compile(r'^\(COND (?:"[^"]*" )?(.*?) ?\(IOPATH (\S+) (\S+) (.*)\)\)$')

    def edges(delays):
        fields = re.findall(r"\(([^()]*)\)", delays)
        if len(fields) == 1:
            fields *= 2
        if len(fields) != 2:
            raise Failure(f"{source}: IOPATH delays {delays!r} are not one rise and one fall")
        return [float(x) if x else None for x in fields]

    def latest(chosen, edge):
        found = [delays[edge] for delays in chosen if delays[edge] is not None]
        return f"({max(found):.3f})" if found else "()"

    def late(text):
        def pick(match):
            values = [float(x) for x in match.groups() if x]
            return f"({max(values):.3f})" if values else "()"
        return triple.sub(pick, text)

    wire_delay, kept, conditioned = {}, {}, 0
    for block in cell_blocks(source):
        instance = next((re.match(r"^\s*\(INSTANCE\s*(.*?)\)\s*$", line) for line in block
                         if line.strip().startswith("(INSTANCE")), None)
        if instance is None:
            raise Failure(f"{source}: CELL without INSTANCE")
        name = unescape(instance.group(1))
        if name == "":
            for line in block:
                match = re.match(r"^\s*\(INTERCONNECT \S+ (\S+) (.*)\)\s*$", line)
                if not match:
                    continue
                sink_inst, _, sink_port = unescape(match.group(1)).rpartition("/")
                if sink_inst in cells:
                    values = [float(x) for x in number.findall(late(match.group(2)))]
                    wire_delay[(sink_inst, sink_port)] = sum(values) / len(values) if values else 0.0
            continue
        if name not in cells:
            continue
        lines, paths, depth, skip, group = [], {}, 0, None, None
        for line in block:
            stripped = line.strip()
            if skip is None and group is None:
                if stripped.startswith("(TIMINGCHECK"):
                    skip = depth
                elif stripped.startswith("(COND"):
                    group, start = [], depth
            match = iopath.match(stripped) if skip is None and group is None else None
            if group is not None:
                group.append(late(stripped))
            elif match:
                if match.group(1, 2) not in paths:
                    paths[match.group(1, 2)] = {"plain": [], "conditional": []}
                    lines.append(match.group(1, 2))
                paths[match.group(1, 2)]["plain"].append(late(line))
            elif skip is None:
                lines.append(f"  (INSTANCE {sanitize(name)})" if stripped.startswith("(INSTANCE") else late(line))
            depth += line.count("(") - line.count(")")
            if group is not None and depth <= start:
                entry = conditional.match(" ".join(group))
                if entry is None:
                    raise Failure(f"{source}: {name}: cannot parse {' '.join(group)!r}")
                if entry.group(2, 3) not in paths:
                    paths[entry.group(2, 3)] = {"plain": [], "conditional": []}
                    lines.append(entry.group(2, 3))
                try:
                    holds = any(condition_holds(entry.group(1), inputs.get(name, set()), state.get(name, {}))
                                for state in states)
                except Failure as error:
                    raise Failure(f"{source}: {name}: {error}")
                paths[entry.group(2, 3)]["conditional"].append((holds, edges(entry.group(4))))
                group = None
            if skip is not None and depth <= skip:
                skip = None
        kept[name] = []
        for line in lines:
            if isinstance(line, str):
                kept[name].append(line)
                continue
            plain, entries = paths[line]["plain"], paths[line]["conditional"]
            held = [delays for holds, delays in entries if holds]
            if not held and (plain or not entries):
                kept[name] += plain
                continue
            chosen = held or [delays for _, delays in entries]
            conditioned += 1
            kept[name].append(f"    (IOPATH {line[0]} {line[1]} {latest(chosen, 0)} {latest(chosen, 1)})")
    # Tie cells have no arcs
    missing = sorted(name for name in set(cells) - set(kept) if not cells[name].startswith("TIE"))
    if missing:
        raise Failure(f"{source}: no delays for {missing[:5]}")
    text = ['(DELAYFILE', ' (SDFVERSION "3.0")', ' (DESIGN "clk_core_mux")', ' (DIVIDER /)', ' (TIMESCALE 1ns)']
    for name in sorted(kept):
        for line in kept[name]:
            match = re.match(r"^(\s*\(IOPATH (\S+) \S+ )(.*)$", line)
            if match:
                extra = wire_delay.get((name, match.group(2)), 0.0)
                line = match.group(1) + number.sub(lambda m: f"({(float(m.group(1)) + extra) / 1000:.6f})",
                                                   match.group(3))
            text.append(line)
    text.append(")")
    with open(target, "w") as sdf:
        sdf.write("\n".join(text) + "\n")
    return len(kept), len(wire_delay), conditioned


# SIMULATION
def simulate(label, sources, out_dir, sdf=None, specify=False):
    os.makedirs(out_dir, exist_ok=True)
    binary = os.path.join(out_dir, "sim.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "switch_mux_tb"]
    if specify:
        command.append("-gspecify")
    command += sources + [os.path.join(ROOT, "tb", "switch_mux_tb.sv")]
    if run(command, os.path.join(out_dir, "compile.log")) != 0:
        raise Failure(f"{label}: iverilog failed, see {out_dir}/compile.log")

    def one(phase):
        log = os.path.join(out_dir, f"phase{phase}.log")
        plusargs = [f"+phase={phase}"] + ([f"+sdf={sdf}"] if sdf else [])
        with open(log + ".cmd", "w") as cmd:
            cmd.write(" ".join(shlex.quote(x) for x in ["vvp", "-n", binary] + plusargs) + "\n")
        run(["vvp", "-n", binary] + plusargs, log, timeout=600)
        return phase, log

    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        logs = dict(pool.map(one, range(PHASES)))

    figures = {"min_high": 1e9, "min_low": 1e9, "glitches": 0, "stalls": 0, "wrong": 0, "events": 0,
               "steady_ln6": 1e9, "steady_ln3": 1e9}
    for phase in range(PHASES):
        text = open(logs[phase]).read()
        if "SDF ERROR" in text or re.search(r"sdf.*(error|fail)", text, re.I):
            raise Failure(f"{label}: SDF not taken in phase {phase}, see {logs[phase]}")
        match = next((RUN_LINE.match(line) for line in text.splitlines() if RUN_LINE.match(line)), None)
        if match is None:
            raise Failure(f"{label}: phase {phase} gave no result line, see {logs[phase]}")
        values = match.groups()
        if int(values[0]) != phase or int(values[2]) == 0:
            raise Failure(f"{label}: phase {phase} result does not belong to its run or saw no pulse")
        figures["events"] += int(values[1])
        figures["min_high"] = min(figures["min_high"], float(values[3]))
        figures["min_low"] = min(figures["min_low"], float(values[4]))
        figures["glitches"] += int(values[5])
        figures["stalls"] += int(values[6])
        figures["wrong"] += int(values[7])
        figures["steady_ln6"] = min(figures["steady_ln6"], float(values[8]), float(values[9]))
        figures["steady_ln3"] = min(figures["steady_ln3"], float(values[10]), float(values[11]))
    return figures


def report(label, figures, limit):
    print(f"SWITCH {label} min_high {figures['min_high']:.2f} min_low {figures['min_low']:.2f} "
          f"glitches {figures['glitches']}")
    print(f"  {figures['events']} events over {PHASES} phases, limit {limit:.1f} ps, steady ln6 phase "
          f"{figures['steady_ln6']:.1f} ps, steady ln3 phase {figures['steady_ln3']:.1f} ps, "
          f"stalls {figures['stalls']}, wrong clock {figures['wrong']}")
    problems = []
    if figures["events"] != PHASES * 32:
        problems.append(f"{figures['events']} of {PHASES * 32} events ran")
    shortest = min(figures["min_high"], figures["min_low"], figures["steady_ln6"], figures["steady_ln3"])
    if shortest < limit:
        problems.append(f"pulse of {shortest:.1f} ps, below {limit:.1f} ps")
    for name in ("glitches", "stalls", "wrong"):
        if figures[name]:
            problems.append(f"{figures[name]} {name}")
    return problems


def routed(label, corner, args, settings, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    libs = settings["SLOW_LIBS" if corner == "slow" else "FAST_LIBS"]
    spef = args.spef_slow if corner == "slow" else args.spef_fast
    full_sdf = os.path.join(out_dir, "block.sdf")
    dump = os.path.join(out_dir, "mux.txt")
    script = EXTRACT_TCL
    for key, text in {"{LIBS}": "{" + libs + "}", "{ODB}": args.odb, "{PLATFORM}": settings["PLATFORM_DIR"],
                      "{SPEF}": spef or "", "{TREE}": "1" if args.tree_built else "0", "{SDF}": full_sdf,
                      "{DUMP}": dump, "{PORTS}": "{" + " ".join(INPUT_PORTS) + "}",
                      "{SELECTS}": "{" + " ".join(f"{ln6} {ln3}" for ln6, ln3 in SELECTS) + "}"}.items():
        script = script.replace(key, text)
    tcl = os.path.join(out_dir, "extract.tcl")
    with open(tcl, "w") as handle:
        handle.write(script)
    log = os.path.join(out_dir, "extract.log")
    for stale in (full_sdf, dump):
        if os.path.exists(stale):
            os.remove(stale)
    if run(["openroad", "-no_init", "-exit", tcl], log) != 0 or not os.path.exists(dump) or not os.path.exists(full_sdf):
        raise Failure(f"{label}: extraction failed, see {log}")
    cells, pins, ports, out, values = read_dump(dump)
    inputs = {}
    for inst, pin, direction, _ in pins:
        if direction == "in":
            inputs.setdefault(inst, set()).add(pin)
    netlist = os.path.join(out_dir, "clk_core_mux.v")
    models = os.path.join(out_dir, "cells.v")
    sdfs = {mode: os.path.join(out_dir, "clk_core_mux.sdf" if mode == "switch" else f"clk_core_mux_{mode}.sdf")
            for mode in MODES}
    write_netlist(netlist, cells, pins, ports, out)
    write_models(models, set(cells.values()), settings["PLATFORM_DIR"])
    conditioned = {}
    for mode, sdf in sdfs.items():
        kept, wires, conditioned[mode] = filter_sdf(full_sdf, sdf, cells, inputs, [values[x] for x in MODES[mode]])
    os.remove(full_sdf)
    print(f"  {label}: {len(cells)} cells from {args.odb}, {kept} with delays, {wires} wires folded into them, "
          f"parasitics {'SPEF ' + spef if spef else 'placement estimate'}")
    print(f"  {label}: paths timed by their conditions, "
          + ", ".join(f"{count} in {mode}" for mode, count in conditioned.items()))

    # The switch run gives the pulses of the whole sequence, hand-over included. Each steady
    # state is taken from a run in its own state, in which the other line's leg keeps its
    # unconditional arcs.
    figures = simulate(label, [models, netlist], out_dir, sdf=sdfs["switch"], specify=True)
    runs = {"switch": dict(figures)}
    for mode, steady in (("full", "steady_ln6"), ("half", "steady_ln3")):
        runs[mode] = simulate(f"{label} {mode}", [models, netlist], os.path.join(out_dir, mode), sdf=sdfs[mode],
                              specify=True)
        if runs[mode]["events"] != figures["events"]:
            raise Failure(f"{label} {mode}: {runs[mode]['events']} events, the switch run {figures['events']}")
        figures[steady] = runs[mode][steady]
        for name in ("glitches", "stalls", "wrong"):
            figures[name] += runs[mode][name]
    for mode, own in runs.items():
        print(f"  {label} {mode}: min_high {own['min_high']:.2f} min_low {own['min_low']:.2f}, steady ln6 phase "
              f"{own['steady_ln6']:.2f} ps, steady ln3 phase {own['steady_ln3']:.2f} ps, glitches {own['glitches']}")
    return figures


# EGRESS REALIGNMENT
def bench_recovery(args):
    log = args.bench_log
    if log is None:
        out = os.path.join(args.out, "signoff-bench")
        code = run(["signoff", "run", "-j", "4", "signoff/hob_slice.toml", "--only", "bench", "--out", out],
                   os.path.join(args.out, "signoff-bench.log"))
        log = os.path.join(out, "bench", "run.test=switch.log")
        if code != 0 and not os.path.exists(log):
            raise Failure(f"the bench did not run, see {args.out}/signoff-bench.log")
    if not os.path.exists(log):
        raise Failure(f"no log of test=switch at {log}")
    lines = [line.strip() for line in open(log) if line.strip()]
    frames = [int(m.group(1)) for m in (re.match(r"^FIGURE recovery_frames (\d+)$", line) for line in lines) if m]
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    if len(frames) != 1:
        raise Failure(f"{log}: {len(frames)} recovery_frames figures")
    return frames[0], passed, log


def main():
    parser = argparse.ArgumentParser(description="Switchover and core reset of the core clock mux")
    parser.add_argument("--only", default="rtl,routed_ss,routed_ff,bench",
                        help="comma list of rtl, routed_ss, routed_ff, bench")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build", "flow", "main", "13_route.odb"))
    parser.add_argument("--spef-slow", help="parasitics of the routed block at SS; default placement estimate")
    parser.add_argument("--spef-fast", help="parasitics of the routed block at FF; default placement estimate")
    parser.add_argument("--tree-built", action="store_true", help="estimate clock nets on M5, as after the tree")
    parser.add_argument("--rtl-mux", default=os.path.join(ROOT, "rtl", "clk_core_mux.sv"))
    parser.add_argument("--bench-log", help="a finished test=switch log, in place of a new bench run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "h10"))
    args = parser.parse_args()
    wanted = args.only.split(",")
    if set(wanted) - {"rtl", "routed_ss", "routed_ff", "bench"}:
        parser.error(f"unknown part in --only {args.only}")
    os.makedirs(args.out, exist_ok=True)

    problems = []
    started = time.time()
    try:
        if "rtl" in wanted:
            header = os.path.join(args.out, "timescale.v")
            with open(header, "w") as handle:
                handle.write("`timescale 1ns/1fs\n")
            figures = simulate("rtl", [header, os.path.join(ROOT, "models", "asap7_cells.sv"), args.rtl_mux],
                               os.path.join(args.out, "rtl"))
            problems += [f"rtl: {p}" for p in report("rtl", figures, RTL_PULSE_LIMIT_PS)]
        settings = None
        for label, corner in (("routed_ss", "slow"), ("routed_ff", "fast")):
            if label not in wanted:
                continue
            if not os.path.exists(args.odb):
                raise Failure(f"no database at {args.odb}")
            settings = settings or flow_settings()
            figures = routed(label, corner, args, settings, os.path.join(args.out, label))
            problems += [f"{label}: {p}" for p in report(label, figures, LAID_OUT_PULSE_LIMIT_PS)]
        if "bench" in wanted:
            frames, passed, log = bench_recovery(args)
            print(f"SWITCH bench recovery_frames {frames} ({'BENCH PASS' if passed else 'bench failed'}, {log})")
            if frames > 2:
                problems.append(f"bench: egress realigns after {frames} frames")
            if not passed:
                problems.append("bench: test=switch did not pass")
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        problems.append(str(error))
    print(f"  {time.time() - started:.0f} s")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print("SWITCH PASS")


if __name__ == "__main__":
    main()
