#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(PROJECT, "tests", "scan"))
import liberty_models  # noqa: E402

SRAMS = ["hist0", "hist1", "hist2", "hist3", "coef", "look0", "look1", "look2", "look3"]
WIDTHS = {name: 48 if name.startswith("look") else 32 for name in SRAMS}
OWN_MODELS = {
    "sg13g2_slgcp_1": os.path.join(PROJECT, "tests", "scan", "sg13g2_slgcp_1.v"),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": os.path.join(HERE, "sram_models.v"),
    "RM_IHPSG13_1P_256x48_c2_bm_bist": os.path.join(HERE, "sram_models.v"),
    "dre_afe": os.path.join(HERE, "afe_stub.v"),
}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
THREADS = "2"


def fail(message):
    print(f"BIST ERROR could not run: {message}")
    sys.exit(2)


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
        except OSError as error:
            fail(f"{command[0]} could not start: {error}")
    return result.returncode


def netlist_masters(path):
    masters = set()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return sorted(masters)


def parse_fault(text):
    parts = text.split(":")
    if len(parts) != 4 or parts[0] not in SRAMS or not all(part.isdigit() for part in parts[1:]):
        fail(f"fault '{text}' is not SRAM:WORD:BIT:VALUE with SRAM one of {', '.join(SRAMS)}")
    name, word, bit, value = parts[0], int(parts[1]), int(parts[2]), int(parts[3])
    if word > 255 or bit >= WIDTHS[name] or value > 1:
        fail(f"fault '{text}' lies outside {name} (256 words of {WIDTHS[name]} bits, value 0 or 1)")
    return name, word, bit, value


def simulate(binary, work, label, plusargs, timeout):
    log_path = os.path.join(work, f"{label}.log")
    status = run([binary] + plusargs, log_path, timeout)
    with open(log_path) as handle:
        lines = [line.rstrip() for line in handle]
    results = {}
    for line in lines:
        match = re.match(r"BIST (\w+)\s+(pass|FAIL)", line)
        if match and match.group(1) in SRAMS:
            results[match.group(1)] = match.group(2)
    verdicts = [line for line in lines if re.match(r"BIST (PASS|FAIL)", line)]
    for line in lines:
        if line.startswith(("BIST", "fault:", "STATUS", "[")):
            print(f"{label}: {line}")
    if status != 0:
        fail(f"{label} run exited with {status}, see {log_path}")
    if not verdicts:
        fail(f"{label} run gave no verdict, see {log_path}")
    missing = [name for name in SRAMS if name not in results]
    if missing and not verdicts[-1].startswith("BIST FAIL"):
        fail(f"{label} run reported no result for {', '.join(missing)}")
    return results, verdicts[-1]


def main():
    parser = argparse.ArgumentParser(description="Memory BIST on a gate-level netlist, clean and with a stuck cell")
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist of dre_chip")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--fault", required=True, help="SRAM:WORD:BIT:VALUE, the stuck cell of the second run")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each step")
    args = parser.parse_args()
    fault = parse_fault(args.fault)

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    liberty = [os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
               os.path.join(kit, "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    sram_core = os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in [args.netlist, sram_core] + liberty + list(OWN_MODELS.values()):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # CELL MODELS
    masters = netlist_masters(args.netlist)
    if "RM_IHPSG13_1P_256x32_c2_bm_bist" not in masters or "RM_IHPSG13_1P_256x48_c2_bm_bist" not in masters:
        fail(f"{args.netlist} holds no SRAM macro")
    # The models are written aside and replace the last ones only when they differ,
    # so that an unchanged build is not repeated.
    cells = os.path.join(work, "cells.v")
    try:
        liberty_models.write_models(masters, liberty, OWN_MODELS, cells + ".new")
    except (ValueError, KeyError) as error:
        fail(f"cell models: {error}")
    if os.path.isfile(cells) and open(cells).read() == open(cells + ".new").read():
        os.remove(cells + ".new")
    else:
        os.replace(cells + ".new", cells)
    own = sorted({OWN_MODELS[name] for name in masters if name in OWN_MODELS})
    print(f"netlist: {args.netlist}, {len(masters)} masters, own models for "
          f"{', '.join(name for name in masters if name in OWN_MODELS)}")

    # BUILD
    sources = [os.path.join(HERE, "bist_tb.sv"),
               os.path.abspath(args.netlist), os.path.join(work, "cells.v"), sram_core] + own
    binary = os.path.join(work, "obj", "bist_sim")
    built = os.path.getmtime(binary) if os.path.isfile(binary) else 0
    stale = [path for path in sources + [os.path.abspath(__file__)] if os.path.getmtime(path) > built]
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "--top-module", "bist_tb",
               "--timescale", "1ns/1ps", "--x-initial", "unique", "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-CFLAGS", "-O1",
               "--Mdir", os.path.join(work, "obj"), "-o", "bist_sim"] + sources
    if stale:
        status = run(command, os.path.join(work, "verilator.log"), args.timeout)
        if status != 0 or not os.path.isfile(binary):
            fail(f"Verilator exited with {status}, see {work}/verilator.log")
    else:
        print(f"build: {binary} is newer than its sources")

    # CLEAN RUN
    start = [f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    clean, clean_verdict = simulate(binary, work, "clean", start, args.timeout)
    problems = []
    if not clean_verdict.startswith("BIST PASS"):
        problems.append(f"clean run: {clean_verdict}")
    failed = [name for name in SRAMS if clean.get(name) != "pass"]
    if failed:
        problems.append(f"clean run: {', '.join(failed)} not passing")

    # FAULT RUN
    name, word, bit, value = fault
    plusargs = start + [f"+fault_sram={name}", f"+fault_address={word}", f"+fault_bit={bit}",
                        f"+fault_value={value}"]
    faulted, fault_verdict = simulate(binary, work, "planted", plusargs, args.timeout)
    if faulted.get(name) != "FAIL":
        problems.append(f"planted run: {name} with word {word} bit {bit} stuck at {value} not reported")
    others = [other for other in SRAMS if other != name and faulted.get(other) != "pass"]
    if others:
        problems.append(f"planted run: {', '.join(others)} failed as well")
    if fault_verdict.startswith("BIST PASS"):
        problems.append("planted run ended BIST PASS")

    for problem in problems:
        print(f"BIST CHECK FAIL {problem}")
    if problems:
        return 1
    print(f"BIST CHECK PASS nine SRAMs pass on {os.path.basename(args.netlist)}, "
          f"and {name} word {word} bit {bit} stuck at {value} is reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
