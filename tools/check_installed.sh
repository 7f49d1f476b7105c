#!/bin/bash
# Stop early when a tool that the build calls is not installed
set -u
status=0
for tool in gatesyn laypnr eqcheck poppy openroad signoff verilator; do
    if ! command -v "$tool" > /dev/null; then
        echo "ci: $tool is not installed"
        status=1
    fi
done
exit $status
