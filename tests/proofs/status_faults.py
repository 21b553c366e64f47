#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
UNITS = ["dms_reset_sync", "dms_cdc_sync", "dms_apb_regs", "dms_cdc_core"]
RENAMED = UNITS + ["status_side"]
MODEL_REGISTERS = 4                          # first, pclk_seen, clk_count and held of the miter

# Each fault: its edits, each a unit with an original text and the faulted
# one, an internal signal at which the copies differ once the fault is
# reached, and the registers of the original that the faulted copy no
# longer reads, each with the register of the faulted copy whose power-up
# value it takes. A fault without the signal has no equality check.
FAULTS = {
    "none": {"edits": []},
    "busy-without-valid": {
        "edits": [("dms_apb_regs",
                   "assign clear_busy = ~snapshot_valid | clear_req | snapshot[16];",
                   "assign clear_busy = clear_req | snapshot[16];")],
        "differs": "u_apb_regs.clear_busy",
        "unread": {}},
    "report-applied": {
        "edits": [("dms_cdc_core",
                   "status_value <= {clear_reported, status[15:1], bias_needed};",
                   "status_value <= {clear_applied, status[15:1], bias_needed};")],
        "differs": "u_cdc_core.status_value",
        "unread": {"u_cdc_core.clear_reported": "u_cdc_core.clear_applied"}},
    "report-seen": {
        "edits": [("dms_cdc_core",
                   "status_value <= {clear_reported, status[15:1], bias_needed};",
                   "status_value <= {clear_seen, status[15:1], bias_needed};")],
        "differs": "u_cdc_core.status_value",
        "unread": {"u_cdc_core.clear_applied": "u_cdc_core.clear_seen",
                   "u_cdc_core.clear_reported": "u_cdc_core.clear_seen"}},
    # The APB reset raises the bias request, as a reset of the toggles that
    # the handshake had before did by changing them.
    "reset-raises-bias": {
        "edits": [("dms_apb_regs",
                   "      bias_pending <= 1'b1;\n      bias_req <= 1'b0;\n",
                   "      bias_pending <= 1'b1;\n      bias_req <= 1'b1;\n")]},
    # The mask is sent at A itself, and the core takes the request through one
    # flop, so the flags clear on the third clk edge after A.
    "clear-third-edge": {
        "edits": [("dms_apb_regs",
                   "      if (clear_write) begin\n        clear_sent <= 1'b0;\n",
                   "      if (clear_write) begin\n        clear_sent <= ~clear_busy & core_up;\n"),
                  ("dms_apb_regs",
                   "      if (clear_send) begin\n        clear_req <= 1'b1;\n",
                   "      if (clear_send || (clear_write && !clear_busy && core_up)) begin\n"
                   "        clear_req <= 1'b1;\n"),
                  ("dms_apb_regs",
                   "    if (clear_send) begin\n      clear_mask <= apb_pwdata[5:2];\n",
                   "    if (clear_send || (clear_write && !clear_busy && core_up)) begin\n"
                   "      clear_mask <= apb_pwdata[5:2];\n"),
                  ("dms_cdc_core",
                   "  dms_cdc_sync u_clear_sync (\n    .clk(clk),\n    .rst_n(1'b1),\n    .d(clear_req),\n"
                   "    .q(clear_req_sync)\n  );\n",
                   "  always_ff @(posedge clk) begin\n    clear_req_sync <= clear_req;\n  end\n")]},
}


# A tool that fails or a model that cannot be built ends the run with exit
# 2, so that no self-test takes it for a counterexample.
def give_up(message):
    print("status_faults: " + message)
    sys.exit(2)


def run(command, work, log, seconds=None):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=seconds)
    except OSError as error:
        give_up("%s could not run: %s" % (command[0], error))
    except subprocess.TimeoutExpired:
        give_up("%s ran out of time after %d s" % (command[0], seconds))
    (work / log).write_text(result.stdout + result.stderr)
    return result


def gate_copy(text, unit, fault):
    for name, old, new in FAULTS[fault]["edits"]:
        if unit != name:
            continue
        if text.count(old) != 1:
            give_up("the fault %s could not be placed in %s" % (fault, unit))
        text = text.replace(old, new)
    for other in RENAMED:
        text = re.sub(r"\b%s\b" % other, "mut_" + other.removeprefix("dms_"), text)
    return text


# RTLIL EDITS

def module_body(rtlil, top):
    module = re.search(r"^module \\%s\n(.*?)^end\n" % top, rtlil, re.S | re.M)
    if not module:
        give_up("no module %s in the model" % top)
    return module


def cell_fields(cell):
    params = dict(re.findall(r"^    parameter (\S+) (.*)$", cell, re.M))
    ports = dict(re.findall(r"^    connect (\S+) (.*)$", cell, re.M))
    return params, ports


def mux(name, width, a, b, select, y):
    return ("  cell $mux %s\n    parameter \\WIDTH %d\n    connect \\A %s\n    connect \\B %s\n"
            "    connect \\S %s\n    connect \\Y %s\n  end\n" % (name, width, a, b, select, y))


def step_register(name, width, d, q):
    return ("  cell $dff %s\n    parameter \\CLK_POLARITY 1\n    parameter \\WIDTH %d\n"
            "    connect \\CLK \\step\n    connect \\D %s\n    connect \\Q %s\n  end\n" % (name, width, d, q))


def gate2(kind, name, a, b, y):
    return ("  cell %s %s\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n    parameter \\A_WIDTH 1\n"
            "    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n    connect \\A %s\n    connect \\B %s\n"
            "    connect \\Y %s\n  end\n" % (kind, name, a, b, y))


# Every register moves to the step clock and loads only in a step that
# carries an edge of its own clock. The reset synchronizers' asynchronous
# loads act at once and hold, edge or not, for as long as the reset lasts.
def to_steps(rtlil, top):
    module = module_body(rtlil, top)
    body = module.group(1)
    edges = {"\\clk": "\\clk_edge", "\\clk_edge": "\\clk_edge", "\\pclk": "\\pclk_edge", "\\pclk_edge": "\\pclk_edge"}
    wires = []
    cells = []
    moved = 0
    found = re.findall(r"^(?:  attribute [^\n]*\n)*  cell \$(?:dff|aldff) \S+\n.*?^  end\n", body, re.S | re.M)
    for n, cell in enumerate(found):
        kind, name = re.search(r"^  cell (\S+) (\S+)\n", cell, re.M).groups()
        params, ports = cell_fields(cell)
        if ports["\\CLK"] == "\\step":
            continue
        if ports["\\CLK"] not in edges or params.get("\\CLK_POLARITY") != "1":
            give_up("register %s on clock %s" % (name, ports["\\CLK"]))
        edge = edges[ports["\\CLK"]]
        moved += 1
        width = int(params["\\WIDTH"])
        loaded = "$step$loaded$%d" % n
        wires.append("  wire width %d %s\n" % (width, loaded))
        if kind == "$dff":
            cells.append(mux("$step$edge$%d" % n, width, ports["\\Q"], ports["\\D"], edge, loaded))
            cells.append(step_register(name, width, loaded, ports["\\Q"]))
        else:
            held = ports["\\Q"] + "$held" if ports["\\Q"].startswith("\\") else "$step$held$%d" % n
            following = "$step$next$%d" % n
            wires.append("  wire width %d %s\n  wire width %d %s\n" % (width, held, width, following))
            cells.append(mux("$step$edge$%d" % n, width, held, ports["\\D"], edge, loaded))
            if params["\\ALOAD_POLARITY"] == "0":
                cells.append(mux("$step$load$%d" % n, width, ports["\\AD"], loaded, ports["\\ALOAD"], following))
                cells.append(mux("$step$out$%d" % n, width, ports["\\AD"], held, ports["\\ALOAD"], ports["\\Q"]))
            else:
                cells.append(mux("$step$load$%d" % n, width, loaded, ports["\\AD"], ports["\\ALOAD"], following))
                cells.append(mux("$step$out$%d" % n, width, held, ports["\\AD"], ports["\\ALOAD"], ports["\\Q"]))
            cells.append(step_register(name, width, following, held))
        body = body.replace(cell, "", 1)
    text = rtlil[:module.start(1)] + "".join(wires) + body + "".join(cells) + rtlil[module.end(1):]
    return text, moved


# Each register of the faulted copy shows its original partner's value in
# the first step, so that both copies start from one arbitrary state. A
# register of the original that the faulted copy no longer reads starts
# from the register that the fault reads in its place. Its power-up value
# reaches the ports only through the snapshot loaded on the first clk edge,
# so every start of the faulted copy is matched by a start of the original.
def equal_start(rtlil, top, unread_start):
    module = module_body(rtlil, top)
    body = module.group(1)
    registers = {}
    for cell in re.findall(r"^  cell \$dff \S+\n.*?^  end\n", body, re.S | re.M):
        registers[cell_fields(cell)[1]["\\Q"]] = cell
    gold = [q for q in registers if q.startswith("\\gold.")]
    pairs = [q for q in gold if "\\gate." + q[len("\\gold."):] in registers]
    unread = sorted(q[len("\\gold."):] for q in gold if q not in pairs)
    if unread != sorted(unread_start):
        give_up("registers left unpaired: %s" % " ".join(unread))
    starts = [("\\gate." + q[len("\\gold."):], q) for q in pairs]
    starts += [("\\gold." + q, "\\gate." + unread_start[q]) for q in unread]
    wires = ["  wire \\start_state\n"]
    cells = ["  cell $initstate \\start_flag\n    connect \\Y \\start_state\n  end\n"]
    for n, (target, source) in enumerate(starts):
        cell = registers[target]
        width = int(cell_fields(cell)[0]["\\WIDTH"])
        body = body.replace(cell, cell.replace("connect \\Q %s\n" % target, "connect \\Q \\start_raw_%d\n" % n), 1)
        wires.append("  wire width %d \\start_raw_%d\n" % (width, n))
        cells.append(mux("\\start_mux_%d" % n, width, "\\start_raw_%d" % n, source, "\\start_state", target))
    if len(registers) != 2 * len(pairs) + len(unread) + MODEL_REGISTERS:
        give_up("%d registers in the miter, %d pairs" % (len(registers), len(pairs)))
    text = rtlil[:module.start(1)] + "".join(wires) + body + "".join(cells) + rtlil[module.end(1):]
    return text, len(gold), len(pairs)


def wire_width(rtlil, name):
    found = re.search(r"^  wire (?:width (\d+) )?(?:\S+ )*%s$" % re.escape(name), rtlil, re.M)
    if not found:
        give_up("no wire %s in the model" % name)
    return int(found.group(1) or 1)


# A wire that is 1 while the copies differ at an internal signal.
def add_difference(rtlil, top, signal):
    module = module_body(rtlil, top)
    width = wire_width(rtlil, "\\gold." + signal)
    body = module.group(1) + (
        "  wire \\fault_differs\n"
        "  cell $ne \\fault_compare\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
        "    parameter \\A_WIDTH %d\n    parameter \\B_WIDTH %d\n    parameter \\Y_WIDTH 1\n"
        "    connect \\A \\gold.%s\n    connect \\B \\gate.%s\n    connect \\Y \\fault_differs\n  end\n"
        % (width, width, signal, signal))
    return rtlil[:module.start(1)] + body + rtlil[module.end(1):]


# The model's asserts swapped for one that fails once `signal` is 1 under
# the same assumptions.
def reach_check(rtlil, top, signal):
    module = module_body(rtlil, top)
    body = module.group(1)
    checks = re.findall(r"^(?:  attribute [^\n]*\n)*  cell \$(?:assert|check) \S+\n.*?^  end\n", body, re.S | re.M)
    if not checks:
        give_up("no assert in %s" % top)
    for check in checks:
        body = body.replace(check, "", 1)
    body += ("  wire \\reached\n  wire \\unreached\n" + gate2("$and", "\\reached_assumed", signal, "\\assumed", "\\reached")
             + "  cell $not \\reached_negated\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n"
             "    parameter \\Y_WIDTH 1\n    connect \\A \\reached\n    connect \\Y \\unreached\n  end\n"
             "  cell $assert \\reached_check\n    connect \\A \\unreached\n    connect \\EN 1'1\n  end\n")
    return rtlil[:module.start(1)] + body + rtlil[module.end(1):]


# PROOF ENGINE

# One bad state for each of the model's asserts, in the order of the
# witness map. Inputs are free at every step, and registers without a
# start value take an arbitrary one in the first step.
def aiger(name, top, work, asserts=1):
    (work / (name + ".aiger.ys")).write_text(
        "read_rtlil %s.il\n"
        "hierarchy -top %s\n"
        "chformal -lower\n"
        "delete t:$print t:$cover\n"
        "select -assert-count %d t:$assert\n"
        "select -assert-none t:$assume\n"
        "setundef -undriven -anyseq\n"
        "opt -keepdc -fast\n"
        "formalff -clk2ff -ff2anyinit\n"
        "techmap\nopt -keepdc -fast\n"
        "simplemap\ndffunmap\naigmap\nopt_clean\n"
        "setundef -zero\n"
        "write_aiger -zinit -map %s.aim -ywmap %s.ywmap.json %s.aig\n" % (name, top, asserts, name, name, name))
    if run(["yosys", "-q", "-s", name + ".aiger.ys"], work, name + ".aiger.log").returncode != 0:
        give_up("the AIGER model failed, see %s" % (work / (name + ".aiger.log")))
    try:
        names = json.loads((work / (name + ".ywmap.json")).read_text())["asserts"]
    except (OSError, ValueError, KeyError) as error:
        give_up("no assert names in the witness map of %s: %s" % (name, error))
    if len(names) != asserts:
        give_up("%d asserts in the witness map of %s, not %d" % (len(names), name, asserts))
    return [path[-1].lstrip("\\") for path in names]


# Signal correspondence merges what it can, and property-directed
# reachability proves the rest or finds a trace. The time limit holds for
# reachability alone, so the whole run is stopped at twice that and a
# minute more.
def decide(name, work, seconds):
    abc = ("read_aiger %s.aig; strash; print_stats; scorr -v; print_stats; pdr -v -T %d; write_cex -a %s.cex"
           % (name, seconds, name))
    result = run(["yosys-abc", "-c", abc], work, name + ".abc.log", 2 * seconds + 60)
    for line in result.stdout.splitlines():
        if ("Property proved" in line or "Networks are equivalent" in line) and result.returncode == 0:
            print(line.strip())
            return "proved", None
        asserted = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", line)
        if asserted:
            print(line.strip())
            return "asserted", (int(asserted.group(1)), int(asserted.group(2)))
    return "undecided", None


# Each check: its top, its parameters beside CLK_EDGES, the wire that shows
# it judging a case with what that case is, and the claim of each assert by
# its label. A check with one assert needs no label.
CHECKS = {
    "equal": {"top": "status_miter", "parameters": {},
              "claims": {"": "EQUAL at the outputs"}},
    "cleared": {"top": "status_cleared", "parameters": {},
                "reach": "a STATUS read after a clear of lost is judged",
                "claims": {"": "CLEARING lost for every read after W"}},
    "bound": {"top": "status_bound", "parameters": {"BOUND": "bound"},
              "reach": "a STATUS write naming a flag clears after A and completes",
              "claims": {"clear_bound": "KEEPING the clear bound, no clear before clk edge %(bound)d after A",
                         "completion_bound": "COMPLETING W at least two pclk edges after C"}},
    "powerup": {"top": "bias_powerup", "parameters": {"HOLD_PCLK": "hold_pclk", "HOLD_CLK": "hold_clk"},
                "reach": "the core takes a written bias (not 0)",
                "claims": {"taken_sent": "TAKING only biases sent by the APB side",
                           "taken_latest": "TAKING the bias of the latest send"}},
}


def main():
    parser = argparse.ArgumentParser(description="Checks both reset synchronizers, the APB registers and the core side "
                                     "of the crossing, with or without a fault of the STATUS clear, on two clocks: "
                                     "equal at their outputs to the originals, clearing lost, clearing no earlier "
                                     "than the bound after A, or taking only biases sent from power-up.")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--check", choices=sorted(CHECKS), default="equal")
    parser.add_argument("--clk-edges", type=int, default=5, help="least number of clk edges in a pclk period")
    parser.add_argument("--bound", type=int, default=4, help="first clk edge after A that may clear a flag")
    parser.add_argument("--hold-pclk", type=int, default=4, help="pclk edges with both resets asserted at power-up")
    parser.add_argument("--hold-clk", type=int, default=20, help="clk edges with both resets asserted at power-up")
    parser.add_argument("--rtl", default=str(ROOT / "build" / "eco1" / "src" / "rtl"))
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--out", default=str(ROOT / "build" / "proof" / "status_faults"))
    args = parser.parse_args()
    if args.check == "equal" and "differs" not in FAULTS[args.fault]:
        give_up("the equality check needs a fault with a signal that differs")
    if not 1 <= args.bound <= 30 or not 0 <= args.hold_pclk <= 63 or not 0 <= args.hold_clk <= 63:
        give_up("bound or hold out of range")
    check = CHECKS[args.check]
    rtl = pathlib.Path(args.rtl)
    top = check["top"]
    values = {parameter: getattr(args, option) for parameter, option in check["parameters"].items()}
    name = "%s.%s.edges%d" % (args.fault, args.check, args.clk_edges)
    if args.check == "bound":
        name += ".bound%d" % args.bound
    if args.check == "powerup":
        name += ".hold%d-%d" % (args.hold_pclk, args.hold_clk)
    work = pathlib.Path(args.out) / name
    shutil.rmtree(work, ignore_errors=True)
    (work / "gold").mkdir(parents=True)
    (work / "gate").mkdir()

    # SOURCES
    here = pathlib.Path(__file__).resolve().parent
    sources = [rtl / "dms_pkg.sv"] + [rtl / (unit + ".sv") for unit in UNITS]
    sources += [here / "status_side.sv", here / (top + ".sv")]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        give_up("missing %s" % " ".join(missing))
    copies = ["gold", "gate"] if args.check == "equal" else ["gate"]
    shutil.copy(rtl / "dms_pkg.sv", work / "dms_pkg.sv")
    files = ["dms_pkg.sv"]
    for unit, source in zip(UNITS + ["status_side"], sources[1:]):
        text = source.read_text()
        (work / "gold" / (unit + ".sv")).write_text(text)
        (work / "gate" / (unit + ".sv")).write_text(gate_copy(text, unit, args.fault))
        files += ["%s/%s.sv" % (copy, unit) for copy in copies]
    shutil.copy(here / (top + ".sv"), work / "top.sv")
    files.append("top.sv")

    # MODEL
    settings = "".join(" -G %s=%d" % (parameter, value) for parameter, value in sorted(values.items()))
    (work / "model.ys").write_text(
        "read_slang %s --top %s -G CLK_EDGES=%d%s\n"
        "hierarchy -top %s\n"
        "proc\nflatten\nopt_clean\n"
        "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$dffe t:$sdff t:$adff t:$dffsr\n"
        "write_rtlil model.il\n" % (" ".join(files), top, args.clk_edges, settings, top))
    if run(["yosys", "-q", "-s", "model.ys"], work, "model.log").returncode != 0:
        give_up("yosys failed, see %s" % (work / "model.log"))
    text, moved = to_steps((work / "model.il").read_text(), top)
    if args.check == "equal":
        text, registers, paired = equal_start(text, top, FAULTS[args.fault]["unread"])
        print("status_faults: %d registers moved to steps, %d in the original, %d paired with the copy"
              % (moved, registers, paired))
        text = add_difference(text, top, FAULTS[args.fault]["differs"])
        reach = ("\\fault_differs", "%s differs between the copies" % FAULTS[args.fault]["differs"])
    else:
        print("status_faults: %d registers moved to steps" % moved)
        reach = ("\\claim_checked", check["reach"])
    (work / "steps.il").write_text(text)

    # CHECK REACHED
    # A proof is only worth something if the case that it judges happens.
    (work / "reach.il").write_text(reach_check(text, top, reach[0]))
    aiger("reach", top, work)
    found, frame = decide("reach", work, args.seconds)
    if found != "asserted":
        give_up("never found that %s (%s), see %s" % (reach[1], found, work / "reach.abc.log"))
    print("status_faults: %s in step %d" % (reach[1], frame[1]))

    # PROOF
    labels = aiger("steps", top, work, len(check["claims"]))
    claims = {label: claim % vars(args) for label, claim in check["claims"].items()}
    if len(claims) == 1:
        labels = list(claims)
    unknown = [label for label in labels if label not in claims]
    if unknown:
        give_up("asserts without a claim: %s" % " ".join(unknown))
    found, frame = decide("steps", work, args.seconds)
    label = "%s with at least %d clk edges a pclk period" % (args.fault, args.clk_edges)
    if args.check == "powerup":
        label += " and both resets held for %d pclk and %d clk edges" % (args.hold_pclk, args.hold_clk)
    if found == "proved":
        print("status_faults: %s PROVED %s" % (label, " and ".join(claims.values())))
        return 0
    if found == "asserted":
        print("status_faults: %s NOT %s, failing in step %d, trace in %s"
              % (label, claims[labels[frame[0]]], frame[1], work / "steps.cex"))
        return 1
    print("status_faults: %s UNDECIDED, see %s" % (label, work / "steps.abc.log"))
    return 2


if __name__ == "__main__":
    sys.exit(main())
