#!/usr/bin/env python3
# usage: scripts/eco_designs.py TREE
import json
import os
import sys

PATH_KEYS = ("files", "inc")
BENCH_PATH_KEYS = ("files", "inc", "data")


def under(tree, path):
    return os.path.join(tree, path)


def rebase(design, tree):
    for key in PATH_KEYS:
        design[key] = [under(tree, path) for path in design[key]]
    for key in ("spec", "model"):
        design[key] = under(tree, design[key])
    bench = design["bench"]
    for key in BENCH_PATH_KEYS:
        bench[key] = [under(tree, path) for path in bench[key]]
    case_root = "+case_root=" + under(tree, "tests/cases")
    bench["plusargs"] = [plusargs + " " + case_root for plusargs in bench["plusargs"]]
    flow = design["flow"]
    flow["config"] = under(tree, flow["config"])
    flow["sdc"] = [under(tree, path) for path in flow["sdc"]]
    return design


def main():
    # Sign-off runs from the checkout's root, where the bench would read revision A's cases, so
    # the copies in TREE/signoff name every file under the tree and give each run its cases.
    tree = os.path.relpath(sys.argv[1])
    os.makedirs(os.path.join(tree, "signoff"), exist_ok=True)
    for source, target in (("design.json", "vfu_design.json"), ("designs/vfu_slice.json", "vfu_slice_design.json")):
        with open(os.path.join(tree, source)) as handle:
            design = json.load(handle)
        with open(os.path.join(tree, "signoff", target), "w") as handle:
            json.dump(rebase(design, tree), handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
