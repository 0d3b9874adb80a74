Mutants
=======

The sign-off command's mutant check (``make function``) draws 30 mutants
over all modules and 20 more in control logic.

===================================  ==========================  ==========================
Run                                  All modules (85% needed)    Control logic (70% needed)
===================================  ==========================  ==========================
bench at commit bbc5400              23 of 30 (76.7%), FAIL      pass
bench at commit c5457a0              29 of 30, PASS              17 of 20, PASS
new cases, sets 0 to 3, 2026-12-21   29 of 30, PASS              18 of 20, PASS
new cases, set 0, 2026-12-21         29 of 30 (96.7%), PASS      19 of 20 (95%), PASS
C0, record run, 2026-12-22           30 of 30 (one proved         19 of 20 (95%), PASS
                                     equivalent), PASS
===================================  ==========================  ==========================

The first run left seven survivors over all modules: a carry bit of one
address lane, the write enable of one filter way stuck at 1, the insert
arbitration of one bank, the full bit of bank 2 inverted, the insert room
check of channel 0, and the AXI4-Lite write-address ready that ignored a
waiting response, plus an inverted clock on one index SRAM. The testbench
only used line-aligned bases, ran its scatter limit and rate cases in
bank 0 on one channel, and never offered a write while a response waited.
The cases added are a carry sweep and unaligned bases in the random runs,
the rate, four-way and 31-insert limit cases in every bank and on both
channels, a per-line insert limit check in every run, and writes offered
while a response is held.

The remaining survivor over all modules, ``u_idx_buffer.u_bank1_lo``'s clock
inverted, cannot be seen at the ports at zero delay: every input of the
SRAM comes from rising-edge flops, so the falling edge sees the same values
and performs the same reads and writes half a cycle early, and the head
register only samples read data that the rising-edge timing would also
give. It is a half-cycle path for static timing, not a function change.

The control survivors (96, 108 and 109) are an always-true write enable
term in the element map, the barrier's last-insert flag and a reset term
of a filter bank's write-busy flag. They were within the bar, and two of
them are now caught.

The two runs of 2026-12-21 were ``signoff run signoff/vrp.toml --only
lock,design,bench,mutants`` with an output folder of their own, on the RTL
as frozen at bbc5400 and the testbench with the two cases below, which were
committed with this record. The second run left
only survivors 10 and 96 and proved one mutant over all modules equivalent,
which was replaced. Its bench check ran the twelve runs in 8.5 s together.

Survivor 108 holds ``barrier_after_last`` at 0, so an insert registered
after the barrier's last insert was taken is not marked as younger, and its
tag alone decides whether it counts. The core may reuse the tag of a scatter
that completed before its last insert was taken (Specification, Filter,
Barrier), and no case did so. The case "tag reuse after the last insert" in
the ordering run does. Scatter S1 to lines A and B completes while its
inserts are held back, and scatter S2, behind gather G, is given S1's tag.
A's way already has 31 inserts pending, so A waits for a retire after the
marked last insert on B is taken, and S2's insert is offered meanwhile on
B's channel. The case requires that S2's insert is not taken while the
barrier waits, that G completes without being held and that ``HELD`` does
not grow. The mutant takes S2's insert under S1's barrier::

    CHECK FAIL cycle 4421: tag reuse after the last insert: the younger scatter's
    insert was taken while the older barrier waited for its unmarked insert

Survivor 109 removes the core reset from ``write_busy`` of filter bank 2.
After a reset of two cycles or more the flag is low anyway, because
``sweep_busy`` is set at the first reset edge and no update is granted
after it, and the one stray SRAM write is overwritten by the sweep. Only an
internal reset of one cycle, from a pin that is low across a single clock
edge, carries the flag into the first sweep cycle. The update that the bank
read in the reset cycle is then written into the set-pending, full and
overflow flops, which the sweep does not clear. The case "one-cycle core
reset" in the resets run applies such a reset in four rounds, one cycle
apart, while retires to the overflow of set 0 of bank 2 wait in both retire
channels. After the sweep a gather to that set must complete, and a scatter
to it must have its inserts taken and hold a gather until its retire. The
mutant leaves the overflow with one retire and no insert, and the first
gather to the set is held on it for good::

    CHECK FAIL cycle 1728: one-cycle core reset, round 1: gather to the set with
    no scatter pending: micro-op did not complete

The first run of these cases used set 0 to 3 of bank 2, one for each round,
and caught 108 but not 109, although the same case failed on a hand-made
copy of the mutant. The mutant check simulates the RTL as Yosys writes it
out. There the part-select write of the overflow counts
(``bank_overflow_inserts[write_set*5 +: 5]``) becomes a select that starts
below bit 0, which the simulator reads as zero (SELRANGE warnings in the
check's bench build log), so the overflow counts of every set but set 0
stay at zero in the mutant runs. The rounds that met an overflow retire in
the reset cycle were rounds 1 and 3, in sets 1 and 3. Every round now uses
set 0. Other cases that rely on an overflow outside set 0 are weaker in the
mutant check than in the testbench runs for the same reason.

Survivor 96 writes map bank 0 whenever ``map_lane_valid[3:0]`` has a bit
set, whether ``map_valid`` is set or not. It cannot be seen at the ports,
and it stays listed as a survivor. The M2 registers that drive the map
writes (``map_tag``, ``map_lane_valid`` and those that form
``map_lane_id``) are loaded only when a group is granted at M1, through a
clock gate enabled by ``advance``, and ``map_valid`` is set for exactly the
following cycle. A group without lanes loads a zero lane mask. Every extra
write of the mutant therefore repeats the last write that the design made,
to the same row and lanes with the same IDs, and no other map write has
happened in between, so the map holds the same words in both designs at
every edge. The one exception is the time before the first grant after
power-up, when the registers hold their start values and the mutant may
write lanes of one row. Completion uses only the lanes in a micro-op's
active mask, and each of those is written by that micro-op's own group at
M2, which comes after the first grant. The valid bit of a map field is read
only by an assertion. A difference at the ports would need the M2 registers
to load without a grant, which only the clock gate's test enable does
(``scan_en``, shift mode), or an active lane that its micro-op never
writes, which the coalescer rules out because it resolves every active lane
in exactly one group. A scratch copy of the mutant that compared each extra
write with the stored word found none of about 38,500 extra writes in the
twelve runs that changed a word.

C0
--

The SRAM clock gates changed the RTL of every SRAM wrapper and of the units
that drive them, so the check drew again in C0's whole sign-off run with
``--record``. All 30 mutants over all modules were caught or replaced, one
of them (a bit of the coalescer's ``joined`` vector stuck at 0) by a proof
that it changes no output, and 19 of 20 in control logic were caught. The
new draw includes mutants in the SRAM clock gates themselves (an inverted
gate clock on an index SRAM and on a filter SRAM, a read gate's clock
stuck at 1 on an element-map SRAM), all caught.

The one survivor is survivor 96 again, ``map_valid`` stuck at 1 in the
write enable of element-map bank 0. In C0 that enable also opens the bank's
write clock gate, so the mutant both clocks and writes the SRAM in the
extra cycles. The argument above is unchanged, since it is about what the
extra writes store, and every one of them repeats the last write to the same
row and lanes.


Overflow insert count widened
-----------------------------

A one-line fault outside the sign-off command's draws passed every test
that CI ran at commit ce1b829. It declares the filter bank's
``overflow_insert_count`` (``rtl/vrp_filter.v``, the write cycle of a bank)
six bits wide instead of five, still loaded from the five-bit overflow
count of the set. The pending test and the counts that the bank writes do
not change. The full test ``overflow_insert_count + 1 ==
overflow_retire_count`` no longer wraps, so it differs only with an insert
count of 31 and a retire count of 0. The overflow then takes a 32nd
unretired insert, its insert count wraps to the retire count, and the set's
overflow reads as not pending with 32 scatters on it. A younger gather to
one of those lines is not held.

The locked testbench reaches the 31-insert limit only on a way (R2-4 and
its run in every bank), and its directed cases that use an overflow put
at most 12 unretired inserts on it. The new testbench ``tb/vrp_overflow_tb.sv`` (``make
overflow``, in CI) does this in one set of each bank (sets 0, 21, 42 and
63). One scatter takes the set's four ways, and 31 one-line scatters to
three other lines of the set bring its overflow from reset to 31 inserts
and no retire. A gather to an overflow line follows, then a scatter to a
fourth line and a gather to that line. Retires are held back. The run
requires that the fourth line's insert (the overflow's 32nd) is not taken
while the overflow holds 31, nor after the four way lines have retired, and
that it is taken once one overflow retire is taken. The gathers must not
complete before their scatters retire, and in every cycle no gather line
may be requested while a scatter older than every gather that waits on it
has not retired it (Interface, Micro-ops, inserts and retires, rules 3 and
4). The run reads the overflow counts once, three cycles after the 31st
insert is taken, to confirm that the case reached 31 inserts and no
retire.

``make overflow`` and ``make overflow-4state`` on 2026-12-24 passed in
2,503 and 2,515 cycles (152 requests, 144 inserts and 144 retires).
``make overflow-fault`` applies the fault (``tests/cases/overflow_fault_limit.sed``)
to a copy of the RTL, and the run fails in every bank::

    CHECK FAIL cycle 360: gather line 000000c00000b00 requested while older scatter 33 has not retired it
    CHECK FAIL cycle 444: bank 0 set 0: a 32nd unretired insert to the overflow was taken at cycle 353
    CHECK FAIL cycle 507: bank 0 set 0: the 32nd overflow insert was taken at cycle 353 with the ways retired

The request check does not see which micro-op a request serves, so it
judges a request only against scatters older than the oldest gather that
waits on the line. A request made while a gather older than the scatter
still waits on that line is not judged. The sign-off command's mutant check runs the
locked testbench only, so its figures do not include this run.
