import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(.+?)\s*;", text, re.M)
    pins = {}
    order = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name = match.group(1)
        body = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        pins[name] = body
        order.append(name)
    return (size.group(1) if size else None), pins, order


reference_path, candidate_path = sys.argv[1], sys.argv[2]
reference_size, reference_pins, reference_order = read_abstract(reference_path)
size, pins, order = read_abstract(candidate_path)
missed = 0

# SIZE
if reference_size is None or size is None:
    print(f"MISS  a SIZE statement in both abstracts")
    missed += 1
elif reference_size == size:
    print(f"PASS  size {size}")
else:
    print(f"MISS  size {size} is the reference's {reference_size}")
    missed += 1

# PIN LIST AND ORDER
if not reference_pins:
    print(f"MISS  the reference {reference_path} has pins")
    missed += 1
if order == reference_order:
    print(f"PASS  {len(order)} pins in the reference's order")
else:
    lost = sorted(set(reference_order) - set(order))
    added = sorted(set(order) - set(reference_order))
    print(f"MISS  pins in the reference's order: {len(lost)} missing {lost[:5]}, {len(added)} added {added[:5]}")
    missed += 1

# SHAPES, LAYERS AND DIRECTIONS
differ = [name for name in reference_order if name in pins and pins[name] != reference_pins[name]]
for name in differ[:10]:
    print(f"MISS  pin {name} equals the reference's")
if differ:
    print(f"MISS  {len(differ)} pins differ from the reference")
    missed += 1
elif reference_pins:
    print(f"PASS  every pin's direction, use, layer and shape equal the reference's")

print(f"{'PASS' if missed == 0 else 'MISS'}  lef pins of {candidate_path} against {reference_path}")
sys.exit(1 if missed else 0)
