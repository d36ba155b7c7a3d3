import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_PORT = re.compile(r"\b(input|output)\s+([^;]+);")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def statements(token_list):
    statement = []
    for token in token_list:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def parse_expression(items, widths):
    """Bits of a connection, least significant first, as net names (None for constants)."""
    if not items:
        return []
    if items[0] == "{":
        bits = []
        depth = 0
        part = []
        parts = []
        for item in items[1:-1]:
            if item == "," and depth == 0:
                parts.append(part)
                part = []
                continue
            depth += item == "{"
            depth -= item == "}"
            part.append(item)
        parts.append(part)
        for part in reversed(parts):
            bits.extend(parse_expression(part, widths))
        return bits
    if "'" in items[0]:
        width = int(items[0].split("'")[0])
        return [None] * width
    name = items[0]
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return [f"{name}[{items[2]}]"]
    if len(items) == 6 and items[1] == "[" and items[3] == ":":
        high, low = int(items[2]), int(items[4])
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]
    if len(items) != 1:
        raise NetlistError(f"unexpected connection {' '.join(items)}")
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{index}]" for index in range(low, high + 1)]
    return [name]


def parse_netlist(path):
    with open(path) as netlist:
        token_list = tokens(netlist.read())
    modules = {}
    module = None
    for statement in statements(token_list):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(name_of(statement[1]))
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[3]), int(rest[1]))
                rest = rest[5:]
            for name in (name_of(item) for item in rest if item != ","):
                if span:
                    module.widths[name] = (min(span), max(span))
                if head != "wire":
                    bits = [name] if not span else [f"{name}[{index}]" for index in range(min(span), max(span) + 1)]
                    for bit in bits:
                        module.ports[bit] = head
        elif head == "assign":
            equal = statement.index("=")
            left = parse_expression(statement[1:equal], module.widths)
            right = parse_expression(statement[equal + 1:], module.widths)
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths: {' '.join(statement)}")
            module.aliases.extend(zip(left, right))
        else:
            master, instance = head, name_of(statement[1])
            pins = {}
            position = 2
            if statement[position] != "(":
                raise NetlistError(f"{path}: instance {instance} without a pin list")
            position += 1
            while position < len(statement) and statement[position] == ".":
                pin = name_of(statement[position + 1])
                depth = 0
                start = position + 3
                end = start
                while depth or statement[end] != ")":
                    depth += statement[end] in "({"
                    depth -= statement[end] in ")}"
                    end += 1
                pins[pin] = statement[start:end]
                position = end + 1
                if statement[position] == ",":
                    position += 1
            module.instances[instance] = (master, pins)
    return modules


def cell_directions(paths):
    """Pin directions of every cell model, by module name."""
    directions = {}
    for path in paths:
        with open(path) as models:
            text = models.read()
        for match in re.finditer(r"^\s*module\s+(\S+)\s*\(.*?\);(.*?)^\s*endmodule", text, flags=re.S | re.M):
            pins = {}
            for direction, names in CELL_PORT.findall(match.group(2)):
                names = re.sub(r"\b(logic|wire|reg)\b|\[[^]]*\]", " ", names)
                for name in names.replace(",", " ").split():
                    pins[name] = direction
            directions[match.group(1)] = pins
    return directions


class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.aliases:
            if left and right:
                parent[find(left)] = find(right)
        self.find = find

        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for instance, (master, pins) in module.instances.items():
            pin_directions = directions.get(master, {})
            for pin, items in pins.items():
                bits = parse_expression(items, module.widths)
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    net = find(bit)
                    key = pin if len(bits) == 1 else f"{pin}[{index}]"
                    self.pin_net[(instance, key)] = net
                    direction = pin_directions.get(pin.split("[")[0])
                    if direction == "input":
                        self.loads.setdefault(net, []).append((instance, key))
                    elif direction == "output":
                        self.drivers.setdefault(net, []).append((instance, key))
        self.port_nets = {}
        for port, direction in module.ports.items():
            self.port_nets.setdefault(find(port), []).append((port, direction))


def scan_flop(master):
    return master.startswith("SDF")


def pass_through(master):
    if master.startswith("INV"):
        return 1
    if master.startswith(("BUF", "HB")):
        return 0
    return None


def chain_ends(connectivity, net, parity, seen):
    """Scan inputs, tile chains and ports reached from a net through buffers and inverters."""
    ends = []
    if net in seen:
        return [("loop", net, parity)]
    seen.add(net)
    for instance, pin in connectivity.loads.get(net, []):
        master = connectivity.module.instances[instance][0]
        if scan_flop(master) and pin == "SI":
            ends.append(("flop", instance, parity))
        elif master == "lane_tile" and pin.startswith("scan_in["):
            ends.append(("tile", (instance, int(pin[8:-1])), parity))
        elif pass_through(master) is not None and pin == "A":
            output = connectivity.pin_net.get((instance, "Y"))
            if output is not None:
                ends.extend(chain_ends(connectivity, output, parity ^ pass_through(master), seen))
    for port, direction in connectivity.port_nets.get(net, []):
        if direction == "output" and port.startswith("scan_out["):
            ends.append(("port", port, parity))
    return ends


def clock_root(connectivity, net, roots):
    """The port, or the first cell other than a buffer, inverter or clock gate, behind a clock net."""
    if net in roots:
        return roots[net]
    roots[net] = f"loop at {net}"
    ports = [port for port, direction in connectivity.port_nets.get(net, []) if direction == "input"]
    drivers = connectivity.drivers.get(net, [])
    if ports:
        root = ports[0]
    elif len(drivers) != 1:
        root = f"{len(drivers)} drivers on {net}"
    else:
        instance, pin = drivers[0]
        master = connectivity.module.instances[instance][0]
        source = "CLK" if master.startswith("ICG") else "A"
        upstream = connectivity.pin_net.get((instance, source))
        if master.startswith(("BUF", "HB", "INV", "ICG")) and upstream is not None:
            root = clock_root(connectivity, upstream, roots)
        else:
            root = f"{instance}/{pin}"
    roots[net] = root
    return root


def trace(connectivity, tile_chains):
    chains = []
    failures = []
    on_chain = {}
    roots = {}
    inputs = sorted((port for port, direction in connectivity.module.ports.items()
                     if direction == "input" and port.startswith("scan_in[")),
                    key=lambda port: int(port[8:-1]))
    for scan_input in inputs:
        bit = int(scan_input[8:-1])
        expected_output = f"scan_out[{bit}]"
        net = connectivity.find(scan_input)
        flops = 0
        parity = 0
        members = []
        result = None
        seen = set()
        while result is None:
            ends = chain_ends(connectivity, net, parity, seen)
            if len(ends) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
                result = f"broken after {flops} flops at net {net}: reaches {found}"
                break
            kind, name, parity = ends[0]
            if kind == "flop":
                if name in on_chain:
                    result = f"flop {name} also on chain {on_chain[name]}"
                    break
                on_chain[name] = bit
                members.append(name)
                flops += 1
                parity ^= 1
                net = connectivity.pin_net.get((name, "QN"))
                if net is None:
                    result = f"flop {name} drives nothing"
            elif kind == "tile":
                instance, tile_chain = name
                if tile_chains is None:
                    result = f"reaches tile {instance} without its netlist"
                    break
                length, inverted = tile_chains[tile_chain]
                flops += length
                parity ^= inverted
                members.append(f"{instance}:{tile_chain}")
                net = connectivity.pin_net.get((instance, f"scan_out[{tile_chain}]"))
                if net is None:
                    result = f"tile {instance} scan_out[{tile_chain}] drives nothing"
            elif kind == "port":
                result = "ok" if name == expected_output else f"ends on {name}"
            else:
                result = f"loop at net {name}"
        clocks = set()
        for member in members:
            instance, _, tile_chain = member.partition(":")
            pin = "clk_core" if tile_chain else "CLK"
            net = connectivity.pin_net.get((instance, pin))
            clocks.add(clock_root(connectivity, net, roots) if net is not None else f"{instance} unclocked")
        if result == "ok" and len(clocks) != 1:
            result = f"clocked from {', '.join(sorted(clocks)) or 'nothing'}"
        if result != "ok":
            failures.append(f"chain {bit}: {result}")
        chains.append((bit, scan_input, expected_output, flops, parity, result, members, " ".join(sorted(clocks))))

    for net, drivers in connectivity.drivers.items():
        ports = [port for port, direction in connectivity.port_nets.get(net, []) if direction == "input"]
        if len(drivers) + len(ports) > 1:
            names = [f"{instance}/{pin}" for instance, pin in drivers] + ports
            failures.append(f"net {net} has {len(names)} drivers: {', '.join(names)}")

    flops = [instance for instance, (master, _) in connectivity.module.instances.items()
             if scan_flop(master) and not instance.startswith("spare_x")]
    off_chain = [instance for instance in flops if instance not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    plain = [instance for instance, (master, _) in connectivity.module.instances.items()
             if master.startswith("DFF") and not master.startswith("DFFASRHQN")]
    if plain:
        failures.append(f"{len(plain)} flops without scan, first {plain[0]}")
    return chains, failures, len(flops)


def gates(modules, top, prefix):
    """Hierarchical names of every clock gate, through the tile instances."""
    found = []
    for instance, (master, _) in modules[top].instances.items():
        path = f"{prefix}.\\{instance} "
        if master.startswith("ICG"):
            found.append(path)
        elif master in modules:
            found.extend(gates(modules, master, path))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--chains", required=True, help="table of chains (TSV)")
    parser.add_argument("--expect", required=True, help="chain, length and inversion for the testbench")
    parser.add_argument("--monitors", required=True, help="clock gate monitors (Verilog)")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        modules.update(parse_netlist(path))
    directions = cell_directions(arguments.models)
    for name, module in modules.items():
        directions[name] = {port.split("[")[0]: direction for port, direction in module.ports.items()}
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    failures = []
    tile_chains = None
    if "lane_tile" in modules and arguments.top != "lane_tile":
        tile = Connectivity(modules["lane_tile"], directions)
        tile_result, tile_failures, _ = trace(tile, None)
        failures.extend(f"lane_tile {failure}" for failure in tile_failures)
        tile_chains = {bit: (length, parity) for bit, _, _, length, parity, _, _, _ in tile_result}

    connectivity = Connectivity(modules[arguments.top], directions)
    chains, top_failures, scan_flops = trace(connectivity, tile_chains)
    failures.extend(top_failures)

    with open(arguments.chains, "w") as table:
        table.write("chain\tscan_in\tscan_out\tflops\tinverting\tclock\ttrace\n")
        for bit, scan_input, scan_output, length, parity, result, _, clocks in chains:
            table.write(f"{bit}\t{scan_input}\t{scan_output}\t{length}\t{parity}\t{clocks}\t{result}\n")
    with open(arguments.expect, "w") as expect:
        for bit, _, _, length, parity, result, _, _ in chains:
            expect.write(f"{bit} {length if result == 'ok' else 0} {parity}\n")

    clock_gates = gates(modules, arguments.top, f"{arguments.testbench}.dut")
    with open(arguments.monitors, "w") as monitors:
        monitors.write("module clock_gate_monitors;\n  int gates = 0;\n  int clocked = 0;\n"
                       "  int checks = 0;\n  int failures = 0;\n")
        for index, path in enumerate(clock_gates):
            monitors.write(f"  clock_gate_check gate{index} (.clk({path}.CLK ), .gated_clk({path}.GCLK ), "
                           f".scan_en({arguments.testbench}.scan_en));\n")
        monitors.write("endmodule\n")

    lengths = " ".join(str(length) for _, _, _, length, _, _, _, _ in chains)
    print(f"{arguments.top}: {len(chains)} chains of {lengths} flops, {scan_flops} scan flops of its own, "
          f"{len(clock_gates)} clock gates")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures or not chains else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL netlist trace: {error}")
        sys.exit(1)
