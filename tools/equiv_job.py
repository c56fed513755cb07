#!/usr/bin/env python3
"""Lay out an eqcheck run: inputs one folder below the real working folder, and the job file."""

import argparse
import os
import re
import shutil
import subprocess
import sys

# finding kinds after which an x of the reference may take any value
X_KINDS = {"x", "undriven", "full_case", "parallel_case"}
NAME_KINDS = {"wire", "memory", "module", "file", "box"}


def platform_libraries(platform):
    script = f"source {platform}\nputs [join [concat $slow_libs $slow_eco_libs $macro_libs] \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"equiv: can't read the libraries from {platform}: {result.stderr.strip()}")
    libraries = [line for line in result.stdout.splitlines() if line.strip()]
    missing = [lib for lib in libraries if not os.path.isfile(lib)]
    if not libraries or missing:
        sys.exit(f"equiv: libraries missing: {missing or 'none listed'}")
    return libraries


def read_findings(path):
    kinds = {}
    with open(path) as findings:
        for line in findings:
            if not line.strip() or line.startswith("#") or line.startswith("generated-by"):
                continue
            kind, _, place = line.strip().partition(" ")
            kinds.setdefault(kind, []).append(place)
    return kinds


def strip_ports(text, top, ports):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    gone = set(names) - set(kept)
    if gone != set(ports):
        sys.exit(f"equiv: ports not in the netlist's header: {sorted(set(ports) - gone)}")
    start, end = header.span(2)
    body = text[header.end():]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} of its own")
    return text[:start] + ",\n    ".join(kept) + text[end:header.end()] + body


def copy_tree(source, destination):
    # hard links where the file system allows, since the stages run to hundreds of megabytes
    try:
        shutil.copytree(source, destination, copy_function=os.link)
    except OSError:
        shutil.rmtree(destination, ignore_errors=True)
        shutil.copytree(source, destination)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="working folder, resolved to its real path")
    parser.add_argument("--synth", default="gatesyn", help="synthesis command, which writes the reference")
    parser.add_argument("--sources", required=True, help="file list of the RTL")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True, help="Tcl file that sets slow_libs, slow_eco_libs and macro_libs")
    parser.add_argument("--stages", help="folder of synthesize -stages, given as hints")
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off the netlist's copy")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    args = parser.parse_args()

    work = os.path.realpath(args.dir)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    for name in ("job.yaml", "report.json", "eqcheck.log", "reference.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    os.makedirs(inputs)

    for path in (args.sources, args.netlist):
        if not os.path.isfile(path):
            sys.exit(f"equiv: missing input {path}")
    libraries = platform_libraries(args.platform)

    # reference from the RTL, with the outputs that the netlist's copy loses taken off; every macro
    # stays, as the layout keeps them all
    reference = os.path.join(inputs, "reference.v")
    findings = os.path.join(inputs, "reference.findings")
    command = [args.synth, "ref", "--top", args.top, "--all-boxes"]
    for parameter in args.parameter:
        command += ["-G", parameter]
    for library in libraries:
        command += ["--lib", library]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["-o", reference, "--findings", findings, "-f", args.sources]
    with open(os.path.join(work, "reference.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"equiv: the reference was not written, see {work}/reference.log")

    kinds = read_findings(findings)
    if "stop" in kinds:
        sys.exit(f"equiv: the reference was not written: {kinds['stop']}")
    for kind in sorted(set(kinds) - NAME_KINDS):
        print(f"equiv: reference finding {kind}: {len(kinds[kind])}, first at {kinds[kind][0]}")
    golden_x = "dont_care" if X_KINDS & set(kinds) else "free"

    with open(args.netlist) as netlist:
        text = netlist.read()
    if args.remove_port:
        text = strip_ports(text, args.top, args.remove_port)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(text)

    hints = []
    if args.stages:
        if not os.path.isfile(os.path.join(args.stages, "hints.lec")):
            sys.exit(f"equiv: {args.stages} holds no stages of synthesis")
        copy_tree(args.stages, os.path.join(inputs, "stages"))
        hints.append("in/stages")

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        constants[name] = value

    reference = "in/reference.v"

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        f"  - {quoted([reference, reference + '.boxes'])}",
        f"  - {quoted(['in/netlist.v', reference + '.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv: job in {work}/job.yaml, golden_x {golden_x}, hints {hints or 'none'}")


if __name__ == "__main__":
    main()
