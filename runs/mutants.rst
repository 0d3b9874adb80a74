Mutants
=======

The sign-off command's mutant check (``make function``) draws 30 mutants
over all modules and 20 more in control logic.

==============================  ==========================  ==========================
Run                             All modules (85% needed)    Control logic (70% needed)
==============================  ==========================  ==========================
bench at commit bbc5400         23 of 30 (76.7%), FAIL      pass
bench at commit c5457a0         29 of 30, PASS              17 of 20, PASS
==============================  ==========================  ==========================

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
of a filter bank's write-busy flag. They are within the bar and have not
been answered yet.
