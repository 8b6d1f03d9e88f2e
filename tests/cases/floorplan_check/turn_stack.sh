#!/bin/sh
# Turns the key stack SRAM of the placed slice from FN to N, which puts its pins on the far side
set -e
def=build/layout/twe_slice/3_place.def
sed 's/^\(    - u_scheduler\.u_stack\.u_macro fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/\1 N ;/' $def > $def.bad
cmp -s $def $def.bad && { echo "turn_stack: the key stack was not found in $def"; exit 1; }
rm -f $def
mv $def.bad $def
