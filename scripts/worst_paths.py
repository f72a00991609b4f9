#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
MACRO = re.compile(r"^RM_IHPSG13_")
BLOCKS = {"rgn_path"}
PIN_ROW = re.compile(r"^([\^v])\s+(\S+)\s+\((.+)\)$")
CHECK_ROW = re.compile(r"^(library (setup|hold|recovery|removal) time|output external delay)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
EXTERNAL_DELAY = re.compile(r"^[\^v] ((input|output) external delay)$")


class ReportError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


def split_paths(text, source):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    if blocks[0].strip():
        raise ReportError(f"{source}: text before the first path")
    return [block for block in blocks[1:]]


def read_row(line, edges, description_at):
    fields = {}
    left = 0
    for name in COLUMNS:
        fields[name] = line[left:edges[name]].strip()
        left = edges[name]
    # an input budget counted from a reference register's clock pin carries the edge of its data
    fields["Description"] = EXTERNAL_DELAY.sub(r"\1", line[description_at:].strip())
    return fields


def parse_path(block, source):
    lines = block.splitlines()
    header = {}
    for line in lines:
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                header[key] = line.split(":", 1)[1].split()[0]
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise ReportError(f"{source}: a path has no '{key}' line")
    where = f"{source}, path to {header['Endpoint']}"

    heads = [index for index, line in enumerate(lines) if line.startswith("Fanout")]
    if len(heads) != 1:
        raise ReportError(f"{where}: {len(heads)} column headers, 1 expected")
    head = lines[heads[0]]
    edges = {}
    for name in COLUMNS:
        match = re.search(r"\b%s\b" % name, head)
        if not match:
            raise ReportError(f"{where}: no column {name}")
        edges[name] = match.end()
    description_at = edges["Time"]

    rows = []
    for line in lines[heads[0] + 2:]:
        if not line.strip() or line.startswith("---"):
            continue
        rows.append(read_row(line, edges, description_at))
    slack_rows = [row for row in rows if re.match(r"^slack \((MET|VIOLATED)\)$", row["Description"])]
    if not slack_rows:
        raise ReportError(f"{where}: the report ends inside a path, no slack line")

    descriptions = [row["Description"] for row in rows]
    try:
        arrival_at = descriptions.index("data arrival time")
        required_at = descriptions.index("data required time", arrival_at)
    except ValueError:
        raise ReportError(f"{where}: the report ends inside a path, no arrival or required time")
    launch_rows = rows[:arrival_at]
    capture_rows = rows[arrival_at + 1:required_at]
    arrival = number(rows[arrival_at]["Time"], where)
    required = number(rows[required_at]["Time"], where)
    slack = number(slack_rows[-1]["Time"], where)

    path = {
        "start": header["Startpoint"],
        "end": header["Endpoint"],
        "group": header["Path Group"],
        "type": header["Path Type"],
        "slack": slack,
    }

    # launch clock up to the start's clock pin or the input delay, then the data path
    edge = CLOCK_EDGE.match(launch_rows[0]["Description"]) if launch_rows else None
    if not edge:
        raise ReportError(f"{where}: the launch side does not begin with a clock edge")
    launch_edge = number(launch_rows[0]["Time"], where)
    data_at = None
    for index, row in enumerate(launch_rows):
        if row["Description"] == "input external delay":
            data_at = index
            launch_arrival = number(launch_rows[index - 1]["Time"], where)
            break
        pin = PIN_ROW.match(row["Description"])
        if pin and pin.group(2).startswith(path["start"] + "/"):
            data_at = index + 1
            launch_arrival = number(row["Time"], where)
            break
    if data_at is None:
        raise ReportError(f"{where}: the launch clock never reaches {path['start']}")

    start_delay = logic = repeaters = wires = 0.0
    cells = {}
    pins = []
    for row in launch_rows[data_at:]:
        delay = number(row["Delay"], where)
        description = row["Description"]
        if description == "input external delay":
            start_delay += delay
            continue
        pin = PIN_ROW.match(description)
        if not pin:
            raise ReportError(f"{where}: unexpected line '{description}' in the data path")
        name, cell = pin.group(2), pin.group(3)
        pins.append(name)
        if cell == "in" or name.startswith(path["start"] + "/"):
            start_delay += delay
        elif not row["Fanout"]:
            wires += delay
        else:
            instance = name.rsplit("/", 1)[0]
            cells[instance] = cell
            if REPEATER.match(cell) or DELAY_CELL.match(cell):
                repeaters += delay
            else:
                logic += delay
    data_delay = arrival - launch_arrival
    if abs(start_delay + logic + repeaters + wires - data_delay) > 0.002 + 0.0005 * len(launch_rows):
        raise ReportError(f"{where}: the data path's delays do not add up to its arrival time")

    # capture clock up to the end's clock pin, then the check
    edge = CLOCK_EDGE.match(capture_rows[0]["Description"]) if capture_rows else None
    if not edge:
        raise ReportError(f"{where}: the capture side does not begin with a clock edge")
    capture_edge = number(capture_rows[0]["Time"], where)
    capture_arrival = capture_edge
    check = pessimism = 0.0
    end_cell = ""
    for row in capture_rows[1:]:
        description = row["Description"]
        pin = PIN_ROW.match(description)
        if pin:
            capture_arrival = number(row["Time"], where)
            if pin.group(2).startswith(path["end"] + "/"):
                end_cell = pin.group(3)
        elif CHECK_ROW.match(description):
            delay = number(row["Delay"], where)
            check += -delay if path["type"] == "max" else delay
        elif description == "clock reconvergence pessimism":
            pessimism = number(row["Delay"], where)
            if path["type"] == "min":
                pessimism = -pessimism
    if path["type"] == "max" and abs(required - arrival - slack) > 0.002:
        raise ReportError(f"{where}: required minus arrival is not its slack")
    if path["type"] == "min" and abs(arrival - required - slack) > 0.002:
        raise ReportError(f"{where}: arrival minus required is not its slack")

    start_cell = ""
    for row in launch_rows:
        pin = PIN_ROW.match(row["Description"])
        if pin and pin.group(2).startswith(path["start"] + "/"):
            start_cell = pin.group(3)

    path.update(
        launch=launch_arrival - launch_edge,
        capture=capture_arrival - capture_edge,
        start_delay=start_delay,
        logic=logic,
        repeaters=repeaters,
        wires=wires,
        check=check,
        pessimism=pessimism,
        ported="input external delay" in descriptions or "output external delay" in descriptions,
        start_cell=start_cell,
        end_cell=end_cell,
        cells=len(cells),
        repeater_cells=sum(1 for cell in cells.values() if REPEATER.match(cell)),
        delay_cells=sum(1 for cell in cells.values() if DELAY_CELL.match(cell)),
        pins=pins,
    )
    path["skew"] = path["launch"] - path["capture"]
    path["limit"] = limit_of(path)
    return path


# a first label only, from the largest item of the path
def limit_of(path):
    if path["type"] == "max":
        if MACRO.match(path["start_cell"]):
            return "macro clock-to-output"
        if path["start_cell"] in BLOCKS or path["end_cell"] in BLOCKS:
            return "partition port budget"
        if path["ported"]:
            return "port budget"
        shares = {
            "logic depth": path["logic"],
            "wire and repeaters": path["wires"] + path["repeaters"],
            "clock skew": path["skew"] - path["pessimism"],
        }
        return max(shares, key=shares.get)
    if MACRO.match(path["end_cell"]):
        return "macro hold time"
    if path["end_cell"] in BLOCKS or path["start_cell"] in BLOCKS:
        return "partition port budget"
    if path["ported"]:
        return "port budget"
    if path["capture"] - path["launch"] - path["pessimism"] > path["check"]:
        return "clock skew"
    return "register hold time"


def read_summary(folder):
    name = folder / "summary.txt"
    if not name.is_file():
        raise ReportError(f"{name} is missing")
    summary = {}
    for line in name.read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value
    for key in ("level", "mode", "corner", "setup_wns", "hold_wns", "setup_path", "hold_path"):
        if key not in summary:
            raise ReportError(f"{name}: no '{key}' line")
    return summary


def read_listed(folder, check):
    name = folder / "paths.txt"
    if not name.is_file():
        raise ReportError(f"{name} is missing")
    listed = []
    for line in name.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] != check:
            raise ReportError(f"{name}: unexpected line '{line}'")
        listed.append({"slack": float(fields[2]), "start": fields[3], "end": fields[4], "bus": fields[5]})
    if not listed:
        raise ReportError(f"{name} lists no path")
    return listed


def read_paths(folder, check, worst):
    listed = read_listed(folder, check)
    report = folder / f"{check}.rpt"
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    parsed = [parse_path(block, report) for block in split_paths(report.read_text(), report)]
    if len(parsed) != len(listed):
        raise ReportError(f"{report} holds {len(parsed)} paths, {len(listed)} listed in paths.txt")
    paths = []
    for path, item in zip(parsed, listed):
        for side in ("start", "end"):
            if item[side] != path[side] and not item[side].startswith(path[side] + "/"):
                raise ReportError(f"{report}: {side} {path[side]} is not the listed {item[side]}")
        if abs(path["slack"] - item["slack"]) > 0.0015:
            raise ReportError(f"{report}: slack {path['slack']:.3f} to {item['end']} differs from "
                              f"{item['slack']:.3f} in paths.txt")
        if path["type"] != {"setup": "max", "hold": "min"}[check]:
            raise ReportError(f"{report}: a path of type {path['type']} in the {check} report")
        path["end_pin"] = item["end"]
        path["bus"] = item["bus"]
        paths.append(path)
    if abs(paths[0]["slack"] - worst) > 0.0015:
        raise ReportError(f"{report}: the first path's slack {paths[0]['slack']:.3f} differs from "
                          f"the session's worst {worst:.3f}")
    return paths


def read_points(folder, check, paths):
    name = folder / "points.txt"
    if not name.is_file():
        raise ReportError(f"{name} is missing")
    points = {}
    for line in name.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != check:
            raise ReportError(f"{name}: unexpected line '{line}'")
        points.setdefault(int(fields[1]), []).append((fields[2], number(fields[3], name), number(fields[4], name)))
    for rank, path in enumerate(paths, 1):
        listed = [pin for pin, x, y in points.get(rank, [])]
        if listed != path["pins"]:
            raise ReportError(f"{name}: the pins of path {rank} do not follow its report")
        path["points"] = points[rank]
    if len(points) != len(paths):
        raise ReportError(f"{name} holds {len(points)} paths, {len(paths)} in the {check} report")


# a hop is the wire from one cell's output to the next cell's input
def hops_of(path):
    hops = []
    for (pin, x, y), (next_pin, next_x, next_y) in zip(path["points"], path["points"][1:]):
        if pin.rpartition("/")[0] != next_pin.rpartition("/")[0] or "/" not in pin:
            hops.append((abs(next_x - x) + abs(next_y - y), pin))
    return hops


def place_table(paths, caption):
    heads = ["path", "start at (um)", "end at (um)", "start to end (um)", "hops along the path (um)",
             "longest hop (um)", "driver of the longest hop"]
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(heads))
    for rank, path in enumerate(paths, 1):
        first, last = path["points"][0], path["points"][-1]
        hops = hops_of(path)
        longest, driver = max(hops) if hops else (0.0, first[0])
        values = [
            str(rank),
            f"{first[1]:.0f}, {first[2]:.0f}",
            f"{last[1]:.0f}, {last[2]:.0f}",
            f"{abs(last[1] - first[1]) + abs(last[2] - first[2]):.0f}",
            f"{sum(length for length, pin in hops):.0f}",
            f"{longest:.0f}",
            f"``{driver}``",
        ]
        lines.append("   * - " + "\n     - ".join(values))
    return lines


def signed(value):
    return f"{value:+.3f}"


def cells_text(path):
    parts = [f"{path['repeater_cells']} buf/inv"]
    if path["delay_cells"]:
        parts.append(f"{path['delay_cells']} delay")
    return f"{path['cells']} ({', '.join(parts)})"


def path_table(paths, caption):
    heads = ["path", "start", "end", "slack (ns)", "cells on the data path",
             "clock at launch / capture (ns)", "skew / CRPR credit (ns)",
             "start / logic / repeaters / wires / check (ns)", "limit"]
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(heads))
    for rank, path in enumerate(paths, 1):
        values = [
            str(rank),
            f"``{path['start']}``",
            f"``{path['end_pin']}``",
            signed(path["slack"]),
            cells_text(path),
            f"{path['launch']:.3f} / {path['capture']:.3f}" + (" (block pin)" if path["end_cell"] in BLOCKS else ""),
            f"{signed(path['skew'])} / {path['pessimism']:.3f}",
            " / ".join(f"{path[key]:.3f}" for key in ("start_delay", "logic", "repeaters", "wires", "check")),
            path["limit"],
        ]
        lines.append("   * - " + "\n     - ".join(values))
    return lines


def read_buses(folder):
    name = folder / "buses.txt"
    if not name.is_file():
        raise ReportError(f"{name} is missing")
    rows = []
    for line in name.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise ReportError(f"{name}: unexpected line '{line}'")
        rows.append([signed(number(fields[0], name)), fields[1], f"``{fields[2]}``", f"``{fields[3]}``"])
    if not rows:
        raise ReportError(f"{name} lists no bus")
    return rows


def bus_table(rows):
    lines = [".. list-table:: worst endpoint buses, func, slow corner", "   :header-rows: 1", ""]
    heads = ["slack (ns)", "endpoints", "bus", "start of its worst path"]
    lines.append("   * - " + "\n     - ".join(heads))
    for row in rows:
        lines.append("   * - " + "\n     - ".join(row))
    return lines


def read_endpoints(folder, worst):
    name = folder / "endpoints.txt"
    if not name.is_file():
        raise ReportError(f"{name} is missing")
    rows = []
    for line in name.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ReportError(f"{name}: unexpected line '{line}'")
        limit, count = number(fields[0], name), int(fields[1])
        if (count > 0) != (worst < limit):
            raise ReportError(f"{name}: {count} endpoints under {limit:.2f} ns, but the worst setup slack is {worst:.3f} ns")
        if rows and count < rows[-1][1]:
            raise ReportError(f"{name}: fewer endpoints under {limit:.2f} ns than under {rows[-1][0]:.2f} ns")
        rows.append((limit, count))
    if not rows:
        raise ReportError(f"{name} lists no count")
    return rows


def endpoint_table(rows):
    lines = [".. list-table:: setup endpoints by slack, func, slow corner", "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(["slack under (ns)", "endpoints"]))
    for limit, count in rows:
        lines.append("   * - " + "\n     - ".join([f"{limit:.2f}", str(count)]))
    return lines


def mode_table(rows):
    lines = [".. list-table:: worst slack by mode", "   :header-rows: 1", ""]
    heads = ["mode", "setup, slow (ns)", "worst setup endpoint", "hold, fast (ns)", "worst hold endpoint"]
    lines.append("   * - " + "\n     - ".join(heads))
    for row in rows:
        lines.append("   * - " + "\n     - ".join(row))
    return lines


def level_section(folder, modes):
    folder = Path(folder)
    level = folder.name
    summaries = {}
    for mode in modes:
        for corner in ("slow", "fast"):
            summary = read_summary(folder / f"{mode}_{corner}")
            expected = {"level": level, "mode": mode, "corner": corner}
            for key, value in expected.items():
                if summary[key] != value:
                    raise ReportError(f"{folder}/{mode}_{corner}/summary.txt: {key} is {summary[key]}, not {value}")
            summaries[mode, corner] = summary
    setup = read_paths(folder / "func_slow", "setup", float(summaries["func", "slow"]["setup_wns"]))
    hold = read_paths(folder / "func_fast", "hold", float(summaries["func", "fast"]["hold_wns"]))
    read_points(folder / "func_slow", "setup", setup)
    read_points(folder / "func_fast", "hold", hold)

    lines = [level, "-" * len(level), ""]
    lines.append(f"Parasitics {summaries['func', 'slow']['spef']} and "
                 f"{summaries['func', 'fast']['spef']}, constraints {summaries['func', 'slow']['sdc']}.")
    lines.append("")
    lines += path_table(setup, f"worst setup paths into distinct buses, func, slow corner")
    lines.append("")
    lines += path_table(hold, f"worst hold path, func, fast corner")
    lines.append("")
    lines += place_table(setup, "where the setup paths run, func, slow corner")
    lines.append("")
    lines += place_table(hold, "where the hold path runs, func, fast corner")
    lines.append("")
    lines += bus_table(read_buses(folder / "func_slow"))
    lines.append("")
    lines += endpoint_table(read_endpoints(folder / "func_slow", float(summaries["func", "slow"]["setup_wns"])))
    lines.append("")
    rows = []
    for mode in modes:
        slow, fast = summaries[mode, "slow"], summaries[mode, "fast"]
        rows.append([mode, signed(float(slow["setup_wns"])), f"``{slow['setup_path'].split()[-1]}``",
                     signed(float(fast["hold_wns"])), f"``{fast['hold_path'].split()[-1]}``"])
    lines += mode_table(rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="tables of the worst paths of each level")
    parser.add_argument("--modes", default="func bist shift")
    parser.add_argument("--out", required=True)
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    if "func" not in modes:
        modes.insert(0, "func")
    lines = []
    try:
        for folder in arguments.levels:
            lines += level_section(folder, modes)
    except ReportError as error:
        print(f"worst paths: {error}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
