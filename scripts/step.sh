#!/usr/bin/env bash
# Runs one step of make signoff, with its log and status in the given folder.
set -u

out=${1:?usage: step.sh FOLDER NAME COMMAND...}
name=${2:?usage: step.sh FOLDER NAME COMMAND...}
shift 2
mkdir -p "$out/status"
start=$SECONDS
"$@" >"$out/$name.log" 2>&1
echo "$? $((SECONDS - start))" >"$out/status/$name"
