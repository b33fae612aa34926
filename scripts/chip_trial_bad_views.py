#!/usr/bin/env python3
"""Make the bad views that the chip trial must refuse, beside links to the good ones."""
import argparse
import re
from pathlib import Path

VIEWS = ["nls_top.gds", "nls_top.lef", "nls_top_ss.lib", "nls_top_ff.lib", "nls_top_shift_ss.lib",
         "nls_top_shift_ff.lib", "nls_top.v", "nls_top_ss.spef", "nls_top_ff.spef", "nls_func_ss.sdc",
         "nls_func_ff.sdc", "nls_shift_ss.sdc", "nls_shift_ff.sdc"]


def link_views(source, target, skip):
    target.mkdir(parents=True, exist_ok=True)
    for name in VIEWS:
        if name != skip and (source / name).exists():
            (target / name).symlink_to((source / name).resolve())


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise SystemExit("unbalanced braces")


def drop_arc(text, pin, kind):
    start = text.index(f'pin("{pin}")')
    end = block_end(text, start)
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        arc_start = start + match.start()
        arc_end = block_end(text, arc_start)
        if f"timing_type : {kind};" in text[arc_start:arc_end]:
            return text[:arc_start] + text[arc_end:]
    raise SystemExit(f"no {kind} arc on {pin}")


def shift_arcs(text, prefix, kind, offset):
    """Add offset (ps) to every constraint of the kind's arcs on the input pins named prefix[*]."""
    count = 0
    for match in reversed(list(re.finditer(rf'pin\("{re.escape(prefix)}\[\d+\]"\)', text))):
        start = match.start()
        end = block_end(text, start)
        for arc in reversed(list(re.finditer(r"timing\(\) \{", text[start:end]))):
            arc_start = start + arc.start()
            arc_end = block_end(text, arc_start)
            body = text[arc_start:arc_end]
            if f"timing_type : {kind};" not in body:
                continue
            body = re.sub(r'values\("(.*?)"\);',
                          lambda table: re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group()) + offset:g}",
                                               table.group()), body, flags=re.S)
            text = text[:arc_start] + body + text[arc_end:]
            count += 1
    if not count:
        raise SystemExit(f"no {kind} arcs on {prefix}[*]")
    return text


def drop_pin(text, pin):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no pin {pin} in the abstract")
    return text[:match.start()] + text[match.end():]


def drop_net(text, net):
    """Drop the parasitics of one net, found through the name map."""
    match = re.search(rf"^(\*\d+) {re.escape(net)}$", text, re.M)
    if not match:
        raise SystemExit(f"no net {net} in the SPEF name map")
    start = text.find(f"\n*D_NET {match.group(1)} ")
    if start < 0:
        raise SystemExit(f"no parasitics of {net} in the SPEF")
    end = text.index("*END\n", start) + len("*END\n")
    return text[:start + 1] + text[end:]


def drop_wire(text, prefix):
    """Set the capacitance of the output pins named prefix[*] to nothing, as if the model had left out their wire."""
    count = 0
    for match in reversed(list(re.finditer(rf'pin\("{re.escape(prefix)}\[\d+\]"\)', text))):
        start = match.start()
        end = block_end(text, start)
        head = text[start:end].split("timing()", 1)[0]
        if "direction : output;" not in head:
            continue
        bare = re.sub(r"^(\s*(rise_|fall_)?capacitance : )[0-9.]+;", r"\g<1>0;", head, flags=re.M)
        bare = re.sub(r"(capacitance_range \()[0-9.]+, [0-9.]+\)", r"\g<1>0, 0)", bare)
        text = text[:start] + bare + text[start + len(head):]
        count += 1
    if not count:
        raise SystemExit(f"no output pins {prefix}[*]")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--clock-report", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # the setup arc of one ingress pin dropped from the SS view
    link_views(args.views, args.out / "arc", "nls_top_ss.lib")
    text = (args.views / "nls_top_ss.lib").read_text()
    (args.out / "arc" / "nls_top_ss.lib").write_text(drop_arc(text, "ing_valid[2]", "setup_rising"))

    # the setup arc of one scan input dropped from the SS shift view
    link_views(args.views, args.out / "shift", "nls_top_shift_ss.lib")
    text = (args.views / "nls_top_shift_ss.lib").read_text()
    (args.out / "shift" / "nls_top_shift_ss.lib").write_text(drop_arc(text, "scan_in[3]", "setup_rising"))

    # every scan input's setup 10 ps short in the SS shift view, on both edges
    link_views(args.views, args.out / "optimistic", "nls_top_shift_ss.lib")
    text = (args.views / "nls_top_shift_ss.lib").read_text()
    (args.out / "optimistic" / "nls_top_shift_ss.lib").write_text(shift_arcs(text, "scan_in", "setup_rising", -10))

    # the SS parasitics without the net of one ingress port
    link_views(args.views, args.out / "spef", "nls_top_ss.spef")
    text = (args.views / "nls_top_ss.spef").read_text()
    (args.out / "spef" / "nls_top_ss.spef").write_text(drop_net(text, "ing_valid[2]"))

    # the SS view without the wire capacitance of the correction outputs
    link_views(args.views, args.out / "wire", "nls_top_ss.lib")
    text = (args.views / "nls_top_ss.lib").read_text()
    (args.out / "wire" / "nls_top_ss.lib").write_text(drop_wire(text, "corr_word"))

    # one AHB pin taken out of the abstract
    link_views(args.views, args.out / "pin", "nls_top.lef")
    text = (args.views / "nls_top.lef").read_text()
    (args.out / "pin" / "nls_top.lef").write_text(drop_pin(text, "ahb_hready"))

    # the FF view missing
    link_views(args.views, args.out / "view", "nls_top_ff.lib")

    # a clock report line that no longer reads
    text = args.clock_report.read_text()
    bad = re.sub(r"^(  CLK_D4 .*?)(\d+\.\d)$", r"\1n/a", text, count=1, flags=re.M)
    if bad == text:
        raise SystemExit("no CLK_D4 row in the clock report")
    (args.out / "report").mkdir(parents=True, exist_ok=True)
    (args.out / "report" / f"clocks{args.clock_report.suffix}").write_text(bad)


if __name__ == "__main__":
    main()
