#!/usr/bin/env python3
"""Array naming test

Runs scripts/array_names.py on the small designs in tests/cases/array_names. The good case
must be named as its RTL is: the flop fed by d[b] is taps[0][b], and the flop fed by
taps[k][b] is taps[k + 1][b]. The same check must fail on a copy named in the wrong element
order (vector bit 4k + b as taps[k][b], where the vector holds element 0 at its top). Every
other case holds an array that the script cannot name, and it must stop with the message
given below.
"""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "array_names")
LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                   "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
EXPECTED = {
    "width1": "are one bit wide",
    "offset": "does not run down to 0",
    "ascending": "does not run down to 0",
    "unpacked": "does not start at 0",
    "generate": "stands in a generate scope",
}


def synthesize(source, work):
    """Write the flat netlist and both readings of one case, as flow/synth.tcl does."""
    netlist = os.path.join(work, "net.v")
    memories = os.path.join(work, "memories.json")
    flat = os.path.join(work, "flat.json")
    steps = [
        f"read_liberty -lib {LIB}",
        f"read_slang --keep-hierarchy --no-implicit-memories --top case_top {source}",
        "hierarchy -top case_top",
        "synth -top case_top -nordff -run :fine",
        "synth -top case_top -nordff -run fine:check -noabc",
        "splitnets", "rename -wire t:*DFF*", "opt -purge",
        f"dfflibmap -liberty {LIB}", f"abc -liberty {LIB}", "opt_clean -purge",
        "sort", "rename -enumerate", "flatten", "opt_clean -purge",
        f"write_verilog -noattr -noexpr -nohex -nodec {netlist}",
        "design -reset",
        f"read_liberty -lib {LIB}",
        f"read_slang --keep-hierarchy --top case_top {source}",
        "hierarchy -top case_top", f"write_json {memories}", "design -reset",
        f"read_liberty -lib {LIB}",
        f"read_slang --keep-hierarchy --no-implicit-memories --top case_top {source}",
        "hierarchy -top case_top", f"write_json {flat}",
    ]
    subprocess.run(["yosys", "-q", "-p", "; ".join(steps)], check=True, cwd=ROOT)
    return netlist, memories, flat


def misnamed(netlist):
    """List the flops of the good case whose names disagree with what they hold."""
    text = open(netlist).read()
    flops = {}
    for name, pins in re.findall(r"sg13g2_df\w+\s+\\(\S+)\s*\((.*?)\);", text, re.S):
        d = re.search(r"\.D\(\\?(\S+?)\s*\)", pins)
        q = re.search(r"\.Q\(\\?(\S+?)\s*\)", pins)
        flops[name.split("$")[0]] = (d.group(1), q.group(1))
    if len(flops) != 12:
        return [f"{len(flops)} flops found, 12 expected"]
    held = {q: name for name, (_, q) in flops.items()}
    faults = []
    for name, (d, _) in flops.items():
        source = held.get(d, d)
        m = re.fullmatch(r"u_holder\.taps\[(\d)\]\[(\d)\]", name)
        if not m:
            faults.append(f"{name} is not an element bit")
            continue
        k, b = int(m.group(1)), int(m.group(2))
        want = f"d[{b}]" if k == 0 else f"u_holder.taps[{k - 1}][{b}]"
        if source != want:
            faults.append(f"{name} is fed by {source}, not {want}")
    return faults


def wrong_order(netlist, work):
    """Write a copy of the netlist that names vector bit 4k + b as taps[k][b]."""
    text = re.sub(r"u_holder\.taps\[(\d+)\]",
                  lambda m: f"u_holder.taps[{int(m.group(1)) // 4}][{int(m.group(1)) % 4}]",
                  open(netlist).read())
    copy = os.path.join(work, "wrong.v")
    open(copy, "w").write(text)
    return copy


def main():
    failures = 0
    for case in ["good"] + sorted(EXPECTED):
        with tempfile.TemporaryDirectory() as work:
            netlist, memories, flat = synthesize(os.path.join(CASES, f"{case}.sv"), work)
            result = subprocess.run(
                [sys.executable, os.path.join(ROOT, "scripts", "array_names.py"), "case_top",
                 memories, flat, netlist, os.path.join(work, "out.v"),
                 os.path.join(work, "map.txt")],
                capture_output=True, text=True)
            message = (result.stdout + result.stderr).strip()
            if case == "good":
                faults = [] if result.returncode else misnamed(os.path.join(work, "out.v"))
                wrong = misnamed(wrong_order(netlist, work))
                good = result.returncode == 0 and not faults and wrong
                detail = message if result.returncode else \
                    f"{'; '.join(faults) or 'names hold their bits'}; " \
                    f"wrong order: {wrong[0] if wrong else 'no fault found'}"
            else:
                good = result.returncode != 0 and EXPECTED[case] in message
                detail = message or "no stop"
            print(f"array_names_test: {case}: {'pass' if good else 'FAIL'} ({detail})")
            failures += not good
    if failures:
        sys.exit(f"array_names_test: FAIL {failures} case(s)")
    print("array_names_test: PASS")


if __name__ == "__main__":
    main()
