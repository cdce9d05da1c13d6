#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

# file, stage whose key covers it, script that wrote it, source in the build
VIEWS = (
    ("{design}.gds", "final", "flow/final.tcl with flow/stream_gds.py", "results/final.gds"),
    ("{design}.lef", "final", "flow/final.tcl (write_abstract_lef)", "results/final.lef"),
    ("{design}_ss.lib", "views", "flow/timing_model.tcl, func SDC", "results/{design}_ss.lib"),
    ("{design}_tt.lib", "views", "flow/timing_model.tcl, func SDC", "results/{design}_tt.lib"),
    ("{design}_ff.lib", "views", "flow/timing_model.tcl, func SDC", "results/{design}_ff.lib"),
    ("{design}.v", "handoff", "flow/handoff.tcl (write_verilog -remove_cells)", "results/final.odb"),
    ("{design}_physical.v", "handoff", "flow/handoff.tcl (write_verilog -include_pwr_gnd)", "results/final.odb"),
    ("{design}_ss.spef", "final", "flow/final.tcl (extract_parasitics)", "results/final.spef"),
    ("{design}_tt.spef", "final", "flow/final.tcl (extract_parasitics)", "results/final.spef"),
    ("{design}_ff.spef", "final", "flow/final.tcl (extract_parasitics)", "results/final.spef"),
    ("{design}_func.sdc", "handoff", "flow/handoff.tcl, budgets from flow/handoff_sdc.tcl", "constraints/{design}_func.sdc"),
    ("{design}_shift.sdc", "handoff", "flow/handoff.tcl, budgets from flow/handoff_sdc.tcl", "constraints/{design}_shift.sdc"),
    ("{design}_capture.sdc", "handoff", "flow/handoff.tcl, budgets from flow/handoff_sdc.tcl", "constraints/{design}_capture.sdc"),
)

MANIFEST = "MANIFEST.txt"


def git(root, *words):
    result = subprocess.run(["git", *words], cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--stamps", required=True, type=Path)
    parser.add_argument("--key", action="append", default=[], help="STAGE=KEY of this checkout")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    manifest = args.handoff / MANIFEST
    manifest.unlink(missing_ok=True)

    # check every view before writing anything
    print(f"== handoff_manifest: checking {args.handoff}")
    expected = {name.format(design=args.design): rest for name, *rest in VIEWS}
    errors = []
    for name in expected:
        path = args.handoff / name
        if not path.is_file():
            errors.append(f"missing {name}")
        elif path.stat().st_size == 0:
            errors.append(f"empty {name}")
    present = {path.name for path in args.handoff.iterdir()} if args.handoff.is_dir() else set()
    for name in sorted(present - set(expected)):
        errors.append(f"unlisted {name}")
    if errors:
        for error in errors:
            print(f"HANDOFF FAIL: {error}")
        sys.exit(1)

    # the commit and the state of the checkout
    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"{len(changed)} paths changed or untracked"

    # each stage's key in the build against the key that this checkout gives
    keys = dict(item.split("=", 1) for item in args.key)
    stage_rows = []
    differing = 0
    for stage, key in keys.items():
        stamps = sorted(args.stamps.glob(f"{stage}.*"))
        built = stamps[-1].name.split(".", 1)[1] if stamps else "none"
        state = "same" if built == key else "differs"
        differing += state != "same"
        stage_rows.append(f"{stage:<14} {built:<18} {key:<18} {state}")

    file_rows = []
    for name, (stage, writer, source) in expected.items():
        path = args.handoff / name
        print(f"Hashing {name}")
        file_rows.append(f"{name:<26} {path.stat().st_size:>11} {stage:<8} {writer:<50} "
                         f"{source.format(design=args.design):<36} {digest(path)}")

    lines = [
        f"Hand-off views of {args.design}, written by scripts/handoff_manifest.py",
        "",
        f"Commit        {commit}, working tree {tree}",
        f"Stage keys    {len(keys) - differing} of {len(keys)} equal this checkout's"
        + ("" if not differing else f", {differing} differ, so those stages were not built from it"),
        "The three SPEF files are one extraction, because the kit has a single set of RC rules.",
        "",
        f"{'stage':<14} {'key in build':<18} {'key of checkout':<18} state",
        *stage_rows,
        "",
        f"{'file':<26} {'bytes':>11} {'stage':<8} {'written by':<50} {'from':<36} sha256",
        *file_rows,
    ]
    manifest.write_text("\n".join(lines) + "\n")
    print(f"Wrote {manifest}: {len(file_rows)} files, {differing} stage keys differ from this checkout")


if __name__ == "__main__":
    main()
