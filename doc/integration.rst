=======================
lpddr6_mc integration
=======================

The block ``lpddr6_mc`` is one channel slice of the LPDDR6 memory controller,
and the application processor carries four of them, one for each 24-bit
channel. Each slice sits between the system fabric to its north and the PHY of
its channel to its south. It is delivered as a hard block in two outlines from
one netlist. The behaviour at its ports is specified in *lpddr6_mc interface*
and its structure in *lpddr6_mc plan*.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - What you provide
   * - ``clk``
     - 888.9 MHz (1.125 ns), the clock of the fabric's AXI port and of the
       PHY's DFI, at the centre of the north edge
   * - ``reg_clk``
     - 100 MHz (10 ns), the register bus clock, asynchronous to ``clk``
   * - ``rst_n``
     - the fabric's AXI reset for this port, active low, at any time
       relative to ``clk``
   * - ``reg_rst_n``
     - the register bus reset, active low, at any time relative to
       ``reg_clk``
   * - ``dfi_init_complete``
     - from the PHY, 1 once the PHY and DRAM are initialized
   * - ``scan_en``, ``scan_mode``
     - 0 in functional use

Each reset pin passes through a two-flop synchronizer into every domain that
uses it, for assertion as well as release, so you may drive the pins at any
time and release them in either order. A domain enters reset two edges of its
clock after its pin falls and leaves it two edges after the pin rises. Hold
``rst_n`` low for at least 32 cycles of ``clk`` and 3 cycles of ``reg_clk``,
and ``reg_rst_n`` for at least 3 cycles of ``reg_clk``, at power-up and at
every later reset. At power-up, assert both with both clocks running, let the
PHY initialize the DRAM, and release them. The block issues no command
until ``dfi_init_complete`` is 1, and then runs its start-up sequence (PREA
and an MRW to every bank). The PHY must keep ``dfi_init_complete`` at 1 from
then on, except across a controller reset. Retraining that takes the channel
away from the controller is not supported.

The block's timing registers reset to values that suit the intended LPDDR6
device at 888.9 MHz. The start-up sequence after every controller reset runs
with these defaults, so a DRAM that needs longer times than the defaults
cannot be used with this block. Shorter times may be programmed through the
register port once STATUS shows the controller idle. WL must stay between 4
and 16 and RL at 2 or more, and a tRFC above 255 is not covered across a
controller reset.


Pins and outlines
=================

.. list-table::
   :header-rows: 1
   :widths: 12 36 12 40

   * - Edge
     - Interface
     - Pins
     - Placement
   * - north
     - AXI4 slave, ``clk``, ``rst_n``
     - 700
     - W pins at the west end, AW, AR and B and the clock in the middle, R at
       the east end
   * - south
     - DFI of subchannels 0 and 1, ``dfi_init_complete``
     - 657
     - write lanes at the west end, commands in the middle, read lanes at the
       east end
   * - west
     - register port, scan
     - 111
     - 20.65 to 41.77 um above the die's south edge
   * - east
     - none
     - 0
     -

Data pins of one path stand above each other. ``axi_wdata[j]`` and
``axi_wdata[j+128]`` stand above ``dfi0_wrdata[j]`` and ``dfi1_wrdata[j]``,
and ``axi_rdata`` above ``dfiN_rddata`` in the same order, so the fabric and
the PHY should order their own pins to match. Pins stand no closer than
0.192 um.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Outline
     - Die (um)
     - Core (um)
     - Use
   * - main
     - 367.956 x 77.490
     - 365.796 x 73.170
     - first database
   * - short
     - 367.956 x 72.900
     - 365.796 x 68.580
     - the system cache's next stepping, north edge 4.59 um lower

The sizes are computed from the netlist's area for 50% starting utilization,
as *lpddr6_mc plan*, section Outline, derives, and follow the netlist if it
changes. The short outline removes 17 whole rows, the nearest to 6% of the
die height. In it the south and west pins and every macro keep their
positions, and the north pins keep their order and x positions.


Timing at the ports
===================

Budgets are outside delays in the ``func`` mode, counted from the mean clock
arrival at the block's port registers, with a minimum of 0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Budget
     - What it means for you
   * - AXI, every input and output
     - 560 ps
     - the fabric's launch and wire to the pin, or pin to its capture, may
       take 560 ps of the 1.125 ns
   * - DFI, every input and output
     - 450 ps
     - the same for the PHY
   * - register port
     - 3.5 ns
     - of the 10 ns ``reg_clk`` period
   * - scan, shift mode
     - 3.5 ns
     - of the 10 ns shift clock

Every AXI and DFI port is registered at the pin inside the block. The block's
clock insertion delay is expected near 300 ps. Balance your clock to the
block's port registers with the latency given in the hand-off Liberty, not to
the ``clk`` pin. Drivers and loads are assumed as BUFx2_ASAP7_75t_R and 5 fF
on every port.

Every output changes only just after a rising edge of its own clock, also
across resets. The AXI ready and valid outputs fall at the edge at which the
``clk`` domain enters reset, and ``reg_ack`` at the edge of ``reg_clk`` at
which the register port sees either reset, so the register bus master can
sample ``reg_ack`` as an ordinary synchronous input.


The AXI port
============

The slice answers in acceptance order for all IDs, so several IDs on one
slice gain the fabric nothing. It holds at most 24 reads and 8 writes, of
which at most 4 may still wait for W beats, and it holds back with its ready
outputs at those limits. B comes 4 cycles after a write's last W beat at the
earliest, before the data reaches the DRAM. The limits and forms are given in
*lpddr6_mc interface*, section AXI transactions.


The DFI port
============

Both subchannels share one read latency, the RL register. The PHY must return
the read data of both at that latency, aligned to ``clk``, so that
``dfiN_rddata_valid`` of subchannel N rises exactly RL cycles after its RD or
MRL. If the PHY deskews its two halves by different amounts, it must even out
the difference itself. The block completes at most one read burst a cycle,
and the subchannels' command phases keep their bursts apart only when both
return at RL.


The metadata aperture
=====================

Each slice sees channel-local addresses. The top sixteenth of its 4 GiB, from
0xF000_0000, is its metadata aperture, and only the first 16 MiB of it hold
zero marks. Map each slice's aperture into the system address space where the
operating system can reach it uncached, and tell it how the fabric splits a
system address into channel and local address.

To zero a region, the operating system sets the mark bit of every 32-byte
burst in it. For a 4 KiB page at local address P, the 32 bursts at P, P + 32
and so on up to P + 992 cover every subchannel and bank once, and the page's
four columns lie in one row. The page's marks are therefore four bits in one
byte of each of 32 metadata bursts. The rules of the interface give the
positions. For example, the page at 0x0012_3000 is row 19, columns 24 to 27,
tag 4, and mark bits 216 to 219. The operating system writes 0x0F to the 32
bytes at 0xF000_101B, 0xF000_103B and so on in steps of 32 up to 0xF000_13FB,
which is 16 aperture line writes. It may write whole lines, because a 0 in the
aperture changes nothing.

The marks act below the CPU caches. As the McZero paper, section 3.3.2,
describes, the operating system must invalidate the region's cache lines
without write-back before it sets the marks, and again after, so that no
evicted or prefetched line undoes or hides the zeroing. An aperture write can
never clear a mark, and only a data write does. The marks in the DRAM are not
initialized at power-up, so memory that has never been written may read as
zeros or as old content, as with any uninitialized memory.


Resetting one domain alone
==========================

A controller reset (``rst_n`` alone) is meant for recovery, and it loses the
requests that the block holds. For the fabric this means:

* Every outstanding read and write of the slice is dropped without a
  response, and writes that already had an OKAY on B may not have reached the
  DRAM. Reset the fabric's AXI master for this port with the same ``rst_n``.
* The block can still accept requests at the first two edges of ``clk``
  after ``rst_n`` falls, and loses them with the others. The ready and valid
  outputs are low from the second of those edges until the ``clk`` domain
  leaves reset, two edges after ``rst_n`` rises. New requests are taken a few
  cycles after that and are served after the start-up sequence.
* The timing registers and counters return to their defaults.

For the PHY:

* Keep the PHY running and ``dfi_init_complete`` at 1. Commands can still go
  out in the first two cycles after ``rst_n`` falls. The block still sends
  the write data of commands it issued before the reset, and drops the read
  data of such commands.
* After the reset the block waits for the DRAM's timing rules, then sends
  PREA and an MRW to each of the 32 banks, so marks already in the DRAM are
  kept.
* The DRAM gets no refresh while ``rst_n`` is low and for up to 300 cycles
  after. Under traffic the block may already owe up to four refreshes, so a
  reset in mid-traffic can take the DRAM past its refresh interval. A
  controller reset keeps the DRAM's contents only when it is short (a few
  microseconds) and taken while the channel is idle.

A register-port reset (``reg_rst_n`` alone) touches only the register port.
Traffic, registers and counters go on. A register access that the master
keeps requesting across either reset is carried out once more after it. A
register write whose request was dropped during the reset may or may not
have taken effect, and the register bus master should repeat it.


Power
=====

The block draws about 40 mW in the estimate of the plan, 19.5 mW of it in the
macros. Its static IR drop is limited to 2.5% per rail from the bump sites
down, for one row of bumps along the middle of the block on its M9 stripes,
VDD and VSS alternating every 21.6 um, so each rail has a bump every 43.2 um.
The grid's top layers are an M8 and M9 mesh with a VDD and VSS pair every
21.6 um. Drop in the package, bumps and the chip's grid
above them comes on top, and is the chip's share. Signals use M1 to M7 only.


Scan
====

The block has 16 scan chains of mux-D flops, one clock domain a chain. Chains
0 to 14 are clocked by ``clk`` and chain 15 by ``reg_clk``. In shift mode
(``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 10 ns. Chains 0 to 14
hold 770 or 771 flops each and chain 15 holds 80, so a full load takes 771
shift cycles. ``scan_mode`` = 1 takes both resets straight from
their pins.


Hand-off views
==============

``make views OUTLINE=main`` writes the views of the main outline's final
layout into ``build/views/main``, and ``OUTLINE=short`` those of the short
outline into ``build/views/short``. The target builds the layout first where it
is missing or out of date, so it also works from a clean checkout. It fails
when any of these files is missing or empty:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``lpddr6_mc.gds``
     - the routed layout, with the standard cells' layouts merged
   * - ``lpddr6_mc.lef``
     - abstract with the die outline, signal pins on M4 (west edge) and M5
       (north and south edges), ``VDD`` and ``VSS`` pins on the M9 stripes,
       and obstructions over the whole block on M1 to M9
   * - ``lpddr6_mc_slow.lib``, ``lpddr6_mc_fast.lib``
     - timing models of the ``func`` mode at the slow (SS) and the fast (FF)
       corner
   * - ``lpddr6_mc.v``
     - the final netlist with scan, without fill, tap and decap cells
   * - ``lpddr6_mc.spef``
     - parasitics extracted from the routed layout
   * - ``lpddr6_mc_func.sdc``, ``lpddr6_mc_shift.sdc``
     - the block's constraints in the ``func`` and ``shift`` modes

The SRAM macros stand in the GDS as empty cells under their own names
(``fakeregfile_64x64``, ``fakeregfile_32x46`` and ``fakeram7_64x256``), and
the chip's GDS must supply their layouts. The kit's RC rules hold one
extraction model, so the one SPEF serves both corners.

Each timing model is written in a session that has only its own corner
loaded, because with both loaded the fast model takes the slow corner's
delays and hides hold misses at the top. The models give every port's setup
and hold against ``clk`` or ``reg_clk``, the clock-to-output delays, and the
insertion delay of each clock as ``min_clock_tree_path`` and
``max_clock_tree_path``. They are written without the drivers of the block's
constraints, so the input tables take your own drivers. Setup at a port can
be negative, because the port registers are clocked one insertion delay
after the clock pin.

The setup and hold arcs already include the block's on-chip variation derate
of 5%. The clock-to-output arcs do not, so apply the same derate to the
block's cell delays in your constraints (0.95 early, 1.05 late). The models
leave out the exceptions that pass through or end at a named point, such as
the bound from the resets to ``reg_ack``, and time those paths tighter than
the block's constraints do.

The SDC files give every port budget against the routed clock tree, with each
delay referenced to a port register's clock pin (``-reference_pin``), so they
need none of the project's scripts. The driver lines name the cell without a
library, so the files also read with the fast libraries alone. Use them to
time the block on its own with the netlist and the SPEF.

The SRAM macros have typical-only views, so the figures that rest on them
are estimates, and every path through a macro carries a 10% derate.
