#!/bin/sh
# usage: run_model.sh MODEL FAULT pass|fail [NAME=VALUE ...]
# Exits 0 when the checker's verdict is the one expected. A time-out, a
# missing tool or a constant that cannot be set is never a pass or a catch.

model=$1
fault=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${LIMIT:-300}
name=${LABEL:-$model}
[ "$fault" != 0 ] && name=$name.fault$fault
dir=$build/$name

case $model in
ring_messages) deadlock=stuck ;;
bank_pipeline) deadlock=stuttering ;;
*) echo "$name: unknown model"; exit 1 ;;
esac

for tool in rumur cc timeout; do
    if ! command -v $tool > /dev/null; then
        echo "$name: FAIL, $tool not found"
        exit 1
    fi
done

mkdir -p "$dir" || exit 1
cp "$model.m" "$dir/model.m" || exit 1
for setting in "FAULT=$fault" "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$dir/model.m"
    if ! grep -q "^  $constant : $value;" "$dir/model.m"; then
        echo "$name: FAIL, cannot set $constant"
        exit 1
    fi
done

if ! rumur --quiet --threads "$threads" --pack-state off --deadlock-detection $deadlock \
        --output "$dir/model.c" "$dir/model.m"; then
    echo "$name: FAIL, rumur rejected the model"
    exit 1
fi
if ! cc -O2 -mcx16 -pthread -o "$dir/checker" "$dir/model.c"; then
    echo "$name: FAIL, checker did not compile"
    exit 1
fi

start=$(date +%s)
timeout "$limit" "$dir/checker" > "$dir/checker.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$dir/checker.log" | tail -n 1)
finding=$(sed -n '/error trace for the error/{n;n;p;}' "$dir/checker.log" | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
    echo "$name: FAIL, no verdict within $limit s"
    exit 1
fi
if [ $status -eq 0 ] && grep -q 'No error found' "$dir/checker.log"; then
    verdict=pass
elif [ $status -ne 0 ] && [ -n "$finding" ]; then
    verdict=fail
else
    echo "$name: FAIL, checker ended with status $status and no verdict (see $dir/checker.log)"
    exit 1
fi

if [ $verdict = pass ]; then
    echo "$name: no error, $states states, $seconds s"
else
    echo "$name: error \"$finding\", $states states, $seconds s"
fi

if [ $verdict != "$expect" ]; then
    if [ "$expect" = fail ]; then
        echo "$name: FAIL, planted fault not caught"
    else
        echo "$name: FAIL"
    fi
    exit 1
fi
[ "$expect" = fail ] && echo "$name: planted fault caught"
exit 0
