Own checks on their settled rules
=================================

Four of our own checks could pass on a design that was wrong. The IR split
modelled each slice as a load at an assumed activity and read 1.20% and 1.73%
on the grid on which the sign-off command read 3.16% (rt-5). Port skew left out
the scan ports and the pairs that end on a clock gate, where the clocks of the
first pass differed by up to 104 ps. SLVT share fell back to the placed DEF when
the final one was missing, and the slice's shift timing ran on the placed slice
with estimated parasitics unless told otherwise. Utilization held the routed
slice to 52%, while the outline is frozen from the placed area. We changed each
of them, ran them all on the rt-7 layout (the slice of rt-4, the top of rt-7
and rt-8's sign-off report for the top's IR drop), and saw each fail on a bad
input.

Changes
-------

* ir_split reads the drop per rail from the sign-off report of each level,
  adds the two and judges the sum against 3%. It fails on a missing report,
  rail or figure, on a report whose IR check did not pass, and on a top report
  whose levels check did not pass or that counted another slice report. The
  grid model is retired.
* port_skew judges every register pair across the slice ports against 25 ps.
  The data ports are timed in func and the scan ports in shift, each at SS and
  FF. Ports held constant in the mode (``scan_en``) and scan inputs fed straight
  from the top's ports have no pair and are listed.
* utilization judges the placed slice (3_place) against 52% within a point and
  reports the routed slice with its growth by cause. A placed stage that already
  holds clock tree buffers fails.
* slvt_share and the slice's shift timing name the stage they judge, default to
  the final one, and fail when it is missing. Shift timing of a routed stage
  needs its extracted parasitics.
* flat_timing counts the clock gates that pass no clock and the scan flops
  behind them in every session.

Results on the rt-7 layout
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Before
     - After
   * - ir_split, VDD and VSS
     - own model 0.95% and 1.11%, pass
     - 0.282% + 1.926% = 2.21% and 0.285% + 2.047% = 2.33% (sign-off
       reports of rt-4 and rt-8), pass
   * - port_skew at SS
     - 28.6 ps over data pairs, gate pairs not judged, pass at 30 ps
     - 104.2 ps, 57 of 9,472 pairs over 25 ps, fail
   * - port_skew at FF
     - 17.1 ps, pass
     - 65.7 ps, 52 of 9,472 pairs over 25 ps, fail
   * - port_skew, scan pairs
     - not judged
     - 10.7 ps at SS and 8.9 ps at FF over 48 pairs, pass
   * - utilization
     - routed 56.2% against 52%, fail
     - placed 51.7% against 52%, pass, routed 56.2% reported
   * - slvt_share
     - 2.3%, 6.4%, 3.0% on the latest stage present
     - the same on 6_final, pass
   * - slice shift timing
     - placed slice, hold -6.8 ps at SS and -9.6 ps at FF
     - 6_final with extracted parasitics, hold +41.9 ps at SS and +13.0 ps at
       FF, 8,529 scan flops clocked, pass

The port pairs split as follows. Every pair captured at a clock gate fails.
Those are the valids of the slices (``miss_valid``, ``interaction_valid``)
into the gate enables of the coalescer queue, the miss station and the column
merge queues, whose gates take their clock about 100 ps ahead of the registers.
At SS, five data pairs of ``u_slice_3`` are also over the limit.

.. list-table::
   :header-rows: 1

   * - Pairs (rt-7)
     - Count
     - Skew at SS
     - Over 25 ps
     - Skew at FF
     - Over 25 ps
   * - Inputs
     - 3,280
     - -28.6 to +6.5 ps
     - 1
     - -17.1 to +15.3 ps
     - 0
   * - Outputs
     - 6,140
     - -0.3 to +25.4 ps
     - 4
     - -9.8 to +15.3 ps
     - 0
   * - Gate enables
     - 52
     - -104.2 to -68.7 ps
     - 52
     - -65.7 to -40.2 ps
     - 52

::

    port skew func SS: largest 104.2 ps of 9472 pairs against 25 ps, FAIL 57 of 9472 pairs over 25 ps, up to 104.2 ps
      (u_slice_0 gate u_slice_0/u_interaction_queue.out_valid$_DFF_P_/CLK -> u_merge_0.g_queue[0].u_queue.g_entry[3].u_gate.u_cell/CLK)
    port skew shift SS: largest 10.7 ps of 48 pairs against 25 ps, PASS

The routed slice grows by 539 um^2 over the placed one:

::

    INFO growth since placement     +539 um2, from 6114 to 6653 um2 of cells and taps, 51.7% to 56.2% of the core outside the macros
    INFO   clock tree                 +554 cells,  +121.1 um2, +1.02 points
    INFO   hold buffers              +5146 cells,  +413.3 um2, +3.49 points
    INFO   repair buffers             +614 cells,   +43.1 um2, +0.36 points
    INFO   port buffers               +409 cells,   +29.8 um2, +0.25 points
    INFO   restructured logic         +820 cells,   +91.5 um2, +0.77 points
    INFO   resized cells             +5213 cells,   -24.1 um2, -0.20 points
    INFO   removed cells             -1410 cells,  -135.4 um2, -1.14 points

.. list-table::
   :header-rows: 1

   * - Slice region (rt-4)
     - Placed
     - Routed
   * - Strip
     - 54.5%
     - 60.1%
   * - West gap
     - 55.5%
     - 56.2%
   * - Centre gap
     - 56.1%
     - 61.4%
   * - East gap
     - 54.4%
     - 59.3%

The top holds 11.9% of its core outside the slices after placement and 14.5%
after routing, with every region at most 28.2%.

Clock gates in shift
--------------------

In every flat session (func, shift with ``scan_en`` held at 1, and shift with
it free, at SS and FF) all 543 clock gates pass core_clk and all 65,878 scan
flops behind them are clocked. A held test enable therefore stops no clock.
Constraints that hold the enable of every gate of the top at 0 stop 274 gates:

::

    clock gates: 543, 274 passing no clock; scan flops behind them: 65878, 28840 without a clock

Bad inputs
----------

Each check was seen to fail on its bad input, which is kept in
``tests/cases`` and planted by a fault of the sign-off configurations. Faults
runs of both levels caught 3 of 3 at the slice and 7 of 7 at the top, in 22 s
and 56 s. The budget check's fault was run in a copy that held the budget check
and the per-group budgets as they stood then, and was caught in 25 s.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Bad input
     - What it printed
   * - utilization
     - the routed slice offered as the placed one
     - ``FAIL stage 3_place``, 545 clock tree buffers, and 56.2%
   * - slvt_share
     - a slice DEF of three SLVT cells in five, and a missing final DEF
     - ``FAIL slvt_share slice 60.0%``, and ``no DEF at ...``
   * - ir_split
     - a top report over its share, rt-7's top report (no slice power), a
       missing report, and a limit of 2.3%
     - ``its ir check did not pass`` in the first two, ``no report at``,
       ``FAIL ir_split VSS``
   * - port_skew
     - the root clock buffer of ``u_slice_1`` given 80 ps in shift
     - ``12 of 48 pairs over 25 ps``, up to 54.7 ps at SS and 72.9 ps at FF
   * - flat_timing
     - every top clock gate's enable held at 0
     - ``274 clock gates pass no clock``, 28,840 flops unclocked
   * - shift timing (slice)
     - no build, and the routed slice without parasitics
     - ``6_final.odb is missing``, and the error that a routed stage needs
       extracted parasitics
   * - scan_shift
     - one scan input of the slice tied low
     - ``SCAN CHAINS FAIL``
   * - scan_shift_delays (added with run sd-1)
     - 2 megohm in one slice scan flop's clock wire in the FF parasitics
     - ``scan_shift_delays slice FF: FAIL``, 1,099 wrong bits on chain 2
   * - x_after_reset
     - the skid buffer's output valid left out of reset
     - ``control output unknown: ... req_valid x``, ``BENCH FAIL``
   * - wake_latency, interaction_latency
     - every spine station four stages longer
     - 10 cycles against 8, 7 cycles against 6
   * - floorplan_check
     - the key stack SRAM turned from FN to N
     - ``FAIL macro key stack``
   * - budget_check
     - the fill group's func budget cut to 500 ps
     - ``MISS`` at six slices, up to 259.4 ps at ``u_slice_2``

Open and unchecked
------------------

port_skew fails on the gate pairs at both corners and on five data pairs of
``u_slice_3`` at SS. The port budgets now treat the two valids as gate enables
timed at the latch, so either those groups carry an allowance for the early
gate clock, which would become their skew limit, or the valids are registered
before the gates, which changes the RTL. The fault of port_skew runs the scan
pairs only, since the functional pairs fail without it. The budget check's
fault edits the per-group budget settings by their current form, so it must
follow a change of that form. The IR split was read from rt-8's report for the
top, because rt-7's whole run counted no slice power, and no whole run of the
top has passed since.
