# Engine netlist with one output bit inverted

import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: invert_engine_bit.py ENGINE_NETLIST COPY [PORT_BIT]")
source, copy = sys.argv[1], sys.argv[2]
bit = sys.argv[3] if len(sys.argv) == 4 else "eg_data[17]"
text = open(source).read()

# Find the output buffer of the bit
driver = re.compile(r"^ BUF\w+?_ASAP7_75t_(\w+) (\S+) \(\.A\((\S+)\),\n\s+\.Y\(" + re.escape(bit) + r"\)\);$", re.M)
found = list(driver.finditer(text))
if len(found) != 1:
    sys.exit(f"expected one buffer driving {bit} in {source}, found {len(found)}")
match = found[0]

# Swap it for an inverter with the same pins
flavour, instance = match.group(1), match.group(2)
cell = f"INVx1_ASAP7_75t_{flavour}"
start = match.start() + 1
end = text.index(" ", start)
print(f"{bit}: {instance} changed from {text[start:end]} to {cell}")
open(copy, "w").write(text[:start] + cell + text[end:])
