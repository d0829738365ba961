#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
MACRO_MODELS = ["sim/fakeram_256x64.v", "sim/fakeram7_256x32.v", "sim/fakeregfile_64x64.v"]
THRESHOLDS = ["R", "L", "SL"]

# clock-to-output of every flop in the copy of the cell models, in ns
CLOCK_TO_OUTPUT = "0.05"

REPORT_LINE = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def fail(message):
    print(f"scan: error: {message}")
    sys.exit(1)


# cell models
def write_models(out):
    # the kit's models have zero clock-to-output, so a flop behind a clock gate could take the new
    # value of a flop on the ungated clock. every flop output is delayed to avoid that race.
    text = []
    for name in CELL_FILES:
        path = os.path.join(CELLS, name)
        if not os.path.exists(path):
            fail(f"missing cell models {path}")
        text.append(open(path).read())
    text = "\n".join(text)
    delayed = []
    module = ""
    flops = collections.Counter()
    for line in text.splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            if re.match(r"(SDF|DFF)", module):
                flops[module] = 0
        if module in flops:
            line, count = re.subn(r"^(\s*)buf\s*\((Q\w*\s*,)", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2", line)
            flops[module] += count
        delayed.append(line)
    text = "\n".join(delayed) + "\n"
    plain = [name for name, count in flops.items() if count != 1]
    if not flops or plain:
        fail(f"the models of {plain or 'the flops'} do not end in one output buffer, so no delay can be given")
    with open(out, "w") as handle:
        for threshold in THRESHOLDS:
            handle.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}"))
    print(f"scan: cell models for {', '.join(THRESHOLDS)} written to {out}")


def port_directions():
    directions = {}
    files = [os.path.join(CELLS, name) for name in CELL_FILES] + MACRO_MODELS
    for path in files:
        module = None
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                directions[module] = {}
                continue
            match = re.match(r"\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]?\s*$", line)
            if match and module:
                for pin in match.group(2).split(","):
                    directions[module][pin.strip()] = match.group(1)
    for threshold in THRESHOLDS[1:]:
        for module in list(directions):
            if module.endswith("_ASAP7_75t_R"):
                directions[module[:-1] + threshold] = directions[module]
    return directions


# netlist
class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}
        text = open(path).read()
        tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
        self.parse(tokens)

    def parse(self, tokens):
        position = 0
        count = len(tokens)
        while position < count:
            end = position
            while tokens[end] != ";" and tokens[end] != "endmodule":
                end += 1
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                self.module = statement[1]
            elif head in ("input", "output", "inout"):
                width = 1
                names = statement[1:]
                if names and names[0] == "[":
                    width = int(names[1]) - int(names[3]) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        self.ports[name] = head
                        self.widths[name] = width
            elif head in ("wire", "reg", "supply0", "supply1"):
                continue
            elif head == "assign":
                target, rest = self.expression(statement, 1)
                source, _ = self.expression(statement, rest + 1)
                self.assigns[target[0]] = source[0]
            else:
                self.instance(statement)

    def expression(self, tokens, position):
        if tokens[position] == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits.extend(part)
            return bits, position + 1
        name = tokens[position].rstrip()
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
        return [name], position

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            if tokens[position + 3] == ")":
                pins[pin] = []
                position += 4
                continue
            bits, position = self.expression(tokens, position + 3)
            pins[pin] = bits
            position += 1
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net


def bit_pins(pins, directions):
    for pin, bits in pins.items():
        direction = directions.get(pin, "input")
        if len(bits) == 1:
            yield pin, bits[0], direction
        else:
            for index, net in enumerate(bits):
                yield f"{pin}[{len(bits) - 1 - index}]", net, direction


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                fail(f"{netlist.path}: no model gives the pin directions of {master} ({name})")
            for pin, net, direction in bit_pins(pins, directions[master]):
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in netlist.assigns.items():
            self.loads[source].append((None, target))

    def pin(self, instance, pin):
        master, pins = self.netlist.instances[instance]
        for name, net, _ in bit_pins(pins, self.directions[master]):
            if name == pin:
                return net
        return None

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def clock_root(self, net, depth=0):
        net = self.netlist.resolve(net)
        if net in self.netlist.ports or (re.match(r"\w+\[\d+\]$", net) and net.split("[")[0] in self.netlist.ports):
            return net
        if depth > 64 or net not in self.drivers:
            return None
        instance, _ = self.drivers[net]
        master = self.master(instance)
        if master.startswith("ICG"):
            return self.clock_root(self.pin(instance, "CLK"), depth + 1)
        if re.match(r"(BUF|HB|INV|CKINV)", master):
            return self.clock_root(self.pin(instance, "A"), depth + 1)
        return None


def read_report(path):
    chains = {}
    if not os.path.exists(path):
        fail(f"missing stitching report {path}")
    for line in open(path):
        match = REPORT_LINE.match(line.strip())
        if match:
            chain = int(match.group(1))
            if chain in chains:
                fail(f"{path}: chain {chain} reported twice")
            chains[chain] = (match.group(2), int(match.group(3)))
    if not chains:
        fail(f"{path}: no chain reported")
    return chains


# a chain is walked from its scan output back to its scan input, through buffers, inverters,
# scan flops and the chains of partitions
def trace(design, chain, partitions):
    netlist = design.netlist
    net = netlist.resolve(f"scan_out[{chain}]")
    flops = []
    segments = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            return segments, flops, inverters, f"loop at net {net}"
        seen.add(net)
        match = re.match(r"scan_in\[(\d+)\]$", net)
        if match:
            if int(match.group(1)) != chain:
                return segments, flops, inverters, f"ends on scan_in[{match.group(1)}]"
            return segments, flops, inverters, None
        if net not in design.drivers:
            return segments, flops, inverters, f"net {net} has no driver"
        instance, pin = design.drivers[net]
        master = design.master(instance)
        if re.match(r"(BUF|HB)", master) and pin == "Y":
            net = design.pin(instance, "A")
        elif re.match(r"(INV|CKINV)", master) and pin == "Y":
            inverters += 1
            net = design.pin(instance, "A")
        elif master.startswith("SDFH") and pin == "QN":
            flops.append(instance)
            net = design.pin(instance, "SI")
        elif master in partitions and pin.startswith("scan_out["):
            index = int(pin[9:-1])
            segments.append((instance, index))
            net = design.pin(instance, f"scan_in[{index}]")
        else:
            return segments, flops, inverters, f"net {net} is driven by {master} {instance} pin {pin}"
        if net is None:
            return segments, flops, inverters, f"an input of {instance} is unconnected"
        net = netlist.resolve(net)


# every scan flop, clock gate and partition takes scan_en through buffers and pairs of inverters
def scan_enable_tree(design, partitions, report):
    levels = []
    reached = set()
    cells = collections.Counter()
    inverted = []
    others = []
    frontier = [("scan_en", 0, 0)]
    while frontier:
        net, level, polarity = frontier.pop()
        loads = design.loads.get(net, [])
        levels.append((level, net, len(loads)))
        for instance, pin in loads:
            if instance is None:
                others.append(pin)
                continue
            master = design.master(instance)
            if re.match(r"(BUF|HB)", master):
                cells["buffers"] += 1
                frontier.append((design.pin(instance, "Y"), level + 1, polarity))
            elif re.match(r"(INV|CKINV)", master):
                cells["inverters"] += 1
                frontier.append((design.pin(instance, "Y"), level + 1, 1 - polarity))
            elif pin in ("SE", "scan_en") and polarity:
                inverted.append(f"{instance}.{pin}")
            elif pin in ("SE", "scan_en"):
                reached.add(instance)
            else:
                others.append(f"{instance}.{pin}")
    enables = {name for name, (master, _) in design.netlist.instances.items()
               if master.startswith("SDFH") or master.startswith("ICG") or master in partitions}
    missing = enables - reached
    fanouts = [count for _, _, count in levels]
    module = design.netlist.module
    report.append(f"{module} scan_en tree: {len(levels)} nets, {cells['buffers']} buffers, {cells['inverters']} inverters, "
                  f"{max(level for level, _, _ in levels)} levels, {len(reached)} enable pins reached")
    report.append(f"{module} scan_en tree: the port's own net drives {levels[0][2]} loads, the largest fanout of a net is "
                  f"{max(fanouts)}, the mean is {sum(fanouts) / len(fanouts):.1f}")
    histogram = collections.Counter()
    for count in fanouts:
        histogram[min(count // 8 * 8, 64)] += 1
    report.append(f"{module} scan_en tree: nets by fanout " + ", ".join(
        f"{low}-{low + 7 if low < 64 else 'more'}: {histogram[low]}" for low in sorted(histogram)))
    errors = []
    if inverted:
        errors.append(f"{len(inverted)} enable pins take scan_en inverted ({inverted[0]})")
    if others:
        errors.append(f"scan_en reaches {len(others)} pins other than scan enables ({others[0]})")
    if missing:
        errors.append(f"{len(missing)} enable pins are not reached from scan_en ({sorted(missing)[0]})")
    if levels[0][2] > FANOUT_LIMIT or max(fanouts) > FANOUT_LIMIT:
        errors.append(f"a scan_en net drives more than {FANOUT_LIMIT} loads")
    return errors


# a net of the scan_en tree with more loads than this counts as unbuffered
FANOUT_LIMIT = 64


def check_level(netlist_path, log_path, partitions, directions, report):
    netlist = Netlist(netlist_path)
    design = Design(netlist, directions)
    chains = read_report(log_path)
    errors = []
    width = netlist.widths.get("scan_out", 0)
    if netlist.widths.get("scan_in", 0) != width:
        errors.append("scan_in and scan_out differ in width")
    results = {}
    for chain in range(width):
        segments, flops, inverters, error = trace(design, chain, partitions)
        if not flops and not segments and error:
            if chain in chains:
                errors.append(f"chain {chain} is in the report but not in the netlist: {error}")
            continue
        if segments:
            route = [(f"u_port{chain // 8}", chain % 8)]
            if segments != route or flops:
                errors.append(f"chain {chain} runs through {segments} and {len(flops)} flops of the top, "
                              f"not through {route[0][0]} chain {route[0][1]} alone")
        elif chain not in chains:
            errors.append(f"chain {chain} is in the netlist but not in the report")
        results[chain] = (segments, flops, inverters, error)
    for chain in chains:
        if chain >= width:
            errors.append(f"chain {chain} is in the report but the netlist has {width} scan outputs")
    owned = collections.Counter()
    for chain, (segments, flops, inverters, error) in sorted(results.items()):
        clock, length = chains.get(chain, ("?", 0))
        if error:
            errors.append(f"chain {chain} is broken after {len(flops)} flops: {error}")
        if chain in chains and not segments and len(flops) != length:
            errors.append(f"chain {chain} has {len(flops)} flops in the netlist and {length} in the report")
        if inverters % 2:
            errors.append(f"chain {chain} has {inverters} inverters between its flops")
        roots = collections.Counter(design.clock_root(design.pin(flop, "CLK")) for flop in flops)
        if flops and (len(roots) != 1 or clock not in roots):
            errors.append(f"chain {chain} is reported on {clock}, its flops are clocked by {dict(roots)}")
        for flop in flops:
            owned[flop] += 1
        if segments:
            instance, index = segments[0]
            clock, length = partitions[design.master(instance)].get(index, ("?", 0))
            report.append(f"{netlist.module} chain {chain}: {instance} chain {index}, {clock}, {length} flops "
                          f"reported there, {inverters} inverters in the top")
        else:
            report.append(f"{netlist.module} chain {chain}: {clock}, {length} flops reported, {len(flops)} traced, "
                          f"{inverters} inverters")
    flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("SDFH")}
    plain = collections.Counter(master for master, _ in netlist.instances.values() if re.match(r"(DFF|DHL|DLL)", master))
    report.append(f"{netlist.module}: {len(flops)} scan flops, " + (", ".join(
        f"{count} {master}" for master, count in sorted(plain.items())) or "no other flops") + " outside the chains")
    loose = flops - set(owned)
    if loose:
        errors.append(f"{len(loose)} scan flops are on no chain ({sorted(loose)[0]})")
    if any(count > 1 for count in owned.values()):
        errors.append("a flop is on two chains")
    errors += scan_enable_tree(design, partitions, report)
    return design, chains, errors


def chains_command(arguments):
    directions = port_directions()
    report = []
    partitions = {}
    errors = []
    if arguments.partition:
        netlist_path, log_path = arguments.partition
        port_design, port_chains, port_errors = check_level(netlist_path, log_path, {}, directions, report)
        errors += [f"{port_design.netlist.module}: {error}" for error in port_errors]
        name = port_design.netlist.module
        partitions[name] = port_chains
        directions[name] = port_design.netlist.ports
    design, chains, top_errors = check_level(arguments.netlist, arguments.log, partitions, directions, report)
    errors += [f"{design.netlist.module}: {error}" for error in top_errors]

    # the simulation takes every chain with its own length, from the reports alone
    clocks = ["core_clk"] + [f"lnk{n}_clk" for n in range(8)] + ["ring_clk"]
    arguments_file = []
    longest = 0
    width = design.netlist.widths["scan_out"]
    for chain in range(width):
        if chain in chains:
            clock, length = chains[chain]
        else:
            instance = f"u_port{chain // 8}"
            if not partitions or instance not in design.netlist.instances:
                errors.append(f"chain {chain} has no reported length")
                continue
            clock, length = next(iter(partitions.values())).get(chain % 8, (None, 0))
            if clock is None:
                errors.append(f"chain {chain} has no reported length")
                continue
            clock = design.clock_root(design.pin(instance, clock)) or clock
        # the partition's bench drives its lnk_clk from the first link clock
        if clock == "lnk_clk":
            clock = "lnk0_clk"
        if clock not in clocks:
            errors.append(f"chain {chain} is on {clock}, which the bench does not drive")
            continue
        arguments_file.append(f"+length{chain}={length}")
        arguments_file.append(f"+clock{chain}={clocks.index(clock)}")
        longest = max(longest, length)
    arguments_file.append(f"+chains={width}")
    arguments_file.append(f"+cycles={2 * longest + 32}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.f"), "w") as handle:
        handle.write("\n".join(arguments_file) + "\n")
    verdict = "SCAN CHAINS " + ("FAIL" if errors else "PASS")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        handle.write("\n".join(report + [f"error: {error}" for error in errors] + [verdict]) + "\n")
    for line in report:
        if not re.search(r"chain \d+:", line) or arguments.verbose:
            print(f"scan: {line}")
    for error in errors:
        print(f"scan: error: {error}")
    print(verdict)
    return 1 if errors else 0


def verdict_command(arguments):
    errors = []
    chains_path = os.path.join(arguments.folder, "chains.txt")
    arguments_path = os.path.join(arguments.folder, "chains.f")
    log_path = os.path.join(arguments.folder, "shift.log")
    for path in (chains_path, arguments_path, log_path):
        if not os.path.exists(path):
            errors.append(f"missing {path}")
    if errors:
        return finish(arguments, errors, 0)
    structure = open(chains_path).read().splitlines()
    if not structure or structure[-1] != "SCAN CHAINS PASS":
        errors.append("the netlist's chains do not agree with the stitching report")
    for line in structure:
        if line.startswith("error:"):
            print(f"scan: {line}")
    count = None
    for line in open(arguments_path):
        match = re.match(r"\+chains=(\d+)$", line.strip())
        if match:
            count = int(match.group(1))
    lines = [line.rstrip() for line in open(log_path)]
    results = {}
    for line in lines:
        match = re.match(r"scan: chain (\d+): length", line)
        if match:
            results[int(match.group(1))] = line
    if count is None:
        errors.append("no chain count was given to the simulation")
        count = 0
    for chain in range(count):
        if chain not in results:
            errors.append(f"chain {chain} has no result in the simulation")
        elif results[chain].endswith("FAIL"):
            errors.append(f"chain {chain} failed in the simulation")
    for chain in sorted(results):
        print(results[chain])
    for line in lines:
        if "error" in line.lower() and "scan: chain" not in line:
            print(f"scan: simulator: {line}")
    if arguments.status != 0:
        errors.append(f"the simulator exited with {arguments.status}")
    body = [line for line in lines if line.strip()]
    if not body or body[-1] != "SCAN SHIFT PASS":
        errors.append("the simulation did not end with SCAN SHIFT PASS")
    return finish(arguments, errors, count)


def finish(arguments, errors, count):
    for error in errors:
        print(f"scan: error: {error}")
    level = os.path.basename(os.path.normpath(arguments.folder))
    print(f"SCAN SHIFT {'FAIL' if errors else 'PASS'} {level}, {count} chains")
    return 1 if errors else 0


def break_command(arguments):
    # swaps the scan inputs of two neighbouring flops in the middle of one chain, which drops
    # one flop out of the chain into a loop of its own
    directions = port_directions()
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, directions)
    _, flops, _, error = trace(design, arguments.chain, {})
    if error or len(flops) < 4:
        fail(f"chain {arguments.chain} cannot be broken: {error}")
    first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    text = open(arguments.netlist).read()
    spans = {}
    for flop in (first, second):
        start = text.index(f" {flop} ") if flop.startswith("\\") else re.search(rf"\s{re.escape(flop)}\s*\(", text).start()
        end = text.index(";", start)
        spans[flop] = (start, end)
    nets = {flop: design.pin(flop, "SI") for flop in (first, second)}
    pieces = []
    position = 0
    for flop in sorted(spans, key=lambda name: spans[name][0]):
        start, end = spans[flop]
        other = second if flop == first else first
        body = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({nets[other]})", text[start:end])
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    with open(arguments.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"scan: chain {arguments.chain} broken by swapping the scan inputs of {first} and {second}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("out")
    chains = commands.add_parser("chains")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--log", required=True)
    chains.add_argument("--partition", nargs=2, metavar=("NETLIST", "LOG"))
    chains.add_argument("--out", required=True)
    chains.add_argument("--verbose", action="store_true")
    broken = commands.add_parser("break")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--out", required=True)
    verdict = commands.add_parser("verdict")
    verdict.add_argument("folder")
    verdict.add_argument("status", type=int)
    arguments = parser.parse_args()
    if arguments.command == "models":
        write_models(arguments.out)
        return 0
    if arguments.command == "chains":
        return chains_command(arguments)
    if arguments.command == "verdict":
        return verdict_command(arguments)
    return break_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
