#!/usr/bin/env python3
"""Shifts patterns through every scan chain of a campbellite_chn netlist in Icarus."""

import argparse
import os
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v")]
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CHAINS = 8
EXTRA_PATTERN = 64


class Failed(Exception):
    pass


# Liberty pins

def read_liberty(path):
    """Direction and function of every pin of every cell in a Liberty file."""
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for line in path.read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = cells.setdefault(match[1], {})
            cell_depth = depth
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match and cell is not None:
            pin = match[1]
            cell[pin] = ["input", None]
            pin_depth = depth
        if pin is not None:
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and depth == pin_depth + 1:
                cell[pin][0] = match[1]
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and depth == pin_depth + 1:
                cell[pin][1] = match[1].replace(" ", "")
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


def repeater_kinds(liberty):
    """Cells with one input and one output that pass or invert it."""
    kinds = {}
    for name, pins in liberty.items():
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
            continue
        function = outputs[0][1].replace("(", "").replace(")", "")
        if function == inputs[0]:
            kinds[name] = (inputs[0], outputs[0][0], 0)
        elif function == "!" + inputs[0]:
            kinds[name] = (inputs[0], outputs[0][0], 1)
    return kinds


# Netlist

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Netlist:
    def __init__(self, path):
        self.text = path.read_text()
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.parse()
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, (net, _) in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                self.loads.setdefault(net, []).append((name, pin))

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            if not match[0].startswith(("//", "/*")):
                yield match

    def parse(self):
        statement = []
        module_seen = False
        for token in self.tokens():
            if token[0] != ";":
                statement.append(token)
                continue
            words = [item[0] for item in statement]
            if words and words[0] == "endmodule":
                break
            if words and words[0] == "module":
                if module_seen:
                    raise Failed("netlist holds more than one module")
                module_seen = True
            elif words and words[0] in ("input", "output", "inout"):
                self.declare_ports(words)
            elif words and words[0] in ("wire", "supply0", "supply1"):
                pass
            elif words and words[0] == "assign":
                equals = words.index("=")
                left = self.net_name(words[1:equals])
                right = self.net_name(words[equals + 1:])
                self.union(left, right)
            elif words:
                self.add_instance(statement)
            statement = []

    def declare_ports(self, words):
        direction = words[0]
        rest = words[1:]
        width = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if width is None:
                self.ports[name] = direction
            else:
                for bit in width:
                    self.ports["%s[%d]" % (name, bit)] = direction

    @staticmethod
    def net_name(words):
        if len(words) == 1:
            word = words[0]
            if re.match(r"\d+'", word):
                return "const:" + word
            return word.lstrip("\\")
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return "%s[%s]" % (words[0].lstrip("\\"), words[2])
        raise Failed("unsupported net expression '%s'" % " ".join(words))

    def add_instance(self, statement):
        cell, name = statement[0][0], statement[1][0].lstrip("\\")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index][0] != ".":
                index += 1
                continue
            pin = statement[index + 1][0]
            depth = 0
            start = index + 2
            end = start
            while True:
                word = statement[end][0]
                depth += (word == "(") - (word == ")")
                if depth == 0:
                    break
                end += 1
            words = [item[0] for item in statement[start + 1:end]]
            span = (statement[start].end(), statement[end].start())
            if words and words[0] == "{":
                elements = " ".join(words[1:-1]).split(" , ")
                for bit, element in enumerate(reversed(elements)):
                    pins["%s[%d]" % (pin, bit)] = (self.net_name(element.split()), span)
            else:
                pins[pin] = (self.net_name(words) if words else None, span)
            index = end + 1
        self.instances[name] = (cell, pins)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def net_of(self, instance, pin):
        net = self.instances[instance][1].get(pin, (None, None))[0]
        return None if net is None else self.find(net)

    def port_nets(self, direction):
        nets = {}
        for port, port_direction in self.ports.items():
            if port_direction == direction:
                nets.setdefault(self.find(port), []).append(port)
        return nets


# Chain tracing

def build_drivers(netlist, liberty):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        cell_pins = liberty.get(cell)
        for pin in pins:
            if cell_pins and cell_pins.get(pin, ["input"])[0] == "output":
                net = netlist.net_of(name, pin)
                if net is not None:
                    drivers[net] = (name, pin)
    return drivers


def clock_source(netlist, drivers, repeaters, inputs, instance):
    """The input port that reaches a flop's clock through repeaters and clock gates."""
    net = netlist.net_of(instance, "CLK")
    for _ in range(200):
        if net is None:
            return "unconnected"
        if net in inputs:
            return inputs[net][0]
        if net not in drivers:
            return "undriven"
        name, _ = drivers[net]
        cell = netlist.instances[name][0]
        if cell in repeaters:
            net = netlist.net_of(name, repeaters[cell][0])
        elif "GCLK" in netlist.instances[name][1]:
            net = netlist.net_of(name, "CLK")
        else:
            return "%s (%s)" % (name, cell)
    return "a loop"


def next_in_chain(netlist, repeaters, outputs, starts):
    """Scan inputs and scan_out ports reached from (net, parity) pairs through repeaters."""
    found = []
    pending = list(starts)
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in outputs.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.instances[name][0]
            if pin == "SCD":
                found.append(("flop", name, parity))
            elif cell in repeaters and pin == repeaters[cell][0]:
                output = netlist.net_of(name, repeaters[cell][1])
                if output is not None:
                    pending.append((output, parity ^ repeaters[cell][2]))
    return found


def trace_chains(netlist, liberty):
    repeaters = repeater_kinds(liberty)
    drivers = build_drivers(netlist, liberty)
    inputs = netlist.port_nets("input")
    outputs = netlist.port_nets("output")
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}
    chains = []
    problems = []
    placed = set()

    for chain in range(CHAINS):
        port = "scan_in[%d]" % chain
        record = {"chain": chain, "length": 0, "parity": 0, "end": None, "clocks": set(), "flops": []}
        chains.append(record)
        if port not in netlist.ports:
            problems.append("chain %d: port %s is missing" % (chain, port))
            continue
        starts = [(netlist.find(port), 0)]
        parity = 0
        while True:
            found = next_in_chain(netlist, repeaters, outputs, starts)
            if len(found) != 1:
                where = record["flops"][-1] if record["flops"] else port
                problems.append("chain %d: after %s the chain reaches %d scan inputs or outputs, not one"
                                % (chain, where, len(found)))
                break
            kind, name, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                record["end"] = name
                break
            if name in placed:
                problems.append("chain %d: flop %s is reached twice" % (chain, name))
                break
            placed.add(name)
            record["flops"].append(name)
            record["clocks"].add(clock_source(netlist, drivers, repeaters, inputs, name))
            starts = [(netlist.net_of(name, pin), int(pin == "Q_N")) for pin in ("Q", "Q_N")]
            starts = [(net, inverted) for net, inverted in starts if net is not None]
            if not starts:
                problems.append("chain %d: flop %s has no output net" % (chain, name))
                break
        record["length"] = len(record["flops"])
        record["parity"] = parity
        if record["end"] is not None and record["end"] != "scan_out[%d]" % chain:
            problems.append("chain %d: scan_in[%d] leads to %s" % (chain, chain, record["end"]))
        if len(record["clocks"]) > 1:
            problems.append("chain %d: flops on %s" % (chain, ", ".join(sorted(record["clocks"]))))
        if record["length"] == 0:
            problems.append("chain %d: no flops" % chain)

    orphans = sorted(scan_flops - placed)
    if orphans:
        problems.append("%d scan flops are on no chain, for example %s" % (len(orphans), orphans[0]))
    return chains, problems, len(scan_flops)


# Damaged copies

def damage_netlist(netlist, chains, kind, path):
    if min(len(chains[index]["flops"]) for index in (2, 3, 5)) < 2:
        raise Failed("chains 2, 3 and 5 are too short to damage")
    if kind == "swap":
        position = min(100, len(chains[2]["flops"]) // 2, len(chains[5]["flops"]) // 2)
        first, second = chains[2]["flops"][position], chains[5]["flops"][position]
        first_span = netlist.instances[first][1]["SCD"][1]
        second_span = netlist.instances[second][1]["SCD"][1]
        first_text = netlist.text[first_span[0]:first_span[1]]
        second_text = netlist.text[second_span[0]:second_span[1]]
        edits = [(first_span, second_text), (second_span, first_text)]
        note = "SCD of %s and %s swapped" % (first, second)
    else:
        victim = chains[3]["flops"][len(chains[3]["flops"]) // 2]
        edits = [(netlist.instances[victim][1]["SCE"][1], "1'b0")]
        note = "SCE of %s tied low" % victim
    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    path.write_text(text)
    return note


# Patterns

def prbs(seed, count):
    """PRBS-15 bits from a non-zero seed."""
    state = seed & 0x7FFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def make_stimulus(longest):
    """A walking one followed by a pseudo-random sequence for each chain."""
    streams = []
    for chain in range(CHAINS):
        walking = [1] + [0] * longest
        random_part = prbs(0x1234 + 0x0BAD * chain, longest + EXTRA_PATTERN)
        streams.append(walking + random_part)
    length = len(streams[0]) + longest
    for stream in streams:
        stream.extend([0] * (length - len(stream)))
    return streams, length - longest


def compare(chain_record, stream, checked, responses):
    """Compares scan_out with scan_in delayed by the chain length."""
    chain = chain_record["chain"]
    length = max(chain_record["length"], 1)
    unknown = wrong = 0
    first = None
    for index in range(checked):
        cycle = index + length - 1
        value = responses[cycle][CHAINS - 1 - chain]
        expected = str(stream[index] ^ chain_record["parity"])
        if value in "xXzZ":
            unknown += 1
        elif value != expected:
            wrong += 1
        else:
            continue
        if first is None:
            first = cycle
    return unknown, wrong, first


# Simulation

def delayed_cell_models(path):
    # The kit's flops switch Q in the same time step as their clock, so a flop
    # behind more clock buffers or a clock gate takes its neighbour's new value
    # and the chain loses a bit. We give Q and Q_N 100 ps in a build copy.
    text, count = re.subn(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", CELL_MODELS.read_text())
    if count == 0:
        raise Failed("no flop outputs found in %s" % CELL_MODELS)
    path.write_text(text)


def write_netlist_from_database(database, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text("read_db %s\nwrite_verilog %s\n" % (database, netlist))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    (work / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.exists():
        raise Failed("openroad could not write the netlist of %s" % database)


def simulate(netlist_path, streams, cycles, work, tag):
    stimulus = work / ("%s_stimulus.hex" % tag)
    response = work / ("%s_response.txt" % tag)
    log = work / ("%s_sim.log" % tag)
    with stimulus.open("w") as file:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(CHAINS))
            file.write("%02x\n" % word)
    if response.exists():
        response.unlink()

    models = work / "sg13g2_stdcell_q_delay.v"
    delayed_cell_models(models)
    image = work / ("%s.vvp" % tag)
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "scan_shift_tb",
                       str(BENCH), str(netlist_path), str(models), str(PRIMITIVES)] + [str(path) for path in SRAM_MODELS]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "ifnone with an edge-sensitive path" not in line]
    log.write_text("\n".join(messages) + "\n")
    if result.returncode != 0:
        errors = [line for line in messages if "error" in line.lower()]
        raise Failed("iverilog stopped: %s" % (errors[0] if errors else "see %s" % log))

    run_command = ["vvp", "-n", str(image), "+stimulus=%s" % stimulus, "+response=%s" % response,
                   "+cycles=%d" % cycles]
    result = subprocess.run(run_command, capture_output=True, text=True)
    with log.open("a") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0 or "scan_shift_tb: done" not in result.stdout:
        raise Failed("vvp stopped, see %s" % log)
    lines = response.read_text().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise Failed("the bench wrote %d of %d response lines" % (len(lines), cycles))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", type=Path, default=ROOT / "build/flow/campbellite_chn/3_place.odb",
                        help="an OpenROAD database (.odb) or a Verilog netlist with scan")
    parser.add_argument("--work", type=Path, default=ROOT / "build/sims/scan")
    parser.add_argument("--damage", choices=("swap", "enable"),
                        help="simulate a copy with two chains' SCD swapped, or one SCE tied low")
    parser.add_argument("--liberty", type=Path, default=CELL_LIBERTY)
    args = parser.parse_args()

    started = time.time()
    args.work.mkdir(parents=True, exist_ok=True)
    try:
        if not args.input.exists():
            raise Failed("%s does not exist" % args.input)
        if args.input.suffix == ".odb":
            netlist_path = args.work / (args.input.stem + ".v")
            write_netlist_from_database(args.input.resolve(), netlist_path.resolve(), args.work)
        else:
            netlist_path = args.input
        netlist = Netlist(netlist_path)
        liberty = read_liberty(args.liberty)
        chains, problems, flop_count = trace_chains(netlist, liberty)

        tag = netlist_path.stem
        if args.damage:
            damaged = args.work / ("%s_damaged_%s.v" % (netlist_path.stem, args.damage))
            note = damage_netlist(netlist, chains, args.damage, damaged)
            print("damaged copy %s: %s" % (damaged, note))
            netlist = Netlist(damaged)
            chains, problems, flop_count = trace_chains(netlist, liberty)
            netlist_path = damaged
            tag = damaged.stem

        print("netlist %s: %d scan flops, %d instances" % (netlist_path, flop_count, len(netlist.instances)))
        for problem in problems:
            print("trace: " + problem)

        longest = max(record["length"] for record in chains)
        if longest == 0:
            raise Failed("no chain could be traced")
        streams, checked = make_stimulus(longest)
        cycles = len(streams[0])
        responses = simulate(netlist_path, streams, cycles, args.work, tag)

        failures = len(problems)
        print("%-6s %-9s %7s %7s  %s" % ("chain", "clock", "flops", "checked", "result"))
        for record in chains:
            clocks = ",".join(sorted(record["clocks"])) or "-"
            stream_checked = min(checked, cycles - max(record["length"], 1) + 1)
            unknown, wrong, first = compare(record, streams[record["chain"]], stream_checked, responses)
            if record["length"] and record["end"] == "scan_out[%d]" % record["chain"] and not unknown and not wrong:
                result = "PASS"
            else:
                failures += 1
                result = "FAIL"
                if unknown or wrong:
                    result += " (%d unknown and %d wrong bits, first at cycle %d)" % (unknown, wrong, first)
                else:
                    result += " (broken trace)"
            print("%-6d %-9s %7d %7d  %s" % (record["chain"], clocks, record["length"], stream_checked, result))
        print("%d cycles at 40 ns, %.1f s" % (cycles, time.time() - started))
        if failures:
            print("scan-sim: FAIL (%d %s)" % (failures, "fault" if failures == 1 else "faults"))
            return 1
        print("scan-sim: PASS")
        return 0
    except Failed as error:
        print("scan-sim: FAIL (%s)" % error)
        return 1
    except Exception as error:
        traceback.print_exc()
        print("scan-sim: FAIL (%s: %s)" % (type(error).__name__, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
