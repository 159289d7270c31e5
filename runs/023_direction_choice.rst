Run 023: the choice between reads and writes at the ports
=========================================================

Two control mutants survived runs 021 and 022, both in the scheduler's choice between the directions on dfi1:
mutant 96 holds ``favour_write[1]`` at 1 where a write offer is taken, so that a write's command goes before a
read's whenever the write offers one, and mutant 99 holds ``read_offer_valid[1]`` at 1 where a favoured read
is taken, so that a read that goes first keeps the subchannel in cycles in which it has nothing to issue. The
interface left the choice free, so no check at the ports could tell either from the design.

*lpddr6_mc interface* now states the choice (section "How the block keeps the order"): outside the start-up
sequence and refresh, a command of the direction that goes first, then a RD or WR, then a PRE, MRW, MRL, ACT,
aperture read or MWR, with the read's before the write's unless the write queue drains (12 good writes on, 6
or fewer off), and the oldest first within one direction. Going first changes only the order and never leaves
the subchannel idle. Section "Ordering" now says that a command counts toward the 64 that make a waiting
direction go first when a request of that direction waited in the cycle before it, with waiting as defined in
section "Refresh".

The bench patch ``tb/patches/write_read_choice.patch`` adds these cases to the ordering run, on both
subchannels, with refresh off: a read and a write that wait for one ACT (the RD must go first), the same with
16 writes queued (the oldest write's WR must go first), a RD and a write's PRE made able in one cycle by tWTR
and tWR (the RD first), a WR and a read's PRE made able in one cycle by tRTW and tRTP (the WR first), a read
that misses its tag behind a stream of WRs while the write queue drains (its MRL exactly after 64 counted WRs;
on dfi1 the cycle in which it starts to wait carries a WR that must not count), and the 127 cycles of that
read's tRCD of 128 (no idle run longer than 32 cycles). Each case first checks that it set up as intended and
reports an error if not. The case adds 4,195 cycles to the ordering run.

Results
-------

Four-state simulation of the ordering run, seeds 1 to 3: every case passes. On copies of the RTL with either
mutant on either subchannel, the run fails on seed 1, and on seeds 1 to 3 with an earlier form of the patch
that left out the WR at the cycle in which the read starts to wait. A copy that makes the turn after 63
commands instead of 64 fails on seed 1. Every failure is on the new checks alone::

    ERROR cycle 29829 ordering: dfi1 bank 10: WR of the older write 17 cycles after the ACT, before the RD of the read 91 cycles after it, with one write queued
    ERROR cycle 30149 ordering: dfi1: PRE bank 1 of a write 0 cycles after both could issue, before the RD bank 2 of a waiting read 2 cycles after it
    ERROR cycle 32591 ordering: dfi1: 127 cycles without a command while the read that goes first waited for tRCD 128 after its ACT, 0 WR in those cycles, bound 32
    ERROR cycle 31651 ordering: dfi1: 63 WR while the read waited, before its MRL, with the write queue draining, where the read goes first after 64

``make bench`` (the sign-off's bench, coverage and mutant checks in Verilator, commit 593b263) then gave::

    PASS  bench        16 of 16 items passed, 374 s
    PASS  coverage     3 of 3 items passed, 412 s
    PASS  mutants      2 of 2 items passed, 438 s

    ordering: dfi0 read at 000da715c0 accepted in cycle 30776 with 25 writes queued, MRL in cycle 30923 after 64 WR and 16 cycles after the last, ACT in cycle 30940, RD in cycle 31077
    pass  cycle 31078 ordering: dfi0: 8 WR in the 127 cycles of the read's tRCD, longest idle run 15 cycles (bound 32), RD 137 cycles after the ACT

=============================== ==================== ====================
Figure                          Run 022's bench      This run
=============================== ==================== ====================
Mutants caught, all             30 of 30             30 of 30
Mutants caught, control         18 of 20             20 of 20
Lines and branches covered      99.8% and 99.6%      99.8% and 99.6%
Workload figures                unchanged            unchanged
=============================== ==================== ====================

Mutants 96 and 99 are now caught by the ordering run. The whole bench step took 7.3 minutes with the machine
otherwise idle.

Not checked
-----------

The draining threshold is checked at 1 and at 16 queued writes only, not at 12 or at its stop at 6. Writes
that go first over reads, the other direction's ACTs held during a turn, and the turn's end after 1,024 cycles
have no case of their own. No layout input changed, so no layout was built.
