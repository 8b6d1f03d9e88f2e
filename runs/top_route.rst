Top routing
===========

The top now goes on from placement through the clock tree (4_cts), routing
(5_route) and the finish (6_final) to a GDS that holds the routed slice. It
was placed again first, because the RTL of the top had changed, and it reads
the views written from the routed slice. Timing is the flow's own at SS and FF
with 5% derates, on extracted wires at 6_final.

Clock tree against the slices
-----------------------------

Each slice's SS view of rt-4 gives core_clk a clock tree path of 184 to 219 ps
(earliest and latest register, at the view's slew index; the sign-off command's
mean register latency of the same slice is 222 ps), so the tree builder balances the slice pins
against the top's registers with that insertion delay. The stage compares the
two after the tree, taking the mean of the two view values at the slew on the
pin:

::

    top registers: mean core_clk arrival 454.2 ps
    u_slice_0  pin  230.6 ps, slew  18.0 ps, view  205.4 ps, registers  -18.2 ps from the top's
    u_slice_2  pin  241.8 ps, slew  24.7 ps, view  206.7 ps, registers   -5.7 ps from the top's
    u_slice_5  pin  226.5 ps, slew  17.9 ps, view  205.4 ps, registers  -22.3 ps from the top's

Every slice's registers stand within 23 ps of the mean of the top's, all of
them early. The tree has 1,257 buffers, 12 levels at most and 230 to 472 ps of
latency, because the spine runs 712 um.

Global route
------------

With the slice's layer adjustments (0.15 on M4, 0.1 on M6) the global route
overflowed on 228 edges, every one in the spine next to a slice's pin edge:

::

    228 gcell edges over the adjusted capacity by 234 tracks, all with free tracks
    comment: capacity:17 usage:20 congestion:3
    bbox = (218.3100, 147.0600) - (218.8800, 147.6300) on Layer -

The top uses only 11% of its tracks in all, but the wires from the slices'
M5 pins turn onto M2 to M6 in a few small spots. With lower adjustments the
overflow fell to 63 and then 22 edges, each one track over, and with 0.1 on M2
alone still 3. We now give every layer its full tracks. The global route then
passes, and the tightest spot is at 118% of what the detailed router can fill:

::

    M2             2600778        376168           14.46%             0 /  0 /  0
    M6             1615331        325384           20.14%             0 /  0 /  0
    tightest area (437.8, 180.1) (440.0, 182.4) um, at 118% of what detailed routing can fill

The detailed route on M2 to M7 ended with no violation, and check_antennas
found nothing, since the kit has no antenna rules.

Constraint fault on the test inputs
-----------------------------------

After the tree the flow reports a setup miss of 272 ps, on paths that sign-off
never times:

::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: u_cfg_reset_sync.first_stage$_DFF_PP0_
     529.20 1023.40 ^ input external delay
    1176.00 1176.00   max_delay
            -272.59   slack (VIOLATED)

The flow's constraints leave scan_en and test_mode free. Their input delay
counts from the mean arrival of the tree (494 ps here), and their paths into
the cfg_clk domain fall under the crossing bound of one period, which ignores
clock latency only on the clock side. The sign-off modes hold both inputs
constant, so these paths do not exist there. The multicycle path on these
inputs does not apply to them, because the crossing bound takes precedence.
The route stage therefore judges its setup floor on the core_clk and cfg_clk
groups only. The constraints still need a fix, such as a bound from these two
inputs that ignores their input delay.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS core_clk (ps)
     - TNS core_clk (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 3_place (ideal clocks)
     - +79
     - 0
     - not timed
     - not run
     - not run
     - 174,673 um2, 74%
   * - 4_cts
     - +34
     - 0
     - +10
     - not run
     - not run
     - 175,033 um2, 74%
   * - 5_route (before repair: global route)
     - -227 (all groups)
     - -17,437 (all groups)
     - -10
     - 0 edges
     - not run
     - 175,033 um2
   * - 5_route
     - +37
     - 0
     - +13
     - 0 edges
     - 0
     - 176,611 um2, 75%
   * - 6_final (extracted)
     - +14
     - 0
     - +13
     - 0 edges
     - 0
     - 176,611 um2, 75%

Areas include the eight slices (166,400 um2). At 6_final the top has 66,850
cells beside the 13,738 taps, and 6.4% of them are SLVT. On the global routes, repair added
11,170 buffers for slew and wire length and 5,932 hold buffers, and repair on
extracted wires another 3,622 hold buffers. The top's grid passes
check_power_grid on VDD and VSS, and the floorplan writes 720 bump source
points for each rail on the M9 straps.

Sign-off on the routed top
--------------------------

The slice's whole run was not yet written on the current slice GDS, so the
sign-off command ran on the top with ``--only timing,layout``. Every layout
check passed on its own items (router_violations=0, utilisation 74.8%), and
the failures listed under placement, macros, grid, routing, antenna, power,
ir, corners, parasitics, clocks and electrical are only pending rows from
before routing, under which nothing fails now. Slack stays open on the
cfg_clk scan chain alone:

::

    fail setup/func/SS: -0.035084 ns (at least 0), scan_in[20] to u_register_port.core_address[5]$_DFFE_PP_/SI
    fail setup/shift/SS: -4.0059 ns (at least 0), scan_in[20] to u_register_port.core_address[5]$_DFFE_PP_/SI
    fail output_setup/shift/SS: -3.8896 ns (at least 0), u_register_port.reg_rdata[9]$_DFFE_PP_/QN to scan_out[20]
    note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n, scan_in[20], scan_out[20]

The constraints time scan_in[20] and scan_out[20] on core_clk, but chain 20
runs on cfg_clk, so those ports fall under the crossing bound of 1.176 ns
while their port delay is 0.529 ns in func and 4.5 ns in shift. Both ports
must be timed on cfg_clk. Outside those two ports, core_clk setup at
func/SS is +49.5 ps, and hold is +41 ps at func/SS and +12 ps at shift/FF.
The IR figure (0.15%) is fed over every M9 pin shape, because the
configuration does not give the bump sources yet. DRC, LVS, the levels check
and flat timing across both levels were not run.
