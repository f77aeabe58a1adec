#!/usr/bin/env python3
# Hand-off collection and manifest

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MANIFEST = "MANIFEST.txt"
VERDICT = re.compile(r"\b(PASS|FAIL)\b")


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Gather hand-off files and write their manifest")
    parser.add_argument("task", choices=["collect", "manifest"])
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--records", required=True, help="folder of the records that collect writes")
    parser.add_argument("--group", help="subfolder that collect fills, emptied first")
    parser.add_argument("entries", nargs="*",
                        help="NAME|SOURCE|TARGET|COMMAND|NOTE, where SOURCE is a file, "
                             "CONFIG.toml:MODE or report.json:CHECK,CHECK")
    return parser.parse_intermixed_args()


def log(message):
    print(f"handoff: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Split an entry into its fields
def parse_entry(text):
    fields = text.split("|")
    if len(fields) < 4 or len(fields) > 5 or not fields[0] or not fields[1]:
        raise Failure(f"entry '{text}' is not NAME|SOURCE|TARGET|COMMAND|NOTE")
    fields += [""] * (5 - len(fields))
    name, source, target, command, note = (field.strip() for field in fields)
    kind = "file"
    selector = None
    if ":" in source:
        source, selector = source.rsplit(":", 1)
        kind = "mode" if source.endswith(".toml") else "signoff"
    return {"name": name, "source": source, "selector": selector, "kind": kind,
            "target": target, "command": command, "note": note}


# Join the SDC files of one mode, in the order sign-off reads them
def write_mode_sdc(entry, path):
    with open(entry["source"], "rb") as handle:
        config = tomllib.load(handle)
    modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    if entry["selector"] not in modes:
        raise Failure(f"{entry['source']} has no mode {entry['selector']}")
    files = modes[entry["selector"]]
    for file in files:
        if not os.path.isfile(file):
            raise Failure(f"{file} of mode {entry['selector']} is missing")
    level = os.path.splitext(os.path.basename(entry["source"]))[0]
    text = [f"# {level} {entry['selector']} mode, from {' and '.join(files)}"]
    sourced = []
    for file in files:
        body = open(file).read()
        sourced += re.findall(r"^\s*source\s+(\S+)", body, re.M)
        text += ["", f"# {file}", body.rstrip("\n")]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    note = f"{' then '.join(files)}, as {entry['source']} reads them"
    if sourced:
        note += f"; sources {', '.join(sorted(set(sourced)))}"
    return note


# Write the named checks of a sign-off run as a short report
def write_signoff_report(entry, path):
    with open(entry["source"]) as handle:
        report = json.load(handle)
    if report.get("early"):
        raise Failure(f"{entry['source']} is an early run, not a sign-off of the routed database")

    # Hold the run to the files that it judged
    changed = []
    for input_path, digest in sorted(report.get("inputs", {}).items()):
        if not os.path.isfile(input_path):
            changed.append(f"{input_path} (missing)")
        elif sha256(input_path) != digest:
            changed.append(input_path)
    if changed:
        raise Failure(f"{entry['source']} judged other versions of {len(changed)} files: "
                      + ", ".join(changed[:8]) + (" and more" if len(changed) > 8 else ""))

    lines = [f"{report['name']} sign-off, {', '.join(entry['selector'].split(','))}",
             f"verdict of the run: {report['verdict']}",
             f"inputs: {len(report.get('inputs', {}))} files, unchanged since the run"]
    statuses = []
    for name in entry["selector"].split(","):
        check = report.get("checks", {}).get(name)
        if check is None or name in report.get("not_run", []) or check["status"] == "n/a":
            raise Failure(f"{entry['source']} holds no result of the check {name}")
        statuses.append(f"{name} {check['status']}")
        lines += ["", f"{name}: {check['status']}"]
        width = max([len(item["name"]) for item in check["items"]] + [4])
        for item in check["items"]:
            lines.append(f"  {item['name']:<{width}}  {item['status']:<4}  {item['text']}")
        for figure, value in sorted(check.get("figures", {}).items()):
            lines.append(f"  figure {figure} = {value}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return f"verdict {report['verdict']}, {', '.join(statuses)}"


# Copy a file, and read the verdict line of a run's log
def copy_file(entry, path):
    shutil.copyfile(entry["source"], path)
    if not entry["source"].endswith(".log"):
        return ""
    verdicts = [line.strip() for line in open(path, errors="replace") if VERDICT.search(line)]
    if not verdicts:
        raise Failure(f"{entry['source']} has no PASS or FAIL line, so its run gave no verdict")
    return verdicts[-1]


def collect(arguments):
    if not arguments.group or not arguments.entries:
        raise Failure("collect needs --group and at least one entry")
    entries = [parse_entry(text) for text in arguments.entries]

    # Drop the manifest and this group, so that a failed step leaves neither behind
    folder = os.path.join(arguments.handoff, arguments.group)
    record = os.path.join(arguments.records, f"{arguments.group}.tsv")
    for path in (os.path.join(arguments.handoff, MANIFEST), record):
        if os.path.exists(path):
            os.remove(path)
    shutil.rmtree(folder, ignore_errors=True)

    # Check every source before anything is written
    missing = [entry for entry in entries if not os.path.isfile(entry["source"])]
    for entry in missing:
        log(f"{entry['source']} is missing, needed for {arguments.group}/{entry['name']} "
            f"(make {entry['target']})")
    if missing:
        raise Failure(f"{len(missing)} of {len(entries)} sources of {arguments.group} are missing")

    os.makedirs(folder)
    os.makedirs(arguments.records, exist_ok=True)
    try:
        rows = write_group(arguments.group, folder, entries)
    except (Failure, OSError, ValueError, KeyError):
        shutil.rmtree(folder, ignore_errors=True)
        raise
    with open(record, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    log(f"{arguments.group}: {len(rows)} files in {folder}")


# Write each file of a group and return its records
def write_group(group, folder, entries):
    rows = []
    configs = set()
    for entry in entries:
        path = os.path.join(folder, entry["name"])
        if entry["kind"] == "mode":
            found = write_mode_sdc(entry, path)
            configs.add(entry["source"])
        elif entry["kind"] == "signoff":
            found = write_signoff_report(entry, path)
        else:
            found = copy_file(entry, path)
        note = "; ".join(part for part in (entry["note"], found) if part)
        source = entry["source"] + (f":{entry['selector']}" if entry["selector"] else "")
        rows.append("\t".join([f"{group}/{entry['name']}", source, entry["target"], entry["command"], note]))
        log(f"{group}/{entry['name']} from {source}" + (f" ({found})" if found else ""))

    # Check that every mode of each configuration was handed over
    for config_path in sorted(configs):
        with open(config_path, "rb") as handle:
            modes = [mode["name"] for mode in tomllib.load(handle).get("mode", [])]
        taken = {entry["selector"] for entry in entries if entry["source"] == config_path}
        left = [mode for mode in modes if mode not in taken]
        if left:
            raise Failure(f"{config_path} has modes that were not handed over: {', '.join(left)}")
    return rows


# Name the commit of the work tree, marked when it has changes
def commit():
    def git(*words):
        result = subprocess.run(["git", "--no-optional-locks", *words], cwd=PROJECT,
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout.strip()
    head = git("rev-parse", "HEAD")
    return head + ("-dirty" if git("status", "--porcelain") else "")


def manifest(arguments):
    version = commit()
    log(f"commit {version}")

    # Read the records of every group
    rows = []
    if os.path.isdir(arguments.records):
        for name in sorted(os.listdir(arguments.records)):
            if name.endswith(".tsv"):
                for line in open(os.path.join(arguments.records, name)):
                    if line.strip():
                        fields = line.rstrip("\n").split("\t")
                        if len(fields) != 5:
                            raise Failure(f"{name}: unreadable record '{line.strip()}'")
                        rows.append(fields)
    if not rows:
        raise Failure(f"no records in {arguments.records}")

    # Match the records against the files
    recorded = {row[0] for row in rows}
    present = set()
    for root, _, files in os.walk(arguments.handoff):
        for file in files:
            present.add(os.path.relpath(os.path.join(root, file), arguments.handoff))
    present.discard(MANIFEST)
    absent = sorted(recorded - present)
    unknown = sorted(present - recorded)
    if absent:
        raise Failure(f"recorded but missing from {arguments.handoff}: {', '.join(absent)}")
    if unknown:
        raise Failure(f"in {arguments.handoff} without a record: {', '.join(unknown)}")

    # Write one block a file
    lines = ["Protea-RTT hand-off",
             "",
             f"Commit: {version}",
             "Every file below was gathered by make handoff from the build at this commit. The stage",
             "stamps rebuild any database whose inputs differ from the work tree's, and each sign-off",
             "result is checked against the input hashes of its run. The results of the project's own",
             "scripts carry no record of their inputs.",
             ""]
    for name, source, target, command, note in sorted(rows):
        path = os.path.join(arguments.handoff, name)
        lines += [name,
                  f"  source   {source}",
                  f"  target   make {target}",
                  f"  command  {command}",
                  f"  commit   {version}",
                  f"  size     {os.path.getsize(path)} bytes",
                  f"  sha256   {sha256(path)}"]
        if note:
            lines.append(f"  note     {note}")
        lines.append("")
    with open(os.path.join(arguments.handoff, MANIFEST), "w") as handle:
        handle.write("\n".join(lines))
    log(f"{len(rows)} files listed in {os.path.join(arguments.handoff, MANIFEST)}")


def main():
    arguments = parse_arguments()
    os.chdir(PROJECT)
    try:
        if arguments.task == "collect":
            collect(arguments)
        else:
            manifest(arguments)
    except (Failure, OSError, ValueError, KeyError) as error:
        log(f"FAIL {error}")
        sys.exit(1)


main()
