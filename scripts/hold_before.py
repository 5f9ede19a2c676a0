#!/usr/bin/env python3
import argparse
import collections
import os
import sys

from hold_buffers import HoldError, classify, read_listing

STAGES = ("cts", "route", "eco")
STAGE_NAMES = {"cts": "clock tree", "route": "global route", "eco": "ECO"}
# Hold margin that each repair works to. The global route repair's -1 ps is
# taken as no padding, so it mends the ends under 0 like the clock tree's.
TARGETS = {"cts": 0.0, "route": 0.0, "eco": 17.0}
CLASSES = ("violation", "margin", "neither")


def stage_buffers(arguments):
    listings = {stage: read_listing(getattr(arguments, stage)) for stage in STAGES}
    if len({listing["layout"] for listing in listings.values()}) != 3:
        raise HoldError("the listings do not come from three layouts")
    earlier = set()
    buffers = {}
    for stage in STAGES:
        holds = listings[stage]["holds"]
        if not earlier <= set(holds):
            raise HoldError(f"{getattr(arguments, stage)}: buffers of an earlier stage are gone")
        classify(holds)
        for name in sorted(set(holds) - earlier, key=lambda name: int(name[4:])):
            buffers[name] = dict(holds[name], stage=stage)
        earlier = set(holds)
    return buffers


def write_ends(arguments):
    buffers = stage_buffers(arguments)
    os.makedirs(arguments.folder, exist_ok=True)
    for stage in STAGES:
        ends = sorted({end[1] for hold in buffers.values() if hold["stage"] == stage
                       for end in hold["endpoints"]})
        if not ends:
            raise HoldError(f"no end of a {STAGE_NAMES[stage]} buffer")
        with open(os.path.join(arguments.folder, f"{stage}.ends"), "w") as handle:
            handle.write("\n".join(ends) + "\n")
    for stage in ("cts", "route"):
        with open(os.path.join(arguments.folder, f"{stage}.remove"), "w") as handle:
            handle.write("\n".join(name for name, hold in buffers.items() if hold["stage"] == stage) + "\n")
    counts = collections.Counter(hold["stage"] for hold in buffers.values())
    print("hold before: " + ", ".join(f"{counts[stage]} {STAGE_NAMES[stage]} buffers" for stage in STAGES))
    return 0


def read_timing(path, ends):
    if not os.path.isfile(path):
        raise HoldError(f"{path} is missing")
    slacks = collections.defaultdict(dict)
    scenes = {}
    layout = None
    ended = False
    count = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise HoldError(f"{where}: a line after the end")
            kind = fields[0]
            if kind == "layout" and len(fields) == 4 and layout is None:
                layout = fields[1:]
            elif kind == "slack" and len(fields) == 5 and all(fields):
                _, pin, scene, slack, start = fields
                if pin not in ends:
                    raise HoldError(f"{where}: an end that was not asked for: {pin}")
                try:
                    slacks[pin][scene] = (float(slack), start)
                except ValueError:
                    raise HoldError(f"{where}: slack is not a number: {slack!r}") from None
            elif kind == "scene" and len(fields) == 3 and fields[2].isdigit():
                scenes[fields[1]] = int(fields[2])
            elif kind == "ends" and len(fields) == 2 and fields[1].isdigit():
                count = int(fields[1])
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise HoldError(f"{where}: unparsed line: {line.strip()!r}")
    if not ended:
        raise HoldError(f"{path} ends before its end line")
    if layout is None or count is None:
        raise HoldError(f"{path}: no layout or ends line")
    if count != len(ends):
        raise HoldError(f"{path}: {count} ends timed against {len(ends)} asked for")
    fast = [scene for scene in scenes if scene.endswith("fast")]
    if not fast or len(fast) * 2 != len(scenes):
        raise HoldError(f"{path}: scenes {', '.join(sorted(scenes)) or 'none'} lack a fast or slow corner")
    for scene, timed in scenes.items():
        if timed != sum(1 for pin in slacks if scene in slacks[pin]):
            raise HoldError(f"{path}: scene {scene} counts {timed} paths against its lines")
    return {"layout": layout, "slacks": slacks, "fast": fast, "scenes": sorted(scenes)}


def worst(entries, scenes):
    found = [(entries[scene][0], scene, entries[scene][1]) for scene in scenes if scene in entries]
    return min(found) if found else None


def class_of(slack, target):
    if slack is None:
        return "untimed"
    return "violation" if slack < 0 else "margin" if slack < target else "neither"


def report(arguments):
    buffers = stage_buffers(arguments)
    timings = {}
    for stage in STAGES:
        ends = {end[1] for hold in buffers.values() if hold["stage"] == stage for end in hold["endpoints"]}
        timings[stage] = read_timing(os.path.join(arguments.folder, f"{stage}.tsv"), ends)

    rows = []
    for name, hold in buffers.items():
        timing = timings[hold["stage"]]
        fast = [worst(timing["slacks"].get(end[1], {}), timing["fast"]) for end in hold["endpoints"]]
        every = [worst(timing["slacks"].get(end[1], {}), timing["scenes"]) for end in hold["endpoints"]]
        fast = min((entry for entry in fast if entry), default=None)
        every = min((entry for entry in every if entry), default=None)
        target = TARGETS[hold["stage"]]
        rows.append({"name": name, "stage": hold["stage"], "group": hold["group"], "pin": hold["pin"],
                     "fast": fast, "every": every, "class": class_of(fast[0] if fast else None, target),
                     "every_class": class_of(every[0] if every else None, target)})

    classes = CLASSES + ("untimed",)
    text = []
    for stage in STAGES:
        layout, parasitics, removed = timings[stage]["layout"]
        text.append(f"{STAGE_NAMES[stage]}: {layout}, {parasitics} parasitics, {removed} buffers taken out, "
                    f"target {TARGETS[stage]:g} ps")
    text += ["", "buffers by the worst hold slack of their ends before the repair, fast corner, every mode",
             "  violation: under 0 ps; margin: 0 ps to the repair's target; neither: at or over the target",
             f"  {'stage':14s} " + " ".join(f"{name:>10s}" for name in classes + ('all',))
             + f" {'worst (ps)':>11s} {'slow only':>10s}"]
    for stage in STAGES + ("all",):
        chosen = [row for row in rows if stage in ("all", row["stage"])]
        counts = collections.Counter(row["class"] for row in chosen)
        slacks = [row["fast"][0] for row in chosen if row["fast"]]
        slow_only = sum(1 for row in chosen if row["class"] == "neither" and row["every_class"] != "neither")
        text.append(f"  {STAGE_NAMES.get(stage, stage):14s} " + " ".join(f"{counts[name]:10d}" for name in classes)
                    + f" {len(chosen):10d} {min(slacks) if slacks else float('nan'):11.1f} {slow_only:10d}")

    groups = collections.defaultdict(collections.Counter)
    for row in rows:
        groups[row["group"]][row["class"]] += 1
    ordered = sorted(groups.items(), key=lambda item: (-sum(item[1].values()), item[0]))
    width = max(len(name) for name in groups)
    text += ["", f"endpoint group, all stages{'':{max(0, width - 26)}s} "
             + " ".join(f"{name:>10s}" for name in classes + ('all',))]
    for name, counts in ordered[:arguments.groups]:
        text.append(f"{name:{max(width, 26)}s} " + " ".join(f"{counts[kind]:10d}" for kind in classes)
                    + f" {sum(counts.values()):10d}")
    if len(ordered) > arguments.groups:
        rest = collections.Counter()
        for _, counts in ordered[arguments.groups:]:
            rest.update(counts)
        label = f"{len(ordered) - arguments.groups} more groups"
        text.append(f"{label:{max(width, 26)}s} " + " ".join(f"{rest[kind]:10d}" for kind in classes)
                    + f" {sum(rest.values()):10d}")

    text += ["", "worst ends before the repair, fast corner"]
    ranked = sorted((row for row in rows if row["fast"]), key=lambda row: row["fast"][0])
    for row in ranked[:arguments.worst]:
        slack, scene, start = row["fast"]
        text.append(f"  {slack:7.1f} ps {scene:13s} {STAGE_NAMES[row['stage']]:12s} {row['name']:9s} "
                    f"{row['pin']:3s} {row['group']} from {start}")
    print("\n".join(text))

    untimed = [row["name"] for row in rows if row["class"] == "untimed"]
    with open(os.path.join(arguments.folder, "buffers.tsv"), "w") as handle:
        handle.write("buffer\tstage\tgroup\tpin\tclass\tfast_slack\tfast_scene\tworst_slack\tworst_scene\tstart\n")
        for row in rows:
            fast, every = row["fast"] or ("", "", ""), row["every"] or ("", "", "")
            handle.write(f"{row['name']}\t{row['stage']}\t{row['group']}\t{row['pin']}\t{row['class']}\t"
                         f"{fast[0]}\t{fast[1]}\t{every[0]}\t{every[1]}\t{fast[2]}\n")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
    if untimed:
        raise HoldError(f"{len(untimed)} buffers with no timed end, such as {untimed[0]}")
    return 0


def read_setup(path):
    if not os.path.isfile(path):
        raise HoldError(f"{path} is missing")
    slacks = {}
    count = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise HoldError(f"{where}: a line after the end")
            if fields[0] == "layout" and len(fields) == 2:
                continue
            if fields[0] == "setup" and len(fields) == 5 and all(fields):
                try:
                    slacks[fields[1]] = (float(fields[2]), fields[3], fields[4])
                except ValueError:
                    raise HoldError(f"{where}: slack is not a number: {fields[2]!r}") from None
            elif fields[0] == "untimed" and len(fields) == 2:
                slacks[fields[1]] = None
            elif fields[0] == "holds" and len(fields) == 2 and fields[1].isdigit():
                count = int(fields[1])
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                raise HoldError(f"{where}: unparsed line: {line.strip()!r}")
    if not ended or count is None:
        raise HoldError(f"{path} ends before its count and end lines")
    if count != len(slacks):
        raise HoldError(f"{path}: {len(slacks)} buffer lines against a count of {count}")
    return slacks


def setup(arguments):
    buffers = stage_buffers(arguments)
    slacks = read_setup(os.path.join(arguments.folder, "setup.tsv"))
    if set(slacks) != set(buffers):
        raise HoldError("the setup listing and the hold buffer listings name different buffers")
    bands = (0, 50, 100, 150, 200)
    text = [f"worst setup path through each hold buffer, slow corner, every mode; limit {arguments.limit:g} ps",
            f"  {'pin':6s} {'buffers':>8s} " + " ".join(f"{'<' + str(band):>6s}" for band in bands[1:])
            + f" {'untimed':>8s}"]
    for pin in sorted({hold["pin"] for hold in buffers.values()}):
        chosen = [name for name, hold in buffers.items() if hold["pin"] == pin]
        timed = [slacks[name][0] for name in chosen if slacks[name]]
        text.append(f"  {pin:6s} {len(chosen):8d} " + " ".join(f"{sum(1 for slack in timed if slack < band):6d}"
                                                            for band in bands[1:])
                    + f" {len(chosen) - len(timed):8d}")
    near = sorted((slacks[name][0], name) for name, hold in buffers.items()
                  if hold["pin"] == "D" and slacks[name] and slacks[name][0] < arguments.limit)
    text += ["", f"buffers on D pins that a setup path under {arguments.limit:g} ps passes: {len(near)}"]
    for slack, name in near:
        _, end, start = slacks[name]
        text.append(f"  {slack:7.1f} ps {name:9s} {STAGE_NAMES[buffers[name]['stage']]:12s} {end} from {start}")
    print("\n".join(text))
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="hold slack of the hold buffers' ends before each repair")
    parser.add_argument("step", choices=("ends", "report", "setup"))
    for stage in STAGES:
        parser.add_argument(f"--{stage}", required=True, help=f"hold buffer listing of the {STAGE_NAMES[stage]} layout")
    parser.add_argument("--folder", required=True, help="ends and timing files, one set a stage")
    parser.add_argument("--groups", type=int, default=20)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--limit", type=float, default=100.0, help="setup slack under which a path counts, ps")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        return {"ends": write_ends, "report": report, "setup": setup}[arguments.step](arguments)
    except (HoldError, OSError, UnicodeDecodeError) as error:
        if arguments.out and os.path.exists(arguments.out):
            os.remove(arguments.out)
        sys.exit(f"hold before: {error}")


if __name__ == "__main__":
    sys.exit(main())
