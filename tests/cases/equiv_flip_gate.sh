#!/bin/sh
# ============================================================================
# equiv_flip_gate.sh : one OR turned AND must fail equivalence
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

# The first two-input OR of the reset sweep that feeds no scan input. The
# sweep counts from the end of reset on, so a fault in it reaches the macro
# address pins within a few cycles, where a trace is short.
gate = re.compile(r"^ OR2(x\d+_ASAP7_75t_S?L) (\\u_init_sweep/\S+)\s+\(\.A\([^)]*\),\s*\.B\([^)]*\),\s*\.Y\(([^)]*)\)\);", re.M)
for match in gate.finditer(text):
    output = match.group(3).strip()
    if re.search(r"\.SI\(" + re.escape(output) + r"\s*\)", text) is None:
        break
else:
    sys.exit("equiv_flip_gate: no OR2 in u_init_sweep")

text = text[:match.start()] + " AND2" + text[match.start() + len(" OR2"):]
open(path, "w").write(text)
print("changed to AND2:", match.group(2))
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
