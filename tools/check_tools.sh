#!/usr/bin/env bash
# Installed tools

set -u
status=0
for tool in gatesyn laypnr eqcheck poppy signoff openroad verilator; do
    if command -v "$tool" > /dev/null; then
        echo "tools: $tool at $(command -v "$tool")"
    else
        echo "tools: FAIL: $tool is not on PATH"
        status=1
    fi
done
exit $status
