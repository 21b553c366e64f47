#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
UNITS = ["dms_desc_in", "dms_lod", "dms_slot_table", "dms_addr_gen", "dms_clock_gate"]
CLAMP_CALL = "corner_level_next[k] = clamp_level(signed'({3'd0, corner_level[k]}) + bias_wide);"


def gate_copy(text, stuck_bit):
    for unit in UNITS + ["corner_clamp_side"]:
        text = re.sub(r"\b%s\b" % unit, "mut_" + unit.removeprefix("dms_"), text)
    if CLAMP_CALL in text:
        stuck = (
            "  // Fault: bit %d of the sum held at 0 in the compare with the top level\n"
            "  function automatic logic [3:0] clamp_stuck(input logic signed [6:0] level);\n"
            "    logic signed [6:0] compared;\n"
            "    compared = level;\n"
            "    compared[%d] = 1'b0;\n"
            "    if (level < 0) begin\n"
            "      return 4'd0;\n"
            "    end else if (compared > 7'(MAX_LEVEL)) begin\n"
            "      return 4'(MAX_LEVEL);\n"
            "    end\n"
            "    return level[3:0];\n"
            "  endfunction\n\n" % (stuck_bit, stuck_bit))
        text = text.replace("  always_comb begin\n    for (int k = 0; k < 4; k++) begin\n      edge_level_next",
                            stuck + "  always_comb begin\n    for (int k = 0; k < 4; k++) begin\n      edge_level_next", 1)
        text = text.replace(CLAMP_CALL, CLAMP_CALL.replace("clamp_level(", "clamp_stuck("), 1)
        if "clamp_stuck(signed'" not in text:
            sys.exit("corner_clamp: the fault could not be placed in dms_lod")
    return text


# Every register of the gate copy shows its gold partner's value in the first
# step, so both copies start from one arbitrary state. Enables are already
# multiplexers on D that read the register's wire, so a register that holds
# keeps the partner's value too.
def add_equal_start(rtlil):
    module = re.search(r"^module \\corner_clamp_miter\n(.*?)^end\n", rtlil, re.S | re.M)
    body = module.group(1)
    registers = re.findall(r"^  cell \$dff \S+\n.*?^  end\n", body, re.S | re.M)
    by_output = {}
    for cell in registers:
        by_output[re.search(r"connect \\Q (.*)\n", cell).group(1)] = cell
    gold = [q for q in by_output if q.startswith("\\gold.") and "$" not in q and "\\gate." not in q]
    pairs = [q for q in gold if q.replace("\\gold.", "\\gate.") in by_output]
    wires = ["  wire \\start_state\n"]
    cells = ["  cell $initstate \\start_flag\n    connect \\Y \\start_state\n  end\n"]
    for n, q in enumerate(pairs):
        partner = q.replace("\\gold.", "\\gate.")
        cell = by_output[partner]
        width = int(re.search(r"parameter \\WIDTH (\d+)", cell).group(1))
        body = body.replace(cell, cell.replace("connect \\Q %s\n" % partner, "connect \\Q \\start_raw_%d\n" % n), 1)
        wires.append("  wire width %d \\start_raw_%d\n" % (width, n))
        cells.append("  cell $mux \\start_mux_%d\n    parameter \\WIDTH %d\n"
                     "    connect \\A \\start_raw_%d\n    connect \\B %s\n    connect \\S \\start_state\n"
                     "    connect \\Y %s\n  end\n" % (n, width, n, q, partner))
    text = rtlil[:module.start(1)] + "".join(wires) + body + "".join(cells) + rtlil[module.end(1):]
    return text, len(gold), len(pairs), len(registers)


# A cover on the corner levels that leave dms_lod, which differ in the two
# copies once the fault is reached.
def add_fault_cover(rtlil):
    module = re.search(r"^module \\corner_clamp_miter\n", rtlil, re.M)
    end = rtlil.index("\nend\n", module.end())
    cover = ("  wire \\fault_reached\n"
             "  cell $ne \\fault_compare\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
             "    parameter \\A_WIDTH 16\n    parameter \\B_WIDTH 16\n    parameter \\Y_WIDTH 1\n"
             "    connect \\A \\gold.u_desc_in.u_lod.corner_level_out\n"
             "    connect \\B \\gate.u_desc_in.u_lod.corner_level_out\n"
             "    connect \\Y \\fault_reached\n  end\n"
             "  cell $cover \\fault_cover\n    connect \\A \\fault_reached\n    connect \\EN 1'1\n  end\n")
    return rtlil[:end + 1] + cover + rtlil[end + 1:]


def main():
    parser = argparse.ArgumentParser(description="Proves dms_desc_in, dms_slot_table and dms_addr_gen equal at "
                                     "their outputs to a copy whose corner-level clamp holds one bit of the sum at 0.")
    parser.add_argument("--stuck-bit", type=int, default=2)
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--out", default=str(ROOT / "build" / "proof" / "corner_clamp"))
    args = parser.parse_args()
    work = pathlib.Path(args.out) / ("bit%d" % args.stuck_bit)
    shutil.rmtree(work, ignore_errors=True)
    (work / "gold").mkdir(parents=True)
    (work / "gate").mkdir()

    # SOURCES
    sources = ["rtl/dms_pkg.sv"] + ["rtl/%s.sv" % unit for unit in UNITS]
    gold = []
    gate = []
    for name in sources:
        text = (ROOT / name).read_text()
        (work / "gold" / pathlib.Path(name).name).write_text(text)
        gold.append("gold/" + pathlib.Path(name).name)
        if name != "rtl/dms_pkg.sv":
            (work / "gate" / pathlib.Path(name).name).write_text(gate_copy(text, args.stuck_bit))
            gate.append("gate/" + pathlib.Path(name).name)
    side = (ROOT / "tests/proofs/corner_clamp_side.sv").read_text()
    (work / "gold/side.sv").write_text(side)
    (work / "gate/side.sv").write_text(gate_copy(side, args.stuck_bit))
    shutil.copy(ROOT / "tb/models/ICGx2_ASAP7_75t_L.sv", work / "icg.sv")
    shutil.copy(ROOT / "tests/proofs/corner_clamp_miter.sv", work / "miter.sv")
    files = " ".join(gold + ["gold/side.sv"] + gate + ["gate/side.sv", "icg.sv", "miter.sv"])

    # MITER
    # The clock gates become clock enables, so the miter has one clock. The
    # gate's latch leaves clk on a multiplexer that only picks an undefined
    # value, which the multiplexer cleanup removes, and clk then reaches
    # clock pins alone.
    script = ("read_slang %s --top corner_clamp_miter\n"
              "hierarchy -top corner_clamp_miter\n"
              "proc\nflatten\nopt_clean\n"
              "formalff -declockgate\n"
              "opt_expr -mux_undef\n"
              "dffunmap\n"
              "opt_clean\n"
              "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$dffe t:$sdff t:$adff\n"
              "select -assert-none w:clk %%co1 t:* %%i t:$dff %%d\n"
              "write_rtlil miter.il\n" % files)
    (work / "miter.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], cwd=work)
    if result.returncode != 0:
        sys.exit("corner_clamp: yosys failed, see %s" % (work / "miter.log"))
    text, registers, paired, total = add_equal_start((work / "miter.il").read_text())
    print("corner_clamp: %d registers in the miter, %d in the original, %d paired with the copy"
          % (total, registers, paired))
    if registers == 0 or paired != registers or total != 2 * registers + 1:
        sys.exit("corner_clamp: registers left unpaired")
    (work / "miter_start.il").write_text(text)

    # FAULT REACHED
    # A proof is only worth something if the copies can differ inside.
    (work / "cover.il").write_text(add_fault_cover(text))
    (work / "cover.sby").write_text("[options]\nmode cover\ndepth 12\n\n[engines]\nsmtbmc yices\n\n[script]\n"
                                    "read_rtlil cover.il\nprep -top corner_clamp_miter\n\n[files]\ncover.il\n")
    result = subprocess.run(["sby", "-f", "cover.sby"], cwd=work, capture_output=True, text=True)
    (work / "cover.log").write_text(result.stdout + result.stderr)
    reached = re.search(r"Reached cover statement in step (\d+)", result.stdout)
    if result.returncode != 0 or not reached:
        print("corner_clamp: the fault was not reached inside the miter in 12 steps, see %s" % (work / "cover.log"))
        return 2
    print("corner_clamp: corner levels of the two copies differ in step %s" % reached.group(1))

    # AIGER
    # One bad state, the miter's assert. Inputs are free at every step, and
    # registers without a reset take an arbitrary value in the first step, so
    # no optimization may pick a value for an undefined start.
    (work / "aiger.ys").write_text(
        "read_rtlil miter_start.il\n"
        "hierarchy -top corner_clamp_miter\n"
        "chformal -lower\n"
        "delete t:$print t:$cover\n"
        "select -assert-count 1 t:$assert\n"
        "select -assert-none t:$assume\n"
        "setundef -undriven -anyseq\n"
        "opt -keepdc -fast\n"
        "formalff -clk2ff -ff2anyinit\n"
        "techmap\nopt -keepdc -fast\n"
        "simplemap\ndffunmap\naigmap\nopt_clean\n"
        "setundef -zero\n"
        "write_aiger -zinit -map miter.aim miter.aig\n")
    result = subprocess.run(["yosys", "-q", "-l", "aiger.log", "-s", "aiger.ys"], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        sys.exit("corner_clamp: the AIGER model failed, see %s" % (work / "aiger.log"))

    # PROOF
    # Signal correspondence merges the registers that the copies share, and
    # property-directed reachability proves the rest or finds a trace.
    abc = "read_aiger miter.aig; strash; print_stats; scorr -v; print_stats; pdr -v -T %d; write_cex -a miter.cex" % args.seconds
    result = subprocess.run(["yosys-abc", "-c", abc], cwd=work, capture_output=True, text=True)
    (work / "abc.log").write_text(result.stdout + result.stderr)
    verdict = [line for line in result.stdout.splitlines()
               if "Property proved" in line or "was asserted" in line or "Networks are equivalent" in line
               or "UNDECIDED" in line or "timeout" in line.lower()]
    print("\n".join(verdict))
    if result.returncode == 0 and any("Property proved" in line for line in verdict):
        print("corner_clamp: bit %d PROVED equal at the outputs" % args.stuck_bit)
        return 0
    if any("was asserted" in line for line in verdict):
        print("corner_clamp: bit %d NOT EQUAL, trace in %s" % (args.stuck_bit, work / "miter.cex"))
        return 1
    print("corner_clamp: bit %d UNDECIDED, see %s" % (args.stuck_bit, work / "abc.log"))
    return 2


if __name__ == "__main__":
    sys.exit(main())
