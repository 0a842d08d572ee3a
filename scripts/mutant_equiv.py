#!/usr/bin/env python3
"""usage: scripts/mutant_equiv.py [--out DIR] [CASES.json]

A case is proved only when its facts, its invariants, the first N cycles from zeros and the induction
step all pass. A fact is proved on its own module, from zeros, and is then assumed by the cases that
name it. An undecided, failed or timed-out part is NOT PROVED.
"""

import json
import os
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT = 1800

GATE = re.compile(r"tsa_clock_gate\s+\w+\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\((.*)\)\s*,?\s*$")


def ungate(text):
    # a flop behind a gate captures at a clk edge where the latched enable is high, so each gate becomes
    # that enable and each gated always_ff a clk flop with it, which the SAT passes can read
    def gate(match):
        pins = {}
        for line in match.group(1).splitlines():
            found = PIN.search(line.strip())
            if found:
                pins[found.group(1)] = found.group(2)
        return "assign %s = (%s) | ~(%s) | (%s);" % (
            pins["gated_clk"], pins["enable"], pins["rst_n"], pins["test_enable"])

    text = GATE.sub(gate, text)
    return re.sub(r"always_ff @\(posedge (?!clk\))([^)]+\]?)\)", r"always_ff @(posedge clk) if (\1)", text)


def stub(text, module):
    # ports only: the module is cut out of the proof and its pins become ports of the top
    header = re.search(r"\bmodule\s+%s\b.*?\);" % module, text, re.S)
    return header.group(0) + "\nendmodule\n"


def add_checks(text, module, kind, expressions, declare=()):
    lines = "".join("  %s\n" % line for line in declare)
    lines += "".join("  always_comb %s (%s);\n" % (kind, e) for e in expressions)
    start = re.search(r"\bmodule\s+%s\b" % module, text).start()
    at = text.index("endmodule", start)
    return text[:at] + lines + text[at:]


def run(log, script, folder):
    with open(os.path.join(folder, log + ".ys"), "w") as handle:
        handle.write(script)
    try:
        with open(os.path.join(folder, log + ".log"), "w") as handle:
            result = subprocess.run(["yosys", "-q", "-l", log + ".log.full", "-s", log + ".ys"],
                                    cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        print("  %s: time-out after %d s" % (log, TIMEOUT))
        return False
    return result.returncode == 0


def run_pdr(log, script, top, folder):
    sources = sorted(name for name in os.listdir(folder) if name.endswith(".sv"))
    with open(os.path.join(folder, log + ".sby"), "w") as handle:
        handle.write("[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n%s\nhierarchy -top %s\n\n"
                     "[files]\n%s\n" % (script, top, "\n".join(sources)))

    # sby starts abc as a child of its own, so a time-out stops the whole group
    with open(os.path.join(folder, log + ".log"), "w") as handle:
        process = subprocess.Popen(["sby", "-f", log + ".sby"], cwd=folder, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            print("  %s: time-out after %d s" % (log, TIMEOUT))
            return False
    status = os.path.join(folder, log, "status")
    return os.path.exists(status) and open(status).read().split()[:1] == ["PASS"]


def read_sources(item, folder):
    # every file ungated, modules to cut as port stubs, the mutated module copied with its change
    module = item["module"]
    cut = item.get("cut", [])
    texts = []
    target = None
    for path in item["files"]:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        stubs = [name for name in cut if re.search(r"\bmodule\s+%s\b" % name, text)]
        if stubs:
            write(folder, "cut_" + os.path.basename(path), "".join(stub(text, name) for name in stubs))
            continue
        texts.append((os.path.basename(path), ungate(text)))
        if re.search(r"\bmodule\s+%s\b" % module, text):
            target = len(texts) - 1
    return texts, target


def expand(name):
    # u_rotator.g_lane[{0,1}].cos_high names the signal in both lanes
    found = re.search(r"\{([^}]*)\}", name)
    if not found:
        return [name]
    return [expanded for part in found.group(1).split(",")
            for expanded in expand(name[:found.start()] + part + name[found.end():])]


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(text)
    return name


def read_script(files, tops, cut, folder):
    stub_files = sorted(name for name in os.listdir(folder) if name.startswith("cut_"))
    # cut modules are read first as black boxes, which read_slang then keeps as cells
    script = "".join("read_verilog -sv -lib %s\n" % name for name in stub_files)
    script += "read_slang %s %s\n" % (" ".join("--top " + t for t in tops), " ".join(files))
    script += "proc\nsetattr -mod -unset top\nflatten\n"
    if cut:
        script += "expose -evert %s\n" % " ".join("t:" + name for name in cut)
    # the RTL's own assertions are clocked and stay out, as they do in the mutant draw; the proofs' checks
    # are combinational
    script += "chformal -remove t:$check r:TRG_ENABLE=1 %i\n"
    return script + "chformal -lower\nopt_clean\n"


def fact_checks(names, facts):
    declare = []
    expressions = []
    for name in names:
        declare += facts[name].get("declare", [])
        expressions += facts[name]["assert"]
    return declare, expressions


def missing_assumptions(item, facts):
    # a fact holds only under its own assumptions, so whoever assumes the fact must make them too
    needed = []
    pending = list(item.get("facts", []))
    while pending:
        fact = facts[pending.pop()]
        needed += fact.get("assume", [])
        pending += fact.get("facts", [])
    return [expression for expression in needed if expression not in item.get("assume", [])]


def unique(lines):
    return list(dict.fromkeys(lines))


def prove_fact(fact, facts, proved, out):
    name = fact["name"]
    folder = os.path.join(out, "fact_" + re.sub(r"\W+", "_", name))
    os.makedirs(folder, exist_ok=True)
    for need in fact.get("facts", []):
        if not proved.get(need):
            print("NOT PROVED fact %s: it needs fact %s" % (name, need))
            return False
    for expression in missing_assumptions(fact, facts):
        print("NOT PROVED fact %s: it does not assume %s" % (name, expression))
        return False

    texts, target = read_sources(fact, folder)
    module = fact["module"]
    file_name, text = texts[target]
    assumed_declare, assumed = fact_checks(fact.get("facts", []), facts)
    text = add_checks(text, module, "assume", unique(fact.get("assume", []) + assumed),
                      unique(assumed_declare + fact.get("declare", [])))
    text = add_checks(text, module, "assert", fact.get("invariant", []) + fact["assert"])
    texts[target] = (file_name, text)
    files = [write(folder, n, t) for n, t in texts]
    script = read_script(files, [module], fact.get("cut", []), folder)

    if fact.get("engine", "induction") == "pdr":
        ok = run_pdr("fact", script + "setundef -zero -init\n", module, folder)
    else:
        ok = run("fact", script + "hierarchy -top %s\nsat -tempinduct -prove-asserts -set-assumes "
                 "-set-init-zero -maxsteps %d -verify %s\n" % (module, fact["steps"], module), folder)
    print("%s fact %s (%s)" % ("PROVED" if ok else "NOT PROVED", name, folder))
    return ok


def prove(case, facts, proved, out):
    folder = os.path.join(out, case["name"].replace(":", "_"))
    os.makedirs(folder, exist_ok=True)
    for need in case.get("facts", []):
        if not proved.get(need):
            print("NOT PROVED %s: it needs fact %s" % (case["name"], need))
            return False
    for expression in missing_assumptions(case, facts):
        print("NOT PROVED %s: it does not assume %s" % (case["name"], expression))
        return False

    module = case["module"]
    mutant = module + "_mutant"
    texts, target = read_sources(case, folder)
    file_name, gold = texts[target]
    gate = gold
    for old, new in case["mutate"]:
        if gate.count(old) != 1:
            print("NOT PROVED %s: the change does not match the module once" % case["name"])
            return False
        gate = gate.replace(old, new)
    gate = re.sub(r"\bmodule\s+%s\b" % module, "module " + mutant, gate)
    del texts[target]

    # a harness holds the mutated module among its neighbours, and its copy holds the mutant
    top = module
    if "harness" in case:
        with open(os.path.join(ROOT, case["harness"])) as handle:
            harness = ungate(handle.read())
        top = re.search(r"\bmodule\s+(\w+)", harness).group(1)
        gate += re.sub(r"\b%s\b" % module, mutant, re.sub(r"\bmodule\s+%s\b" % top, "module " + top + "_mutant",
                                                             harness))
        gold += harness
    top_mutant = top + "_mutant"

    fact_declare, fact_assumes = fact_checks(case.get("facts", []), facts)
    declare = unique(fact_declare + case.get("declare", []))
    assume = unique(case["assume"] + fact_assumes)
    sources = [write(folder, n, t) for n, t in texts]
    write(folder, "gold_base.sv", add_checks(gold, top, "assume", assume, declare))
    write(folder, "gold_step.sv", add_checks(gold, top, "assume", assume + case["invariant"], declare))
    write(folder, "gold_invariant.sv", add_checks(add_checks(gold, top, "assume", assume, declare), top, "assert",
                                                  case["invariant"]))
    write(folder, "mutant.sv", gate)
    write(folder, "differ.txt", "".join(name + "\n" for pattern in case["differ"] for name in expand(pattern)))

    steps = case["steps"]
    cut = case.get("cut", [])

    def read(gold_file, tops):
        return read_script(sources + [gold_file, "mutant.sv"], tops, cut, folder)

    # invariants of the original, by induction from zeros
    ok = True
    if case["invariant"]:
        ok = run("invariant", read("gold_invariant.sv", [top, top_mutant]) +
                 "hierarchy -top %s\nsat -tempinduct -prove-asserts -set-assumes -set-init-zero -verify %s\n"
                 % (top, top), folder)

    # matched signals equal for the first N cycles from zeros
    ok = ok and run("base", read("gold_base.sv", [top, top_mutant]) +
                    "equiv_make -make_assert -blacklist differ.txt %s %s equiv\nhierarchy -top equiv\n"
                    "sat -seq %d -set-init-zero -set-assumes -prove-asserts -verify equiv\n"
                    % (top, top_mutant, steps), folder)

    # induction: equal for N cycles means equal in the next
    ok = ok and run("step", read("gold_step.sv", [top, top_mutant]) +
                    "equiv_make -blacklist differ.txt %s %s equiv\nhierarchy -top equiv\n"
                    "equiv_simple -seq %d\nequiv_induct -seq %d -set-assumes\nequiv_status -assert\n"
                    % (top, top_mutant, steps, steps), folder)

    print("%s %s (%s)" % ("PROVED" if ok else "NOT PROVED", case["name"], folder))
    return ok


def stop(message):
    print("mutant_equiv: FAIL, cannot run: %s" % message)
    sys.exit(2)


def main():
    args = sys.argv[1:]
    out = os.path.join(ROOT, "build", "mutant_equiv")
    if args[:1] == ["--out"]:
        out = os.path.abspath(args[1])
        args = args[2:]
    cases_file = args[0] if args else os.path.join(ROOT, "tests", "cases", "mutant_equiv.json")
    try:
        with open(cases_file) as handle:
            loaded = json.load(handle)
    except (OSError, ValueError) as error:
        stop("cannot read %s: %s" % (cases_file, error))
    if isinstance(loaded, list):
        loaded = {"facts": [], "cases": loaded}
    for tool in ["yosys"] + (["sby"] if any(f.get("engine") == "pdr" for f in loaded["facts"]) else []):
        if shutil.which(tool) is None:
            stop("%s is not on the path" % tool)

    facts = {fact["name"]: fact for fact in loaded["facts"]}
    proved = {}
    for fact in loaded["facts"]:
        proved[fact["name"]] = prove_fact(fact, facts, proved, out)
    results = list(proved.values()) + [prove(case, facts, proved, out) for case in loaded["cases"]]
    if not results:
        stop("%s holds no facts or cases" % cases_file)
    if not all(results):
        print("mutant_equiv: FAIL, %d of %d facts and cases not proved" % (results.count(False), len(results)))
        sys.exit(1)
    print("mutant_equiv: PASS, %d facts and cases proved" % len(results))


if __name__ == "__main__":
    # a malformed entry or a missing source stops the script, which must still end on its verdict
    try:
        main()
    except Exception as error:
        stop("%s: %s" % (type(error).__name__, error))
