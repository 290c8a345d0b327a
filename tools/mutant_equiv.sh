#!/bin/sh
# ============================================================================
# mutant_equiv.sh : port equivalence of the RTL and a changed copy
# ============================================================================
# Usage: mutant_equiv.sh COPY FOLDER, with the flow's settings in the
# environment. COPY holds every file of rtl/ under its own name, one of them
# changed. The copy is synthesized and proved against the RTL's reference,
# and only an exit 0 of the checker is a proof.
set -e

copy=$(realpath "$1")
folder=$(realpath -m "$2")
rm -rf "$folder"
mkdir -p "$folder/in"

libs=""
list=""
for lib in $SYNTH_LIBS; do
  libs="$libs --lib $lib"
  list="$list'$lib', "
done

changed=""
for file in $RTL_FILES; do
  changed="$changed $copy/${file#rtl/}"
done

# Reference of the RTL, netlist of the copy
gatesyn ref --top "$DESIGN" $libs --findings "$folder/ref_findings.txt" \
  -o "$folder/in/ref.v" $RTL_FILES > "$folder/ref.log" 2>&1
SYNTH_DIR="$folder/synth" RTL_FILES="$changed" gatesyn tools/synth.tcl > "$folder/synth.log" 2>&1
cp "$folder/synth/$DESIGN.v" "$folder/in/net.v"
cp -r "$folder/synth/stages" "$folder/in/stages"

sed "s|^liberty_files: LIBERTY|liberty_files: [${list%, }]|" tools/mutant_equiv.yaml > "$folder/job.yaml"
cd "$folder"
eqcheck --config job.yaml
