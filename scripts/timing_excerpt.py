#!/usr/bin/env python3
# Words: a sign-off output folder and the file to write. The ten worst setup
# paths at the slow corner and the ten worst hold paths at the fast corner
# over all modes, from sign-off's path reports, with the clock arrivals at
# both ends, the data path's delay and its slowest stage.
import glob
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: timing_excerpt.py SIGNOFF_OUT EXCERPT")
out, excerpt = sys.argv[1:]


def paths(report):
    text = open(report).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"timing_excerpt: no path in {report}")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (.+)", block).group(1).strip()
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if slack is None:
            sys.exit(f"timing_excerpt: a path without slack in {report}")
        launch = capture = None
        arrival = None
        edge = 0.0
        worst_stage = (0.0, "")
        half = "launch"
        for line in block.splitlines():
            if "data arrival time" in line and arrival is None:
                arrival = float(line.split()[0])
                half = "capture"
                continue
            edge_match = re.match(r"\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", line)
            if edge_match and half == "capture":
                edge = float(edge_match.group(2))
                continue
            match = re.match(r"\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if not match:
                continue
            delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
            if pin.endswith(("/CLK", "/A_CLK", "/A_BIST_CLK", "/GATE_N")):
                if half == "launch" and launch is None:
                    launch = time
                elif half == "capture" and capture is None:
                    capture = time - edge
            elif half == "launch" and launch is not None and delay > worst_stage[0]:
                worst_stage = (delay, f"{pin} ({cell})")
        yield {
            "slack": float(slack.group(1)), "start": start, "end": end, "group": group,
            "launch": launch, "capture": capture, "arrival": arrival, "stage": worst_stage,
        }


def table(kind, corner_glob):
    found = {}
    reports = sorted(glob.glob(os.path.join(out, "timing", "*", corner_glob, f"{kind}.rpt")))
    if not reports:
        sys.exit(f"timing_excerpt: no {kind} reports under {out}/timing")
    for report in reports:
        mode = report.split(os.sep)[-3]
        for path in paths(report):
            key = (path["start"], path["end"])
            if key not in found or path["slack"] < found[key]["slack"]:
                path["mode"] = mode
                found[key] = path
    rows = sorted(found.values(), key=lambda path: path["slack"])[:10]
    lines = []
    for number, path in enumerate(rows, 1):
        clock = "-"
        if path["launch"] is not None and path["capture"] is not None:
            clock = f"clock at launch {path['launch']:.3f}, at capture {path['capture']:.3f}"
        data = "-"
        if path["launch"] is not None and path["arrival"] is not None:
            data = f"data {path['arrival'] - path['launch']:.3f}"
        lines.append(f"{number:2d}. {path['slack']:+.4f} ns  {path['mode']}, group {path['group']}")
        lines.append(f"    from {path['start']}")
        lines.append(f"    to   {path['end']}")
        lines.append(f"    {clock}; {data}; slowest stage {path['stage'][0]:.3f} at {path['stage'][1]}")
    return lines


text = [f"Written by scripts/timing_excerpt.py from the path reports of {out}.", "",
        "Ten worst setup paths, slow corner, all modes:", ""]
text += table("setup", "slow_*")
text += ["", "Ten worst hold paths, fast corner, all modes:", ""]
text += table("hold", "fast_*")
open(excerpt, "w").write("\n".join(text) + "\n")
print("\n".join(text))
