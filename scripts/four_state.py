#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

# Build folder of the speed grade, which make exports (build/ for 1.0625 GHz)
BUILD = os.environ.get("SER_BUILD") or "build"

BENCHES = {"ser_engine": "ser_engine_four_state_tb", "ser_cluster": "ser_cluster_four_state_tb"}
VIEWS = ["rtl", "synth"]
SIMULATION_SECONDS = 300


class CheckError(Exception):
    pass


def say(text):
    print(f"four_state: {text}", flush=True)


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


def rename_cells(source, target):
    """Copy a netlist with every cell named after its RVT model, the only ones the kit ships."""
    if not os.path.isfile(source):
        raise CheckError(f"netlist {source} is missing")
    with open(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            copy.write(re.sub(r"^(\s*\w+)_ASAP7_75t_(L|SL)(\s)", r"\1_ASAP7_75t_R\3", line))
    return target


def apply_patch(patch, out):
    """Copy the file that a patch names into the run folder and apply the patch there."""
    with open(patch) as lines:
        names = re.findall(r"^\+\+\+ b/(\S+)", lines.read(), re.M)
    if len(names) != 1:
        raise CheckError(f"{patch} must change exactly one file")
    # Name the output by its real path, because patch follows no symbolic link in it
    target = os.path.realpath(os.path.join(out, os.path.basename(names[0])))
    result = subprocess.run(["patch", "-s", "-p1", "-o", target, "-i", patch], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply to {names[0]}: {result.stdout.strip()} {result.stderr.strip()}")
    return names[0], target


def sources(level, view, out, models, patch):
    """Files of one run, with the kit's models first."""
    if view == "rtl":
        with open(f"designs/{level}.json") as design:
            files = json.load(design)["files"]
        if patch:
            original, patched = apply_patch(patch, out)
            if original not in files:
                raise CheckError(f"{patch} changes {original}, which {level} does not read")
            files = [patched if name == original else name for name in files]
            say(f"{level} {view}: {original} replaced by {patched}")
        files = models + files
    else:
        if patch:
            raise CheckError("a patch applies to the RTL view only")
        files = list(models)
        if level == "ser_cluster":
            files.append(rename_cells(os.path.join(BUILD, "ser_engine/synth/ser_engine.v"), os.path.join(out, "ser_engine.v")))
        files.append(rename_cells(os.path.join(BUILD, f"{level}/synth/{level}.v"), os.path.join(out, f"{level}.v")))
    return files + ["model/fakeregfile_128x64.sv", f"tests/four_state/{BENCHES[level]}.sv"]


def run(level, view, out, models, patch):
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    files = sources(level, view, out, models, patch)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")
    command = simulator_command(file_list, BENCHES[level])
    log_path = os.path.join(out, "simulation.log")
    say(f"{level} {view}: simulating, log in {log_path}")

    unknown = []
    passed = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(SIMULATION_SECONDS, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if line.startswith(("four_state:", "FOUR STATE", "ERROR")):
                print(f"  {line}", flush=True)
            match = re.match(r"four_state: (\w+) is \S+ in cycle (\d+)", line)
            if match:
                unknown.append(f"{match.group(1)} (cycle {match.group(2)})")
            if line.startswith("FOUR STATE PASS"):
                passed = True
        status = process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        raise CheckError(f"simulation stopped after {SIMULATION_SECONDS} s")

    failures = []
    if unknown:
        failures.append(f"unknown after reset: {', '.join(unknown)}")
    if status != 0 or not passed:
        failures.append(f"the simulation did not pass (exit {status})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Reset each level from an unknown state and look for unknown control outputs.")
    parser.add_argument("--level", action="append", choices=sorted(BENCHES), help="level to run (default: both)")
    parser.add_argument("--view", action="append", choices=VIEWS, help="RTL or synthesized netlist (default: both)")
    parser.add_argument("--patch", help="patch applied to a copy of one RTL file")
    parser.add_argument("--out", default=os.path.join(BUILD, "checks/four_state"), help="folder for the runs")
    arguments = parser.parse_args()
    levels = arguments.level or list(BENCHES)
    views = arguments.view or VIEWS

    failures = []
    try:
        models = kit_models()
    except CheckError as error:
        models = None
        failures.append(str(error))
    for level in levels if models else []:
        for view in views:
            start = time.time()
            try:
                run_failures = run(level, view, os.path.join(arguments.out, f"{level}_{view}"), models, arguments.patch)
            except (CheckError, OSError) as error:
                run_failures = [str(error)]
            failures += [f"{level} {view}: {failure}" for failure in run_failures]
            say(f"{level} {view}: {'FAIL' if run_failures else 'pass'} in {time.time() - start:.0f} s")

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL ({len(failures)} {'problem' if len(failures) == 1 else 'problems'})")
        return 1
    say(f"PASS ({', '.join(f'{level} {view}' for level in levels for view in views)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
