#!/usr/bin/env python3
# A signal asserted asynchronously (rst_n, presetn, or the output of a register
# with an asynchronous reset or set, through any logic) may reach a register's
# data, enable or synchronous reset only where (a) that register is the first
# stage of a synchronizer, or (b) it is cleared by that signal, and so is every
# other register the signal reaches. Otherwise a reset falling just before an
# edge is taken by some registers and not by others. Asynchronous reset pins are
# allowed ends, and a clock gate's enable is one only where (b) holds for every
# register behind the gate.
import argparse
import json
import os
import sys
from collections import deque

# Functional mode only. scan_mode and scan_en are static and held at 0 outside
# test, where the tester drives the resets directly, so the scan muxes of the
# reset synchronizers are followed on their functional input.
STATIC_INPUTS = {"scan_mode": 0, "scan_en": 0}

SYNC_FILE = "vfu_sync.sv"
SYNC_FIRST_STAGE = "stage1_q"

FLOPS = {
    "$dff": ("D",), "$dffe": ("D", "EN"), "$sdff": ("D", "SRST"), "$sdffe": ("D", "SRST", "EN"),
    "$sdffce": ("D", "SRST", "EN"), "$adff": ("D",), "$adffe": ("D", "EN"), "$aldff": ("D",),
    "$aldffe": ("D", "EN"), "$dffsr": ("D",), "$dffsre": ("D", "EN"), "$ff": ("D",),
    "$dlatch": ("D", "EN"), "$adlatch": ("D", "EN"), "$dlatchsr": ("D", "EN"),
}
ASYNC_PINS = {"ARST", "ALOAD", "SET", "CLR", "R", "S"}
IGNORED = {"$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair", "$scopeinfo",
           "$initstate", "$anyconst", "$anyseq"}
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bwmux"}
REDUCE = {"$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
          "$logic_not", "$logic_and", "$logic_or"}
ARITH = {"$add", "$sub", "$mul", "$neg", "$lt", "$le", "$gt", "$ge", "$shl", "$shr", "$sshl",
         "$sshr", "$shift", "$shiftx", "$div", "$mod", "$divfloor", "$modfloor", "$pow"}
SELECT = {"$mux", "$pmux", "$bmux", "$demux"}
COMPARE = {"$eq", "$ne", "$eqx", "$nex"}
COMBINATIONAL = BITWISE | REDUCE | ARITH | SELECT | COMPARE


class Problem(Exception):
    pass


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str):
        value = int(value, 2) if value else 0
    return value


def extend(bits, width, signed):
    if len(bits) >= width:
        return bits[:width]
    pad = bits[-1] if signed and bits else 0
    return bits + [pad] * (width - len(bits))


def to_int(bits, signed):
    value = sum(bit << i for i, bit in enumerate(bits))
    if signed and bits and bits[-1]:
        value -= 1 << len(bits)
    return value


def from_int(value, width):
    return [(value >> i) & 1 for i in range(width)]


def common(candidates, width):
    out = []
    for i in range(width):
        values = {c[i] for c in candidates}
        out.append(values.pop() if len(values) == 1 else None)
    return out


def and3(values):
    if 0 in values:
        return 0
    return 1 if all(v == 1 for v in values) else None


def or3(values):
    if 1 in values:
        return 1
    return 0 if all(v == 0 for v in values) else None


def xor3(values):
    if None in values:
        return None
    return sum(values) & 1


# three-valued evaluation, None is unknown
def evaluate(kind, cell, inputs):
    width = parameter(cell, "Y_WIDTH", parameter(cell, "WIDTH", 0))
    a_signed = parameter(cell, "A_SIGNED")
    b_signed = parameter(cell, "B_SIGNED")

    if kind in ("$not", "$pos", "$buf"):
        a = extend(inputs["A"], width, a_signed)
        return [None if v is None else (1 - v if kind == "$not" else v) for v in a]

    if kind in ("$and", "$or", "$xor", "$xnor"):
        signed = a_signed and b_signed
        a = extend(inputs["A"], width, signed)
        b = extend(inputs["B"], width, signed)
        operation = {"$and": and3, "$or": or3, "$xor": xor3, "$xnor": xor3}[kind]
        out = [operation([x, y]) for x, y in zip(a, b)]
        if kind == "$xnor":
            out = [None if v is None else 1 - v for v in out]
        return out

    if kind == "$bwmux":
        return [x if s == 0 else y if s == 1 else (x if x == y else None)
                for x, y, s in zip(inputs["A"], inputs["B"], inputs["S"])]

    if kind in REDUCE:
        a = inputs["A"]
        if kind == "$reduce_and":
            bit = and3(a)
        elif kind in ("$reduce_or", "$reduce_bool"):
            bit = or3(a)
        elif kind == "$reduce_xor":
            bit = xor3(a)
        elif kind == "$reduce_xnor":
            bit = xor3(a)
            bit = None if bit is None else 1 - bit
        elif kind == "$logic_not":
            bit = or3(a)
            bit = None if bit is None else 1 - bit
        elif kind == "$logic_and":
            bit = and3([or3(a), or3(inputs["B"])])
        else:
            bit = or3([or3(a), or3(inputs["B"])])
        return extend([bit], width, False)

    if kind == "$mux":
        s = inputs["S"][0]
        if s == 0:
            return list(inputs["A"])
        if s == 1:
            return list(inputs["B"])
        return [x if x == y else None for x, y in zip(inputs["A"], inputs["B"])]

    if kind == "$pmux":
        width = parameter(cell, "WIDTH")
        select = inputs["S"]
        candidates = []
        if 1 not in select:
            candidates.append(inputs["A"])
        for k, s in enumerate(select):
            if s != 0:
                candidates.append(inputs["B"][k * width:(k + 1) * width])
        if select.count(1) > 1:
            return [None] * width
        return common(candidates, width)

    if kind == "$bmux":
        width = parameter(cell, "WIDTH")
        select = inputs["S"]
        candidates = []
        for k in range(1 << len(select)):
            if all(s is None or s == (k >> i) & 1 for i, s in enumerate(select)):
                candidates.append(inputs["A"][k * width:(k + 1) * width])
        return common(candidates, width)

    if kind == "$demux":
        width = parameter(cell, "WIDTH")
        select = inputs["S"]
        out = []
        for k in range(1 << len(select)):
            match = [s is None or s == (k >> i) & 1 for i, s in enumerate(select)]
            exact = all(s is not None for s in select)
            for bit in inputs["A"]:
                if not all(match):
                    out.append(0)
                elif exact:
                    out.append(bit)
                else:
                    out.append(0 if bit == 0 else None)
        return out

    if kind in COMPARE:
        size = max(len(inputs["A"]), len(inputs["B"]))
        signed = a_signed and b_signed
        a = extend(inputs["A"], size, signed)
        b = extend(inputs["B"], size, signed)
        if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
            equal = 0
        elif all(x is not None for x in a + b):
            equal = 1
        else:
            return extend([None], width, False)
        return extend([equal if kind in ("$eq", "$eqx") else 1 - equal], width, False)

    if kind in ARITH:
        a_bits = inputs.get("A", [])
        b_bits = inputs.get("B", [])
        if None in a_bits or None in b_bits:
            return [None] * width
        signed = a_signed and b_signed
        a = to_int(a_bits, a_signed if kind in ("$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx")
                   else signed)
        b = to_int(b_bits, b_signed if kind in ("$shift", "$shiftx") else
                   (False if kind in ("$shl", "$shr", "$sshl", "$sshr") else signed))
        if kind == "$add":
            value = a + b
        elif kind == "$sub":
            value = a - b
        elif kind == "$mul":
            value = a * b
        elif kind == "$neg":
            value = -a
        elif kind == "$lt":
            value = int(a < b)
        elif kind == "$le":
            value = int(a <= b)
        elif kind == "$gt":
            value = int(a > b)
        elif kind == "$ge":
            value = int(a >= b)
        elif kind in ("$shl", "$sshl"):
            value = a << b
        elif kind == "$sshr":
            value = a >> b
        elif kind == "$shr":
            value = (a & ((1 << len(a_bits)) - 1)) >> b
        elif kind in ("$shift", "$shiftx"):
            if kind == "$shiftx" and not 0 <= b <= len(a_bits) - width:
                return [None] * width
            unsigned = a & ((1 << len(a_bits)) - 1) if not a_signed else a
            value = unsigned >> b if b >= 0 else unsigned << -b
        elif kind in ("$div", "$divfloor", "$mod", "$modfloor", "$pow"):
            if b == 0 and kind != "$pow":
                return [None] * width
            if kind == "$pow":
                value = a ** b if b >= 0 else 0
            elif kind == "$divfloor":
                value = a // b
            elif kind == "$modfloor":
                value = a % b
            else:
                quotient = abs(a) // abs(b) * (1 if (a < 0) == (b < 0) else -1)
                value = quotient if kind == "$div" else a - quotient * b
        return from_int(value, width)

    raise Problem(f"no evaluation for cell type {kind}")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            raise Problem(f"top {top} not in {path}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        self.driver = {}
        self.loads = {}

        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    current = self.names.get(bit)
                    if current is None or (current.count("."), len(current)) > (label.count("."), len(label)):
                        self.names[bit] = label

        for name, cell in self.cells.items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            if kind.startswith("$") and kind not in COMBINATIONAL and kind not in FLOPS \
                    and kind not in IGNORED:
                raise Problem(f"cell {name} of type {kind} is not understood")
            if not kind.startswith("$") and not directions:
                raise Problem(f"instance {name} of {kind} has no port directions")
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    direction = "output" if port in ("Y", "Q") else "input"
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, port, index))

    def label(self, bit):
        return self.names.get(bit, f"net {bit}")

    def register(self, name):
        return name[len("$driver$"):] if name.startswith("$driver$") else name


def constant(bit):
    return {"0": 0, "1": 1}.get(bit) if isinstance(bit, str) else None


class Check:
    def __init__(self, netlist, resets):
        self.net = netlist
        self.resets = resets
        self.gates = {}
        for name, cell in netlist.cells.items():
            ports = cell["connections"]
            if not cell["type"].startswith("$") and {"CLK", "GCLK", "ENA"} <= set(ports):
                self.gates[name] = cell
        self.base = {}
        self.settle(self.base, self.static_start(), whole=True)

    def value(self, values, bit):
        if isinstance(bit, str):
            return constant(bit)
        if bit in values:
            return values[bit]
        return self.base.get(bit)

    def static_start(self):
        start = {}
        for port, value in STATIC_INPUTS.items():
            if port in self.net.ports:
                for bit in self.net.ports[port]["bits"]:
                    start[bit] = value
        return start

    def evaluate_cell(self, name, values):
        cell = self.net.cells[name]
        inputs = {port: [self.value(values, b) for b in bits]
                  for port, bits in cell["connections"].items() if port not in ("Y",)}
        return evaluate(cell["type"], cell, inputs)

    # three-valued settling from the changed bits through combinational cells
    def settle(self, values, changed, whole=False):
        values.update(changed)
        queue = deque()
        queued = set()
        if whole:
            for name, cell in self.net.cells.items():
                if cell["type"] in COMBINATIONAL:
                    queue.append(name)
                    queued.add(name)
        else:
            for bit in changed:
                for name, _, _ in self.net.loads.get(bit, ()):
                    if self.net.cells[name]["type"] in COMBINATIONAL and name not in queued:
                        queue.append(name)
                        queued.add(name)
        steps = 0
        while queue:
            steps += 1
            if steps > 50 * len(self.net.cells) + 1000:
                raise Problem("three-valued evaluation does not settle")
            name = queue.popleft()
            queued.discard(name)
            out = self.evaluate_cell(name, values)
            for bit, new in zip(self.net.cells[name]["connections"]["Y"], out):
                if not isinstance(bit, int) or self.value(values, bit) == new:
                    continue
                if bit in changed and not whole:
                    continue
                values[bit] = new
                for load, _, _ in self.net.loads.get(bit, ()):
                    if self.net.cells[load]["type"] in COMBINATIONAL and load not in queued:
                        queue.append(load)
                        queued.add(load)

    # output bits that an input bit can move, with the static inputs applied
    def fanout(self, name, port, index):
        cell = self.net.cells[name]
        kind = cell["type"]
        y = cell["connections"]["Y"]
        if kind in BITWISE:
            if kind == "$bwmux" and port == "S":
                return [y[index]]
            signed = parameter(cell, "A_SIGNED") if port == "A" else parameter(cell, "B_SIGNED")
            size = len(cell["connections"][port])
            if index < size - 1 or not signed:
                return [y[index]] if index < len(y) else []
            return y[index:]
        if kind in SELECT and port != "S":
            select = [self.value({}, b) for b in cell["connections"]["S"]]
            if kind == "$demux":
                return y
            width = parameter(cell, "WIDTH")
            if kind == "$mux":
                if (select[0] == 0 and port == "B") or (select[0] == 1 and port == "A"):
                    return []
                return [y[index]]
            if kind == "$pmux":
                if port == "A":
                    return [] if 1 in select else [y[index]]
                return [] if select[index // width] == 0 else [y[index % width]]
            k = index // width
            if any(s is not None and s != (k >> i) & 1 for i, s in enumerate(select)):
                return []
            return [y[index % width]]
        return y

    def sources(self):
        found = []
        for port, active in self.resets:
            if port not in self.net.ports:
                raise Problem(f"reset port {port} is not in the netlist")
            for bit in self.net.ports[port]["bits"]:
                found.append((bit, active, port))
        for name, cell in self.net.cells.items():
            kind = cell["type"]
            ports = cell["connections"]
            if kind not in FLOPS or not (ASYNC_PINS & set(ports)):
                continue
            for index, bit in enumerate(ports["Q"]):
                if not isinstance(bit, int):
                    continue
                if kind in ("$adff", "$adffe"):
                    active = from_int(parameter(cell, "ARST_VALUE"), len(ports["Q"]))[index]
                elif kind in ("$aldff", "$aldffe"):
                    active = constant(ports["AD"][index])
                else:
                    active = None
                found.append((bit, active, self.net.label(bit)))
        return found

    # forward cone of one bit, each net with the nets it is reached from
    def cone(self, start):
        reached = {start: []}
        ends = []
        queue = deque([start])
        while queue:
            bit = queue.popleft()
            for name, port, index in self.net.loads.get(bit, ()):
                kind = self.net.cells[name]["type"]
                if kind in IGNORED:
                    continue
                if kind not in COMBINATIONAL:
                    ends.append((name, port, index, bit))
                    continue
                for out in self.fanout(name, port, index):
                    if not isinstance(out, int) or self.base.get(out) is not None:
                        continue
                    if out not in reached:
                        reached[out] = []
                        queue.append(out)
                    reached[out].append(bit)
        return reached, ends

    def first_stage(self, name, cell):
        register = self.net.register(name)
        source = cell.get("attributes", {}).get("src", "")
        if register.split(".")[-1] == SYNC_FIRST_STAGE and os.path.basename(source.split(":")[0]) == SYNC_FILE:
            return True
        clock = cell["connections"].get("CLK")
        for bit in cell["connections"]["Q"]:
            loads = self.net.loads.get(bit, [])
            if len(loads) != 1 or any(bit in p["bits"] for p in self.net.ports.values()):
                return False
            load, port, _ = loads[0]
            other = self.net.cells[load]
            if other["type"] not in FLOPS or port != "D" or other["connections"].get("CLK") != clock:
                return False
        return True

    def clock_open(self, bit, values, seen=()):
        if bit in seen or not isinstance(bit, int):
            return isinstance(bit, int)
        driver = self.net.driver.get(bit)
        if driver is None:
            return True
        name, port, _ = driver
        if name in self.gates:
            cell = self.gates[name]
            enable = [self.value(values, b) for b in cell["connections"]["ENA"] + cell["connections"].get("SE", [])]
            if 1 not in enable:
                return False
            return self.clock_open(cell["connections"]["CLK"][0], values, seen + (bit,))
        return False

    # After proc a synchronous reset or enable is logic in front of D, so a
    # register counts as cleared when D is known with the signal asserted and
    # every other input unknown, and its clock is not gated off.
    def cleared(self, name, values):
        cell = self.net.cells[name]
        kind = cell["type"]
        if kind not in FLOPS or "latch" in kind:
            return False
        ports = cell["connections"]
        enabled = "EN" not in ports or self.value(values, ports["EN"][0]) == parameter(cell, "EN_POLARITY", 1)
        known = all(self.value(values, b) is not None for b in ports["D"])
        if "SRST" in ports and self.value(values, ports["SRST"][0]) == parameter(cell, "SRST_POLARITY", 1):
            known = True
            enabled = enabled or kind != "$sdffce"
        return known and enabled and self.clock_open(ports["CLK"][0], values)

    def gated_registers(self, gate):
        out = []
        targets = [b for b in self.gates[gate]["connections"]["GCLK"] if isinstance(b, int)]
        for bit in targets:
            for name, port, _ in self.net.loads.get(bit, ()):
                if name in self.gates and port == "CLK":
                    out.extend(self.gated_registers(name))
                else:
                    out.append((name, port))
        return out

    def judge(self, bit, active):
        reached, ends = self.cone(bit)
        values = {}
        if active is not None:
            self.settle(values, {bit: active})
        findings = []
        for name, port, index, via in ends:
            cell = self.net.cells[name]
            kind = cell["type"]
            if kind in FLOPS:
                if port in ASYNC_PINS:
                    continue
                if port in FLOPS[kind]:
                    if self.first_stage(name, cell):
                        continue
                    ok = active is not None and self.cleared(name, values)
                    findings.append((name, port, index, via, ok))
                else:
                    findings.append((name, port, index, via, False))
            elif name in self.gates:
                if port == "CLK":
                    findings.append((name, port, index, via, False))
                    continue
                ok = active is not None
                for register, pin in self.gated_registers(name):
                    if pin != "CLK" or not self.cleared(register, values):
                        ok = False
                findings.append((name, port, index, via, ok))
            else:
                findings.append((name, port, index, via, False))
        return reached, findings

    def line(self, bit):
        driver = self.net.driver.get(bit)
        source = self.net.cells[driver[0]].get("attributes", {}).get("src", "") if driver else ""
        if not source:
            return None
        file, _, place = source.split("|")[0].rpartition(":")
        return f"{os.path.basename(file)}:{place.split('.')[0]}"

    # named nets along every route, then the line of the logic after the last
    def routes(self, reached, end, limit=8):
        memo = {}

        def walk(bit, seen):
            if bit in memo:
                return memo[bit]
            label = self.net.names.get(bit)
            found = set() if reached[bit] else {((), None)}
            for previous in reached[bit]:
                if previous not in seen:
                    found.update(walk(previous, seen | {bit}))
            out = set()
            for stops, line in found:
                if label:
                    out.add((stops + (label,), None))
                elif line is None and stops:
                    out.add((stops, self.line(bit)))
                else:
                    out.add((stops, line))
                if len(out) >= limit:
                    break
            memo[bit] = out
            return out

        sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
        return sorted(" > ".join(stops + ((line,) if line else ())) for stops, line in walk(end, frozenset()))


def ranges(indices):
    indices = sorted(set(indices))
    runs = [[indices[0], indices[0]]]
    for index in indices[1:]:
        if index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else str(low) for low, high in reversed(runs))


def scope(check, name):
    return check.net.register(name).rpartition(".")[0]


def endpoint(check, name, port, indices):
    cell = check.net.cells[name]
    if cell["type"] in FLOPS:
        register = check.net.register(name)
        width = len(cell["connections"]["Q"])
        return f"{register}[{ranges(indices)}]" if width > 1 else register, port
    width = len(cell["connections"][port])
    return name, f"{port}[{ranges(indices)}]" if width > 1 else port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        resets = []
        for reset in [design["reset"]] + design.get("more_resets", []):
            resets.append((reset["port"], 0 if reset["active"] == "low" else 1))
        net = Netlist(args.netlist, design["top"])
        check = Check(net, resets)
        sources = check.sources()
        if not sources:
            raise Problem("no asynchronously asserted signal found")
        offences = 0
        pins = 0
        for bit, active, label in sources:
            reached, findings = check.judge(bit, active)
            pins += len(findings)
            if all(ok for *_, ok in findings):
                continue

            # every register of a faulty source, grouped by register, pin and route
            groups = {}
            for name, port, index, via, ok in findings:
                for route in check.routes(reached, via):
                    groups.setdefault((ok, name, port, route), []).append(index)
            # registers it clears are listed beside those it does not, in the same instance
            scopes = {scope(check, name) for ok, name, *_ in groups if not ok}
            others = set()
            for (ok, name, port, route), indices in sorted(groups.items()):
                if ok and scope(check, name) not in scopes:
                    others.add(name)
                    continue
                register, pin = endpoint(check, name, port, indices)
                how = "cleared by it, unlike the others" if ok else "not cleared by it"
                print(f"{label} -> {register} {pin} ({how}) via {route}")
                offences += 1
            if others:
                print(f"{label} also clears {len(others)} registers elsewhere")
    except KeyError as error:
        print(f"RESET DOMAINS FAIL: no {error} in the design or netlist")
        return 2
    except (OSError, ValueError, Problem) as error:
        print(f"RESET DOMAINS FAIL: {error}")
        return 2

    print(f"{len(sources)} asynchronously asserted sources reach {pins} register and gate pins")
    if offences:
        print(f"RESET DOMAINS FAIL: {offences} crossing path{'s' if offences > 1 else ''}")
        return 1
    print("RESET DOMAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
