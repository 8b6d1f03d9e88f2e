Crossbill-TWE integration notes
===============================

The chip sees one block, ``twe_top``. It contains eight placements of the
hardened walk slice ``twe_slice`` (instances ``u_slice_0`` to ``u_slice_7``)
and the top's own logic: dispatch, the miss coalescer, the response broadcast,
the spine stations, the interaction collector and the register port. Slice s
sits in column s / 2, counted from the west, and in row s mod 2. The lower row
is placed R0 and the upper row MX, so every slice has its pins on the spine
between the rows. The top takes walks and tree cells at its west edge, asks
the tree memory for the cells that its slices miss, and sends interactions to
the four force pipelines at its east edge. The ports, records and registers are
specified in the interface specification, and the floorplan, clocking and
budgets in the plan.

Every figure on this page comes from the closing layouts of both levels in run
rt-38 (commit 8d26137, rebuilt by the release 1.7 run), unless the text names
another run. The slice is 160 x 130 um, the outline frozen in the limits, and
the top 761.184 x 311.580 um.

Hand-off views
--------------

``make handoff`` writes the views of both routed levels into
``build/handoff/twe_slice/`` and ``build/handoff/twe_top/``. The timing models
and the parasitics are written in a session per corner, with only that
corner's libraries loaded, so a fast view never carries slow delays.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - File (LEVEL is twe_slice or twe_top)
     - Committed
     - Contents
   * - ``LEVEL.gds``
     - no
     - The layout merged with the kit's cells, and at the top with the
       slice's GDS. The SRAMs have no layout and stay black boxes.
   * - ``LEVEL.v``
     - no
     - The final netlist, without taps and fillers.
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - no
     - Extracted parasitics. The kit has one set of extraction rules, so
       the three files differ only in their headers.
   * - ``LEVEL.lef``
     - yes
     - The abstract, with every pin and the blockage of the routed layers.
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - yes
     - Timing models at each corner, written under the ``func``
       constraints without their driving cells.
   * - ``LEVEL_SS.clock``, ``_TT``, ``_FF``
     - yes
     - The mean clock arrival at the registers and the midpoint of the
       timing model's clock tree paths, at an ideal clock edge. A level is
       balanced by the mean.
   * - ``LEVEL_MODE_CORNER.sdc``
     - yes
     - The delivered constraints for ``func`` and ``shift`` at SS, TT and
       FF, described below.
   * - ``twe_top_west_pins.csv``, ``_east``, ``_south``, ``_north``
     - yes
     - The top's pins on each edge, in order, with direction, group, layer
       and position.
   * - ``twe_slice_pins.csv``
     - yes
     - The slice's pin map, with each pin's position in R0 and in MX.

The text views that a reader checks are kept in ``handoff/``, and the
sign-off run compares each of them with the one that ``make handoff`` has just
built. ``make handoff-commit`` copies a fresh build into ``handoff/``, so once
the final layouts are built the views are refreshed with that one command and
a commit. Each committed file starts with a comment line that names its
generator. That line replaces the writer's own first line, which names the
tool and its build, and the views hold no dates or paths. Two builds from the
same layouts gave identical bytes for every LEF, Liberty, SDC and pin file.

Interface timing
----------------

Every top port is registered just inside its edge, so no path runs from an
input to an output. The budget is the delay outside the block, counted from
the clock at the port registers, with a minimum of 0 in both directions. Each
input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 38 12 14 18 18

   * - Ports
     - Edge
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``walk_*``, ``resp_*``, ``req_*``
     - west
     - core_clk
     - 530 ps
     - 530 ps
   * - ``reg_*``
     - west
     - cfg_clk
     - 2.5 ns
     - 2.5 ns
   * - ``lane0_*`` to ``lane3_*``
     - east
     - core_clk
     - 420 ps
     - 420 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south, north
     - core_clk (chains 0 to 19), cfg_clk (chain 20)
     - 45% of the period
     - 45% of the period

At 1.176 ns the west budget leaves 646 ps less 25 ps of uncertainty for the
path from the port to its register, and the east budget leaves 756 ps. In
shift mode the scan ports get 4.5 ns of the 10 ns shift period on each side.

Delivered constraints
~~~~~~~~~~~~~~~~~~~~~

The project constraints count each budget from the mean clock arrival at the
registers, which they get from a helper of the sign-off installation. The
delivered files must stand alone, so ``scripts/delivered_sdc.tcl`` reads the
project constraints on the final netlist with its extracted parasitics, takes
each clock's early and late arrival at the register that the helper picks,
and writes them into the file as numbers. A max delay adds the late arrival
and a min delay the early one, with a plus for inputs and a minus for
outputs, which is how the timer treats a reference register. The mode file and
the common file are joined into one file per mode and corner, which also sets
the clocks as propagated. The generator then times the block again under the
delivered file and fails if any port's setup or hold slack moves by more than
0.005 ps. On the closing layouts the largest difference was 0.001 ps (make
handoff, 8d26137).

.. list-table:: Clock arrivals written into the delivered ``func`` constraints
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level and clock
     - SS (early, late)
     - TT (early, late)
     - FF (early, late)
   * - twe_top, core_clk
     - 392.4 ps, 454.0 ps
     - 296.6 ps, 340.3 ps
     - 241.2 ps, 279.0 ps
   * - twe_top, cfg_clk
     - 84.1 ps, 97.6 ps
     - 60.5 ps, 69.9 ps
     - 47.3 ps, 54.5 ps
   * - twe_slice, core_clk
     - 211.1 ps, 249.1 ps
     - 152.6 ps, 180.5 ps
     - 121.0 ps, 142.7 ps

In ``shift`` the registers that count differ a little, and the figures move by
up to 5.6 ps. Note that the arrivals follow the layout, so the delivered files
must be regenerated whenever either level is routed again.

Pins
----

The top's signal pins stand in bands centred on the spine. Pin positions are
the centres of their shapes, in um from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 20 48

   * - Edge
     - Pins
     - Layer
     - Span
     - Order
   * - west
     - 535
     - M4
     - y = 70.572 to 240.204
     - North to south: ``cfg_rst_n``, ``cfg_clk``, the register port,
       ``req``, ``resp`` and ``walk``. In each group the valid and ready
       pins come first, and each bus runs from its highest bit in the north
       to bit 0 in the south.
   * - east
     - 648
     - M4
     - y = 110.556 to 200.412
     - Lane 3 in the north to lane 0 in the south.
   * - south
     - 25
     - M5
     - x = 397.404 to 399.708
     - West to east: ``core_clk``, ``core_rst_n``, ``scan_en``,
       ``test_mode`` and ``scan_in[0]`` to ``scan_in[20]``.
   * - north
     - 21
     - M5
     - x = 397.596 to 399.516
     - ``scan_out[0]`` to ``scan_out[20]``.

The south and north pins lie in the middle channel, between columns 1 and 2.
The pin generator fails if a pin lies on an edge that the floorplan does not
give its group, so the files also confirm each pin's side.

The slice has all 645 signal pins on M3 and M5 along its spine edge, which is
the north edge as drawn (R0). The slice's pin map gives each pin once, from west
to east, for all eight instances. MX mirrors the slice about its horizontal
axis, so x is unchanged, y becomes 130 um less y, and the pins move to the
south edge. Both rows therefore present the same order from west to east. For
example, ``scan_en`` is at (11.100, 129.958) in R0 and at (11.100, 0.042) in
MX. The map is read from the slice's abstract, so it follows the routed slice.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - Pin
     - Function
     - func
     - shift
     - Entry
   * - ``core_clk``
     - core clock, the spine and all eight slices
     - 850 MHz
     - 100 MHz
     - south, x = 397.404
   * - ``cfg_clk``
     - register port only, asynchronous to core_clk
     - 200 MHz
     - 100 MHz
     - west, y = 239.916
   * - ``core_rst_n``
     - core reset, active low
     - asynchronous
     - no effect
     - south, beside core_clk
   * - ``cfg_rst_n``
     - cfg reset, active low
     - asynchronous
     - no effect
     - west, beside cfg_clk

The top's tree brings core_clk to the slices' clock pins earlier than to its
own registers, by the slice's mean insertion delay (205.9 ps at SS with an
ideal clock edge, more at the pin's real transition), so the port registers on
both sides of a slice boundary are clocked together. A top that holds the
slice must balance it by that mean, which the clock file beside each timing
view gives, and not by the view's clock tree paths: their midpoint is 8.7 ps
lower at SS and 3.9 ps lower at FF, because the slice's SRAMs are clocked
ahead of its registers. Our flow stops when a slice's registers are more than
30 ps from the mean of the top registers at its ports. On the closing layout
they are 1.4 ps before to 3.3 ps after the middle of the top's port register
arrivals at SS, measured on extracted wires, and the top's registers at each
slice's ports span 21.3 to 26.5 ps (run rt-38, run record Layout of the
five-context slice and the mended top).

The resets follow these rules:

* Each reset asserts asynchronously and must stay low for at least two rising
  edges of its own clock while that clock runs. Both are synchronized inside
  the top, core_rst_n at the clock entry and cfg_rst_n at the west edge.
* Either reset may come alone at any time, also in the middle of traffic.
  The effect at every port is given in the interface specification (Resets).
* After core_rst_n rises, the design sweeps its tables for at most 400
  core_clk cycles. ``walk_ready``, ``resp_ready``, ``req_valid`` and the
  lane valids stay low until the sweep ends, and ``walk_ready`` rises only
  after ``CONTROL.enable`` has been written 1.
* The tree memory must drop every outstanding response before core_rst_n
  rises. A core reset makes the design forget its requests, so a response
  that arrives after the sweep is taken, dropped and counted in ``DROPPED``
  and ``ERRORS[0]``. If a request for the same key is outstanding (taken at
  ``req`` since the reset), the stale response answers it instead, which
  would deliver an old cell if the tree changed across the reset.
* After cfg_rst_n rises, ``reg_ack`` can stay low for up to 16 cfg_clk
  cycles while the core side finishes the access that it had started.
* At power-up both resets must be asserted while the clocks run, after which
  the design behaves as after both. In shift mode ``test_mode`` holds both
  synchronizers released, so the resets have no effect.

Scan
----

The design has full scan with 21 chains, and no chain mixes clocks. All flops
except the two reset synchronizers are on a chain.

.. list-table::
   :header-rows: 1
   :widths: 20 15 40 25

   * - Chain
     - Clock
     - Contents
     - Length (flops)
   * - 4c + i (c = 0 to 3, i = 0 to 3)
     - core_clk
     - chain i of slice 2c, then chain i of slice 2c + 1
     - 4,458 each
   * - 16 to 19
     - core_clk
     - the top's core_clk flops
     - 3,475 or 3,476
   * - 20
     - cfg_clk
     - the top's cfg_clk flops
     - 84

Each slice chain holds 2,229 flops. The lengths were traced from the final
netlists by ``make scan-shift`` (commit 8d26137), which also shifted a
pattern through every chain. Chain n enters at ``scan_in[n]`` and leaves at
``scan_out[n]``. Every flop shifts on the rising edge of its clock.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. ``scan_en`` is also the test enable of every clock gate. The layout
flow times paths from ``scan_en`` and ``test_mode`` as a multicycle of eight
core_clk periods (9.41 ns), towards cfg_clk too. The tester must therefore
change ``scan_en`` and ``test_mode`` only while the clocks run at the shift
period or are stopped, and must leave at least 9.41 ns between such a change
and the next rising edge of either clock. At the 10 ns shift period one cycle
is enough. A capture at 850 MHz within eight core_clk periods of a change of
``scan_en`` is not covered by the timing.

Power
-----

The design has one supply pair, VDD and VSS, at 0.7 V nominal. Inside the
slice the rails run on M1 and M2 with straps on M5 and M6, and the slice's
supply pins are on M6. The top has its own rails, M7 straps that meet the
slices' M6 pins, and M8 and M9 for power only. Its supply pins are the M9
straps. The M7 straps are 0.288 um wide at a 5.4 um pitch, narrow so that their
via stacks leave room for routing on M3 and M5, and the M8 and M9 straps are
2 um wide at a 6 um pitch.

The top is fed from the chip's bump array. The bumps of each rail are 50 um
apart, and the two rails are offset by half a pitch. Each bump's 16 um pad
reaches the grid at points on the M9 straps under it, which gave 960 source
points per rail in sign-off. The sign-off configuration keeps these points in
a generated file, so a chip whose bumps lie elsewhere must give us its bump
map and have the IR drop run again.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static IR drop
     - VDD
     - VSS
     - Limit
   * - Slice grid (release 1.7 run)
     - 0.28%
     - 0.28%
     - 0.5%
   * - Top grid with slices as loads (release 1.7 run)
     - 2.10% (14.7 mV)
     - 2.24% (15.7 mV)
     - 2.5%
   * - Both levels added
     - 2.39%
     - 2.52%
     - 3%

The top draws 630.2 mW in the workload at TT (release 1.7 run). Each slice
draws 77.2 mW, 71.1 mW of it in its SRAMs. These figures rest on the
SRAMs' assumed power and are estimates.

Corners and derates
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Corner
     - Conditions
     - Use
   * - SS
     - 0.63 V, 100 C
     - setup and hold, in both modes
   * - TT
     - 0.70 V, 25 C
     - views and power
   * - FF
     - 0.77 V, 0 C
     - hold, in both modes

Every corner has a 5% derate on cell and net delays (0.95 early, 1.05 late)
and 10% on the SRAMs, whose timing views are typical only. The clock
uncertainty is 25 ps for setup and 8 ps for hold in every mode. The
delivered constraints carry all of these.

Limitations and open items
--------------------------

* The sign-off state of both levels is given in the README and in the run
  record Release 1.7 run. In that run both levels ended SIGNOFF PASS and
  every own check passed.
* Some margins of the release layout are thin. Hold at FF is +1.8 ps in the
  slice and +1.9 ps at the top, the largest register pair across the slice
  ports is 23.4 ps at SS against 25 ps, and the slice's key gap places at
  60.0% against the 60% region limit, so any growth of the slice fails the
  floorplan check.
* Every port delay of the top counts from one reference register near the
  clock's mean arrival, and a timer that loads one corner at a time can pick a
  different register from one that loads several. On one layout (rt-18) that
  moved the top's worst input hold at FF by 6.9 ps (runs/hold_cause.rst, Port
  hold margin), so the flow repairs the ports' hold 10 ps beyond their minimum
  delays. A chip timer that picks the reference otherwise may read the port
  hold figures a few picoseconds apart from ours.
* The status station is placed freely in the spine. Its registers for
  ``status_ready`` of ``u_slice_6`` and ``u_slice_7`` sit about 440 um from
  those pins, and the paths take up to 649 ps of the 780 ps budget at SS
  (+131.5 ps), so they are not the tightest on the top's side. The tightest
  setup margin is +26.4 ps, for ``scan_in`` of ``u_slice_6``, which the top's
  ``scan_in[15]`` pin feeds with no register between them, and the tightest
  hold margins are +12.0 ps at SS (``interaction`` of ``u_slice_2`` and
  ``u_slice_3``) and +13.7 ps at FF (``interaction_credit`` of ``u_slice_7``),
  in the run record Layout of the five-context slice and the mended top.
  Regions for the status and walk-done stations fixed their own paths in
  trials, but the tightest margin then moved to other slice ports, down to
  +22 ps, because the top's flow does not time the slice pins against the
  budget (runs/spine_stations.rst).
* The SRAMs are the kit's example memories, with typical-only timing, no
  layout and assumed power. Every timing, power and IR figure that rests on
  them is an estimate, and the GDS holds them as black boxes.
* The timing models leave out path exceptions that use ``-through`` or
  ``-to``, so they can be tighter than the block itself.
* The delivered constraints are checked on the flow's extraction. The
  sign-off command extracts its own parasitics, so its clock arrivals can
  differ from the delivered ones by a few picoseconds.
* The scan shift simulation runs with the final layouts' delays at SS and FF
  (runs/scan_shift_delays.rst), but its timing checks are approximate where
  their limits are negative, and its SDF carries no derates, so shift timing
  rests on the sign-off and flat timing runs in shift mode.