#!/usr/bin/env python3
# deliberate test bug: result_aborted_reg takes the core reset seen in pclk into its D through an AND2 with
# its old D, so one more register reads core_alive as data

import re
import sys

REGISTER = "apb_regs.result_aborted_reg"
SOURCE = "core_reset_apb.stage2"
GATE = "alive_data_read_and"
NET = "alive_data_read_d"


def fail(text):
    sys.exit(f"alive_data_read: {text}")


def instance(text, name):
    # Only the register: synthesis names the tie cell of its unused set pin after it
    pattern = rf"^\s*(?:DFF|SDF)\w*\s+\\{re.escape(name)}\$\S*\s*\((.*?)\);"
    found = list(re.finditer(pattern, text, re.S | re.M))
    if len(found) != 1:
        fail(f"register {name} found {len(found)} times")
    return found[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: alive_data_read.py NETLIST")
    path = sys.argv[1]
    with open(path) as file:
        text = file.read()
    if GATE in text:
        fail(f"{path} already holds {GATE}")

    source = re.search(r"\.QN?\(([^()]+)\)", instance(text, SOURCE).group(1))
    if not source:
        fail(f"{SOURCE} has no Q or QN connection")
    alive = source.group(1).strip()

    flop = instance(text, REGISTER)
    data = re.search(r"\.D\(([^()]+)\)", flop.group(1))
    if not data:
        fail(f"{REGISTER} has no D connection")
    start = flop.start(1) + data.start(1)
    end = flop.start(1) + data.end(1)
    old = data.group(1).strip()
    text = text[:start] + NET + text[end:]

    # DECLARATION AND GATE
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    if not first_wire or "endmodule" not in text:
        fail(f"{path} has no wire declaration or no endmodule")
    text = text[:first_wire.start()] + f" wire {NET};\n" + text[first_wire.start():]
    gate = f" AND2x2_ASAP7_75t_R {GATE} (.A({old}),\n    .B({alive}),\n    .Y({NET}));\n"
    tail = text.rindex("endmodule")
    text = text[:tail] + gate + text[tail:]

    with open(path, "w") as file:
        file.write(text)
    print(f"{REGISTER}: D was {old}, is now {NET} = {old} AND {alive} ({SOURCE})")


main()
