#!/usr/bin/env python3
# Layout readers for the power and area reports
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_cells import NetlistError, instances  # noqa: E402

CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef",
                        "sky130_fd_sc_hd_merged.lef")
STAGES = ["place", "cts", "detail_route", "eco", "final"]
STAGE_NAMES = {"place": "placement", "cts": "clock tree", "detail_route": "global route",
               "eco": "ECO", "final": "finishing"}
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|bufbuf)_\d+$")
FLOP = re.compile(r"__s?e?df\w*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
MACRO = re.compile(r"^sky130_sram_")
PHYSICAL = [("taps", re.compile(r"__tap\w*_\d+$")), ("fill", re.compile(r"__fill_\d+$")),
            ("decap", re.compile(r"__decap_\d+$")), ("antenna diodes", re.compile(r"__diode_\d+$")),
            ("ties", re.compile(r"__conb_\d+$"))]
WRAPPER = re.compile(r"^(g_pc\[\d+\]\.u_pc|u_ps\d|u_ib|u_cm|u_ob\d)/")
SURVIVOR = re.compile(r"^u_search/g_su\[(\d+)\]\.u_su/")
UNITS = ["u_search", "u_map", "u_pfe", "u_host", "u_hwy", "u_din", "u_sched", "u_axi"]
RESET = re.compile(r"(^|/)(rst_\w+\$|u_rst/|u_axi_rst_sync/|u_axi_reset_select/)")
SRAM_INPUTS = re.compile(r"^(addr|din|wmask|csb|web|spare_wen)[01]")
LONG_NET_UM = 250.0
# Every spare instance's name begins with this prefix, which alone keeps spares out of the other classes.
SPARE_PREFIX = "spare_"
SPARE_CLASS = "spare cells"
LIMIT_ROW = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")


class MeasureError(Exception):
    pass


class Log:
    def __init__(self, name):
        self.name = name
        self.start = time.time()

    def __call__(self, text):
        print(f"{self.name}: [{time.time() - self.start:6.1f} s] {text}", flush=True)


def need(path, what):
    if not os.path.isfile(path):
        raise MeasureError(f"missing {what}: {path}")
    return path


def unescape(name):
    return name.replace("\\", "")


def is_spare(name):
    return unescape(name).startswith(SPARE_PREFIX)


def unit_of(name):
    match = SURVIVOR.match(name)
    if match:
        return f"u_search/g_su[{int(match.group(1)):02d}]"
    if WRAPPER.match(name):
        return "SRAM wrappers"
    head = name.split("/")[0]
    return head if head in UNITS and "/" in name else "top"


def cell_kind(master):
    if MACRO.match(master):
        return "SRAM macros"
    for kind, pattern in PHYSICAL:
        if pattern.search(master):
            return kind
    if CLOCK_GATE.search(master):
        return "clock gates"
    if FLOP.search(master):
        return "flops"
    if BUFFER.search(master):
        return "buffers"
    return "logic"


# Cell views: size, pin directions and pin centres
def read_lef(paths):
    cells = {}
    cell = pin = None
    for path in paths:
        with open(need(path, "LEF")) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"size": None, "outputs": set(), "pins": {}}
                    cells[words[1]] = cell
                elif cell is None:
                    continue
                elif words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    cell["outputs"].add(pin)
                elif words[0] == "RECT" and pin and pin not in cell["pins"]:
                    x1, y1, x2, y2 = map(float, words[1:5])
                    cell["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
    if not cells:
        raise MeasureError(f"no MACRO in {paths}")
    return cells


def lef_paths(build):
    kit = os.path.join(build, "kit")
    return [CELL_LEF] + [need(os.path.join(kit, f"{m}.lef"), "SRAM LEF") for m in
                         ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")]


# Instance names of a DEF, from COMPONENTS alone
def component_names(path):
    names = {}
    with open(need(path, "DEF")) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                names[unescape(words[1])] = words[2]
    raise MeasureError(f"{path} has no complete COMPONENTS section")


def first_stage(layout_dir, log):
    first = {}
    for stage in STAGES:
        log(f"reading the instance names of {stage}.def")
        for name in component_names(os.path.join(layout_dir, f"{stage}.def")):
            first.setdefault(name, stage)
    return first


def read_limits(path):
    """Pins over a slew or load limit in a routed stage's limit report, by instance."""
    pins = {}
    check = None
    with open(need(path, "limit report")) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or set(text) == {"-"} or text.startswith("Pin "):
                continue
            if text in ("max slew", "max capacitance", "max fanout"):
                check = text[4:]
                continue
            match = LIMIT_ROW.match(text)
            if not match or check is None:
                raise MeasureError(f"{path}:{number}: cannot read '{text[:80]}'")
            inst = match.group(1).rsplit("/", 1)[0]
            pins.setdefault(inst, []).append((check, float(match.group(2)), float(match.group(3))))
    return pins


POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Layout:
    """Components, ports, nets and, on request, routed length by layer, from one DEF."""

    def __init__(self, path, log, routes=False):
        self.path = need(path, "DEF")
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.lengths = {}
        self.dbu = None
        sections = set()
        log(f"reading {path}{' with its wires' if routes else ''}")
        with open(path) as handle:
            section = None
            net = None
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text:
                    continue
                if text.startswith("END ") and text[4:] in ("COMPONENTS", "PINS", "NETS"):
                    sections.add(section)
                    section = None
                    continue
                first = text.split(None, 1)[0]
                if section is None:
                    if first in ("COMPONENTS", "PINS", "NETS"):
                        section = first
                    elif first == "UNITS":
                        self.dbu = float(text.split()[3])
                    continue
                try:
                    if section == "COMPONENTS":
                        self._component(text)
                    elif section == "PINS":
                        self._pin(text)
                    else:
                        net = self._net(text, net, routes)
                except (ValueError, IndexError, KeyError) as error:
                    raise MeasureError(f"{path}:{number}: cannot read '{text[:80]}' ({error})")
        missing = {"COMPONENTS", "PINS", "NETS"} - sections
        if missing or not self.dbu:
            raise MeasureError(f"{path}: missing {', '.join(sorted(missing)) or 'UNITS'}")
        log(f"{len(self.components)} instances, {len(self.ports)} ports, {len(self.nets)} nets")

    def _component(self, text):
        if text.startswith("- "):
            words = text.split()
            self._last = unescape(words[1])
            self.components[self._last] = [words[2], None, None, "N"]
        elif not text.startswith("+"):
            raise ValueError("not a component")
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if match:
            self.components[self._last][1:] = [int(match.group(1)), int(match.group(2)), match.group(3)]

    def _pin(self, text):
        if text.startswith("- "):
            words = text.split()
            self._last = unescape(words[1])
            self.ports[self._last] = ["INPUT", None]
        elif not text.startswith("+"):
            raise ValueError("not a pin")
        match = re.search(r"DIRECTION (\w+)", text)
        if match:
            self.ports[self._last][0] = match.group(1)
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if match:
            self.ports[self._last][1] = (int(match.group(1)), int(match.group(2)))

    def _net(self, text, net, routes):
        if text.startswith("- "):
            head, _, rest = text[2:].partition(" ")
            net = unescape(head)
            self.nets[net] = []
            self._routing = False
            text = rest
        elif net is None:
            raise ValueError("net statement without a name")
        if text.startswith("(") and not self._routing:
            self.nets[net].extend((unescape(a), unescape(b)) for a, b in
                                  CONNECTION.findall(text.split(" + ")[0]))
        if "+ ROUTED" in text or text.startswith("NEW "):
            self._routing = True
            if routes:
                self._segment(net, text[text.index("ROUTED") + 7:] if "+ ROUTED" in text else text[4:])
        elif not text.startswith(("(", "+", ";")):
            raise ValueError("unknown net line")
        return None if text.endswith(";") else net

    def _segment(self, net, text):
        layer, _, rest = text.partition(" ")
        if "RECT" in rest or "VIRTUAL" in rest:
            return
        points = POINT.findall(rest)
        if len(points) < 2:
            return
        x1, y1 = int(points[0][0]), int(points[0][1])
        x2 = x1 if points[1][0] == "*" else int(points[1][0])
        y2 = y1 if points[1][1] == "*" else int(points[1][1])
        layers = self.lengths.setdefault(net, {})
        layers[layer] = layers.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)


class Netlist:
    """Drivers and loads of a layout, with pin positions in microns."""

    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.inputs = {}
        self.outputs = {}
        for name, (master, *_) in layout.components.items():
            if master not in cells:
                raise MeasureError(f"no LEF view of {master} ({name})")
        for net, pins in layout.nets.items():
            loads = []
            for inst, pin in pins:
                if inst == "PIN":
                    output = layout.ports[pin][0] == "INPUT"
                else:
                    output = pin in cells[layout.components[inst][0]]["outputs"]
                    (self.outputs if output else self.inputs).setdefault(inst, []).append((pin, net))
                if output:
                    self.driver[net] = (inst, pin)
                else:
                    loads.append((inst, pin))
            self.loads[net] = loads

    def position(self, inst, pin):
        scale = self.layout.dbu
        if inst == "PIN":
            x, y = self.layout.ports[pin][1] or (0, 0)
            return x / scale, y / scale
        master, x, y, orient = self.layout.components[inst]
        cell = self.cells[master]
        width, height = cell["size"]
        px, py = cell["pins"].get(pin, (width / 2, height / 2)) if MACRO.match(master) else (width / 2, height / 2)
        if orient in ("FN", "S"):
            px = width - px
        if orient in ("FS", "S"):
            py = height - py
        return x / scale + px, y / scale + py

    def master(self, inst):
        return self.layout.components[inst][0]


def synthesized(path, log):
    """Leaf instances of the hierarchical synthesized netlist, by their flat layout name."""
    log(f"reading {path}")
    try:
        modules, found = instances(need(path, "synthesized netlist"))
    except NetlistError as error:
        raise MeasureError(str(error))
    children = {}
    used = set()
    for module, cell, name in found:
        children.setdefault(module, []).append((cell, name.lstrip("\\")))
        used.add(cell)
    tops = [m for m in modules if m not in used]
    if len(tops) != 1:
        raise MeasureError(f"{path}: expected one top module, found {tops}")
    flat = {}
    stack = [(tops[0], "")]
    while stack:
        module, prefix = stack.pop()
        for cell, name in children.get(module, []):
            if cell in modules:
                stack.append((cell, f"{prefix}{name}/"))
            else:
                flat[prefix + name] = cell
    log(f"{len(flat)} synthesized cells")
    return flat


class Classes:
    """Every instance of a layout sorted into the groups that the power and area reports share.

    A repeater is a buffer or inverter that synthesis did not make and that is not a spare cell.
    Repeaters are gathered into trees, one for each net that a cell or port drives, and a tree's
    class follows from its driver, its loads and the units they sit in. Spare cells form a group
    of their own, whatever their kind.
    """

    def __init__(self, netlist, synth, first, log):
        self.netlist = netlist
        self.synth = synth
        self.first = first
        masters = netlist.layout.components
        self.kind = {name: cell_kind(master) for name, (master, *_) in masters.items()}
        self.spares = {name for name in masters if is_spare(name)}
        self.repeaters = {name for name, kind in self.kind.items()
                          if kind == "buffers" and name not in synth and name not in self.spares}
        for name, kind in self.kind.items():
            if kind == "buffers" and name in synth:
                self.kind[name] = "logic"
        self._clock_nets()
        self.clock_tree = {name for name in self.repeaters
                           if any(net in self.clock_nets for _, net in netlist.outputs.get(name, []))}
        self._trees(log)

    # Walk up from every clock pin through buffers, inverters and clock gates
    # A spare flop's clock pin is tied, so it marks no clock net.
    def _clock_nets(self):
        netlist = self.netlist
        sinks = [net for net, loads in netlist.loads.items()
                 if any(pin in ("CLK", "clk0", "clk1") and inst not in self.spares for inst, pin in loads)]
        self.clock_nets = set()
        while sinks:
            net = sinks.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            inst, _ = netlist.driver.get(net, ("PIN", ""))
            if inst != "PIN" and self.kind[inst] in ("buffers", "clock gates"):
                sinks.extend(n for pin, n in netlist.inputs.get(inst, []) if pin in ("A", "CLK"))

    def input_net(self, inst):
        nets = [net for pin, net in self.netlist.inputs.get(inst, []) if pin == "A"]
        return nets[0] if nets else None

    def root_net(self, net):
        for _ in range(500):
            inst, _ = self.netlist.driver.get(net, ("PIN", ""))
            if inst == "PIN" or inst not in self.repeaters or inst in self.clock_tree:
                return net
            net = self.input_net(inst)
            if net is None:
                return None
        raise MeasureError(f"repeater chain without end above {net}")

    # Gather the repeaters and final loads of each driven net
    def _trees(self, log):
        netlist = self.netlist
        self.tree_of = {}
        self.trees = {}
        for inst in sorted(self.repeaters - self.clock_tree):
            net = self.input_net(inst)
            root = self.root_net(net) if net else None
            self.tree_of[inst] = root
            if root is not None and root not in self.trees:
                self.trees[root] = self._tree(root)
        for root, tree in self.trees.items():
            tree["class"] = self._tree_class(root, tree)
        log(f"{len(self.repeaters)} repeaters, {len(self.clock_tree)} of them on clock nets, "
            f"in {len(self.trees)} driven nets; {len(self.spares)} spare cells apart")

    def _tree(self, root):
        netlist = self.netlist
        repeaters, leaves, nets = [], [], [root]
        for net in nets:
            for inst, pin in netlist.loads.get(net, []):
                if inst in self.repeaters and inst not in self.clock_tree:
                    repeaters.append(inst)
                    nets.extend(n for _, n in netlist.outputs.get(inst, []))
                else:
                    leaves.append((inst, pin))
        points = [netlist.position(*pin) for pin in leaves + [netlist.driver.get(root, ("PIN", root))]]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        return {"repeaters": repeaters, "leaves": leaves, "nets": nets, "span": span,
                "driver": netlist.driver.get(root, ("", ""))}

    def _tree_class(self, root, tree):
        inst, pin = tree["driver"]
        if inst == "PIN":
            if pin == "scan_en":
                return "scan enable"
            if pin == "test_mode":
                return "test mode"
            return "resets" if pin in ("rst_n", "axi_rst_n") else "data ports"
        if not inst:
            return "undriven"
        if RESET.search(inst):
            return "resets"
        masters = self.netlist.layout.components
        if any(i != "PIN" and MACRO.match(masters[i][0]) and SRAM_INPUTS.match(p) for i, p in tree["leaves"]):
            return "memory inputs"
        source = unit_of(inst)
        survivors = {unit_of(i) for i, _ in tree["leaves"] if SURVIVOR.match(i)}
        if not SURVIVOR.match(inst) and len(survivors) >= 2:
            return "broadcast into survivor units"
        if SURVIVOR.match(inst) and survivors - {source}:
            return "survivor exchange"
        return "other long nets" if tree["span"] >= LONG_NET_UM else "local"

    def setup_repair(self, inst):
        name = inst.rsplit("/", 1)[-1]
        return self.first.get(inst) in ("cts", "detail_route", "eco") and re.match(r"(rebuffer|remap)\d+$", name)

    def area(self, inst):
        width, height = self.netlist.cells[self.netlist.master(inst)]["size"]
        return width * height

    def group(self, inst):
        """Power and area group of one instance."""
        if inst in self.spares:
            return SPARE_CLASS
        kind = self.kind[inst]
        if kind in ("flops", "logic"):
            return kind
        if kind != "buffers":
            return kind
        if inst in self.clock_tree:
            return "clock trees"
        if inst.rsplit("/", 1)[-1].startswith("hold"):
            return "hold buffers"
        root = self.tree_of.get(inst)
        if root is None:
            return "repeaters: unconnected"
        tree_class = self.trees[root]["class"]
        if tree_class in ("other long nets", "local") and self.setup_repair(inst):
            return "repeaters: setup repair"
        return f"repeaters: {tree_class}"
