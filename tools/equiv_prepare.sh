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

# The search is guided by the synthesis stages and stops without them.
if [ ! -f "$SYNTH_DIR/stages/hints.lec" ]; then
  echo "equiv_prepare: no synthesis stages in $SYNTH_DIR/stages" >&2
  exit 1
fi

libs=""
list=""
for lib in $SYNTH_LIBS; do
  libs="$libs --lib $lib"
  list="$list'$lib', "
done

# Word-level reference of the RTL, without the scan outputs
gatesyn ref --top "$DESIGN" $libs --remove-port scan_out \
  --findings "$folder/ref_findings.txt" \
  -o "$folder/in/ref.v" $RTL_FILES > "$folder/ref.log" 2>&1

# The placed netlist with scan_out turned into a plain wire
python3 - "${stage%.odb}.v" "$folder/in/net.v" "$DESIGN" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.M).start()
end = text.index("endmodule", start)
head, body = text[start:end].split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("equiv_prepare: no output scan_out in module " + top)
open(target, "w").write(text[:start] + head + ";" + body + text[end:])
PYTHON

cp -r "$SYNTH_DIR/stages" "$folder/in/stages"
sed "s|^liberty_files: LIBERTY|liberty_files: [${list%, }]|" tools/equiv.yaml > "$folder/job.yaml"
