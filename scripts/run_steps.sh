#!/usr/bin/env bash
# ---------------------------------------------------------------
# run_steps.sh : steps side by side within a core budget
# ---------------------------------------------------------------

# run_steps.sh TABLE LOG_DIR CORES [PREFIX...]
#
# TABLE holds one step a line: NAME CORES AFTER ARGUMENTS..., and the step
# runs PREFIX ARGUMENTS as a shell command. AFTER is '-' or a comma-separated
# list of steps that must have ended, passed or failed, before this one
# starts. Steps start in the order of the table while their cores fit into
# CORES; a step that is ready but does not fit holds back the steps below
# it, so that those listed first never wait for cores. A step asking for
# more than CORES gets CORES. Each step writes LOG_DIR/NAME.log, and its
# line in LOG_DIR/summary.txt when it ends. Every step runs; the exit status
# is 1 if any failed.
set -u
table=$1
log_dir=$2
budget=$3
shift 3
prefix="$*"
mkdir -p "$log_dir"
: > "$log_dir/summary.txt"

names=()
declare -A cores after command state started pid_of
while read -r name need deps line; do
  [ -z "${name:-}" ] && continue
  case "$name" in \#*) continue ;; esac
  if [ -z "${line:-}" ] || ! [[ "$need" =~ ^[0-9]+$ ]]; then
    echo "run_steps: unreadable line for step '$name' in $table" >&2
    exit 2
  fi
  if [ -n "${state[$name]:-}" ]; then
    echo "run_steps: step $name is listed twice in $table" >&2
    exit 2
  fi
  names+=("$name")
  cores[$name]=$(( need < 1 ? 1 : (need > budget ? budget : need) ))
  after[$name]=$deps
  command[$name]="${prefix:+$prefix }$line"
  state[$name]=waiting
done < "$table"

for name in "${names[@]}"; do
  for dep in ${after[$name]//,/ }; do
    if [ "$dep" != "-" ] && [ -z "${state[$dep]:-}" ]; then
      echo "run_steps: step $name waits for $dep, which is not a step" >&2
      exit 2
    fi
  done
done

# Stop the running steps, and only those, on an interrupt
trap 'for name in "${names[@]}"; do [ "${state[$name]}" = running ] && kill -- "-${pid_of[$name]}" 2>/dev/null; done; exit 130' INT TERM

free=$budget
left=${#names[@]}
failed=0
set -m
while [ $left -gt 0 ]; do

  # Start what is ready, in order
  for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    ready=1
    for dep in ${after[$name]//,/ }; do
      if [ "$dep" != "-" ] && { [ "${state[$dep]}" = waiting ] || [ "${state[$dep]}" = running ]; }; then
        ready=0
      fi
    done
    [ $ready -eq 1 ] || continue
    [ "${cores[$name]}" -le $free ] || break
    free=$(( free - cores[$name] ))
    started[$name]=$(date +%s)
    ( echo "+ ${command[$name]}"; exec bash -o pipefail -c "${command[$name]}" ) > "$log_dir/$name.log" 2>&1 &
    pid_of[$name]=$!
    state[$name]=running
    echo "run_steps: $(date +%H:%M) start $name on ${cores[$name]} cores"
  done

  if [ $free -eq $budget ]; then
    echo "run_steps: no step can start; check the AFTER fields of $table" >&2
    exit 2
  fi

  # Collect the next step that ends
  wait -n -p ended
  code=$?
  for name in "${names[@]}"; do
    [ "${state[$name]}" = running ] && [ "${pid_of[$name]}" = "$ended" ] || continue
    minutes=$(awk -v seconds=$(( $(date +%s) - started[$name] )) 'BEGIN { printf "%.1f", seconds / 60 }')
    if [ $code -eq 0 ]; then result=PASS; else result=FAIL; failed=1; fi
    state[$name]=done
    free=$(( free + cores[$name] ))
    left=$(( left - 1 ))
    line=$(printf '%-20s %-4s %6s min  %s' "$name" "$result" "$minutes" "$log_dir/$name.log")
    echo "$line" >> "$log_dir/summary.txt"
    echo "run_steps: $(date +%H:%M) $line"
  done
done

for name in "${names[@]}"; do
  if grep -q "^$name  *FAIL" "$log_dir/summary.txt"; then
    echo "run_steps: last lines of $log_dir/$name.log"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/  /'
  fi
done
echo "run_steps: summary"
for name in "${names[@]}"; do
  grep "^$name " "$log_dir/summary.txt"
done
exit $failed
