#!/bin/bash
# Build stage runner: runs a stage unless the content of its inputs is unchanged since it last passed

# Usage: stage.sh STAMP_DIR NAME "UPSTREAM STAGES" "INPUT PATHS" COMMAND...
# The stage's key is the SHA-256 of its name, the keys of its upstream stages, the path and content of every file
# under its input paths, the command line and the versions of the tools. A stage runs when it has no key, when its key
# differs or when an upstream stage has none; it writes its key only when its command exits with status 0. Dates play
# no part, so a new checkout of the same files skips what an earlier run of the same build folder passed.

set -o pipefail

if [ $# -lt 5 ]; then
  echo "usage: stage.sh STAMP_DIR NAME \"UPSTREAM\" \"INPUTS\" COMMAND..." >&2
  exit 2
fi
stamps=$1
name=$2
upstream=$3
inputs=$4
shift 4

fail() {
  echo "stage $name: FAIL $*"
  exit 1
}

mkdir -p "$stamps" || fail "can't make $stamps"

# Key of the stage
key_text() {
  echo "stage $name"
  for stage in $upstream; do
    [ -s "$stamps/$stage.key" ] || fail "upstream stage $stage has not passed"
    echo "upstream $stage $(cat "$stamps/$stage.key")"
  done
  for path in $inputs; do
    [ -e "$path" ] || fail "missing input $path"
    find "$path" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum || fail "can't read $path"
  done
  echo "command $*"
  echo "openroad $(openroad -version 2>/dev/null | head -n 1)"
  echo "yosys $(yosys -V 2>/dev/null | head -n 1)"
  echo "signoff $(signoff --version 2>/dev/null | head -n 1)"
}
text=$(key_text "$@") || { echo "$text" | grep '^stage .*FAIL'; exit 1; }
key=$(printf '%s\n' "$text" | sha256sum | cut -d' ' -f1)

if [ -s "$stamps/$name.key" ] && [ "$(cat "$stamps/$name.key")" = "$key" ]; then
  echo "stage $name: inputs unchanged since it passed on $(date -u -r "$stamps/$name.key" '+%F %H:%M UTC'), skipped"
  exit 0
fi

# Run it
rm -f "$stamps/$name.key"
printf '%s\n' "$text" > "$stamps/$name.inputs"
echo "stage $name: running $* ($(date -u '+%F %H:%M UTC'))"
start=$(date +%s)
"$@"
status=$?
minutes=$(( ($(date +%s) - start + 30) / 60 ))
if [ $status -ne 0 ]; then
  fail "exit status $status after $minutes min"
fi
echo "$key" > "$stamps/$name.key"
echo "stage $name: passed in $minutes min"
