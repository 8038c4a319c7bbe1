#!/usr/bin/env python3
"""Check the hand-off views against each other and against the interface table."""

import re
import sys
import tkinter
from pathlib import Path

# Ports that lack some arcs in a timing model, by mode. Each entry is proved
# below from the interface table, the constraints view or the netlist, and an
# entry whose port has the arcs after all fails, so the list stays exact.
EXCEPTIONS = [
    # ports, modes, arcs left out, reason
    ("core_clk hclk", "func shift", "all", "clock"),
    ("core_rst_n aresetn hresetn", "func shift", "hold", "reset"),
    ("scan_mode scan_en", "func shift", "all", "case"),
    ("axi_rlast ahb_htrans[0]", "func shift", "all", "unused"),
    ("axi_araddr[8:0] axi_arlen[7:0] bay_data[23:22]", "func shift", "all", "constant"),
]

REASONS = {
    "clock": "clock port, the model's related pin",
    "reset": "asynchronous reset, hold is a false path",
    "case": "held by set_case_analysis in the mode",
    "unused": "input that no cell reads",
    "constant": "output driven by a tie cell",
}

CORNERS = ("ss", "tt", "ff")


def fail(message):
    raise SystemExit(f"check_views: {message}")


def expand(words):
    """'a b[3:1]' to ['a', 'b[3]', 'b[2]', 'b[1]']."""
    bits = []
    for word in words.split():
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            bits += [f"{match.group(1)}[{i}]" for i in range(high, low - 1, -1)]
        else:
            bits.append(word)
    return bits


# Flow settings and interface table

def settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    width = float(tcl.eval("expr {$core_width + 2 * $core_margin_x}"))
    height = float(tcl.eval("expr {$core_height + 2 * $core_margin_y}"))
    return (width, height), int(tcl.getvar("hclk_chain"))


def interface(path):
    """{port: (direction, width, clock)} from the Ports table."""
    ports = {}
    text = Path(path).read_text()
    section = text.split("\nPorts\n=====\n", 1)
    if len(section) != 2:
        fail(f"no Ports section in {path}")
    lines = section[1].splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+(\s+=+)+", line)]
    if len(rules) < 3:
        fail(f"no port table in the Ports section of {path}")
    for line in lines[rules[1] + 1:rules[2]]:
        words = line.split()
        if len(words) < 4 or words[1] not in ("in", "out") or not words[2].isdigit():
            fail(f"unread line in the Ports table of {path}: {line}")
        ports[words[0]] = ("input" if words[1] == "in" else "output", int(words[2]), words[3])
    if not ports:
        fail(f"empty Ports table in {path}")
    return ports


# Views

def lef(path):
    """The macro's size and {pin: (direction, use)}, one entry for each bit."""
    size = None
    pins = {}
    current = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = words[1]
            pins[current] = ["", "SIGNAL"]
        elif current and words[0] == "DIRECTION":
            pins[current][0] = words[1].lower()
        elif current and words[0] == "USE":
            pins[current][1] = words[1]
        elif current and words[:2] == ["END", current]:
            current = None
        elif words[0] == "OBS":
            break
    if size is None:
        fail(f"no SIZE in {path}")
    return size, {name: tuple(value) for name, value in pins.items()}


def netlist(path):
    """{port: (direction, msb, lsb)}, with None for a scalar, and the connections of every instance."""
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+rmsc\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module rmsc in {path}")
    names = [name.strip() for name in module.group(1).split(",")]
    body = module.group(2)
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        ports[name] = (direction, int(high) if high else None, int(low) if low else None)
    if sorted(ports) != sorted(names):
        fail(f"the port list and the declarations of {path} differ")
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which this check does not read")
    instances = []
    for cell, connections in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "inout", "wire"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections))
        instances.append((cell, pins))
    if not instances:
        fail(f"no instances in {path}")
    return ports, instances


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty(path):
    """The library group of a Liberty file. Every statement must be read."""
    text = Path(path).read_text()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: unreadable text")
        token = match.group()
        if not token.isspace() and not token.startswith("/*") and token != "\\\n":
            tokens.append((token.strip('"') if token.startswith('"') else token, line))
        line += token.count("\n")
        position = match.end()

    index = 0

    def take():
        nonlocal index
        if index >= len(tokens):
            fail(f"{path}: unexpected end of file")
        index += 1
        return tokens[index - 1]

    def statements(group):
        while index < len(tokens) and tokens[index][0] != "}":
            name, at = take()
            mark, _ = take()
            if mark == ":":
                # A simple attribute ends at ';' or, as OpenSTA writes area, at the end of its line.
                value, _ = take()
                if index < len(tokens) and tokens[index][0] == ";":
                    take()
                elif index < len(tokens) and tokens[index][1] == at:
                    fail(f"{path}:{at}: unread attribute {name}")
                group.attributes.setdefault(name, []).append(value)
            elif mark == "(":
                args = []
                while True:
                    word, _ = take()
                    if word == ")":
                        break
                    if word != ",":
                        args.append(word)
                following = tokens[index][0] if index < len(tokens) else ";"
                if following == "{":
                    take()
                    child = Group(name, args)
                    statements(child)
                    if take()[0] != "}":
                        fail(f"{path}:{at}: unclosed group {name}")
                    group.groups.append(child)
                else:
                    if following == ";":
                        take()
                    group.attributes.setdefault(name, []).append(args)
            else:
                fail(f"{path}:{at}: unread statement at {name} {mark}")

    root = Group("file", [])
    statements(root)
    if index != len(tokens) or len(root.groups) != 1 or root.groups[0].kind != "library":
        fail(f"{path}: not one library group")
    return root.groups[0]


def model(path):
    """{pin: (direction, is_clock, [(related_pin, timing_type, group)])} and {bus: (direction, from, to)}."""
    library = liberty(path)
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].args != ["rmsc"]:
        fail(f"{path}: not one cell rmsc")
    types = {group.args[0]: group.attributes for group in library.find("type")}
    pins = {}
    buses = {}

    def read_pin(group, direction=None):
        direction = group.attributes.get("direction", [direction])[0]
        clock = group.attributes.get("clock", ["false"])[0] == "true"
        arcs = [(timing.attributes.get("related_pin", [""])[0], timing.attributes["timing_type"][0], timing)
                for timing in group.find("timing")]
        for name in group.args:
            pins[name] = (direction, clock, arcs)

    for group in cells[0].groups:
        if group.kind == "pin":
            read_pin(group)
        elif group.kind == "bus":
            kind = types.get(group.attributes.get("bus_type", [""])[0])
            if not kind:
                fail(f"{path}: bus {group.args[0]} has no type")
            direction = group.attributes["direction"][0]
            buses[group.args[0]] = (direction, int(kind["bit_from"][0]), int(kind["bit_to"][0]))
            for child in group.find("pin"):
                read_pin(child, direction)
    return pins, buses


def table_mean(group, table):
    values = [float(value) for row in group.find(table)[0].attributes["values"][0] for value in row.split(",")]
    return sum(values) / len(values)


# Checks

def main():
    if len(sys.argv) < 6:
        fail("usage: check_views.py flow/settings.tcl doc/interface.rst rmsc.lef rmsc.v rmsc_MODE_CORNER.lib ...")
    settings_path, interface_path, lef_path, netlist_path = sys.argv[1:5]
    models = sys.argv[5:]
    errors = []

    die, hclk_chain = settings(settings_path)
    table = interface(interface_path)
    size, lef_pins = lef(lef_path)
    ports, instances = netlist(netlist_path)

    # Outline
    if abs(size[0] - die[0]) > 1e-3 or abs(size[1] - die[1]) > 1e-3:
        errors.append(f"LEF size {size[0]} x {size[1]} um, frozen die {die[0]:.2f} x {die[1]:.2f} um")

    # Ports of the netlist against the interface table
    for name in sorted(set(table) | set(ports)):
        if name not in ports or name not in table:
            errors.append(f"port {name} is in the {'interface table' if name in table else 'netlist'} only")
            continue
        direction, high, low = ports[name]
        width = 1 if high is None else high - low + 1
        if (direction, width) != table[name][:2] or (high is not None and low != 0):
            errors.append(f"port {name}: netlist {direction} [{high}:{low}], interface {table[name][0]} {table[name][1]} bits")

    # Bits, with their direction and clock
    # A scan port of the interface table has the clock of its chain.
    bits = {}
    for name, (direction, high, low) in ports.items():
        clock = table.get(name, ("", 0, ""))[2]
        if high is None:
            bits[name] = (direction, clock)
            continue
        for i in range(low, high + 1):
            if clock == "both":
                bits[f"{name}[{i}]"] = (direction, "hclk" if i == hclk_chain else "core_clk")
            else:
                bits[f"{name}[{i}]"] = (direction, clock)

    # LEF pins against the netlist
    supplies = {name for name, (_, use) in lef_pins.items() if use in ("POWER", "GROUND")}
    signals = {name: direction for name, (direction, use) in lef_pins.items() if name not in supplies}
    for name in sorted(set(signals) | set(bits)):
        if name not in signals or name not in bits:
            errors.append(f"pin {name} is in the {'netlist' if name in bits else 'LEF'} only")
        elif signals[name] != bits[name][0]:
            errors.append(f"pin {name}: LEF {signals[name]}, netlist {bits[name][0]}")
    if not supplies:
        errors.append("the LEF has no supply pins")

    # Evidence for the exceptions
    connected = set()
    drivers = {}
    for cell, pins in instances:
        for pin, net in pins.items():
            connected.add(net)
            if pin == "Y" or cell.startswith("TIE"):
                drivers[net] = (cell, pins)

    def constant(net, depth=4):
        if net not in drivers or depth == 0:
            return False
        cell, pins = drivers[net]
        if cell.startswith("TIE"):
            return True
        return cell.startswith(("BUF", "HB")) and constant(pins.get("A"), depth - 1)

    # Ports held by case analysis, and ports without hold checks, in the
    # constraints view of each mode
    held = {}
    no_hold = {}
    for mode in ("func", "shift"):
        sdc = Path(lef_path).with_name(f"rmsc_{mode}.sdc")
        if not sdc.exists():
            fail(f"no constraints view {sdc}")
        text = sdc.read_text()
        held[mode] = set()
        for words in re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]*)\}?\]", text, re.M):
            held[mode].update(words.split())
        no_hold[mode] = set()
        for words in re.findall(r"^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^}\]]*)\}?\]", text, re.M):
            no_hold[mode].update(words.split())

    exceptions = {}
    for names, modes, left_out, reason in EXCEPTIONS:
        for name in expand(names):
            if name not in bits:
                errors.append(f"exception {name} ({reason}) names no port")
                continue
            direction, clock = bits[name]
            proof = {
                "clock": clock == "--",
                "reset": clock == "async",
                "case": True,
                "unused": direction == "input" and name not in connected,
                "constant": direction == "output" and constant(name),
            }[reason]
            if not proof:
                errors.append(f"exception {name} ({REASONS[reason]}) is not borne out by the interface table or the netlist")
            for mode in modes.split():
                if reason == "case" and name not in held[mode]:
                    errors.append(f"exception {name} ({REASONS[reason]}) has no set_case_analysis in rmsc_{mode}.sdc")
                if reason == "reset" and name not in no_hold[mode]:
                    errors.append(f"exception {name} ({REASONS[reason]}) has no set_false_path -hold in rmsc_{mode}.sdc")
                exceptions[(mode, name)] = (left_out, reason)
    for reason in REASONS:
        listed = sorted({name for (mode, name), value in exceptions.items() if value[1] == reason})
        print(f"check_views exception {reason}: {REASONS[reason]}: {' '.join(listed)}")

    # Timing models
    clock_to_output = {}
    for path in models:
        match = re.fullmatch(r"rmsc_(func|shift)_(ss|tt|ff)\.lib", Path(path).name)
        if not match:
            fail(f"model {path} is not named rmsc_MODE_CORNER.lib")
        mode, corner = match.groups()
        label = Path(path).name
        pins, buses = model(path)

        # Pins, directions and buses against the netlist
        lib_supplies = {name for name in pins if name in supplies}
        for name in sorted(set(pins) - lib_supplies | set(bits)):
            if name not in pins or name not in bits:
                errors.append(f"{label}: pin {name} is in the {'netlist' if name in bits else 'model'} only")
            elif pins[name][0] != bits[name][0]:
                errors.append(f"{label}: pin {name} is {pins[name][0]}, the netlist's is {bits[name][0]}")
        for name in sorted(set(buses) | {name for name, (_, high, _) in ports.items() if high is not None}):
            if name not in buses or name not in ports or ports[name][1] is None:
                errors.append(f"{label}: bus {name} is in the {'netlist' if name in ports else 'model'} only")
            elif buses[name] != ports[name]:
                errors.append(f"{label}: bus {name} is {buses[name]}, the netlist's is {ports[name]}")
        for name in sorted(lib_supplies):
            if pins[name][2]:
                errors.append(f"{label}: supply pin {name} has timing arcs")

        # Arcs of each bit
        clocks = {name for name, (_, is_clock, _) in pins.items() if is_clock}
        means = []
        for name, (direction, clock) in sorted(bits.items()):
            if name not in pins:
                continue
            arcs = pins[name][2]
            setup = {related for related, kind, _ in arcs if kind.startswith("setup_")}
            hold = {related for related, kind, _ in arcs if kind.startswith("hold_")}
            edge = [(related, group) for related, kind, group in arcs if kind in ("rising_edge", "falling_edge")]
            expected = {clock} if clock in ("core_clk", "hclk") else clocks
            left_out, reason = exceptions.get((mode, name), ("", ""))
            if reason == "clock":
                if name not in clocks or setup or hold or edge:
                    errors.append(f"{label}: clock {name} is not a clock pin without data arcs")
                continue
            if direction == "input":
                needed = {"setup": left_out != "all", "hold": left_out not in ("all", "hold")}
                found = {"setup": bool(setup), "hold": bool(hold)}
                for kind in ("setup", "hold"):
                    if needed[kind] and not found[kind]:
                        errors.append(f"{label}: input {name} has no {kind} arc" + (f" (exception {reason})" if reason else ""))
                    elif found[kind] and not needed[kind]:
                        errors.append(f"{label}: input {name} has a {kind} arc against the exception {reason}")
                if not setup <= expected or not hold <= expected:
                    errors.append(f"{label}: input {name} is checked against {sorted(setup | hold)}, not {sorted(expected)}")
            else:
                if not edge and left_out != "all":
                    errors.append(f"{label}: output {name} has no clock-to-output arc")
                elif edge and left_out == "all":
                    errors.append(f"{label}: output {name} has a clock-to-output arc against the exception {reason}")
                elif {related for related, _ in edge} - expected:
                    errors.append(f"{label}: output {name} is launched by {sorted({related for related, _ in edge})}, not {clock}")
                else:
                    means += [table_mean(group, "cell_rise") for _, group in edge]
        if means:
            clock_to_output[(mode, corner)] = sum(means) / len(means)
        print(f"check_views {label} pins {len(pins)} buses {len(buses)} "
              f"mean_clock_to_output_ps {clock_to_output.get((mode, corner), float('nan')):.1f}")

    # Corner order
    # A model written with other corners loaded takes the slow delays, so the
    # fast model would not be faster.
    for mode in ("func", "shift"):
        figures = [clock_to_output[(mode, corner)] for corner in CORNERS if (mode, corner) in clock_to_output]
        if figures != sorted(figures, reverse=True) or len(set(figures)) != len(figures):
            listed = ", ".join(f"{figure:.1f}" for figure in figures)
            errors.append(f"{mode}: mean clock-to-output does not fall from SS to FF ({listed} ps)")

    print(f"check_views size {size[0]} x {size[1]} um ports {len(ports)} bits {len(bits)} "
          f"supplies {' '.join(sorted(supplies))} models {len(models)} errors {len(errors)}")
    for error in errors[:40]:
        print(f"  {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
