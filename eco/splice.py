"""Puts the wiring of the changed nets into the patched DEF.

Usage: python3 eco/splice.py PATCHED.def ROUTED.def KEPT.json CHANGED_NETS OUT.def

Each changed net gets the wiring that it kept and the new branches that the scratch session
routed; every other net keeps its statement of the patched DEF, character for character.
"""
import json
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"splice: no {name} section")
    return match


def entries(body):
    return {entry.split()[1]: entry for entry in re.findall(r"^\s*- .*?;\n", body, re.S | re.M)}


def statements(entry):
    found = []
    for line in entry.splitlines():
        line = line.strip().rstrip(";").strip()
        if line.startswith("+ ROUTED"):
            found.append(line[len("+ ROUTED"):].strip())
        elif line.startswith("NEW"):
            found.append(line[len("NEW"):].strip())
    return found


def header(entry):
    lines = []
    for line in entry.splitlines():
        if line.strip().startswith(("+ ROUTED", "NEW")):
            break
        lines.append(line)
    text = "\n".join(lines).rstrip()
    return text[:-1].rstrip() if text.endswith(";") else text


def main():
    patched_path, routed_path, kept_path, changed_path, out_path = sys.argv[1:6]
    patched = open(patched_path).read()
    routed = open(routed_path).read()
    kept = json.load(open(kept_path))
    changed = [line.strip() for line in open(changed_path) if line.strip()]

    # NETS
    nets = section(patched, "NETS")
    body = nets.group(2)
    current = entries(body)
    routed_nets = entries(section(routed, "NETS").group(2))
    for name in changed:
        if name not in current:
            raise SystemExit(f"splice: net {name} is missing from {patched_path}")
        wiring = [re.sub(r"^(\+ ROUTED|NEW)\s+", "", text) for text in kept.get(name, [])]
        if name in routed_nets:
            wiring += statements(routed_nets[name])
        text = header(current[name])
        if wiring:
            text += "\n      + ROUTED " + "\n      NEW ".join(wiring)
        body = body.replace(current[name], text + " ;\n", 1)
    spliced = patched[:nets.start(2)] + body + patched[nets.end(2):]

    # VIAS
    # Vias that the router generated for the new branches join the patched list.
    vias = section(spliced, "VIAS")
    known = entries(vias.group(2))
    added = [entry for name, entry in entries(section(routed, "VIAS").group(2)).items()
             if name not in known]
    if added:
        spliced = (spliced[:vias.start()] + f"VIAS {int(vias.group(1)) + len(added)} ;\n"
                   + vias.group(2) + "".join(added) + "END VIAS\n" + spliced[vias.end():])
    open(out_path, "w").write(spliced)
    print(f"splice: {len(changed)} nets and {len(added)} new vias into {out_path}")


if __name__ == "__main__":
    main()
