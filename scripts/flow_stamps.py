#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ORFS STAGES
# Hooks are found by ORFS step name (PRE_CTS_TCL, POST_CTS_TCL) or by their own variable.
STAGES = [
    {
        "name": "synth",
        "files": ["flow/config.mk", "flow/flow.mk", "scripts/flow_libs.sh"],
        "variables": ["VERILOG_FILES", "SDC_FILE", "ADDITIONAL_LEFS", "ADDITIONAL_LIBS",
                      "SLOW_LIB_FILES", "FAST_LIB_FILES", "SYNTH_CANONICALIZE_TCL"],
        "steps": [],
        "settings": ["DONT_USE_CELLS"],
        "required": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
                     "1_synth.odb", "1_synth.sdc"],
        "patterns": ["clock_period.txt", "mem*.json", "1_*"],
    },
    {
        "name": "floorplan",
        "files": [],
        "variables": ["FOOTPRINT_TCL", "IO_CONSTRAINTS", "MACRO_PLACEMENT", "MACRO_PLACEMENT_TCL",
                      "TAPCELL_TCL", "PDN_TCL", "FASTROUTE_TCL"],
        "steps": ["FLOORPLAN", "MACRO_PLACE", "PDN"],
        "settings": ["FLOORPLAN_CANDIDATE"],
        "required": ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb",
                     "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
        "patterns": ["2_*"],
    },
    {
        "name": "place",
        "files": [],
        "variables": [],
        "steps": ["GLOBAL_PLACE_SKIP_IO", "IO_PLACEMENT", "GLOBAL_PLACE", "RESIZE", "DETAIL_PLACE"],
        "settings": [],
        "required": ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb",
                     "3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
        "patterns": ["3_*"],
    },
    {
        "name": "cts",
        "files": [],
        "variables": [],
        "steps": ["CTS"],
        "settings": [],
        "required": ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
        "patterns": ["4_*"],
    },
    {
        "name": "grt",
        "files": [],
        "variables": [],
        "steps": ["GLOBAL_ROUTE"],
        "settings": [],
        "required": ["5_1_grt.odb", "5_1_grt.sdc"],
        "patterns": ["5_1_*", "route.guide", "output_guide.mod", "updated_clks.sdc"],
    },
    {
        "name": "route",
        "files": [],
        "variables": [],
        "steps": ["DETAIL_ROUTE", "FILLCELL"],
        "settings": ["CQE_DRT_END_ITERATION"],
        "required": ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
        "patterns": ["5_2_*", "5_3_*", "5_route.*"],
    },
    {
        "name": "finish",
        "files": [],
        "variables": ["FILL_CONFIG"],
        "steps": ["DENSITY_FILL", "FINAL_REPORT"],
        "settings": [],
        "required": ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "6_final.odb", "6_final.def",
                     "6_final.v", "6_1_merged.gds", "6_final.gds"],
        "logs": ["6_report.log"],
        "patterns": ["6_*"],
    },
]

SOURCE_LINE = re.compile(r"^\s*(?:source|read_sdc)\s+(\S+)")
ENV_REFERENCE = re.compile(r"\$::env\((\w+)\)")

PRINT_VARIABLES = """\
.PHONY: flow-stamps-variables
flow-stamps-variables: ; @:
$(foreach name,$(.VARIABLES),$(if $(filter file,$(origin $(name))),$(info flow-stamps $(name)=$($(name)))))
"""


class StampError(Exception):
    pass


# INPUTS
def label(path):
    relative = os.path.relpath(path, REPOSITORY)
    return path if relative.startswith("..") else relative


def read_config(config):
    if not os.environ.get("FLOW_HOME"):
        raise StampError("FLOW_HOME is not set")

    # The expansion runs outside the calling make, so its job-server flags are dropped.
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    command = ["make", "--no-print-directory", "-s", "-f", config, "-f", "-", "flow-stamps-variables"]
    result = subprocess.run(command, input=PRINT_VARIABLES, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise StampError(f"cannot expand {config}:\n{result.stderr.strip()}")

    values = {}
    for line in result.stdout.splitlines():
        if line.startswith("flow-stamps "):
            name, _, value = line[len("flow-stamps "):].partition("=")
            values[name] = value.strip()
    return values


def hook_owners():
    owners = {}
    for stage in STAGES:
        for name in stage["variables"]:
            owners[name] = stage["name"]
        for step in stage["steps"]:
            owners[f"PRE_{step}_TCL"] = stage["name"]
            owners[f"POST_{step}_TCL"] = stage["name"]
    return owners


def sourced_files(path, values, seen):
    with open(path, errors="replace") as script:
        lines = script.readlines()

    for number, line in enumerate(lines, 1):
        match = SOURCE_LINE.match(line)
        if not match:
            continue
        target = ENV_REFERENCE.sub(lambda name: values.get(name.group(1), name.group(0)), match.group(1))

        # A path through a platform variable (MAKE_TRACKS) belongs to ORFS and is not followed.
        if "$" in target:
            continue
        if not os.path.isabs(target):
            raise StampError(f"{label(path)}:{number} sources a relative path ({target})")
        target = os.path.normpath(target)
        if not os.path.isfile(target):
            raise StampError(f"{label(path)}:{number} sources {target}, which does not exist")
        if target not in seen:
            seen.add(target)
            sourced_files(target, values, seen)


def stage_inputs(config):
    values = read_config(config)
    values.setdefault("FLOW_HOME", os.environ["FLOW_HOME"])
    owners = hook_owners()

    for name in values:
        if name.endswith("_TCL") and name not in owners:
            raise StampError(f"{config} sets {name}, which no stage claims")

    inputs = {}
    for stage in STAGES:
        named = [(f"{stage['name']} input", os.path.join(REPOSITORY, path)) for path in stage["files"]]
        for name, owner in owners.items():
            if owner == stage["name"]:
                named += [(name, path) for path in values.get(name, "").split()]

        files = set()
        for origin, path in named:
            if not os.path.isfile(path):
                raise StampError(f"{origin} names {label(path)}, which does not exist")
            files.add(os.path.normpath(path))
        for path in sorted(files):
            if path.endswith((".tcl", ".sdc")):
                sourced_files(path, values, files)
        inputs[stage["name"]] = sorted(files, key=label)
    return inputs


# STAMPS
def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_records(stage, files, settings):
    records = [f"{file_digest(path)}  {label(path)}" for path in files]
    records += [f"setting  {name}={settings[name]}" for name in stage["settings"]]
    return records


def chain(previous, stage, records):
    digest = hashlib.sha256()
    digest.update(f"{stage['name']}\n{previous}\n".encode())
    digest.update("\n".join(records).encode())
    return digest.hexdigest()


def current_stamps(config, settings):
    inputs = stage_inputs(config)
    stamps = []
    previous = ""
    for stage in STAGES:
        records = stage_records(stage, inputs[stage["name"]], settings)
        previous = chain(previous, stage, records)
        stamps.append((stage, previous, records))
    return stamps


def stamp_path(results, stage):
    return os.path.join(results, "stamps", f"{stage['name']}.sha256")


def read_stamp(results, stage):
    try:
        with open(stamp_path(results, stage)) as stored:
            lines = stored.read().splitlines()
    except FileNotFoundError:
        return None, []
    if not lines:
        return None, []
    return lines[0].split()[0], lines[1:]


def result_files(results, stage):
    found = []
    for pattern in stage["patterns"]:
        found += [path for path in glob.glob(os.path.join(results, pattern)) if os.path.isfile(path)]
    return sorted(set(found))


def log_files(logs, stage):
    return [os.path.join(logs, name) for name in stage.get("logs", [])]


def complete(results, logs, stage):
    needed = [os.path.join(results, name) for name in stage["required"]] + log_files(logs, stage)
    return all(os.path.isfile(path) for path in needed)


def record_key(line):
    kind, _, name = line.partition("  ")
    return name.partition("=")[0] if kind == "setting" else name


def change_summary(stored_records, records):
    old = {record_key(line): line for line in stored_records}
    new = {record_key(line): line for line in records}
    names = sorted(key for key in old.keys() | new.keys() if old.get(key) != new.get(key))
    if not names:
        return "stamp differs"
    shown = ", ".join(names[:4])
    return f"changed: {shown}" + (f" and {len(names) - 4} more" if len(names) > 4 else "")


# CHECK BEFORE ORFS
def check(arguments, settings):
    stamps = current_stamps(arguments.config, settings)
    now = time.time_ns()
    first_redo = None

    for stage, stamp, records in stamps:
        stored, stored_records = read_stamp(arguments.results, stage)
        present = result_files(arguments.results, stage)
        if first_redo is None and stored == stamp and complete(arguments.results, arguments.logs, stage):
            for path in present + log_files(arguments.logs, stage):
                os.utime(path, ns=(now, now))
            report(stage, "kept")
            continue

        if first_redo is None:
            first_redo = stage["name"]
            if stored is None:
                reason = "no stamp"
            elif stored != stamp:
                reason = change_summary(stored_records, records)
            else:
                reason = "results incomplete"
        else:
            reason = f"after {first_redo}"

        for path in present:
            os.remove(path)
        if os.path.exists(stamp_path(arguments.results, stage)):
            os.remove(stamp_path(arguments.results, stage))
        report(stage, f"redo ({reason})" if present else "new")


# STAMPS AFTER ORFS
def write(arguments, settings):
    stamps = current_stamps(arguments.config, settings)
    finished = True

    for stage, stamp, records in stamps:
        path = stamp_path(arguments.results, stage)
        finished = finished and complete(arguments.results, arguments.logs, stage)
        if not finished:
            if os.path.exists(path):
                os.remove(path)
            continue
        stored, _ = read_stamp(arguments.results, stage)
        if stored == stamp:
            continue
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as output:
            output.write("\n".join([f"{stamp}  {stage['name']}"] + records) + "\n")
        report(stage, "adopted" if arguments.command == "adopt" else "stamped")


def report(stage, state):
    print(f"flow stamps: {stage['name']:<9} {state}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["check", "write", "adopt"])
    parser.add_argument("--config", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE")
    arguments = parser.parse_args()

    settings = dict(setting.partition("=")[::2] for setting in arguments.setting)
    needed = [name for stage in STAGES for name in stage["settings"]]
    missing = [name for name in needed if name not in settings]
    if missing:
        parser.error(f"settings not given: {' '.join(missing)}")

    try:
        if arguments.command == "check":
            check(arguments, settings)
        else:
            write(arguments, settings)
    except (StampError, OSError) as error:
        print(f"flow stamps: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
