#!/usr/bin/env python3
"""Copy RTL files without their concurrent assertions, which the formal frontend cannot read."""

import pathlib
import re
import sys

PROPERTY = re.compile(r"\n[ \t]*\w+[ \t]*:[ \t]*assert property \(.*?\);\n", re.DOTALL)


def main():
    output = pathlib.Path(sys.argv[1])
    output.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = pathlib.Path(name)
        text, removed = PROPERTY.subn("\n", source.read_text())
        (output / source.name).write_text(text)
        if removed:
            print(f"{source}: {removed} concurrent assertions left out")


if __name__ == "__main__":
    main()
