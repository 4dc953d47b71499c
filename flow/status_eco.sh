#!/usr/bin/env bash
# =============================================================================
# status_eco.sh : release 1.4 metal-only ECO on release 1.3
# =============================================================================

# Called by eco/status.mk with ORFS (the backend's make command), START (the
# release 1.3 results folder), WORK (the ECO's folder), RESULTS and REPORTS
# (the status variant's folders) and SPARE_REPORT in the environment.
set -euo pipefail

started=$(date +%s)
root=$(pwd)
mkdir -p "$WORK/proofs" "$RESULTS" "$REPORTS"

orfs_run() {
  local stem=$1
  shift
  eval "$ORFS" FLOW_VARIANT=status run RUN_SCRIPT="$root/flow/status_paths.tcl" RUN_LOG_NAME_STEM="$stem" "$@"
}

paths() {
  local side=$1 corner=$2 mode=$3 db=$4 spef=$5 pins=$6 out=$7 extract=${8:-0}
  local library=slow
  [ "$corner" = FF ] && library=fast
  orfs_run "7_status_${side}_${corner}_${mode}" PATHS_DB="$db" PATHS_SPEF="$spef" PATHS_EXTRACT="$extract" \
    PATHS_CORNER=$library PATHS_SDC="$root/constraints/$mode.sdc" PATHS_PINS="$pins" PATHS_OUT="$out" \
    > "$WORK/${side}_${corner}_${mode}.log" 2>&1
  test -s "$out"
}

bind() {
  openroad -python -no_init -exit flow/status_bind.py --db "$START/6_final.odb" --boundary flow/status_boundary.tsv \
    --spare-report "$SPARE_REPORT" "$@"
}

# =============================================================================
# Proofs of the existing nets that the patch takes
# =============================================================================

grep -v '^#' flow/status_boundary.tsv | awk 'NF == 4 && ($2 == "net" || $2 == "cut") { print $3, $4 }' > "$WORK/proofs.txt"
test -s "$WORK/proofs.txt"
while read -r net spec; do
  openroad -python -no_init -exit scripts/prove_nets.py net --db "$START/6_final.odb" --work "$WORK/proofs/$net" \
    --net "$net" --spec "eco/proofs/$spec.v" > "$WORK/proofs/$net.log" 2>&1 || true
  grep -q "^RESULT $spec PROVED equal $net " "$WORK/proofs/$net.log" || { echo "status_eco: $net is not proved to be $spec"; exit 1; }
  grep "^RESULT $spec PROVED" "$WORK/proofs/$net.log"
done < "$WORK/proofs.txt" | tee "$WORK/proofs.log"

# =============================================================================
# Taps, before mapping
# =============================================================================

bind --taps "$WORK/taps.txt" > "$WORK/taps.log" 2>&1
paths before SS func "$START/6_final.odb" "$WORK/start.spef" "$WORK/taps.txt" "$WORK/before_SS_func_taps.tsv" 1

# =============================================================================
# Mapping and binding
# =============================================================================

python3 flow/status_map.py --patch flow/status_patch.v --out "$WORK/map" | tee "$WORK/map.log"
bind --patch "$WORK/map/status_patch.json" --out "$WORK/patched.odb" --used "$WORK/used.tsv" \
  --touched "$WORK/touched.txt" --pins "$WORK/pins.txt" | tee "$WORK/bind.log"

# =============================================================================
# Routing of the touched nets, with release 1.3's timing alongside
# =============================================================================

sessions=()
for corner_mode in "SS func" "SS shift" "FF func" "FF shift"; do
  set -- $corner_mode
  paths before "$1" "$2" "$START/6_final.odb" "$WORK/start.spef" "$WORK/pins.txt" "$WORK/before_$1_$2.tsv" &
  sessions+=($!)
done

eval "$ORFS" FLOW_VARIANT=status run RUN_SCRIPT="$root/flow/status_route.py" RUN_LOG_NAME_STEM=7_status_route \
  STATUS_ROUTE_INPUT="$root/$WORK/patched.odb" STATUS_ROUTE_NETS="$root/$WORK/touched.txt" \
  STATUS_ROUTE_OUTPUT="$root/$RESULTS/6_final.odb" STATUS_ROUTE_REPORT="$root/$REPORTS/7_status_route.rpt" \
  STATUS_ROUTE_WORK="$root/$WORK/route" > "$WORK/route.log" 2>&1
test -s "$RESULTS/6_final.odb"

for session in "${sessions[@]}"; do
  wait "$session"
done

# =============================================================================
# Timing of the result, one corner and mode a session
# =============================================================================

paths after SS func "$RESULTS/6_final.odb" "$WORK/status.spef" "$WORK/pins.txt" "$WORK/after_SS_func.tsv" 1
sessions=()
for corner_mode in "SS shift" "FF func" "FF shift"; do
  set -- $corner_mode
  paths after "$1" "$2" "$RESULTS/6_final.odb" "$WORK/status.spef" "$WORK/pins.txt" "$WORK/after_$1_$2.tsv" &
  sessions+=($!)
done
for session in "${sessions[@]}"; do
  wait "$session"
done

# GDS by the flow's own merge step, from the DEF in the variant's own folder
cp "$START/6_final.sdc" "$RESULTS/6_final.sdc"
printf 'read_db %s\nwrite_def %s\n' "$RESULTS/6_final.odb" "$RESULTS/6_final.def" > "$WORK/write_def.tcl"
openroad -no_init -exit "$WORK/write_def.tcl" > "$WORK/write_def.log" 2>&1
test -s "$RESULTS/6_final.def"
eval "$ORFS" FLOW_VARIANT=status do-gds > "$WORK/gds.log" 2>&1

# =============================================================================
# Reports
# =============================================================================

cp "$WORK/used.tsv" "$REPORTS/7_status_spares.tsv"
awk -F'\t' '$2 ~ /^SDFH/ { print $1 }' "$WORK/used.tsv" | sort -u > "$REPORTS/7_status_flops.txt"
test -s "$REPORTS/7_status_flops.txt"
status=0
openroad -python -no_init -exit scripts/compare_wires.py --start "$START/6_final.odb" --final "$RESULTS/6_final.odb" \
  --touched "$WORK/touched.txt" --report "$REPORTS/7_status_wires.rpt" || status=1
python3 flow/status_report.py --dir "$WORK" --report "$REPORTS/7_status_eco.rpt" \
  --seconds $(( $(date +%s) - started )) || status=1
exit $status
