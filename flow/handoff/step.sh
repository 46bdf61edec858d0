#!/bin/bash
log_dir=$1
name=$2
shift 2
mkdir -p "$log_dir"
start=$(date +%s)
if ! "$@" > "$log_dir/$name.log" 2>&1; then
  tail -20 "$log_dir/$name.log"
  echo "hand-off step $name failed, see $log_dir/$name.log"
  exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$name $seconds" >> "$log_dir/times.txt"
echo "$name: $seconds s"
