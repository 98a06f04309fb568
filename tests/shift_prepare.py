#!/usr/bin/env python3
# ----------------------------------------------------------------------
# shift_prepare.py
# Cell models and chain tables for the shift simulation
# ----------------------------------------------------------------------

import argparse
import gzip
import re
import sys
from pathlib import Path

TILES       = 8
TILE_CHAINS = 8
PEEK_CHUNK  = 2000

# Only the two phase counter flops may stay out of the chains, because
# they make the shift clocks. Synthesis may name them after scan_phase.
UNSCANNED_ALLOWED = re.compile(r"^u_test_clocks\.")
UNSCANNED_LIMIT   = 2


class PrepareError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = parse_cell(text, match.end(), name)
    return cells


def group_end(text, start):
    depth = 1
    index = start
    while depth:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            raise PrepareError("unbalanced braces in Liberty")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return index


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def top_level(body):
    # Drop nested groups, keeping only this group's own attributes
    out = []
    index = 0
    for match in re.finditer(r"\{", body):
        if match.start() < index:
            continue
        out.append(body[index:match.start()])
        index = group_end(body, match.end())
    out.append(body[index:])
    return "".join(out)


def parse_cell(text, start, name):
    end = group_end(text, start)
    body = text[start:end - 1]
    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "statetable": None,
            "gating": attribute(top_level(body), "clock_gating_integrated_cell")}
    for match in re.finditer(r"\b(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", body):
        kind = match.group(1)
        inner_end = group_end(body, match.end())
        inner = body[match.end():inner_end - 1]
        own = top_level(inner)
        if kind == "pin":
            pin = match.group(2).strip().strip('"')
            cell["pins"][pin] = {"direction": attribute(own, "direction"),
                                 "function": attribute(own, "function"),
                                 "state_function": attribute(own, "state_function")}
        elif kind == "ff":
            cell["ff"] = {"states": [s.strip().strip('"') for s in match.group(2).split(",")],
                          "clocked_on": attribute(own, "clocked_on"),
                          "next_state": attribute(own, "next_state"),
                          "clear": attribute(own, "clear"),
                          "preset": attribute(own, "preset")}
        elif kind == "latch":
            cell["latch"] = {"states": [s.strip().strip('"') for s in match.group(2).split(",")],
                             "enable": attribute(own, "enable"),
                             "data_in": attribute(own, "data_in"),
                             "clear": attribute(own, "clear"),
                             "preset": attribute(own, "preset")}
        else:
            table = re.search(r"table\s*:\s*\"(.*?)\"\s*;", inner, re.S)
            cell["statetable"] = {"header": match.group(2),
                                  "table": re.sub(r"[\s\\]+", " ", table.group(1)).strip() if table else ""}
    return cell


def verilog_expression(function):
    # Liberty: ! and ' invert, * & and juxtaposition are AND, + | are OR, ^ XOR
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise PrepareError(f"cannot translate Liberty function {function!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")", "'"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "~" + parse_unary()
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise PrepareError(f"unbalanced Liberty function {function!r}")
        elif token in ("0", "1"):
            value = "1'b" + token
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise PrepareError(f"unexpected {token!r} in Liberty function {function!r}")
        while peek() == "'":
            take()
            value = "~" + value
        return value

    result = parse_or()
    if position != len(tokens):
        raise PrepareError(f"trailing tokens in Liberty function {function!r}")
    return result


def clock_event(clocked_on):
    expression = verilog_expression(clocked_on)
    match = re.fullmatch(r"(~?)([A-Za-z_][A-Za-z0-9_]*)", expression)
    if not match:
        raise PrepareError(f"clock {clocked_on!r} is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


ICG_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


def cell_model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(p for p, v in pins.items() if v["direction"] == "input")
    outputs = sorted(p for p, v in pins.items() if v["direction"] == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell["ff"] and (cell["ff"]["clear"] or cell["ff"]["preset"]):
        ff = cell["ff"]
        state, state_n = ff["states"]
        events = [clock_event(ff["clocked_on"])]
        branches = []
        # Clear wins where both are active, as clear_preset_var1 L of the
        # only such cell in the library gives
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if ff[kind]:
                events.append(clock_event(ff[kind]))
                branches.append(f"if ({verilog_expression(ff[kind])}) {state} <= {value};")
        lines += [f"  reg {state};",
                  f"  wire {state_n} = ~{state};",
                  "`ifndef VERILATOR",
                  f"  initial {state} = $random;",
                  "`endif",
                  f"  always @({' or '.join(events)})",
                  "    " + " else ".join(branches + [f"{state} <= {verilog_expression(ff['next_state'])};"])]
    elif cell["ff"]:
        ff = cell["ff"]
        state, state_n = ff["states"]
        lines += [f"  reg {state};",
                  f"  wire {state_n} = ~{state};",
                  "`ifndef VERILATOR",
                  f"  initial {state} = $random;",
                  "`endif",
                  f"  always @({clock_event(ff['clocked_on'])}) {state} <= {verilog_expression(ff['next_state'])};"]
    elif cell["latch"]:
        latch = cell["latch"]
        if latch["clear"] or latch["preset"]:
            raise PrepareError(f"{name}: latches with clear or preset are not modeled")
        state, state_n = latch["states"]
        lines += [f"  reg {state};",
                  f"  wire {state_n} = ~{state};",
                  "`ifndef VERILATOR",
                  f"  initial {state} = $random;",
                  "`endif",
                  f"  always @* if ({verilog_expression(latch['enable'])}) {state} = {verilog_expression(latch['data_in'])};"]
    elif cell["gating"]:
        table = cell["statetable"]
        if cell["gating"] != "latch_posedge_precontrol" or table is None \
                or re.sub(r"\s+", " ", table["header"]).strip() != '"CLK ENA SE", "IQ"' \
                or table["table"] != ICG_TABLE:
            raise PrepareError(f"{name}: clock gate {cell['gating']} with this state table is not modeled")
        lines += ["  reg IQ;",
                  "`ifndef VERILATOR",
                  "  initial IQ = $random;",
                  "`endif",
                  "  always @* if (!CLK) IQ = ENA | SE;"]
    elif cell["statetable"]:
        raise PrepareError(f"{name}: state tables are not modeled")

    for pin in outputs:
        function = pins[pin]["function"] or pins[pin]["state_function"]
        if function is None:
            raise PrepareError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        header = re.search(r"\bmodule\s+(\\\S+\s|[A-Za-z_][\w$]*)", body)
        if not header:
            continue
        module = {"ports": {}, "instances": {}, "types": {}}
        modules[unescape(header.group(1))] = module
        for statement in body[header.end():].split(";"):
            statement = statement.strip()
            port = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", statement, re.S)
            if port:
                width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
                for name in port.group(4).split(","):
                    module["ports"][unescape(name)] = (port.group(1), width)
                continue
            instance = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if instance and instance.group(1) not in ("module", "wire", "assign", "reg", "supply0", "supply1"):
                kind = instance.group(1)
                module["instances"][unescape(instance.group(2))] = kind
                connected = bool(re.search(r"\.\w+\s*\(\s*[^)\s]", instance.group(3)))
                module["types"][kind] = module["types"].get(kind, False) or connected
    return modules


# ----------------------------------------------------------------------
# Chain descriptions
# ----------------------------------------------------------------------

def read_chains(path):
    chains = {}
    seen = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() \
                or not (fields[1] == "-" or fields[1].isdigit()):
            raise PrepareError(f"{path}:{number}: cannot read line {line!r}")
        port, group, position = int(fields[0]), fields[1], int(fields[2])
        instance = re.sub(r"\\(.)", r"\1", fields[3])
        if instance in seen:
            raise PrepareError(f"{path}:{number}: {instance} is listed twice")
        seen.add(instance)
        chain = chains.setdefault(port, {"group": group, "flops": []})
        if chain["group"] != group:
            raise PrepareError(f"{path}:{number}: chain {port} changes group")
        if position != len(chain["flops"]):
            raise PrepareError(f"{path}:{number}: chain {port} position {position} out of order")
        chain["flops"].append(instance)
    if not chains:
        raise PrepareError(f"{path}: no scan flops listed")
    return chains


def escaped(name):
    return "\\" + name + " "


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("hnf_tile", "tufa_hnf"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    # Netlists and chains
    netlist = read_netlist(args.netlist)
    if args.level not in netlist:
        raise PrepareError(f"{args.netlist} holds no module {args.level}")
    design = netlist[args.level]
    chains = read_chains(args.chains)
    modules = {args.level: design}
    defined = set(netlist)

    tiles = {}
    if args.level == "tufa_hnf":
        if not (args.tile_netlist and args.tile_chains):
            raise PrepareError("the top needs the tile netlist and chain description")
        tile_netlist = read_netlist(args.tile_netlist)
        if "hnf_tile" not in tile_netlist:
            raise PrepareError(f"{args.tile_netlist} holds no module hnf_tile")
        modules["hnf_tile"] = tile_netlist["hnf_tile"]
        defined |= set(tile_netlist)
        tile_chains = read_chains(args.tile_chains)
        for name, kind in design["instances"].items():
            if kind == "hnf_tile":
                match = re.fullmatch(r"u_tile(\d+)", name)
                if not match:
                    raise PrepareError(f"tile instance {name} is not named u_tileN")
                tiles[int(match.group(1))] = name
        if sorted(tiles) != list(range(TILES)):
            raise PrepareError(f"top holds tiles {sorted(tiles)}, expected 0 to {TILES - 1}")

    # Chains by scan port, tile chains placed on port 8t + c in group t / 2
    table = []
    for port, chain in sorted(chains.items()):
        group = 0 if chain["group"] == "-" else int(chain["group"])
        if args.level == "tufa_hnf" and chain["group"] == "-":
            raise PrepareError(f"top chain {port} has no group")
        flops = []
        for instance in chain["flops"]:
            owner, local = args.level, instance
            match = re.match(r"(u_tile\d+)/(.+)$", instance)
            if match and match.group(1) in tiles.values():
                owner, local = "hnf_tile", match.group(2)
                prefix = "dut." + escaped(match.group(1)) + "."
            else:
                prefix = "dut."
            flops.append((owner, local, prefix + escaped(local)))
        table.append([port, group, flops])
    if args.level == "tufa_hnf" and not any(p < TILES * TILE_CHAINS for p in chains):
        for tile in range(TILES):
            for port, chain in sorted(tile_chains.items()):
                if chain["group"] != "-" or port >= TILE_CHAINS:
                    raise PrepareError(f"tile chain {port} in {args.tile_chains} is not a tile chain")
                prefix = "dut." + escaped(tiles[tile]) + "."
                flops = [("hnf_tile", local, prefix + escaped(local)) for local in chain["flops"]]
                table.append([TILE_CHAINS * tile + port, tile // 2, flops])
    table.sort()

    # Every scan port carries a chain
    width = design["ports"].get("scan_in", (None, 0))[1]
    if width == 0 or design["ports"].get("scan_out", (None, 0))[1] != width:
        raise PrepareError(f"{args.netlist}: scan_in and scan_out ports not found or of unequal width")
    ports = [row[0] for row in table]
    missing = sorted(set(range(width)) - set(ports))
    extra = sorted(set(ports) - set(range(width)))
    if missing or extra:
        raise PrepareError(f"scan ports without a chain {missing}, chains without a port {extra}")

    # Cell models
    wanted = {}
    for module in modules.values():
        for kind, connected in module["types"].items():
            if kind not in defined:
                wanted[kind] = wanted.get(kind, False) or connected
    library = read_liberty(args.liberty, set(wanted))
    models = []
    for kind in sorted(wanted):
        if kind in library:
            models.append(cell_model(library[kind]))
        elif not wanted[kind]:
            models.append(f"module {kind};\nendmodule")
        else:
            raise PrepareError(f"cell {kind} has no Liberty model")
    (out / "cells.v").write_text(
        "// Generated by tests/shift_prepare.py from the platform Liberty\n\n"
        + "\n\n".join(models) + "\n")

    # Chains hold scan flops only, and only the phase counter stays out
    sequential = {k for k in library if library[k]["ff"]}
    scan_cells = {k for k in sequential if "SI" in library[k]["pins"]}
    listed = {(owner, local) for _, _, flops in table for owner, local, _ in flops}
    problems = []
    for owner, local in sorted(listed):
        kind = modules[owner]["instances"].get(local)
        if kind is None:
            problems.append(f"{local} is not an instance of {owner}")
        elif kind not in scan_cells:
            problems.append(f"{local} in {owner} is a {kind}, not a scan flop")
    unscanned = []
    for owner, module in modules.items():
        for local, kind in module["instances"].items():
            if kind in sequential and (owner, local) not in listed:
                if kind in scan_cells or not (owner == "tufa_hnf" and UNSCANNED_ALLOWED.match(local)):
                    problems.append(f"{local} in {owner} ({kind}) is in no chain")
                else:
                    unscanned.append(local)
    if len(unscanned) > UNSCANNED_LIMIT:
        problems.append(f"{len(unscanned)} plain flops in u_test_clocks, expected {UNSCANNED_LIMIT}")
    if problems:
        raise PrepareError(f"{len(problems)} chain description errors, first: " + "; ".join(problems[:5]))

    # Bench tables
    flops = [flop for _, _, chain in table for flop in chain]
    lines = ["// Generated by tests/shift_prepare.py from the chain descriptions",
             "",
             f"localparam int SCAN_PORTS = {width};",
             f"localparam int CHAINS     = {len(table)};",
             f"localparam int FLOPS      = {len(flops)};",
             f"localparam int LONGEST    = {max(len(row[2]) for row in table)};",
             "",
             "logic flop_q [FLOPS];",
             "logic flop_d [FLOPS];",
             "",
             "int chain_port   [CHAINS];",
             "int chain_group  [CHAINS];",
             "int chain_first  [CHAINS];",
             "int chain_length [CHAINS];",
             "",
             "task automatic load_tables;"]
    first = 0
    for index, (port, group, chain) in enumerate(table):
        lines.append(f"  chain_port[{index}] = {port}; chain_group[{index}] = {group}; "
                     f"chain_first[{index}] = {first}; chain_length[{index}] = {len(chain)};")
        first += len(chain)
    lines.append("endtask")
    chunks = []
    for pin, array in (("QN", "flop_q"), ("D", "flop_d")):
        for chunk in range(0, len(flops), PEEK_CHUNK):
            chunks.append(f"peek_{array}_{chunk // PEEK_CHUNK}")
            lines += ["", f"task automatic {chunks[-1]};"]
            lines += [f"  {array}[{i}] = {flops[i][2]}.{pin};"
                      for i in range(chunk, min(chunk + PEEK_CHUNK, len(flops)))]
            lines.append("endtask")
    lines += ["", "task automatic peek_flops;"]
    lines += [f"  {name};" for name in chunks]
    lines.append("endtask")
    (out / "shift_tables.svh").write_text("\n".join(lines) + "\n")

    with open(out / "flops.txt", "w") as handle:
        handle.write("# index chain position instance\n")
        index = 0
        for port, _, chain in table:
            for position, (_, _, reference) in enumerate(chain):
                handle.write(f"{index} {port} {position} {reference}\n")
                index += 1

    lengths = [len(row[2]) for row in table]
    print(f"prepare: {len(table)} chains, {len(flops)} scan flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{len(unscanned)} flops outside the chains ({' '.join(unscanned) or 'none'}), "
          f"{len(models)} cell models")


if __name__ == "__main__":
    try:
        main()
    except (PrepareError, OSError) as error:
        print(f"prepare: {error}", file=sys.stderr)
        sys.exit(1)
