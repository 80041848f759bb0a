# Design description of the patched copy
"""Write the design description of the patched sources, with every source,
bench and model path pointing into the patched copy.

Usage: eco_design.py SOURCE_DIR OUTPUT_JSON
"""

import json
import os
import sys


def main():
    source, output = sys.argv[1], sys.argv[2]
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    # Point sources, bench and model into the copy
    def inside(path):
        return os.path.join(source, path)

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    cases = inside("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
    design["model"] = inside(design["model"])
    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(path):
            sys.exit(f"eco_design: {path} does not exist")

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"[eco] wrote {output}")


if __name__ == "__main__":
    main()
