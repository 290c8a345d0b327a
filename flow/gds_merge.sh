#!/bin/sh
# ============================================================================
# gds_merge.sh : cell layouts streamed into the final DEF
# ============================================================================
# Usage: gds_merge.sh LAYOUT.def OUT.gds, with the flow's settings in the
# environment. The technology file is written beside the DEF, because its
# LEF paths count from the DEF's folder.
set -e

def=$(realpath "$1")
out=$(realpath -m "$2")
folder=$(dirname "$def")

python3 "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$KLAYOUT_TECH" \
  --output "$folder/klayout.lyt" \
  --lef-files $TECH_LEF $CELL_LEFS \
  --reference-dir "$folder"

# The macros have no drawn layout. They stay empty cells with their pins
# and obstructions from LEF.
GDS_ALLOW_EMPTY="$GDS_EMPTY_CELLS" klayout -zz \
  -rd design_name="$DESIGN" \
  -rd in_def="$def" \
  -rd in_files="$CELL_GDS" \
  -rd seal_file="" \
  -rd out_file="$out" \
  -rd tech_file="$folder/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
