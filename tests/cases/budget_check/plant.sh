#!/bin/sh
# Cuts the outside's share of the fill broadcast in func to 500 ps, below the 760 ps at
# which the top delivers it to the far columns
set -e
sdc=constraints/twe_slice_common.sdc
sed 's/^\(set port_budget(fill) {.* func {\)[0-9]* /\1500 /' $sdc > $sdc.bad
cmp -s $sdc $sdc.bad && { echo "plant: no func budget of the fill group in $sdc"; exit 1; }
mv $sdc.bad $sdc
