"""Adds the changed nets of revision 2 to the picture's box list.

Usage: python3 eco/picture_nets.py FINAL.def CHANGED_NETS KEPT.json BOXES

Wiring that a changed net kept from 1.1 is drawn as class kept, its new branches as class branch,
each segment widened to 4 um so that it shows at the picture's scale.
"""
import json
import re
import sys

WIDTH = 4000


def main():
    def_path, changed_path, kept_path, boxes_path = sys.argv[1:5]
    text = open(def_path).read()
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    entries = {entry.split()[1]: entry for entry in re.findall(r"^\s*- .*?;\n", body, re.S | re.M)}
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    kept = json.load(open(kept_path))
    segment = re.compile(r"^(?:\+ ROUTED|NEW) \S+ \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)")
    lines = []
    for name in changed:
        old = {re.sub(r"^(\+ ROUTED|NEW)\s+", "", item) for item in kept.get(name, [])}
        for line in entries[name].splitlines():
            line = line.strip().rstrip(";").strip()
            match = segment.match(line)
            if not match:
                continue
            x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            statement = re.sub(r"^(\+ ROUTED|NEW)\s+", "", line)
            kind = "kept" if statement in old else "branch"
            half = WIDTH // 2
            lines.append(f"{kind} {(min(x1, x2) - half) / 1000:.3f} {(min(y1, y2) - half) / 1000:.3f} "
                         f"{(max(x1, x2) + half) / 1000:.3f} {(max(y1, y2) + half) / 1000:.3f}")
    with open(boxes_path, "a") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"picture_nets: {len(lines)} segments of {len(changed)} changed nets")


if __name__ == "__main__":
    main()
