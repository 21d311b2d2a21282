#!/usr/bin/env python3
# ------------------------------------------------------------------
# register_fault.py
# Netlist fault on a kept register's data pin
# ------------------------------------------------------------------
"""Usage: register_fault.py plant CASE REGISTERS.tsv NETLIST COPY
       register_fault.py named CASE REGISTERS.tsv REPORT.json CHECKER_OUTPUT

plant writes a copy of the netlist in which the data pin of the case's
register is on the case's net, and fails unless exactly that one pin
changed. named fails unless the checker's report holds the verdict
NOT-EQUIVALENT (exit 1) and names that register among the failing points,
the differences or the suspects.

The case file holds two lines, 'register NAME' with the register's name in
the design as the synthesis record gives it, and 'net NAME' with a scalar
port or wire of the netlist's top module.
"""

import json
import re
import sys

DATA_PIN = re.compile(r"^(\s*\.D\()([^()]*?)(\s*\)\s*,?\s*)$")


def read_case(path):
    fields = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in ("register", "net") or words[0] in fields:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
            fields[words[0]] = words[1]
    if set(fields) != {"register", "net"}:
        raise SystemExit(f"{path}: needs one register line and one net line")
    return fields["register"], fields["net"]


def kept_instance(record, register):
    """Instance name that the synthesis record gives the kept register."""
    found = []
    with open(record) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"{record}:{number}: unparsed line: {line.strip()}")
            if fields[0] == register:
                found.append(fields)
    if len(found) != 1:
        raise SystemExit(f"{record}: register {register} is listed {len(found)} times, not once")
    fate, instance = found[0][1:3]
    if fate != "kept":
        raise SystemExit(f"{record}: register {register} is {fate}, not kept")
    return instance


def instance_lines(lines, instance):
    """First and last line of the one instance of that name."""
    header = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\%s\s|%s\s*\()" % (re.escape(instance), re.escape(instance)))
    starts = [index for index, line in enumerate(lines) if header.match(line)]
    if len(starts) != 1:
        raise SystemExit(f"instance {instance} is found {len(starts)} times in the netlist, not once")
    first = starts[0]
    for last in range(first, len(lines)):
        if lines[last].rstrip().endswith(");"):
            return first, last
    raise SystemExit(f"instance {instance} has no end")


def declared(text, net):
    pattern = r"^\s*(input|output|wire)\s+%s\s*;" % re.escape(net)
    return len(re.findall(pattern, text, re.M)) == 1


def plant(case, record, netlist, copy):
    register, net = read_case(case)
    instance = kept_instance(record, register)
    with open(netlist) as handle:
        text = handle.read()
    if not declared(text, net):
        raise SystemExit(f"{netlist}: {net} is not declared once as a scalar port or wire")
    lines = text.splitlines(keepends=True)
    first, last = instance_lines(lines, instance)
    pins = [index for index in range(first, last + 1) if DATA_PIN.match(lines[index])]
    if len(pins) != 1:
        raise SystemExit(f"instance {instance} has {len(pins)} data pins D, not one")
    pin = pins[0]
    before, old, after = DATA_PIN.match(lines[pin]).groups()
    if old.strip() == net:
        raise SystemExit(f"instance {instance} already has its data pin on {net}")
    changed = list(lines)
    changed[pin] = f"{before}{net}{after}"
    if not changed[pin].endswith("\n"):
        raise SystemExit(f"instance {instance}: the data pin line does not end its line")

    # the copy differs from the netlist in that one line alone
    differing = [index for index, (left, right) in enumerate(zip(lines, changed)) if left != right]
    if len(changed) != len(lines) or differing != [pin]:
        raise SystemExit(f"the fault changes lines {differing}, not line {pin + 1} alone")
    with open(copy, "w") as handle:
        handle.write("".join(changed))
    print(f"register fault: {instance} pin D moved from {old.strip()} to {net} (line {pin + 1})")


def named(case, record, report_path, output_path):
    register = read_case(case)[0]
    instance = kept_instance(record, register)
    with open(report_path) as handle:
        report = json.load(handle)
    with open(output_path) as handle:
        output = handle.read()
    verdicts = re.findall(r"Verdict: (\S+) \(exit (\d+)\)", output)
    if verdicts != [("NOT-EQUIVALENT", "1")] or report.get("verdict") != "NOT-EQUIVALENT" \
            or report.get("exit_code") != 1:
        raise SystemExit(f"register fault: verdict {verdicts or 'none'} in {output_path}, "
                         f"{report.get('verdict')} (exit {report.get('exit_code')}) in {report_path}; "
                         "NOT-EQUIVALENT (exit 1) is needed")

    places = []
    diagnosis = report.get("diagnosis") or {}
    for point in diagnosis.get("failing") or []:
        if str(point.get("candidate", "")).split(":")[0] == instance:
            places.append(f"failing point {point['candidate']}")
    for difference in (report.get("comparison") or {}).get("differences") or []:
        if str(difference.get("candidate", "")).split(":")[0] == instance:
            places.append(f"difference at {difference['candidate']}")
    for line in output.splitlines():
        if re.search(r"suspect: \\?%s[\s:(]" % re.escape(instance), line):
            places.append("suspect")
    if not places:
        raise SystemExit(f"register fault: {instance} is not named in {report_path} or {output_path}")
    print(f"register fault: {instance} named as {', '.join(sorted(set(places)))}")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "plant":
        plant(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "named":
        named(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
