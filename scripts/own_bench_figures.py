#!/usr/bin/env python3
# Words: the sign-off bench folder, the folder of the own bench runs, and the
# package that sets PIXELS_PER_CYCLE. Fill-to-pixel time against the
# specification's 14 cycles, and cycles per block against the bound of the
# chosen P.
import glob
import os
import re
import sys

FILL_LIMIT = 14
BLOCK_CYCLES_P4 = 65

if len(sys.argv) != 4:
    sys.exit("usage: own_bench_figures.py SIGNOFF_BENCH OWN_RUNS PACKAGE")
signoff_bench, own_runs, package = sys.argv[1:]


def figures(path):
    found = {}
    for line in open(path, errors="replace"):
        match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
        if match:
            found[match.group(1)] = match.group(2)
    return found


failures = []
match = re.search(r"PIXELS_PER_CYCLE\s*=\s*(\d+)", open(package).read())
if match is None:
    sys.exit(f"BENCH FIGURES FAIL: no PIXELS_PER_CYCLE in {package}")
pixels = int(match.group(1))
bound = 256 // pixels + 1

# THROUGHPUT
# The own workload run, and the sign-off bench's where it exists.
sources = [os.path.join(own_runs, "workload.log"), os.path.join(signoff_bench, "run.test=workload.log")]
measured = 0
for source in sources:
    if not os.path.exists(source):
        continue
    block_cycles = figures(source).get("block_cycles")
    if block_cycles is None:
        failures.append(f"no FIGURE block_cycles in {source}")
        continue
    measured += 1
    value = float(block_cycles)
    verdict = "PASS" if 0 < value <= bound else "FAIL"
    print(f"block cycles {value:.1f} ({source}): {verdict} against {bound}, the bound of a whole block at "
          f"PIXELS_PER_CYCLE = {pixels} (256 / {pixels} + 1)")
    print(f"block cycles {value:.1f} against {BLOCK_CYCLES_P4 * 4 // pixels}, the specification's "
          f"{BLOCK_CYCLES_P4} at PIXELS_PER_CYCLE = 4 scaled to {pixels} (judged by sign-off as bench_block_cycles)")
    if verdict == "FAIL":
        failures.append(f"block cycles {value:.1f} over {bound}")
if measured == 0:
    failures.append(f"no workload run in {own_runs} or {signoff_bench}")

# FILL TO PIXEL
logs = sorted(glob.glob(os.path.join(own_runs, "*.log")))
worst = None
parts = 0
for log in logs:
    found = figures(log)
    # The figures are cycle counts, which a failed data comparison leaves
    # standing, so bench failures are reported and not judged here.
    bench_failures = [line.strip() for line in open(log, errors="replace") if line.startswith("BENCH FAIL")]
    if bench_failures:
        print(f"note: {log} reports {len(bench_failures)} bench failures, the first: {bench_failures[0]}")
    if "fill_to_pixel_cycles" not in found:
        failures.append(f"no FIGURE fill_to_pixel_cycles in {log}")
        continue
    if found["fill_to_pixel_cycles"] == "none":
        print(f"fill to pixel: no part waited for its fill in {log}")
        continue
    cycles = int(found["fill_to_pixel_cycles"])
    parts += int(found.get("fill_to_pixel_parts", 0))
    print(f"fill to pixel: at most {cycles} cycles over {found.get('fill_to_pixel_parts')} waiting parts ({log})")
    worst = cycles if worst is None else max(worst, cycles)
if not logs:
    failures.append(f"no own bench runs in {own_runs}")
if worst is None:
    failures.append("no part was measured from its completing beat to its first pixel")
else:
    verdict = "PASS" if worst <= FILL_LIMIT else "FAIL"
    print(f"fill to pixel {verdict}: at most {worst} cycles over {parts} parts against {FILL_LIMIT}")
    if verdict == "FAIL":
        failures.append(f"fill to pixel {worst} cycles over {FILL_LIMIT}")

for failure in failures:
    print(f"  {failure}")
print(f"BENCH FIGURES {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
