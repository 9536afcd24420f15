#!/usr/bin/env python3
"""Write a run-time copy of a macro Liberty file without its internal power groups.

The kit's register-file views carry placeholder internal power on every pin,
and the project adds its own macro power at sign-off.
"""

import argparse
import pathlib
import re
import sys


def strip_groups(text, group):
    """Remove every 'group ( ... ) { ... }' block, braces balanced."""
    pattern = re.compile(r"\b" + re.escape(group) + r"\s*\([^)]*\)\s*\{")
    out = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        line_start = text.rfind("\n", position, match.start()) + 1
        if text[line_start:match.start()].strip():
            line_start = match.start()
        out.append(text[position:line_start])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"unbalanced braces after {group} at offset {match.start()}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        while index < len(text) and text[index] in " \t":
            index += 1
        if index < len(text) and text[index] == "\n":
            index += 1
        position = index
        removed += 1
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    text = args.source.read_text()
    if "cell" not in text or "library" not in text:
        sys.exit(f"{args.source}: not a Liberty file")
    stripped, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"{args.source}: no internal_power group found")
    if stripped.count("{") != stripped.count("}"):
        sys.exit(f"{args.source}: braces do not balance after stripping")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.output.with_suffix(args.output.suffix + ".tmp")
    temporary.write_text(stripped)
    temporary.replace(args.output)
    print(f"{args.output}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
