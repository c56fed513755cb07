#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced from scan_out back to scan_in, for the shift bench."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
OUTPUT = re.compile(r"\boutput\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]", re.S)
ANSI_OUTPUT = re.compile(r"\boutput\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def base_master(master):
    return FLAVOUR.sub("_ASAP7_75t_R", master)


def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        for match in MODULE.finditer(text):
            name, header, body = match.group(1), match.group(2) or "", match.group(3)
            pins = set()
            for names in OUTPUT.findall(body):
                pins.update(n.strip() for n in names.split(",") if n.strip())
            for pin in ANSI_OUTPUT.findall(header):
                pins.add(pin)
            outputs[name] = pins
    return outputs


def read_netlist(path, outputs):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    drivers = {}
    pins_of = {}
    masters = {}
    inputs = set()
    unknown = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        word = statement.split(None, 1)[0]
        if word == "input":
            declaration = statement[len(word):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration)
            if width:
                high, low, name = int(width.group(1)), int(width.group(2)), width.group(3)
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                inputs.add(declaration)
            continue
        if word in ("output", "wire", "inout", "assign"):
            if word == "assign":
                raise SystemExit(f"scan: assign statements are not traced: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, instance, connections = match.group(1), net_name(match.group(2)), match.group(3)
        model = base_master(master)
        if model not in outputs:
            unknown.add(master)
        output_pins = outputs.get(model, set())
        pins = {}
        for pin, net in PIN.findall(connections):
            if net.startswith("{"):
                nets = [net_name(part) for part in net[1:-1].split(",") if part.strip()]
            else:
                nets = [net_name(net)] if net.strip() else []
            if len(nets) == 1:
                pins[pin] = nets[0]
            if pin in output_pins:
                for each in nets:
                    drivers[each] = (instance, pin)
        pins_of[instance] = pins
        masters[instance] = master
    return drivers, pins_of, masters, inputs, unknown


def trace(chain, drivers, pins_of, masters, inputs):
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net in inputs:
            if net != f"scan_in[{chain}]":
                return None, f"reaches {net}"
            break
        if net in seen:
            return None, f"loops at {net}"
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None, f"net {net} has no driver"
        instance, pin = driver
        master = masters[instance]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance)
            net = pins_of[instance].get("SI")
        elif BUFFER.match(master):
            net = pins_of[instance].get("A")
        elif INVERTER.match(master):
            inverters += 1
            net = pins_of[instance].get("A")
        else:
            return None, f"passes {master} {instance} (pin {pin})"
        if net is None:
            return None, f"{instance} has no single net on its input"
    flops.reverse()
    return {"flops": flops, "inverters": inverters}, None


def enable_source(instance, drivers, pins_of, masters, inputs):
    net = pins_of[instance].get("SE")
    inverted = 0
    for _ in range(64):
        if net is None:
            return None
        if net in inputs:
            return net if inverted % 2 == 0 else "~" + net
        driver = drivers.get(net)
        if driver is None:
            return None
        source, _pin = driver
        master = masters[source]
        if INVERTER.match(master):
            inverted += 1
        elif not BUFFER.match(master):
            return f"{master} {source}"
        net = pins_of[source].get("A")
    return None


_declarations = {}


def port_declarations(model_files, model):
    if not _declarations:
        for path in model_files:
            text = re.sub(r"//[^\n]*", "", Path(path).read_text())
            for match in MODULE.finditer(text):
                header = match.group(2)
                if not header or "input" in header or "output" in header:
                    continue
                names = [name.strip() for name in header[1:-1].split(",") if name.strip()]
                declarations = re.findall(r"^\s*((?:input|output)\b[^;]*;)", match.group(3), re.M)
                _declarations[match.group(1)] = (names, "\n".join("  " + d for d in declarations))
    return _declarations.get(model)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent")
    parser.add_argument("--added", help="file naming the flops put into the chains after stitching, "
                        "as by an ECO, one a line")
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, which belong to no chain")
    parser.add_argument("--include", required=True, help="chain table for the bench")
    parser.add_argument("--wrappers", required=True, help="flavour wrappers for the bench")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    outputs = read_outputs(arguments.models)
    drivers, pins_of, masters, inputs, unknown = read_netlist(arguments.netlist, outputs)
    errors = []
    if unknown:
        errors.append("cells without a model: " + " ".join(sorted(unknown)))

    scan_flops = sorted(name for name, master in masters.items() if SCAN_FLOP.match(master))
    spares = []
    if arguments.spare_prefix:
        spares = [name for name in scan_flops if name.lstrip("\\").startswith(arguments.spare_prefix)]
        scan_flops = [name for name in scan_flops if name not in spares]
    count = len(scan_flops)
    chains = []
    for chain in range(arguments.chains):
        result, problem = trace(chain, drivers, pins_of, masters, inputs)
        if problem:
            errors.append(f"chain {chain} is broken: {problem}")
            chains.append(None)
        else:
            chains.append(result)

    # every flop on exactly one chain
    owners = {}
    for chain, result in enumerate(chains):
        if result is None:
            continue
        for flop in result["flops"]:
            if flop in owners:
                errors.append(f"{flop} is on chains {owners[flop]} and {chain}")
            owners[flop] = chain
    for flop in spares:
        if flop in owners:
            errors.append(f"spare flop {flop} is on chain {owners[flop]}")
    if all(result is not None for result in chains):
        missing = [flop for flop in scan_flops if flop not in owners]
        if missing:
            errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    # the stitching gives chain n the flops from n * count / chains up to the next chain's first;
    # flops added later lengthen the chains they join by one each
    lengths = [len(result["flops"]) for result in chains if result is not None]
    added = set()
    if arguments.added:
        with open(arguments.added) as names:
            added = {line.strip().lstrip("\\") for line in names if line.strip()}
    stitched = count - len(added)
    for name in sorted(added - {flop.lstrip("\\") for flop in owners}):
        errors.append(f"added flop {name} is on no chain")
    for chain, result in enumerate(chains):
        share = (chain + 1) * stitched // arguments.chains - chain * stitched // arguments.chains
        if result is None:
            continue
        joined = sum(1 for flop in result["flops"] if flop.lstrip("\\") in added)
        if len(result["flops"]) - joined != share:
            errors.append(f"chain {chain} has {len(result['flops'])} flops, {joined} of them added, "
                          f"expected {share} of {stitched} stitched and the added ones")
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        if spread > arguments.tolerance:
            errors.append(f"chain lengths differ by {spread:.2f}%, above {arguments.tolerance}%")
    else:
        spread = float("nan")

    # every scan enable from the scan_en port, uninverted
    wrong_enable = {}
    for flop in scan_flops:
        source = enable_source(flop, drivers, pins_of, masters, inputs)
        if source != "scan_en":
            wrong_enable.setdefault(str(source), []).append(flop)
    for source, flops in wrong_enable.items():
        errors.append(f"{len(flops)} scan flops take SE from {source}, first {flops[0]}")

    # bench chain table
    lines = [f"localparam int CHAINS = {arguments.chains};"]
    if len(lengths) == arguments.chains:
        table = ", ".join(str(length) for length in lengths)
        parity = ", ".join(str((len(r["flops"]) + r["inverters"]) % 2) for r in chains)
        lines.append(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{table}}};")
        lines.append(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{parity}}};")
        lines.append(f"localparam int LONGEST = {max(lengths)};")
    Path(arguments.include).write_text("\n".join(lines) + "\n")

    # the kit models one flavour, and the others share its functions
    used = sorted({master for master in masters.values()
                   if FLAVOUR.search(master) and base_master(master) != master})
    wrappers = []
    for master in used:
        model = base_master(master)
        ports = port_declarations(arguments.models, model)
        if ports is None:
            continue
        names, declarations = ports
        wrappers.append(f"module {master} ({', '.join(names)});\n{declarations}\n"
                        f"  {model} function_model (.*);\nendmodule\n")
    Path(arguments.wrappers).write_text("`timescale 1ns/10ps\n\n" + "\n".join(wrappers))

    report = [f"netlist {arguments.netlist}", f"scan flops {count}"]
    if arguments.spare_prefix:
        report.append(f"spare flops {len(spares)}, on no chain")
    for chain, result in enumerate(chains):
        if result is None:
            report.append(f"chain {chain} broken")
            continue
        flops = result["flops"]
        report.append(f"chain {chain} length {len(flops)} inverters {result['inverters']} "
                      f"inverts {(len(flops) + result['inverters']) % 2} "
                      f"first {flops[0] if flops else '-'} last {flops[-1] if flops else '-'}")
    report.append(f"spread {spread:.2f}%")
    report.extend(f"SCAN FAIL {error}" for error in errors)
    report.append("SCAN TRACE FAIL" if errors else "SCAN TRACE PASS")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
