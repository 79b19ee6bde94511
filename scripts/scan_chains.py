#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0].isdigit():
                if len(fields) < 4 or not fields[3].isdigit():
                    sys.exit(f"unparsed chain report line: {line.rstrip()}")
                lengths[int(fields[0])] = int(fields[3])
    if not lengths:
        sys.exit(f"no chains in {path}")
    return lengths


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    loads = collections.defaultdict(list)
    outputs = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        cells[name] = cell
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if pin in OUTPUT_PINS:
                outputs[(name, pin)] = net
            else:
                loads[net].append((name, pin))
    return cells, loads, outputs


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


# One link runs from a net through buffers and inverters to the next SI pin or to the port.
def next_link(net, port, cells, loads, outputs):
    found = []
    queue = collections.deque([(net, 0)])
    seen = {net}
    while queue:
        current, inversions = queue.popleft()
        if current == port:
            found.append((None, inversions))
        for name, pin in loads.get(current, []):
            cell = cells[name]
            if pin == "SI" and cell.startswith("SDF"):
                found.append((name, inversions))
            elif is_buffer(cell) or is_inverter(cell):
                driven = outputs.get((name, "Y"))
                if driven is not None and driven not in seen:
                    seen.add(driven)
                    queue.append((driven, inversions + is_inverter(cell)))
    return found


def trace(index, cells, loads, outputs):
    port = f"scan_out[{index}]"
    net = f"scan_in[{index}]"
    flops = 0
    inversions = 0
    while True:
        found = next_link(net, port, cells, loads, outputs)
        if len(found) != 1:
            where = f"after {flops} flops" if flops else "at the input"
            targets = ", ".join(name or port for name, _ in found) or "nothing"
            raise ValueError(f"chain {index} {where} reaches {targets}")
        flop, link_inversions = found[0]
        inversions += link_inversions
        if flop is None:
            return flops, inversions
        flops += 1
        inversions += 1                  # the scan flops have only QN
        net = outputs.get((flop, "QN"))
        if net is None:
            raise ValueError(f"chain {index} stops at {flop}, whose QN is open")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    lengths = read_report(args.report)
    cells, loads, outputs = read_netlist(args.netlist)
    failed = False
    plusargs = []
    print(f"{'chain':>5} {'report':>7} {'traced':>7} {'inversions':>10}  output")
    for index in sorted(lengths):
        try:
            flops, inversions = trace(index, cells, loads, outputs)
        except ValueError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        polarity = "inverted" if inversions % 2 else "true"
        print(f"{index:>5} {lengths[index]:>7} {flops:>7} {inversions:>10}  {polarity}")
        if flops != lengths[index]:
            print(f"FAIL chain {index} has {flops} flops in the netlist and {lengths[index]} in the report")
            failed = True
        plusargs.append(f"+chain_length_{index}={lengths[index]}")
        plusargs.append(f"+chain_invert_{index}={inversions % 2}")
    if failed:
        sys.exit(1)
    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
