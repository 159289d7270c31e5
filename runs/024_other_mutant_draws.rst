Run 024: mutant draws 2 and 3 on the mended RTL
===============================================

The sign-off's mutant check judges its default draw, which the bench catches in full since run 023. Two other
draws (``signoff run signoff/lpddr6_mc.toml --only mutants --seed N``) were run on the mended RTL with run
023's bench (commit 3852f8f). Draw 2 failed the bar for all modules and draw 3 met it with little to spare:

=============================== ==================== ====================
Draw                            All modules          Control logic
=============================== ==================== ====================
2, run 023's bench              22 of 30 (FAIL)      16 of 20
3, run 023's bench              26 of 30             17 of 20
2, the bench of 2c48045         27 of 30             18 of 20
3, this run's bench             29 of 30             18 of 20
default, this run's bench       30 of 30             20 of 20
=============================== ==================== ====================

Each survivor was traced to what it changes at the ports. Most showed a gap in the bench rather than a single
missing case. No case set tRTW above 64, tWTR above 200, tFAW above four tRRD, tRRD above 5 or RL above
tMD - 2. The subchannel timers therefore never counted from a load with their upper bits set, and an MRL's
read data never held back the bank's next ACT. The aperture rules per bank pair were checked in only a few
read queue entries. No controller reset began while a B, an R or a write's W beats were waiting, so in the
reset's first cycle, where only the gate on the synchronized reset holds them at 0, ``axi_bvalid``,
``axi_rvalid`` and ``axi_wready`` were never high.

Three bench patches close these gaps. ``tb/patches/zeroing_waits_and_timer_loads.patch`` adds timing cases to
the address map run with every bit of the tRTW and tWTR loads set, tFAW 255 with tRRD 2, tRRD 255, and RL 40
with tMD 3 and a tag miss in all 32 banks. It also adds two aperture sweeps to the zeroing run that place the
waiting read in all 24 read queue entries and all 16 bank pairs. ``tb/patches/reset_outputs_high.patch`` adds
a case to the reset_controller run that holds all five AXI outputs at 1 into a 32-cycle controller reset.
``tb/patches/writes_oldest_first_and_line_key_chains.patch`` adds two cases to the ordering run: chains of 26
reads to one line key (two rows that differ only in row bits 15 to 4), whose RDs must come in acceptance
order, with a waiting read in every read queue entry, and groups of 24 and 23 writes able in the same cycle
after one ACT with tRCD 80, whose WRs must follow acceptance order, with a group starting at every write queue
entry on both subchannels.
Each case first checks that it set up as intended. Some lines that the cases print on the mutants::

    dfi0: tRTW violated: WR bank 8 136 cycles after the earlier command, needs 200
    tFAW violated: ACT bank 5 222 cycles ..., needs 255
    tRRD violated: ACT bank 1 128 cycles ..., needs 255
    dfi0 bank 14: ACT 9 cycles after its MRL, before the MRL's second read beat (41 cycles with RL 40)
    dfi1: MRL bank 7 drops changes to the metadata register loaded from row 149 column 63, never written back by MRW
    R: data of beat 1 of the read at 0014b78980 accepted in cycle 39137
    reset_controller: axi_bvalid not 0 in cycle 0 of the controller reset, after 1 before it
    ordering: dfi1 pair 2 column 21 rows 4805 and 4821: RD 1 of the chain in cycle 36150 is bank 4 row 4805, expected bank 5 row 4805 for read 0
    ordering: round 0, 24 writes to dfi0 pair 0 row 4900: WR 0 of bank 0 in cycle 39517 is column 37, expected column 0 of write 0

``make bench`` on commit 2c48045 (sign-off's bench, coverage and default mutant draw in Verilator, beside the
two draws)::

    PASS  bench        16 of 16 items passed, 539 s
    PASS  coverage     3 of 3 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 664 s

Coverage stays at 99.8% of lines and 99.6% of branches, and the workload figures are unchanged. The address
map, zeroing and reset_controller runs gain about 10,000, 35,000 and 640 cycles, and the ordering run about
20,000 with the third patch. Draw 3 with all three patches (commit ae61ef0) catches 29 of 30 and 18 of 20, and
the default draw still 30 of 30 and 20 of 20. Hand-made neighbours of the two draw 3 mutants at other queue
entries and key bits (15 of them) each fail the ordering run on seed 1.

Survivors left
--------------

================== ================================================= =========================================
Draw and mutant    Change                                            Why no check
================== ================================================= =========================================
2, 5               write queue tag hit stuck at 0                    an extra MRL (and MRW) for a bank that
                                                                     already holds the tag; the interface
                                                                     does not forbid it
3, 92              bank 2 tag register never loads                   the same, and wrong marks only for a tag
                                                                     equal to the register's power-up value,
                                                                     which the interface does not define
2, 12              bank 0 tag register clocked on the falling edge   the lookup that reads it is overridden
                                                                     in that cycle, so nothing differs in a
                                                                     simulation without delays
2, 17 and 3, 23    reset synchronizer bypass inverted                acts only with ``scan_mode`` 1, whose
                                                                     behaviour with ``scan_en`` 0 the
                                                                     interface does not state
2, 95              MWR data beat register loads in every cycle of    its readers see the same values, so no
                   its window                                        output changes
2, 98              REFRESHES counter, high half bit 9                shows first after 65,536 REFAs, about
                                                                     262,000 cycles at the fastest refresh
                                                                     rate, 75% of the whole bench
3, 100             subchannel 1 takes a second read beat without     the interface allows no beat in that
                   its valid                                         cycle, so the condition never arises
================== ================================================= =========================================

A sentence in the interface saying that a request to a bank whose metadata register already holds its tag
issues no MRL would make mutants 2/5 and 3/92 checkable. Read data beats that arrive while no RD or MRL is
outstanding have no case of their own, and the device model has no hook to send them. No layout input
changed, so no layout was built.
