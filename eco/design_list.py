"""Design list of an ECO's patched copy, for synthesis and sign-off.

    python3 eco/design_list.py COPY_FOLDER DESIGN_LIST

Reads COPY_FOLDER/design.json and writes DESIGN_LIST with every path under rtl/, constraints/
and tb/ taken from the copy, and every other path (bench data, specification, model, flow
configuration) left as the project's. Each path must exist where it is taken from.
"""
import json
import os
import sys

COPIED = ("rtl", "constraints", "tb")
PATH_LISTS = (("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data"), ("flow", "sdc"))
PATHS = (("spec",), ("model",), ("flow", "config"))


def fail(message):
    sys.exit(f"design_list: {message}")


def place(copy, path):
    if not isinstance(path, str) or not path or os.path.isabs(path):
        fail(f"unexpected path {path!r}")
    if path.split("/")[0] in COPIED:
        path = os.path.join(copy, path)
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    return path


def main():
    if len(sys.argv) != 3:
        fail("usage: design_list.py COPY_FOLDER DESIGN_LIST")
    copy, out = sys.argv[1:]
    with open(os.path.join(copy, "design.json")) as stream:
        design = json.load(stream)
    moved = 0
    for keys in PATH_LISTS + PATHS:
        parent = design
        for key in keys[:-1]:
            parent = parent.get(key, {})
        if keys[-1] not in parent:
            continue
        value = parent[keys[-1]]
        if keys in PATH_LISTS:
            if not isinstance(value, list):
                fail(f"{'.'.join(keys)} is no list")
            parent[keys[-1]] = [place(copy, path) for path in value]
        else:
            parent[keys[-1]] = place(copy, value)
    for path in design["files"] + design["bench"]["files"]:
        moved += path.startswith(copy.rstrip("/") + "/")
    if not design["files"] or moved != len(design["files"]) + len(design["bench"]["files"]):
        fail("the RTL and bench files are not all the copy's")
    with open(out + ".tmp", "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    os.replace(out + ".tmp", out)
    print(f"design_list: {out}, {moved} RTL and bench files from {copy}")


if __name__ == "__main__":
    main()
