#!/usr/bin/env python3
"""Turn an output port of a flat netlist into an inner wire, for the equivalence check."""
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*)(\);)",
              lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != port) + m.group(3),
              text, count=1, flags=re.S)
text, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", r"\1wire\2 " + port + ";",
                      text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_output: no output {port} in the netlist")
sys.stdout.write(text)
