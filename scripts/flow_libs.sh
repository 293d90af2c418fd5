#!/bin/sh
# Usage: flow_libs.sh KIT_LIB_DIR OUT_DIR
set -e
kit=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

# The ICG arcs' when condition (ENA or SE) lets OpenSTA drop the rising edge through a gate whose
# enable is tied high, which left every register behind the free core gate unclocked in the flow.
# The flow reads copies of the sequential libraries without it; every other file is linked.
condition='when : "(ENA) + (!ENA \* SE)";'
patched=0
for path in "$kit"/*; do
  name=$(basename "$path")
  case "$name" in
    asap7sc7p5t_SEQ_*_nldm_*.lib)
      found=$(grep -c "$condition" "$path" || true)
      if [ "$found" -eq 0 ]; then
        echo "flow_libs: no clock-gate condition in $name" >&2
        exit 1
      fi
      sed "/$condition/d" "$path" > "$out/$name"
      patched=$((patched + 1))
      ;;
    *)
      ln -s "$path" "$out/$name"
      ;;
  esac
done
if [ "$patched" -eq 0 ]; then
  echo "flow_libs: no sequential library in $kit" >&2
  exit 1
fi
echo "flow_libs: $patched sequential libraries without the clock-gate condition in $out"
