#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import threading
import time

# Build folder of the speed grade, which make exports (build/ for 1.0625 GHz)
BUILD = os.environ.get("SER_BUILD") or "build"
ENGINE_CHAINS = 4
ENGINE_INSTANCES = ["u_engine_nw", "u_engine_sw", "u_engine_ne", "u_engine_se"]
LEVELS = {
    "ser_engine": {"chains": ENGINE_CHAINS, "bench": "ser_engine_scan_tb"},
    "ser_cluster": {"chains": 21, "bench": "ser_cluster_scan_tb", "spine_chains": 5},
}
SIMULATION_SECONDS = 900


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def simulator_command(files, top):
    """Expand the simulation command line that tools/tools.mk gives."""
    environment = {key: value for key, value in os.environ.items() if not key.startswith("MAKE")}
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
         "--eval", "show: ; @:$(info $(call simulate_cells,FILES,TOP))", "show"],
        capture_output=True, text=True, env=environment)
    command = result.stdout.strip()
    if result.returncode != 0 or "FILES" not in command:
        raise CheckError(f"no simulate_cells command in tools/tools.mk: {result.stderr.strip()}")
    return command.replace("FILES", files).replace("TOP", top).split()


def kit_models():
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    models = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    models.append(os.path.join(folder, "empty.v"))
    if len(models) < 6 or not all(os.path.isfile(path) for path in models):
        raise CheckError(f"the kit's cell models are missing in {folder}")
    return models


def model_outputs(models):
    """Output pins of every cell model, so that drivers can be told from loads."""
    outputs = {}
    for path in models:
        with open(path) as model:
            name = None
            for line in model:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    name = match.group(1)
                    outputs[name] = set()
                    continue
                match = re.match(r"\s*output\s+(?:reg\s+)?([\w\s,]+);", line)
                if match and name:
                    outputs[name].update(pin.strip() for pin in match.group(1).split(","))
    with open("model/fakeregfile_128x64.sv") as model:
        outputs["fakeregfile_128x64"] = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", model.read()))
    return outputs


def kit_cell(cell):
    """The kit ships RVT models only, and LVT and SLVT cells share their function."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}


def expand(expression, widths):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    match = re.fullmatch(r"(\d+)'[bhdBHD]\w+", expression)
    if match:
        return ["constant"] * int(match.group(1))
    if expression.startswith("\\"):
        return [expression]
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        return [f"{expression}[{bit}]" for bit in range(high, low - 1, -1)]
    return [expression]


def split_concatenation(text):
    parts = []
    current = ""
    for token in re.findall(r"\\\S+\s|[^,\\]+|,", text):
        if token == ",":
            parts.append(current)
            current = ""
        else:
            current += token
    parts.append(current)
    return [part for part in parts if part.strip()]


def read_netlist(path):
    """Modules of a structural netlist, with each instance's pins by bit."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for chunk in text.split("endmodule"):
        statements = chunk.split(";")
        header = re.match(r"\s*module\s+(\w+)", statements[0])
        if not header:
            continue
        module = Module(header.group(1))
        for statement in statements[1:]:
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assignment:
                left = expand(assignment.group(1), module.widths)
                right = expand(assignment.group(2), module.widths)
                module.assigns.update(zip(left, right))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                cell, name, body = instance.groups()
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", body):
                    pins[pin] = expand(expression, module.widths) if expression.strip() else []
                module.instances[name.strip()] = (cell, pins)
        modules[module.name] = module
    return modules


def pin_bits(pin, bits):
    if len(bits) == 1:
        return {pin: bits[0]}
    return {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}


def drivers(module, outputs):
    """Map every net to the cell pin, port or assignment that drives it."""
    driven = {}
    for port, kind in module.ports.items():
        if kind == "input":
            for bit in expand(port, module.widths):
                driven[bit] = ("port", bit)
    for left, right in module.assigns.items():
        driven[left] = ("assign", right)
    for name, (cell, pins) in module.instances.items():
        cell_outputs = outputs.get(kit_cell(cell), set())
        for pin, bits in pins.items():
            if pin not in cell_outputs:
                continue
            for pin_bit, net in pin_bits(pin, bits).items():
                driven[net] = ("cell", name, pin_bit)
    return driven


def trace_chains(module, chains, outputs, engine_chains=None):
    """Walk each chain from its scan output back to its scan input."""
    driven = drivers(module, outputs)
    results = []
    on_chains = set()
    for chain in range(chains):
        flops = []
        inverters = 0
        engines = []
        net = f"scan_out[{chain}]"
        visited = set()
        problem = None
        while problem is None:
            if net in visited:
                problem = f"loops back to {net}"
                break
            visited.add(net)
            source = driven.get(net)
            if source is None:
                problem = f"net {net} has no driver"
            elif source[0] == "port":
                if net != f"scan_in[{chain}]":
                    problem = f"starts at input {net}, {len(flops)} flops back"
                break
            elif source[0] == "assign":
                net = source[1]
            else:
                name, pin = source[1], source[2]
                cell, pins = module.instances[name]
                connections = {}
                for pin_name, bits in pins.items():
                    connections.update(pin_bits(pin_name, bits))
                base = kit_cell(cell)
                if base.startswith("SDF") and pin == "QN":
                    flops.append(name)
                    net = connections.get("SI")
                elif re.match(r"(BUF|HB)", base) and pin == "Y":
                    net = connections.get("A")
                elif re.match(r"(INV|CKINV)", base) and pin == "Y":
                    inverters += 1
                    net = connections.get("A")
                elif cell == "ser_engine" and engine_chains and re.fullmatch(r"scan_out\[\d+\]", pin):
                    inner = engine_chains[int(pin[9:-1])]
                    if inner["problem"]:
                        problem = f"passes through {name}, whose chain {pin[9:-1]} is broken"
                    flops.extend([f"{name}/{flop}" for flop in inner["flops"]])
                    engines.append(f"{plain_name(name)} {pin}")
                    inverters += inner["inverters"]
                    net = connections.get(f"scan_in[{inner['start']}]")
                else:
                    problem = f"net {net} is driven by {cell} pin {pin}"
                if net is None and problem is None:
                    problem = f"{name} has an open scan input"
        flops.reverse()
        on_chains.update(flop for flop in flops if "/" not in flop)
        results.append({"flops": flops, "inverters": inverters, "engines": engines, "problem": problem, "start": chain})
    scan_flops = {name for name, (cell, _) in module.instances.items() if kit_cell(cell).startswith("SDF")}
    return results, scan_flops - on_chains


def read_record(path, chains):
    """Chain lengths and flop order that the stitch step wrote."""
    if not os.path.isfile(path):
        raise CheckError(f"no stitch record {path}")
    record = {}
    with open(path) as lines:
        for line in lines:
            match = re.match(r"chain (\d+) (\d+) ?(.*)$", line.strip())
            if match:
                names = [plain_name(braced or bare) for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", match.group(3))]
                record[int(match.group(1))] = {"length": int(match.group(2)), "flops": names}
    missing = [chain for chain in range(chains) if chain not in record]
    if missing:
        raise CheckError(f"{path} gives no length for chain {', '.join(map(str, missing))}")
    return record


def plain_name(name):
    return name.replace("\\", "").strip()


def run_simulation(level, out, files, lengths):
    """Shift every chain in the simulator and read the verdict of each."""
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")
    command = simulator_command(file_list, LEVELS[level]["bench"])
    command += [f"+chain{chain}_length={length}" for chain, length in enumerate(lengths)]
    log_path = os.path.join(out, "simulation.log")
    results = {}
    passed = False
    say(f"{level}: simulating, log in {log_path}")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(SIMULATION_SECONDS, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if line.startswith(("scan_shift:", "SCAN SHIFT", "ERROR")):
                print(f"  {line}", flush=True)
            match = re.match(r"scan_shift: chain (\d+) length \d+.*, (pass|FAIL)$", line)
            if match:
                results[int(match.group(1))] = match.group(2)
            if line.startswith("SCAN SHIFT PASS"):
                passed = True
        status = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        raise CheckError(f"{level}: simulation stopped after {SIMULATION_SECONDS} s")
    if status != 0:
        passed = False
    return results, passed, status


def check_level(level, netlist, engine_netlist, out, models, outputs):
    chains = LEVELS[level]["chains"]
    os.makedirs(out, exist_ok=True)
    failures = []

    # Read the netlists and the stitch records
    for path in [netlist] + ([engine_netlist] if level == "ser_cluster" else []):
        if not os.path.isfile(path):
            raise CheckError(f"{level}: netlist {path} is missing")
    say(f"{level}: reading {netlist}")
    module = read_netlist(netlist).get(level)
    if module is None:
        raise CheckError(f"{level}: {netlist} holds no module {level}")
    record = read_record(os.path.join(BUILD, level, "reports", "scan_chains.txt"),
                         LEVELS[level].get("spine_chains", chains))
    engine_chains = None
    if level == "ser_cluster":
        say(f"{level}: reading the engine netlist {engine_netlist}")
        engine = read_netlist(engine_netlist).get("ser_engine")
        if engine is None:
            raise CheckError(f"{level}: {engine_netlist} holds no module ser_engine")
        engine_chains, _ = trace_chains(engine, ENGINE_CHAINS, outputs)
        outputs = dict(outputs, ser_engine={port for port, kind in engine.ports.items() if kind == "output"})
        engine_record = read_record(os.path.join(BUILD, "ser_engine/reports/scan_chains.txt"), ENGINE_CHAINS)
        for index, instance in enumerate(ENGINE_INSTANCES):
            for chain in range(ENGINE_CHAINS):
                record[5 + 4 * index + chain] = {"length": engine_record[chain]["length"], "flops": None,
                                                 "engines": [f"{instance} scan_out[{chain}]"]}

    # Trace every chain through the netlist
    traced, loose = trace_chains(module, chains, outputs, engine_chains)
    for chain, result in enumerate(traced):
        length = len(result["flops"])
        expected = record[chain]["length"]
        if result["problem"]:
            failures.append(f"chain {chain} {result['problem']}")
        elif result["engines"] != record[chain].get("engines", []):
            failures.append(f"chain {chain} passes through {', '.join(result['engines']) or 'no engine'}, "
                            f"not {', '.join(record[chain].get('engines', [])) or 'no engine'}")
        elif length != expected:
            failures.append(f"chain {chain} holds {length} flops in the netlist, the stitch record {expected}")
        elif result["inverters"] % 2:
            failures.append(f"chain {chain} has {result['inverters']} inverters besides its flops")
        elif record[chain]["flops"] is not None and [plain_name(flop) for flop in result["flops"]] != record[chain]["flops"]:
            position = next(index for index, (flop, wanted) in enumerate(
                zip([plain_name(flop) for flop in result["flops"]], record[chain]["flops"])) if flop != wanted)
            failures.append(f"chain {chain} departs from the stitch record at flop {position + 1}")
    if loose:
        failures.append(f"{len(loose)} scan flops are on no chain, {plain_name(sorted(loose)[0])} among them")
    for failure in failures:
        say(f"{level}: netlist: {failure}")
    if not failures:
        say(f"{level}: netlist: every scan flop lies on one of {chains} chains as recorded")

    # Shift a pattern through every chain
    renamed = []
    for path in [engine_netlist] if level == "ser_cluster" else []:
        renamed.append(rename_cells(path, os.path.join(out, "ser_engine.v")))
    renamed.append(rename_cells(netlist, os.path.join(out, f"{level}.v")))
    files = models + ["model/fakeregfile_128x64.sv"] + renamed + [
        "tests/scan/scan_flush.sv", f"tests/scan/{LEVELS[level]['bench']}.sv"]
    lengths = [record[chain]["length"] for chain in range(chains)]
    simulated, passed, status = run_simulation(level, out, files, lengths)
    missing = [chain for chain in range(chains) if chain not in simulated]
    if missing:
        failures.append(f"the simulation gave no verdict for chain {', '.join(map(str, missing))}")
    failures += [f"chain {chain} failed in the simulation" for chain, verdict in simulated.items() if verdict != "pass"]
    if not passed:
        failures.append(f"the simulation did not pass (exit {status})")

    # Report each chain
    say(f"{level}: chain  length  netlist  simulation")
    for chain in range(chains):
        netlist_length = "-" if traced[chain]["problem"] else str(len(traced[chain]["flops"]))
        say(f"{level}: {chain:5d}  {lengths[chain]:6d}  {netlist_length:>7}  {simulated.get(chain, 'none')}")
    return failures


def rename_cells(source, target):
    """Copy a netlist with every cell named after its RVT model."""
    with open(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            copy.write(re.sub(r"^(\s*\w+)_ASAP7_75t_(L|SL)(\s)", r"\1_ASAP7_75t_R\3", line))
    return target


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the stitched levels.")
    parser.add_argument("--level", action="append", choices=sorted(LEVELS), help="level to check (default: both)")
    parser.add_argument("--netlist", help="netlist of the level instead of build/LEVEL/7_detail.v")
    parser.add_argument("--engine-netlist", default=os.path.join(BUILD, "ser_engine/7_detail.v"),
                        help="engine netlist inside the cluster")
    parser.add_argument("--out", default=os.path.join(BUILD, "checks/scan"), help="folder for the runs")
    arguments = parser.parse_args()
    levels = arguments.level or ["ser_engine", "ser_cluster"]
    if arguments.netlist and len(levels) != 1:
        parser.error("--netlist needs exactly one --level")

    failures = []
    try:
        models = kit_models()
        outputs = model_outputs(models)
        for level in levels:
            start = time.time()
            netlist = arguments.netlist or os.path.join(BUILD, level, "7_detail.v")
            level_failures = check_level(level, netlist, arguments.engine_netlist,
                                         os.path.join(arguments.out, level), models, outputs)
            failures += [f"{level}: {failure}" for failure in level_failures]
            say(f"{level}: {'FAIL' if level_failures else 'pass'} in {time.time() - start:.0f} s")
    except (CheckError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL ({len(failures)} {'problem' if len(failures) == 1 else 'problems'})")
        return 1
    say(f"PASS ({', '.join(levels)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
