import collections
import re
import sys

name, netlist = sys.argv[1:3]
text = open(netlist).read()
cells = re.findall(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S)
if not cells:
    sys.exit(f"{netlist}: no cells read")

# buffer inputs by output net
buffer_input = {}
for master, instance, body in cells:
    if master.startswith("sg13g2_buf_"):
        source = re.search(r"\.A\(([^)]*)\)", body).group(1).strip()
        sink = re.search(r"\.X\(([^)]*)\)", body).group(1).strip()
        buffer_input[sink] = source
ties = sum(master.startswith("sg13g2_tie") for master, _, _ in cells)

# root of each buffer tree
def root(net):
    while net in buffer_input:
        net = buffer_input[net]
    return net

# A root is named by its register or signal, with indices and numbers folded.
def family(net):
    net = re.sub(r"\[\d+\]", "[]", net.lstrip("\\"))
    return re.sub(r"\d+", "#", net)

families = collections.Counter(family(root(net)) for net in buffer_input)
print(f"{name}: {len(cells)} cells, {len(buffer_input)} buffers, {len(cells) - len(buffer_input) - ties} without buffers and ties")
for label, count in families.most_common(6):
    print(f"  {count:6d} {label}")
