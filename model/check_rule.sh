#!/bin/sh
# Model run with one constant changed

model=$1
constant=$2
value=$3
expect=$4
build=$5
name=${model}_${constant}_${value}
directory=$build/rules

# Make the variant
mkdir -p "$directory"
sed "s/^  $constant: .*;/  $constant: $value;/" "$model.m" > "$directory/$name.m"
if cmp -s "$model.m" "$directory/$name.m"; then
  echo "rule $name: constant $constant not found in $model.m"
  exit 1
fi

# Build it
rumur --threads "${THREADS:-4}" --deadlock-detection off --output "$directory/$name.c" "$directory/$name.m" > /dev/null || exit 1
cc -O2 -mcx16 -o "$directory/$name" "$directory/$name.c" -lpthread || exit 1

# Run it and compare the verdict
echo "rule $name: checking, expecting $expect"
timeout 300 "$directory/$name" > "$directory/$name.log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  echo "rule $name: over the time limit"
  exit 1
fi
verdict=pass
if [ "$status" -ne 0 ]; then
  verdict=fail
fi
message=$(grep -v 'thread [0-9]*:\|further liveness' "$directory/$name.log" \
  | grep -A2 'error trace for the error\|liveness property .* violated' \
  | grep -v 'error trace for the error\|^[[:space:]]*$' | head -1 \
  | sed 's/^[[:space:]]*//; s/^Assertion failed: [^:]*:[^:]*: //; s/:$//')
states=$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$directory/$name.log")
echo "rule $name: $verdict ($states) $message"
if [ "$verdict" != "$expect" ]; then
  echo "rule $name: expected $expect"
  exit 1
fi
