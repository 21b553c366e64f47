#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
ICG_MODEL = ROOT / "grade" / "g12lp" / "models" / "ICGx4_ASAP7_75t_L.sv"
MACROS = {"fakeram_256x64": "macro_gates_ram_256x64", "fakeregfile_128x64": "macro_gates_regfile_128x64"}
RENAMED = ["dms_texel_store", "dms_bank_ram", "dms_vertex_queue", "dms_queue_ram"]

# Each unit: its miter, the clock-gate latches of its gated copy, and the
# files of its ungated copy, each the grade's or the level's. The level's
# texel store reads only the banks that a footprint needs, which the
# grade's does not, so texel_store sets the level's texel store, with the
# banks' gate connections taken out, over the grade's ungated banks, and
# texel_store_grade sets the grade's texel store against the level's with
# every bank read on rd_valid.
UNITS = {
    "texel_store": {"top": "macro_gates_texel_miter", "latches": 8, "gated": ["dms_texel_store", "dms_bank_ram"],
                    "ungated": [("level", "dms_texel_store"), ("grade", "dms_bank_ram")]},
    "texel_store_grade": {"top": "macro_gates_texel_grade_miter", "latches": 8,
                          "gated": ["dms_texel_store", "dms_bank_ram"],
                          "ungated": [("grade", "dms_texel_store"), ("grade", "dms_bank_ram")]},
    "vertex_queue": {"top": "macro_gates_queue_miter", "latches": 4, "gated": ["dms_vertex_queue", "dms_queue_ram"],
                     "ungated": [("grade", "dms_vertex_queue"), ("grade", "dms_queue_ram")]},
}
GATE_PORTS = "      .rst_n(rst_n),\n      .scan_en(scan_en),\n"

# Faults placed in the gated copy by this script, each a file with its
# original text and the faulted one. The texel store's fault comes as a
# patch of the level's sources (tests/cases/gate_reads_only.patch).
FAULTS = {
    "none": [],
    "write-gate-on-read": [("dms_queue_ram", "    .enable(write),\n    .test_enable(scan_en),\n    .gated_clk(write_clk)",
                            "    .enable(read),\n    .test_enable(scan_en),\n    .gated_clk(write_clk)")],
}

# Each macro model of the proof against the locked model of its macro.
MODELS = {
    "ram_256x64": {"top": "macro_gates_ram_check", "locked": ROOT / "tb" / "models" / "fakeram_256x64.sv"},
    "regfile_128x64": {"top": "macro_gates_regfile_check", "locked": ROOT / "tb" / "models" / "fakeregfile_128x64.sv"},
}

CLAIMS = {
    "outputs_equal": "EQUAL at the outputs",
    "macros_equal": "EQUAL in every macro's read register and tracked word",
    "model_follows": "FOLLOWING the locked macro",
}


# A tool that fails or a model that cannot be built ends the run with exit
# 2, so that no self-test takes it for a counterexample.
def give_up(message):
    print("macro_gates: " + message)
    sys.exit(2)


def run(command, work, log, seconds=None):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=seconds)
    except OSError as error:
        give_up("%s could not run: %s" % (command[0], error))
    except subprocess.TimeoutExpired:
        give_up("%s ran out of time after %d s, see %s" % (command[0], seconds, work / log))
    (work / log).write_text(result.stdout + result.stderr)
    return result


def copy_unit(source, target, rename, edits=()):
    text = source.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            give_up("%s could not be edited at %r" % (source, old.strip().splitlines()[0]))
        text = text.replace(old, new)
    for old, new in rename.items():
        text = re.sub(r"\b%s\b" % old, new, text)
    target.write_text(text)


# MODEL
# Each clock gate's latch takes scan_en through an OR of its own, so the
# gated copy's model must hold one for each latch. Registers clocked by
# step become $ff cells of the global step. Every
# other register, and the clock gates' latches, go through clk2fflogic:
# a register loads, in the step where its clock rises, the D it saw in the
# step before, and a latch follows D in each step that it is open and
# keeps the D of its last open step after it closes. With clk low and
# high in alternate steps, the ICG's latch is open in the low step, closes
# in the step where clk rises and sets GCLK in that step, as the cell
# does. clk2fflogic's peephole rewrite of clock gates is turned off, so
# that the latch stays a latch in the model.
def build_model(work, files, top, latches):
    (work / "model.ys").write_text(
        "read_slang %s --top %s\n"
        "hierarchy -top %s\n"
        "proc\nflatten\n"
        "delete t:$check n:outputs_equal n:macros_equal n:model_follows %%u %%u %%d\n"
        "delete t:$print\n"
        "opt_clean\n"
        "select -assert-count %d t:$dlatch\n"
        "select -assert-count %d w:scan_en %%co1 t:$or %%i\n"
        "select -assert-none t:$adff t:$sdff t:$dffe t:$dffsr t:$aldff t:$adlatch t:$dlatchsr\n"
        "formalff -clk2ff w:step %%co1 t:$dff %%i\n"
        "clk2fflogic -nopeepopt\n"
        "select -assert-none t:$dff t:$dlatch\n"
        "write_rtlil model.il\n" % (" ".join(files), top, top, latches, latches))
    if run(["yosys", "-q", "-s", "model.ys"], work, "model.log").returncode != 0:
        give_up("yosys failed, see %s" % (work / "model.log"))
    return (work / "model.il").read_text()


def module_body(rtlil, top):
    module = re.search(r"^module \\%s\n(.*?)^end\n" % top, rtlil, re.S | re.M)
    if not module:
        give_up("no module %s in the model" % top)
    return module


# EQUAL START
# clk2fflogic keeps each register's value in a $ff whose D is the
# register's own output. The gated copy's $ff shows its ungated partner's
# value in the first step, which clk, low there, gives to no edge, so both
# copies run from one arbitrary state. Only the clock gates' latches and
# the samplers of the gated clocks have no partner, and a fault's own
# registers, which start free.
#
# A fault register loaded straight from another register's output samples
# the same net as that register's value. Of the two, the value is the one
# that clk2fflogic's multiplexer keeps when no edge comes, and the fault
# register's sample of its D matters only after an edge, so it needs no
# partner.
def equal_start(rtlil, top, fault_registers=()):
    module = module_body(rtlil, top)
    body = module.group(1)
    cells = re.findall(r"^(?:  attribute [^\n]*\n)*  cell \$ff \S+\n.*?^  end\n", body, re.S | re.M)
    muxes = re.findall(r"^  cell \$mux \S*clk2fflogic\S*\n.*?^  end\n", body, re.S | re.M)
    values = {re.search(r"^    connect \\A (.*)$", mux, re.M).group(1) for mux in muxes}
    kept = {}
    for cell in cells:
        data = re.search(r"^    connect \\D (.*)$", cell, re.M).group(1)
        value = re.search(r"^    connect \\Q (.*)$", cell, re.M).group(1)
        width = int(re.search(r"^    parameter \\WIDTH (\d+)$", cell, re.M).group(1))
        name = re.search(r"^  cell \$ff (\S+)$", cell, re.M).group(1)
        if data in kept and "sample_control" not in name + kept[data][3] and "gated." in data:
            held = [entry for entry in [kept[data], (cell, value, width, name)] if entry[1] in values]
            if not fault_registers or len(held) != 1:
                give_up("two registers sample %s, which leaves the pairs open" % data)
            kept[data] = held[0]
            continue
        kept[data] = (cell, value, width, name)
    ungated = [data for data in kept if "\\ungated." in data]
    gated = [data for data in kept if "\\gated." in data]
    pairs = [data for data in ungated if data.replace("\\ungated.", "\\gated.") in kept]
    if len(pairs) != len(ungated):
        give_up("ungated registers without a partner: %s" % " ".join(sorted(set(ungated) - set(pairs))))
    alone = [data for data in gated if data.replace("\\gated.", "\\ungated.") not in kept]
    faulted = [data for data in alone if data.split(".")[-1] in fault_registers]
    strays = [data for data in alone
              if "clock_gate" not in data and "sample_control" not in kept[data][3] and data not in faulted]
    if len(faulted) < len(fault_registers):
        give_up("fault registers %s, of which the gated copy holds %d"
                % (" ".join(fault_registers), len(faulted)))
    if strays:
        give_up("gated registers without a partner: %s" % " ".join(strays))
    wires = ["  wire \\start_state\n"]
    added = ["  cell $initstate \\start_flag\n    connect \\Y \\start_state\n  end\n"]
    for n, data in enumerate(sorted(pairs)):
        cell, value, width, _ = kept[data.replace("\\ungated.", "\\gated.")]
        if not value.startswith("$") or " " in value:
            give_up("register %s keeps its value in %s" % (data, value))
        body = body.replace(cell, cell.replace("connect \\Q %s\n" % value, "connect \\Q \\start_raw_%d\n" % n), 1)
        wires.append("  wire width %d \\start_raw_%d\n" % (width, n))
        added.append("  cell $mux \\start_mux_%d\n    parameter \\WIDTH %d\n    connect \\A \\start_raw_%d\n"
                      "    connect \\B %s\n    connect \\S \\start_state\n    connect \\Y %s\n  end\n"
                      % (n, width, n, kept[data][1], value))
    text = rtlil[:module.start(1)] + "".join(wires) + body + "".join(added) + rtlil[module.end(1):]
    return text, len(pairs), len(alone) - len(faulted), len(faulted)


# PROOF ENGINE

# One bad state for each assert, in the order of the witness map. Inputs
# are free in every step, and registers without a start value take an
# arbitrary one.
def aiger(work, top, asserts):
    (work / "aiger.ys").write_text(
        "read_rtlil steps.il\n"
        "hierarchy -top %s\n"
        "select -assert-count %d t:$assert\n"
        "select -assert-none t:$assume t:$cover t:$live t:$fair\n"
        "setundef -undriven -anyseq\n"
        "opt -keepdc -fast\n"
        "formalff -ff2anyinit\n"
        "techmap\nopt -keepdc -fast\n"
        "simplemap\ndffunmap\naigmap\nopt_clean\n"
        "setundef -zero\n"
        "write_aiger -zinit -map model.aim -ywmap model.ywmap.json model.aig\n" % (top, asserts))
    if run(["yosys", "-q", "-s", "aiger.ys"], work, "aiger.log").returncode != 0:
        give_up("the AIGER model failed, see %s" % (work / "aiger.log"))
    try:
        names = [path[-1].lstrip("\\") for path in json.loads((work / "model.ywmap.json").read_text())["asserts"]]
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        give_up("no assert names in the witness map: %s" % error)
    if len(names) != asserts or any(name not in CLAIMS for name in names):
        give_up("asserts %s in the witness map, not %d known ones" % (" ".join(names), asserts))
    return names


# Induction first: ABC's dprove merges what the copies share (signal
# correspondence with k-step induction) and proves the rest for every
# depth, or finds a trace. Bounded model checking to the given number of
# steps follows as a second engine; a proof that it contradicts is a tool
# failure.
def decide(work, steps, seconds):
    abc = "read_aiger model.aig; strash; print_stats; dprove -v; write_cex -a induction.cex"
    result = run(["yosys-abc", "-c", abc], work, "induction.log", seconds)
    proved = None
    for line in result.stdout.splitlines():
        asserted = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", line)
        if asserted:
            return "asserted", int(asserted.group(1)), int(asserted.group(2)), "induction.cex"
        if "Networks are equivalent" in line and result.returncode == 0:
            proved = True
    abc = "read_aiger model.aig; strash; bmc3 -F %d -v; write_cex -a bmc.cex" % steps
    result = run(["yosys-abc", "-c", abc], work, "bmc.log", seconds)
    depth = None
    for line in result.stdout.splitlines():
        asserted = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", line)
        if asserted:
            if proved:
                give_up("induction proved what bounded model checking fails in step %s, see %s"
                        % (asserted.group(2), work))
            return "asserted", int(asserted.group(1)), int(asserted.group(2)), "bmc.cex"
        reached = re.search(r"No output asserted in (\d+) frames", line)
        if reached and result.returncode == 0:
            depth = int(reached.group(1))
    return "proved" if proved and depth == steps else "undecided", None, depth, None


# MACRO MODEL CHECKS
# The locked macros keep their arrays, which bit-level engines unroll into
# 256-way multiplexers. The model checks therefore go to an SMT solver with
# arrays: a base case to the given depth, then induction at that depth.
def follows(work, top, steps, seconds):
    (work / "smt2.ys").write_text(
        "read_rtlil steps.il\n"
        "hierarchy -top %s\n"
        "select -assert-count 1 t:$assert\n"
        "select -assert-none t:$assume t:$cover t:$live t:$fair\n"
        "setundef -undriven -anyseq\n"
        "opt -keepdc -fast\n"
        "formalff -ff2anyinit\n"
        "write_smt2 -wires model.smt2\n" % top)
    if run(["yosys", "-q", "-s", "smt2.ys"], work, "smt2.log").returncode != 0:
        give_up("the SMT model failed, see %s" % (work / "smt2.log"))
    base = run(["yosys-smtbmc", "-s", "yices", "-t", str(steps), "--dump-vcd", "base.vcd", "model.smt2"],
               work, "base.log", seconds)
    if "Status: FAILED" in base.stdout:
        checked = None
        for line in base.stdout.splitlines():
            reached = re.search(r"Checking assertions in step (\d+)", line)
            checked = int(reached.group(1)) if reached else checked
            if "Assert failed" in line and checked is not None:
                return "asserted", checked
        return "undecided", None
    if "Status: PASSED" not in base.stdout or base.returncode != 0:
        return "undecided", None
    step = run(["yosys-smtbmc", "-s", "yices", "-i", "-t", str(steps), "model.smt2"], work, "induction.log", seconds)
    if "Status: PASSED" in step.stdout and step.returncode == 0:
        return "proved", steps
    return "undecided", steps


def prepare(work):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)


def main():
    parser = argparse.ArgumentParser(description="Proves that the texel store and the vertex queue with clock-gated "
                                     "macro clocks give the same outputs as the ungated ones, from one arbitrary "
                                     "start with equal memories, under free inputs and a free scan_en.")
    parser.add_argument("--grade-rtl", default=str(ROOT / "build" / "g12" / "src" / "rtl"))
    parser.add_argument("--level-rtl", default=str(ROOT / "build" / "g12lp" / "src" / "rtl"))
    parser.add_argument("--gated-rtl", help="the gated copy under proof, the level's unless given")
    parser.add_argument("--fault", choices=sorted(FAULTS), default="none")
    parser.add_argument("--fault-registers", nargs="+", default=[], metavar="NAME",
                        help="registers that the faulted gated copy adds, left without a partner")
    parser.add_argument("--name", help="the run's folder under --out, level or the fault's name unless given")
    parser.add_argument("--units", nargs="+", choices=sorted(UNITS), default=sorted(UNITS))
    parser.add_argument("--cycles", type=int, default=8, help="clk cycles of the bounded model check")
    parser.add_argument("--model-steps", type=int, default=16, help="steps of the bounded model checks")
    parser.add_argument("--seconds", type=int, default=120, help="time limit of each engine run")
    parser.add_argument("--out", default=str(ROOT / "build" / "proof" / "macro_gates"))
    args = parser.parse_args()
    if not 1 <= args.cycles <= 200 or not 1 <= args.model_steps <= 200:
        give_up("bound out of range")
    sources = {"grade": pathlib.Path(args.grade_rtl), "level": pathlib.Path(args.level_rtl)}
    gated_rtl = pathlib.Path(args.gated_rtl or args.level_rtl)
    out = pathlib.Path(args.out) / (args.name or ("level" if args.fault == "none" else args.fault))
    sides = [HERE / "macro_gates_memories.sv", HERE / "macro_gates_miter.sv", HERE / "macro_gates_models.sv"]
    needed = [ICG_MODEL] + sides + [model["locked"] for model in MODELS.values()]
    needed += [sources["grade"] / "dms_pkg.sv", gated_rtl / "dms_pkg.sv", gated_rtl / "dms_macro_clock_gate.sv"]
    for unit in args.units:
        needed += [gated_rtl / (name + ".sv") for name in UNITS[unit]["gated"]]
        needed += [sources[level] / (name + ".sv") for level, name in UNITS[unit]["ungated"]]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        give_up("missing %s" % " ".join(missing))
    if (sources["grade"] / "dms_pkg.sv").read_text() != (gated_rtl / "dms_pkg.sv").read_text():
        give_up("the grade's and the gated copy's dms_pkg.sv differ")

    # MACRO MODELS
    for name, model in MODELS.items():
        work = out / ("model_" + name)
        prepare(work)
        for source in [model["locked"], sides[0], sides[2]]:
            shutil.copy(source, work / source.name)
        files = [model["locked"].name, sides[0].name, sides[2].name]
        text = build_model(work, files, model["top"], 0)
        (work / "steps.il").write_text(text)
        found, step = follows(work, model["top"], args.model_steps, args.seconds)
        label = "model of %s" % name
        if found == "asserted":
            print("macro_gates: %s NOT %s, failing in step %d, trace in %s"
                  % (label, CLAIMS["model_follows"], step, work / "base.vcd"))
            return 1
        if found != "proved":
            give_up("%s UNDECIDED, see %s" % (label, work))
        print("macro_gates: %s %s for every depth (base case to %d steps, induction at %d)"
              % (label, CLAIMS["model_follows"], step, step))

    # UNITS
    status = 0
    for unit in args.units:
        work = out / unit
        prepare(work)
        rename = {old: "ungated_" + old.removeprefix("dms_") for old in RENAMED}
        rename.update(MACROS)
        files = ["dms_pkg.sv"]
        shutil.copy(gated_rtl / "dms_pkg.sv", work / "dms_pkg.sv")
        for level, name in UNITS[unit]["ungated"]:
            copy_unit(sources[level] / (name + ".sv"), work / ("ungated_%s.sv" % name), rename,
                      [(GATE_PORTS, "")] if level == "level" else [])
            files.append("ungated_%s.sv" % name)
        for name in UNITS[unit]["gated"]:
            edits = [(old, new) for unit_file, old, new in FAULTS[args.fault] if unit_file == name]
            copy_unit(gated_rtl / (name + ".sv"), work / ("gated_%s.sv" % name), MACROS, edits)
            files.append("gated_%s.sv" % name)
        shutil.copy(gated_rtl / "dms_macro_clock_gate.sv", work / "gated_dms_macro_clock_gate.sv")
        shutil.copy(ICG_MODEL, work / ICG_MODEL.name)
        for source in sides[:2]:
            shutil.copy(source, work / source.name)
        files += ["gated_dms_macro_clock_gate.sv", ICG_MODEL.name] + [source.name for source in sides[:2]]
        top = UNITS[unit]["top"]
        text = build_model(work, files, top, UNITS[unit]["latches"])
        text, paired, alone, faulted = equal_start(text, top, args.fault_registers)
        (work / "steps.il").write_text(text)
        print("macro_gates: %s, %d registers paired, %d step registers of the clock gates alone%s"
              % (unit, paired, alone, ", %d of the fault free at the start" % faulted if faulted else ""))
        claims = aiger(work, top, 2)
        found, output, frame, trace = decide(work, 2 * args.cycles, args.seconds)
        label = "%s gated against ungated from one start with equal memories, scan_en free," % unit
        if found == "asserted":
            print("macro_gates: %s NOT %s, failing in step %d (clk edge %d), trace in %s"
                  % (label, CLAIMS[claims[output]], frame, (frame + 1) // 2, work / trace))
            status = max(status, 1)
        elif found == "undecided":
            print("macro_gates: %s UNDECIDED, bounded model checking to %s of %d steps, see %s"
                  % (label, frame, 2 * args.cycles, work))
            status = 2
        else:
            print("macro_gates: %s PROVED %s and %s for every depth, bounded model checking agreeing to %d cycles"
                  " (%d steps)" % (label, CLAIMS["outputs_equal"], CLAIMS["macros_equal"], frame // 2, frame))
    return status


if __name__ == "__main__":
    sys.exit(main())
