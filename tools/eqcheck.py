#!/usr/bin/env python3
"""Equivalence of the placed netlist with the RTL."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"]
GATESYN = os.environ.get("GATESYN", "gatesyn")
EQCHECK = os.environ.get("EQCHECK", "eqcheck")


def liberty_files():
    files = []
    for flavor in ["RVT", "LVT", "SLVT"]:
        files += [
            f"asap7sc7p5t_AO_{flavor}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{flavor}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{flavor}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SIMPLE_{flavor}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{flavor}_SS_nldm_220123.lib",
        ]
    files += [f"{macro}.lib" for macro in MACROS]
    return [os.path.join(LIB_DIR, name) for name in files]


def without_scan_outputs(text):
    """Turns the scan_out port of the top into a plain wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[: header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
    if count != 1:
        sys.exit("eqcheck: no scan_out output in the netlist")
    return text


def run(command, cwd=None):
    print("eqcheck: running", " ".join(command[:2]), "...", flush=True)
    return subprocess.run(command, cwd=cwd).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--netlist", required=True, help="placed netlist")
    parser.add_argument("--stages", required=True, help="stages folder of synthesis")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--pass", dest="stamp", help="file written with the verdict on a pass")
    parser.add_argument("--threads", default="8")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    libraries = liberty_files()

    # The checker refuses paths through links and inputs in its own folder, so it runs in the
    # resolved folder with its inputs one level below.
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # reference without the scan outputs, which the RTL ties low
    command = [GATESYN, "ref", "--top", top, "--remove-port", "scan_out", "--threads", args.threads,
               "-o", os.path.join(inputs, "reference.v"), "--findings", os.path.join(work, "findings.txt")]
    for library in libraries:
        command += ["--lib", library]
    for directory in design.get("inc") or []:
        command += ["-I", directory]
    command += [os.path.realpath(path) for path in design["files"]]
    if run(command) != 0:
        sys.exit("eqcheck: the reference could not be written")

    # netlist copy without the scan outputs
    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(without_scan_outputs(netlist))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # job
    template_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eqcheck.yaml.in")
    with open(template_path) as handle:
        job = handle.read()
    job = job.replace("@TOP@", top).replace("@THREADS@", args.threads)
    job = job.replace("@LIBERTY@", ", ".join(f"'{library}'" for library in libraries))
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    # Only exit 0 is a pass: 1 is a difference, 2 no answer, and the others a refusal.
    status = run([EQCHECK, "--config", "job.yaml"], cwd=work)
    verdict = ""
    if os.path.isfile(os.path.join(work, "eqcheck.log")):
        with open(os.path.join(work, "eqcheck.log")) as handle:
            verdict = next((line.split("Verdict: ", 1)[1].strip() for line in handle if "Verdict: " in line), "")
    print(f"eqcheck: exit {status}, {'equivalent' if status == 0 else 'NOT proved equivalent'}", flush=True)
    if verdict:
        print(f"eqcheck: {verdict}", flush=True)
    if status == 0 and args.stamp:
        with open(args.stamp, "w") as handle:
            handle.write(verdict + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
