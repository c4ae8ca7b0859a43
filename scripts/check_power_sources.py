"""The sign-off configuration's power feed points against the top grid's.

flow/top/pdn.tcl writes the points where the chip's M8 straps cross the
top's M7 straps into build/top/reports/power_sources.toml, and
signoff/columnar_agc.toml carries a copy under [power.sources]. The two
must hold the same points for each supply net; a copy left from an earlier
outline puts the feed points off the die. Fails on a missing or unreadable
file, a missing net, or any point in one and not the other.

usage: python3 scripts/check_power_sources.py CONFIG.toml GRID_REPORT.toml
"""
import sys
import tomllib


def sources(path):
    with open(path, 'rb') as handle:
        data = tomllib.load(handle)
    table = data.get('power', {}).get('sources')
    if not isinstance(table, dict) or not table:
        raise SystemExit(f'check_power_sources: no [power.sources] in {path}')
    found = {}
    for net, points in table.items():
        if not isinstance(points, list) or not points:
            raise SystemExit(f'check_power_sources: {net} has no points in {path}')
        found[net] = {(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in points}
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    config, report = sys.argv[1], sys.argv[2]
    want = sources(report)
    have = sources(config)
    failed = False
    for net in sorted(set(want) | set(have)):
        missing = want.get(net, set()) - have.get(net, set())
        extra = have.get(net, set()) - want.get(net, set())
        if net not in have or net not in want or missing or extra:
            failed = True
            print(f'check_power_sources: {net}: {len(have.get(net, ()))} points in {config}, '
                  f'{len(want.get(net, ()))} in {report}, {len(missing)} missing, {len(extra)} not on the grid '
                  f'(first: {sorted(missing)[:1] or sorted(extra)[:1]})')
        else:
            print(f'check_power_sources: {net}: {len(have[net])} points, equal to the grid\'s')
    if failed:
        raise SystemExit(1)


if __name__ == '__main__':
    main()
