#!/usr/bin/env bash
# GDS merge
set -euo pipefail

level="$1"
shift
build_dir="build/$level"
platform_dir="${PLATFORM_DIR:?PLATFORM_DIR must point at the platform copy}"
util_dir=/opt/orfs/flow/util
objects_dir="$build_dir/objects"
mkdir -p "$objects_dir"

# Name every LEF of the layout
lefs="$platform_dir/lef/asap7_tech_1x_201209.lef"
for flavour in L R SL; do
  lefs="$lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
done
lefs="$lefs $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram7_64x256.lef"
lefs="$lefs $(sed -n 's/^set extra_lefs {\(.*\)}$/\1/p' "flow/config_$level.tcl")"

# Write the layer file
# klayout resolves its LEF paths from the DEF's folder, and a DEF read with wrong paths loses its
# vias with only a warning.
echo "gds: writing $objects_dir/klayout.lyt"
"${PYTHON_EXE:-python3}" "$util_dir/generate_klayout_tech.py" \
  --template "$platform_dir/KLayout/asap7.lyt" \
  --output "$objects_dir/klayout.lyt" \
  --lef-files $lefs \
  --reference-dir "$build_dir"

# Merge the cell and block layouts
# The fakeram layouts in the kit are empty stubs, which the merge is allowed to keep empty.
cells="$platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds"
echo "gds: merging $build_dir/6_final.def with $cells $*"
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name="$level" \
  -rd in_def="$build_dir/6_final.def" \
  -rd in_files="$cells $*" \
  -rd seal_file="" \
  -rd out_file="$build_dir/6_final.gds" \
  -rd tech_file="$objects_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$util_dir/def2stream.py" 2>&1 | tee "$build_dir/logs/6_3_gds_klayout.log"

# Check the merge
if grep -q "ERROR" "$build_dir/logs/6_3_gds_klayout.log"; then
  echo "gds: the merge reported errors" >&2
  exit 1
fi
if grep -qi "warning.*via\|could not find\|macro not found" "$build_dir/logs/6_3_gds_klayout.log"; then
  echo "gds: the merge lost vias or LEFs" >&2
  exit 1
fi
echo "gds: wrote $build_dir/6_final.gds ($(stat -c %s "$build_dir/6_final.gds") bytes)"
