#!/bin/sh
# Usage: run_model.sh OUTDIR NAME SOURCE EXPECTED [CONSTANT=VALUE | NO_LIVENESS ...]
# EXPECTED is empty for a run that must pass, else text of the error it must report.
set -u

out=$1
name=$2
source=$3
expected=$4
shift 4
limit=${MODEL_TIME_LIMIT:-1200}

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL $name: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi

mkdir -p "$out"
model=$out/$name.m
log=$out/$name.log
cp "$source" "$model"

for setting in "$@"; do
  # rumur proves liveness far slower than it explores, so the larger
  # configurations leave it to the smaller ones
  if [ "$setting" = NO_LIVENESS ]; then
    sed -i '/^liveness/,/;$/d' "$model"
    continue
  fi
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$model"; then
    echo "FAIL $name: $source has no constant $constant" >&2
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$model"
done

rumur --deadlock-detection stuck --output "$out/$name.c" "$model" || {
  echo "FAIL $name: rumur could not translate $model" >&2
  exit 1
}
${CC:-gcc} -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || {
  echo "FAIL $name: the verifier did not compile" >&2
  exit 1
}

start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -A2 "State Space Explored" "$log" | tail -n 1 | awk '{print $1}')

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: still running after $limit s (see $log)"
  exit 1
fi

# A pass needs the verifier's own verdict, not only its exit status.
if [ -z "$expected" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "PASS $name: $states states, $seconds s"
    exit 0
  fi
  echo "FAIL $name: $(grep -m 1 -A 2 'error trace for' "$log" | tail -n 1 | sed 's/^[[:space:]]*//') (see $log)"
  exit 1
fi

if [ "$status" -ne 0 ] && grep -m 1 -A 2 "error trace for" "$log" | grep -qF "$expected"; then
  echo "PASS $name: fault found ($expected), $states states"
  exit 0
fi
echo "FAIL $name: expected \"$expected\", got exit status $status (see $log)"
exit 1
