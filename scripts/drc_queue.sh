#!/bin/bash
# usage: scripts/drc_queue.sh [-c CONFIG] [-g GDS] [-o DIR] [-t TABLE] [-s "13,14 11,12"] SEED...
set -u

config=signoff/rrob.toml
gds=build/flow/final/rrob.gds
out=build/drc13
table=
slots="13,14"
while getopts "c:g:o:t:s:" option; do
  case $option in
    c) config=$OPTARG ;;
    g) gds=$OPTARG ;;
    o) out=$OPTARG ;;
    t) table=$OPTARG ;;
    s) slots=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
table=${table:-$out/full.txt}
python=${PYTHON_EXE:-python3}
windows="$(dirname "$0")/drc_windows.py"
min_free_gb=30
run_gb=2

for seed in "$@"; do
  [[ $seed =~ ^([0-9]+|default)$ ]] || { echo "FAIL drc_queue: seed '$seed' is neither a number nor default" >&2; exit 2; }
done
if [ $# -eq 0 ]; then
  echo "usage: $0 [-c CONFIG] [-g GDS] [-o DIR] [-t TABLE] [-s \"13,14 ...\"] SEED..." >&2
  exit 2
fi
for file in "$config" "$gds"; do
  [ -f "$file" ] || { echo "FAIL drc_queue: no $file" >&2; exit 1; }
done
mkdir -p "$out"
log=$out/queue.log
summary=$out/summary.txt

say() {
  echo "$(date +%T) $*" | tee -a "$log"
}

# seeds already in the table are skipped, so that a stopped queue can be started again
queue=$out/queue.$$
: > "$queue"
for seed in "$@"; do
  if [ -f "$table" ] && grep -q "^seed$seed	" "$table"; then
    say "seed $seed: already in $table, skipped"
  else
    echo "$seed" >> "$queue"
  fi
done

next_seed() {
  exec 9> "$queue.lock"
  flock 9
  local seed
  seed=$(head -1 "$queue")
  sed -i 1d "$queue"
  exec 9>&-
  [ -n "$seed" ] && echo "$seed"
}

free_gb() {
  df -BG --output=avail /var/cache | tail -1 | tr -dc 0-9
}

# a slot is a pair of cores running one seed at a time
slot() {
  local cores=$1 seed run start minutes status free seeding failed=0
  while seed=$(next_seed); do
    run=$out/seed$seed
    free=$(free_gb)
    df -h /var/cache | tail -1 >> "$log"
    if [ "$free" -lt $((min_free_gb + run_gb)) ]; then
      say "seed $seed: not started, $free GB free on /var/cache, $((min_free_gb + run_gb)) GB needed; slot $cores stops"
      echo "$seed" >> "$out/not-started.txt"
      return 1
    fi

    say "seed $seed: started on cores $cores, $free GB free"
    start=$(date +%s)
    # The run gets a session of its own, so that a stopped queue can end its deck too.
    seeding=(--seed "$seed")
    [ "$seed" = default ] && seeding=()
    setsid taskset -c "$cores" signoff run "$config" --only drc "${seeding[@]}" -j 2 --out "$run" \
      > "$run.log" 2>&1 &
    echo $! > "$run.session"
    wait $!
    status=$?
    minutes=$(( ($(date +%s) - start) / 6 ))
    minutes="$((minutes / 10)).$((minutes % 10))"
    rm -f "$run.session"
    say "seed $seed: exit $status after $minutes min, $(tail -1 "$run.log")"

    # the windows, then the clips away
    if [ -f "$run/report.json" ]; then
      if flock "$table.place" taskset -c "$cores" "$python" "$windows" place --gds "$gds" --table "$table" "$run" \
           >> "$out/place.log" 2>&1; then
        local line
        line="$(taskset -c "$cores" "$python" "$windows" summary --table "$table" "seed$seed"), $minutes min"
        echo "$(date +%T) $line" | tee -a "$summary" >> "$log"
        case $line in *": PASS,"*) ;; *) failed=1 ;; esac
      else
        failed=1
        say "seed $seed: FAIL placing its clips, see $out/place.log"
        echo "$(date +%T) seed$seed: FAIL placing, exit $status, $minutes min" >> "$summary"
      fi
    else
      failed=1
      say "seed $seed: FAIL no report.json, see $run.log"
      echo "$(date +%T) seed$seed: FAIL no report, exit $status, $minutes min" >> "$summary"
    fi
    rm -f "$run"/drc/window*.gds "$run"/layout/final.odb "$run"/layout/final.def "$run"/layout/final*.v \
      "$run"/routing/shapes.tsv
  done
  return $failed
}

stop() {
  say "stopping"
  local file session
  kill "${pids[@]}" 2> /dev/null
  for file in "$out"/seed*.session; do
    [ -f "$file" ] || continue
    session=$(cat "$file")
    kill -TERM $(pgrep -s "$session") 2> /dev/null
    sleep 5
    kill -KILL $(pgrep -s "$session") 2> /dev/null
    rm -f "$file" "${file%.session}"/drc/window*.gds
  done
  rm -f "$queue" "$queue.lock"
  exit 1
}
pids=()
trap stop INT TERM

say "queue of $(wc -l < "$queue") seeds on slots $slots: $(tr '\n' ' ' < "$queue")"
for cores in $slots; do
  slot "$cores" &
  pids+=($!)
  sleep 2
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
rm -f "$queue" "$queue.lock"
if [ $failed -ne 0 ]; then
  say "queue ended with failures, see $summary"
  exit 1
fi
say "queue done"
