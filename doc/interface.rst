Crossbill-TWE interface
=======================

``twe_top`` takes walks and tree cells at its west edge and puts out the cells
that each walk interacts with on four lanes at its east edge. It asks the tree
memory for the cells that its slices miss, and the host sets it up through a
register port on a separate clock. This page gives what is seen at those ports,
which is all a testbench needs. How the engine works inside is in the plan.

Ports
-----

Each input goes straight into a register and each output comes straight from
one, so no path runs from an input to an output. Each port is driven by a
``BUFx4_ASAP7_75t_R`` and each output drives 4 fF. The budget is the input or
output delay outside the block, counted from the clock at the port registers,
with a minimum of 0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 8 12 14

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Budget
   * - ``walk_valid``, ``walk_data``
     - in
     - 1, 192
     - west
     - core_clk
     - 530 ps
   * - ``walk_ready``
     - out
     - 1
     - west
     - core_clk
     - 530 ps
   * - ``resp_valid``, ``resp_data``
     - in
     - 1, 192
     - west
     - core_clk
     - 530 ps
   * - ``resp_ready``
     - out
     - 1
     - west
     - core_clk
     - 530 ps
   * - ``req_valid``, ``req_data``
     - out
     - 1, 64
     - west
     - core_clk
     - 530 ps
   * - ``req_ready``
     - in
     - 1
     - west
     - core_clk
     - 530 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - west
     - cfg_clk
     - 2.5 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - west
     - cfg_clk
     - 2.5 ns
   * - ``laneN_valid``, ``laneN_data`` (N = 0 to 3)
     - out
     - 1, 160
     - east
     - core_clk
     - 420 ps
   * - ``laneN_ready``
     - in
     - 1
     - east
     - core_clk
     - 420 ps
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1, 1
     - west
     - (clock)
     - asynchronous
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - south
     - (clock)
     - asynchronous
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - static
     - set per mode
   * - ``scan_in``
     - in
     - 21
     - south
     - see `Scan and test`_
     - 45% of period (4.5 ns in shift)
   * - ``scan_out``
     - out
     - 21
     - north
     - see `Scan and test`_
     - 45% of period (4.5 ns in shift)

core_clk runs at 850 MHz (1.176 ns) and cfg_clk at 200 MHz (5.0 ns). The two
are asynchronous. core_clk and core_rst_n enter at the middle channel of the
south edge.

Records
-------

All coordinates, radii and masses are unsigned 32-bit fractions of the unit
cube (u0.32). Unused bits are sent as zero, and the design ignores them on its
inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Record
     - Bits
     - Fields
   * - Walk (``walk_data``)
     - 192
     - [31:0] group center x, [63:32] y, [95:64] z, [127:96] group radius r,
       [143:128] group id, [186:144] start key, [191:187] zero
   * - Cell (``resp_data``)
     - 192
     - [42:0] key, [50:43] child mask (bit o for octant o), [51] leaf,
       [52] absent, [63:53] zero, [95:64] center of mass x, [127:96] y,
       [159:128] z, [191:160] mass
   * - Request (``req_data``)
     - 64
     - [42:0] key, [63:43] zero
   * - Interaction (``laneN_data``)
     - 160
     - [127:0] payload, [143:128] group id, [145:144] kind, [159:146] zero

The kinds of interaction record are listed below. For kinds 0 and 1 the
payload is bits [191:64] of the cell record, that is the center of mass and the
mass in the same order.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Kind
     - Meaning
     - Payload
   * - 0
     - cell accepted by the opening test
     - center of mass and mass
   * - 1
     - leaf
     - center of mass and mass
   * - 2
     - end of walk
     - [31:0] count of kind 0 and 1 records of the walk, [127:32] zero
   * - 3
     - end of walk on an error
     - [31:0] count of kind 0 and 1 records sent so far, [127:32] zero

Keys
~~~~

A key is the octant path from the root with a leading 1, so the root is 1 and
a cell at level L (0 to 14) has its leading 1 at bit 3L. The children of key K
are ``(K << 3) | o`` for octant o. No valid key is 0.

Walks
-----

A walk visits the tree depth first from its start key. The start key is tested
first. A leaf becomes a kind 1 record. A cell that the opening test accepts
becomes a kind 0 record. Any other cell is opened, and its children named in
the child mask are then tested in rising octant order before the walk returns
to the parent's next child. When the start cell is done the walk sends its
kind 2 end record. All records of a walk leave on one lane, in this order, with
the end record last. The records of different walks may interleave on a lane
in any order.

Opening test
~~~~~~~~~~~~

Let L be the level of the cell under test, s_L its opening distance (u2.30,
from the register ``OPENING_L``), c its center of mass and g and r the group's
center and radius. The design works this out exactly:

1. S = (s_L << 2) + r, formed in 35 bits with 32 fraction bits.
2. If bit 34 or bit 33 of S is set (S is 2.0 or more), the cell is opened.
3. Otherwise S fits 33 bits. Its square has 66 bits with 64 fraction bits.
4. Each difference c - g is an exact 33-bit signed value. The sum of the three
   squares, d, has 66 bits with 64 fraction bits.
5. The cell is accepted when d > S^2 and opened otherwise.

A leaf is never tested this way and always becomes a kind 1 record. As an
example, with s_L = 0xFFFFFFFF and r = 0.01 the sum is about 4.01, so the cell
is opened at any distance. A 34-bit sum would wrap to about 0.01 here and
accept a distant cell.

The test count used by the throughput figure counts one test for each cell
that becomes a kind 0 or kind 1 record or is opened.

Errors
~~~~~~

A walk ends at once with a kind 3 record in these cases:

* its start key has no leading 1 at a bit 3L for L from 0 to 14 (key 0, 2 or
  0x10 for example),
* it meets a cell at level 14 that is not a leaf, because its children would
  need 46-bit keys (the walk ends when the cell record is seen, before any
  opening test),
* it waits on a key whose response comes back with the absent bit set.

A kind 3 record sets ``ERRORS[1]``. A cell that ends a walk this way is not
counted as a test.

Handshakes
----------

A valid/ready port transfers one record at a rising edge of core_clk at which
valid and ready are both high. The design holds each output's valid and data
until the record is taken, except in a core reset, and its valid outputs never
depend on the ready inputs in the same cycle. Its ready outputs may rise or
fall in any cycle, whether or not valid is high. The design does not need a
sender to hold its offer. A walk or response whose valid falls before ready is
seen high is not taken. ``req_data`` and ``laneN_data`` are undefined while
their valid is low.

Walk dispatch
~~~~~~~~~~~~~

``walk_ready`` is high only when ``CONTROL.enable`` is 1, ``STATUS.ready`` is
1, no flush is pending and the dispatch input register can take a walk. A walk
already taken is sent on even if enable is cleared afterwards. Once ``reg_ack``
has risen for a write that clears enable, no further walk is taken.

Each walk goes to the slice with the most free contexts. Among slices with the
same count the first one at or after a pointer is chosen, counting upward and
wrapping from 7 to 0, and the pointer then moves to the chosen slice plus one.
The pointer is 0 after a core reset, and a flush leaves it as it is. The
counts are the dispatch credits, which see a freed context a few cycles after
its end record left the slice. So from reset with no walk ending, walks 0 to 7
go to slices 0 to 7, and walks 8 to 15 go to slices 0 to 7 again. Slice s sits
in column s / 2 and sends its records on lane s / 2.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

The design requests a cell by its key on ``req``, and the tree memory answers
each request on ``resp`` with the cell record, in any order and after any
latency. A key that is not in the tree is answered with the absent bit set.
The following rules hold at the ports.

* At most 16 requests are outstanding (taken at ``req`` and not yet answered
  at ``resp``).
* A key is not requested again until a response with that key has been taken.
  A core reset clears this, because the design forgets its requests.
* The tree memory must drop every response that it still owes when a core
  reset starts, and send none of them once core_rst_n has risen. The design
  forgets its requests in the reset and may request the same keys again
  straight after it, so an old response would otherwise answer a new request.
  If the tree changed across the reset, the slice would then keep the old
  cell.
* The order of requests is free.
* A response matches the outstanding request with the same key. A response
  that matches none is taken and dropped. It adds one to ``DROPPED`` and sets
  ``ERRORS[0]``.
* A response is matched only after its request was taken at ``req``.
* An absent response is never stored, so a later walk that
  needs the key requests it again.

``resp_ready`` falls while the broadcast to the slices is full. Back-pressure
on a lane can cause this (see `Lane back-pressure`_).

Lanes
~~~~~

Lane c carries the records of slices 2c (lower row) and 2c + 1 (upper row).
Nothing is lost, duplicated or reordered within a walk, whatever the ready
inputs do.

Cell table
----------

Each slice keeps the cells that its walks touched in a table of 1,024 slots, so
most repeated visits are served without a request. The table is seen at the
ports only through which requests are made, and the records never depend on
it. We give its rules because cases on collisions must be built from them.

The home of key k is found from h = k[9:0] ^ k[19:10] ^ k[29:20] ^ k[39:30] ^
k[42:40], with k[42:40] padded to 10 bits with zeros. Bits h[1:0] pick one of
four banks and h[9:2] the home slot in that bank. Probe i (0 to 7) reads slot
(home + i) mod 256 of that bank. A lookup that meets the key hits. A lookup that
meets an empty slot, or finds neither in 8 probes, misses and requests the key.

A returned cell that is not absent is stored in the first of its 8 slots that
is empty or holds the same key. When all 8 hold other keys, slot (home + v) mod
256 is overwritten, where v is a 3-bit count per bank. The count is 0 after a
core reset and goes up by one, modulo 8, after each overwrite in its bank. A
flush leaves it as it is. Slots are emptied only by the sweep after a reset or
flush.

Register port
-------------

The port is four-phase on cfg_clk. The host sets ``reg_write``, ``reg_addr``
and ``reg_wdata`` and raises ``reg_req``, at the same rising edge of cfg_clk or
with the fields first, and it holds all four steady
until ``reg_ack`` has risen. The design carries out the access and raises
``reg_ack``, with ``reg_rdata`` valid for a read. The host then lowers
``reg_req``, and ``reg_ack`` falls at the second rising edge of cfg_clk after
``reg_req`` falls, also during a core reset. The next access may start once
``reg_ack`` is low. ``reg_rdata`` is 0 while ``reg_ack`` is low and during the
acknowledge of a write.

Outside resets, an access is acknowledged within 32 cfg_clk cycles of
``reg_req`` rising. A write to ``OPENING_L`` has reached all slices before its
acknowledge, and a walk taken after that acknowledge uses the new value. Which
value a walk in progress uses while ``OPENING_L`` is written is free. The
counters and status bits are sampled in the core domain while the access runs.

Register map
~~~~~~~~~~~~

Addresses are word addresses, decoded on all 12 bits. Addresses that are not
listed read 0 and ignore writes, and so do unused bits. Writes to read-only
registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 15 8 8 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - RW
     - 0
     - [0] enable. Walks are taken only while it is 1.
       [1] flush. Writing 1 requests a flush, and the bit reads 1 until the
       sweeps of all slices have ended. Writing 0 to it has no effect.
   * - 0x001
     - STATUS
     - RO
     -
     - [0] ready, set when all slices have ended their sweep.
       [1] idle (see below).
   * - 0x002
     - CONTEXTS
     - RO
     - 5
     - walk contexts per slice
   * - 0x003
     - ERRORS
     - RW1C
     - 0
     - [0] a response matched no request. [1] a walk ended with a kind 3
       record. Writing 1 clears a bit.
   * - 0x004
     - DROPPED
     - RO
     - 0
     - responses that matched no request, wrapping at 2^32
   * - 0x010 + L (L = 0 to 14)
     - OPENING_L
     - RW
     - 0
     - opening distance s_L, u2.30
   * - 0x020 + s (s = 0 to 7)
     - MISSES_s
     - RO
     - 0
     - requests made by slice s, wrapping at 2^32
   * - 0x028 + s (s = 0 to 7)
     - INTERACTIONS_s
     - RO
     - 0
     - kind 0 and 1 records put out by slice s, wrapping at 2^32

``MISSES_s`` counts each request that slice s raises. Every walk that parks
raises its own request, and requests for one key from one or several slices
can be merged into one at ``req``, so the sum over slices can exceed the
requests seen at ``req``. A request is counted once it has left the slice, and
a request that its walk drops, because a returned cell woke the walk first, is
not counted. ``INTERACTIONS_s`` and ``ERRORS[1]`` are updated as the records
leave the slice, so a read can see them before the records reach the lane.
When an error and a write that clears its bit fall in the same cycle, the bit
stays set.

``STATUS.idle`` is 1 when no walk is held or in progress, no request is
waiting or outstanding, no cell is on its way to a slice, all slices are idle
and all records have left at the lanes. Walks that are still offered at
``walk`` do not count. The bit shows the design as it was up to four core_clk
cycles before the access samples it.

Flush
-----

A flush empties the cell tables of all slices, so that the next walks see a new
tree. Once a write of 1 to ``CONTROL.flush`` is acknowledged, ``walk_ready`` is
low. The walks already taken run to their end, and the flush then waits until
the design holds no walk and all outstanding requests have been answered. A
walk is held until its end record has left its slice, and a stalled lane can
therefore delay the flush. Only then do the slices sweep their tables, and
``CONTROL.flush`` reads 0 and ``walk_ready`` may rise again when the last sweep
has ended. The tree memory must answer all requests for a flush to finish.
Records that have left the slices go out at the lanes as usual during and
after the flush, and register accesses go on. A flush requested while one is
pending joins it.

A response taken during the sweep matches nothing, because no request is
outstanding, and is dropped and counted.

Resets
------

Each reset input is asynchronous and active low. It must stay low for at least
two rising edges of its clock with the clock running. Both are
synchronized inside, and a reset may come at any time, in the middle of
traffic, independently of the other.

A core reset drops every walk in progress, forgets all requests, empties the
tables by a sweep and returns the registers to their reset values. A cfg reset
only returns the port side of the register port to idle, and the walks,
registers and tables are untouched. The tables below give the effect at each
port. "Sweep end" is the end of the sweep that follows the core reset, at most
400 core_clk cycles after core_rst_n rises.

.. list-table:: Core reset alone
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Effect
   * - ``walk_ready``
     - Falls no later than the fourth rising edge of core_clk after
       core_rst_n falls, at the same edge at which dispatch enters reset. It
       stays low until sweep end and rises only once ``CONTROL.enable`` has
       been written 1.
   * - ``walk_valid``, ``walk_data``
     - Ignored while ``walk_ready`` is low. A walk taken at an edge before
       ``walk_ready`` fell is lost with the other walks in progress and sends
       no record.
   * - ``resp_valid``, ``resp_data``
     - The tree memory drops every response to a request made before the
       reset, at the latest while core_rst_n is low (see `Requests and
       responses`_).
   * - ``resp_ready``
     - Falls like ``walk_ready`` and rises again at sweep end. A response to a
       request made before the reset breaks the rule above. If one is sent
       anyway, it is taken, dropped and counted when no request for its key is
       outstanding. Otherwise it answers the new request with whatever cell
       it carries, and the new request's own response is dropped and counted
       instead.
   * - ``req_valid``
     - Falls like ``walk_ready`` and stays low until sweep end. Requests that
       were waiting are forgotten and are not sent.
   * - ``req_ready``
     - Ignored while ``req_valid`` is low.
   * - ``laneN_valid``
     - Falls like ``walk_ready`` and stays low until a walk taken after sweep
       end sends a record. Records not yet taken are lost.
   * - ``laneN_ready``
     - Ignored while ``laneN_valid`` is low.
   * - ``reg_ack``
     - An access that was acknowledged before the reset keeps ``reg_ack``
       high until the host lowers ``reg_req``, as in any access. Every other
       access waits with ``reg_ack`` low until sweep end. An access whose
       ``reg_req`` is high at sweep end and that has not been acknowledged,
       whether it started before the reset, during it or in the first cycle
       after it, is then carried out on the reset registers and acknowledged.
       An access that the core side finishes before the reset reaches it, up
       to the second rising edge of core_clk after core_rst_n falls, is
       acknowledged no later than the third rising edge of cfg_clk after
       core_rst_n falls, and a read then returns the word that was read. If
       the reset clears that acknowledge before the port has seen it, the
       access is carried out a second time after sweep end.
   * - ``reg_rdata``
     - 0 while ``reg_ack`` is low.
   * - Other register inputs
     - Held by the host as in any access.
   * - ``scan_out``
     - Not defined in functional mode.

.. list-table:: Cfg reset alone
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Effect
   * - ``reg_ack``, ``reg_rdata``
     - Fall at the first rising edge of cfg_clk after cfg_rst_n falls and stay
       low until the core side has finished the access that it started and
       seen the request low. This holds ``reg_ack`` low for at most 16
       cfg_clk cycles after cfg_rst_n rises.
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - Ignored while cfg_rst_n is low. An access in progress when cfg_rst_n
       fell takes effect once or not at all, and a read returns nothing.
       An access started in the first cycle after cfg_rst_n rises waits for
       the core side as above and is then carried out once.
   * - core_clk ports
     - No effect. Walks, requests, responses and lanes go on.

When both resets are asserted the effects of both apply, and after power-up
the design behaves as after both. In shift mode ``test_mode`` holds both
synchronizers released, and the resets have no effect.

Scan and test
-------------

The design has two modes. In functional mode ``scan_en`` and ``test_mode`` are
0. In shift mode both are 1, core_clk and cfg_clk run at 100 MHz (10 ns), and
the chains shift one bit per rising edge. The scan ports are budgeted at 45%
of the period on both sides, in both modes, against the clock of their chain.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Chain
     - Clock
     - Contents
   * - 4c + i (c = 0 to 3, i = 0 to 3)
     - core_clk
     - chain i of slice 2c (lower) followed by chain i of slice 2c + 1 (upper)
   * - 16 to 19
     - core_clk
     - the top's core-clock flops
   * - 20
     - cfg_clk
     - the top's cfg_clk flops

No chain mixes clocks. All flops except those of the two reset synchronizers
are on a chain. The chain lengths are set when the chains are stitched in the
layout, and the scan shift test reads them from there.

Requests that meet
------------------

This table gives the outcome wherever two events can meet on one key, entry or
resource. Where the order is free, any order is correct and the records are
the same.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two slices miss on one key
     - One request is made at ``req`` if the second miss arrives before the
       response is taken, and the one response goes to both slices. If the
       response was already taken, the second miss makes a second request.
       Which slice's miss is served first is free.
   * - A walk waits on a key in the same cycle as the cell for that key
       reaches its slice
     - The walk is not woken by that cell. Its own request goes out, and the
       later response wakes it. A second request for the key therefore
       appears after the first response.
   * - A miss reaches the request merger in the same cycle as the response for
       the same key
     - The response finishes the old request in that cycle, and the miss makes
       a new request, which appears at ``req`` after the response was taken.
       A walk that is parked when a cell for its key reaches its slice is
       woken by that cell, even while its own request is on its way to the
       merger. A request of that walk that has already left the slice is
       still made, and its response is stored as usual, even if no walk
       waits for it.
   * - A returned cell is stored while a lookup of the same key runs in that
       bank
     - The lookup may hit or miss. A miss makes one more request for the key.
       The order is free.
   * - A returned cell overwrites the slot of key k while a lookup of k runs
       in that bank
     - The lookup may hit or miss, and a miss requests k again. The order is
       free.
   * - A cell is stored when its 8 slots hold other keys
     - The slot given by the bank's count is overwritten (see `Cell table`_).
       A later lookup of the key that was overwritten misses and requests it
       again.
   * - A response matches no outstanding request
     - Taken, dropped and counted in ``DROPPED`` and ``ERRORS[0]``. Nothing
       reaches a slice.
   * - A response with the absent bit set
     - Every walk waiting on the key ends with a kind 3 record. The cell is
       not stored. Other fields of the response are ignored.
   * - 16 requests are outstanding
     - Further misses wait inside the design. Walks that need no request go
       on.
   * - Flush requested while cells are on their way to the slices
     - The flush waits until they have been stored and every walk woken by
       them has ended. The sweep then removes them, and the next walk that
       needs one of those keys requests it again and gets the tree memory's
       current cell.
   * - Flush requested while ``walk_valid`` stays high
     - No walk is taken from the acknowledge of the flush write until the
       last sweep has ended. The walks taken before it run to their end, so
       the flush finishes however long the offer lasts, and the offered walk
       is taken after the sweep and sees the new tree.
   * - Response to a request made before a core reset
     - Not sent, by the rule in `Requests and responses`_. A new request for
       the same key after the reset gets a new response.
   * - Register access during a reset, or in the first cycle after it
     - See `Resets`_.
   * - Two walks offered while only one slice has free contexts
     - The first goes to that slice. The second waits in the input register
       until a context is freed anywhere. The input register holds two walks,
       so ``walk_ready`` falls only when a second walk waits behind it.
   * - ``OPENING_L`` written while walks run
     - Each test uses the old or the new value, and which one is free.
   * - Error and clear of the same ``ERRORS`` bit in one cycle
     - The bit stays set.

Lane back-pressure
~~~~~~~~~~~~~~~~~~

While ``laneN_ready`` is low, ``laneN_valid`` and ``laneN_data`` hold. The two
slices of that column stop starting tests once their output room is used up,
and resume when the lane drains. A woken walk of a stalled slice can hold its
cell in the slice, and that slows the broadcast to all slices, so
``resp_ready`` can fall and walks in other columns that wait on a cell are
delayed too. Walks of other columns that need no cell go on. When the ready
inputs return, all records come out, and none is lost or repeated.
