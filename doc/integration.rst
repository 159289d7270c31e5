=======================
lpddr6_mc integration
=======================

The block ``lpddr6_mc`` is one channel slice of the LPDDR6 memory controller,
and the application processor carries four of them, one for each 24-bit
channel. Each slice sits between the system fabric to its north and the PHY of
its channel to its south, with the register port and scan on its west edge. It
is delivered as a hard block in two outlines from one netlist, the main
outline and the short outline ``lpddr6_mc_short``, which is lower at the north
edge. The register map and the protocol at every port are specified in
*lpddr6_mc interface*, and the structure of the block in *lpddr6_mc plan*.

This document describes release 1.4, commit 77b1c9d, which is built from the
revision 1 RTL with its five port mends (see `Revisions`_). Its layouts were
built in run 021, in which both outlines passed the whole sign-off, and the
release run (run 022) rebuilt them from a clean clone of the release commit,
gave the same figures and passed the sign-off under its release bars. Each
table names the run that made it. The outline, pins, macros, blockages, straps
and bump sites did not change from release 1.0, so their tables still name
run 011.


Outline
=======

Both outlines have the same width, row grid and margins, and differ only in
the number of rows. Rows are 0.27 um high and sites 0.054 um wide. The core
stands 20 sites (1.08 um) inside the die at the east and west edges and 8 rows
(2.16 um) inside it at the north and south edges, so the core's south-west
corner is at (1.080, 2.160). All coordinates in this document are in um from
the die's south-west corner.

.. list-table:: Outlines, run 011
   :header-rows: 1
   :widths: 14 22 22 10 32

   * - Outline
     - Die (um)
     - Core (um)
     - Rows
     - Use
   * - main
     - 367.956 x 77.490
     - 365.796 x 73.170
     - 271
     - first database
   * - short
     - 367.956 x 72.630
     - 365.796 x 68.310
     - 253
     - the system cache's next stepping

The main outline is sized from the netlist's area for 50% starting
utilization, as *lpddr6_mc plan*, section Outline, derives. The short outline
removes 18 whole rows (4.86 um, 6.27% of the main die's height) at the north
edge. It keeps every south and west pin and every macro where they are, and
every north pin keeps its x position and its order. Only the north edge and
the north pins move, 4.86 um to the south.


Pins
====

Signal pins stand on the die edge, on M5 at the north and south edges
(0.024 x 0.240 um) and on M4 at the west edge (0.240 x 0.024 um). The east
edge has no pins. The pins of a group stand every 0.192 um, which is every
fourth track of either layer. A north or south slot that would touch an M5
supply strap is skipped, so the gap between two pins widens about once in
every 10.8 um. No two pins stand closer than 0.192 um.

.. list-table:: Pins by interface group, run 011
   :header-rows: 1
   :widths: 9 37 8 8 24 14

   * - Edge
     - Group
     - Layer
     - Pins
     - Position (um)
     - Pitch (um)
   * - north
     - W data, bits 0 to 63 and 128 to 191
     - M5
     - 128
     - x 11.868 to 36.972
     - 0.192
   * - north
     - W data, bits 64 to 127 and 192 to 255
     - M5
     - 128
     - x 38.892 to 63.756
     - 0.192
   * - north
     - W strobes, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``
     - M5
     - 35
     - x 65.964 to 72.828
     - 0.192
   * - north
     - AW and B
     - M5
     - 75
     - x 167.964 to 182.556
     - 0.192
   * - north
     - ``clk``, ``rst_n``
     - M5
     - 2
     - x 183.996 and 184.188
     - 0.192
   * - north
     - AR
     - M5
     - 63
     - x 184.380 to 196.860
     - 0.192
   * - north
     - ``axi_rid``, ``axi_rresp``, ``axi_rlast``, ``axi_rvalid``,
       ``axi_rready``
     - M5
     - 13
     - x 306.300 to 308.604
     - 0.192
   * - north
     - R data, bits 0 to 63 and 128 to 191
     - M5
     - 128
     - x 312.780 to 338.028
     - 0.192
   * - north
     - R data, bits 64 to 127 and 192 to 255
     - M5
     - 128
     - x 339.852 to 364.812
     - 0.192
   * - south
     - write data, bits 0 to 63 of both subchannels
     - M5
     - 128
     - x 11.868 to 36.972
     - 0.192
   * - south
     - write data, bits 64 to 127 of both subchannels
     - M5
     - 128
     - x 38.892 to 63.756
     - 0.192
   * - south
     - write masks, write metadata and its masks, ``dfiN_wrdata_en``
     - M5
     - 66
     - x 65.964 to 79.020
     - 0.192
   * - south
     - commands of both subchannels, ``dfi_init_complete``
     - M5
     - 61
     - x 177.564 to 189.324
     - 0.192
   * - south
     - read metadata, ``dfiN_rddata_valid``
     - M5
     - 18
     - x 306.300 to 309.564
     - 0.192
   * - south
     - read data, bits 0 to 63 of both subchannels
     - M5
     - 128
     - x 312.780 to 338.028
     - 0.192
   * - south
     - read data, bits 64 to 127 of both subchannels
     - M5
     - 128
     - x 339.852 to 364.812
     - 0.192
   * - west
     - register port
     - M4
     - 77
     - y 20.652 to 35.244
     - 0.192
   * - west
     - scan
     - M4
     - 34
     - y 35.436 to 41.772
     - 0.192

That is 700 pins on the north edge, 657 on the south edge and 111 on the west
edge. The positions hold for both outlines. The north pins stand on each
outline's own north edge (y 77.490 or 72.630), so their centres are at
y 77.370 in the main outline and y 72.510 in the short one.

Data pins of one path stand above each other. Each W data group alternates
``axi_wdata[j]`` and ``axi_wdata[j+128]`` from west to east, straight above
``dfi0_wrdata[j]`` and ``dfi1_wrdata[j]``, and the R data groups stand in the
same way over ``dfi0_rddata`` and ``dfi1_rddata``. ``axi_wstrb[b]`` and
``axi_wstrb[b+16]`` stand above ``dfi0_wrdata_mask[b]`` and
``dfi1_wrdata_mask[b]``. Order the fabric's and the PHY's own pins to match,
so that their wires run straight. From south to north the west edge carries
``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``,
``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_en``, ``scan_mode``,
``scan_in`` and ``scan_out``, each bus from bit 0 upwards.


Macros
======

The block holds 12 SRAM macros in a band across the core, at the same places
in both outlines. Each corner below is the lower-left corner of the placed
macro, with its orientation applied.

.. list-table:: SRAM macros, run 011
   :header-rows: 1
   :widths: 44 26 18 12

   * - Instance
     - Master
     - Lower-left corner
     - Orientation
   * - ``u_write_datapath.u_data_buffer_0.u_macro``
     - ``fakeregfile_64x64``
     - 12.906, 17.280
     - MY
   * - ``u_write_datapath.u_data_buffer_2.u_macro``
     - ``fakeregfile_64x64``
     - 29.430, 17.280
     - R0
   * - ``u_write_datapath.u_data_buffer_1.u_macro``
     - ``fakeregfile_64x64``
     - 39.960, 17.280
     - MY
   * - ``u_write_datapath.u_data_buffer_3.u_macro``
     - ``fakeregfile_64x64``
     - 56.484, 17.280
     - R0
   * - ``u_write_datapath.u_strobe_buffer.u_macro``
     - ``fakeregfile_64x64``
     - 67.014, 17.280
     - MY
   * - ``u_write_queue.u_payload.u_macro``
     - ``fakeregfile_32x46``
     - 81.864, 17.280
     - R0
   * - ``u_read_queue.u_payload.u_macro``
     - ``fakeregfile_32x46``
     - 258.282, 17.280
     - R0
   * - ``u_metadata_shadow.u_shadow_ram.u_macro``
     - ``fakeram7_64x256``
     - 266.544, 2.160
     - MY
   * - ``u_read_datapath.u_return_buffer_0.u_macro``
     - ``fakeregfile_64x64``
     - 313.848, 17.280
     - MY
   * - ``u_read_datapath.u_return_buffer_2.u_macro``
     - ``fakeregfile_64x64``
     - 330.372, 17.280
     - R0
   * - ``u_read_datapath.u_return_buffer_1.u_macro``
     - ``fakeregfile_64x64``
     - 340.902, 17.280
     - MY
   * - ``u_read_datapath.u_return_buffer_3.u_macro``
     - ``fakeregfile_64x64``
     - 357.426, 17.280
     - R0

The masters measure 8.36 x 28.0 um (``fakeregfile_64x64``), 6.08 x 16.8 um
(``fakeregfile_32x46``) and 33.25 x 46.8 um (``fakeram7_64x256``). Standard
cell rows stop 1.08 um from every macro edge, and each macro's own power grid
reaches 0.54 um beyond it. Six soft placement blockages keep global placement
out of the channels between facing macro pin edges, so that repair and hold
buffers find room there later. Each spans the band from y 17.280 to 45.280.

.. list-table:: Soft placement blockages, run 011
   :header-rows: 1
   :widths: 30 70

   * - x (um)
     - Channel
   * - 21.266 to 29.430
     - between write buffers 0 and 2
   * - 48.320 to 56.484
     - between write buffers 1 and 3
   * - 75.374 to 81.864
     - between the strobe buffer and the write queue payload
   * - 299.794 to 313.848
     - between the shadow and return buffer 0
   * - 322.208 to 330.372
     - between return buffers 0 and 2
   * - 349.262 to 357.426
     - between return buffers 1 and 3

These keep-outs lie inside the block. The abstract covers the whole outline
with obstructions on M1 to M9 and on the implant layers LVTN, LVTP, SLVTN and
SLVTP, so the chip routes around the block and reaches its pins from outside
the edge.


Power
=====

Supply straps
-------------

The block's grid runs from the M1 and M2 rails of the rows up to an M8 and M9
mesh. Over each macro the M5 to M7 straps are denser, and they connect the
macro's M4 supply bars to the mesh. Signals use M2 to M7, so M8 and M9 carry
only power.

.. list-table:: Supply straps, run 011
   :header-rows: 1
   :widths: 10 14 12 36 28

   * - Layer
     - Direction
     - Width (um)
     - VDD and VSS pair every
     - Over each macro
   * - M1, M2
     - east-west
     - 0.018
     - 0.54 um, one rail on every row edge, VSS on the core's south edge
     -
   * - M5
     - north-south
     - 0.12
     - 10.8 um, 0.072 um apart
     - a pair every 2.16 um
   * - M6
     - east-west
     - 0.288
     - 10.8 um, 0.096 um apart
     - a pair every 2.16 um
   * - M7
     - north-south
     - 0.544
     - 10.8 um, 0.544 um apart
     - a pair every 4.32 um
   * - M8
     - east-west
     - 1.6
     - 5.4 um, 1.1 um apart, VSS centred at y 3.16 + 5.4k and VDD at
       y 5.86 + 5.4k
     -
   * - M9
     - north-south
     - 1.6
     - 5.4 um, 1.1 um apart, VSS centred at x 2.08 + 5.4k and VDD at
       x 4.78 + 5.4k, for k from 0 to 67
     -

The M8 mesh has 13 VDD and 14 VSS stripes in the main outline, and 12 and 13
in the short one. The M9 stripes run over the core height and are the block's
``VDD`` and ``VSS`` pins in the abstract. Connect the chip's supply to them
from above. Their x positions are the same in both outlines.

Bump sites and IR drop
----------------------

The block's static IR analysis feeds the grid at one row of bump sites at half
the die's height, which is also the middle of the M9 stripes. The pads are 16
um wide at a pitch of 21.6 um, each centred between a VDD and a VSS stripe of
M9. The rails alternate from each end of the row inwards, so each rail has a
bump within one pitch of either end and the two middle sites, over the control
zone, are both VSS. Each pad is modelled as three points, at the row's y and 6
um north and south of it, on every M9 stripe of its net under the pad.

.. list-table:: Bump sites of the IR analysis, run 011
   :header-rows: 1
   :widths: 10 10 56 12 12

   * - Rail
     - Bumps
     - Centres, x (um)
     - Row y, main (um)
     - Row y, short (um)
   * - VDD
     - 8
     - 8.8, 52.0, 95.2, 138.4, 203.2, 246.4, 289.6, 332.8
     - 38.745
     - 36.315
   * - VSS
     - 9
     - 30.4, 73.6, 116.8, 160.0, 181.6, 224.8, 268.0, 311.2, 354.4
     - 38.745
     - 36.315

These are the ``[power]`` sources of each level's sign-off configuration. The
analysis is static, at the typical corner (0.7 V), with the activity of the
bench's workload run and ideal supplies at the bump points. Each macro draws
its Liberty clock energy plus the power that the specification's limits give
it, so the figures are on the safe side.

.. list-table:: Power on the workload at the typical corner, run 022
   :header-rows: 1
   :widths: 20 25 25 30

   * - Outline
     - Block
     - Macros
     - Mean current at 0.7 V
   * - main
     - 89.4 mW
     - 76.2 mW
     - 128 mA
   * - short
     - 89.5 mW
     - 76.2 mW
     - 128 mA

.. list-table:: Static IR drop from the bump sites down, run 022
   :header-rows: 1
   :widths: 12 9 16 33 30

   * - Outline
     - Rail
     - Block's drop
     - Worst place
     - Left for the chip
   * - main
     - VDD
     - 1.59% (11.1 mV)
     - write queue payload macro
     - 0.91% (6.4 mV)
   * - main
     - VSS
     - 1.66% (11.6 mV)
     - macro clock buffer between write buffers 1 and 3
     - 0.84% (5.9 mV)
   * - short
     - VDD
     - 1.78% (12.4 mV)
     - return buffer 3
     - 0.72% (5.1 mV)
   * - short
     - VSS
     - 1.50% (10.5 mV)
     - macro clock buffer between write buffers 1 and 3
     - 1.00% (7.0 mV)

The specification limits the static drop to 2.5% per rail, and that limit is
shared between the levels, because their drops add. The chip's own drop, from
its supply through the package and the bumps to these sites, comes on top of
the block's drop on the same rail, and the sum must stay within 2.5%. Your
share on each rail is therefore 2.5% less the block's figure, as the last
column gives. The block's figures hold only for a feed at these sites. If your
bumps stand elsewhere, the block must be analysed again with your sites.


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
     - 100 MHz (10 ns), the register bus clock, asynchronous to ``clk``, at
       the south end of the west pins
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

Clock insertion and skew
------------------------

Each clock is balanced to its own registers, and the port registers stand
beside their pins. The table gives the arrival of each clock at the register
clock pins, measured from the clock pin, in the clock arrival table of the
routed layout at its slow and fast corners. The mean is taken over all the
clock's registers. The spread is the latest port register less the earliest,
and the offset is the largest distance of a port register from the mean.

.. list-table:: Clock arrival at the registers, run 022 (ps)
   :header-rows: 1
   :widths: 11 12 10 13 24 13 17

   * - Outline
     - Clock
     - Corner
     - Mean, all registers
     - Port registers, earliest to latest
     - Spread
     - Offset from the mean
   * - main
     - ``clk``
     - slow
     - 249.8
     - 236.6 to 272.5
     - 35.9
     - 22.7
   * - main
     - ``clk``
     - fast
     - 157.0
     - 147.8 to 175.5
     - 27.7
     - 18.5
   * - main
     - ``reg_clk``
     - slow
     - 66.2
     - 65.5 to 66.6
     - 1.1
     - 0.7
   * - main
     - ``reg_clk``
     - fast
     - 39.0
     - 38.3 to 39.5
     - 1.2
     - 0.7
   * - short
     - ``clk``
     - slow
     - 259.1
     - 244.0 to 274.6
     - 30.6
     - 15.5
   * - short
     - ``clk``
     - fast
     - 158.2
     - 147.5 to 171.9
     - 24.4
     - 13.7
   * - short
     - ``reg_clk``
     - slow
     - 65.4
     - 64.9 to 65.9
     - 1.0
     - 0.5
   * - short
     - ``reg_clk``
     - fast
     - 38.3
     - 37.8 to 38.9
     - 1.1
     - 0.6

``clk`` has 11,689 registers, the 60 spare flops among them, of which 1,816
are port registers, and ``reg_clk`` has 82, of which 75 are port registers.
The clocks check of the sign-off command measures the same offset in its own
timing run and holds it to 56.25 ps (5% of the period). In run 022 it gave
22.5 ps at the slow corner and 18.5 ps at the fast corner in the main outline,
and 15.1 ps and 13.3 ps in the short one.

Balance your clock to the block's registers, not to the ``clk`` pin. The
hand-off Liberty gives the insertion delay of each clock as
``min_clock_tree_path`` and ``max_clock_tree_path``, as tables against the
slew at the clock pin.

Resets
------

Each reset pin passes through a two-flop synchronizer into every domain that
uses it, for assertion as well as release, so you may drive the pins at any
time and release them in either order. A domain enters reset two edges of its
clock after its pin falls and leaves it two edges after the pin rises. Hold
each pin low for at least the time in the table, at power-up and at every
later reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Minimum low time
   * - ``rst_n``
     - 32 cycles of ``clk`` and 3 cycles of ``reg_clk``
   * - ``reg_rst_n``
     - 3 cycles of ``reg_clk``

At power-up, assert both with both clocks running, let the PHY initialize the
DRAM, and release them. The block issues no command until
``dfi_init_complete`` is 1, and then runs its start-up sequence (PREA and an
MRW to every bank). The PHY must keep ``dfi_init_complete`` at 1 from then on,
except across a controller reset. Retraining that takes the channel away from
the controller is not supported.

The block's timing registers reset to values that suit the intended LPDDR6
device at 888.9 MHz. The start-up sequence after every controller reset runs
with these defaults, so a DRAM that needs longer times than the defaults
cannot be used with this block. Shorter times may be programmed through the
register port once STATUS shows the controller idle. WL must stay between 4
and 16 and RL at 2 or more, and a tRFC above 255 is not covered across a
controller reset.


Timing at the ports
===================

Budgets are outside delays in the ``func`` mode. They are counted from the
mean clock arrival at the clock's registers inside the block, with a minimum
outside delay of 0.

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

Every AXI and DFI port is registered at the pin inside the block. The block
was closed and signed off with these budgets as its outside delays, and with
BUFx2_ASAP7_75t_R drivers and 5 fF loads on every port.

The budgets themselves are not in the Liberty models. The models hold the
block's own side of each port path, measured from the clock pin with the
insertion delay inside the arcs: setup and hold at the inputs, and the
clock-to-output delay of the outputs. The pins without an arc are listed in
section Hand-off views. When your clock reaches your own flops at the block's
mean arrival, the models leave each of your paths at least its budget. Time
the chip with the models rather than with the budgets, so that a port with
more room than its budget gives it to you. Because the port registers are
clocked one insertion delay after the clock pin, the setup at an input can be
negative.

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


Scan
====

The block has 16 scan chains of mux-D flops, one clock domain a chain, which
hold all 11,709 flops of the block and the 62 spare flops.

.. list-table:: Scan chains of both outlines, run 022
   :header-rows: 1
   :widths: 24 16 20 40

   * - Chains
     - Clock
     - Flops in each
     - ``scan_out`` against ``scan_in``
   * - 1, 2, 4 to 6, 8 to 10 and 12 to 14
     - ``clk``
     - 779
     - inverted
   * - 0, 3, 7 and 11
     - ``clk``
     - 780
     - not inverted
   * - 15
     - ``reg_clk``
     - 82
     - not inverted

The block is timed in two modes, with ``scan_en`` and ``scan_mode`` held at
the values in the table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 14 30

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - ``func``
     - 1.125 ns
     - 10 ns
     - 0
     - 0
     - functional use, ``scan_in`` ignored
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1
     - loading and unloading the chains

A full load takes 780 shift cycles, or 7.80 us at 100 MHz. ``scan_en`` is
also the test enable of every clock gate. ``scan_mode`` = 1 bypasses the reset
synchronizers and takes both resets straight from their pins, so the tester
controls every reset. Other combinations, such as the capture cycles of a test
program, were not timed.

The chains are stitched by location after placement and ordered again by
clock leaf after the clock tree, so each outline has chains of its own, and
the order of the flops differs between the outlines. A chain keeps its flops
and its ports through the second ordering. In run 022 the scan shift check
simulated all 16 chains on each outline's final netlist, and both outlines
gave the lengths and polarities in the table. Take each chain's order from the
netlist of the outline you use.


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
* Revision 1 narrows this. If software sets CTRL bit 1 (REFRESH_EAGER)
  before it resets the controller alone, the block owes at most one refresh
  per subchannel at the reset, against up to four with the bit clear,
  provided tREFI meets the condition in the interface (it does at the
  defaults). That leaves three more refresh intervals of the DRAM's
  allowance for the time in reset and the start-up sequence. The reset
  clears the bit, and until software sets it again the block may put off up
  to four refreshes under traffic, so set it again at once after each
  controller reset. Read REVISION at 0x0C to tell the revisions apart:
  it reads 0 on revision 0, where the address is unmapped, and 1 on
  revision 1.

A register-port reset (``reg_rst_n`` alone) touches only the register port.
Traffic, registers and counters go on. A register access that the master
keeps requesting across either reset is carried out once more after it. A
register write whose request was dropped during the reset may or may not
have taken effect, and the register bus master should repeat it.


Revisions
=========

Release 1.2's layouts are revision 0 and release 1.4's are revision 1, which
differs from revision 0 in three behaviours that the interface's section
"Revisions" lists, CTRL bit 1 (REFRESH_EAGER), the REVISION register at 0x0C
and what a REFRESH_EN clear does to a refresh sequence, and in five faults at
the ports that revision 0 has and revision 1 does not (listed below).
Revision 1 is placed and routed anew, with the same outlines, pins, macros,
power grid and LEF as revision 0, so either revision drops into the same place
of the chip.

Software tells the revisions apart by reading REVISION at 0x0C. Revision 0
leaves the address unmapped and reads 0 there, and revision 1 reads 1. Read
it once after start-up and before writing CTRL bit 1, since revision 0
ignores that bit and reads it back as 0.

On revision 0, write REFRESH_EN only while the controller is idle, and leave
tRP at its default while you do (design review F20). A clear and a set of
REFRESH_EN that both take effect between a refresh decision and its REFA
wrap the owed count, and the subchannel then refreshes 12 times back to back
under traffic, 13 REFAs ahead of the schedule that restarts at the set (16
when idle), where the DRAM allows eight. A clear alone in that window lets
one REFA out after the clear has completed. The window is at most 62 cycles
at the default timing, against about 45 cycles for one register access, so
at the defaults it is rare under traffic and does not occur when idle. With
a longer tRP software can reach it at will. Revision 1 issues no REFA after a
completed clear and restarts the count at the set.

Revision 0 also has these faults, and software can avoid each of them:

* With an odd WL, write beats can carry another burst's masks or bytes, so
  marks are left set or cleared wrongly. Program an even WL.
* An MWR issued in the first two cycles of a controller reset sends a stale
  register image, which the start-up MRW then writes to the array. Reset the
  controller only while no aperture write is in flight.
* A lone write waits as long as reads to other banks keep coming, and a read
  can wait in the same way behind a write drain that new writes keep up. The
  write response comes before the write leaves its queue, so stop issuing
  reads until STATUS bit 2 (write queue empty) reads 1, and stop issuing
  writes until a waiting read has had its data.
* A tRFC or tREFI of 0 wraps to 65,536 cycles. Program at least 1.
* At a tREFI within about 50 cycles of the eager condition, a refresh can
  close a row that the block opened for a request before the request has used
  it, every interval, so the request never completes. Keep tREFI well above
  the condition.

Release 1.4's layouts have one more fault, which the RTL laid out in run 027
mends. Both read 1 at REVISION. With REFRESH_EAGER set, a REFA can go out later
than tPRE + tRP + 8 cycles after it falls due, because the refresh waits for a
row opened for a request whose RD or WR the other direction's commands still
hold back. The bench saw REFAs up to 133 cycles after due with tRTW 78 and
tREFI 421, and 65 at the default timing with tREFI 602, against 62. Each still
went out before the next REFA fell due. Software cannot avoid it under
traffic.

REFRESH_EAGER cost nothing measurable under the sustained workload when it
was measured. In run 018 the bench's workload run was repeated on the main
layout of revision 1 in metal, which lacked the five mends above, with CTRL
written to 3 right after start-up, in a scratch copy of the bench with that
one write added, and sign-off's power check read both runs' activity. The
measurement was not repeated on release 1.4's layouts:

.. list-table:: Sustained workload on run 018's metal revision 1, main
   outline, before the five mends
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Bit clear
     - Bit set
     - Change
   * - sustained bytes per cycle
     - 18.436
     - 18.821
     - +2.1%
   * - writes over zeroed memory, bytes per cycle
     - 24.745
     - 24.731
     - −0.1%
   * - cycles of the measured window
     - 30,494
     - 29,869
     - −2.0%
   * - power (mW)
     - 89.305
     - 89.32
     - +0.02%

With the bit set, each subchannel refreshes as soon as one REFA is owed.
With the bit clear and requests waiting, it forces one REFA each time four are
owed and takes no more until four are owed again, so under traffic it keeps
three REFAs owed and refreshes one sequence at a time, as with the bit set.
The workload is one sequence of streams, so other traffic can gain or lose
differently.

Spare cells
===========

Both outlines carry 30 groups of spare cells in their base layers, so that a
fix of a few gates and a register or two can be made in metal alone. The
plan (*lpddr6_mc plan*, section on spare cells) derives the mix, the delay
cells and the pitch.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 40 10 50

   * - Master
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - register, on an ungated leaf of ``clk`` and in a scan chain
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - inverter, select of the multiplexer, Q from the flop's QN
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - two-input logic
   * - ``AND2x2_ASAP7_75t_L``, ``XOR2x2_ASAP7_75t_L``
     - 1 each
     - enable, compare
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 2:1 multiplexer
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - driver of an ECO wire longer than about 20 um
   * - ``HB4xp67_ASAP7_75t_R``, ``HB2xp67_ASAP7_75t_R``
     - 2, 1
     - hold delay of a new path into a spare flop, about 38 and 22 ps each
       at the fast corner
   * - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each
     - hold the unused inputs, and give a fix either constant

The group nearest the register port's registers (group 00 in both outlines)
also holds two ``SDFHx1`` on ``reg_clk``. The groups stand on a grid of 10
columns and 3 rows, 36.6 um apart along the edges and 24.4 um (main) or
22.8 um (short) across, moved aside where a macro, a channel or the pin edges
are in the way. Every standard cell of either outline has a spare cell within
40 um, along x plus along y. The groups hold 512 cells and 61.1 um2, 0.58% of
the standard-cell area.

``lpddr6_mc_spare_cells.csv`` among the hand-off views lists every spare cell
of the outline with its master, group and place, and for each flop its clock
leaf net and its scan chain and position. In the databases, each spare gate
has its inputs on its group's tie net (``spare_NN_tie_low`` or
``spare_NN_tie_high``) and its output open, each tie net joins only its own
group's cells, and the gates, ties and tie nets are ``dont_touch``. A spare
flop has its data input on the group's ``tie_low`` net, its clock on a leaf
of the tree, its scan enable on the ``scan_en`` tree, and its scan input and
output on its chain.

To take a spare into use in a metal-only change:

* For a gate, clear the ``dont_touch`` of the gate and of its group's tie net,
  since the database refuses both changes otherwise, take the inputs that
  the fix uses off the tie net and put them on the logic's nets, and put its
  output on the loads that it will drive. Inputs that the fix leaves unused
  stay on their tie. Drive any wire longer than about 20 um through the
  group's ``BUFx4``, since a spare ``NAND2x1`` takes about 40 ps more on 80
  um at the slow corner.
* For a flop, clear the ``dont_touch`` of its group's ``tie_low`` net, take
  its data input off that net and put it on the
  new logic, and add its loads to the net of its ``QN``. Keep its clock, its
  scan enable and the scan link from ``QN`` to the next scan input, so the
  chain stays whole. ``SDFHx1`` has only an inverted output, so take Q
  through a spare inverter.
* Time the new paths at the fast corner. A path into a spare flop from an
  input port needs 35 to 50 ps of delay, and one from a flop on another
  leaf needs about one delay cell: put the group's ``HB4`` and ``HB2`` cells
  in series in front of the data input as needed.
* The scan content of the chain changes with the flop's new data input, so
  generate the test patterns again. The chain's order, length and polarity do
  not change.

Revision 1 was first made this way on 22 spare cells of each of release
1.2's outlines (run 018). Its scripts in ``eco/revision_1/``, which run at
commit 6fbf3a3, are the worked example: they find the nets by function, hold
every other net's wiring while the changed nets are routed, and check that
nothing else moved. ``make spare-cells`` with ``SPARE_USED`` set to the list
of used spares prints the spares left of each master in each group.


Hand-off views
==============

``make views OUTLINE=main`` writes the views of the main outline's final
layout into ``build/views/main``, and ``OUTLINE=short`` those of the short
outline into ``build/views/short``. The targets build the layout first where
it is missing or out of date, so they also work from a clean checkout. They
fail when any of these files is missing or empty, or when a view can't be read
back:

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
       and obstructions over the whole outline
   * - ``lpddr6_mc.odb``
     - the routed database of the final layout
   * - ``lpddr6_mc.def``
     - the routed layout in DEF, with pins, macros, blockages, the supply
       grid and every route
   * - ``lpddr6_mc_slow.lib``, ``lpddr6_mc_fast.lib``
     - timing models of the ``func`` mode at the slow (SS) and the fast (FF)
       corner
   * - ``lpddr6_mc.v``
     - the final netlist with scan, without fill, tap and decap cells
   * - ``lpddr6_mc.spef``
     - parasitics extracted from the routed layout
   * - ``lpddr6_mc_func.sdc``, ``lpddr6_mc_shift.sdc``
     - the block's constraints in the ``func`` and ``shift`` modes
   * - ``lpddr6_mc_spare_cells.csv``
     - the spare cells: instance, master, group and place, and the clock
       leaf, scan chain and chain position of each flop

Each timing model is written in a session that has only its own corner
loaded, because with both loaded the fast model takes the slow corner's
delays and hides hold misses at the top. The models give the setup and hold
of the inputs against ``clk`` or ``reg_clk``, the clock-to-output delays, and
the insertion delay of each clock. They are written without the drivers of the
block's constraints, so the input tables take your own drivers. The area of
each model is the area of the block's outline. It is set after the model is
written, because the timer would otherwise give the sum of the cell areas.

The installed OpenROAD (26Q2) can't read ``lpddr6_mc.odb`` and stops with
"incompatible database schema revision", because the router writes a newer
database version. Read the DEF in any other flow, together with the kit's LEF
files and those of the SRAM macros.

The standard cells of the final layout are LVT, apart from 2.6% SLVT cells in
the main outline (1,921 of 73,949) and 2.6% in the short one (1,893 of
74,017), and the RVT delay cells of the hold repair and of the spare groups
(1,857 and 1,561, of which 90 are spares in each). Tap and filler cells are
not counted.

The SDC files give every port budget against the routed clock tree, with each
delay referenced to the clock pin of a register at the mean arrival
(``-reference_pin``), so they need none of the project's scripts. The driver
lines name the cell without a library, so the files also read with the fast
libraries alone. Use them to time the block on its own with the netlist and
the SPEF.

Reading the views back
----------------------

``make views`` ends with the target ``views-read``, which reads the views
back as a chip flow would. The LEF is read with the kit's technology LEF in
the placer, which reports the macro's class and size, the signal pins by
edge, layer and direction, the supply pins and the obstructions. Each Liberty
file is read in a timer session of its own, which reports the cell's area,
its pins and arcs, and one arc from a port to a register (setup and hold of
``axi_awvalid`` against ``clk``) and one from a register to a port (``clk``
to ``axi_awready``). The session times these two arcs with the block placed
in a small top, with 20 ps edges at ``clk`` and ``axi_awvalid`` and a load of
5.76 fF on ``axi_awready``. The target fails when the LEF has no block macro
with an outline, a signal pin off the edges or no power or ground pin, and
when a Liberty file lacks the cell or one of the two arcs. The logs are
``read_lef.log``, ``read_slow.log`` and ``read_fast.log`` in the views folder.
To read views in another folder, run ``make views-read VIEWS_DIR=path``.

.. list-table:: Views read back, main outline, run 022
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Read back
   * - LEF macro
     - class BLOCK, 367.956 x 77.490 um
   * - LEF signal pins
     - 1,468: north 418 inputs and 282 outputs on M5, south 275 inputs and
       382 outputs on M5, west 62 inputs and 49 outputs on M4
   * - LEF supply pins
     - ``VDD`` (POWER) and ``VSS`` (GROUND), each 68 shapes on M9 inside the
       outline
   * - LEF obstructions
     - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP and M1 to M9, each over the whole
       outline
   * - Liberty area, both corners
     - 28,512.9 um2
   * - Liberty pins, both corners
     - 1,468: 755 inputs and 713 outputs, of which 20 have no arc
   * - Liberty arcs, both corners
     - 751 setup, 747 hold, 1,394 clock to output, and 2 each of minimum
       pulse width, minimum period, minimum and maximum clock tree path
   * - ``axi_awvalid``, slow
     - setup 120.44 ps, hold 119.80 ps
   * - ``clk`` to ``axi_awready``, slow
     - 480.67 ps early, 555.17 ps late
   * - ``axi_awvalid``, fast
     - setup 43.05 ps, hold 92.46 ps
   * - ``clk`` to ``axi_awready``, fast
     - 285.31 ps early, 335.93 ps late

.. list-table:: Views read back, short outline, run 022
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Read back
   * - LEF macro
     - class BLOCK, 367.956 x 72.630 um
   * - LEF signal pins
     - 1,468: north 418 inputs and 282 outputs on M5, south 275 inputs and
       382 outputs on M5, west 62 inputs and 49 outputs on M4
   * - LEF supply pins
     - ``VDD`` (POWER) and ``VSS`` (GROUND), each 68 shapes on M9 inside the
       outline
   * - LEF obstructions
     - LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP and M1 to M9, each over the whole
       outline
   * - Liberty area, both corners
     - 26,724.6 um2
   * - Liberty pins, both corners
     - 1,468: 755 inputs and 713 outputs, of which 20 have no arc
   * - Liberty arcs, both corners
     - 751 setup, 747 hold, 1,394 clock to output, and 2 each of minimum
       pulse width, minimum period, minimum and maximum clock tree path
   * - ``axi_awvalid``, slow
     - setup 128.83 ps, hold 152.55 ps
   * - ``clk`` to ``axi_awready``, slow
     - 474.33 ps early, 533.60 ps late
   * - ``axi_awvalid``, fast
     - setup 60.77 ps, hold 111.16 ps
   * - ``clk`` to ``axi_awready``, fast
     - 283.46 ps early, 317.81 ps late

The 20 pins without an arc are the same in both outlines and both models.

.. list-table:: Pins without a timing arc
   :header-rows: 1
   :widths: 34 66

   * - Pins
     - Reason
   * - ``scan_en``, ``scan_mode``
     - held at 0 by case analysis in the ``func`` mode
   * - ``dfi0_wrmeta[7:0]``, ``dfi1_wrmeta[7:0]``
     - tied to 0 in the netlist, because a data write sends its metadata bits
       as zeros and ``dfiN_wrmeta_mask`` selects the one mark bit that they
       clear
       (*lpddr6_mc interface*, section DFI commands)
   * - ``reg_addr[1:0]``
     - not read, because the registers are 32 bits wide at multiples of 4
       (*lpddr6_mc interface*, section Register port)

Limits of the views
-------------------

The SRAM macros have typical views only, so every figure through a macro is
an estimate. This holds for the timing of every path that starts or ends at a
macro, which carries a 10% derate in the block's constraints, for the power of
the macros, and for the IR drop, which peaks at or beside the macros.

The setup and hold arcs of the models already include the block's on-chip
variation derate of 5%. The clock-to-output arcs do not, so apply the same
derate to the block's cell delays in your constraints (0.95 early, 1.05 late).
The models leave out the exceptions that pass through or end at a named point,
such as the bound from the resets to ``reg_ack``, and time those paths tighter
than the block's constraints do. They cover only the ``func`` mode.

The SRAM macros stand in the GDS as empty cells under their own names
(``fakeregfile_64x64``, ``fakeregfile_32x46`` and ``fakeram7_64x256``), and
the chip's GDS must supply their layouts. The kit's RC rules hold one
extraction model, so the one SPEF serves both corners. That SPEF is the flow's
extraction. Sign-off's own extraction of the same DEF reads most hold ends
within 2 ps of it, but some ends behind the clock gate ``u_return_gate`` up to
10.7 ps worse, as measured on release 1.2's layout in run 015 and not repeated
on release 1.4's, and the block's last hold repair used sign-off's parasitics.
Time hold across the boundary on your own extraction of the block's DEF, or
allow that much at those registers.

The kit has no LVS deck, so the sign-off traced the GDS's metal and vias to
the cells' pins, with the SRAMs as black boxes with their LEF pins. Its DRC
deck ran on 60 of each die's 296 windows in run 022. Check the merged chip GDS
with your own decks.
