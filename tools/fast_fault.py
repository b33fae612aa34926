"""Plant a fault in the grade's netlist for its equivalence check, and judge the check.

  fast_fault.py word NETLIST OUT.v PLANTED.txt
  fast_fault.py read NETLIST OUT.v PLANTED.txt
  fast_fault.py judge word|read RUN PLANTED.txt

word: an inverter is placed before the D pin of the corr_word[0] register of
the joint loop, so that the register loads the complement of its next state
and toggles while it should hold. The register drives the port corr_word[0]
through inverters and buffers alone, and that name goes to PLANTED.txt.
read: the output buffer of ahb_hrdata[1], the read-back bit of HOLD, takes
the net that the output buffer of ahb_hrdata[2] reads, so that a read of the
loop control register returns bit 2 in place of HOLD. The buffer's name goes
to PLANTED.txt.
judge: RUN holds eqcheck.log and status.txt, the checker's exit code.
"""
import os
import re
import sys

cell = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
pin = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


def plant_read(text, netlist_path):
    def driver_of(port):
        found = []
        for match in cell.finditer(text):
            pins = dict(pin.findall(match.group(3)))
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
    print(f"planted: {bit1.group(2)} reads {net2} in place of {net1}")
    return text.replace(block, faulty, 1), bit1.group(2)


def plant_word(text, netlist_path):
    port = "corr_word[0]"
    register = "\\u_joint_loop." + port + "$"
    registers = [match for match in cell.finditer(text) if match.group(2).startswith(register)]
    if len(registers) != 1:
        sys.exit(f"fast_fault.py: {len(registers)} registers named {register} in {netlist_path}, not one")
    block = registers[0].group(0)
    pins = dict(pin.findall(registers[0].group(3)))
    if "D" not in pins or "QN" not in pins:
        sys.exit(f"fast_fault.py: {registers[0].group(2)} has no D and QN pins")

    # the port must show the register itself, or the checker's difference
    # at the port says nothing about the register
    drivers = {}
    for match in cell.finditer(text):
        cell_pins = dict(pin.findall(match.group(3)))
        if "Y" in cell_pins:
            drivers[cell_pins["Y"]] = (match.group(1), cell_pins.get("A"))
    net = port
    for _ in range(8):
        if net == pins["QN"]:
            break
        kind, source = drivers.get(net, ("", None))
        if not re.match(r"(BUF|INV)x", kind) or source is None:
            sys.exit(f"fast_fault.py: {net} on the way from port {port} is not driven by a buffer or inverter")
        net = source
    if net != pins["QN"]:
        sys.exit(f"fast_fault.py: port {port} does not reach {registers[0].group(2)} through buffers and inverters")

    inverted = "planted_fault_d"
    if re.search(r"\b" + inverted + r"\b", text):
        sys.exit(f"fast_fault.py: {netlist_path} already has a net {inverted}")
    faulty = re.sub(r"\.D\(\s*" + re.escape(pins["D"]) + r"\s*\)", f".D({inverted})", block, count=1)
    text = text.replace(block, faulty, 1)
    first_wire = re.search(r"\n\s*wire\s", text)
    end = text.rindex("endmodule")
    text = (text[:first_wire.start()] + f"\n wire {inverted};" + text[first_wire.start():end]
            + f" INVx1_ASAP7_75t_R planted_fault_inverter (.A({pins['D']}), .Y({inverted}));\n" + text[end:])
    print(f"planted: an inverter between {pins['D']} and the D pin of {registers[0].group(2)}, which drives port {port}")
    return text, port


def judge(kind, run, planted_path):
    if kind not in ("word", "read"):
        fail(f"no fault {kind} to judge")
    log_path = os.path.join(run, "eqcheck.log")
    status_path = os.path.join(run, "status.txt")
    if not os.path.isfile(log_path) or not os.path.isfile(status_path):
        fail(f"the {kind} fault's check wrote no log or no exit code in {run}")
    planted = open(planted_path).read().strip()
    log = open(log_path, errors="replace").read().splitlines()
    status = open(status_path).read().strip()
    if not status.isdigit():
        fail(f"the {kind} fault's check left no exit code ({status!r})")
    status = int(status)
    verdicts = [line for line in log if "Verdict:" in line]
    for line in log:
        if "Verdict:" in line or "Found difference" in line or f"suspect: {planted} " in line:
            print(line[:240])
    if len(verdicts) != 1:
        fail(f"the {kind} fault's check wrote {len(verdicts)} verdict lines, not one")

    if kind == "word":
        if status != 1:
            fail(f"the word fault ended with exit {status}, not 1 (not equivalent)")
        if "Verdict: NOT-EQUIVALENT (exit 1)" not in verdicts[0]:
            fail("the word fault's verdict is not NOT-EQUIVALENT (exit 1)")
        if not any(f"Found difference for PO: {planted} (" in line for line in log):
            fail(f"the word fault's counterexample is not at {planted}")
        print(f"PASS  the planted word fault was refused with a difference at register {planted}")
        return

    # Exit 1 or 2 only: 3 to 5 mean that the check did not run on the netlist.
    if status not in (1, 2) or "Verdict: EQUIVALENT" in verdicts[0]:
        fail(f"the planted read-back fault was not refused (exit {status})")
    if any(f"suspect: {planted} " in line for line in log):
        print(f"the checker names the planted cell {planted}")
    else:
        print(f"the checker does not name the planted cell {planted}")
    if status == 2:
        print(f"WEAK  the read-back fault at {planted} ended with no answer (exit 2), not with a difference")
    print(f"PASS  the planted read-back fault at {planted} failed the grade's equivalence check")


if sys.argv[1] == "judge":
    judge(*sys.argv[2:5])
    sys.exit(0)

kind, netlist_path, out_path, planted_path = sys.argv[1:5]
plants = {"word": plant_word, "read": plant_read}
if kind not in plants:
    sys.exit(f"fast_fault.py: no fault {kind}")
faulty_text, planted = plants[kind](open(netlist_path).read(), netlist_path)
open(out_path, "w").write(faulty_text)
open(planted_path, "w").write(planted + "\n")
