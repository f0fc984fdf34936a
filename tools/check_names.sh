#!/usr/bin/env bash
# Files outside tools/ must not name the four programs of this folder.
# With arguments, those files are read; without, every tracked file.
set -uo pipefail
pattern='\b(gatesyn|laypnr|poppy|eqcheck)\b'

if [ "$#" -gt 0 ]; then
  found=$(grep -n -I -i -E "$pattern" -- "$@")
  status=$?
else
  found=$(git grep -n -I -i -E "$pattern" -- . ':!tools/')
  status=$?
fi

# grep gives 1 for no match and 2 or more when it could not read
if [ "$status" -gt 1 ]; then
  echo "FAIL tool names: the search did not run (exit $status)"
  exit 1
fi
if [ -n "$found" ]; then
  echo "$found" | head -20
  echo "FAIL tool names: $(echo "$found" | wc -l) lines outside tools/ name a program of tools/"
  exit 1
fi
echo "PASS tool names: no file outside tools/ names a program of tools/"
