#!/usr/bin/env python3
"""Give each register bit of an unpacked array its RTL name in the synthesized netlist.

Synthesis reads the RTL with --no-implicit-memories, so an unpacked array such as
`logic [11:0] line_q [16]` becomes one flat vector, and its flops and their output nets are
named line_q[0] to line_q[191] by their place in that vector. The RTL calls the same bits
line_q[k][b]. This script finds, for every unpacked array, which vector bit holds element k,
bit b. It writes a copy of the flattened netlist in which each such flop
(line_q[191]$_DFF_P_) and net (line_q[191]) is named line_q[0][11]... as in the RTL, and the
list of those renames, one register bit per line (old name, new name), by which the flow's
final stage renames the routed database (flow/final.tcl). Only escaped identifiers are
replaced, so the copy's logic and the order of its cells are those of the netlist.

Arguments:
  TOP        the top module
  MEMORIES   Yosys JSON of the RTL read with implicit memories: the unpacked arrays are the
             memories
  FLAT       Yosys JSON of the RTL read with --no-implicit-memories, before proc: read_slang
             drives each element k of an array X from a cell named $driver$X[k], whose Q bits
             are that element's bits in the vector X
  NETLIST    the flattened netlist as Yosys wrote it
  OUT        the renamed copy to write
  MAP        the list of renamed register bits to write

The script stops with an error on an array that it cannot name as the RTL does: one whose
elements do not tile its vector, whose elements are one bit wide (the RTL names them X[k]),
whose packed range does not run down to 0 ([4:1], [0:3]), whose unpacked range does not
start at 0, or which stands in a generate scope. It also stops when a new name exists
already, when a top-level module other than TOP is found, or when no flop is renamed.
"""
import json
import re
import sys


def fail(message):
    sys.exit(f"array_names: FAIL {message}")


def array_bits(module, memories_module):
    """Map 'X[n]' (vector bit) to 'X[k][b]' for every unpacked array of one module."""
    arrays = {name: memory for name, memory in memories_module.get("memories", {}).items()
              if not memory.get("hide_name")}
    names = {}
    for array, memory in sorted(arrays.items()):
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", array):
            fail(f"array {array} stands in a generate scope")
        if memory.get("start_offset", 0) != 0:
            fail(f"the unpacked range of {array} does not start at 0")
        if memory["width"] == 1:
            fail(f"the elements of {array} are one bit wide")
        source, _, place = memory.get("attributes", {}).get("src", "").rpartition(":")
        try:
            line = open(source).read().split("\n")[int(place.split(".")[0]) - 1]
        except (OSError, ValueError, IndexError):
            fail(f"cannot read the declaration of {array} ({memory.get('attributes', {}).get('src')})")
        if not re.search(r"\[[^\[\]:]+:\s*0\s*\]\s*" + array + r"\b", line):
            fail(f"the packed range of {array} does not run down to 0: {line.strip()}")
        if array not in module["netnames"]:
            fail(f"array {array} has no vector")
        vector = module["netnames"][array]["bits"]
        where = {bit: i for i, bit in enumerate(vector) if isinstance(bit, int)}
        elements = {}
        for cell, data in module["cells"].items():
            m = re.fullmatch(r"\$driver\$" + array + r"\[(\d+)\]", cell)
            if m:
                elements[int(m.group(1))] = data["connections"]["Q"]
        widths = {len(q) for q in elements.values()}
        if not elements or len(widths) != 1 or len(elements) * widths.pop() != len(vector):
            fail(f"the elements of {array} do not tile its vector of {len(vector)} bits")
        seen = set()
        for k, q in sorted(elements.items()):
            for b, bit in enumerate(q):
                if bit not in where or where[bit] in seen:
                    fail(f"{array}[{k}][{b}] is not one bit of the vector")
                seen.add(where[bit])
                names[f"{array}[{where[bit]}]"] = f"{array}[{k}][{b}]"
    return names


IDENT = re.compile(r"\\(\S+)")


def main():
    if len(sys.argv) != 7:
        fail("usage: array_names.py TOP MEMORIES.json FLAT.json NETLIST.v OUT.v MAP.txt")
    top, memories_json, flat_json, netlist_v, out_v, map_txt = sys.argv[1:]
    memories = json.load(open(memories_json))["modules"]
    flat = json.load(open(flat_json))["modules"]
    text = open(netlist_v).read()
    modules = re.findall(r"^module ([^\s(]+)", text, re.M)
    if modules != [top]:
        fail(f"{netlist_v} holds modules {modules}, not only {top}")
    objects = set(IDENT.findall(text))
    cells_by_bit = {}
    for name in objects:
        m = re.fullmatch(r"(.*\[\d+\])(\$.*)", name)
        if m:
            cells_by_bit.setdefault(m.group(1), []).append(m.group(2))

    renames = {}
    bits = {}
    nets = {}
    for module in sorted(flat):
        if flat[module].get("attributes", {}).get("blackbox") or module not in memories:
            continue
        # Instances are named top$top.u_a.u_b after elaboration; the flat netlist uses u_a.u_b.
        path = module.split("$", 1)[1] if "$" in module else top
        path = "" if path == top else path[len(top) + 1:] + "."
        for old, new in array_bits(flat[module], memories[module]).items():
            old, new = path + old, path + new
            for suffix in cells_by_bit.get(old, []):
                renames[old + suffix] = new + suffix
                bits[old] = new
            if old in objects:
                renames[old] = new
                nets[old] = new
    flops = sum(1 for name in renames if "$" in name)
    if flops == 0:
        fail("no flop of an unpacked array found")
    for new in renames.values():
        if new in objects:
            fail(f"{new} exists already")

    renamed = IDENT.sub(lambda m: "\\" + renames.get(m.group(1), m.group(1)), text)
    with open(out_v, "w") as f:
        f.write(renamed)

    def natural(name):
        return [int(x) if x.isdigit() else x for x in re.split(r"(\d+)", name)]

    with open(map_txt, "w") as f:
        f.write(f"# Generated by scripts/array_names.py from {netlist_v}: kind, name, RTL name\n")
        for old in sorted(bits, key=natural):
            f.write(f"register {old} {bits[old]}\n")
        for old in sorted(nets, key=natural):
            f.write(f"net {old} {nets[old]}\n")
    print(f"array_names: {flops} flops and {len(renames) - flops} nets renamed")


if __name__ == "__main__":
    main()
