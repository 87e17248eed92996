#!/usr/bin/env python3
# deliberate test bug: spare cell clusters, with or without a scan flop off every chain, in a copy of the routed
# netlist and DEF

import os
import re
import sys

USAGE = """usage: spare_flop_off_chain.py KIND NETLIST DEF FOLDER

Three clusters, c91 to c93, go into rows of the centre band in place of filler cells, numbered apart from
the layout's own spares. Each has a TIELOx1, two SDFHx1 flops and a NAND2x1, named with the prefix spare_,
every input on the cluster's tie-low net and every output open. KIND then changes cluster c92 or c93:

  spares        nothing more; the scan checks must pass and count 6 spare flops
  open_or_high  cluster c92 on a TIEHIx1 and spare_c93_flop_2 with its clock pin open; the scan checks
                must pass and count 6 spare flops
  unprefixed    adds sparecell_c92_flop_3, tied like the spares but without the prefix spare_
  clocked       adds spare_c93_flop_3 with its clock pin on the pclk leaf of chain 7's first flop
  floating      adds spare_c93_flop_3 with its clock pin on a net that nothing drives
  chained       clocks spare_c93_flop_1 from that leaf and puts it at the head of chain 7, as a metal-only
                change would; the scan checks must pass with 149 flops on chain 7 and count 5 spare flops

The flops that unprefixed, clocked and floating add lie off every chain, so the scan checks must fail and
name them. FOLDER receives 6_final.v and 6_final.def, and may be the folder of the inputs, which are read
whole first.
"""

KINDS = ("spares", "open_or_high", "unprefixed", "clocked", "floating", "chained")
TIE_LOW = "TIELOx1_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
FLOP = "SDFHx1_ASAP7_75t_L"
NAND = "NAND2x1_ASAP7_75t_R"
FLOP_INPUTS = ("CLK", "D", "SE", "SI")
CHAIN_HEAD = r"\apb_regs.count_reg[14]$_DFFE_PP_"
TARGETS = {"c91": (40000, 100000), "c92": (113000, 113000), "c93": (180000, 126000)}
BAND = (90000, 137000)


def fail(text):
    sys.exit(f"spare_flop_off_chain: {text}")


def cell_widths():
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    widths = {}
    for flavour in ("L", "R", "SL"):
        macro = None
        with open(os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    widths[macro] = round(float(words[1]) * 1000)
                    macro = None
    return widths


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name.removeprefix("\\"))


# CLUSTERS
# Each cell is (name, master, {pin: net}), a pin left out being open. A move is (instance, pin, old net,
# new net) on a cell that is already there.
def clusters(kind, head):
    cells = {}
    for cluster in TARGETS:
        if kind == "open_or_high" and cluster == "c92":
            tie_net = f"spare_{cluster}_tiehi"
            members = [(f"spare_{cluster}_tie", TIE_HIGH, {"H": tie_net})]
        else:
            tie_net = f"spare_{cluster}_tielo"
            members = [(f"spare_{cluster}_tie", TIE_LOW, {"L": tie_net})]
        for flop in (1, 2):
            members.append((f"spare_{cluster}_flop_{flop}", FLOP, dict.fromkeys(FLOP_INPUTS, tie_net)))
        members.append((f"spare_{cluster}_nand2_1", NAND, {"A": tie_net, "B": tie_net}))
        cells[cluster] = members
    moves = []
    if kind == "open_or_high":
        del cells["c93"][2][2]["CLK"]
    if kind == "unprefixed":
        cells["c92"].append(("sparecell_c92_flop_3", FLOP, dict.fromkeys(FLOP_INPUTS, "spare_c92_tielo")))
    if kind == "clocked":
        pins = dict.fromkeys(FLOP_INPUTS, "spare_c93_tielo")
        pins["CLK"] = head["CLK"]
        cells["c93"].append(("spare_c93_flop_3", FLOP, pins))
    if kind == "floating":
        pins = dict.fromkeys(FLOP_INPUTS, "spare_c93_tielo")
        pins["CLK"] = "spare_c93_clock"
        cells["c93"].append(("spare_c93_flop_3", FLOP, pins))
    if kind == "chained":
        pins = cells["c93"][1][2]
        pins.update(CLK=head["CLK"], SE=head["SE"], SI=head["SI"], QN="spare_c93_flop_1_qn")
        moves.append((CHAIN_HEAD, "SI", head["SI"], "spare_c93_flop_1_qn"))
    return cells, moves


# NETLIST
def instance_span(netlist, name):
    start = netlist.find(f" {FLOP} {name}  (")
    if start < 0:
        fail(f"no flop {name} in the netlist")
    return start, netlist.index(";", start) + 1


def chain_head_pins(netlist):
    start, end = instance_span(netlist, CHAIN_HEAD)
    head = dict(re.findall(r"\.(\w+)\(([^)]+)\)", netlist[start:end]))
    if "pclk" not in head.get("CLK", ""):
        fail(f"{CHAIN_HEAD} has no pclk leaf on its clock pin")
    return head


def netlist_with(netlist, cells, moves):
    for name, pin, old, new in moves:
        start, end = instance_span(netlist, name)
        block = netlist[start:end].replace(f".{pin}({old})", f".{pin}({new})")
        netlist = netlist[:start] + block + netlist[end:]
    new_nets = {net for members in cells.values() for _, _, pins in members for net in pins.values() if net.startswith("spare_")}
    lines = [f" wire {net};" for net in sorted(new_nets)]
    for members in cells.values():
        for name, master, pins in members:
            lines.append(f" {master} {name} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});")
    end = netlist.rfind("endmodule")
    if end < 0 or netlist.count("endmodule") != 1:
        fail("the netlist must hold one module")
    return netlist[:end] + "\n".join(lines) + "\n" + netlist[end:]


# DEF
def section(lines, name):
    head = next((n for n, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    tail = next((n for n, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if head is None or tail is None:
        fail(f"no {name} section in the DEF")
    return head, tail


# Runs of abutting filler cells in the rows of the centre band: (y, x, width, orientation, line numbers)
def filler_runs(lines, head, tail, widths):
    rows = {}
    for n in range(head + 1, tail):
        match = re.match(r"^\s*- FILLER_\S+ (\S+) \+ SOURCE DIST \+ PLACED \( (\d+) (\d+) \) (\S+) ;", lines[n])
        if match:
            master, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
            if BAND[0] <= y <= BAND[1]:
                rows.setdefault(y, []).append((x, widths[master], orient, n))
    runs = []
    for y, cells in rows.items():
        cells.sort()
        run = None
        for x, width, orient, n in cells:
            if run and run[1] + run[2] == x:
                run[2] += width
                run[4].append(n)
            else:
                run = [y, x, width, orient, [n]]
                runs.append(run)
    return runs


def def_with(lines, cells, moves, widths):
    head, tail = section(lines, "COMPONENTS")
    runs = filler_runs(lines, head, tail, widths)
    removed = set()
    placed = []
    used_rows = set()
    for cluster, members in cells.items():
        need = sum(widths[master] for _, master, _ in members)
        tx, ty = TARGETS[cluster]
        fits = [run for run in runs if run[2] >= need and run[0] not in used_rows]
        if not fits:
            fail(f"no filler run of {need} units for cluster {cluster}")
        y, x, _, orient, numbers = min(fits, key=lambda run: abs(run[0] - ty) + abs(run[1] - tx))
        used_rows.add(y)
        end = x + need
        for n in numbers:
            start = int(re.search(r"PLACED \( (\d+)", lines[n]).group(1))
            if start < end:
                removed.add(n)
        for name, master, _ in members:
            placed.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
            x += widths[master]

    count = int(lines[head].split()[1]) - len(removed) + len(placed)
    components = [f"COMPONENTS {count} ;"] + [lines[n] for n in range(head + 1, tail) if n not in removed] + placed
    lines = lines[:head] + components + lines[tail:]

    # Pins joining a net: those of an existing net go in at the head of its list, new nets go in at the end
    nets = {}
    for members in cells.values():
        for name, _, pins in members:
            for pin, net in pins.items():
                nets.setdefault(net, []).append(f"( {name} {pin} )")
    head, tail = section(lines, "NETS")
    for name, pin, old, new in moves:
        token = f" ( {def_name(name)} {pin} )"
        found = [n for n in range(head + 1, tail) if token in lines[n]]
        if len(found) != 1:
            fail(f"pin {name}/{pin} found {len(found)} times in the DEF's nets")
        lines[found[0]] = lines[found[0]].replace(token, "")
        nets.setdefault(new, []).append(token.strip())
    new_nets = [net for net in nets if net.startswith("spare_")]
    for n in range(head + 1, tail):
        match = re.match(r"^    - (\S+) ", lines[n])
        if match and match.group(1) in nets and match.group(1) not in new_nets:
            net = match.group(1)
            lines[n] = f"    - {net} {' '.join(nets.pop(net))} {lines[n][len(f'    - {net} '):]}"
    if set(nets) != set(new_nets):
        fail(f"nets not found in the DEF: {sorted(set(nets) - set(new_nets))}")
    count = int(lines[head].split()[1]) + len(new_nets)
    added = [f"    - {net} {' '.join(nets[net])} + USE SIGNAL ;" for net in new_nets]
    return lines[:head] + [f"NETS {count} ;"] + lines[head + 1:tail] + added + lines[tail:]


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in KINDS:
        sys.exit(USAGE)
    kind, netlist_path, def_path, folder = sys.argv[1:]
    with open(netlist_path) as file:
        netlist = file.read()
    with open(def_path) as file:
        lines = file.read().split("\n")

    cells, moves = clusters(kind, chain_head_pins(netlist))
    taken = [name for members in cells.values() for name, _, _ in members if re.search(rf"\s{name}\s", netlist)]
    if taken:
        fail(f"the netlist already holds {', '.join(taken)}")
    netlist = netlist_with(netlist, cells, moves)
    lines = def_with(lines, cells, moves, cell_widths())

    # Written over its inputs, the copy leaves alone a folder reached through a link, as in a working tree
    in_place = os.path.realpath(folder) in {os.path.dirname(os.path.realpath(path)) for path in (netlist_path, def_path)}
    if in_place and os.path.realpath(folder) != os.path.abspath(folder):
        fail(f"{folder} is reached through a link: run this in a fault's own copy")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "6_final.v"), "w") as file:
        file.write(netlist)
    with open(os.path.join(folder, "6_final.def"), "w") as file:
        file.write("\n".join(lines))
    flops = [name for members in cells.values() for name, master, _ in members if master == FLOP]
    print(f"{kind}: {len(flops)} flops added ({', '.join(flops)})")


main()
