"""Hold endpoints of the top by class, from hold_classes.tcl's files.

usage: hold_classes.py DERATE_EARLY DERATE_LATE MARGIN_PS SS_PREFIX FF_PREFIX

Prints one table a corner: the endpoints of each class, those under the
repair margin, the hold buffers that feed them, the mean launch and capture
clock arrivals, the common part of the clock paths and how the hold
requirement splits into on-chip variation on the uncommon part, uncertainty
and the cells' own hold time.
"""

import json
import re
import sys

CLASSES = [
    ("s_axis into entry", lambda start, end: end.startswith("u_ingress.entry[") and start.startswith("s_axis")),
    ("skid", lambda start, end: end.startswith("u_ingress.skid")),
    ("ingress, other", lambda start, end: end.startswith("u_ingress.")),
    ("slice outputs into drain spine", lambda start, end: "u_drain_spine" in end and "u_slice/" in start),
    ("drain spine, other", lambda start, end: "u_drain_spine" in end),
    ("normalizers", lambda start, end: "u_normalizer" in end),
    ("egress primary", lambda start, end: end.startswith("u_egress.primary")),
    ("slice inputs", lambda start, end: "u_slice/" in end),
    ("rest", lambda start, end: True),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "rest"


def read_endpoints(path):
    """endpoint -> slack (ps) from report_checks -format end"""
    slacks = {}
    for line in open(path):
        match = re.match(r"^(\S+) \(.*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$", line.strip())
        if match:
            slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        sys.exit(f"no endpoint in {path}")
    return slacks


def read_paths(path):
    # the timer's warnings can come ahead of the report in the same file
    with open(path) as handle:
        text = handle.read()
    return json.loads(text[text.index("{"):])["checks"]


def read_buffers(path):
    buffers = []
    for line in open(path):
        name, master, loads = (line.rstrip("\n").split("\t") + [""])[:3]
        buffers.append((name, master, loads.split()))
    return buffers


def summarise(prefix, early, late, margin):
    slacks = read_endpoints(prefix + ".endpoints.txt")
    paths = read_paths(prefix + ".paths.json")
    buffers = read_buffers(prefix + ".buffers.tsv")
    starts = {}
    rows = {name: {"endpoints": 0, "under": 0, "buffers": 0, "paths": []} for name, _ in CLASSES}
    for check in paths:
        starts[check["endpoint"]] = check["startpoint"]
    for endpoint, slack in slacks.items():
        name = classify(starts.get(endpoint, ""), endpoint)
        rows[name]["endpoints"] += 1
        if slack < margin:
            rows[name]["under"] += 1
    # a repair buffer counts for the class of the worst path that it is on
    owner = {}
    for check in sorted(paths, key=lambda check: check["slack"]):
        name = classify(check["startpoint"], check["endpoint"])
        for point in check["source_path"]:
            instance = point.get("instance", "")
            if re.match(r"^(hold[0-9]+|eco_hold_)", instance):
                owner.setdefault(instance, name)
    for name in owner.values():
        rows[name]["buffers"] += 1
    elsewhere = len(buffers) - len(owner)
    for check in paths:
        source = check["source_path"]
        target = check["target_clock_path"]
        start = check["startpoint"]
        # a register launches at its clock pin, a port at its input delay
        launch_clock = check.get("source_clock_path") or source[:1]
        launch = launch_clock[-1]["arrival"]
        capture = target[-1]["arrival"] if target else 0.0
        # the report gives the reconvergence credit as a negative number
        crpr = -check["crpr"]
        hold_time = check["margin"]
        uncertainty = check["required_time"] - capture - hold_time + crpr
        ocv = (capture - capture / late) + (launch / early - launch) - crpr
        on_path = sum(1 for point in source if re.match(r"^(hold[0-9]+|eco_hold_)", point.get("instance", "")) and point["pin"].endswith("/Y"))
        rows[classify(start, check["endpoint"])]["paths"].append(
            (launch * 1e12, capture * 1e12, crpr / (late - early) * 1e12, ocv * 1e12,
             uncertainty * 1e12, hold_time * 1e12, on_path, check["slack"] * 1e12))
    print(f"{'class':32} {'endp':>6} {'<marg':>6} {'bufs':>6} {'paths':>6} {'launch':>7} {'capture':>7} "
          f"{'common':>7} {'ocv':>6} {'unc':>5} {'hold':>5} {'on path':>7} {'worst':>7}")
    for name, _ in CLASSES:
        row = rows[name]
        paths = row["paths"]
        means = [sum(values) / len(paths) for values in zip(*paths)] if paths else [0.0] * 8
        worst = min((path[7] for path in paths), default=0.0)
        print(f"{name:32} {row['endpoints']:6d} {row['under']:6d} {row['buffers']:6d} {len(paths):6d} "
              f"{means[0]:7.1f} {means[1]:7.1f} {means[2]:7.1f} {means[3]:6.1f} {means[4]:5.1f} {means[5]:5.1f} "
              f"{means[6]:7.2f} {worst:7.1f}")
    print(f"{'all':32} {sum(r['endpoints'] for r in rows.values()):6d} {sum(r['under'] for r in rows.values()):6d} "
          f"{len(buffers):6d} {sum(len(r['paths']) for r in rows.values()):6d}")
    print(f"repair buffers on no listed path: {elsewhere}")


def main():
    early, late, margin = float(sys.argv[1]), float(sys.argv[2]), float(sys.argv[3])
    for corner, prefix in zip(("SS", "FF"), sys.argv[4:6]):
        print(f"corner {corner}")
        summarise(prefix, early, late, margin)
        print()


if __name__ == "__main__":
    main()
