"""Plant a fault of the HOLD change in a netlist for its equivalence check.

  hold_fault.py word NETLIST RELEASE.v OUT.v PLANTED.txt
  hold_fault.py read NETLIST RELEASE.v OUT.v PLANTED.txt

word: one pin of a corr_word register's load logic on a held class net goes
back to its net in release 1.0's netlist, so that word bit loads while HOLD
is set. read: the read-back merge takes the LOOP_CTRL read term without
HOLD, so bit 1 of the read data is 1 at every read of LOOP_CTRL.
"""
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import loop_cut  # noqa: E402

kind, netlist_path, release_path, out_path, planted_path = sys.argv[1:6]
text = open(netlist_path).read()
statement = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)


def connection(block, pin):
    for match in loop_cut.PIN.finditer(block):
        if match.group(1) == pin:
            return match.group(2).strip()
    return None


if kind == "word":
    # the first cell, by name, that drives a word's D pin and has a pin on a
    # held class net
    pin_on_class = re.compile(r"\.(\w+)\(\s*(hold_eco_class_\d+(?:_\d+)?_y)\s*\)")
    word_inputs = set()
    for match in statement.finditer(text):
        if match.group(2).startswith("\\u_joint_loop.corr_word["):
            word_inputs.add(connection(match.group(3), "D"))
    choices = []
    for match in statement.finditer(text):
        if connection(match.group(3), "Y") not in word_inputs:
            continue
        for pin in pin_on_class.finditer(match.group(3)):
            choices.append((match.group(2), pin.group(1), pin.group(2), match.span(3)))
    if not choices:
        sys.exit("FAIL  no cell before a word of %s has a pin on a held class net" % netlist_path)
    instance, pin, held, span = sorted(choices)[0]
    original = None
    for match in statement.finditer(open(release_path).read()):
        if match.group(2) == instance:
            original = connection(match.group(3), pin)
    if original is None:
        sys.exit("FAIL  %s/%s is not in %s" % (instance, pin, release_path))
elif kind == "read":
    instance, pin, held, original = "hold_eco_read_merge", "B", "hold_eco_read_bit_y", "hold_eco_read_y"
    spans = [match.span(3) for match in statement.finditer(text) if match.group(2) == instance]
    if len(spans) != 1 or connection(text[spans[0][0]:spans[0][1]], pin) != held:
        sys.exit("FAIL  %s/%s of %s is not on %s" % (instance, pin, netlist_path, held))
    span = spans[0]
else:
    sys.exit("FAIL  no fault %s" % kind)

block = loop_cut.replace_pin(text[span[0]:span[1]], pin, 0, original)
open(out_path, "w").write(text[:span[0]] + block + text[span[1]:])
open(planted_path, "w").write(instance + "\n")
print("planted: %s/%s moved from %s to %s" % (instance, pin, held, original))
