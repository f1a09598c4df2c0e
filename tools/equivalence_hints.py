"""Write the hints folder of the RTL equivalence job from the stages of synthesis.

python3 equivalence_hints.py STAGES_DIR OUT_DIR
"""
import os
import shutil
import sys

EXTRA_STAGES = ("words", "sums")
MAX_MIDDLES = 10

stages_dir, out_dir = sys.argv[1:3]

ladder = os.path.join(stages_dir, "ladder.txt")
stages = {}
with open(ladder) as text:
    for line in text:
        fields = line.split()
        if fields[:1] == ["stage"]:
            stages[fields[1]] = (fields[2], fields[3])

named = set(EXTRA_STAGES)
with open(os.path.join(stages_dir, "hints.lec")) as text:
    for line in text:
        fields = line.split()
        if fields[:1] == ["middle"]:
            named.add(fields[1])

missing = sorted(name for name in named if name not in stages)
if missing:
    sys.exit(f"equivalence_hints: no stage {', '.join(missing)} in {ladder}")
middles = [name for name in stages if name in named]
if len(middles) > MAX_MIDDLES:
    sys.exit(f"equivalence_hints: {len(middles)} middle stages, at most {MAX_MIDDLES} are read")

# The folder holds the ladder and the middle stages alone. With every stage
# beside it, eqcheck climbed the ladder stage by stage and ran out of time on
# the frozen RTL's netlists. With the middles alone it leaves the climb out and
# proved them in under 30 s, and without ladder.txt it took minutes.
os.makedirs(out_dir)
shutil.copy(ladder, out_dir)
with open(os.path.join(out_dir, "hints.lec"), "w") as hints:
    for name in middles:
        file, top = stages[name]
        shutil.copy(os.path.join(stages_dir, file), out_dir)
        hints.write(f"middle {name} {file} {top}\n")
    hints.write("guide " + " ".join(middles) + "\n")
