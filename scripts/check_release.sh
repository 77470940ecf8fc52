#!/usr/bin/env bash
# ---------------------------------------------------------------
# check_release.sh : a patch's start layout is the recorded release
# ---------------------------------------------------------------

# check_release.sh RECORD LEVEL DEF
#
# RECORD holds lines 'LEVEL_def_sha256 HEX'. Passes when DEF's SHA-256
# equals the value recorded for LEVEL; a missing record, file or value
# fails.
set -u
record=$1
level=$2
layout=$3
if [ ! -f "$record" ] || [ ! -f "$layout" ]; then
  echo "release: FAIL $record or $layout is missing"
  exit 1
fi
expected=$(awk -v key="${level}_def_sha256" '$1 == key { print $2 }' "$record")
if [ -z "$expected" ]; then
  echo "release: FAIL $record records no ${level}_def_sha256"
  exit 1
fi
actual=$(sha256sum "$layout" | cut -d' ' -f1)
if [ "$actual" != "$expected" ]; then
  echo "release: FAIL $layout is $actual, $record records $expected for $level;" \
    "the patch was written for another layout, so it is not applied"
  exit 1
fi
echo "release: $level $layout is the recorded release ($actual)"
