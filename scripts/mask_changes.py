#!/usr/bin/env python3
"""Layers whose masks differ between a base DEF and a changed DEF."""
import argparse
import collections
import re
import sys


class MaskError(Exception):
    pass


def read_via_layers(lef_paths, def_text):
    layers = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
            layers[match.group(1)] = re.findall(r"^\s*LAYER (\S+)", match.group(0), re.M)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for match in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if found:
                layers[match.group(1)] = list(found.groups())
            else:
                layers[match.group(1)] = re.findall(r"\+ RECT (\S+)", match.group(2))
    return layers


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not found:
        raise MaskError(f"no {name} section")
    return found.group(1)


def statements(body):
    for match in re.finditer(r"^\s*- (.*?);\s*$", body, re.S | re.M):
        yield match.group(1)


def net_shapes(body, via_layers):
    nets = {}
    for statement in statements(body):
        name = statement.split()[0]
        shapes = collections.Counter()
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)
        for piece in routed[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            geometry = " ".join(words[1:]).split("+")[0].strip()
            last = geometry.split()[-1] if geometry else ""
            if last in via_layers:
                for via_layer in via_layers[last]:
                    shapes[(via_layer, geometry)] += 1
            elif re.fullmatch(r"[A-Za-z]\w*", last) and not last.startswith("RECT") and last not in ("MASK",):
                raise MaskError(f"net {name}: via {last} has no definition")
            else:
                shapes[(layer, geometry)] += 1
        nets[name] = shapes
    return nets


def components(body):
    placed = {}
    for statement in statements(body):
        words = statement.split()
        placed[words[0]] = " ".join(words[1:])
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--hold", nargs="*", default=[], help="layers that must not change")
    args = parser.parse_args()

    try:
        with open(args.base) as handle:
            base = handle.read()
        with open(args.changed) as handle:
            changed = handle.read()
        via_layers = read_via_layers(args.lef, base)
        via_layers.update(read_via_layers([], changed))

        failures = []
        for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
            before = components(section(base, name)) if name != "SPECIALNETS" else section(base, name)
            after = components(section(changed, name)) if name != "SPECIALNETS" else section(changed, name)
            if before != after:
                if isinstance(before, dict):
                    differing = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
                    failures.append(f"{name.lower()} differ: {len(differing)}, such as {' '.join(differing[:3])}")
                else:
                    failures.append(f"{name.lower()} differ")
        for name in ("DIEAREA",):
            if re.search(rf"^{name} .*$", base, re.M).group(0) != re.search(rf"^{name} .*$", changed, re.M).group(0):
                failures.append("die area differs")

        before = net_shapes(section(base, "NETS"), via_layers)
        after = net_shapes(section(changed, "NETS"), via_layers)
        layers = collections.Counter()
        nets_by_layer = collections.defaultdict(set)
        changed_nets = []
        for name in sorted(set(before) | set(after)):
            old = before.get(name, collections.Counter())
            new = after.get(name, collections.Counter())
            if old == new:
                continue
            changed_nets.append(name)
            for shape in (old - new) + (new - old):
                layers[shape[0]] += 1
                nets_by_layer[shape[0]].add(name)
    except (OSError, MaskError, AttributeError) as error:
        print(f"FAIL mask changes: {error}")
        return 1

    print(f"nets with changed wiring: {len(changed_nets)}")
    for layer in sorted(layers, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        print(f"changed {layer}: {layers[layer]} shapes on {len(nets_by_layer[layer])} nets")
    held = [layer for layer in args.hold if layer in layers]
    for layer in held:
        failures.append(f"held layer {layer} changed")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS placement, pins and supply wiring equal; held layers "
              f"{' '.join(args.hold) or 'none'} unchanged")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
