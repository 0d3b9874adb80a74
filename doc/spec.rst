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
M1     miss table         grant and free-list head update; miss-table and element-map writes
M2     miss table         request registered at the pins, one credit spent
=====  =================  ======================================================

That is ten cycles from index line to request, two under the 12-cycle
budget. Back-pressure upstream of C2 is registered through skid buffers, so
no stall signal crosses more than one stage.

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

Index buffer
~~~~~~~~~~~~

The buffer holds 128 lines in four 64x256 SRAMs. Even lines go to bank
pair 0 and odd lines to bank pair 1, each line split into a low and a high
256-bit half, one SRAM each. It is a queue in arrival order. The line that
micro-ops read is held in a 512-bit head register, so each line is read from
its SRAMs once. A read has priority over a write in one bank pair, and the
write then waits one cycle in that pair's write register. When the buffer is
empty and a micro-op waits, the incoming line is forwarded past the SRAMs.

Coalescer
~~~~~~~~~

C1 compares every pair of lanes (LANES(LANES-1)/2 compares of 58 bits) and
every lane against the eight recent-line entries, and registers the match
vectors. C2 sends each active lane to exactly one place: a recent-line entry
(an earlier allocation), an earlier lane of the same micro-op (the slot that
lane took), or one of two slots (a new line). When a micro-op has more than
two new lines, C2 holds it and sends the next two in the following cycle;
each such cycle is a group. C2 also compares the lanes against the two slot
lines it wrote in the cycle before, because those are not yet in the file
when C1 compared.

A recent-line entry holds a line address, the write-intent bit, a reference
and the order number of the last micro-op that joined it. The reference is
the entry's allocation number (5 bits, given in order by C2 to each slot)
until the miss table reports the ID that the allocation received, and the ID
after that. Lanes carry a reference, never an entry index, so an entry can
be overwritten while lanes that joined it are still in flight. A slot
replaces the oldest entry, or an entry with the same line and no write
intent when a scatter allocates it. Each entry that leaves the file is an
eviction, carried down the pipeline with the group that caused it, so that
it reaches the miss table after every lane that joined the entry.

A scatter lane never joins an entry without write intent. A scatter
micro-op with a non-zero mask is a barrier: younger micro-ops wait ahead of
C1 until the filter reports that its last insert has been taken. C2 then
clears the file, sending all valid entries as evictions in one group that
carries no micro-op.

Filter
~~~~~~

The filter has four banks, chosen by line address bits 1:0, of four ways
each. A way is one 64x28 SRAM, indexed by the set (line address bits 7:2).
A word holds a valid bit, a 17-bit partial tag (line address bits 24:8) and
5-bit insert and retire counts. Flops beside it hold a set-pending bit for
every bank and set, and for every set 5-bit overflow insert and retire
counts.

An insert or retire reads all four ways of its set, then writes one way one
cycle later. An insert counts on the valid way whose tag matches; else, when
the set's overflow is pending, on the overflow; else on a free way, which it
makes valid with a zero retire count; else on the overflow. A retire counts
on the matching way, else on the overflow. A way whose counts become equal
is freed. The set-pending bit is set while any way or the overflow of the
set is pending.

A gather slot looks up only when its set-pending bit is set. It hits when
the valid way with its partial tag has more inserts than retires, and its
ticket is that way's insert count; with no such way, it hits when the
overflow is pending, with the overflow insert count as ticket. A hit
allocates the line held. A retire that brings a count to a held line's
ticket releases it; the filter reports each retire's new count (a release
event) to F2, M1 and the miss table in the cycle of its write.

After a core reset the filter writes zero into every word of all sixteen
SRAMs in 64 cycles, and the core ports stay not ready until it ends.

Miss table
~~~~~~~~~~

The miss table has 256 entries. Even IDs are in one 128x64 SRAM and odd IDs
in the other; a word holds the line address and the write-intent bit. The
state of each entry is kept in flops: allocated, requested, filled, held,
named by the recent-line file, and the order number of the last micro-op
that refers to it. Free IDs are kept as a bitmap for each parity; the head
of each is the lowest free ID, found afresh each cycle from the registered
bitmap, and the grant at M1 takes it and clears its bit in the same cycle.

At M1 each slot of a group is given an ID, its SRAM word is written, and
the allocation number is mapped to the ID (a 32-entry table, which also
resolves the references of lanes and evictions). The lane IDs are written
into the micro-op's element-map row. A slot that is not held, whose channel
has a credit and no older waiting request, goes straight to the M2 request
register; any other request waits and is later read back through its SRAM's
read port.

An entry is freed once it has been filled, no recent-line entry names it,
and every micro-op up to the last one that refers to it has completed.

Completion
~~~~~~~~~~

The element-map row of a micro-op holds one 16-bit field for each element:
its miss ID (bits 7:0) and a valid bit (bit 8). Completion reads the row of
the oldest micro-op once its last group has passed M1, and completes its
elements whose entries are filled and not held.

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
``lk_``, and for each slot ``lk_slot_held`` (1) and ``lk_slot_hold`` (16:
bank 2, set 6, way 3 with 4 for the overflow, ticket 5). The filter also
drives ``rel_valid`` (2), ``rel_where`` (2x11: bank, set, way) and
``rel_count`` (2x5) for each retire written, and takes ``sct_barrier``
(the tag of the scatter at the barrier) when the scatter's last group
passes F1.

Allocation (miss table back to the coalescer): ``res_valid`` (2),
``res_num`` (2x5) and ``res_id`` (2x8), one for each slot granted at M1.
The filter tells the coalescer ``barrier_done`` (1) when a barrier's last
insert has been taken. Completion reads the miss table's filled and held
bits by ID, and tells it ``done_seq`` (7) and ``done_valid`` (1) when a
micro-op has completed.
