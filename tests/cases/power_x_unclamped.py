#!/usr/bin/env python3
# Writes a copy of a top netlist in which every clamp AND gate is a buffer, so the
# slice outputs reach the top unclamped. power_x must fail on it.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

pattern = re.compile(r"AND2x\d+_ASAP7_75t_(R|L|SL)(\s+)(\S*clamp\S*)(\s+)\(\s*\.A\((.*?)\),\s*\.B\((.*?)\),\s*\.Y\((.*?)\)\s*\);",
                     re.S)
text, count = pattern.subn(lambda match: f"BUFx2_ASAP7_75t_{match.group(1)}{match.group(2)}{match.group(3)}"
                          f"{match.group(4)}(.A({match.group(5)}), .Y({match.group(7)}));", text)
if count == 0:
    sys.exit(f"no clamp gate found in {source}")
with open(target, "w") as stream:
    stream.write(text)
print(f"{count} clamp gates replaced by buffers in {target}")
