Interface
=========

This chapter gives what is seen at the ports and registers of ``vrp``. It is
the reference for verification: every number and rule that a testbench
needs is stated here once.

Clocks and resets
-----------------

==============  ====  ==========  =================================================
Port            Dir   Clock       Function
==============  ====  ==========  =================================================
``clk``         in                core clock, 900 ps
``rst_n``       in    async       core reset, active low
``lite_clk``    in                AXI4-Lite clock, 1,800 ps, ``clk`` divided by two
``lite_rst_n``  in    async       AXI4-Lite reset, active low
==============  ====  ==========  =================================================

The rising edges of ``lite_clk`` coincide with every second rising edge of
``clk``. The core top must deliver the two clocks at the block's pins with at
most 50 ps of skew between them, because the block times every path between
the domains synchronously with a 50 ps allowance.

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. Its internal reset therefore starts at the
second edge that samples the pin low and ends at the second edge that samples
it high. Every ``valid`` and ``ready`` output of a domain's ports is low from
the first cycle of its internal reset until the reset ends, so no port
accepts a transfer while the logic behind it is in reset.

Core reset (``rst_n`` alone)
  Every queue and table of the core domain is emptied and every counter is
  cleared. After the synchronizer releases, the filter writes zeros into all
  sixteen filter SRAMs for 64 cycles. The core ports stay not ready during
  this sweep, and the end of reset is defined as the end of the sweep. The
  first cycle after it, every core input port may transfer. The core domain
  then copies the configuration registers (``CREDITS``) from the AXI4-Lite
  domain, and its credit counters start at that count. A core reset is
  applied only together with the core's L1D, load unit and L2 queue: the L2
  returns no fill and no credit for a request made before the reset. From
  the cycle in which ``rst_n`` falls, a neighbour may lower any valid without
  a transfer, and a transfer made before the internal reset starts is lost
  with the reset. The AXI4-Lite domain and its registers are not disturbed.

AXI4-Lite reset (``lite_rst_n`` alone)
  The AXI4-Lite slave and its registers return to their reset values. An
  access in progress is abandoned with no response. The core domain keeps
  running on its own copy of the configuration, so traffic is not disturbed.
  The first cycle after the reset ends, the slave accepts an access.

Handshakes
----------

A transfer on a valid/ready port happens at a rising edge at which both
``valid`` and ``ready`` are high. Once ``valid`` is high it stays high, with
its payload unchanged, until the transfer, except at a reset (Clocks and
resets). ``ready`` may rise and fall without a transfer. The two channels of
a two-channel port are independent; channel 0 is in the low half of every
bus (``sct_ins_line[57:0]``, ``sct_ins_tag[5:0]``, ``fill_id[7:0]``,
``miss_line[57:0]``, and so on).

The miss-request port is credit-based instead. Channel ``k`` may send a
request (``miss_valid[k]`` high for one cycle) only while it holds a credit,
and each request spends one. The L2 queue returns a credit by a one-cycle
pulse on ``miss_credit[k]``. Each channel starts with the count in
``CREDITS`` at the end of a core reset, or after an applied change.

Every input is registered at the block edge. Every output comes from a
register, except that each ``valid`` and ``ready`` output is a register gated
by its domain's internal reset, which is itself a register.

Ports
-----

Index line (west edge, input delay 360 ps)

===================  ====  ===================================================
Port                 Dir   Function
===================  ====  ===================================================
``idx_valid``        in    an index line is offered
``idx_data[511:0]``  in    the index line, element 0 in the low bits
``idx_ready``        out   the index buffer can take a line
===================  ====  ===================================================

Micro-op (north edge, west of the notch, input delay 495 ps)

===================  ====  ===================================================
``uop_valid``        in    a gather or scatter micro-op is offered
``uop_data[159:0]``  in    the micro-op, in the format below
``uop_ready``        out   the micro-op queue can take one
===================  ====  ===================================================

Scatter insert, two channels (north edge, 450 ps)

========================  ====  ==============================================
``sct_ins_valid[1:0]``    in    a scatter line is offered on channel k
``sct_ins_line[115:0]``   in    line address (address bits 63:6), 58 bits a channel
``sct_ins_tag[11:0]``     in    tag of the scatter micro-op, 6 bits a channel
``sct_ins_last[1:0]``     in    the last insert of that micro-op
``sct_ins_ready[1:0]``    out   the insert is taken
========================  ====  ==============================================

Scatter retire, two channels (north edge, 450 ps)

========================  ====  ==============================================
``sct_ret_valid[1:0]``    in    a scatter line has retired
``sct_ret_line[115:0]``   in    its line address, 58 bits a channel
``sct_ret_ready[1:0]``    out   the retire is taken
========================  ====  ==============================================

Fill return, two channels (south edge, 405 ps)

========================  ====  ==============================================
``fill_valid[1:0]``       in    a line has been filled
``fill_id[15:0]``         in    its miss ID, 8 bits a channel
``fill_ready[1:0]``       out   the fill is taken
========================  ====  ==============================================

Miss request, two channels (south edge, 450 ps)

========================  ====  ==============================================
``miss_valid[1:0]``       out   a line request, one cycle, one credit
``miss_line[115:0]``      out   line address, 58 bits a channel
``miss_id[15:0]``         out   miss ID, 8 bits a channel; channel k carries IDs of parity k
``miss_write[1:0]``       out   the line is requested with write intent
``miss_credit[1:0]``      in    one credit returned to channel k
========================  ====  ==============================================

Completion (east edge, below the notch, 315 ps)

========================  ====  ==============================================
``cmp_valid``             out   a completion beat is offered
``cmp_tag[5:0]``          out   tag of the micro-op
``cmp_mask[15:0]``        out   its elements completed by this beat
``cmp_ready``             in    the load unit takes the beat
========================  ====  ==============================================

AXI4-Lite slave (notch edge, ``lite_clk``, 810 ps of 1,800)

Write address ``axi_awaddr[11:0]``, ``axi_awvalid``, ``axi_awready``; write
data ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``;
write response ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``; read
address ``axi_araddr[11:0]``, ``axi_arvalid``, ``axi_arready``; read data
``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid``, ``axi_rready``. The
protection signals are not used and have no ports.

Scan (south edge, ``shift`` mode only)

``scan_en`` selects shift. ``scan_in[15:0]`` and ``scan_out[15:0]`` are the
16 chains. In functional mode ``scan_en`` is 0 and the scan outputs carry no
meaning.

Micro-op format
---------------

===========  ========  =======================================================
Bits         Field     Meaning
===========  ========  =======================================================
63:0         base      scalar base address, in bytes
79:64        mask      active elements; element i is active when bit i is 1
85:80        tag       micro-op tag, also its element-map row
86           scatter   0 gather, 1 scatter
88:87        width     index width: 0 is 8 bits, 1 is 16, 2 is 32, 3 is 64
90:89        group     element group within the index line
91           release   the last micro-op that reads this index line
159:92       reserved  must be zero; ignored
===========  ========  =======================================================

A micro-op covers at most 16 elements of one index line. Element i (0 to 15)
reads index number ``16 * group + i`` of the line at the given width:
``idx_data[w*(16*group+i) +: w]``. The legal groups are 0 to 3 for 8-bit
indices, 0 and 1 for 16-bit, and 0 for 32-bit and 64-bit indices. A line of
64-bit indices holds 8, so mask bits 15:8 are ignored at that width and must
be zero. The index is zero-extended to 64 bits, and the address of element i
is ``base + index`` modulo 2^64. Its line address is bits 63:6 of that
address.

Index lines and micro-ops arrive in the same program order. A micro-op takes
its indices from the oldest index line that has not been released, and the
micro-op with ``release`` set releases that line after its indices are read.
A micro-op may arrive before its line; it then waits. A tag is not reused by
the core until the micro-op that holds it has completed every element
(scatter micro-ops complete too, see Completion).

Miss requests
-------------

Every active element of a micro-op is resolved to a miss-table entry: a new
entry for a line that the block is not tracking, or an existing one for a
line that it requested recently. The 8-entry recent-line file remembers the
last lines that were allocated. A micro-op is resolved in beats of
``LANES`` elements (with ``LANES = 8``, one for each half of its mask that
has an active element). The file is compared once for each beat, so every
lane of a beat meets it as it stood when the beat started, even when the
beat takes more than one cycle. A line is requested again, with a new ID,
once its entry has left that file. A gather element never joins an entry
that a scatter's insert has reached since (see Ordering), and a scatter
element never joins an entry that was allocated without write intent, so a
line may be outstanding twice, once without and once with write intent.

``miss_write`` is 1 when the entry was allocated by a scatter micro-op. Miss
IDs are 0 to 255. Channel 0 carries the even IDs and channel 1 the odd ones.
The parity of a new entry is chosen from the free counts: a lone new line
takes the parity with more free IDs (even on a tie), and a pair takes one of
each. An ID is outstanding from its request until its fill. A fill for an ID
that is not outstanding is taken and dropped, and counted in ``FILL_DROPS``;
this covers two fills for one ID in one cycle (channel 0 is used) and a fill
that meets the same ID's request in the same cycle. Each fill channel takes
any ID.

Completion
----------

Completion runs in micro-op order, over gathers and scatters alike. A beat
completes elements of the oldest micro-op that has not completed, and
``cmp_mask`` names the elements that it completes. An element completes once
its line's fill has returned and the line is not held. The beats of one
micro-op carry disjoint masks whose union is its active mask, so the load
unit knows from its own mask when a micro-op is done. A micro-op whose mask
is zero gets one beat with a zero mask. A beat is held on the port until it
is taken; the next beat may name more elements of the same micro-op.

Ordering
--------

Micro-ops, inserts and retires follow these rules.

1. Micro-ops of both kinds arrive in program order. The inserts of a
   scatter carry its tag, and its last insert has ``sct_ins_last`` set.
   The core sends either one insert for each line that the scatter writes
   or one for each active element. Each insert counts once toward the limit
   of rule 4 and needs a retire of its own. The core may offer a scatter's
   inserts from the cycle in which it offers the micro-op. It offers them in
   program order over the two channels, never an insert before an older one,
   and offers a younger scatter's inserts only after the older one's last
   insert has been taken. Retires come in program order, each after its own
   insert was taken and after every older micro-op has completed.
2. A scatter micro-op with at least one active element is a barrier. The
   block takes its inserts only once it has passed the filter lookup stage,
   so every older gather has looked up. Micro-ops younger than it wait ahead
   of the coalescer until its last insert has been taken, and the recent-line
   file is then cleared. A scatter micro-op with a zero mask is no barrier
   and has no insert or retire.
3. A gather line that finds an older scatter to the same line pending in the
   filter is allocated held. Its request is not sent, and its elements do
   not complete, until the scatter's retire has been taken. A younger
   scatter never holds an older gather. A partial-tag match with another
   line only delays a gather: it is held until that line's scatters retire.
4. At most 31 inserts that are not yet retired can be counted on one filter
   way or one set's overflow. ``sct_ins_ready`` stays low for an insert that
   would exceed this until a retire to the same way or overflow is taken.
5. A lookup that meets an insert or retire to its filter set that has been
   read but not yet written waits for the write and decides on the new word.
   This is an alias delay, counted in ``ALIAS_DELAYS``. The lookup loses
   exactly one cycle when the update writes in the cycle in which the lookup
   would read its bank, and two cycles when the bank gives that cycle's read
   to the update instead. Lookups and retires take a bank's reads in turn,
   and inserts go first.
6. Each retire takes effect as one step of the retire count of the way or
   overflow that holds its line. A retire that reaches a held line's ticket
   releases it wherever it is, in the lookup stages, at allocation or in the
   miss table.

Requests that meet on one resource
----------------------------------

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Lookup and insert or retire on one filter set  the update that was read first is written first; the lookup waits (rule 5)
Insert and retire on one filter set            taken one at a time, each a read and a write of the set
Two updates to one filter bank in one cycle    an insert before a retire, else channel 0 first; the other waits two cycles
Index line write and read on one bank pair     the read goes first; the write waits one cycle in the pair's write register
Two fills for one ID                           the first is used, the second is dropped and counted
Fill and allocation on one ID                  the fill is dropped and counted (a free ID is not outstanding)
Two new lines and the two ID parities          one of each parity; a lone line takes the parity with more free IDs
Two lanes of one beat on one line              one entry; the lanes share its ID
Both beats of a micro-op on one line           with ``LANES = 8``, a lane of the second beat joins an entry of the first only while that entry is still in the recent-line file, else the line is requested again with a new ID
A lane on a line allocated the cycle before    joins that entry (the coalescer compares against the last two slots)
Completion of several micro-ops                in micro-op order; the order of elements within a micro-op is free
=============================================  ==============================================

Throughput and latency
----------------------

In gather-only traffic with 32-bit indices and enough credits (below), the
block takes ``LANES`` indices a cycle, and allocates up to two new lines a
cycle. A micro-op that needs more than two new lines takes one extra cycle
for each further pair. With no contention, an index line whose micro-op is
already waiting leads to the first miss request 9 cycles after the cycle in
which the line is taken. The line is taken in I1 and the request is offered
in M2, ten pipeline stages counted inclusively (Specification, Pipeline),
within the 12-cycle limit.

Each miss-request channel keeps the full rate only while its credits cover
its credit loop. Let d be the L2's credit return delay, in cycles from the
edge that takes a request to the edge that takes its ``miss_credit`` pulse.
``miss_credit`` is registered at the pins, so a returned credit can be spent
again two cycles after its pulse. A request sent directly spends its credit
in the cycle before ``miss_valid``, so that credit comes round every d + 3
cycles. A request that waits for a credit spends it at its pick, three
cycles before ``miss_valid``, so that credit comes round every d + 5 cycles.
A channel that has once run out of credits stays on this waiting path while
new lines keep coming, and then sends about ``CREDITS`` / (d + 5) requests a
cycle (8 / 11, 73% of the rate, with 8 credits, d = 6 and ``LANES = 16``).

The count that keeps the full rate follows from the two loops. When new
lines come in pairs, one to each channel, each channel gets a line strictly
every n cycles and never waits if ``CREDITS`` is at least (d + 3) / n,
rounded up (n = 1 with ``LANES = 16`` and two new lines in every micro-op).
A lone new line takes the parity with more free IDs (Requests that meet on
one resource), so lone lines do not alternate strictly between the channels:
a channel gets two or three lines running, runs out of credits once and
stays on the waiting path. A channel that gets a lone line every n cycles on
average therefore needs ``CREDITS`` of (d + 5) / n, rounded up, to be sure
of the full rate (n = 2 with ``LANES = 8`` and one new line in every beat).
The reset value of 8 covers d = 5 with a line every cycle and d = 11 with a
lone line every second cycle; the largest value, 16, covers d = 13 and
d = 27.

Each filter bank does one insert or retire (a read and a write) every two
cycles. An insert channel takes at most one insert every three cycles, and a
retire channel one retire every two, because each waits in its pin register
until its bank has read the set. With lines spread over the banks the block
therefore sustains two inserts every three cycles and one retire a cycle,
and with every line in one bank one event every two cycles.

Registers
---------

The registers sit in the ``lite_clk`` domain. Addresses are byte addresses
of 32-bit words, and the two low address bits are ignored for every
register. A write to ``CREDITS`` or ``CONTROL`` changes only the bytes whose
``axi_wstrb`` bit is set; a write to a read-only register changes nothing.
An access to an address not in the table gets ``SLVERR`` (``2'b10``); a
write there changes nothing and a read returns zero. Every other access gets
``OKAY``.

=======  ================  ====  ============  ==========================================
Offset   Name              Type  Reset         Function
=======  ================  ====  ============  ==========================================
0x000    ID                RO    0x5652_5001   block identification
0x004    PARAMS            RO    LANES, 256    [7:0] LANES; [23:8] miss-table entries (256)
0x008    CREDITS           RW    0x0000_0808   [4:0] channel 0 credits, [12:8] channel 1; 1 to 16
0x00C    CONTROL           RW    0             [0] apply: write 1 to copy ``CREDITS`` to the core
0x010    STATUS            RO    see text      [0] core in reset, [1] core empty, [2] apply pending
0x100    UOPS              RO    0             micro-ops taken
0x104    ELEMENTS          RO    0             active elements processed
0x108    REQUESTS          RO    0             miss requests sent
0x10C    COALESCED         RO    0             active elements that joined an existing entry
0x110    HELD              RO    0             lines allocated held
0x114    FILL_DROPS        RO    0             fills dropped
0x118    CREDIT_STALLS     RO    0             cycles in which a request waited for a credit
0x11C    ALIAS_DELAYS      RO    0             lookup cycles lost to an insert or retire in flight
=======  ================  ====  ============  ==========================================

``CREDITS`` fields outside 1 to 16 are written as given and read back, and
the core takes 0 as 16 and any larger value as 16. Unused bits read zero.
``CONTROL.apply`` reads back as 1 until the core has copied the
configuration. The copy waits until the core is empty: no micro-op in
flight, no entry outstanding or waiting, and every credit returned. The
core also copies the configuration at the end of each core reset.

The counters count in the ``clk`` domain, are 32 bits wide and wrap, and are
cleared by a core reset only. A read of a counter takes a snapshot that the
core registers for the read, so ``axi_rvalid`` follows ``axi_arvalid`` by a
few ``lite_clk`` cycles more than for the other registers. While the core is
in reset, counters read zero and ``STATUS[0]`` is 1.
