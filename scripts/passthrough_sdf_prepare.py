#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
# The kit's tristate pad model has no path from its enable pin.
EXPECTED_MISSING = {("sg13g2_IOPadTriOut16mA", "c2p_en", "pad")}
PATH = re.compile(r"\(\s*(?:(?:posedge|negedge)\s+)?([A-Za-z_]\w*)\s*[*=]>\s*\(?\s*([A-Za-z_]\w*)")


def fail(message):
    print(f"FAIL  prepare: {message}")
    sys.exit(1)


def plain_name(name):
    text = re.sub(r"[^A-Za-z0-9_$]", "_", name)
    return text if re.match(r"[A-Za-z_]", text) else "n_" + text


# CELL MODELS
# Only the text that a compile with the given macros keeps is searched for module paths.
def preprocess(text, defines):
    kept = []
    stack = []
    for line in text.splitlines():
        directive = re.match(r"\s*`(ifdef|ifndef|else|elsif|endif)\b\s*(\w*)", line)
        if directive:
            word, macro = directive.groups()
            if word in ("ifdef", "ifndef"):
                active = (macro in defines) == (word == "ifdef")
                stack.append([active, active])
            elif word == "elsif":
                stack[-1][0] = not stack[-1][1] and macro in defines
                stack[-1][1] = stack[-1][1] or stack[-1][0]
            elif word == "else":
                stack[-1][0] = not stack[-1][1]
            else:
                stack.pop()
            continue
        if all(level[0] for level in stack):
            kept.append(line)
    return "\n".join(kept)


def model_paths(files, defines):
    paths = {}
    for file in files:
        try:
            text = preprocess(open(file).read(), defines)
        except OSError as error:
            fail(f"cannot read model {file}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pairs = {}
            for block in re.findall(r"\bspecify\b(.*?)\bendspecify\b", body, re.S):
                pairs.update(dict.fromkeys(PATH.findall(block)))
            paths[module] = list(pairs)
    return paths


# NETLIST
# Icarus splits every SDF instance and port name at its dots, so escaped names such as
# \u_core.u_passthrough.launch_q[0]$_DFF_PN0_ are replaced by plain ones in a run-time copy.
def rename_netlist(source, target):
    text = open(source).read()
    escaped = set(re.findall(r"\\(\S+)", text))
    plain = set(PLAIN.findall(re.sub(r"\\\S+", " ", text)))
    mapping = {}
    taken = {}
    for name in sorted(escaped):
        new = plain_name(name)
        if new in plain or new in taken:
            fail(f"escaped name {name} and {taken.get(new, new)} both become {new}")
        taken[new] = name
        mapping[name] = new
    text = re.sub(r"\\(\S+)", lambda match: mapping[match.group(1)], text)
    with open(target, "w") as out:
        out.write(text)
    instances = {}
    connections = {}
    for cell, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+([A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", text, re.M | re.S):
        instances[name] = cell
        connections[name] = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
    return mapping, instances, connections


# SDF
def blocks(text, start):
    # Yields (begin, end) of each parenthesised group that opens at index start or later
    # at the same depth.
    depth = 0
    index = start
    begin = None
    escape = False
    while index < len(text):
        char = text[index]
        if escape:
            escape = False
        elif char == "\\":
            escape = True
        elif char == "(":
            if depth == 0:
                begin = index
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                yield begin, index + 1
            elif depth < 0:
                return
        index += 1


def sdf_name(token, mapping):
    # An SDF path is instance/pin with backslash escapes. The design is flat, so there
    # is at most one instance level.
    parts = []
    current = ""
    escape = False
    for char in token:
        if escape:
            current += char
            escape = False
        elif char == "\\":
            escape = True
        elif char == "/":
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    if len(parts) > 2:
        fail(f"SDF name {token} has more than one level")
    if len(parts) == 2:
        return mapping.get(parts[0], parts[0]), parts[1]
    return None, parts[0]


def pick(triple, select):
    values = triple.split(":")
    if len(values) == 1:
        chosen = values[0]
    else:
        chosen = values[2] if select == "max" else values[0]
        chosen = chosen if chosen != "" else values[1]
    return float(chosen) if chosen != "" else None


def delay_values(text, select):
    return [pick(value, select) if value.strip() else None
            for value in re.findall(r"\(([^()]*)\)", text)]


def strip_bit(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_sdf(source, select, mapping, instances, paths, counts):
    text = open(source).read()
    header_end = text.index("(CELL")
    header = re.sub(r"\s*\((VOLTAGE|PROCESS|TEMPERATURE)[^)]*\)", "", text[:header_end]).rstrip() + "\n"
    cells = []
    wires = []
    for begin, end in blocks(text, header_end):
        cell = text[begin:end]
        celltype = re.search(r'\(CELLTYPE\s+"([^"]*)"\)', cell).group(1)
        instance_token = re.search(r"\(INSTANCE\s*([^)]*?)\s*\)", cell).group(1)
        instance = sdf_name(instance_token + "/", mapping)[0] if instance_token else None
        if instance is not None:
            if instances.get(instance) != celltype:
                fail(f"SDF instance {instance_token} ({celltype}) is not in the netlist as such")
            if celltype not in paths:
                fail(f"no cell model defines {celltype}")
        entries = []
        if "(ABSOLUTE" in cell:
            absolute = cell[cell.index("(ABSOLUTE") + 1:]
            entries = [absolute[first:last] for first, last in blocks(absolute, absolute.index("("))]
        plain_pairs = set(re.match(r"\(IOPATH\s+(\(\w+\s+\S+\)|\S+)\s+(\S+)", entry).groups()
                          for entry in entries if entry.startswith("(IOPATH"))
        arcs = []
        for entry in entries:
            keyword = re.match(r"\(\s*(\w+)", entry).group(1)
            if keyword == "INTERCONNECT":
                fields = re.match(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)$", entry, re.S)
                wires.append((sdf_name(fields.group(1), mapping), sdf_name(fields.group(2), mapping),
                              delay_values(fields.group(3), select)))
            elif keyword == "IOPATH":
                fields = re.match(r"\(IOPATH\s+(\(\w+\s+\S+\)|\S+)\s+(\S+)\s+(.*)\)$", entry, re.S)
                source_pin = re.sub(r"^\(\w+\s+|\)$", "", fields.group(1))
                target_pin = fields.group(2)
                if not paths[celltype]:
                    counts[f"IOPATH of a model without a specify block ({celltype}), dropped"] += 1
                elif (source_pin, target_pin) not in paths[celltype]:
                    counts[f"IOPATH {source_pin} {target_pin} that the model lacks ({celltype}), dropped"] += 1
                    if (celltype, source_pin, target_pin) not in EXPECTED_MISSING:
                        counts["unexplained"] += 1
                else:
                    arcs.append({"source": fields.group(1), "source_pin": source_pin, "target": target_pin,
                                 "values": delay_values(fields.group(3), select)})
                    counts["IOPATH with a module path in the cell model"] += 1
            elif keyword in ("COND", "CONDELSE"):
                inner = re.search(r"\(IOPATH\s+(\(\w+\s+\S+\)|\S+)\s+(\S+)", entry)
                if inner and inner.groups() in plain_pairs:
                    counts["COND IOPATH beside a plain IOPATH of the same pins, dropped"] += 1
                else:
                    counts[f"COND IOPATH with no plain IOPATH ({celltype}), dropped"] += 1
                    counts["unexplained"] += 1
            else:
                fail(f"unexpected SDF entry {keyword} in {celltype}")
        for check in re.finditer(r"\(TIMINGCHECK", cell):
            section = cell[check.start():]
            counts["TIMINGCHECK entry, dropped"] += sum(1 for _ in blocks(section, section.index("(", 1)))
        if instance is not None:
            cells.append((celltype, instance, arcs))
    return header, cells, wires


# WIRES
# Icarus looks up both ends of every INTERCONNECT by a linear search of the flat top scope, and
# on this chip it ran for more than ten minutes without finishing. Each wire delay is added
# instead to the IOPATHs that begin at the pin it drives, or, on a net with one load, to the
# IOPATHs that end at its driver. The slow corner adds the larger of the rise and fall wire
# delays and the fast corner the smaller.
def fold_wires(cells, wires, select, instances, paths, watched, original, counts):
    arcs_from = collections.defaultdict(list)
    arcs_to = collections.defaultdict(list)
    for _, instance, arcs in cells:
        for arc in arcs:
            arcs_from[(instance, arc["source_pin"])].append(arc)
            arcs_to[(instance, arc["target"])].append(arc)
    loads = collections.Counter(driver for driver, _, _ in wires)
    for driver, load, values in wires:
        defined = [value for value in values if value is not None]
        delay = (max(defined) if select == "max" else min(defined)) if defined else 0.0
        for owner, _ in (driver, load):
            if owner is not None and owner not in instances:
                fail(f"INTERCONNECT names {owner}, which is not in the netlist")
        if load[0] is not None and instances[load[0]] == "bondpad_70x70":
            counts["INTERCONNECT to a bond pad stand-in, dropped"] += 1
            continue
        if driver[0] is None or load[0] is None:
            kind = "chip port and its pad cell"
        elif arcs_from[load]:
            for arc in arcs_from[load]:
                arc["values"] = [value + delay if value is not None else None for value in arc["values"]]
            counts["INTERCONNECT, added to the IOPATHs of its load pin"] += 1
            continue
        elif loads[driver] == 1 and arcs_to[driver]:
            for arc in arcs_to[driver]:
                arc["values"] = [value + delay if value is not None else None for value in arc["values"]]
            counts["INTERCONNECT, added to the IOPATHs of its driver (one load)"] += 1
            continue
        elif not paths.get(instances[load[0]]):
            kind = f"a pin of {instances[load[0]]}, whose model has no specify block"
        else:
            kind = f"{instances[load[0]]}/{strip_bit(load[1])} on a net with several loads"
        if load[0] is not None and watched.search(original.get(load[0], load[0])):
            counts[f"INTERCONNECT to {kind}, pass-through registers, dropped"] += 1
            longest = f"INTERCONNECT to {kind}, pass-through registers, longest dropped, ps"
            counts[longest] = max(counts[longest], round(delay * 1000))
            continue
        counts[f"INTERCONNECT to {kind}, dropped"] += 1
        counts[f"INTERCONNECT to {kind}, longest dropped, ps"] = max(
            counts[f"INTERCONNECT to {kind}, longest dropped, ps"], round(delay * 1000))


# TIED INPUTS
# Icarus keeps one module path for cell inputs that share a net (the NAND4 and NOR4 stages of the
# receive delay chains), so the paths of the other inputs cannot be annotated. The kept path
# takes the latest of the tied arcs at the slow corner and the earliest at the fast corner.
def merge_tied(cells, connections, paths, select, counts):
    combine = max if select == "max" else min
    for celltype, instance, arcs in cells:
        nets = connections[instance]
        order = [source for source, _ in paths[celltype]]
        groups = collections.defaultdict(list)
        for arc in arcs:
            groups[(nets.get(arc["source_pin"]), arc["target"])].append(arc)
        merged = []
        for (net, _), group in groups.items():
            if net is None or len({arc["source_pin"] for arc in group}) == 1:
                merged.extend(group)
                continue
            group.sort(key=lambda arc: order.index(arc["source_pin"]))
            kept = group[0]
            kept["values"] = [combine(values) if None not in values else None
                              for values in zip(*(arc["values"] for arc in group))]
            merged.append(kept)
            counts["IOPATH from an input tied to another input of its cell, merged"] += len(group) - 1
        kept_arcs = {id(arc) for arc in merged}
        arcs[:] = [arc for arc in arcs if id(arc) in kept_arcs]


def write_sdf(target, header, cells):
    with open(target, "w") as out:
        out.write(header)
        for celltype, instance, arcs in cells:
            if not arcs:
                continue
            out.write(f' (CELL\n  (CELLTYPE "{celltype}")\n  (INSTANCE {instance})\n  (DELAY\n   (ABSOLUTE\n')
            for arc in arcs:
                values = " ".join("()" if value is None else f"({value:.3f})" for value in arc["values"])
                out.write(f"    (IOPATH {arc['source']} {arc['target']} {values})\n")
            out.write("   )\n  )\n )\n")
        out.write(")\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--sdf", nargs=3, action="append", metavar=("IN", "OUT", "SELECT"), default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--passthrough-registers", default="$^",
                        help="pattern of the original names of the pass-through registers")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    paths = model_paths(arguments.models, set(arguments.define))
    paths.setdefault("bondpad_70x70", [])
    mapping, instances, connections = rename_netlist(arguments.netlist, arguments.netlist_out)
    original = dict((new, old) for old, new in mapping.items())
    watched = re.compile(arguments.passthrough_registers)
    print(f"netlist: {len(instances)} instances, {len(mapping)} escaped names made plain")
    for source, target, select in arguments.sdf:
        if select not in ("min", "max"):
            fail(f"delay selection {select} is not min or max")
        counts = collections.Counter()
        header, cells, wires = read_sdf(source, select, mapping, instances, paths, counts)
        fold_wires(cells, wires, select, instances, paths, watched, original, counts)
        merge_tied(cells, connections, paths, select, counts)
        write_sdf(target, header, cells)
        counts["IOPATH written for Icarus"] = sum(len(arcs) for _, _, arcs in cells)
        counts["cells with IOPATHs"] = sum(1 for _, _, arcs in cells if arcs)
        unexplained = counts.pop("unexplained", 0)
        print(f"SDF {source} ({select} of each triple):")
        for item, count in sorted(counts.items()):
            print(f"  {count:8d}  {item}")
        if unexplained:
            fail(f"{unexplained} SDF entries of {source} cannot be annotated for no known reason")


if __name__ == "__main__":
    main()
