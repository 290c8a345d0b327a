#!/bin/sh
# ============================================================================
# equiv_flip_gate.sh : one AND or OR turned round must fail equivalence
# ============================================================================
# Usage: equiv_flip_gate.sh STAGE.odb FOLDER, with EQUIV_PREPARE, EQUIV_RUN
# and the flow's settings in the environment, as make equiv-negative sets
# them. Passes only when the check answers "not equivalent" (exit 1).
set -e

$EQUIV_PREPARE "$1" "$2"

# Change one gate
python3 - "$2/in/net.v" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()

# The first two-input AND or OR of the reset sweep that feeds no scan input
# is turned into the other. The sweep counts from the end of reset on, so a
# fault in it reaches the macro address pins within a few cycles, where a
# trace is short.
dual = {"AND2": "OR2", "OR2": "AND2"}
gate = re.compile(r"^ (AND2|OR2)(x\d+_ASAP7_75t_S?L) (\\u_init_sweep/\S+)\s+\(\.A\([^)]*\),\s*\.B\([^)]*\),\s*\.Y\(([^)]*)\)\);", re.M)
for match in gate.finditer(text):
    output = match.group(4).strip()
    if re.search(r"\.SI\(" + re.escape(output) + r"\s*\)", text) is None:
        break
else:
    sys.exit("equiv_flip_gate: no AND2 or OR2 in u_init_sweep")

kind = match.group(1)
text = text[:match.start()] + " " + dual[kind] + text[match.start() + 1 + len(kind):]
open(path, "w").write(text)
print("changed %s to %s: %s" % (kind, dual[kind], match.group(3)))
PYTHON

# Check
cd "$2"
set +e
$EQUIV_RUN job.yaml > run.log 2>&1
status=$?
tail -1 run.log
if [ "$status" -ne 1 ]; then
  echo "equiv_flip_gate: exit $status, expected 1 (not equivalent)"
  exit 1
fi
echo "equiv_flip_gate: the changed gate is found"
