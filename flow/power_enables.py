#!/usr/bin/env python3
"""Clock edges against data changes of the flops behind each clock net, from one activity file.

Reads the SAIF of a gate-level workload run (flow/power_study.sh leaves it in OUT/sim/busy.saif)
and the netlist that was simulated. For each net on flop clock pins it gives the flops, the
share of the run's cycles in which their clock rose, and the output changes per clock edge.
A register group whose clock runs most cycles while its outputs rarely change loads
without need.
"""
import argparse
import collections
import re
import sys


def fail(message):
    print(f"power_enables: {message}", file=sys.stderr)
    sys.exit(1)


def read_saif(path, scope):
    """Toggle counts of the nets inside scope (a list of instance names)."""
    counts = {}
    stack = []
    duration = None
    net_line = re.compile(r"\((\S+) \(T0 \d+\) \(T1 \d+\)(?: \(T\w \d+\))* \(TC (\d+)\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"\(DURATION (\d+)\)", text)
            if match:
                duration = int(match.group(1))
                continue
            match = re.match(r"\(INSTANCE\s+(\S+)", text)
            if match:
                stack.append(match.group(1))
                continue
            match = net_line.match(text)
            if match and stack[:len(scope)] == scope and len(stack) == len(scope):
                counts[match.group(1).replace("\\", "")] = int(match.group(2))
    if duration is None:
        fail(f"no DURATION in {path}")
    return counts, duration


def read_gates(text):
    """Clock gate of each gated clock net, by the gate's name without its clone number."""
    gates = {}
    for match in re.finditer(r"\n\s*(ICG\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        net = pins.get("GCLK", "").strip().lstrip("\\").strip()
        gates[net] = re.sub(r"_\d+$", "", match.group(2).lstrip("\\"))
    return gates


def read_flops(path):
    text = open(path).read()
    flops = []
    for match in re.finditer(r"\n\s*((?:SDFH|DFFHQN)\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        clock = pins.get("CLK", "").strip().lstrip("\\").strip()
        output = pins.get("QN", "").strip().lstrip("\\").strip()
        flops.append((match.group(2), clock, output))
    if not flops:
        fail(f"no flops in {path}")
    return flops, read_gates(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif")
    parser.add_argument("netlist")
    parser.add_argument("--scope", default="raycaster_tb/dut")
    parser.add_argument("--period-ps", type=float, default=1000.0)
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    counts, duration = read_saif(args.saif, args.scope.split("/"))
    flops, gates = read_flops(args.netlist)
    cycles = duration / args.period_ps
    groups = collections.defaultdict(lambda: [0, 0.0, 0])
    missing = []
    for name, clock, output in flops:
        if clock not in counts or output not in counts:
            missing.append(name)
            continue
        group = groups[gates.get(clock, clock)]
        group[0] += 1
        group[1] += counts[clock] / 2
        group[2] += counts[output]
    if missing:
        fail(f"{len(missing)} flops without activity on their clock or output, e.g. {missing[0]}")

    edges = sum(group[1] for group in groups.values())
    print(f"{len(flops)} flops, {cycles:.0f} cycles, clock edges at the flops {100 * edges / cycles / len(flops):.1f}% "
          f"of flops times cycles")
    print(f"{'clock gate or net':60s} {'flops':>6s} {'edges':>7s} {'changes':>8s} {'share':>6s}")
    print(f"{'':60s} {'':>6s} {'/cycle':>7s} {'/edge':>8s} {'':>6s}")
    rows = sorted(groups.items(), key=lambda item: -item[1][1])
    for clock, (count, clock_edges, changes) in rows[:args.top]:
        print(f"{clock[:60]:60s} {count:6d} {clock_edges / count / cycles:7.3f} "
              f"{changes / max(clock_edges, 1):8.3f} {100 * clock_edges / edges:5.1f}%")


if __name__ == "__main__":
    main()
