#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUTS = ("smp_ready", "llr_valid", "llr_first", "llr_last", "reg_ack", "reg_rdata")
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


def simulate(files, work):
    build = os.environ.get("SIM_BUILD", "").strip()
    run = os.environ.get("SIM_RUN", "").strip()
    if not build or not run:
        raise CheckError("SIM_BUILD and SIM_RUN must name the simulator commands")
    for path in files:
        if not os.path.isfile(path):
            raise CheckError("missing file %s" % path)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    say("building the bench from %s" % file_list)
    build_log = os.path.join(work, "build.log")
    with open(build_log, "w") as handle:
        status = subprocess.call(shlex.split(build) + [file_list, work], stdout=handle,
                                 stderr=subprocess.STDOUT, cwd=ROOT)
    if status:
        raise CheckError("bench build failed (exit %d), see %s" % (status, build_log))
    say("simulating")
    log_path = os.path.join(work, "xcheck.log")
    with open(log_path, "w") as handle:
        status = subprocess.call(shlex.split(run) + [file_list, work], stdout=handle,
                                 stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log_path) as handle:
        return status, handle.read(), log_path


def main():
    parser = argparse.ArgumentParser(description="Check that the control outputs are known after reset")
    parser.add_argument("--netlist", help="simulate this netlist with the cell models instead of the RTL")
    parser.add_argument("--bench", default="tests/xcheck/xcheck_tb.sv")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL")
    parser.add_argument("--work", default="build/checks/xcheck")
    parser.add_argument("--cell-models", default=None, help="folder of the ASAP7 cell models")
    args = parser.parse_args()
    os.chdir(ROOT)

    failures = []
    try:
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        macro_models = sorted(os.path.join(ROOT, "sim", name) for name in os.listdir("sim")
                              if name.endswith(".v") and name != "icg_cell.v")

        # Collect the design: the RTL, or a netlist on the RVT models
        if args.netlist:
            model_dir = args.cell_models or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/verilog/stdcell")
            copy = os.path.join(work, "netlist.v")
            with open(args.netlist) as source, open(copy, "w") as target:
                target.write(re.sub(r"_ASAP7_75t_(SL|L|SRAM)\b", "_ASAP7_75t_R", source.read()))
            design = [os.path.join(model_dir, name) for name in MODEL_FILES] + macro_models + [copy]
            say("design: %s on the cell models" % args.netlist)
        else:
            with open(args.design) as handle:
                sources = json.load(handle)["files"]
            design = [os.path.join(ROOT, path) for path in sources] + macro_models
            design.append(os.path.join(ROOT, "sim/icg_cell.v"))
            say("design: RTL, %d files" % len(sources))
        say("bench: %s" % args.bench)

        # Simulate and read the bench's summary
        status, log, log_path = simulate(design + [os.path.abspath(args.bench)], work)
        for line in log.splitlines():
            if re.match(r"(unknown |resets |core reset |register reset |idle |read |the register )", line):
                say("  " + line)
        counts = {}
        for match in re.finditer(r"^output (\w+): (\d+) samples, (\d+) unknown$", log, re.MULTILINE):
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        finished = re.search(r"^xcheck finished: (\d+) failures$", log, re.MULTILINE)
        if not finished:
            failures.append("the simulation did not finish (exit %d), see %s" % (status, log_path))

        # Judge each output
        say("")
        say("%-10s  %8s  %8s  %s" % ("output", "samples", "unknown", "result"))
        for name in OUTPUTS:
            samples, unknown = counts.get(name, (0, 0))
            ok = name in counts and samples > 0 and unknown == 0
            say("%-10s  %8d  %8d  %s" % (name, samples, unknown, "pass" if ok else "FAIL"))
            if not ok:
                failures.append("%s: %d of %d samples unknown" % (name, unknown, samples) if samples
                                else "%s was never sampled" % name)
        if finished and int(finished.group(1)) and not failures:
            failures.append("the bench reports %s failures, see %s" % (finished.group(1), log_path))
        if finished and status and not failures:
            failures.append("the simulator exited with %d, see %s" % (status, log_path))
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))

    say("")
    for failure in failures:
        say("error: %s" % failure)
    if failures:
        say("FAIL  four-state reset check: %d problem%s" % (len(failures), "" if len(failures) == 1 else "s"))
        return 1
    say("PASS  four-state reset check: no control output unknown after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
