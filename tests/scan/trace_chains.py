#!/usr/bin/env python3
# Scan chain tracer
import argparse
import re
import sys

KIT = "sky130_fd_sc_hd__"
BUFFER = re.compile(KIT + r"(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d?s|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(KIT + r"(inv|clkinv|clkinvlp|bufinv)_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


def net_name(text):
    return text.strip()


def read_netlist(path):
    cells = {}
    loads = {}
    aliases = {}
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise SystemExit(f"scan: unparsed assignment: {statement.strip()[:120]}")
            aliases.setdefault(net_name(match.group(2)), []).append(net_name(match.group(1)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"scan: unparsed statement: {statement.strip()[:120]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = net_name(net)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads, aliases


# Follow a net through buffers and inverters to scan inputs and scan outputs
def sinks_of(start_nets, cells, loads, aliases):
    found = []
    seen = set()
    pending = list(start_nets)
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), parity))
        for alias in aliases.get(net, []):
            pending.append((alias, parity))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SCD":
                found.append(("flop", name, parity))
            elif pin == "A" and BUFFER.match(master) and "X" in pins:
                pending.append((pins["X"], parity))
            elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                pending.append((pins["Y"], parity ^ 1))
    return found


def trace(chain, cells, loads, aliases):
    flops = []
    visited = set()
    nets = [(f"scan_in[{chain}]", 0)]
    while True:
        sinks = sinks_of(nets, cells, loads, aliases)
        where = flops[-1] if flops else f"scan_in[{chain}]"
        if not sinks:
            raise ValueError(f"chain {chain} ends after {len(flops)} flops at {where}, which reaches no scan input or output")
        if len(sinks) > 1:
            names = ", ".join(str(sink[1]) for sink in sinks[:4])
            raise ValueError(f"chain {chain} forks after {len(flops)} flops at {where}: {names}")
        kind, item, parity = sinks[0]
        if kind == "port":
            if item != chain:
                raise ValueError(f"chain {chain} reaches scan_out[{item}] after {len(flops)} flops")
            return flops, parity
        if item in visited:
            raise ValueError(f"chain {chain} loops back to {item}")
        visited.add(item)
        flops.append(item)
        pins = cells[item][1]
        nets = []
        if "Q" in pins:
            nets.append((pins["Q"], parity))
        if "Q_N" in pins:
            nets.append((pins["Q_N"], parity ^ 1))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--header", required=True, help="SystemVerilog include with the chains' lengths")
    parser.add_argument("--report", required=True, help="one line for each chain")
    args = parser.parse_args()

    # Read the netlist
    print(f"scan: reading {args.netlist}", flush=True)
    cells, loads, aliases = read_netlist(args.netlist)
    scan_flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    print(f"scan: {len(cells)} cells, {len(scan_flops)} scan flops", flush=True)

    # Trace each chain from its scan input
    failures = []
    lengths = []
    parities = []
    report = []
    chained = set()
    for chain in range(args.chains):
        try:
            flops, parity = trace(chain, cells, loads, aliases)
        except ValueError as error:
            failures.append(str(error))
            print(f"scan: {error}", flush=True)
            continue
        chained.update(flops)
        lengths.append(len(flops))
        parities.append(parity)
        polarity = "inverted" if parity else "true"
        line = f"chain {chain} length {len(flops)} {polarity} first {flops[0]} last {flops[-1]}"
        report.append(line)
        print(f"scan: {line}", flush=True)

    # Check that every scan flop is on a chain and the chains are balanced
    if not failures:
        missing = sorted(scan_flops - chained)
        if missing:
            failures.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
        shortest = min(lengths)
        longest = max(lengths)
        if longest > shortest * (1 + args.balance):
            failures.append(f"chains of {shortest} to {longest} flops differ by more than {args.balance:.0%}")
        print(f"scan: {sum(lengths)} flops on {args.chains} chains of {shortest} to {longest}", flush=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report + [f"error {failure}" for failure in failures]) + "\n")
    if failures:
        for failure in failures:
            print(f"scan: FAIL {failure}", flush=True)
        return 1

    # Write the lengths for the testbench
    with open(args.header, "w") as handle:
        handle.write("// Scan chains traced from " + args.netlist + " by tests/scan/trace_chains.py\n")
        handle.write(f"localparam int CHAIN_COUNT = {args.chains};\n")
        handle.write("localparam logic [32*CHAIN_COUNT-1:0] CHAIN_LENGTHS = {"
                     + ", ".join(f"32'd{length}" for length in reversed(lengths)) + "};\n")
        handle.write("localparam logic [CHAIN_COUNT-1:0] CHAIN_INVERTED = {"
                     + ", ".join(f"1'b{parity}" for parity in reversed(parities)) + "};\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
