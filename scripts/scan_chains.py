#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

STATEMENT_HEAD = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
MODEL_HEAD = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


class ScanError(Exception):
    pass


def read_netlist(path):
    """Instances as (master, name, {pin: net}) and the module's port names."""
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise ScanError(f"{path} holds {len(modules)} modules, one flat module expected")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    ports = set()
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            declared = statement.split(None, 1)[1]
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared)
            if bus:
                high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3).strip()
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(declared.strip())
            continue
        if word in ("wire", "assign"):
            if word == "assign":
                raise ScanError(f"assign statements are not followed: '{statement[:60]}'")
            continue
        head = STATEMENT_HEAD.match(statement)
        if not head:
            raise ScanError(f"unread statement '{statement[:60]}'")
        master, name, rest = head.groups()
        pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(rest)}
        instances.append((master, name.strip(), pins))
    return instances, ports


def trace_chains(instances, ports):
    loads = collections.defaultdict(list)
    for master, name, pins in instances:
        for pin, net in pins.items():
            if net:
                loads[net].append((master, name, pin))

    def next_stop(net):
        """The scan input or scan output that a net reaches through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        while queue:
            net, inversions = queue.pop()
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inversions))
            for master, name, pin in loads.get(net, []):
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif re.match(r"(BUF|HB)", master) and pin == "A":
                    queue.append((dict(instance_pins[name])["Y"], inversions))
                elif re.match(r"(INV|CKINV)", master) and pin == "A":
                    queue.append((dict(instance_pins[name])["Y"], inversions + 1))
        return found

    instance_pins = {name: pins for master, name, pins in instances}
    scan_inputs = sorted((port for port in ports if re.fullmatch(r"scan_in\[\d+\]", port)),
                         key=lambda port: int(port[8:-1]))
    if not scan_inputs:
        raise ScanError("the netlist has no scan_in ports")
    chains = []
    visited = set()
    for port in scan_inputs:
        net = port
        flops = []
        inversions = 0
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                raise ScanError(f"{port}: {len(stops)} scan inputs or outputs follow flop {len(flops)}")
            kind, target, steps = stops[0]
            inversions += steps
            if kind == "port":
                chains.append({"scan_in": port, "scan_out": target, "flops": flops, "inverted": inversions % 2})
                break
            if target in visited:
                raise ScanError(f"{port}: {target} is reached twice")
            visited.add(target)
            flops.append(target)
            inversions += 1
            net = instance_pins[target].get("QN", "")
            if not net:
                raise ScanError(f"{port}: {target} has no QN net")
    scan_flops = {name for master, name, pins in instances if master.startswith("SDFH")}
    if scan_flops - visited:
        raise ScanError(f"{len(scan_flops - visited)} scan flops are in no chain, for example {sorted(scan_flops - visited)[0]}")
    return chains


def write_cell_views(instances, model_files, path):
    """Views of the LVT and SLVT cells that instantiate the RVT models read in place."""
    headers = {}
    for model in model_files:
        text = Path(model).read_text()
        for match in MODEL_HEAD.finditer(text):
            body = text[match.end():text.find("endmodule", match.end())]
            directions = {}
            for direction, names in DECLARATION.findall(body):
                for name in names.split(","):
                    directions[name.strip()] = direction
            names = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            headers[match.group(1)] = [(port, directions.get(port)) for port in names]
    lines = []
    for master in sorted({master for master, name, pins in instances}):
        variant = re.fullmatch(r"(\w+_ASAP7_75t_)(L|SL)", master)
        if not variant:
            continue
        base = variant.group(1) + "R"
        if base not in headers or any(direction is None for port, direction in headers[base]):
            raise ScanError(f"no RVT model with declared ports for {master}")
        ports = headers[base]
        lines.append(f"module {master} ({', '.join(port for port, direction in ports)});" if ports else f"module {master};")
        lines.extend(f"  {direction} {port};" for port, direction in ports)
        lines.append(f"  {base} rvt ({', '.join(f'.{port}({port})' for port, direction in ports)});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist, for the shift simulation")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the chain table, its package and the cell views")
    parser.add_argument("--models", nargs="+", default=[], help="RVT cell models of the kit")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        instances, ports = read_netlist(args.netlist)
        chains = trace_chains(instances, ports)
        if len(chains) != args.chains:
            raise ScanError(f"{len(chains)} chains found, {args.chains} expected")
        write_cell_views(instances, args.models, out / "cell_views.v")
    except (OSError, ScanError) as error:
        print(f"FAIL  scan chains of {args.netlist}: {error}")
        return 1

    with open(out / "chains.tsv", "w") as table:
        table.write("chain\tscan_in\tscan_out\tlength\tinverted\tflops\n")
        for index, chain in enumerate(chains):
            table.write(f"{index}\t{chain['scan_in']}\t{chain['scan_out']}\t{len(chain['flops'])}\t{chain['inverted']}\t"
                        f"{' '.join(chain['flops'])}\n")
    outputs = [int(chain["scan_out"][9:-1]) for chain in chains]
    package = [
        "`timescale 1ns / 1ps",
        "package nls_scan_chains_pkg;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(chain['flops'])) for chain in chains)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chain['inverted']) for chain in chains)}}};",
        f"  localparam int SCAN_OUT [CHAINS] = '{{{', '.join(str(index) for index in outputs)}}};",
        "endpackage",
        "",
    ]
    (out / "nls_scan_chains_pkg.sv").write_text("\n".join(package))
    print(f"{'chain':>5}  {'scan_out':<12} {'length':>6}  polarity")
    for index, chain in enumerate(chains):
        print(f"{index:>5}  {chain['scan_out']:<12} {len(chain['flops']):>6}  {'inverted' if chain['inverted'] else 'same'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
