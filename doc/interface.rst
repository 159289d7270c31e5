=====================
lpddr6_mc interface
=====================

The block ``lpddr6_mc`` is one channel slice of an LPDDR6 memory controller.
It takes 64-byte reads and writes from the system fabric on an AXI4 slave port
and drives one 24-bit LPDDR6 channel, made of two 12-bit subchannels (0 and 1),
through a DFI-style port to the PHY. The PHY, link protection and DBI are
outside the block. Zeroing is lazy, as in the McZero paper, section 3. Every
32-byte burst in the DRAM owns one zero-mark bit in the LPDDR6 metadata, a read
of a marked burst returns zeros, and the operating system sets marks by writing
a metadata aperture at the top of the address space.

The controller clock ``clk`` runs at 888.9 MHz (1.125 ns). The register port
runs on its own clock ``reg_clk`` at 100 MHz, asynchronous to ``clk``. This
document gives what you see at the ports and registers, and it is the reference
for the testbench.


Clocks and cycles
=================

Every AXI and DFI port is synchronous to the rising edge of ``clk``, and every
register-port signal to the rising edge of ``reg_clk``. A signal is *in cycle
c* when it is sampled at the rising edge that ends cycle c. A handshake takes
place in the cycle at whose closing edge valid and ready are both 1.

Cycles of ``clk`` are numbered from each controller reset. Cycle 0 is the
cycle that begins at the second rising edge of ``clk`` at which ``rst_n`` is
sampled 1, which is the first cycle in which the reset synchronizer no longer
holds the logic in reset. Every time in this document is in cycles of ``clk``
unless it names ``reg_clk``.

Bits are numbered from 0 at the least significant end. Byte b of a 32-byte
burst is bits 8b+7 to 8b of its 256 bits.


Ports
=====

The budget of a port is the part of the clock period used outside the block.
An input with a budget of 560 ps arrives up to 560 ps after the rising edge,
and an output with a budget of 560 ps must be valid 560 ps before the next
rising edge. Budgets are counted from the mean clock arrival over all
registers of the port's clock, and the port registers stand within 30 ps of
that mean. The minimum outside delay is 0 for all ports.

AXI4 slave, north edge
----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``axi_awid``
     - in
     - 8
     - clk
     - 560 ps
     - write ID, returned on ``axi_bid``
   * - ``axi_awaddr``
     - in
     - 40
     - clk
     - 560 ps
     - byte address of the first beat
   * - ``axi_awlen``
     - in
     - 8
     - clk
     - 560 ps
     - beats minus one
   * - ``axi_awsize``
     - in
     - 3
     - clk
     - 560 ps
     - bytes per beat as a power of two
   * - ``axi_awburst``
     - in
     - 2
     - clk
     - 560 ps
     - burst type (1 INCR, 2 WRAP)
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - clk
     - 560 ps
     - write address handshake
   * - ``axi_wdata``
     - in
     - 256
     - clk
     - 560 ps
     - write data, one 32-byte beat
   * - ``axi_wstrb``
     - in
     - 32
     - clk
     - 560 ps
     - byte strobes, bit b for byte b of the beat
   * - ``axi_wlast``
     - in
     - 1
     - clk
     - 560 ps
     - last beat of the write
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - clk
     - 560 ps
     - write data handshake
   * - ``axi_bid``
     - out
     - 8
     - clk
     - 560 ps
     - ID of the write answered
   * - ``axi_bresp``
     - out
     - 2
     - clk
     - 560 ps
     - write response
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - clk
     - 560 ps
     - write response handshake
   * - ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - in
     - 8, 40, 8, 3, 2
     - clk
     - 560 ps
     - read address, as for writes
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - clk
     - 560 ps
     - read address handshake
   * - ``axi_rid``
     - out
     - 8
     - clk
     - 560 ps
     - ID of the read answered
   * - ``axi_rdata``
     - out
     - 256
     - clk
     - 560 ps
     - read data, one 32-byte beat
   * - ``axi_rresp``
     - out
     - 2
     - clk
     - 560 ps
     - read response, the same on every beat of a request
   * - ``axi_rlast``
     - out
     - 1
     - clk
     - 560 ps
     - last beat of the read
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - clk
     - 560 ps
     - read data handshake
   * - ``clk``
     - in
     - 1
     -
     -
     - controller clock, 1.125 ns, enters at the centre of the north edge
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - controller reset, active low

The port has no lock, cache, protection, QoS or user signals. An exclusive
access from the fabric is handled as a normal access and never gets EXOKAY.

DFI, south edge
---------------

N is the subchannel, 0 or 1. Every port has a budget of 450 ps in the
``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``dfiN_cmd``
     - out
     - 4
     - command code, see `DFI commands`_
   * - ``dfiN_bank``
     - out
     - 4
     - bank
   * - ``dfiN_row``
     - out
     - 16
     - row
   * - ``dfiN_col``
     - out
     - 6
     - column
   * - ``dfiN_wrdata``
     - out
     - 128
     - write data, half a burst a cycle
   * - ``dfiN_wrdata_mask``
     - out
     - 16
     - bit b = 1 leaves byte b of the beat unwritten
   * - ``dfiN_wrmeta``
     - out
     - 8
     - metadata bits sent with a write beat
   * - ``dfiN_wrmeta_mask``
     - out
     - 8
     - bit = 1 leaves that metadata bit unwritten
   * - ``dfiN_wrdata_en``
     - out
     - 1
     - write beat valid
   * - ``dfiN_rddata``
     - in
     - 128
     - read data, half a burst a cycle
   * - ``dfiN_rdmeta``
     - in
     - 8
     - metadata bits returned with a read beat
   * - ``dfiN_rddata_valid``
     - in
     - 1
     - read beat valid
   * - ``dfi_init_complete``
     - in
     - 1
     - the PHY and DRAM are ready for commands

Register port and scan, west edge
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register-port clock, 10 ns
   * - ``reg_rst_n``
     - in
     - 1
     - async
     -
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - 3.5 ns
     - access request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 3.5 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - 3.5 ns
     - byte address, bits 1 and 0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - 3.5 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - 3.5 ns
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - 3.5 ns
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - static in func
     - 3.5 ns in shift
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - chain's clock
     - 3.5 ns in shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain's clock
     - 3.5 ns in shift
     - scan chain outputs

In functional use ``scan_en`` and ``scan_mode`` must be 0 and ``scan_in`` is
ignored. Chains 0 to 14 hold ``clk`` registers and chain 15 holds ``reg_clk``
registers. In shift mode both clocks run at 10 ns.


AXI transactions
================

Accepted forms
--------------

Every request must be one 64-byte line, sent as two 32-byte beats
(``len`` = 1, ``size`` = 5). Two burst types are accepted:

* INCR at a 64-byte-aligned address (bits 5 to 0 zero).
* WRAP at a 32-byte-aligned address (bits 4 to 0 zero).

The same forms apply to the data region and to the aperture. The first beat
carries the 32-byte burst that the address names. A WRAP at an
address with bit 5 set therefore carries bytes 32 to 63 of the line first and
bytes 0 to 31 second, on both the W and the R channel.

Error responses
---------------

The checks are made in this order, and the first that fails gives the
response.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Request
     - Response
     - Code
   * - address bits 39 to 32 not all zero
     - DECERR
     - 2'b11
   * - ``len`` other than 1, ``size`` other than 5, burst FIXED or reserved,
       INCR with address bit 5 set, address bits 4 to 0 not zero
     - SLVERR
     - 2'b10
   * - aperture address at or above 0xF100_0000
     - SLVERR
     - 2'b10
   * - any other request
     - OKAY
     - 2'b00

Because DECERR is checked first, a request with address bits 39 to 32 set
gets DECERR even when its form is also illegal.

A write that gets an error changes nothing. Its W beats are accepted and
dropped up to the beat with ``axi_wlast``, and B carries the error. The master
must set ``axi_wlast`` on beat ``axi_awlen`` + 1, as AXI4 requires. A good
write ends with its second beat whatever ``axi_wlast`` says. A read that gets
an error returns ``axi_arlen`` + 1 beats of zero data, each with the error
response and the last with ``axi_rlast``. Error requests keep their place in
the R and B order.

Channel rules
-------------

* R beats are returned in the order in which the reads were accepted, and B
  responses in the order in which the AWs were accepted, whatever their IDs.
  Every R beat of a request carries ``axi_rid`` equal to its ``axi_arid``.
* W beats are accepted only for a write whose AW has been accepted, from the
  cycle after its AW handshake. A W beat offered before its AW waits with
  ``axi_wready`` low.
* Each good AW is given a write queue entry, in AW order, before its W beats
  are accepted. The W beats of a write that has no entry yet wait with
  ``axi_wready`` low. The first W beat of a lone write is accepted 3 cycles
  after its AW handshake at the earliest.
* ``axi_bvalid`` rises 4 cycles after the handshake of the write's last W
  beat, for good and error writes alike, unless older responses are still
  waiting. If they are, it rises 2 cycles after the previous B handshake, so
  it always rises in the later of the two cycles. B is therefore sent before
  the write reaches the DRAM. At most one B is sent every two cycles.
* IDs are not limited. The block holds back with its ready outputs at the
  limits below.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Held in the block
     - At most
     - From and to
   * - reads
     - ``QUEUE_LINES`` (24)
     - AR handshake to the handshake of the last R beat
   * - writes
     - 8
     - AW handshake to B handshake
   * - writes waiting for W beats
     - 4
     - AW handshake to the handshake of the last W beat
   * - good writes in the write queue
     - ``QUEUE_LINES`` (24)
     - from the entry given after the AW handshake until both bursts have
       been sent on the DFI


Address map
===========

The fabric sends channel-local addresses. Address bits 39 to 32 must be zero.
The slice holds 4 GiB of DRAM, made of 2 subchannels of 16 banks, each bank
with 65,536 rows of 64 columns of 32 bytes. Columns 60 to 63 of every row hold
metadata, so the lower 15/16 of the space (3.75 GiB) is data and the top
1/16 is the metadata aperture.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Region
     - Local address
     - Decode
   * - data
     - 0x0000_0000 to 0xEFFF_FFFF
     - byte A[4:0], bank A[8:5], subchannel A[9]. With L = A[31:10],
       row = L / 60 and column = L mod 60.
   * - aperture
     - 0xF000_0000 to 0xF0FF_FFFF
     - With O = A - 0xF000_0000, byte O[4:0], bank O[8:5], subchannel O[9],
       column = 60 + O[11:10], row = O[27:12].
   * - aperture, unused
     - 0xF100_0000 to 0xFFFF_FFFF
     - SLVERR

A 64-byte line is two bursts with the same subchannel, row and column, in
banks 2k (A[5] = 0) and 2k + 1 (A[5] = 1). Consecutive columns of a bank are
1 KiB apart in the address space, and column 59 of a row is followed by
column 0 of the next row.

Zero marks
----------

Data row i belongs to the metadata tag T = i >> 2, a 14-bit number. The marks
of tag T for one subchannel and bank are one 256-bit metadata burst, stored at
row T >> 2, column 60 + (T & 3) of that subchannel and bank, and seen at the
aperture offset with O[23:10] = T, O[9] = subchannel and O[8:5] = bank. The
data burst at row i, column j owns bit

   k = ((i & 3) << 6) | j

of that metadata burst, which is bit z = k & 15 of the 16-bit field
m = k >> 4, and bit k & 7 of aperture byte k >> 3. This is the mapping of the
McZero paper, section 3.2. Bits with k & 63 of 60 to 63 name no data burst.
They are stored and read back like the others and have no other effect.

Worked examples
---------------

A line at 0x1234_5640 goes to subchannel 1, banks 2 and 3. With
L = 0x48D15 = 298,261, the row is 4,971 and the column 1. The tag is
4,971 >> 2 = 1,242 and the mark bit is k = (3 << 6) | 1 = 193, that is
field m = 12 and bit z = 1. The marks of bank 2 are at aperture offset
(1,242 << 10) | (1 << 9) | (2 << 5) = 0x136A40, those of bank 3 at 0x136A60.
Bit 193 is bit 1 of byte 24 of each, so the operating system zeroes this line
by writing 0x02 to the bytes at 0xF013_6A58 and 0xF013_6A78, both in the one
aperture line at 0xF013_6A40. In the DRAM the two metadata bursts are at
row 310, column 62 of banks 2 and 3.

The line at 0x0000_EC00 (L = 59) is subchannel 0, banks 0 and 1, row 0,
column 59, tag 0, and its mark bit is k = 59 (byte 7, bit 3 of the aperture
line at 0xF000_0000). The next line of those banks, at 0x0000_F000 (L = 60),
is row 1, column 0, with k = 64 (byte 8, bit 0).

The last data line, at 0xEFFF_FFC0, is subchannel 1, banks 14 and 15,
row 65,535, column 59, tag 16,383 and bit k = 251. Its marks are in the last
aperture line that holds marks, at 0xF0FF_FFC0.

An INCR at 0x0000_03E0 gets SLVERR, because its second beat would fall in the
next line (subchannel 0, bank 0, column 1). A WRAP at the same address is
accepted and carries bank 15 of line 0x0000_03C0 first, then bank 14.


Lazy zeroing
============

The block behaves as if every 32-byte burst held its data and its mark.

* A read of a marked burst returns 32 zero bytes. The data in the DRAM is not
  returned. A read leaves the mark as it is.
* A write to a burst clears its mark. A full write, with all 32 strobes of the
  burst set, writes its data.
* A partial write, with some strobe of the burst clear, writes the strobed
  bytes. If the burst was marked, the unstrobed bytes become zero, so a later
  read never shows the old data. If the burst was not marked, the unstrobed
  bytes keep their values.
* A write beat with every strobe low is a partial write. To a marked burst it
  writes 32 zero bytes and clears the mark. To an unmarked burst it changes
  nothing.
* An aperture write ORs its strobed bytes into the marks. A 1 sets a mark and
  a 0 changes nothing, so an aperture write can never clear a mark. Each beat
  goes to the metadata burst of its own bank, and every beat of an aperture
  write sends its MWR, also a beat with no strobe set.
* An aperture read returns the current marks of its two metadata bursts.
* The two bursts of a line are independent. A line may have one burst marked.

The marks in the DRAM are not initialized by the block. After power-up they
hold whatever the DRAM holds.


Ordering
========

A read is accepted at its AR handshake and a write at the handshake of its
last W beat. When a read and a write are accepted in the same cycle, the write
is older. Requests that meet on one burst take effect in acceptance order, so
a read returns the data and the mark state left by every older write and
aperture write, and nothing of a younger one. An aperture burst and the data
bursts whose marks it holds count as one burst for this rule.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - read, then write, to one burst
     - the read returns the data from before the write
   * - write, then read, to one burst
     - the read returns the written data, including when the read is accepted
       before the write's B
   * - AW accepted before an AR to the same burst, with the last W beat after
       the AR
     - the read is older and returns the data from before the write
   * - read and write to one burst accepted in the same cycle
     - the read returns the written data
   * - write, then write, to one burst
     - the younger write's bytes win where both are strobed
   * - aperture write that marks a burst, then a read of it
     - the read returns zeros
   * - read of a burst, then an aperture write that marks it
     - the read returns the data
   * - full write to a marked burst, then an aperture read of its tag
     - the aperture read shows the mark clear
   * - aperture write that marks a burst, then a partial write to it
     - the burst holds the strobed bytes and zeros elsewhere
   * - partial write to an unmarked burst, then an aperture write that marks it
     - the burst reads as zeros
   * - aperture write, then aperture write, to one aperture burst
     - the marks are the OR of both
   * - a request that loads another tag into a bank, then at once an aperture
       read or write of the bank's old or new tag
     - the aperture request sees the marks of its own tag as every older
       request left them
   * - read, then read, to one burst
     - both return the same data
   * - requests to different bursts, including one bank with different rows
       or tags
     - the order of effect is free. Only the R and B order is fixed.

Every accepted request completes. A request is never held back forever by
younger requests to other bursts. A row that the block opens, or a tag that it
loads, for a request is kept until one request has used it, so two requests to
one bank cannot keep replacing each other's row or tag. A refresh never closes
such a row before it has been used (see `Refresh`_).

Reads and writes take turns on each subchannel. Once a subchannel has issued
64 commands for requests of one direction while a request of the other
direction waited and that direction issued no RD or WR, the waiting direction
goes first. A command counts when a request of the other direction waited in
the cycle before it, with waiting as defined in `Refresh`_. Until its next RD
or WR, until it has nothing waiting, or for at most 1,024 cycles, the other
direction then issues no ACT, and no RD, MRL, WR or MWR while the waiting
direction is held by tRTW or tWTR. In the lead before a refresh, and while a
refresh waits, unused rows go first instead, as `Refresh`_ describes.

How the block keeps the order
-----------------------------

The rules below are stricter than the outcomes above need. They are given
because they set which commands you can see on the DFI.

* Two data requests share a line key when they have the same subchannel, bank
  pair (banks 2k and 2k + 1), column and row bits 3 to 0. A request whose key
  matches an older data request waits until the youngest such request has
  issued the RD or WR of both its bursts. This holds for every pair of reads
  and writes, so a younger write never passes an older read of its line. Lines
  that differ only in row bits 15 to 4 share a key, which adds waiting but
  never changes an outcome.
* An aperture request waits until every older data request of its bank pair
  has issued both its bursts, and until the youngest older aperture request
  of the pair has issued both of its own. Every younger request of the pair
  waits for it in the same way. The rule is per bank pair, not per tag.
* The burst of a line's first beat goes first, together with the PRE, MRW,
  MRL and ACT that it needs. Every PRE, MRW, MRL or ACT that a request issues
  for its second burst comes after the RD or WR of its first burst (after the
  MWR or aperture read of an aperture request). Commands of other requests to
  the second burst's bank are not ordered by this rule.
* Requests of different line keys and bank pairs pass each other freely.
  Outside the start-up sequence and refresh, and where the lead before a
  refresh does not rule otherwise (see `Refresh`_), a subchannel chooses among
  the commands that can issue in a cycle in this order: a command of the
  direction that goes first as described in `Ordering`_, then a RD or WR,
  then a PRE, MRW, MRL, ACT, aperture read or MWR. Where a read's and a
  write's command stand at the same place in that order, the read's goes
  first unless the write queue is draining. Within one direction and place,
  the oldest request's command goes first.
* The write queue starts draining when it holds 12 (``QUEUE_LINES`` / 2) good
  writes of both subchannels together, counted as in the limits table of
  `Channel rules`_, and stops when it holds 6 (``QUEUE_LINES`` / 4) or fewer.
* Going first changes only the order. In a cycle in which the direction that
  goes first has no command that can issue, the other direction still issues
  one that `Ordering`_ does not hold back, so the subchannel is not left
  idle.


DFI commands
============

Each subchannel takes at most one command a cycle on ``dfiN_cmd``.

.. list-table::
   :header-rows: 1
   :widths: 8 10 16 66

   * - Code
     - Name
     - Fields
     - Effect at the DRAM
   * - 0
     - NOP
     -
     - nothing
   * - 1
     - ACT
     - bank, row
     - opens the row in the bank
   * - 2
     - RD
     - bank, col
     - reads the open row's column, with field m of the bank's metadata
       register
   * - 3
     - WR
     - bank, col
     - writes the open row's column, and the metadata bits of field m that
       the metadata mask selects into the bank's metadata register
   * - 4
     - PRE
     - bank
     - closes the bank
   * - 5
     - PREA
     -
     - closes every bank of the subchannel
   * - 6
     - REFA
     -
     - refreshes every bank of the subchannel, which must all be precharged
   * - 7
     - MRL
     - bank, row, col
     - loads the bank's metadata register from the metadata burst at row and
       column (60 to 63) and returns its 256 bits on the read lanes
   * - 8
     - MRW
     - bank
     - writes the metadata register back to the burst it was last loaded
       from, and does nothing if it was never loaded
   * - 9
     - MWR
     - bank
     - overwrites the metadata register with 256 bits sent on the write lanes
   * - 10 to 15
     - reserved
     -
     - never issued

Fields that a command does not use are driven to 0, as are all fields with
NOP. RD and WR carry columns 0 to 59 only. The DRAM finds the field
m = ((i & 3) << 2) | (j >> 4) of a data burst at row i, column j from its open
row and the column, so the DFI does not carry m. MRL, MRW and MWR are issued
only to a precharged bank. Only MRL and MWR load a metadata register, and a WR
changes only the bits that its metadata mask selects. ACT, PRE, PREA and REFA
leave the registers unchanged.

RD, WR, MRL and MWR are data commands. Subchannel 0 issues them only in even
cycles and subchannel 1 only in odd cycles. Other commands may go out in any
cycle. PREA is issued only in the start-up sequence and in refresh. No command
is issued while ``dfi_init_complete`` is 0.

An aperture read is served from the controller's copy of the metadata
registers and sends nothing to the DRAM. It takes a command cycle of its
subchannel, in which NOP is driven with all fields 0, and it waits for its
bank's tRP and tMD as a command to the bank would.

A bank has at most one metadata load in flight. After an MRL to a bank, an
ACT, MRW, MRL, MWR or aperture read of that bank is issued only from the cycle
after the MRL's second read beat. After an MWR, the same holds from the cycle
after its second write beat. An aperture request therefore always sees
the register image of its own tag.

Data timing
-----------

RL and WL are the read and write latency registers. For a WR or MWR in
cycle c, ``dfiN_wrdata_en`` is 1 in cycles c + WL and c + WL + 1. It is 0 in
every cycle that carries no write beat.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Lanes
     - Beat 0
     - Beat 1
     - Outside beats
   * - ``dfiN_wrdata``
     - burst bits 127:0 (bytes 0 to 15)
     - burst bits 255:128 (bytes 16 to 31)
     - 0
   * - ``dfiN_wrdata_mask``
     - bytes 0 to 15 left unwritten
     - bytes 16 to 31 left unwritten
     - 0
   * - ``dfiN_wrmeta``
     - field m bits 7:0
     - field m bits 15:8
     - 0
   * - ``dfiN_wrmeta_mask``
     - mask of field m bits 7:0
     - mask of field m bits 15:8
     - 0

A data WR sends ``dfiN_wrmeta`` as zeros, with a 16-bit metadata mask of
``~(1 << z)``, so that only the burst's mark bit is written, and cleared.
A WR of a full burst, or of a partial burst that was marked, has a write data
mask of zero, and the unstrobed bytes of the marked case are sent as zeros.
A WR of a partial unmarked burst masks the unstrobed bytes. An MWR sends the
256 register bits on ``dfiN_wrdata`` with a write data mask of zero, and a
metadata mask of all ones. This holds at every WL from 4 to 16, whatever the
other burst of the line or the other subchannel issues around it.

For a RD or MRL in cycle c, the PHY returns ``dfiN_rddata_valid`` = 1 in
cycles c + RL and c + RL + 1. Beat 0 carries burst bits 127:0 and field m
bits 7:0 on ``dfiN_rdmeta``, and beat 1 carries bits 255:128 and field m
bits 15:8. For an MRL the 256 bits are the loaded metadata register and
``dfiN_rdmeta`` is ignored. The mark of a data burst is bit z of field m, so
it comes with beat 0 when z < 8 and with beat 1 otherwise. Whether a RD
returns zeros on R is decided by that bit alone, never by the controller's own
copy of the marks.

RL is one register for both subchannels. The PHY must return the data of both
subchannels at that one latency, aligned to ``clk``, so ``dfiN_rddata_valid``
of subchannel N rises exactly RL cycles after its RD or MRL. The block
completes at most one read burst a cycle, and the phase rule keeps the two
subchannels' bursts in different cycles only because both return at RL.

Read data beats that arrive while no RD or MRL is outstanding are dropped.

Start-up sequence
-----------------

After every controller reset the block issues nothing until
``dfi_init_complete`` is 1 and all timing rules against the commands issued
before the reset are met. Each subchannel then sends PREA, followed by an MRW
to each of its 16 banks, before any other command. The sequence writes back
any metadata register that the DRAM still holds, so no mark set before the
reset is lost. STATUS bit 3 is set when both subchannels have finished it.

The PHY must keep ``dfi_init_complete`` at 1 once it has risen, except across
a controller reset.


DRAM timing
===========

The timing parameters are registers in cycles of ``clk``, with the defaults
below. A rule "X to Y, t" means that when X is issued in cycle a, Y is issued
in a cycle b with b - a >= t. The DRAM checks each rule per subchannel. The
rules hold across a controller reset, between commands issued before it and
after it, for every rule that needs at most 255 cycles (see `Limits`_).

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Name
     - Default
     - Rule
   * - tRCD
     - 16
     - ACT to RD or WR of the same bank
   * - tRP
     - 16
     - PRE or PREA to ACT, REFA, MRL, MRW or MWR of the same bank
   * - tRAS
     - 38
     - ACT to PRE or PREA that closes the bank
   * - tRRD
     - 4
     - ACT to ACT of another bank
   * - tFAW
     - 16
     - at most four ACTs in any tFAW consecutive cycles
   * - tWR
     - 30
     - a WR in cycle c gives the bound c + WL + 2 + tWR for PRE or PREA of
       its bank
   * - tRTP
     - 7
     - RD to PRE or PREA that closes the bank
   * - tWTR
     - 8
     - a WR or MWR in cycle c gives the bound c + WL + 2 + tWTR for any RD or
       MRL
   * - tRTW
     - 9
     - RD or MRL to any WR or MWR
   * - tCCD
     - 2
     - data command to data command, kept by the phase rule
   * - tMD
     - 16
     - MRL, MRW or MWR to any command of the same bank
   * - tRFC
     - 250
     - REFA to any command. A value of 0 counts as 1.
   * - tREFI
     - 3,466
     - mean interval between REFAs, described below. A value of 0 counts as
       1.
   * - RL
     - 12
     - read latency, RD or MRL to beat 0 of its read data
   * - WL
     - 6
     - write latency, WR or MWR to beat 0 of its write data

The bank-level rules apply to PREA as a PRE of every bank, and to REFA as a
command to every bank. They also apply to a PRE of a bank that is already
precharged. Besides the rules above, ACT goes only to a precharged bank, RD
and WR only to an open bank, and REFA only when every bank is precharged.

Refresh
-------

While CTRL.REFRESH_EN is 1 and tREFI is at least tRFC + tPRE + tRP + 8 (see
`Eager refresh`_), a subchannel owes at most eight REFAs. If the subchannel's
own last start-up MRW is in cycle s, then in every later cycle t at least
floor((t - s) / tREFI) - 8 REFAs have been issued to the subchannel since s.
While REFRESH_EN is 0, no REFA is issued and none is owed. The count starts
again, with s set to that cycle, when REFRESH_EN changes from 0 to 1 and when
a register write changes the value of tREFI. A write of the same value keeps
the running count, and REFAs owed at a change of tREFI stay owed.

The block keeps well inside this bound. A subchannel gets a REFA as soon as
one is owed and it has no request waiting. A REFA that falls due while the
subchannel has no request waiting and no refresh sequence running goes out at
most tPRE + tRP + 8 cycles after it falls due. A request waits from 4 cycles
after its acceptance until both its bursts have been issued, and an error
request never waits. Under traffic the REFA is put off, and a REFA is forced
each time four are owed. A refresh never closes a row that the block opened
for a request before one request has used it. From the cycle in which a
refresh is wanted, the subchannel opens no row and issues only the first RD or
WR of each such row, and it decides to refresh once each of them has had one.

While REFRESH_EN is 1, each REFA has a lead, the last
tRCD + tRTW + WL + tWTR + 2 × RL + 47 cycles before it falls due (110 with the
defaults), in which the subchannel serves unused rows, the rows opened for
requests that no request has used yet, ahead of everything else:

* While an unused row exists, the subchannel issues no command but the first
  RD or WR of each unused row and the ACTs that the next rule allows. It
  issues no RD while a row opened for a write is unused, and no WR while the
  only unused rows were opened for reads.
* It opens a row only while no row opened for the other direction is unused,
  and only when the request's direction could issue its RD or WR at once. For
  a read, the RD and MRL in flight and the unused rows opened for reads must
  number at most 5 together. It opens no row in the last tRCD + 3 cycles.

With a tRCD of 1 or more, every row opened for a request has therefore had
its RD or WR by the time the REFA falls due, so a refresh that is wanted then
does not wait for one. With tRCD = 0, a row opened 4 cycles before the REFA
falls due has its RD or WR after it, and a refresh that is wanted then waits
for it.

A refresh goes out as PREA, then REFA once every bank allows it. From the cycle in which the block decides to
refresh until tRFC after the REFA, no other command goes to the subchannel.
This is the refresh sequence. Once the decision is taken, the sequence runs to
its end whatever the registers hold, except that revision 1 leaves its REFA
out after REFRESH_EN is cleared (see `Clearing REFRESH_EN`_). REFA number k after s falls due in cycle
s + k × tREFI.

Eager refresh
-------------

Revision 1 adds CTRL bit 1, REFRESH_EAGER (see `Revisions`_). While it and
REFRESH_EN are both 1, a subchannel decides to refresh as soon as one REFA is
owed, whether or not requests wait. While it is 0 the block decides when to
refresh as `Refresh`_ describes.

The bounds below use tPRE, the longest wait for PREA after the last other
command to the subchannel::

    tPRE = max(tRAS, WL + 2 + tWR, tMD, tRTP, tRP, 8)

which is 38 cycles with the defaults. The PREA waits for every closed bank as
a command to that bank would, so a PRE holds it off for tRP. Provided that::

    tREFI >= tRFC + tPRE + tRP + 8

(312 cycles with the defaults, against the default tREFI of 3,466), the
following hold while both bits are 1, from the first cycle in which the
subchannel owes no REFA and has no refresh sequence running:

* The subchannel owes at most one REFA.
* Every REFA goes out at most tPRE + tRP + 8 cycles after it falls due, which
  is 62 cycles with the defaults.

Each refresh then takes the subchannel for at most tRFC + tPRE + tRP + 8
cycles of every tREFI, 9% with the defaults. Near the condition a refresh
leaves only a few tens of cycles of each tREFI, so a request that misses its
row can wait many intervals, and it still completes. With a shorter tREFI the
subchannel can refresh back to back and its requests wait without bound, so
set the bit only with a tREFI that meets the condition.

A write of CTRL takes effect in the cycle given in `Handshake`_, which is
before ``reg_ack`` rises, and each later refresh decision uses the new value.
If the bit is set while REFAs are owed, the owed REFAs, and any that fall due
meanwhile, go out one after another, each at most tRFC + tPRE + tRP + 8 cycles
after the write takes effect or after the previous REFA, whichever is later,
until none is owed. A write never cuts a refresh sequence that has
started. Clearing the bit during a sequence lets the sequence end normally,
and setting it during a sequence lets the next owed REFA start after the
sequence ends. While REFRESH_EN is 0 the bit changes nothing, because no REFA
is owed.

A controller reset clears the bit with every other register, so CTRL reads
0x0000_0001 after it, and drops the owed count as in revision 0. Software
that wants eager refresh sets the bit again after each controller reset. A
controller reset in mid-traffic with the bit set meets at most one owed REFA,
against up to four with the bit clear. A register-port reset keeps the bit,
so CTRL reads 0x0000_0003 after it if the bit was set.

Clearing REFRESH_EN
-------------------

Revision 1 settles what a write of REFRESH_EN does to a refresh sequence that
has already been decided. Once a write that clears REFRESH_EN has completed
(``reg_ack`` has risen), no REFA goes out to either subchannel until
REFRESH_EN is set again and a REFA falls due. A sequence whose REFA has not
gone out by the cycle after the one in which the clear takes effect still
issues its PREA, leaves the REFA out, and keeps the subchannel until tRFC
after the cycle in which the REFA would have gone out. The REFRESHES
counter does not count the REFA that was left out.

When a write sets REFRESH_EN again, the count starts from zero with s set to
the cycle in which the write takes effect (see `Handshake`_). The next REFA
falls due a whole tREFI later, at s + tREFI, and none goes out before it,
even when the write lands inside a sequence that was decided before the clear.
The subchannel therefore never gets a REFA ahead of the schedule above: at
most floor((t - s) / tREFI) REFAs go out between s and cycle t.

Revision 0 has two faults in this case (design review F20). If a clear and a
set both take effect between a sequence's decision and its REFA, the REFA
lowers the empty 4-bit owed count, which wraps to 15, and the subchannel then
refreshes 12 times back to back under traffic, 15 times when idle. Counted
from the set, that REFA and the ones that follow put the subchannel 13 REFAs
ahead of the schedule under traffic and 16 when idle. If only a clear takes effect in that window, the
sequence's REFA goes out after the clear has completed. The window lasts up to
tPRE + tRP + 8 cycles after the decision (62 with the defaults) against about
45 cycles or more for one register access. At the default timing the case is
rare under traffic and does not occur when idle, but with a longer tRP software
reaches it at will, so on revision 0 change REFRESH_EN only while the
controller is idle.

Register values
---------------

The defaults suit the intended device at 888.9 MHz. Because a controller
reset returns all registers to their defaults, the start-up sequence always runs
with the defaults, so they must be safe for the DRAM that you attach. Change a
timing register only while the controller is idle, that is with STATUS bits 1,
2 and 3 set and no AXI request outstanding. A new value applies to commands
issued after the cycle in which the write takes effect. A rule from a command
issued before then to one issued after may be governed by the old value or by
the new one.

Limits
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Limit
   * - WL
     - 4 to 16. Other values are not supported.
   * - bank rules (tRCD, tRP, tRAS, tWR, tRTP, tMD)
     - Each of these rules is at least 3 cycles, whatever the registers
       hold.
   * - ACT to RD or WR
     - at least 5 cycles whatever tRCD is, because the block first loads the
       row's marks
   * - RD to PRE of the bank
     - at least 8 cycles whatever tRTP is, so that waiting row hits go first
   * - RL
     - at least 2. At most 8 RD and MRL are in flight per subchannel, counted
       from the command to its beat 1, both cycles included, so an RL above
       about 13 lowers the read rate.
   * - rules across a controller reset
     - covered up to 255 cycles, because every timer starts at 255 after the
       reset. A tRFC above 255 that was programmed before the reset is not
       covered.


Register port
=============

Handshake
---------

The register port uses a four-phase handshake on ``reg_clk``.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable, and hold them until ``reg_ack`` rises.
2. The block performs the access in the ``clk`` domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` holds the value while ``reg_ack``
   is high. For a write it is 0.
3. You drop ``reg_req``.
4. The block drops ``reg_ack``. Only then may the next request start.

Outside resets, ``reg_ack`` rises within 8 cycles of ``reg_clk`` after
``reg_req`` is first sampled 1, and falls within 8 cycles after ``reg_req`` is
first sampled 0.

Let e be the cycle of ``clk`` in which the second rising edge of ``reg_clk``
that samples ``reg_req`` 1 falls. The access takes place in the ``clk`` domain
in cycle e + 2 or e + 3, because the request passes a two-flop synchronizer
and the phase between the two clocks decides which of the two it is. A read
returns the values of that cycle, and a write takes effect in the cycle after
it, e + 3 or e + 4.

Registers are 32 bits wide at multiples of 4. An unmapped address reads 0,
ignores writes and is acknowledged normally. A write to a read-only register
is ignored. Every register is in the ``clk`` domain and is reset by ``rst_n``,
not by ``reg_rst_n``.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C36_4D43
     - constant
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0001
     - bit 0 REFRESH_EN, bit 1 REFRESH_EAGER (revision 1 only). Other bits
       read 0.
   * - 0x08
     - STATUS
     - RO
     -
     - bit 0 ``dfi_init_complete``, bit 1 read queue empty, bit 2 write queue
       empty, bit 3 start-up sequence done. Other bits read 0. Bit 1 is 0
       while a read is held, from 4 cycles after its AR handshake through the
       cycle of its last R handshake, error reads included. Bit 2 is 0 while a
       good write holds its write queue entry, as in the limits table of
       `Channel rules`_.
   * - 0x0C
     - REVISION
     - RO
     - 0x0000_0001
     - metal revision, constant (revision 1 only)
   * - 0x10
     - TIMING0
     - RW
     - 0x0426_1010
     - tRCD [7:0], tRP [15:8], tRAS [23:16], tRRD [31:24]
   * - 0x14
     - TIMING1
     - RW
     - 0x0908_071E
     - tWR [7:0], tRTP [15:8], tWTR [23:16], tRTW [31:24]
   * - 0x18
     - TIMING2
     - RW
     - 0x1010_060C
     - RL [7:0], WL [15:8], tFAW [23:16], tMD [31:24]
   * - 0x1C
     - TIMING3
     - RW
     - 0x0D8A_00FA
     - tRFC [15:0], tREFI [31:16]
   * - 0x20
     - READ_BURSTS
     - RO
     - 0
     - RD commands issued
   * - 0x24
     - WRITE_BURSTS
     - RO
     - 0
     - WR commands issued
   * - 0x28
     - ZERO_BURSTS
     - RO
     - 0
     - read bursts returned as zeros because of their mark
   * - 0x2C
     - META_COMMANDS
     - RO
     - 0
     - MRL, MRW and MWR commands issued
   * - 0x30
     - REFRESHES
     - RO
     - 0
     - REFA commands issued
   * - 0x34
     - ERRORS
     - RO
     - 0
     - requests answered with SLVERR or DECERR, one count a request

Revisions
---------

Revision 1 is a metal-only change of revision 0. It differs from it only in
the two registers below, in the eager refresh that CTRL bit 1 selects, and in
what a clear of REFRESH_EN does to a refresh sequence. Read
REVISION to tell them apart: revision 0 leaves 0x0C unmapped, so it reads 0
there, and revision 1 reads 1. Revision 1 also mends the refresh count when
REFRESH_EN is cleared during a refresh sequence (see `Clearing REFRESH_EN`_).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Revision 0
     - Revision 1
   * - CTRL bit 1
     - reads 0, writes ignored
     - REFRESH_EAGER, RW, reset 0 (see `Eager refresh`_)
   * - 0x0C
     - unmapped, reads 0, writes ignored
     - REVISION, RO, reads 0x0000_0001, writes ignored
   * - REFRESH_EN cleared during a refresh sequence
     - REFA can follow the completed clear, and a clear and set can wrap the
       owed count to 15
     - no REFA after the completed clear, count restarts at the set

The counters are 32 bits wide, wrap at 2^32 and count events of both
subchannels, two in one cycle where both have one. Aperture reads issue no RD
and are not counted in READ_BURSTS. META_COMMANDS includes the 32 MRWs of the
start-up sequence, so it reads 32 once STATUS bit 3 is set after a reset with
no traffic.

A counter takes in an event one cycle after the cycle of the event, and a read
returns the exact count of one cycle, that of the access in the ``clk``
domain. Events of the few ``clk`` cycles before ``reg_ack`` rises may
therefore be missing from the value read. The cycle of a command is the one in
which it is on ``dfiN_cmd``, that of a zero burst the one after its second
read beat, and that of an error request the one after its AR or AW handshake.
REFRESHES alone takes in its event in the cycle of the REFA itself.


Resets
======

Each reset pin passes through a two-flop synchronizer into every domain that
uses it, so a reset is asserted and released synchronously. A domain enters
reset at the second rising edge of its clock at which its pin is sampled 0,
and leaves it at the second rising edge at which the pin is sampled 1. Every
output changes only just after a rising edge of its own clock, also when a
reset pin falls or rises between edges. No port accepts a transfer while the
logic behind it is in reset. With ``scan_mode`` = 1 each domain takes its
reset straight from its pin instead.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Minimum low time
   * - ``rst_n``
     - 32 cycles of ``clk`` and 3 cycles of ``reg_clk``
   * - ``reg_rst_n``
     - 3 cycles of ``reg_clk``

Three cycles of ``reg_clk`` let the ``reg_clk`` synchronizer sample the pin
low at two edges whatever the phase of the pin. ``rst_n`` needs longer in
``clk`` because the write data pipeline is not reset. At power-up it needs 20
cycles from the fall of ``rst_n`` to drive ``dfiN_wrdata_en`` to a known 0,
two of them for the synchronizer. The minimum reset width also covers the
longest write data phase, so no write buffer slot in use is handed out again
after the reset. At power-up you assert both resets, with both clocks running,
and may release them in either order.

A handshake can still take place at the first two edges of ``clk`` that sample
``rst_n`` 0, because the domain enters reset only at the second of them. A
request accepted at those edges is lost with the reset, as are the requests
that the block already holds.

Controller reset alone
----------------------

This is ``rst_n`` low with ``reg_rst_n`` high. A command issued up to the
first cycle in which the ``clk`` domain is in reset counts as issued before
the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Behaviour
   * - AXI
     - Every ready output and ``axi_bvalid`` and ``axi_rvalid`` are 0 in every
       cycle in which the ``clk`` domain is in reset. Requests held in the
       block are lost without a response. This includes writes that have
       already had their B, whose data may or may not have reached the DRAM.
   * - DFI commands
     - A command can still go out in the cycles that begin at the first and
       the second edge at which ``rst_n`` is sampled 0. After them no command
       is issued until the start-up sequence. A command issued before the
       reset counts as issued, and the sequences it belonged to are dropped.
   * - DFI write data
     - The data beats of every WR and MWR issued before the reset go out in
       their cycles, at the WL with which the command was issued, with their
       data and masks, also while the domain is in reset. An MWR's data is its
       tag's register image with the aperture write's strobed bytes ORed in.
   * - DFI read data
     - Read beats of commands issued before the reset are ignored.
   * - Register port
     - ``reg_ack`` is 0 while the controller reset, synchronized into
       ``reg_clk``, is asserted. That is from the second rising edge of
       ``reg_clk`` at which ``rst_n`` is sampled 0 until the second at which
       it is sampled 1. An acknowledge in flight is discarded. An access cut
       by the reset is carried out once more after the reset if ``reg_req``
       is still 1, after the registers have returned to their reset values,
       and then acknowledged.
   * - Registers
     - Every register returns to its reset value.

After the reset the block runs the start-up sequence. Every timer starts at
255 cycles, which covers every rule with the defaults, so the PREA comes about
256 cycles after cycle 0, and at most 300 cycles after cycle 0 or after
``dfi_init_complete`` rises, whichever is later. Marks held in the DRAM's
metadata registers are written back by the sequence and kept.

Register-port reset alone
-------------------------

This is ``reg_rst_n`` low with ``rst_n`` high. ``reg_ack`` is 0 while the
``reg_clk`` domain is in reset, and an acknowledge in flight is discarded. The
registers keep their values, the counters go on counting, and AXI and DFI
traffic go on unaffected. The register port's ``clk`` side leaves reset two
``clk`` edges after the ``reg_clk`` domain does. If ``reg_req`` stays 1 across
the reset, the access is carried out once more after it and acknowledged, so
a write may take effect twice and a read returns the value at the repeated
access. If ``reg_req`` falls during the reset, a write in flight may or may
not have taken effect, and you repeat it. Every writable register simply holds
the value written, so a write done twice is harmless.

First cycle after a reset
-------------------------

A master may present a request in the first cycle after the reset pin rises
(AXI valid or ``reg_req``). It holds the request until ready or ``reg_ack``
rises, and the request then completes normally. Requests accepted before the
start-up sequence ends wait in the queues.


Latency and throughput
======================

Both latencies are defined for a read that hits an open row without
contention. The bank has the line's row open, its metadata register holds the
line's tag, the timing rules allow a RD at once, no other request or refresh
is pending, and ``axi_rready`` is held at 1.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Figure
     - From and to
     - Limit
   * - read command latency
     - from the cycle of the AR handshake (cycle 0) to the cycle in which the
       RD of the line's first burst is on ``dfiN_cmd``
     - 7 cycles at most
   * - read return latency
     - from the cycle in which beat 0 of that burst is on ``dfiN_rddata`` with
       ``dfiN_rddata_valid`` (cycle 0) to the cycle of the first R handshake
     - 5 cycles at most
   * - peak throughput
     - most data bytes of AXI reads and writes moved on the DFI (16 bytes for
       each beat of a RD or WR, none for MRL and MWR) in any 1,024
       consecutive cycles, divided by 1,024
     - 30.4 bytes a cycle at least

The DRAM side sets the peak. Each subchannel moves one 32-byte burst every two
cycles, so the channel moves 32 bytes a cycle, and the limit of 30.4 is 95% of
it. Throughput is counted at the DFI rather than at the AXI port, because the
write and return buffers hold up to 4 KiB between the two, and filling or
draining them inside the window would add up to 4 bytes a cycle that the DRAM
never moved. The figures are measured on the testbench with the default
timing.
