#!/usr/bin/env python3
"""Toggle counts per bit of a VCD window, for set_power_activity."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("scope", help="dotted scope whose signals are counted, such as power_dump_tb.bench.dut")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the header
    scopes = []
    signals = {}
    timescale_ps = None
    header_done = False
    stream = open(args.vcd)
    pending = ""
    for line in stream:
        pending += line
        if "$end" not in line:
            continue
        text = pending.strip()
        pending = ""
        if text.startswith("$timescale"):
            match = re.search(r"(\d+)\s*(ps|ns|fs)", text)
            if not match:
                sys.exit("vcd_activity: cannot parse " + text)
            timescale_ps = int(match.group(1)) * {"ps": 1, "ns": 1000, "fs": 0.001}[match.group(2)]
        elif text.startswith("$scope"):
            scopes.append(text.split()[2])
        elif text.startswith("$upscope"):
            scopes.pop()
        elif text.startswith("$var"):
            fields = text.split()
            kind, width, code, name = fields[1], int(fields[2]), fields[3], fields[4]
            path = ".".join(scopes + [name])
            low = 0
            if len(fields) > 6 and fields[5].startswith("["):
                match = re.match(r"\[(\d+)(?::(\d+))?\]", fields[5])
                if match and match.group(2) is not None:
                    low = min(int(match.group(1)), int(match.group(2)))
                elif match:
                    low = int(match.group(1))
                    path = path + "[%d]" % low
                    width = 1
                    low = -1
            if kind == "real" or not path.startswith(args.scope + "."):
                continue
            signals.setdefault(code, []).append((path[len(args.scope) + 1:], width, low))
        elif text.startswith("$enddefinitions"):
            header_done = True
            break
    if not header_done or timescale_ps is None:
        sys.exit("vcd_activity: no header in " + args.vcd)

    # Count toggles per bit
    values = {}
    toggles = {code: {} for code in signals}
    start = None
    now = 0
    for line in stream:
        head = line[:1]
        if head == "#":
            now = int(line[1:])
            if start is None:
                start = now
            continue
        if head == "b":
            value, code = line[1:].split()
        elif head in "01xzXZ":
            value, code = head, line[1:].strip()
        else:
            continue
        if code not in signals:
            continue
        number = int(value.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"), 2)
        previous = values.get(code)
        values[code] = number
        if previous is None:
            continue
        changed = previous ^ number
        counts = toggles[code]
        bit = 0
        while changed:
            if changed & 1:
                counts[bit] = counts.get(bit, 0) + 1
            changed >>= 1
            bit += 1
    if start is None:
        sys.exit("vcd_activity: no time stamp in " + args.vcd)
    duration_ps = (now - start) * timescale_ps
    if duration_ps <= 0:
        sys.exit("vcd_activity: empty window in " + args.vcd)

    # Write one line per bit
    with open(args.output, "w") as output:
        output.write("duration_ps %d\n" % duration_ps)
        for code, entries in signals.items():
            for path, width, low in entries:
                for bit in range(width):
                    name = path if low < 0 else (path + "[%d]" % (low + bit) if width > 1 or low != 0 else path)
                    output.write("%s %d\n" % (name, toggles[code].get(bit, 0)))


if __name__ == "__main__":
    main()
