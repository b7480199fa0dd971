#!/bin/sh
# RTL whose MISO enable register is neither reset nor reloaded, for the four-state run to reject
# Usage: tests/cases/four_state_bad_rtl.sh FOLDER (the copy goes to FOLDER/rtl)
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
folder=$1

rm -rf "$folder/rtl"
mkdir -p "$folder"
cp -r "$root/rtl" "$folder/rtl"
sed -i -e "/^ *miso_en_reg <= 1'b0;/d" -e "s/miso_en_reg <= selected;/miso_en_reg <= miso_en_reg ^ selected;/" \
    "$folder/rtl/hopt_spi.v"
grep -q "miso_en_reg <= miso_en_reg ^ selected;" "$folder/rtl/hopt_spi.v"
if grep -q "miso_en_reg <= 1.b0;" "$folder/rtl/hopt_spi.v"; then
    exit 1
fi
