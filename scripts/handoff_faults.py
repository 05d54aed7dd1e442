#!/usr/bin/env python3
import argparse
import re
import sys


def move_pin(text, pin, dx, dy):
    block = re.search(rf"^  PIN {re.escape(pin)}\s*\n.*?^  END {re.escape(pin)}\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"no pin {pin}")

    def shifted(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shifted, block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def timing_group(text, pin, kind):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin}")
    for group in re.finditer(r"\n      timing\(\) \{.*?\n      \}", text[start:], re.S):
        if kind is None or f"timing_type : {kind};" in group.group(0):
            return start + group.start(), start + group.end()
    sys.exit(f"pin {pin} has no {kind or 'timing'} group")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["move-pin", "drop-arc", "misname-related"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pin")
    parser.add_argument("values", nargs="*", help="move-pin: dx dy in um; drop-arc: timing type")
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()
    if options.fault == "move-pin":
        text = move_pin(text, options.pin, *(float(value) for value in options.values))
    elif options.fault == "drop-arc":
        start, end = timing_group(text, options.pin, options.values[0])
        text = text[:start] + text[end:]
    else:
        start, end = timing_group(text, options.pin, None)
        group = re.sub(r'related_pin : "([^"]+)"', r'related_pin : "\1_none"', text[start:end], count=1)
        text = text[:start] + group + text[end:]
    with open(options.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
