#!/usr/bin/env python3
# deliberate test bug: a copy of a placed DEF of the tall part with one spare flop's clock pin taken off its tie
# net and put on the net of input port scan_in[0]

import os
import re
import sys

USAGE = """usage: spare_clock_untied.py DEF FOLDER

Pin CLK of spare_c01_sdfh_1 leaves net spare_c01_tielo and joins net scan_in[0], which carries no clock. The
placement check must then count the pin as an unclocked register pin, since a spare flop is skipped only while
its clock pin is open or on a tie cell. FOLDER receives the copy, under the name of DEF, and expected.txt, whose
lines are the patterns of the MISS lines that the placement check must give, and nothing else. FOLDER must not
be the folder of the DEF.
"""

PIN = "( spare_c01_sdfh_1 CLK )"
TIE_NET = "spare_c01_tielo"
DATA_NET = "scan_in[0]"


def fail(text):
    sys.exit(f"spare_clock_untied: {text}")


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    source, folder = sys.argv[1:]
    if os.path.realpath(os.path.dirname(source)) == os.path.realpath(folder):
        fail("FOLDER is the folder of the DEF")
    with open(source) as handle:
        lines = handle.read().split("\n")
    head = next((n for n, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if head is None:
        fail("no NETS section in the DEF")
    tie = [n for n in range(head, len(lines)) if lines[n].startswith(f"    - {TIE_NET} ")]
    data = [n for n in range(head, len(lines)) if lines[n].startswith(f"    - {DATA_NET} ")]
    if len(tie) != 1 or len(data) != 1:
        fail(f"nets {TIE_NET} and {DATA_NET} are not both found once ({len(tie)}, {len(data)})")
    if PIN not in lines[tie[0]]:
        fail(f"{PIN} is not on the first line of net {TIE_NET}")
    lines[tie[0]] = lines[tie[0]].replace(f" {PIN}", "", 1)
    head = f"    - {DATA_NET} "
    lines[data[0]] = head + PIN + " " + lines[data[0]][len(head):]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, os.path.basename(source)), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        handle.write(r"^MISS  no unconstrained endpoint, unclocked register or port without a delay \(2 lines\)"
                     r" There are [0-9]+ unclocked register/latch pins\., spare_c01_sdfh_1/CLK$" + "\n")


if __name__ == "__main__":
    main()
