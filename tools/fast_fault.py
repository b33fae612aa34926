"""Plant a fault in the grade's netlist for its equivalence check.

  fast_fault.py NETLIST OUT.v PLANTED.txt

The output buffer of ahb_hrdata[1], the read-back bit of HOLD, takes the
net that the output buffer of ahb_hrdata[2] reads, so that a read of the
loop control register returns bit 2 in place of HOLD. The buffer's name goes
to PLANTED.txt.
"""
import re
import sys

netlist_path, out_path, planted_path = sys.argv[1:4]
text = open(netlist_path).read()
cell = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)


def driver_of(port):
    """The one cell whose output pin Y drives the port's net, and that cell's A net."""
    found = []
    for match in cell.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", match.group(3)))
        if pins.get("Y") == port and "A" in pins:
            found.append((match, pins["A"]))
    if len(found) != 1:
        sys.exit(f"fast_fault.py: {len(found)} buffers drive {port} in {netlist_path}, not one")
    return found[0]


bit1, net1 = driver_of("ahb_hrdata[1]")
_, net2 = driver_of("ahb_hrdata[2]")
block = bit1.group(0)
faulty = re.sub(r"\.A\(\s*" + re.escape(net1) + r"\s*\)", f".A({net2})", block, count=1)
if faulty == block:
    sys.exit("fast_fault.py: the buffer's A pin was not rewired")
open(out_path, "w").write(text.replace(block, faulty, 1))
open(planted_path, "w").write(bit1.group(2) + "\n")
print(f"planted: {bit1.group(2)} reads {net2} in place of {net1}")
