#!/usr/bin/env python3
"""Procedures of a flow script defined before the script's body calls them.

A flow stage script runs top to bottom, so a step that calls a procedure
(or one that a procedure calls in turn) defined further down stops the
stage with "invalid command name" after its earlier steps have run. The
sixth ECO round of top run 29 stopped so, eight minutes in, on centre_of.

Usage: check_proc_order.py SCRIPT [SOURCED ...]
SCRIPT is checked; each SOURCED file is read before SCRIPT's body runs,
so its procedures count as defined from the start. Every call outside a
procedure body is followed through the procedures that it calls. A
procedure is recognised from a line that starts with 'proc NAME ' and ends
at the next line that is a lone '}'. Exit 1 on a call before its
definition, or on a file with no procedure.
"""

import re
import sys

PROC = re.compile(r"proc (\S+) ")


def procedures(lines, name):
    """Definition line and body of each procedure, and the lines inside them."""
    found = {}
    inside = [False] * len(lines)
    index = 0
    while index < len(lines):
        match = PROC.match(lines[index])
        if match:
            end = index
            while end < len(lines) and lines[end] != "}":
                end += 1
            if end == len(lines):
                sys.exit(f"check_proc_order: {name}: procedure {match.group(1)} at line {index + 1} has no closing line")
            found[match.group(1)] = (index, "\n".join(lines[index + 1:end + 1]))
            for line in range(index, end + 1):
                inside[line] = True
            index = end
        index += 1
    return found, inside


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    script = sys.argv[1]
    with open(script) as handle:
        lines = handle.read().split("\n")
    found, inside = procedures(lines, script)
    if not found:
        sys.exit(f"check_proc_order: {script} defines no procedure")
    earlier = set()
    for sourced in sys.argv[2:]:
        with open(sourced) as handle:
            names = {PROC.match(line).group(1) for line in handle if PROC.match(line)}
        if not names:
            sys.exit(f"check_proc_order: {sourced} defines no procedure")
        earlier |= names
    patterns = {name: re.compile(r"(^|[\s\[{])" + re.escape(name) + r"($|[\s\]}])") for name in found}

    def calls(text):
        return {name for name, pattern in patterns.items() if pattern.search(text)}

    def reach(name):
        seen = {name}
        todo = [name]
        while todo:
            for callee in calls(found[todo.pop()][1]):
                if callee not in seen:
                    seen.add(callee)
                    todo.append(callee)
        return seen

    misses = []
    calls_checked = 0
    for number, line in enumerate(lines):
        if inside[number] or line.lstrip().startswith("#"):
            continue
        for called in calls(line):
            calls_checked += 1
            for needed in sorted(reach(called)):
                if needed in earlier:
                    continue
                if found[needed][0] > number:
                    misses.append(f"line {number + 1} calls {called}, which needs {needed}, defined at line {found[needed][0] + 1}")
    for miss in misses:
        print(f"check_proc_order: {script}: {miss}")
    print(f"check_proc_order: {script}: {len(found)} procedures, {calls_checked} calls from the script's body, {len(misses)} before their definition")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
