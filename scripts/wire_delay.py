#!/usr/bin/env python3
import argparse
import re
import sys

TABLE_TITLE = "Delay added by the wire at SS"
CASES = {
    "Spare driving a distant load": "spare_to_load",
    "Out and back, to the spare and back": "out_and_back",
}
LAYERS = ("M2", "M3")
LENGTHS = (20, 25, 30)


class CannotRun(Exception):
    pass


def table_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith(".. list-table::")
              and TABLE_TITLE in line]
    if len(starts) != 1:
        raise CannotRun(f"{path}: {len(starts)} tables titled '{TABLE_TITLE}'")

    # rows of '* - cell' and '  - cell' items, up to the first line outside the table
    rows = []
    for line in lines[starts[0] + 1:]:
        if not line.strip() or line.strip().startswith(":"):
            continue
        if not line.startswith("   "):
            break
        item = re.match(r"^   (\*| ) - ?(.*)$", line)
        if item is None:
            raise CannotRun(f"{path}: unread line in the table: {line!r}")
        if item.group(1) == "*":
            rows.append([])
        if not rows:
            raise CannotRun(f"{path}: a cell before the first row: {line!r}")
        rows[-1].append(item.group(2).strip())
    if not rows or rows[0] != ["Case", "Length (um)", "On M2 (ps)", "On M3 (ps)"]:
        raise CannotRun(f"{path}: the table's header is not Case, Length, On M2, On M3")

    figures = {}
    for row in rows[1:]:
        if len(row) != 4:
            raise CannotRun(f"{path}: a row without four cells: {row}")
        case = CASES.get(row[0])
        length = re.match(r"^(\d+)( each way)?$", row[1])
        if case is None or length is None:
            raise CannotRun(f"{path}: unknown case or length in {row}")
        for layer, cell in zip(LAYERS, row[2:]):
            if not re.match(r"^\d+\.\d$", cell):
                raise CannotRun(f"{path}: no figure for {row[0]}, {row[1]} um on {layer}: {cell!r}")
            figures[(case, layer, int(length.group(1)))] = float(cell)
    return figures


def computed(path):
    figures = {}
    bare = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("wire_delay bare "):
                bare = True
            match = re.match(r"^wire_delay (\w+) (M\d) (\d+) (-?\d+\.\d+) rise", line)
            if match:
                figures[(match.group(1), match.group(2), int(match.group(3)))] = float(match.group(4))
    if not bare:
        raise CannotRun(f"{path}: no delay of the chain without wires")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", required=True)
    parser.add_argument("--log", required=True, help="the router's log of flow/wire_delay.tcl")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    arguments = parser.parse_args()

    try:
        expected = table_rows(arguments.spec)
        found = computed(arguments.log)
    except (CannotRun, OSError) as error:
        print(f"wire delay: FAIL, {error}")
        return 1

    failures = 0
    print(f"{'case':14s} {'layer':5s} {'um':>3s} {'table':>7s} {'timer':>7s}")
    for case in CASES.values():
        for length in LENGTHS:
            for layer in LAYERS:
                key = (case, layer, length)
                table = expected.get(key)
                timer = found.get(key)
                if table is None or timer is None:
                    verdict = "missing in the " + ("table" if table is None else "router's log")
                elif abs(table - timer) > arguments.tolerance:
                    verdict = f"differs by more than {arguments.tolerance} ps"
                else:
                    verdict = "ok"
                failures += verdict != "ok"
                print(f"{case:14s} {layer:5s} {length:3d} {table if table is not None else '-':>7} "
                      f"{'%.2f' % timer if timer is not None else '-':>7} {verdict}")
    extra = set(expected) - {(case, layer, length) for case in CASES.values()
                             for layer in LAYERS for length in LENGTHS}
    for key in sorted(extra):
        print(f"wire delay: the table has a figure that nothing recomputes: {key}")
        failures += 1

    if failures:
        print(f"wire delay: FAIL, {failures} of {len(CASES) * len(LENGTHS) * len(LAYERS)} figures")
        return 1
    print(f"wire delay: PASS, {len(CASES) * len(LENGTHS) * len(LAYERS)} figures within {arguments.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
