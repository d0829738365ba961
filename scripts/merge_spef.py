#!/usr/bin/env python3
"""Merge a top level's SPEF with its partitions' SPEF into one file for flat timing.

usage: merge_spef.py TOP.spef PARTITION.spef INSTANCE... -o OUT.spef

The timer keeps one set of parasitics for each corner, and every read_spef replaces the set
read before it, with or without -path. The partition's nets are therefore copied under each
instance's name, with its name map indices moved past the top's. A net that crosses a partition
pin is written as one net under the top's name, its two halves joined at an internal node where
the pin was, because the timer finds a driver's parasitics under the highest net above it and
would otherwise leave out the wires on the far side of the pin.
"""

import argparse
import re
import sys

INDEX = re.compile(r"\*(\d+)")
JUNCTION = 9000000


class Net:
    def __init__(self, name, cap):
        self.name, self.cap = name, float(cap)
        self.conn, self.caps, self.res = [], [], []


def read_spef(path):
    """Header lines, name map lines, port lines, then each net as it is read."""
    header, names, ports = [], [], []
    part, net, section = header, None, None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                part = names
                continue
            if line.startswith("*PORTS"):
                part = ports
                continue
            if line.startswith("*D_NET"):
                if part is not None:
                    yield header, names, ports
                net = Net(fields[1], fields[2])
                part = None
                continue
            if part is not None:
                if part is header or fields:
                    part.append(line)
                continue
            if not fields:
                continue
            head = fields[0]
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                yield net
                net, section = None, None
            elif net is None:
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
            elif section == "*CONN":
                net.conn.append(fields)
            elif section == "*CAP":
                net.caps.append(fields[1:])
            elif section == "*RES":
                net.res.append(fields[1:])
            else:
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
    if net is not None or part is not None:
        raise ValueError(f"{path} ends inside a net or has no net")


def divider(header):
    for line in header:
        if line.startswith("*DIVIDER"):
            return line.split()[1]
    return None


def last_index(names):
    return max(int(INDEX.match(line).group(1)) for line in names if INDEX.match(line))


def write_net(out, name, cap, conn, caps, res):
    out.write(f"*D_NET {name} {cap:.6g}\n*CONN\n")
    for fields in conn:
        out.write(" ".join(fields) + "\n")
    out.write("*CAP\n")
    for number, fields in enumerate(caps, 1):
        out.write(f"{number} {' '.join(fields)}\n")
    out.write("*RES\n")
    for number, fields in enumerate(res, 1):
        out.write(f"{number} {' '.join(fields)}\n")
    out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("partition")
    parser.add_argument("instances", nargs="+")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    top = read_spef(args.top)
    top_header, top_names, top_ports = next(top)
    partition = read_spef(args.partition)
    part_header, part_names, _ = next(partition)
    part_nets = list(partition)
    if not top_names or not part_names or not part_nets:
        sys.exit("FAIL merge: a SPEF without a name map or without nets")
    if divider(top_header) != "/" or divider(part_header) != "/":
        sys.exit("FAIL merge: both SPEF files must use / as the hierarchy divider")

    top_last = last_index(top_names)
    # the partition instances by their name map index in the top's file
    instance_names = {}
    for line in top_names:
        match = INDEX.match(line)
        if match and line[match.end():].strip() in args.instances:
            instance_names[f"*{match.group(1)}"] = line[match.end():].strip()
    part_last = last_index(part_names)
    offsets = {instance: top_last + 1 + number * (part_last + 1) for number, instance in enumerate(args.instances)}

    # the partition's port nets, by port
    port_nets = {}
    for net in part_nets:
        for fields in net.conn:
            if fields[0] == "*P":
                port_nets[fields[1]] = net

    def renamed(token, instance, junction):
        """A partition node under an instance; junction is (port, node) for the port of a joined net."""
        if token.startswith("*"):
            return INDEX.sub(lambda m: f"*{int(m.group(1)) + offsets[instance]}", token, count=1)
        if junction and token == junction[0]:
            return junction[1]
        if token in port_nets:
            return f"{instance}:{token}"
        raise ValueError(f"unknown node {token} in {args.partition}")

    def partition_part(net, instance, port_node):
        conn = []
        for fields in net.conn:
            if fields[0] == "*P":
                continue
            conn.append([fields[0], renamed(fields[1], instance, port_node)] + fields[2:])
        caps = [[renamed(token, instance, port_node) for token in fields[:-1]] + fields[-1:] for fields in net.caps]
        res = [[renamed(token, instance, port_node) for token in fields[:-1]] + fields[-1:] for fields in net.res]
        return conn, caps, res

    stitched = set()
    with open(args.out, "w") as out:
        out.writelines(top_header)
        out.write("*NAME_MAP\n")
        out.writelines(top_names)
        for instance in args.instances:
            for line in part_names:
                match = INDEX.match(line)
                if match:
                    name = line[match.end():].strip()
                    out.write(f"*{int(match.group(1)) + offsets[instance]} {instance}/{name}\n")
        out.write("\n*PORTS\n")
        out.writelines(top_ports)
        out.write("\n")

        # top nets, each joined with the partition nets behind the partition pins that it reaches
        for net in top:
            junctions = {}
            conn = []
            for fields in net.conn:
                owner, _, pin = fields[1].partition(":")
                instance = instance_names.get(owner, owner)
                # a partition port with no net of its own inside, such as an unread input, is left as a pin
                if fields[0] == "*I" and instance in offsets and pin in port_nets:
                    junctions[fields[1]] = (instance, pin, f"{net.name}:{JUNCTION + len(junctions)}")
                    continue
                conn.append(fields)
            if not junctions:
                write_net(out, net.name, net.cap, net.conn, net.caps, net.res)
                continue
            nodes = {token: junction for token, (_, _, junction) in junctions.items()}
            caps = [[nodes.get(token, token) for token in fields[:-1]] + fields[-1:] for fields in net.caps]
            res = [[nodes.get(token, token) for token in fields[:-1]] + fields[-1:] for fields in net.res]
            cap = net.cap
            for instance, pin, junction in junctions.values():
                inner = port_nets[pin]
                more_conn, more_caps, more_res = partition_part(inner, instance, (pin, junction))
                conn += more_conn
                caps += more_caps
                res += more_res
                cap += inner.cap
                stitched.add((instance, id(inner)))
            write_net(out, net.name, cap, conn, caps, res)

        # the partitions' own nets
        for instance in args.instances:
            for net in part_nets:
                if (instance, id(net)) in stitched:
                    continue
                conn, caps, res = partition_part(net, instance, None)
                for fields in net.conn:
                    if fields[0] == "*P":
                        conn.append(["*I", f"{instance}:{fields[1]}"] + fields[2:])
                write_net(out, renamed(net.name, instance, None), net.cap, conn, caps, res)
    print(f"merged {args.top} with {len(args.instances)} copies of {args.partition} into {args.out}, "
          f"{len(stitched)} nets joined across partition pins")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"FAIL merge: {error}")
