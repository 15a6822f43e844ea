#!/usr/bin/env python3
"""Turn named output ports of the first module of a netlist into plain wires."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
head_end = text.index(");", text.index("module "))
head = text[:head_end]
for name in names:
    head = re.sub(r"(\(|,)\s*\\?%s\b\s*(?=,|$)" % re.escape(name), r"\1", head)
head = re.sub(r",\s*,", ",", head)
head = re.sub(r"\(\s*,", "(", head)
head = re.sub(r",\s*$", "", head)
body = text[head_end:]
for name in names:
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name),
                          r"wire\1%s;" % name, body, count=1)
    if count != 1:
        sys.exit(f"strip_ports: no output declaration of {name}")
sys.stdout.write(head + body)
