import argparse
import hashlib
import os
import pathlib
import shlex
import sys

import yaml

STAGES = {"1": "synth", "2": "floorplan", "3": "place"}

# Hooks and scripts that only one step reads. Elsewhere in their stage they are left out.
STEP_VARIABLES = {
    "1_synth": {"PRE_SYNTH_TCL", "POST_SYNTH_TCL"},
    "2_1_floorplan": {"PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL"},
    "2_2_floorplan_macro": {"PRE_MACRO_PLACE_TCL", "POST_MACRO_PLACE_TCL", "MACRO_PLACEMENT_TCL", "MACRO_PLACEMENT"},
    "2_3_floorplan_tapcell": {"PRE_TAPCELL_TCL", "POST_TAPCELL_TCL", "TAPCELL_TCL"},
    "2_4_floorplan_pdn": {"PRE_PDN_TCL", "POST_PDN_TCL", "PDN_TCL"},
    "3_1_place_gp_skip_io": {"PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL"},
    "3_2_place_iop": {"PRE_IO_PLACEMENT_TCL", "POST_IO_PLACEMENT_TCL"},
    "3_3_place_gp": {"PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL"},
}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_variables(path):
    variables = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.startswith("export ") or "=" not in line:
            continue
        name, _, value = line[len("export "):].partition("=")
        words = shlex.split(value) if value else []
        variables[name] = " ".join(words)
    return variables


def main():
    parser = argparse.ArgumentParser(description="Write the digest of one flow step's inputs, and touch the file only when it changes.")
    parser.add_argument("--variables", required=True, help="vars.sh written by the flow's 'make vars'")
    parser.add_argument("--step", required=True, help="the flow's step name, such as 2_1_floorplan")
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="*", help="databases, scripts and other files the step reads")
    arguments = parser.parse_args()

    flow_home = pathlib.Path(os.environ["FLOW_HOME"])
    known = yaml.safe_load((flow_home / "scripts" / "variables.yaml").read_text())
    variables = read_variables(arguments.variables)
    stage = STAGES.get(arguments.step[0], "none")
    owned = {name: step for step, names in STEP_VARIABLES.items() for name in names}

    # Run folders and the thread count change no result. The configuration file counts through
    # the variables it sets, and the flow's own lists of its outputs count through the step before.
    ignored = {"WORK_HOME", "LOG_DIR", "OBJECTS_DIR", "REPORTS_DIR", "RESULTS_DIR", "NUM_CORES",
               "OPENROAD_ARGS", "OPENROAD_CMD", "OPENROAD_NO_EXIT_CMD", "OPENROAD_GUI_CMD",
               "DESIGN_CONFIG", "DESIGN_DIR", "RESULTS_V", "YOSYS_DEPENDENCIES"}
    work_home = variables.get("WORK_HOME", "//")
    lines = []
    for name in sorted(variables):
        stages = (known.get(name) or {}).get("stages") or ["All stages"]
        if name in ignored or (stage not in stages and "All stages" not in stages):
            continue
        if owned.get(name, arguments.step) != arguments.step:
            continue
        value = variables[name].replace("${FLOW_HOME}", str(flow_home))
        lines.append(f"variable {name}={value}")
        for word in value.split():
            path = pathlib.Path(word) if word.startswith("/") else flow_home / word
            if "/" in word and not word.startswith(work_home) and path.is_file():
                lines.append(f"file {word} {file_digest(path)}")

    for name in arguments.files:
        if not os.path.isfile(name):
            sys.exit(f"stage_digest: missing input {name}")
        lines.append(f"input {name} {file_digest(name)}")

    text = "\n".join(lines) + "\n"
    output = pathlib.Path(arguments.output)
    if output.is_file() and output.read_text() == text:
        return
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


main()
