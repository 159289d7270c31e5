Run 017: revision 1 at RTL
==========================

Revision 1 adds CTRL bit 1, REFRESH_EAGER, and a read-only REVISION register at 0x0C (interface document,
sections on eager refresh and revisions). This run landed its three patches in ``eco/revision_1/`` in order
(model, bench, RTL), signed off the patched copy's design, bench, coverage and mutants as the level
``lpddr6_mc_rev1``, showed the bench patch failing on revision 0's RTL, synthesized the copy as the ECO's
reference netlist, and estimated the change's fit to release 1.2's spare cells. No layout of release 1.2
changed, and both revision 0 levels were signed off again after the sign-off files were changed.

Sign-off files of revision 0
----------------------------

``design`` moved from the shared sign-off file into each level's own file (review row R19), so that the
revision 1 level names the patched copy's design file. Both revision 0 levels were then run whole on release
1.2's layouts, from commit 1d4175c's files::

    SIGNOFF PASS lpddr6_mc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpddr6_mc_short: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the 109 figures in each report, all but the simulator's wall time (``rtl_simulation_s``) equal those of run
016, and the record check passed 22 of 22 on each level. Between commit b3cccb2, whose rebuild gave release
1.2's DEFs and netlists byte for byte, and this run's last commit, nothing changed under ``rtl/``, ``tb/``,
``tests/``, ``constraints/``, ``flow/`` or ``scripts/``, in ``design.json``, or in the tools' stage rules;
``tools/tools.mk`` only gained the revision 1 rules at its end. No layout was rebuilt.

Patches
-------

``make revision-1`` copies ``design.json``, ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` into
``build/revision_1/source``, applies ``model.patch``, ``bench.patch`` and ``rtl.patch`` with ``patch -p1 -F0``
in that order, and writes ``build/revision_1/design.json`` with the copy's paths. ``REVISION_1_PATCHES`` takes
a shorter list, which is how the bench patch was run on revision 0's RTL.

The model patch gives the reference model the register file of both revisions, the refresh decision of each,
the owed count against the tREFI timeline and the interface's bounds as functions of the timing registers. Its
tests pass on the patched copy (``make revision-1-model``: 76 passed, the 32 of revision 0 unchanged among
them). Ten deliberate faults of the model (the eager rule left out, bit 1 writable on revision 0, a forced
refresh at five, a reset that keeps values and others) each failed at least one of them.

The bench patch adds its scenarios to the existing runs and adds no run. A monitor in the device model keeps
the owed count against the tREFI timeline beside the existing postponement count, whose limit of eight is
unchanged, and checks the interface's bounds in every cycle while both CTRL bits are 1.

==================== ====================================================================================
Run                  Added scenario
==================== ====================================================================================
``register_port``    REVISION reads 0x0000_0001 at reset, through byte address 0x0F, and after writes of all
                     ones and of zero
``refresh_tags``     eager refresh under sustained traffic (tREFI 600, tRFC 120); the bit with REFRESH_EN 0
                     (no REFA) and REFRESH_EN set again; with tREFI 1200, three REFAs owed under traffic, the
                     bit set during the forced refresh (drain rule), then cleared during a sequence, after
                     which REFAs are put off again
``reset_controller`` the bit set (tREFI 700), a controller reset in mid-traffic between a PREA and its REFA,
                     CTRL read in the first cycle after the reset, then the bit set again at the default tREFI
``reset_register``   the bit set (tREFI 700), a register-port reset in mid-traffic, CTRL read in the first
                     cycle after it, eager refresh checked across it
==================== ====================================================================================

Exactly four existing expectations change, all in ``register_port``, each with its reason in the patch's
description: CTRL written 0xFFFF_FFFE reads 0x0000_0002, CTRL written all ones reads 0x0000_0003 (and the run
goes on with eager refresh set), 0x0C leaves the list of unmapped addresses, and 0x0C after a write of all ones
reads 0x0000_0001. The patch removes 5 lines, and those are the four expectations.

The bench patch on revision 0's RTL
-----------------------------------

With ``REVISION_1_PATCHES="model bench"`` and ``--only lock,design,bench``, on the patch files of commit 1644ace,
four runs fail and the other eight pass::

    fail run/test=refresh_tags BENCH FAIL 42 errors
    fail run/test=reset_controller BENCH FAIL 19 errors
    fail run/test=reset_register BENCH FAIL 13 errors
    fail run/test=register_port BENCH FAIL 5 errors

    [register_port] ERROR cycle 1314 register port: REVISION (0c) reads 00000000, expected 00000001
    [register_port] ERROR cycle 2026 register port: REVISION through byte address 0F (0f) reads 00000000, expected 00000001
    [refresh_tags] ERROR cycle 19439 register port: CTRL with REFRESH_EAGER (04) reads 00000001, expected 00000003
    [refresh_tags] ERROR cycle 19626 dfi0: refresh: REFA due in cycle 19562 not out by cycle 19624 with REFRESH_EAGER set (tREFI 600, tRFC 120, bounds 62 after due and 182 apart)
    [reset_controller] ERROR cycle 10683 dfi0: refresh: REFA due in cycle 10619 not out by cycle 10681 with REFRESH_EAGER set (tREFI 700, tRFC 250, bounds 62 after due and 312 apart)
    [reset_register] ERROR cycle 9163 register port: CTRL with REFRESH_EAGER (04) reads 00000001, expected 00000003

Revision 1 at RTL
-----------------

``signoff run signoff/lpddr6_mc_rev1.toml --only lock,design,bench,coverage,mutants`` (``make
bench-revision-1``) on the patched copy, in CI on a clean clone of commit 41ef533::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 99.799 % (at least 90), 993 of 995; branches 99.54 % (at least 90), 433 of 435
    PASS  mutants      all: 30 of 30 caught (1 set aside); control: 20 of 20 caught

What is not covered is what revision 0 leaves too: the increment of the counters' high halves, which no run
carries into, and the ``scan_mode`` arm of ``reset_sync``. The default draw held no mutant of the new logic. Draws with seeds 2 to 6,
run to look at the new logic, caught each mutant of it that they held (the eager term of the decision twice,
the load decode of ``refresh_eager``, and ``refresh_eager`` stuck at 0), and none held a mutant of the REVISION
read. Four of those five draws fell under the overall bar of 26 of 30 on survivors in revision 0's logic (bank
timers, queues, clock gate test pins, counter high bits), which were left as they are; the bar is judged on the
default draw.

The twelve runs took 7.8 seconds together in CI's bench check (9.8 in a busier run), against about 5.3 for
release 1.2's bench and the budget of 40. The workload's figures are unchanged (peak 32.0 bytes a cycle, sustained 18.436).

=========================================== ===================== ==========================================
Eager refresh, patched RTL                  Bound (interface)     Measured
=========================================== ===================== ==========================================
REFA after falling due, tREFI 600           62 cycles             at most 50
REFA after falling due, default timing      62 cycles             at most 54
drain spacing, three owed at the write      182 cycles            at most 174
REFAs owed at a controller reset            1                     1 on each subchannel
CTRL after a controller reset               0x0000_0001           0x0000_0001 in the first cycle
CTRL after a register-port reset, bit set   0x0000_0003           0x0000_0003 in the first cycle
=========================================== ===================== ==========================================

Reference netlist and fit to the spares
---------------------------------------

``make revision-1-synth`` and ``make revision-1-fit``. The plan's section on revision 1 gives the tables.
Revision 1 synthesizes to 61,741 cells against revision 0's 62,616, with one register more
(``u_config_registers.refresh_eager``). The difference is synthesis of the flat block, not the patch's form: a
rename of one wire in revision 0's RTL gave the same netlist byte for byte, while the register and read half of
the change alone gave 61,996 cells and the eager term alone 62,254 (scratch copies of the patched RTL with the
other half taken out, synthesized by the same script; these two are not rebuilt by make). Within the cones of
the changed registers, the netlists differ exactly by the change on 8,192 random vectors.

The change takes 15 spare cells (1 ``SDFHx1``, 7 ``NAND2x1``, 3 ``NOR2x1``, 1 each of ``AND2x2``, ``AO22x1``,
``BUFx4`` and ``INVx1``) in 4 groups of the main outline (410.7 um of estimated wire) and 5 of the short one
(458.9 um). Timed with sign-off's extraction and the change made in a session of its own, the worst slack of
either outline does not move, the changed ends keep at least 129.0 ps of setup and 41.9 ps of hold, and the
eager term enters each subchannel's decision gate at the input that ``owed[3]`` drives, ahead of the pending
inputs. The refresh decision is not on the critical path of release 1.2: its state registers keep 186.2 ps
(main) and 125.1 ps (short).

Early sign-off of the reference netlist
---------------------------------------

``make early-revision-1`` runs ``signoff run --early`` on the reference netlist. It fails only the match of two
exceptions::

    OPEN  exceptions   2 of 3 items passed
            fail paths: 2 of 12 exceptions match no path in any mode: set_max_delay at constraints/lpddr6_mc.sdc:103,
            set_max_delay at constraints/lpddr6_mc.sdc:105
    SIGNOFF PARTIAL lpddr6_mc_rev1 (not signed off): 3 passed; open: exceptions; not applicable: placement

The two bound ``scan_in`` and ``scan_out`` in the ``func`` mode, and no path reaches them before the flow
inserts and stitches scan. Revision 0's synthesized netlist fails the same way, and its placed DEF, which CI
also runs early, passes. The early run's own description leaves exception matching out for unstitched chains,
so ``signoff/pending`` holds the item as a ``tool:`` row, and the early run of revision 0's placed DEF on the
same constraint file stands in for it. With that row in place, the main level's whole run gave SIGNOFF PASS
again (29 passed), so the row touches nothing of release 1.2's sign-off.

CI
--

CI on a clean clone of commit 41ef533 ran every step of release 1.2's CI and, beside them, ``make revision-1``,
``revision-1-model``, ``bench-revision-1`` (with mutants and coverage) and ``early-revision-1``. It gave 15
passed and 0 failed in 19 minutes 23 seconds on an otherwise idle machine, against about 13 minutes before.
A second CI run on commit 7f770fb, beside a whole sign-off run, gave 15 passed and 0 failed in about 21
minutes.
The revision 1 bench, with its mutants and coverage, is the longest step (1,155 s, the twelve runs 7.8 s of it),
and it runs beside revision 0's (879 s), so the mutants of the patched RTL run in CI::

    ci: bench passed in 879 s
    ci: bench-revision-1 passed in 1155 s
    ci: early-revision-1 passed in 1155 s
    15 passed, 0 failed

Not checked, and weaknesses
---------------------------

* No scenario sets the bit with exactly one REFA owed just before the next falls due, the case in which the
  interface's bounds start only after the drain. The monitor applies that rule but no run reaches it.
* The monitor's checks start over after every write of CTRL or TIMING3, also one that keeps both bits at 1,
  and it places a write's effect at ``reg_ack``, up to about 45 cycles after the access, until the next PREA
  pulls the count's origin earlier. It takes a PREA with a REFA owed as the start of a refresh sequence, which
  holds in these runs because after the start-up sequence only refresh sends PREA.
* Not run: a drain at a tREFI near the condition, a change of tREFI with the bit set, and the exact cycle in
  which a CTRL write takes effect.
* The default mutant draw holds no mutant of the new logic, and no draw held one of the REVISION read, which
  the register reads cover.
* Found by reading the RTL: when REFRESH_EN is cleared and set again within one refresh sequence, the
  sequence's REFA lowers an owed count that the clear emptied, the 4-bit count wraps to 15, and the
  subchannel then refreshes back to back, 12 times under traffic and 15 when idle. Revision 0 does the same, and no DRAM rule breaks.
  A scratch testbench of ``refresh_control`` alone (frozen RTL, inputs driven directly, not committed)
  showed it::

      cycle 830: in REFRESH with owed 4; clearing and setting REFRESH_EN
      cycle 834: owed 0 before the REFA
      cycle 839: owed 15 after the REFA

  No bench run reaches it, and it is left for a later revision.
* The fit made no ECO route, so routing room and DRC of the metal change are unknown. It timed the ``func``
  mode at the slow and fast corners only, with placement estimates for the changed wires, and checked the
  changed netlist's function by simulation, not by the equivalence checker. The router's timer reads release
  1.2's worst setup at 35.5 ps (main) and 32.0 ps (short) against sign-off's 35.8 and 41.4.
* The early run of the reference netlist leaves the two scan-port exceptions open as a ``tool:`` row.
