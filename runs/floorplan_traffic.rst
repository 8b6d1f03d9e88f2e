Floorplan traffic
=================

Healy's thesis, *Performance and Temperature Aware Floorplanning Optimization
for 2D and 3D Microarchitectures* (section 3.2, Intermodule Communication),
weights each wire between modules by the traffic that a cycle-accurate
simulation counts on it. We did the same for the spine of the routed top: the
testbench's workload run counts the transfers on each link, and the routed
layout gives each link's length. The question was whether the slice order and
the station positions that the plan chose from the data flow still hold up
once the links are weighted by the sustained workload.

How the figures were made
-------------------------

The workload run prints a ``traffic`` line for each link in the warm-up and
in the measured pass. It sees the ports and registers only, so it counts:

* walks by column, from the end records on each lane,
* records by column at the lanes, and kind 0 and 1 records by slice from
  ``INTERACTIONS_s``,
* requests raised by each slice from ``MISSES_s``, and the requests and
  responses at the west edge,
* writes to the opening distances, which the configuration bus carries to
  every slice.

A column's walks and end records are split evenly between its two slices,
because the ports do not tell them apart. The fills that reach a slice are
taken as the requests that it raised. In the warm-up every slice raised
exactly the 363 requests seen at the west edge, so every response went to all
eight slices and the count is exact there.

``scripts/floorplan_traffic.py`` reads the routed top's DEF and the slice
abstract, places each unit at the centroid of its cells and each slice port
group at the centroid of its pins, and measures every link as a Manhattan path
through the stations on its way. A link's weight is its transfers times its
width in bits times its length, summed per 1000 cycles of the phase. The
inputs were the routed top of run rt-7 (commit 91d5129) and the log of the
workload run in the bench check of the sign-off command on the slice at commit
cca556a (``tests_per_kcycle`` 4046). The tables at the end of this record
were written by the script with:

::

    python3 scripts/floorplan_traffic.py --def build/layout/twe_top/6_final.def \
      --lef build/layout/twe_slice/twe_slice.lef \
      --log build/signoff/fn_slice/bench/run.test=workload.log \
      --output runs/floorplan_traffic_tables.rst \
      --source "the routed top of run rt-7 (91d5129) and the workload run of the bench at cca556a"

What the weights show
---------------------

The measured pass is all-local, so it makes no request and no fill. Its
weighted length is almost all records on their way east: 175,274 of 177,595
bit-mm per 1000 cycles (98.7%), against 2,217 for the walks and 105 for the
configuration bus. The warm-up is the opposite. Responses and fills make
15,088 of its 26,308 bit-mm per 1000 cycles, records 8,608 and requests 2,476.

Every slice puts out nearly the same number of records (4,068 to 4,196 of kind
0 and 1 in the measured pass), so the order of the slices along the spine
hardly matters. Of all 40,320 ways to place the eight slices in the eight
places, the best is 0.54% below the layout and the worst 0.32% above it. We keep slice s in column
s / 2, which also keeps each column's lane next to its slices.

The alternatives, each weighted by the same traffic:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Floorplan
     - Warm-up
     - Measured
   * - As built (rt-7)
     - 26,308
     - 177,595
   * - Upper row unmirrored, ports away from the spine
     - 30,991 (+17.8%)
     - 207,427 (+16.8%)
   * - Dispatch, merger and broadcast moved to mid-die, fed from the west edge
     - 21,143 (-19.6%)
     - 178,514 (+0.5%)
   * - Every link straight from end to end, past the stations
     - 24,804 (-5.7%)
     - 172,094 (-3.1%)
   * - Best and worst slice order
     -
     - 176,634 and 178,171 (-0.54%, +0.32%)

Mirroring the upper row is worth about 17% in both phases, because it puts
every slice's ports on the spine edge. A mid-die hub shortens the fills, which
only the cold warm-up makes, and lengthens every walk, so in the sustained
workload it is slightly worse. The stations and merge points cost 3.1% over
straight links in the measured pass, so the chosen path of each link is close to the
shortest. The floorplan stays as it is.

Note that the east output registers of lanes 0 to 2 were placed well inside
the die. Their ``out_data`` flops sit at x = 288, 396 and 557 um on a die
761 um wide, so lane 0 reaches its east port over about 470 um of wire after
the output register. The weighting does not change with where the register
sits on its path, and flat timing at rt-7 met the 420 ps east budget, but the
placement does not keep those registers at the edge that the force pipelines
abut. The flops' positions were read from the same DEF.

What was not checked
--------------------

The counts are transfers, not toggles, so the weights say nothing about how
often each wire switches. The walks and end records of the two slices in one
column are not told apart. The alternatives are computed from the same unit
positions and were not placed or routed, so their timing and congestion are
unknown. Latency through the stations, and the thesis's thermal and 3D
material, are out of scope here.

Tables
------

.. include:: floorplan_traffic_tables.rst
