#!/usr/bin/env python3
"""README.txt of one hand-off folder: where its views come from and what each file holds."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap

REVISIONS = {
    "sch_slice": "sch_slice, base revision",
    "sch_slice-eco": "sch_slice, credit-cap revision",
    "lucuma_sch": "lucuma_sch, base revision",
    "lucuma_sch-eco": "lucuma_sch, credit-cap revision",
}
LIBRARY_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path, repository):
    path = os.path.abspath(path)
    if path.startswith(repository + os.sep):
        return os.path.relpath(path, repository)
    return path


def fill(text):
    return textwrap.fill(text, 78)


def commit(repository):
    def git(*words):
        return subprocess.run(["git", "-C", repository, *words], capture_output=True, text=True)

    head = git("rev-parse", "HEAD")
    if head.returncode != 0:
        return "an unknown commit (no git work tree)"
    changed = git("status", "--porcelain").stdout.strip()
    text = "commit " + head.stdout.strip()
    if changed:
        text += ", with uncommitted changes in the work tree"
    return text


def conditions(library):
    found = {}
    with open(library) as text:
        for line in text:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2:
                break
    if len(found) != 2:
        sys.exit(f"handoff_readme: no nominal voltage and temperature in {library}")
    return f"{found['voltage']:g} V, {found['temperature']:g} C"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, choices=sorted(REVISIONS))
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--repository", required=True)
    parser.add_argument("--slice-views")
    options = parser.parse_args()
    repository = os.path.abspath(options.repository)
    level = options.level

    files = [(f"{level}.gds", "layout, stream of 6_final.gds"),
             (f"{level}.lef", "abstract, each layer that the block uses blocked across its extent"),
             (f"{level}.v", "final netlist without physical-only cells, 6_final.v")]
    for corner, name in LIBRARY_CORNERS.items():
        library = os.path.join(options.views, f"{level}_{corner}.lib")
        files.append((f"{level}_{corner}.lib", f"timing model at {name}, {conditions(library)}"))
    for corner, name in LIBRARY_CORNERS.items():
        files.append((f"{level}_{corner}.spef", f"parasitics for {name}, the one extraction of 6_final.spef"))
    files.append((f"{level}_func.sdc", "constraints of the functional mode"))
    files.append((f"{level}_shift.sdc", "constraints of the scan shift mode"))
    for name, _ in files:
        if not os.path.isfile(os.path.join(options.views, name)):
            sys.exit(f"handoff_readme: {name} is missing from {options.views}")

    width = max(len(name) for name, _ in files)
    table = "\n".join(f"  {name.ljust(width)}  {text}" for name, text in files)
    sources = [os.path.join(options.source, "6_final." + suffix) for suffix in ("odb", "gds", "v", "spef")]
    checksums = "\n".join(f"  {sha256(path)}  {shown(path, repository)}" for path in sources)

    with open(os.path.join(options.views, f"{level}_func.sdc")) as constraints:
        drivers = sorted(set(re.findall(r"set_driving_cell -lib_cell (\S+)", constraints.read())))

    sections = [
        f"{REVISIONS[options.config]}: views for chip integration",
        "These views were written by make handoff from the routed database",
        f"  {shown(sources[0], repository)}",
        fill(f"at {commit(repository)}."),
        "Files",
        table,
        "Timing models",
        fill("Each Liberty file was written by write_timing_model in an OpenROAD session of its own, "
             "with only that corner's libraries loaded, the routed parasitics read and the clocks "
             "propagated with zero source latency. The constraints were read without their "
             "set_driving_cell, because write_timing_model folds the clock port's driving cell into "
             "every arc, and with several corners loaded the FF model would carry the SS "
             "clock-to-output delay. The port drivers and loads are in the SDC files."),
    ]
    if level == "sch_slice":
        sections.append(fill("The SRAMs have a typical library only. The slice's constraints derate "
                             "their delays by 10 % each way at every corner, so the arcs through them "
                             "in the SS and FF models are estimates."))
    sections += [
        "Parasitics",
        fill("The ASAP7 platform has one set of OpenRCX extraction rules (rcx_patterns.rules, a single "
             "model with no process corners). The three SPEF files are therefore the same extraction, "
             "6_final.spef, which the flow's final report wrote from the routed database. Only the "
             "cell libraries differ between the corners."),
        "Constraints",
        fill("Each mode's SDC was written by write_sdc after the level's constraints were read on the "
             "routed database with its clock tree marked as built and its clocks propagated. The port "
             "budgets are numbers, referred to the clock pin of the register nearest the mean clock "
             f"arrival (-reference_pin), a pin of {level}.v. Times are in ps and capacitances in fF, "
             "the units of the ASAP7 libraries, and the files carry no set_units."
             + (f" The port drivers are {', '.join(drivers)}, whose library must be loaded with them."
                if drivers else "")),
    ]
    if level == "lucuma_sch":
        slice_folder = "sch_slice-eco" if options.config.endswith("-eco") else "sch_slice"
        sections += [
            "Slices",
            fill(f"The six slices are instances of sch_slice. Their layout is merged into {level}.gds, "
                 f"and their own netlist, LEF, Liberty and SPEF are in the {slice_folder} folder beside "
                 "this one. The top's timing models were written with the slice views in "
                 f"{shown(options.slice_views, repository)}."),
        ]
    sections += ["Sources", checksums]
    readme = "\n\n".join(sections) + "\n"
    with open(os.path.join(options.views, "README.txt"), "w") as output:
        output.write(readme)


if __name__ == "__main__":
    main()
