#!/usr/bin/env python3
# Hand-off assembly

import argparse
import datetime
import hashlib
import os
import re
import shutil
import subprocess
import sys

LOCAL_SOURCE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]")
OTHER_SOURCE = re.compile(r"^source (/\S+)")
VERDICT = re.compile(r"^flat_timing: (PASS|FAIL).*")


def say(text):
    print(f"handoff: {text}", flush=True)


def pairs(items, option):
    result = []
    for item in items:
        destination, separator, source = item.partition("=")
        if not separator or not destination or not source:
            raise SystemExit(f"handoff: FAIL {option} takes DESTINATION=SOURCE, not {item}")
        result.append((destination, source))
    return result


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_nets(path):
    """Total capacitance and a digest of the section of every net."""
    nets = {}
    name, total, digest = None, 0.0, None
    with open(path, "rb") as spef:
        for line in spef:
            if line.startswith(b"*D_NET"):
                if name is not None:
                    nets[name] = (total, digest.hexdigest())
                _, name, total = line.decode().split()[:3]
                total, digest = float(total), hashlib.sha256()
            if name is not None:
                digest.update(line)
    if name is not None:
        nets[name] = (total, digest.hexdigest())
    return nets


def compare_spef(path, reference):
    """One line on how an extraction compares with the flow's own."""
    if sha256(path) == sha256(reference):
        return f"identical to {reference}"
    ours, theirs = spef_nets(path), spef_nets(reference)
    if set(ours) != set(theirs):
        return f"not the same as {reference}: {len(set(ours) ^ set(theirs))} nets are in one file only"
    spread = max((abs(ours[net][0] - theirs[net][0]) / max(theirs[net][0], 1e-12) for net in ours), default=0.0)
    differing = sum(ours[net][1] != theirs[net][1] for net in ours)
    return (f"not byte for byte the same as {reference}. Both have the same {len(ours)} nets, {differing} of them"
            f" written differently, and no net's total capacitance differs by more than {100 * spread:.3f}%")


def commit():
    """Commit of the checkout, and whether its tracked or new files differ from it."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise SystemExit(f"handoff: FAIL no commit to name: {head.stderr.strip()}")
    status = subprocess.run(["git", "status", "--porcelain", "--", ".", ":!build"], capture_output=True, text=True)
    if status.returncode != 0:
        raise SystemExit(f"handoff: FAIL git status: {status.stderr.strip()}")
    return head.stdout.strip(), bool(status.stdout.strip())


def sdc_sources(views):
    """Files that each constraint file sources, beside it or elsewhere."""
    local, other = [], set()
    for destination, source in views:
        if not destination.endswith(".sdc"):
            continue
        with open(source) as sdc:
            for line in sdc:
                match = LOCAL_SOURCE.match(line)
                if match:
                    # A name may hold a grade's variable, which make exports
                    name = re.sub(r"\$::env\((\w+)\)", lambda variable: os.environ.get(variable.group(1), variable.group(0)),
                                  match.group(1))
                    local.append((destination, os.path.join(os.path.dirname(destination), name)))
                match = OTHER_SOURCE.match(line)
                if match:
                    other.add(match.group(1))
    return local, sorted(other)


def main():
    parser = argparse.ArgumentParser(description="Check, copy and list the hand-off views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stream-log", required=True, help="stream log of the assembled cluster")
    parser.add_argument("--block-gds", required=True, help="engine GDS that the cluster's stream must merge")
    parser.add_argument("--merge-record", required=True, help="sha256 of the GDS files that the cluster's stream read and wrote")
    parser.add_argument("--flat-log", action="append", default=[], help="log of a flat timing session")
    parser.add_argument("--flat-input", action="append", default=[], help="file that flat timing read")
    parser.add_argument("--compare", action="append", default=[], help="DESTINATION=SOURCE of a SPEF to compare")
    parser.add_argument("--flat", action="append", default=[], help="DESTINATION=SOURCE of a flat timing report")
    parser.add_argument("views", nargs="+", help="DESTINATION=SOURCE of a view")
    arguments = parser.parse_args()
    views = pairs(arguments.views, "a view")
    flat = pairs(arguments.flat, "--flat")
    compared = pairs(arguments.compare, "--compare")

    # Check every input before anything is written
    say(f"checking {len(views)} views and {len(flat)} flat timing reports")
    failures = []
    for destination, source in views + flat:
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            failures.append(f"missing input view {destination}: {source}")
    for path in arguments.flat_log + arguments.flat_input + [arguments.stream_log] + [source for _, source in compared]:
        if not os.path.isfile(path):
            failures.append(f"missing input {path}")
    destinations = [destination for destination, _ in views]
    if len(set(destinations)) != len(destinations):
        failures.append("two views share a name")
    for destination, source in compared:
        if destination not in destinations:
            failures.append(f"{destination} is no view, so it cannot be compared with {source}")
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        return 1

    # Check that the cluster's stream merged the engine's layout
    with open(arguments.stream_log) as log:
        stream = log.read()
    allowed_empty = re.search(r"GDS_ALLOW_EMPTY=(\S*)", stream)
    if os.path.normpath(arguments.block_gds) not in [os.path.normpath(word) for word in stream.split()]:
        failures.append(f"{arguments.stream_log} does not read {arguments.block_gds}, so the engines are empty")
    if allowed_empty and "ser_engine" in allowed_empty.group(1).split("|"):
        failures.append(f"{arguments.stream_log} lets the engine cells stay empty")

    # Check the record of the merge against the views
    # Streams from before the record was kept have only their log to go by.
    if os.path.isfile(arguments.merge_record):
        sources = {os.path.normpath(source): destination for destination, source in views}
        recorded = []
        with open(arguments.merge_record) as record:
            for line in record:
                digest, _, path = line.strip().partition("  ")
                if not re.fullmatch(r"[0-9a-f]{64}", digest) or not path:
                    failures.append(f"unparsed line in {arguments.merge_record}: {line.strip()}")
                    continue
                recorded.append(os.path.normpath(path))
                if os.path.normpath(path) not in sources:
                    failures.append(f"{arguments.merge_record} names {path}, which is not handed off")
                elif sha256(path) != digest:
                    failures.append(f"{sources[os.path.normpath(path)]} is not the GDS that {arguments.merge_record} records")
        if os.path.normpath(arguments.block_gds) not in recorded:
            failures.append(f"{arguments.merge_record} does not record {arguments.block_gds}")
        merge_note = f"The cluster's GDS and the engine GDS that it merged match their record in {arguments.merge_record}."
    else:
        merge_note = (f"The cluster's stream left no record of the GDS it merged ({arguments.merge_record}),"
                      f" and its log names {arguments.block_gds} among the files read.")

    # Check that every constraint file finds its sourced files beside it
    local, other = sdc_sources(views)
    for destination, needed in local:
        if needed not in destinations:
            failures.append(f"{destination} sources {os.path.basename(needed)}, which is not handed off")

    # Check that flat timing read the present layouts and gave a verdict
    newest = max(arguments.flat_input, key=os.path.getmtime, default=None)
    for destination, source in flat:
        if newest and os.path.getmtime(source) < os.path.getmtime(newest):
            failures.append(f"flat timing report {source} is older than {newest}; run make flat-timing")
    verdicts = []
    for path in arguments.flat_log:
        with open(path) as log:
            found = [line.strip() for line in log if VERDICT.match(line)]
        if not found:
            failures.append(f"no verdict in {path}")
        else:
            verdicts.append((os.path.basename(path), found[-1]))
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        return 1

    # Copy the views
    head, dirty = commit()
    if os.path.exists(arguments.out):
        shutil.rmtree(arguments.out)
    for destination, source in views + flat:
        target = os.path.join(arguments.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
    say(f"copied {len(views)} views and {len(flat)} flat timing reports to {arguments.out}")

    # Compare the extraction with the flow's own
    digests = {destination: sha256(os.path.join(arguments.out, destination)) for destination in destinations}
    comparisons = []
    for destination, source in compared:
        comparisons.append(f"{destination} is {compare_spef(os.path.join(arguments.out, destination), source)}.")

    # Write the notes
    sourced = {}
    for destination, needed in local:
        sourced.setdefault(destination, []).append(os.path.basename(needed))
    state = " with uncommitted changes" if dirty else ""
    notes = [
        "Balcony-SER hand-off views",
        "",
        f"Written by make handoff at commit {head}{state}, {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.",
        "The finished layouts and netlists are copied from the build folder as they stand. The engine's Liberty and LEF",
        "come from the flow's abstract targets, which make handoff brings up to date first, and the SPEF files and the",
        "cluster's LEF are written from the finished databases.",
        "",
        "The ASAP7 platform has one set of extraction rules (rcx_patterns.rules) for every corner, so the SS, TT and FF",
        "SPEF files of a level hold the same extraction, and the corners differ only in the cell and engine Liberty.",
        *comparisons,
        "",
        merge_note,
        "",
        *[f"{destination} sources {', '.join(names)}." for destination, names in sourced.items()],
    ]
    if other:
        notes.append(f"The constraints also source {', '.join(other)}, which is not handed off.")
    resolved = sorted({destination.split("/")[0] for destination in destinations if "/constraints/resolved/" in destination})
    if resolved:
        notes.append(f"The constraints/resolved/ folder of {' and '.join(resolved)} holds the constraints of each mode and"
                     " corner written out from the final layout with every command resolved; they source nothing.")
    notes += ["", "Flat timing verdicts:"]
    notes += [f"  {name}: {verdict}" for name, verdict in verdicts]
    with open(os.path.join(arguments.out, "README"), "w") as readme:
        readme.write("\n".join(notes) + "\n")

    # Write the manifest
    listed = destinations + [destination for destination, _ in flat] + ["README"]
    with open(os.path.join(arguments.out, "MANIFEST"), "w") as manifest:
        manifest.write(f"commit {head}{state}\n")
        for name in listed:
            path = os.path.join(arguments.out, name)
            digest = digests.get(name) or sha256(path)
            manifest.write(f"{digest}  {os.path.getsize(path):>11}  {name}\n")
    for line in notes[2:]:
        if line:
            say(line)
    say(f"PASS {len(listed)} files listed in {os.path.join(arguments.out, 'MANIFEST')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
