#!/bin/sh
# Stage runner (stage.sh BUILD_DIR NAME INPUTS OUTPUTS COMMAND...; reruns when the inputs' content changes)

set -u
build_dir=$1
name=$2
inputs=$3
outputs=$4
shift 4

stamps="$build_dir/stamps"
logs="$build_dir/logs"
mkdir -p "$stamps" "$logs"

# Hash the inputs' content and the command
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "$name: missing input $file" >&2
    exit 1
  fi
done
hash=$( { sha256sum $inputs; echo "$*"; } | sha256sum | cut -d' ' -f1 )

# Skip the stage when nothing changed and its outputs are there
current=yes
for file in $outputs; do
  [ -f "$build_dir/$file" ] || current=no
done
if [ "$current" = yes ] && [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

# Run the stage and keep its log
rm -f "$stamps/$name"
echo "$name: running, log in $logs/$name.log"
start=$(date +%s)
if ! "$@" > "$logs/$name.log" 2>&1; then
  grep -E "ERROR|Error" "$logs/$name.log" | tail -5 >&2
  echo "$name: failed after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
echo "$hash" > "$stamps/$name"
echo "$name: done in $(( $(date +%s) - start )) s"
