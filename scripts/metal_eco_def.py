#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib

ROUTING_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS",
            "COMPONENTMASKSHIFT", "STYLES")


def fail(message):
    sys.exit(f"metal_eco_def: {message}")


class Def:
    """A DEF file as its lines, with each section's entries by name."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        self.statements = {}
        index = 0
        while index < len(self.lines):
            words = self.lines[index].split()
            if words and words[0] in SECTIONS:
                name = words[0]
                end = index + 1
                while end < len(self.lines) and self.lines[end].split()[:2] != ["END", name]:
                    end += 1
                if end == len(self.lines):
                    fail(f"{path}: section {name} has no END")
                self.sections[name] = (index, end)
                index = end + 1
                continue
            if words:
                self.statements.setdefault(words[0], []).append(self.lines[index])
            index += 1

    def entries(self, name):
        """The entries of a section in order, each as (name, text)."""
        if name not in self.sections:
            return []
        first, end = self.sections[name]
        header = self.lines[first].split()
        result = []
        current = None
        for number in range(first + 1, end):
            line = self.lines[number]
            if not line.strip():
                continue
            if current is None:
                words = line.split()
                if words[0] != "-":
                    fail(f"{self.path}:{number + 1}: expected an entry of {name}")
                current = [words[1], [line]]
            else:
                current[1].append(line)
            if line.rstrip().endswith(";"):
                result.append((current[0], "\n".join(current[1])))
                current = None
        if current is not None:
            fail(f"{self.path}: entry {current[0]} of {name} has no end")
        if len(header) > 1 and header[1].isdigit() and int(header[1]) != len(result):
            fail(f"{self.path}: {name} states {header[1]} entries and holds {len(result)}")
        return result

    def section_text(self, name):
        if name not in self.sections:
            return ""
        first, end = self.sections[name]
        return "\n".join(self.lines[first:end + 1])


def read_changes(path):
    nets = {}
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net" and len(words) == 3 and words[2] in ("rerouted", "added", "removed"):
                nets[words[1]] = words[2]
            elif words[0] == "cell" and len(words) == 2:
                cells.append(words[1])
            else:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
    if not nets:
        fail(f"{path}: no changed nets")
    return nets, cells


def section_with(lines_head, entries):
    """A section rebuilt from its header line and its entries."""
    words = lines_head.split()
    head = f"{words[0]} {len(entries)} ;"
    return "\n".join([head] + [text for name, text in entries] + [f"END {words[0]}"])


# splice: the start DEF with the changed nets' entries from the routed DEF
def splice(args):
    start = Def(args.start)
    routed = Def(args.routed)
    nets, cells = read_changes(args.changes)

    # the routing sessions read, edit and route nets only; ports of held nets are marked
    # special in the routed DEF
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES"):
        if start.section_text(name).replace(" + SPECIAL", "") != routed.section_text(name).replace(" + SPECIAL", ""):
            fail(f"{name} of {args.routed} differs from the start's")
    for keyword in ("DIEAREA", "ROW", "TRACKS", "UNITS", "DESIGN"):
        if start.statements.get(keyword) != routed.statements.get(keyword):
            fail(f"{keyword} of {args.routed} differs from the start's")

    routed_nets = dict(routed.entries("NETS"))
    start_entries = start.entries("NETS")
    spliced = []
    seen = set()
    for name, text in start_entries:
        seen.add(name)
        state = nets.get(name)
        if state is None:
            spliced.append((name, text))
        elif state == "rerouted":
            if name not in routed_nets:
                fail(f"net {name} is not in {args.routed}")
            spliced.append((name, routed_nets[name]))
        elif state == "added":
            fail(f"net {name} is to be added but is in the start")
    for name, state in nets.items():
        if state in ("rerouted", "removed") and name not in seen:
            fail(f"net {name} is not in {args.start}")
        if state == "added":
            if name not in routed_nets:
                fail(f"added net {name} is not in {args.routed}")
            spliced.append((name, routed_nets[name]))
    # OpenROAD writes the nets in name order, and the added ones take their place in it
    names = [name for name, text in start_entries]
    if names == sorted(names):
        spliced.sort(key=lambda entry: entry[0])

    # vias that the new wiring uses and the start lacks
    start_vias = dict(start.entries("VIAS"))
    routed_vias = dict(routed.entries("VIAS"))
    new_vias = []
    used = set()
    for name, state in nets.items():
        if state != "removed":
            used |= wiring(routed_nets[name], None)[1]
    for name in sorted(used):
        if name in start_vias:
            if routed_vias.get(name, start_vias[name]) != start_vias[name]:
                fail(f"via {name} is defined differently in {args.routed}")
        elif name in routed_vias:
            new_vias.append((name, routed_vias[name]))

    lines = start.lines
    nets_first, nets_end = start.sections["NETS"]
    head = "\n".join(lines[:nets_first])
    tail = "\n".join(lines[nets_end + 1:])
    if new_vias:
        vias_first, vias_end = start.sections["VIAS"]
        head = "\n".join(lines[:vias_first] + [section_with(lines[vias_first], list(start_vias.items()) + new_vias)]
                         + lines[vias_end + 1:nets_first])
    with open(args.out, "w") as handle:
        handle.write("\n".join([head, section_with(lines[nets_first], spliced), tail]))
    print(f"metal_eco_def: {len(spliced)} nets, {sum(1 for s in nets.values() if s != 'removed')} from the route, "
          f"{sum(1 for s in nets.values() if s == 'removed')} removed, {len(new_vias)} vias added")


# hold: the scratch DEF with every net but the changed ones on FIXED wiring
def hold(args):
    design = Def(args.scratch)
    nets, cells = read_changes(args.changes)
    first, end = design.sections["NETS"]
    entries = []
    held = 0
    for name, text in design.entries("NETS"):
        if name not in nets and "+ ROUTED " in text:
            text = text.replace("+ ROUTED ", "+ FIXED ")
            held += 1
        entries.append((name, text))
    lines = design.lines
    with open(args.out, "w") as handle:
        handle.write("\n".join(["\n".join(lines[:first]), section_with(lines[first], entries),
                                "\n".join(lines[end + 1:])]))
    print(f"metal_eco_def: {held} nets held on FIXED wiring")


# layers of a net's wiring: routing layers named and vias placed
def wiring(text, via_layers):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    layers = set()
    vias = set()
    index = 2
    routing = False
    expect_layer = False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            index = close + 1
            continue
        if word == ";":
            break
        if word == "+":
            keyword = words[index + 1]
            routing = keyword in ROUTING_STARTS
            expect_layer = routing
            index += 2
            if not routing:
                while index < len(words) and words[index] not in ("+", ";"):
                    if words[index] == "(":
                        index = words.index(")", index)
                    index += 1
            continue
        if not routing:
            fail(f"net {words[1]}: {word} out of place")
        if expect_layer:
            layers.add(word)
            expect_layer = False
        elif word == "NEW":
            expect_layer = True
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif word in ("TAPER", "RECT", "VIRTUAL") or word in ORIENTS:
            pass
        else:
            vias.add(word)
            if via_layers is not None:
                if word not in via_layers:
                    fail(f"net {words[1]}: via {word} is not defined")
                layers |= via_layers[word]
        index += 1
    return layers, vias


def technology(path):
    """Routing and cut layers in order, and each via's layers, from the technology LEF."""
    layers = []
    vias = {}
    kind = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and kind is None:
                kind = ("layer", words[1])
            elif words[0] == "VIA" and kind is None:
                kind = ("via", words[1])
                vias[words[1]] = set()
            elif words[0] == "END" and kind is not None and len(words) > 1 and words[1] == kind[1]:
                kind = None
            elif kind and kind[0] == "layer" and words[0] == "TYPE" and words[1] in ("ROUTING", "CUT"):
                if kind[1] not in layers:
                    layers.append(kind[1])
            elif kind and kind[0] == "via" and words[0] == "LAYER":
                vias[kind[1]].add(words[1].rstrip(";"))
    return layers, vias


def def_vias(design):
    vias = {}
    for name, text in design.entries("VIAS"):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        found = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                found |= set(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                found.add(words[index + 1])
        vias[name] = found
    return vias


# check: the ECO's DEF equals the start's but for the changed nets; layers that they touch
def check(args):
    start = Def(args.start)
    eco = Def(args.eco)
    nets, cells = read_changes(args.changes)
    tech_layers, via_layers = technology(args.tech_lef)
    via_layers.update(def_vias(start))
    via_layers.update(def_vias(eco))

    problems = []
    for name in SECTIONS:
        if name not in ("NETS", "VIAS") and start.section_text(name) != eco.section_text(name):
            problems.append(f"section {name} differs")
    if start.statements != eco.statements:
        keys = sorted(k for k in set(start.statements) | set(eco.statements)
                      if start.statements.get(k) != eco.statements.get(k))
        problems.append(f"statements {', '.join(keys)} differ")
    start_vias = dict(start.entries("VIAS"))
    for name, text in eco.entries("VIAS"):
        if name in start_vias and start_vias[name] != text:
            problems.append(f"via {name} differs")
    missing = set(start_vias) - set(dict(eco.entries("VIAS")))
    if missing:
        problems.append(f"vias {', '.join(sorted(missing))} are gone")

    start_nets = dict(start.entries("NETS"))
    eco_nets = dict(eco.entries("NETS"))
    held = 0
    old_layers = set()
    new_layers = set()
    for name, text in start_nets.items():
        state = nets.get(name)
        if state is None:
            if eco_nets.get(name) != text:
                problems.append(f"held net {name} differs")
            held += 1
            continue
        old_layers |= wiring(text, via_layers)[0]
        if state == "removed":
            if name in eco_nets:
                problems.append(f"removed net {name} is still there")
        elif name not in eco_nets:
            problems.append(f"net {name} is gone")
    for name, text in eco_nets.items():
        state = nets.get(name)
        if state is None and name not in start_nets:
            problems.append(f"net {name} is new and not listed")
        if state == "added" and name in start_nets:
            problems.append(f"added net {name} was in the start")
        if state in ("rerouted", "added"):
            new_layers |= wiring(text, via_layers)[0]
    for name, state in nets.items():
        if state == "added" and name not in eco_nets:
            problems.append(f"added net {name} is missing")
    if problems:
        for problem in problems:
            print(f"metal_eco_def: {problem}", file=sys.stderr)
        fail(f"{args.eco} is not the start with only the changed nets rerouted ({len(problems)} differences)")

    touched = old_layers | new_layers

    # every layer that carries wiring in the start
    used = set()
    names = set(tech_layers) | set(via_layers)
    for section in ("NETS", "SPECIALNETS"):
        first, end = start.sections.get(section, (0, -1))
        for line in start.lines[first:end + 1]:
            for word in names.intersection(line.split()):
                used |= via_layers.get(word, {word})
    unknown = touched - set(tech_layers)
    if unknown:
        fail(f"the changed nets use layers that the technology LEF lacks: {', '.join(sorted(unknown))}")
    with open(args.layers, "w") as handle:
        handle.write("# layer state, for the start's wired layers\n")
        for layer in tech_layers:
            if layer in used or layer in touched:
                handle.write(f"{layer} {'touched' if layer in touched else 'held'}\n")
    rerouted = sum(1 for state in nets.values() if state != "removed")
    in_order = lambda found: " ".join(layer for layer in tech_layers if layer in found)
    print(f"metal_eco_def: {held} held nets equal the start's, {rerouted} nets rerouted or added; "
          f"old wiring on {in_order(old_layers)}, new wiring on {in_order(new_layers)}")


# config: the ECO build's sign-off configuration, from the committed one
def config(args):
    nets, cells = read_changes(args.changes)
    touched = []
    held = []
    with open(args.layers) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            (touched if words[1] == "touched" else held).append(words[0])
    # A rewired spare keeps its master and place, so it changes only the kinds that compare
    # connections, and frozen fails an except name that matches no change.
    with open(args.template) as handle:
        keep = set(tomllib.loads(handle.read())["frozen"]["keep"])
    spares = []
    if keep & {"netlist", "logic", "clock_tree"}:
        spares = sorted(cell for cell in cells if cell.startswith("spare_"))
    quoted = lambda names: "[" + ", ".join(json.dumps(name) for name in names) + "]"
    values = {"eco_build": args.eco_build, "eco_start": args.eco_start, "eco_synth": args.eco_synth}
    with open(args.template) as handle:
        lines = handle.read().split("\n")
    out = []
    found = set()
    for line in lines:
        key = line.split("=")[0].strip()
        if key in values and line.startswith(key + " = "):
            line = f"{key} = {json.dumps(values[key])}"
            found.add(key)
        elif line == "layers = []":
            out.append(f"# {args.eco_file}: the rerouted nets' old and new wiring touch {', '.join(touched)}")
            line = f"layers = {quoted(held)}"
            found.add("layers")
            if spares:
                out.append(line)
                out.append(f"except = {quoted(spares)}")
                line = "reason = " + json.dumps(f"{args.eco_file} connects these spare cells in metal and vias alone, "
                                                "and each keeps its master, place and orientation")
        out.append(line)
    missing = {"eco_build", "eco_start", "eco_synth", "layers"} - found
    if missing:
        fail(f"{args.template} lacks {', '.join(sorted(missing))}")
    text = "\n".join(out)
    frozen = tomllib.loads(text)["frozen"]
    if frozen["layers"] != held or frozen.get("except", []) != spares:
        fail(f"the [frozen] table written from {args.template} does not read back")
    with open(args.out, "w") as handle:
        handle.write(text)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("splice")
command.add_argument("--start", required=True)
command.add_argument("--routed", required=True)
command.add_argument("--changes", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=splice)
command = commands.add_parser("hold")
command.add_argument("--scratch", required=True)
command.add_argument("--changes", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=hold)
command = commands.add_parser("check")
command.add_argument("--start", required=True)
command.add_argument("--eco", required=True)
command.add_argument("--changes", required=True)
command.add_argument("--tech-lef", required=True)
command.add_argument("--layers", required=True)
command.set_defaults(run=check)
command = commands.add_parser("config")
command.add_argument("--template", required=True)
command.add_argument("--changes", required=True)
command.add_argument("--layers", required=True)
command.add_argument("--eco-build", required=True)
command.add_argument("--eco-start", required=True)
command.add_argument("--eco-synth", required=True)
command.add_argument("--eco-file", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=config)
args = parser.parse_args()
args.run(args)
