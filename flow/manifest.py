#!/usr/bin/env python3
"""Manifest of the hand-off: every file with its size, checksum, source and date."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

# Sign-off inputs that the hand-off is made from. A file of these that
# changed after the run means that the hand-off would not be what was judged.
CHECKED_PREFIXES = ("build/", "constraints/", "rtl/")


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def date(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def commit(root):
    def git(*words):
        run = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True)
        if run.returncode != 0:
            raise ManifestError(f"git {' '.join(words)} failed: {run.stderr.strip()}")
        return run.stdout.strip()
    head = git("rev-parse", "HEAD")
    return head + ("+modified" if git("status", "--porcelain") else "")


def read_sources(path):
    sources = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            raise ManifestError(f"{path}:{number}: cannot read '{line}'")
        name, source, stage = fields
        if name in sources:
            raise ManifestError(f"{path}:{number}: {name} listed twice")
        sources[name] = (source, stage)
    return sources


def signoff_runs(pairs, root, build):
    """Verdict of each sign-off run, and the inputs that changed since it ran."""
    runs = []
    changed = []
    for pair in pairs:
        level, separator, folder = pair.partition("=")
        if not separator:
            raise ManifestError(f"--signoff wants LEVEL=FOLDER, not {pair}")
        report_path = Path(folder) / "report.json"
        try:
            report = json.loads(report_path.read_text())
            verdict = report["verdict"]
            inputs = report["inputs"]
        except (OSError, ValueError, KeyError) as error:
            raise ManifestError(f"cannot read the verdict and inputs of {report_path}: {error}") from None
        # the configuration's name tells the ECO top from the frozen one, whose
        # runs both serve as flu_top; the folder may be a link to the run
        described = report.get("name", level) + (", release bars" if report.get("release") else "")
        runs.append((level, f"{verdict} ({described})", os.path.realpath(folder), date(report_path)))
        for name, recorded in inputs.items():
            if not name.startswith(CHECKED_PREFIXES):
                continue
            path = Path(build) / name[len("build/"):] if name.startswith("build/") else Path(root) / name
            if not path.exists():
                changed.append(f"{name}, an input of the {level} sign-off run, is missing")
            elif sha256(path) != recorded:
                changed.append(f"{name} changed after the {level} sign-off run")
    return runs, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", help="the hand-off folder")
    parser.add_argument("--sources", help="file, source and stage of each hand-off file, tab separated")
    parser.add_argument("--root", required=True, help="the repository")
    parser.add_argument("--build", required=True, help="the build folder that the sign-off runs call build/")
    parser.add_argument("--signoff", nargs="+", required=True, help="LEVEL=FOLDER of each sign-off run")
    parser.add_argument("--out")
    parser.add_argument("--inputs-only", action="store_true",
                        help="only hold the sign-off runs' inputs to the files that the hand-off reads")
    args = parser.parse_args()
    if not args.inputs_only and not (args.handoff and args.sources and args.out):
        parser.error("--handoff, --sources and --out are needed unless --inputs-only is given")

    if args.inputs_only:
        try:
            runs, changed = signoff_runs(args.signoff, args.root, args.build)
        except ManifestError as error:
            print(f"MANIFEST FAIL: {error}")
            sys.exit(1)
        for error in changed:
            print(f"FAIL {error}")
        if changed:
            print(f"MANIFEST FAIL: the sign-off runs are not of these files ({len(changed)} changed)")
            sys.exit(1)
        print("sign-off runs: " + ", ".join(f"{level} {verdict}" for level, verdict, *rest in runs))
        return

    try:
        sources = read_sources(args.sources)
        handoff = Path(args.handoff)
        out = Path(args.out).resolve()
        present = sorted(str(path.relative_to(handoff)) for path in handoff.rglob("*")
                         if path.is_file() and path.resolve() != out)
        errors = [f"{name} is in the hand-off but not in {args.sources}" for name in present if name not in sources]
        errors += [f"{name} is listed but missing from the hand-off" for name in sources if name not in present]
        rows = []
        for name in present:
            if name not in sources:
                continue
            source, stage = sources[name]
            if not Path(source).exists():
                errors.append(f"the source {source} of {name} is missing")
                continue
            path = handoff / name
            rows.append([name, str(path.stat().st_size), sha256(path), date(source), stage, source])
        runs, changed = signoff_runs(args.signoff, args.root, args.build)
        errors += changed
        if errors:
            for error in errors:
                print(f"FAIL {error}")
            raise ManifestError(f"{len(errors)} fault{'' if len(errors) == 1 else 's'}")
        revision = commit(args.root)
    except (ManifestError, OSError) as error:
        print(f"MANIFEST FAIL: {error}")
        sys.exit(1)

    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = ["Doily-FLU hand-off manifest",
             f"written by flow/manifest.py on {now} at commit {revision}",
             ""]
    for level, verdict, folder, when in runs:
        lines.append(f"sign-off run of {level}: {verdict}, {folder}, {when}")
    lines.append("")
    header = ["File", "Bytes", "SHA-256", "Source date", "Stage", "Source"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, commit {revision}")


if __name__ == "__main__":
    main()
