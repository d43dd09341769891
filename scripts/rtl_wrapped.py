import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

import check_log
import kit_cells

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
WRAPPERS = f"{ROOT}/flow/asap7/wrappers.v"
WRAPPED_RTL = ["rtl/tisc_sync.sv", "rtl/tisc_reset_sync.sv", "rtl/tisc_clock_gate.sv"]
TOOL_SECONDS = 600
LAYOUT_SECONDS = 3600

# Each wrapped module alone is compared with its RTL, and the two synchronizers side by side with
# both the RTL and the wrappers' cells.
CASES = [
    ("rtl_check_reset_sync", "rtl"),
    ("rtl_check_sync", "rtl"),
    ("rtl_check_clock_gate", "rtl"),
    ("rtl_check_side_by_side", "rtl"),
    ("rtl_check_side_by_side", "wrapped"),
]
CASE_FILES = {
    "rtl_check_side_by_side": ["rtl_check_reset_sync", "rtl_check_sync", "rtl_check_side_by_side"],
}

check = check_log.Check("rtl_wrapped")
fail = check.fail
note = check.note
finish = check.finish
run = check.run

# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("what", choices=["layout", "cases"],
                    help="the final ASAP7 layout against the RTL with the wrappers' cells, or the small cases")
parser.add_argument("work", help="folder for the configurations and sign-off's output")
parser.add_argument("--rtl", help="a folder to take the RTL files from in place of rtl/ (layout only)")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args(sys.argv[1:])

os.makedirs(arguments.work, exist_ok=True)
work = os.path.abspath(arguments.work)


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return str(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{json.dumps(key)} = {toml_value(item)}" for key, item in value.items()) + " }"
    raise ValueError(f"no TOML form for {value!r}")


def write_config(path, top_keys, files, inserted=()):
    lines = [f"{key} = {toml_value(value)}" for key, value in top_keys.items()]
    lines += ["", "[files]"] + [f"{key} = {toml_value(value)}" for key, value in files.items()]
    for entry in inserted:
        lines += ["", "[[inserted]]"] + [f"{key} = {toml_value(value)}" for key, value in entry.items()]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def wrapped_files(files, models):
    """The design's files with the three wrapped modules taken from the ASAP7 wrappers and cell models."""
    with open(WRAPPERS) as file:
        defined = sorted(re.findall(r"^module\s+(\w+)", file.read(), re.M))
    replaced = sorted(os.path.basename(path)[:-3] for path in WRAPPED_RTL)
    if defined != replaced:
        fail(f"{WRAPPERS} defines {', '.join(defined)}, where {', '.join(replaced)} were expected")
        return None
    missing = [path for path in WRAPPED_RTL if path not in files]
    if missing:
        fail(f"the design's files do not hold {missing[0]}")
        return None
    kept = [path if os.path.isabs(path) else f"{ROOT}/{path}" for path in files if path not in WRAPPED_RTL]
    return [WRAPPERS, models, kit_cells.CLOCK_GATES] + kept


def signoff_rtl(config, out, seconds):
    """Runs sign-off's rtl check alone. Returns its status and item lines, or None if it could not run."""
    command = ["signoff", "run", config, "--only", "rtl", "-j", str(arguments.threads), "--out", out]
    with open(f"{out}.log", "w") as log:
        try:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            fail(f"signoff did not end within {seconds} s, see {out}.log")
            return None
        except FileNotFoundError:
            fail("there is no signoff")
            return None
    if done.returncode not in (0, 1):
        fail(f"signoff exited with {done.returncode}, see {out}.log")
        return None
    try:
        with open(f"{out}/report.json") as file:
            result = json.load(file)["checks"]["rtl"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no rtl result in {out}/report.json: {error}")
        return None
    items = [f"{item['status']} {item['name']}: {item['text']}" for item in result.get("items", [])]
    if result["status"] not in ("pass", "fail") or not items:
        fail(f"the rtl check in {out}/report.json ended as {result['status']} with {len(items)} items")
        return None
    return result["status"], items


def synthesize(case, folder):
    """Maps a case through the ASAP7 wrappers as the flow does, and writes its floorplan database."""
    libraries = {os.path.basename(path): path for pattern in kit_cells.LIBERTY["asap7"] for path in glob.glob(pattern)}
    sequential = [libraries[name] for name in sorted(libraries) if "_SEQ_" in name and "SLVT" not in name]
    logic = [libraries[name] for name in sorted(libraries) if "_SEQ_" not in name]
    if len(sequential) != 2 or len(logic) != 12:
        fail(f"found {len(sequential)} sequential and {len(logic)} logic Liberty files of ASAP7, for 2 and 12")
        return False
    flop_library = next(path for path in sequential if "_RVT_" in path)
    barred = "-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7*"
    script = [
        f"read_verilog -sv {WRAPPERS}",
        *[f"read_verilog -sv {ROOT}/tests/cases/{name}.sv" for name in CASE_FILES.get(case, [case])],
        *[f"read_liberty -lib {path}" for path in sequential],
        f"hierarchy -top {case}",
        f"synth -top {case}",
        "splitnets",
        "rename -wire t:*DFF*",
        f"dfflibmap -liberty {flop_library} -dont_use DFFHQx4_ASAP7*",
        "abc " + " ".join(f"-liberty {path}" for path in logic) + f" {barred}",
        "opt_clean",
        "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L",
        f"write_verilog -noattr {folder}/netlist.v",
    ]
    with open(f"{folder}/synth.ys", "w") as file:
        file.write("\n".join(script) + "\n")
    if not run(["yosys", "-q", "-s", f"{folder}/synth.ys"], f"{folder}/synth.log", TOOL_SECONDS, f"yosys on {case}"):
        return False

    lefs = [f"{FLOW_HOME}/platforms/asap7/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    floorplan = [f"read_lef {path}" for path in lefs] + [
        f"read_verilog {folder}/netlist.v",
        f"link_design {case}",
        'initialize_floorplan -die_area "0 0 20 20" -core_area "1 1 19 19" -site asap7sc7p5t',
        f"write_db {folder}/case.odb",
    ]
    with open(f"{folder}/floorplan.tcl", "w") as file:
        file.write("\n".join(floorplan) + "\n")
    return run(["openroad", "-no_init", "-exit", f"{folder}/floorplan.tcl"], f"{folder}/floorplan.log",
               TOOL_SECONDS, f"openroad on {case}")


models = f"{work}/cell_models.v"
trouble = kit_cells.write_models("asap7", models)
if trouble:
    fail(trouble)
    finish()

# FINAL LAYOUT
# The stand-in for sign-off's rtl check on ASAP7: the same check with the wrappers' cells in the
# reference, on the files and scan settings of the level's own configuration.
if arguments.what == "layout":
    with open(f"{ROOT}/signoff/tisc_asap7.toml", "rb") as file:
        level = tomllib.load(file)
    with open(f"{ROOT}/{level['design']}") as file:
        design = json.load(file)
    files = wrapped_files(design["files"], models)
    if files is None:
        finish()
    if arguments.rtl:
        folder = os.path.abspath(arguments.rtl)
        files = [f"{folder}/{os.path.basename(path)}" if path.startswith(f"{ROOT}/rtl/") else path for path in files]
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            fail(f"there is no file {missing[0]}")
            finish()
        note(f"RTL from {folder}")
    design["files"] = files
    with open(f"{work}/design.json", "w") as file:
        json.dump(design, file, indent=2)
    limits = [path for path in level["include"] if path.endswith(".limits.toml")]
    layout_files = {key: f"{ROOT}/{path}" for key, path in level["files"].items() if key in ("synth", "odb")}
    missing = [path for path in layout_files.values() if not os.path.isfile(path)]
    if missing:
        fail(f"there is no file {missing[0]}")
        finish()
    write_config(f"{work}/tisc_asap7_wrapped.toml",
                 {"include": [f"{ROOT}/{path}" for path in limits], "name": "tisc_asap7_wrapped",
                  "design": f"{work}/design.json"},
                 layout_files, level.get("inserted", []))
    result = signoff_rtl(f"{work}/tisc_asap7_wrapped.toml", f"{work}/signoff", LAYOUT_SECONDS)
    if result:
        status, items = result
        for item in items:
            note(f"  {item}")
        if status != "pass":
            fail(f"the final netlist differs from the RTL with the wrappers' cells, see {work}/signoff")
        else:
            note(f"{os.path.basename(layout_files['odb'])} matches the RTL with the wrappers' cells")
    finish()

# SMALL CASES
verdicts = {}
synthesized = set()
for case, reference in CASES:
    folder = f"{work}/{case}"
    os.makedirs(folder, exist_ok=True)
    if case not in synthesized:
        if not synthesize(case, folder):
            continue
        synthesized.add(case)
    files = WRAPPED_RTL + [f"tests/cases/{name}.sv" for name in CASE_FILES.get(case, [case])]
    if reference == "wrapped":
        files = wrapped_files(files, models)
        if files is None:
            continue
    else:
        files = [f"{ROOT}/{path}" for path in files]
    design = {"top": case, "files": files, "inc": [],
              "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
              "reset": {"port": "rst_n", "active": "low", "sync": False}, "platform": "asap7"}
    with open(f"{folder}/design_{reference}.json", "w") as file:
        json.dump(design, file, indent=2)
    write_config(f"{folder}/{reference}.toml",
                 {"kind": "block", "kit": "asap7", "cells": 100, "name": f"{case}_{reference}",
                  "design": f"{folder}/design_{reference}.json"},
                 {"synth": f"{folder}/netlist.v", "odb": f"{folder}/case.odb"})
    result = signoff_rtl(f"{folder}/{reference}.toml", f"{folder}/signoff_{reference}", TOOL_SECONDS)
    if result:
        verdicts[case, reference] = result[0]
        for item in result[1]:
            note(f"  {case} against the {reference}: {item}")

if len(verdicts) == len(CASES):
    for case, reference in CASES[:3]:
        if verdicts[case, reference] != "pass":
            fail(f"{case}'s netlist differs from its RTL, so the wrapper differs from the RTL module")
    if verdicts["rtl_check_side_by_side", "wrapped"] != "pass":
        fail("rtl_check_side_by_side's netlist differs from its RTL with the wrappers' cells")
    if verdicts["rtl_check_side_by_side", "rtl"] != "pass":
        fail("tool: sign-off's rtl check rejects rtl_check_side_by_side against its RTL, although each "
             "synchronizer alone matches its RTL and the same netlist matches the RTL with the wrappers' cells")
    else:
        note("sign-off's rtl check now passes rtl_check_side_by_side against its RTL")
finish()
