#!/usr/bin/env python3
# ============================================================================
# handoff.py : collects a level's hand-off views and manifest
# ============================================================================

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib

CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def stage_commit(build, stage):
    path = os.path.join(build, f"{stage}.commit")
    if not os.path.isfile(path):
        return "not recorded"
    with open(path) as handle:
        return handle.read().strip() or "not recorded"


def head_commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


# Sign-off extracts its own parasitics from the database, one file a corner.
# A sign-off folder serves only if its run read this very DEF.
def signoff_spefs(folders, def_path):
    wanted = sha256(def_path)
    for folder in folders:
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            continue
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
        read = [digest for name, digest in inputs.items() if name.endswith("/final.def")]
        spefs = {kit: os.path.join(folder, "parasitics", f"{kit}.spef") for kit, _ in CORNERS}
        if read == [wanted] and all(os.path.isfile(path) for path in spefs.values()):
            return folder, spefs
    return None, None


# ============================================================================
# Collection
# ============================================================================

class Handoff:
    def __init__(self, out):
        self.out = out
        self.rows = []
        self.missing = []

    def add(self, source, name, kind, run, commit, corner="", mode=""):
        if not os.path.isfile(source):
            self.missing.append(source)
            return
        target = os.path.join(self.out, name)
        shutil.copyfile(source, target)
        self.rows.append((name, kind, corner, mode, run, commit, sha256(target)[:16]))

    def join(self, sources, name, kind, run, commit):
        for source in sources:
            if not os.path.isfile(source):
                self.missing.append(source)
                return
        target = os.path.join(self.out, name)
        with open(target, "wb") as joined:
            for source in sources:
                with open(source, "rb") as handle:
                    shutil.copyfileobj(handle, joined)
                joined.write(b"\n")
        self.rows.append((name, kind, "", "", run, commit, sha256(target)[:16]))


def main():
    parser = argparse.ArgumentParser(description="Collects a level's hand-off views.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off folders that may hold the parasitics")
    parser.add_argument("--spef-ready", action="store_true",
                        help="only say whether one of the sign-off folders holds this DEF's parasitics")
    parser.add_argument("--out")
    parser.add_argument("--config", help="the level's sign-off configuration")
    parser.add_argument("--sdc", help="the level's SDC as the configuration names it")
    parser.add_argument("--mode-sdc-dir", help="folder of the SDC written for each mode")
    parser.add_argument("--run", default="", help="name of the run that built the level")
    parser.add_argument("--view-modes", nargs="*", default=[], help="modes besides func with their own views")
    parser.add_argument("--engine-build", help="the engine's build folder, for the top's flat netlist")
    parser.add_argument("--engine-signoff", nargs="*", default=[], help="sign-off folders of the engine")
    parser.add_argument("--engine-run", default="")
    args = parser.parse_args()

    level, build = args.level, args.build
    if args.spef_ready:
        source, _ = signoff_spefs(args.signoff, os.path.join(build, "final.def"))
        print(f"handoff {level}: parasitics " + (f"from {source}" if source else "not extracted by sign-off yet"))
        return 0 if source else 1
    for option in ("out", "config", "sdc", "mode_sdc_dir"):
        if getattr(args, option) is None:
            parser.error(f"--{option.replace('_', '-')} is needed")
    run = args.run or "not named"
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        os.remove(os.path.join(args.out, name))
    handoff = Handoff(args.out)

    # Layout and abstract
    handoff.add(os.path.join(build, f"{level}.gds"), f"{level}.gds", "GDS", run, stage_commit(build, "gds"))
    handoff.add(os.path.join(build, "views", f"{level}.lef"), f"{level}.lef", "LEF", run,
                stage_commit(build, "views_slow"))

    # Timing views by mode and corner
    for kit, corner in CORNERS:
        handoff.add(os.path.join(build, "views", f"{level}_{corner}.lib"), f"{level}_{kit}.lib", "Liberty",
                    run, stage_commit(build, f"views_{corner}"), kit, "func")
        for mode in args.view_modes:
            handoff.add(os.path.join(build, "views", f"{level}_{mode}_{corner}.lib"), f"{level}_{mode}_{kit}.lib",
                        "Liberty", run, stage_commit(build, f"views_{mode}_{corner}"), kit, mode)

    # Netlists
    handoff.add(os.path.join(build, "final.v"), f"{level}.v", "netlist", run, stage_commit(build, "final"))
    if args.engine_build:
        engine_run = args.engine_run or "not named"
        handoff.join([os.path.join(args.engine_build, "final.v"), os.path.join(build, "final.v")],
                     f"{level}_flat.v", "flat netlist", f"{run}, engine {engine_run}",
                     f"{stage_commit(build, 'final')}, engine {stage_commit(args.engine_build, 'final')}")

    # Parasitics by corner, as sign-off extracted them
    levels = [(level, build, args.signoff, run)]
    if args.engine_build:
        levels.append(("kbd_engine", args.engine_build, args.engine_signoff, args.engine_run or "not named"))
    for name, folder, signoff_folders, name_run in levels:
        source, spefs = signoff_spefs(signoff_folders, os.path.join(folder, "final.def"))
        if source is None:
            handoff.missing.append(f"parasitics of {name}: no sign-off folder among {' '.join(signoff_folders)} "
                                   f"read {folder}/final.def")
            continue
        commit = f"{stage_commit(folder, 'final')}, extracted by sign-off in {source}"
        for kit, _ in CORNERS:
            handoff.add(spefs[kit], f"{name}_{kit}.spef", "SPEF", name_run, commit, kit)

    # Constraints of each sign-off mode
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    modes = config.get("mode", [])
    if not modes:
        handoff.missing.append(f"{args.config} names no mode")
    for mode in modes:
        if mode.get("sdc") != [args.sdc]:
            handoff.missing.append(f"mode {mode['name']} reads {mode.get('sdc')}, not {args.sdc}")
            continue
        handoff.add(os.path.join(args.mode_sdc_dir, f"{level}.{mode['name']}.sdc"), f"{level}.{mode['name']}.sdc",
                    "SDC", run, stage_commit(build, f"sdc_{mode['name']}"), "", mode["name"])

    # Manifest
    rows = [("file", "kind", "corner", "mode", "run", "commit", "sha256")] + handoff.rows
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as manifest:
        manifest.write(f"Generated by scripts/handoff.py (make handoff LEVEL={level}); do not edit.\n")
        manifest.write(f"Level {level}, build {build}, collected at commit {head_commit()}.\n")
        manifest.write("Commits are those of the stages that wrote each file.\n\n")
        for row in rows:
            manifest.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")

    for row in handoff.rows:
        print(f"{row[0]:<28} {row[1]:<13} {row[2]:<3} {row[3]:<6} {row[5]}")
    for item in handoff.missing:
        print(f"FAIL missing {item}")
    print(f"handoff {level}: " + ("FAIL" if handoff.missing else f"PASS, {len(handoff.rows)} files in {args.out}"))
    return 1 if handoff.missing else 0


if __name__ == "__main__":
    sys.exit(main())
