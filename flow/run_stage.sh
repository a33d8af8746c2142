#!/bin/bash
set -e
stamp=$1
inputs=$2
settings=$3
shift 3

for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "run_stage: missing input $file" >&2
    exit 1
  fi
done

hash=$({
  for file in $inputs; do
    sha256sum "$file"
  done
  echo "$settings"
  echo "$*"
} | sha256sum | cut -d' ' -f1)

# The stage is skipped when its stamp holds the same hash of input contents, settings and command.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "run_stage: $(basename "$stamp" .stamp) is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$hash" > "$stamp"
