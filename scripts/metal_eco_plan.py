#!/usr/bin/env python3
# Lufira-HMR metal-only ECO plan

import argparse
import csv
import math
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
BUFFER = re.compile(r"^(BUF|HB)")
FLOP = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")

# The change, as gates of the RX port's start-beat decode and the classifier's window enables.
# Each gate names its function and its inputs: taps into the base or other gates. early:<bit>
# is an rx_tuser bit at its first buffer, ahead of the hold buffers, and in:<bit> the same bit
# where it fans out to the header registers; read: and register: are the header's kind bits.
DECODE = [
    ("length_98_zero", "NOR2", ["early:9", "early:8"]),
    ("length_76_zero", "NOR2", ["early:7", "early:6"]),
    ("length_54_any", "OR2", ["early:5", "early:4"]),
    ("format_type_low", "NOR2", ["early:31", "early:28"]),
    ("start_low_n", "NAND2", ["early:128", "format_type_low"]),
    ("length_96_nonzero", "NAND2", ["length_98_zero", "length_76_zero"]),
    ("start_length_n", "OR2", ["length_96_nonzero", "start_low_n"]),
    ("start_short", "NOR2", ["start_length_n", "length_54_any"]),
    ("length_32_zero", "NOR2", ["early:3", "early:2"]),
    ("length_10_zero", "NOR2", ["early:1", "early:0"]),
    ("length_0_n", "INV", ["early:0"]),
    ("length_1_n", "INV", ["early:1"]),
    ("length_10_is_1", "NOR2", ["early:1", "length_0_n"]),
    ("length_10_is_2", "NOR2", ["length_1_n", "early:0"]),
    ("length_10_one_hot", "AOI21", ["early:1", "early:0", "length_10_zero"]),
    ("length_32_one_hot", "AOI21", ["early:3", "early:2", "length_32_zero"]),
    ("length_1_low_n", "NAND2", ["length_32_zero", "length_10_is_1"]),
    ("length_12_low_n", "NAND2", ["length_32_zero", "length_10_one_hot"]),
    ("length_248_low_n", "AOI22", ["length_32_zero", "length_10_is_2", "length_10_zero", "length_32_one_hot"]),
    ("type_1_n", "INV", ["early:25"]),
    ("type_20_zero", "NOR2", ["early:26", "early:24"]),
    ("io_config_type_n", "AOI22", ["type_20_zero", "early:25", "early:26", "type_1_n"]),
    ("io_config_n", "OR2", ["early:27", "io_config_type_n"]),
    ("atomic_n", "NAND2", ["early:30", "early:27"]),
    ("type_21_n", "NAND2", ["early:26", "type_1_n"]),
    ("fetch_add_swap_n", "OR2", ["atomic_n", "type_21_n"]),
    ("type_21_both_n", "NAND2", ["early:26", "early:25"]),
    ("atomic_21_n", "OR2", ["atomic_n", "type_21_both_n"]),
    ("compare_swap_n", "OR2", ["atomic_21_n", "early:24"]),
    ("io_config_ok", "NOR2", ["io_config_n", "length_1_low_n"]),
    ("fetch_add_swap_ok", "NOR2", ["fetch_add_swap_n", "length_12_low_n"]),
    ("compare_swap_ok", "NOR2", ["compare_swap_n", "length_248_low_n"]),
    ("unsupported_12_n", "AOI22", ["start_short", "io_config_ok", "start_short", "fetch_add_swap_ok"]),
    ("unsupported_3_n", "NAND2", ["start_short", "compare_swap_ok"]),
    ("unsupported", "NAND2", ["unsupported_12_n", "unsupported_3_n"]),
    ("type_21_any", "OR2", ["early:26", "early:25"]),
    ("memory_type", "NOR2", ["early:27", "type_21_any"]),
    ("other_type", "INV", ["memory_type"]),
    ("cas_mark", "AND2", ["early:27", "early:25"]),
    ("cas_mark_n", "INV", ["cas_mark"]),
]

# Header bits rewritten, each with the loads it takes over, and the kind bits
FORCED = (
    [("read_kind", "OR2", ["read:", "unsupported"], "read:"),
     ("register_kind", "OR2", ["register:", "unsupported"], "register:")]
    + [(f"address_{bit}", "AND2", [f"in:{bit}", "memory_type"], f"in:{bit}") for bit in list(range(66, 71)) + list(range(98, 103))]
    + [(f"byte_enable_{bit}", "OR2", [f"in:{bit}", "other_type"], f"in:{bit}") for bit in (32, 35, 39)]
    + [(f"length_bit_{bit}", "AO22", ["cas_mark", f"in:{bit + 1}", "cas_mark_n", f"in:{bit}"], f"in:{bit}") for bit in range(3)]
    + [("length_bit_3", "AND2", ["in:3", "cas_mark_n"], "in:3")]
)

ENABLES = ["sq_enable", "list_enable", "payload_enable"] + [f"data_enable[{c}]" for c in range(12)]

# Spare masters that can serve each function: master prefix, pin of each input in order,
# pins tied to the input before them (a doubled pin) and the output
REALIZATIONS = {
    "NOR2": [("NOR2x", ["A", "B"]), ("AOI21x", ["A1+A2", "B"])],
    "NAND2": [("NAND2x", ["A", "B"]), ("OAI21x", ["A1+A2", "B"])],
    "INV": [("INVx", ["A"])],
    "BUF": [("BUFx", ["A"])],
    "AOI21": [("AOI21x", ["A1", "A2", "B"])],
    "AOI22": [("AOI22x", ["A1", "A2", "B1", "B2"])],
    "AO22": [("AO22x", ["A1", "A2", "B1", "B2"])],
    "AND2": [("AO21x", ["A1", "A2"]), ("OA21x", ["A1+A2", "B"]), ("AO22x", ["A1", "A2"]), ("NAND2x", ["A", "B"], "INV")],
    "OR2": [("AO21x", ["A1+A2", "B"]), ("AO22x", ["A1+A2", "B1+B2"]), ("NOR2x", ["A", "B"], "INV")],
}

# A realization with an inverter behind it costs this much more, in um of wire
SECOND_CELL_COST = 15.0


def parse_def(path):
    cells = {}
    nets = {}
    ports = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = "nets" if line.startswith("NETS") else "special"
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", line)
                if match:
                    ports[match.group(1)] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)(.*)", line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                    rest = match.group(2)
                else:
                    rest = line
                if current is None:
                    continue
                head = rest.split("+", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[current].append((inst, pin))
                if "+" in rest or ";" in rest:
                    current = None
    return cells, nets, ports


class Design:
    def __init__(self, cells, nets, ports):
        self.cells = cells
        self.nets = nets
        self.ports = ports
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for net, terms in nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                self.pins.setdefault(inst, {})[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.cells[inst][0]

    def place(self, inst):
        _, x, y = self.cells[inst]
        return (x / 1000.0, y / 1000.0)

    def net_place(self, net):
        points = [self.place(inst) for inst, _ in self.loads.get(net, []) if inst in self.cells]
        driver = self.driver.get(net)
        if driver and driver[0] in self.cells:
            points.append(self.place(driver[0]))
        if not points:
            raise SystemExit(f"net {net} has no placed pin")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def find_flop(self, pattern):
        found = [inst for inst in self.cells if re.fullmatch(pattern, inst.replace("\\", ""))]
        if len(found) != 1:
            raise SystemExit(f"{len(found)} cells match {pattern}")
        return found[0]

    # Take a port at the output of its first buffer, ahead of its hold buffers
    def early_net(self, bit):
        net = self.ports[f"rx_tuser[{bit}]"]
        loads = self.loads.get(net, [])
        if len(loads) == 1 and BUFFER.match(self.master(loads[0][0])):
            return self.pins[loads[0][0]]["Y"]
        return net

    # Follow a port through the buffers that carry it alone to the net that fans out
    def input_net(self, bit):
        port = f"rx_tuser[{bit}]"
        if port not in self.ports:
            raise SystemExit(f"no port {port}")
        net = self.ports[port]
        while True:
            loads = self.loads.get(net, [])
            if len(loads) == 1 and BUFFER.match(self.master(loads[0][0])):
                net = self.pins[loads[0][0]]["Y"]
                continue
            return net

    # Walk back through buffers to the net that a logic cell drives
    def source(self, net):
        while True:
            driver = self.driver.get(net)
            if not driver or driver[0] == "PIN" or not BUFFER.match(self.master(driver[0])):
                return net
            net = self.pins[driver[0]]["A"]

    # Cells that a net reaches within a few logic levels, stopping at flops
    def fanout_cone(self, net, depth):
        reached = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                for inst, pin in self.loads.get(current, []):
                    if inst in reached:
                        continue
                    reached.add(inst)
                    if FLOP.match(self.master(inst)):
                        continue
                    for out_pin, out_net in self.pins[inst].items():
                        if out_pin in OUTPUT_PINS:
                            following.append(out_net)
            frontier = following
        return reached

    # The header input net of one header bit: the data input shared by both slots' muxes
    def header_net(self, bit):
        inputs = []
        for slot in (0, 1):
            flop = self.find_flop(rf"u_front\.u_rx_port\.header_q\[{slot}\]\[{bit}\]\$.*")
            mux_net = self.source(self.pins[flop]["D"])
            mux = self.driver[mux_net][0]
            inputs.append({self.source(net) for pin, net in self.pins[mux].items() if pin not in OUTPUT_PINS})
        common = inputs[0] & inputs[1]
        if len(common) != 1:
            raise SystemExit(f"header bit {bit}: {len(common)} shared mux inputs {sorted(common)}")
        return common.pop()

    # Loads of a net that reach only the given flops within three levels
    def loads_into(self, net, flops):
        moved = []
        for inst, pin in self.loads.get(net, []):
            if FLOP.match(self.master(inst)):
                continue
            out_nets = [n for p, n in self.pins[inst].items() if p in OUTPUT_PINS]
            cone = set()
            for out_net in out_nets:
                cone |= self.fanout_cone(out_net, 3)
            reached = {cell for cell in cone if FLOP.match(self.master(cell))}
            if reached and reached <= flops:
                moved.append((inst, pin))
        return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--usage", help="table of the spares used and left by kind and region")
    args = parser.parse_args()

    print(f"reading {args.def_file}", flush=True)
    design = Design(*parse_def(args.def_file))
    print(f"{len(design.cells)} cells, {len(design.nets)} nets", flush=True)

    # Find the taps
    taps = {}
    fixed_loads = {}
    for bit in [128, 31, 30, 28, 27, 26, 25, 24] + list(range(10)) + list(range(66, 71)) + list(range(98, 103)) + [32, 35, 39]:
        taps[f"in:{bit}"] = design.input_net(bit)
        taps[f"early:{bit}"] = design.early_net(bit)
    header_flops = {}
    for bit in (0, 2):
        header_flops[bit] = {design.find_flop(rf"u_front\.u_rx_port\.header_q\[{slot}\]\[{bit}\]\$.*") for slot in (0, 1)}
        header_flops[bit].add(design.find_flop(rf"u_front\.u_rx_port\.head_q\[{bit}\]\$.*"))
    taps["read:"] = design.header_net(2)
    taps["register:"] = design.header_net(0)
    head_register = design.find_flop(r"u_front\.u_rx_port\.head_q\[0\]\$.*")
    taps["head_register_n"] = design.pins[head_register]["QN"]

    # Every forced header bit takes all loads of its input net, except the read and register
    # bits, whose nets also feed the other kind bits
    for name, function, inputs, target in FORCED:
        net = taps[target]
        if target == "read:":
            loads = design.loads_into(net, header_flops[2])
        elif target == "register:":
            loads = design.loads_into(net, header_flops[0])
        else:
            loads = list(design.loads.get(net, []))
        if not loads:
            raise SystemExit(f"{name}: no loads found on {net}")
        fixed_loads[name] = loads

    # Close the windows at each enable's own loads, leaving its feedback and scan pins
    gates = list(DECODE) + [(name, function, inputs) for name, function, inputs, _ in FORCED]
    gates.append(("head_register_n_buffer", "BUF", ["head_register_n"]))
    for enable in ENABLES:
        flop = design.find_flop(rf"u_front\.u_config\.{re.escape(enable)}\$.*")
        enable_n = design.pins[flop]["QN"]
        own = {flop}
        loads = []
        enable_q = None
        for inst, pin in design.loads.get(enable_n, []):
            if pin == "SI":
                continue
            cone = set()
            for p, n in design.pins[inst].items():
                if p in OUTPUT_PINS:
                    cone |= design.fanout_cone(n, 3)
            if flop in cone:
                if design.master(inst).startswith("INV") and enable_q is None:
                    enable_q = design.pins[inst]["Y"]
                continue
            loads.append((inst, pin))
        if not loads:
            raise SystemExit(f"{enable}: no window loads on {enable_n}")
        name = "window_" + re.sub(r"\W", "_", enable).strip("_")
        taps[f"enable:{enable}"] = enable_n
        if enable_q:
            taps[f"enable_q:{enable}"] = enable_q
            gates.append((name, "NAND2", [f"enable_q:{enable}", "head_register_n_buffer"]))
        else:
            gates.append((name + "_q", "INV", [f"enable:{enable}"]))
            gates.append((name, "NAND2", [name + "_q", "head_register_n_buffer"]))
        fixed_loads[name] = loads

    # Read the spares
    spares = []
    with open(args.spares) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        if row["kind"] in ("tie", "flop"):
            continue
        if row["instance"] not in design.cells:
            raise SystemExit(f"spare {row['instance']} is not in the base")
        spares.append(row["instance"])
    ties = {}
    for row in csv.DictReader(rows):
        if row["kind"] == "tie":
            ties[row["cluster"]] = row["instance"]
    print(f"{len(spares)} spare gates, {len(gates)} gates to place", flush=True)

    # Place each gate on the free spare nearest to its connections, twice over
    gate_names = [g[0] for g in gates]
    gate_by_name = {g[0]: g for g in gates}
    users = {}
    for name, function, inputs in gates:
        for source in inputs:
            users.setdefault(source, []).append(name)
    chosen = {}
    free = set(spares)

    # Each gate's fixed and placed neighbours: its inputs' drivers, its users and its loads
    def neighbours(name):
        points = []
        _, _, inputs = gate_by_name[name]
        for source in inputs:
            if source in chosen:
                points.append(design.place(chosen[source][0]))
            elif source in taps:
                driver = design.driver.get(taps[source])
                if driver and driver[0] in design.cells:
                    points.append(design.place(driver[0]))
                else:
                    points.append(design.net_place(taps[source]))
        for user in users.get(name, []):
            if user in chosen:
                points.append(design.place(chosen[user][0]))
        for inst, _ in fixed_loads.get(name, []):
            points.append(design.place(inst))
        return points

    # Take the free spare of a fitting master with the least wire to the neighbours, and for a
    # realization with an inverter behind it, the free inverter nearest to that spare
    def best_spare(function, points):
        best = None
        for spare in sorted(free):
            master = design.master(spare)
            for realization in REALIZATIONS[function]:
                prefix, pins = realization[0], realization[1]
                if not master.startswith(prefix):
                    continue
                x, y = design.place(spare)
                cost = sum(abs(x - px) + abs(y - py) for px, py in points)
                second = None
                if len(realization) > 2:
                    inverters = [(abs(design.place(other)[0] - x) + abs(design.place(other)[1] - y), other)
                                 for other in free if other != spare and design.master(other).startswith("INVx")]
                    if not inverters:
                        continue
                    step, second = min(inverters)
                    cost += SECOND_CELL_COST + step
                if best is None or cost < best[0]:
                    best = (cost, spare, pins, second)
        if best is None:
            raise SystemExit(f"no free spare for a {function}")
        return best

    for sweep in range(4):
        for name in gate_names:
            if name in chosen:
                released = chosen.pop(name)
                free.add(released[0])
                if released[2]:
                    free.add(released[2])
            points = neighbours(name)
            if not points:
                continue
            cost, spare, pins, second = best_spare(gate_by_name[name][1], points)
            free.discard(spare)
            if second:
                free.discard(second)
            chosen[name] = (spare, pins, second)
    missing = [name for name in gate_names if name not in chosen]
    if missing:
        raise SystemExit(f"gates without a place: {missing}")

    # Write the plan: new nets, spare pins, moved loads
    def net_of(source):
        return taps[source] if source in taps else f"eco22_{source}"

    plan = []
    record = []
    for name, function, inputs in gates:
        spare, pins, second = chosen[name]
        output = f"eco22_{name}"
        plan.append(f"net {output}")
        if second:
            plan.append(f"net {output}_n")
            plan.append(f"connect {spare} Y {output}_n")
            plan.append(f"connect {second} A {output}_n")
            plan.append(f"connect {second} Y {output}")
        else:
            plan.append(f"connect {spare} Y {output}")
        for source, pin_group in zip(inputs, pins):
            for pin in pin_group.split("+"):
                plan.append(f"connect {spare} {pin} {net_of(source)}")
        for inst, pin in fixed_loads.get(name, []):
            plan.append(f"move {inst} {pin} {output}")
        x, y = design.place(spare)
        if second:
            sx, sy = design.place(second)
            record.append([name + " (inverter)", "INV", second, design.master(second), f"{sx:.3f}", f"{sy:.3f}",
                           f"{output}_n", output, ""])
        record.append([name, function, spare, design.master(spare), f"{x:.3f}", f"{y:.3f}",
                       " ".join(net_of(source) for source in inputs), output,
                       " ".join(f"{inst}/{pin}" for inst, pin in fixed_loads.get(name, []))])
    with open(args.plan, "w") as handle:
        handle.write("# generated by scripts/metal_eco_plan.py from " + args.def_file + "\n")
        handle.write("\n".join(plan) + "\n")
    with open(args.record, "w", newline="") as handle:
        handle.write("# generated by scripts/metal_eco_plan.py: each gate of the change on its spare cell\n")
        writer = csv.writer(handle)
        writer.writerow(["gate", "function", "spare", "master", "x_um", "y_um", "inputs", "output", "loads_taken"])
        writer.writerows(record)
    used = len(chosen) + sum(1 for value in chosen.values() if value[2])
    print(f"plan: {used} spares used, {len(spares) - used} left; {sum(len(v) for v in fixed_loads.values())} loads moved", flush=True)

    # Count the spares used and left by kind and region, ties and flops included
    if args.usage:
        taken = {row[2] for row in record}
        if len(taken) != used:
            raise SystemExit(f"the record names {len(taken)} spares, the plan uses {used}")
        kinds = []
        table = {}
        for row in csv.DictReader(rows):
            if row["kind"] not in kinds:
                kinds.append(row["kind"])
            for region in (row["region"], "all"):
                counts = table.setdefault(region, {}).setdefault(row["kind"], [0, 0])
                counts[0 if row["instance"] in taken else 1] += 1
        with open(args.usage, "w") as handle:
            handle.write("# generated by scripts/metal_eco_plan.py: spares used/left by kind and region\n")
            handle.write(f"{'region':20}" + "".join(f"{kind:>18}" for kind in kinds + ["total"]) + "\n")
            for region, counts in table.items():
                cells = [counts.get(kind, [0, 0]) for kind in kinds]
                cells.append([sum(c[0] for c in cells), sum(c[1] for c in cells)])
                handle.write(f"{region:20}" + "".join(f"{f'{u}/{l}':>18}" for u, l in cells) + "\n")


if __name__ == "__main__":
    sys.exit(main())
