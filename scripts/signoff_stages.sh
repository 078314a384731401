#!/bin/bash
# Timed stages of make signoff and make release, and their summary
set -uo pipefail

usage() {
  echo "usage: signoff_stages.sh start DIR SUMMARY" >&2
  echo "       signoff_stages.sh run DIR STAGE THREADS [--needs STAGE]... -- COMMAND..." >&2
  echo "       signoff_stages.sh summary DIR TITLE SUMMARY STAGE..." >&2
  exit 2
}

clock() {
  date -d "@$1" '+%Y-%m-%d %H:%M:%S'
}

duration() {
  printf '%d:%02d:%02d' $(($1 / 3600)) $(($1 / 60 % 60)) $(($1 % 60))
}

field() {
  [ -f "$1" ] && awk -v key="$2" '$1 == key { sub(/^[^ ]+ /, ""); print; exit }' "$1"
}

# make -n runs a recipe line that calls make. Such a stage only passes its
# sub-make through then, so that a dry run writes nothing.
dry_run() {
  local flags=${MAKEFLAGS:-}
  flags=${flags%% *}
  [[ $flags != -* && $flags == *n* ]]
}

start() {
  [ $# -eq 2 ] || usage
  rm -rf "$1" "$2"
  mkdir -p "$1"
  date +%s > "$1/start"
}

# A stage whose needed stage did not finish is skipped. Its own failure is
# recorded, and the recipe still succeeds, so that make goes on with the
# stages that do not need it.
run() {
  [ $# -ge 3 ] || usage
  local dir=$1 stage=$2 threads=$3
  shift 3
  local needs=()
  while [ $# -gt 0 ] && [ "$1" != -- ]; do
    [ "$1" = --needs ] && [ $# -ge 2 ] || usage
    needs+=("$2")
    shift 2
  done
  [ $# -ge 2 ] || usage
  shift

  if dry_run; then
    exec "$@"
  fi

  local record=$dir/$stage.stage log=$dir/$stage.log need
  mkdir -p "$dir"
  for need in "${needs[@]}"; do
    if [ "$(field "$dir/$need.stage" status)" != 0 ]; then
      printf 'threads %s\nstatus skipped\nresult skipped, since %s did not finish\n' "$threads" "$need" > "$record"
      echo "$(clock "$(date +%s)") $stage skipped, since $need did not finish"
      return 0
    fi
  done

  local begin end status result failed
  begin=$(date +%s)
  printf 'threads %s\nstart %s\n' "$threads" "$begin" > "$record"
  echo "$(clock "$begin") $stage started on $threads threads, log in $log"
  "$@" > "$log" 2>&1 < /dev/null
  status=$?
  end=$(date +%s)

  # Result: the sign-off verdict, else the make targets that failed, else
  # the last line of the log
  result=$(grep '^SIGNOFF ' "$log" | tail -1)
  if [ -z "$result" ] && [ "$status" -eq 0 ]; then
    result=ok
  elif [ -z "$result" ]; then
    failed=$(sed -n -E 's/^make(\[[0-9]+\])?: \*\*\* \[[^]]*: ([^]]+)\] Error [0-9]+$/\2/p' "$log" | awk '!seen[$0]++' | tr '\n' ' ')
    [ -n "$failed" ] || failed=$(grep -v '^[[:space:]]*$' "$log" | tail -1 | cut -c1-160)
    result="failed (exit $status): ${failed% }"
  fi
  printf 'end %s\nstatus %s\nresult %s\n' "$end" "$status" "$result" >> "$record"
  echo "$(clock "$end") $stage finished in $(duration $((end - begin))): $result"
  return 0
}

# A stage passes when it ended with 0 and, for a sign-off run, with
# SIGNOFF PASS. OPEN ends with 0 too, but is not signed off.
summary() {
  [ $# -ge 4 ] || usage
  local dir=$1 title=$2 file=$3
  shift 3
  local begin end stage record threads first last status result wall missed=()
  begin=$(cat "$dir/start" 2> /dev/null || date +%s)
  end=$(date +%s)
  {
    echo "$title: $(clock "$begin") to $(clock "$end") $(date +%Z), wall time $(duration $((end - begin)))"
    echo "stage logs: $dir"
    echo
    printf '%-13s %-7s  %-19s  %-19s  %-8s  %s\n' stage threads start end wall result
    for stage in "$@"; do
      record=$dir/$stage.stage
      threads=$(field "$record" threads)
      first=$(field "$record" start)
      last=$(field "$record" end)
      status=$(field "$record" status)
      result=$(field "$record" result)
      wall=-
      [ -n "$first" ] && [ -n "$last" ] && wall=$(duration $((last - first)))
      printf '%-13s %-7s  %-19s  %-19s  %-8s  %s\n' "$stage" "${threads:--}" "${first:+$(clock "$first")}" \
        "${last:+$(clock "$last")}" "$wall" "${result:-not run}"
      if [ "$status" != 0 ] || { [[ $result == SIGNOFF* ]] && [[ $result != "SIGNOFF PASS"* ]]; }; then
        missed+=("$stage")
      fi
    done
    echo
    if [ ${#missed[@]} -eq 0 ]; then
      echo "$title: PASS"
    else
      echo "$title: FAIL (${missed[*]})"
    fi
  } > "$file"
  cat "$file"
}

command=${1:-}
[ $# -gt 0 ] && shift
case $command in
  start) start "$@" ;;
  run) run "$@" ;;
  summary) summary "$@" ;;
  *) usage ;;
esac
