#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for port in ports:
        header = re.sub(rf",\s*{re.escape(port)}\b", "", header)
        header = re.sub(rf"\(\s*{re.escape(port)}\s*,", "(", header)
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"equiv: the netlist has no output {port}")
    return header + body


def job_line(key, value):
    return f"{key}: {value}\n"


def main():
    parser = argparse.ArgumentParser(description="Proves a layout netlist equal to its RTL.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--stages", required=True, help="inner stages written by synthesis")
    parser.add_argument("--work", required=True, help="folder for the job, emptied first")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1")
    parser.add_argument("--remove-port", action="append", default=[], help="output of the RTL that the chains drive")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top module")
    parser.add_argument("--control-rule", choices=["on", "off"], default="on")
    parser.add_argument("--budget-s", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("rtl", nargs="+")
    arguments = parser.parse_args()

    # The checker refuses a path through a symbolic link and inputs in its
    # own folder, so it runs in the real folder with its inputs one below.
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    with open(arguments.netlist) as source:
        netlist = strip_ports(source.read(), arguments.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)
    shutil.copy(arguments.liberty, os.path.join(inputs, "cells.lib"))
    shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))

    # REFERENCE
    reference = [shutil.which("gatesyn") or "gatesyn", "ref", "--top", arguments.top,
                 "--lib", os.path.join(inputs, "cells.lib"), "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "findings.txt")]
    for port in arguments.remove_port:
        reference += ["--remove-port", port]
    for parameter in arguments.parameter:
        reference += ["-G", parameter]
    reference += [os.path.abspath(path) for path in arguments.rtl]
    if subprocess.run(reference).returncode != 0:
        print("FAIL equiv: the reference was not written")
        return 1

    # JOB
    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    clocks = ", ".join(f"'{clock}'" for clock in arguments.clock)
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("input_paths:\n")
        job.write("  - ['inputs/ref.v', 'inputs/ref.v.boxes']\n")
        job.write("  - ['inputs/net.v', 'inputs/ref.v.boxes']\n")
        job.write(job_line("verilog_design1_top", f"'{arguments.top}'"))
        job.write(job_line("verilog_design2_top", f"'{arguments.top}'"))
        job.write(job_line("liberty_files", "['inputs/cells.lib']"))
        job.write(job_line("mode", "replace"))
        job.write(job_line("golden_x", "free"))
        job.write(job_line("coarse_cells", "true"))
        job.write(job_line("clock", f"[{clocks}]"))
        if constants:
            job.write(job_line("constants", f"{{{constants}}}"))
        job.write(job_line("hints", "['inputs/stages']"))
        job.write(job_line("control_rule", arguments.control_rule))
        job.write(job_line("budget_wall_s", arguments.budget_s))
        job.write(job_line("threads", arguments.threads))
        job.write(job_line("report_json", "'report.json'"))
        job.write(job_line("log_file", "'eqcheck.log'"))

    # PROOF
    # Only exit 0 is a proof: 2 means no answer, which a real fault can give.
    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    verdict = ""
    with open(os.path.join(work, "eqcheck.out")) as log:
        for line in log:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    print(f"{'PASS' if result.returncode == 0 else 'FAIL'} equiv/{arguments.top}: {verdict or 'no verdict'}"
          f" (exit {result.returncode}, {work}/eqcheck.out)")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
