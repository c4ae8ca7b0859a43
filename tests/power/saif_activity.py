#!/usr/bin/env python3
"""Toggle counts and high time per net from a Verilator SAIF window."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("scope", help="dotted instance path of the netlist's top, such as power_dump_tb.bench.dut")
    parser.add_argument("start_ps", type=int, help="time at which the dump started")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the header
    # Verilator times the file from zero but counts from the dump start, so
    # the window runs from the start to the duration. A net that is high
    # when the dump starts counts one toggle that it did not make, which is
    # small against a window of several thousand cycles.
    scope = args.scope.split(".")
    stream = open(args.saif)
    duration = None
    timescale = None
    line = stream.readline()
    while line and not line.lstrip().startswith("(INSTANCE"):
        text = line.strip()
        match = re.match(r"\(DURATION (\d+)\)$", text)
        if match:
            duration = int(match.group(1)) - args.start_ps
        if text.startswith("(TIMESCALE"):
            timescale = text
        line = stream.readline()
    if duration is None or timescale != "(TIMESCALE 1ps)":
        sys.exit("saif_activity: no duration or a timescale other than 1ps in " + args.saif)
    if duration <= 0:
        sys.exit("saif_activity: the dump ends before %d ps" % args.start_ps)

    # Write the nets of every instance below the scope
    # Nesting is followed by counting parentheses, which never appear in
    # Verilator's names. A name is written as the timer prints it: the
    # instance path below the scope joined by slashes, without escapes.
    path = []
    depth_of = []
    depth = 0
    count = 0
    found = False
    net_pattern = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
    with open(args.output, "w") as output:
        output.write("duration_ps %d\n" % duration)
        while line:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                path.append(text.split(None, 1)[1].replace("\\", ""))
                depth_of.append(depth)
                found = found or path == scope
            elif len(path) >= len(scope) and path[:len(scope)] == scope:
                match = net_pattern.match(line)
                if match:
                    name = "/".join(path[len(scope):] + [match.group(1).replace("\\", "")])
                    output.write("%s %s %s\n" % (name, match.group(3), match.group(2)))
                    count += 1
            depth += line.count("(") - line.count(")")
            while depth_of and depth <= depth_of[-1]:
                depth_of.pop()
                path.pop()
            line = stream.readline()
    if not found:
        sys.exit("saif_activity: no instance %s in %s" % (args.scope, args.saif))
    print("saif_activity: %d nets below %s over %d ps" % (count, args.scope, duration))


if __name__ == "__main__":
    main()
