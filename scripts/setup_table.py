#!/usr/bin/env python3
"""Setup path breakdown tables"""

import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: setup_table.py REPORTS_DIR SIGNOFF_STA_TSV OUTPUT_RST")
REPORTS = Path(sys.argv[1])
SIGNOFF_FACTS = Path(sys.argv[2])
OUTPUT = Path(sys.argv[3])
PERIOD = 909.0

POINT = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
STEP = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v] )?(.+?)\s*$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack ")


def is_buffer(cell):
    return cell.startswith("BUF") or cell.startswith("HB")


def parse_path(text):
    """Split one report_checks path into its launch, data and capture parts."""
    lines = text.splitlines()
    arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    points = []
    external = None
    for line in lines[:arrival_at]:
        match = POINT.match(line)
        if match:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            points.append(dict(pin=pin, cell=cell or "", cap=float(cap) if cap else None,
                               delay=float(delay), time=float(time), output=fanout is not None))
            continue
        step = STEP.match(line)
        if step and step.group(3) == "input external delay":
            external = (len(points), float(step.group(1)))
    capture = {}
    for line in lines[arrival_at + 1:]:
        match = POINT.match(line)
        if match:
            capture["clock"] = float(match.group(5)) - PERIOD
            capture["pin"] = match.group(7)
            continue
        slack = SLACK.match(line)
        if slack:
            capture["slack"] = float(slack.group(1))
            continue
        step = STEP.match(line)
        if not step:
            continue
        name = step.group(3)
        if name == "clock uncertainty":
            capture["uncertainty"] = -float(step.group(1))
        elif name == "clock reconvergence pessimism":
            capture["crpr"] = float(step.group(1))
        elif name == "library setup time":
            capture["setup"] = -float(step.group(1))
    return points, external, capture


def read_places():
    places = {}
    for line in (REPORTS / "slow" / "places.tsv").read_text().splitlines():
        endpoint, pin, master, x, y, net, length = line.split("\t")
        places.setdefault(endpoint, {})[pin] = dict(master=master, x=float(x), y=float(y), net=net, length=float(length))
    return places


def read_macros(corner):
    macros = {}
    for line in (REPORTS / corner / "macros.tsv").read_text().splitlines():
        fields = line.split("\t")
        name = fields[0]
        left, bottom, right, top, latency = map(float, fields[1:6])
        values = fields[6:]
        macros[name] = dict(box=(left, bottom, right, top), latency=latency,
                            in_setup=(float(values[0]), values[1]), in_hold=(float(values[2]), values[3]),
                            out_setup=(float(values[4]), values[5]), out_hold=(float(values[6]), values[7]))
    return macros


def breakdown(endpoint, text, places):
    points, external, capture = parse_path(text)
    data_pins = list(places[endpoint])
    start_index = next(i for i, point in enumerate(points) if point["pin"] == data_pins[0])
    start = points[start_index]
    row = dict(endpoint=endpoint, startpoint=start["pin"], slack=capture["slack"])
    if external is not None:
        row["kind"] = "port"
        row["launch"] = points[external[0] - 1]["time"]
        row["clock_to_output"] = external[1] + start["delay"]
    else:
        row["kind"] = "macro" if places[endpoint][start["pin"]]["master"].startswith("fakeram") else "register"
        row["launch"] = points[start_index - 1]["time"]
        row["clock_to_output"] = start["delay"]
    row["capture"] = capture["clock"]
    row["skew"] = capture["clock"] - row["launch"]
    row["first_wire"] = points[start_index + 1]["delay"]
    row["first_cap"] = start["cap"]
    row["first_length"] = places[endpoint][start["pin"]]["length"]
    row["first_gate"] = points[start_index + 1]["pin"]
    levels = logic = buffers = wires = 0.0
    for point in points[start_index + 1:]:
        if not point["output"]:
            wires += point["delay"]
        elif is_buffer(point["cell"]):
            buffers += point["delay"]
        else:
            levels += 1
            logic += point["delay"]
    row.update(levels=int(levels), logic=logic, wires=wires, buffers=buffers,
               setup=capture["setup"], uncertainty=capture["uncertainty"], crpr=capture["crpr"])
    arrival = row["launch"] + row["clock_to_output"] + wires + buffers + logic
    required = PERIOD + row["capture"] - row["uncertainty"] + row["crpr"] - row["setup"]
    row["check"] = required - arrival - row["slack"]

    # Places along the path
    pins = places[endpoint]
    names = list(pins)
    row["start_xy"] = (pins[names[0]]["x"], pins[names[0]]["y"])
    row["first_xy"] = (pins[names[1]]["x"], pins[names[1]]["y"])
    row["end_xy"] = (pins[names[-1]]["x"], pins[names[-1]]["y"])
    travel = 0.0
    for driver, sink in zip(names, names[1:]):
        if pins[driver]["net"] == pins[sink]["net"]:
            travel += abs(pins[driver]["x"] - pins[sink]["x"]) + abs(pins[driver]["y"] - pins[sink]["y"])
    row["travel"] = travel
    row["direct"] = abs(row["start_xy"][0] - row["end_xy"][0]) + abs(row["start_xy"][1] - row["end_xy"][1])
    row["routed"] = sum({pins[name]["net"]: pins[name]["length"] for name in names}.values())
    return row


def short(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def bare(pin):
    return re.sub(r"\$_\w+$", "", short(pin))


def simple_table(header, rows):
    """An RST simple table; the first column may hold spaces-free text only."""
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    out = [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]
    return "\n".join(out) + "\n"


def main():
    print("setup_table: reading the slow corner's paths")
    places = read_places()
    text = (REPORTS / "slow" / "paths.txt").read_text()
    chunks = re.split(r"^endpoint (\S+)\n", text, flags=re.M)[1:]
    rows = [breakdown(endpoint, body, places) for endpoint, body in zip(chunks[::2], chunks[1::2])]

    # Compare with signoff's own slacks
    signoff = {}
    for line in SIGNOFF_FACTS.read_text().splitlines():
        fields = line.split("\t")
        if fields[:2] == ["slack", "max"] and float(fields[4]) < 0:
            signoff[fields[5]] = float(fields[4]) * 1000
    failures = 0
    if set(signoff) != {row["endpoint"] for row in rows}:
        print("setup_table: FAIL the failing endpoints differ from signoff's")
        failures += 1
    for row in rows:
        if abs(signoff.get(row["endpoint"], 1e9) - row["slack"]) > 0.06:
            print(f"setup_table: FAIL {row['endpoint']} reads {row['slack']} ps, signoff {signoff.get(row['endpoint'])}")
            failures += 1
        if abs(row["check"]) > 0.35:
            print(f"setup_table: FAIL {row['endpoint']} breakdown misses the slack by {row['check']:.1f} ps")
            failures += 1
    print(f"setup_table: {len(rows)} paths, signoff {len(signoff)} endpoints, TNS {sum(signoff.values()):.1f} ps")

    # Breakdown table
    header = ["#", "Startpoint", "Endpoint", "Slack", "Launch", "Capture", "Skew",
              "Clk-Q", "Wire 1 ps/um/fF", "Levels", "Logic", "Wire+buf", "Setup", "Unc", "CRPR"]
    body = []
    for index, row in enumerate(rows, 1):
        body.append([index, bare(row["startpoint"]), bare(row["endpoint"]),
                     f"{row['slack']:.1f}", f"{row['launch']:.1f}", f"{row['capture']:.1f}", f"{row['skew']:.1f}",
                     f"{row['clock_to_output']:.1f}",
                     f"{row['first_wire']:.1f}/{row['first_length']:.0f}/{row['first_cap']:.1f}",
                     row["levels"], f"{row['logic']:.1f}", f"{row['wires'] + row['buffers']:.1f}",
                     f"{row['setup']:.1f}", f"{row['uncertainty']:.1f}", f"{row['crpr']:.1f}"])
    breakdown_table = simple_table(header, body)

    # Places table
    holds = {}
    for corner in ("slow", "fast"):
        for line in (REPORTS / corner / "endpoint_hold.tsv").read_text().splitlines():
            endpoint, slack = line.split("\t")
            holds[(corner, endpoint)] = float(slack)
    header = ["#", "Start x,y", "First gate x,y", "Endpoint x,y", "Start-end", "Along path", "Routed",
              "Hold SS", "Hold FF"]
    body = []
    for index, row in enumerate(rows, 1):
        body.append([index, "%.1f,%.1f" % row["start_xy"], "%.1f,%.1f" % row["first_xy"], "%.1f,%.1f" % row["end_xy"],
                     f"{row['direct']:.0f}", f"{row['travel']:.0f}", f"{row['routed']:.0f}",
                     f"{holds[('slow', row['endpoint'])]:.1f}", f"{holds[('fast', row['endpoint'])]:.1f}"])
    places_table = simple_table(header, body)

    # Macro table for the startpoint macros
    slow = read_macros("slow")
    fast = read_macros("fast")
    macro_table = ""
    for name in sorted({short(row["startpoint"]) for row in rows if row["kind"] == "macro"}):
        s, f = slow[name], fast[name]
        body = [["Clock arrival at clk", f"{s['latency']:.1f}", f"{f['latency']:.1f}"]]
        for quantity, key in (("Setup out of the outputs", "out_setup"), ("Setup into the inputs", "in_setup"),
                              ("Hold into the inputs", "in_hold"), ("Hold out of the outputs", "out_hold")):
            body.append([quantity, "%.1f (%s)" % s[key], "%.1f (%s)" % f[key]])
        macro_table += f"{name}, box %.1f, %.1f to %.1f, %.1f um:\n\n" % s["box"]
        macro_table += simple_table(["Quantity (ps)", "SS", "FF"], body) + "\n"
        limit = min(s["in_setup"][0], s["out_hold"][0], f["out_hold"][0])
        print(f"setup_table: {name} needs its clock {-s['out_setup'][0]:.1f} ps earlier, and input setup and output hold"
              f" allow {limit:.1f} ps")


    out = OUTPUT
    out.write_text(breakdown_table + "\n" + places_table + "\n" + macro_table)
    print(f"setup_table: tables written to {out}")
    for row in rows:
        print(f"setup_table: {row['slack']:7.1f} {row['kind']:8s} {short(row['startpoint'])} -> {short(row['endpoint'])}"
              f" logic {row['logic']:.1f} in {row['levels']}, wire {row['wires']:.1f}, buffers {row['buffers']:.1f},"
              f" check {row['check']:+.2f}")
    if failures:
        print(f"setup_table: FAIL ({failures})")
        sys.exit(1)
    print("setup_table: PASS")


if __name__ == "__main__":
    main()
