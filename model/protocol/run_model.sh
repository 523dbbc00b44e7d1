#!/bin/sh
# ============================================================================
# run_model.sh               Build, run and judge one Murphi model
# ============================================================================
#
# usage: run_model.sh MODEL.m WORKDIR VARIANT EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or the name of the property that must fail.

set -u

model=$1
workdir=$2
variant=$3
expect=$4
shift 4

threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}

mkdir -p "$workdir"
base=$workdir/$(basename "$model" .m)_$variant

# apply switches
cp "$model" "$base.m"
for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $name *: *[0-9]*;" "$base.m" || { echo "FAIL $variant: no constant $name"; exit 1; }
    sed -i "s/^\(  $name *: *\)[0-9]*;/\1$value;/" "$base.m"
done

# generate, compile, run
rumur --quiet --threads "$threads" --deadlock-detection off \
      --output "$base.c" "$base.m" || { echo "FAIL $variant: rumur"; exit 1; }
cc -O2 -mcx16 -o "$base" "$base.c" -lpthread || { echo "FAIL $variant: cc"; exit 1; }

start=$(date +%s)
timeout "$limit" "$base" > "$base.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$base.log" | tail -1)
failed=$(grep -m1 -E 'failed|Error|error' "$base.log" | grep -v 'No error found')

# judge
if [ "$status" -eq 124 ]; then
    echo "FAIL $variant: ran past ${limit} s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$base.log"; then
        echo "PASS $variant: no error, ${states:-?} states, ${seconds} s"
        exit 0
    fi
    echo "FAIL $variant: $failed"
    exit 1
fi

if grep -q "$expect" "$base.log" && ! grep -q 'No error found' "$base.log"; then
    echo "PASS $variant: counterexample for \"$expect\", ${seconds} s"
    exit 0
fi
echo "FAIL $variant: expected \"$expect\" to fail, got: ${failed:-no error}"
exit 1
