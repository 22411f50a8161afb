import argparse
import re
import sys

TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


def read_delays(path):
    delays = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[1] not in ("rise", "fall"):
                sys.exit(f"handoff_delays: {path} line {number} is not understood: {line.strip()}")
            port, edge, scale, offset = words
            delays[(port, edge)] = (float(scale), float(offset))
    return delays


def read_tables(path):
    slews = None
    tables = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "slews" and slews is None:
                slews = [float(word) for word in words[1:]]
                continue
            if (slews is None or len(words) != 3 + len(slews) or words[0] not in CHECKS.values()
                    or words[2] not in ("rise", "fall")):
                sys.exit(f"handoff_delays: {path} line {number} is not understood: {line.strip()}")
            tables[(words[0], words[1], words[2])] = [float(word) for word in words[3:]]
    if not slews or not tables:
        sys.exit(f"handoff_delays: no check tables in {path}")
    return slews, tables


def scale_values(line, scale, offset):
    match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
    if not match:
        sys.exit(f"handoff_delays: values line not understood: {line.strip()}")
    values = [scale * float(value) + offset for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)


def apply(view, delays, slews, checks):
    used = set()
    used_checks = set()
    missing = []
    lines = []
    pin = timing_type = table = table_edge = None
    template = "check_slew"
    tabled = {key[0] for key in checks}
    indices = ", ".join(f"{slew:.5f}" for slew in slews)
    for line in view.split("\n"):
        text = line.strip()
        start = re.match(r'(pin|bus)\("([^"]+)"\) \{', text)
        if start:
            pin = start.group(2) if start.group(1) == "pin" else None
            timing_type = table = None
        elif text == "timing() {":
            timing_type = table = None
        elif text.startswith("timing_type :"):
            timing_type = text.split(":")[1].strip(" ;")
        elif re.match(r"\w+\([^)]*\) \{", text):
            table = text.split("(")[0] if text.split("(")[0] in TABLES else None
            table_edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(text.split("(")[0])

        if text.startswith("lu_table_template(") and pin is None and template:
            indent = line[: len(line) - len(line.lstrip())]
            lines += [f"{indent}lu_table_template({template}) {{", f"{indent}  variable_1 : constrained_pin_transition;",
                      f"{indent}  index_1(\"{indices}\");", f"{indent}}}"]
            template = None

        constraint = re.match(r"(\s*)(rise|fall)_constraint\(scalar\) \{", line)
        if pin and constraint and timing_type in CHECKS and CHECKS[timing_type] in tabled:
            key = (CHECKS[timing_type], pin, constraint.group(2))
            if key not in checks:
                missing.append(key)
            else:
                line = f"{constraint.group(1)}{constraint.group(2)}_constraint(check_slew) {{"
                used_checks.add(key)
        elif pin and timing_type in CHECKS and text.startswith("values(") and (CHECKS[timing_type], pin, table_edge) in used_checks:
            indent = line[: len(line) - len(line.lstrip())]
            values = ", ".join(f"{value:.5f}" for value in checks[(CHECKS[timing_type], pin, table_edge)])
            line = f"{indent}index_1(\"{indices}\");\n{indent}values(\"{values}\");"

        if pin and table and timing_type in ("rising_edge", "falling_edge", "combinational") and text.startswith("values("):
            key = (pin, TABLES[table])
            if key in delays:
                line = scale_values(line, *delays[key])
                used.add(key)
            else:
                missing.append(key)
        lines.append(line)

    unused = sorted(set(delays) - used) + sorted(set(checks) - used_checks)
    for key in missing:
        print(f"handoff_delays: no derated delay for {' '.join(key)} of the view", file=sys.stderr)
    for key in unused:
        print(f"handoff_delays: {' '.join(key)} matches no delay arc of the view", file=sys.stderr)
    if template:
        print("handoff_delays: no lu_table_template in the view", file=sys.stderr)
    if missing or unused or not used or template:
        sys.exit(1)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("delays")
    parser.add_argument("tables")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.view) as stream:
        view = stream.read()
    with open(args.out, "w") as stream:
        stream.write(apply(view, read_delays(args.delays), *read_tables(args.tables)))


if __name__ == "__main__":
    main()
