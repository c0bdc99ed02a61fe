#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

KINDS = ((".gds", "GDS"), (".lef", "LEF"), (".lib", "Liberty"), (".spef", "SPEF"),
         (".sdc", "SDC"), (".v", "netlist"))


def fail(message):
    print(f"handoff_manifest: {message}", file=sys.stderr)
    print("HANDOFF FAIL", file=sys.stderr)
    sys.exit(2)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def kind_of(name):
    for suffix, kind in KINDS:
        if name.endswith(suffix):
            return kind
    return "other"


# SIGN-OFF INPUTS
# A sign-off report lists the hash of every input it judged, by its path in the project.
def judged_inputs(reports):
    judged = {}
    folders = {}
    for report in reports:
        try:
            data = json.load(open(report))
        except (OSError, ValueError) as error:
            fail(f"cannot read {report}: {error}")
        folder = os.path.dirname(os.path.realpath(report))
        run = os.path.basename(folder)
        folders[folder] = run
        for path, digest in data.get("inputs", {}).items():
            judged.setdefault(path, []).append((run, digest))
    return judged, folders


def project_path(source, build, project):
    real = os.path.realpath(source)
    for root, prefix in ((os.path.realpath(build), "build"), (os.path.realpath(project), "")):
        if real.startswith(root + os.sep):
            rest = os.path.relpath(real, root)
            return os.path.join(prefix, rest) if prefix else rest
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder that holds the views")
    parser.add_argument("--build", default="build", help="build folder that the sources come from")
    parser.add_argument("--project", default=".", help="project folder, for sources outside the build")
    parser.add_argument("--report", action="append", default=[], help="sign-off report.json to compare with")
    parser.add_argument("-o", "--output", required=True, help="manifest to write")
    parser.add_argument("views", nargs="+", metavar="VIEW=SOURCE",
                        help="file under --dir and the file it was made from")
    args = parser.parse_args()

    judged, folders = judged_inputs(args.report)
    rows = []
    faults = []
    for item in args.views:
        if "=" not in item:
            fail(f"'{item}' is not VIEW=SOURCE")
        view, source = item.split("=", 1)
        path = os.path.join(args.dir, view)
        if not os.path.isfile(path):
            faults.append(f"{view} is missing")
            continue
        if not os.path.isfile(source):
            faults.append(f"source {source} of {view} is missing")
            continue
        size = os.path.getsize(path)
        digest = sha256(path)
        source_digest = sha256(source)
        made = "copy" if digest == source_digest else "made from the source"
        key = project_path(source, args.build, args.project)
        status = "not an input of the reports"
        for folder, run in folders.items():
            if os.path.realpath(source).startswith(folder + os.sep):
                status = f"written by {run}"
        if key in judged:
            same = [run for run, recorded in judged[key] if recorded == source_digest]
            others = [run for run, recorded in judged[key] if recorded != source_digest]
            if others:
                status = f"source differs from the input of {', '.join(others)}"
                faults.append(f"{view}: {status}")
            else:
                status = f"source is the input of {', '.join(same)}"
        if size == 0:
            faults.append(f"{view} is empty")
        rows.append((view, kind_of(view), size, digest, os.path.abspath(source), made, status))

    with open(args.output, "w") as manifest:
        manifest.write("view\tkind\tbytes\tsha256\tsource\tmade\tsign-off\n")
        for row in rows:
            manifest.write("\t".join(str(value) for value in row) + "\n")

    # The kit's extraction rules hold one process corner, so a run's SPEF of every corner can be
    # one file, which is worth a line.
    by_digest = {}
    for row in rows:
        by_digest.setdefault(row[3], []).append(row[0])
    for views in by_digest.values():
        if len(views) > 1:
            print(f"handoff_manifest: note: {', '.join(views)} are the same file")

    for message in faults:
        print(f"handoff_manifest: {message}", file=sys.stderr)
    total = sum(row[2] for row in rows)
    print(f"HANDOFF {'FAIL' if faults else 'PASS'}: {len(rows)} views, {total / 1e6:.1f} MB, manifest {args.output}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
