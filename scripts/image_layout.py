import argparse
import collections
import os
import sys

import numpy as np
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--domain", action="append", required=True,
                    help="NAME=ROOT, where ROOT is a port or the instance that drives the domain")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL  layout read: {message}")
    sys.exit(1)


# layout
tech = Tech()
for lef in args.lef:
    if not os.path.isfile(lef):
        fail(f"no LEF {lef}")
    tech.readLef(lef)
if not os.path.isfile(args.def_file):
    fail(f"no DEF {args.def_file}")
design = Design(tech)
design.readDef(args.def_file)
block = design.getBlock()
if block is None:
    fail(f"no design in {args.def_file}")
um = block.getDbUnitsPerMicron()


def box_um(box):
    return [box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um]


die = box_um(block.getDieArea())
keepouts = [box_um(blockage.getBBox()) for blockage in block.getBlockages()]

# instances
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif not (master.isFiller() or master.getName().startswith(("DECAP", "TAPCELL", "FILLER"))):
        cells.append(inst)
if not macros:
    fail("no macros")
if not cells:
    fail("no standard cells")
cell_index = {inst.getId(): index for index, inst in enumerate(cells)}

# clock domains
# Each domain is followed from its root through every cell whose output net
# is a clock net, and ends at clock pins and at the roots of the other domains.
domains = [entry.partition("=")[::2] for entry in args.domain]
root_insts = {block.findInst(root).getId() for _, root in domains if block.findInst(root) is not None}

clock_cell = np.full(len(cells), -1, np.int16)
clock_net_domain = {}
roots = []
sinks = []
domain_nets = []
for number, (name, root) in enumerate(domains):
    port = block.findBTerm(root)
    inst = block.findInst(root)
    if port is not None:
        start = [port.getNet()]
        roots.append(box_um(port.getBBox()))
    elif inst is not None:
        start = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        roots.append(box_um(inst.getBBox()))
    else:
        fail(f"no port or instance {root} for clock domain {name}")
    queue = collections.deque(net for net in start if net is not None)
    nets = 0
    pins = 0
    while queue:
        net = queue.popleft()
        if net.getId() in clock_net_domain:
            continue
        clock_net_domain[net.getId()] = number
        nets += 1
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getId() in root_insts:
                continue
            outputs = [other.getNet() for other in inst.getITerms()
                       if other.isOutputSignal() and other.getNet() is not None
                       and other.getNet().getSigType() == "CLOCK"]
            if outputs and inst.getId() in cell_index:
                clock_cell[cell_index[inst.getId()]] = number
                queue.extend(outputs)
            else:
                box = iterm.getBBox()
                sinks.append((number, box.xCenter() / um, box.yCenter() / um))
                pins += 1
    domain_nets.append(nets)
    if pins == 0:
        fail(f"clock domain {name} reaches no clock pin from {root}")
    print(f"clock domain {name}: {nets} nets, {int((clock_cell == number).sum())} tree cells, {pins} clock pins")

# units
# Registers keep their hierarchical names, so they seed the top-level unit.
# Every other cell takes the unit that most of its neighbours on short
# signal nets already have, round by round. Scan pins are left out because
# the chains are stitched by location across units.
units = sorted({inst.getName().split(".")[0] for inst in cells
                if inst.getName().startswith("u_") and "." in inst.getName()})
if not units:
    fail("no instance carries a top-level unit name")
unit_number = {unit: number for number, unit in enumerate(units)}
cell_unit = np.full(len(cells), -1, np.int16)
for index, inst in enumerate(cells):
    name = inst.getName()
    if name.startswith("u_") and "." in name:
        cell_unit[index] = unit_number[name.split(".")[0]]

cell_nets = [[] for _ in cells]
net_cells = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = {cell_index[iterm.getInst().getId()] for iterm in net.getITerms()
               if iterm.getMTerm().getName() not in ("SI", "SE") and iterm.getInst().getId() in cell_index}
    if 2 <= len(members) <= 24:
        for member in members:
            cell_nets[member].append(len(net_cells))
        net_cells.append(list(members))

pending = [index for index in range(len(cells)) if cell_unit[index] < 0 and clock_cell[index] < 0]
while pending:
    found = {}
    for index in pending:
        votes = collections.Counter(cell_unit[other] for net in cell_nets[index]
                                    for other in net_cells[net] if cell_unit[other] >= 0)
        if votes:
            found[index] = votes.most_common(1)[0][0]
    if not found:
        break
    for index, unit in found.items():
        cell_unit[index] = unit
    pending = [index for index in pending if index not in found]
print(f"units: {len(units)}, {len(cells)} cells, {len(pending)} without a unit")

# routing
wire_box = []
wire_layer = []
wire_domain = []
layer_names = {}
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    domain = clock_net_domain.get(net.getId(), -1)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer()
            layer_names[layer.getRoutingLevel()] = layer.getName()
            wire_box.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            wire_layer.append(layer.getRoutingLevel())
            wire_domain.append(domain)
print(f"routing: {len(wire_box)} wire segments on {len(layer_names)} layers")

# output
cell_box = np.array([box_um(inst.getBBox()) for inst in cells], np.float32)
levels = sorted(layer_names)
np.savez_compressed(
    args.out,
    source=np.array(args.def_file),
    die=np.array(die),
    keepouts=np.array(keepouts).reshape(-1, 4),
    cell_box=cell_box,
    cell_unit=cell_unit,
    cell_clock=clock_cell,
    cell_master=np.array([inst.getMaster().getName() for inst in cells]),
    units=np.array(units),
    macro_box=np.array([box_um(inst.getBBox()) for inst in macros]),
    macro_name=np.array([inst.getName() for inst in macros]),
    macro_master=np.array([inst.getMaster().getName() for inst in macros]),
    domains=np.array([name for name, _ in domains]),
    domain_roots=np.array([root for _, root in domains]),
    root_box=np.array(roots),
    domain_nets=np.array(domain_nets),
    sink_domain=np.array([sink[0] for sink in sinks], np.int16),
    sink_xy=np.array([sink[1:] for sink in sinks], np.float32).reshape(-1, 2),
    wire_box=(np.array(wire_box, np.float64).reshape(-1, 4) / um).astype(np.float32),
    wire_layer=np.array(wire_layer, np.int16),
    wire_domain=np.array(wire_domain, np.int16),
    layer_levels=np.array(levels, np.int16),
    layer_names=np.array([layer_names[level] for level in levels]),
)
print(f"wrote {args.out}")
