#!/usr/bin/env python3
"""Power breakdown and clock-gating plan"""

import argparse
import collections
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

# The gate cell of the rule and the frequency that the minimum group size is derived at.
GATE_CELL = "sg13g2_slgcp_1"
GATE_MHZ = 120.0
# Enables active in fewer than this fraction of the cycles may be gated (the rule: "fewer than about half").
ACTIVE_LIMIT = 0.5

# Registers that load every cycle stay ungated whatever their netlist shows (the rule's own list).
EXCLUDED = [
    (re.compile(r"(^|\.)u_\w*sync\.|\.stage[12]$"), "synchronizer"),
    (re.compile(r"\.u_rx_front\.history$"), "vote history, loads every cycle"),
    (re.compile(r"\.rly_stream$"), "rly_stream, loads every cycle"),
    (re.compile(r"^u_relay\.(rly_in_data|rly_in_en|rly_in_src|merge_source)$"), "the merge register"),
    (re.compile(r"\.u_txd_out\.(txd|txen_n)$"), "TxD / TxEN_N register"),
]
# At the top only these CLK_CORE units are in the plan (the rule: timebase, schedule prefetch, guardian
# logs, register file, bridge); other units that pass the numbers are listed apart.
TOP_UNITS = ("u_timebase", "u_schedule", "u_guardian", "u_regs", "u_spi_bridge")
TOP_DOMAIN = "CLK_CORE"


class Fail(Exception):
    pass


def need(path, what):
    if not os.path.isfile(path):
        raise Fail(f"{path}: missing ({what})")
    return path


# ---------------------------------------------------------------- Liberty

_LIB_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\r?\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


class LibGroup:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []

    def all(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def _lib_tokens(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    tokens, at = [], 0
    for match in _LIB_TOKEN.finditer(text):
        if match.start() != at:
            break
        at = match.end()
        if match.group(1) is not None:
            tokens.append(("s", match.group(1)[1:-1]))
        elif match.group(2) is not None:
            tokens.append(("p", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("w", match.group(3)))
    if at != len(text):
        line = text.count("\n", 0, at) + 1
        raise Fail(f"{path}:{line}: Liberty text not understood: {text[at:at + 40]!r}")
    return tokens, text


def parse_liberty(path):
    tokens, text = _lib_tokens(need(path, "Liberty"))
    root = LibGroup("root", [])
    stack, i, n = [root], 0, len(tokens)

    def bad(why):
        raise Fail(f"{path}: Liberty structure not understood near token {i} ({why})")

    while i < n:
        kind, word = tokens[i]
        if kind == "p" and word == "}":
            if len(stack) == 1:
                bad("unbalanced }")
            stack.pop()
            i += 1
            if i < n and tokens[i] == ("p", ";"):
                i += 1
            continue
        if kind == "p" and word == ";":
            i += 1
            continue
        if kind not in ("w", "s") or i + 1 >= n:
            bad(f"unexpected {word!r}")
        follow = tokens[i + 1]
        if follow == ("p", ":"):
            i += 2
            parts = []
            while i < n and tokens[i][0] in ("w", "s"):
                if parts and i + 1 < n and tokens[i + 1] in (("p", ":"), ("p", "(")):
                    break  # the next statement, after a value without its ';'
                parts.append(tokens[i][1])
                i += 1
            stack[-1].attrs[word] = " ".join(parts)
            if i < n and tokens[i] == ("p", ";"):
                i += 1
        elif follow == ("p", "("):
            i += 2
            args, current = [], ""
            while i < n and tokens[i] != ("p", ")"):
                if tokens[i] == ("p", ","):
                    args.append(current)
                    current = ""
                else:
                    current += tokens[i][1]
                i += 1
            if i >= n:
                bad("unclosed (")
            if current or args:
                args.append(current)
            i += 1
            if i < n and tokens[i] == ("p", "{"):
                group = LibGroup(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i += 1
            else:
                stack[-1].attrs.setdefault("(" + word, []).append(args)
                if i < n and tokens[i] == ("p", ";"):
                    i += 1
        else:
            bad(f"{word!r} followed by {follow[1]!r}")
    if len(stack) != 1:
        raise Fail(f"{path}: Liberty groups left open at the end of the file")
    libs = root.all("library")
    if not libs:
        raise Fail(f"{path}: no library group")
    return libs[0]


def _floats(text):
    return [float(x) for x in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.vars = [template.get("variable_1"), template.get("variable_2")]
        complex_ = group.attrs
        self.index = []
        for key in ("(index_1", "(index_2"):
            if key in complex_:
                self.index.append(_floats(",".join(complex_[key][0])))
            elif key[1:] in template:
                self.index.append(template[key[1:]])
        rows = [_floats(row) for row in complex_.get("(values", [[]])[0]]
        self.values = rows if rows else [[0.0]]
        if len(self.values) == 1 and len(self.index) >= 1 and len(self.values[0]) == len(self.index[0]) and len(self.index) == 1:
            self.values = [[v] for v in self.values[0]]

    def lookup(self, slew, cap):
        def axis(k):
            var = self.vars[k] or ""
            return cap if "capacitance" in var else slew

        def interp(xs, x):
            if len(xs) == 1:
                return 0, 0, 0.0
            x = min(max(x, xs[0]), xs[-1])
            for j in range(len(xs) - 1):
                if x <= xs[j + 1]:
                    return j, j + 1, (x - xs[j]) / (xs[j + 1] - xs[j])
            return len(xs) - 2, len(xs) - 1, 1.0

        if not self.index:
            return self.values[0][0]
        i0, i1, fi = interp(self.index[0], axis(0))
        if len(self.index) == 1:
            return self.values[i0][0] * (1 - fi) + self.values[i1][0] * fi
        j0, j1, fj = interp(self.index[1], axis(1))
        v = self.values
        return ((v[i0][j0] * (1 - fj) + v[i0][j1] * fj) * (1 - fi) + (v[i1][j0] * (1 - fj) + v[i1][j1] * fj) * fi)


class LibPin:
    def __init__(self, name):
        self.name, self.direction, self.function, self.clock, self.cap = name, "", None, False, 0.0
        self.cg_role, self.powers = "", []  # powers: (related pin, when expr or None, rise Table, fall Table)


class LibCell:
    def __init__(self, name):
        self.name, self.pins, self.area = name, {}, 0.0
        self.seq = self.latch = self.cg = False
        self.next_state = self.clocked_on = None


def _expand(name):
    """'A[8:0]' -> ['A[0]', ..., 'A[8]']; a plain name -> [name]."""
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    a, b = int(match[2]), int(match[3])
    return [f"{match[1]}[{k}]" for k in range(min(a, b), max(a, b) + 1)]


def load_liberty(paths):
    cells = {}
    for path in paths:
        lib = parse_liberty(path)
        templates, types = {}, {}
        for group in lib.all("power_lut_template", "lu_table_template"):
            entry = {k: v for k, v in group.attrs.items() if k.startswith("variable_")}
            for key in ("(index_1", "(index_2"):
                if key in group.attrs:
                    entry[key[1:]] = _floats(",".join(group.attrs[key][0]))
            templates[group.args[0]] = entry
        for group in lib.all("type"):
            types[group.args[0]] = group.attrs
        for group in lib.all("cell"):
            cell = LibCell(group.args[0])
            cell.area = float(group.attrs.get("area", 0) or 0)
            cell.cg = "clock_gating_integrated_cell" in group.attrs
            for ff in group.all("ff", "latch"):
                cell.seq = True
                cell.latch = ff.kind == "latch"
                cell.next_state = ff.attrs.get("next_state") or ff.attrs.get("data_in")
                cell.clocked_on = ff.attrs.get("clocked_on") or ff.attrs.get("enable")

            def add_pin(pg, names, inherited):
                for name in names:
                    for bit in _expand(name):
                        pin = cell.pins.get(bit) or LibPin(bit)
                        pin.direction = pg.attrs.get("direction", inherited.get("direction", pin.direction))
                        pin.function = pg.attrs.get("function", pin.function)
                        pin.clock = pin.clock or pg.attrs.get("clock", inherited.get("clock", "")) == "true"
                        pin.cap = float(pg.attrs.get("capacitance", inherited.get("capacitance", pin.cap)) or 0)
                        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin", "clock_gate_test_pin"):
                            if pg.attrs.get(role) == "true":
                                pin.cg_role = role
                        for power in pg.all("internal_power"):
                            rise = [Table(t, templates) for t in power.all("rise_power")]
                            fall = [Table(t, templates) for t in power.all("fall_power")]
                            when = power.attrs.get("when")
                            pin.powers.append((power.attrs.get("related_pin", ""), parse_expr(when) if when else None,
                                               rise[0] if rise else None, fall[0] if fall else None))
                        cell.pins[bit] = pin

            for pg in group.all("pin"):
                add_pin(pg, pg.args, {})
            for bus in group.all("bus"):
                kind = types.get(bus.attrs.get("bus_type", ""), {})
                if "bit_from" in kind:
                    a, b = int(kind["bit_from"]), int(kind["bit_to"])
                    add_pin(bus, [f"{bus.args[0]}[{max(a, b)}:{min(a, b)}]"], {})
                for pg in bus.all("pin"):
                    add_pin(pg, pg.args, bus.attrs)
            cells[cell.name] = cell
    return cells


# ---------------------------------------------------------------- Boolean expressions of Liberty

def parse_expr(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Fail(f"Liberty function not understood: {text!r}")
    pos = [0]

    def peek():
        return tokens[pos[0]] if pos[0] < len(tokens) else None

    def take():
        pos[0] += 1
        return tokens[pos[0] - 1]

    def primary():
        t = take()
        if t == "(":
            node = orx()
            if take() != ")":
                raise Fail(f"Liberty function not understood: {text!r}")
        elif t == "!":
            node = ("not", primary())
        elif t in ("0", "1"):
            node = ("const", int(t))
        elif t and re.match(r"[A-Za-z_]", t):
            node = ("var", t)
        else:
            raise Fail(f"Liberty function not understood: {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def andx():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xorx():
        node = andx()
        while peek() == "^":
            take()
            node = ("xor", node, andx())
        return node

    def orx():
        node = xorx()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xorx())
        return node

    node = orx()
    if pos[0] != len(tokens):
        raise Fail(f"Liberty function not understood: {text!r}")
    return node


def expr_vars(node, out=None):
    out = set() if out is None else out
    if node[0] == "var":
        out.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            expr_vars(child, out)
    return out


def eval_bits(node, env, full):
    kind = node[0]
    if kind == "var":
        return env[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return full ^ eval_bits(node[1], env, full)
    a, b = eval_bits(node[1], env, full), eval_bits(node[2], env, full)
    return a & b if kind == "and" else a | b if kind == "or" else a ^ b


def eval_prob(node, duty):
    kind = node[0]
    if kind == "var":
        return duty(node[1])
    if kind == "const":
        return float(node[1])
    if kind == "not":
        return 1.0 - eval_prob(node[1], duty)
    a, b = eval_prob(node[1], duty), eval_prob(node[2], duty)
    return a * b if kind == "and" else a + b - a * b if kind == "or" else a * (1 - b) + b * (1 - a)


# ---------------------------------------------------------------- inputs of a sign-off folder

class Netlist:
    def __init__(self):
        self.top = ""
        self.insts = {}  # name: [cell, master type]
        self.pins = {}  # inst: {pin: net}
        self.driver = {}  # net: (inst or "", pin or port)
        self.loads = collections.defaultdict(list)  # net: [(inst or "", pin or port)]
        self.ports = {}  # port: (net, direction)


_ODB_DUMP = r'''
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    out.write("B\t%s\n" % block.getName())
    for term in block.getBTerms():
        net = term.getNet()
        out.write("P\t%s\t%s\t%s\n" % (term.getName(), net.getName() if net else "", term.getIoType()))
    for inst in block.getInsts():
        master = inst.getMaster()
        out.write("I\t%s\t%s\t%s\n" % (inst.getName(), master.getName(), master.getType()))
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            out.write("T\t%s\t%s\t%s\n" % (mterm.getName(), net.getName() if net else "", mterm.getIoType()))
    out.write("END\n")
'''


def read_odb(path, scratch):
    openroad = shutil.which("openroad")
    if not openroad:
        raise Fail(f"{path}: reading the odb needs openroad on PATH (or give --netlist)")
    script = os.path.join(scratch, "odb_dump.py")
    dump = os.path.join(scratch, os.path.basename(os.path.dirname(os.path.dirname(path))) + ".netlist.tsv")
    open(script, "w").write(_ODB_DUMP)
    run = subprocess.run([openroad, "-python", "-no_splash", "-threads", "4", "-exit", script, path, dump],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(dump):
        raise Fail(f"{path}: openroad could not read the odb: {(run.stderr or run.stdout)[-400:]}")
    net_of = Netlist()
    cur = None
    lines = open(dump).read().split("\n")
    if "END" not in lines:
        raise Fail(f"{dump}: the odb dump is incomplete")
    for number, line in enumerate(lines, 1):
        if not line or line == "END":
            continue
        f = line.split("\t")
        plain = [x.replace("\\", "") for x in f]
        if f[0] == "B":
            net_of.top = f[1]
        elif f[0] == "P" and len(f) == 4:
            net_of.ports[plain[1]] = (plain[2], f[3])
            if plain[2]:
                if f[3] == "INPUT":
                    net_of.driver[plain[2]] = ("", plain[1])
                else:
                    net_of.loads[plain[2]].append(("", plain[1]))
        elif f[0] == "I" and len(f) == 4:
            cur = plain[1]
            net_of.insts[cur] = [f[2], f[3]]
            net_of.pins[cur] = {}
        elif f[0] == "T" and len(f) == 4 and cur is not None:
            if not plain[2]:
                continue
            net_of.pins[cur][f[1]] = plain[2]
            if f[3] == "OUTPUT":
                net_of.driver[plain[2]] = (cur, f[1])
            else:
                net_of.loads[plain[2]].append((cur, f[1]))
        else:
            raise Fail(f"{dump}:{number}: odb dump line not understood")
    return net_of


def read_verilog(path, cells, block_types):
    """A flat structural Verilog netlist (as layout/final.v): instances, ports and plain assigns."""
    text = open(need(path, "netlist")).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    ident = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    module = re.search(r"\bmodule\s+(" + ident + r")", text)
    if not module:
        raise Fail(f"{path}: no module")
    net_of = Netlist()
    net_of.top = module[1].strip()

    def name(token):
        token = token.strip()
        return token[1:].strip() if token.startswith("\\") else token

    body = text[module.end():]
    alias = {}
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule", "(")):
            if statement.startswith("("):
                continue
            if not statement.startswith(("input", "output", "inout")):
                continue
        head = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if head:
            for port in re.findall(ident, head[5]):
                port = name(port)
                bits = [port] if not head[2] else [f"{port}[{k}]" for k in range(min(int(head[3]), int(head[4])), max(int(head[3]), int(head[4])) + 1)]
                for bit in bits:
                    net_of.ports[bit] = (bit, head[1].upper())
            continue
        assign = re.match(r"^assign\s+(" + ident + r"(?:\[\d+\])?)\s*=\s*(" + ident + r"(?:\[\d+\])?)$", statement, re.S)
        if assign:
            alias[name(assign[1]).replace(" ", "")] = name(assign[2]).replace(" ", "")
            continue
        inst = re.match(r"^(" + ident + r")\s+(" + ident + r")\s*\((.*)\)$", statement, re.S)
        if inst:
            cell, iname = name(inst[1]), name(inst[2])
            kind = "BLOCK" if cell in block_types else "CORE"
            net_of.insts[iname] = [cell, kind]
            net_of.pins[iname] = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|(?:\\\S+\s)?[^()]*?)\s*\)", inst[3]):
                if net.startswith("{"):
                    parts = [x.strip() for x in net[1:-1].split(",")]
                    bits = [(f"{pin}[{len(parts) - 1 - k}]", part) for k, part in enumerate(parts)]
                else:
                    bits = [(pin, net)]
                for bit, one in bits:
                    one = name(one).replace(" ", "")
                    if one and not re.match(r"^\d+'[bh]", one):
                        net_of.pins[iname][bit] = one
            continue
        if statement.startswith(("module", "endmodule", "wire", "supply")):
            continue
        raise Fail(f"{path}: netlist statement not understood: {statement[:80]!r}")
    for iname, pins in net_of.pins.items():
        cell = cells.get(net_of.insts[iname][0])
        for pin, net in pins.items():
            net = alias.get(net, net)
            pins[pin] = net
            direction = cell.pins[pin].direction if cell and pin in cell.pins else "input"
            if direction == "output":
                net_of.driver[net] = (iname, pin)
            else:
                net_of.loads[net].append((iname, pin))
    for port, (net, direction) in list(net_of.ports.items()):
        if direction == "INPUT":
            net_of.driver[net] = ("", port)
        else:
            net_of.loads[alias.get(net, net)].append(("", port))
    for iname, (cell, kind) in net_of.insts.items():
        if cell.startswith(("sg13g2_IOPad", "bondpad")):
            net_of.insts[iname][1] = "PAD"
    return net_of


class Row:
    __slots__ = ("cell", "internal", "switching", "leakage", "total")

    def __init__(self, cell, internal, switching, leakage, total):
        self.cell, self.internal, self.switching, self.leakage, self.total = cell, internal, switching, leakage, total


def read_instances(path):
    lines = open(need(path, "the power of each instance")).read().split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Fail(f"{path}:1: header is not {header!r}")
    rows = {}
    for number, line in enumerate(lines[1:-1] if lines[-1] == "" else lines[1:], 2):
        f = line.split("\t")
        if len(f) != 6:
            raise Fail(f"{path}:{number}: {len(f)} fields where 6 were expected: {line[:80]!r}")
        try:
            values = [float(x) for x in f[2:]]
        except ValueError:
            raise Fail(f"{path}:{number}: a power is not a number: {line[:80]!r}")
        if any(math.isnan(v) for v in values) or abs(sum(values[:3]) - values[3]) > 1e-15 + 1e-6 * abs(values[3]):
            raise Fail(f"{path}:{number}: internal, switching and leakage do not add up to the total: {line[:80]!r}")
        if f[0] in rows:
            raise Fail(f"{path}:{number}: instance {f[0]} is listed twice")
        rows[f[0]] = Row(f[1], *values)
    if lines[-1] != "":
        raise Fail(f"{path}:{len(lines)}: the file does not end with a newline (truncated?)")
    return rows


_ACT_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
_ACT_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    """{"inst.pin" or "port": (toggles per second, duty)} from activity.tcl."""
    activity, tail = {}, 0
    for number, line in enumerate(open(need(path, "the workload activity")).read().split("\n"), 1):
        if not line.strip():
            continue
        match = _ACT_LINE.match(line)
        if match and not tail:
            try:
                rate, duty = float(match[2]), float(match[3])
            except ValueError:
                raise Fail(f"{path}:{number}: activity is not a number: {line[:80]!r}")
            if rate < 0 or not 0 <= duty <= 1:
                raise Fail(f"{path}:{number}: activity out of range: {line[:80]!r}")
            activity[match[1].replace("\\", "")] = (rate, duty)
        elif tail < len(_ACT_TAIL) and line.strip() == _ACT_TAIL[tail]:
            tail += 1
        else:
            raise Fail(f"{path}:{number}: line not understood: {line[:80]!r}")
    if tail != len(_ACT_TAIL):
        raise Fail(f"{path}: the closing loop that applies the activity is missing (truncated?)")
    return activity


def read_power_tcl(path):
    text = open(need(path, "the power script")).read()
    match = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not match:
        raise Fail(f"{path}: no 'set ::so::libs [list ...]' line")
    return re.findall(r'"([^"]+)"', match[1])


def read_sdc(path):
    clocks, cases, period = {}, {}, {}
    for number, line in enumerate(open(need(path, "the mode's constraints")).read().replace("\\\n", " ").split("\n"), 1):
        if line.startswith("create_clock"):
            name = re.search(r"-name (\S+)", line)
            per = re.search(r"-period (\S+)", line)
            ports = re.search(r"\[get_ports \{?([^}\]]+)\}?\]", line)
            if not (name and per and ports):
                raise Fail(f"{path}:{number}: create_clock not understood: {line[:80]!r}")
            for port in ports[1].split():
                clocks[port] = name[1]
            period[name[1]] = float(per[1])
        elif line.startswith("set_case_analysis"):
            match = re.match(r"set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]", line)
            if match:
                for port in match[2].split():
                    cases[port] = int(match[1] in ("1", "one"))
    return clocks, cases, period


# ---------------------------------------------------------------- RTL: which instance drives a net named after a port

def _strip_sv(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def _sv_params(rtl):
    params = {}
    for name in sorted(os.listdir(rtl)):
        if name.endswith("_pkg.sv"):
            for key, value in re.findall(r"(?:localparam|parameter)\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*(\d+)\s*;", _strip_sv(open(os.path.join(rtl, name)).read())):
                params[key] = int(value)
    return params


def _sv_eval(text, env):
    text = text.strip()
    if not re.match(r"^[\w\s+\-*/()]+$", text):
        raise ValueError(text)
    names = {k: v for k, v in env.items()}
    return int(eval(re.sub(r"\b(\d+)'[dh]?", "", text), {"__builtins__": {}}, names))


def _sv_ports(path):
    text = _strip_sv(open(path).read())
    head = re.search(r"\bmodule\s+\w+\s*(?:import[^;]*;)?\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    ports, direction = {}, None
    if head:
        for item in head[1].split(","):
            match = re.match(r"\s*(input|output|inout)?\s*(?:logic|wire|reg)?\s*(?:signed\s*)?((?:\[[^\]]*\]\s*)*)(\w+)\s*$", item)
            if match:
                direction = match[1] or direction
                ports[match[3]] = direction
    return ports


def rtl_drivers(rtl, top):
    """[(scope prefix, net base name, first bit or None, last bit or None, unit)] for the top module's nets that an
    instance's output drives; scope is '' or 'g_name[i].' inside a generate loop."""
    path = os.path.join(rtl, top + ".sv")
    if not os.path.isfile(path):
        return []
    params = _sv_params(rtl)
    text = _strip_sv(open(path).read())
    body = text[text.find(");", text.find("module")) + 2:]
    decls = {}  # name: list of (hi, lo)

    def declare(chunk, env):
        for dims, names in re.findall(r"\b(?:logic|wire|reg)\s+(?:signed\s+)?((?:\[[^\]]+\]\s*)*)(\w+(?:\s*,\s*\w+)*)\s*;", chunk):
            ranges = []
            for hi, lo in re.findall(r"\[([^:\]]+):([^\]]+)\]", dims):
                try:
                    ranges.append((_sv_eval(hi, env), _sv_eval(lo, env)))
                except (ValueError, SyntaxError, NameError, TypeError):
                    ranges = None
                    break
            for one in re.split(r"\s*,\s*", names):
                if ranges is not None:
                    decls[one] = ranges

    declare(text, params)
    ports = {}
    out = []
    # generate loops: for (genvar v = A; v < B; v++) begin : label ... end
    spans = []
    for loop in re.finditer(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*(\w+)\s*;\s*\w+\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)", body):
        depth, at = 1, loop.end()
        for token in re.finditer(r"\b(begin|end)\b", body[loop.end():]):
            depth += 1 if token[1] == "begin" else -1
            if depth == 0:
                at = loop.end() + token.start()
                break
        spans.append((loop.start(), at, loop[1], _sv_eval(loop[2], params), _sv_eval(loop[3], params), loop[4]))
    instance = re.compile(r"\b(cbg_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(((?:[^();]|\((?:[^()]|\([^()]*\))*\))*)\)\s*;", re.S)
    for match in instance.finditer(body):
        module = os.path.join(rtl, match[1] + ".sv")
        if not os.path.isfile(module):
            continue
        if match[1] not in ports:
            ports[match[1]] = _sv_ports(module)
        span = next((s for s in spans if s[0] <= match.start() < s[1]), None)
        loops = [(None, None)] if span is None else [(span[2], k) for k in range(span[3], span[4])]
        if span is not None:
            declare(body[span[0]:span[1]], params)
        for var, k in loops:
            env = dict(params)
            if var:
                env[var] = k
            scope = f"{span[5]}[{k}]." if var else ""
            unit = scope + match[2]
            for port, expr in re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", match[3]):
                if ports[match[1]].get(port) != "output":
                    continue
                for part in re.split(r",", expr.strip().strip("{}")):
                    ref = re.match(r"^\s*(\w+)\s*(?:\[([^\]:]+)(?::([^\]]+))?\])?\s*$", part)
                    if not ref:
                        continue
                    base = ref[1]
                    dims = decls.get(base)
                    prefix = scope if (var and base in re.findall(r"\b(?:logic|wire)\s+(?:\[[^\]]+\]\s*)*(\w+)", body[span[0]:span[1]] if span else "")) else ""
                    if ref[2] is None or dims is None:
                        out.append((prefix, base, None, None, unit))
                        continue
                    size = 1
                    for hi, lo in dims[1:]:
                        size *= abs(hi - lo) + 1
                    try:
                        a = _sv_eval(ref[2], env)
                        b = _sv_eval(ref[3], env) if ref[3] else a
                    except (ValueError, SyntaxError, NameError, TypeError):
                        out.append((prefix, base, None, None, unit))
                        continue
                    lo_index = min(dims[0])
                    first, last = (min(a, b) - lo_index) * size, (max(a, b) - lo_index + 1) * size - 1
                    out.append((prefix, base, first, last, unit))
    return out


# ---------------------------------------------------------------- the analysis of one level

class Level:
    pass


def analyse(folder, args, blocks):
    lv = Level()
    lv.folder = folder.rstrip("/")
    lv.name = os.path.basename(lv.folder)
    power = os.path.join(lv.folder, "power")
    lv.rows = read_instances(args.instances or os.path.join(power, "instances.tsv"))
    lv.activity = read_activity(os.path.join(lv.folder, "activity", "activity.tcl"))
    libs = args.liberty or read_power_tcl(os.path.join(power, "power.tcl"))
    for lib in libs:
        need(lib, "a Liberty file named in power/power.tcl")
    lv.lib_paths = libs
    lv.cells = load_liberty(libs)
    lv.clock_ports, lv.cases, lv.periods = read_sdc(os.path.join(power, "mode.sdc"))
    report = os.path.join(lv.folder, "report.json")
    lv.report = json.load(open(report)) if os.path.isfile(report) else {}
    odb = os.path.join(lv.folder, "layout", "final.odb")
    if args.netlist:
        lv.net = read_verilog(os.path.join(lv.folder, "layout", "final.v"), lv.cells,
                              {name for name, cell in lv.cells.items() if not name.startswith("sg13g2_")})
        lv.net_source = "layout/final.v"
    else:
        lv.net = read_odb(need(odb, "the layout"), args.scratch)
        lv.net_source = "layout/final.odb"
    if args.netlist:
        # the Verilog netlist leaves out the physical cells (fill, decap, tap): take them from the rows, without power
        for name in set(lv.rows) - set(lv.net.insts):
            row = lv.rows[name]
            if row.internal == 0.0 and row.switching == 0.0:
                kind = "PAD" if row.cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")) else "CORE_SPACER"
                lv.net.insts[name] = [row.cell, kind]
                lv.net.pins[name] = {}
    missing = sorted(set(lv.net.insts) - set(lv.rows))
    extra = sorted(set(lv.rows) - set(lv.net.insts))
    if missing or extra:
        raise Fail(f"{args.instances or os.path.join(power, 'instances.tsv')}: {len(missing)} instances of the layout are not listed"
                   f"{' (first ' + missing[0] + ')' if missing else ''} and {len(extra)} listed are not in it"
                   f"{' (first ' + extra[0] + ')' if extra else ''}: truncated or of another layout")
    lv.top = lv.net.top
    rtl = args.rtl or _rtl_of(lv.folder)
    lv.rtl = rtl
    lv.rtl_map = rtl_drivers(rtl, lv.top) if rtl else []
    classify(lv)
    clock_network(lv)
    split_clock_pins(lv)
    units(lv, blocks)
    lv.gate = gate_model(lv)
    registers(lv, lv.gate)
    return lv


def _rtl_of(folder):
    cmd = os.path.join(folder, "activity", "build.log.cmd")
    if os.path.isfile(cmd):
        match = re.search(r"-I(\S+/rtl)\b", open(cmd).read())
        if match and os.path.isdir(match[1]):
            return match[1]
    return None


def net_activity(lv, net):
    drv = lv.net.driver.get(net)
    if drv is None:
        return None
    key = drv[1] if drv[0] == "" else f"{drv[0]}.{drv[1]}"
    return lv.activity.get(key)


def classify(lv):
    """group of each instance: clock, sequential, combinational, macro, pad (clock is set in clock_network)."""
    lv.group = {}
    lv.kind = {}
    for name, (cell, mtype) in lv.net.insts.items():
        lib = lv.cells.get(cell)
        if mtype == "BLOCK":
            group = "macro"
        elif mtype.startswith("PAD") or mtype == "COVER" or cell.startswith("bondpad"):
            group = "pad"
        elif lib is not None and lib.cg:
            group = "clock"
        elif lib is not None and lib.seq:
            group = "sequential"
        else:
            group = "combinational"
        lv.group[name] = group
    # constants: tie cells and the mode's case analysis, carried through the cell functions
    lv.const = {}
    for port, value in lv.cases.items():
        if port in lv.net.ports:
            lv.const[lv.net.ports[port][0]] = value
    for name, (cell, _) in lv.net.insts.items():
        lib = lv.cells.get(cell)
        if lib is None or lib.seq:
            continue
        for pin, lp in lib.pins.items():
            if lp.direction == "output" and lp.function in ("0", "1") and pin in lv.net.pins[name]:
                lv.const[lv.net.pins[name][pin]] = int(lp.function)
    work = collections.deque(lv.const)
    while work:
        net = work.popleft()
        for inst, pin in lv.net.loads.get(net, []):
            if not inst:
                continue
            out = _comb_output(lv, inst)
            if out is None or out[1] in lv.const:
                continue
            value = _const_value(lv, inst, out[0])
            if value is not None:
                lv.const[out[1]] = value
                work.append(out[1])


def _comb_output(lv, inst):
    """(output pin, net) of a single-output cell that has a Liberty function, else None."""
    cell, mtype = lv.net.insts[inst]
    lib = lv.cells.get(cell)
    if lib is None or lib.seq or lib.cg:
        return None
    outs = [(pin, lp) for pin, lp in lib.pins.items() if lp.direction == "output" and lp.function and pin in lv.net.pins[inst]]
    if len(outs) != 1:
        return None
    return outs[0][0], lv.net.pins[inst][outs[0][0]]


_EXPR_CACHE = {}


def _function(lv, cell, pin):
    key = (cell, pin)
    if key not in _EXPR_CACHE:
        _EXPR_CACHE[key] = parse_expr(lv.cells[cell].pins[pin].function)
    return _EXPR_CACHE[key]


def _pattern(k, n):
    """The n-bit truth-table column of variable k: blocks of 2^k zeros and 2^k ones."""
    half = 1 << k
    if 2 * half > n:
        return 0
    block = ((1 << half) - 1) << half
    return block * (((1 << n) - 1) // ((1 << (2 * half)) - 1))


def _const_value(lv, inst, out_pin, free=None):
    """The constant output of a cell under the known constants, or None; with free=pin, whether the output
    depends on that pin (returns True/False)."""
    cell = lv.net.insts[inst][0]
    expr = _function(lv, cell, out_pin)
    names = sorted(expr_vars(expr))
    unknown = [v for v in names if v == free or lv.const.get(lv.net.pins[inst].get(v)) is None]
    if len(unknown) > 10:
        return None if free is None else True
    n = 1 << len(unknown)
    full = (1 << n) - 1
    env = {}
    for v in names:
        if v in unknown:
            env[v] = _pattern(unknown.index(v), n)
        else:
            env[v] = full if lv.const[lv.net.pins[inst][v]] else 0
    value = eval_bits(expr, env, full)
    if free is not None:
        k = unknown.index(free)
        ones = [j for j in range(n) if j >> k & 1]
        return any((value >> j & 1) != (value >> (j ^ (1 << k)) & 1) for j in ones)
    if value == 0:
        return 0
    if value == full:
        return 1
    return None


def clock_network(lv):
    """Carry each clock from its port through cells whose output depends on it (buffers, inverters, muxes,
    pads) and through clock gates, to the clock pins of registers and macros."""
    lv.clock_of_net = collections.defaultdict(set)
    lv.sinks = []  # (inst, pin, clocks)
    work = collections.deque()
    for port, clock in lv.clock_ports.items():
        if port in lv.net.ports:
            net = lv.net.ports[port][0]
            lv.clock_of_net[net].add(clock)
            work.append(net)
    seen_sink = {}
    while work:
        net = work.popleft()
        clocks = lv.clock_of_net[net]
        for inst, pin in lv.net.loads.get(net, []):
            if not inst:
                continue
            cell, mtype = lv.net.insts[inst]
            lib = lv.cells.get(cell)
            lp = lib.pins.get(pin) if lib else None
            nexts = []
            if lib is not None and lib.cg:
                if lp is not None and lp.cg_role == "clock_gate_clock_pin":
                    nexts = [n for p, n in lv.net.pins[inst].items() if lib.pins.get(p) and lib.pins[p].cg_role == "clock_gate_out_pin"]
            elif lib is not None and lib.seq:
                if lp is not None and lp.clock:
                    seen_sink.setdefault((inst, pin), set()).update(clocks)
            elif mtype == "BLOCK":
                seen_sink.setdefault((inst, pin), set()).update(clocks)
            else:
                out = _comb_output(lv, inst)
                if out is not None and out[1] not in lv.const and pin in expr_vars(_function(lv, cell, out[0])) \
                        and _const_value(lv, inst, out[0], free=pin):
                    nexts = [out[1]]
            for nxt in nexts:
                if not clocks <= lv.clock_of_net[nxt]:
                    lv.clock_of_net[nxt] |= clocks
                    work.append(nxt)
    lv.sinks = [(inst, pin, clocks) for (inst, pin), clocks in seen_sink.items()]
    lv.clock_cells = set()
    for net in lv.clock_of_net:
        drv = lv.net.driver.get(net)
        if drv and drv[0] and lv.group[drv[0]] not in ("macro", "pad"):
            lv.clock_cells.add(drv[0])
            lv.group[drv[0]] = "clock"
    lv.domain = {}
    for inst, pin, clocks in lv.sinks:
        lv.domain[inst] = "+".join(sorted(clocks))
    # cross-check with the sign-off's own grouping where it left one (power/clocks.log)
    lv.group_check = None
    log = os.path.join(lv.folder, "power", "clocks.log")
    if os.path.isfile(log):
        theirs = {}
        for group, name in re.findall(r"^GROUP (\w+) (\S+)$", open(log).read(), re.M):
            theirs[name] = group
        for name in lv.net.insts:
            if lv.group[name] in ("macro", "pad"):
                theirs[name] = lv.group[name]
        differ = [name for name in lv.net.insts if theirs.get(name, "combinational") != lv.group[name]]
        lv.group_check = (len(differ), differ[:5])


def _clock_pin_power(lv, inst, slew, once=False):
    """OpenSTA's internal power of a register's clock pin: each internal_power group of the pin, the average of its
    rise and fall energy at the slew, times the probability of its 'when' from the pins' duties, times the pin's
    toggle rate. A group without 'when' counts in full, beside the conditional ones, as the timer counts it."""
    cell = lv.net.insts[inst][0]
    lib = lv.cells[cell]
    total = 0.0
    for pin, lp in lib.pins.items():
        if not lp.clock or lp.direction != "input":
            continue
        act = lv.activity.get(f"{inst}.{pin}")
        if act is None:
            continue
        conditional = any(w is not None for r, w, _, _ in lp.powers if not r or r == pin)
        for related, when, rise, fall in lp.powers:
            if related and related != pin:
                continue
            if once and when is None and conditional:
                continue  # Liberty's reading: the group without 'when' covers only the states the others leave
            energies = [t.lookup(slew, 0.0) for t in (rise, fall) if t is not None]
            if not energies:
                continue

            def duty(var):
                got = lv.activity.get(f"{inst}.{var}")
                return got[1] if got else 0.5
            p = eval_prob(when, duty) if when is not None else 1.0
            total += sum(energies) / len(energies) * 1e-12 * p * act[0]
    return total


def split_clock_pins(lv):
    lv.clock_pin = {}
    slew = lv.args_slew
    for inst, group in lv.group.items():
        if group != "sequential":
            continue
        lib = lv.cells.get(lv.net.insts[inst][0])
        if lib is None:
            continue
        value = _clock_pin_power(lv, inst, slew)
        lv.clock_pin[inst] = min(value, lv.rows[inst].internal)


# ---------------------------------------------------------------- units

_UNIT = re.compile(r"^(?:IO_BOND_)?((?:g_\w+\[\d+\]\.)*u_\w+(?:\[\d+\])?)\.")


def register_base(inst):
    base = re.sub(r"\$_\w+_$", "", inst)
    bits = []
    while True:
        match = re.match(r"^(.*)\[(\d+)\]$", base)
        if not match:
            break
        bits.insert(0, int(match[2]))
        base = match[1]
    return base, bits


def units(lv, blocks):
    """unit of each instance, as {unit: share}."""
    lv.unit = {}
    blocked = {row[1]: None for row in lv.rtl_map}
    # 1. names: registers and macros keep their hierarchy; registers named after a net of the top module take
    #    the unit of the instance whose output drives that net in the RTL.
    for name, group in lv.group.items():
        if group == "clock":
            continue
        if name.startswith("spare_"):
            lv.unit[name] = {"(spare cells)": 1.0}
            continue
        match = _UNIT.match(name + ".") if group == "macro" else _UNIT.match(name) if group != "pad" else None
        if match and not name.startswith("clk"):
            lv.unit[name] = {match[1]: 1.0}
            continue
        if group == "macro":
            lv.unit[name] = {name.split(".")[0]: 1.0}
            continue
        if group == "pad":
            lv.unit[name] = {"(pad ring)": 1.0}
            continue
        if group == "sequential":
            base, bits = register_base(name)
            scope, _, short = base.rpartition(".")
            scope = scope + "." if scope else ""
            found = None
            for prefix, net, first, last, unit in lv.rtl_map:
                if net == short and prefix == scope and (first is None or (bits and first <= bits[0] <= last)):
                    found = unit
                    break
            if found is None and scope:
                found = scope.rstrip(".")
            if found is None and not re.match(r"^_\d+_$", name):
                found = f"({lv.top})"
            if found is not None:
                lv.unit[name] = {found: 1.0}
    sys.setrecursionlimit(100000)
    # 2. the rest (cells without hierarchy: _01234_, buffers the tools added, ties): the unit of the registers
    #    that the output drives through combinational cells, weighted by fanout; if none, of the registers its
    #    inputs come from; the cell goes whole to the unit with the largest weight.
    rest = [name for name in lv.net.insts if name not in lv.unit and lv.group[name] != "clock"]
    weight = {}

    def forward(inst, stack):
        if inst in weight:
            return weight[inst]
        weight[inst] = collections.Counter()  # guards a loop
        total = collections.Counter()
        for pin, net in lv.net.pins[inst].items():
            drv = lv.net.driver.get(net)
            if not drv or drv[0] != inst:
                continue
            for load, lpin in lv.net.loads.get(net, []):
                if not load:
                    continue
                if load in lv.unit and lv.group[load] != "clock":
                    for unit, share in lv.unit[load].items():
                        total[unit] += share
                elif load not in lv.unit:
                    sub = forward(load, stack + 1)
                    s = sum(sub.values())
                    if s:
                        for unit, c in sub.items():
                            total[unit] += c / s
        weight[inst] = total
        return total

    order = _topological(lv, rest)
    for inst in reversed(order):
        forward(inst, 0)
    back = {}
    for inst in order:
        count = weight.get(inst) or collections.Counter()
        if not count:
            for pin, net in lv.net.pins[inst].items():
                drv = lv.net.driver.get(net)
                if drv and drv[0] and drv[0] != inst:
                    src = lv.unit.get(drv[0]) or back.get(drv[0])
                    if src:
                        for unit, share in src.items():
                            count[unit] += share
        if count:
            best = max(sorted(count), key=lambda u: count[u])
            back[inst] = {best: 1.0}
        else:
            back[inst] = {"(unattributed)" if lv.rows[inst].total else "(no power: fill, tap, unconnected)": 1.0}
    for inst in rest:
        lv.unit[inst] = back[inst]
    # 3. clock network cells: shared among the units of the sinks below them, in proportion to the sinks
    below = {}

    def sinks_of(net, depth=0):
        if net in below:
            return below[net]
        count = collections.Counter()
        below[net] = count
        for inst, pin in lv.net.loads.get(net, []):
            if not inst:
                continue
            if inst in lv.clock_cells and lv.group[inst] == "clock":
                for out_pin, out_net in lv.net.pins[inst].items():
                    lp = lv.cells.get(lv.net.insts[inst][0])
                    if lp and lp.pins.get(out_pin) and lp.pins[out_pin].direction == "output" and out_net in lv.clock_of_net:
                        count.update(sinks_of(out_net, depth + 1))
            elif inst in lv.domain:
                for unit, share in lv.unit.get(inst, {"(unattributed)": 1.0}).items():
                    count[unit] += share
        return count

    sys.setrecursionlimit(100000)
    for inst in lv.clock_cells:
        if lv.group[inst] != "clock":
            continue
        count = collections.Counter()
        for pin, net in lv.net.pins[inst].items():
            lib = lv.cells.get(lv.net.insts[inst][0])
            if lib and lib.pins.get(pin) and lib.pins[pin].direction == "output":
                count.update(sinks_of(net))
        total = sum(count.values())
        lv.unit[inst] = {u: c / total for u, c in count.items()} if total else {"(clock, no sinks)": 1.0}
    lv.unit_of_block = {}
    lv.block_power = {}
    for name, (cell, mtype) in lv.net.insts.items():
        if mtype == "BLOCK" and lv.rows[name].total == 0.0 and cell in blocks:
            lv.block_power[name] = blocks[cell]


def _topological(lv, names):
    names_set = set(names)
    indeg = {n: 0 for n in names}
    succ = collections.defaultdict(list)
    for inst in names:
        for pin, net in lv.net.pins[inst].items():
            drv = lv.net.driver.get(net)
            if drv and drv[0] == inst:
                for load, _ in lv.net.loads.get(net, []):
                    if load in names_set and load != inst:
                        succ[inst].append(load)
                        indeg[load] += 1
    queue = collections.deque(n for n in names if indeg[n] == 0)
    order = []
    while queue:
        n = queue.popleft()
        order.append(n)
        for m in succ[n]:
            indeg[m] -= 1
            if indeg[m] == 0:
                queue.append(m)
    placed = set(order)
    return order + [n for n in names if n not in placed]


# ---------------------------------------------------------------- registers and hold multiplexers

_PASS = re.compile(r"^sg13g2_(buf|dlygate)")


def _root(lv, net):
    """The net behind buffers."""
    seen = 0
    while seen < 50:
        drv = lv.net.driver.get(net)
        if not drv or not drv[0]:
            return net
        cell = lv.net.insts[drv[0]][0]
        if not _PASS.match(cell) or lv.group.get(drv[0]) == "clock":
            return net
        net = lv.net.pins[drv[0]].get("A", net)
        seen += 1
    return net


def _cone(lv, d_net, max_leaves=16):
    """The combinational cone of a net, grown breadth first from the net while it has at most max_leaves leaves:
    [(inst, out pin, out net, {pin: in net})] in evaluation order, its leaves and each net's depth. Leaves stand for
    any value, so what holds on every assignment of them holds in the circuit."""
    cells, depth_of, leaves = {}, {d_net: 0}, {d_net}
    queue = collections.deque([d_net])
    while queue:
        net = queue.popleft()
        if net in lv.const:
            leaves.discard(net)
            continue
        drv = lv.net.driver.get(net)
        out = _comb_output(lv, drv[0]) if drv and drv[0] else None
        if out is None or lv.group.get(drv[0]) == "clock" or drv[0] in cells:
            continue
        inst = drv[0]
        expr = _function(lv, lv.net.insts[inst][0], out[0])
        inputs = {v: lv.net.pins[inst][v] for v in sorted(expr_vars(expr)) if v in lv.net.pins[inst]}
        new = {n for n in inputs.values() if n not in depth_of and n not in lv.const}
        if len(leaves) - 1 + len(new) > max_leaves:
            continue
        cells[inst] = (inst, out[0], net, inputs)
        leaves.discard(net)
        for n in inputs.values():
            if n not in depth_of:
                depth_of[n] = depth_of[net] + 1
                if n not in lv.const:
                    leaves.add(n)
                    queue.append(n)
    # evaluation order
    order, done = [], set(leaves) | {n for n in depth_of if n in lv.const}
    pending = dict(cells)
    while pending:
        progressed = False
        for inst in list(pending):
            _, _, out_net, inputs = pending[inst]
            if all(n in done for n in inputs.values()):
                order.append(pending.pop(inst))
                done.add(out_net)
                progressed = True
        if not progressed:
            for inst in list(pending):
                leaves.add(pending.pop(inst)[2])
            break
    return order, leaves, depth_of


def hold_of(lv, inst):
    """Candidate enables of a flop: [(net, hold value, share of the assignments)] such that whenever the net has that
    value the D input equals the flop's Q, proven on every assignment of the leaves of D's cone (up to 2^16)."""
    pins = lv.net.pins[inst]
    q, d = pins.get("Q"), pins.get("D")
    if q is None or d is None:
        return [], set(), {}
    order, leaves, depth_of = _cone(lv, d)
    q_root = q
    if q not in leaves and not any(q == n for _, _, n, _ in order):
        # Q may reach the cone through buffers that are leaves' drivers: treat those buffered copies as Q
        pass
    copies = {n for n in leaves if _root(lv, n) == q}
    if q in leaves:
        copies.add(q)
    if not copies:
        return [], set(), depth_of
    free = sorted(n for n in leaves if n not in copies and n not in lv.const)
    count = len(free) + 1
    n = 1 << count
    full = (1 << n) - 1
    value = {}
    for k, net in enumerate([None] + free):
        value[net] = _pattern(k, n)
    qbits = value.pop(None)
    for c in copies:
        value[c] = qbits
    for net in depth_of:
        if net in lv.const:
            value[net] = full if lv.const[net] else 0
    for cinst, out_pin, out_net, inputs in order:
        expr = _function(lv, lv.net.insts[cinst][0], out_pin)
        env = {v: value[nn] for v, nn in inputs.items()}
        value[out_net] = eval_bits(expr, env, full)
    if d not in value:
        return [], set(), depth_of
    differ = value[d] ^ qbits
    least = 1
    found = []
    for net, bits in value.items():
        if net in copies or net == d or net in lv.const:
            continue
        for v in (0, 1):
            mask = bits if v else full ^ bits
            if bin(mask).count("1") >= least and not differ & mask:
                found.append((net, v, bin(mask).count("1") / n))
    if not found:
        # no single net: a pair of nets near D whose values together force D to Q (a load condition that synthesis
        # left as two terms, such as a clear beside an enable)
        near = sorted((n for n in value if n not in copies and n != d and n not in lv.const and depth_of.get(n, 99) <= 3),
                      key=lambda n: (depth_of.get(n, 99), n))[:16]
        best = None
        for x, n1 in enumerate(near):
            for n2 in near[x + 1:]:
                for v1 in (0, 1):
                    m1 = value[n1] if v1 else full ^ value[n1]
                    for v2 in (0, 1):
                        mask = m1 & (value[n2] if v2 else full ^ value[n2])
                        c = bin(mask).count("1")
                        if c >= least and not differ & mask and (best is None or c > best[2]):
                            best = ((n1, n2), (v1, v2), c)
        if best:
            found.append((best[0], best[1], best[2] / n))
    # the cells that depend on both the enable and Q are the hold multiplexer: kept per candidate later
    lv._cone_cache[inst] = (order, copies)
    return found, copies, depth_of


def enable_text(net, hold):
    """'net=1 loads' for a net that holds on 0; both terms for a pair."""
    if isinstance(net, tuple):
        return " or ".join(f"{n}={1 - v}" for n, v in zip(net, hold)) + " loads"
    return f"{net}={1 - hold} loads"


def _mux_cells(lv, inst, enable):
    order, copies = lv._cone_cache.get(inst, ([], set()))
    from_q, from_e = set(copies), set(enable) if isinstance(enable, tuple) else {enable}
    cells = []
    for cinst, out_pin, out_net, inputs in order:
        nets = set(inputs.values())
        fq, fe = bool(nets & from_q), bool(nets & from_e)
        if fq:
            from_q.add(out_net)
        if fe:
            from_e.add(out_net)
        if fq and fe:
            cells.append(cinst)
    return cells


def _describe_enable(lv, net):
    """Where an enable comes from: a register's output, a port, or logic (depth and the registers behind)."""
    if isinstance(net, tuple):
        return "two terms: " + "; ".join(_describe_enable(lv, n) for n in net)
    root = _root(lv, net)
    drv = lv.net.driver.get(root)
    if drv and drv[0] == "":
        return f"port {drv[1]}"
    if drv and lv.group.get(drv[0]) == "sequential":
        return f"register {register_base(drv[0])[0]}{''.join(f'[{b}]' for b in register_base(drv[0])[1])}"
    if drv and lv.group.get(drv[0]) == "macro":
        return f"macro {drv[0]}"
    regs, depth, frontier, seen = [], 0, [root], set()
    while frontier and depth < 8:
        depth += 1
        nxt = []
        for n in frontier:
            dv = lv.net.driver.get(n)
            if not dv or not dv[0] or n in seen:
                continue
            seen.add(n)
            if lv.group.get(dv[0]) in ("sequential", "macro"):
                regs.append(register_base(dv[0])[0])
                continue
            nxt.extend(lv.net.pins[dv[0]][p] for p in lv.net.pins[dv[0]] if lv.net.pins[dv[0]][p] != n and p not in ("X", "Y"))
        frontier = nxt
    names = sorted(set(regs))
    short = ", ".join(x.split(".")[-1] for x in names[:3]) + (", ..." if len(names) > 3 else "")
    return f"logic of {len(names)} registers ({short})"


def registers(lv, gate):
    """Flops by unit and register name; each flop's hold candidates; each group's enables."""
    lv._cone_cache = {}
    lv.flops = {}
    wl = gate["workload_hz"]
    for inst, group in lv.group.items():
        if group != "sequential":
            continue
        cell = lv.cells.get(lv.net.insts[inst][0])
        if cell is None or cell.latch:
            lv.flops[inst] = None
            continue
        found, copies, depth_of = hold_of(lv, inst)
        cands = {}
        for net, v, share in found:
            if isinstance(net, tuple):
                # two terms: load when either leaves its hold value; active at most the sum of the two (union bound)
                roots = tuple(_root(lv, x) for x in net)
                acts = [net_activity(lv, r) for r in roots]
                if None in acts:
                    continue
                a = min(1.0, sum((1 - act[1]) if vv else act[1] for act, vv in zip(acts, v)))
                cands[(roots, v)] = (a, net, max(depth_of.get(x, 99) for x in net))
                continue
            root = _root(lv, net)
            act = net_activity(lv, root)
            if act is None:
                continue
            a = (1 - act[1]) if v else act[1]
            key = (root, v)
            if key not in cands or depth_of.get(net, 99) < cands[key][2]:
                cands[key] = (a, net, depth_of.get(net, 99))
        lv.flops[inst] = cands
    groups = collections.defaultdict(list)
    for inst in lv.flops:
        unit = max(lv.unit[inst], key=lv.unit[inst].get)
        base = register_base(inst)[0]
        short = base[len(unit) + 1:] if base.startswith(unit + ".") else base.split(".")[-1]
        groups[(unit, short)].append(inst)

    def saving(bits, key):
        a = lv.flops[bits[0]][key][0]
        return sum((1 - a) * lv.clock_pin.get(i, 0.0) for i in bits) - gate["gate_cost"](len(bits), a, wl)

    lv.reg_groups = []
    for (unit, reg), insts in sorted(groups.items()):
        g = {"unit": unit, "register": reg, "bits": len(insts), "insts": sorted(insts),
             "domain": "+".join(sorted({lv.domain.get(i, "none") for i in insts})),
             "yosys_enable": sum(1 for i in insts if "$_DFFE_" in i), "assign": {}}
        holders = sorted(i for i in insts if lv.flops[i])
        # A: one enable common to every held bit (the register's load condition in the RTL, as a rule)
        best_a = None
        common = set.intersection(*(set(lv.flops[i]) for i in holders)) if holders else set()
        for key in sorted(common, key=lambda k: (lv.flops[holders[0]][k][0], lv.flops[holders[0]][k][2], str(k))):
            s = saving(holders, key)
            if best_a is None or s > best_a[0] + 1e-12:
                best_a = (s, key)
        # B: split, each bit under its best enable, near ties going to the enable that holds the most bits
        split, left = [], set(holders)
        least = {i: min(a for a, _, _ in lv.flops[i].values()) for i in holders}
        while left:
            good = collections.defaultdict(list)
            for i in sorted(left):
                for key, (a, net, depth) in lv.flops[i].items():
                    if a <= least[i] + 0.002:
                        good[key].append(i)
            key = max(sorted(good, key=str), key=lambda k: (len(good[k]), -lv.flops[good[k][0]][k][0], -lv.flops[good[k][0]][k][2]))
            split.append((key, sorted(good[key])))
            left -= set(good[key])
        best_b = sum(saving(bits, key) for key, bits in split)
        if best_a is not None and best_a[0] >= best_b - 1e-12:
            choice = [(best_a[1], holders)]
        else:
            choice = split
        for key, bits in choice:
            for i in bits:
                g["assign"][i] = (key[0], key[1], lv.flops[i][key][1], lv.flops[i][key][0])
        lv.reg_groups.append(g)
    for g in lv.reg_groups:
        subs = collections.defaultdict(list)
        for i in g["insts"]:
            subs[g["assign"][i][:2] if i in g["assign"] else None].append(i)
        g["enables"] = []
        for key, members in subs.items():
            if key is None:
                a = None
                desc = "none (no hold multiplexer)"
                net, v = None, None
            else:
                net, v = key
                a = g["assign"][members[0]][3]
                desc = _describe_enable(lv, net)
            mux = set()
            for i in members:
                if key is not None:
                    mux.update(_mux_cells(lv, i, g["assign"][i][2]))
            g["enables"].append({"net": net, "hold": v, "active": a, "bits": members, "source": desc, "mux": sorted(mux)})
        g["flop_w"] = sum(lv.rows[i].total for i in g["insts"])
        g["clk_w"] = sum(lv.clock_pin.get(i, 0.0) for i in g["insts"])
        g["mux_w"] = sum(lv.rows[c].total for e in g["enables"] for c in e["mux"])
        held = [e for e in g["enables"] if e["active"] is not None]
        hb = sum(len(e["bits"]) for e in held)
        g["hold_bits"] = hb
        g["active"] = sum(e["active"] * len(e["bits"]) for e in held) / hb if hb else None


# ---------------------------------------------------------------- the clock gate and the plan

def gate_model(lv):
    """Power of one sg13g2_slgcp_1 (from Liberty) and the per-bit figures (from instances.tsv)."""
    cell = lv.cells.get(GATE_CELL)
    if cell is None:
        raise Fail(f"{GATE_CELL} is in none of {', '.join(lv.lib_paths)}")
    slew = lv.args_slew
    clk = next(p for p in cell.pins.values() if p.cg_role == "clock_gate_clock_pin")
    out = next(p for p in cell.pins.values() if p.cg_role == "clock_gate_out_pin")
    e_clk = 0.0
    for related, when, rise, fall in clk.powers:
        if when is None and not related:
            e_clk += rise.lookup(slew, 0) + fall.lookup(slew, 0)  # per cycle: one rise, one fall
    seq = [i for i, g in lv.group.items() if g == "sequential" and "CLK" in lv.cells[lv.net.insts[i][0]].pins]
    flops = [i for i in seq if lv.domain.get(i, "") == TOP_DOMAIN] or seq
    # the clock and its rate in the workload
    rate = collections.Counter()
    for i in flops:
        act = lv.activity.get(f"{i}.CLK")
        if act:
            rate[act[0]] += 1
    toggles = rate.most_common(1)[0][0] if rate else 0.0
    wl_hz = toggles / 2
    c_pin = statistics_mean([lv.cells[lv.net.insts[i][0]].pins["CLK"].cap for i in flops])
    # clock switching per sink: the switching power of the buffers that drive register clock pins, per sink,
    # at the full rate (this is what a gated net costs per bit, times its active fraction)
    leaf_sw, leaf_total, leaf_sinks = 0.0, 0.0, 0
    for inst in lv.clock_cells:
        if lv.group[inst] != "clock" or lv.cells.get(lv.net.insts[inst][0]) is None or lv.cells[lv.net.insts[inst][0]].cg:
            continue
        out_nets = [n for p, n in lv.net.pins[inst].items() if lv.cells[lv.net.insts[inst][0]].pins.get(p) and lv.cells[lv.net.insts[inst][0]].pins[p].direction == "output"]
        loads = [l for n in out_nets for l in lv.net.loads.get(n, []) if l[0]]
        regs = [l for l in loads if l[0] in lv.domain and lv.group.get(l[0]) == "sequential"]
        if loads and len(regs) == len(loads):
            leaf_sw += lv.rows[inst].switching
            leaf_total += lv.rows[inst].total
            leaf_sinks += len(regs)
    sw_per_sink = leaf_sw / leaf_sinks if leaf_sinks else 0.0
    clk_bits = [lv.clock_pin[i] for i in flops if i in lv.clock_pin]
    p_ck_bit = statistics_mean(clk_bits)
    p_ck_once = statistics_mean([_clock_pin_power(lv, i, slew, once=True) for i in flops if i in lv.clock_pin])
    vdd = 1.2

    def out_energy(cap):
        total = 0.0
        for related, when, rise, fall in out.powers:
            total += rise.lookup(slew, cap) + fall.lookup(slew, cap)
        return total

    m = {"slew_ns": slew, "e_clk_pj": e_clk, "workload_hz": wl_hz, "c_pin_pf": c_pin,
         "sw_per_sink_w": sw_per_sink, "p_ck_bit_w": p_ck_bit, "p_ck_once_w": p_ck_once, "vdd": vdd,
         "gate_clk_w_120": e_clk * 1e-12 * GATE_MHZ * 1e6, "leaf_sinks": leaf_sinks, "leaf_w": leaf_total}
    m["out_energy"] = out_energy
    m["c_sink_pf"] = sw_per_sink / (vdd * vdd * wl_hz) * 1e12 if wl_hz else 0.0

    def gate_cost(bits, a, hz):
        """The gate's clock pin at the full rate, its output's internal power and the gated net's switching in the
        active cycles only."""
        cap = bits * m["c_sink_pf"]
        return e_clk * 1e-12 * hz + a * (out_energy(cap) * 1e-12 * hz + cap * 1e-12 * vdd * vdd * hz)
    m["gate_cost"] = gate_cost

    def n_min(a, p_mux_bit, p_ck, hz):
        """Smallest N with N ((1-a) P_ck + P_mux) >= gate_cost(N, a)."""
        for bits in range(1, 10000):
            if bits * ((1 - a) * p_ck + p_mux_bit) >= gate_cost(bits, a, hz):
                return bits
        return None
    m["n_min"] = n_min
    return m


def statistics_mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0.0


def plan(lv, gate):
    """The gating list: one gate per (unit, enable), by the rule."""
    wl = gate["workload_hz"]
    muxes = [len(e["bits"]) for g in lv.reg_groups for e in g["enables"] if e["active"] is not None]
    mux_w = sum(g["mux_w"] for g in lv.reg_groups)
    held = sum(muxes)
    lv.p_mux_bit = mux_w / held if held else 0.0
    lv.n_min = {a: gate["n_min"](a, lv.p_mux_bit, gate["p_ck_bit_w"] * GATE_MHZ * 1e6 / wl, GATE_MHZ * 1e6)
                for a in (1 / 12, 0.25, ACTIVE_LIMIT)}
    lv.n_rule = lv.n_min[ACTIVE_LIMIT]
    lv.n_once = gate["n_min"](ACTIVE_LIMIT, lv.p_mux_bit, gate["p_ck_once_w"] * GATE_MHZ * 1e6 / wl, GATE_MHZ * 1e6)
    clusters = collections.defaultdict(lambda: {"bits": [], "regs": collections.Counter(), "mux": set()})
    for g in lv.reg_groups:
        for e in g["enables"]:
            if e["active"] is None:
                continue
            key = (g["unit"], e["net"], e["hold"])
            c = clusters[key]
            c["bits"].extend(e["bits"])
            c["regs"][g["register"]] += len(e["bits"])
            c.setdefault("regs_clk", collections.Counter())[g["register"]] += sum(lv.clock_pin.get(i, 0.0) for i in e["bits"])
            c["mux"].update(e["mux"])
            c["active"] = e["active"]
            c["source"] = e["source"]
            c.setdefault("groups", []).append(g)
    lv.plan = []
    for (unit, net, hold), c in clusters.items():
        a = c["active"]
        bits = len(c["bits"])
        clk = sum(lv.clock_pin.get(i, 0.0) for i in c["bits"])
        mux = sum(lv.rows[x].total for x in c["mux"])
        domain = "+".join(sorted({lv.domain.get(i, "none") for i in c["bits"]}))
        cost = gate["gate_cost"](bits, a, wl)
        saving = (1 - a) * clk + mux - cost
        reason = ""
        names = [f"{unit}.{r}" for r in c["regs"]]
        for pattern, why in EXCLUDED:
            if any(pattern.search(n) for n in names):
                reason = why
                break
        if not reason and all("$_DFFE_" not in i for i in c["bits"]):
            reason = "no enable in the RTL (loads every cycle; a carry or toggle condition)"
        if not reason and lv.block_kind == "chip":
            if domain != TOP_DOMAIN:
                reason = f"domain {domain}, not {TOP_DOMAIN}"
            elif unit not in TOP_UNITS and not unit.startswith(tuple(TOP_UNITS)):
                reason = "outside the rule's top units"
        if not reason and a >= ACTIVE_LIMIT:
            reason = f"enable active {a:.0%} of the time"
        if not reason and bits < lv.n_rule:
            reason = f"{bits} bits, below the minimum {lv.n_rule}"
        if not reason and saving <= 0:
            reason = "saves nothing"
        lv.plan.append({"unit": unit, "net": net, "hold": hold, "active": a, "bits": bits, "regs": dict(c["regs"]),
                        "regs_share": {r: (x / clk if clk else 1 / len(c["regs"])) for r, x in c["regs_clk"].items()},
                        "clk_w": clk, "mux_w": mux, "cost_w": cost, "saving_w": saving, "domain": domain,
                        "source": c["source"], "reason": reason, "gate": not reason, "terms": 2 if isinstance(net, tuple) else 1})
    lv.plan.sort(key=lambda p: (not p["gate"], -p["saving_w"]))
    # SRAMs: the clock power charged while deselected, removed by a gate on the access enable
    lv.srams = []
    for inst, (cell, mtype) in sorted(lv.net.insts.items()):
        lib = lv.cells.get(cell)
        if mtype != "BLOCK" or lib is None or not cell.startswith("RM_"):
            continue
        clk_pin = next((p for p, lp in lib.pins.items() if lp.clock and lp.direction == "input"), None)
        men = next((p for p in sorted(lib.pins) if re.search(r"(^|_)(MEN|CS|CEN|ME)$", p) and "BIST" not in p), None)
        act = lv.activity.get(f"{inst}.{clk_pin}")
        if act is None or men is None:
            continue

        def duty(var):
            got = lv.activity.get(f"{inst}.{var}")
            return got[1] if got else 0.5
        total, deselected = 0.0, 0.0
        for related, when, rise, fall in lib.pins[clk_pin].powers:
            energies = [t.lookup(0.05, 0) for t in (rise, fall) if t is not None]
            if not energies:
                continue
            p = eval_prob(when, duty) if when is not None else 1.0
            w = sum(energies) / len(energies) * 1e-12 * p * act[0]
            total += w
            if when is not None and ("not", ("var", men)) in _conjuncts(when):
                deselected += w
        cost = gate["gate_cost"](1, duty(men), wl) if deselected else 0.0
        lv.srams.append({"inst": inst, "cell": cell, "enable": men, "enable_duty": duty(men), "clock_w": total,
                         "deselected_w": deselected, "cost_w": cost, "saving_w": max(deselected - cost, 0.0),
                         "measured_w": lv.rows[inst].total, "unit": max(lv.unit[inst], key=lv.unit[inst].get)})


def _conjuncts(node):
    if node[0] == "and":
        return _conjuncts(node[1]) + _conjuncts(node[2])
    return [node]


# ---------------------------------------------------------------- tables

GROUPS = ("clock", "clock pins", "sequential", "combinational", "macro", "pad")


def group_table(lv):
    t = {g: [0, 0.0, 0.0, 0.0, 0.0] for g in GROUPS}
    for inst, row in lv.rows.items():
        group = lv.group[inst]
        internal = row.internal
        if group == "sequential" and inst in lv.clock_pin:
            cp = lv.clock_pin[inst]
            t["clock pins"][0] += 1
            t["clock pins"][1] += cp
            t["clock pins"][4] += cp
            internal -= cp
        entry = t[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += row.switching
        entry[3] += row.leakage
        entry[4] += internal + row.switching + row.leakage
    for inst, watts in lv.block_power.items():
        t["macro"][1] += watts["before"]
        t["macro"][4] += watts["before"]
    return t


def unit_table(lv):
    cols = ("clock", "clock pins", "sequential", "combinational", "macro", "pad", "leakage", "total")
    out = collections.defaultdict(lambda: dict.fromkeys(cols, 0.0) | {"cells": 0.0})
    for inst, row in lv.rows.items():
        group = lv.group[inst]
        for unit, share in lv.unit[inst].items():
            e = out[unit]
            e["cells"] += share
            dyn = row.internal + row.switching
            if group == "sequential" and inst in lv.clock_pin:
                e["clock pins"] += share * lv.clock_pin[inst]
                dyn -= lv.clock_pin[inst]
            e[group] += share * dyn
            e["leakage"] += share * row.leakage
            e["total"] += share * row.total
        if inst in lv.block_power:
            unit = max(lv.unit[inst], key=lv.unit[inst].get)
            out[unit]["macro"] += lv.block_power[inst]["before"]
            out[unit]["total"] += lv.block_power[inst]["before"]
    return out


def module_of(unit):
    """g_branch[2].u_rx_front -> u_rx_front (x4 rolled up)."""
    return re.sub(r"\[\d+\]", "[*]", unit)


def print_level(lv, out):
    w = out.write
    total = sum(r.total for r in lv.rows.values()) + sum(b["before"] for b in lv.block_power.values())
    lv.total_w = total
    w(f"\n=== {lv.name}: {lv.top}, {len(lv.rows)} instances, {total * 1e3:.3f} mW "
      f"(netlist {lv.net_source}, RTL names from {lv.rtl or 'none'})\n")
    fig = lv.report.get("figures", {})
    if "power_mw" in fig:
        w(f"sign-off report.json: power {fig['power_mw']:.3f} mW, clock {fig.get('clock_power_mw', 0):.3f}, sequential "
          f"{fig.get('sequential_power_mw', 0):.3f}, combinational {fig.get('combinational_power_mw', 0):.3f}, macro "
          f"{fig.get('macro_power_mw', 0):.3f}, pad {fig.get('pad_power_mw', 0):.3f} mW\n")
    if lv.group_check is not None:
        w(f"groups against the sign-off's power/clocks.log: {lv.group_check[0]} instances differ"
          f"{' (' + ', '.join(lv.group_check[1]) + ')' if lv.group_check[0] else ''}\n")
    w("\na) by group (mW)\n")
    t = group_table(lv)
    w(f"{'group':<34}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>9}{'total':>9}{'share':>7}\n")
    labels = {"clock": "clock network (buffers, gates)", "clock pins": "register clock pins (internal)",
              "sequential": "sequential (rest of flops)", "combinational": "combinational", "macro": "macro", "pad": "pad"}
    for g in GROUPS:
        c, i, s, l, tt = t[g]
        w(f"{labels[g]:<34}{c:>7}{i * 1e3:>10.3f}{s * 1e3:>10.3f}{l * 1e3:>9.4f}{tt * 1e3:>9.3f}{tt / total:>7.1%}\n")
    c = sum(t[g][0] for g in GROUPS if g != "clock pins")
    w(f"{'total':<34}{c:>7}{sum(t[g][1] for g in GROUPS) * 1e3:>10.3f}{sum(t[g][2] for g in GROUPS) * 1e3:>10.3f}"
      f"{sum(t[g][3] for g in GROUPS) * 1e3:>9.4f}{total * 1e3:>9.3f}\n")
    w(f"clock network with register clock pins: {(t['clock'][4] + t['clock pins'][4]) * 1e3:.3f} mW "
      f"({(t['clock'][4] + t['clock pins'][4]) / total:.1%})\n")
    for inst, b in lv.block_power.items():
        w(f"  macro {inst}: {b['before'] * 1e3:.3f} mW before gating, {b['after'] * 1e3:.3f} mW after ({b['source']})\n")
    w("Split: a cell is 'clock network' when a clock reaches its output (carried from the SDC's clock ports through\n"
      "cells whose output depends on it, and through clock gates); registers are the Liberty ff/latch cells. A\n"
      "register's clock-pin internal power is taken out of 'sequential': each internal_power group of its clock\n"
      f"pin, mean rise/fall energy at {lv.args_slew * 1e3:.0f} ps, times its 'when' probability from the pins' duties,\n"
      "times the pin's toggle rate (the group without 'when' counts in full, as OpenSTA counts it).\n")
    w("\nb) by unit (mW)\n")
    u = unit_table(lv)
    w("Rule: registers and macros by their hierarchical names (a register named after a net of the top module by the\n"
      "instance whose output drives that net in the RTL); a clock-network cell is shared among the units of the\n"
      "register and macro clock pins below it, in proportion to their number; any other cell without hierarchy goes\n"
      "whole to the unit whose registers its output reaches through combinational cells (weighted by fanout), else to\n"
      "the unit its inputs come from.\n")
    cols = ("clock", "clock pins", "sequential", "combinational", "macro", "pad", "leakage", "total")
    w(f"{'unit':<34}{'cells':>7}" + "".join(f"{c[:10]:>11}" for c in cols) + "\n")
    for unit in sorted(u, key=lambda k: -u[k]["total"]):
        e = u[unit]
        w(f"{unit:<34}{e['cells']:>7.0f}" + "".join(f"{e[c] * 1e3:>11.3f}" for c in cols) + "\n")
    rolled = collections.defaultdict(lambda: collections.Counter())
    for unit, e in u.items():
        key = module_of(unit)
        rolled[key]["copies"] += 1
        for c in cols:
            rolled[key][c] += e[c]
    lv.units_rolled = rolled
    lv.units = u
    w("\nby unit, copies added up (mW)\n")
    w(f"{'unit':<34}{'copies':>7}" + "".join(f"{c[:10]:>11}" for c in cols) + "\n")
    for unit in sorted(rolled, key=lambda k: -rolled[k]["total"]):
        e = rolled[unit]
        w(f"{unit:<34}{e['copies']:>7}" + "".join(f"{e[c] * 1e3:>11.3f}" for c in cols) + "\n")


def print_registers(lv, gate, out):
    w = out.write
    flops = [i for i, f in lv.flops.items() if f is not None]
    held = sum(g["hold_bits"] for g in lv.reg_groups)
    yosys = sum(g["yosys_enable"] for g in lv.reg_groups)
    agree = sum(1 for i in flops if bool(lv.flops[i]) == ("$_DFFE_" in i))
    w(f"\nc) register groups: {len(flops)} flops, {held} with a hold multiplexer; synthesis named {yosys} as enable flops "
      f"($_DFFE_), the two agree on {agree} flops\n")
    w("A hold multiplexer is a net in the flop's D cone whose one value forces D to the flop's own Q (a mux2 select\n"
      "or its AND-OR equivalent; the kit has no enable-flop cell), proven on every assignment of the leaves of D's cone\n"
      "grown to at most 16 leaves; failing one net, a pair of nets near D. Its cells are those that depend on both that\n"
      "net and Q. A group takes one enable common to its held bits where that saves the most, else each bit takes the\n"
      "enable it is held by the longest, near ties going to the enable shared by the most bits.\n"
      "active = fraction of time the enable loads (duty of the net, or 1 - duty where the hold value is 1; a pair: the\n"
      "sum of its two terms' fractions, an upper bound).\n")
    w(f"{'unit':<28}{'register':<26}{'dom':>9}{'bits':>5}{'hold':>5}{'active':>8}{'flops uW':>10}{'clk pin':>9}{'mux uW':>8}  enable\n")
    for g in sorted(lv.reg_groups, key=lambda g: -g["flop_w"]):
        a = "-" if g["active"] is None else f"{g['active']:.4f}"
        ens = [e for e in g["enables"] if e["active"] is not None]
        en = ("; ".join(f"{enable_text(e['net'], e['hold'])} ({e['source']})" for e in ens[:1])
              + (f" and {len(ens) - 1} more" if len(ens) > 1 else "")) if ens else "none"
        w(f"{g['unit'][:27]:<28}{g['register'][:25]:<26}{g['domain'][:8]:>9}{g['bits']:>5}{g['hold_bits']:>5}{a:>8}"
          f"{g['flop_w'] * 1e6:>10.1f}{g['clk_w'] * 1e6:>9.1f}{g['mux_w'] * 1e6:>8.2f}  {en}\n")


def print_groups_rolled(lv, out, top=30):
    """Register groups with the copies of a unit added up (g_branch[*].u_decoder), the largest first."""
    w = out.write
    share = collections.defaultdict(lambda: [0, 0.0])
    for p in lv.plan:
        if p["gate"]:
            for r, n in p["regs"].items():
                share[(module_of(p["unit"]), r)][0] += n
                share[(module_of(p["unit"]), r)][1] += p["saving_w"] * p["regs_share"][r]
    rows = collections.defaultdict(lambda: {"copies": 0, "bits": 0, "hold": 0, "act": 0.0, "flop": 0.0, "clk": 0.0, "mux": 0.0})
    for g in lv.reg_groups:
        e = rows[(module_of(g["unit"]), g["register"])]
        e["copies"] += 1
        e["bits"] += g["bits"]
        e["hold"] += g["hold_bits"]
        e["act"] += (g["active"] or 0.0) * g["hold_bits"]
        e["flop"] += g["flop_w"]
        e["clk"] += g["clk_w"]
        e["mux"] += g["mux_w"]
    w(f"\nregister groups with copies added up ({lv.name}), the {top} largest of {len(rows)} (uW in the workload)\n")
    w(f"{'unit':<26}{'register':<22}{'copies':>7}{'bits':>6}{'hold':>6}{'active':>8}{'flops':>9}{'clk pin':>9}{'mux':>7}"
      f"{'gated':>7}{'saving':>8}\n")
    for key in sorted(rows, key=lambda k: -rows[k]["flop"])[:top]:
        e = rows[key]
        a = f"{e['act'] / e['hold']:.4f}" if e["hold"] else "-"
        gb, sv = share[key]
        w(f"{key[0][:25]:<26}{key[1][:21]:<22}{e['copies']:>7}{e['bits']:>6}{e['hold']:>6}{a:>8}{e['flop'] * 1e6:>9.1f}"
          f"{e['clk'] * 1e6:>9.1f}{e['mux'] * 1e6:>7.2f}{gb:>7}{sv * 1e6:>8.1f}\n")


def print_plan(lv, gate, out):
    w = out.write
    wl = gate["workload_hz"]
    scale = GATE_MHZ * 1e6 / wl
    p_ck120 = gate["p_ck_bit_w"] * scale
    w(f"\nminimum group size ({lv.name})\n")
    w(f"  gate {GATE_CELL}: clock pin {gate['e_clk_pj']:.4f} pJ a cycle (rise + fall at {gate['slew_ns'] * 1e3:.0f} ps) -> "
      f"{gate['gate_clk_w_120'] * 1e6:.3f} uW at {GATE_MHZ:.0f} MHz; output GCLK {gate['out_energy'](16 * gate['c_sink_pf']):.4f} pJ a cycle "
      f"into 16 bits, and the gated net {gate['c_sink_pf'] * 1e3:.2f} fF a bit (from the leaf clock buffers' switching, "
      f"{gate['sw_per_sink_w'] * 1e6:.3f} uW a sink over {gate['leaf_sinks']} sinks), both in active cycles only\n")
    w(f"  per bit: flop clock pin {gate['p_ck_bit_w'] * 1e6:.3f} uW in the workload ({wl / 1e6:.2f} MHz of clock), "
      f"{p_ck120 * 1e6:.3f} uW at {GATE_MHZ:.0f} MHz; hold multiplexer {lv.p_mux_bit * 1e9:.2f} nW a held bit\n")
    w("  N_min(a) = smallest N with N ((1 - a) P_ck + P_mux) >= P_gate_clk + a (E_gclk(N C_bit) f + N C_bit V^2 f)\n")
    for a, n in lv.n_min.items():
        w(f"    a = {a:.3f}: N_min = {n}\n")
    w(f"  the rule's minimum (enable active up to {ACTIVE_LIMIT:.0%}): {lv.n_rule} bits\n")
    w(f"  check: the timer counts the clock pin's group without 'when' beside the conditional ones; with it counted once\n"
      f"  ({gate['p_ck_once_w'] * GATE_MHZ * 1e6 / wl * 1e6:.3f} uW a bit at {GATE_MHZ:.0f} MHz) the minimum would be {lv.n_once} bits\n")
    w(f"\ngating list ({lv.name}): one gate per unit and enable; saving = (1 - a) clock-pin power + hold multiplexers - gate, "
      f"in the workload (uW)\n")
    w(f"{'':2}{'unit':<26}{'bits':>5}{'active':>8}{'clk pin':>9}{'mux':>7}{'gate':>7}{'saving':>9}  registers / enable / decision\n")
    gated = 0.0
    for p in lv.plan:
        regs = ", ".join(f"{r}" + (f"({n})" if len(p["regs"]) > 1 else "") for r, n in sorted(p["regs"].items(), key=lambda x: -x[1]))
        mark = "G " if p["gate"] else "  "
        if p["gate"]:
            gated += p["saving_w"]
        if not p["gate"] and p["saving_w"] < 5e-6 and p["reason"].startswith(("enable active", "no enable")):
            continue
        w(f"{mark}{p['unit'][:25]:<26}{p['bits']:>5}{p['active']:>8.4f}{p['clk_w'] * 1e6:>9.1f}{p['mux_w'] * 1e6:>7.2f}"
          f"{p['cost_w'] * 1e6:>7.2f}{p['saving_w'] * 1e6:>9.1f}  {regs[:70]} | {enable_text(p['net'], p['hold'])}, "
          f"{p['source']}{' | not gated: ' + p['reason'] if p['reason'] else ''}\n")
    sram = sum(s["saving_w"] for s in lv.srams)
    for s in lv.srams:
        w(f"  SRAM {s['inst']}: clock power {s['clock_w'] * 1e6:.1f} uW by its Liberty, {s['deselected_w'] * 1e6:.1f} uW of it while "
          f"deselected ({s['enable']} low {1 - s['enable_duty']:.4%} of the time); gate on {s['enable']} saves "
          f"{s['saving_w'] * 1e6:.1f} uW (gate {s['cost_w'] * 1e6:.2f} uW)\n")
    lv.gated_w = gated
    lv.sram_w = sram
    gated_bits = [p for p in lv.plan if p["gate"]]
    share = sum(p["bits"] for p in gated_bits) / gate["leaf_sinks"] if gate["leaf_sinks"] else 0.0
    idle = sum(p["bits"] * (1 - p["active"]) for p in gated_bits) / gate["leaf_sinks"] if gate["leaf_sinks"] else 0.0
    w(f"  not counted: the clock tree's leaf level (buffers that drive register clock pins only) takes "
      f"{gate['leaf_w'] * 1e3:.3f} mW for {gate['leaf_sinks']} sinks; the gated bits are {share:.0%} of them, so a tree "
      f"rebuilt behind the gates could save up to about {gate['leaf_w'] * idle * 1e3:.3f} mW more\n")
    w(f"  registers gated: {sum(p['bits'] for p in lv.plan if p['gate'])} bits in {sum(1 for p in lv.plan if p['gate'])} gates, "
      f"saving {gated * 1e3:.3f} mW; SRAM gates {sram * 1e3:.3f} mW\n")


def totals(levels, out):
    w = out.write
    w("\nexpected totals after gating (workload, typical corner, mode func)\n")
    for lv in levels:
        own = sum(r.total for r in lv.rows.values())
        own_after = own - lv.gated_w - lv.sram_w
        blocks_before = sum(b["before"] for b in lv.block_power.values())
        blocks_after = sum(b["after"] for b in lv.block_power.values())
        lv.after_w = own_after + blocks_after
        w(f"  {lv.name}: {(own + blocks_before) * 1e3:.3f} mW -> {lv.after_w * 1e3:.3f} mW (own cells {own * 1e3:.3f} -> "
          f"{own_after * 1e3:.3f}" + (f", blocks {blocks_before * 1e3:.3f} -> {blocks_after * 1e3:.3f}" if lv.block_power else "") + ")\n")


def write_tsv(levels, path):
    """Two tables in one file, told apart by the first column: 'group' rows (one per register group) and 'gate'
    rows (one per gate of the plan, and the candidates left ungated with the reason)."""
    with open(path, "w") as f:
        f.write("# Generated by scripts/power_breakdown.py from the release 1.2 sign-off folders; do not edit.\n")
        f.write("# group rows: level unit register domain bits hold_bits synth_enable_bits active flops_uw clock_pin_uw hold_mux_uw "
                "gated_bits saving_uw enables\n")
        f.write("# gate rows: level unit enable enable_source domain bits active clock_pin_uw hold_mux_uw gate_uw saving_uw "
                "decision registers (the gates of the plan, then the candidates left ungated that would save something)\n")
        f.write("# uW are the workload's (typical corner, mode func); active = fraction of time the enable loads.\n")
        for lv in levels:
            share = collections.defaultdict(lambda: [0, 0.0])
            for p in lv.plan:
                if p["gate"]:
                    for r, n in p["regs"].items():
                        share[(p["unit"], r)][0] += n
                        share[(p["unit"], r)][1] += p["saving_w"] * p["regs_share"][r]
            for g in sorted(lv.reg_groups, key=lambda g: (g["unit"], g["register"])):
                ens = [e for e in g["enables"] if e["active"] is not None]
                gb, sv = share[(g["unit"], g["register"])]
                f.write("\t".join(["group", lv.name, g["unit"], g["register"], g["domain"], str(g["bits"]), str(g["hold_bits"]),
                                   str(g["yosys_enable"]), "-" if g["active"] is None else f"{g['active']:.5f}",
                                   f"{g['flop_w'] * 1e6:.2f}", f"{g['clk_w'] * 1e6:.2f}", f"{g['mux_w'] * 1e6:.3f}", str(gb),
                                   f"{sv * 1e6:.2f}", ("; ".join(f"{enable_text(e['net'], e['hold'])} ({len(e['bits'])} bits, "
                                                                 f"active {e['active']:.5f})" for e in ens[:4])
                                                       + (f"; and {len(ens) - 4} more" if len(ens) > 4 else "")) or "none"]) + "\n")
            for p in lv.plan:
                if not p["gate"] and p["saving_w"] <= 0:
                    continue
                f.write("\t".join(["gate", lv.name, p["unit"], enable_text(p["net"], p["hold"]), p["source"], p["domain"],
                                   str(p["bits"]), f"{p['active']:.5f}", f"{p['clk_w'] * 1e6:.2f}", f"{p['mux_w'] * 1e6:.3f}",
                                   f"{p['cost_w'] * 1e6:.2f}", f"{p['saving_w'] * 1e6:.2f}",
                                   "gate" + (" (two-term enable)" if p["terms"] == 2 else "") if p["gate"] else "ungated: " + p["reason"],
                                   ", ".join(f"{r}({n})" for r, n in sorted(p["regs"].items()))]) + "\n")
            for s in lv.srams:
                f.write("\t".join(["gate", lv.name, s["unit"], f"{s['enable']} (SRAM {s['inst']})", "macro access enable",
                                   TOP_DOMAIN, "1", f"{s['enable_duty']:.5f}", f"{s['deselected_w'] * 1e6:.2f}", "0.000",
                                   f"{s['cost_w'] * 1e6:.2f}", f"{s['saving_w'] * 1e6:.2f}", "gate (SRAM clock)", s["cell"]]) + "\n")


def print_plan_summary(lv, out):
    w = out.write
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0, 0.0, 0.0])
    for p in lv.plan:
        key = module_of(p["unit"])
        if p["gate"]:
            e = rows[key]
            e[0] += 1
            e[1] += p["bits"]
            e[2] += p["saving_w"]
            if p["terms"] == 2:
                e[3] += p["bits"]
                e[4] += p["saving_w"]
        elif p["saving_w"] > 0 and p["active"] < ACTIVE_LIMIT:
            rows[key][5] += p["saving_w"]
    w(f"\ngating plan by unit ({lv.name}; copies added up): gates, bits, saving in mW, of which two-term enables, and what\n"
      f"ungated candidates with a positive saving would add\n")
    w(f"{'unit':<34}{'gates':>6}{'bits':>6}{'saving':>9}{'2-term bits':>12}{'2-term mW':>10}{'left out mW':>12}\n")
    for key in sorted(rows, key=lambda k: -rows[k][2]):
        e = rows[key]
        w(f"{key:<34}{e[0]:>6}{e[1]:>6}{e[2] * 1e3:>9.3f}{e[3]:>12}{e[4] * 1e3:>10.3f}{e[5] * 1e3:>12.3f}\n")
    w(f"{'total':<34}{sum(e[0] for e in rows.values()):>6}{sum(e[1] for e in rows.values()):>6}"
      f"{sum(e[2] for e in rows.values()) * 1e3:>9.3f}{sum(e[3] for e in rows.values()):>12}"
      f"{sum(e[4] for e in rows.values()) * 1e3:>10.3f}{sum(e[5] for e in rows.values()) * 1e3:>12.3f}\n")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0], formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folders", nargs="+", help="sign-off folders, the partition before the chip")
    parser.add_argument("--rtl", help="RTL folder for the names of the top module's nets (default: the one the activity was built from)")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: those of power/power.tcl)")
    parser.add_argument("--netlist", action="store_true", help="read layout/final.v instead of layout/final.odb")
    parser.add_argument("--clock-slew", type=float, default=0.03, help="slew at register clock pins, ns (default 0.03)")
    parser.add_argument("--instances", help="read this file for power/instances.tsv (one folder only)")
    parser.add_argument("--scratch", help="folder for the odb dump (default: a temporary folder)")
    parser.add_argument("--tsv", help="write the register groups and the gates here (tab-separated)")
    parser.add_argument("--json", help="write the key figures here")
    parser.add_argument("--breakdown-only", action="store_true",
                        help="print the breakdown by group and unit only, for a design that is already gated")
    args = parser.parse_args(argv)
    if args.instances and len(args.folders) != 1:
        parser.error("--instances goes with one folder")
    temp = None
    if not args.scratch:
        temp = args.scratch = tempfile.mkdtemp(prefix="power_breakdown.")
    os.makedirs(args.scratch, exist_ok=True)
    out = sys.stdout
    try:
        levels, blocks = [], {}
        for folder in args.folders:
            if not os.path.isdir(folder):
                raise Fail(f"{folder}: missing (a sign-off folder)")
            Level.args_slew = args.clock_slew
            lv = analyse(folder, args, blocks)
            lv.block_kind = "chip" if lv.block_power or any(t == "BLOCK" and not c.startswith("RM_") for c, t in lv.net.insts.values()) else "block"
            for inst, (cell, mtype) in lv.net.insts.items():
                if mtype == "BLOCK" and lv.rows[inst].total == 0.0 and inst not in lv.block_power:
                    sibling = os.path.join(os.path.dirname(lv.folder), cell + ".full", "report.json")
                    if not os.path.isfile(sibling):
                        raise Fail(f"{inst} ({cell}) has no power in instances.tsv and no sign-off folder was given for it "
                                   f"({sibling} missing)")
                    mw = json.load(open(sibling))["figures"]["power_mw"]
                    lv.block_power[inst] = {"before": mw / 1e3, "after": mw / 1e3, "source": sibling + ", not gated"}
            print_level(lv, out)
            if args.breakdown_only:
                levels.append(lv)
                continue
            gate = lv.gate
            plan(lv, gate)
            print_registers(lv, gate, out)
            print_plan(lv, gate, out)
            print_plan_summary(lv, out)
            print_groups_rolled(lv, out)
            levels.append(lv)
            own = sum(r.total for r in lv.rows.values())
            after = own - lv.gated_w - lv.sram_w + sum(b["after"] for b in lv.block_power.values())
            blocks[lv.top] = {"before": own + sum(b["before"] for b in lv.block_power.values()), "after": after,
                              "source": "from " + lv.folder}
        if args.breakdown_only:
            return 0
        totals(levels, out)
        if args.tsv:
            write_tsv(levels, args.tsv)
        if args.json:
            figures = {}
            for lv in levels:
                t = group_table(lv)
                figures[lv.name] = {
                    "total_mw": lv.total_w * 1e3, "after_mw": lv.after_w * 1e3,
                    "groups_mw": {g: t[g][4] * 1e3 for g in GROUPS}, "leakage_mw": {g: t[g][3] * 1e3 for g in GROUPS},
                    "units_mw": {u: {k: v * 1e3 for k, v in e.items() if k != "cells"} for u, e in lv.units.items()},
                    "n_min": {f"{a:.3f}": n for a, n in lv.n_min.items()}, "n_rule": lv.n_rule,
                    "gate": {k: v for k, v in lv.gate.items() if not callable(v)}, "p_mux_bit_w": lv.p_mux_bit,
                    "plan": [{k: v for k, v in p.items()} for p in lv.plan if p["gate"]],
                    "srams": lv.srams, "gated_mw": lv.gated_w * 1e3, "sram_mw": lv.sram_w * 1e3}
            json.dump(figures, open(args.json, "w"), indent=1, default=str)
    except Fail as error:
        sys.stderr.write(f"power_breakdown: error: {error}\n")
        return 2
    finally:
        if temp:
            shutil.rmtree(temp, ignore_errors=True)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
