# Hand-off timing table

import json
import math
import os
import sys

MAX_KINDS = {"setup", "latch setup", "output setup", "recovery"}
MIN_KINDS = {"hold", "output hold", "removal"}
ROW_KINDS = {
    "call", "cell", "cell_arc", "clock", "derived", "diode", "end", "loaded", "macro_pin",
    "nearest", "origin", "port", "reference", "register", "sdc", "sink", "slack", "width", "worst",
}
ITEM_SIDES = {
    "setup": "max", "output_setup": "max", "recovery": "max",
    "hold": "min", "output_hold": "min", "removal": "min",
}
IGNORED_ITEMS = {"pulse_width"}
CORNER_ORDER = ["slow", "typ", "fast"]


# Stop on a fault in the reports
def fail(message):
    print(f"timing_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Read the scenes and verdicts of the slack check
def read_report(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON ({error})")
    try:
        items = report["checks"]["slack"]["items"]
        database = [name for name in report["inputs"] if name.endswith(".odb")]
    except (KeyError, TypeError):
        fail(f"{path} has no slack check or no inputs")
    if len(database) != 1:
        fail(f"{path} names {len(database)} databases, not one")

    scenes = {}
    for item in items:
        parts = item["name"].split("/")
        if len(parts) != 3:
            fail(f"unparsed slack item {item['name']}")
        kind, mode, corner = parts
        if kind in IGNORED_ITEMS:
            continue
        if kind not in ITEM_SIDES:
            fail(f"unknown slack item {item['name']}")
        verdicts = scenes.setdefault((mode, corner), {"max": set(), "min": set()})
        verdicts[ITEM_SIDES[kind]].add(item["status"])
    if not scenes:
        fail(f"{path} lists no timing scene")
    return database[0], scenes


# Sum the slack rows of one scene
def read_scene(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    sides = {side: {"worst": None, "tns": 0.0, "failing": set(), "count": 0} for side in ("max", "min")}
    stated_worst = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if ended:
                fail(f"{where} follows the end row")
            if fields[0] not in ROW_KINDS:
                fail(f"{where} unparsed row kind {fields[0]!r}")

            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in sides:
                    fail(f"{where} unparsed worst row")
                stated_worst[fields[1]] = parse_slack(fields[2], where)
            elif fields[0] == "slack":
                if len(fields) != 7:
                    fail(f"{where} slack row has {len(fields)} fields, not 7")
                side, kind, port_flag, value, endpoint, startpoint = fields[1:]
                known = {"max": MAX_KINDS, "min": MIN_KINDS}.get(side)
                if known is None or kind not in known:
                    fail(f"{where} unknown check {side} {kind!r}")
                if port_flag not in ("0", "1") or not endpoint or not startpoint:
                    fail(f"{where} unparsed slack row")
                slack = parse_slack(value, where)
                totals = sides[side]
                totals["count"] += 1
                if totals["worst"] is None or slack < totals["worst"][0]:
                    totals["worst"] = (slack, kind, startpoint, endpoint)
                if slack < 0:
                    totals["tns"] += slack
                    totals["failing"].add(endpoint)
    if not ended:
        fail(f"{path} has no end row, so it is cut short")

    # Hold the sums to the file's own worst slack
    for side, totals in sides.items():
        if totals["worst"] is None:
            fail(f"{path} has no {side} slack rows")
        if side not in stated_worst:
            fail(f"{path} has no worst {side} row")
        if abs(totals["worst"][0] - stated_worst[side]) > 1e-6:
            fail(f"{path} worst {side} slack {totals['worst'][0]} differs from its worst row {stated_worst[side]}")
    return sides


# Read one slack figure
def parse_slack(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where} unparsed slack {text!r}")
    if not math.isfinite(value):
        fail(f"{where} slack {text!r} is not a number")
    return value


# Rank a corner by its name
def corner_rank(corner):
    for rank, prefix in enumerate(CORNER_ORDER):
        if corner.startswith(prefix):
            return rank
    return len(CORNER_ORDER)


# Indent a table cell
def cell(text):
    return f"     - {text}"


def main():
    signoff_out = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/freesia_tm"
    report_path = os.path.join(signoff_out, "report.json")
    print(f"timing_table: reading {report_path}", file=sys.stderr)
    database, scenes = read_report(report_path)

    # Keep the modes in sign-off's order, slow corners first
    modes = []
    for mode, _ in scenes:
        if mode not in modes:
            modes.append(mode)
    order = sorted(scenes, key=lambda scene: (modes.index(scene[0]), corner_rank(scene[1])))

    rows = []
    for mode, corner in order:
        path = os.path.join(signoff_out, "timing", mode, corner, "sta.tsv")
        print(f"timing_table: reading {path}", file=sys.stderr)
        sides = read_scene(path)
        for side, check in (("max", "Setup"), ("min", "Hold")):
            totals = sides[side]
            slack, kind, startpoint, endpoint = totals["worst"]
            verdicts = scenes[(mode, corner)][side]
            if "fail" in verdicts:
                verdict = "fail"
            elif verdicts == {"pass"}:
                verdict = "pass"
            else:
                verdict = "/".join(sorted(verdicts))
            rows.append([
                f"``{mode}``",
                f"``{corner}``",
                check,
                f"{slack:+.3f}",
                f"{totals['tns']:.3f}",
                f"{len(totals['failing']):,} of {totals['count']:,}",
                verdict,
                f"``{startpoint}`` to ``{endpoint}`` ({kind})",
            ])

    # Print the table
    print(f".. list-table:: Timing of {database} by mode and corner")
    print("   :header-rows: 1")
    print("   :widths: 9 14 7 8 9 12 7 34")
    print()
    header = ["Mode", "Corner", "Check", "WNS (ns)", "TNS (ns)", "Failing endpoints", "Sign-off", "Worst path"]
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for text in row[1:]:
            print(cell(text))
    print(f"timing_table: {len(rows)} rows from {len(order)} scenes", file=sys.stderr)


main()
