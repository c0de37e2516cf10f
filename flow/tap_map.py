#!/usr/bin/env python3
import argparse
import re
import sys


def simple_tables(text):
    lines = text.splitlines()
    border = re.compile(r"^=+( +=+)+$")
    tables = []
    row = 0
    while row < len(lines):
        if not border.match(lines[row]):
            row += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[row])]

        def cells(line):
            parts = []
            for number, (start, _) in enumerate(spans):
                end = spans[number + 1][0] if number + 1 < len(spans) else None
                parts.append(line[start:end].strip() if end else line[start:].strip())
            return parts

        header = cells(lines[row + 1])
        if not border.match(lines[row + 2]):
            raise SystemExit(f"table at line {row + 1}: no border under the header")
        body = []
        row += 3
        while not border.match(lines[row]):
            if lines[row].strip():
                parts = cells(lines[row])
                if parts[0] or not body:
                    body.append(parts)
                else:
                    body[-1] = [f"{old} {new}".strip() for old, new in zip(body[-1], parts)]
            row += 1
        tables.append((header, body))
        row += 1
    return tables


def table(tables, header):
    found = [body for head, body in tables if head == header]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} tables with the columns {', '.join(header)}")
    return found[0]


def verilog_number(text):
    match = re.fullmatch(r"(\d+)'([bhd])([0-9A-Fa-f_]+)", text.replace("`", "").strip())
    if not match:
        raise SystemExit(f"not a Verilog number: {text}")
    width, base, digits = match.groups()
    return int(width), int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])


def plain(text):
    return text.replace("``", "")


def field_range(bits):
    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", plain(bits))
    if not match:
        raise SystemExit(f"not a bit range: {bits}")
    high = int(match.group(1))
    return high, int(match.group(2) or high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chapter")
    parser.add_argument("rtl")
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()
    text = open(arguments.chapter).read()
    rtl = open(arguments.rtl).read()
    tables = simple_tables(text)
    problems = []

    # a parameter counts with its default, and a concatenation with its parts
    def constant(name):
        match = re.search(rf"\b(?:localparam|parameter)\s+(?:\[[^\]]*\]\s*)?{name}\s*=\s*(\{{[^}}]*\}}|[^;,\n]+)", rtl)
        if not match:
            raise SystemExit(f"no localparam or parameter {name} in {arguments.rtl}")
        value = match.group(1).strip()
        parts = re.fullmatch(r"\{(.*)\}", value)
        if not parts:
            return verilog_number(value)
        width = number = 0
        for part in parts.group(1).split(","):
            part_width, part_number = verilog_number(part) if "'" in part else constant(part.strip())
            width += part_width
            number = number << part_width | part_number
        return width, number

    def localparam(name):
        return constant(name)[1]

    # instructions
    instructions = table(tables, ["code", "register", "length"])
    lengths = {}
    for code, register, length in instructions:
        lengths[register] = int(length)
        if register != "BYPASS" and verilog_number(code)[1] != localparam(register):
            problems.append(f"{register} is {code} in the chapter, not as in the RTL")

    # IDCODE
    idcode_text = re.search(r"IDCODE is read only and captures (\d+'h[0-9A-Fa-f]+)", text)
    if not idcode_text:
        raise SystemExit("the chapter gives no IDCODE value")
    idcode = verilog_number(idcode_text.group(1))[1]
    idcode_fields = table(tables, ["bits", "field", "value"])
    composed = 0
    for bits, field, value in idcode_fields:
        high, low = field_range(bits)
        width, number = verilog_number(value) if "'" in value else (high - low + 1, int(value))
        if width != high - low + 1:
            problems.append(f"IDCODE {field} is {width} bits wide, not {high - low + 1}")
        composed |= number << low
    if composed != idcode:
        problems.append(f"IDCODE fields make 32'h{composed:08X}, not 32'h{idcode:08X}")
    if idcode != localparam("IDCODE_VALUE"):
        problems.append(f"IDCODE 32'h{idcode:08X} differs from the RTL")

    # TEST_MODE
    test_fields = table(tables, ["bits", "field", "reset", "function"])
    reset_text = re.search(r"The register resets to (\d+'h[0-9A-Fa-f]+)", text)
    if not reset_text:
        raise SystemExit("the chapter gives no TEST_MODE reset value")
    test_reset = verilog_number(reset_text.group(1))[1]
    composed = 0
    for bits, field, reset, function in test_fields:
        high, low = field_range(bits)
        composed |= ((1 << (high - low + 1)) - 1 if reset == "all 1" else int(reset)) << low
    if composed != test_reset:
        problems.append(f"TEST_MODE fields reset to 12'h{composed:03X}, not 12'h{test_reset:03X}")
    if test_reset != localparam("TEST_MODE_RESET"):
        problems.append(f"TEST_MODE reset 12'h{test_reset:03X} differs from the RTL")

    # RESULT, one field per macro
    result_fields = table(tables, ["bits", "field"])
    macro_rows = table(tables, ["m", "instance", "m", "instance"])
    macros = {}
    for row in macro_rows:
        for number, instance in (row[0:2], row[2:4]):
            if number:
                macros[int(number)] = plain(instance)
    if sorted(macros) != list(range(len(macros))):
        problems.append(f"macro numbers {sorted(macros)} are not 0 to {len(macros) - 1}")
    if lengths.get("RESULT") != 9 * len(macros):
        problems.append(f"RESULT is {lengths.get('RESULT')} bits for {len(macros)} macros of 9 bits")
    if lengths.get("TEST_MODE") != 1 + len(macros):
        problems.append(f"TEST_MODE is {lengths.get('TEST_MODE')} bits for start and {len(macros)} mask bits")

    status_fields = table(tables, ["bit", "field", "meaning"])

    facts = {}
    for name, pattern in (("ir", r"a\s+(\d+)-bit\s+instruction\s+register"),
                          ("capture", r"Capture-IR\s+loads\s+(\d+'b[01]+)"),
                          ("tdo", r"``tdo``\s+changes\s+on\s+the\s+(\w+)\s+edge\s+of\s+``tck``")):
        match = re.search(pattern, text)
        if not match:
            raise SystemExit(f"the chapter does not say {pattern}")
        facts[name] = match.group(1)
    ir_width = re.search(r"reg\s+\[(\d+):0\]\s+ir_shift;", rtl)
    if not ir_width or int(ir_width.group(1)) + 1 != int(facts["ir"]):
        problems.append(f"the instruction register is {facts['ir']} bits in the chapter, not as in the RTL")

    if problems:
        for problem in problems:
            print(f"tap map: {problem}", file=sys.stderr)
        raise SystemExit(1)

    out = []
    out.append("tps TAP register map")
    out.append(f"generated by flow/tap_map.py from the TAP register map chapter at commit {arguments.commit},")
    out.append("with the instruction codes, IDCODE, TEST_MODE reset and instruction length checked against the RTL")
    out.append("")
    out.append(f"The instruction register is {facts['ir']} bits and Capture-IR loads {facts['capture']}. Data registers")
    out.append(f"shift least significant bit first. tdo changes on the {facts['tdo']} edge of tck.")
    out.append("")
    out.append("instructions")
    out.append(f"  {'code':<30} {'register':<10} {'length':>6}")
    for code, register, length in instructions:
        out.append(f"  {code:<30} {register:<10} {length:>6}")
    out.append("")
    out.append(f"IDCODE, read only, captures 32'h{idcode:08X}")
    out.append(f"  {'bits':<8} {'field':<14} value")
    for bits, field, value in idcode_fields:
        out.append(f"  {plain(bits):<8} {field:<14} {value}")
    out.append("")
    out.append(f"TEST_MODE, {lengths['TEST_MODE']} bits, resets to 12'h{test_reset:03X}")
    out.append(f"  {'bits':<8} {'field':<6} {'reset':<6} function")
    for bits, field, reset, function in test_fields:
        out.append(f"  {plain(bits):<8} {field:<6} {reset:<6} {plain(function)}")
    out.append("")
    out.append(f"RESULT, {lengths['RESULT']} bits, zeros until the done bit of STATUS is set")
    for bits, field in result_fields:
        out.append(f"  {plain(bits):<14} {plain(field)}")
    out.append(f"  {'m':>3} {'instance':<12} {'fail bit':>8} {'address bits':>13}")
    for number in sorted(macros):
        out.append(f"  {number:>3} {macros[number]:<12} {9 * number + 8:>8} {f'{9 * number + 7}:{9 * number}':>13}")
    out.append("")
    out.append(f"STATUS, {lengths['STATUS']} bits, read only")
    out.append(f"  {'bit':<6} {'field':<8} meaning")
    for bit, field, meaning in status_fields:
        out.append(f"  {plain(bit):<6} {field:<8} {plain(meaning)}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
