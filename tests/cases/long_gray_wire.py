#!/usr/bin/env python3
import re
import sys

# the partition's parasitics with the wire into one synchronizer bit made five hundred times longer
source, target, bit = sys.argv[1], sys.argv[2], sys.argv[3]
scale = 500.0
pattern = re.compile(r"u_gray_sync\\?/stage1\\?\[" + bit + r"\\?\]")

lines = open(source).read().split("\n")
names = {}
for line in lines:
    words = line.split()
    if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
        names[words[0]] = words[1]


def name(token):
    head = token.rsplit(":", 1)[0]
    return names.get(head, head)


start = None
found = None
for i, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = i
    elif line.startswith("*I ") and line.split()[1].endswith(":D") and pattern.search(name(line.split()[1])):
        found = start
        break
if found is None:
    sys.exit(f"no net reaches the D pin of synchronizer bit {bit}")

section = None
i = found
while not lines[i].startswith("*END"):
    words = lines[i].split()
    if lines[i].startswith("*D_NET"):
        lines[i] = f"{words[0]} {words[1]} {float(words[2]) * scale:g}"
    elif words and words[0] in ("*CAP", "*RES"):
        section = words[0]
    elif section and len(words) >= 3:
        words[-1] = f"{float(words[-1]) * scale:g}"
        lines[i] = " ".join(words)
    i += 1

open(target, "w").write("\n".join(lines))
print(f"net {lines[found].split()[1]} into synchronizer bit {bit} scaled by {scale:g}")
