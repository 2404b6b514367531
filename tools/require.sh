#!/bin/sh
# Machine tools that the test command and make signoff need
set -u

missing=""
for program in gatesyn laypnr poppy eqcheck signoff openroad sta yosys sby z3 klayout; do
  command -v "$program" > /dev/null 2>&1 || missing="$missing $program"
done

if [ -n "$missing" ]; then
  echo "missing machine tools:$missing" >&2
  echo "these are not Debian packages: install them on the machine, see tools/README.rst" >&2
  exit 1
fi
echo "machine tools found: gatesyn laypnr poppy eqcheck signoff openroad sta yosys sby z3 klayout"
