#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with some pins connected to other nets, some cells swapped "
                                             "or some ports resized.")
parser.add_argument("netlist")
parser.add_argument("edits", help="file of lines 'instance pin net', 'instance cell master' or 'port port range'; "
                                  "# starts a comment")
parser.add_argument("output")
args = parser.parse_args()

edits = []
with open(args.edits) as handle:
    for line in handle:
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"netlist edit: unparsed line '{line}' in {args.edits}")
        edits.append(fields)

text = open(args.netlist).read()
for instance, pin, net in edits:
    name = re.escape(instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else "\\" + instance)
    if pin == "port":
        declaration = re.compile(rf"^(\s*(?:input|output|inout)\s+)\[\d+:\d+\](\s+{name}\s*;)", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + net + match.group(2), text, count=1)
        if count != 1:
            sys.exit(f"netlist edit: no port {instance} in {args.netlist}")
        print(f"netlist edit: port {instance} now {net}")
        continue
    if pin == "cell":
        statement = re.compile(rf"^(\s*)\S+(\s+{name}\s*\()", re.M)
        text, count = statement.subn(lambda match: match.group(1) + net + match.group(2), text, count=1)
        if count != 1:
            sys.exit(f"netlist edit: no instance {instance} in {args.netlist}")
        print(f"netlist edit: {instance} now a {net}")
        continue
    statement = re.compile(rf"(\s{name}\s*\((?:[^;])*?\.{pin}\()([^)]*)(\))", re.S)
    text, count = statement.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"netlist edit: no pin {pin} on instance {instance} in {args.netlist}")
    print(f"netlist edit: {instance}.{pin} now on {net}")
open(args.output, "w").write(text)
