#!/usr/bin/env python3
# Flops that hold their value through an enable
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (FLOP, SPARE_PREFIX, Layout, Log, MeasureError, Netlist, is_spare, lef_paths, need,  # noqa: E402
                       read_lef, unit_of)
from power_groups import read_instances  # noqa: E402

log = Log("enable_flops")
SETTING = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENABLE_CELL = re.compile(r"__s?edfxtp_\d+$")
PLAIN_BUFFER = re.compile(r"__(buf|clkbuf|bufbuf)_\d+$")
# Inputs that form the hold term with the flop's own output, by cell: a mux holds on A0 while
# S is low, and an AND-OR gate holds while the other input of the output's product term is high.
PAIRS = [("A1", "A2", True), ("A2", "A1", True), ("B1", "B2", True), ("B2", "B1", True)]
HOLD_TERMS = {"mux2": [("A0", "S", False), ("A1", "S", True)],
              "a21o": PAIRS[:2], "a211o": PAIRS[:2], "a22o": PAIRS, "a221o": PAIRS, "a222o": PAIRS,
              "a2bb2o": PAIRS[2:], "a32o": PAIRS[2:]}


def read_activity(path):
    activity = {}
    with open(need(path, "workload activity")) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach"):
                break
            match = SETTING.match(line)
            if not match:
                raise MeasureError(f"{path}:{number}: cannot read '{line[:80]}'")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        else:
            raise MeasureError(f"{path}: no foreach that applies the activity")
    if "clk" not in activity:
        raise MeasureError(f"{path}: no activity of the clock port clk")
    return activity


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"g_su\[\d+\]", "g_su[*]", name)


class Flops:
    def __init__(self, netlist, activity):
        self.netlist = netlist
        self.activity = activity
        self.cycles = activity["clk"][0] / 2

    def pin(self, inst, pin):
        key = f"{inst.replace('/', '.')}.{pin}"
        if key not in self.activity:
            raise MeasureError(f"no activity for {inst}/{pin}")
        return self.activity[key]

    def net_of(self, inst, pin):
        for name, net in self.netlist.inputs.get(inst, []) + self.netlist.outputs.get(inst, []):
            if name == pin:
                return net
        return None

    # Follow a net up through plain buffers to the cell that makes the value
    def source(self, net):
        for _ in range(100):
            inst, _ = self.netlist.driver.get(net, ("PIN", ""))
            if inst == "PIN" or not PLAIN_BUFFER.search(self.netlist.master(inst)):
                return inst
            net = self.net_of(inst, "A")
        return None

    def enable(self, inst):
        """Kind of hold and the share of cycles in which the flop takes new data, or None."""
        master = self.netlist.master(inst)
        if ENABLE_CELL.search(master):
            return "enable cell", self.pin(inst, "DE")[1]
        gate = self.source(self.net_of(inst, "D"))
        if gate in (None, "PIN"):
            return None
        family = re.sub(r"^.*__|_\d+$", "", self.netlist.master(gate))
        for held, select, hold_high in HOLD_TERMS.get(family, []):
            net = self.net_of(gate, held)
            if net and self.source(net) == inst:
                duty = self.pin(gate, select)[1]
                return f"{family} of its Q", (1 - duty) if hold_high else duty
        return None


def main():
    parser = argparse.ArgumentParser(description="Enable duty and output activity of flops that hold their value.")
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("signoff", nargs="?", default="build/signoff/ppe")
    parser.add_argument("--out", default="build/measure/power_report")
    args = parser.parse_args()
    out = args.out

    log("reading the workload activity")
    activity = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    log(f"{len(activity)} pins with activity")
    power = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    layout = Layout(os.path.join(args.build, "layout", "final.def"), log)
    netlist = Netlist(layout, read_lef(lef_paths(args.build)))
    flops = Flops(netlist, activity)

    # Measure every flop but the spares, whose clock and data are tied
    groups = {}
    units = {}
    count = 0
    spares = 0
    for inst, (master, *_) in sorted(layout.components.items()):
        if not FLOP.search(master):
            continue
        if is_spare(inst):
            spares += 1
            continue
        count += 1
        held = flops.enable(inst)
        q_share = flops.pin(inst, "Q")[0] / flops.cycles
        clocked = flops.pin(inst, "CLK")[0] / 2 / flops.cycles
        milliwatts = power[inst][1][3] if inst in power else 0.0
        kind, duty = held or ("none", 1.0)
        key = (re.sub(r"g_su\[\d+\]", "g_su[*]", unit_of(inst)), register_group(inst), kind)
        entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0])
        entry[0] += 1
        entry[1] += duty
        entry[2] += q_share
        entry[3] += clocked
        entry[4] += milliwatts
        entry[5] += duty < 0.1
        summary = units.setdefault((unit_of(inst), kind != "none"), [0, 0.0, 0.0, 0.0, 0.0, 0])
        summary[0] += 1
        summary[1] += duty
        summary[2] += q_share
        summary[3] += clocked
        summary[4] += milliwatts
        summary[5] += duty < 0.1
    if not count:
        raise MeasureError("final.def holds no flop")
    log(f"{count} flops measured, {spares} spare flops ({SPARE_PREFIX}*) left out")

    # Write the tables
    os.makedirs(out, exist_ok=True)
    path = os.path.join(out, "enable_flops.txt")
    with open(path, "w") as handle:
        handle.write(f"Flops that hold their value, from final.def and {args.signoff}/activity/activity.tcl.\n"
                     f"Shares are of workload cycles ({flops.cycles:.4g} core clock cycles/s); enable share is the\n"
                     "duty of DE, or of the mux select or AND-OR term that takes new data; Q share is Q's toggle\n"
                     "rate (one change a transition) over the cycle rate; clocked is the share of cycles with a clock edge at the flop.\n"
                     "u_axi and the host-side flops of top run on axi_clk, at half the core rate.\n\n")
        handle.write("By unit\n")
        handle.write(f"{'unit':22s} {'hold':5s} {'flops':>6s} {'enable':>7s} {'Q':>7s} {'clocked':>8s} {'<10% on':>8s} "
                     f"{'mW':>8s}\n")
        for (unit, hold), (number, duty, q_share, clocked, milliwatts, rare) in sorted(units.items()):
            handle.write(f"{unit:22s} {'yes' if hold else 'no':5s} {number:6d} {100 * duty / number:6.2f}% "
                         f"{100 * q_share / number:6.2f}% {100 * clocked / number:7.2f}% {rare:8d} {milliwatts:8.3f}\n")
        handle.write("\nBy register group, enable flops only, most power first\n")
        handle.write(f"{'unit':22s} {'register group':42s} {'kind':16s} {'flops':>6s} {'enable':>7s} {'Q':>7s} "
                     f"{'clocked':>8s} {'<10% on':>8s} {'mW':>8s}\n")
        ranked = sorted(groups.items(), key=lambda item: -item[1][4])
        for (unit, group, kind), entry in ranked:
            if kind == "none":
                continue
            number = entry[0]
            handle.write(f"{unit:22s} {group[:42]:42s} {kind:16s} {number:6d} {100 * entry[1] / number:6.2f}% "
                         f"{100 * entry[2] / number:6.2f}% {100 * entry[3] / number:7.2f}% {entry[5]:8d} "
                         f"{entry[4]:8.3f}\n")
        handle.write("\nBy register group, flops without a hold, 30 of most power\n")
        handle.write(f"{'unit':22s} {'register group':42s} {'flops':>6s} {'Q':>7s} {'clocked':>8s} {'mW':>8s}\n")
        for (unit, group, kind), entry in [item for item in ranked if item[0][2] == "none"][:30]:
            number = entry[0]
            handle.write(f"{unit:22s} {group[:42]:42s} {number:6d} {100 * entry[2] / number:6.2f}% "
                         f"{100 * entry[3] / number:7.2f}% {entry[4]:8.3f}\n")
    held = sum(entry[0] for key, entry in groups.items() if key[2] != "none")
    held_mw = sum(entry[4] for key, entry in groups.items() if key[2] != "none")
    rare = sum(entry[5] for key, entry in groups.items() if key[2] != "none")
    rare_mw = sum(entry[4] * entry[5] / entry[0] for key, entry in groups.items() if key[2] != "none")
    with open(path, "a") as handle:
        handle.write(f"\nEnable flops: {held} of {count}, {held_mw:.3f} mW; enable high in under 10% of cycles: "
                     f"{rare}, about {rare_mw:.3f} mW (group mean power per flop)\n")
    log(f"wrote {path}")
    print(f"enable_flops: figure enable_flops_mw {held_mw:.3f}")
    print(f"enable_flops: figure rare_enable_flops {rare}")
    print(f"enable_flops: figure flops {count}")
    print(f"enable_flops: figure enable_flops {held}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MeasureError, OSError) as error:
        log(f"ERROR {error}")
        sys.exit(2)
