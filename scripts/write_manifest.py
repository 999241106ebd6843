#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--signoff-run", default="", help="name of the sign-off run of this layout")
    parser.add_argument("--signoff-report", help="report.json of that run, read if present")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the views come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Name the commit, marked dirty when the tree has changes
    try:
        commit = git("rev-parse", "HEAD").strip()
        if git("status", "--porcelain").strip():
            commit += "-dirty"
    except (RuntimeError, OSError) as error:
        print(f"manifest: FAIL {error}")
        return 1

    # Take the verdict and the layout's hash from the sign-off report if there is one
    verdict = "none"
    layout = "no report"
    if args.signoff_report and os.path.exists(args.signoff_report):
        try:
            with open(args.signoff_report) as source:
                report = json.load(source)
            verdict = f"{report['verdict']} ({args.signoff_report})"
            signed = report.get("inputs", {}).get(args.def_file)
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            print(f"manifest: FAIL {args.signoff_report} gives no verdict: {error}")
            return 1
        if signed is None:
            layout = f"{args.def_file} is not among the sign-off inputs"
        elif signed == sha256_of(args.def_file):
            layout = f"{args.def_file} is the one that sign-off read"
        else:
            layout = f"{args.def_file} differs from the one that sign-off read"
            print(f"manifest: note, {layout}")
    run = args.signoff_run.strip() or "none"

    names = sorted(name for name in os.listdir(args.dir)
                   if os.path.isfile(os.path.join(args.dir, name)) and name != os.path.basename(args.out))
    if not names:
        print(f"manifest: FAIL {args.dir} holds no views")
        return 1
    with open(args.out, "w") as target:
        target.write(f"# commit\t{commit}\n")
        target.write(f"# signoff_run\t{run}\n")
        target.write(f"# signoff_verdict\t{verdict}\n")
        target.write(f"# signoff_layout\t{layout}\n")
        target.write("file\tbytes\tsha256\n")
        for name in names:
            path = os.path.join(args.dir, name)
            size = os.path.getsize(path)
            if size == 0:
                print(f"manifest: FAIL {name} is empty")
                return 1
            target.write(f"{name}\t{size}\t{sha256_of(path)}\n")
            print(f"manifest: {name} {size} bytes")
    print(f"manifest: wrote {args.out}, commit {commit}, sign-off run {run}, verdict {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
