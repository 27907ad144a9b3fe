#!/usr/bin/env python3
"""Design description of the patched copy, with its files named from the project's root."""
import json
import sys


def main():
    source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as stream:
        design = json.load(stream)

    def moved(path):
        return f"{prefix}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    design["model"] = moved(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
