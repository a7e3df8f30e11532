#!/usr/bin/env bash
# ASAP7 platform copy
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
source_dir="${FLOW_HOME:?FLOW_HOME must point at the installed flow}/platforms/asap7"
target_dir="$root/build/platform/asap7"

if [ ! -d "$source_dir/lef" ] || [ ! -d "$source_dir/lib/NLDM" ]; then
  echo "setup_platform: no ASAP7 platform under $source_dir" >&2
  exit 1
fi

# Copy the platform
echo "setup_platform: copying $source_dir to build/platform/asap7"
rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -r "$source_dir" "$target_dir"

# Remove the withdrawn shape
# The memory release withdraws fakeram_256x128, so every view of it leaves the copy and no stage can bind it.
withdrawn="$(find "$target_dir" -name '*fakeram_256x128*')"
if [ -z "$withdrawn" ]; then
  echo "setup_platform: no view of fakeram_256x128 found in the copy" >&2
  exit 1
fi
for view in $withdrawn; do
  echo "setup_platform: removing ${view#$root/}"
  rm -rf "$view"
done
if grep -rlq 'fakeram_256x128' "$target_dir/lef" "$target_dir/lib" "$target_dir/verilog"; then
  echo "setup_platform: fakeram_256x128 is still named in the copy" >&2
  exit 1
fi

# Unpack the Liberty files
# ABC reads no compressed Liberty, so every stage reads the unpacked copies.
echo "setup_platform: unpacking Liberty"
gunzip -f "$target_dir"/lib/NLDM/*.lib.gz

touch "$target_dir/.ready"
echo "setup_platform: done"
