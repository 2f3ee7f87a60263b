# ---------------------------------------------------------------------------
# drop_port.py - turn output ports of a netlist into inner wires
# ---------------------------------------------------------------------------

import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()

# Header of the first module
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header[1].split(",")]
kept = [port for port in ports if port not in names]
if len(kept) == len(ports):
    sys.exit(f"drop_port: none of {' '.join(names)} is a port of the first module")
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

# Declarations
for name in names:
    text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;",
                          rf"\1wire\2{name};", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"drop_port: no output declaration of {name}")

sys.stdout.write(text)
