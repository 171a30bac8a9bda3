#!/usr/bin/env python3
# Words: write or check, the TAP's RTL, the top's RTL, then the table to write
# or the specification to check.
import re
import sys

SECTION = "TAP instructions"


def fail(message):
    sys.exit(f"TAP TABLE FAIL: {message}")


def find(pattern, text, what, flags=0):
    found = re.search(pattern, text, flags)
    if not found:
        fail(f"cannot find {what} in the RTL")
    return found


def width(text, name, what):
    found = find(rf"logic\s*\[(\d+):0\]\s*{name}\b", text, what)
    return int(found.group(1)) + 1


def bits(literal):
    size, base, digits = re.fullmatch(r"(\d+)'([bhd])(\w+)", literal).groups()
    value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
    return int(size), value


# READING THE RTL
def read_rtl(tap_path, top_path):
    tap = open(tap_path).read()
    top = open(top_path).read()

    ir_length = width(tap, "instruction", "the instruction register")
    capture_size, capture = bits(find(r"localparam\s+logic\s*\[\d+:0\]\s*IR_CAPTURE\s*=\s*(\S+?);", tap,
                                      "the IR capture value").group(1))
    if capture_size != ir_length:
        fail(f"the IR capture value has {capture_size} bits, the IR {ir_length}")

    codes = {}
    for name, literal in re.findall(r"localparam\s+logic\s*\[\d+:0\]\s*INSTR_(\w+)\s*=\s*(\S+?);", tap):
        size, value = bits(literal)
        if size != ir_length:
            fail(f"instruction {name} has {size} bits, the IR {ir_length}")
        codes[name] = value
    if not codes:
        fail("no instruction codes (localparam INSTR_*) in the RTL")
    all_ones = (1 << ir_length) - 1
    if all_ones in codes.values():
        fail("the all-ones code is given to an instruction other than BYPASS")

    # Data registers: each select_X names its instructions, and BYPASS takes the rest.
    selected = dict(re.findall(r"assign\s+select_(\w+)\s*=\s*instruction\s*==\s*INSTR_(\w+)\s*;", tap))
    bypass_rule = find(r"assign\s+select_bypass\s*=\s*([^;]+);", tap, "the BYPASS selection").group(1)
    others = set(re.findall(r"!\s*select_(\w+)", bypass_rule))
    if others != set(selected):
        fail(f"BYPASS is selected by {bypass_rule.strip()}, the other registers are {sorted(selected)}")

    shift = find(r"state\s*==\s*SHIFT_DR\)\s*begin(.*?)\n\s*end\s*\n\s*end", tap, "the Shift-DR step", re.S).group(1)
    full = int(find(r"dr_shift_next\s*=\s*\{tdi,\s*dr_shift\[(\d+):1\]\}", shift, "the default shift").group(1)) + 1
    entry = {name: int(bit) + 1 for name, bit in
             re.findall(r"if\s*\(select_(\w+)\)\s*begin\s*dr_shift_next\[(\d+)\]\s*=\s*tdi;", shift)}
    if "bypass" not in entry:
        fail("TDI's entry into the BYPASS register is not found")
    lengths = {register: entry.get(register, full) for register in list(selected) + ["bypass"]}

    capture_step = find(r"state\s*==\s*CAPTURE_DR\)\s*begin(.*?)end\s+else\s+if\s*\(state\s*==\s*SHIFT_DR",
                        tap, "the Capture-DR step", re.S).group(1)
    captured = {}
    for register, value in re.findall(r"select_(\w+)\)\s*begin\s*dr_shift_next\s*=\s*([^;]+);", capture_step):
        captured[register] = value.strip()

    # Outputs that follow the current instruction
    outputs = {}
    for signal, name in re.findall(r"(\w+)\s*<=\s*instruction_next\s*==\s*INSTR_(\w+)\s*;", tap):
        outputs.setdefault(name, []).append(signal)
    after_reset = find(r"state\s*==\s*TEST_LOGIC_RESET\)\s*begin\s*instruction_next\s*=\s*INSTR_(\w+)\s*;", tap,
                       "the instruction loaded in Test-Logic-Reset").group(1)

    idcode_width = int(find(r"parameter\s+logic\s*\[(\d+):0\]\s*IDCODE\s*=", top, "the IDCODE parameter").group(1)) + 1
    idcode_size, idcode = bits(find(r"parameter\s+logic\s*\[\d+:0\]\s*IDCODE\s*=\s*(\S+?)\s*$", top,
                                    "the IDCODE value", re.M).group(1))
    find(r"jtag_tap\s*#\s*\(\s*\.IDCODE\s*\(\s*IDCODE\s*\)", top, "the IDCODE parameter passed to the TAP")
    if captured.get("idcode") != "IDCODE":
        fail(f"the IDCODE register captures {captured.get('idcode')}, not the parameter IDCODE")
    if idcode_size != idcode_width or lengths["idcode"] != idcode_width:
        fail(f"IDCODE is {idcode_size} bits, its parameter {idcode_width}, its register {lengths['idcode']}")
    if not idcode & 1:
        fail(f"IDCODE 0x{idcode:08x} has bit 0 low; IEEE 1149.1 fixes it at 1")

    return {"ir_length": ir_length, "capture": capture, "codes": codes, "selected": selected,
            "lengths": lengths, "captured": captured, "outputs": outputs, "after_reset": after_reset,
            "idcode": idcode, "text": tap}


# THE TABLES
def register_name(register):
    return {"idcode": "IDCODE", "bypass": "BYPASS", "status": "MBIST status"}.get(register, register)


def capture_text(expression, tap):
    fields = [field.strip() for field in expression.strip("{}").split(",")]
    fields = [field for field in fields if not re.fullmatch(r"\d+'[bdh]0+", field)]
    named = []
    for field in fields:
        declared = re.search(rf"logic\s*\[(\d+):0\]\s*{field}\s*;", tap)
        named.append(f"{field}[{declared.group(1)}:0]" if declared else field)
    text = "{" + ", ".join(f"``{field}``" for field in named) + "}"
    return f"captures {text}, ``{fields[-1]}`` in bit 0"


def instruction_rows(rtl):
    rows = []
    register_of = {name: register for register, name in rtl["selected"].items()}
    ir = rtl["ir_length"]
    for name, code in sorted(rtl["codes"].items(), key=lambda item: item[1]):
        register = register_of.get(name, "bypass")
        actions = []
        if name == rtl["after_reset"]:
            actions.append("current after Test-Logic-Reset")
        if register in rtl["captured"] and register != "idcode":
            actions.append(capture_text(rtl["captured"][register], rtl["text"]))
        if register == "idcode":
            actions.append("captures the IDCODE value")
        for signal in rtl["outputs"].get(name, []):
            actions.append(f"``{signal}`` is 1 while this is the current instruction")
        rows.append([name, format(code, f"0{ir}b"), register_name(register), str(rtl["lengths"][register]),
                     "; ".join(actions)])
    rows.append(["BYPASS", "1" * ir, "BYPASS", str(rtl["lengths"]["bypass"]), "also every code not listed"])
    return rows


def idcode_rows(idcode):
    fields = [("version", 31, 28), ("part number", 27, 12), ("manufacturer", 11, 1), ("fixed", 0, 0)]
    rows = []
    for name, high, low in fields:
        value = (idcode >> low) & ((1 << (high - low + 1)) - 1)
        digits = (high - low + 4) // 4
        text = "1" if name == "fixed" else f"0x{value:0{digits}x}"
        rows.append([name, f"{high}:{low}" if high != low else str(high), text])
    rows.append(["whole", "31:0", f"0x{idcode:08x}"])
    return rows


def render(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


INSTRUCTION_HEADER = ["instruction", "code", "data register", "length", "action"]
IDCODE_HEADER = ["IDCODE field", "bits", "value"]


def sentence(rtl):
    return (f"The IR is {rtl['ir_length']} bits long and captures "
            f"``{format(rtl['capture'], '0' + str(rtl['ir_length']) + 'b')}``. Codes are shifted in least "
            f"significant bit first.")


def tables(rtl):
    return [render(INSTRUCTION_HEADER, instruction_rows(rtl)), render(IDCODE_HEADER, idcode_rows(rtl["idcode"]))]


# READING A DOCUMENT'S TABLES
def parse_tables(text):
    found = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)+", lines[index].strip()):
            index += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[index])]
        rows = []
        rules = 1
        index += 1
        while index < len(lines) and rules < 3:
            line = lines[index]
            if re.fullmatch(r"=+( +=+)+", line.strip()):
                rules += 1
            elif line.strip():
                cells = [line[start:(spans[column + 1][0] if column + 1 < len(spans) else len(line))].strip()
                         for column, (start, _) in enumerate(spans)]
                if rows and not cells[0]:
                    rows[-1] = [" ".join(filter(None, [old, new])) for old, new in zip(rows[-1], cells)]
                else:
                    rows.append(cells)
            index += 1
        found.append(rows)
    return found


def section(text, title):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.strip() == title and index + 1 < len(lines) and re.fullmatch(r"[~=\-^]+", lines[index + 1].strip()):
            underline = lines[index + 1].strip()[0]
            end = len(lines)
            for later in range(index + 2, len(lines) - 1):
                if lines[later].strip() and re.fullmatch(r"[~=\-^]+", lines[later + 1].strip()) \
                        and len(lines[later + 1].strip()) >= len(lines[later].strip()):
                    end = later
                    break
            return "\n".join(lines[index + 2:end])
    fail(f"the document has no section {title}")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("write", "check"):
        sys.exit("usage: tap_table.py write|check TAP.sv TOP.sv FILE.rst")
    action, tap_path, top_path, path = sys.argv[1:]
    rtl = read_rtl(tap_path, top_path)
    expected = tables(rtl)

    if action == "write":
        with open(path, "w") as out:
            out.write("TAP instructions of svc_top\n===========================\n\n")
            out.write(f"Written by scripts/tap_table.py from {tap_path} and {top_path}.\n\n")
            out.write(sentence(rtl) + "\n\n" + expected[0] + "\n\n" + expected[1] + "\n")
        print(f"TAP table: {len(rtl['codes']) + 1} instructions, IDCODE 0x{rtl['idcode']:08x}, written to {path}")
        return

    text = section(open(path).read(), SECTION)
    errors = []
    if " ".join(sentence(rtl).split()) not in " ".join(text.split()):
        errors.append(f"the sentence '{sentence(rtl)}' is missing")
    documented = parse_tables(text)
    for table in expected:
        rows = parse_tables(table)[0]
        match = [candidate for candidate in documented if candidate and candidate[0] == rows[0]]
        if not match:
            errors.append(f"no table with the columns {', '.join(rows[0])}")
            continue
        have = match[0]
        for row in rows[1:]:
            if row not in have[1:]:
                twin = next((other for other in have[1:] if other[0] == row[0]), None)
                errors.append(f"{row[0]}: the RTL gives {' | '.join(row[1:])}"
                              + (f", the document {' | '.join(twin[1:])}" if twin else ", the document has no row"))
        for row in have[1:]:
            if row[0] not in [other[0] for other in rows[1:]]:
                errors.append(f"{row[0]}: the document has a row that the RTL does not define")
    for error in errors:
        print(error)
    if errors:
        fail(f"section {SECTION} of {path} differs from the RTL in {len(errors)} places")
    print(f"TAP TABLE PASS: section {SECTION} of {path} equals the RTL's table "
          f"({len(rtl['codes']) + 1} instructions, IDCODE 0x{rtl['idcode']:08x})")


if __name__ == "__main__":
    main()
