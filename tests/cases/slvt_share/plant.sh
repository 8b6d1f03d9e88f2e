#!/bin/sh
# Puts the small DEF of mostly SLVT cells in place of the routed slice
set -e
cp tests/cases/slvt_share/6_final.def build/layout/twe_slice/6_final.def.bad
mv build/layout/twe_slice/6_final.def.bad build/layout/twe_slice/6_final.def
