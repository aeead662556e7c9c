#!/usr/bin/env python3
import re
import sys


def strip_groups(text, group):
    opening = re.compile(r"^[ \t]*" + group + r"\s*\([^)]*\)\s*\{", re.M)
    pieces = []
    position = 0
    removed = 0
    for match in opening.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            raise SystemExit(f"unbalanced braces in {group} group at offset {match.start()}")
        end = text.find("\n", index)
        end = len(text) if end < 0 else end + 1
        pieces.append(text[position:match.start()])
        position = end
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: macro_liberty.py SOURCE.lib OUTPUT.lib")
    source, output = sys.argv[1:]
    text = open(source).read()

    # Sign-off adds each macro's budgeted power on top of its Liberty, so the
    # internal power goes and leakage stays.
    stripped, removed = strip_groups(text, "internal_power")
    if removed == 0:
        raise SystemExit(f"{source}: no internal_power group found")

    # Timing must come through unchanged.
    for group in ("timing", "cell_rise", "cell_fall", "rise_transition", "fall_transition",
                  "rise_constraint", "fall_constraint", "capacitance"):
        pattern = re.compile(r"\b" + group + r"\b")
        if len(pattern.findall(text)) != len(pattern.findall(stripped)):
            raise SystemExit(f"{source}: {group} changed while removing internal power")
    if stripped.count("{") != stripped.count("}"):
        raise SystemExit(f"{output}: braces do not balance")

    with open(output, "w") as handle:
        handle.write(stripped)
    print(f"{output}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
