#!/bin/sh
# ============================================================================
# equiv_prepare.sh : reference, netlist and job for the equivalence check
# ============================================================================
# Usage: equiv_prepare.sh STAGE.odb FOLDER, with the flow's settings in the
# environment. The checker refuses paths through links and inputs in its own
# folder, so everything goes into the real folder, one level down.
set -e

stage=$1
folder=$(realpath -m "$2")
rm -rf "$folder"
mkdir -p "$folder/in"

libs=""
list=""
for lib in $SYNTH_LIBS; do
  libs="$libs --lib $lib"
  list="$list'$lib', "
done

# Word-level reference of the RTL, without the scan outputs
gatesyn ref --top "$DESIGN" $libs --remove-port scan_out \
  -o "$folder/in/ref.v" $RTL_FILES > "$folder/ref.log" 2>&1

# The placed netlist with scan_out turned into a plain wire
python3 - "${stage%.odb}.v" "$folder/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

cp -r "$SYNTH_DIR/stages" "$folder/in/stages"
sed "s|LIBERTY|[${list%, }]|" tools/equiv.yaml > "$folder/job.yaml"
