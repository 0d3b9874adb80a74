Protocol models
===============

The ordering rules of the filter and the miss table are checked by two
Murphi models in ``model/``, explored exhaustively with rumur.
``vrp_messages.m`` follows the messages between the core, the block and the
L2, one message at a time. ``vrp_pipeline.m`` follows the block from C1 to
M2 one clock edge at a time, with the recent-line file, the filter bank and
its read-modify-writes, the allocation-number table, the miss table, the
held lines and the credits. ``make model`` runs both, outside CI. Rumur is
the Debian package of that name (``apt-get install -y rumur``). Its
generated verifiers are compiled with ``cc -std=c11 -O2 -mcx16`` and run
on four threads. A model that runs past five minutes fails the target.

Message model
-------------

The core issues gather and scatter micro-ops in program order into a window
of three, each with up to two lines. A completed scatter stays in the
window until its lines are retired. For a scatter that has reached its
barrier the core sends one insert per line, the last one marked, and it
retires a scatter's lines in program order once all its inserts are taken
and every older micro-op has completed. The L2 takes one request for each
credit and returns one fill, and the credit with it, for each request.

The block takes one micro-op at a time through lookup and grant. At lookup
each line either joins a recent-line entry (a scatter line only one with
write intent) or is new: it is written into the file and, for a gather, its
set is looked up. A hit takes the matching way's insert count as ticket,
else the pending overflow's. The grant gives each new line a free ID and
writes its entry, held with its ticket where the lookup hit. An insert
counts on the matching way, else on the pending overflow, else on a free
way, else on the overflow. The last insert of the scatter lifts the barrier
and clears the file. A retire counts on the matching way, else on the
overflow, and releases every held entry and every held line still waiting
for its grant whose ticket it reaches. Entries are requested when they are
not held and a credit is free. Completion takes the oldest micro-op that
has not completed, and completes each element whose entry is filled and not
held. An entry is freed once it is filled, no file entry names it and no
incomplete element maps to it.

A message that the receiving state does not expect stops the run: an insert
for a scatter that has not reached its barrier, a retire that finds nothing
pending, a request for an ID already at the L2, or a fill whose line is not
its entry's. A fill for an ID that is not outstanding is dropped and
counted, and an invariant holds that count at zero, since a correct L2 never
sends one.

Pipeline model
--------------

One rule is one edge of ``clk``. Between edges the core and the L2 present
what the ports take at the next edge: a micro-op into C1, inserts on two
channels, a retire on one channel and fills. Each stage holds one group; a
micro-op of up to two lines is one group.

=====  =================================================================
Stage  Work in the model
=====  =================================================================
C1     compares the lanes with the file as registered, ignoring the entries that C2 writes over at this edge, and with the slot lines that C2 writes at this edge
C2     gives each new line an allocation number and writes it into the file; every entry written over becomes an eviction record carried by the group
F1     reads the bank for each new gather slot whose set has a pending scatter, one slot a cycle; leaves when the last read is granted and F2 is free
F2     holds the lookup results while M1 waits
M1     grants IDs (a pair one of each parity, a lone line the parity with more free IDs); resolves allocation numbers through the table; the group's evictions clear the named bits and its lanes take their entries in the same step
M2     one request a channel a cycle for an entry that is waiting and not held, when the channel has a credit
=====  =================================================================

The bank gives one read a cycle when it is not writing. An insert of the
barrier scatter goes first, then lookups and retires take turns. An update
writes in the cycle after its read, so a lookup never reads a set with a
write pending. An insert is taken at the port only when its write counts it;
an insert that would be the 32nd pending (the fourth in the model) is
refused and asks again after the next retire to the set. A retire's new
count is compared as a release event in the cycle after its write, with the
results in F1 and F2, the group at M1 and the held entries. The barrier is
raised when the scatter enters C1, reached when its group leaves F1, and
done when every insert of the scatter is counted. C2 then sends a group
that evicts every file entry, and the micro-op port opens again.

M1 waits when a pair finds a parity with no free ID or a lone line finds
none at all. The free counts are registers that follow grants and frees.
An entry is freed once it is filled, not named and not referenced by an
incomplete element.

Sizes
-----

Every reduction keeps the smallest size at which the rules meet: two lines
in one filter set, one way so that the second line lands in the overflow,
and a one-entry file so that every new line evicts.

========================================  ==================  ================  ================
Quantity                                  Design              Message model     Pipeline model
========================================  ==================  ================  ================
lines, all in one filter set              any                 2                 2
ways per set, besides the overflow        4                   1                 1
count width and insert limit              5 bits, 31          2 bits, 3         2 bits, 3
recent-line entries                       8                   1                 1
miss IDs                                  256                 4, any free one   4, two a parity
micro-ops in flight                       64                  3                 2
lines per micro-op                        up to 16            0 to 2            0 to 2
insert and retire channels                2 and 2             one at a time     2 and 1
credits                                   1 to 16 a channel   2 in one pool     1 a channel
allocation numbers                        32                  none              8
held-table entries                        16                  unbounded         unbounded
========================================  ==================  ================  ================

The message model lets the grant take any free ID, which covers every
free-list order and both parity rules. It takes one micro-op through lookup
and grant before the next starts, so lanes never meet a pending allocation.
Lines are symmetric in it, and so are IDs, which rumur uses to reduce the
states. It has no timing, no reset and no configuration.

The pipeline model leaves out the following:

* index buffer, extract and address generation (micro-ops arrive at C1) and
  the skid registers behind C2;
* the second retire channel, bank choice by address (every line is in one
  bank and set) and the channel rotation between two updates of one kind;
* the held table's capacity and its one-release-a-cycle exit;
* the read-back path of waiting requests, which is modelled as one request
  a channel a cycle;
* completion back-pressure (``cmp_ready`` is always high) and the row
  buffer;
* core reset, the reset sweep and the configuration.

At these sizes M1 never waits while a group holds a lookup result, so the
release compare at M1 is not exercised by the pipeline model: its variant
without that compare passes. The message model covers a release that
arrives between lookup and grant (variant 4 below). The pipeline's
allocation numbers are taken lowest first from those that no lane, file
entry or eviction record holds; the design's counter modulo 32 gives the
same guarantee while fewer than 32 allocations lie between C2 and M1.

Properties
----------

=============================================================  ===========  =================
Property                                                       Kind         Model
=============================================================  ===========  =================
every lane maps to a live entry of its own line                ownership    both
the file and eviction records name live entries                ownership    pipeline
a named entry is in the file or in an eviction record          ownership    pipeline
a lane carries an ID or a live allocation number               ownership    pipeline
an L2 request belongs to an outstanding entry of its line      ownership    both
no fill is dropped                                             ownership    both
an element completes only on its own line's fill               data         both
a scatter line completes only on a fill with write intent      data         both
a gather never completes before an older scatter to its line   order        both
  retires
completed micro-ops are the oldest                             order        both
no younger scatter's insert is counted when a gather looks up  order        both
a gather looks up only after every older insert is counted     order        pipeline
a held entry's ticket lies within its counter's pending range  order        both
a retire releases only gathers younger than its scatter        order        message
filter counts equal the inserts taken and not retired          order        message
every state has a next state that is not itself                deadlock     both
=============================================================  ===========  =================

Deadlock is checked with rumur's stuck-state check rather than a liveness
property. Every rule either issues a micro-op or moves one forward, and the
window is finite, so a state from which the block cannot drain ends in a
state where nothing but the idle clock can fire. A liveness property
("every state can reach an empty window") passed on the message model with
two micro-ops in flight, but with three its proof pass settled about 5,000
of 2 million states a second and was dropped.

Runs
----

Run on 2026-12-21 with ``make model`` (rumur 2025.02.02, four threads). The
whole target took 170 s, generation and compilation included.

==================  ==========  ===========  ======
Model               States      Rules fired  Time
==================  ==========  ===========  ======
``vrp_messages.m``  2,052,266   10,176,656   52 s
``vrp_pipeline.m``  4,870,165   13,712,799   94 s
==================  ==========  ===========  ======

Both end with "No error found". The counts repeat exactly from run to run,
because every reachable state is explored.

Broken variants
---------------

The constant ``Fault`` selects one broken rule. ``make model`` runs only
``Fault = 0``; ``make model-fault MODEL=vrp_pipeline FAULT=2`` builds and
runs one variant and fails unless the variant fails. Each was run once on
2026-12-21. The state count at which a variant stops changes from run to
run, because the four threads race to the first error.

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Model
     - Fault
     - Broken rule
     - Seen to fail
   * - messages
     - 1
     - gathers pass a scatter's barrier
     - gather completes before an older scatter retires (order)
   * - messages
     - 2
     - an entry is freed while the file still names it
     - every lane maps to a live entry of its own line (ownership)
   * - messages
     - 3
     - no insert limit
     - filter counts match the inserts not yet retired (order)
   * - messages
     - 4
     - no release compare before the grant
     - a held entry waits on a pending counter (order)
   * - messages
     - 5
     - a scatter line joins an entry without write intent
     - scatter line filled without write intent (data)
   * - messages
     - 6
     - an insert takes a free way while the overflow is pending
     - deadlock
   * - messages
     - 7
     - inserts are taken before the scatter reaches its barrier
     - insert before its barrier (unexpected message)
   * - pipeline
     - 1
     - the barrier is done on the marked last insert alone
     - gather looks up before an older scatter's inserts are counted (order)
   * - pipeline
     - 2
     - release events are not compared in F1 and F2
     - a held entry waits on a pending counter or a release event (order)
   * - pipeline
     - 3
     - evictions clear the named bit at C2
     - the file and eviction records name live entries (ownership)
   * - pipeline
     - 4
     - the free-list head moves a cycle late
     - an L2 request belongs to an outstanding entry of its line (ownership)
   * - pipeline
     - 5
     - an insert is taken at the pins before it is counted
     - retire with no accepted insert (unexpected message)
   * - pipeline
     - 6
     - a scatter lane joins an entry without write intent
     - scatter line filled without write intent (data)
   * - pipeline
     - 7
     - frees do not raise the registered free counts
     - deadlock
   * - pipeline
     - 8
     - no file clear after the barrier
     - gather completes before an older scatter retires (order)
   * - pipeline
     - 9
     - C1 keeps its matches on entries written over at the same edge
     - a lane carries a live entry of its own line (ownership)

Rules the models fix
--------------------

Writing the models needed these rules. The block and the core must keep
them.

1. Every micro-op completes through the completion port in micro-op order,
   scatters included. A scatter's elements complete when their
   write-intent lines are filled. A micro-op with a zero mask completes with
   one beat whose mask is zero.
2. The core offers a scatter's inserts in program order, and a younger
   scatter's inserts only after the older one's last insert has been taken.
   It retires each line after that line's own insert has been taken and
   every older micro-op has completed. Both models retire a scatter's lines
   only once all its inserts are taken, so a retire ahead of a later insert
   is covered by the testbench alone, which retires each line after its own
   insert (``retire_behind_waiting_insert``). The pipeline model also offers
   a younger scatter's inserts as soon as the older one's are all offered,
   and they wait at the pins. That is a freedom of the model, not of the
   core. A younger scatter may reuse the tag of an older one that completed
   before its last insert was taken, and the block then tells the younger
   one's inserts from the barrier's own only by their arrival after that
   last insert. An earlier offer could be counted in the older barrier.
3. An insert is taken only when its write counts it. The barrier is done
   when every insert of the scatter is counted, not when the marked last
   one is (pipeline variants 1 and 5).
4. A bank that writes gives no read. An insert of the barrier scatter reads
   first, then lookups and retires take turns, so a lookup loses at most two
   cycles to an update.
5. A retire's release event is compared in the cycle after its write with
   every lookup result that exists then: in F1, in F2, at M1 and in the held
   entries (pipeline variant 2, message variant 4).
6. A lane ignores a match on a file entry that C2 writes over at the edge
   at which the lane's beat is compared, and compares with C2's slot lines
   instead (pipeline variant 9).
7. A group's evictions clear the named bits in the same step in which its
   lanes take their entries, after the lanes of every older group
   (pipeline variant 3).
8. Each ID parity must have more IDs than the recent-line file has entries.
   Otherwise a pair can wait at M1 for the last ID of a parity that only its
   own eviction would free. The design has 128 a parity against 8 entries.
9. An allocation number stays taken while a lane, a file entry or an
   eviction record holds it.
10. A retire that finds neither a matching way nor a pending overflow is a
    protocol error, not a drop. A fill for an ID that is not outstanding is
    dropped and counted; with a correct L2 the count stays zero.
11. The overflow counters may restart at zero when they drain, like a freed
    way, since no ticket refers to a drained counter. The models do so to
    keep their states canonical.

Counterexamples
---------------

These counterexamples came up while the models were written, against rules
then in the models.

* With four allocation numbers, three two-line micro-ops ran out of
  numbers, and so did two micro-ops once eviction records held numbers too.
  Rule 9, and the numbers are counted over lanes, file entries and
  eviction records. The ``+test=models`` run covers it as
  ``allocation_numbers``, eight micro-ops of new, joined and evicted lines
  queued behind a pair that waits for an ID.
* The first pipeline model reopened the micro-op port when the last insert
  was taken at the pins, before it was counted. With both inserts of a
  scatter taken in one cycle, the second waited for the bank, and a gather
  behind the scatter read the set first (rule 3). The ``+test=models``
  run covers it as ``order_two_inserts_last_first``, once more with A's
  way at the insert limit so that A's insert waits for a retire.
* The same model kept the insert port open after the last insert, and took
  the next scatter's insert before that scatter had reached its barrier
  (rule 3: inserts are taken only for the barrier scatter). The
  ``+test=models`` run covers it as ``insert_after_last_insert``, in which
  a younger scatter's insert is offered while an unmarked insert of the
  barrier scatter still waits, and must not hold the gather between them.
* A lane joined the entry that the group ahead of it was writing over at
  the same edge. That group's eviction reached M1 first and freed the ID
  under the lane (rule 6). The ``+test=models`` run covers it as
  ``hot_line_eviction``.
* With three IDs (one odd) a pair waited at M1 for the odd ID that its own
  eviction record was to free (rule 8). The ``+test=models`` run covers
  it as ``parity_exhaustion_recovery``.

Directed tests
--------------

Each counterexample, and each variant above, becomes a directed test.
They run in the ``+test=models`` run of the testbench, except
``insert_limit``, which is the R2-4 case of the ``+test=ordering`` run.
Lines A to E fall in one filter set (same bank and set bits, different
partial tags). "Held back" means the testbench delays the transfer on its
port as stated.

``order_gather_behind_scatter`` (message 1, pipeline 8)
  Scatter S (elements on A and B), then gather G (element on A), back to
  back. S's inserts go in as soon as they are taken, A first and B marked
  last. Fills return 20 cycles after their requests. S's retires are held
  back for 100 cycles after its inserts are taken, then A and B are
  retired. Expected: S's two requests have ``miss_write`` set. No request
  for G's line leaves before the retire of A is taken, and G's completion
  beat comes after that retire and after S's last beat.

``order_two_inserts_last_first`` (pipeline 1)
  Scatter S (A and B), then gather G (A). Both inserts are offered in the
  same cycle, B with ``sct_ins_last`` on channel 0 and A on channel 1.
  Retires are held back 50 cycles. Expected: no request for G's line before
  the retire of A is taken, and G completes after it.

``release_between_slot_reads`` (pipeline 2, message 4)
  Scatter S (A), inserts taken. Gather G (A and B), so that both slots read
  the one bank in two cycles. S's retire of A is offered at each cycle
  from 3 cycles before to 6 cycles after G's micro-op is taken, one run per
  offset. A second set of runs first holds back every fill until 255 lines
  are outstanding, S's included, so that one parity has no free ID and G's
  pair waits at M1 while the retire is written, and then returns them.
  Expected in every run: G completes, after the retire of A, and nothing
  hangs. The second set is one run, ``release_at_allocation``, within
  ``parity_exhaustion_recovery``.

``hot_line_eviction`` (pipeline 3 and 9, message 2)
  Back-to-back gathers with the recent-line file full. Each has elements on
  one new line, on a line still in the file, and on the line of the oldest
  entry, which the micro-op ahead of it writes over at the edge at which it
  is compared. The testbench follows the file's order of writes to choose
  that line. Fills return 100 cycles after their requests. Expected: the
  line of the overwritten entry is requested again, every element completes
  once and only after the fill of a request for its own line, and no
  ``miss_id`` is sent again while an earlier request with that ID has had no
  fill.

``write_intent_after_gather`` (message 5, pipeline 6)
  Gather G (A), then scatter S (A) in the next cycle; a second run with
  five cycles between them. Expected: two requests for A, the second with
  ``miss_write`` set, and S completes only after the fill of that second
  request.

``overflow_with_free_way`` (message 6)
  Scatter S1 (A to E, one more line than the set has ways) with all five
  inserts taken, so that E counts on the overflow. S1's retire of A is
  taken first, freeing a way while the overflow is pending. Then scatter S2
  (E) and gather G (E), with S2's insert taken. Then S1's retires of B to E
  and S2's retire of E, 20 cycles apart. Expected: G completes only after
  S2's retire of E, and every micro-op completes.

``insert_limit`` (message 3)
  32 scatters, each with one element on A, then gather G (A). Inserts are
  offered as soon as allowed. Retires start 200 cycles after the first
  insert is taken, one every 10 cycles in program order. Expected:
  ``sct_ins_ready`` stays low for the 32nd insert until the first retire is
  taken, and G completes only after the 32nd scatter's retire.

``insert_before_barrier`` (message 7)
  Gather G0 (A), then scatter S (A) with its insert offered from the cycle
  its micro-op is taken, and S's retire held back 100 cycles. Expected: G0
  is not held, so it completes after its fill without waiting for S's
  retire.

``retire_behind_waiting_insert`` (pipeline 5)
  Scatter S (A and B), inserts offered on both channels in one cycle, each
  retire offered in the cycle after its own insert is taken. Then gather G
  (A and B). Expected: G is not held, so it completes after its fills
  without any further retire, and nothing hangs.

``back_to_back_grants`` (pipeline 4)
  One-line gathers to new lines on consecutive cycles, then two-line
  gathers, with fills held back until 200 lines are outstanding. Expected:
  no ``miss_id`` appears twice among outstanding requests, and both channels
  carry requests.

``parity_exhaustion_recovery`` (pipeline 7)
  Fills held back until 255 lines are outstanding, then a two-line gather
  that must wait for an ID of the exhausted parity, then every fill
  returned in reverse order. Expected: the pair is granted once an ID of
  that parity is freed, requests continue on both channels, and every
  micro-op completes.
