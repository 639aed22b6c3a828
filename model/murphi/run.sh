#!/usr/bin/env bash
# Run the Murphi models of the cache protocol and the scheduler pipeline
set -euo pipefail

script_dir=$(cd "$(dirname "$0")" && pwd)
model_dir=${MURPHI_DIR:-$script_dir}
build_dir=${MODEL_BUILD_DIR:-$script_dir/../../build/model}
threads=4
limit_seconds=300

fail() {
  echo "model: FAIL: $*" >&2
  exit 1
}

# Check tools
for tool in rumur gcc timeout sed grep; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$build_dir"

# Copy a model and set its constants, for example LLR_STALLS=false
prepare() {
  local source=$1 target=$2
  shift 2
  [[ -f $source ]] || fail "$source not found"
  cp "$source" "$target"
  local setting name value
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    [[ $(grep -c "^  $name: .*;\$" "$target") -eq 1 ]] || fail "constant $name not found once in $source"
    sed -i "s/^  $name: .*;\$/  $name: $value;/" "$target"
  done
}

# Generate, compile and check one configuration within the model's remaining time
check() {
  local model=$1 config=$2 deadlock=$3 deadline=$4
  shift 4
  local name=${model}_${config}
  local log=$build_dir/$name.log
  local remaining=$(( deadline - $(date +%s) ))
  (( remaining > 0 )) || fail "$model ran past $limit_seconds s"

  echo "model: $name: generating"
  prepare "$model_dir/$model.m" "$build_dir/$name.m" "$@"
  rumur --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$build_dir/$name.c" "$build_dir/$name.m" >"$build_dir/$name.rumur.log" 2>&1 \
    || fail "$name: rumur failed, see $build_dir/$name.rumur.log"
  gcc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
    || fail "$name: gcc failed"

  remaining=$(( deadline - $(date +%s) ))
  (( remaining > 0 )) || fail "$model ran past $limit_seconds s"
  echo "model: $name: checking (at most $remaining s)"
  local status=0
  timeout "$remaining" "$build_dir/$name" >"$log" 2>&1 || status=$?
  if (( status == 124 )); then
    fail "$name ran past $limit_seconds s, see $log"
  fi

  # Report the result
  local summary
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  grep -h 'cover ".*" \(hit\|not hit\)' "$log" | sed "s/^[[:space:]]*/model: $name: /" || true
  if (( status != 0 )) || ! grep -q 'No error found' "$log"; then
    grep -m 1 -A 2 -E 'error trace for the error|violated|not hit' "$log" | sed "s/^/model: $name: /" || true
    fail "$name: ${summary:-no summary}, see $log"
  fi
  [[ -n $summary ]] || fail "$name: no state count in $log"
  echo "model: $name: PASS, $summary"
}

# Cache messages
deadline=$(( $(date +%s) + limit_seconds ))
check raker_cache_msgs full off "$deadline"

# Scheduler pipeline, stalls, parameter rewrite and full rate run separately
deadline=$(( $(date +%s) + limit_seconds ))
check raker_sched_pipe stalls stuttering "$deadline" \
  LLR_STALLS=true SENSE_GAPS=true HOST_REWRITES=false SET_COUNT=1 PARAMETER_WORDS=2
check raker_sched_pipe rewrite stuttering "$deadline" \
  LLR_STALLS=false SENSE_GAPS=false HOST_REWRITES=true PARAMETER_WORDS=2
check raker_sched_pipe fullrate stuttering "$deadline" \
  LLR_STALLS=false SENSE_GAPS=false HOST_REWRITES=false WORDS_PER_SLICE=10

echo "model: all models pass"
