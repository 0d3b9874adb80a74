Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working from the requirements and the plan alone. Each finding below
came with a failing case. The plan was then fixed. A second review of the
plan added the cases R2-1 to R2-5. The last column names the testbench case,
model or run that covers each finding; "open" means that it does not exist
yet. The architecture changes made since (the south-east filter banks and
the element map facing west, and the power grid strengthened over the
plan's) are listed at the end.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - Micro-op j writes line L into the recent-line file at the end of C2
       while micro-op j+1 compares against the file in C1 without it.
       Unit-stride streams request every line twice, and a stride-8 stream
       runs at half rate.
     - C2 also compares lanes against the two slot lines written in the
       cycle before.
     - testbench streams run: unit-stride and stride-8 streams, no line
       requested twice, 100% of LANES
   * - DR-2
     - A recent-line entry matched in C1 is overwritten before M1, so the
       lane takes the new line's ID, or the matched ID is freed and
       reallocated before the lane's reference is recorded.
     - Lanes carry an allocation number or miss ID, never an entry index.
       An evicted ID stays named until every earlier match has passed M1.
     - testbench streams run (hot eight-line set) and models run (hot line
       eviction); pipeline model
   * - DR-3
     - Slot 0 always takes an even ID, so one-line micro-ops use half the
       table and one request channel.
     - The parity of each line is chosen from registered free counts; a
       pair takes one of each.
     - testbench streams run: one line a micro-op uses both channels;
       sixteen-line micro-ops reach 256 outstanding
   * - DR-4
     - A younger scatter's insert to a line that an older scatter has
       pending makes a gather wait for a retire that needs the gather to
       complete first: deadlock.
     - Insert and retire counts per way, tickets, scatter micro-ops as
       lookup barriers, inserts taken only after every older gather has
       looked up.
     - testbench ordering run (histogram loop); message model, order and
       deadlock checks
   * - DR-5
     - The retire that a held gather waits for is written between the
       gather's lookup and its miss-table entry, so the release is missed.
     - A retire that reaches a ticket also releases lines in F2 and M1.
     - testbench ordering run (retires 0 to 3 cycles after the insert) and
       models run (retire offsets -3 to +6); both models
   * - DR-6
     - Filter words in SRAM are not cleared by reset, so stale ways hold
       gathers forever after a core reset, scan or a start from all ones.
     - A 64-cycle zero sweep of all filter SRAMs after core reset, with the
       core ports not ready until it ends.
     - testbench resets run (core reset with pending scatters); sign-off
       gatesim, which runs the testbench on the synthesized and final
       netlists from three random starts and from all ones (first whole
       sign-off run)
   * - DR-7
     - Sixteen scatter lines in one set: a fifth insert either stalls
       (deadlock) or is dropped (a later gather is not held).
     - Per-set overflow insert and retire counts in flops; a pending
       overflow holds every lookup to the set.
     - testbench ordering run (sixteen lines in one set); message model
   * - DR-8
     - Two lookups in one single-port bank take two cycles, so bank
       conflicts halve the gather rate.
     - Set-pending bits in flops: only sets with a pending scatter are read,
       so gather-only traffic never reads the filter SRAMs.
     - testbench streams run: bank-conflicting pairs at 100%, scatter rates
       per bank and spread
   * - DR-9
     - The four 64x256 SRAMs do not fit in one column, and rotated they face
       their pins away from their logic.
     - Two columns of two, unrotated (R0 and MY), facing a shared channel in
       the south half of the west side.
     - floorplan check (make check-floorplan: orientations, pin edges toward
       their logic) and the placed picture
   * - DR-10
     - Eight 64x28 SRAMs in a row along the north edge face sideways.
     - The filter banks are split, two per arm, each bank two columns of
       four facing its logic.
     - floorplan check and the placed picture; the south-east banks now face
       west (trial placement record)
   * - DR-11
     - The SRAMs concentrate 66 mW, and with no stated feed points the drop
       can reach 3 to 13% against 3%.
     - Feed points on a 40 um pitch as 10 um squares on M9; filter split
       across the arms; M5 to M7 straps down to the SRAM supply pins.
     - sign-off ir with the feed points: 7.9% on VSS at first, within 3%
       on both rails after the grid was strengthened (power grid record,
       second whole sign-off run)
   * - DR-12
     - Every SRAM input needs 50 ps of hold. The B0 hold uncertainty adds
       about 2,000 buffers near the 3% limit, in crowded pin channels.
     - SRAM clocks hung about 50 ps ahead of their drivers; A0 repaired to
       B0's figures; 4% spread whitespace.
     - hold buffers by the measure script on A0 (``make measures``, 6,869,
       2.32% of cell area) and on B0 (``make b0-measures``, 7,027, 2.37%);
       the ECO added 158 cells and moved none (``make b0``, B0 ECO record)

Moderate findings
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - ID
     - Failing case
     - Outcome
   * - DR-13
     - A scatter micro-op whose own insert arrived first would be held on
       its own count.
     - Fixed: scatter micro-ops do no lookup.
   * - DR-14
     - A scatter lane that joins a gather's recent-line entry sends no
       write-intent request.
     - Fixed: scatter lanes never join entries allocated without write
       intent.
   * - DR-15
     - A reset synchronizer of asynchronous-reset flops cannot be on a scan
       chain.
     - Fixed: synchronizers of plain scan flops sample the pin, and no flop
       has an asynchronous reset.
   * - DR-16
     - Repeating a lookup after each update to its set never ends under one
       update every two cycles.
     - Fixed: the lookup waits for the write, at most two cycles, and
       decides on the new word.
   * - DR-17
     - A fill held on ``fill_valid`` across a core reset is taken for a
       reallocated ID.
     - Fixed: the L2 queue resets with the core; fills for IDs that are not
       outstanding are dropped and counted.
   * - DR-18
     - A lite reset followed by an idle gap copies reset values, credits
       included, into the core while credits are out.
     - Fixed: the core copies at its own reset exit and on an apply command
       that waits until the unit is empty.
   * - DR-19
     - Separate roots for ``clk`` and ``lite_clk`` differ by 80 to 100 ps of
       insertion, so every crossing bit needs hold buffers.
     - Fixed: the ``lite_clk`` root is padded to within 30 ps of ``clk``.
   * - DR-20
     - A ceiling of 160,000 cells lets synthesis reach 240,000, beyond what
       the sign-off machine holds.
     - Not changed: the ceiling follows the planned size, and LANES = 8 is
       taken above 110,000 synthesized cells.
   * - DR-21
     - The nearest-size rule can take LANES = 8 where 16 would fit.
     - Not changed: LANES is set to come nearest the planned size, within
       the accepted range.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 30 26

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - A gather directly behind scatter X on line A joins X's recent-line
       entry (or an older gather's) in C2 and takes that miss ID, so it makes
       no lookup and completes on X's fill before X retires.
     - Younger micro-ops wait ahead of C1 until the scatter's last insert is
       taken, and the recent-line file is then cleared, as evictions.
     - testbench ordering run (R2-1) and models run (gather behind scatter)
   * - R2-2
     - With a set's four ways pending, X1's insert of A goes to the
       overflow and gather G is held on it. A way frees, younger X2 inserts
       A into it, and X1's retire then counts on X2's way, so G waits for X2,
       which waits for G.
     - While the overflow is pending, every insert that matches no way
       counts there, even with a way free; a way is freed when it drains; a
       matching way's ticket takes priority at lookup.
     - testbench ordering run (R2-2) and models run (overflow with a free
       way)
   * - R2-3
     - A scatter micro-op with a zero element mask has no line to insert,
       yet as a barrier it waits for a last insert that never comes.
     - A scatter with a zero mask is no barrier and has no insert or retire.
     - testbench ordering run (R2-3)
   * - R2-4
     - The 32nd unretired scatter to one line wraps the 5-bit insert count
       to equal the retire count, and a gather to the line is not held.
     - An insert that would make 32 pending on its way or overflow waits,
       both channels counted together.
     - testbench ordering run (R2-4)
   * - R2-5
     - Paths between ``clk`` and ``lite_clk`` are repaired against zero skew
       at the pins; 30 ps of skew from OCV on the top's separate clock paths
       fails them on hold.
     - 50 ps more uncertainty on paths between the two clocks, in setup and
       hold, and 50 ps stated as the largest skew at the pins.
     - functional SDC (77 ps setup and 55 ps hold uncertainty between the
       clocks), held by the early sign-off check; interface chapter states
       the 50 ps

Release 1.1 review
------------------

The plan for SRAM clock gating (stepping C0) was reviewed the same way,
from the plan, the release 1.0 RTL, clock-tree script and records, and the
kit's Liberty views, by arithmetic alone.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 26 28

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C0-1
     - serious
     - The block's clock gate wrapper holds ICGx1. On a 25 fF SRAM clock
       pin it gives about 385 ps of transition and 196 ps of delay at the
       slow corner, against 120 ps on clock nets and sign-off's 60 ps at the
       typical corner, and the 50 ps lead of the SRAM pins would need a tap
       above the top two tree levels. The clock-tree script also hung the
       SRAM pin itself on the tap, which would bypass a gate.
     - ``vrp_sram_clock_gate`` holds ICGx5 (55 ps of delay and 65 ps of
       transition at the slow corner into 25 fF). The clock-tree script
       takes the gates off the clock, places each beside its SRAM pin, hangs
       the gate's clock pin on the tap and aims the tap from the measured
       delay of tap buffer and gate (91 ps).
     - sign-off clocks and electrical on C0; SRAM lead at the pins after
       the gates, 28.5 to 55.1 ps and 46.6 ps on average at the slow corner
       (``make measures``); hold buffers 3.44% of cell area
   * - C0-2
     - moderate
     - A real gate costs an enable about 100 ps against the same signal at
       ``ce``. The filter's ``ce`` had 43 ps in release 1.0 and the index
       buffer's 124 ps, both through combinational cones.
     - The enables were screened on the release 1.0 database (``make
       enables``): the 16 filter pins had 43 to 130 ps, the 4 index pins 124
       to 188 ps, the others 294 ps or more. The filter and index buffer
       gates take supersets from flops; the miss table and element map
       gates take the exact enables, which come from flops.
     - ``make enables`` on C0 (worst gate enable +220.4 ps at the slow
       corner, extracted) and sign-off slack with its gating checks
   * - C0-3
     - serious
     - A registered filter enable (a set pending, or an update in flight)
       is low through the 64-cycle zero sweep after a core reset, so a line
       inserted before the reset keeps its count and a gather to it after
       the reset is held for good. A registered copy of ``sweep_busy``
       misses set 0 after a one-cycle reset. The locked testbench does not
       see it.
     - The filter gate enable ORs ``sweep_busy`` itself with its other
       terms, so no register or reset stands between the sweep and the
       gate.
     - SRAM clock testbench (``make sram-clock``): ``sweep`` (64 write
       edges at each filter SRAM after four resets, two of them one cycle
       long), ``reuse`` and ``edges``; each fails on its planted fault
       (``make sram-clock-fault``)

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Case checked
     - Covered by
   * - The SRAMs of the south-east arm (filter banks 2 and 3, element map)
       all face west, R0, instead of in facing pairs.
     - Bank 3's pins face the channel between its column and bank 2's
       backs, which holds bank 3's logic; bank 2 and the map face the
       inner corner and the completion logic. No pin edge faces another
       SRAM's pin edge or a die edge.
     - floorplan check (orientations and pin edges), the layout picture
   * - Straps below M8 widened, M7 at the pitch of M5 and M6, M8 and M9
       widened, bumps placed so both rails have 29.
     - The wider straps take routing tracks on M5 to M7 over the whole
       block: global routing must stay free of overflow, and setup must
       stay met.
     - global routing report (0 overflow, M6 29% and M7 16% used),
       sign-off slack (power grid record)
   * - The B0 ECO repairs hold to 5 ps over B0's uncertainty, as every A0
       repair does, and only at ends that miss that margin.
     - Padding every end near the margin took 3,054 cells (2.05% of the
       instances, against 3%), 2,449 of them on scan inputs. Only the 147
       ends under the margin took 158 cells, and no A0 cell moved.
     - ``make b0`` and the B0 sign-off frozen check (B0 ECO record)
