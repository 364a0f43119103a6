#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path


class Failure(Exception):
    pass


FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
           "workload_ns", "workload_energy_nj"]

# UNITS
# Each child of fcm_core belongs to one unit. A reset synchronizer goes with the domain that it
# releases, and the core domain's own one is glue.
CORE = "u_core"
UNIT_OF_CHILD = {
    "u_matcher": "matcher",
    "u_counter_engine": "counter engine",
    "u_flow_table": "flow table",
    "u_parser": "parser",
    "u_fifo": "FIFO and aligner",
    "u_rx_align": "FIFO and aligner",
    "u_aligned_sync": "FIFO and aligner",
    "u_ready_sync": "FIFO and aligner",
    "u_rx_capture": "receive and pass-through",
    "u_passthrough": "receive and pass-through",
    "u_rx_reset_sync": "receive and pass-through",
    "u_spi_slave": "SPI",
    "u_spi_bridge": "SPI",
    "u_spi_reset_sync": "SPI",
    "u_running_sync": "SPI",
    "u_core_reset_sync": "other",
}
CLOCK_TREE = "clock tree buffers and gates"
MACROS = "SRAM macros"
PADS = "pads"
SPARES = "spares"
PHYSICAL = "decap, fill and diodes"
OTHER = "other"
UNITS = ["matcher", "counter engine", "flow table", "parser", "FIFO and aligner", "receive and pass-through", "SPI",
         CLOCK_TREE, MACROS, PADS, SPARES, PHYSICAL, OTHER]

# Cells that the flow's repair and ECO steps add carry no hierarchy in their names.
UNNAMED = re.compile(r"_\d+_|(place|hold|fanout|rebuffer|max_cap|load_slew|wire|split|clone)\d+|eco_(drive|pin)_\w+")
SPARE = re.compile(r"spare_\d+_\w+")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap)_\d+|sg13g2_antennanp")
PAD_CELL = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)|bondpad_\w+")

SEARCHED = ["$FLOW_HOME/platforms/ihp-sg13g2/lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"]


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


# LIBERTY
class Cell:
    def __init__(self):
        self.pins = {}
        self.clocks = set()
        self.sequential = False
        self.gate = None
        self.gate_pins = {}

    def direction(self, pin):
        return self.pins.get(pin) or self.pins.get(pin.split("[")[0])


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", need(path).read_text(errors="replace"), flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^;"\n]*)"?\s*;')
    stack = []
    cell = None
    for match in token.finditer(text):
        if match[1]:
            stack.append((match[1], match[2].strip().strip('"')))
            if match[1] == "cell" and len(stack) == 2:
                cell = cells.setdefault(stack[-1][1], Cell())
            elif cell and match[1] in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                cell.sequential = True
            continue
        if match[3]:
            if not stack:
                raise Failure(f"{path}: one closing brace too many")
            if stack.pop()[0] == "cell":
                cell = None
            continue
        if not cell or len(stack) < 2:
            continue
        attribute, value = match[4], match[5].strip()
        if attribute == "clock_gating_integrated_cell":
            cell.gate = value
        if stack[-1][0] not in ("pin", "bus") or len(stack) < 3:
            continue
        pin = stack[-1][1]
        if attribute == "direction":
            cell.pins[pin] = value
        elif attribute == "clock" and value == "true":
            cell.clocks.add(pin)
        elif attribute.startswith("clock_gate_") and attribute.endswith("_pin") and value == "true":
            cell.gate_pins[attribute[len("clock_gate_"):-len("_pin")]] = pin
    if stack:
        raise Failure(f"{path}: {len(stack)} groups are left open")


# NETLIST
def read_netlist(path):
    text = need(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules, and a flat netlist has one")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    name = r"(\\\S+\s|[\w$\[\]:.']+)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declared = re.fullmatch(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?(.*)", statement, re.S)
        if declared:
            if declared[1] != "wire":
                for port in re.split(r"\s*,\s*", declared[3].strip()):
                    width = re.fullmatch(r"\[(\d+):(\d+)\]\s*", declared[2] or "")
                    if width:
                        low, high = sorted((int(width[1]), int(width[2])))
                        ports |= {f"{port}[{bit}]": declared[1] for bit in range(low, high + 1)}
                    else:
                        ports[port] = declared[1]
            continue
        head = re.match(rf"(\w+)\s+{name}\s*\((.*)\)\s*$", statement + " ", re.S)
        if not head:
            raise Failure(f"{path}: statement not understood: {statement[:120]}")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", head[3]):
            net = net.strip()
            bits = {pin: net} if net else {}
            if net.startswith("{") and net.endswith("}"):
                items = [item.strip() for item in net[1:-1].split(",")]
                bits = {f"{pin}[{len(items) - 1 - index}]": item for index, item in enumerate(items)}
            for bit, item in bits.items():
                if not re.fullmatch(r"\\\S+|[\w$\[\]:.']+", item):
                    raise Failure(f"{path}: connection .{pin}({net[:60]}) of {head[2].strip()} not understood")
                connections[bit] = item.lstrip("\\")
        instances[head[2].strip().lstrip("\\")] = (head[1], connections)
    return ports, instances


# SIGN-OFF FILES
def read_instances(path):
    rows = {}
    lines = need(path).read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Failure(f"{path} does not end with a newline, so it may be cut short")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path} line 1: the header is not the timer's")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path} line {number} not understood: {line[:120]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            raise Failure(f"{path} line {number}: the parts of {fields[0]} do not add up to its total")
        if fields[0] in rows:
            raise Failure(f"{path} line {number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    lines = need(path).read_text().splitlines()
    footer = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    for number, line in enumerate(lines[:footer], 1):
        match = pattern.fullmatch(line)
        try:
            if not match:
                raise ValueError
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
        except ValueError:
            raise Failure(f"{path} line {number} not understood: {line[:120]!r}")
    # The closing loop hands the table to the timer, and nothing else may follow the settings.
    rest = "\n".join(lines[footer:])
    if not rest or "::so::activity(" not in rest or rest.count("{") != rest.count("}") or not rest.rstrip().endswith("}"):
        raise Failure(f"{path} line {footer + 1}: the loop that applies the activity is missing or not understood")
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def read_power_script(path):
    text = need(path).read_text()
    found = {}
    for key in ("libs", "spef", "annotate", "odb"):
        match = re.search(rf"^set ::so::{key} (.*)$", text, re.M)
        if not match:
            raise Failure(f"{path} sets no ::so::{key}")
        found[key] = re.findall(r'"([^"]*)"', match[1])
    return found


def read_run(folder):
    command = need(folder / "activity" / "run.log.cmd").read_text()
    options = dict(re.findall(r"\+(\w+)=(\S+)", command))
    for key in ("so_from_ns", "so_to_ns"):
        if key not in options:
            raise Failure(f"{folder / 'activity' / 'run.log.cmd'} passes no +{key}")
    log = need(folder / "activity" / "run.log").read_text()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M)}
    return options, figures


# CLOCK TRACE
def trace_clocks(ports, instances, cells):
    driver = {}
    loads = defaultdict(list)
    for name, (cell_name, connections) in instances.items():
        cell = cells.get(cell_name)
        for pin, net in connections.items():
            direction = cell.direction(pin) if cell else None
            if direction == "output":
                driver[net] = (name, pin)
            elif direction in ("input", "inout"):
                loads[net].append((name, pin))

    def passes(cell):
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        return not cell.sequential and not cell.gate and len(inputs) == 1 and len(outputs) == 1

    memo = {}

    def back(net):
        # Each net resolves to its root (a port or the first cell that is neither a buffer nor a gate),
        # the clock gates on the way, and the cells of the tree between.
        if net in memo:
            return memo[net]
        memo[net] = ("loop at " + net, (), ())
        if net in ports and ports[net] != "output":
            found = (net, (), ())
        elif net not in driver:
            found = ("undriven net " + net, (), ())
        else:
            name, pin = driver[net]
            cell_name, connections = instances[name]
            cell = cells[cell_name]
            if cell.gate and pin == cell.gate_pins.get("out"):
                root, gates, tree = back(connections.get(cell.gate_pins.get("clock"), ""))
                found = (root, (name,) + gates, (name,) + tree)
            elif passes(cell):
                source = next(pin for pin, direction in cell.pins.items() if direction == "input")
                root, gates, tree = back(connections.get(source, ""))
                found = (root, gates, (name,) + tree)
            else:
                found = (f"{name} ({cell_name})", (), ())
        memo[net] = found
        return found

    sinks = {}
    for name, (cell_name, connections) in instances.items():
        cell = cells.get(cell_name)
        if not cell:
            continue
        for pin in sorted(cell.clocks):
            if pin in connections:
                sinks[(name, pin)] = back(connections[pin])
    return sinks, driver, loads


# UNIT OF AN INSTANCE
# A name decides first: pad ring, physical cells and macros by their cell, spares by name, and
# the cells of the command's clock group. Under u_core the first level of the name is a child
# of fcm_core, and only fcm_core's own registers may fall to other. A cell that the flow named
# without hierarchy takes the unit that most of its loads belong to, else that of its drivers,
# else other, and a tie goes to the unit listed first. Any other name is a failure.
def named_unit(name, children):
    if not name.startswith(CORE + "."):
        return None
    first = name[len(CORE) + 1:].split(".", 1)
    if len(first) == 2 and first[0] in children:
        return UNIT_OF_CHILD[first[0]]
    if first[0].startswith("u_"):
        raise Failure(f"{name} lies under {CORE}.{first[0]}, which is no child of fcm_core")
    return OTHER


def classify(rows, instances, cells, macro_cells, clock_tree, children, driver, loads):
    unit = {}
    unnamed = []
    for name, (cell_name, *_) in rows.items():
        if PHYSICAL_CELL.fullmatch(cell_name):
            unit[name] = PHYSICAL
        elif PAD_CELL.fullmatch(cell_name):
            unit[name] = PADS
        elif cell_name in macro_cells:
            unit[name] = MACROS
        elif SPARE.fullmatch(name):
            unit[name] = SPARES
        elif name in clock_tree:
            unit[name] = CLOCK_TREE
        elif name.startswith(CORE + "."):
            unit[name] = named_unit(name, children)
        elif UNNAMED.fullmatch(name):
            unnamed.append(name)
        else:
            raise Failure(f"{name} ({cell_name}) belongs to no unit, and other does not take this name")

    # Macros and tie cells count for the unit around them when an unnamed cell is voted on.
    def logic_unit(name):
        if name in unit and unit[name] not in (CLOCK_TREE, MACROS, PADS, SPARES, PHYSICAL):
            return unit[name]
        if name.startswith(CORE + "."):
            return named_unit(name, children)
        return None

    def vote(names, memo, step):
        tally = Counter()
        for other in names:
            if UNNAMED.fullmatch(other) and other not in unit:
                found = step(other, memo)
            else:
                found = logic_unit(other)
            if found:
                tally[found] += 1
        if not tally:
            return None
        return min(tally, key=lambda one: (-tally[one], UNITS.index(one)))

    def forward(name, memo):
        if name in memo:
            return memo[name]
        memo[name] = None
        outputs = [net for pin, net in instances.get(name, ("", {}))[1].items()
                   if cells.get(instances[name][0]) and cells[instances[name][0]].direction(pin) == "output"]
        memo[name] = vote([load for net in outputs for load, _ in loads.get(net, [])], memo, forward)
        return memo[name]

    def backward(name, memo):
        if name in memo:
            return memo[name]
        memo[name] = None
        cell_name, connections = instances.get(name, ("", {}))
        inputs = [net for pin, net in connections.items() if cells.get(cell_name) and cells[cell_name].direction(pin) == "input"]
        memo[name] = vote([driver[net][0] for net in inputs if net in driver], memo, backward)
        return memo[name]

    sys.setrecursionlimit(100000)
    ahead, behind = {}, {}
    how = Counter()
    for name in unnamed:
        if name not in instances:
            raise Failure(f"{name} is in the power table but not in the netlist")
        unit[name] = forward(name, ahead) or backward(name, behind) or OTHER
        how[unit[name] if unit[name] == OTHER else "loads" if ahead[name] else "drivers"] += 1
    return unit, how


def core_children(path):
    text = re.sub(r"//[^\n]*", "", need(path).read_text())
    found = set(re.findall(r"\bfcm_\w+\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", text))
    if not found:
        raise Failure(f"{path} instantiates no module")
    if missing := sorted(found - UNIT_OF_CHILD.keys()):
        raise Failure(f"{path} instantiates {', '.join(missing)}, which no unit takes")
    return found


def macro_source(path):
    text = path.read_text(errors="replace")
    library = re.search(r"^\s*library\s*\(\s*(\w+)\s*\)", text, re.M)
    if not library:
        raise Failure(f"{path} names no library")
    edge = r'timing_type\s*:\s*"?(rising|falling)_edge"?'
    kits = [Path(os.path.expandvars(folder)) / f"{library[1]}.lib" for folder in SEARCHED]
    kit = next((one for one in kits if one.is_file()), None)
    if not kit:
        return f"{path.name} ({library[1]}) is in none of {', '.join(SEARCHED)}"
    original = kit.read_text(errors="replace")
    edges = len(re.findall(edge, original))
    if re.sub(edge, "timing_type : combinational", original) != text:
        return f"{path.name} differs from {kit} beyond its clocked output arcs"
    found = (f"{path.name} is {kit}, unchanged but for its {edges} clocked output arc{'s' * (edges != 1)}, "
             f"which the command makes combinational so that activity passes the macro")
    # The flow's platform keeps its own copy of a few SRAM views, and the command reads that first.
    pdk = kits[-1]
    if kit != pdk and pdk.is_file():
        lines = (original.splitlines(), pdk.read_text(errors="replace").splitlines())
        if len(lines[0]) != len(lines[1]):
            return found + f"; the PDK's {pdk.name} differs from it in length"
        changed = sorted({re.sub(r"\s*:.*", "", ours).strip() for ours, theirs in zip(*lines) if ours != theirs})
        found += f"; the PDK's own copy differs only in {', '.join(changed) or 'nothing'}"
    return found


def power_settings(config):
    return tomllib.loads(need(config).read_text()).get("power", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("--netlist")
    parser.add_argument("--config", default="signoff/kultarr_fcm.toml")
    parser.add_argument("--core", default="rtl/fcm_core.sv")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--out")
    parser.add_argument("--tolerance-mw", type=float, default=0.001)
    arguments = parser.parse_args()
    lines = []
    status = 0
    try:
        report(arguments, lines)
        lines.append("PASS  power report")
    except Failure as failure:
        lines.append(f"FAIL  {failure}")
        status = 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    return status


def report(arguments, lines):
    folder = Path(arguments.signoff)
    say = lines.append

    # FIGURES
    data = json.loads(need(folder / "report.json").read_text())
    figures = data.get("figures", {})
    if missing := [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]:
        raise Failure(f"report.json lacks {', '.join(missing)}")
    power = data.get("checks", {}).get("power", {})
    say(f"POWER  {data.get('name')} from {folder}, sign-off {data.get('version')}, verdict {data.get('verdict')}, power check {power.get('status')}")
    say("")
    say("Figures of the power check")
    for name in FIGURES[:9]:
        say(f"  {name:24s} {figures[name]:10.4f}")
    say(f"  {'workload_ns':24s} {figures['workload_ns']:10.1f}")
    say(f"  {'workload_energy_nj':24s} {figures['workload_energy_nj']:10.1f}")
    kinds = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    groups = sum(figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational", "macro", "pad"))
    for label, value in (("internal + switching + leakage", kinds), ("clock + sequential + combinational + macro + pad", groups)):
        if abs(value - figures["power_mw"]) > arguments.tolerance_mw:
            raise Failure(f"{label} is {value:.4f} mW, and power_mw {figures['power_mw']:.4f} mW")

    # WINDOW
    options, printed = read_run(folder)
    start, end = float(options["so_from_ns"]), float(options["so_to_ns"])
    settings = power_settings(arguments.config)
    first, last = settings.get("from_ns"), settings.get("to_ns")
    for bound, value in ((first, start), (last, end)):
        if isinstance(bound, str):
            if printed.get(bound) != value:
                raise Failure(f"the bench printed {bound} {printed.get(bound)}, and the activity starts or ends at {value:g} ns")
            if figures.get(f"bench_{bound}") != value:
                raise Failure(f"report.json gives bench_{bound} {figures.get(f'bench_{bound}')}, and the activity uses {value:g} ns")
    if abs((end - start) - figures["workload_ns"]) > 0.5:
        raise Failure(f"the window {start:g} to {end:g} ns is not workload_ns {figures['workload_ns']:g}")
    run = " ".join(f"{key}={value}" for key, value in options.items() if not key.startswith(("so_", "verilator")))
    say(f"  window: run {run}, {first or 'from'} {start:g} ns to {last or 'to'} {end:g} ns ({end - start:g} ns)")
    for note in power.get("notes", []):
        say(f"  note of the power check: {note}")

    # BASIS
    script = read_power_script(folder / "power" / "power.tcl")
    cell_libs = [Path(path) for path in script["libs"] if not re.fullmatch(r"macro\d+\.lib", Path(path).name)]
    corner = sorted({match[1] for path in cell_libs if (match := re.fullmatch(r"sg13g2_stdcell_(\w+)\.lib", path.name))})
    if len(corner) != 1:
        raise Failure(f"power.tcl reads {len(corner)} standard-cell corners ({', '.join(corner)})")
    spef = Path(script["spef"][0]).name if script["spef"] and script["spef"][0] else "none"
    macro_libs = sorted((folder / "power").glob("macro*.lib"))
    named = sorted(Path(path).name for path in script["libs"] if re.fullmatch(r"macro\d+\.lib", Path(path).name))
    if named != [path.name for path in macro_libs]:
        raise Failure(f"power.tcl reads {', '.join(named) or 'no macro Liberty'}, and power/ holds {', '.join(path.name for path in macro_libs) or 'none'}")
    say("")
    say("Basis")
    say(f"  corner {corner[0]}: {', '.join(path.name for path in cell_libs)}; parasitics {spef}")
    say(f"  activity: {Path(script['annotate'][0]).name} from the run above, counted over the window only")
    for path in macro_libs:
        say(f"  SRAM: {macro_source(path)}")
    say(f"  SRAM: power.macro_mw in {arguments.config}: {settings.get('macro_mw') or 'none'}")

    # UNITS
    cells = {}
    for path in cell_libs:
        read_liberty(path, cells)
    macro_cells = set()
    for path in macro_libs:
        before = set(cells)
        read_liberty(path, cells)
        macro_cells |= set(cells) - before
    rows = read_instances(folder / "power" / "instances.tsv")
    ports, instances = read_netlist(arguments.netlist or folder / "layout" / "final.v")
    # Bond pads and fillers have no Liberty, and the timer gives them no power.
    if unknown := sorted(cell for cell in {cell for cell, _ in instances.values()} - cells.keys()
                         if not PAD_CELL.fullmatch(cell) and not PHYSICAL_CELL.fullmatch(cell)):
        raise Failure(f"no Liberty of {corner[0]} describes {', '.join(unknown[:5])}")
    if lost := sorted(instances.keys() - rows.keys()):
        raise Failure(f"{len(lost)} instances of the netlist are not in instances.tsv, such as {lost[0]}")
    if extra := sorted(name for name in rows.keys() - instances.keys() if not PHYSICAL_CELL.fullmatch(rows[name][0]) and not PAD_CELL.fullmatch(rows[name][0])):
        raise Failure(f"{len(extra)} instances of instances.tsv are not in the netlist, such as {extra[0]}")
    sinks, driver, loads = trace_clocks(ports, instances, cells)
    traced = {name for _, _, tree in sinks.values() for name in tree}

    # The command's clock group is every cell with a clock on an output, as its timer propagates
    # them, so the txclk inverter counts here too. The netlist trace must find no other cell.
    log = need(folder / "power" / "clocks.log").read_text()
    clock_tree = {name for name in re.findall(r"^GROUP clock (\S+)$", log, re.M)
                  if name in rows and not PAD_CELL.fullmatch(rows[name][0]) and rows[name][0] not in macro_cells}
    if not clock_tree:
        raise Failure("clocks.log lists no cell of the clock group")
    if stray := sorted(name for name in traced - clock_tree if not PAD_CELL.fullmatch(instances[name][0])):
        raise Failure(f"{len(stray)} cells on traced clock paths are not in the command's clock group, such as {stray[0]}")
    children = core_children(arguments.core)
    unit, how = classify(rows, instances, cells, macro_cells, clock_tree, children, driver, loads)
    if len(unit) != len(rows) or any(found not in UNITS for found in unit.values()):
        raise Failure("an instance has no unit or one outside the table")
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in UNITS}
    for name, (_, *watts) in rows.items():
        entry = sums[unit[name]]
        entry[0] += 1
        for index, value in enumerate(watts, 1):
            entry[index] += value * 1e3
    total = sum(entry[4] for entry in sums.values())
    say("")
    say("Power by unit (mW)")
    say(f"  {'unit':30s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>7s}")
    for name in UNITS:
        count, internal, switching, leakage, watts = sums[name]
        say(f"  {name:30s} {count:7d} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {watts:9.4f} {100 * watts / total:6.2f}%")
    say(f"  {'sum':30s} {len(rows):7d} {sum(entry[1] for entry in sums.values()):9.4f} {sum(entry[2] for entry in sums.values()):9.4f} "
        f"{sum(entry[3] for entry in sums.values()):9.4f} {total:9.4f}")
    for name in sorted(name for name in rows if unit[name] == MACROS):
        say(f"  {name:48s} {rows[name][0]:32s} {rows[name][4] * 1e3:9.4f}")
    say(f"  cells named without hierarchy: {how['loads']} placed by their loads, {how['drivers']} by their drivers, {how[OTHER]} in other")
    if abs(total - figures["power_mw"]) > arguments.tolerance_mw:
        raise Failure(f"the units add up to {total:.4f} mW, and power_mw is {figures['power_mw']:.4f} mW")
    for name, figure in ((CLOCK_TREE, "clock_power_mw"), (MACROS, "macro_power_mw"), (PADS, "pad_power_mw")):
        if abs(sums[name][4] - figures[figure]) > arguments.tolerance_mw:
            raise Failure(f"{name} add up to {sums[name][4]:.4f} mW, and {figure} is {figures[figure]:.4f} mW")

    # CLOCK GATES
    activity = read_activity(folder / "activity" / "activity.tcl")
    roots = Counter()
    behind = Counter()
    registers = gated = 0
    for (name, pin), (root, gates, _) in sinks.items():
        cell = cells[instances[name][0]]
        if not cell.sequential or cell.gate or instances[name][0] in macro_cells or SPARE.fullmatch(name):
            continue
        roots[root] += 1
        if root != arguments.clock:
            continue
        registers += 1
        gated += bool(gates)
        for gate in gates:
            behind[gate] += 1
    if not registers:
        raise Failure(f"no functional register traces back to {arguments.clock}")

    # The timer's register count of each clock takes in spares and macros, and no clock gate.
    counted = defaultdict(set)
    for (name, pin), (root, _, _) in sinks.items():
        cell = cells[instances[name][0]]
        if (cell.sequential or instances[name][0] in macro_cells) and not cell.gate:
            counted[root].add(name)
    timer = re.findall(r"^CLOCK (\S+) \S+ (\d+)$", log, re.M)
    if not timer:
        raise Failure("clocks.log gives no register count of any clock")
    for source, count in timer:
        if len(counted[source]) != int(count):
            raise Failure(f"the timer counts {count} registers on {source}, and the netlist trace {len(counted[source])}")
    say("")
    say(f"Clock gating of the {arguments.clock} registers")
    say(f"  registers of each clock as the timer counts them in clocks.log, spares and macros included: "
        f"{', '.join(f'{source} {count}' for source, count in timer)}, the same as traced")
    say(f"  functional registers (no spare, macro or clock gate) by clock root: {', '.join(f'{root} {count}' for root, count in sorted(roots.items()))}")
    say(f"  {arguments.clock} registers behind a clock gate: {gated} of {registers} ({100 * gated / registers:.1f} %)")
    gates = sorted((name for name, (cell_name, _) in instances.items() if cell_name in cells and cells[cell_name].gate),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not gates:
        say("  no clock gate in the netlist")
        return
    say(f"  {'gate':48s} {'registers':>9s} {'enable duty':>11s} {'enable toggles/us':>17s} {'clock passed':>12s}")
    duties = []
    passing = {}
    for gate in gates:
        cell = cells[instances[gate][0]]
        pins = {role: cell.gate_pins.get(role) for role in ("enable", "clock", "out")}
        if None in pins.values():
            raise Failure(f"the Liberty of {instances[gate][0]} names no clock gate {', '.join(role for role, pin in pins.items() if not pin)} pin")
        values = {}
        for role, pin in pins.items():
            key = f"{gate}.{pin}".replace("/", ".")
            if key not in activity:
                raise Failure(f"activity.tcl sets nothing for {key}")
            values[role] = activity[key]
        duty = values["enable"][1]
        duties.append(duty)
        passed = passing[gate] = values["out"][0] / values["clock"][0] if values["clock"][0] else 0.0
        say(f"  {gate:48s} {behind[gate]:9d} {100 * duty:10.2f}% {values['enable'][0] / 1e6:17.4f} {100 * passed:11.2f}%")
    say(f"  {'mean of ' + str(len(gates)) + ' gates':48s} {sum(behind[gate] for gate in gates) / len(gates):9.1f} {100 * sum(duties) / len(duties):10.2f}%")
    clocked = registers - gated + sum(behind[gate] * passed for gate, passed in passing.items())
    say(f"  {arguments.clock} registers clocked in the window, each gated one weighted by its gate's passed clock: "
        f"{clocked:.1f} of {registers} ({100 * clocked / registers:.1f} %)")


if __name__ == "__main__":
    sys.exit(main())
