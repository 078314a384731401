#!/bin/bash
# Standard-cell power at full, idle and partial load, and the two ratios
set -euo pipefail

out=${1:?usage: power_figures.sh OUT_DIR ACTIVITY_DIR TILE_NETLIST TILE_SPEF TOP_NETLIST TOP_SPEF TILE_LEF TILE_LIB [ACTIVITY_MAP]}
activity=$2
tile_netlist=$3
tile_spef=$4
top_netlist=$5
top_spef=$6
tile_lef=$7
tile_lib=$8
activity_map=${9:-}
scope=rdu_power_window/bench/dut
runs="workload idle partial"

# the specification's limits, in percent of full load
idle_limit=15
partial_limit=40
annotated_limit=95

fail() {
  echo "power ratios: FAIL ($1)"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
for file in "$tile_netlist" "$tile_spef" "$top_netlist" "$top_spef" "$tile_lef" "$tile_lib"; do
  [ -f "$file" ] || fail "missing $file"
done

# Activity of each run at each level, normally the run's own. A map (a bad
# input) may give a run another run's activity, or a SAIF file of its own, at
# one level or both: lines of "run activity [level]".
declare -A source
for run in $runs; do
  for level in rdu_tile rdu_top; do
    source[$run,$level]=$run
  done
done
if [ -n "$activity_map" ]; then
  [ -f "$activity_map" ] || fail "missing $activity_map"
  while read -r run taken level extra; do
    case " $runs " in *" $run "*) ;; *) fail "unknown run $run in $activity_map" ;; esac
    case "$taken" in
      *.saif) [ -f "$taken" ] || fail "missing $taken" ;;
      *) case " $runs " in *" $taken "*) ;; *) fail "unknown activity $taken in $activity_map" ;; esac ;;
    esac
    [ -z "$extra" ] || fail "extra field in $activity_map"
    for each in ${level:-rdu_tile rdu_top}; do
      case $each in rdu_tile|rdu_top) ;; *) fail "unknown level $each in $activity_map" ;; esac
      source[$run,$each]=$taken
    done
  done < <(grep -v '^#' "$activity_map" | grep .)
fi
# Activity file of a run at a level, for one scope
activity_file() {
  case ${source[$1,$2]} in
    *.saif) echo "${source[$1,$2]}" ;;
    *) echo "$activity/${source[$1,$2]}.$3.saif" ;;
  esac
}
tile_activity=""
top_activity=""
for run in $runs; do
  for row in 0 1 2 3; do
    for column in 0 1 2 3; do
      tile=u_tile_r${row}c${column}
      tile_activity="$tile_activity $run $scope/$tile $(activity_file $run rdu_tile $tile)"
    done
  done
  top_activity="$top_activity $run $scope $(activity_file $run rdu_top rdu_top)"
done
for saif in $tile_activity $top_activity; do
  case $saif in
    *.saif) [ -f "$saif" ] || fail "missing $saif" ;;
  esac
done

# Both levels at once, one thread each
POWER_LEVEL=rdu_tile POWER_NETLIST=$tile_netlist POWER_SPEF=$tile_spef POWER_TABLE=$out/rdu_tile.txt \
  POWER_ACTIVITY=$tile_activity \
  openroad -threads 1 -no_init -no_splash -exit scripts/power_figures.tcl > "$out/rdu_tile.log" 2>&1 &
tile_job=$!
POWER_LEVEL=rdu_top POWER_NETLIST=$top_netlist POWER_SPEF=$top_spef POWER_TABLE=$out/rdu_top.txt \
  POWER_ACTIVITY=$top_activity POWER_TILE_LEF=$tile_lef POWER_TILE_LIB=$tile_lib \
  openroad -threads 1 -no_init -no_splash -exit scripts/power_figures.tcl > "$out/rdu_top.log" 2>&1 &
top_job=$!
wait $tile_job || { grep -E 'Error|ERROR' "$out/rdu_tile.log" | head; fail "power of rdu_tile"; }
wait $top_job || { grep -E 'Error|ERROR' "$out/rdu_top.log" | head; fail "power of rdu_top"; }

# Figures and ratios
cat "$out/rdu_tile.txt" "$out/rdu_top.txt" | awk -v idle_limit=$idle_limit -v partial_limit=$partial_limit \
    -v annotated_limit=$annotated_limit '
  /^#/ { next }
  NF != 10 || $2 !~ /^(workload|idle|partial)$/ || $10 !~ /^[0-9]+$/ || $10 == 0 || $9 !~ /^[0-9]+$/ || $9 + 0 > $10 + 0 {
    print "power ratios: FAIL (bad row: " $0 ")"
    broken = 1
    exit 1
  }
  {
    level = $1
    run = $2
    power[level, run] += $7
    macro[level, run] += $8
    rows[level, run]++
    share = 100 * $9 / $10
    if (!((level, run) in least) || share < least[level, run]) least[level, run] = share
  }
  END {
    if (broken) exit 1
    split("workload idle partial", runs, " ")
    if (rows["rdu_tile", "workload"] != 16 || rows["rdu_top", "workload"] != 1) {
      print "power ratios: FAIL (incomplete tables)"
      exit 1
    }
    printf "%-22s %10s %10s %10s\n", "standard cells (mW)", "full", "idle", "partial"
    printf "%-22s %10.3f %10.3f %10.3f\n", "rdu_top own cells", power["rdu_top", "workload"], power["rdu_top", "idle"], power["rdu_top", "partial"]
    printf "%-22s %10.3f %10.3f %10.3f\n", "rdu_tile, 16 copies", power["rdu_tile", "workload"], power["rdu_tile", "idle"], power["rdu_tile", "partial"]
    for (k = 1; k <= 3; k++) total[runs[k]] = power["rdu_top", runs[k]] + power["rdu_tile", runs[k]]
    printf "%-22s %10.3f %10.3f %10.3f\n", "total", total["workload"], total["idle"], total["partial"]
    printf "%-22s %10.3f %10.3f %10.3f\n", "plane store macros", macro["rdu_top", "workload"], macro["rdu_top", "idle"], macro["rdu_top", "partial"]
    printf "annotated pins, least share (%%): rdu_top %.1f %.1f %.1f, rdu_tile %.1f %.1f %.1f\n",
      least["rdu_top", "workload"], least["rdu_top", "idle"], least["rdu_top", "partial"],
      least["rdu_tile", "workload"], least["rdu_tile", "idle"], least["rdu_tile", "partial"]

    verdict = "PASS"
    levels["rdu_top"] = 1
    levels["rdu_tile"] = 1
    for (k = 1; k <= 3; k++) {
      if (rows["rdu_tile", runs[k]] != 16 || rows["rdu_top", runs[k]] != 1) {
        print "missing figures of the " runs[k] " run"
        verdict = "FAIL"
      }
      for (level in levels) {
        if (least[level, runs[k]] + 0 < annotated_limit) {
          printf "the %s run annotates %.2f%% of the pins of %s, under %d%%\n", runs[k], least[level, runs[k]], level, annotated_limit
          verdict = "FAIL"
        }
      }
    }
    if (total["workload"] <= 0) {
      print "power ratios: FAIL (no full-load power)"
      exit 1
    }
    idle = 100 * total["idle"] / total["workload"]
    partial = 100 * total["partial"] / total["workload"]
    idle_verdict = idle <= idle_limit ? "PASS" : "FAIL"
    partial_verdict = partial <= partial_limit ? "PASS" : "FAIL"
    printf "idle ratio: %.1f%% of full load (limit %d%%): %s\n", idle, idle_limit, idle_verdict
    printf "partial ratio: %.1f%% of full load (limit %d%%): %s\n", partial, partial_limit, partial_verdict
    if (idle_verdict == "FAIL" || partial_verdict == "FAIL") verdict = "FAIL"
    print "power ratios: " verdict
    exit verdict != "PASS"
  }' | tee "$out/summary.txt"
exit "${PIPESTATUS[1]}"
