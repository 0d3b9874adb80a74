Kapok-VRP specification
=======================

The vector runahead prefetch unit (``vrp``) reads the index lines of gather
and scatter micro-ops ahead of issue, forms the element addresses, merges
them into cache lines, checks each gather line against older scatters that
have not retired, and sends up to two new line requests a cycle to the L2
queue. It reports each element to the load unit once its line has been
filled. There is one ``vrp`` in each core. It is one flat block in ASAP7 with
26 SRAMs, clocked at 900 ps.

The ports, registers and ordering rules that a user sees are in the
Interface chapter. This chapter describes how the block is built.

Parameters
----------

=========  =======  ======================================================
Name       Value    Meaning
=========  =======  ======================================================
LANES      16 or 8  element addresses formed a cycle
=========  =======  ======================================================

A micro-op has 16 elements, so with ``LANES = 8`` the extract and address
stages take two cycles for each micro-op with elements in both halves.

The block was planned at about 80,000 instances. At ``LANES = 8`` synthesis
gave 105,410 cells and the 26 SRAMs in release 1.0, 32% over the plan, and
105,543 with the SRAM clock gates of C0. The difference lies
in the miss table, whose per-entry state for 256 lines (allocated,
requested, filled, held, named and the last-reference order) and free
bitmaps are held in flops, about 38,000 cells against the smaller table
that the plan assumed (runs, Trial synthesis and the choice of LANES).

Clocks and modes
----------------

``clk`` (900 ps) clocks the datapath, the filter, the miss table, the
completion logic and the counters. ``lite_clk`` (1,800 ps) clocks the
AXI4-Lite slave and the configuration registers. Both are declared as clocks
with aligned rising edges, so every path between them is timed
synchronously. Those paths are registered on both sides: the configuration
(``CREDITS``, the apply request and the counter select) goes to the core, and
the counter snapshot and status come back.

Each domain has its own reset synchronizer (``vrp_reset_sync``), two plain
flops whose output is the synchronous reset of that domain. No flop in the
block has an asynchronous reset, because the kit's scan flops have none.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the
100 MHz tester clock, ``scan_en`` is 1 and every clock gate is transparent.
The ``lite_clk`` flops form chains of their own.

Pipeline
--------

One stage is one cycle. The table follows one index line with its
micro-op already waiting and no contention.

=====  =================  ======================================================
Stage  Unit               Work
=====  =================  ======================================================
I1     index buffer       index line registered at the pins
I2     index buffer       line written to its bank pair, and forwarded to X1 when its micro-op waits
X1     extract            LANES indices selected by width and group, zero-extended
A1     address gen.       LANES 64-bit adds of base and index; line addresses and lane valids registered
C1     coalescer          all-pairs and recent-line compares, registered as match vectors
C2     coalescer          first occurrences compacted into two slots; lanes matched against the last two slots; slot lines written into the recent-line file
F1     filter             set read in each slot's bank, only where that set has a pending scatter
F2     filter             partial-tag compare; way-hit and ticket registered beside the allocator
M1     miss table         grant and free-list head update; miss-table and element-map words registered
M2     miss table         miss-table and element-map writes; request registered at the pins, one credit spent
=====  =================  ======================================================

The line is taken at the pins in I1 and its request is offered in M2, which
gives the latency in Interface, Throughput and latency. Back-pressure
upstream of C2 is registered through skid buffers, so no stall signal
crosses more than one stage.

Units
-----

================  ===================  =========================================
Unit              Module               Memories
================  ===================  =========================================
micro-op queue    ``vrp_uop_queue``    flops
index buffer      ``vrp_idx_buffer``   4 x fakeram7_64x256 (``vrp_sram_64x256``)
extract           ``vrp_extract``      none
address gen.      ``vrp_agu``          none
coalescer         ``vrp_coalesce``     8-entry recent-line file in flops
filter            ``vrp_filter``       16 x fakeram7_64x28 (``vrp_sram_64x28``)
miss table        ``vrp_miss_table``   2 x fakeregfile_128x64 (``vrp_rf_128x64``)
completion        ``vrp_complete``     4 x fakeregfile_64x64 (``vrp_rf_64x64``)
configuration     ``vrp_csr``          flops
================  ===================  =========================================

The SRAMs, the clock gates (``vrp_clock_gate``, the kit's ICG with its test
enable on ``scan_en``) and the reset synchronizers (``vrp_reset_sync``) stand
behind wrappers. The kit ships no usable simulation model for the four SRAM
kinds, so the project has its own, true to the LEF pins (``rtl/models``).

Micro-op queue
~~~~~~~~~~~~~~

A micro-op is registered at the pins and enters an eight-entry queue in the
next cycle. The queue is a shift register whose head is entry 0, so the head
fields come straight from flops. Bits 159:92 of ``uop_data`` are not kept.
For 64-bit indices the queue clears mask bits 15:8, and every later stage
uses this active mask. Each micro-op is given its order number (``grp_seq``)
as it enters the queue: 7 bits, one more for each micro-op, starting at 0
after a core reset.

``uop_ready`` comes from a flop that is set when at most six micro-ops are
in the queue after an edge and the core ports are open in the next cycle,
which leaves room for one in the pin register and one more taken in that
cycle.

Index buffer
~~~~~~~~~~~~

The buffer holds 128 lines in four 64x256 SRAMs. Lines are numbered in
arrival order modulo 256. Line x is kept in bank pair x[0] at address
x[6:1], its bits 255:0 in the ``_lo`` SRAM and bits 511:256 in the ``_hi``
SRAM (``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_lo``, ``u_bank1_hi``).

A line is registered at the pins (I1) and written to its pair in the next
cycle (I2). The line that micro-ops read is held in a 512-bit head register.
The next two lines wait in the read data of their own pairs, because an SRAM
holds its read data until its next read and a write leaves it unchanged. A
pair is read again as soon as its line has moved into the head register, so
each line is read from its SRAMs once and the head can take a new line in
every cycle. When the next line for the head is still in the input register
(the buffer is empty), it is forwarded from there to the head register in
I2, and its micro-op reaches X1 in the cycle after.

A read has priority over a write in one pair. The line then waits one cycle
in that pair's write register, and the next cycle is free for it because a
pair is never read in two cycles running. A line is read only after its
write is done.

``idx_ready`` comes from a flop that is set when at most 126 lines taken
are still unread from the SRAMs after an edge and the core ports are open in
the next cycle, so a new line never overwrites an unread one.

Extract and address generation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

X1 takes the queue's head micro-op together with the head line. With
``LANES = 16`` a micro-op is one beat. With ``LANES = 8`` it is one beat for
each half of its active mask that has an element (elements 0 to 7, then 8
to 15), and one beat for a micro-op whose mask is zero. The last beat of a
micro-op pops the queue, and releases the head line when the micro-op has
``release`` set.

Lane j of a beat of half h is element e = 8h + j (e = j with 16 lanes). X1
selects index number 16 * group + e of the line at the micro-op's width.
For 16-bit indices only group bit 0 is used, and for 32-bit and 64-bit
indices the group is not used. Indices are zero-extended. The X1 register
holds 64 bits for lanes 0 to 7 and 32 bits for lanes 8 to 15, which never
carry a 64-bit index, and the lane valid bits taken from the active mask.

A1 adds the base to each index and registers bits 63:6 of each sum, the
line address. ``ev_elements`` counts the lane valid bits of each beat that
enters A1.

X1 takes a beat only when A1 has room, and A1 has a skid register behind
its output register, so the ready that X1 and the queue see is a flop. C1
takes its input from the A1 output register.

Coalescer
~~~~~~~~~

The coalescer works on one beat at a time. C1 compares every pair of lanes
(LANES(LANES-1)/2 compares of 58 bits) and every lane against the eight
recent-line entries (8 x LANES compares), and registers the match vectors.
A file match counts only for a valid entry, and for a scatter only for an
entry with write intent. C1 also registers which active lanes are the first
of their line in the beat.

C2 sends each active lane to exactly one place: a recent-line entry (an
earlier allocation), an earlier lane of the same beat (the slot that lane
took), or one of two slots (a new line). The first two new lines in lane
order take slot 0 and slot 1. When a beat has more than two new lines, C2
holds it and sends two more in each following cycle. Each such cycle is a
group.

The file can change at the edge at which C1 loads a beat, because the group
sent in that cycle writes its slots. C2 therefore ignores the C1 matches on
the entries written at that edge, and compares the lanes against the two
slot lines written there. Lanes join file entries only in the first group of
a beat. Later groups of the beat carry only new lines and the lanes that
share them.

A recent-line entry holds a line address, the write-intent bit, a reference
and the order number of the last micro-op that joined it. The reference is
the allocation number of the slot that wrote the entry (5 bits, given in
order to every slot, modulo 32) until the miss table reports the ID that the
allocation received (``res_*``), and the ID after that. Lanes and
evictions carry references, never entry indices, so an entry can be
overwritten while lanes that joined it are still in flight. A lane that
joins a slot of its own group carries that slot's allocation number. Fewer
than 32 allocations may be in flight between C2 and M1, so a number is never
given out again while an entry still holds it.

Slots take the entries at the write pointer in turn: slot 0 the entry at the
pointer, slot 1 the next, and the pointer moves on by the number of slots.
Each valid entry written over is an eviction, carried in the group that
wrote over it (``grp_evict_mask``, ``grp_evict_ref``, ``grp_evict_seq``).
The miss table records the lanes of a group before its evictions, and the
order number of an evicted entry includes the lanes of the same group that
joined it, so an eviction never reaches the miss table before a lane that
joined the entry.

A scatter lane never joins an entry without write intent. Its line then
takes a slot, and the entry without write intent for the same line may stay
in the file until the barrier clears it, because no gather can reach the
file in between. A scatter micro-op with a non-zero active mask is a
barrier. Once its last beat has entered C1, younger beats wait in A1. After
its last group has left C2 and ``barrier_done`` has come from the filter, C2
sends one group with ``grp_uop`` at 0 that evicts every valid entry, and the
file is empty when the next beat is compared. That group has no lanes, no
slots, no mask, and ``grp_first`` and ``grp_last`` at 0.

A micro-op whose active mask is zero gives one group with no lanes and no
slots, with ``grp_first`` and ``grp_last`` at 1. ``grp_first`` marks the
first group of the micro-op's first beat and ``grp_last`` the last group of
its last beat. ``grp_mask`` is the active mask in every group of the
micro-op. ``ev_coalesced`` counts the lanes of each group that joined an
entry or an earlier lane, one cycle after the group is formed.

The group register has a skid register behind it, so that C2 and the stages
before it see only a flop as ready, whatever the timing of ``grp_ready``.
A group is offered on the bundle in the cycle after it is formed when the
register is free. From an index line taken at the pins with its micro-op
waiting, the first group is offered after six edges (I1 to C2).

Filter
~~~~~~

The filter has four banks, chosen by line address bits 1:0, of four ways
each. A way is one 64x28 SRAM (``g_bank[B].g_way[W].u_way``), indexed by
the set (line address bits 7:2). Each bank also keeps, in flops, a
set-pending bit, a full bit and 5-bit overflow insert and retire counts for
each of its 64 sets.

=========  ==========================================================
Word bits  Field
=========  ==========================================================
27         valid
26:10      partial tag (line address bits 24:8)
9:5        insert count
4:0        retire count
=========  ==========================================================

A target (a way, or the set's overflow) is pending while its insert and
retire counts differ. Its pending number is the insert count minus the
retire count, modulo 32.

Updates
^^^^^^^

An insert or retire reads all four ways of its set in one cycle and writes
one way, or the overflow counts, in the next. The new word is formed from
the SRAM outputs in the write cycle itself, so the bank logic is placed
beside its four SRAMs. A bank does one update every two cycles and serves
nothing else between an update's read and its write.

An insert counts on the valid way whose tag matches; else, when the set's
overflow is pending, on the overflow; else on the lowest free way, which it
makes valid with insert count 1 and retire count 0; else on the overflow. A
retire counts on the valid way whose tag matches, else on the overflow, and
always adds exactly one. A way whose counts become equal is written with its
valid bit clear. An insert whose target already has 31 pending is refused
and nothing is written. After every write the set-pending bit records
whether a way of the set is valid or its overflow is pending, and the full
bit whether any of them has 31 pending.

Scatter channels
^^^^^^^^^^^^^^^^

Each insert channel registers the offered insert at the pins in every cycle
until it is taken. An insert asks for its bank only while its tag is the
barrier tag. ``sct_ins_ready`` is raised only for an insert whose count is
certain, that is one that its bank reads in that cycle or has read, and
that cannot be refused. The ready is high in one of three cycles.

Read cycle
  The insert was already registered in the cycle before, it waits while
  its bank writes an update to another set, the set's full bit was clear
  in the cycle before, and no insert of the other channel goes first. The
  bank's next read is then this insert, so the ready is raised for that
  read. The full bit is taken one cycle early to keep the ready flop's
  input shallow. It is still current, because a bank's write always
  follows its own read.

Write cycle
  The bank grants the read and the set's full bit is clear, so the insert
  cannot be refused.

Second cycle after the write
  The full bit was set and the write counted the insert. A refused insert
  waits without ready until a retire is written to the same bank and set,
  then asks again.

An insert is therefore counted at the edge that takes it or at the next
one. A retire is taken at the earliest in the cycle after its insert, and
reads its bank one cycle later, so it always finds the count. Because a
ready never goes to an insert that could be refused, the 31-pending limit
holds exactly.

Each retire channel has a head and a skid register behind the pins, with
``sct_ret_ready`` high while the skid register is empty. A retire asks for
its bank from the head register and leaves it at the end of its write.

The sustained rates are one update per bank every two cycles, one insert
per insert channel every three cycles and one retire per retire channel
every two cycles. Two channels that offer their inserts in pairs to one
bank keep it at its rate, because the second insert of a pair waits
through the first one's write and is taken at its own read.

Bank arbitration
^^^^^^^^^^^^^^^^

In a cycle in which a bank neither writes nor sweeps, it gives its read as
follows.

1. Inserts go first. Lookups never wait at the same time, because younger
   micro-ops are held ahead of C1 while a barrier is open.
2. Lookups and retires take the bank in turn. When both wait, the one whose
   kind did not have the bank's previous read goes first (an insert's read
   counts as an update's).
3. Two lookup slots in one bank are read in two cycles, slot 0 first.
4. Two updates of one kind in one bank go channel 0 first, except that the
   channel that lost the previous such contention goes first. An insert
   whose ready was raised for its read goes before the other channel's
   insert.

Lookups
^^^^^^^

A gather slot reads its bank at F1 only when the set-pending bit of its set
is set, so gather-only traffic never reads the SRAMs. The group leaves F1
in the cycle in which its last needed read is granted, provided F2 is empty
or moves on. In the cycle after a slot's read the filter compares the
partial tags. The slot is held when a valid way with its tag has a pending
count, with that way's insert count as ticket. Otherwise it is held when
the overflow is pending, with the overflow insert count as ticket. The hold
reference is {bank, set, way, ticket}, with way 4 for the overflow.

A slot result that is ready before its group leaves F1, and the results of
a group that F2 holds while the lookup register waits, are kept in small
registers. Every cycle these results, and those formed from the SRAM
outputs, are compared against the release events of that cycle, and a
result whose ticket an event reaches is no longer held. The lookup register
does not change while it waits. The miss table compares the events against
it at M1.

Alias
^^^^^

A lookup whose bank is reading or writing an insert or retire to the
lookup's own set waits for that write. Because a write always follows its
read in the next cycle, a lookup never reads a word with a write pending.
The lookup loses exactly one cycle when the update writes in the cycle in
which the lookup would read. It loses two when the bank gives that cycle's
read to the update (an insert, or a retire that has the turn). ``ev_alias``
is 1 in every cycle in which at least one lookup slot waits for this
reason.

Release events
^^^^^^^^^^^^^^

For every retire written, the filter drives ``rel_valid[k]`` (k is the
retire channel), ``rel_where`` {bank, set, way} and ``rel_count`` (the new
retire count) from a register, in the cycle after the write. A lookup that
read the old word reads at least one cycle before the retire's read, so
the event comes no earlier than the third cycle after the lookup's read,
when the result is in F1, F2, the lookup register or the miss table.

Barrier
^^^^^^^

When the last group of a scatter micro-op with a non-zero mask leaves F1,
the filter registers its tag and opens the barrier. A scatter micro-op with
a zero mask opens none. Inserts with other tags wait in their pin
registers. The filter pulses ``barrier_done`` for one cycle, and closes the
barrier, once the insert marked ``sct_ins_last`` has been counted and no
other insert of the barrier waits in either channel.

An insert registered after the barrier's last insert was taken belongs to
a younger scatter. It waits until the barrier closes even when its tag
equals the barrier tag, because the core may reuse the tag of a scatter
that completed before its last insert was taken.

Reset sweep
^^^^^^^^^^^

Reset clears the set-pending, full and overflow flops. From the first cycle
after the reset synchronizer releases, the filter writes zero into set 0 to
63 of all sixteen SRAMs at once, one set a cycle. ``sweep_busy`` is high
from reset to the end of the 64th sweep cycle, and ``grp_ready`` stays low
meanwhile. The ready registers of the scatter channels open one cycle
after ``ports_enabled``, and their ports close with ``core_rst`` (Wrappers
and top).

Other filter signals
^^^^^^^^^^^^^^^^^^^^

==================  ===  ==================================================
Signal              Dir  Meaning
==================  ===  ==================================================
``ports_enabled``   in   the scatter ports may take transfers
``scan_en``         in   test enable of the F2 and lookup-register clock gates
``barrier_done``    out  one-cycle pulse, the barrier's last insert is counted
``sweep_busy``      out  the reset sweep runs
``filter_idle``     out  no group in F1, F2 or the lookup register, no insert or retire held and no bank write, while pending scatters may remain
``ev_alias``        out  a lookup cycle lost to an alias
==================  ===  ==================================================

Miss table
~~~~~~~~~~

The miss table has 256 entries, named by their miss ID. Even IDs keep their
line in one 128x64 SRAM and odd IDs in the other, at word ID/2. A word holds
the line address in bits 57:0, the write-intent bit in bit 58 and zeros
above. The state of every entry is kept in flops.

============  ================================================  ==================================
State         Set by                                            Cleared by
============  ================================================  ==================================
allocated     grant                                             free
held          grant of a held slot                              its entry leaving the held table
requested     its request at the pins (set at the end of that   grant
              cycle)
filled        a fill that is used                               grant
named         grant                                             an eviction record naming the entry
waiting       grant of a slot that is neither held nor sent     pick for read-back
              straight away; release of a held entry
busy          grant, and a lane of a later group naming it      ``done_seq`` equal to its order
                                                                number
order number  grant and every lane naming the entry, which      never
              write the micro-op's ``lk_seq``
============  ================================================  ==================================

Allocation
  The lookup bundle is taken at M1 when ``lk_valid`` and ``lk_ready`` are
  both high. Each valid slot gets an ID in that cycle, and the free bitmaps,
  the entry state, the allocation-number table and the results
  (``res_valid``, ``res_num``, ``res_id``) are written at its end, so the
  next group is granted from the new heads. The head of a parity is the
  lowest free ID of its registered bitmap. A group with two slots takes one
  ID of each parity, the even one for slot 0. A lone slot takes the parity
  with more free IDs, the even one on a tie. The free counts that decide this
  are registers and are exact.

Stalls at M1
  ``lk_ready`` is low in these cases, and the group waits whole:

  * ``ports_enabled`` is low.
  * The group has two slots and one parity has no free ID. A pair is never
    split.
  * The group has one slot and no ID is free.
  * A held slot finds no free entry in the 16-entry held table (two held
    slots need two). The test uses ``lk_slot_held`` as registered, so a
    release in the same cycle lifts the stall only in the next cycle.

References
  A lane or eviction reference with bit 8 set names an allocation number,
  which the 32-entry allocation-number table turns into an ID. A lane whose
  number is that of a slot in its own group takes the ID granted to that
  slot in the same cycle. The resolved lane IDs, eviction IDs and SRAM words
  are registered at the end of M1. In M2 the SRAM words are written, the
  element-map row is written (see Completion), the lanes set the busy bit
  and last order number of their entries, and the evictions clear the named
  bit. Lanes and evictions take effect in the same cycle, so an entry that
  one group both joins and evicts is never free in between. The order number
  of an eviction (``lk_evict_seq``) is only compared with the entry's own in
  an assertion.

Held lines
  A slot with ``lk_slot_held`` set is allocated held, unless a release event
  for its hold reference and ticket arrives in its M1 cycle or arrived while
  it waited at M1. A held entry keeps its ID, hold reference
  (``lk_slot_hold[15:5]``, bank, set and way in the form of ``rel_where``)
  and ticket (``lk_slot_hold[4:0]``) in the held table. Each cycle every
  entry compares both release events, and a match of reference and count
  (``rel_count``) with the ticket marks it released. The lowest released
  entry leaves the table each cycle. Its held bit then clears and its ID
  becomes waiting, so its request is read back from the SRAM.

Requests
  Channel k sends IDs of parity k. A slot that is not held goes straight to
  the channel's request register at the end of M1 when the channel has a
  credit and nothing waiting, that is no waiting ID of its parity and no
  read-back in flight. Otherwise its ID is marked waiting. Each channel that
  has a credit picks one waiting ID a cycle, the lowest one above the ID it
  picked last, else the lowest. The pick is registered, the SRAM is read in
  the next cycle, and the word enters the request register in the cycle
  after, so a waiting request reaches the pins three cycles after its pick.
  The SRAM word of a slot is written in M2, and a waiting ID is picked in M2
  at the earliest, so its read follows the write. A credit is spent at the
  direct decision or at the pick.

Credits
  Each channel has a credit counter. While ``ports_enabled`` is low it
  follows ``cfg_credits0`` and ``cfg_credits1``, where 0 and any value above
  16 count as 16. It is loaded again when ``cfg_load`` is high, less a
  request spent in that cycle. ``miss_credit`` is registered at the pins, so
  a returned credit counts one cycle later. ``cfg_load`` is only given when
  the unit is empty, so a load meets no returned credit.

Fills
  ``fill_ready`` equals ``ports_enabled``. A fill taken at the pins is
  registered and decided in the next cycle on the registered state. It is
  used when its entry is allocated, requested and not filled, and is
  dropped and counted otherwise. A fill that reaches the pins in the same
  cycle as the request of its ID is compared with a registered copy of that
  request and dropped. Of two fills for one ID in one cycle, channel 0 is
  used.

Freeing
  An entry is freed when it is filled, not named and not busy. Up to two IDs
  of each parity are freed a cycle, the lowest freeable ID in each half of
  the parity. The free counts follow grants and frees.

Apart from the bundles in Unit boundaries and the block's own miss-request
and fill ports, the miss table has these ports.

===================  =====  ====  ==================================================
Port                 Width  Dir   Function
===================  =====  ====  ==================================================
``ports_enabled``    1      in    core out of reset and sweep, from a flop
``cfg_load``         1      in    load both credit counters
``cfg_credits0/1``   5      in    ``CREDITS`` fields of the core's copy
``map_*``            175    out   element-map write and micro-op queue entry (see Completion)
``entry_filled``     256    out   filled bit of every entry
``entry_held``       256    out   held bit of every entry
``done_valid``       1      in    a micro-op has completed
``done_seq``         7      in    its order number
``ev_requests``      2      out   requests at the pins this cycle
``ev_held``          2      out   slots allocated held this cycle
``ev_fill_drops``    2      out   fills dropped this cycle
``ev_credit_stall``  1      out   some channel has a waiting ID and no credit
``mt_empty``         1      out   no allocated entry unfilled, held table empty, no request at the pins, every credit home
===================  =====  ====  ==================================================

``mt_empty`` does not wait for filled entries that the recent-line file
still names, because those stay allocated until they are evicted.

Completion
~~~~~~~~~~

Completion owns the element map, four 64x64 SRAMs addressed by the micro-op
tag. Each row holds four elements, one 16-bit field each, with the miss ID in
bits 7:0 and a valid bit in bit 8. The miss table writes the lanes of a group
in M2 from registers, with a write mask that covers only those lanes.

=====================  =====  ===================================================
Signal                 Width  Meaning
=====================  =====  ===================================================
``map_valid``          1      a group of a micro-op is in M2
``map_tag``            6      micro-op tag, the map row
``map_seq``            7      micro-op order number
``map_mask``           16     the micro-op's active element mask
``map_last``           1      last group of the micro-op
``map_lane_valid``     16     lanes resolved in this group
``map_lane_id``        16x8   their miss IDs
=====================  =====  ===================================================

The last group of a micro-op enqueues it in a 64-entry queue of tag, order
number and mask, in the cycle of its map write, so its row is complete when
it is read. Earlier groups do not enqueue. Rows are read in queue order, one
a cycle, into a four-entry row buffer, and a read is issued only while fewer
than four rows are read or buffered. The oldest buffered row is the head.

Each cycle the head's elements still to complete are looked up in
``entry_filled`` and ``entry_held`` by their IDs. Those that are filled and
not held form a beat. A beat is made when it has at least one element, or
when no element is left, which makes it the micro-op's last beat. A
micro-op with a zero mask therefore gets exactly one beat, with a zero mask.
The next row is the head in the cycle after the last beat, so one micro-op a
cycle can complete.

Beats pass through the output register (``cmp_valid``, ``cmp_tag``,
``cmp_mask``) and one skid entry, so ``cmp_ready`` only steers those
registers. One cycle after the last beat of a micro-op is taken at the port,
completion reports ``done_valid`` with ``done_seq``. Done reports come in
micro-op order. A row is never read and written in one cycle, because a tag
is reused only after its micro-op has completed. ``cmp_empty`` is a
registered flag that the queue, the row buffer and the output are empty.

Configuration
~~~~~~~~~~~~~

``vrp_csr`` holds the AXI4-Lite slave and the registers in ``lite_clk`` and
the counters in ``clk``. Every signal that crosses between the clocks comes
from a flop and goes to a flop:

==================  =========  ==============================================
Signal              Direction  Meaning
==================  =========  ==============================================
credits             to core    the two 5-bit ``CREDITS`` fields
apply request       to core    an apply is pending
counter select      to core    bits 4:2 of the counter's address
snapshot            to lite    the selected counter, 32 bits
in reset            to lite    the core ports are not enabled
empty               to lite    the core is empty
apply acknowledge   to lite    the core has copied the configuration
==================  =========  ==============================================

The write and read channels are independent. Write address and write data
are taken in either order, each with its own ready. Both readies stay low
from their handshake until the write response has been taken, so one write
is outstanding at a time. The write is done in the cycle after both are
held, and ``axi_bvalid`` rises at the same edge. A read address is taken
when ``axi_arready`` is high, which it is while no read is in progress.
``axi_rvalid`` rises at the first ``lite_clk`` edge after the address
handshake, or at the second for a counter. The counter select is
registered at the address handshake, the core registers the selected
counter in every cycle, and the lite side samples that snapshot at the
second ``lite_clk`` edge after the select changed. The three readies,
``axi_bvalid`` and ``axi_rvalid`` are flops masked by ``lite_rst``. Every
ready and valid output is therefore low from the first cycle of
``lite_rst``, and the readies rise in the first cycle after it, so the
slave takes an access then. An access in progress is dropped.

The two low address bits are ignored for every register. A write to
``CREDITS`` changes byte 0 (channel 0) and byte 1 (channel 1) where their
``axi_wstrb`` bits are set, and a write to ``CONTROL`` sets the apply
request when byte 0 is written with bit 0 set. A write to a read-only
register is answered ``OKAY`` and changes nothing.

An apply is a four-phase handshake. The lite side raises the request, the
core copies the configuration once it is empty and raises its acknowledge,
the lite side then drops the request and the core drops the acknowledge. An
apply written while the previous acknowledge is still high waits for it to
drop, so ``CONTROL.apply`` and ``STATUS[2]`` read 1 until the copy of that
apply is done. The core also copies the configuration in the first cycle in
which the core ports are enabled after a reset. A copy converts each field
(0 or more than 16 becomes 16) into ``cfg_credits0`` and ``cfg_credits1``
and pulses ``cfg_load`` for one cycle.

The core is empty when the micro-op queue, X1, A1 and the coalescer hold
nothing, ``filter_idle``, ``mt_empty`` and the completion unit's
``cmp_empty`` are all high. ``STATUS[1]`` reads 0 while ``STATUS[0]`` is 1.

The counter events are registered at the counters and added in the next
cycle:

====================  =====  ===============  ==================
Event                 Width  Source           Counter
====================  =====  ===============  ==================
``ev_uop``            1      micro-op queue   ``UOPS``
``ev_elements``       5      A1               ``ELEMENTS``
``ev_requests``       2      miss table       ``REQUESTS``
``ev_coalesced``      5      coalescer        ``COALESCED``
``ev_held``           2      miss table       ``HELD``
``ev_fill_drops``     2      miss table       ``FILL_DROPS``
``ev_credit_stall``   1      miss table       ``CREDIT_STALLS``
``ev_alias``          1      filter           ``ALIAS_DELAYS``
====================  =====  ===============  ==================

Wrappers and top
~~~~~~~~~~~~~~~~

``vrp_reset_sync`` is two plain flops that sample the reset pin. They hold
the pin's polarity, and the domain's reset is the inverse of the second
flop, so a domain whose flops start at zero starts in reset. The core's
synchronizer is ``u_core_reset_sync`` and the lite one
``u_lite_reset_sync``.

``vrp_clock_gate`` holds the kit's ICGx1_ASAP7_75t_R (pins CLK, ENA, SE,
GCLK) with ``scan_en`` on SE. The gated registers are the index buffer's
input, head and write registers, the X1 register, the A1 output and skid
registers, the C1 register, the coalescer's group and skid registers and
the line of each recent-line entry.

``vrp_sram_64x256`` holds one fakeram7_64x256 named ``u_ram``. Its model in
``rtl/models`` reads at the rising edge with ``ce_in`` high and ``we_in``
low, keeps the read data until the next read, writes with both high without
changing the read data, and corrupts the whole array and the read data when
the enable or the address is unknown while the macro may be enabled.

The core ports are enabled (``ports_enabled``) while the core is out of
reset and the filter's sweep is done. The ready flops of the index line and
micro-op ports are loaded one cycle ahead from ``ports_opening``, which the
top forms from a count of the sweep's cycles, so they open in the first
cycle after the sweep, together with the other ports. An assertion checks
that ``ports_enabled`` follows ``ports_opening`` by one cycle.

The top masks every valid and ready flop of a core port after the flop with
``core_rst``, the inverse of the synchronizer's second flop, because in the
first cycle of the internal reset the flop still holds its last value.
``fill_ready`` is ``ports_enabled`` itself. Every valid and ready output of
the core ports is therefore low from the first cycle of the internal reset.

``scan_out`` is driven to zero in the RTL. The flow drives it from the ends
of the chains that it stitches.

SRAM clocks
~~~~~~~~~~~

Every SRAM clock pin has a clock gate of its own, ``vrp_sram_clock_gate``
(the kit's ICGx5_ASAP7_75t_L, ``scan_en`` on SE), inside the SRAM's wrapper.
The SRAM views charge the same energy on every clock edge whether or not
the SRAM is enabled, so an ungated pin costs about 3 mW at 900 ps. The
single-port wrappers (``vrp_sram_64x256``, ``vrp_sram_64x28``) take the
gate's enable as an input of their own, ``clock_enable``, which must hold
in every cycle in which ``ce`` does. The register-file wrappers gate
``wclk`` with ``write_enable`` and ``rclk`` with ``read_enable``. The SRAM's
own enable pins still decide each access, so a gate enable that is a
superset of the access changes only power.

=======================  ======  =======================================================  ===============
SRAMs                    Pin     Gate enable in ``func``                                  In ``shift``
=======================  ======  =======================================================  ===============
index buffer, 4          clk     for each bank pair, a write waiting (``hold_valid``,     every edge
                                 or the input register's line of that parity), or the
                                 pair's read data free while the read number is of
                                 that parity and a line has arrived that is not read
filter, 16               clk     for each bank, ``sweep_busy``, ``write_busy``,           every edge
                                 ``pending_seen`` (a set pending, or a write, in the
                                 cycle before), or an insert or retire held for the bank
miss table, 2            wclk    ``write_valid`` (exactly ``wen_in``)                     every edge
miss table, 2            rclk    ``pick_valid`` (exactly ``ren_in``)                      every edge
element map, 4           wclk    ``map_valid`` and a valid lane in the bank (``wen_in``)  every edge
element map, 4           rclk    ``fetch_valid`` (exactly ``ren_in``)                     every edge
=======================  ======  =======================================================  ===============

The index buffer and filter gates take a superset because their exact
enables come too late in the cycle. The gate sees its clock one gate delay
ahead of the SRAM pin and needs about 50 ps of setup at the slow corner, so
an enable has about 100 ps less than the same signal has at ``ce``, and the
exact filter enable, which depends on the SRAM's own read data, had 43 ps
at ``ce`` in release 1.0. Every term of the two supersets is a flop or a
short function of flops. A lookup reads a filter bank only where a set is
pending, and a set becomes pending only through a write, so
``pending_seen`` covers every lookup. Gather-only traffic therefore never
clocks the filter SRAMs. ``sweep_busy`` enters the filter's gate enable as
the flop itself, with no register or reset term between, so every set of
the zero sweep is written after a core reset of any length (a registered
copy would miss set 0 after a one-cycle reset). An assertion in each of the
two units fails when a macro is enabled while its gate is closed.

In ``shift`` the gates pass every tester clock edge, as do all the
block's clock gates, and the SRAMs take whatever their enables carry. The
sweep after the next core reset clears what that leaves in the filter.

Unit boundaries
---------------

The units meet at three registered bundles.

Group (coalescer to filter, C2 output)

=====================  ======  =================================================
Signal                 Width   Meaning
=====================  ======  =================================================
grp_valid / grp_ready  1 / 1   handshake
grp_uop                1       the group carries lanes of a micro-op (0: evictions only)
grp_tag                6       micro-op tag
grp_seq                7       micro-op order number, one more for each micro-op
grp_scatter            1       scatter micro-op
grp_first, grp_last    1, 1    first and last group of the micro-op
grp_mask               16      the micro-op's active element mask
grp_slot_valid         2       slot k carries a new line
grp_slot_line          2x58    slot lines
grp_slot_num           2x5     allocation numbers of the slots
grp_lane_valid         16      lane i is resolved in this group
grp_lane_ref           16x9    bit 8 set: allocation number in bits 4:0; clear: miss ID in bits 7:0
grp_evict_mask         8       recent-line entries evicted by this group
grp_evict_ref          8x9     their references, encoded as for lanes
grp_evict_seq          8x7     order number of the last micro-op that joined each
=====================  ======  =================================================

Lookup (filter to miss table, F2 output): every group field, renamed
``lk_``, and for each slot ``lk_slot_held`` (1) and ``lk_slot_hold`` (16),
which packs {bank (2), set (6), way (3, with 4 for the overflow), ticket
(5)} from bit 15 down. For each retire written, the filter drives
``rel_valid`` (2), ``rel_where`` (2x11, {bank, set, way}) and ``rel_count``
(2x5) from a register in the cycle after the write. The filter has no
barrier input. It registers ``grp_tag`` itself when the last group of a
scatter micro-op with a non-zero mask leaves F1.

Allocation (miss table back to the coalescer): ``res_valid`` (2),
``res_num`` (2x5) and ``res_id`` (2x8), one for each slot granted at M1.
The filter tells the coalescer ``barrier_done`` (1) when the barrier
closes, once its last insert has been counted. Completion reads the miss
table's filled and held bits by ID, and tells it ``done_seq`` (7) and
``done_valid`` (1) when a micro-op has completed.

Physical design
---------------

Outline
~~~~~~~

The outline was fixed at RTL freeze from the placed standard-cell area
(18,500 um², with scan flops, taps and repair buffers) and the SRAMs'
9,127 um², at 60% utilization over the L.

================================  ===================================
Figure                            Value
================================  ===================================
area of the L at 60%              46,045 um²
box (4:3), whole sites and rows   273.24 × 205.20 um
notch (40% × 45%)                 109.08 × 91.80 um, north-east corner
area of the L                     46,055 um²
core margin                       1.08 um on every edge
================================  ===================================

The die is the L itself. The notch also carries a placement blockage, and
routing obstructions on M1 to M7 that stand 0.5 um back from its edges, so
that the router's grid stays out of it while the AXI4-Lite pins on its inner
edge keep their spacing.

SRAM placement
~~~~~~~~~~~~~~

Every SRAM has its pins on the west edge of its R0 outline, on M4. Where two
columns face each other, the west one is mirrored (MY), so both pin edges
face the channel between them, which holds the logic that reads and writes
them.

=====================  ==========================  ===============  ========================================
SRAMs                  Region                      Orientation      Channel
=====================  ==========================  ===============  ========================================
index buffer, 4        west side, south half       MY, R0           19.44 um, write and read registers
filter banks 0 and 1   north-west arm              MY, R0           14.04 um, bank logic
filter banks 2 and 3   south-east arm, north half  R0, R0           14.04 um, facing west toward the corner
miss table, 2          south edge                  MY, R0           19.98 um, allocator and request registers
element map, 4         east edge, below the notch  R0, R0           12.96 um, completion logic
=====================  ==========================  ===============  ========================================

The two filter groups are placed as mirror images about the diagonal
through the inner corner of the L, so both are equally far from the lookup
logic there. The SRAMs of the south-east arm all face west, toward that
logic, rather than in facing pairs as the plan first drew them. Each filter
column has a pitch of 7.02 um (6 um SRAMs), and each map column one of
30.16 um (28 um SRAMs).

Pins
~~~~

=======================================  =====  ===========  =====================================
Edge                                     Pins   Layers       Ports
=======================================  =====  ===========  =====================================
west                                     514    M4, M6       index line
north, west of the notch                 416    M5, M7       micro-op (west 45%), scatter events
notch, inner vertical edge               108    M4, M6       AXI4-Lite, ``lite_clk``, ``lite_rst_n``
east, below the notch                    24     M4, M6       completion, south of the element map
south                                    193    M5, M7       scan, ``clk``, ``rst_n``, fill, miss
=======================================  =====  ===========  =====================================

Each interface is spread evenly over its stretch of edge on routing tracks,
alternating its two layers. The south pins start east of the index SRAMs,
which leave no room for wires under them.

Power grid
~~~~~~~~~~

=====  ========  ========  =======================================================
Layer  Width     Pitch     Use
=====  ========  ========  =======================================================
M1     0.018 um  row       rails, following the rows
M2     0.018 um  row       rails, following the rows
M5     0.216 um  5.4 um    straps, also down to the SRAMs' M4 supply pins
M6     0.416 um  5.4 um    straps
M7     0.544 um  5.4 um    straps
M8     2.0 um    6.0 um    mesh, power only
M9     4.0 um    10.0 um   mesh, power only; supply pins of the block
=====  ========  ========  =======================================================

The pitch is that of one net, with VDD and VSS side by side. The vias
between M6 and M7 and between M8 and M9 are set to a cut pitch of 0.078 and
0.114 um, because the default arrays break the kit's cut spacing. The
supply is fed from the core's bumps above the block: each rail on a 40 um
pitch, the VSS bumps offset from the VDD bumps by half a pitch in both
directions, and each bump a 10 um square on M9. With VDD bumps centred at
(10 + 40i, 10 + 40j) um, each rail has 29 bumps over the L, and the M9
offset puts a strap of the right rail under every one of them. The power
grid stage writes the feed points for the drop analysis, one row of points
along each strap of the rail under each bump.

The SRAMs draw most of their current through the few places where the M5
straps cross their M4 supply pins and the M6 and M7 straps cross those,
which is why the straps below M8 are wide and M7 has the same pitch as M5
and M6. The power-only M8 and M9 are as wide as their spacing rules allow
at those pitches.

Clock trees
~~~~~~~~~~~

``clk`` enters on the south edge, ``lite_clk`` on the notch edge. The
trees are built from BUFx4f to BUFx16f with a BUFx24 root, a 75 ps
transition target (the limit on clock nets is 120 ps) and a 30 ps skew
bound, with clock wires estimated on M5. The SRAM clock gates are taken off
the clock while the trees are built. Each gate is then placed beside its
SRAM's clock pin and fed by a BUFx4f from a tree buffer whose arrival puts
the SRAM pin, after the gate, about 50 ps ahead of the registers that drive
the SRAM's inputs, so the SRAMs' 50 ps hold time is met mostly by the tree
rather than by buffers. The tap's arrival is aimed from the measured delay
of the first BUFx4f and gate (91 ps at the slow corner), and each tap is
then moved until its pin's lead is within 8 ps of 50 ps where a tree level
allows. ``lite_clk`` is
padded at its root until its crossing registers are clocked as close to
the ``clk`` registers they exchange data with as the slow and fast corners
both allow. The trees are kept unchanged by the repairs that follow.

Margins
~~~~~~~

=====================================  ==============================================
Margin                                 Value
=====================================  ==============================================
setup uncertainty                      27 ps; 77 ps between ``clk`` and ``lite_clk``
hold uncertainty                       10 ps; 60 ps between ``clk`` and ``lite_clk``
hold repair margin                     5 ps above the uncertainty
maximum transition                     120 ps on every net
transition repair on global routes     96 ps, 20% under the limit
OCV derate                             5% late and early
placement density                      0.70 target, which leaves spread whitespace
=====================================  ==============================================

The 50 ps added between the two clocks is the largest skew that the core
top may leave between the two clock pins (Integration notes, Clocks).

The routed wires to the index SRAMs' dense data-pin edges come out up to a
quarter slower in transition than the global-route estimate, hence the
repair target under the limit. A stage after detailed routing extracts the
layout and mends any transition or hold miss that is still left, with new
cells alone and only the nets that they touch routed again.

Steppings
~~~~~~~~~

The foundry's aging and correlation update raises the hold uncertainty and
lowers the transition limit. ``constraints/vrp_update.sdc`` adds its figures
to each mode's own file.

=======================================  ==========================  ==========================
Figure                                   base                        update
=======================================  ==========================  ==========================
hold uncertainty                         5 ps                        10 ps
hold uncertainty, ``clk``-``lite_clk``   55 ps                       60 ps
maximum transition                       160 ps; 120 ps on clocks    120 ps on every net
=======================================  ==========================  ==========================

===========  ============  =========================================================
Stepping     Release       Made by
===========  ============  =========================================================
A0           1.0           the flow, timed on the base figures
B0           1.0           a hold and transition ECO on the routed A0 database, timed
                           with the update
C0           1.1           the flow from synthesis, with the SRAM clock gates, timed
                           with the update from placement on
C1           1.1.1         the flow from synthesis, with the port valids and readies
                           masked by the internal resets, timed as C0
===========  ============  =========================================================

A0 and B0 are built from the release 1.0 commit (Release notes). C0 is the
release 1.0 RTL with the SRAM clock gates (SRAM clocks) and is implemented
afresh on the release 1.0 outline, pins, macro placement, power grid and
floorplan scripts, with a goal of at most 150 mW of power at the typical
corner on the workload run. The RTL freeze was lifted for the clock gates
alone, with the power report of release 1.0 as its reason (206.9 mW, of
which 95.6 mW was the clock-pin energy of 32 ungated SRAM clock pins), and
was declared again at commit 0322744, the RTL from which C0 was placed.

C1 is C0's RTL with every port valid and ready masked by its domain's
internal reset (Wrappers and top) and the filter's insert assertion relaxed
at a core reset. It is laid out from synthesis on C0's outline, pins, macro
places, power grid and scripts, and synthesis gives every clock an ideal
latency near the tree's insertion, so that the port budgets are estimated
from the registers' clock as the layout times them. Its sign-off
configuration is ``signoff/vrp_c1.toml``, C0's with the same limits and
power goal. The RTL is frozen again at commit 26681ad.
