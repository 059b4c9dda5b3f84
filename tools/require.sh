#!/bin/bash
# Tools that the checks need on the PATH
missing=0
for tool in signoff verilator poppy gatesyn laypnr eqcheck openroad python3 make; do
    if command -v "$tool" >/dev/null 2>&1; then
        echo "require: $tool at $(command -v "$tool")"
    else
        echo "require: missing tool: $tool"
        missing=1
    fi
done
exit "$missing"
