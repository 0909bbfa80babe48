#!/usr/bin/env python3
"""Planted-fault checks: draw faults into the table, then show that the checks catch each one."""
import argparse
import csv
import fnmatch
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "note"]

# Fixed list of fault operators: name, file pattern, regex, replacement
OPERATORS = [
    ("relational-flip", "*.v", r"(?<![<>=!])(>=|<=)(?!=)", {">=": "<", "<=": ">"}),
    ("equality-flip", "*.v", r"(?<![=!<>])(==|!=)(?!=)", {"==": "!=", "!=": "=="}),
    ("plus-to-minus", "*.v", r"(?<=[\w)\]] )\+(?= [\w(])", {"+": "-"}),
    ("logic-and-to-or", "*.v", r"&&", {"&&": "||"}),
    ("constant-plus-one", "*.v", r"\b(\d+)'d(\d+)\b", None),
    ("condition-invert", "*.v", r"\bif \((.+)\)\s*(begin)?\s*$", None),
    ("lpf-site-move", "*.lpf", r'SITE "([A-Z]+)(\d+)"', None),
    ("lpf-iotype-change", "*.lpf", r"IO_TYPE=LVCMOS(33|18)", None),
    ("lpf-frequency-lower", "*.lpf", r"FREQUENCY (PORT|NET) \"[^\"]+\" ([0-9.]+) MHZ", None),
]


def apply_operator(name, text):
    """Return the mutated line, or None when the operator does not apply."""
    for op_name, _pattern, regex, mapping in OPERATORS:
        if op_name != name:
            continue
        match = None
        for candidate in re.finditer(regex, text):
            # Take a relational operator only inside parentheses, never a nonblocking assignment
            if name == "relational-flip":
                prefix = text[:candidate.start()]
                if prefix.count("(") <= prefix.count(")"):
                    continue
            match = candidate
            break
        if not match:
            return None
        start, end = match.span(0)
        if mapping is not None:
            return text[:start] + mapping[match.group(0)] + text[end:]
        if name == "constant-plus-one":
            width, value = match.group(1), int(match.group(2))
            return text[:start] + "%s'd%d" % (width, value + 1) + text[end:]
        if name == "condition-invert":
            return text[:match.start(1)] + "!(" + match.group(1) + ")" + text[match.end(1):]
        if name == "lpf-site-move":
            return text[:match.start(2)] + str(int(match.group(2)) + 1) + text[match.end(2):]
        if name == "lpf-iotype-change":
            new = "18" if match.group(1) == "33" else "33"
            return text[:match.start(1)] + new + text[match.end(1):]
        if name == "lpf-frequency-lower":
            value = float(match.group(2))
            return text[:match.start(2)] + ("%.3f" % (value * 0.8)) + text[match.end(2):]
    raise SystemExit("mutants: unknown operator %s" % name)


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        rows = [r for r in csv.DictReader((l for l in f if not l.startswith("#")), delimiter="\t")]
    for row in rows:
        if set(row.keys()) != set(FIELDS) or any(v is None for v in row.values()):
            raise SystemExit("mutants: FAILED, malformed row in %s: %r" % (TABLE, row))
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as f:
        f.write("# Planted-fault table, drawn by tools/mutants.py draw; rows are only ever added\n")
        writer = csv.DictWriter(f, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def candidate_lines(path, operator):
    with open(os.path.join(ROOT, path)) as f:
        lines = f.read().split("\n")
    out = []
    for number, text in enumerate(lines, 1):
        stripped = text.strip()
        if stripped.startswith("//") or stripped.startswith("#") or not stripped:
            continue
        if "`" in stripped or "include" in stripped:
            continue
        mutated = apply_operator(operator, text)
        if mutated is not None and mutated != text:
            out.append((number, text, mutated))
    return out


def cmd_draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = []
    for pattern in args.files:
        for dirpath, _dirs, names in os.walk(os.path.join(ROOT, os.path.dirname(pattern) or ".")):
            for name in names:
                rel = os.path.relpath(os.path.join(dirpath, name), ROOT)
                if fnmatch.fnmatch(rel, pattern):
                    files.append(rel)
    files = sorted(set(files))
    if not files:
        raise SystemExit("mutants: FAILED, no file matches %s" % args.files)
    operators = [op for op, pattern, _r, _m in OPERATORS
                 if any(fnmatch.fnmatch(os.path.basename(f), pattern) for f in files)]
    drawn = 0
    tries = 0
    while drawn < args.count and tries < 1000:
        tries += 1
        operator = rng.choice(operators)
        pattern = [p for op, p, _r, _m in OPERATORS if op == operator][0]
        choices = [f for f in files if fnmatch.fnmatch(os.path.basename(f), pattern)]
        path = rng.choice(choices)
        lines = candidate_lines(path, operator)
        if not lines:
            continue
        number, text, mutated = rng.choice(lines)
        if any(r["file"] == path and int(r["line"]) == number for r in rows):
            continue
        next_id = 1 + max([int(r["id"]) for r in rows] or [0])
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": operator,
                     "original": text.strip(), "mutated": mutated.strip(), "check": args.check,
                     "note": ""})
        drawn += 1
        print("mutants: drew %d: %s:%d %s" % (next_id, path, number, operator))
    if drawn < args.count:
        raise SystemExit("mutants: FAILED, could only draw %d of %d" % (drawn, args.count))
    write_table(rows)


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT, check=True,
                           capture_output=True, text=True).stdout.split("\n")
    for rel in files:
        if not rel or rel.startswith("build"):
            continue
        src = os.path.join(ROOT, rel)
        if not os.path.isfile(src):
            continue
        dst = os.path.join(destination, rel)
        os.makedirs(os.path.dirname(dst), exist_ok=True)
        shutil.copy2(src, dst)


def cmd_run(args):
    rows = read_table()
    if len(rows) < 3:
        raise SystemExit("mutants: FAILED, the table holds %d rows, at least 3 are required" % len(rows))
    if not any(r["file"].endswith(".lpf") or r["file"].startswith("flow/") for r in rows):
        raise SystemExit("mutants: FAILED, no row plants a fault in constraints or flow settings")
    work = os.path.join(ROOT, os.environ.get("BUILD") or "build", "mutants")
    failures = 0
    results = []
    selected = [r for r in rows if not args.only or r["id"] in args.only]
    for row in selected:
        if row["note"].startswith("equivalent"):
            # An equivalent row still needs its line; a row whose text is gone leaves the table
            with open(os.path.join(ROOT, row["file"])) as f:
                present = any(line.strip() == row["original"] for line in f.read().split("\n"))
            if not present:
                print("mutants: %s FAILED, line %s:%s is gone (%r); remove the row and draw another" % (
                    row["id"], row["file"], row["line"], row["original"]))
                failures += 1
                results.append((row["id"], "line gone"))
                continue
            print("mutants: %s listed as equivalent: %s" % (row["id"], row["note"]))
            results.append((row["id"], "equivalent"))
            continue
        path = os.path.join(ROOT, row["file"])
        with open(path) as f:
            lines = f.read().split("\n")
        number = int(row["line"])
        if number > len(lines) or lines[number - 1].strip() != row["original"]:
            # Follow a line that only moved; a line whose text is gone needs a new draw
            matches = [i + 1 for i, line in enumerate(lines) if line.strip() == row["original"]]
            if len(matches) != 1:
                print("mutants: %s FAILED, line %s:%d is gone (%r); remove the row and draw another" % (
                    row["id"], row["file"], number, row["original"]))
                failures += 1
                results.append((row["id"], "line gone"))
                continue
            print("mutants: %s line %s:%d moved to %d" % (row["id"], row["file"], number, matches[0]))
            number = matches[0]
        destination = os.path.join(work, row["id"])
        copy_tree(destination)
        target = os.path.join(destination, row["file"])
        with open(target) as f:
            mutated_lines = f.read().split("\n")
        indent = mutated_lines[number - 1][:len(mutated_lines[number - 1]) - len(mutated_lines[number - 1].lstrip())]
        mutated_lines[number - 1] = indent + row["mutated"]
        with open(target, "w") as f:
            f.write("\n".join(mutated_lines))
        print("mutants: %s planting %s at %s:%d, running '%s'" % (
            row["id"], row["operator"], row["file"], number, row["check"]), flush=True)
        start = time.time()
        # Drop the make variables of a calling make, whose BUILD would override the copy's own
        env = {k: v for k, v in os.environ.items()
               if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
        env["BUILD"] = os.path.join(destination, "build")
        log = os.path.join(work, "%s.log" % row["id"])
        proc = subprocess.Popen(row["check"], shell=True, cwd=destination, env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                start_new_session=True)
        # A check that does not finish gave no verdict, so the row fails
        try:
            output, _ = proc.communicate(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(proc.pid, signal.SIGKILL)
            output, _ = proc.communicate()
            with open(log, "w") as f:
                f.write(output)
            print("mutants: %s FAILED, '%s' gave no verdict within %d s (log %s)" % (
                row["id"], row["check"], args.timeout, log))
            failures += 1
            results.append((row["id"], "time-out"))
            shutil.rmtree(destination, ignore_errors=True)
            continue
        elapsed = time.time() - start
        with open(log, "w") as f:
            f.write(output)
        # A check catches the fault only by a failure it reports, never by a build error
        first = next((line.strip() for line in output.split("\n") if "FAIL" in line), None)
        if proc.returncode != 0 and first:
            print("mutants: %s caught (exit %d, %.0f s): %s" % (row["id"], proc.returncode, elapsed, first))
            results.append((row["id"], "caught"))
        elif proc.returncode != 0:
            print("mutants: %s FAILED, '%s' stopped with exit %d but reported no FAIL (%.0f s, log %s)" % (
                row["id"], row["check"], proc.returncode, elapsed, log))
            failures += 1
            results.append((row["id"], "no verdict"))
        else:
            print("mutants: %s FAILED, not caught by '%s' (%.0f s, log %s)" % (
                row["id"], row["check"], elapsed, log))
            failures += 1
            results.append((row["id"], "survived"))
        shutil.rmtree(destination, ignore_errors=True)
    caught = sum(1 for _i, r in results if r == "caught")
    print("%d passed, %d failed" % (caught, failures))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    draw = sub.add_parser("draw")
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--count", type=int, default=1)
    draw.add_argument("--check", required=True)
    draw.add_argument("files", nargs="+")
    run = sub.add_parser("run")
    run.add_argument("--timeout", type=int, default=300)
    run.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        cmd_draw(args)
    else:
        cmd_run(args)


if __name__ == "__main__":
    main()
