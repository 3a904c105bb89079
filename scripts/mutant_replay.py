#!/usr/bin/env python3
# Mutant replay with the RTL assertions
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The partition's units, which neither ECO patch changes, so every level takes them from rtl/
UNITS = ["mxu_partition.sv", "mxu_lane.sv", "mxu_accumulator_memory.sv", "mxu_fp32_convert.sv",
         "mxu_fp32_add.sv", "mxu_element_decode.sv", "mxu_check_arm.sv", "mxu_clock_gate.sv"]

MACRO_MODELS = ["models/fakeregfile_128x64.sv", "models/fakeram7_64x256.sv", "models/fakeram7_256x32.sv"]

# Each mutant: the unit, its line and that line changed, and the scope under the bench's dut whose
# assertions must fail. Sign-off mutates one instance; the text change reaches every instance of the
# module, so a mutant of one instance counts only the assertions of that instance.
MUTANTS = {
    "convert_gate": {
        "changes": [("mxu_partition.sv",
                     "  assign convert_load = stage_valid[3] || stage_valid[4];",
                     "  assign convert_load = 1'b1 || stage_valid[4];")],
        "scope": r"u_partition_\w+"},
    "convert_gate_reset": {
        "changes": [("mxu_partition.sv",
                     "    .enable(convert_load || !reset_n),",
                     "    .enable(convert_load || 1'b0),")],
        "scope": r"u_partition_ne"},
    "add_gate": {
        "changes": [("mxu_partition.sv",
                     "  assign add_load = stage_valid[4] || stage_valid[5];",
                     "  assign add_load = stage_valid[4] || 1'b1;")],
        "scope": r"u_partition_se"},
    "write_gate": {
        "changes": [("mxu_partition.sv",
                     "    .enable(write_load || !reset_n),",
                     "    .enable(write_load || 1'b1),")],
        "scope": r"u_partition_\w+"},
    "write_load_last": {
        "changes": [("mxu_partition.sv",
                     "  assign write_load = stage_valid[5] || stage_valid[6];",
                     "  assign write_load = stage_valid[5] || 1'b1;")],
        "scope": r"u_partition_\w+"},
    "drain_gate_reset": {
        "changes": [("mxu_partition.sv",
                     "    .enable(drain_pending || !reset_n),",
                     "    .enable(drain_pending || reset_n),")],
        "scope": r"u_partition_\w+"},
    "drain_read_input": {
        "changes": [("mxu_partition.sv",
                     "      in_drain_read <= drain_read;",
                     "      in_drain_read <= 1'b1;")],
        "scope": r"u_partition_\w+"},
    "drain_read_held": {
        "changes": [("mxu_partition.sv",
                     "      in_drain_read <= drain_read;",
                     "      in_drain_read <= 1'b1;"),
                    ("mxu_partition.sv",
                     "      in_drain_read <= 1'b0;",
                     "      in_drain_read <= 1'b1;")],
        "scope": r"u_partition_\w+"},
    "bist_enable_reset": {
        "changes": [("mxu_partition.sv",
                     "      in_bist_enable <= 1'b0;",
                     "      in_bist_enable <= bist_enable;")],
        "scope": r"u_partition_\w+"},
    "partition_reset": {
        "changes": [("mxu_partition.sv",
                     "    reset_n <= rst_n;",
                     "    reset_n <= 1'b1;")],
        "scope": r"u_partition_ne"},
    "lane_phase0_reset": {
        "changes": [("mxu_lane.sv",
                     "    .enable(phase0_load || !reset_n),",
                     "    .enable(phase0_load || !1'b1),")],
        "scope": r"u_partition_\w+\.g_lane\[3\]\.u_lane"},
    "lane_phase0_reset_ne0": {
        "changes": [("mxu_lane.sv",
                     "    .enable(phase0_load || !reset_n),",
                     "    .enable(phase0_load || !1'b1),")],
        "scope": r"u_partition_ne\.g_lane\[0\]\.u_lane"},
    "lane_phase1_reset": {
        "changes": [("mxu_lane.sv",
                     "    .enable(phase1_load || !reset_n),",
                     "    .enable(phase1_load || 1'b1),")],
        "scope": r"u_partition_\w+\.g_lane\[0\]\.u_lane"},
    "lane_zero_a": {
        "changes": [("mxu_lane.sv",
                     "    assign product_nonzero[k] = !a_zero && !b_zero;",
                     "    assign product_nonzero[k] = !1'b0 && !b_zero;")],
        "scope": r"u_partition_\w+"},
    "lane_zero_b": {
        "changes": [("mxu_lane.sv",
                     "    assign product_nonzero[k] = !a_zero && !b_zero;",
                     "    assign product_nonzero[k] = !a_zero && !1'b0;")],
        "scope": r"u_partition_\w+"},
    "drain_read_reset_value": {
        "changes": [("mxu_partition.sv",
                     "      in_drain_read <= 1'b0;",
                     "      in_drain_read <= 1'b1;")],
        "scope": r"u_partition_\w+"},
    "drain_pending_held": {
        "changes": [("mxu_partition.sv",
                     "      drain_pending <= 1'b0;",
                     "      drain_pending <= 1'b1;"),
                    ("mxu_partition.sv",
                     "      drain_pending <= in_drain_read;",
                     "      drain_pending <= 1'b1;")],
        "scope": r"u_partition_\w+"},
    "write_load_first": {
        "changes": [("mxu_partition.sv",
                     "  assign write_load = stage_valid[5] || stage_valid[6];",
                     "  assign write_load = 1'b1 || stage_valid[6];")],
        "scope": r"u_partition_\w+"},
    "pass_read_zero": {
        "changes": [("mxu_partition.sv",
                     "      pass_read <= (phase1_load && !in_zero) || (stage_valid[2] && !stage_zero[2]);",
                     "      pass_read <= (phase1_load && !in_zero) || (stage_valid[2] && !1'b0);")],
        "scope": r"u_partition_\w+"},
    "bist_range_inverted": {
        "changes": [("mxu_accumulator_memory.sv",
                     "  assign bist_in_range = !bist_addr[7];",
                     "  assign bist_in_range = bist_addr[7];")],
        "scope": r"u_partition_\w+\.u_accumulator1"},
    "decode_e5m2_infinity": {
        "changes": [("mxu_element_decode.sv",
                     "    infinity = 1'b0;",
                     "    infinity = (e5m2_exponent == 5'd31) && (e5m2_mantissa == 2'd0);")],
        "scope": r"u_partition_\w+"},
    "decode_int8_infinity": {
        "changes": [("mxu_element_decode.sv",
                     "        top = 6'sd2;",
                     "        top = 6'sd2;\n        infinity = (e5m2_exponent == 5'd31) && (e5m2_mantissa == 2'd0);")],
        "scope": r"u_partition_\w+"},
    "write_gate_reset_off": {
        "changes": [("mxu_partition.sv",
                     "    .enable(write_load || !reset_n),",
                     "    .enable(write_load || !1'b1),")],
        "scope": r"u_partition_\w+"},
    "drain_gate_held": {
        "changes": [("mxu_partition.sv",
                     "    .enable(drain_pending || !reset_n),",
                     "    .enable(1'b1 || !reset_n),")],
        "scope": r"u_partition_\w+"},
    "macro_read_held": {
        "changes": [("mxu_accumulator_memory.sv",
                     "    .ren_in(macro_read && !scan_en),",
                     "    .ren_in(1'b1),")],
        "scope": r"u_partition_\w+\.u_accumulator0"},
    "stage_valid_reset": {
        "changes": [("mxu_partition.sv",
                     "      stage_valid <= '0;",
                     "      stage_valid <= {stage_valid[ACC_WRITE_LATENCY-1:2], phase1_load};")],
        "scope": r"u_partition_\w+"},
    "add_zero_sign": {
        "changes": [("mxu_fp32_add.sv",
                     "    sum_zero_sign <= a_sign && c_sign;",
                     "    sum_zero_sign <= a_sign && 1'b0;")],
        "scope": r"u_partition_\w+"},
    "convert_gate_reset_inverted": {
        "changes": [("mxu_partition.sv",
                     "    .enable(convert_load || !reset_n),",
                     "    .enable(convert_load || reset_n),")],
        "scope": r"u_partition_ne"},
    "convert_load_held": {
        "changes": [("mxu_partition.sv",
                     "  assign convert_load = stage_valid[3] || stage_valid[4];",
                     "  assign convert_load = 1'b1;")],
        "scope": r"u_partition_se"},
    "write_load_held": {
        "changes": [("mxu_partition.sv",
                     "  assign write_load = stage_valid[5] || stage_valid[6];",
                     "  assign write_load = 1'b1;")],
        "scope": r"u_partition_sw"},
    "core_reset_early_release": {
        "changes": [("mxu_reset_sync.sv",
                     "  assign pin_term = test_mode && reset_pin_n;",
                     "  assign pin_term = reset_pin_n;")],
        "scope": r"u_control"},
    "spine_bist_enable_high": {
        "changes": [("mxu_top.sv",
                     "      partition_bist_enable <= 1'b0;",
                     "      partition_bist_enable <= 1'b1;")],
        "scope": r"u_partition_\w+"},
    "bist_macro_read": {
        "changes": [("mxu_accumulator_memory.sv",
                     "      macro_read = bist_read && bist_in_range;",
                     "      macro_read = 1'b1;")],
        "scope": r"u_partition_nw\.u_accumulator0"},
}


def say(text):
    print("mutant replay: " + text, flush=True)


def level_sources(level):
    design = json.load(open(os.path.join(ROOT, "designs", level + ".json")))
    rtl = []
    for path in design["files"]:
        name = os.path.basename(path)
        rtl.append(os.path.join("rtl", name) if name in UNITS else path)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    return rtl, bench["files"], bench.get("inc", []), bench["plusargs"], period


def write_copy(rtl, changes, folder):
    # Copy the level's RTL and apply each change to a line that must occur exactly once
    os.makedirs(folder)
    copies = []
    for path in rtl:
        target = os.path.join(folder, os.path.basename(path))
        shutil.copy(os.path.join(ROOT, path), target)
        copies.append(target)
    for name, line, changed in changes:
        target = os.path.join(folder, name)
        rows = open(target).read().split("\n")
        hits = [i for i, row in enumerate(rows) if row == line]
        if len(hits) != 1:
            say("the line of the change occurs %d times in %s: %s" % (len(hits), name, line.strip()))
            sys.exit(2)
        rows[hits[0]] = changed
        open(target, "w").write("\n".join(rows))
        say("%s:%d now reads '%s'" % (name, hits[0] + 1, changed.strip()))
    return copies


def simulate(work, sources, incdirs, plusargs, log, timeout):
    # Run the simulator through the project's own checks include
    makefile = os.path.join(work, "replay.mk")
    with open(makefile, "w") as out:
        out.write("include %s/tools/checks.mk\n" % ROOT)
        out.write("CHECKS_TIMEOUT := %d\n" % timeout)
        out.write("run:\n\t@$(call checks_simulation,mxu_tb,$(SOURCES),FUNCTIONAL UNIT_DELAY=,$(PLUSARGS),$(LOG))\n")
    sources = " ".join(["+incdir+" + os.path.join(ROOT, d) for d in incdirs] + sources)
    command = ["make", "-s", "--no-print-directory", "-C", ROOT, "-f", makefile, "run",
               "SOURCES=" + sources, "PLUSARGS=" + plusargs, "LOG=" + log]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).returncode


def judge(log, status, scope):
    # Sort a run into pass, caught, failed elsewhere or no answer
    text = open(log).read() if os.path.exists(log) else ""
    lines = [row for row in text.split("\n") if row.strip()]
    if not any(row.startswith("test ") and " clk period " in row for row in lines):
        return "no answer", "the bench never started (exit %d)" % status
    if status == 124:
        return "no answer", "the simulator timed out"
    failures = re.findall(r"\[ProcAssertFail\][^\n]*\n\s*Time: (\d+)\s+Scope: (\S+)", text)
    inside = [(t, s) for t, s in failures if re.match(r"mxu_tb\.dut\." + scope + r"(\.|$)", s)]
    if inside:
        return "caught", "assertion failed at %s ps in %s" % inside[0]
    if failures:
        return "elsewhere", "assertions failed only outside the scope, first at %s ps in %s" % failures[0]
    if "BENCH FAIL" in text:
        if scope == r"u_partition_\w+":
            return "caught", "the bench failed: " + next(r for r in lines if "BENCH FAIL" in r)
        return "elsewhere", "the bench failed, which a change of every instance may cause"
    if status != 0 or lines[-1] != "BENCH PASS":
        return "no answer", "the run ended without BENCH PASS or BENCH FAIL (exit %d)" % status
    return "pass", "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="Replay a partition mutant with the RTL assertions")
    parser.add_argument("mutant", help="a mutant's name, or none for the unmutated RTL")
    parser.add_argument("--level", default="mxu_top")
    parser.add_argument("--run", action="append", help="plusargs of a run (default: every run of the level)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant_replay"))
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    if args.mutant == "none":
        mutant = {"changes": [], "scope": r"u_partition_\w+"}
    elif args.mutant in MUTANTS:
        mutant = MUTANTS[args.mutant]
    else:
        say("unknown mutant %s, known: none %s" % (args.mutant, " ".join(sorted(MUTANTS))))
        return 2

    rtl, bench, incdirs, plusargs, period = level_sources(args.level)
    runs = args.run or plusargs
    work = os.path.abspath(os.path.join(args.out, args.level, args.mutant))
    shutil.rmtree(work, ignore_errors=True)
    say("%s at %s in %s" % (args.mutant, args.level, work))
    copies = write_copy(rtl, mutant["changes"], os.path.join(work, "rtl"))

    # Take the clock gate's model from the kit's Liberty views
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libs = sorted(os.path.join(kit, f) for f in os.listdir(kit)
                  if re.match(r"asap7sc7p5t_(SEQ|INVBUF|SIMPLE|AO|OA)_(L|R|SL)VT_SS_nldm_2.*\.lib", f))
    cells = os.path.join(work, "cells.v")
    made = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), "--liberty"] + libs
                          + ["--cells", "ICGx2_ASAP7_75t_L", "--out", cells],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if made.returncode != 0 or not os.path.exists(cells):
        say("no cell models: " + made.stdout.strip().split("\n")[-1])
        return 2

    sources = copies + [os.path.join(ROOT, m) for m in MACRO_MODELS] + [cells] + \
        [os.path.join(ROOT, f) for f in bench]
    incdirs = incdirs + ["model", os.path.relpath(os.path.join(work, "rtl"), ROOT)]

    # Run each named run until one catches the mutant
    verdict = "not caught"
    for index, run in enumerate(runs):
        log = os.path.join(work, "run%d.log" % index)
        start = time.time()
        status = simulate(work, sources, incdirs, "%s +period_ns=%s" % (run, period), log, args.timeout)
        result, detail = judge(log, status, mutant["scope"])
        say("run '%s': %s, %s (%.1f s)" % (run, result, detail, time.time() - start))
        if result == "no answer":
            say("no answer for %s at %s, see %s" % (args.mutant, args.level, log))
            return 2
        if result == "caught":
            verdict = "caught"
            break
    say("%s at %s: %s" % (args.mutant, args.level, verdict))
    return 0 if verdict == "caught" else 1


if __name__ == "__main__":
    sys.exit(main())
