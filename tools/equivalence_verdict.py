"""Check that an eqcheck report refutes the designs at the planted point alone.

python3 equivalence_verdict.py REPORT.json POINT
"""
import json
import sys

report_path, point = sys.argv[1:3]

try:
    with open(report_path) as text:
        report = json.load(text)
except (OSError, ValueError) as error:
    sys.exit(f"no report: {error}")

if report.get("exit_code") != 1 or report.get("verdict") != "NOT-EQUIVALENT":
    sys.exit(f"verdict {report.get('verdict')} (exit {report.get('exit_code')}): {report.get('why', '')[:200]}")

# A register's point carries its cell suffix and pin (name$_DFF..._:data).
def at_point(name):
    return name == point or name.startswith(point + "$")

comparison = report.get("comparison", {})
differences = comparison.get("differences", [])
if not differences or comparison.get("differences_truncated"):
    sys.exit(f"not equivalent, but {len(differences)} differences listed in full")
names = {side for difference in differences for side in (difference["golden"], difference["candidate"])}
elsewhere = sorted(name for name in names if not at_point(name))
if len(elsewhere) == len(names):
    sys.exit(f"differs at {', '.join(elsewhere[:8])}, not at {point}")
if elsewhere:
    sys.exit(f"differs at {point} and elsewhere: {', '.join(elsewhere[:8])}")

frames = max(difference.get("frames", 0) for difference in differences)
seconds = report.get("resources", {}).get("wall_s", 0)
print(f"not equivalent at {point} in frame {frames}, {seconds:.0f} s")
