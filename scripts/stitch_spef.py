"""Joins a block's port nets into the top SPEF: stitch_spef.py TOP_SPEF BLOCK_SPEF INSTANCE OUT_SPEF"""

import re
import sys
from pathlib import Path

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Spef:
    def __init__(self, path, ports_only=False):
        if not Path(path).is_file():
            sys.exit(f"ERROR cannot read {path}")
        self.header = []
        self.names = {}
        self.nets = []
        with open(path) as stream:
            lines = iter(stream)
            section = None
            for line in lines:
                if line.startswith("*D_NET"):
                    net = self.read_net(line, lines)
                    if not ports_only or any(entry.startswith("*P ") for entry in net):
                        self.nets.append(net)
                    continue
                if self.nets or not line.strip():
                    continue
                if re.match(r"\*[A-Z_]+", line):
                    section = line.split()[0]
                if section == "*NAME_MAP" and re.match(r"\*\d+\s", line):
                    key, name = line.split(None, 1)
                    self.names[key] = name.strip()
                elif section != "*NAME_MAP":
                    self.header.append(line.rstrip("\n"))
        if not self.nets:
            sys.exit(f"stitch_spef: no {'port net' if ports_only else '*D_NET'} in {path}")

    @staticmethod
    def read_net(first, lines):
        body = [first.rstrip("\n")]
        for line in lines:
            body.append(line.rstrip("\n"))
            if line.startswith("*END"):
                return body
        sys.exit("stitch_spef: a *D_NET has no *END")

    def expand(self, token):
        """A name with its name-map index replaced."""
        match = re.match(r"(\*\d+)(.*)", token)
        if not match:
            return token
        if match[1] not in self.names:
            sys.exit(f"stitch_spef: {match[1]} is not in the name map")
        return self.names[match[1]] + match[2]

    def units(self):
        return {line.split()[0]: line.split(None, 1)[1] for line in self.header if line.split()[0] in UNITS}


def plain(name):
    return name.replace("\\", "")


def sections(net, spef):
    """The net's name, its *CONN lines and its *CAP and *RES rows, names expanded."""
    name = spef.expand(net[0].split()[1])
    connections, caps, resistors = [], [], []
    section = None
    for line in net[1:-1]:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
            continue
        if section == "*CONN":
            connections.append([words[0], spef.expand(words[1])] + words[2:])
        elif section == "*CAP":
            caps.append([spef.expand(word) for word in words[1:-1]] + [words[-1]])
        elif section == "*RES":
            resistors.append([spef.expand(word) for word in words[1:-1]] + [words[-1]])
    return name, connections, caps, resistors


top = Spef(sys.argv[1])
block = Spef(sys.argv[2], ports_only=True)
instance = sys.argv[3]
if top.units() != block.units():
    sys.exit(f"stitch_spef: units differ, {top.units()} against {block.units()}")

# block nets that reach a port
port_nets = {}
for net in block.nets:
    parsed = sections(net, block)
    for connection in parsed[1]:
        if connection[0] == "*P":
            port_nets[plain(connection[1])] = parsed


def block_node(node, block_name, top_name, offset, ports):
    """A block node's name in the top's scope."""
    head, _, tail = node.rpartition(":")
    if not head:
        return f"{instance}:{node}" if plain(node) in ports else f"{instance}/{node}"
    if plain(head) == plain(block_name) and tail.isdigit():
        return f"{top_name}:{int(tail) + offset}"
    return f"{instance}/{head}:{tail}"


def write_net(out, name, total, connections, caps, resistors):
    out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
    out.writelines(" ".join(words) + "\n" for words in connections)
    out.write("*CAP\n")
    out.writelines(f"{index} {' '.join(words)}\n" for index, words in enumerate(caps, 1))
    out.write("*RES\n")
    out.writelines(f"{index} {' '.join(words)}\n" for index, words in enumerate(resistors, 1))
    out.write("*END\n")


out = open(sys.argv[4], "w")
out.writelines(" ".join(top.expand(word) for word in line.split()) + "\n" for line in top.header)

stitched = 0
for net in top.nets:
    name, connections, caps, resistors = sections(net, top)
    total = float(net[0].split()[2])
    ports = [plain(words[1]).split(":", 1)[1] for words in connections
             if words[0] == "*I" and plain(words[1]).startswith(instance + ":")]

    # A port with no net inside the block (an unused input) leaves the top net as it is.
    joined = {port_nets[port][0]: port_nets[port] for port in ports if port in port_nets}
    if not joined:
        write_net(out, name, total, connections, caps, resistors)
        continue

    # The block's port nets join the top net at the instance's pins, which become
    # inner nodes, so that the driver and all its loads lie in one network.
    connections = [words for words in connections if not (words[0] == "*I" and plain(words[1]).startswith(instance + ":"))]
    for count, (block_name, block_connections, block_caps, block_resistors) in enumerate(joined.values(), 1):
        block_ports = {plain(words[1]) for words in block_connections if words[0] == "*P"}
        offset = 1000000 * count

        def rename(node):
            return block_node(node, block_name, name, offset, block_ports)

        connections += [[words[0], rename(words[1])] + words[2:] for words in block_connections if words[0] == "*I"]
        caps += [[rename(node) for node in words[:-1]] + [words[-1]] for words in block_caps]
        resistors += [[rename(node) for node in words[:-1]] + [words[-1]] for words in block_resistors]
        total += sum(float(words[-1]) for words in block_caps)
    write_net(out, name, total, connections, caps, resistors)
    stitched += 1

out.close()
print(f"stitch_spef: {stitched} of {len(top.nets)} top nets joined with {instance}'s port nets")
if not stitched:
    sys.exit(f"stitch_spef: no top net reaches {instance}")
