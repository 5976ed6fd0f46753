NAND I/O data path interfaces
=============================

This manual gives every port and register of ``nio_top``, ``nio_slice`` and
``nio_io``, and the outcome wherever two requests can meet on one address or
resource. Bit widths are in brackets. A "word" is 64 bits. Column addresses
count bytes, and word addresses count 64-bit words (column / 8). Timing in
cycles counts rising edges of the named clock.

Clocks and resets
-----------------

============== ========= ========= ==============================================
Port           Direction Period    Use
============== ========= ========= ==============================================
``core_clk``   in        0.8888 ns cache, spine, sequencer, MBIST, FIFO core side
``wstb_clk``   in        2.2222 ns write side of the PHY, continuous
``rden_clk``   in        2.2222 ns read side of the PHY, continuous
``ahb_clk``    in        4.0 ns    register file (``nio_top`` only)
``core_rst_n`` in        async     core domain reset, active low
``wstb_rst_n`` in        async     write-strobe domain reset, active low
``rden_rst_n`` in        async     read-enable domain reset, active low
``ahb_rst_n``  in        async     AHB domain reset, active low (``nio_top``
                                   only)
============== ========= ========= ==============================================

All four clocks are mutually asynchronous. Each reset is asserted
asynchronously and released through a two-stage reset synchronizer at every
level that uses the domain. Flip-flops behind the synchronizer reset
synchronously. A strobe clock may stop (low) only while its domain is held in
reset, and runs for at least 16 cycles after the reset is released before the
first ``phy_wr_valid`` or ``phy_rd_en``.

Test ports
----------

=================== ========= ================================================
Port                Direction Meaning
=================== ========= ================================================
``test_mode``       in        scan test: macros bypassed, clock switches
                              forced to their functional leg
``scan_en``         in        scan shift enable
``scan_in[N-1:0]``  in        chain inputs
``scan_out[N-1:0]`` out       chain outputs, driven low in the RTL. Once the
                              chains are stitched in the layout flow, each
                              shows its chain's last flop, and its value is
                              defined only in shift mode
=================== ========= ================================================

N is ``SLICE_SCAN_CHAINS`` for ``nio_slice``, ``IO_SCAN_CHAINS`` for ``nio_io``
and ``4*SLICE_SCAN_CHAINS + IO_SCAN_CHAINS + TOP_SCAN_CHAINS`` for ``nio_top``
(package ``nio_pkg``). Top bit ranges: slice n takes
``[n*S +: S]``, ``u_io`` takes ``[4*S +: IO]``, the top's own chains the rest.

nio_slice
---------

One slice serves one plane. It holds 8 KB of column cache in two halves of
512 words, the bad-column repair map, the skip unit and the March C- engine of
its four banks. Every port is in the ``core_clk`` domain.

Page-buffer port (north)
^^^^^^^^^^^^^^^^^^^^^^^^

==================== ========= ===================================================
Port                 Direction Meaning
==================== ========= ===================================================
``pb_addr[11:0]``    out       physical word address, 0 to 2063
``pb_rd_en``         out       read the word at ``pb_addr``
``pb_wr_en``         out       write ``pb_wr_data`` at ``pb_addr``
``pb_wr_data[63:0]`` out       write data, byte b in bits [8b+7:8b]
``pb_wr_be[7:0]``    out       byte enables of the write
``pb_rd_data[63:0]`` in        read data
``pb_rd_valid``      in        qualifies ``pb_rd_data``
==================== ========= ===================================================

The page buffer returns exactly one ``pb_rd_valid`` for each ``pb_rd_en``, in
order, 1 to 4 cycles later (the bench's page buffer uses 2). ``pb_wr_be`` is
zero in every cycle where ``pb_wr_en`` is low. Near the end of a read the
slice may read up to eight physical words that the transfer does not need. A
physical word that spans two segments of a write is written twice, with
complementary byte enables. ``pb_rd_en`` and
``pb_wr_en`` are never asserted together, and both are low while
``core_rst_n`` is asserted or a transfer is not active. The page buffer holds
16,512 byte columns (16,384 user columns and 128 spare), so physical column c
is byte ``c % 8`` of word ``c / 8``.

Spine port (south)
^^^^^^^^^^^^^^^^^^

======================== ========= ============================================
Port                     Direction Meaning
======================== ========= ============================================
``sp_cmd_valid``         in        command strobe, one cycle
``sp_cmd_op[1:0]``       in        0 read, 1 write, 2 end, 3 repair load
``sp_cmd_col[10:0]``     in        logical start word address
``sp_cmd_len[11:0]``     in        word count, 1 to 2048
``sp_cmd_ready``         out       the slice accepts a command of any op
``sp_credit_valid``      out       words are ready for the host side, one cycle
``sp_credit_words[9:0]`` out       number of words, 1 to 512 (1 in a read)
``sp_rd_req``            in        read the host side's next word      
``sp_rd_req_tag[1:0]``   in        transfer tag carried with the request
``sp_rd_valid``          out       read word valid
``sp_rd_data[63:0]``     out       read word
``sp_rd_tag[1:0]``       out       tag of that request
``sp_wr_valid``          in        write word valid
``sp_wr_data[63:0]``     in        write word
``sp_status[3:0]``       out       [0] map loaded, [1] map error, [2] idle, [3]
                                   MBIST owns the banks
======================== ========= ============================================

A command is taken in a cycle where both ``sp_cmd_valid`` and
``sp_cmd_ready`` are high; the sequencer asserts ``sp_cmd_valid`` only while it
sees ``sp_cmd_ready`` high. ``sp_cmd_ready`` is high while the slice is idle,
and also during a read or write transfer, where only an end is then legal. It
is low for the two cycles after every accepted command, during a repair load,
during the commit that follows a write end, while ``mbist_run`` is high and
while ``core_rst_n`` is asserted. A read, write or repair load given while a
transfer is active is ignored, and so is a command taken in the cycle where
``mbist_run`` rises. Before its page-buffer side starts, a transfer spends
``REPAIR_ENTRIES + 4`` cycles finding its physical start column, because the
map is scanned once through its shift path. Write credits are given at once.
An end taken during that search holds ``sp_cmd_ready`` and ``sp_status[2]``
low until the search has finished.

Read transfer. The page-buffer side fills the segments of the transfer in
turn: segment k holds logical words ``col + 512k`` to
``col + 512k + 511``, clipped to ``col + len``. Segments are counted from the
start word, so the first half is full unless the transfer is shorter. Even
segments go to half 0 and odd segments to half 1. The slice pulses
``sp_credit_valid`` with a count of one for each word as it is written into
the cache, so the host side can read a segment while it is still being
filled. The host side reads
the words in order, one for each ``sp_rd_req``; the sequencer never requests
more words than it has been credited. ``sp_rd_valid`` follows the request by
exactly ``SLICE_RD_LATENCY`` (3) cycles, with ``sp_rd_tag`` equal to the
request's tag. When the host side has read the last word of a segment, that
half passes back to the page-buffer side, which fills the next segment into
it. After the last word of the transfer the slice is idle.

Write transfer. At the start both halves belong to the host side, and the
slice pulses ``sp_credit_valid`` once for each of the first two segments. The
sequencer sends exactly as many words as it has been credited, with
``sp_wr_valid``, in order. When a segment is complete, its half passes to the
page-buffer side, which writes it to the page buffer with a filler byte
(0xFF) at every bad column, and then returns the half with a credit for the
next segment, if any. After the last segment has been written the slice is
idle.

End. A read end discards every word not yet read and stops the page-buffer
side once its outstanding reads have returned. A write end commits the words
received so far: the partial segment and any complete one not yet written go
to the page buffer, and the slice is idle once they are written. Credits
already given for words that were not sent are void.

Bad-column skip. With a valid map loaded, logical column L is the physical
column p that is good and has exactly L good columns below it. Reads drop bad
bytes and pack good ones into full logical words; writes put 0xFF with its
byte enable at each bad column inside the written range and disable the bytes
outside it. The written range runs from the physical column of the
transfer's first byte to that of its last byte. Up to eight bad bytes may
fall in one physical word, and the skip
unit passes one physical word a cycle in either direction. Without a valid
map, logical and physical columns are equal. A transfer must end at or before
logical word 2048 minus the number of bad columns divided by 8, rounded up; the
sequencer does not check this.

Repair load. The page buffer holds four copies of the map, copy k starting at
physical word ``512*k``. A copy has 96 slots of four bytes in column order:
bytes 0 and 1 hold the entry (little endian) and bytes 2 and 3 its bitwise
complement. Entry bit 15 marks a bad column and bits 14:0 give its physical
column. The slice reads the first ``REPAIR_ENTRIES`` slots of every copy, and one
slot more while ``REPAIR_ENTRIES`` is below 96, and takes each slot from the
lowest copy whose entry and complement agree. The
first slot with bit 15 clear ends the list and later slots are not used. The
map is rejected, with ``sp_status[1]`` set and ``sp_status[0]`` clear, when any
slot up to the end of the list has no agreeing copy, when the bad columns are
not strictly ascending, when a column is 16,512 or more, or when the extra
slot holds a bad column (more entries than the map can hold). An accepted map
sets ``sp_status[0]`` and clears ``sp_status[1]``. Until a map is accepted the
slice transfers with no skip. A later repair load replaces the map.

MBIST and reset
^^^^^^^^^^^^^^^

=================== ========= =====================================================
Port                Direction Meaning
=================== ========= =====================================================
``mbist_run``       in        level; rising edge starts March C- on all four banks
``mbist_done``      out       level; set when the run has finished, cleared when
                              ``mbist_run`` falls
``mbist_fail[3:0]`` out       one bit per bank (bank index = half*2 + upper), set
                              by the first miscompare, cleared by the next start
=================== ========= =====================================================

While ``mbist_run`` is high the engine owns the banks and the slice accepts
no command; a transfer active at its rising edge is abandoned. Cache contents
are not defined after a run. A reset of ``core_rst_n`` clears every transfer,
the map and the MBIST results.

nio_io
------

Write path: PHY, receive gearbox, DBI decode, write FIFO (two
``fakeregfile_64x64`` banks, even words in bank 0), core side. Read path: core
side, read FIFO (two banks), flop head of four words, DBI encode, training
pattern select, transmit gearbox, PHY.

PHY port (south)
^^^^^^^^^^^^^^^^

===================== ========= ===== ============================================
Port                  Direction Clock Meaning
===================== ========= ===== ============================================
``phy_wr_data[63:0]`` in        wstb  sampled DQ, bits [8u+7:8u] are UI u, lane k
                                      is bit k of each byte
``phy_wr_dbi[7:0]``   in        wstb  sampled DBI, bit u for UI u
``phy_wr_valid``      in        wstb  the word is part of a burst
``phy_rd_en``         in        rden  the PHY takes a word in this burst
``phy_rd_data[63:0]`` out       rden  word to serialize
``phy_rd_dbi[7:0]``   out       rden  DBI to serialize
``phy_rd_valid``      out       rden  qualifies the outgoing word
``phy_wr_dly[44:0]``  out       wstb  receive sub-UI delay code, 5 bits a lane,
                                      lane 8 is DBI
``phy_rd_dly[44:0]``  out       rden  transmit sub-UI delay code
===================== ========= ===== ============================================

The PHY delivers sampled DQ and DBI in every ``wstb_clk`` cycle, including
the cycle before the first ``phy_wr_valid`` of a burst, and has no
back-pressure. The first read-enable edge is the first ``rden_clk`` cycle
with ``phy_rd_en`` high; its word appears with ``phy_rd_valid`` three cycles
later, and each later ``phy_rd_en`` cycle gives one word in order. When any
transmit slip is non-zero, ``phy_rd_valid`` stays high for one more cycle
after the last word, to carry the slipped bits.

Gearboxes. Each of the nine lanes (eight DQ and DBI) is delayed by its slip
of 0 to 7 UI. Output UI u of a lane delayed by s is input UI ``u - s`` of the
same word for ``u >= s``, and input UI ``8 + u - s`` of the previous word
otherwise. The receive gearbox registers the PHY word in every cycle, so a
lane that arrives early takes its first bits from the cycle before
``phy_wr_valid``. The transmit gearbox takes the previous outgoing word, or
zero after an idle cycle.

DBI. Encode inverts each byte (one UI) that holds more than four ones and sets
its DBI bit. Decode inverts each byte whose DBI bit is set. With DBI off, DBI
bits are driven low and ignored on receive.

Read training. With ``train_mode`` 1 every outgoing word is the 64-bit
training pattern. With ``train_mode`` 2 the first word is the pattern and
each later word is the previous one stepped once through the 64-bit LFSR
``x^64 + x^63 + x^61 + x^60 + 1`` (shift left, new bit 0 is the XOR of bits
63, 62, 60 and 59). The FIFO is not read in training, and the latency is the
same. Write training: with ``wcap_en`` set, the first eight words after the
update that armed it, over as many bursts as it takes, are kept in the
capture buffer as they leave receive gearbox and DBI decode, and
``wcap_done`` is set. Every word that arrives while ``wcap_en`` is set, the
eighth and later included, goes to the capture alone. It never enters the
write FIFO and does not count as an overflow. The
buffer stays full until ``wcap_en`` is loaded low, so a new capture needs one
update with ``wcap_en`` clear and another with it set.

Core side (north)
^^^^^^^^^^^^^^^^^

====================== ========= ============================================
Port                   Direction Meaning
====================== ========= ============================================
``sp_rd_valid``        in        read word for the read FIFO
``sp_rd_data[63:0]``   in        the word
``sp_rd_tag[1:0]``     in        its transfer tag
``sp_rd_tag_cur[1:0]`` in        tag of the live transfer; other words
                                 dropped
``sp_rd_credit``       out       one word has left the read FIFO
``sp_rd_done``         in        no further word of the current read will
                                 arrive
``sp_rd_flush_req``    in        flush request, level
``sp_rd_flush_ack``    out       flush acknowledge, level
``sp_wr_avail``        out       one more word is in the write FIFO
``sp_wr_pop``          in        take one word from the write FIFO
``sp_wr_valid``        out       popped word valid, ``IO_WR_POP_LATENCY`` (3)
                                 cycles after ``sp_wr_pop``
``sp_wr_data[63:0]``   out       popped word
``sp_wr_flush_req``    in        flush request, level
``sp_wr_flush_ack``    out       flush acknowledge, level
``sp_wstb_down``       out       write side held in reset, level
``sp_rden_down``       out       read side held in reset, level
====================== ========= ============================================

Credits. The sequencer starts with 128 read credits, spends one on every
word it requests from a slice, and gets one back with each
``sp_rd_credit``. It pops the write FIFO only while its count of
``sp_wr_avail`` pulses exceeds its pops. ``sp_rd_credit`` and ``sp_wr_avail``
never pulse during a flush, and both counts restart (128 and 0) when a flush
ends.

Flush. Raising ``sp_rd_flush_req`` (or ``sp_wr_flush_req``) clears both
pointers of that FIFO and, for the read FIFO, the flop head. While a flush is
in progress the FIFO refuses writes and reads empty. ``sp_*_flush_ack`` rises
when both sides have cleared, the sequencer then drops the request, and the
flush ends when the acknowledge falls. A reset of ``wstb_rst_n`` holds the
write FIFO flushed and raises ``sp_wstb_down`` until the strobe side is out of
reset, and ``rden_rst_n`` does the same for the read FIFO and
``sp_rden_down``. A reset of ``core_rst_n`` holds both FIFOs flushed; the
strobe sides then drop arriving words and read empty.

Errors. A ``phy_wr_valid`` word that finds the write FIFO full, flushing or
held in reset is dropped and toggles ``evt_wr_overflow``. A ``phy_rd_en`` that
finds the flop head empty outside training sends a zero word with
``phy_rd_valid`` high and toggles ``evt_rd_underrun``. The zero word takes
the path of a data word, DBI encode and transmit gearbox included. Each
event output
toggles at most once in four strobe cycles, and events in between are merged
into the next toggle, so that the 250 MHz register file sees every toggle.
The event outputs return to zero only with their reset pins (``wstb_rst_n``,
``rden_rst_n``). They keep their level while MBIST holds the strobe domains,
and no event is raised during the hold.
``sp_wstb_down`` and ``sp_rden_down`` are also high while MBIST holds the strobe
domains. ``cfg_wcap_word`` follows ``cfg_wcap_sel`` through a multiplexer, with
no register, and is static once ``cfg_wcap_done`` is set. Training words are
not DBI-encoded and go out with their DBI bits low. In mode 2 the LFSR
restarts from the pattern after every cycle without ``phy_rd_en``.

``sp_rd_done`` is passed into the read-enable domain through three stages,
one more than the write pointer, so ``stat_rd_ready`` cannot rise before the
last word's pointer has arrived.

Settings, status and MBIST (west)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=========================== ========= ====== ========================================
Port                        Direction Clock  Meaning
=========================== ========= ====== ========================================
``cfg_rx_slip[26:0]``       in        static receive slip, 3 bits a lane
``cfg_tx_slip[26:0]``       in        static transmit slip
``cfg_rx_dbi_en``           in        static DBI decode on receive
``cfg_tx_dbi_en``           in        static DBI encode on transmit
``cfg_train_mode[1:0]``     in        static 0 data, 1 fixed pattern, 2 LFSR
``cfg_train_pattern[63:0]`` in        static training pattern
``cfg_wcap_en``             in        static arm write-training capture
``cfg_rx_dly[44:0]``        in        static value for ``phy_wr_dly``
``cfg_tx_dly[44:0]``        in        static value for ``phy_rd_dly``
``cfg_update``              in        toggle load all shadows
``cfg_update_ack_wr``       out       toggle write-side shadows loaded (wstb)
``cfg_update_ack_rd``       out       toggle read-side shadows loaded (rden)
``cfg_wcap_sel[2:0]``       in        static capture word to show
``cfg_wcap_word[63:0]``     out       static selected capture word (wstb)
``cfg_wcap_done``           out       level  capture buffer full (wstb)
``stat_rd_ready``           out       level  read data ready for the host (rden)
``evt_wr_overflow``         out       toggle write word dropped (wstb)
``evt_rd_underrun``         out       toggle read underrun (rden)
``mbist_run``               in        core   as for the slice
``mbist_done``              out       core   as for the slice
``mbist_fail[3:0]``         out       core   0, 1 write FIFO banks; 2, 3 read FIFO
                                             banks
=========================== ========= ====== ========================================

Shadows. Every ``cfg_`` setting is held in a shadow register in the domain
that uses it (receive settings, ``wcap_en`` and ``phy_wr_dly`` in the
write-strobe domain, transmit and training settings and ``phy_rd_dly`` in the
read-enable domain). A shadow loads only when a toggle of ``cfg_update`` has
been seen and its path is idle: no ``phy_wr_valid`` in the current or the two
previous cycles for the write side, and no ``phy_rd_en`` in the current
cycle and no word of an earlier ``phy_rd_en``, the trailing word included, on
its way to ``phy_rd_valid`` or on it, for the read side. Each side
acknowledges with a toggle. Shadows reset to
zero with their own domain's reset only, so a reset of the AHB domain changes
nothing on the PHY. A strobe-domain reset, and MBIST, which holds both strobe
domains in reset, clear that side's shadows and drop an update that was
pending there. ``phy_wr_dly``, ``phy_rd_dly`` and ``phy_rd_valid`` are zero
from the moment their domain's reset asserts, whether or not its strobe clock
runs. The side acknowledges the toggle level it finds when leaving
reset, so ``UPDATE`` then reads not pending, and the controller writes
``UPDATE`` again to reload the settings. An update written shortly before a
strobe reset may load after the reset or be dropped. ``stat_rd_ready`` is
high while the flop head holds four
words, or holds at least one with the FIFO empty and ``sp_rd_done`` seen.

MBIST. The rising edge of ``mbist_run`` first holds the write-strobe and
read-enable domains in reset, then switches the strobe clock pin of each FIFO
bank (write clock of the write FIFO, read clock of the read FIFO) to
``core_clk`` through a glitch-free switch, and starts March C- on the four
banks. The falling edge switches back, then releases the strobe domains. The
switch completes whether or not the strobe clocks run.

nio_top
-------

The top holds four ``nio_slice`` instances (``u_slice0`` to ``u_slice3``,
slice n serving plane n), ``u_io``, the plane crossbar, the spine stations,
the transfer sequencer, the AHB-Lite register file and the MBIST manager. Its
``phy_`` ports are those of ``nio_io``.

Page-buffer ports (north)
^^^^^^^^^^^^^^^^^^^^^^^^^

``pb0_`` to ``pb3_`` carry the page-buffer port of slice n with the prefix
``pbn_`` in place of ``pb_``: ``pbn_addr[11:0]``, ``pbn_rd_en``,
``pbn_wr_en``, ``pbn_wr_data[63:0]``, ``pbn_wr_be[7:0]``,
``pbn_rd_data[63:0]``, ``pbn_rd_valid``. The top adds no register on them.

AHB-Lite slave (west)
^^^^^^^^^^^^^^^^^^^^^

``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``,
``ahb_hrdata[31:0]``, ``ahb_hresp``. The slave follows AHB-Lite with zero wait
states. These accesses are refused:

1. a size other than a word (``hsize`` 2),
2. an address that is not listed under "Registers",
3. a write to a read-only register,
4. an access to a core-domain register while ``core_rst_n`` is asserted (as
   seen through its synchronizer in the AHB domain),
5. a write to ``CMD`` while ``CMD_FULL`` is set.

A refused access gets the two-cycle ERROR response. It changes no register,
except that from release 1.2 it sets ``ERRORS[4]``. ``ahb_hreadyout`` is high
and the response OKAY from the moment ``ahb_rst_n`` is asserted, which cuts
short an ERROR response in progress.

After an AHB reset. The register file leaves reset when the synchronized
``ahb_rst_n`` releases, two or three ``ahb_clk`` cycles after the pin rises.
A legal access in those cycles is served as in normal operation. From
release 1.2 an access that would be refused, sampled before the synchronized
reset has released, is answered OKAY, changes nothing and sets no flag.

Erratum of release 1.1. Release 1.1 answers such an access OKAY and then
gives the next transfer a lone ERROR cycle with ``ahb_hreadyout`` high, which
AHB-Lite does not allow ("Design review", finding E2). Release 1.2 mends it.

Registers
^^^^^^^^^

====== ================ ====== ==========================================================
Offset Name             Access Fields
====== ================ ====== ==========================================================
0x000  ``ID``           RO     [31:8] 0x4E494F, [7:0] revision (0x03 from release 1.2)
0x004  ``CMD``          WO     [1:0] op (0 read, 1 write, 2 end, 3 repair load), [3:2]
                               plane, [4] chain, [15:5] start word, [27:16] word count (1
                               to 2048). Core domain.
0x008  ``STATUS``       RO     [0] core in reset, [1] ``CMD_FULL``, [2] transfer active,
                               [3] read ready, [7:4] map loaded per plane, [11:8] map
                               error per plane, [12] update pending, [13] write capture
                               done
0x00C  ``ERRORS``       W1C    [0] read abort, [1] write abort, [2] write overflow, [3]
                               read underrun, [4] refused (from release 1.2)
0x010  ``TX_SLIP``      RW     [26:0] 3 bits a lane, lane 8 at [26:24]
0x014  ``RX_SLIP``      RW     [26:0]
0x018  ``IO_CFG``       RW     [0] receive DBI, [1] transmit DBI, [3:2] training mode,
                               [4] arm write capture
0x01C  ``TRAIN_PAT_LO`` RW     pattern [31:0]
0x020  ``TRAIN_PAT_HI`` RW     pattern [63:32]
0x024  ``RX_DLY_LO``    RW     [29:0] lanes 0 to 5
0x028  ``RX_DLY_HI``    RW     [14:0] lanes 6 to 8
0x02C  ``TX_DLY_LO``    RW     [29:0]
0x030  ``TX_DLY_HI``    RW     [14:0]
0x034  ``UPDATE``       RW     write bit 0 = 1 requests a shadow load; reads [0] pending
0x038  ``MBIST_CTRL``   RW     [0] run. Core domain.
0x03C  ``MBIST_STATUS`` RO     [0] done, [1] any fail. Core domain.
0x040  ``MBIST_FAIL``   RO     [15:0] cache banks, slice n at [4n+3:4n]; [19:16] FIFO
                               banks. Core domain.
0x080  ``WCAP``         RO     0x080 + 8w: word w [31:0]; 0x084 + 8w: word w [63:32]
====== ================ ====== ==========================================================

Reset values are zero. Bits that the table does not list read zero, and
writes to them are ignored. ``CMD``, ``MBIST_CTRL``, ``MBIST_STATUS`` and
``MBIST_FAIL`` are core-domain registers, reset by ``core_rst_n`` only. The
setting registers (``TX_SLIP`` to ``TX_DLY_HI``) and a pending update are
reset by ``ahb_rst_n`` only while ``wstb_rst_n`` and ``rden_rst_n`` are
asserted too, as at power-up. The revision in ``ID[7:0]`` names
the release:

======= =========== ==========
Release ``ID[7:0]`` ``ID``
======= =========== ==========
1.0     0x01        0x4E494F01
1.1     0x02        0x4E494F02
1.2     0x03        0x4E494F03
======= =========== ==========

Commands. A write to ``CMD`` passes the command to the core domain by a
four-phase handshake, and ``CMD_FULL`` is set until the sequencer has taken it
into its queue of two (about seven AHB cycles when the queue has room). The
queue holds the active transfer and one waiting command. A write leaves
``CMD`` only once it has been passed to its slice, which happens when that
slice has finished its previous transfer, the commit of a write or a repair
load included. A command that stops a read leaves ``CMD`` only once the read
FIFO and the flop head have been flushed. A chained command
or repair load that finds the queue full waits in ``CMD``. A
read or write with a word count of zero is taken and ignored. A read of
``CMD`` returns zero. A read or write with chain clear ends the active and queued
transfers at once (a retarget) and starts the new one. With chain set it
waits behind the active transfer, and its prefetch starts as soon as its
slice is idle. A burst that crosses planes onto an idle slice has no gap when
the read enable of the first word after the crossing comes at least 142 ns
after the ``CMD`` write of the chained read has completed, or 228 ns for a
chained read of fewer than 13 words. A chained write to
the plane of the active transfer holds ``CMD_FULL`` until that transfer has
run to its full count and been committed, so no end can be written in the
meantime. End stops every
transfer. Repair load runs on the named plane when that slice is idle. An
end or a retarget also drops a repair load that has not started; the
controller writes it again.
Transfers of one direction and on one plane follow in order. A read end or
read retarget drops the words in flight by their tag, flushes the read FIFO
and restarts prefetch at the new start word. A write end or write retarget
first sends every word already in the write FIFO to the slice, then ends the
slice's transfer so that the received words are committed. Every word that
the PHY delivered before the ``CMD`` write of the end or retarget began is
committed, because the sequencer waits 16 core cycles after taking the command
before it counts the words to drain. The words of a write's burst must not
arrive before ``CMD_FULL`` has cleared after that write. From then on they
are taken at one word per strobe cycle, whatever its plane was doing when the
write was given. Words that arrive while no write is active and the write
capture is not armed stay in the write FIFO, up to its 128 words, and are taken by the next
write. The write FIFO is flushed only on a
reset or an abort. MBIST stops the sequencer and drops its queue, and
``mbist_run`` reaches the partitions six cycles later, once the spine has
drained. An MBIST run raises no abort flag.

Errors. The flags in ``ERRORS`` are sticky, held in the AHB domain and
cleared by writing ones. An event in the ``ahb_clk`` cycle of its flag's clear
leaves the flag set. An AHB reset clears every flag. An abort also ends the transfer in the slice: received write words
are committed, prefetched read words are discarded.

=== ============== ================================================= ============
Bit Flag           Set when                                          From release
=== ============== ================================================= ============
0   read abort     a reset of ``rden_rst_n`` ends an active read     1.0
1   write abort    a reset of ``wstb_rst_n`` ends an active write    1.0
2   write overflow a write word is dropped (``evt_wr_overflow``)     1.0
3   read underrun  a read enable finds no word (``evt_rd_underrun``) 1.0
4   refused        the slave refuses an access                       1.2
=== ============== ================================================= ============

A read is active until its last word has been requested from its slice, a
write until its last word has left the write FIFO; a write that is only being
committed raises no abort flag.

``ERRORS[4]`` is set by each of the five causes of refusal listed under
"AHB-Lite slave (west)", at the ``ahb_clk`` edge that samples the refused
address phase, where the ERROR response begins. A refused access to
``ERRORS`` itself sets it too, and a refused write there clears nothing. A
write of one to bit 4 followed at once by a refused access leaves the bit
set. Releases 1.1 and earlier read bit 4 as 0.

Status. ``STATUS[3]`` is ``stat_rd_ready`` through a synchronizer, and the
host's controller starts ``phy_rd_en`` only once it is set. It reads zero
while an end, or a read or write with chain clear, is in ``CMD``, so once the
``CMD`` write of an end or a retarget has completed, ``STATUS[3]`` shows only
the words of the next read. ``STATUS[3]`` reads zero while ``rden_rst_n`` is
asserted, and ``STATUS[13]`` while ``wstb_rst_n`` is asserted, whether or not
the strobe clock runs. ``STATUS[2]`` stays set
until every slice given a command is idle again, so a finished write has been
committed to the page buffer.

Update. Writing ``UPDATE`` raises ``cfg_update`` and lowers it again once both
strobe sides have acknowledged, so every request loads each shadow twice with
the same values. A strobe side held in reset counts as having acknowledged. An
``UPDATE`` written while one is pending is kept and runs afterwards. A
setting written while ``UPDATE`` reads pending may be taken by that update;
write ``UPDATE`` again after it. An AHB reset alone lets a pending update
complete with the values written.

AHB write against core update. Register fields written over AHB are held in
the AHB domain; the core and strobe domains only take copies. Error events
from other domains arrive as toggles.

MBIST. Writing ``MBIST_CTRL[0]`` = 1 raises ``mbist_run`` to every slice and
to ``u_io``. ``MBIST_STATUS[0]`` is set when all five engines are done.
Writing 0 ends the run and clears done. ``MBIST_FAIL`` holds a fail bit for
each of the 20 macros until the next run. A command written during a run
waits in ``CMD``, with ``CMD_FULL`` set, until ``MBIST_CTRL`` is written 0.

Macro instances
---------------

Each macro sits in a wrapper whose instance names are fixed, because the MBIST
and scan map and the testbench's fault injection use them. The macro inside
every wrapper is ``u_ram``.

=================================== ======================= ===========================
Wrapper instances                   Macro                   Fail bits in ``MBIST_FAIL``
=================================== ======================= ===========================
``u_slice<n>/u_bank<b>``            ``fakeram_256x64``      ``4n + b``
``u_io/u_wr_bank0``, ``u_wr_bank1`` ``fakeregfile_64x64``   16, 17
``u_io/u_rd_bank0``, ``u_rd_bank1`` ``fakeregfile_64x64``   18, 19
=================================== ======================= ===========================

Bank b of a slice is half ``b / 2``; banks 0 and 2 hold the even words of
their half.

Resets of one domain
--------------------

============== ================================================================
Reset          Outcome
============== ================================================================
``core_rst_n`` Transfers, queue, maps, ``MBIST_CTRL`` and MBIST results clear,
               and a run in progress ends. A command still
               in ``CMD`` is dropped and ``CMD_FULL`` clears. Both FIFOs are
               held flushed; arriving write words are dropped with
               ``evt_wr_overflow`` and read enables get underruns. AHB accesses
               to core-domain registers get ERROR. No spine or page-buffer port
               is driven. Write words that arrive within 3 ``wstb_clk`` cycles
               after ``core_rst_n`` rises can still be dropped, with
               ``evt_wr_overflow``.
``wstb_rst_n`` The write FIFO is held flushed and an active write is aborted
               (write abort). Write-side shadows and ``phy_wr_dly`` return to
               zero.
``rden_rst_n`` The read FIFO and flop head are held flushed, an active read is
               aborted (read abort) and ``phy_rd_valid`` is low. Read-side
               shadows and ``phy_rd_dly`` return to zero. A read, or the end of
               a read, written while ``rden_rst_n`` is asserted completes only
               once the read side is out of reset, and ``STATUS[2]`` stays set
               until then.
``ahb_rst_n``  The AHB-domain registers other than the settings return to
               zero, and the slave answers with ``ahb_hreadyout`` high and
               OKAY. Nothing in flight changes. The setting registers keep
               their values, a pending update completes with them, an MBIST
               run continues, and shadows keep their values until the next
               update.
============== ================================================================

After any reset is released, the first access in the following cycle is
served as in normal operation, apart from a refused access after an AHB reset
(section "AHB-Lite slave (west)") and the write words that a core reset can
still drop (``core_rst_n`` above).
