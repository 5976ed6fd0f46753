NAND I/O data path specification
================================

The NAND I/O data path moves page data between the four planes of a 3D NAND
die and its host interface. The host side is x8 NV-LPDDR4 at 3600 MT/s, which
carries 3.6 GB/s on eight DQ lanes (NAND Interfaces: ONFI, Toggle, and the
Speed Problem, section "The climb from SDR to source-synchronous DDR"). The
I/O PHY is a black box. It deserializes eight unit intervals (UI) of the eight
lanes into one 64-bit word per strobe cycle at 450 MHz, serializes the read
words in the same format, and applies the sub-UI delay of each lane. One word
per strobe cycle is the full 3.6 GB/s. Everything behind the PHY runs on a
1.125 GHz core clock, which gives the core side 2.5 cycles per strobe cycle.

The logic sits on the CMOS wafer bonded under the array, where area is die
cost. It is built in ASAP7 with OpenROAD-flow-scripts. Port and register
names are those of the manual "NAND I/O data path interfaces", which also
gives the outcome wherever two requests meet.

Design and data flow
--------------------

The die has three levels. A partition is instantiated with no parameter
override, and nothing in a slice depends on its plane number. One GDS of
``nio_slice`` therefore serves all four planes. Only the top's crossbar knows
the plane number.

.. list-table::
   :header-rows: 1
   :widths: 12 22 46 10 10

   * - Level
     - Instances
     - Contents
     - Cells
     - Macros
   * - ``nio_slice``
     - ``u_slice0`` to ``u_slice3``, slice n under plane n
     - column cache, bad-column skip, repair map, page-buffer port, spine
       port, March C- engine, collars
     - 16,500
     - 4 x ``fakeram_256x64``
   * - ``nio_io``
     - ``u_io``
     - receive and transmit gearboxes, DBI decode and encode, read-training
       pattern generator, write-training capture, two-clock FIFOs with the
       read flop head, clock switches, setting shadows, March C- engine,
       collars
     - 10,000
     - 4 x ``fakeregfile_64x64``
   * - ``nio_top``
     - the die
     - transfer sequencer, plane crossbar, spine stations, AHB-Lite register
       file with the per-lane delay codes, MBIST manager, reset synchronizers
     - 6,000 in the top itself
     - none outside the partitions

The die holds about 82,000 placed cells and 20 macros. The plan estimated
19,000 cells for a slice, 20,000 for ``nio_io`` and 12,000 for the top's own
logic (108,000 in all). The design came out smaller with the sizing parameter
at its upper limit, so the planned sizes above are corrected to the placed
counts of the first full placement (section `Trial synthesis and
placement`_).

Read (array to host). The page buffer delivers physical words on the slice's
column bus. The skip unit drops the bad bytes and packs the good ones into
the half of the cache that the page-buffer side owns. The sequencer in the top
reads the host-side half one word a core cycle while the read FIFO has room,
and the words travel the spine and the crossbar into ``u_io``. There they
pass the read FIFO, the flop head, DBI encode, training select and the
transmit gearbox to the PHY.

Write (host to array). The PHY delivers one word in each write-strobe cycle
of a burst, with no back-pressure. The receive gearbox applies each lane's UI
slip, DBI decode restores inverted bytes, and the word enters the write FIFO.
The sequencer drains the FIFO into the host-side half of the addressed slice,
and the page-buffer side writes each full segment to the page buffer with a
filler byte at every bad column.

The repair-map depth ``REPAIR_ENTRIES`` (package ``nio_pkg``) is the sizing
parameter of the design. It was planned at 64, to be set from 32 to 96 once
trial synthesis had counted cells, to bring the four slices nearest 76,000
cells. Each entry costs about 83 cells and 16 flops, and even 96 entries give
fewer cells than planned, so ``REPAIR_ENTRIES`` is 96 and the planned size is
corrected instead. No logic is added or removed to reach a size.

Units and pipelines
-------------------

Plane slice
^^^^^^^^^^^

Column cache. Each slice holds 8 KB in four banks, used as two halves of 512
words. Half 0 is banks 0 and 1, half 1 is banks 2 and 3, and the LSB of the
word address selects the bank within a half. Banks 0 and 2 hold the even
words of their half. A page is 16 KB of user data per plane (2,048 words)
and passes through the cache as four segments.

Segments. Segments are counted from the start word of a transfer. Segment k
holds logical words ``col + 512k`` to ``col + 512k + 511``, clipped to the end
of the transfer. The first segment is full unless the transfer is shorter.
Even segments use half 0 and odd segments half 1.

Ownership. A half belongs either to the page-buffer side or to the host side,
because a single-port bank can serve only one request a cycle. Ownership
passes at a segment end and also at a transfer end, which lets a transfer that
stops inside a segment (a random column access) release its half. While the
host side streams one half, the page-buffer side fills or drains the other.
In a read the host side may also read the half that is being filled, up to
the last word written. A fill word whose bank the host side reads in the same
cycle is written one cycle later, and that bank is then free because
consecutive words alternate between the two banks of a half.

Skip unit. A column is one byte, as in the NAND column address. The page
buffer holds 16,384 user columns and 128 spare columns (16,512 in all). A
physical column address has 15 bits and a physical word address runs from 0
to 2,063. The skip unit passes one physical word a core cycle in either
direction, with up to eight bad bytes in one word. It is the hardest unit of
the slice and is pipelined as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - Work
   * - Window lookup
     - Compares the next eight map entries at the map pointer with the
       physical word address of the current word, and advances the pointer
       past the matches. The pointer is the only loop of the unit and closes
       within this stage.
   * - Byte mask
     - Turns the matches into the 8-bit mask of bad bytes of the word.
   * - Prefix count
     - For each byte position, counts the good bytes below it and adds the
       byte offset carried from earlier words.
   * - Funnel shift
     - On reads from the page buffer, moves the good bytes into a 16-byte
       assembly register and writes one logical word into the cache whenever
       eight bytes have gathered. On writes to the page buffer, fills the good
       byte positions from the logical byte stream, puts 0xFF at the bad ones
       and sets the byte enables (``pb_wr_be``).

Repair map. The map holds up to ``REPAIR_ENTRIES`` bad physical columns in
ascending order, in flops. It is loaded at power-up from the page buffer after
the die's controller has read the ROM block into it. The page buffer holds
four copies of the map (copy k from physical word ``512*k``), each of
``MAP_SLOTS`` (96) slots, and each slot carries its entry and the entry's
bitwise complement. The copies and complements are needed because the map is
read through the same bad columns it describes. A slot is taken from the
lowest copy whose entry and complement agree, and the rules for accepting or
rejecting a map are those of the manual "NAND I/O data path interfaces",
section "Spine port (south)". Until a map is accepted the slice transfers with
no skip.

Host side. The slice answers each ``sp_rd_req`` with a word exactly
``SLICE_RD_LATENCY`` (3) core cycles later, takes write words with
``sp_wr_valid``, and gives credits, one for each read word written into the
cache and one for each write segment that the host side may fill.

I/O partition
^^^^^^^^^^^^^

Gearboxes. Each of the nine lanes (eight DQ lanes and DBI) is delayed by a
slip of 0 to 7 UI, using the previous word for the bits that cross the
word edge. The receive gearbox registers the PHY word in each
``wstb_clk`` cycle, whether ``phy_wr_valid`` is high or not. A lane that
arrives early takes its first bits from the cycle before the burst. When any
transmit slip is non-zero, the transmit gearbox keeps ``phy_rd_valid`` high
for one cycle after the last word to carry the slipped bits.

DBI. Encode inverts each byte (one UI) that holds more than four ones and sets
its DBI bit. Decode inverts each byte whose DBI bit is set. Each direction has
a separate enable.

Training. The read-training generator replaces the outgoing words by a fixed
64-bit pattern or by an LFSR sequence started from it. The write-training
capture takes words after receive gearbox and DBI decode and keeps the first
eight after the update that armed it, over as many bursts as it takes, for
read-back over AHB. Every word that arrives while the capture is armed goes to
the capture alone and never enters the write FIFO. Training finds the
per-lane deskew that the PHY's delay codes then apply (NAND Interfaces: ONFI,
Toggle, and the Speed Problem, section "What read and write training actually
do").

FIFOs. Each direction has two 64x64 banks used as one FIFO of 128 words, with
even words in bank 0 and odd words in bank 1. Each bank port then works at
most every other cycle. The write FIFO is written on ``wstb_clk`` and read on
``core_clk``. The read FIFO is written on ``core_clk`` and read on
``rden_clk``. Pointers cross in Gray code through ``nio_sync2``.

Flush. A FIFO is cleared by a four-phase handshake and not by one side alone.
The request is synchronized into both sides, both pointers (and for the read
FIFO the flop head) clear, the acknowledge rises once both sides have
cleared, and the flush ends when request and acknowledge have fallen again.
During a flush the FIFO refuses writes and reads empty. A reset of either
side's domain holds its FIFO flushed.

Flop head. The read path ends in a head of four words in the ``rden_clk``
domain, loaded from the first read registers of the read banks. The first
word after a read enable therefore does not wait for a macro read.
``stat_rd_ready`` is high while the head holds four words, or holds at least
one with the FIFO empty and the end of the read seen.

Clock switches. The strobe-side clock pin of each FIFO bank (the write clock
of the write banks, the read clock of the read banks) is fed through a
glitch-free clock switch behind a wrapper. The same switched clock drives the
bank's first read register. In ``mbist`` the switch selects ``core_clk``.

Shadows. Each quasi-static setting (UI slips, DBI enables, training mode and
pattern, write-capture arm, the delay codes ``phy_wr_dly`` and ``phy_rd_dly``)
is held in a shadow register in the domain that uses it. A shadow loads only
after an update request has been seen and while its path is idle. A register
write or an AHB reset cannot change a setting in the middle of a burst.

Top
^^^

Sequencer. Commands written to ``CMD`` pass to the core domain by a handshake
and wait in a queue of two (``CMD_FULL`` while it is full). The queue holds
the active transfer and one waiting command. A command with
chain clear ends the active and queued transfers and starts at once (a
retarget). A command with
chain set waits behind the active transfer, and its prefetch starts as soon as
its slice is idle. A burst that crosses planes onto an idle slice therefore
has no gap when the host's read enable of the first word after the crossing
comes at least T = 142 ns after the ``CMD`` write of the chained read has
completed. T is 144 core cycles and 6 read-clock cycles (141.3 ns), each
synchronizer counted at its worst phase. Of the core cycles, 2 pass the
command synchronizer, 99 find the start column in the 96 map entries, 5 cover
a page-buffer read of 4 cycles, 12 cover a first word that bad columns spread
over 13 physical words, and 26 are the registers of the command, fill,
credit, request and read paths. On the read clock, 2 cycles pass the pointer
synchronizer and 4 take the word through the FIFO read and the flop head to
the enable edge. A chained read of fewer words than the 13 physical words
that its first word can span has one page-buffer read out at a time, and
each further physical word then costs up to 9 core cycles in place of 1, so
T for such a read is 228 ns.

Transfer tags. Each read transfer gets a 2-bit tag, which travels with each
request and word on the spine. ``u_io`` drops words whose tag is not the live
one. A read end or retarget needs no drain of the spine.

Credits. The sequencer starts a read with 128 credits, one for each word of
the read FIFO, spends one per word requested from a slice and gets one back
per word that leaves the FIFO. It pops the write FIFO only while it has seen
more ``sp_wr_avail`` pulses than it has popped, and it sends a slice only as
many write words as the slice has credited.

Crossbar and spine stations. The crossbar steers the active plane's read words
to ``u_io`` and the write words to the addressed slice, with one register
stage in each direction. Between each slice and the crossbar sits one spine
station, a register stage in each direction placed in the strip between the
slices and ``u_io``. All planes pass the same number of stages, and the words
of a burst that crosses planes stay in order.

Register file and MBIST manager. The AHB-Lite slave has zero wait states and
the registers of the manual's section "Registers". The MBIST manager drives
``mbist_run`` to the five engines and collects their done and fail bits.

Read pipeline
^^^^^^^^^^^^^

======== ================================================================== =============
Edge     Register                                                           Level
======== ================================================================== =============
0        slice input register samples ``sp_rd_req``                         ``nio_slice``
1        macro samples address and enable (bank read)                       ``nio_slice``
2        first read register of the bank, after its bypass mux              ``nio_slice``
3        spine output register, after bank select (``sp_rd_valid``)         ``nio_slice``
4        spine station                                                      ``nio_top``
5        crossbar register                                                  ``nio_top``
6        I/O input register, which drives the FIFO write port               ``nio_io``
7        FIFO macro write                                                   ``nio_io``
======== ================================================================== =============

Edges count core clock edges from the request. From the bank read (edge 1) to
the FIFO write port (edge 6) is 5 cycles, and to the macro write 6 cycles,
so the bound of 7 core cycles holds with one cycle to spare.

On the read clock the path from the flop head to the PHY is fixed.

========== ========================================================
Edge       Register
========== ========================================================
0          first ``phy_rd_en`` sampled, flop head pops
1          DBI encode register
2          training select and transmit gearbox register
3          PHY output register, first word valid at ``phy_rd_data``
========== ========================================================

The first read word reaches the PHY 3 read-clock cycles after the first
read-enable edge, against the bound of 5. Training words take the same path
and latency.

Write path
^^^^^^^^^^

The write side registers the PHY word, applies the receive gearbox and DBI
decode, and writes the word into the write FIFO. A word must be visible to the
core side (as an ``sp_wr_avail`` pulse) at most 8 write-strobe cycles after
its ``phy_wr_valid`` cycle. The manual's promise that every word delivered
before the ``CMD`` write of an end or retarget began is committed rests on
this bound. On the core side ``sp_wr_valid`` follows ``sp_wr_pop`` by
``IO_WR_POP_LATENCY`` (3) cycles. A word that arrives while the write FIFO is
full, flushing or in reset is dropped and reported (``evt_wr_overflow``).

Throughput
^^^^^^^^^^

=============================================== ================================
Quantity                                        Value
=============================================== ================================
host rate, either direction                     1 word per strobe cycle, 3.6 GB/s
core-side capacity                              2.5 words per strobe cycle
host time for one half (512 words)              512 x 2.2222 ns = 1,138 ns
page-buffer fill or drain of one segment        about 512 core cycles, 455 ns
=============================================== ================================

A segment fill takes one page-buffer word a core cycle, plus one word for each
eight bad columns in the segment and the page buffer's read return of 1 to 4
cycles. The page-buffer side therefore finishes a half in well under half the
time the host takes to stream the other, and sustained transfer holds one word
per strobe cycle in either direction.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 14 12 8 16

   * - Use
     - Macro
     - Words x bits
     - Size (um)
     - Per level
     - Total
     - Wrapper instances
   * - column cache bank
     - ``fakeram_256x64`` (1RW, ``clk``)
     - 256 x 64
     - 16.72 x 42.0
     - 4 per slice
     - 16
     - ``u_slice<n>/u_bank<b>``
   * - PHY FIFO bank
     - ``fakeregfile_64x64`` (1R1W, ``wclk`` and ``rclk``)
     - 64 x 64
     - 8.36 x 28.0
     - 4 in ``u_io``
     - 4
     - ``u_io/u_wr_bank0``, ``u_wr_bank1``, ``u_rd_bank0``, ``u_rd_bank1``

Each macro sits in a wrapper, as ``u_ram``, with its collar, its bypass
register and a first read register of its own. The collar adds at most one 2:1
mux on each macro input (functional or MBIST) and one 2:1 mux on read data
ahead of the first read register (macro or bypass). The first read register
has no reset and is clocked like the macro's read port. An engine can then
compare all of its macros in the same cycle. In ``test_mode`` the read data
mux selects the bypass register, which holds the registered macro inputs. The
logic that drives a macro is then observed and the logic that it drives is
controlled.

The wrappers carry models written for this design (``models/fakeram_256x64.v``
and ``models/fakeregfile_64x64.v``) because the kit's models do not match. The
kit's ``fakeregfile_64x64`` model has the single-port pins of a RAM where the
LEF and Liberty have separate read and write ports, and its ``fakeram_256x64``
model ORs write data into the stored word. These models also let the testbench
force one bit of a named macro to read as one.

The kit's Liberty for both macros is typical only (0.7 V, 25 C). Both are
timed at all corners from that view with a 10% derate, and any figure that
rests on macro timing is an estimate.

Cache read timing. The kit's Liberty gives ``fakeram_256x64`` a
clock-to-output of 0.218 ns, so its read data is taken by the first read
register one core edge after the access, with no timing exception. The model
of each macro presents read data after the access edge, as the timing view
does.

Clocking
--------

============ ================================= ============ =========== ==========================
Clock        Source                            Period       Setup unc.  Levels
============ ================================= ============ =========== ==========================
``core_clk`` die PLL                           0.8888 ns    26.7 ps     all
``wstb_clk`` PHY write side, continuous        2.2222 ns    66.7 ps     ``nio_io``, ``nio_top``
``rden_clk`` PHY read side, continuous         2.2222 ns    66.7 ps     ``nio_io``, ``nio_top``
``ahb_clk``  controller fabric                 4.0 ns       120 ps      ``nio_top``
tester clock all clock ports in test modes     10.0 ns      300 ps      all
============ ================================= ============ =========== ==========================

The four functional clocks are mutually asynchronous. Hold uncertainty is
10 ps. No clock is divided or generated inside the design, and each level
receives the clocks it uses on ports of the same names.

Test clock select. In ``test_mode`` the strobe clock pins of ``u_io`` are
driven from the core tree by a static select at the top
(``nio_test_clock_select``, an AO22 and an inverter), so that in ``shift`` and
``capture`` every clock pin of the die hangs on one balanced tree and the PHY
strobe clocks feed no register. Outside test mode the select passes the PHY
strobe clocks. The clock-tree step of the top taps the test leg of each
select from the tree above the ``core_clk`` pin of ``u_io`` and balances the
arrival at the strobe pins to that of the ``core_clk`` pin within 10 ps at
the slow corner, because ``u_io`` closed its own test-mode timing with all
three pins clocked together. Faults on the functional leg (the inverter, the
A inputs and B2 stuck at one) are not testable by scan, and are covered by
the functional PHY test (training).

Slice clock tree. The tree builder puts each branch buffer where its H-tree
divides and then moves it out of the macros, and in the slice the division
points of the east half fall on the abutted banks 1 and 2. Left there, a
level-4 buffer stood 118 um from its leaf buffers, and the registers of the
``sp_`` and ``host_wr_data`` ports were clocked 60 ps after the mean, over
the port-skew limit of 5% of the period. After the tree is built, each
branch buffer is therefore moved to the centroid of the buffers that it
drives, from the leaves upward, with its dummy loads beside it
(``CTS_CENTROID``). The trees of the I/O partition and the top are left as
the tree builder places them.

PHY clock contract. The host's DQS and RE toggle only during a burst, so the
PHY retimes them and supplies two continuous 450 MHz clocks, each from a
separate delay-locked loop. The word of each cycle is qualified by
``phy_wr_valid`` or ``phy_rd_en``. The first read-enable edge is the first
``rden_clk`` cycle with ``phy_rd_en`` high. A strobe clock stops only while
its domain is held in reset (PHY power-down), and it runs for at least 16
cycles after that reset is released before the first word. The PHY delivers
sampled data in each write cycle, including the cycle before ``phy_wr_valid``
rises. With a non-zero transmit slip the design adds one trailing valid word
to each read burst. The integration notes give the contract in full.

The crossings and their schemes are listed below. All synchronizers sit
behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signals
     - Domains
     - Scheme
   * - write FIFO pointers
     - ``wstb_clk`` and ``core_clk``
     - Gray code, two-flop synchronizer (``nio_sync2``)
   * - read FIFO pointers
     - ``core_clk`` and ``rden_clk``
     - Gray code, two-flop synchronizer
   * - FIFO flush request and acknowledge
     - ``core_clk`` and each strobe clock
     - four-phase level handshake, two flops each way
   * - end of read (``sp_rd_done``)
     - ``core_clk`` to ``rden_clk``
     - three flops, one more than the write pointer, so that
       ``stat_rd_ready`` cannot rise before the last word's pointer
   * - strobe side held in reset (``sp_wstb_down``, ``sp_rden_down``)
     - strobe clocks to ``core_clk``
     - level, two-flop synchronizer
   * - commands (``CMD``)
     - ``ahb_clk`` to ``core_clk``
     - toggle handshake, command held stable until taken
   * - settings (``cfg_``)
     - ``ahb_clk`` to strobe clocks
     - quasi-static data into shadows, loaded after an update toggle
       (``nio_toggle_sync``) while the path is idle, acknowledged by a toggle
   * - error events (``evt_``), write capture done, read ready
     - strobe clocks and ``core_clk`` to ``ahb_clk``
     - toggles for events, two-flop synchronizer for levels
   * - core status, MBIST control and results, core-in-reset
     - ``ahb_clk`` and ``core_clk``
     - two-flop synchronizer per bit, multi-bit results read only once done
       is set
   * - capture words (``cfg_wcap_word``)
     - ``wstb_clk`` to ``ahb_clk``
     - quasi-static, read only after capture done
   * - resets
     - each domain
     - asynchronous assertion, release through ``nio_reset_sync`` at each
       level

Resets
------

Each domain has an active-low reset (``core_rst_n``, ``wstb_rst_n``,
``rden_rst_n``, ``ahb_rst_n``). It is asserted asynchronously and released
through ``nio_reset_sync`` at each level that uses the domain. All other flops
reset synchronously from that synchronizer's output, because ASAP7 has no scan
flop with an asynchronous reset. In ``test_mode`` the synchronizer passes the
reset pin straight through, which gives the tester control of the resets.
Because release can differ by a cycle between levels, each streaming interface
is qualified by valid and ready or by credits, and no port accepts a transfer
while the logic behind it is in reset.

A reset of one domain alone has the outcome given in the manual "NAND I/O data
path interfaces", section "Resets of one domain". In short, a core reset
clears transfers, the command queue, the repair maps, the MBIST run request
and the MBIST results,
holds both FIFOs flushed and stops the spine and page-buffer ports, while AHB
accesses to core registers get ERROR. A write-strobe reset holds the write
FIFO flushed, aborts an active write (the words the slice has received are
committed) and returns the write-side shadows and ``phy_wr_dly`` to zero. A
read-enable reset does the same for the read side, discards the prefetched
words and holds ``phy_rd_valid`` low. An AHB reset returns the AHB-domain
registers other than the settings to zero and changes nothing in flight. The
settings and a pending update are kept, so an update in flight completes,
and the settings that reach the PHY are shadowed in the domains that use
them. After any reset is released, an
access in the next cycle is served as in normal operation, apart from a
refused access after an AHB reset (section `Release 1.2`_).

Modes
-----

=========== ================================================== ================================================
Mode        Case analysis                                      Clocks
=========== ================================================== ================================================
``func``    ``test_mode`` 0, ``scan_en`` 0, MBIST clock        as in the clock table
            select 0
``mbist``   ``test_mode`` 0, ``scan_en`` 0, MBIST clock        as ``func``, with both ports of each FIFO macro
            select 1                                           on ``core_clk``
``shift``   ``test_mode`` 1, ``scan_en`` 1                     all clock ports from one 100 MHz tester clock, the
                                                               strobe pins of ``u_io`` on the core tree
``capture`` ``test_mode`` 1, ``scan_en`` 0                     as ``shift``
=========== ================================================== ================================================

In ``mbist`` the strobe-side clock pin of each FIFO bank and its first read
register run on ``core_clk`` through the clock switch. MBIST entry first holds
the ``wstb_clk`` and ``rden_clk`` domains in reset, which closes the strobe
legs of the switches and holds the flop head's load off, and only then opens
the core legs. The switch therefore completes whether the PHY clocks run or
not, and MBIST exit reverses the order. Strobe and core trees meet at these
macro pins, and hold must close across both at the fast corner.

``test_mode`` is static in ``func`` and ``mbist``. It changes only while all
four resets are asserted, and they stay asserted for at least two cycles of
every running clock before and after the change. When ``test_mode`` falls,
the die is brought up again in the reset order of the integration notes,
because scan leaves shift data in every register and the test clock select
can give a runt pulse on the strobe clock pins of ``u_io`` when it changes.

In ``test_mode`` the clock switches are forced to their functional leg and
the macros are bypassed. The ``capture`` mode is needed because capture paths
between clock domains are timed in no other mode. For example, the bypass
register of a write FIFO bank is on the write clock and the first read
register behind it on the core clock. Rule: the constraints have a
``capture`` mode with all clocks from the tester clock, and it is closed for
setup and hold at the slow and the fast corner.

Scan and MBIST
--------------

Scan replaces all flops except the synchronizer stages. The rules for the
chains are:

- A chain holds at most 350 flops, and the chains of the whole die are
  balanced within 10%.
- A chain may pass from one clock domain to another inside a level. Its
  segments are ordered by domain with a lockup latch at each change, because
  a split by domain cannot balance the small domains.
- No chain ends on a synchronizer's first stage.
- Each partition instance has scan ports of its own, and the top brings all
  chains to its west edge.

The chain count of each level is set from its flop count at trial synthesis
(``REPAIR_ENTRIES`` at 96) so that all chains fall in one window. The plan's
window of 315 to 345 flops cannot be met: the top's 1,495 flops give 299 a
chain in five chains and 374 in four, which is over the limit. The window is
therefore 299 to 315 flops, within 10% of each other. The slice's flop count
is that of its scan insertion at placement, where ten chains would hold 346
flops.

=============== ===================== ====== ============ ================
Level           Constant              Value  Trial flops  Flops a chain
=============== ===================== ====== ============ ================
``nio_slice``   ``SLICE_SCAN_CHAINS`` 11     3,459        about 315
``nio_io``      ``IO_SCAN_CHAINS``    7      2,127        about 304
``nio_top``     ``TOP_SCAN_CHAINS``   5      1,495        about 299
die             ``DIE_SCAN_CHAINS``   56
=============== ===================== ====== ============ ================

Scan insertion (``flow/scripts/scan.tcl``, after the first global placement)
replaces every flop without an asynchronous reset by an SDFH scan flop of the
same name. The flops with an asynchronous reset are exactly the synchronizer
and clock-switch stages, which stay out of the chains, so no chain can end on
a synchronizer's first stage. The chains are cut from two orders, first the
flops of every clock other than ``core_clk`` and then the ``core_clk`` flops,
each walked in column strips, and every chain takes an equal share of both.
Each chain therefore ends in the ``core_clk`` domain, against which the scan
outputs are timed, and a ``DLLx1`` lockup latch clocked by the launching
domain sits at each change of clock root. SDFH has only an inverted output,
so the chains invert at every stage.

=============== ====== =============== ============== ================
Level           Chains Flops a chain   Lockup latches Scan flops
=============== ====== =============== ============== ================
``nio_slice``   11     314 or 315      0              3,459
``nio_io``      7      303 or 304      10             2,127
``nio_top``     5      301 or 302      5              1,508
=============== ====== =============== ============== ================

The die's 56 chains span 301 to 315 flops, a spread of 4.4%.

MBIST. Each partition holds one engine that runs March C- on all of its macros
in parallel at the core clock, comparing after each macro's first read
register. The functional read path is thereby tested at speed. Each word is
written and read with solid backgrounds (all zeros, all ones) in this
sequence:

::

   any order (w0)
   up        (r0, w1)
   up        (r1, w0)
   down      (r0, w1)
   down      (r1, w0)
   any order (r0)

That is 10 operations per word, 2,560 for a cache bank (about 2.3 us at one
operation a core cycle) and 640 for a FIFO bank. A fail bit is set by the
first miscompare of its macro. The MBIST manager in the top starts the five
engines from ``MBIST_CTRL`` and reports done and one fail bit for each of the
20 macros. The fail bit of each wrapper instance is given in the manual's
section "Macro instances". The MBIST and scan map lists each macro with its
engine and fail bit, and each chain with its ports, clocks and length.

Floorplan
---------

The first figures below are the plan's estimate. They take about 0.12 um2 a
cell plus 20% growth from scan, clock tree and repair, which is 0.144 um2 for
each planned cell. Trial synthesis replaces them. Utilization is 56% in both
partitions, counting macros and cells against the outline.

============== ====== ============== ============== ============= ================
Level          Aspect Macros (um2)   Cells (um2)    At 56% (um2)  Outline (um)
============== ====== ============== ============== ============= ================
``nio_slice``  2:1    4 x 702.2      19,000 x 0.144  9,902        141 x 70
                      = 2,809        = 2,736
``nio_io``     3:1    4 x 234.1      20,000 x 0.144  6,815        143 x 48
                      = 936          = 2,880
``nio_top``                          12,000 x 0.144  3,086 top    580 x 142 (die)
                                     = 1,728
============== ====== ============== ============== ============= ================

Trial synthesis and placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Trial synthesis of the slice alone (Yosys with the flow's ABC script, RVT at
the slow corner, four macros included) gave these counts.

============== ======= ======
Map entries    Cells   Flops
============== ======= ======
32             10,505  2,287
64             13,175  2,800
96             15,791  3,312
============== ======= ======

The first placement of every level at full size, from the committed flow with
``REPAIR_ENTRIES`` at 96, gave the figures below. Cells are counted without
taps and fill, utilization counts cells, taps and macros over the core, and
slack is at the slow corner after global placement with ideal clocks.

============== ============== ======== ======== ========== =================================
Level          Outline (um)   Synth    Placed   Util.      Worst setup slack (ps)
============== ============== ======== ======== ========== =================================
``nio_slice``  146.0 x 72.9   16,952   16,458   50.5%      core +72.6
``nio_io``     124.0 x 41.3   9,467    9,957    48.2%      core +50.0, wstb +928, rden +851
``nio_top``    586.7 x 140.4  5,517    5,941    (own)      core +89.7, wstb +955, rden +881,
                                                           ahb +862
============== ============== ======== ======== ========== =================================

The partition outlines are sized so that scan insertion (about 240 um2 in a
slice), the clock tree and hold buffers (about 120 um2) and timing repair
(about 5%) bring the routed utilization to the 56% target. Partition widths
are whole multiples of 0.432 um, which is both a site and an M5 track, so
abutted slices keep their pins on the top's tracks. SLVT cells are 10.2%,
7.0% and 9.7% of the three levels.

Slice. The two halves sit side by side. Each half is a mirrored pair of banks
standing upright (42 um of the 70 um height), with their pin edges facing one
logic column that holds that half's collars, first read registers and bank
select. The skip unit and the page-buffer registers fill the north band, the
spine registers the south band. The ``pb_`` pins (151) are on the north edge
and the ``sp_``, ``mbist_`` and scan pins (about 210) on the south edge.

I/O partition. The write path takes the west half and the read path the east
half, each with its mirrored pair of FIFO banks facing the logic. The
``phy_`` pins (237) run along the south edge over the matching path. The
``sp_`` pins (144) are on the north edge. The settings, MBIST and scan pins
(about 320) are on the 48 um west edge, which takes them on M4 and M6.

Top. The four slices stand in a row along the north edge, slice 0 at the west,
with three channels of about 5 um between them. The die is then 4 x 141 + 3 x
5 = 579, about 580 um wide. ``u_io`` sits on the south edge under the middle
of the row (from about 218 to 362 um), with the PHY south of it and the
crossbar just north of it. The spine runs east to west in the strip between
the slices and ``u_io`` and holds the spine stations. The register file and
the MBIST manager sit at the west end, beside the AHB and test pins (about 235
pins on the 142 um west edge) and facing the west edge of ``u_io``. The die is
70 + 24 + 48 = 142 um high. Channels between partitions are at most 10 um.

The strip height comes from its crossing count. Over a partition the top has
only M7, which runs north to south. All east-west top nets past ``u_io``
therefore use the strip on M4 and M6. At the worst cut, beside the crossbar,
the strip carries the two 64-bit buses and the controls of the two slices on
that side (about 2 x 177 wires), the MBIST and scan nets of the two slices
beyond (about 60) and the command and status nets between the register file
and the sequencer, about 440 wires in all.

================================================== ==============================
Item                                               Value
================================================== ==============================
M4 tracks (48 nm pitch) plus M6 tracks (64 nm)     36.5 per um
usable after straps and pin access (75%)           27.3 per um
10 um strip                                        273 tracks, full
24 um strip                                        656 tracks, 67% used
================================================== ==============================

The synthesized top netlist gives about 354 nets across the worst cut, just
west of the crossbar (170 for stations 0 and 1, 91 for the shared write data,
command and tag buses, 50 scan and MBIST nets of slices 2 and 3, 39 between
the register file and the sequencer, and 4 straps and resets). They need
13.7 um of the 24 um strip, and the trial global route of the top has no
overflow. The final top moves the slices 3.24 um down from the north edge
and ``u_io`` 4.32 um up from the south edge, for rows of port buffers on
the pass-through buses, which leaves a strip of 16.5 um, still more than the
13.7 um its nets need (run ``top-d`` routes with no overflow). The remaining third serves the local wiring of the spine stations. The band
beside ``u_io`` (two blocks of about 218 x 48 um, a quarter of the die) holds
only the top's sparse logic. That is the cost of a row of four 2:1 slices over
one 3:1 I/O partition, and the die area goal is set from this floorplan at RTL
freeze.

Layers and power. Signal routing uses M1 to M6 in the partitions and M1 to
M7 in the top, and M8 and M9 carry power. The partitions have rails on M1 and
M2 and straps on M5 and M6, with their supply pins on M6. The top's grid uses
M8 and M9, with connections through M7 down to the partitions' M6 supply pins.
The top is fed at points that stand for the die's power bumps, not along
whole straps: a 15 x 4 array at a pitch of 39.110 x 35.1 um, half a pitch in
from each edge, with VDD and VSS alternating in both directions and a column
over the middle of ``u_io``. Each 16 um pad covers two 2 um M9 straps of its
net. The top's M7 straps (0.544 um at a pitch of 12.168 um, a twelfth of the
slice width) run down the centre line of every partition. In the partitions
the M5 strap pairs stand 2.7 um apart, because at 5.4 um the cell rails of
the slice dropped 1.07%. Static IR drop is at most 3% per rail with all macros drawing
their MBIST power (2 mW for each ``fakeram_256x64``, 1.5 mW for each
``fakeregfile_64x64``, 38 mW in all). Because the drops of the levels add, the
partitions take 1% and the top 2%.

Vt mix. At most 25% of cells are SLVT.

Spare cells
^^^^^^^^^^^

Every level carries spare cells, so that a late change of function can be
made in metal only once the base layers are on mask. The spares stand in
islands, each with one cell of every kind below, and the inputs of an
island's spares are tied to one tie-low cell of its own. Outputs are left
open. The mix covers what a small change of logic needs. ASAP7 has no 2:1
multiplexer cell, so an AO22 with a spare inverter on its select serves as
one.

=========== ======================== ==========================================
Kind        Cell (LVT)               Use
=========== ======================== ==========================================
nand2       ``NAND2x1``              gating, any two-input function with inv
nor2        ``NOR2x1``               gating, any two-input function with inv
inv         ``INVx2``                polarity, mux select
buf2, buf4  ``BUFx2``, ``BUFx4``     a longer or more heavily loaded net
aoi21       ``AOI21x1``              and-or term in one stage
oai21       ``OAI21x1``              or-and term in one stage
ao22        ``AO22x1``               2:1 mux with inv, and-or of two terms
sdff        ``SDFHx1``               a register, with scan
tiehi       ``TIEHIx1``              a new constant 1
tielo       ``TIELOx1``              a new constant 0
=========== ======================== ==========================================

An island (eleven spares and its tie cell) takes 1.27 um2. About 1% of a
level's cells is the starting figure, and the distance from a register to
the nearest spare of each kind then decides the grid. The islands stand at
the centres of a grid over the bounding box of the level's rows, and an
island whose centre falls on a macro, a partition or a placement blockage
moves to the nearest row span that holds it (``flow/scripts/spares.tcl``,
run after global placement, so that legalization and the clock tree see
the spares). Within a grid cell a register is at most half the two pitches
from its island, and the distance limit adds margin for islands that move.

============== ====== ================ ============ ========= ==============
Level          Grid   Pitch (um)       Spares       Share     Register to
                                       and ties     of cells  spare (um)
============== ====== ================ ============ ========= ==============
``nio_slice``  6 x 3  24.0 x 23.6      216          1.1%      30
``nio_io``     5 x 2  25.1 x 19.6      120          0.9%      30
``nio_top``    10 x 2 58.4 x 31        240          own cells 60
============== ====== ================ ============ ========= ==============

The shares count against the partitions' placed cells of release 1.0 (19,281
and 12,871 at global routing). At the top the register distance sets the
count, because the top's few registers spread along a 584 um strip. The
islands add 23 um2 to a slice and 13 um2 to the I/O partition, under 0.3% of
utilization, so both stay within the 54% to 58% band in their outlines.
Every spare except the flop is dont_touch, which keeps it out of repair. A
dont_touch flop stops the clock tree builder, so the spare flops stay free,
and since their clock pins are tied they are never a sink of the tree. The
spare-cell list of each level is part of the hand-off, and
``make check-spares-all`` holds each level to the counts and distances
above.

Timing budgets
--------------

Setup is closed at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV
derates on cells and nets (early and late) and 10% on the macros, whose
Liberty is typical only. Setup uncertainty is 3% of each period (26.7, 66.7,
120 and 300 ps), hold uncertainty 10 ps.

Port budgets give the share of a period outside the level, counted from the
mean clock arrival at the registers. They hold in ``func`` and ``mbist``. The
PHY ports of ``nio_io`` pass straight through the top to the die's edge,
where no register of the top gives a mean arrival of the strobe clocks, so
the top counts them from the clock edge at the pin. The partition's tree
latency then shows as a hold miss at the top, which the partition's own
constraints do not yet cover.

============= ============================ ======= ============== ==========================================
Level         Ports                        Clock   Outside        Reason
============= ============================ ======= ============== ==========================================
``nio_top``   ``phy_``                     strobe  35%, 777.8 ps
``nio_top``   ``pb0_`` to ``pb3_``         core    45%, 400.0 ps  across the bond layer
``nio_top``   ``ahb_``                     AHB     50%, 2,000 ps
``nio_slice`` ``pb_``                      core    50%, 444.4 ps  45% at the die edge plus about 5% for the
                                                                  top's wire from slice edge to die edge
``nio_slice`` ``sp_``                      core    55%, 488.8 ps  one register-to-register path through a
                                                                  top station
``nio_slice`` ``mbist_``                   core    50%, 444.4 ps
``nio_io``    ``phy_``                     strobe  35%, 777.8 ps  ``u_io`` abuts the south edge
``nio_io``    ``sp_``                      core    55%, 488.8 ps  as for the slice
``nio_io``    ``mbist_``                   core    50%, 444.4 ps
all levels    ``scan_in``, ``scan_out``,   tester  50%, 5.0 ns    in ``shift`` and ``capture``, far above
              ``scan_en``                                         the longest top route (about 600 um)
============= ============================ ======= ============== ==========================================

The ``cfg_``, ``stat_``, ``evt_`` and update ports of ``u_io`` are crossings
and are bounded as such. ``test_mode`` is constant in each mode.

Each exception has its reason written beside it in the constraints. The
classes are:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Exception
     - Where
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``
     - Gray pointers into their synchronizers
     - Asynchronous clocks. The bound is the smaller of the two periods, so
       the bits of one pointer arrive within one sampling cycle.
   * - the same pair
     - other synchronizer inputs, handshake and quasi-static data, the
       asynchronous reset inputs
     - Asynchronous clocks or inputs. The bound is one period of the
       receiving clock, because the data is held for at least two receiving
       cycles before use.
   * - ``set_case_analysis``
     - ``test_mode``, ``scan_en``, MBIST clock select
     - Selects the mode.

No clock groups and no full false paths are used, because they would remove
the bounds on the crossings.

Verification
------------

The self-checking top-level testbench is written from this specification and
the interface manual, independently of the RTL, and checks against a
reference model. It tests the partitions where they stand. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content and check
   * - workload
     - Sustained reads and writes with bursts that cross planes. Prints
       ``FIGURE read_throughput_pct`` and ``FIGURE write_throughput_pct``
       (at least 100) and ``FIGURE read_latency_cycles`` (at most 5), and
       gives the activity for power.
   * - random
     - Random column reads and writes, short bursts at scattered columns,
       retargets, chained commands and ends, checked against the model.
   * - resets
     - Each of the four resets alone in mid-traffic, then an access in the
       first cycle after release, with the outcome of "Resets of one
       domain". A strobe clock stopped under reset and restarted.
   * - MBIST
     - All 20 macros pass. A run with one forced bit in one macro fails only
       that macro's bit.
   * - training, DBI and slips
     - Both read-training modes, write capture, DBI on and off in each
       direction, all slips from 0 to 7 on each lane.
   * - repair map
     - Empty and full maps, one entry too many, disagreeing copies, an
       unordered map, a column out of range, eight bad bytes in one word, bad
       columns at segment edges.
   * - errors
     - Write overflow, read underrun, and each kind of AHB access that gets ERROR.

Short scripts of the project cover what the sign-off command does not measure:

- a scan shift simulation through all chains on the final netlists,
- a short four-state simulation in Icarus in which no control output is
  unknown after reset,
- flat timing across the levels, from each level's final netlist and
  parasitics,
- the floorplan and scan targets on the placed design and the flow settings
  (utilization, keep-outs, pin sides, macro orientation, chain lengths and
  balance, routing layers, SLVT share), in CI,
- the collar mux count on the final netlist,
- the bank-to-FIFO latency of 7 core cycles,
- a flat gate-level MBIST run on all 20 macros.

The test plan also holds these cases.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Expected
   * - A write ends while words are still in the write FIFO.
     - All of them are delivered to the slice and committed before the end.
   * - A read starts a few words before a segment end.
     - The read streams into the next segment without a gap.
   * - The repair map is read through the bad columns it describes.
     - A slot with a bad byte in one copy is taken from a copy whose entry
       and complement agree, and the map is accepted.
   * - Non-zero UI slip at burst ends.
     - On transmit, one extra valid word carries the slipped bits. On
       receive, the gearbox uses the word sampled in the cycle before
       ``phy_wr_valid``, and no bit is lost at either end.
   * - AHB reset during a write burst with trained delay codes and slips.
     - ``phy_wr_dly``, ``phy_rd_dly`` and the slips do not change. They
       change only on an explicit update while the path is idle.
   * - Scan capture between domains.
     - Paths such as bypass register on the write clock to first read
       register on the core clock meet setup and hold in ``capture`` at
       both corners.

RTL freeze
----------

The RTL is frozen at commit ``ca8ee11``, which drops the two unreset constant
bits of the skip unit and lets Icarus elaborate the repair map. From this
commit on, a change under ``rtl/`` needs a reason from a report, a review
finding or a failing test, and its commit message gives that reason.

The outlines and utilizations measured on the final layouts at RTL freeze
(runs ``route-3`` and ``top-d``, ``make check-floorplan-die``) are:

============== ===================== =========== ==================================
Level          Outline (um)          Utilization Outline at 56%
============== ===================== =========== ==================================
``nio_slice``  146.016 x 72.9        55.2%       unchanged (within the band)
``nio_io``     123.984 x 41.31       58.2%       127.44 x 41.31
``nio_top``    586.656 x 140.4       60.7%       unchanged
============== ===================== =========== ==================================

The I/O partition's outline at 56% keeps its cell area (1,814 um2 in
sign-off) over a free area of 3,239 um2 in place of 3,117, which is 3.1 um
more width at its core height, rounded up to the 0.432 um grid that keeps
its pins on the top's tracks. It still fits under the middle of the slice
row, so the die outline that 56% in both partitions gives with this
floorplan is the present one, 586.656 x 140.4 um (82,366 um2).

Release 1.2
-----------

Release 1.2 adds the refused-access flag ``ERRORS[4]``, answers OKAY to a
refused access sampled before the synchronized AHB reset has released, and
reads 0x03 in ``ID[7:0]``. It also repairs the port behaviour of release 1.1
listed below. The manual "NAND I/O data path interfaces" gives the behaviour.
The repairs change the RTL of all three levels, so every level is laid out
again from ``rtl/`` and no part of the release is made in metal.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Behaviour of release 1.2
     - Design
     - Bench case
   * - ``STATUS[3]`` never shows a read that an end or a retarget has ended
     - the sequencer answers such a command only after the read flush, and
       the register file masks ``STATUS[3]`` while it is in ``CMD``
     - ``ports``, ctrl case 1
   * - an end or a retarget drains and commits a write that waits for its
       plane
     - the sequencer sends an unsent active write before it drains
     - ``ports``, ctrl case 2
   * - no write word is lost whatever the state of its plane
     - a write leaves ``CMD`` only once its slice has taken it
     - ``ports``, ctrl case 3
   * - a chained read across planes starts without underrun once T has
       passed since its ``CMD`` write (section "Sequencer")
     - the slice credits each read word as it is filled, and words of a half
       alternate between its two banks
     - ``ports``, slice cases
   * - an AHB reset keeps the settings and an update in flight
     - the setting registers are reset with the AHB reset only while both
       strobe resets are asserted
     - ``ports``, regs case 1
   * - a core reset clears ``MBIST_CTRL``, an AHB reset leaves a run going
     - the run request follows the register file's view of ``core_rst_n``
     - ``ports``, regs case 2
   * - the training burst stays out of the write FIFO
     - words that arrive with the capture armed go to the capture alone
     - ``ports_io``
   * - an MBIST run raises no error flag
     - the event toggles are reset by the strobe reset pins alone
     - ``ports_io``
   * - delay codes, ``phy_rd_valid``, ``STATUS[3]`` and ``STATUS[13]`` are
       zero while their domain is held in reset, with or without its clock
     - outputs gated by the domain's reset synchronizer inside ``u_io`` and
       by the strobe reset pin at the die's ports, status synchronizers reset
       by the register file's view of the domain's reset
     - ``ports_io``

The same flag was first made in metal on the top's final layout of release
1.1, with spare cells alone. That ECO (``eco/refused/``,
``signoff/nio_top_refused.toml``, ``designs/nio_top_refused.json``) stays in
the tree outside the build and CI, and it runs at commit ``6919389``, where
its proof run is recorded (runs/eco_refused.rst).
