#!/bin/bash
# Stream a level's final layout to GDS
set -euo pipefail

level=$1
build_dir=$2
project_root=$(cd "$(dirname "$0")/../.." && pwd)
source "$build_dir/orfs/objects/asap7/$level/base/vars.sh"
KLAYOUT_TECH_FILE=${KLAYOUT_TECH_FILE:-$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt}

# Add the hardened partition's views at the top
lefs="$TECH_LEF $SC_LEF $ADDITIONAL_LEFS"
gds_files="$GDS_FILES"
if [ "$level" = remap_engine ]; then
  channel_dir=$(dirname "$build_dir")/remap_channel
  lefs="$lefs $channel_dir/remap_channel.lef"
  gds_files="$gds_files $channel_dir/final.gds"
fi

# Write the layer technology next to the DEF
# KLayout finds the LEFs relative to the DEF's folder, and a DEF read from elsewhere loses its vias.
echo "gds: technology for $level"
python3 "$UTILS_DIR/generate_klayout_tech.py" --template "$KLAYOUT_TECH_FILE" \
  --output "$build_dir/klayout.lyt" --lef-files $lefs --reference-dir "$build_dir" \
  --map-files $(ls "$FLOW_HOME/platforms/asap7/"*map 2>/dev/null || true)

# Merge the cells' layouts under the routed design
echo "gds: streaming $build_dir/final.def"
klayout -zz -rd design_name="$level" -rd in_def="$build_dir/final.def" -rd in_files="$gds_files" \
  -rd seal_file="" -rd out_file="$build_dir/final.partial.gds" -rd tech_file="$build_dir/klayout.lyt" \
  -rd layer_map="" -rd allow_empty="fakeram.*" -r "$UTILS_DIR/def2stream.py" > "$build_dir/logs/gds.log" 2>&1 \
  || { tail -20 "$build_dir/logs/gds.log"; exit 1; }
if grep -q -i "error" "$build_dir/logs/gds.log"; then
  grep -i "error" "$build_dir/logs/gds.log" | head
  exit 1
fi
mv "$build_dir/final.partial.gds" "$build_dir/final.gds"
echo "gds: wrote $build_dir/final.gds"
