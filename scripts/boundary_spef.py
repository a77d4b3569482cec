#!/usr/bin/env python3
import argparse
import re
import sys


class SpefError(Exception):
    pass


def split_node(node):
    if ":" not in node:
        return node, None
    prefix, suffix = node.rsplit(":", 1)
    return prefix, suffix


def read_spef(path, wanted):
    """Header lines, units, and the nets for which wanted(net) is true, with names resolved."""
    header = []
    units = {}
    names = {}
    nets = []
    section = "header"
    net = None

    def resolve(token):
        prefix, suffix = split_node(token)
        if prefix.startswith("*") and prefix[1:].isdigit():
            if prefix not in names:
                raise SpefError(f"{path}: {prefix} is not in the name map")
            prefix = names[prefix]
        return prefix if suffix is None else f"{prefix}:{suffix}"

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            if section == "header":
                if keyword in ("*NAME_MAP", "*PORTS", "*D_NET", "*R_NET"):
                    section = "body"
                else:
                    header.append(line)
                    if keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                        units[keyword] = " ".join(words[1:])
                    continue
            if keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword in ("*R_NET", "*D_PNET", "*R_PNET"):
                raise SpefError(f"{path}:{number}: {keyword} is not handled")
            elif keyword == "*D_NET":
                net = {"name": resolve(words[1]), "conns": [], "caps": [], "res": [], "line": number}
                section = "conn"
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword[1:].lower()
            elif keyword == "*END":
                if net is not None and wanted(net):
                    nets.append(net)
                net = None
                section = "body"
            elif section == "map":
                names[keyword] = words[1]
            elif section == "ports":
                pass
            elif section == "conn" and keyword in ("*P", "*I"):
                cell = words[words.index("*D") + 1] if "*D" in words else None
                net["conns"].append({"kind": keyword, "node": resolve(words[1]), "dir": words[2], "cell": cell})
            elif section == "cap" and len(words) == 3:
                net["caps"].append((resolve(words[1]), None, float(words[2])))
            elif section == "cap" and len(words) == 4:
                net["caps"].append((resolve(words[1]), resolve(words[2]), float(words[3])))
            elif section == "res" and len(words) == 4:
                net["res"].append((resolve(words[1]), resolve(words[2]), float(words[3])))
            else:
                raise SpefError(f"{path}:{number}: can't read '{line.strip()}'")
    return header, units, nets


def escape(name):
    # The slice's writer leaves the hierarchy divider bare inside flat names,
    # which must not split once the name sits below an instance of the top.
    return re.sub(r"(?<!\\)/", r"\\/", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", required=True, help="the slice's SPEF")
    parser.add_argument("--instances", required=True, nargs="+", help="the slice's instances in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    instances = set(args.instances)

    def crosses(net):
        return any(c["kind"] == "*I" and split_node(c["node"])[0] in instances for c in net["conns"])

    def has_port(net):
        return any(c["kind"] == "*P" for c in net["conns"])

    top_header, top_units, top_nets = read_spef(args.top, crosses)
    _, block_units, block_nets = read_spef(args.block, has_port)
    if top_units != block_units:
        raise SpefError(f"units differ: top {top_units}, slice {block_units}")

    ports = {}
    for net in block_nets:
        names = [c["node"] for c in net["conns"] if c["kind"] == "*P"]
        if len(names) > 1:
            raise SpefError(f"slice net {net['name']} reaches {len(names)} ports: {names}")
        ports[names[0]] = net

    joined = []
    unmatched = []
    for top_net in top_nets:
        parts = [(None, top_net)]
        for conn in top_net["conns"]:
            instance, pin = split_node(conn["node"])
            if conn["kind"] == "*I" and instance in instances:
                if pin in ports:
                    parts.append((instance, ports[pin]))
                else:
                    unmatched.append(conn["node"])

        # OpenSTA times a net by one network, filed under the net's top-level
        # name, and read_spef -path files the slice's half apart, so both halves
        # go into one network under the top's net.
        drivers = 0
        for instance, net in parts:
            for conn in net["conns"]:
                if instance is None:
                    inside = split_node(conn["node"])[0] in instances
                    drivers += conn["dir"] == ("I" if conn["kind"] == "*P" else "O") and not inside
                else:
                    drivers += conn["kind"] == "*I" and conn["dir"] == "O"
        if drivers != 1:
            raise SpefError(f"net {top_net['name']} has {drivers} drivers")
        key = top_net["name"]

        internal = {}

        def junction(instance, pin):
            return internal.setdefault(("junction", instance, pin), f"{key}:{len(internal) + 1}")

        def rename(instance, node, pins):
            if instance is None:
                slice_instance, pin = split_node(node)
                if node in pins and slice_instance in instances:
                    return junction(slice_instance, pin)
                if node in pins:
                    return node
            else:
                if node in pins and ":" not in node:
                    return junction(instance, node)
                if node in pins:
                    pin_instance, pin = split_node(node)
                    return f"{instance}/{escape(pin_instance)}:{pin}"
            return internal.setdefault((instance, node), f"{key}:{len(internal) + 1}")

        conns = []
        caps = {}
        res = []
        for instance, net in parts:
            pins = {c["node"] for c in net["conns"]}

            def own(node):
                return node in pins or split_node(node)[0] == net["name"]

            for conn in net["conns"]:
                node = rename(instance, conn["node"], pins)
                if node in internal.values():
                    continue
                kind = "*P" if instance is None and conn["kind"] == "*P" else "*I"
                conns.append((kind, node, conn["dir"], conn["cell"]))
            # coupling is grounded on this net's node, as read_spef does by default
            for first, second, value in net["caps"]:
                node = first if own(first) or second is None else second
                if not own(node):
                    raise SpefError(f"net {net['name']}: no node of its own in a capacitance of {first} and {second}")
                node = rename(instance, node, pins)
                caps[node] = caps.get(node, 0.0) + value
            for first, second, value in net["res"]:
                res.append((rename(instance, first, pins), rename(instance, second, pins), value))
        joined.append((key, conns, caps, res))

    if unmatched:
        print(f"{len(unmatched)} slice pins have no port net in the slice's SPEF: {' '.join(sorted(unmatched)[:8])}")

    with open(args.out, "w") as out:
        for line in top_header:
            out.write(line)
        for key, conns, caps, res in joined:
            out.write(f"\n*D_NET {key} {sum(caps.values()):.6g}\n*CONN\n")
            for kind, node, direction, cell in conns:
                out.write(f"{kind} {node} {direction}" + (f" *D {cell}" if cell else "") + "\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(caps.items(), 1):
                out.write(f"{index} {node} {value:.6g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(res, 1):
                out.write(f"{index} {first} {second} {value:.6g}\n")
            out.write("*END\n")
    print(f"{len(joined)} boundary nets joined into {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, ValueError) as error:
        print(f"boundary_spef: {error}", file=sys.stderr)
        sys.exit(1)
