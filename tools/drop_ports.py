"""Copy a gate netlist without some output ports, which stay as inner wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    name = re.escape(port)
    text = re.sub(r"(\bmodule\s+\w+\s*\()([^;]*?)\)\s*;",
                  lambda m: m.group(1) + ", ".join(p.strip() for p in m.group(2).split(",")
                                                    if p.strip() != port) + ");",
                  text, count=1, flags=re.S)
    text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + name + r"\s*;", r"\1wire\2" + port + ";",
                  text, count=1, flags=re.M)
open(target, "w").write(text)
