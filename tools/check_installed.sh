#!/usr/bin/env bash
# The installed tools come with the machine and cannot be fetched here
status=0
for command in gatesyn laypnr poppy eqcheck signoff verilator openroad; do
  if ! command -v "$command" > /dev/null; then
    echo "$command is not installed"
    status=1
  fi
done
exit $status
