"""Point the patched copy's design.json at its own files.

Sign-off reads the paths in design.json from the project's root, so every
source, bench, data and document path of the copy gets the copy's folder
in front.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: relocate_design.py TREE PREFIX")
    tree, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    path = os.path.join(tree, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        if os.path.isabs(name) or name.startswith(prefix + "/"):
            sys.exit(f"relocate_design.py: {name} is already outside the tree's own paths")
        if not os.path.exists(os.path.join(tree, name)):
            sys.exit(f"relocate_design.py: {name} is not in {tree}")
        return f"{prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench[key]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
