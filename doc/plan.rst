Crossbill-TWE plan
==================

Crossbill-TWE is the tree walk engine of the N-body accelerator. It walks a
hashed oct-tree for groups of target bodies and streams the cells that each
group interacts with to four force pipelines. Eight identical walk slices
(``twe_slice``) do the walking, and each keeps a cache of the cells its walks
have touched. When a slice misses, it asks the top (``twe_top``) for the cell.
The top hands out walks, merges the slices' misses into requests to the tree
memory, broadcasts each returned cell to the slices that asked for it, and
collects the slices' records onto four lanes. The design is in ASAP7 and runs
at 850 MHz (1.176 ns) at the slow corner. The slice is hardened once and placed
eight times.

What is seen at the top's ports and registers, including the record layouts,
the exact opening test and the outcome of each collision, is given in the
interface specification (Crossbill-TWE interface). This page explains how the
design gets there and why it is sized the way it is.

Walks and number formats
------------------------

A cell is named by its octant path from the root with a leading 1. A cell at
level L has 3L + 1 bits, and level 14 is the deepest, which gives 43-bit keys.
No key is 0, so we use a zero key word to mark an empty table slot.

A walk tests its start key (normally the root) and goes depth first from
there. A leaf becomes a kind 1 record, a cell that passes the opening test a
kind 0 record, and any other cell is opened. Its children named in the child
mask are then tested in octant order. The walk keeps one stack level per open
cell, so a walk from the root needs at most 15 of its 16 levels.

Coordinates, radii and masses are u0.32. The opening distance s_L of level L
is the cell size over theta, so s_0 = 1/theta is above 1 and s_L is held as
u2.30. The test forms s_L + r with 32 fraction bits, and that sum needs 35 bits
with three integer bits, because s_L reaches 4 - 2^-30 and r almost 1. A sum of
2.0 or more always opens the cell. That is exact, because the squared distance
within the unit cube is below 3 and the square of such a sum is at least 4. A
smaller sum fits 33 bits,
and its 66-bit square is compared with the 66-bit sum of the three squared
33-bit differences. No step rounds, so the reference model and the RTL agree
bit for bit.

The stack level is the only record that stays inside the slice.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Record
     - Bits
     - Fields
   * - Stack level
     - 64
     - [42:0] key, [50:43] child mask, [58:51] children done, [63:59] zero

The slice's fill, miss and interaction ports carry the cell, key and
interaction records of the top's ports unchanged.

Walk slice
----------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Function
     - Storage
   * - Walk scheduler
     - Holds CONTEXTS walk contexts (group, top stack level, state, parked
       key). Picks one ready context a cycle, round-robin, and issues its next
       child.
     - Key stack in one ``fakeregfile_128x64`` (word = context x 16 + level).
       Each context's top level also in flops.
   * - Child key and hash
     - Forms the child key and its bank and home slot.
     -
   * - Cell cache
     - Four banks with linear probing inside the bank, at most 8 probes.
       A probe reads the key word and the body at one address.
     - Per bank one ``fakeram_256x64`` (key words) and one
       ``fakeram_256x128`` (bodies)
   * - Opening test
     - Hit queue, then differences, squares, sums and compare.
     - Hit queue of five entries
   * - Parked-walk match
     - Compares each fill's key with every parked context, wakes the matches
       and inserts the fill into its bank.
     - Fill FIFO, fill buffer of one cell
   * - Interaction queue
     - Keeps records and end records in order towards the slice output.
     - FIFO

CONTEXTS is a package constant, planned at 8 and allowed from 4 to 8. It is
not a parameter, because neither the hardened block nor the testbench may
override one. It may not go below the count at which the workload run still
reaches 4 tests per cycle. We set it to 5, the fewest that reaches that figure
and the count that comes nearest the planned slice size (see `Throughput`_ and
`Area`_).

The slice has these ports, all on core_clk and registered on both sides. No
ready signal crosses the slice boundary. Each link is credit controlled, and
the sender's credit counter resets to the receiver's FIFO depth.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, synchronized and pipelined by the top
   * - ``walk_valid``, ``walk_data``
     - in
     - 1, 192
     - a walk, sent only against a free-context credit
   * - ``walk_done``
     - out
     - 1
     - pulse when a context is freed (its end record has entered the
       interaction queue), returns one dispatch credit
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 192
     - a returned cell for this slice (broadcast valid and this slice's mask
       bit)
   * - ``fill_credit``
     - out
     - 1
     - pulse when an entry of the fill FIFO (FILL_FIFO_DEPTH = 4) is freed
   * - ``miss_valid``, ``miss_key``
     - out
     - 1, 43
     - a cell request, sent only while the slice holds a credit
   * - ``miss_credit``
     - in
     - 1
     - pulse when the top's miss FIFO for this slice (MISS_FIFO_DEPTH = 4)
       frees an entry
   * - ``interaction_valid``, ``interaction_data``
     - out
     - 1, 160
     - one record, sent only against a credit
   * - ``interaction_credit``
     - in
     - 1
     - pulse when the column station's FIFO for this slice
       (INTERACTION_FIFO_DEPTH = 4) frees an entry
   * - ``config_valid``, ``config_addr``, ``config_data``
     - in
     - 1, 4, 32
     - one configuration write. Addresses 0 to 14 set s_L, and 15 is the
       flush command (data ignored).
   * - ``status_ready``
     - out
     - 1
     - low from reset and from a flush command until the sweep of all 1,024
       key slots has ended
   * - ``status_idle``
     - out
     - 1
     - high when every context is idle, the miss link, fill FIFO, fill
       buffer and insertions are idle and every record has left the slice
   * - ``scan_en``
     - in
     - 1
     - scan enable and test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains, stitched in the layout (``scan_out`` is tied low in RTL)

The memories are instances ``u_bank_0`` to ``u_bank_3`` (``twe_cache_bank``),
each holding ``u_key_ram`` and ``u_body_ram``, and the key stack ``u_stack``
inside the scheduler. Each wrapper names its macro ``u_macro``.

Bank pipeline
~~~~~~~~~~~~~

Each bank is a three-stage ring. In the address stage the bank address
register takes an address, in the memory stage both SRAMs read, and in the
decide stage the registered key word is compared with the probe's key. The
probe then hits, finds an empty slot (a miss) or continues at the next slot.
We work out the next slot and the probe count in the memory stage, so the
decide stage only compares and selects. The decide loop (key-word register,
43-bit compare, three-way choice, bank address register) is the one-cycle
path that the requirements fix, and we estimate it at about 0.5 ns.

The bank address register takes, in this order of priority, a continuing probe,
an insertion and a new issue. An insertion or a new issue enters only in a
cycle in which the decide stage holds no operation, whether that operation
continues or not, so the compare result stays off the scheduler's choice. The
scheduler offers its issue arbiter only the ready contexts whose bank is free
in that cycle, and a context whose bank is taken stays ready for a later
cycle. We let insertion go ahead of new issues so that the fill buffer drains
even while the scheduler is busy.

The hash folds the key into 10 bits by XOR of its 10-bit slices, bits [1:0]
pick the bank and [9:2] the home slot. The eight children of a cell differ in
their low three bits, so they spread over all four banks.

Per-context loop
~~~~~~~~~~~~~~~~

Each context has one cell in flight. A first-probe hit takes 7 cycles from
issue to issue.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - the scheduler picks a context, forms the child key and hash and loads
       the bank address register
   * - 1
     - the SRAMs sample the address
   * - 2
     - the SRAM data lands in the key-word and body registers
   * - 3
     - decide, and the three differences from the body register, into the hit
       queue
   * - 4
     - squares
   * - 5
     - sums
   * - 6
     - compare, and the context's top level is updated at the end of the cycle
   * - 7
     - the context issues again

A continuing probe adds 3 cycles. While a level's last child is in flight the
parent level is read from the key stack, so a pop costs no cycle. With 8
contexts, 7 would keep the issue slot full on first-probe hits and the eighth
would cover a second probe or a pop. At the chosen 5 contexts a slice issues in
at most five cycles of seven, which the workload shows is still enough.

Hazards and their rules
-----------------------

Hit queue and credits
~~~~~~~~~~~~~~~~~~~~~

Up to four banks and the wake path can each deliver a result in one cycle,
while the test pipeline takes one a cycle. The hit queue has five entries, any
of which can take a result from any source. It drains one entry a cycle,
round-robin over the entries, and the choice is registered a cycle ahead to
keep it off the squarers' path. Each context has only one cell in flight, so
the drain order never changes the order of a walk's records. The scheduler
holds two credit counts and issues only when both allow it:

* Hit-queue credits, five at reset. One is taken at each issue or wake and
  returned when the cell leaves the hit queue or its probe misses.
* Interaction credits, one per entry of the interaction queue. One is taken at
  each issue or wake and returned when the cell is opened, when its context
  parks, or when its record leaves the queue. A cell whose result can end the
  walk takes a second credit for the end record, which is returned at once if
  the walk goes on.

Because results can't be refused once the SRAM has been read, this is the only
way that a stalled lane stops the slice without losing a result.

Insertion
~~~~~~~~~

A fill is inserted into its key's bank through the same ring, at the first
empty or matching slot within 8 probes. When all 8 slots hold other keys, the
slot given by a 3-bit round-robin count of the bank is overwritten, and the
count advances. Entries are removed only by a sweep, so no lookup chain is ever
cut and each key sits within 8 slots of its home. Eight probes without a match
are therefore a true miss. The table rules are given in full in the interface
specification (Crossbill-TWE interface, Cell table), because collision cases are built from
them.

Fill buffer and waking
~~~~~~~~~~~~~~~~~~~~~~

A fill moves from the fill FIFO into the fill buffer, which returns a fill
credit. The buffer's key is compared with every parked context and the result
is registered. Each matching context then takes its test from the buffer's
body, one a cycle, ahead of new issues. The buffer is freed once the insertion
has been written and all matches have taken their tests, so a woken walk never
needs the table to still hold its cell. An absent fill wakes its matches with
a kind 3 end record instead of a test and is not inserted. While a sweep runs,
a fill that arrives is dropped and its credit returned.

Park and re-request
~~~~~~~~~~~~~~~~~~~

A child whose probe ends without a match parks its walk on that key, and the
context raises a request. The request is sent from the context's key register,
round-robin over the contexts with a request waiting, so a busy miss link never
stalls a bank. Each park raises a request of its own, even when another context
or slice already waits for the key. A park can come just after the broadcast
that would have woken it, and only its request is sure to bring another
response. A context that parks in the same cycle as the compare of a fill with
its key is not matched by that fill. A context woken before its request was
sent drops the request. The coalescer merges the duplicates.

Coalescer entries
~~~~~~~~~~~~~~~~~

An entry holds a key, a slice mask and a state (to send, offered, sent). A
request that matches a live entry ORs its slice bit into the mask, and
otherwise takes a free entry. An entry to send is offered once to the request
output register pair, which carries its entry number with the key, and it
counts as sent only from the edge at which ``req`` takes the key. A response
matches only entries in state sent, so a response that meets its request
still in the register pair is dropped and counted. The matching
entry's mask goes with the fill onto the broadcast, and the entry is freed in
the same cycle. A request compared in that cycle does not see the freed entry
and takes a new one. Entries freed in a cycle can be taken from the next.

Flush
~~~~~

A flush is written through the register port. Dispatch stops taking walks at
once. The flush is carried out only when every context is idle, the
coalescer, its input FIFOs and the broadcast path are empty, and every slice
reports its miss link, fill FIFO, fill buffer and insertions idle and all its
records sent. The top then sends the flush command on the configuration bus,
and each slice repeats its reset sweep. Without these conditions a fill for a
duplicate request could still be on the broadcast when the sweep starts and be
inserted after it, and the next tree would hit the stale cell.

Absent cells and malformed keys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A response with bit 52 set says that the tree has no such cell. It is matched
and broadcast like any other, never inserted, and every walk parked on it ends
with a kind 3 record. Without it a child mask that names a missing cell would
park its walk for good and leak a coalescer entry. A start key whose leading 1
is not at bit 3L, and a non-leaf at level 14, also end the walk with a kind 3
record. The context checks the start key when it takes the walk, and the
level-14 check is made on the cell record before the opening test.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function and pipeline
   * - Port registers
     - Each west and east port is registered at the edge. ``walk`` and
       ``resp`` go into small input FIFOs, ``req`` and the lanes come from
       output FIFOs sized to the round trip of their credits.
   * - Walk dispatch
     - Sends each walk to the slice with the most free contexts, round-robin
       among equals, over the walk bus. Keeps one credit count per slice,
       which ``walk_done`` returns.
   * - Miss coalescer
     - 16 entries. Takes one slice request a cycle, round-robin over the eight
       miss FIFOs, and merges or allocates. Entries to send go out on ``req``
       round-robin by entry number. A response is matched in the cycle after it enters
       the west register, and a response that matches nothing is dropped and
       counted.
   * - Fill broadcast
     - One 192-bit bus with an 8-bit slice mask along the spine. A fill leaves
       only when each slice in its mask holds a fill credit.
   * - Interaction collector
     - One merge station per column in the spine takes the lower and upper
       slices' records round-robin into lane c. The four lanes run east to the
       output FIFOs.
   * - Register port
     - Port side on cfg_clk at the west edge, registers in the core domain,
       and the configuration bus to the slices.
   * - Reset distribution
     - Synchronizes both resets and pipelines the core reset to the slices.

All spine links use credits. Stations are plain registers, each receiver has
a FIFO sized to its round trip, and no ready signal crosses a station
combinationally. We place about one station for every 350 um of wire, which
gives the stations below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Link
     - Slices 0 to 3 (columns 0 and 1)
     - Slices 4 to 7 (columns 2 and 3)
   * - Walk bus, fill broadcast, miss links, configuration bus, and the
       returning walk-done, credit and status pulses
     - none
     - one station
   * - Interaction lane, merge station to east output FIFO
     - one station (lanes 0 and 1)
     - none (lanes 2 and 3)

The lane output FIFOs have 4 entries behind a station and 2 without one, and
the merge stations hold 5 and 3 lane credits to cover the round trip.

All records of a walk come from one slice and one merge station, so they keep
their order on the lane and the end record comes last. Merging at the columns
halves the interaction wires along the spine. In the sustained workload the
lanes carry almost all of the spine's traffic, and weighting wires by traffic
as in "Performance and Temperature Aware Floorplanning Optimization for 2D and
3D Microarchitectures" (section 3.2, Intermodule Communication) points the
same way, since it keeps the collector's long wires as few as possible.

Register port
~~~~~~~~~~~~~

The request crosses into the core domain through a two-flop synchronizer, while
the address, write flag and data are held steady by the four-phase protocol.
The acknowledge and read data come back the same way. The held buses have no
reset, because a reset on one side can come while the other side still
captures them. The port loads the fields only as it raises its request, and
the core loads the read data only as it decodes a read, so a word in flight
survives either reset. The held buses are not
cut in timing but bounded by a maximum delay of one core_clk period. The core
side forwards a write to ``OPENING_L`` on the configuration bus, which has a
fixed latency and no back-pressure, and raises its acknowledge only after that
latency has passed. After a cfg reset the port side keeps its request low and
ignores the acknowledge until the synchronized acknowledge has been low for two
cfg_clk cycles after the reset is released. That way an acknowledge left over
from the core side can't complete the next access.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 22 24

   * - Clock
     - func
     - shift
     - Uncertainty (setup, hold)
     - Entry
   * - core_clk
     - 1.176 ns
     - 10 ns
     - 25 ps, 8 ps
     - south edge, middle channel
   * - cfg_clk
     - 5.0 ns, asynchronous
     - 10 ns
     - 25 ps, 8 ps
     - west edge

Setup is checked at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. The
SRAM views are typical only, so their instances carry a 10% derate and any
figure that rests on them is an estimate. In func mode ``scan_en`` and
``test_mode`` are 0, and in shift mode both are 1.

Both resets assert asynchronously and are synchronized in the top, cfg_rst_n
at the west edge and core_rst_n at the clock entry. The synchronizers are the
only flops with an asynchronous reset. All other flops reset synchronously,
because ASAP7 scan flops have no reset pin. The slices get the core reset as a
pipelined synchronous signal. They leave reset four cycles before the top's
own logic and enter it no later, so a credit pulse that a slice sends just
before its reset always lands while the top is still in reset. No link
carries anything until all sweeps have ended, so the skew does no harm.

A core reset alone drops all walks, empties the coalescer, clears the tables
by the sweep and returns the registers to their reset values. The slice ports
behave as below, and the top's ports as given in the interface specification
(Crossbill-TWE interface, Ports).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Slice port
     - During and after a core reset
   * - ``walk_done``, ``fill_credit``, ``miss_valid``, ``interaction_valid``
     - low until the slice gets work after the sweep
   * - ``status_ready``
     - low until the sweep ends, 256 cycles after ``rst_n`` rises plus the
       pipeline
   * - ``status_idle``
     - high once the reset has reached the slice, since all contexts are idle
   * - all inputs
     - ignored while ``rst_n`` is low. Credits on both sides return to their
       reset values.

A cfg reset alone touches only the port side of the register port, and the
slices and the core_clk ports of the top carry on.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

All flops except the reset synchronizers are on a scan chain, and no chain
mixes clocks. Each slice has four chains. The top joins chain i of the lower
and upper slices of column c into top chain 4c + i, so chains 0 to 15 run
through the slices. Chains 16 to 19 hold the top's core_clk flops and chain 20
its cfg_clk flops, which makes 21 in all. In shift mode ``test_mode`` holds the
reset synchronizers released so that scan controls every flop.

The chains are stitched once the flops are placed, so that no scan net pulls on
the placement, and the flops of one clock gate stay together on a chain, so that
a hop crosses from one gated subtree to another only where a group ends. The
slice takes its groups in stripes from north to south and back, two stripes a
chain, and the top in bands from west to east and back. On the closing layout 66
of the slice's 8,525 hops and 115 of the top's 13,951 cross between clock gates
(4,412 and 7,127 on rt-4 and rt-7). The chains of a level have equal lengths.

Clock gates are the ``twe_clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``,
with ``scan_en`` as test enable. The gated groups are the contexts, the bank
data registers, the test pipeline stages, the FIFOs and the stations. The
local synchronous reset is ORed into each gate's enable, because a gated
group that is idle during reset would otherwise keep its state, and from
power-up it would stay unknown.

No slice output drives a gate's enable in the top. A gated FIFO loads the
entry at its write pointer in every cycle while it is not full, and its push
only moves the pointers, so the entry gates are enabled from the pointers.
The far miss station, whose valids come straight from slices 4 to 7, has an
ungated data register. A gate is clocked about 100 ps ahead of its registers,
so a slice valid at its enable would be a port pair far outside the port skew
limit (see Verification).

A gate whose test enable is held at 1 passes its clock, since its output then
follows the clock, and the timer carries the clock through it. So sign-off's
shift mode, which holds
``scan_en`` at 1 by case analysis, times every flop behind a gate. On the
rt-7 layout the flat shift session with ``scan_en`` held finds all 543 clock
gates passing core_clk and all 65,878 scan flops behind them clocked, the same
as with ``scan_en`` free (``make flat-timing``). Only a gate whose enable and
test enable are both held at 0 stops its clock, and constraints that hold them
so leave 28,840 flops of the top unclocked. The flow's shift constraints
still leave ``scan_en`` free, and our slice and flat timing scripts add a shift
session with it free at SS and FF on the final parasitics, because with it held
the paths from ``scan_en`` itself are constant and go untimed. Both scripts fail
on any scan flop without a clock. In the free session ``scan_en`` also reaches
the cfg_clk chain, and towards cfg_clk it gets one shift period in place of the
functional crossing bound, because both clocks come from the tester in shift.

Floorplan
---------

The lane output registers and their clock gates are fenced into the east region
and the east end of the spine, next to the lane ports. Left free, the placer
drew lane 0's output registers 550 um west towards the merge station that fills
them, and the lanes missed their 420 ps budget by 370 ps. The FIFOs stay
outside the fence, because with them inside 4,181 nets had to enter the 24 um
strip, which the slices leave 2,551 tracks.

The far miss station is fenced into a box of 30 x 20 um in the middle of the
spine, across the channel west of the last slice column. Each of its registers
feeds the four entries of a coalescer queue, so left free the placer pulled
them toward the coalescer and spread them over 210 um, and ``miss_key`` of
``u_slice_6`` took 678 ps of its 700 ps budget. In the box every miss pin of
slices 4 to 7 lies within about 110 um of the station, which is about 270 um
from the coalescer queues (run record Far miss station placed by region). The
fill credit station of slices 4 to 7 shares the box, because left free it
stood 360 um from the ``fill_credit`` pin of ``u_slice_6``, which then missed
its 720 ps budget by 9 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Region (west to east)
     - Width
   * - West region (port registers, register port, coalescer, dispatch)
     - 60 um
   * - Four slice columns
     - 4 x 148 um
   * - Three channels between the columns
     - 3 x 12 um
   * - East region (lane output FIFOs and registers)
     - 24 um
   * - Die
     - 712 um

The slices sit in two rows of 120 um with a 50 um spine between them, so the
die is 712 by 290 um (2.46 to 1). The lower row is placed R0 and the upper row
MX, which puts the ports of each slice on its spine edge. Slice s is in column
s / 2 and row s mod 2 (0 lower), and its instance is ``u_slice_s``. core_clk
enters in the middle channel of the south edge, between columns 1 and 2.

Slice
~~~~~

The SRAMs are ``fakeram_256x64`` (16.72 by 42.0 um), ``fakeram_256x128``
(16.72 by 84.0 um) and ``fakeregfile_128x64`` (8.36 by 33.6 um), with their
pins on one long edge. A slice holds 8,708 um^2 of SRAM. With the spine edge at
the top (R0), the eight cache SRAMs stand in a band along the far edge in six
columns: K0 over K1, K2 over K3, B0, B1, B2, B3, where B is a body SRAM and K a
key SRAM. The columns are paired back to back so that each of the three gaps is
faced by two pin edges. The key columns face the west gap, which holds the four
probe rings beside the scheduler that issues to them, B0 and B1 face the centre
gap and B2 and B3 the east gap. Every pin edge keeps a 1.5 um routing channel
beyond its halo. With the keys in the middle, as first planned, the placer still
drew the probe rings west, every key word and probe address crossed two SRAM
columns on M6, and the global route reached 120% of what detailed routing can
fill in front of the key SRAMs' pins (run record Slice congestion and pin plan). Six
columns take 100.3 um of the 160 um, and the band is about 160 by 86 um.

The ports stand on the spine edge in one block per bus, in the order of the top's
stations along the spine, with each block's pins on M5 and M3 by turns. The clock
and reset are on M5 in the middle. Each scan port stands over the stripe of the
slice where its chain starts or ends (see Scan and clock gating), so that both
ends of every chain are short.

The scheduler, the key stack SRAM and the port registers fill the 34 um strip
along the spine edge. We put the test pipeline at the middle of the strip
above the central gap, and the fill buffer and body data registers in the body
gaps, so that no region is placed above about 60%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice area
     - um^2
     - Share
   * - Outline 148 x 120
     - 17,760
     -
   * - SRAM (4 + 4 + 1 macros)
     - 8,708
     -
   * - Core outside the SRAMs
     - 9,052
     - 100%
   * - Cells at the estimate (about 24,000)
     - about 3,900
     - 43%
   * - Strip, 148 x 34 less the key stack
     - about 4,750
     - holds 2,850 at 60%
   * - Three gaps, about 15 x 84 each
     - about 3,780
     - holds 2,270 at 60%

The first floorplan is 148 by 120 um, at about 43%. The outline is fixed at
RTL freeze from 52% utilization, which counts standard cells and taps over the
core area outside the SRAMs on the placed slice, with scan and the SRAM hold
buffers but before the clock tree and hold repair. The core area outside the
SRAMs is then the cell area over 0.52, the outline keeps the plan's aspect of
148 to 120, and the die is derived again as 60 + 4w + 36 + 24 by 2h + 50 and
kept near 2.5 to 1.

The first synthesized slice is larger than the estimate. At 4 contexts it has
about 6,100 um^2 of cells and taps after placement, which would fill 148 by 120
to 67%. The trial outline was therefore 160 by 130 um, at the plan's aspect
(runs pl-5 and rt-3 in the runs table).

At RTL freeze the placed slice holds 6,114 um^2 of cells and taps (run rt-4,
``make utilization``). At 52% the core outside the SRAMs is 11,758 um^2 and the
whole core 20,466 um^2, which at the plan's aspect is 158.9 by 128.8 um. With
the core margins this rounds up to 160 by 130 um (20,800 um^2), where the
placed slice fills 51.7%, inside the point that the rule allows. So the trial
outline is also the frozen one, and the die is about 761 by 312 um (2.44 to 1).
Keeping the 148 um width instead would give a slice about 147 um tall and a die
of only 2.1 to 1, so we keep the aspect.

The clock tree and routing add to the placed area, and the utilization check
reports that growth without judging it. On rt-4 the routed slice holds
6,653 um^2 (56.2%), which is 413 um^2 of hold buffers, 121 um^2 of clock tree,
92 um^2 of restructured logic, 43 um^2 of repair buffers and 30 um^2 of port
buffers, less 160 um^2 of cells removed or made smaller. A try at 162 by
132 um, derived from the area after the clock tree, stopped at global route
with two edges over capacity beside a key SRAM (run rt-6).

Spine
~~~~~

The busiest cut of the spine is between columns 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Link across the cut
     - Wires
   * - Three lanes (160 data, valid, credit)
     - 486
   * - Fill broadcast (192 data, 8 mask, valid, 2 credits)
     - 203
   * - Walk bus (192 data, valid, 3 slice select)
     - 196
   * - Miss links of column 3 (2 x (43 key, valid, credit))
     - 90
   * - Configuration bus (4 address, 32 data, valid)
     - 37
   * - Walk done, status and reset of column 3
     - about 10
   * - Total
     - about 1,020

The horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch) give 1,040 and
780 tracks in 50 um, about 1,820 together, so the busiest cut uses about 56%
of them.

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Source (typical corner, estimate)
     - Per slice
     - Total
   * - 4 x ``fakeram_256x64`` at 4 mW
     - 16 mW
     - 128 mW
   * - 4 x ``fakeram_256x128`` at 7 mW
     - 28 mW
     - 224 mW
   * - 1 x ``fakeregfile_128x64`` at 3 mW
     - 3 mW
     - 24 mW
   * - SRAM
     - 47 mW
     - 376 mW
   * - Clock
     -
     - about 75 mW
   * - Logic
     -
     - about 100 mW
   * - Total
     -
     - about 550 mW

Over the 0.206 mm^2 die this is about 2.7 W/mm^2, and the SRAMs alone are
1.8 W/mm^2. Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry
only power, and M7 carries the straps that join them to the slices' M6 supply
pins. Static IR drop is held within 3% per rail, shared as 0.5% inside a slice
and 2.5% in the top grid, because the two drops add. Most of the drop is in
the top grid at this density, so we give it the larger share. The top is fed
at the bump sites of the chip's array, taken as 50 um apart for each rail,
which gives about 80 sites per rail over the die and about 10 mA each at
0.7 V. Each bump goes to sign-off as several source points on the M9 straps
under its pad, and the M8 and M9 straps under the bumps are sized for it.

The slice's grid has the kit's rails on M1 and M2, straps of 0.12 um every
2.16 um on M5 and of 0.288 um every 4.32 um on M6, which carries its supply
pins. A slice draws about 110 mA (76.9 mW in the workload at 0.7 V, run rt-4),
71 mW of it in the SRAMs, whose own rails run on M4 under the M5 straps. The
top's M7 straps, 0.288 um wide, cross the slice every 5.4 um and join each M6
strap they cross, so no point of an M6 strap is more than about 2.7 um from a feed, and
no rail point is more than about 1.1 um from an M5 strap. Most of the slice's
drop is therefore in the rails and the via stacks down to them. The M6 pitch
is twice the M5 pitch, so every second M5 strap meets an M6 strap of its own
net, and the slice read 0.28% against its 0.5% share (rt-4).

In the top's own area the M7 straps reach the M2 rails through via stacks at
every rail, which block M3 to M6 under each strap. The top's global placement
therefore keeps cells out from under the straps by soft blockages, so that
the vertical edges of those columns carry only wires that pass through. Repair
and legalization may still use the sites.

Budgets
-------

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Path at SS, 1.176 ns
     - Estimate
   * - Decide loop (key-word register, 43-bit compare, choice, address
       register)
     - about 0.5 ns
   * - SRAM read, address register to data register (218 ps access, 10%
       derate)
     - about 0.45 ns
   * - West input to first register (530 ps outside, 25 ps uncertainty)
     - 0.6 ns left
   * - East output register to port (420 ps outside, 25 ps uncertainty)
     - 0.7 ns left
   * - One spine hop of 350 um with repeaters
     - about 0.5 ns

The slice's port budgets are written once, per port group, and met by each
instance in both orientations. The first plan gave the outside 45% of the period
in both directions with a minimum of 0, on the reasoning that a station sits
within about 250 um of every slice port. The top as built drives slices 0 to 3
straight from the west region and slices 4 to 7 from one mid-die station, so
the far columns need up to 850 ps on the walk bus. Each group's maximum and
minimum now come from the real driver, the wire to the farthest instance and
the clock offset between the levels, as derived in the Slice Port Budgets
document, and a budget check times the top's side of every slice pin against
them.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Returned cell, to the farthest slice (column 3)
     - Cycle
   * - ``resp_data`` in the west input register
     - 0
   * - coalescer key match registered
     - 1
   * - broadcast register (fill and mask)
     - 2
   * - mid-die station, about 300 um east
     - 3
   * - slice fill input register, about 260 um further
     - 4
   * - parked-key compare registered
     - 5
   * - context ready (wake)
     - 6, limit 8

In the top RTL as built, the returned cell reaches the fill input register of
the farthest slice in cycle 4, as planned. The compare and the wake are inside
the slice, and the wake_latency script that will measure the whole path is not
built yet.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Interaction, from the westmost slice
     - Cycle
   * - slice output register
     - 0
   * - column merge station
     - 1
   * - mid-die station, about 220 um east
     - 2
   * - east output register, about 340 um further
     - 3, limit 6

In the top RTL as built, a record reaches the east output register in cycle 3
after the slice's output register, as planned, and the interaction_latency
script confirms it.

Throughput
~~~~~~~~~~

The lanes carry at most 4 records a cycle. If a fraction f of the tests makes
a record, the tests are bounded by 4/f, which is about 5 a cycle for the
workload's trees (f about 0.8). To reach the target of 4 tests a cycle, each
slice must make 0.5.

A slice issues at most one cell a cycle, and each context has one cell in
flight for the 7-cycle loop, plus 3 cycles for each further probe. At 1.5
probes a lookup the loop averages 8.5 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - CONTEXTS
     - Tests per cycle per slice
     - Summed over 8 slices
   * - 8
     - about 0.94
     - about 7.5 (the lanes bind at 5)
   * - 5
     - about 0.59
     - about 4.7
   * - 4
     - about 0.47
     - about 3.8

The target is measured on the all-local workload that this estimate assumes,
and the testbench's workload run uses it. Its figures are those of the
estimate, so that the run is no best case.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Workload
     - Figure
   * - Tree
     - 300 bodies drawn uniformly in the unit cube, 442 cells to depth 6
   * - Table load
     - 442 of the 1,024 slots of every slice (43%), cached by a warm-up walk
       per slice with every opening distance at its maximum, with no overwrite
   * - Probes per lookup
     - 1.46 by the reference model, the first such tree within 0.05 of the
       estimate's 1.5
   * - Walks
     - 400 from the root, each group centred on a body with radius 1/64
   * - Opening
     - theta 0.5, so f is 0.789
   * - Traffic
     - a walk offered every cycle, every lane ready, no request made

The run counts the tests of the measured walks from the first walk taken to
the last end record, and gives ``tests_per_kcycle``. The table gives it over
1000.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - CONTEXTS
     - Estimate, summed
     - Workload run, summed
   * - 8
     - about 7.5 (lanes bind at 5)
     - 4.741
   * - 6
     -
     - 4.607
   * - 5
     - about 4.7
     - 4.240
   * - 4
     - about 3.8
     - 3.509

The estimate holds at 4 and 5 contexts. Five contexts reach the target with
a margin of 6%, so we use 5. Any change that lengthens the per-context loop
must be checked against this margin.

Area
~~~~

A slice is about 24,000 cells (about 6,500 flops, four 32-bit squarers, the
compares and the FIFOs), about 3,900 um^2 beside 8,708 um^2 of SRAM. The top
is about 18,000 cells, mostly station and FIFO flops, in the 64,400 um^2 of
the die outside the slices. That is about 210,000 cells and 72 SRAMs as
placed. Synthesis uses RVT and LVT, and SLVT is left to timing repair, within
35% of the cells.

Synthesis gives larger figures than these estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Plan estimate (cells)
     - Synthesis (cells)
   * - Slice, 5 contexts
     - about 24,000
     - about 31,900
   * - Slice, 4 contexts (RTL freeze)
     -
     - about 30,900
   * - Slice, 8 contexts (first synthesis)
     -
     - about 39,000
   * - Top, its own logic
     - about 18,000
     - about 32,800
   * - Eight slices and the top
     - about 210,000
     - about 288,000

The slice is about 30% larger than the plan's estimate of 24,000 cells even at
5 contexts, and the top's own logic almost twice its estimate. Fewer contexts
and 4-entry fill and interaction FIFOs brought the slice down from about
39,000 cells and the top from about 40,400. The 148 by 120 um first floorplan
does not hold at this size. The slice outline was derived again from the
placed area at RTL freeze, at 4 contexts, as described under `Slice`_, and the
die follows from it. The fifth context, which the workload run asks for, adds
about 1,000 cells and fills the same outline to 52.8% at placement.

Verification
------------

The reference model and the generated cases come before the RTL. The testbench
is written from the interface specification (Crossbill-TWE interface) and checks
all records against the model. Its runs are workload, cold, contention,
backpressure, resets, flush, absent, registers, theta, counter_carry and
issue_turns. The last two keep slice 5 busy alone, through the carry of its
interaction counter and through ties of its issue arbiter. The workload run
gives one walk to each slice with every opening distance at its maximum, so
that each slice caches the whole tree, and then writes the real distances and
measures. It fails on any ``req_valid`` during the measured walks and prints
``FIGURE tests_per_kcycle N``, which is 1000 times the model's test count over
the cycles from the first measured walk taken to the last end record out.

The project's scripts cover what the sign-off command does not measure. Each
is a make target, and ``make signoff`` runs them all after the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Script
     - Check
     - Limit
   * - scan_shift
     - the chains are traced through the final netlists, and a random pattern
       is shifted through all 4 slice chains and all 21 top chains from an
       unknown start
     - every bit back after exactly the traced length, with its polarity
   * - scan_shift_delays
     - the same shift through every chain of each level, with the delays of
       the final layout (SDF from the extracted parasitics, the largest at SS
       and the smallest at FF) and the cell models' timing checks
     - every bit back as above, every cell and wire of the SDF matched, no
       timing check violated
   * - x_after_reset
     - four-state simulation from power-up
     - no control output unknown after reset
   * - flat_timing
     - the top's and each slice's final netlist with their parasitics, at SS
       and FF, in func, shift and shift with ``scan_en`` free
     - no setup or hold violation, every net annotated, every clock gate
       passing its clock and every scan flop clocked
   * - slvt_share
     - SLVT cells over all cells, per level and in all, on the final layouts
     - 35%
   * - utilization
     - cells and taps over the slice core outside the SRAMs on the placed
       slice, and the density of each region at placement; the routed figure,
       its growth by cause and each region's density are reported
     - 52% within one point, each region at most 60%
   * - wake_latency, interaction_latency
     - the directed latency bench without contention
     - 8 and 6 cycles
   * - port_skew
     - clock arrival at every register pair across the slice ports, clock
       gate and scan pairs included, flat at SS and FF, the data ports in func
       and the scan ports in shift
     - 25 ps either way
   * - ir_split
     - the sign-off command's static drop per rail at each level, read from
       each level's report and added
     - 3% per rail

A short check in CI, floorplan_check, holds the placed design to the
floorplan and scan rules (utilization per region, keep-outs, pin sides, macro
orientation, chains and routing layers).

No skew budget at the slice ports is set by the requirements, so the limit of
port_skew is our own. The slice port budgets count both sides of a port from
the slice's mean clock arrival, as if the registers of both levels were clocked
there. Each level subtracts the full setup uncertainty of 25 ps on its own
side, while the flat path needs it once, so the split keeps 25 ps in reserve,
and that is all it allows for the two registers of a pair to be clocked apart.
Hold is covered by the minimum budgets, which take off the measured clock
offset between the levels. A budget that keeps its own allowance for skew
would raise the limit by that allowance. A pair captured at a clock gate counts
like any other. The gate sits upstream of its registers, so its clock comes
about 100 ps early at SS. Up to run rt-20 the slices' ``miss_valid`` and
``interaction_valid`` drove the enables of the top's queue and station gates,
and those 52 pairs reached 117.3 ps at SS and 65.7 ps at FF. Since rt-22 they
end on registers only (see Scan and clock gating), and no pair at the slice
ports ends on a gate. The slice's tree is built with a skew bound of 15 ps
and the top's with 20 ps, since the tree builder spends skew up to its bound.
At 30 ps it clocked some port registers of the five-context slice 20 ps late,
and at the top a whole column of slices 15 ps late. Register
pairs span about -17 to +21 ps across a slice balanced on its mean
(u_slice_0 in trial rt-15), so they keep only a few picoseconds for the spread
of the top's registers and the balance between the levels. On rt-19 the top's
registers at the ports of slices 4 to 7 spread over 25 ps and three pairs
reached 26.6 ps at SS, one 26.0 ps at FF. The top's routing stage therefore
moves the leaf buffers that clock the earliest of them to a slower threshold
where that narrows their range, before it balances the slices. On rt-20 the
largest register pair was 22.0 ps at SS and 23.5 ps at FF
(run record Port register ranges at the top), on rt-22 20.3 ps at SS and 13.4 ps at FF
(run record Clock gates at the slice ports), and on rt-25, the closing layout, 18.5 ps at SS and
17.0 ps at FF (run record Far miss station placed by region).

ir_split reads the drop per rail from each level's sign-off report, which must
show a passing IR check, and at the top a passing levels check that counted
this slice report, since otherwise the top's run left the slices' power out.
It adds the two drops per rail and judges only the sum against 3%. It
recomputes nothing, so it fails whenever a report, a rail or a figure is
missing.

Model-checked protocol
----------------------

The miss, fill and wake protocol is a main job of this design, so we
model-checked it in Murphi. There are two models in
``model/murphi``, and ``make model`` runs them with Rumur outside CI, with a
limit of five minutes a run.

* The message model (``messages.m``) takes one message at a time: a park and
  its request, the miss link, the coalescer entries with key, slice mask and
  state, the tree memory, the fill broadcast with its credits, the fill buffer,
  the parked-walk match, insertion, absent cells and the flush. A message that
  a state does not expect fails an assertion.
* The pipeline model (``pipeline.m``) follows one slice cycle by cycle from
  the decide stage to the wake: the bank address register with its
  priorities, the fill FIFO and fill buffer, the parked-walk compare, the
  wake and the request of each park.

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 18

   * - Run
     - Size
     - States
     - Result
   * - messages_2x1
     - 2 slices of 1 context, 2 keys, 2 entries
     - 19,000
     - no error
   * - messages_1x2
     - 1 slice of 2 contexts, 2 keys, 2 entries
     - 54,080
     - no error
   * - pipeline
     - 1 slice of 2 contexts, 2 keys
     - 13,137
     - no error

Each run takes about a second, and every cover is hit. The models check:

* ownership: a key has at most one coalescer entry, every entry names a slice,
  and every parked walk still holds its request or has its request, entry,
  broadcast or fill on the way to its own slice,
* data: a hit and a wake both get the tree's current word. Key 0 changes at
  every flush, so a cell from before the flush shows as stale. Key 1 is
  absent, so every walk parked on it ends and nothing is inserted,
* order: no fill crosses a flush, and a woken walk always gets the body of the
  key it parked on,
* deadlock: every parked walk can still be woken, and no state is stuck.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The planned size, two slices of two contexts each, did not finish in five
minutes. It had reached 30.6 million states after 280 s with 850,000 still
queued. We therefore run the message model as two slices of one context and
as one slice of two contexts. A race between two slices, or between two
contexts of one slice, is covered, but one that needs two contexts in each of
two slices at once is not.

The message model holds one request in each miss link and folds the fill FIFO
into the fill buffer. A walk is cut to one test. The tree memory answers in
any order with the word that the tree holds at that time. The host's flush
request and the stop of dispatch are not modelled, so a flush is taken in any
state that meets its condition. A core reset appears only as one stray
response.

The pipeline model gives the bank one slot per key, so linear probing,
continuing probes, the probe limit and overwrites are left out. So are the hit
queue, the test pipeline and the interaction credits. The miss link always
has a credit, the fill FIFO holds one fill, and the top is a count per key of
the fills that it still owes the slice.

Decisions
~~~~~~~~~

Writing the models forced these rules, which the RTL follows:

* A response matches only a coalescer entry in state sent, that is, one whose
  request ``req`` has taken. A response for an entry whose request is still to
  be sent or waits in the request output registers is dropped and counted like
  one that matches nothing, and the entry sends its request as usual. A variant of the
  model that frees the entry in that case fails the ownership check, because
  the request is lost.
* A wake clears the woken context's request if it has not been sent yet.
* The bank address register takes a continuing probe first, then an
  insertion, then a new issue. With new issues ahead of insertions a busy
  scheduler could hold the fill buffer, and with it the broadcast, for as long
  as it keeps issuing to that bank.
* A woken context takes its test from the fill buffer in place of a new issue
  in that cycle.
* The parked-walk compare is made once, in the cycle the fill enters the fill
  buffer, against the contexts parked before that cycle. A context that parks
  in that same cycle is served by its own request.
* The fill buffer is freed in the cycle in which its insertion is written and
  its last matched context has been served, and the next fill may enter in
  that cycle.

Counterexamples
~~~~~~~~~~~~~~~

Three counterexamples were found while the models were written. Each changed
a rule, and each is covered by a run of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - No.
     - Trace
     - Rule that followed
     - Testbench run
   * - 1
     - Two slices park on key 0, and their requests merge. The fill wakes
       both walks, so every context is idle and the coalescer empty, and the
       flush is taken. Slice 1 then inserts the old body after its sweep, and
       a new walk hits it (messages_2x1).
     - The flush also waits until every slice reports its fill buffer and
       insertions idle.
     - flush (both orders, tree-memory latency of 50 cycles or more, tree
       word changed after the flush)
   * - 2
     - A woken context parks again on a key whose entry was just freed, and
       its second request takes a new entry. The response to it is on the
       broadcast when the flush is taken, and the old body reaches the slice
       after the sweep (messages_1x2).
     - The flush also waits until the coalescer's inputs and the broadcast
       path are empty.
     - flush (as above)
   * - 3
     - A trial rule let a park send no request when another context of the
       slice already waited on the key. Context 1 reaches its decide stage on
       key 0 as the fill enters the fill buffer, so the compare sees only
       context 0. Context 1 then parks without a request and waits for ever
       (pipeline).
     - Every park sends its own request.
     - cold and contention (parks and re-requests, with the answer latency
       stepped so that fills meet parks at every offset)

The models also showed that after a core reset a stray response can free the
entry of a new request for the same key once that request has been sent. The
key is then requested again, and the later real response is dropped and
counted, so ``DROPPED`` and ``ERRORS[0]`` can be set after a core reset
although nothing was lost. The resets run checks ``DROPPED`` after such
answers. The drop of a fill that reaches a slice during its sweep is never
reached under the final flush rule, but it stays in the design as a guard
for a core reset.
