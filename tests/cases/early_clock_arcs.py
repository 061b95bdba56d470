#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# the partition's timing views with every clock-tree arc made early, as views
# timed before their extracted wires were read back from SPEF came out
CORNERS = ("slow", "typical", "fast")
ARC = re.compile(
    r'(timing_type\s*:\s*(?:min|max)_clock_tree_path\s*;\s*'
    r'cell_rise\(scalar\)\s*\{\s*values\(")([^"]+)("\);\s*\}\s*'
    r'cell_fall\(scalar\)\s*\{\s*values\(")([^"]+)("\);)'
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("shift", type=float, help="ps by which every arc is made early")
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        text = (arguments.source / f"bf_port_{corner}.lib").read_text()

        def early(match):
            rise = float(match.group(2)) - arguments.shift
            fall = float(match.group(4)) - arguments.shift
            return f"{match.group(1)}{rise:.5f}{match.group(3)}{fall:.5f}{match.group(5)}"

        text, count = ARC.subn(early, text)
        # two clocks, each with a min and a max arc
        if count != 4:
            sys.exit(f"bf_port_{corner}.lib: {count} clock-tree arcs found, expected 4")
        (arguments.output / f"bf_port_{corner}.lib").write_text(text)
        print(f"bf_port_{corner}.lib: 4 clock-tree arcs {arguments.shift:g} ps early")


if __name__ == "__main__":
    main()
