#!/usr/bin/env python3
"""Reset distribution record"""

import argparse
import collections
import pathlib
import re
import subprocess
import sys

LANE_RESETS = ("datapath", "align", "pointer")
PLACEMENTS = ("bank", "u_lane0", "u_lane1", "u_lane2", "u_lane3")
CYCLE = 8.0
NAMES = {"core": "Core", "reg": "Register", "datapath": "Datapath", "align": "Alignment", "pointer": "Pointer"}


def fail(message):
    print(f"reset_record: FAIL {message}")
    sys.exit(1)


def read_rows(path):
    if not path.exists():
        fail(f"missing {path}")
    return [line.rstrip("\n").split("\t") for line in path.open() if line.strip()]


def placement_of(name):
    match = re.match(r"(u_lane\d)/", name)
    return match.group(1) if match else "bank"


def local_name(name):
    return re.sub(r"^u_lane\d/", "", name)


def transform(point, block, lane_die):
    """Place a partition's coordinate into the bank by the instance's orientation."""
    x, y = point
    width, height = lane_die
    x0, y0 = block["origin"]
    flips = {
        "R0": (x, y), "MX": (x, height - y), "MY": (width - x, y), "R180": (width - x, height - y),
        "R90": (height - y, x), "R270": (y, width - x), "MXR90": (y, x), "MYR90": (height - y, width - x),
    }
    if block["orient"] not in flips:
        fail(f"orientation {block['orient']} of {block['name']} not handled")
    dx, dy = flips[block["orient"]]
    return x0 + dx, y0 + dy


class Data:
    def __init__(self, work):
        self.work = work
        self.trees = {}
        self.nets = collections.defaultdict(list)
        self.endpoints = collections.defaultdict(list)
        for row in read_rows(work / "trees.txt"):
            kind = row[0]
            if kind in ("build", "commit"):
                setattr(self, kind, row[1])
            elif kind == "tree":
                self.trees[row[1]] = {"reset": row[2], "level": row[3], "synchronizer": row[4], "output": row[5]}
            elif kind == "net":
                self.nets[row[1]].append({"name": row[2], "depth": int(row[3]), "fanout": int(row[4])})
            elif kind == "endpoint":
                self.endpoints[row[1]].append({"pin": row[2], "class": row[3], "depth": int(row[4]),
                                               "clock": row[5] if len(row) > 5 else ""})
        if not self.trees:
            fail("no reset tree in trees.txt")

        self.timing = collections.defaultdict(dict)
        for tree, corner, check, pin, required, arrival, slack in read_rows(work / "timing.txt"):
            self.timing[(tree, corner, check)][pin] = (float(required), float(arrival), float(slack))

        self.places = {}
        self.blocks = {}
        self.wires = {}
        self.dies = {}
        self.databases = {}
        for level in ("pcs_lane", "pcs_bank"):
            for row in read_rows(work / f"placement_{level}.txt"):
                if row[0] == "missing":
                    fail(f"{level} database has no {row[1]}")
                elif row[0] == "database":
                    self.databases[level] = row[1]
                elif row[0] == "die":
                    self.dies[level] = (float(row[1]), float(row[2]))
                elif row[0] == "pin":
                    self.places[(level, row[1])] = (float(row[2]), float(row[3]))
                elif row[0] == "block":
                    self.blocks[(level, row[1])] = {"name": row[1], "master": row[2], "orient": row[3],
                                                    "origin": (float(row[4]), float(row[5])),
                                                    "box": tuple(float(value) for value in row[4:8])}
                elif row[0] == "net":
                    lengths = dict(item.split(":") for item in row[2].split()) if len(row) > 2 else {}
                    over = dict(item.split(":") for item in row[3].split()) if len(row) > 3 else {}
                    self.wires[(level, row[1])] = ({layer: float(value) for layer, value in lengths.items()},
                                                   {key: float(value) for key, value in over.items()})

    def flat_place(self, pin):
        partition = placement_of(pin)
        if partition == "bank":
            key = ("pcs_bank", pin)
            if key not in self.places:
                fail(f"no placement for {pin}")
            return self.places[key]
        key = ("pcs_lane", local_name(pin))
        if key not in self.places:
            fail(f"no placement for {pin}")
        block = self.blocks.get(("pcs_bank", partition))
        if block is None:
            fail(f"no partition {partition} in the bank database")
        return transform(self.places[key], block, self.dies["pcs_lane"])

    def wire(self, net):
        level = "pcs_bank" if placement_of(net) == "bank" else "pcs_lane"
        key = (level, local_name(net))
        if key not in self.wires:
            fail(f"no routing read for {net}")
        return self.wires[key]


def worst(data, tree, corner, check, pins=None):
    table = data.timing.get((tree, corner, check), {})
    rows = [(values[2], pin, values) for pin, values in table.items() if pins is None or pin in pins]
    if not rows:
        return None
    return min(rows)


def farthest(data, tree, endpoints):
    source = data.flat_place(data.trees[tree]["output"])
    best = None
    for endpoint in endpoints:
        x, y = data.flat_place(endpoint["pin"])
        distance = abs(x - source[0]) + abs(y - source[1])
        if best is None or distance > best[0]:
            best = (distance, endpoint["pin"])
    return best


def counted(endpoints):
    return [endpoint for endpoint in endpoints if endpoint["class"] != "scan"]


def slack_text(result):
    return "not timed" if result is None else f"{result[0]:.3f}"


def report_lines(path, expected_slack):
    """Key lines of a timer report of one path, checked against the slack of the endpoint table."""
    if not path.exists():
        fail(f"missing {path}")
    text = path.read_text().splitlines()
    keep = []
    for line in text:
        if re.match(r"^(Startpoint|Endpoint):", line) or re.search(
                r"clock network delay|data arrival time|library (recovery|removal) time|data required time|slack \(", line):
            if line not in keep:
                keep.append(line.rstrip())
    slacks = [float(match.group(1)) for line in text for match in [re.search(r"^\s*(-?[0-9.]+)\s+slack \(", line)] if match]
    if not slacks or abs(slacks[0] - expected_slack) > 0.0015:
        fail(f"{path.name}: report slack {slacks[:1]} against {expected_slack:.3f} in the endpoint table")
    return [line for line in keep if line.strip()]


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def literal(lines):
    return ["::", ""] + [f"    {line}" for line in lines] + [""]


def short(pin):
    return f"``{pin}``"


def layer_totals(data, tree):
    lengths = collections.Counter()
    over = collections.Counter()
    for net in data.nets[tree]:
        net_lengths, net_over = data.wire(net["name"])
        lengths.update(net_lengths)
        over.update(net_over)
    return lengths, over


def layer_text(lengths):
    order = sorted(lengths, key=lambda layer: re.sub(r"\d+", lambda match: match.group().zfill(3), layer))
    return ", ".join(f"{layer} {lengths[layer]:,.0f} um" for layer in order if lengths[layer] >= 0.5) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=pathlib.Path)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--picture", default="")
    parser.add_argument("--picture-nets", type=pathlib.Path)
    parser.add_argument("--run-time", default="")
    arguments = parser.parse_args()
    data = Data(arguments.work)

    for reset in ("core", "reg"):
        if reset not in data.trees:
            fail(f"no {reset} reset tree")
    for reset in LANE_RESETS:
        for lane in PLACEMENTS[1:]:
            if f"{reset}/{lane}" not in data.trees:
                fail(f"no {reset} reset tree in {lane}")
    corners = ("slow", "fast")
    checks = ("recovery", "removal")

    # Figures of each tree
    summary = {}
    for tree, info in data.trees.items():
        endpoints = counted(data.endpoints[tree])
        if not endpoints:
            fail(f"{tree} reaches no endpoint")
        classes = collections.Counter(endpoint["class"] for endpoint in endpoints)
        figures = {
            "reset_pins": classes["reset"], "flops": len({endpoint["pin"].rsplit("/", 1)[0] for endpoint in endpoints
                                                          if endpoint["class"] in ("reset", "data")}),
            "sram": classes["sram"], "data": classes["data"], "logic": classes["logic"],
            "depth": max(endpoint["depth"] for endpoint in endpoints),
            "fanout": max(net["fanout"] for net in data.nets[tree]),
            "nets": len(data.nets[tree]), "farthest": farthest(data, tree, endpoints),
        }
        for corner in corners:
            for check in checks:
                figures[(corner, check)] = worst(data, tree, corner, check)
                if figures[(corner, check)] is None:
                    fail(f"{tree}: no {check} slack at the {corner} corner")
        untimed = [endpoint["pin"] for endpoint in endpoints if endpoint["class"] == "reset"
                   and endpoint["pin"] not in data.timing[(tree, "slow", "removal")]]
        figures["untimed_removal"] = untimed
        summary[tree] = figures
        print(f"reset_record: {tree}: {figures['reset_pins']} reset pins, depth {figures['depth']}, "
              f"fan-out {figures['fanout']}, farthest {figures['farthest'][0]:.0f} um")

    lines = []
    title = "Reset distribution"
    lines += [title, "=" * len(title), ""]
    build_commit = data.commit
    try:
        build_root = pathlib.Path(data.build).parent
        build_commit = subprocess.run(["git", "-C", str(build_root), "rev-parse", "--short", "HEAD"], check=True,
                                      capture_output=True, text=True).stdout.strip()
    except (subprocess.CalledProcessError, OSError):
        pass
    lines += [
        f"This record is generated by ``make reset-record``, which runs ``scripts/reset_distribution.tcl`` "
        f"in the router's timer and formats its data with ``scripts/reset_record.py``. It was made from the "
        f"build folder ``{data.build}``, whose checkout is at commit {build_commit}, by the scripts of commit "
        f"{data.commit}."
        + (f" The timer's session and the formatting took {arguments.run_time}." if arguments.run_time else "")
        + " Do not edit it by hand.",
        "",
    ]

    core = summary["core"]
    reg = summary["reg"]
    lane_worst = {reset: {key: min((summary[f"{reset}/{lane}"][key] for lane in PLACEMENTS[1:]))
                          for key in [(corner, check) for corner in corners for check in checks]}
                  for reset in LANE_RESETS}

    # Spread between partitions, and SRAM pins
    lane_spread = max(
        max(summary[f"{reset}/{lane}"][key][0] for lane in PLACEMENTS[1:])
        - min(summary[f"{reset}/{lane}"][key][0] for lane in PLACEMENTS[1:])
        for reset in LANE_RESETS for key in [(corner, check) for corner in corners for check in checks])
    sram_pins = sum(figures["sram"] for figures in summary.values())
    sram_text = ("No reset reaches an SRAM pin. The SRAMs have no reset input, and every tree ends on flops "
                 "apart from the few pins named below." if sram_pins == 0 else
                 f"The trees reach {sram_pins} SRAM pins in all, listed per reset below.")

    # Design
    violations = [f"{tree} ({key[1]}, {key[0]} corner)" for tree, figures in summary.items()
                  for key in [(corner, check) for corner in corners for check in checks] if figures[key][0] < 0]
    verdict = "Every tree meets recovery and removal at both corners."
    if violations:
        verdict = "Recovery or removal is violated on " + ", ".join(violations) + "."
    lines += [
        "Every reset asserts asynchronously and is released by a two-flop synchronizer on its own clock. "
        "The bank holds the synchronizers of ``core_rst_n`` (``u_core_reset_sync``) and ``reg_rst_n`` "
        "(``u_reg_reset_sync``). The core reset leaves the bank on one buffer tree that reaches the bank's "
        "own ``core_clk`` flops and, through each partition's ``core_rst_n`` pin, every core flop of the four "
        "partitions, so every level leaves reset on the same edge. Each partition releases its own datapath, "
        "alignment and pointer resets on the gated lane clock (``u_lane_reset``). The datapath reset passes "
        "a hold counter after its synchronizer, so its tree is driven by the counter's last flop "
        "(``u_lane_reset.datapath_release``) and not by the synchronizer's second stage.",
        "",
        verdict + " The smallest margins are "
        f"{core[('slow', 'recovery')][0]:.3f} ns of recovery on the core reset at the slow corner and "
        f"{min(lane_worst[reset][('fast', 'removal')][0] for reset in LANE_RESETS):.3f} ns of removal on a lane "
        f"reset at the fast corner. " + sram_text,
        "",
    ]

    # Summary table
    def summary_row(name, synchronizer, figures_list):
        first = figures_list[0]
        far = max(figures["farthest"] for figures in figures_list)
        return [
            name, synchronizer,
            f"{first['flops']:,}" + ("" if len(figures_list) == 1 else " each"),
            str(first["sram"]), str(max(figures["depth"] for figures in figures_list)),
            str(max(figures["fanout"] for figures in figures_list)),
            *[slack_text(min(figures[(corner, check)] for figures in figures_list))
              for corner in corners for check in checks],
            f"{far[0]:,.0f} um",
        ]

    lines += ["Summary", "-------", "",
              "Slacks are in ns, the worst over every reset pin of the tree (over the four partitions for a lane "
              "reset). Depth counts the cells between the driving flop and the deepest pin: buffers, inverters and "
              "the gate that holds the reset off in test mode. Distance is Manhattan, in flat coordinates, from the "
              "driving flop's output pin to the farthest pin that the tree reaches.", ""]
    rows = [
        summary_row("core", "``u_core_reset_sync``", [core]),
        summary_row("reg", "``u_reg_reset_sync``", [reg]),
    ]
    for reset in LANE_RESETS:
        rows.append(summary_row(f"lane {reset}", f"``u_lane_reset.u_{reset}_sync``",
                                [summary[f"{reset}/{lane}"] for lane in PLACEMENTS[1:]]))
    lines += table(["Reset", "Synchronizer", "Flops", "SRAM pins", "Depth", "Fan-out", "Recovery, slow",
                    "Removal, slow", "Recovery, fast", "Removal, fast", "Farthest pin"], rows)

    # Core reset
    def placement_figures(tree, placement):
        endpoints = [endpoint for endpoint in counted(data.endpoints[tree]) if placement_of(endpoint["pin"]) == placement]
        pins = {endpoint["pin"] for endpoint in endpoints}
        nets = [net for net in data.nets[tree] if placement_of(net["name"]) == placement]
        return endpoints, pins, nets

    lines += ["Core reset", "----------", ""]
    rows = []
    core_far = {}
    for placement in PLACEMENTS:
        endpoints, pins, nets = placement_figures("core", placement)
        core_clk = [endpoint for endpoint in endpoints if endpoint["class"] == "reset" and endpoint["clock"] == "core_clk"]
        lane_clock = [endpoint for endpoint in endpoints if endpoint["class"] == "reset" and endpoint["clock"] != "core_clk"]
        distance, pin = farthest(data, "core", endpoints)
        slow = data.timing[("core", "slow", "recovery")].get(pin)
        core_far[placement] = (distance, pin, slow)
        rows.append([
            "bank" if placement == "bank" else f"``{placement}``", f"{len(core_clk):,}", str(len(lane_clock)),
            str(max(endpoint["depth"] for endpoint in endpoints)), str(max(net["fanout"] for net in nets)),
            *[slack_text(worst(data, "core", corner, check, pins)) for corner in corners for check in checks],
            f"{distance:,.0f} um", "not timed" if slow is None else f"{slow[1]:.3f} ns",
        ])
    lines += table(["Placement", "core_clk reset pins", "Lane clock reset pins", "Depth", "Fan-out",
                    "Recovery, slow", "Removal, slow", "Recovery, fast", "Removal, fast", "Farthest pin",
                    "Arrival there, slow"], rows)

    far_placement = max(core_far, key=lambda placement: core_far[placement][0])
    distance, pin, timing = core_far[far_placement]
    launch = report_clock_latency(arguments.work / "core_slow_recovery.rpt")
    worst_core = core[("slow", "recovery")]
    endpoint_line = re.search(r"^Endpoint: (\S+)", (arguments.work / "core_slow_recovery.rpt").read_text(), re.M)
    if endpoint_line:
        reported = [pin for pin, values in data.timing[("core", "slow", "recovery")].items()
                    if pin.rsplit("/", 1)[0] == endpoint_line.group(1) and abs(values[2] - worst_core[0]) < 0.0005]
        if reported:
            worst_core = (worst_core[0], reported[0], data.timing[("core", "slow", "recovery")][reported[0]])
    lines += [
        f"The release reaches all five placements in one cycle. The farthest pin, {short(pin)}, lies "
        f"{distance:,.0f} um from the synchronizer. At the slow corner the release arrives there "
        f"{timing[1]:.3f} ns after the launching edge at the ``core_clk`` port, of which {launch:.3f} ns is the "
        f"clock's insertion to the synchronizer, so the tree and the flop take {timing[1] - launch:.3f} ns of "
        f"the {CYCLE:.0f} ns cycle. The pin needs the release by {timing[0]:.3f} ns, which leaves "
        f"{timing[2]:.3f} ns. The pin with the least margin, {short(worst_core[1])}, leaves {worst_core[0]:.3f} ns "
        f"with an arrival of {worst_core[2][1]:.3f} ns. The bank part of the tree is {core_depth(data, 'bank')} "
        f"cells deep and each partition adds up to {core_depth(data, 'u_lane0', relative=True)} more.",
        "",
    ]
    lane_clock_pins = sorted({local_name(endpoint["pin"]).rsplit("/", 1)[0] for endpoint in counted(data.endpoints["core"])
                              if endpoint["class"] == "reset" and endpoint["clock"] != "core_clk"})
    logic_pins = sorted({local_name(endpoint["pin"]) for endpoint in counted(data.endpoints["core"])
                         if endpoint["class"] == "logic"})
    lines += [
        "In each partition the core reset also clears the first stages that release the lane clock's resets: "
        + ", ".join(short(name) for name in lane_clock_pins)
        + ". These pins are clocked by the lane clock, so their recovery is timed against the 6 ns bound that "
        "the flat check puts on each crossing between ``core_clk`` and a lane clock, and their removal is not "
        f"timed, because the synchronizers settle either way ({len(core['untimed_removal'])} "
        "pins in all). The core reset also enters the gate that combines the lane reset's sources ("
        + ", ".join(short(name) for name in logic_pins) + "), ahead of the alignment and datapath synchronizers.",
        "",
    ]

    # Register reset
    lines += ["Register reset", "--------------", ""]
    distance, pin = reg["farthest"]
    lines += table(["Figure", "Value"], [
        ["Flops reached", f"{reg['flops']} (all on ``reg_clk``)"],
        ["Depth, largest fan-out", f"{reg['depth']}, {reg['fanout']}"],
        *[[f"{check.capitalize()}, {corner}", f"{reg[(corner, check)][0]:.3f} ns at {short(reg[(corner, check)][1])}"]
          for corner in corners for check in checks],
        ["Farthest pin", f"{short(pin)}, {distance:,.0f} um"],
    ])
    lines += [
        f"Every flop of the tree lies within {distance:,.0f} um of the synchronizer, so the tree is short and "
        f"its recovery margin is most of the 20 ns ``reg_clk`` cycle.",
        "",
    ]

    # Lane resets
    lines += ["Lane resets", "-----------", ""]
    lines += [
        "The four partitions share one netlist and one extraction, so their lane reset trees are the same. "
        + ("Their slacks agree to the picosecond in the flat session." if lane_spread < 0.0005 else
           f"Their slacks differ only where the flat clock trees differ, by at most {lane_spread * 1000:.0f} ps."),
        "",
    ]
    for reset in LANE_RESETS:
        rows = []
        for lane in PLACEMENTS[1:]:
            figures = summary[f"{reset}/{lane}"]
            distance, pin = figures["farthest"]
            rows.append([f"``{lane}``", f"{figures['reset_pins']:,}", str(figures["data"] + figures["logic"]),
                         str(figures["depth"]), str(figures["fanout"]),
                         *[slack_text(figures[(corner, check)]) for corner in corners for check in checks],
                         f"{short(local_name(pin))}, {distance:,.0f} um"])
        source = f"``u_lane_reset.u_{reset}_sync``"
        if reset == "datapath":
            source += " and the hold counter's ``u_lane_reset.datapath_release``"
        lines += [f"{NAMES[reset]} reset, released by {source}:", ""]
        lines += table(["Partition", "Reset pins", "Other pins", "Depth", "Fan-out", "Recovery, slow",
                        "Removal, slow", "Recovery, fast", "Removal, fast", "Farthest pin"], rows)
        others = sorted({local_name(endpoint["pin"]) for endpoint in counted(data.endpoints[f"{reset}/u_lane0"])
                         if endpoint["class"] != "reset"})
        if others:
            lines += [(f"The other pin is {short(others[0])}, which samples" if len(others) == 1 else
                       f"The other pins are {', '.join(short(name) for name in others)}, which sample")
                      + " the reset as data.", ""]

    # SRAM strips
    lengths = layer_totals(data, "datapath/u_lane0")[0]
    sram_boxes = [data.blocks[key]["box"] for key in data.blocks if key[0] == "pcs_lane"]
    all_over = collections.Counter()
    for reset in LANE_RESETS:
        reset_lengths, reset_over = layer_totals(data, f"{reset}/u_lane0")
        all_over.update({key.split("/", 1)[1]: value for key, value in reset_over.items()})
    sram_columns = (min(box[0] for box in sram_boxes), max(box[2] for box in sram_boxes))
    band = (max(box[3] for box in sram_boxes if box[1] < data.dies["pcs_lane"][1] / 2),
            min(box[1] for box in sram_boxes if box[1] > data.dies["pcs_lane"][1] / 2))
    where = collections.Counter()
    for reset in LANE_RESETS:
        for endpoint in counted(data.endpoints[f"{reset}/u_lane0"]):
            x, y = data.places[("pcs_lane", local_name(endpoint["pin"]))]
            if band[0] <= y <= band[1]:
                where["band"] += 1
            elif x < sram_columns[0] or x > sram_columns[1]:
                where["side"] += 1
            else:
                where["under"] += 1
    total = sum(where.values())
    lines += ["Crossing the SRAM strips", "------------------------", ""]
    placement_text = f"{where['band']} of the {total} pins that the three trees reach lie in the middle band " \
        f"between the strips (y = {band[0]:.1f} to {band[1]:.1f} um)"
    if where["side"]:
        placement_text += f", and {where['side']} in the columns west and east of the strips"
    if where["under"]:
        placement_text += f". {where['under']} lie beyond a strip and must be reached across it"
    lines += [
        f"The four buffer SRAMs of a partition stand in two strips along its north and south edges and block "
        f"Metal1 to Metal4. The routed partition (``{data.databases['pcs_lane']}``) shows how the lane reset "
        f"trees get past them. {placement_text}. The datapath tree's {len(data.nets['datapath/u_lane0'])} nets "
        f"use {layer_text(lengths)}. Over the SRAM footprints the three trees have "
        + (f"{layer_text(all_over)}." if all_over else "no wire at all, so none of them crosses a strip."),
        "",
    ]

    bank_lengths = collections.Counter()
    bank_over = collections.Counter()
    for net in data.nets["core"]:
        if placement_of(net["name"]) == "bank":
            net_lengths, net_over = data.wire(net["name"])
            bank_lengths.update(net_lengths)
            bank_over.update(net_over)
    over_partitions = sum(value for key, value in bank_over.items() if key.startswith("pcs_lane/"))
    over_banks = sum(value for key, value in bank_over.items() if not key.startswith("pcs_lane/"))
    lines += [
        f"The bank's part of the core reset has {sum(bank_lengths.values()):,.0f} um of wire "
        f"({layer_text(bank_lengths)}). Of it, {over_partitions:.1f} um lies over the partitions, where "
        f"it meets their ``core_rst_n`` pins on the east edge, and {over_banks:.1f} um over the counter banks.",
        "",
    ]
    if arguments.picture:
        lines += [f".. image:: {arguments.picture}", "   :width: 500", "",
                  "The picture shows the routed partition's rows and SRAMs with the nets of the three lane reset "
                  "trees alone: datapath in green, alignment in yellow and pointer in cyan.", ""]

    # Report lines
    lines += ["Worst paths", "-----------", "",
              "The timer's lines for the worst recovery path (slow corner) and the worst removal path (fast "
              "corner) of each reset, the lane resets taken from ``u_lane0``:", ""]
    for tree in ["core", "reg"] + [f"{reset}/u_lane0" for reset in LANE_RESETS]:
        for corner, check in (("slow", "recovery"), ("fast", "removal")):
            result = summary[tree][(corner, check)]
            path = arguments.work / f"{tree.replace('/', '_')}_{corner}_{check}.rpt"
            lines += [f"{NAMES[tree.split('/')[0]]} reset, {check}, {corner} corner:", ""]
            lines += literal(report_lines(path, result[0]))

    # Method and gaps
    lines += ["How it was measured", "-------------------", "",
              "The trees and their timing were measured flat. The timer read both levels' routed netlists, the "
              "partition's once under each of ``u_lane0`` to ``u_lane3``, with the sign-off's extracted "
              "parasitics of each level at each corner and the bank's constraints in ``func`` mode, as "
              "``scripts/flat_timing.tcl`` loads them. Both corners were loaded in one session and every figure "
              "was reported per corner. Views are not involved, so the project's rule of one corner per session "
              "for written views does not apply. A tree is followed from its driving flop through buffers, "
              "inverters and any gate whose other inputs are constant in ``func`` (the ``test_mode`` gate), and "
              "through the partition pins. Scan inputs on a tree net are left out of the counts.",
              "",
              "Places and wiring were measured per level, from each level's routed database, and joined: a "
              "partition's coordinates are placed by its instance's origin and orientation in the bank.",
              "",
              "What was not measured:",
              "",
              "- Removal at the core reset's lane clock pins, for the reason given above.",
              "- The ``shift`` mode, in which ``test_mode`` holds every reset inactive.",
              "- The path from the ``core_rst_n`` and ``reg_rst_n`` ports to the synchronizers' own reset pins, "
              "which the bank's constraints bound with a 4 ns maximum delay and which the flat timing check "
              "reports.",
              "- Crosstalk on the reset nets. The timer applies the constraints' 5% on-chip variation but no "
              "coupling delay or glitch.",
              "- The SRAM timing models are the kit's, and the SRAMs take no part in any tree.",
              ""]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"reset_record: wrote {arguments.output}")

    # Write the lane nets to highlight, one group a reset
    if arguments.picture_nets:
        groups = [[local_name(net["name"]) for net in data.nets[f"{reset}/u_lane0"]]
                  for reset in LANE_RESETS]
        arguments.picture_nets.write_text(" ".join("{" + " ".join(group) + "}" for group in groups) + "\n")
        print(f"reset_record: wrote {arguments.picture_nets}, {sum(len(group) for group in groups)} nets")


def report_clock_latency(path):
    if not path.exists():
        fail(f"missing {path}")
    for line in path.read_text().splitlines():
        match = re.search(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay", line)
        if match:
            return float(match.group(1))
    fail(f"{path.name}: no clock network delay line")


def core_depth(data, placement, relative=False):
    depths = [endpoint["depth"] for endpoint in counted(data.endpoints["core"]) if placement_of(endpoint["pin"]) == placement]
    if not relative:
        return max(depths)
    entry = min(net["depth"] for net in data.nets["core"] if placement_of(net["name"]) == placement)
    return max(depths) - entry


if __name__ == "__main__":
    main()
