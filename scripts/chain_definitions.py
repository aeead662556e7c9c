import argparse
import os
import re
import sys

HEADER = re.compile(r"^chain (\d+) (\d+) flops$")
ENTRY = re.compile(r"^  (?:(scan_in|slice_in|slice_out|scan_out|lockup) )?(\S+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


class ChainError(Exception):
    pass


def plain(name):
    """The name as the netlist spells it, without the database's escapes."""
    return re.sub(r"\\(.)", r"\1", name)


def split_slice(name):
    """u_sliceN/cell into the slice instance and the cell inside it."""
    match = re.match(r"^((?:[^\\/]|\\.)+)/(.+)$", name)
    if not match:
        raise ChainError(f"{name} names no cell inside a slice")
    return plain(match.group(1)), plain(match.group(2))


def read_chains(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ChainError(f"{path} is missing or empty")
    chains = []
    chain = None
    # Each chain runs scan_in, top cells, slice_in, slice cells, slice_out, scan_out.
    following = {
        "header": {"scan_in"},
        "scan_in": {"cell", "slice_in", "scan_out"},
        "top": {"cell", "slice_in", "scan_out"},
        "slice_in": {"cell", "slice_out"},
        "slice": {"cell", "slice_out"},
        "slice_out": {"scan_out"},
        "scan_out": set(),
    }
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                if chain is not None and chain["state"] != "scan_out":
                    raise ChainError(f"{path} line {number}: chain {chain['index']} ends without scan_out")
                index, count = int(header.group(1)), int(header.group(2))
                if index != len(chains):
                    raise ChainError(f"{path} line {number}: chain {index} out of order")
                chain = {"index": index, "count": count, "state": "header", "scan_in": None,
                         "scan_out": None, "slice": None, "slice_chain": None, "cells": []}
                chains.append(chain)
                continue
            entry = ENTRY.match(line)
            if chain is None or not entry:
                raise ChainError(f"{path} line {number} does not parse: {line}")
            kind, name = entry.group(1) or "flop", entry.group(2)
            step = "cell" if kind in ("flop", "lockup") else kind
            if step not in following[chain["state"]]:
                raise ChainError(f"{path} line {number}: {kind} {name} after {chain['state']} in chain {chain['index']}")
            if kind in ("scan_in", "scan_out"):
                chain[kind] = plain(name)
                chain["state"] = kind
            elif kind in ("slice_in", "slice_out"):
                slice_name, pin = split_slice(name)
                bit = re.match(r"^scan_(?:in|out)\[(\d+)\]$", pin)
                if not bit or (kind == "slice_out" and (slice_name, bit.group(1)) != (chain["slice"], chain["slice_chain"])):
                    raise ChainError(f"{path} line {number}: {name} does not match the chain's slice_in")
                chain["slice"], chain["slice_chain"] = slice_name, bit.group(1)
                chain["state"] = kind
            else:
                inside = chain["state"] in ("slice_in", "slice")
                if inside:
                    slice_name, cell = split_slice(name)
                    if slice_name != chain["slice"]:
                        raise ChainError(f"{path} line {number}: {name} lies outside {chain['slice']}")
                    chain["cells"].append((kind, f"{slice_name}/{cell}", slice_name, cell))
                    chain["state"] = "slice"
                else:
                    chain["cells"].append((kind, plain(name), None, plain(name)))
                    chain["state"] = "top"
    if chain is None:
        raise ChainError(f"{path} holds no chain")
    if chain["state"] != "scan_out":
        raise ChainError(f"{path}: chain {chain['index']} ends without scan_out")

    seen = {}
    for chain in chains:
        flops = sum(1 for cell in chain["cells"] if cell[0] == "flop")
        if flops != chain["count"]:
            raise ChainError(f"chain {chain['index']} lists {flops} flops, its header {chain['count']}")
        for port in ("scan_in", "scan_out"):
            if chain[port] in seen:
                raise ChainError(f"{chain[port]} ends chains {seen[chain[port]]} and {chain['index']}")
            seen[chain[port]] = chain["index"]
        for cell in chain["cells"]:
            if cell[1] in seen:
                raise ChainError(f"{cell[1]} lies on chains {seen[cell[1]]} and {chain['index']}")
            seen[cell[1]] = chain["index"]
    return chains


def read_instances(path, module):
    """Instance name to cell name for one module of a netlist."""
    if not os.path.isfile(path):
        raise ChainError(f"{path} is missing")
    instances = {}
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
            elif line.startswith("endmodule"):
                current = None
            elif current == module:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                    instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        raise ChainError(f"{path} has no instances in module {module}")
    return instances


def check_cells(chains, top, slice_cells):
    patterns = {"flop": "SDFH", "lockup": "DLL"}
    problems = []
    for chain in chains:
        if chain["slice"] is not None and top.get(chain["slice"]) != "dpe_slice":
            problems.append(f"chain {chain['index']}: {chain['slice']} is no dpe_slice in the top netlist")
        for kind, name, slice_name, cell in chain["cells"]:
            holder = top if slice_name is None else slice_cells
            if holder is None:
                continue
            master = holder.get(cell)
            if master is None or not master.startswith(patterns[kind]):
                problems.append(f"chain {chain['index']}: {name} is no {patterns[kind]} cell in the netlist")
    if problems:
        shown = problems[:10] + ([f"and {len(problems) - 10} more"] if len(problems) > 10 else [])
        raise ChainError("\n".join(shown))


# Each cell's value against the bit shifted in. Every SDFH drives QN only, so
# the value inverts after each flop, and a lockup latch passes it unchanged.
def polarities(chain):
    inverted = 0
    for kind, name, _, _ in chain["cells"]:
        if kind == "flop":
            yield kind, name, inverted
            inverted ^= 1
        else:
            yield kind, name, inverted


def write_stil(chains, path, clocks, enable):
    ports = [chain["scan_in"] for chain in chains] + [chain["scan_out"] for chain in chains]
    lines = ["STIL 1.0;", "", "Signals {"]
    lines += [f'    "{clock}" In;' for clock in clocks]
    lines.append(f'    "{enable}" In;')
    lines += [f'    "{chain["scan_in"]}" In;' for chain in chains]
    lines += [f'    "{chain["scan_out"]}" Out;' for chain in chains]
    lines += ["}", "", "ScanStructures {"]
    for chain in chains:
        lines += [
            f'    ScanChain "chain{chain["index"]}" {{',
            f'        ScanLength {chain["count"]};',
            f'        ScanIn "{chain["scan_in"]}";',
            f'        ScanOut "{chain["scan_out"]}";',
            f'        ScanEnable "{enable}";',
            "        ScanMasterClock " + " ".join(f'"{clock}"' for clock in clocks) + ";",
            f'        ScanInversion {chain["count"] % 2};',
            "        ScanCells",
        ]
        first = True
        for kind, name, inverted in polarities(chain):
            if kind == "lockup":
                lines.append(f"            // lockup {name}")
            else:
                lines.append(f'            {"" if first else "! "}"{name}"')
                first = False
        lines += ["            ;", "    }"]
    lines.append("}")
    if len(set(ports)) != len(ports):
        raise ChainError("scan ports repeat")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_tables(chains, chain_path, cell_path):
    rows = [("chain", "scan_in", "scan_out", "length", "top flops", "lockups", "slice", "slice chain", "inversion")]
    for chain in chains:
        top_flops = sum(1 for cell in chain["cells"] if cell[0] == "flop" and cell[2] is None)
        lockups = sum(1 for cell in chain["cells"] if cell[0] == "lockup")
        rows.append((chain["index"], chain["scan_in"], chain["scan_out"], chain["count"], top_flops, lockups,
                     chain["slice"] or "-", chain["slice_chain"] or "-", chain["count"] % 2))
    write_columns(chain_path, rows)

    rows = [("chain", "cell", "kind", "polarity", "instance")]
    for chain in chains:
        position = 0
        for kind, name, inverted in polarities(chain):
            if kind == "flop":
                position += 1
                rows.append((chain["index"], position, kind, "-" if inverted else "+", name))
            else:
                rows.append((chain["index"], "-", kind, "-" if inverted else "+", name))
    write_columns(cell_path, rows)


def write_columns(path, rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    with open(path, "w") as out:
        for row in rows:
            out.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="STIL and tables of the top's scan chains from its chain list")
    parser.add_argument("--chains", required=True, help="chain list written by scripts/scan_chains.tcl")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--netlist", help="top netlist whose instances the chains must name")
    parser.add_argument("--slice-netlist", help="slice netlist whose instances the slice parts must name")
    parser.add_argument("--clocks", default="clk csr_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    outputs = (args.stil, args.table, args.cells)
    for path in outputs:
        if os.path.exists(path):
            os.remove(path)
    try:
        chains = read_chains(args.chains)
        if len(chains) != args.chain_count:
            raise ChainError(f"{args.chains} holds {len(chains)} chains, not {args.chain_count}")
        top = read_instances(args.netlist, "dpe_top") if args.netlist else None
        slice_cells = read_instances(args.slice_netlist, "dpe_slice") if args.slice_netlist else None
        check_cells(chains, top, slice_cells)
        write_stil(chains, args.stil, args.clocks.split(), args.scan_enable)
        write_tables(chains, args.table, args.cells)
    except ChainError as problem:
        for path in outputs:
            if os.path.exists(path):
                os.remove(path)
        print(f"FAIL chain definitions: {problem}", file=sys.stderr)
        return 1
    lengths = [chain["count"] for chain in chains]
    lockups = sum(1 for chain in chains for cell in chain["cells"] if cell[0] == "lockup")
    print(f"ok   chain definitions: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{lockups} lockup latches, {args.stil}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
