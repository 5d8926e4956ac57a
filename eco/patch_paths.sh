#!/usr/bin/env bash
# slack of the patch's paths at SS and FF in both modes, on the changed database
set -u
odb=$1
parasitics=$2
status=0
for corner in SS FF; do
  for mode in func shift; do
    [ -f "$parasitics/$corner.spef" ] || { echo "patch paths: no parasitics $parasitics/$corner.spef"; status=1; continue; }
    PATHS_ODB=$odb PATHS_SPEF=$parasitics/$corner.spef PATHS_CORNER=$corner PATHS_MODE=$mode \
      openroad -exit -no_init -threads 4 eco/patch_paths.tcl > "$3/patch_paths_${corner}_$mode.log" 2>&1
    code=$?
    grep "^patch paths \|^PATCH PATHS" "$3/patch_paths_${corner}_$mode.log"
    grep -q "^PATCH PATHS $corner $mode PASS$" "$3/patch_paths_${corner}_$mode.log" && [ $code -eq 0 ] || status=1
  done
done
[ $status -eq 0 ] && echo "PATCH PATHS PASS" || echo "PATCH PATHS FAIL"
exit $status
