#!/usr/bin/env python3
import argparse
import re
import sys


DIVIDER = re.compile(r"(?<!\\)/")
SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = {}
        self.order = []
        self.read()

    def name(self, token):
        if token.startswith("*") and token in self.names:
            return self.names[token]
        return token

    # a node is a port, an instance pin (inst:pin) or an internal node (net:number)
    def node(self, token):
        if ":" not in token:
            return self.name(token)
        head, tail = token.rsplit(":", 1)
        return self.name(head) + ":" + tail

    def read(self):
        section = "header"
        net = None
        with open(self.path) as file:
            for line in file:
                line = line.rstrip("\n")
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    name = self.name(words[1])
                    net = {"total": float(words[2]), "conn": [], "cap": [], "res": []}
                    self.nets[name] = net
                    self.order.append(name)
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key[1:].lower()
                elif key == "*END":
                    net = None
                    section = None
                elif section == "header":
                    self.header.append(line)
                elif section == "names":
                    self.names[words[0]] = words[1]
                elif section == "ports":
                    self.ports.append([self.name(words[0])] + words[1:])
                elif section == "conn":
                    net["conn"].append([words[0], self.node(words[1])] + words[2:])
                elif section == "cap":
                    net["cap"].append([self.node(word) for word in words[1:-1]] + [words[-1]])
                elif section == "res":
                    net["res"].append([self.node(words[1]), self.node(words[2]), words[3]])
        if not self.nets:
            sys.exit(f"FLAT SPEF FAIL {self.path} holds no net")
        self.units = {}
        for line in self.header:
            words = line.split()
            if words and words[0] in ("*C_UNIT", "*R_UNIT"):
                self.units[words[0]] = float(words[1]) * SCALE[words[2].upper()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", required=True, help="instance names of the partition, comma separated")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    partition = Spef(args.partition)
    instances = {name: index for index, name in enumerate(args.instances.split(","))}

    # the partition's values in the top's units
    cap_scale = partition.units["*C_UNIT"] / top.units["*C_UNIT"]
    res_scale = partition.units["*R_UNIT"] / top.units["*R_UNIT"]

    # partition nets by port
    port_net = {}
    for name, net in partition.nets.items():
        for conn in net["conn"]:
            if conn[0] == "*P":
                port_net[conn[1]] = name

    # the top's nets that reach a partition pin
    # read_spef -path keeps the partition's side of such a net on the partition's
    # own net, while delay calculation takes the highest net of the hierarchy, so
    # both sides are joined here into one network on the top's net, each partition
    # pin becoming an inner node of it
    joins = {}
    for name in top.order:
        for conn in top.nets[name]["conn"]:
            if conn[0] == "*I" and conn[1].rsplit(":", 1)[0] in instances:
                instance = conn[1].rsplit(":", 1)[0]
                joins[conn[1]] = f"{name}:{1000000 * (instances[instance] + 1) + 900000 + len(joins)}"

    def join(node):
        return joins.get(node, node)

    stitched = 0
    seen = {}
    empty = set()
    out = open(args.output, "w")
    out.write("\n".join(top.header) + "\n\n*PORTS\n")
    for port in top.ports:
        out.write(" ".join(port) + "\n")
    out.write("\n")
    for name in top.order:
        net = top.nets[name]
        pins = [c[1] for c in net["conn"] if c[1] in joins and c[0] == "*I"]
        if not pins:
            cap = [[join(node) for node in c[:-1]] + [c[-1]] for c in net["cap"]]
            write_net(out, name, net["total"], net["conn"], cap, net["res"])
            continue

        conn = [c for c in net["conn"] if c[1] not in pins]
        cap = [[own(c, name, net), c[-1]] for c in net["cap"]]
        res = list(net["res"])
        total = net["total"]
        for hier_pin in pins:
            instance, pin = hier_pin.rsplit(":", 1)
            if pin not in port_net:
                # a pin that nothing inside the partition uses
                empty.add(pin)
                continue
            inner = port_net[pin]
            index = instances[instance]
            if (index, inner) in seen:
                sys.exit(f"FLAT SPEF FAIL {instance}/{inner} reaches two nets of the top, {seen[(index, inner)]} and {name}")
            seen[(index, inner)] = name
            base = 1000000 * (index + 1)
            part = partition.nets[inner]
            ports = [c[1] for c in part["conn"] if c[0] == "*P"]
            if len(ports) > 1:
                sys.exit(f"FLAT SPEF FAIL partition net {inner} reaches {len(ports)} ports")

            def rename(node):
                if node in ports:
                    return joins[hier_pin]
                if ":" not in node:
                    return node
                head, tail = node.rsplit(":", 1)
                if head == inner and tail.isdigit():
                    return f"{name}:{base + int(tail)}"
                # the partition's own names may hold an unescaped divider, which
                # would read as hierarchy below the instance
                return instance + "/" + DIVIDER.sub(r"\\/", head) + ":" + tail

            for c in part["conn"]:
                if c[0] == "*I":
                    conn.append(["*I", rename(c[1])] + c[2:])
            for c in part["cap"]:
                cap.append([rename(own(c, inner, part)), f"{float(c[-1]) * cap_scale:g}"])
            for r in part["res"]:
                res.append([rename(r[0]), rename(r[1]), f"{float(r[2]) * res_scale:g}"])
            total += part["total"] * cap_scale

        cap = [[join(c[0]), c[-1]] for c in cap]
        res = [[join(r[0]), join(r[1]), r[2]] for r in res]
        write_net(out, name, total, conn, cap, res)
        stitched += 1
    out.close()

    unused = [f"{i}/{n}" for i in instances for n in set(port_net.values()) if (instances[i], n) not in seen]
    print(f"FLAT SPEF {stitched} nets of the top joined to {len(seen)} partition port nets "
          f"in {len(instances)} instances, {len(unused)} partition port nets unconnected at the top, "
          f"{len(empty)} partition pins without a net inside")


# own CAP NAME NET
# the node of a capacitance that belongs to the net; coupling to another net is
# taken to ground on this side, as read_spef does by default
def own(cap, name, net):
    if len(cap) == 2:
        return cap[0]
    pins = {c[1] for c in net["conn"]}
    for node in cap[:2]:
        if node in pins or (":" in node and node.rsplit(":", 1)[0] == name):
            return node
    sys.exit(f"FLAT SPEF FAIL a capacitance of net {name} joins {cap[0]} and {cap[1]}, neither of them on the net")


def write_net(out, name, total, conn, cap, res):
    out.write(f"*D_NET {name} {total:g}\n*CONN\n")
    for c in conn:
        out.write(" ".join(c) + "\n")
    out.write("*CAP\n")
    for i, c in enumerate(cap, 1):
        out.write(f"{i} {' '.join(c)}\n")
    out.write("*RES\n")
    for i, r in enumerate(res, 1):
        out.write(f"{i} {' '.join(r)}\n")
    out.write("*END\n\n")


if __name__ == "__main__":
    main()
