#!/usr/bin/env python3
# Words: the block's Liberty view at one corner, the standard-cell Liberty of
# that corner, the final netlist, sign-off's timing folder of the functional
# mode at that corner, the derates SDC, the tolerance in ns, and a work folder.
#
# The view is read as the one cell of a wrapper in a timing session, with the
# drivers, loads, clocks, port budgets and derates that the block was signed
# off with. Each output's setup and hold slack there must equal sign-off's
# within the tolerance. Sign-off lists each endpoint's worst path only, so an
# input's figure there can be better than its worst; an input's slack in the
# wrapper may therefore lie below sign-off's but not above it.
import collections
import os
import re
import subprocess
import sys

TIMER = os.environ.get("TIMER", "sta")
INPUT_DRIVER = "sg13g2_buf_2"
CLOCK_DRIVER = "sg13g2_buf_8"


def fail(message):
    sys.exit(f"LIBERTY FAIL: {message}")


def interface(port):
    for pattern, name in [(r"axi_rd_", "AXI read"), (r"axi_wr_", "AXI write"), (r"apb_|irq$", "APB"),
                          (r"(tms|tdi|tdo|tdo_en)$", "JTAG"), (r"scan_", "scan"),
                          (r"(rst_n|presetn|trst_n)$", "reset")]:
        if re.match(pattern, port):
            return name
    return "other"


def main():
    if len(sys.argv) != 8:
        sys.exit("usage: check_liberty.py VIEW.lib CELLS.lib NETLIST.v SIGNOFF_TIMING_DIR DERATES.sdc TOLERANCE WORK")
    view, cells, netlist, signoff, derates, tolerance, work = sys.argv[1:]
    tolerance = float(tolerance)
    os.makedirs(work, exist_ok=True)
    for path in (view, cells, netlist, os.path.join(signoff, "sta.tsv"), os.path.join(signoff, "effective.sdc"),
                 derates):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # PORTS OF THE NETLIST
    text = open(netlist).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        fail(f"no module in {netlist}")
    top = module.group(1)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(3), re.M)
    if not declarations:
        fail(f"no port declarations in {netlist}")
    bits = {}
    for direction, width, name in declarations:
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction

    # SIGN-OFF'S FIGURES
    late = early = None
    for line in open(derates):
        found = re.match(r"\s*set_timing_derate\s+-(late|early)\s+-cell_delay\s+([\d.]+)", line)
        if found:
            if found.group(1) == "late":
                late = float(found.group(2))
            else:
                early = float(found.group(2))
    if late is None or early is None:
        fail(f"no cell derates in {derates}")

    reference = {}
    signoff_slack = collections.defaultdict(dict)
    for line in open(os.path.join(signoff, "sta.tsv")):
        field = line.rstrip("\n").split("\t")
        if field[0] == "reference":
            reference[field[2]] = float(field[3])
        elif field[0] == "slack":
            side, role, _, slack, end, start = field[1:7]
            for port, wanted in ((start, "input"), (end, "output")):
                if bits.get(port) == wanted:
                    old = signoff_slack[port].get(side)
                    signoff_slack[port][side] = float(slack) if old is None else min(old, float(slack))
    if not reference or not signoff_slack:
        fail(f"{signoff}/sta.tsv holds no reference arrivals or no port slacks")

    # The reference arrivals are the mean of early and late; the budgets count
    # from the late one in setup and from the early one in hold.
    clocks = []
    delays = []
    delayed = set()
    for line in open(os.path.join(signoff, "effective.sdc")):
        if line.startswith("create_clock") or line.startswith("set_clock_uncertainty"):
            clocks.append(line.strip())
            continue
        found = re.match(r"set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks \{(\w+)\}\]\s+-(min|max)"
                         r"\s+-add_delay(?:\s+-reference_pin\s+\[get_pins \{(.+?)\}\])?\s+\[get_ports \{(.+?)\}\]",
                         line)
        if found:
            kind, value, clock, side, pin, port = found.groups()
            mean = 0.0
            if pin:
                if pin not in reference:
                    fail(f"no arrival for the reference pin {pin} in {signoff}/sta.tsv")
                mean = reference[pin]
            arrival = mean * (late if side == "max" else early) * 2 / (late + early)
            value = float(value) + arrival if kind == "input" else float(value) - arrival
            delayed.add(port)
            delays.append(f"set_{kind}_delay {value:.6f} -clock {clock} -{side} -add_delay [get_ports {{{port}}}]")
        elif line.startswith("set_input_delay") or line.startswith("set_output_delay"):
            fail(f"unparsed line of {signoff}/effective.sdc: {line.strip()}")
    if not clocks or not delays:
        fail(f"{signoff}/effective.sdc holds no clocks or no port delays")

    # WRAPPER
    names = [name for _, _, name in declarations]
    with open(os.path.join(work, "wrapper.v"), "w") as out:
        out.write(f"module wrapper ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width or ''}{name};\n")
        out.write(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    clock_ports = [re.search(r"\[get_ports \{(\w+)\}\]", line).group(1) for line in clocks
                   if line.startswith("create_clock")]
    inputs = [port for port, direction in bits.items() if direction == "input" and port not in clock_ports]
    outputs = [port for port, direction in bits.items() if direction == "output"]
    with open(os.path.join(work, "wrapper.sdc"), "w") as out:
        out.write("\n".join(clocks) + "\n")
        out.write(f"set_propagated_clock [all_clocks]\n")
        out.write(f"set_driving_cell -lib_cell {CLOCK_DRIVER} -pin X [get_ports {{{' '.join(clock_ports)}}}]\n")
        out.write(f"set_driving_cell -lib_cell {INPUT_DRIVER} -pin X [get_ports {{{' '.join(inputs)}}}]\n")
        out.write(f"set_load 0.030 [get_ports {{{' '.join(outputs)}}}]\n")
        out.write("\n".join(delays) + "\n")
        out.write(f"source {os.path.abspath(derates)}\n")

    script = os.path.join(work, "wrapper.tcl")
    figures = os.path.join(work, "slacks.txt")
    with open(script, "w") as out:
        out.write(f"read_liberty {cells}\nread_liberty {view}\n")
        out.write(f"read_verilog {work}/wrapper.v\nlink_design wrapper\nread_sdc {work}/wrapper.sdc\n")
        out.write("set view [get_lib_cells */" + top + "]\n")
        out.write("if {[llength $view] != 1} { error \"the view has no cell " + top + "\" }\n")
        out.write(f"set out [open {figures} w]\n")
        out.write("foreach pin [get_lib_pins -of_objects $view] { puts $out \"pin [get_full_name $pin] [get_property $pin direction]\" }\n")
        out.write("foreach port [get_ports *] {\n"
                  "  set name [get_full_name $port]\n"
                  "  set at [expr {[get_property $port direction] eq \"input\" ? [get_pins u_block/$name] : $port}]\n"
                  "  puts $out \"slack $name [get_property $at slack_max] [get_property $at slack_min]\"\n"
                  "}\nclose $out\n")
    log = os.path.join(work, "wrapper.log")
    with open(log, "w") as out:
        status = subprocess.run([TIMER, "-exit", "-no_init", "-threads", "1", script], stdout=out,
                                stderr=subprocess.STDOUT).returncode
    messages = open(log).read()
    bad = [line for line in messages.splitlines() if re.search(r"\[(ERROR|WARNING) (STA|ORD|ODB)-\d+\]|^Error", line)]
    if status != 0 or bad or not os.path.isfile(figures):
        print("\n".join(bad[:10]))
        fail(f"the timing session on the view ended with status {status} and {len(bad)} messages ({log})")

    view_pins = set()
    wrapper_slack = {}
    for line in open(figures):
        field = line.split()
        if field[0] == "pin":
            if field[2] not in ("power", "ground"):
                view_pins.add(field[1].split("/")[-1])
        else:
            values = []
            for value in field[2:4]:
                try:
                    values.append(float(value))
                except ValueError:
                    values.append(None)
            wrapper_slack[field[1]] = dict(zip(("max", "min"), values))
    names_in_view = {re.sub(r"\[\d+\]$", "", pin) for pin in view_pins}
    lost = sorted({re.sub(r"\[\d+\]$", "", port) for port in bits} - names_in_view)
    extra = sorted(names_in_view - {re.sub(r"\[\d+\]$", "", port) for port in bits})
    if lost or extra:
        fail(f"the view's pins and the netlist's ports differ: not in the view {lost[:5]}, not in the netlist {extra[:5]}")

    # COMPARISON
    rows = collections.defaultdict(lambda: {"max": [], "min": []})
    errors = []
    no_arc = []
    below = []
    unclocked = sorted(port for port in signoff_slack if port not in delayed)
    for port, sides in sorted(signoff_slack.items()):
        if port in unclocked:
            continue
        for side, reference_slack in sides.items():
            model = wrapper_slack.get(port, {}).get(side)
            if model is None or abs(model) > 1e20:
                no_arc.append(f"{port} {'setup' if side == 'max' else 'hold'}")
                continue
            difference = model - reference_slack
            rows[(interface(port), bits.get(port))][side].append((abs(difference), difference, port, reference_slack, model))
            if bits.get(port) == "input" and difference < -tolerance:
                below.append(port)
            elif abs(difference) > tolerance:
                errors.append(f"{port} {'setup' if side == 'max' else 'hold'}: sign-off {reference_slack:.3f} ns, "
                              f"view {model:.3f} ns, {difference:+.3f} ns")
    print(f"{'interface':10} {'ports':7} {'check':5} {'count':>5} {'largest difference, view - sign-off':>36}  port")
    for (name, direction), sides in sorted(rows.items()):
        for side in ("max", "min"):
            if sides[side]:
                worst = max(sides[side])
                print(f"{name:10} {direction:7} {'setup' if side == 'max' else 'hold':5} {len(sides[side]):5d} "
                      f"{worst[1]:+36.3f}  {worst[2]} (sign-off {worst[3]:.3f}, view {worst[4]:.3f})")
    for error in errors[:20]:
        print(error)
    if unclocked:
        print(f"not compared: {', '.join(unclocked)}, which have no port delay at sign-off (only a path bound), "
              f"so the view has no arc for them")
    if below:
        print(f"{len(below)} input checks lie more than {tolerance} ns below sign-off's listed path "
              f"(first {', '.join(sorted(set(below))[:4])}); sign-off lists another start for the worst endpoint")
    if no_arc:
        errors.append(f"{len(no_arc)} port checks that sign-off times have no arc in the view: {', '.join(no_arc[:6])}")
        print(errors[-1])
    compared = sum(len(sides["max"]) + len(sides["min"]) for sides in rows.values())
    if errors:
        fail(f"{view}: {len(errors)} of {compared + len(no_arc)} port checks differ from sign-off by more than "
             f"{tolerance} ns or are missing")
    print(f"LIBERTY PASS: {view} read and linked in a wrapper; {compared} port checks within {tolerance} ns of sign-off")


if __name__ == "__main__":
    main()
