"""Copy a flat Verilog netlist with one output port turned into a wire."""
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()
head, body = text.split(");", 1)
head, count = re.subn(r",\s*\b%s\b" % port, "", head, count=1)
if not count:
    head, count = re.subn(r"\(\s*\b%s\b\s*,?" % port, "(", head, count=1)
body, declared = re.subn(r"\boutput(\s+\[[^]]+\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, body, count=1)
if not count or not declared:
    sys.exit("%s: no output port %s" % (source, port))
open(target, "w").write(head + ");" + body)
