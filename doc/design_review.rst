=======================
lpddr6_mc design review
=======================

The plan was checked against the requirements by working concrete cases
through it: area and pins against the floorplan, budgets across the
boundaries, the clock, reset and power plans, and the metadata protocol's own
hazards. Each finding below was shown with a failing case, and the plan
(*lpddr6_mc plan*) and the interface (*lpddr6_mc interface*) were changed
where a fix is given. R1 to R15 were found before any design work, F1 to F11
while the plan was written out, and F12 to F19 by the protocol models,
synthesis, the four-state reset simulation and the tests of the RTL. S1 to S5
come from a second reading of the plan after the first layout, and each was
then run as a test on the RTL. H1 to H3 come from a reading of the signed-off
databases as chip integration would read the hand-off, and H4 to H7 from the
study of release 1.0's hold repair in run 013. R16 to R18 come from a reading
of the spare cell plan for release 1.2 against the flow's scan and hold
scripts, and H8 from the layouts of run 015. R19 to R25 come from a reading
of the revision 1 plan (eager refresh and a REVISION register, made later in
metal alone on the spares) against the sign-off command's rules, the frozen
testbench and the flow's spare cell scripts, and F20 from a reading of the
refresh control while revision 1 was specified. R26 to R33 come from a
reading of the plan for the metal ECO of revision 1, with F20 added to it,
against the sign-off command's rules, the fit, the refresh control, the
locked testbench and the flow's ECO and spare scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An MRL of tag 50 goes to the bank's other shadow entry, but its data
       lands RL + 2 cycles later. An ACT issued before that loads the entry's
       old image (tag 7), so a partial write to a burst marked in tag 50 goes
       out masked and exposes old data, and PRE writes the stale marks back.
     - serious
     - A load-pending bit per bank, set by MRL and cleared when the data is
       in the shadow. ACT waits for it.
     - ``+test=zeroing`` (tag miss, then at once a partial write to a marked
       burst) with RL = 20, because the race needs RL + 2 > tMD and cannot
       occur at the defaults (RL 12, tMD 16). Both models, with ACT ignoring
       load-pending as a broken variant.
   * - R2
     - Only MWR set dirty. A page is zeroed (MWR, dirty), the bank leaves the
       tag (MRW, clean), the page is fully written (marks cleared in the DRAM
       register, dirty still clear), the bank leaves again without MRW, and
       a read reloads the old marks and returns zeros for written data.
     - serious
     - A write that clears a set mark also sets dirty.
     - ``+test=zeroing`` (that sequence), protocol model with only MWR
       setting dirty as a broken variant
   * - R3
     - An INCR at 0x3E0 is legal AXI, but its second beat falls in another
       subchannel, bank and column, and at 0x3_BFE0 in another tag. One
       queue entry cannot hold it, and the wrong burst is written.
     - serious
     - INCR only at 64-byte alignment, other INCR gets SLVERR. WRAP at
       A[5] = 1 is accepted with its bursts in swapped order.
     - ``+test=errors`` (INCR at 0x3E0, 0x3_BFE0 and 0xEFFF_FFE0, then reads of
       the neighbouring lines)
   * - R4
     - With row 41 of tag 10 open, a full write clears mark 71 in the
       open-row flops and the DRAM. A younger aperture read finds the tag
       loaded and returns the shadow image with bit 71 still set, and an
       operating system that reads, ORs and writes the aperture marks live
       data again.
     - serious
     - Every aperture request first precharges its bank, so the open row's
       marks are written back before the shadow is read or ORed.
     - ``+test=zeroing`` (full write to a marked burst, then an aperture read
       and write of its tag with the row open), protocol model with the
       precharge left out as a broken variant
   * - R5
     - A control zone of 90 x 65 um less its macros leaves 4,090 um2 for
       about 6,600 flops of queue and bank state (2,400 um2) and their logic,
       near 100%, while the write and read zones stand near 15%.
     - serious
     - Zones sized from area and pins. See F11 for the final widths.
     - placement run at the trial netlist (density map and the scheduler
       loop's worst paths in its run record)
   * - R6
     - ACT in cycle 0, WR in 18, ``rst_n`` low in 20 for 6 cycles. The reset
       clears the timers and the write-data pipeline, PREA goes out in 29
       against a tRAS of 38, and the WR's data phase is undriven, so field m
       takes garbage that MRW then commits, flipping up to 16 marks.
     - serious
     - After a controller reset every timer starts at 255 cycles, data
       phases already issued still go out, read data in that window is
       dropped, and PREA and MRW to all banks come first.
     - ``+test=reset_controller`` (writes and an MWR in flight, the device
       checks timing and undriven lanes)
   * - R7
     - A bank tracker behind a clock gate that opens only for commands to its
       bank is never clocked in reset, so valid and dirty start unknown and
       the first hit decision drives X onto ``dfi0_cmd``.
     - serious
     - Every clock gate is held open while its domain is in reset.
     - four-state reset simulation (no control output unknown after reset)
   * - R8
     - The ``clk`` side raises its acknowledge and ``rst_n`` falls 1 ns later.
       The old acknowledge still passes the synchronizer and ``reg_ack``
       rises with read data 0 while the controller is in reset. With a
       synchronous reset, ``axi_awready`` is still 1 at the first edge after
       ``rst_n`` falls, and a write is accepted and lost.
     - serious
     - Each reset is also synchronized into the other domain. ``reg_ack`` is
       held low and an acknowledge in flight discarded while either domain is
       in reset. The AXI ready outputs are gated by the synchronized reset
       (see S1).
     - ``+test=reset_controller`` and ``+test=reset_register`` (valid held
       across the reset, register accesses, an access in the first cycle
       after)
   * - R9
     - A WRAP at A[5] = 1 with bank 2k issued first makes its first R beat
       wait for bank 2k + 1 and leave 7 cycles after capture, against 5.
     - minor
     - The burst of the line's first beat is issued first.
     - ``+test=latency`` (includes a WRAP at A[5] = 1)
   * - R10
     - The 64x256 macro has no write mask, so a PRE write-back is a read and
       a write. ACT loads of both subchannels can fall in one cycle, and MRL
       data lands when RL says, not in its subchannel's phase. The shadow
       port was not free of conflicts.
     - minor
     - Each user reserves its port cycles when picked. MRL data is written
       first at c + RL + 2, ACT and aperture reads use the cycle between data
       slots, and a PRE's write-back waits in the open-row flops and is
       merged into the bank's next shadow read.
     - ``+test=workload`` (sustained writes over freshly zeroed memory, with
       the sustained rate beside the peak), pipeline model with two banks on
       one port
   * - R11
     - The short outline starts at 53.4%, and hold buffers on about 1,100
       macro inputs plus the clock tree add 5 to 24% of cell area, which reads
       over 56% if the limit is taken on the routed database. West pins in the
       top 3.9 um of the edge cannot keep their place.
     - minor
     - The 56% is held on the same measure as the 50% start, with the placed
       figure beside it. Macro hold is met by clock arrival and placement
       first. West pins stay below the short core. Positions count from the
       south-west corner.
     - floorplan check on both outlines (utilization, pin positions and order)
   * - R12
     - A flow constraint with ``scan_en`` = 1 stops every ICG's clock in the
       flow's timer, so shift hold behind gates is never repaired while
       sign-off times it. ``scan_out`` has no constraint in func.
     - minor
     - The flow leaves ``scan_en`` and ``scan_mode`` free, and only the
       sign-off modes set them. ``scan_out`` gets a written exception in func.
     - sign-off timing in both modes at both corners, scan shift simulation
   * - R13
     - One feed point per bump read 2.7% of drop at 1.6 W/mm2, and the
       macros alone give about 0.9 W/mm2 before any logic.
     - minor
     - Each bump site is modelled as several points on the straps under its
       pad.
     - sign-off IR analysis with the stated bump sites, in the power run
       record
   * - R14
     - "Long edges east and west" read literally gives an outline 65 um wide.
     - minor
     - Reworded as long edges running east to west (north and south).
     - floorplan check (aspect ratio and pin sides)
   * - R15
     - With the RD column held only in the payload macro, the pick must drive
       the macro's read address in the same cycle, or the read command takes
       8 cycles against 7.
     - minor
     - Command fields stay in flops, and the macro holds only what is needed
       after issue.
     - ``+test=latency`` (read command latency)
   * - F1
     - A read of line X is accepted in cycle 0 and a write of line X in
       cycle 1, while the write queue is draining. tWTR keeps RDs out for 16
       cycles after each WR, the younger WR to X issues first, and the read
       returns the new data.
     - serious
     - A write waits until every older read of the same line has issued its
       RD, with an age stamp compared across the two queues.
     - ``+test=ordering`` (read then write to one burst during a write
       stream)
   * - F2
     - A write queue entry freed when its WR issues in cycle c is taken by a
       new AW in cycle c + 1. Its first W beat is written into the buffer in
       cycle c + 3, before the old burst is read out in cycle c + WL - 2 = 4.
     - serious
     - An entry is freed only after both of its beats have been read out of
       the write buffer.
     - ``+test=workload`` (back-to-back writes with the write queue full)
   * - F3
     - ``rst_n`` falls 0.3 ns before an edge with ``axi_rvalid`` and
       ``axi_rready`` at 1. The valid register resets at that edge, but the
       master has already counted a beat in a cycle in which the slave is in
       reset. AXI requires valid low during reset.
     - minor
     - ``axi_bvalid`` and ``axi_rvalid`` are gated by ``rst_n`` like the ready
       outputs.
     - ``+test=reset_controller`` (``axi_rready`` and ``axi_bready`` held
       high across the reset)
   * - F4
     - With ``reg_ack`` gated by the ``rst_n`` pin, a controller reset during
       an acknowledge makes ``reg_ack`` fall at any time in the ``reg_clk``
       cycle, and the register master's flop can go metastable.
     - minor
     - None in the block. ``reg_ack`` can only fall early, which the
       handshake allows, and the integration notes ask for a register master
       that samples ``reg_ack`` through a synchronizer or is reset with
       ``rst_n``.
     - ``+test=reset_controller`` (register access across the reset)
   * - F5
     - tRFC is programmed to 400 for a larger device, and ``rst_n`` falls one
       cycle after a REFA. The registers return to their defaults, so the
       start-up PREA comes about 250 cycles later and breaks tRFC.
     - minor
     - None in the block. Every timer starts at 255 cycles after a controller
       reset, which covers the defaults. The interface requires the defaults
       to be safe for the attached DRAM and states that a tRFC above 255 is
       not covered across a reset.
     - ``+test=reset_controller`` (device checks the rules across the reset
       with the defaults)
   * - F6
     - "Cycle 0 is the first cycle after release" leaves the phase of data
       commands open by one cycle, depending on how the synchronizer is
       counted, so the device model and the RTL can disagree on every data
       command.
     - minor
     - The interface fixes cycle 0 as the cycle that begins at the second
       rising edge at which ``rst_n`` is sampled 1.
     - every run (the device checks the phase rule), ``+test=latency``
   * - F7
     - Random traffic in which every access changes the tag of a bank with
       changed marks needs four shadow cycles per access, so the shadow port
       allows one such access every four cycles, half of what tFAW allows.
     - minor
     - An MRL drops the bank's pending write-back, since the DRAM register
       holds those marks and MRW saves them, and the write-back is merged
       into the next shadow read. A tag change then needs two shadow cycles,
       and the port keeps up with tFAW.
     - ``+test=refresh_tags`` (tag misses with dirty registers in every bank,
       no deadlock), pipeline model
   * - F8
     - ``rst_n`` is held low for 50 us, or briefly while eight REFAs are
       owed. The DRAM gets no REFA during the reset and the start-up wait,
       goes past its refresh interval and can lose data.
     - minor
     - None in revision 0. Under traffic the block forces a refresh once
       four are owed, so a reset meets at most four. Revision 1 adds CTRL
       bit 1 REFRESH_EAGER: with it set, a subchannel refreshes as soon as
       one REFA is owed, so a reset meets at most one. The integration notes
       say when a controller reset alone keeps the DRAM's contents.
     - Revision 0: not testable at the block, stated in the integration
       notes. Revision 1: ``+test=reset_controller`` of the patched bench (a
       reset in mid-traffic with the bit set, owed count at the reset), run 017
   * - F9
     - The rule that timing registers change only while "the DRAM is idle"
       cannot be checked by software, because open rows are not visible.
     - minor
     - The interface defines idle by STATUS bits 1 to 3 and no outstanding
       AXI request, and new values apply to later commands.
     - ``+test=refresh_tags`` (programs tREFI while idle),
       ``+test=register_port``
   * - F10
     - The interface did not say what happens when ``dfi_init_complete``
       falls during traffic, so a PHY retraining would leave banks open and
       refreshes owed with no defined outcome.
     - minor
     - The interface requires the PHY to keep it at 1 except across a
       controller reset, and no command is issued while it is 0.
     - stated in the integration notes, no block test
   * - F11
     - With the zones of R5's fix (30, 65, 170 and 60 um), the control zone
       holds about 5,145 um2 of cells in 9,350 um2 of free area, 55%, and
       59% in the short outline, while the register zone stands at 19%.
     - minor
     - The zones are computed from the netlist. The write and read zones are
       as wide as their pin groups, the register zone takes its share of the
       area, and the control zone the rest (10.21, 70.04, 211.41 and
       60.59 um at the current netlist).
     - placement run at the trial netlist (density map), floorplan check
   * - F12
     - The first request for tag 10 on bank 4 after a read of tag 100 is an
       aperture read. Its MRL goes out, and the aperture read, which sends no
       DFI command and meets no DRAM timing, reads the shadow entry in the
       next cycle, long before the MRL data arrives, and returns the entry's
       old image.
     - serious
     - Aperture requests wait for load-pending as ACT does. An MRL waits for
       it too, so each bank has one load in flight.
     - ``+test=zeroing`` (counterexample C4 at the default registers), both
       models with aperture requests ignoring load-pending as broken variants
   * - F13
     - A full write clears mark 71 of row 41 in bank 4, the bank is
       precharged with the write-back pending, and the next ACT reopens
       row 41. The ACT merges the write-back into the image it writes back
       but loads its open-row marks from the raw read, so mark 71 is set
       again and a partial write to the burst zeroes its other bytes.
     - serious
     - An ACT takes its open-row marks from the merged image.
     - ``+test=zeroing`` (counterexample C5, with a refresh forcing the
       precharge), pipeline model with the raw read as a broken variant
   * - F14
     - With tRCD = 1 a RD or WR follows the ACT before the open-row marks
       have come from the shadow, and a partial write to a marked burst
       takes a stale mark.
     - minor
     - RD and WR wait for the open-row marks, which puts them at least
       5 cycles after an ACT whatever tRCD is. The interface states it.
     - ``+test=zeroing`` (counterexample C6 with tRCD = 1), pipeline model
       with tRCD = 1 as a broken variant
   * - F15
     - ``reg_rst_n`` rises. The register port's ``clk`` side, reset from the
       pin through its own synchronizer, leaves reset while the ``reg_clk``
       domain has not yet cleared its request flop, up to two ``reg_clk``
       edges later. The request synchronizer then carries an unknown level,
       and ``access_valid`` can pulse with an unknown address and data.
     - serious
     - A reset bridge. The ``clk`` side takes its reset from the ``reg_clk``
       domain's synchronized reset, so it leaves reset two ``clk`` edges after
       that domain.
     - four-state reset simulation over every reset order and ``reg_clk``
       phase, ``+test=reset_register``
   * - F16
     - A 32-bit counter incremented from events that come from across the
       block missed the ``clk`` period by 51 ps in synthesis.
     - minor
     - Events are registered near the counters, and each counter is split
       into 16-bit halves with a registered carry. A read pairs the halves of
       one cycle, so it stays exact, and counting is one cycle late, as the
       interface states.
     - synthesis timing (counter slack +430 ps), ``+test=register_port``
       (exact counter values)
   * - F17
     - Trial synthesis gave 85,257 cells at ``QUEUE_LINES`` = 32 against
       about 48,000 planned, and the final netlist has 8,461 um2 of cells
       against the 6,800 um2 that the outline was sized from. The planned
       core of 327.78 x 65.34 um would start at 58% instead of 50%, and the
       short outline over the limit of 56%.
     - serious
     - ``QUEUE_LINES`` is set to 24 and the scheduler reworked (61,233
       cells), and the outline is computed from the netlist's area by
       script. 48,000 cells would need an architecture change.
     - synthesis, floorplan check (starting utilization 50.0% main, 53.5%
       short)
   * - F18
     - ``rst_n`` is released 3 cycles after power-up. The write data delay
       line, which is not reset so that data phases survive a controller
       reset, still holds unknown values and drives ``dfiN_wrdata_en``
       unknown.
     - minor
     - The interface requires ``rst_n`` low for at least 20 cycles at
       power-up.
     - four-state reset simulation (no control output unknown after reset)
   * - F19
     - tREFI is written from 3,466 to 600 while the controller is idle. The
       running interval count first waits out the old interval, so the next
       REFA comes up to 3,466 cycles later instead of 600.
     - minor
     - The interval count restarts when the value of tREFI changes. REFAs
       already owed stay owed.
     - ``+test=refresh_tags`` (programs tREFI 600 while idle)
   * - S1
     - Writes are running and ``rst_n`` falls just before a ``clk`` edge. The
       synchronizer's asynchronous clear changes its output at any point in
       the cycle, and the reset reaches thousands of synchronous-reset flops
       across 330 um at different times. A queue entry's bank bits clear while
       its valid survives, and the DFI command register sends a WR to the
       wrong burst while the DRAM is live. Outputs gated by the raw pin change
       between edges. Timing has no arrival for the pin, and zero-delay
       simulation resets every flop at once, so both passed.
     - serious
     - Each reset pin enters two flops without a clear, in its own domain and
       in the other, so assertion and release are both synchronous and timed.
       The AXI ready and valid outputs and ``reg_ack`` are gated from the
       second flop. Minimum pulse: 32 ``clk`` and 3 ``reg_clk`` cycles.
     - every run (each output changes only just after an edge of its own
       clock), ``+test=reset_controller`` and ``+test=reset_register`` (pins
       falling and rising between edges in mid-traffic). Failed on the old
       RTL: ``axi_wready`` changed 0.337 ns after an edge.
   * - S2
     - WL 16, a WR uses write buffer slot 0 and reads it about 15 cycles
       later. ``rst_n`` is low for 4 cycles in between, the queue is empty
       after it, and a new write takes slot 0 and stores its beat before the
       old data phase reads it, so the DRAM stores new data at the old
       address.
     - serious
     - The minimum reset of 32 cycles outlasts the longest data phase, so no
       slot in use is handed out again. The test found a second fault on the
       way: the reset returned WL to its default while issued WRs were still
       in the delay line, and their beats never went out. The delay line's
       tap now holds through a reset.
     - ``+test=reset_controller`` (WL 16, a WR seen on the DFI, the shortest
       reset off the edges, a new write in the first cycle after, both lines
       read back). Failed on the old RTL with the data phase of four WRs
       missing.
   * - S3
     - After a refresh, tag misses on all banks send MRLs on both subchannels
       in alternate cycles. Each load fills the single shadow port, and the
       ACTs that follow reserve shadow reads, so a holding register is
       overwritten, or an ACT loses its read and a partial write uses stale
       marks.
     - serious, if built as the plan said
     - Already handled in the RTL: an MRL's shadow write cycle is reserved
       when it issues, beside the ACT and PRE reservations, and a command
       issues only into free cycles, so MRL data needs no holding register.
       An assertion in the shadow requires one user of the port a cycle. It
       holds from RL = 2, which the interface now states as a limit.
     - ``+test=refresh_tags`` (all 32 banks miss after a refresh, with reads
       and partial writes to marked bursts, 16 MRLs a subchannel with ACTs
       issued while loads are due); the assertion fired with two MRL checks
       removed
   * - S4
     - The subchannels' read latencies differ by one cycle, so their bursts
       complete in the same cycle and need the return buffer's one write port
       together. A device model with one latency hides it.
     - minor
     - The DFI contract states that the PHY returns both subchannels at the
       one RL, aligned.
     - every run (each burst starts RL after its RD or MRL, and the two
       subchannels never complete in one cycle); seen to fail with the device
       returning subchannel 1 a cycle late
   * - S5
     - The throughput figure counted AXI bytes in the best 1,024 cycles. The
       write and return buffers (2 KiB each) can fill and drain inside the
       window, so a DFI that moves 26.4 bytes a cycle could report 30.4.
     - minor
     - The figure counts the data bytes of AXI reads and writes on the DFI,
       without MRL and MWR data. The limit stays at 30.4.
     - ``+test=workload`` (FIGURE peak_bytes_per_cycle, 32.0 at the DFI, with
       the AXI figure beside it, also 32.0)
   * - H1
     - The short outline must lose 6% of the main die's height, 4.649 um of
       77.490 um, so its die may be at most 72.840 um tall. The outline
       script rounded 17.2 rows to 17 and removed 4.59 um (5.92%), leaving a
       die 72.900 um tall, so the cache slice to the north, placed against
       the new edge, would overlap the block by 60 nm. The floorplan check
       rounded the same way and passed.
     - serious
     - The short outline takes 18 rows (4.86 um, 6.27%) off the north edge,
       rounded up, and its die is 72.630 um tall. Starting utilization is
       53.55% against 56%. The floorplan check derives the removed share from
       the main die and fails below 6%.
     - floorplan check on both outlines in CI; it fails on the short DEF of
       run 010 (5.92% removed); run 011
   * - H2
     - The outline was derived from the cell area of whatever netlist the
       flow read, so a functional ECO or a derivative netlist would move the
       die, every pin, the macro band and the straps.
     - minor
     - The main die (367.956 x 77.490 um) and core (365.796 x 73.17 um) stand
       as numbers in the floorplan settings, and the short outline is derived
       from the main die. The floorplan stage prints the starting
       utilization that a netlist gives and stops above 50.5% (main) or 56%
       (short). The die area is bounded by a goal of the limits.
     - floorplan check (outline against the settings); sign-off goal
       die_area_um2; run 011, whose main outline is the same as run 010's
   * - H3
     - The scan shift simulation read the main outline's placed netlist and
       the SLVT share the placed DEF. The delivered netlists, after the clock
       tree, hold buffers on scan links and the ECO, and the short outline's
       chains, stitched from its own placement, were never simulated or
       measured.
     - minor
     - ``make signoff`` runs the scan shift through all 16 chains and the
       SLVT share on each outline's final netlist and DEF. The placed checks
       stay in CI. The trace now follows output buffers that the router put
       on ten ``scan_out`` ports.
     - ``make checks-final`` on both outlines in run 011; it fails on its bad
       input (the test enable of one clock gate tied low) on the final netlist
   * - H4
     - Release 1.0's main outline carried 5,767 hold buffers, 343 of them on
       342 macro inputs of which 1 failed without them. The hold repair also
       padded ends that met its margin: after the clock tree 1,126 scan-input
       and 260 macro-input ends that met 5 ps got delay cells, and at the
       global route 169 ends under the margin got 1,388 buffers.
     - minor
     - Hold is repaired only at ends under the margin, with RVT delay cells.
       The routed ECO takes the hold buffers off chains whose ends keep more
       than the margin and puts cells back only where the extraction needs
       them. The margin of 5 ps is derived in the plan.
     - ``make hold-classes``, which fails above 3,300 hold buffers, 1,200 on
       scan links or 20 on macro inputs, and fails on release 1.0's main
       database; run 013
   * - H5
     - The chains were stitched by location before the clock tree, so 6,565
       of 11,627 links joined flops on different leaves. Those links carried
       3,141 of the 3,143 hold buffers in front of scan inputs, because the
       launch and capture clocks of such a link take separate paths.
     - minor
     - Each chain is ordered again by clock net after the tree, which leaves
       2,000 links between leaves.
     - ``make checks-final``: scan shift through all 16 chains of each final
       netlist; run 013
   * - H6
     - The port budgets counted from the register nearest the mean clock
       arrival after the tree. By the routed layout that register sat 4 ps
       after the routed mean, so the flow saw every port input 4 ps better
       than sign-off, and with hold padded only where needed two port inputs
       missed hold at sign-off by up to 2 ps.
     - minor
     - The routed ECO reads the constraints again after each extraction, so
       the budgets count from the routed mean, as sign-off does.
     - sign-off timing of both levels in run 013
   * - H7
     - Each macro clock buffer took the nearest net in a latency window. When
       the window moved earlier, four return buffers hung long branches on
       one leaf, which then clocked them about 35 ps later than another leaf
       clocked the one macro that it fed. Their inputs kept under 5 ps of
       hold slack, and the repairs before routing padded them.
     - minor
     - The tap is chosen by a cost that counts the macros already on a net,
       and a macro left under 15 ps of hold slack tries its next four taps,
       each timed.
     - ``make hold-classes``, macro inputs; run 013
   * - R16
     - A spare scan flop with every input tied has its scan enable off the
       ``scan_en`` tree. Tied low, it loads its tied data input in shift and
       breaks its chain, so the scan shift fails. Tied either way, the
       floorplan check fails on a scan flop whose enable is off the tree. The
       plan's rule that a spare connects to nothing but ties, its clock and
       its scan neighbours also forbade the right connection.
     - serious
     - Only the data input is tied. The scan enable is on the ``scan_en``
       tree and the scan input and output are links of the chain of its
       leaf, with hold buffers allowed. The spares exist before the chains
       are stitched, and the connection bound names these pins.
     - ``make check-floorplan`` and the scan shift check on both final
       netlists, with every spare flop in a chain (``make spare-cells``,
       bound ``chains``); runs 015 and 016
   * - R17
     - A metal-only change that feeds a spare flop from a port input (0 ps
       minimum outside delay, 35 to 50 ps of hold delay needed) or from a
       gated leaf (a link between leaves) fails hold at the fast corner, and
       a frozen base layer allows no new delay cell. The planned mix had
       none.
     - serious
     - Every group holds two ``HB4xp67`` and one ``HB2xp67`` of the RVT kind
       that the hold repair uses, sized from run 013's figures.
     - The plan's derivation of the delay cells (section on spare cells);
       the spare cell table of each outline's hand-off views, with the delay
       cells in every group, and ``make spare-cells`` (bound ``mix``)
   * - R18
     - The chain order keeps a flop whose output reaches only the next scan
       input together with its follower, which is the rule for a
       synchronizer's first stage. Every spare flop matches it, which adds
       about one link between leaves for each spare.
     - minor
     - The rule leaves out the spare flops, which are ordered by their own
       clock leaf.
     - Chain order of the spare flops in runs 015 and 016
   * - H8
     - With the spare cells and port cells in place, the main outline's tree
       clocked return buffer 3 only 0.3 ps ahead of the registers. Each of
       its four tries took another return buffer under 15 ps, so the rule
       of H7 kept the first tap, and the repairs put 34 hold buffers on its
       inputs, over the bound of 20.
     - minor
     - Macros take their turns worst first, and a try is kept where it cuts
       the summed shortfall from 15 ps of hold slack without lowering the
       least slack over all macros. A macro that loses slack to a move gets
       a turn of its own.
     - ``make hold-classes``, macro inputs; run 015
   * - R19
     - The sign-off file that both levels include sets ``design``, and an
       included file cannot be overridden. A revision 1 level that includes
       it either fails to load or runs the bench, gate simulation and RTL
       comparison on revision 0's RTL, which fails on the CTRL and 0x0C read
       data and on both refresh decisions.
     - serious
     - ``design`` is set in each level's own file, and revision 1's level
       names the design file of the patched copy.
     - both levels of revision 0 signed off again after the move, and
       ``signoff run signoff/lpddr6_mc_rev1.toml --only
       lock,design,bench``, run 017
   * - R20
     - The ``register_port`` run writes CTRL 0xFFFF_FFFE and expects 0,
       writes all ones and expects 1, lists 0x0C as unmapped, and expects
       0x0C to read 0 after a write of all ones. Revision 1 reads 2, 3, 1 and
       1, so the run fails on the patched RTL, in gate simulation and in the
       mutant run. From the all-ones write on, the run goes on with eager
       refresh set.
     - serious
     - The bench patch changes exactly these four expectations, each with its
       reason in the patch's description, says that the run goes on with the
       bit set, and removes or changes no other check.
     - the patched bench passes on the patched RTL, and the patch's diff
       holds only the four changes besides added checks, run 017
   * - R21
     - The levels of revision 1 run a patched bench in the build folder,
       which no lock covers, so a patch written with the RTL could drop a
       check or raise the device model's postponement limit and still give
       SIGNOFF PASS.
     - serious
     - The bench patch is a file of its own, written from the changed
       interface apart from the RTL patch, landed before it, seen to fail on
       revision 0's RTL, and locked before the change is laid out.
     - the bench patch's failing lines on revision 0's RTL, run 017. The lock
       check of every later revision 1 run, once the patch is locked.
   * - R22
     - The bench already has the twelve runs that the sign-off allows and a
       40-second budget. A thirteenth run fails the design check, and an
       extra bench does not count at a release, so a mutant of the eager
       term would survive the release run.
     - serious
     - Every new scenario goes inside an existing run (registers in
       ``register_port``, reset cases in the reset runs, eager refresh under
       traffic in ``refresh_tags``), all within 40 seconds.
     - mutants and coverage of ``lpddr6_mc_rev1`` at the bars, run 017
   * - R23
     - Every spare gate, tie cell and tie net carries dont_touch in the final
       database, so the ECO's first cut of a spare's tie is refused. Lifting
       the flag block-wide leaves the unused spares open to later repairs,
       and the spare cell check reads the DEF, which does not show the flag.
     - minor
     - The ECO lifts dont_touch only on the cells and tie nets that it takes,
       sets it again on tie nets that still feed unused spares, and prints
       both lists.
     - the ECO's log lines in run 018
   * - R24
     - A register-port reset keeps every register, so a test that expects
       CTRL to read 1 at the first access after each reset is wrong after
       ``reg_rst_n`` with the bit set, or never shows that the bit survives
       it.
     - minor
     - After a controller reset CTRL reads 1, and after a register-port reset
       with the bit set it reads 3.
     - ``+test=reset_controller`` and ``+test=reset_register`` of the
       patched bench, run 017
   * - R25
     - The power grid has rails on M1 and M2 and straps on M5 to M7 besides
       the M8 and M9 mesh, so holding M8 and M9 frozen leaves a change to the
       rails or straps unseen while the record says that the grid is
       unchanged.
     - minor
     - The supply nets' special wiring of revision 1 is compared with
       revision 0's by a short check of the project's own, seen to fail once
       on a changed copy.
     - ``make eco-checks`` on both outlines (in ``make signoff``), run 018;
       ``make check-power-grid-bad`` shows it failing on a moved strap
   * - R26
     - A reference netlist synthesized anew is built differently all over
       the block, and ``rtl`` already leaves 7 compare points of the address
       lane's stage estimate to random runs, so ``equiv`` of the ECO'd
       netlist, which keeps revision 0's structure, can leave points
       undecided in logic the change never reaches.
     - serious
     - Prove ``equiv`` and ``rtl`` on revision 0's final netlist with the
       fit's change made, before any routing, and keep revision 0's
       structure in the reference only if that fails.
     - ``make eco-prove`` on both outlines, run 018: ``equiv`` proved every
       point against the reference synthesized anew, so the reference is
       the plain synthesis of the patched RTL
   * - R27
     - Sign-off's DRC checks a fifth of the windows by a draw that does not
       follow the change, so most of the ECO's new wire can pass unchecked.
     - serious
     - Run sign-off's DRC again with other draws until the windows that the
       changed nets cross are checked, as far as the report shows, and
       record the seeds and what stays unchecked. The router's count stays 0.
     - ``make eco-drc-windows`` over the default and seeded draws, run 018:
       every draw clean, but the draws reached only part of the crossed
       windows; run 018 lists the windows left unchecked
   * - R28
     - A manifest that holds the start by the SHA-256 of its GDS never
       matches, because the GDS writer stamps the write time.
     - serious
     - The manifest holds the final DEF and netlist; the GDS is held by the
       layer comparison of the masks.
     - ``make eco-start`` passing on the rebuilt layouts and stopping on a
       changed copy, run 018
   * - R29
     - F20 needs the REFRESH_EN writes to land inside one sequence, which a
       bench case at the default timing cannot reach through the register
       port, and the same window lets a REFA out after a completed clear,
       which the interface forbade in one sentence and allowed in another.
     - serious
     - The interface settles the rule. The bench reaches both cases through
       the register port with a longer tRP, clear alone and clear then set,
       under traffic and idle.
     - ``refresh_bench.patch`` failing on revision 0 and on the first three
       patches, passing on all six, run 018
   * - R30
     - The bench knows only when an access ends, up to about 45 cycles after
       its write takes effect, so a restart check that counts from the end of
       the access fails the correct RTL.
     - serious
     - A check that something may not happen before a write's effect counts
       from ``reg_req``, one that it must happen by a bound from the end of
       the access.
     - the six-patch bench passing every run, and the five-patch bench
       failing, run 018
   * - R31
     - CI runs ``--early`` on every level, and the new level
       ``lpddr6_mc_short_rev1`` fails it on the reference netlist for the
       same two scan-port exceptions as ``lpddr6_mc_rev1``.
     - minor
     - CI runs the early check of both revision 1 levels, and the new level
       has a tool row of its own in ``signoff/pending``.
     - CI log (``early-revision-1``)
   * - R32
     - Routing only the changed nets forbids the known remedy for a route
       that stops on a pin without access (rerouting other nets), and the
       router moves neighbouring wires and clock trunks unless they are held.
     - minor
     - Every other net's wiring is held as special wiring; nets that the
       router must route again are freed near its violations, listed and
       counted.
     - ECO log and ``nets_rerouted`` of ``[frozen]``, run 018
   * - R33
     - The spare check's reach counted used spares, and the fit gave no count
       of spares left per master, so a second change could find a group empty
       that the figures call full.
     - minor
     - Reach to unused spares only, and the spares left of each master in
       each group printed.
     - spare cell check output in run 018
   * - F20
     - A refresh sequence has begun with four REFAs owed. Software clears
       REFRESH_EN, which empties the owed count, and sets it again before the
       sequence's REFA goes out. The REFA then lowers the empty 4-bit count,
       which wraps to 15, and the subchannel refreshes 12 times back to back
       under traffic (15 when idle), 13 and 16 REFAs ahead of the schedule
       that restarts at the set, where the DRAM's rules allow eight. A clear
       alone in that window lets the REFA out after the clear has completed,
       which the device model reports. The window lasts up to 62 cycles at
       the default timing against about 45 for one register access, but
       with a longer tRP software reaches it at will.
     - serious
     - Fixed in revision 1: a REFA goes out only while one is owed, so none
       follows a completed clear and the count restarts at the set
       (interface, "Clearing REFRESH_EN"). Revision 0 keeps the fault, and
       the integration notes tell software to write REFRESH_EN only while
       the controller is idle.
     - ``refresh_model.patch`` tests; the ``refresh_bench.patch`` cases,
       failing on revision 0 and on revision 1's first three patches and
       passing on all six (run 018); revision 1's sign-off runs