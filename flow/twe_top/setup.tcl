# Subsystem top settings

set design twe_top
set macro_names {twe_slice}
set macro_lefs [list $::env(SLICE_VIEWS)/twe_slice.lef]
set macro_libs [list $::env(SLICE_VIEWS)/twe_slice_SS.lib]

# Floorplan around the slice outline: west region, four columns with channels, east region,
# two rows about the spine
set west_region 60.0
set channel 12.0
set east_region 24.0
set spine 50.0
set columns 4
set core_margin 0.54
set macro_halo 1.0
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Slice s stands in column s/2 and row s%2; the upper row is mirrored so that its ports face the spine
set row_orientations {R0 MX}

# Layers and pins. Signals leave M1 to the cells' own pins and rails.
set routing_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9
set west_pin_layer M4
set east_pin_layer M4
set south_pin_layer M5
set north_pin_layer M5
set pin_pitch 0.096
# The west and east pins stand in bands centred on the spine, where their buses run
set west_pin_band 170.0
set east_pin_band 90.0
set west_pin_groups {walk_ resp_ req_ reg_ cfg_clk cfg_rst_n}
set east_pin_groups {lane0_ lane1_ lane2_ lane3_}
set south_pin_groups {core_clk core_rst_n scan_en test_mode scan_in}
set north_pin_groups {scan_out}

# Power: bumps of each rail 50 um apart, each given as points on the M9 straps under its pad
set bump_pitch 50.0
set bump_pad 16.0
set m9_pitch 10.0
set m8_pitch 10.0

# Placement
set place_density 0.5
set utilization_max 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan: the top's own chains, four on core_clk and one on cfg_clk; the reset synchronizers stay off
set core_chains {16 17 18 19}
set cfg_chains {20}
set unscanned {*reset_sync*}
