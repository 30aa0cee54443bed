#!/usr/bin/env python3
"""Runs ORFS stages of one level, each only when the content of its inputs changed."""

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

import yaml

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# stage: (stage name in variables.yaml, ORFS steps, database written last)
STAGES = {
    "synth": ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], "1_synth.odb"),
    "floorplan": ("floorplan", ["do-2_1_floorplan", "do-2_2_floorplan_macro", "do-2_3_floorplan_tapcell",
                                "do-2_4_floorplan_pdn", "do-2_floorplan", "do-2_floorplan.sdc"], "2_floorplan.odb"),
    "place": ("place", ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp",
                        "do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"], "3_place.odb"),
    "cts": ("cts", ["do-4_1_cts", "do-4_cts"], "4_cts.odb"),
    "grt": ("grt", ["do-5_1_grt"], "5_1_grt.odb"),
    "route": ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], "5_route.odb"),
    "final": ("final", ["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc", "do-6_report", "do-gds"], "6_final.gds"),
}

# variables that variables.yaml does not list, read by every stage
OWN_VARIABLES = ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "PLATFORM_DIR", "FLOW_SDC_FILE", "SCAN_EN_FREE"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="ORFS design configuration")
    parser.add_argument("--work", required=True, help="build folder of this level")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="make variable for every step")
    parser.add_argument("--track", action="append", default=[], metavar="STAGE=GLOB",
                        help="files that this stage and every later one depend on")
    parser.add_argument("--before", action="append", default=[], metavar="STAGE=COMMAND",
                        help="command run ahead of a stage's steps; its files count as inputs")
    parser.add_argument("--generated", action="append", default=[], metavar="NAME",
                        help="variable written by a --before command, left out of the digests")
    parser.add_argument("--upto", default="place", choices=list(STAGES))
    parser.add_argument("--force", action="append", default=[], choices=list(STAGES),
                        help="run this stage even when its inputs are unchanged")
    return parser.parse_args()


def make_command(options, work, targets):
    command = ["make", "-f", str(FLOW_HOME / "Makefile"), f"DESIGN_CONFIG={Path(options.config).resolve()}",
               f"WORK_HOME={work}", f"NUM_CORES={options.threads}"]
    command += options.set
    return command + targets


def flow_variables(options, work, names):
    result = subprocess.run(make_command(options, work, [f"print-{name}" for name in names]),
                            capture_output=True, text=True, cwd=work)
    if result.returncode != 0:
        sys.exit(f"reading the flow's variables failed:\n{result.stderr[-3000:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    return values


def stage_variables():
    table = yaml.safe_load((FLOW_HOME / "scripts" / "variables.yaml").read_text())
    found = {stage: set() for stage in {entry[0] for entry in STAGES.values()}}
    for name, entry in table.items():
        stages = (entry or {}).get("stages") or ["All stages"]
        for stage in found:
            if stage in stages or "All stages" in stages:
                found[stage].add(name)
    return found


def digest_of(previous, variables, values, tracked, before, work, unresolved_work):
    """Paths count relative to the checkout and the build folder, so that a fresh clone, or a
    copy of the build folder under another name, matches."""
    root = Path.cwd().resolve()
    digest = hashlib.sha256(previous.encode())
    words = []

    def neutral(text):
        # the build folder both as given (make's abspath keeps links) and resolved
        for path, word in ((unresolved_work, "<work>"), (work, "<work>"), (root, "<root>")):
            text = text.replace(str(path), word)
        return text

    for name in sorted(variables):
        value = values.get(name, "")
        relative = neutral(value)
        digest.update(f"{name}={relative}\n".encode())
        words += value.split()
    words += before.split()
    digest.update(neutral(before).encode())
    for word in words:
        path = Path(word)
        if path.is_file() and work not in path.resolve().parents:
            digest.update(path.read_bytes())
    for path in tracked:
        digest.update(str(path.relative_to(root)).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def run_logged(command, log, cwd, env):
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(command) + "\n")
        stream.flush()
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode


def main():
    options = arguments()
    work = Path(options.work).resolve()
    stamps = work / "stamps"
    logs = work / "runner"
    stamps.mkdir(parents=True, exist_ok=True)
    logs.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, TMPDIR="/tmp")

    before = dict(entry.split("=", 1) for entry in options.before)
    tracked = {stage: set() for stage in STAGES}
    for entry in options.track:
        first, pattern = entry.split("=", 1)
        for stage in list(STAGES)[list(STAGES).index(first):]:
            tracked[stage] |= {Path(path).resolve() for path in glob.glob(pattern) if Path(path).is_file()}
    per_stage = stage_variables()
    names = sorted(set().union(*per_stage.values()) | {"RESULTS_DIR"}
                   | {entry.split("=", 1)[0] for entry in options.set})
    names += OWN_VARIABLES
    values = flow_variables(options, work, names)
    results = Path(values["RESULTS_DIR"])

    previous = ""
    for stage, (yaml_stage, steps, database) in STAGES.items():
        variables = (per_stage[yaml_stage] | set(OWN_VARIABLES)) - set(options.generated) - {"NUM_CORES"}
        digest = digest_of(previous, variables, values, sorted(tracked[stage]), before.get(stage, ""), work,
                           Path(options.work).absolute())
        stamp = stamps / f"{stage}.sha256"
        output = results / database
        if (stage not in options.force and stamp.exists() and stamp.read_text().strip() == digest
                and output.exists()):
            print(f"{stage}: up to date")
        else:
            for later in list(STAGES)[list(STAGES).index(stage):]:
                (stamps / f"{later}.sha256").unlink(missing_ok=True)
            log = logs / f"{stage}.log"
            log.write_text("")
            print(f"{stage}: running, log {log}", flush=True)
            start = time.time()
            commands = []
            if stage in before:
                commands.append(["bash", "-c", before[stage]])
            commands += [make_command(options, work, [step]) for step in steps]
            for command in commands:
                if run_logged(command, log, work, env) != 0:
                    print("".join(open(log).readlines()[-60:]))
                    sys.exit(f"{stage}: failed in {' '.join(command[-1:])}, see {log}")
            seconds = time.time() - start
            with open(stamps / "times.tsv", "a") as times:
                times.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')}\t{stage}\t{seconds:.0f}\n")
            stamp.write_text(digest + "\n")
            print(f"{stage}: done in {seconds:.0f} s")
        previous = digest
        if stage == options.upto:
            break


if __name__ == "__main__":
    main()
