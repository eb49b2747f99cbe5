#!/usr/bin/env python3
"""Formal comparison of a mutated RTL module with the unchanged one at the module's ports, from reset.

Each mutant below is a text change of one module that reproduces one survivor of the sign-off command's
mutant draw (mutants/mutants.csv gives the place and the change). The script writes the mutated module,
exposes the registers that both modules share, and builds a miter in which

- both modules see the same inputs in every cycle,
- every shared register starts with the same value, which is otherwise free (any power-up state),
- the reset input is low in the first cycle and free after it,
- every output of the unchanged module equals the same output of the mutated one in every cycle after the
  first, valid or not.

It then runs the miter in SymbiYosys with the engine and depth given for the mutant, and reads the result:
"equal" (the property holds in every reachable state: an unbounded proof), "differs" (a trace of a
difference, written as VCD), or "undecided" (an engine that stopped without an answer, a time-out, or a
crash). Exit status 1 means that a mutant's result is not the one the table expects, or that any step did
not run to its end.
"""
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def fail(message):
    print(f"mutants: {message}", file=sys.stderr)
    sys.exit(1)


# name: (module, files, parameters, description, [(old, new)], engine, expected)
MUTANTS = {
    "head_present": dict(
        module="torun_insert_sorter",
        files=["rtl/torun_insert_sorter.sv"],
        parameters={},
        survivor="rtl/torun_insert_sorter.sv:318: u_insert_sorter.head_present_q stuck at 1",
        edits=[("assign head_valid = batch_complete && head_present_q;", "assign head_valid = batch_complete && 1'b1;"),
               ("assign next_valid = batch_complete && head_present_q;", "assign next_valid = batch_complete && 1'b1;")],
        lemma="!(closed_q && !(a_valid_q || b_valid_q || c_valid_q || d_valid_q || insert_done_q)) || head_present_q",
        lemma_engine="pdr",
        engine="step",
        expected="equal",
    ),
    # the failing case of this script: head_present_q stuck at 0, a mutant that the bench catches, claimed
    # equal with the lemma above; the induction step must find it
    "head_absent": dict(
        module="torun_insert_sorter",
        files=["rtl/torun_insert_sorter.sv"],
        parameters={},
        survivor="none: head_present_q stuck at 0, the failing case of the proof",
        edits=[("assign head_valid = batch_complete && head_present_q;", "assign head_valid = batch_complete && 1'b0;"),
               ("assign next_valid = batch_complete && head_present_q;", "assign next_valid = batch_complete && 1'b0;")],
        lemma="!(closed_q && !(a_valid_q || b_valid_q || c_valid_q || d_valid_q || insert_done_q)) || head_present_q",
        lemma_engine="pdr",
        engine="step",
        expected="equal",
        failing_case=True,
    ),
    "tile_sorted": dict(
        module="torun_edge_table",
        files=["rtl/torun_edge_table.sv", "rtl/torun_sram_edge.sv", "tests/formal/clock_gate_open.v",
               "tests/formal/fakeram_256x64_unwritten.v"],
        # the environment loads and sorts nothing into the memories, so that they read zero
        assumptions=["load_write == 2'b00", "sort_enable == 8'd0"],
        parameters={},
        survivor="rtl/torun_edge_table.sv:171: tile_sorted inverted as the condition of 'if (tile_sorted) begin', "
                 "in the logic of u_edge_table.pending_edges_q",
        edits=[("    if (tile_sorted) begin\n      pending_edges_q <= sorted_edges;\n      pending_overflow_q <= sorted_overflow;\n    end\n",
                "    if (!tile_sorted) begin\n      pending_edges_q <= sorted_edges;\n    end\n"
                "    if (tile_sorted) begin\n      pending_overflow_q <= sorted_overflow;\n    end\n")],
        engine="pdr",
        expected="differs",
    ),
    "residue_reset": dict(
        module="torun_sweep_control",
        files=["rtl/torun_sweep_control.sv"],
        parameters={"LANES": 4},
        survivor="rtl/torun_sweep_control.sv:562: rst_n stuck at 1 as the condition of 'if (!rst_n) begin', "
                 "in the logic of u_sweep.u_control.residue_select",
        edits=[("        residue_select[j * (LANES + 2) +: LANES + 2] <= residue_source[j];\n", ""),
               ("  // output chunk numbering and the compare stage\n",
                "  always_ff @(posedge clk) begin\n    for (int j = 0; j < LANES; j++) begin\n"
                "      residue_select[j * (LANES + 2) +: LANES + 2] <= residue_source[j];\n    end\n  end\n\n"
                "  // output chunk numbering and the compare stage\n")],
        engine="pdr",
        expected="differs",
    ),
}


def mutate(spec, out):
    """The mutated copy of the module, renamed, and the unchanged files."""
    module = spec["module"]
    source = ROOT / spec["files"][0]
    text = source.read_text()
    for old, new in spec["edits"]:
        count = text.count(old)
        if count != 1:
            fail(f"{source}: the text to change occurs {count} times, not once: {old.strip()[:60]!r}")
        text = text.replace(old, new)
    if text == source.read_text():
        fail(f"{source}: the edits change nothing")
    renamed, count = re.subn(rf"\bmodule\s+{module}\b", f"module {module}_mutant", text)
    if count != 1:
        fail(f"{source}: no module {module}")
    (out / f"{module}_mutant.sv").write_text(renamed)
    return out / f"{module}_mutant.sv"


ONEHOT_ASSERTION = re.compile(r"assert\s*\(\$onehot0\(\{[^}]*\}\)\)\s*else\s*\$error\([^;]*\);")
PORT = re.compile(r"^\s*(input|output)\s+(?:(?:wire|reg|signed)\s+)*(\[[^\]]+\]\s*)?(\\\S+\s|\w+)\s*;", re.MULTILINE)


def module_body(verilog, module):
    found = re.search(rf"^module\s+\\?{module}\s*\(", verilog, re.MULTILINE)
    if not found:
        fail(f"no module {module} in the written netlist")
    return verilog[found.end():verilog.index("endmodule", found.end())]


def ports(verilog, module):
    """Direction, range and name of each port of one module of a written netlist."""
    found = re.search(rf"^module\s+\\?{module}\s*\(", verilog, re.MULTILINE)
    if not found:
        fail(f"no module {module} in the written netlist")
    body = verilog[found.end():verilog.index("endmodule", found.end())]
    return [(direction, (width or "").strip(), name.strip()) for direction, width, name in PORT.findall(body)]


def wire_name(name):
    return re.sub(r"\W", "_", name.lstrip("\\"))


def port_name(name):
    return name if not name.startswith("\\") else name + " "


def run(command, log, cwd, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def build(name, spec, out, timeout):
    """Write the miter and its SymbiYosys job; return the job file."""
    module = spec["module"]
    mutant = mutate(spec, out)
    # The comparison leaves the RTL's assertions out (chformal -remove). The reader takes no $onehot0, so
    # the assertions that use it are taken out of a copy of their file first.
    gold = []
    for path in spec["files"]:
        text = (ROOT / path).read_text()
        stripped = ONEHOT_ASSERTION.sub(";", text)
        if stripped != text:
            copy = out / Path(path).name
            copy.write_text(stripped)
            gold.append(copy)
        else:
            gold.append(ROOT / path)
    if ONEHOT_ASSERTION.search(mutant.read_text()):
        mutant.write_text(ONEHOT_ASSERTION.sub(";", mutant.read_text()))
    others = " ".join(str(path) for path in gold[1:])
    parameters = " ".join(f"-G {key}={value}" for key, value in spec["parameters"].items())
    script = out / "expose.ys"
    script.write_text(
        f"read_slang --no-implicit-memories {gold[0]} {mutant} {others} {parameters} --top {module} --top {module}_mutant\n"
        f"setattr -mod -unset top\nproc\nchformal -remove\nflatten\nmemory -nomap\n"
        # registers kept as arrays become registers; the memory macros' stand-ins stay memories
        f"memory_map t:$mem_v2 r:SIZE<256 %i\nbwmuxmap\nopt_clean\n"
        f"write_verilog -noattr {out}/plain.v\n"
        f"expose -dff {module} {module}_mutant\n"
        f"opt_clean\nwrite_verilog -noattr {out}/exposed.v\n"
        # the same modules with every register cut into its output (name.q, an input) and its next value
        # (name.d, an output), for the one-step check of an induction
        f"design -reset\n"
        f"read_slang --no-implicit-memories {gold[0]} {mutant} {others} {parameters} --top {module} --top {module}_mutant\n"
        f"setattr -mod -unset top\nproc\nchformal -remove\nflatten\nmemory -nomap\n"
        f"memory_map t:$mem_v2 r:SIZE<256 %i\nbwmuxmap\nopt_clean\ndffunmap\nasync2sync\n"
        f"expose -evert-dff {module} {module}_mutant\nopt_clean\nwrite_verilog -noattr {out}/everted.v\n")
    status = run(["yosys", "-q", "-l", str(out / "expose.log"), "-s", str(script)], out / "expose.out", out, timeout)
    if status != 0:
        fail(f"{name}: reading and exposing the modules failed (status {status}), see {out}/expose.log")
    plain = (out / "plain.v").read_text()
    exposed = (out / "exposed.v").read_text()
    original = ports(plain, module)
    if [port[2] for port in ports(plain, module + "_mutant")] != [port[2] for port in original]:
        fail(f"{name}: the mutated module's ports differ from the unchanged one's")
    original_names = {port[2] for port in original}
    gold_registers = [port for port in ports(exposed, module) if port[2] not in original_names]
    mutant_registers = {port[2]: port for port in ports(exposed, module + "_mutant") if port[2] not in original_names}
    shared = [port for port in gold_registers if mutant_registers.get(port[2]) == port]
    gold_only = [port for port in gold_registers if mutant_registers.get(port[2]) != port]
    if not shared:
        fail(f"{name}: no shared register was exposed")
    inputs = [port for port in original if port[0] == "input"]
    outputs = [port for port in original if port[0] == "output"]
    if not any(port[2] == "rst_n" for port in inputs):
        fail(f"{name}: no rst_n input")
    # outputs that a register drives in both modules are registers too: they start alike
    def drives(body, port):
        return re.search(rf"^\s*reg\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;", body, re.MULTILINE)
    gold_body, mutant_body = module_body(plain, module), module_body(plain, module + "_mutant")
    registered = [port for port in outputs if drives(gold_body, port[2]) and drives(mutant_body, port[2])]

    lemma = spec.get("lemma")
    if lemma:
        for _, _, port in gold_registers:
            lemma = re.sub(rf"(?<![\w.]){re.escape(port)}(?!\w)", f"gold_{wire_name(port)}", lemma)

    def wrapper(top, sides, checks):
        lines = [f"// generated by tests/formal/mutants.py for the mutant {name}", f"module {top} ("]
        lines.append(",\n".join(f"  input {width} {wire_name(port)}" for _, width, port in inputs))
        lines.append(");")
        for side, cell, registers in sides:
            for _, width, port in outputs + registers:
                lines.append(f"  wire {width} {side}_{wire_name(port)};")
            connections = [f".{port_name(port)}({wire_name(port)})" for _, _, port in inputs]
            connections += [f".{port_name(port)}({side}_{wire_name(port)})" for _, _, port in outputs + registers]
            lines.append(f"  {cell} {side} (\n    " + ",\n    ".join(connections) + "\n  );")
        lines.append("  always @(*) begin")
        lines.append("    if ($initstate) begin")
        lines.append("      assume (!rst_n);")
        lines += [f"      {line}" for line in checks["init"]]
        lines.append("    end else begin")
        lines += [f"      {line}" for line in checks["step"]]
        lines.append("    end")
        lines.append("  end")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def job(stem, top, options, engines):
        (out / f"{stem}.sby").write_text(f"""[options]
{options}
multiclock off

[engines]
{engines}

[script]
read_verilog -formal exposed.v
read_verilog -formal -sv {stem}.sv
prep -top {top}

[files]
{out}/exposed.v
{out}/{stem}.sv
""")
        return out / f"{stem}.sby"

    def engine_settings(engine):
        if engine == "pdr":
            return "mode prove", "abc pdr", "unbounded (PDR)"
        if engine.startswith("bmc:"):
            return f"mode bmc\ndepth {engine[4:]}", "smtbmc yices", f"bounded, {engine[4:]} cycles"
        if engine.startswith("induction:"):
            return f"mode prove\ndepth {engine[10:]}", "smtbmc yices", f"k-induction, depth {engine[10:]}"
        fail(f"{name}: unknown engine {engine}")

    jobs = []
    equal_state = [f"assert (gold_{wire_name(port)} == mutant_{wire_name(port)});" for _, _, port in shared]
    equal_outputs = [f"assert (gold_{wire_name(port)} == mutant_{wire_name(port)});" for _, _, port in outputs]
    start_equal = [f"assume (gold_{wire_name(port)} == mutant_{wire_name(port)});" for _, _, port in shared + registered]
    if lemma:
        # the lemma on the unchanged module alone, from reset
        (out / "lemma.sv").write_text(wrapper("lemma", [("gold", module, gold_registers)],
                                              {"init": [], "step": [f"assert ({lemma});"]}))
        options, engines, kind = engine_settings(spec.get("lemma_engine", "pdr"))
        jobs.append(("lemma", job("lemma", "lemma", options, engines), kind))
        # the miter, in the states that the lemma leaves: the shared registers and the outputs stay equal
        checks = {"init": start_equal, "step": [f"assume ({lemma});"] + equal_state + equal_outputs}
    else:
        checks = {"init": start_equal, "step": equal_outputs}
    environment = [f"assume ({assumption});" for assumption in spec.get("assumptions", [])]
    checks = {"init": checks["init"] + environment, "step": environment + checks["step"]}
    if spec["engine"] == "step":
        # One step of the induction, as a circuit without registers: both modules read the same register
        # outputs and inputs. In a state in reset, or one that the lemma holds in, every shared register's
        # next value must be the same in both; in a state that the lemma holds in, every output too.
        everted = (out / "everted.v").read_text()
        gold_ports, mutant_ports = ports(everted, module), ports(everted, module + "_mutant")
        state = [port for port in gold_ports if port[0] == "input" and port[2].endswith(".q")]
        mutant_state = {port[2] for port in mutant_ports if port[0] == "input" and port[2].endswith(".q")}
        if not mutant_state <= {port[2] for port in state}:
            fail(f"{name}: the mutated module has a register that the unchanged one has not")
        nexts = [port for port in gold_ports if port[0] == "output" and port[2].endswith(".d")
                 and port in mutant_ports]
        step_lemma = spec["lemma"]
        for _, _, port in state:
            bare = port.lstrip("\\")[:-2]
            step_lemma = re.sub(rf"(?<![\w.]){re.escape(bare)}(?!\w)", f"s_{wire_name(bare)}", step_lemma)
        lines = [f"// generated by tests/formal/mutants.py for the mutant {name}: one induction step", "module step ("]
        lines.append(",\n".join([f"  input {width} {wire_name(port)}" for _, width, port in inputs]
                                + [f"  input {width} s_{wire_name(port.lstrip(chr(92))[:-2])}" for _, width, port in state]
                                + ["  output bad"]))
        lines.append(");")
        for side, cell, side_ports in (("gold", module, gold_ports), ("mutant", module + "_mutant", mutant_ports)):
            names = {port[2] for port in side_ports}
            for _, width, port in outputs + nexts:
                lines.append(f"  wire {width} {side}_{wire_name(port)};")
            connections = [f".{port_name(port)}({wire_name(port)})" for _, _, port in inputs]
            connections += [f".{port_name(port)}(s_{wire_name(port.lstrip(chr(92))[:-2])})" for _, _, port in state
                            if port in names]
            connections += [f".{port_name(port)}({side}_{wire_name(port)})" for _, _, port in outputs + nexts]
            lines.append(f"  {cell} {side} (\n    " + ",\n    ".join(connections) + "\n  );")
        next_differ = " || ".join(f"gold_{wire_name(port)} != mutant_{wire_name(port)}" for _, _, port in nexts) or "1'b0"
        output_differ = " || ".join(f"gold_{wire_name(port)} != mutant_{wire_name(port)}" for _, _, port in outputs)
        lines.append(f"  wire lemma = {step_lemma};")
        lines.append(f"  assign bad = ((!rst_n || lemma) && ({next_differ})) || (lemma && ({output_differ}));")
        lines.append("endmodule")
        (out / "step.sv").write_text("\n".join(lines) + "\n")
        (out / "step.ys").write_text(
            f"read_verilog {out}/everted.v\nread_verilog -sv {out}/step.sv\nhierarchy -top step\nflatten\n"
            f"synth -flatten -top step -run coarse\ntechmap\nopt -fast\naigmap\nwrite_aiger -zinit {out}/step.aig\n")
        jobs.append(("step", out / "step.ys", "one induction step, without registers"))
        return jobs, len(shared), len(outputs)
    (out / "miter.sv").write_text(wrapper("miter", [("gold", module, gold_registers), ("mutant", module + "_mutant",
                                                                                         list(mutant_registers.values()))], checks))
    options, engines, kind = engine_settings(spec["engine"])
    jobs.append(("miter", job("miter", "miter", options, engines), kind))
    return jobs, len(shared), len(outputs)


def verdict(job_dir, bounded):
    """equal, differs, or undecided, from a SymbiYosys job's status."""
    status_file = job_dir / "status"
    if not status_file.is_file():
        return "undecided", "no status written"
    status = status_file.read_text().split()
    word = status[0] if status else ""
    if word == "FAIL":
        return "differs", " ".join(status)
    if word == "PASS" and not bounded:
        return "equal", " ".join(status)
    if word == "PASS":
        return "undecided", "no difference within the bound, which proves nothing beyond it"
    return "undecided", " ".join(status) or "no status"


def step_verdict(log, code):
    """equal when the prover shows the step's bad output constant 0, differs when it finds an input that sets it."""
    if code != 0 or not log.is_file():
        return "undecided", f"the prover stopped with status {code}"
    text = log.read_text()
    if re.search(r"^UNSATISFIABLE", text, re.MULTILINE):
        return "equal", "the bad output is constant 0"
    if re.search(r"^SATISFIABLE", text, re.MULTILINE):
        return "differs", "the prover found a state and input that set the bad output (a step, not a trace from reset)"
    return "undecided", "the prover gave no answer"


def read_vcd(path):
    """Values of every signal at each step of a trace, as {name: [value at step 0, 1, ...]}."""
    codes = {}
    scope = []
    values = {}
    steps = []
    current = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            codes.setdefault(words[3], []).append(".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            if current or steps:
                steps.append(dict(current))
        elif words[0][0] in "01xz" and len(words) == 1:
            for name in codes.get(words[0][1:], []):
                current[name] = words[0][0]
        elif words[0][0] == "b" and len(words) == 2:
            for name in codes.get(words[1], []):
                current[name] = words[0][1:]
    steps.append(dict(current))
    # the solver's traces give each cycle two time steps, the clock high and then low
    steps = steps[::2]
    for index, step in enumerate(steps):
        for name, value in step.items():
            values.setdefault(name, []).append(value)
    return values


def trace_summary(path, outputs, inputs):
    """The first step at which an output differs, and the inputs up to it, from a miter's trace."""
    values = read_vcd(path)
    def find(name):
        for key in values:
            if key.endswith(name):
                return values[key]
        return None
    lines = []
    first = None
    for port in outputs:
        gold, mutant = find(f"gold_{wire_name(port)}"), find(f"mutant_{wire_name(port)}")
        if gold is None or mutant is None:
            continue
        for step in range(1, min(len(gold), len(mutant))):
            if gold[step] != mutant[step]:
                if first is None or step < first[0]:
                    first = (step, port, gold[step], mutant[step])
                break
    if first is None:
        return ["the trace shows no differing output"]
    step, port, gold, mutant = first
    lines.append(f"first difference at cycle {step}: {port} is {int(gold, 2) if set(gold) <= set('01') else gold} "
                 f"unchanged, {int(mutant, 2) if set(mutant) <= set('01') else mutant} mutated")
    for port in inputs:
        series = find(f"miter.{wire_name(port)}") or find(wire_name(port))
        if series is None:
            continue
        shown = [str(int(value, 2)) if set(value) <= set("01") else value for value in series[:step + 1]]
        if len(set(shown)) > 1 or shown[0] != "0":
            lines.append(f"  {port:22} " + " ".join(shown))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a proof may take")
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=RESULT",
                        help="override the expected result of a mutant (for the failing case)")
    parser.add_argument("names", nargs="*", help="mutants to run (default: all)")
    args = parser.parse_args()
    names = args.names or [name for name, spec in MUTANTS.items() if not spec.get("failing_case")]
    expected = {name: MUTANTS[name]["expected"] for name in names if name in MUTANTS}
    for item in args.expect:
        name, _, result = item.partition("=")
        expected[name] = result
    status = 0
    report = []
    for name in names:
        if name not in MUTANTS:
            fail(f"no mutant {name}")
        spec = MUTANTS[name]
        out = Path(args.out).resolve() / name
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        jobs, shared, outputs = build(name, spec, out, args.timeout)
        result = "undecided"
        lines = [f"{name}: {spec['survivor']}", f"  module {spec['module']}, {shared} shared registers, {outputs} outputs compared"]
        for stem, job_file, kind in jobs:
            start = time.time()
            if stem == "step":
                code = run(["yosys", "-q", "-l", str(out / "step_yosys.log"), "-s", str(job_file)], out / "step_yosys.out",
                           out, args.timeout)
                if code == 0:
                    code = run(["yosys-abc", "-c", f"read_aiger {out}/step.aig; strash; iprove -v"], out / "step.log", out,
                               args.timeout)
                result, detail = step_verdict(out / "step.log", code)
            else:
                code = run(["sby", "-f", str(job_file)], out / f"{stem}.log", out, args.timeout)
                result, detail = verdict(out / stem, kind.startswith("bounded"))
            seconds = time.time() - start
            if code is None:
                result, detail = "undecided", f"time-out after {args.timeout} s"
            what = {"lemma": "lemma on the unchanged module", "step": "induction step"}.get(stem, "miter")
            lines.append(f"  {what}: {kind}, {result} in {seconds:.1f} s ({detail})")
            if stem == "lemma" and result != "equal":
                lines.append(f"  the lemma {spec['lemma']} is not proved, so the miter is not run")
                result = "undecided"
                break
        if result == "differs":
            traces = sorted((out / "miter").glob("engine_*/trace*.vcd"))
            if not traces:
                result = "undecided"
                lines.append("  no trace of the difference was written")
            else:
                lines.append(f"  trace {traces[0]}")
                plain = (out / "plain.v").read_text()
                ports_of = ports(plain, spec["module"])
                lines += ["  " + line for line in trace_summary(traces[0], [p[2] for p in ports_of if p[0] == "output"],
                                                                [p[2] for p in ports_of if p[0] == "input"])]
        ok = result == expected[name]
        status |= 0 if ok else 1
        lines.append(f"  result: {result}, expected {expected[name]}: {'as expected' if ok else 'NOT AS EXPECTED'}")
        print("\n".join(lines), flush=True)
        report += lines
    print(f"mutant proofs: {'all as expected' if not status else 'FAILED: a result is not the expected one'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
