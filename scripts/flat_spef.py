#!/usr/bin/env python3
import argparse
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
NODE_BASE = 1000000


class SpefError(Exception):
    pass


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = {}
        self.order = []
        self.read()

    def read(self):
        section = "header"
        block = None
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                if block is not None:
                    block.append(line)
                    if line.startswith("*END"):
                        name = block[0].split()[1]
                        self.nets[name] = block
                        self.order.append(name)
                        block = None
                    continue
                if line.startswith("*D_NET"):
                    block = [line]
                    section = "nets"
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif section == "header":
                    self.header.append(line)
                elif section == "names" and line.strip():
                    key, _, name = line.strip().partition(" ")
                    self.names[key] = name
                elif section == "ports" and line.strip():
                    self.ports.append(line)
                elif line.strip() and section != "names":
                    raise SpefError(f"{self.path}:{number}: unexpected line {line.strip()!r}")
        if block is not None:
            raise SpefError(f"{self.path}: D_NET {block[0].split()[1]} has no *END")
        if not self.nets:
            raise SpefError(f"{self.path}: no D_NET")

    def field(self, key):
        for line in self.header:
            if line.startswith(key + " "):
                return line.split(None, 1)[1].strip()
        raise SpefError(f"{self.path}: no {key}")

    def name(self, token):
        # A token is a mapped name, an instance and pin, or a net and node index.
        head, colon, tail = token.partition(":")
        if head.startswith("*"):
            if head not in self.names:
                raise SpefError(f"{self.path}: {head} is not in the name map")
            head = self.names[head]
        return head + colon + tail

    def write(self, path, skip):
        with open(path, "w") as file:
            file.writelines(self.header)
            file.write("*NAME_MAP\n")
            for key, name in self.names.items():
                file.write(f"{key} {name}\n")
            file.write("\n*PORTS\n")
            file.writelines(self.ports)
            file.write("\n")
            for name in self.order:
                if name not in skip:
                    file.writelines(self.nets[name])
                    file.write("\n")


def sections(block):
    """CONN, CAP and RES lines of one D_NET, split into tokens."""
    found = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:]:
        words = line.split()
        if not words or words[0] == "*END":
            continue
        if words[0] in found:
            current = words[0]
        elif current is None:
            raise SpefError(f"D_NET {block[0].split()[1]}: line outside a section: {line.strip()}")
        else:
            found[current].append(words)
    return found


def local_node(token, net, pins):
    return token in pins or token.partition(":")[0] == net


class Merged:
    """One flat D_NET, under the top's name, with nodes named by the flat names of pins and by this net."""

    def __init__(self, name):
        self.name = name
        self.conn = []
        self.caps = {}
        self.resistors = []

    def node(self, index):
        return f"{self.name}:{index}"

    def add_cap(self, node, value):
        self.caps[node] = self.caps.get(node, 0.0) + value

    def add(self, spef, block, rename, skip_pins=(), ports=True):
        parts = sections(block)
        net = block[0].split()[1]
        pins = set()
        for words in parts["*CONN"]:
            pins.add(words[1])
            if words[1] in skip_pins or (words[0] == "*P" and not ports):
                continue
            self.conn.append([words[0], rename(words[1])] + words[2:])
        for words in parts["*CAP"]:
            if len(words) == 3:
                self.add_cap(rename(words[1]), float(words[2]))
            elif len(words) == 4:
                value = float(words[3])
                if value == 0.0:
                    continue
                # Coupling is grounded on this net's side, as OpenSTA does without -keep_coupling_caps
                side = words[1] if local_node(words[1], net, pins) else words[2]
                if not local_node(side, net, pins):
                    raise SpefError(f"{spef.path}: D_NET {spef.name(net)} couples two foreign nodes")
                self.add_cap(rename(side), value)
            else:
                raise SpefError(f"{spef.path}: D_NET {spef.name(net)} has a bad CAP line {' '.join(words)}")
        for words in parts["*RES"]:
            if len(words) != 4:
                raise SpefError(f"{spef.path}: D_NET {spef.name(net)} has a bad RES line {' '.join(words)}")
            self.resistors.append((rename(words[1]), rename(words[2]), words[3]))

    def text(self):
        total = sum(self.caps.values())
        lines = [f"*D_NET {self.name} {total:.6g}\n", "*CONN\n"]
        lines += [" ".join(words) + "\n" for words in self.conn]
        lines.append("*CAP\n")
        lines += [f"{index} {node} {value:.6g}\n" for index, (node, value) in enumerate(self.caps.items(), 1)]
        lines.append("*RES\n")
        lines += [f"{index} {a} {b} {value}\n" for index, (a, b, value) in enumerate(self.resistors, 1)]
        lines.append("*END\n\n")
        return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out-top", required=True)
    parser.add_argument("--out-partition", required=True)
    parser.add_argument("--out-boundary", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    partition = Spef(args.partition)
    for key in UNITS:
        if top.field(key) != partition.field(key):
            raise SpefError(f"{key} differs: {top.field(key)} and {partition.field(key)}")
    divider = top.field("*DIVIDER")
    master = partition.field("*DESIGN").strip('"')

    # PARTITION PORT NETS
    port_nets = {}
    for name, block in partition.nets.items():
        for words in sections(block)["*CONN"]:
            if words[0] == "*P":
                port = partition.name(words[1])
                if port in port_nets:
                    raise SpefError(f"{args.partition}: port {port} is on two D_NETs")
                port_nets[port] = name

    # TOP NETS ON PARTITION PINS
    instances = []
    crossing = {}
    for name, block in top.nets.items():
        for words in sections(block)["*CONN"]:
            if words[0] == "*I" and words[-1] == master:
                instance, _, port = top.name(words[1]).partition(":")
                crossing.setdefault(name, []).append((words[1], instance, port))
                if instance not in instances:
                    instances.append(instance)
    if not instances:
        raise SpefError(f"{args.top}: no pin of a {master} instance")
    instances.sort()

    # MERGED NETS
    # OpenSTA annotates a net from one D_NET only. Read by read_spef -path for each partition and plain for
    # the top, a net that crosses a partition pin keeps one side's wire and leaves the other side's pins
    # unannotated. Each such net is written here as one D_NET under the top's name, with both sides'
    # resistors and capacitors joined at the pin. The rest of both files is copied and read as before.
    used = set()
    with open(args.out_boundary, "w") as file:
        file.writelines(top.header)
        for name, pins in crossing.items():
            merged = Merged(top.name(name))
            junctions = {}
            for position, (token, instance, port) in enumerate(pins):
                junctions[token] = merged.node(NODE_BASE * len(pins) + NODE_BASE + position)

            def top_rename(token, name=name):
                if token in junctions:
                    return junctions[token]
                head, colon, tail = token.partition(":")
                if head == name and int(tail) >= NODE_BASE:
                    raise SpefError(f"{args.top}: node {top.name(token)} is beyond the joined nodes' numbers")
                return top.name(token)

            merged.add(top, top.nets[name], top_rename, skip_pins=junctions)
            for position, (token, instance, port) in enumerate(pins):
                if port not in port_nets:
                    continue
                inner = port_nets[port]
                offset = NODE_BASE * (position + 1)

                def inner_rename(node, inner=inner, instance=instance, junction=junctions[token], offset=offset):
                    head, colon, tail = node.partition(":")
                    if not colon:
                        return junction
                    if head == inner:
                        if int(tail) >= NODE_BASE:
                            raise SpefError(f"{args.partition}: node {partition.name(node)} is beyond {NODE_BASE}")
                        return merged.node(offset + int(tail))
                    return instance + divider + partition.name(node)

                merged.add(partition, partition.nets[inner], inner_rename, ports=False)
                used.add((instance, port))
            file.write(merged.text())

        # Port nets that no top net reaches keep their own wire under the inner name
        alone = 0
        for instance in instances:
            for port, inner in port_nets.items():
                if (instance, port) in used:
                    continue
                merged = Merged(instance + divider + partition.name(inner))

                def inner_rename(node, inner=inner, instance=instance, merged=merged):
                    head, colon, tail = node.partition(":")
                    if not colon:
                        return merged.node(NODE_BASE - 1)
                    if head == inner:
                        return merged.node(int(tail))
                    return instance + divider + partition.name(node)

                merged.add(partition, partition.nets[inner], inner_rename, ports=False)
                file.write(merged.text())
                alone += 1

    top.write(args.out_top, set(crossing))
    partition.write(args.out_partition, set(port_nets.values()))
    print(f"flat spef: {len(instances)} instances of {master} ({' '.join(instances)}), {len(crossing)} top nets "
          f"joined to {len(used)} partition port nets, {alone} port nets without a top net")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, ValueError, KeyError) as error:
        print(f"flat spef: {error}", file=sys.stderr)
        sys.exit(1)
