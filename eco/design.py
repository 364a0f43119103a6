import json
import sys


def moved(path, root):
    for prefix in ("rtl/", "tb/", "model/", "tests/cases"):
        if path == prefix.rstrip("/") or path.startswith(prefix):
            return f"{root}/{path}"
    raise SystemExit(f"design.py: no patched copy for {path}")


def main():
    source, root = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, root) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["inc"] = [moved(path, root) for path in bench["inc"]]
    bench["data"] = [moved(path, root) for path in bench["data"]]
    bench["plusargs"].append("+test=errored")
    design["model"] = moved(design["model"], root)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
