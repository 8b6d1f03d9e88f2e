Early responses and reads across a core reset
=============================================

Two faults of the top's own logic were found by directed traffic at the ports
and mended at their cause. Both testbench runs below fail on the RTL before
the mend (commit 5c8d9c3) and pass after it (commit a84ec37).

Responses before their request was taken
----------------------------------------

The coalescer marked an entry sent when its key was loaded into the request
output register pair, not when ``req`` took it. With ``req_ready`` low the
pair holds two keys, so a response for either matched, freed the entry and
woke its walk, and the key was still sent afterwards. Its real answer then
matched nothing and was dropped. Now an entry is offered once to the pair,
which carries its entry number with the key, and counts as sent only from the
edge at which ``req`` takes it. The pair grows by 4 bits and the entry state
by one flop each.

The run ``early_response`` starts five walks on level-14 leaf keys that no
slice holds, keeps ``req_ready`` low, and sends the true cell for each key
unasked.

.. list-table::
   :header-rows: 1

   * - Before ``req_ready`` rises
     - Before the mend
     - After the mend
   * - ``DROPPED``
     - 3
     - 5
   * - records out
     - 4
     - 0
   * - walks still waiting
     - 3 of 5
     - 5 of 5
   * - requests once ``req_ready`` rises
     - 2 keys answered early are still sent
     - 5, one a key, each waking its walk

From the failing run::

  ERROR cycle 1861: DROPPED after the early answers (004) reads 00000003, expected 00000005
  ERROR cycle 1904: early response: 4 records before req_ready rose

Reads acknowledged with 0 in a core reset
-----------------------------------------

The register file cleared its read data in the core reset at the same edge as
the acknowledge. The port's synchronizer could already hold the acknowledge,
and two cfg_clk edges later it raised ``reg_ack`` and loaded ``reg_rdata``
from the cleared word. The same hazard stood the other way, where a cfg reset
cleared the access fields while the core's synchronized request was still
high. Both held buses now have no reset. The port loads the fields only as
it raises its request, and the core loads the read data only as it decodes a
read, so a word in flight survives either reset. An acknowledge already on
its way is let through with the word that was read, no later than the third
cfg_clk edge after core_rst_n falls, which the interface now states.

The run ``read_in_reset`` moves a core reset of three core_clk edges over a
read of CONTEXTS or of an ``OPENING_L`` written just before, in 163 steps of a
quarter core_clk period. It runs as the last phase of ``resets``.

.. list-table::
   :header-rows: 1

   * - Reads
     - Before the mend
     - After the mend
   * - acknowledged before the reset
     - 56, correct
     - 56, correct
   * - let through after the reset, before sweep end
     - 35 with ``reg_rdata`` 0
     - 61, each with the word read, the latest at the third cfg_clk edge
   * - after sweep end
     - correct
     - 46, correct

From the failing run::

  ERROR cycle 28569: read in reset: 015 reads 00000000, expected a3f56922 (reset 10.290 ns, reg_ack 27.500 ns, sweep end 326.432 ns after reg_req)

The sweep lands every half core_clk cycle on each register, and the phase of
cfg_clk against core_clk drifts from point to point, so it is dense but no
fixed grid. A mixed-bit capture on silicon, which the old RTL also allowed,
cannot be seen by a zero-delay simulator. The mended crossing keeps its data
steady at every capture, and the sign-off command's crossing check reads the
reasons of both held buses in the top's configuration.
