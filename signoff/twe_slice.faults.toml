# Bad inputs on which the slice's own checks were seen to fail, kept in tests/cases

[[fault]]
name = "utilization_routed_as_placed"
build = "sh tests/cases/utilization/routed_as_placed.sh"
command = "make --no-print-directory utilization UTILIZATION_STAGES=twe_slice/3_place"
says = "FAIL stage 3_place"
needs = ["build/layout/twe_slice/3_place.odb", "build/layout/twe_slice/6_final.odb"]

[[fault]]
name = "scan_shift_tied_scan_input"
build = "python3 tests/cases/scan_shift/tie_scan_input.py"
command = "make --no-print-directory scan-shift-slice"
says = "SCAN CHAINS FAIL"
needs = ["build/layout/twe_slice/6_final.v"]

# The placed database is taken as built, so that the DEF is judged as planted
[[fault]]
name = "floorplan_check_turned_stack"
build = "sh tests/cases/floorplan_check/turn_stack.sh"
command = "make --no-print-directory -o build/layout/twe_slice/3_place.odb floorplan-check-slice"
says = "FAIL macro key stack"
needs = ["build/layout/twe_slice/3_place.def"]

# The scan shift with delays, on the slice's FF parasitics with one scan flop's clock
# wire made a nanosecond slow, which the simulation shows as a chain one bit short
[[fault]]
name = "scan_shift_delays_late_clock"
build = "python3 tests/cases/scan_shift_delays/late_clock.py"
command = "make --no-print-directory scan-shift-delays-slice-FF SDF_CORNERS=FF"
says = "scan_shift_delays slice FF: FAIL"
needs = ["build/layout/twe_slice/6_final.v", "build/layout/twe_slice/views/6_final_FF.spef"]
