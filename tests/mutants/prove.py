#!/usr/bin/env python3
# Mutant equivalence proofs

import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BMC_STEPS = int(os.environ.get("MUTANT_BMC_STEPS", "12"))
TIMEOUT_S = int(os.environ.get("MUTANT_PROOF_TIMEOUT_S", "2400"))


def run_yosys(script_path, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-l", log_path + ".full", "-s", script_path], stdout=log,
                                stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    return result.returncode


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def box_stub(path, module):
    text = open(path).read()
    match = re.search(r"module\s+" + module + r"\b.*?\);", text, re.S)
    if not match:
        sys.exit(f"no ANSI header for {module} in {path}")
    return match.group(0) + "\nendmodule\n"


# Copy the sources, apply the mutant's patch to the copy, and check that it applied cleanly
def make_mutant(case, work):
    for side in ("gold", "gate"):
        for path in case["files"]:
            os.makedirs(os.path.join(work, side, os.path.dirname(path)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, path), os.path.join(work, side, path))
    patch = os.path.join(ROOT, case["patch"])
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d",
                             os.path.join(work, "gate"), "-i", patch], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"patch {case['patch']} does not apply:\n{result.stdout}{result.stderr}")
    changed = [path for path in case["files"]
               if open(os.path.join(work, "gold", path)).read() != open(os.path.join(work, "gate", path)).read()]
    if not changed:
        sys.exit(f"patch {case['patch']} changed nothing")
    return changed


# Read one side and expose every register and every boxed instance's pins as ports
def read_side(case, work, side):
    parameters = " ".join(f"-G {name}={value}" for name, value in case["parameters"].items())
    files = " ".join(os.path.join(work, side, path) for path in case["files"])
    lines = []
    for box in case.get("boxes", []):
        stub = os.path.join(work, f"{box}_stub.v")
        with open(stub, "w") as handle:
            handle.write(box_stub(os.path.join(ROOT, "rtl", box + ".sv"), box))
        lines.append(f"read_verilog -sv -lib {stub}")
    lines += [
        f"read_slang --top {case['module']} {parameters} --ignore-assertions {files}",
        f"hierarchy -top {case['module']}",
        "proc",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "delete t:$scopeinfo",
        "setundef -zero",
        "expose -dff",
    ]
    if case.get("boxes"):
        lines.append("expose -evert")
    lines += [f"rename {case['module']} {side}", f"write_json {work}/{side}.json", f"design -stash {side}"]
    return lines


def ports_of(json_path, module):
    design = json.load(open(json_path))
    return {name: (port["direction"], len(port["bits"])) for name, port in design["modules"][module]["ports"].items()}


# Pair wrapper: both sides on the same inputs, with the observed outputs compared and the
# registers related as the case states
def write_pair(case, work, real_outputs, gold_ports, gate_ports):
    if gold_ports != gate_ports:
        sys.exit("the two sides expose different ports: " + str(set(gold_ports) ^ set(gate_ports)))
    inputs = [name for name, (direction, _) in gold_ports.items() if direction == "input"]
    outputs = [name for name, (direction, _) in gold_ports.items() if direction == "output"]
    for name in case["differ_when"]:
        if name not in outputs:
            sys.exit(f"no register {name} in {case['module']}")
    lines = ["module pair ("]
    lines += [f"  input wire [{gold_ports[name][1] - 1}:0] {escaped(name)}," for name in inputs]
    lines += ["  output wire differ,", "  output wire related", ");"]
    for name in outputs:
        width = gold_ports[name][1]
        lines.append(f"  wire [{width - 1}:0] {escaped('g_' + name)};")
        lines.append(f"  wire [{width - 1}:0] {escaped('m_' + name)};")
    for side, prefix in (("gold", "g_"), ("gate", "m_")):
        connections = [f".{escaped(name)}({escaped(name)})" for name in inputs]
        connections += [f".{escaped(name)}({escaped(prefix + name)})" for name in outputs]
        lines.append(f"  {side} u_{side} (" + ", ".join(connections) + ");")

    # conditions are written over the gold side's names
    def condition(text):
        names = sorted(gold_ports, key=len, reverse=True)
        pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in names if re.fullmatch(r"\w+", name)) + r")\b")
        return pattern.sub(lambda match: "g_" + match.group(1), text)

    differ_terms = []
    related_terms = []
    for name in outputs:
        same = f"({escaped('g_' + name)} == {escaped('m_' + name)})"
        if name in real_outputs:
            when = case["observed_when"].get(name)
            differ_terms.append(f"!({same} || !({condition(when)}))" if when else f"!{same}")
        else:
            when = case["differ_when"].get(name)
            related_terms.append(f"({same} || ({condition(when)}))" if when else same)
    lines.append("  assign differ = " + "\n    || ".join(differ_terms) + ";")
    lines.append("  assign related = !differ\n    && " + "\n    && ".join(related_terms) + ";")
    lines.append("endmodule")
    with open(os.path.join(work, "pair.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(related_terms), sum(gold_ports[name][1] for name in outputs if name not in real_outputs)


# Check that the block reads a masked output only where the case says, by following its net
# in the top with the two modules kept as boxes
def check_consumers(case, work):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    stubs = os.path.join(work, "top_stubs.v")
    with open(stubs, "w") as handle:
        for path in sorted(os.listdir(os.path.join(ROOT, "tb", "macros"))):
            module = os.path.splitext(path)[0]
            handle.write(box_stub(os.path.join(ROOT, "tb", "macros", path), module))
        handle.write("module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);\nendmodule\n")
    holder, instance = case["instance"].rsplit(".", 1)
    files = " ".join(os.path.join(ROOT, path) for path in design["files"])
    boxes = " ".join(f"--blackboxed-module {module}" for module in [case["module"]] + case["consumers_in"])
    script = [f"read_verilog -sv -lib {stubs}",
              f"read_slang --top {design['top']} --ignore-assertions {boxes} {files}",
              f"hierarchy -top {design['top']}", "proc", "flatten", "opt_clean", f"write_json {work}/top.json"]
    with open(os.path.join(work, "top.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    if run_yosys(os.path.join(work, "top.ys"), os.path.join(work, "top.log")) != 0:
        sys.exit(f"reading the top failed, see {work}/top.log.full")
    top = json.load(open(os.path.join(work, "top.json")))["modules"][design["top"]]
    cell = top["cells"].get(case["instance"])
    if cell is None:
        sys.exit(f"no instance {case['instance']} in the flattened top")
    for port, allowed in case["consumers"].items():
        bits = set(cell["connections"][port])
        readers = set()
        for other_name, other in top["cells"].items():
            for pin, pin_bits in other["connections"].items():
                if other_name == case["instance"] and pin == port:
                    continue
                if bits & set(pin_bits):
                    readers.add(f"{other_name}.{pin}")
        for port_name, top_port in top["ports"].items():
            if bits & set(top_port["bits"]):
                readers.add(f"port {port_name}")
        if sorted(readers) != sorted(allowed):
            print(f"FAIL {case['instance']}.{port} is read by {sorted(readers)}, expected {allowed}", flush=True)
            return False
        print(f"{case['instance']}.{port} is read only by {', '.join(sorted(readers))}", flush=True)
    return True


def prove(name, case, work):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    started = time.time()
    changed = make_mutant(case, work)
    print(f"{name}: {case['patch']} applied to {', '.join(changed)}", flush=True)
    if case.get("consumers") and not check_consumers(case, work):
        return "unchecked"

    # original ports, before the registers are exposed
    probe = [f"read_verilog -sv -lib {work}/{box}_stub.v" for box in case.get("boxes", [])]
    read = read_side(case, work, "gold") + read_side(case, work, "gate")
    with open(os.path.join(work, "read.ys"), "w") as handle:
        handle.write("\n".join(read) + "\n")
    for box in case.get("boxes", []):
        with open(os.path.join(work, f"{box}_stub.v"), "w") as handle:
            handle.write(box_stub(os.path.join(ROOT, "rtl", box + ".sv"), box))
    parameters = " ".join(f"-G {key}={value}" for key, value in case["parameters"].items())
    files = " ".join(os.path.join(work, "gold", path) for path in case["files"])
    probe += [f"read_slang --top {case['module']} {parameters} --ignore-assertions {files}",
              f"hierarchy -top {case['module']}", f"write_json {work}/ports.json"]
    with open(os.path.join(work, "ports.ys"), "w") as handle:
        handle.write("\n".join(probe) + "\n")
    if run_yosys(os.path.join(work, "ports.ys"), os.path.join(work, "ports.log")) != 0:
        sys.exit(f"{name}: reading the RTL failed, see {work}/ports.log.full")
    real_outputs = {port for port, (direction, _) in ports_of(os.path.join(work, "ports.json"), case["module"]).items()
                    if direction == "output"}
    if run_yosys(os.path.join(work, "read.ys"), os.path.join(work, "read.log")) != 0:
        sys.exit(f"{name}: reading the two sides failed, see {work}/read.log.full")
    groups, bits = write_pair(case, work, real_outputs, ports_of(os.path.join(work, "gold.json"), "gold"),
                              ports_of(os.path.join(work, "gate.json"), "gate"))
    relaxed = ", ".join(f"{register} while {when}" for register, when in case["differ_when"].items()) or "none"
    print(f"{name}: {groups} registers and boxed pins ({bits} bits) related, differing only as stated: {relaxed}",
          flush=True)

    # both sides start from zeros, the reset state of every register
    common = ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
              f"read_verilog {work}/pair.v", "hierarchy -top pair", "flatten", "opt_clean", "dffunmap", "opt -fast"]

    # temporal induction on the relation: it holds at the start and every step keeps it
    induction = common + ["sat -tempinduct -prove related 1 -set-init-zero -maxsteps 1 -verify"
                          f" -timeout {TIMEOUT_S}"]
    script = os.path.join(work, "induction.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(read + induction) + "\n")
    status = run_yosys(script, os.path.join(work, "induction.log"))
    log = open(os.path.join(work, "induction.log") + ".full").read()
    if status == 0 and "Induction step proven: SUCCESS!" in log:
        print(f"{name}: EQUIVALENT, induction proved the relation and the outputs equal in every step"
              f" ({time.time() - started:.0f} s)", flush=True)
        return "equivalent"
    print(f"{name}: induction did not close ({time.time() - started:.0f} s), searching for a difference", flush=True)

    # bounded search for a difference at the outputs, from the start, on an AIG of the pair
    bounded = common + ["techmap", "opt -fast", "dffunmap", "zinit -all", "opt_clean", "setundef -zero", "aigmap",
                        f"write_aiger -zinit -map {work}/pair.map {work}/pair.aig"]
    script = os.path.join(work, "bounded.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(read + bounded) + "\n")
    if run_yosys(script, os.path.join(work, "bounded.log")) != 0:
        sys.exit(f"{name}: writing the AIG failed, see {work}/bounded.log.full")
    outputs = [line.split() for line in open(os.path.join(work, "pair.map")) if line.startswith("output")]
    differ = [int(fields[1]) for fields in outputs if fields[3] == "differ"]
    if len(differ) != 1:
        sys.exit(f"{name}: no single differ output in {work}/pair.map")
    command = (f"read_aiger {work}/pair.aig; strash; cone -O {differ[0]}; "
               f"bmc3 -F {BMC_STEPS} -T {TIMEOUT_S}")
    with open(os.path.join(work, "bounded_search.log"), "w") as log:
        subprocess.run(["yosys-abc", "-c", command], stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S + 60)
    log = open(os.path.join(work, "bounded_search.log")).read()
    asserted = re.search(r"was asserted in frame (\d+)", log)
    if asserted:
        print(f"{name}: DIFFERS, an output differs in cycle {asserted.group(1)} after the start"
              f" ({time.time() - started:.0f} s)", flush=True)
        return "differs"
    if re.search(r"No output asserted in %d frames" % BMC_STEPS, log):
        print(f"{name}: UNDECIDED, no difference within {BMC_STEPS} cycles and no induction proof", flush=True)
    else:
        print(f"{name}: UNDECIDED, the bounded search ended without an answer (see {work}/bounded_search.log)",
              flush=True)
    return "undecided"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: tests/mutants/prove.py WORK_DIR CASE...")
    work = os.path.abspath(sys.argv[1])
    cases = json.load(open(os.path.join(HERE, "cases.json")))
    failed = 0
    for name in sys.argv[2:]:
        if name not in cases:
            sys.exit(f"unknown case {name}")
        verdict = prove(name, cases[name], os.path.join(work, name))
        if verdict == "equivalent":
            print(f"PASS {name}: equivalent at the outputs", flush=True)
        else:
            print(f"FAIL {name}: {verdict}", flush=True)
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
