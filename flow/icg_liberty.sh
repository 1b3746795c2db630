#!/bin/bash
# Builds a run-time view of the platform for the test modes: the kit's
# files, with the clock-gate cells' clock arcs made unconditional. The
# kit's SEQ Liberty gives the ICG's CLK to GCLK arc the condition
# "(ENA) + (!ENA * SE)", which OpenSTA reads as no arc once test_mode
# holds SE high, so every register behind the dividing gates would go
# untimed in shift and capture mode.
set -euo pipefail
out=$1
kit=$FLOW_HOME/platforms/asap7
condition='when : "(ENA) + (!ENA \* SE)";'

rm -rf "$out"
mkdir -p "$out/platforms/asap7/lib/NLDM"
for lib in "$kit"/lib/NLDM/*; do
  name=$(basename "$lib")
  target=$out/platforms/asap7/lib/NLDM/$name
  case $name in
    *_SEQ_*)
      found=$(zcat -f "$lib" | grep -c "$condition" || true)
      if [ "$found" -eq 0 ]; then
        echo "icg_liberty: no clock-gate condition in $name" >&2
        exit 1
      fi
      zcat -f "$lib" | sed "s/$condition//" > "$target"
      if grep -q "$condition" "$target"; then
        echo "icg_liberty: a clock-gate condition is left in $name" >&2
        exit 1
      fi
      ;;
    *)
      ln -s "$lib" "$target"
      ;;
  esac
done
ln -s "$kit/setRC.tcl" "$kit/rcx_patterns.rules" "$out/platforms/asap7/"
