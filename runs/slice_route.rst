Slice routing
=============

The slice now goes on from placement through the clock tree (4_cts), routing
(5_route) and the finish (6_final) to a GDS, and the views that the top reads
come from the routed slice. Timing below is the flow's own at SS and FF with
5% derates, 10% on the SRAMs, on extracted wires unless the column says
otherwise. The first two runs were made on the 160 x 130 um outline of
commit d887f49, the third on 5999b5d, whose netlist has the same 31,517 cells.

First route (rt-1)
------------------

The global route at a flat adjustment of 0.25 on M2 to M6 overflowed on 66
edges, 62 of them on M6 over the central gap, while M2 stood at 25% use:

::

    M2              252562         63106           24.99%             0 /  0 /  0
    M6              306621        138968           45.32%             1 /  0 / 62
    tightest area (82.1, 47.9) (84.4, 50.2) um, at 106% of what detailed routing can fill

M6 already gives up a strap every 4.32 um to the grid, so we left it almost all
its tracks (0.05), gave M4 and M5 a little more room and kept some of M2 in
hand for pin access. That routed globally without overflow. The router then
left two M4 spacing markers:

::

    violation type: Metal Spacing
        srcs: net:_08722_ inst:u_bank_1.u_key_ram.u_macro
        bbox = (69.2950, 42.5760) - (69.3190, 42.6240) on Layer M4

Both lie on the seam of a stacked pair of key SRAMs. The SRAMs are 42.0 um tall
and were abutted, so the lowest pin of the upper one (rd_out[0], 48 nm above its
edge) sat 48 nm from the M4 blockage of the lower one, and its wire could not
keep the spacing. The finish also stopped, because the fillers were RVT only
and an SLVT row needs its own implant (DPL-0050).

Stacked SRAMs, fillers and sign-off (rt-2)
------------------------------------------

We put 0.96 um between the stacked key SRAMs and placed fillers of all three
thresholds. The slice then routed clean and the whole sign-off ran on it.
Timing, routing, DRC and LVS passed (setup +70 ps at SS, hold +10 ps at FF,
no router or deck marker), but two checks failed on the layout:

::

    fail slew/func/TT: 133.02 ps (at most 60), walk_data_port[9]$_DFF_P_/CLK; 61 of 8529 pins over
    fail port_buffers: 5 ports meet logic with no buffer or pad between: config_valid, scan_out[0], scan_out[1], scan_out[2], walk_valid

The SRAM clock pins had been hung on the nearest leaf of the register tree.
Each loads 25 fF, as much as fifty flops, and the key stack put two of them on a
BUFx4 leaf beside the walk port registers. Each SRAM now gets a BUFx12f of its
own, driven from the same net as that leaf, so it is clocked at the leaf level.
The port buffers were there after placement, and later repairs removed some
again, so the cell at each port is now kept (630 cells). The second global
route after repair, which was incremental, then left a few edges over capacity
beside the key SRAM pins, so it is a full route now and M4 keeps 0.15.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - rt-1
     - detailed route (finish stopped)
     - +60
     - 0
     - +12
     - 0
     - 2
     - 75% with macros
   * - rt-2
     - GDS and whole sign-off
     - +70
     - 0
     - +10
     - 0
     - 0
     - 6,592 um2 of cells, 74.9%
   * - rt-3
     - GDS and whole sign-off
     - +60
     - 0
     - +13
     - 0
     - 0
     - 6,574 um2 of cells, 74.8%

The WNS and hold of rt-2 and rt-3 are the sign-off command's (setup at SS, hold
at FF). Hold repair keeps 10 ps in hand at both corners, and in rt-3 it added
about 5,100 buffers: 2,600 after the tree, 1,350 on the global routes and 1,200
on extracted wires. Most sit on scan paths between gated groups and on the
input ports, whose registers are clocked later than the mean. The clock tree
has 545 buffers and the nine SRAM clock buffers. The tree builder's own
report on rt-3's placement, before routing, gives 232 to 245 ps from the clock
port to the registers at SS and 12 ps of skew. These are placement estimates,
and they differ from the sign-off command's mean register latency on the routed
slice (222 ps in rt-4) and from the views' earliest and latest clock tree paths
(184 to 219 ps in rt-4, top_route.rst).

With rt-3 every layout check of the sign-off command passes:

::

    slew/func/TT: 33.443 ps (at most 60), 0 of 8529 pins over
    port_skew/func/SS/core_clk: 0.011 ns (at most 0.0588)
    port_buffers: 0 ports meet logic with no buffer or pad between
    router_violations=0 drc_violations=0 ir_drop_pct=0.28 power_mw=76.9

The cells and taps now fill 56% of the core outside the macros, against 51%
after placement, because of the tree and the hold buffers. The shift-mode
check on the routed slice with the sign-off command's parasitics passes at SS
(hold +41 ps) and FF (hold +12.7 ps), with all 8,529 scan flops clocked.

What is still failing or unchecked: the gate-level runs of the testbench stop
in the top's lane output assertion from one random start state (seed 3), on
the synthesized and the routed netlist alike, so the cause is not in the
layout. Sixteen slice inputs are unread and not yet listed as allowed. The top
has not been placed again against the routed slice's views, and flat timing
across both levels has not been run.
