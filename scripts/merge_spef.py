#!/usr/bin/env python3
# Merge partition parasitics into the top's SPEF

import argparse
import os
import sys

UNIT_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def fail(message):
    print(f"merge_spef: FAIL {message}", flush=True)
    sys.exit(1)


def read_head(lines, path):
    header = []
    for line in lines:
        if line.startswith("*NAME_MAP"):
            break
        header.append(line)
    else:
        fail(f"{path} has no *NAME_MAP section")
    units = {}
    for line in header:
        words = line.split()
        if words and words[0] in UNIT_KEYS:
            units[words[0]] = " ".join(words[1:])
    missing = [key for key in UNIT_KEYS if key not in units]
    if missing:
        fail(f"{path} has no {' '.join(missing)} line")
    if units["*DIVIDER"] != "/" or units["*DELIMITER"] != ":":
        fail(f"{path} uses divider {units['*DIVIDER']} and delimiter {units['*DELIMITER']}, not / and :")
    return header, units


def read_map(lines, path):
    names = {}
    map_lines = []
    for line in lines:
        if line.startswith("*PORTS"):
            return names, map_lines
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].startswith("*") or not words[0][1:].isdigit():
            fail(f"unparsed name map line in {path}: {line.rstrip()}")
        names[int(words[0][1:])] = words[1]
        map_lines.append(line)
    fail(f"{path} has no *PORTS section")


def read_ports(lines, path):
    ports = {}
    port_lines = []
    for line in lines:
        if line.startswith("*D_NET"):
            return ports, port_lines, line
        words = line.split()
        if not words:
            continue
        if len(words) < 2 or words[1] not in ("I", "O", "B"):
            fail(f"unparsed port line in {path}: {line.rstrip()}")
        ports[words[0]] = words[1]
        port_lines.append(line)
    return ports, port_lines, None


def read_nets(lines, first, path):
    # Yield each net as its lines, *D_NET through *END
    line = first
    while line is not None:
        if not line.startswith("*D_NET"):
            if line.strip():
                fail(f"unparsed line between nets in {path}: {line.rstrip()}")
            line = next(lines, None)
            continue
        block = [line]
        for line in lines:
            block.append(line)
            if line.startswith("*END"):
                break
        else:
            fail(f"{path} ends inside net {block[0].split()[1]}")
        yield block
        line = next(lines, None)


def split_net(block, path):
    # Return the total, connections, capacitors and resistors of one net
    words = block[0].split()
    if len(words) != 3:
        fail(f"unparsed net line in {path}: {block[0].rstrip()}")
    # Capacitors and resistors lose their numbers, which the merged file assigns afresh
    sections = {"*CONN": [], "*CAP": [], "*RES": []}
    current = None
    for line in block[1:-1]:
        key = line.split(None, 1)[0] if line.strip() else ""
        if key in sections:
            current = sections[key]
        elif not key:
            continue
        elif current is None:
            fail(f"unparsed line in net {words[1]} of {path}: {line.rstrip()}")
        else:
            fields = line.split()
            current.append(fields if current is sections["*CONN"] else fields[1:])
    return words[1], float(words[2]), sections["*CONN"], sections["*CAP"], sections["*RES"]


class Partition:
    def __init__(self, path):
        self.path = path
        with open(path) as spef:
            lines = iter(spef)
            self.header, self.units = read_head(lines, path)
            self.names, _ = read_map(lines, path)
            self.ports, _, first = read_ports(lines, path)
            self.port_nets = {}
            self.inner_nets = []
            for block in read_nets(lines, first, path):
                net = split_net(block, path)
                ports = [conn[1] for conn in net[2] if conn[0] == "*P"]
                if len(ports) > 1:
                    fail(f"net {self.names.get(int(net[0][1:]), net[0])} of {path} joins ports "
                         f"{' '.join(ports)}, and a net through a partition is not merged")
                if ports:
                    self.port_nets[ports[0]] = net
                else:
                    self.inner_nets.append(net)
        self.size = max(self.names) if self.names else 0
        print(f"merge_spef: read {path}: {len(self.port_nets)} port nets, "
              f"{len(self.inner_nets)} inner nets, {len(self.ports)} ports", flush=True)


class Copy:
    # Renames one partition's nodes under its instance in the top
    def __init__(self, partition, instance, instance_index, offset):
        self.partition = partition
        self.instance = instance
        self.instance_index = instance_index
        self.offset = offset

    def node(self, name):
        if name.startswith("*"):
            index, colon, rest = name[1:].partition(":")
            return f"*{int(index) + self.offset}{colon}{rest}"
        if name not in self.partition.ports:
            fail(f"node {name} of {self.partition.path} is neither mapped nor a port")
        return f"*{self.instance_index}:{name}"

    def connections(self, conns):
        lines = []
        for conn in conns:
            if conn[0] == "*P":
                continue
            if conn[0] != "*I":
                fail(f"unparsed connection in {self.partition.path}: {' '.join(conn)}")
            lines.append(" ".join([conn[0], self.node(conn[1])] + conn[2:]))
        return lines

    def capacitors(self, caps):
        return [[self.node(name) for name in cap[:-1]] + [cap[-1]] for cap in caps]

    def resistors(self, resistors):
        return [[self.node(resistor[0]), self.node(resistor[1]), resistor[2]] for resistor in resistors]


def write_net(out, name, total, conns, caps, resistors):
    out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
    for conn in conns:
        out.write(conn + "\n")
    out.write("*CAP\n")
    for number, cap in enumerate(caps, 1):
        out.write(f"{number} {' '.join(cap)}\n")
    out.write("*RES\n")
    for number, resistor in enumerate(resistors, 1):
        out.write(f"{number} {' '.join(resistor)}\n")
    out.write("*END\n\n")


def unjoined_nodes(conns, resistors):
    # Return the pins and nodes not reached through resistors from the first pin
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second, _ in resistors:
        parent[root(first)] = root(second)
    pins = [conn.split()[1] for conn in conns]
    nodes = set(parent) | set(pins)
    anchor = root(pins[0])
    return sorted(node for node in nodes if root(node) != anchor)


def merge(top, temporary, partitions):
    copies = {}
    with open(top) as spef, open(temporary, "w") as out:
        lines = iter(spef)

        # Check that every file uses the same units
        header, units = read_head(lines, top)
        for partition, _ in partitions:
            for key in UNIT_KEYS:
                if partition.units[key] != units[key]:
                    fail(f"{key} is {partition.units[key]} in {partition.path} but {units[key]} in {top}")
        names, map_lines = read_map(lines, top)
        indices = {name: index for index, name in names.items()}

        # Give each instance its own block of name indices
        offset = max(names) if names else 0
        out.writelines(header)
        out.write("*NAME_MAP\n")
        out.writelines(map_lines)
        for partition, instances in partitions:
            for instance in instances:
                if instance not in indices:
                    fail(f"instance {instance} is not in the name map of {top}")
                copy = Copy(partition, instance, indices[instance], offset)
                copies[str(indices[instance])] = copy
                for index, name in sorted(partition.names.items()):
                    out.write(f"*{index + offset} {instance}/{name}\n")
                offset += partition.size
        _, port_lines, first = read_ports(lines, top)
        out.write("\n*PORTS\n")
        out.writelines(port_lines)
        out.write("\n")

        # Join each crossing net at its pin node
        # The merged net keeps the top's name, because OpenSTA files the parasitics of a net under
        # the highest net it connects to and ignores a partition-side name for a crossing net.
        # OpenSTA also drops a coupling capacitor whose own node is a partition pin or a node named
        # under the partition's net, so the partition side's coupling capacitors are written as
        # grounded ones. read_spef grounds coupling capacitors by default (factor 1), so the load
        # is the same as it would be in one flat extraction.
        top_nets = 0
        joined = 0
        pins = 0
        grounded = 0
        used = set()
        unjoined = []
        for block in read_nets(lines, first, top):
            top_nets += 1
            crossings = []
            for line in block[2:]:
                if line.startswith("*CAP"):
                    break
                if not line.startswith("*I"):
                    continue
                pin = line.split()[1]
                instance_index, _, port = pin[1:].partition(":")
                if instance_index in copies:
                    crossings.append((copies[instance_index], port, pin))
            if not crossings:
                out.writelines(block)
                out.write("\n")
                continue
            name, total, conns, caps, resistors = split_net(block, top)
            conns = [" ".join(conn) for conn in conns]
            net_name = names.get(int(name[1:]), name)
            top_side = list(resistors)
            for copy, port, pin in crossings:
                if port not in copy.partition.port_nets:
                    fail(f"pin {copy.instance}:{port} is in net {net_name} of {top} "
                         f"but has no net in {copy.partition.path}")
                _, part_total, part_conns, part_caps, part_resistors = copy.partition.port_nets[port]
                part_resistors = copy.resistors(part_resistors)
                if not any(pin in resistor[:2] for resistor in top_side):
                    unjoined.append((net_name, f"no resistor at {pin} on the top side"))
                if not any(pin in resistor[:2] for resistor in part_resistors):
                    unjoined.append((net_name, f"no resistor at {pin} on the partition side"))
                used.add((copy.instance, port))
                total += part_total
                part_conns = copy.connections(part_conns)
                part_caps = copy.capacitors(part_caps)
                own = {node for resistor in part_resistors for node in resistor[:2]}
                own |= {conn.split()[1] for conn in part_conns}
                own |= {cap[0] for cap in part_caps if len(cap) == 2}
                for number, cap in enumerate(part_caps):
                    if len(cap) == 3:
                        if cap[0] in own or cap[1] in own:
                            part_caps[number] = [cap[0] if cap[0] in own else cap[1], cap[2]]
                            grounded += 1
                        else:
                            fail(f"coupling capacitor {' '.join(cap)} in net {net_name} touches no node of it")
                conns += part_conns
                caps += part_caps
                resistors += part_resistors
                pins += 1
            joined += 1
            stray = unjoined_nodes(conns, resistors)
            if stray:
                unjoined.append((net_name, f"{len(stray)} nodes apart, first {stray[0]}"))
            write_net(out, name, total, conns, caps, resistors)
        if unjoined:
            for net, fault in unjoined[:10]:
                print(f"merge_spef: not joined: {net}: {fault}")
            fail(f"{len({net for net, _ in unjoined})} crossing nets are not joined at their pin node")
        print(f"merge_spef: copied {top_nets - joined} top nets and joined {joined} crossing nets "
              f"at {pins} partition pins, grounding {grounded} coupling capacitors of their partition side",
              flush=True)

        # Copy the inner nets of each instance
        left_out = []
        for copy in copies.values():
            partition = copy.partition
            for name, total, conns, caps, resistors in partition.inner_nets:
                write_net(out, copy.node(name), total, copy.connections(conns),
                          copy.capacitors(caps), copy.resistors(resistors))
            left_out += [f"{copy.instance}/{port}" for port in partition.port_nets if (copy.instance, port) not in used]
            print(f"merge_spef: copied {len(partition.inner_nets)} inner nets of {copy.instance}", flush=True)

    # Name the partition ports with no net at the top
    # OpenSTA would drop such a net under the partition's name, so it is left out. A load that the
    # top did not extract shows in flat_timing.tcl as a driver without parasitics.
    if left_out:
        print(f"merge_spef: {len(left_out)} partition ports with no net at the top left out, "
              f"first {' '.join(left_out[:6])}")


def main():
    parser = argparse.ArgumentParser(description="Write one SPEF of the flat design, joining every net "
                                     "that crosses a partition edge at its pin node.")
    parser.add_argument("top", help="SPEF of the top level")
    parser.add_argument("out", help="merged SPEF to write")
    parser.add_argument("--partition", nargs="+", action="append", required=True,
                        metavar=("SPEF", "INSTANCE"), help="a partition's SPEF and its instances in the top")
    args = parser.parse_args()

    # Read each partition whole
    partitions = []
    for spef, *instances in args.partition:
        if not instances:
            fail(f"--partition {spef} names no instance")
        partition = Partition(spef)
        partitions.append((partition, instances))

    temporary = f"{args.out}.{os.getpid()}.tmp"
    try:
        merge(args.top, temporary, partitions)
    except BaseException:
        if os.path.exists(temporary):
            os.remove(temporary)
        raise
    os.replace(temporary, args.out)
    print(f"merge_spef: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
