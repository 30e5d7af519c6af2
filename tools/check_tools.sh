#!/bin/bash
# Installed tools of the build

missing=0
for tool in make python3 sha256sum patch git verilator sby yosys yosys-abc yices-smt2 openroad klayout signoff gatesyn laypnr eqcheck poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed"
    missing=1
  fi
done
if [ "$missing" -eq 0 ]; then
  echo "tools: all installed"
fi
exit "$missing"
