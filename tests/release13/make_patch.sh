#!/bin/sh
# Regenerate rtl_1.3.patch
# The patch takes the partition's RTL of the working tree (rtl/port and
# rtl/common) back to release 1.3 (commit 425bab2, tag v1.3). Run it from the
# project root after any change to those folders.
set -e
git diff --no-color --no-ext-diff -R 425bab2 -- rtl/port rtl/common > tests/release13/rtl_1.3.patch
echo "release13: wrote tests/release13/rtl_1.3.patch ($(grep -c '^diff --git' tests/release13/rtl_1.3.patch) files)"
