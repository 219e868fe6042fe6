# SRAM LEF with antenna gate area

import re
import sys

source, target, area = sys.argv[1:4]

lines = []
inputs = 0
for line in open(source):
    lines.append(line)
    if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        indent = line[: len(line) - len(line.lstrip())]
        lines.append(f"{indent}ANTENNAGATEAREA {area} ;\n")
        inputs += 1

# Stop on a LEF whose inputs were not found
if not inputs:
    sys.exit(f"sram lef: no input pin in {source}")

with open(target, "w") as file:
    file.writelines(lines)
print(f"sram lef: gate area {area} um2 on {inputs} input pins of {target}")
