#!/usr/bin/env python3
"""Fails if the flow's device, package, speed grade, LPF, top, mapping, placer or floorplan differ from the plan."""
import os
import re
import shlex
import subprocess
import sys

PLAN = {
    "device": "--85k",
    "package": "CABGA756",
    "speed": "8",
    "lpf": "constraints/adapter.lpf",
    "placer": "static",
    "floorplan": "flow/floorplan.py",
    "top": "adapter_top",
    "script": "flow/synth.tcl",
}
FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--out-of-context", "--freq", "--no-tmdriv",
             "--ignore-loops", "--force", "-f"]
CLEARED = ["MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "EXPLORE", "FLOW_TOP", "SEED", "SEEDS",
           "FLOW_FLOORPLAN"]

problems = []


def check(condition, message):
    if not condition:
        problems.append(message)
    print(("ok    " if condition else "FAIL  ") + message)


def planned_commands(*arguments):
    # make -n prints the recipes without running them; staged stages carry their command after "--".
    env = {key: value for key, value in os.environ.items() if key not in CLEARED}
    result = subprocess.run(["make", "-n", "--no-print-directory", *arguments], env=env,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"make -n {' '.join(arguments)} failed:\n{result.stderr}")
    commands = []
    for line in result.stdout.replace("\\\n", " ").splitlines():
        try:
            tokens = shlex.split(line)
        except ValueError as error:
            raise SystemExit(f"unparsed recipe line ({error}): {line}")
        if "scripts/staged.py" in tokens[1:2] and "--" in tokens:
            inner = " ".join(tokens[tokens.index("--") + 1:])
            commands += [shlex.split(part) for part in inner.split("&&")]
        else:
            commands.append(tokens)
    return commands


def tool(commands, name):
    return [tokens for tokens in commands if name in tokens[:4] and "--version" not in tokens and "-V" not in tokens]


def values(tokens, option):
    return [tokens[i + 1] for i, token in enumerate(tokens[:-1]) if token == option]


def check_nextpnr(tokens, stage):
    devices = [token for token in tokens if re.fullmatch(r"--(um5g-|um-)?\d+k", token)]
    check(devices == [PLAN["device"]], f"{stage}: device {devices} is {PLAN['device']}")
    check(values(tokens, "--package") == [PLAN["package"]], f"{stage}: package {values(tokens, '--package')} is {PLAN['package']}")
    check(values(tokens, "--speed") == [PLAN["speed"]], f"{stage}: speed grade {values(tokens, '--speed')} is {PLAN['speed']}")
    check(values(tokens, "--lpf") == [PLAN["lpf"]], f"{stage}: LPF {values(tokens, '--lpf')} is {PLAN['lpf']}")
    used = [token for token in FORBIDDEN if token in tokens]
    check(not used, f"{stage}: no relaxing option ({used or 'none'})")


def main():
    check(os.path.isfile(PLAN["lpf"]), f"{PLAN['lpf']} exists")

    # SYNTHESIS
    synth = planned_commands("synth")
    yosys = [tokens for tokens in synth if "yosys" in tokens and "-c" in tokens]
    check(len(yosys) == 1, "synth: one yosys run")
    if yosys:
        check(f"FLOW_TOP={PLAN['top']}" in yosys[0], f"synth: top is {PLAN['top']}")
        check(values(yosys[0], "-c") == [PLAN["script"]], f"synth: script is {PLAN['script']}")
    with open(PLAN["script"]) as handle:
        script = [line.split() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    mapping = [line for line in script if line[0] == "synth_ecp5"]
    check(len(mapping) == 1 and "-nowidelut" in mapping[0], "synth: synth_ecp5 runs once, with -nowidelut")
    check(len(mapping) == 1 and values(mapping[0], "-top") == ["$top"], "synth: synth_ecp5 maps the chosen top")
    reading = [line for line in script if line[0] == "read_slang"]
    check(len(reading) == 1 and values(reading[0], "--top") == ["$top"], "synth: read_slang elaborates the chosen top")

    # PACKING
    pack = tool(planned_commands("synth-pack"), "nextpnr-ecp5")
    check(len(pack) == 1, "synth-pack: one nextpnr run")
    for tokens in pack:
        check("--pack-only" in tokens, "synth-pack: --pack-only")
        check_nextpnr(tokens, "synth-pack")

    # PLACE AND ROUTE
    pnr = tool(planned_commands("pnr", "SEED=3"), "nextpnr-ecp5")
    check(len(pnr) == 1, "pnr: one nextpnr run")
    for tokens in pnr:
        check_nextpnr(tokens, "pnr")
        check(values(tokens, "--placer") == [PLAN["placer"]], f"pnr: placer {values(tokens, '--placer')} is {PLAN['placer']}")
        check(values(tokens, "--pre-place") == [PLAN["floorplan"]],
              f"pnr: floorplan {values(tokens, '--pre-place')} is {PLAN['floorplan']}")
        check(values(tokens, "--seed") == ["3"], "pnr: SEED reaches --seed")
        check("--pack-only" not in tokens, "pnr: places and routes")
        check(all("explore" not in value for value in values(tokens, "--report")), "pnr: release results stay out of explore folders")

    # EXPLORATORY RUN
    explore = tool(planned_commands("pnr", "EXPLORE=1"), "nextpnr-ecp5")
    check(len(explore) == 1 and "--timing-allow-fail" in explore[0], "EXPLORE=1: --timing-allow-fail")
    check(len(explore) == 1 and all(value.split("/")[-2].endswith("-explore") for value in values(explore[0], "--report")),
          "EXPLORE=1: results go to an explore folder")

    if problems:
        print(f"check-flow: {len(problems)} settings differ from the plan")
        return 1
    print("check-flow: flow settings match the plan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
