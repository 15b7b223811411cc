#!/usr/bin/env python3
# ==========================================================================
# handoff_manifest.py
# Hand-off file collection, checks and manifest
# ==========================================================================

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys


def usable(path):
    return os.path.isfile(path) and os.path.getsize(path) > 0


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                            text=True)
    if head.returncode or status.returncode:
        return None, None
    changed = [line[3:] for line in status.stdout.splitlines() if line.strip()]
    return head.stdout.strip(), changed


def signoff_verdict(level, report, gds):
    """Verdict of a level's whole sign-off run, which must be on the present
    GDS and must have passed."""
    if not usable(report):
        return None, f"{level}: no sign-off report at {report}"
    if not usable(gds):
        return None, f"{level}: no GDS at {gds}"
    try:
        data = json.load(open(report))
    except json.JSONDecodeError as error:
        return None, f"{level}: {report} cannot be read ({error})"
    verdict = str(data.get("verdict", "?"))
    words = verdict.replace(":", " ").split()
    if data.get("early"):
        return verdict, f"{level}: {report} is from an early run"
    if os.path.getmtime(report) < os.path.getmtime(gds):
        return verdict, f"{level}: {report} is older than {gds}"
    if words[:1] != ["PASS"] and words[:2] != ["SIGNOFF", "PASS"]:
        return verdict, f"{level}: sign-off verdict is {verdict}"
    return verdict, None


def main():
    parser = argparse.ArgumentParser(description="Copies the hand-off files, checks them and writes MANIFEST.")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--file", action="append", default=[], metavar="NAME=SOURCE",
                        help="copy SOURCE to NAME under the folder")
    parser.add_argument("--made", action="append", default=[], metavar="NAME",
                        help="file already written under the folder by the build")
    parser.add_argument("--signoff", action="append", nargs=3, default=[], metavar=("LEVEL", "REPORT", "GDS"),
                        help="whole sign-off run of a level and the GDS that it judged")
    args = parser.parse_args()

    manifest = os.path.join(args.out, "MANIFEST")
    if os.path.isfile(manifest):
        os.remove(manifest)

    faults = []
    copies = []
    for pair in args.file:
        name, source = pair.split("=", 1)
        if not usable(source):
            faults.append(f"{name}: {source} is missing or empty")
        copies.append((name, source))
    verdicts = []
    for level, report, gds in args.signoff:
        verdict, fault = signoff_verdict(level, report, gds)
        verdicts.append((level, verdict, report))
        if fault:
            faults.append(fault)
    head, changed = commit()
    if head is None:
        faults.append("the commit could not be read from git")

    if not faults:
        for name, source in copies:
            target = os.path.join(args.out, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)

    # Every file in the folder is listed, and every listed file is there
    listed = {name for name, _ in copies} | set(args.made)
    for name in sorted(set(args.made) if faults else listed):
        if not usable(os.path.join(args.out, name)):
            faults.append(f"{name}: missing or empty in {args.out}")
    present = set()
    for folder, _, files in os.walk(args.out):
        for file in files:
            present.add(os.path.relpath(os.path.join(folder, file), args.out))
    strays = sorted(present - listed - {"MANIFEST"})
    if strays:
        faults.append(f"{len(strays)} files in {args.out} are not listed, such as {strays[0]}")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL handoff: {len(faults)} faults, no MANIFEST written")
        return 1

    sources = dict(copies)
    state = "clean" if not changed else f"modified ({len(changed)} tracked files: {', '.join(changed[:5])}" \
                                          f"{', ...' if len(changed) > 5 else ''})"
    lines = ["Urial-EQ hand-off", ""]
    lines.append(f"{'commit':<10} {head}")
    lines.append(f"{'tree':<10} {state}")
    lines.append(f"{'written':<10} {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M UTC}")
    for level, verdict, report in verdicts:
        lines.append(f"{'sign-off':<10} {level:<11} {verdict:<8} {report}")
    lines += ["", f"{'MD5':<32}  {'Bytes':>11}  {'File':<40} Source"]
    for name in sorted(listed):
        path = os.path.join(args.out, name)
        lines.append(f"{md5(path)}  {os.path.getsize(path):>11}  {name:<40} {sources.get(name, 'written here')}")
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PASS handoff: {len(listed)} files, commit {head[:12]}, tree {'clean' if not changed else 'modified'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
