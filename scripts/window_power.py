#!/usr/bin/env python3
import argparse
import json
import os
import sys
import textwrap
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_classes import CLASS_ORDER, TOTAL_TOLERANCE, InputError, class_sums, load_run, table  # noqa: E402

WINDOW = "u_front.u_window"

BLOCK_CLASSES = (
    ("macros", ("macro",)),
    ("flops", ("flop",)),
    ("clock tree", ("clock_buffer", "clock_logic")),
    ("clock gates", ("clock_gate",)),
    ("logic", ("combinational", "repair", "physical")),
    ("hold buffers", ("hold",)),
)


def gate_output(netlist, gate):
    master = netlist.masters[gate]
    nets = netlist.outputs[gate]
    if len(nets) != 1:
        raise InputError(f"gate {gate} ({master.name}): {len(nets)} driven nets, expected its gated clock alone")
    return nets[0]


def trace_branch(netlist, gate, gates, window_prefix):
    # Buffers and inverters are followed to the clock pins of flops. Anything
    # else on the way means the branch is not a plain gated tree, so the split
    # of its power would be a guess.
    flops = set()
    strangers = set()
    buffers = set()
    levels = Counter()
    pending = [(gate_output(netlist, gate), 0)]
    while pending:
        net, depth = pending.pop()
        sinks = netlist.sinks[net]
        if not sinks:
            raise InputError(f"gate {gate}: branch net {net} has no load")
        for instance, pin in sinks:
            if instance == "PIN":
                raise InputError(f"gate {gate}: branch net {net} reaches port {pin}")
            master = netlist.masters[instance]
            if master.block:
                raise InputError(f"gate {gate}: branch net {net} reaches macro {instance} pin {pin}")
            if master.sequential:
                if pin not in master.clock_pins:
                    raise InputError(f"gate {gate}: branch net {net} reaches {instance} pin {pin}, not a clock pin")
                if instance in gates:
                    continue
                if master.name.startswith("ICG"):
                    raise InputError(f"gate {gate}: branch reaches gate {instance} outside {window_prefix[:-1]}")
                # scan stitching can hang a lockup latch on a gated branch
                if not instance.startswith(window_prefix):
                    strangers.add(instance)
                    continue
                flops.add(instance)
                levels[depth] += 1
                continue
            if not master.repeater:
                raise InputError(f"gate {gate}: branch net {net} reaches {instance} ({master.name}), "
                                 f"neither a buffer, an inverter nor a clock pin")
            if instance in buffers:
                continue
            buffers.add(instance)
            outputs = netlist.outputs[instance]
            if not outputs:
                raise InputError(f"gate {gate}: branch buffer {instance} drives no net")
            pending.extend((output, depth + 1) for output in outputs)
    if not flops:
        raise InputError(f"gate {gate}: branch reaches no flop of {window_prefix[:-1]}")
    return flops, strangers, buffers, levels


def window_logic(netlist, classes, flops):
    # cells whose every load is a window flop or another such cell; synthesis
    # names them apart from the window, so they are shown beside its total
    inputs = {}
    for net, sinks in netlist.sinks.items():
        for instance, pin in sinks:
            if instance != "PIN":
                inputs.setdefault(instance, []).append(net)
    found = set()

    def feeds_window(instance):
        nets = netlist.outputs[instance]
        return bool(nets) and all(sink in flops or sink in found for net in nets for sink, pin in netlist.sinks[net])

    pending = [netlist.drivers[net][0] for flop in flops for net in inputs.get(flop, []) if net in netlist.drivers]
    while pending:
        instance = pending.pop()
        if instance in found or instance == "PIN" or classes[instance] not in ("combinational", "repair", "hold"):
            continue
        if feeds_window(instance):
            found.add(instance)
            pending.extend(netlist.drivers[net][0] for net in inputs.get(instance, []) if net in netlist.drivers)
    return found


def group_power(names, rows, parts):
    sums = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        internal, switching, leakage = parts[name]
        sums[0] += internal
        sums[1] += switching
        sums[2] += leakage
        sums[3] += rows[name][1]
    return sums


def main():
    parser = argparse.ArgumentParser(description="the window's own power and the block's power by class, "
                                                 "from a sign-off run's per-instance power")
    parser.add_argument("run", help="sign-off run folder with report.json, power/instances.tsv and layout/final.def")
    parser.add_argument("--def", dest="def_path", help="layout of the same run, by default layout/final.def in it")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--window", default=WINDOW)
    parser.add_argument("--label", help="name of the run in the titles, by default its folder")
    parser.add_argument("--clock-port", action="append", default=None)
    parser.add_argument("--macro-clock-pin", action="append", default=None)
    parser.add_argument("--json", dest="json_path")
    arguments = parser.parse_args()
    def_path = arguments.def_path or os.path.join(arguments.run, "layout", "final.def")
    label = arguments.label or arguments.run
    prefix = arguments.window + "."
    parts = {}

    try:
        loaded = load_run(arguments.run, def_path, arguments.lef, arguments.clock_port or ["clk", "pclk", "tck"],
                          set(arguments.macro_clock_pin or ["clk"]), parts)
        netlist, rows, classes, report = loaded.netlist, loaded.rows, loaded.classes, loaded.report

        # window cells by name
        inside = sorted(name for name in classes if name.startswith(prefix))
        flops = {name for name in inside if classes[name] == "flop"}
        gates = {name for name in inside if classes[name] == "clock_gate"}
        if not flops:
            raise InputError(f"no flip-flops under {arguments.window}")
        if not gates:
            raise InputError(f"no clock gate (ICG cell) under {arguments.window}")

        # gated branches
        behind = {}
        gated_flops = set()
        strangers = set()
        buffers = set()
        levels = Counter()
        for gate in sorted(gates):
            gate_flops, gate_strangers, gate_buffers, gate_levels = trace_branch(netlist, gate, gates, prefix)
            behind[gate] = (len(gate_flops), len(gate_buffers))
            gated_flops |= gate_flops
            strangers |= gate_strangers
            buffers |= gate_buffers
            levels += gate_levels
        others = [name for name in inside if name not in flops and name not in gates]
        logic = window_logic(netlist, classes, flops)
        missing = [name for name in flops | gates | buffers | strangers | logic | set(others) if name not in rows]
        if missing:
            raise InputError(f"window cell {missing[0]} has no row in instances.tsv")
    except InputError as error:
        print(f"window_power: {error}", file=sys.stderr)
        return 1

    # window table
    groups = [
        ("flops", sorted(flops)),
        ("clock gates", sorted(gates)),
        ("gated branch clock buffers", sorted(buffers)),
        ("other flops and latches behind the gates", sorted(strangers)),
        (f"other cells of {arguments.window}", others),
    ]
    window_rows = []
    window_sum = [0.0, 0.0, 0.0, 0.0]
    json_groups = {}
    for name, members in groups:
        sums = group_power(members, rows, parts)
        window_sum = [total + value for total, value in zip(window_sum, sums)]
        window_rows.append([name, f"{len(members):,}"] + [f"{value:.3f}" for value in sums])
        json_groups[name] = {"cells": len(members), "internal_mw": sums[0], "switching_mw": sums[1],
                             "leakage_mw": sums[2], "total_mw": sums[3]}
    cells = sum(len(members) for name, members in groups)
    window_rows.append(["window total", f"{cells:,}"] + [f"{value:.3f}" for value in window_sum])
    output = [table(f"window power, {label}",
                    ["cells", "count", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"],
                    window_rows)]

    counts = sorted(flop_count for flop_count, _ in behind.values())
    gate_cells = Counter(netlist.masters[gate].name for gate in gates)
    cell_text = ", ".join(f"{number} {cell}" for cell, number in sorted(gate_cells.items()))
    spread = f", from {counts[0]:,} to {counts[-1]:,} flops a gate" if len(gates) > 1 else ""
    level_text = ", ".join(f"{levels[depth]:,} flops after {depth}" for depth in sorted(levels))
    branch_classes = Counter(classes[name] for name in buffers)
    class_text = ", ".join(f"{number:,} {label}" for kind, label in CLASS_ORDER
                           for number in [branch_classes[kind]] if number)
    note = (f"{len(gates)} gate{'s' if len(gates) > 1 else ''} ({cell_text}) clock {len(gated_flops):,} of the "
            f"{len(flops):,} window flops through {len(buffers):,} buffers and inverters ({class_text}){spread}. "
            f"Buffer levels: {level_text}. Window flops clocked from outside the gated branches: "
            f"{len(flops - gated_flops):,}. Flops and latches outside the window behind its gates: "
            f"{', '.join(f'{name} ({netlist.masters[name].name})' for name in sorted(strangers)) or 'none'}. "
            f"Logic that loads only window flops, not in the total: {len(logic):,} cells, "
            f"{sum(rows[name][1] for name in logic):.3f} mW. A buffer's switching power is that of the net it drives, so the "
            f"branch row holds the leaf nets and the gate row the net from the gate. The window's share of the "
            f"block: {100 * window_sum[3] / report['power_mw']:.1f} % of {report['power_mw']:.3f} mW.")
    output.append(textwrap.fill(note, 88) + "\n")
    if len(gates) <= 4:
        output.append("\n".join(f"gate {gate}: {behind[gate][0]:,} flops, {behind[gate][1]:,} buffers"
                                for gate in sorted(gates)) + "\n")

    # block table
    count, power, listed_macro_power, physical_unlisted, total, deviation = class_sums(classes, rows, report)
    block_rows = []
    for name, kinds in BLOCK_CLASSES:
        shown = sum(count[kind] for kind in kinds if kind != "physical")
        value = sum(power[kind] for kind in kinds)
        block_rows.append([name, f"{shown:,}", f"{value:.3f}", f"{100 * value / total:.1f}"])
    block_rows.append(["total", f"{sum(count.values()) - count['physical']:,}", f"{total:.3f}", "100.0"])
    output.append(table(f"block power by class, {label}", ["class", "cells", "power (mW)", "share (%)"], block_rows))
    note = (f"The clock tree holds {count['clock_buffer']:,} buffers and {count['clock_logic']:,} other cells on "
            f"clock nets. Logic holds the repair buffers ({count['repair']:,}, {power['repair']:.3f} mW), and "
            f"its power the {count['physical']:,} fill, tap and decap cells ({power['physical']:.3f} mW), which "
            f"no count includes. Hold buffers are the repeaters named hold*, from both the flow's and the ECO's "
            f"hold repair. The macro row is report.json's macro_power_mw with the sign-off command's fixed "
            f"estimate. The sum is {total:.3f} mW against report.json's power_mw of {report['power_mw']:.3f} mW "
            f"({deviation * 100:.3f} %).")
    output.append(textwrap.fill(note, 88) + "\n")
    print("\n".join(output), end="")

    if arguments.json_path:
        result = {
            "run": label,
            "def": def_path,
            "window": arguments.window,
            "window_groups": json_groups,
            "window_total_mw": window_sum[3],
            "gates": {gate: {"flops": behind[gate][0], "buffers": behind[gate][1]} for gate in sorted(gates)},
            "window_flops_not_gated": len(flops - gated_flops),
            "window_logic": {"cells": len(logic), "power_mw": sum(rows[name][1] for name in logic)},
            "block": {name: {"cells": sum(count[kind] for kind in kinds if kind != "physical"),
                             "power_mw": sum(power[kind] for kind in kinds)} for name, kinds in BLOCK_CLASSES},
            "block_total_mw": total,
            "report_power_mw": report["power_mw"],
        }
        with open(arguments.json_path, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")

    if deviation > TOTAL_TOLERANCE:
        print(f"window_power: classes sum to {total:.3f} mW, report.json power_mw is {report['power_mw']:.3f} mW "
              f"({deviation * 100:.2f} %, at most {TOTAL_TOLERANCE * 100:.1f} %)", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
