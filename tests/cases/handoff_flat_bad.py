#!/usr/bin/env python3
"""Bad flat netlists"""
import hashlib
import pathlib
import re
import sys

flat, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
text = flat.read_text()

# change one AND3 into an OR3 and leave the marks as they are
changed, count = re.subn(r"^ AND3x1_ASAP7_75t_(\w+) ", r" OR3x1_ASAP7_75t_\1 ", text, count=1, flags=re.M)
if count != 1:
    sys.exit("flat bad: no AND3x1 to change")
(out / "changed_gate.v").write_text(changed)
print(f"flat bad: {out / 'changed_gate.v'} has one gate changed")

# add a module of its own, marked with its own checksum
spare = "module spare (a, y);\n input a;\n output y;\n BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(y));\nendmodule\n"
mark = f"// netlist spare sha256 {hashlib.sha256(spare.encode()).hexdigest()}\n"
(out / "extra_module.v").write_text(text + mark + spare)
print(f"flat bad: {out / 'extra_module.v'} holds a module that was not proven")
