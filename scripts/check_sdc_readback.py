import argparse
import json
import re
import sys

# setup is judged at the slow corner and hold at the fast one, as signoff names them
CHECKS = [
    ("setup", "slow", "SS"),
    ("output_setup", "slow", "SS"),
    ("hold", "fast", "FF"),
    ("output_hold", "fast", "FF"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="logs of the read-back sessions")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of signoff")
parser.add_argument("--limit", type=float, required=True, help="ps")
arguments = parser.parse_args()

failures = []


def fail(reason):
    failures.append(reason)
    print(f"FAIL {reason}")


# signoff's figures
reports = dict(pair.split("=", 1) for pair in arguments.report)
signoff = {}
for level in arguments.levels:
    if level not in reports:
        fail(f"{level}: no signoff report given")
        continue
    try:
        with open(reports[level]) as file:
            items = json.load(file)["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{level}: signoff report {reports[level]} cannot be read ({error})")
        continue
    for item in items:
        match = re.match(r"\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) ns\b", str(item.get("text", "")))
        signoff[(level, item.get("name"))] = float(match.group(1)) * 1000 if match else item.get("text")

# read-back figures
readback = {}
for level in arguments.levels:
    for mode in arguments.modes:
        for corner in ("slow", "fast"):
            log = f"{arguments.folder}/{level}_{mode}_{corner}.log"
            try:
                with open(log) as file:
                    text = file.read()
            except OSError:
                fail(f"{level} {mode} {corner}: no read-back log {log}")
                continue
            complaints = re.findall(r"^FAIL (.*)$", text, re.MULTILINE)
            for complaint in complaints:
                fail(f"{level} {mode} {corner}: {complaint}")
            if not complaints and not re.search(rf"^readback {level} {mode} {corner}: done$", text, re.MULTILINE):
                fail(f"{level} {mode} {corner}: the session ended early, see {log}")
            for role, value in re.findall(r"^slack (\S+) (-?[\d.]+) ps", text, re.MULTILINE):
                readback[(level, mode, corner, role)] = float(value)

# comparison
compared = 0
for level in arguments.levels:
    for mode in arguments.modes:
        for role, corner, name in CHECKS:
            item = f"{role}/{mode}/{name}"
            ours = readback.get((level, mode, corner, role))
            theirs = signoff.get((level, item))
            if (level, item) not in signoff:
                fail(f"{level} {mode} {role} {name}: signoff's report has no item {item}")
                continue
            if not isinstance(theirs, float):
                fail(f"{level} {mode} {role} {name}: signoff's item {item} gives no slack ({theirs!r})")
                continue
            if ours is None:
                fail(f"{level} {mode} {role} {name}: the read-back gave no slack")
                continue
            difference = ours - theirs
            verdict = "over the limit" if abs(difference) > arguments.limit else "within"
            print(f"{level} {mode} {role} {name}: read-back {ours:.2f} ps, signoff {theirs:.2f} ps, "
                  f"difference {difference:+.2f} ps, {verdict}")
            if verdict != "within":
                fail(f"{level} {mode} {role} {name}: read-back differs from signoff by {difference:+.2f} ps")
            compared += 1

if failures:
    print(f"FAIL check-sdc-readback: {len(failures)} failed, {compared} pairs compared")
    sys.exit(1)
print(f"PASS check-sdc-readback: {compared} pairs within {arguments.limit:g} ps of signoff")
