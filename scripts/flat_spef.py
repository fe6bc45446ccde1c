#!/usr/bin/env python3
"""Flat parasitics of the slice with its banks, in one SPEF."""

import argparse
import re
import sys


def parse(path):
    """Header lines, name map, port lines and nets ({name: (total, conn, cap, res)}) of a SPEF."""
    header, names, ports, nets = [], {}, [], {}
    section = "header"
    net = None
    with open(path) as spef:
        for line in spef:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            word = line.split()[0]
            if word == "*NAME_MAP":
                section = "names"
                continue
            if word == "*PORTS":
                section = "ports"
                continue
            if word == "*D_NET":
                _, index, total = line.split()
                net = [names.get(index, index), float(total), [], [], []]
                section = "net"
                continue
            if section == "header":
                header.append(line)
            elif section == "names":
                index, name = line.split(None, 1)
                names[index] = name
            elif section == "ports":
                ports.append(line)
            elif word == "*CONN":
                part = net[2]
            elif word == "*CAP":
                part = net[3]
            elif word == "*RES":
                part = net[4]
            elif word == "*END":
                nets[net[0]] = tuple(net[1:])
                net = None
                section = "between"
            else:
                part.append(line)
    if net is not None:
        sys.exit(f"flat parasitics: FAIL, {path} ends inside the net {net[0]}")
    return header, names, ports, nets


def resolve(token, names):
    """A node or pin token with its name map index replaced by the name."""
    if token.startswith("*"):
        index, colon, rest = token.partition(":")
        if index not in names:
            sys.exit(f"flat parasitics: FAIL, {index} is not in the name map")
        return names[index] + colon + rest
    return token


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    for path in (options.top, options.block):
        try:
            open(path).close()
        except OSError as error:
            sys.exit(f"flat parasitics: FAIL, cannot read {path}: {error.strerror}")

    # Read both levels
    print(f"flat parasitics: reading {options.top}", flush=True)
    header, top_names, top_ports, top_nets = parse(options.top)
    print(f"flat parasitics: reading {options.block}", flush=True)
    _, block_names, block_ports, block_nets = parse(options.block)
    port_names = {line.split()[0] for line in block_ports}
    port_nets = {}
    for name, (_, conn, _, _) in block_nets.items():
        ports = [resolve(line.split()[1], block_names) for line in conn if line.startswith("*P ")]
        if len(ports) > 1:
            sys.exit(f"flat parasitics: FAIL, the block net {name} reaches {len(ports)} ports")
        if ports:
            port_nets[name] = ports[0]
    print(f"flat parasitics: {len(top_nets)} top nets, {len(block_nets)} block nets, "
          f"{len(port_nets)} of them on ports", flush=True)

    # Find the top net on each instance pin
    top_net_of = {}
    for name, (_, conn, _, _) in top_nets.items():
        for line in conn:
            if line.startswith("*I "):
                pin = resolve(line.split()[1], top_names)
                top_net_of[pin] = name

    # Give each block port net the top net that it joins, and its node numbers an offset there
    joined = {}
    merged = {}
    loose = 0
    for instance in options.instances:
        for net, port in port_nets.items():
            pin = f"{instance}:{port}"
            if pin not in top_net_of:
                loose += 1
                continue
            into = top_net_of[pin]
            offset = 1000000 * (len(merged.setdefault(into, [])) + 1)
            merged[into].append((instance, net))
            joined[(instance, net)] = (into, offset)
    print(f"flat parasitics: {len(joined)} block port nets joined to top nets, {loose} left apart",
          flush=True)

    def rename(token, instance):
        name = resolve(token, block_names)
        if ":" not in name:
            if name in port_names:
                return f"{instance}:{name}"
            return f"{instance}/{name}"
        base, suffix = name.rsplit(":", 1)
        if suffix.isdigit() and base in block_nets:
            if (instance, base) in joined:
                into, offset = joined[(instance, base)]
                return f"{into}:{offset + int(suffix)}"
            return f"{instance}/{base}:{suffix}"
        return f"{instance}/{base}:{suffix}"

    def block_lines(instance, net):
        total, conn, cap, res = block_nets[net]
        conn = [line for line in conn if not line.startswith("*P ")]
        conn = [" ".join([words[0], rename(words[1], instance)] + words[2:])
                for words in (line.split() for line in conn)]
        cap = [[rename(word, instance) for word in line.split()[1:-1]] + [line.split()[-1]] for line in cap]
        res = [[rename(word, instance) for word in line.split()[1:-1]] + [line.split()[-1]] for line in res]
        return total, conn, cap, res

    def top_lines(net):
        total, conn, cap, res = top_nets[net]
        conn = [" ".join([words[0], resolve(words[1], top_names)] + words[2:])
                for words in (line.split() for line in conn)]
        cap = [[resolve(word, top_names) for word in line.split()[1:-1]] + [line.split()[-1]] for line in cap]
        res = [[resolve(word, top_names) for word in line.split()[1:-1]] + [line.split()[-1]] for line in res]
        return total, conn, cap, res

    def write_net(out, name, total, conn, cap, res):
        out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
        out.write("".join(line + "\n" for line in conn))
        out.write("*CAP\n")
        out.write("".join(f"{i} {' '.join(words)}\n" for i, words in enumerate(cap, 1)))
        out.write("*RES\n")
        out.write("".join(f"{i} {' '.join(words)}\n" for i, words in enumerate(res, 1)))
        out.write("*END\n")

    # Write the top nets with the block port nets that they join, then the rest of each block
    with open(options.out, "w") as out:
        out.write("\n".join(header) + "\n\n*PORTS\n")
        out.write("".join(resolve(line.split()[0], top_names) + " " + " ".join(line.split()[1:]) + "\n"
                          for line in top_ports))
        for name in top_nets:
            total, conn, cap, res = top_lines(name)
            for instance, net in merged.get(name, []):
                more = block_lines(instance, net)
                total += more[0]
                conn, cap, res = conn + more[1], cap + more[2], res + more[3]
            write_net(out, name, total, conn, cap, res)
        print(f"flat parasitics: {len(top_nets)} top nets written", flush=True)
        for instance in options.instances:
            for net in block_nets:
                if (instance, net) not in joined:
                    write_net(out, f"{instance}/{net}", *block_lines(instance, net))
            print(f"flat parasitics: {instance} written", flush=True)


if __name__ == "__main__":
    main()
