#!/usr/bin/env python3
# Scan flush bad cases

import os
import re
import sys


def read_case(path):
    edits = []
    expectations = []
    with open(path) as channel:
        for line in channel:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] == "expect":
                expectations.append((fields[1], " ".join(fields[2:])))
            else:
                edits.append(fields)
    return edits, expectations


def read_chains(path):
    with open(path) as channel:
        return [line.split() for line in channel if line.strip()]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# Find the statement that instantiates a flop, as (start, end) in the netlist text
def statement(text, flop):
    match = re.search(r"^ *\S+ +" + re.escape(escaped(flop)) + r" *\(", text, re.M)
    if not match:
        sys.exit(f"cases: no instance {flop} in the netlist")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def replace_pin(text, flop, pin, replacement):
    start, end = statement(text, flop)
    body = text[start:end]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if not match:
        sys.exit(f"cases: {flop} has no {pin} connection")
    net = match.group(1).strip()
    body = body[:match.start()] + f".{pin}({replacement})" + body[match.end():]
    return text[:start] + body + text[end:], net, start


# Find the cell that drives a net, as (master, name, statement body), or None for a port or an undriven net
def driver(text, net):
    match = re.search(r"\.Y\(\s*" + re.escape(net) + r"\s*\)", text)
    if not match:
        return None
    start = text.rfind(";", 0, match.start()) + 1
    master, name = text[start:match.start()].split()[:2]
    return master, name, text[start:text.index(");", match.end()) + 2]


def input_nets(body):
    return dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))


# Walk back from a net through buffers to the first other cell
def source(text, net):
    for _ in range(64):
        found = driver(text, net)
        if not found or not re.match(r"(BUF|HB)", found[0]):
            return net, found
        net = input_nets(found[2])["A"]
    sys.exit(f"cases: more than 64 buffers ahead of {net}")


# Move the input of a scan output gate that test_mode opens onto another net
def regate(text, chain, replacement):
    _, gate = source(text, f"scan_out[{chain}]")
    if not gate or not gate[0].startswith("AND"):
        sys.exit(f"cases: no AND gate ahead of scan_out[{chain}]")
    master, name, body = gate
    held = [pin for pin, net in input_nets(body).items() if pin != "Y" and source(text, net)[0] == "test_mode"]
    if len(held) != 1:
        sys.exit(f"cases: {master} {name} has {len(held)} inputs from test_mode")
    text, _, _ = replace_pin(text, name, held[0], replacement)
    print(f"cases: moved {held[0]} of {master} {name} from test_mode to {replacement}")
    return text


def make(case, netlist, chains, folder):
    edits, _ = read_case(case)
    with open(netlist) as channel:
        text = channel.read()
    order = read_chains(chains)

    def flop_at(chain, index):
        members = [fields[1].replace("\\", "") for fields in order if fields[0] == chain]
        return members[int(index)]

    def position_of(chain, index):
        positions = [number for number, fields in enumerate(order) if fields[0] == chain]
        return positions[int(index)]

    missing = set()
    for edit in edits:
        kind = edit[0]
        print(f"cases: {' '.join(edit)}")
        if kind == "cut":
            text, _, _ = replace_pin(text, flop_at(edit[1], edit[2]), "SI", "")
        elif kind == "tie":
            text, _, _ = replace_pin(text, flop_at(edit[1], edit[2]), edit[3], "1'b" + edit[4])
        elif kind == "invert":
            flop = flop_at(edit[1], edit[2])
            text, net, start = replace_pin(text, flop, "SI", "scan_case_inverted")
            inverter = (" wire scan_case_inverted;\n"
                        f" INVx1_ASAP7_75t_R scan_case_inverter (.A({net}), .Y(scan_case_inverted));\n")
            text = text[:start] + inverter + text[start:]
        elif kind == "gates":
            gates = re.compile(r"^( *ICG\w+ +[^(]*\((?:[^;]*?))\." + edit[1] + r"\([^()]*\)", re.M)
            text, count = gates.subn(r"\1." + edit[1] + "(1'b" + edit[2] + ")", text)
            if count == 0:
                sys.exit("cases: the netlist has no clock gate")
            print(f"cases: tied {edit[1]} of {count} clock gates to {edit[2]}")
        elif kind == "gate":
            text = regate(text, edit[1], "1'b" + edit[2] if edit[2] in ("0", "1") else edit[2])
        elif kind == "duplicate":
            start, end = statement(text, flop_at(edit[1], edit[2]))
            text = text[:end] + "\n" + text[start:end] + text[end:]
        elif kind == "drop":
            del order[position_of(edit[1], edit[2])]
        elif kind == "swap":
            first = position_of(edit[1], edit[2])
            second = position_of(edit[1], edit[3])
            order[first], order[second] = order[second], order[first]
        elif kind == "missing":
            missing.add(edit[1])
        else:
            sys.exit(f"cases: unknown edit '{kind}' in {case}")

    os.makedirs(folder, exist_ok=True)
    for name, content in (("netlist", text), ("chains", "".join(" ".join(fields) + "\n" for fields in order))):
        path = os.path.join(folder, "netlist.v" if name == "netlist" else "scan_chains.txt")
        if os.path.exists(path):
            os.remove(path)
        if name not in missing:
            with open(path, "w") as channel:
                channel.write(content)


def check(case, log, status):
    _, expectations = read_case(case)
    with open(log) as channel:
        lines = channel.read().splitlines()
    problems = []
    if status == "0":
        problems.append("the flush passed")
    for target, text in expectations:
        if target == "any":
            verdict, _, text = text.partition(" ")
            if not any(re.search(rf"^scan: \S+ chain .* {verdict}\b.*{re.escape(text)}", line) for line in lines):
                problems.append(f"no chain is {verdict} with '{text}'")
            continue
        if target == "run":
            if not any(line.startswith("scan: FAIL") and text in line for line in lines):
                problems.append(f"no 'scan: FAIL' line with '{text}'")
            continue
        verdict, _, text = text.partition(" ")
        pattern = re.compile(rf"^scan: \S+ chain +{target} .* {verdict}\b")
        found = [line for line in lines if pattern.search(line)]
        if not found:
            problems.append(f"chain {target} is not {verdict}")
        elif text and text not in found[0]:
            problems.append(f"chain {target} is {verdict} but without '{text}'")
    for problem in problems:
        print(f"cases: {os.path.basename(case)}: {problem}")
    return not problems


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "make":
        make(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "check":
        sys.exit(0 if check(*sys.argv[2:]) else 1)
    else:
        sys.exit("usage: cases.py make CASE NETLIST CHAINS FOLDER | cases.py check CASE LOG STATUS")
