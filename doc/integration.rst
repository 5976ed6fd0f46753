NAND I/O data path integration notes
====================================

``nio_top`` is the NAND I/O data path of a 3D NAND die. It joins the four
planes' page buffers to an x8 NV-LPDDR4 PHY at 3600 MT/s and is controlled by
the die's controller over AHB-Lite. Inside it are four plane slices
(``u_slice0`` to ``u_slice3``), the I/O partition (``u_io``) and the logic of
the top. All ports and registers are specified in the manual "NAND I/O data
path interfaces". The PHY, the page buffers and the die's controller must meet
the contracts and duties given here.

Die edges
---------

======== =============================================== =======================
Edge     Ports                                           Budget outside the die
======== =============================================== =======================
north    ``pb0_`` to ``pb3_``, each over its slice       45% of ``core_clk``,
                                                         400 ps
south    ``phy_``, under ``u_io`` in the middle          35% of the strobe
                                                         period, 777.8 ps
west     ``ahb_``                                        50% of ``ahb_clk``,
                                                         2,000 ps
west     ``scan_in``, ``scan_out``, ``scan_en``,         50% of the shift
         ``test_mode``                                   period, 5.0 ns
======== =============================================== =======================

The functional budgets hold in ``func`` and ``mbist``, the scan budget in
``shift`` and ``capture``. All count from the mean clock arrival at the
registers.

PHY contract
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Contract
   * - Clocks
     - ``wstb_clk`` and ``rden_clk`` at 450 MHz (2.2222 ns), each continuous
       from a delay-locked loop of the PHY. They are asynchronous to each
       other and to ``core_clk`` and ``ahb_clk``.
   * - Clock stop
     - A strobe clock may stop (low) only while its domain's reset
       (``wstb_rst_n`` or ``rden_rst_n``) is asserted. After release it runs
       for at least 16 cycles before the first ``phy_wr_valid`` or
       ``phy_rd_en``.
   * - Write word
     - ``phy_wr_data[63:0]`` and ``phy_wr_dbi[7:0]`` in each ``wstb_clk``
       cycle. Bits [8u+7:8u] are UI u in time order, lane k is bit k of each
       byte, and DBI bit u belongs to UI u.
   * - Write qualifier
     - ``phy_wr_valid`` is high for each word of a burst. There is no
       back-pressure.
   * - Word before valid
     - The PHY delivers the sampled word also in the cycle before the first
       ``phy_wr_valid`` of a burst. A lane with a non-zero receive slip takes
       its first bits from it.
   * - Read enable
     - ``phy_rd_en`` is high in each ``rden_clk`` cycle in which the PHY
       takes a word. The first such cycle of a burst is the first read-enable
       edge.
   * - Read latency
     - The first word appears with ``phy_rd_valid`` 3 cycles after the first
       read-enable edge, and each later ``phy_rd_en`` cycle gives one word in
       order. Training words have the same latency.
   * - Trailing word
     - With any transmit slip non-zero, ``phy_rd_valid`` stays high for one
       cycle after the last word, to carry the slipped bits. The PHY must
       serialize that word too.
   * - Underrun
     - A ``phy_rd_en`` that finds no word ready (outside training) gets a
       zero word with ``phy_rd_valid`` high, and ``ERRORS[3]`` is set.
   * - Delay codes
     - ``phy_wr_dly[44:0]`` (on ``wstb_clk``) and ``phy_rd_dly[44:0]`` (on
       ``rden_clk``), 5 bits a lane, with lane 8 the DBI lane. A code changes
       only after the controller writes ``UPDATE`` and while its path is idle
       (no ``phy_wr_valid`` in the current or the two previous cycles for the
       write side, no ``phy_rd_en`` in the current cycle and no word of an
       earlier ``phy_rd_en``, the trailing word included, on its way to
       ``phy_rd_valid`` or on it, for the read side). A
       code returns to zero with the reset of its domain and keeps its value
       through an AHB reset.

The PHY view delivered with the design is a black box with these ports, their
clocks and the 35% budget.

Page-buffer contract
--------------------

Each plane's page buffer connects to ``pbn_`` on the north edge, directly over
slice n. The top adds no register on these ports.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Contract
   * - Clock
     - ``core_clk``, with 45% of the period (400 ps) outside the die, across
       the bond layer.
   * - Address
     - ``pbn_addr[11:0]`` is a physical word address from 0 to 2,063.
       Physical column c is byte ``c % 8`` of word ``c / 8``, and the page
       buffer holds 16,512 columns (16,384 user and 128 spare).
   * - Read
     - ``pbn_rd_en`` requests the word at ``pbn_addr``. The page buffer
       returns exactly one ``pbn_rd_valid`` with ``pbn_rd_data`` for each
       request, in order, 1 to 4 cycles later. A page buffer with a fixed
       latency in that range meets this.
   * - Write
     - ``pbn_wr_en`` writes ``pbn_wr_data`` at ``pbn_addr``. Only the bytes
       whose ``pbn_wr_be`` bit is set are written. Bad columns inside the
       transfer come with 0xFF and their enable set.
   * - Flow control
     - None. The page buffer takes a request in any cycle.
   * - Exclusion
     - ``pbn_rd_en`` and ``pbn_wr_en`` are not asserted together, and both
       are low while ``core_rst_n`` is asserted or no transfer is active.
   * - Repair image
     - The ROM block, once read into the page buffer, holds four copies of
       the repair map at physical words 0, 512, 1,024 and 1,536. Each copy
       has 96 slots of four bytes. Bytes 0 and 1 hold the entry (little
       endian) and bytes 2 and 3 its complement. Entry bit 15 marks a bad
       column, bits 14:0 give its physical column, and the first slot with
       bit 15 clear ends the list.

Controller duties
-----------------

Commands. Before each write to ``CMD`` the controller checks that
``STATUS[1]`` (``CMD_FULL``) is clear, because a write to a full queue gets
the AHB ERROR response and is lost. A read or write with chain clear replaces
the active and queued transfers. With chain set it follows the active transfer
on another plane, without a gap when the host's read enable of the first word
after the crossing comes at least 142 ns after the ``CMD`` write of the chained
read has completed (228 ns for a chained read of fewer than 13 words). A chained write to the plane of the active
transfer keeps ``CMD_FULL`` set until that transfer has completed by its
count, so it is written only when the active transfer will run to its full
count.

Reads.

1. Write ``CMD`` with op 0, the plane, the start word and the word count.
2. Wait for ``STATUS[3]`` (read ready) before the host is allowed to start
   read enable. The read latency of 3 cycles holds only from that point.
   After a short read with a chained read on another plane behind it, also
   wait until 142 ns (228 ns for fewer than 13 words) have passed since the
   chained ``CMD`` write completed.
3. After the host has stopped read enable, end the read with op 2 or start
   the next read. Words prefetched beyond the host's last word are dropped.

Writes.

1. Write ``CMD`` with op 1, the plane, the start word and the word count.
2. Wait for ``STATUS[1]`` (``CMD_FULL``) to clear, then the host sends the
   burst. ``CMD_FULL`` clears once the slice has taken the write, after any
   earlier transfer, write commit or repair load on that plane. A write of the
   full count ends by itself once the last segment has gone to the page
   buffer.
3. An end (op 2), or a read or write with chain clear, may be written once
   the last word of the burst has been delivered; every word delivered before
   the ``CMD`` write began is committed.

Settings. ``TX_SLIP``, ``RX_SLIP``, ``IO_CFG``, ``TRAIN_PAT_LO``,
``TRAIN_PAT_HI`` and the four delay-code registers are written first and take
effect only through ``UPDATE``. The controller writes ``UPDATE`` bit 0 with
one while the PHY paths are idle and polls it until it reads zero. Settings
written without an update do not reach the PHY.

Training. For read training the controller sets the training mode in
``IO_CFG`` (1 for the fixed pattern, 2 for the LFSR sequence) and updates. The
host then trains on the words it reads. For write training the controller
arms the capture (``IO_CFG[4]``) and updates, the host writes a burst, and the
controller reads the eight captured words at ``WCAP`` once ``STATUS[13]`` is
set. It then sets the receive slips and delay codes, clears ``IO_CFG[4]`` and
updates again. The training burst never enters the write FIFO, so it needs no
open write and the next write holds only its own words.

Repair load. At power-up, for each plane, the controller reads the ROM block
into that plane's page buffer and writes ``CMD`` with op 3 and the plane. The
load runs when the slice is idle. ``STATUS[4+n]`` then shows the map of plane
n accepted, or ``STATUS[8+n]`` shows it rejected, and a rejected plane
transfers with no column skip.

Errors. ``ERRORS`` holds the read abort, write abort, write overflow and read
underrun flags, and from release 1.2 the refused flag, set by every access
that gets the ERROR response. They are cleared by writing ones.

Resets
------

The four resets are independent, and each one alone has the outcome given in
the manual's section "Resets of one domain". A reset is asserted
asynchronously and may be released in any order, and an access in the first
cycle after release is served normally. An access that would be refused is
the exception after an AHB reset, where release 1.1 has an erratum (the
manual's section "AHB-Lite slave (west)"), and so are write words that arrive
just after ``core_rst_n`` rises (the manual's ``core_rst_n`` row). The order
below brings the die up
with the fewest steps.

1. Assert all four resets. Start ``core_clk`` and ``ahb_clk``. The strobe
   clocks may stay stopped.
2. Release ``ahb_rst_n`` and ``core_rst_n``. ``STATUS[0]`` reads one until
   the core domain is out of reset, and core registers answer ERROR until
   then.
3. Load the repair maps of all four planes. MBIST, if wanted, runs here,
   while the PHY is still down.
4. The PHY starts its strobe clocks and releases ``wstb_rst_n`` and
   ``rden_rst_n``, then waits at least 16 strobe cycles before the first
   word.
5. Write the settings and ``UPDATE``, then train.

Later resets of one domain need the following from the controller.

=============== ================================================================
Reset alone     Controller action afterwards
=============== ================================================================
``core_rst_n``  Reload the repair maps of all planes and restart the transfer.
                MBIST results are lost, a run in progress ends and
                ``MBIST_CTRL`` reads zero.
``wstb_rst_n``  An active write was aborted (``ERRORS[1]``). The write-side
                slips, DBI setting and ``phy_wr_dly`` are zero. Write
                ``UPDATE`` before the next burst.
``rden_rst_n``  An active read was aborted (``ERRORS[0]``). The read-side
                settings and ``phy_rd_dly`` are zero. Write ``UPDATE`` before
                the next read.
``ahb_rst_n``   The PHY keeps its settings, and the setting registers keep the
                values last written. An update in flight completes, and
                ``UPDATE`` is polled until it reads zero as after any update.
                An MBIST run continues to done.
=============== ================================================================

For a PHY power-down, the strobe resets are asserted before the strobe clocks
stop, and the restart follows steps 4 and 5 above.

Power
-----

The die has one supply pair. The top's grid runs on M8 and M9 and is fed at
points that stand for the die's power bumps: a regular array of 15 x 4 bumps,
39.110 x 35.1 um apart and half a pitch in from every edge, with VDD and VSS
alternating in both directions (signoff/nio_top.toml gives every point). It
reaches the partitions' M6 supply pins through M7. Static IR drop stays within 3% per rail (1% in the
partitions, 2% in the top) with all 20 macros at their MBIST power, which is
2 mW for each ``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_64x64``,
38 mW in all.

MBIST
-----

MBIST runs only while no transfer is active and the PHY is idle, because it
takes the cache banks and holds both strobe domains in reset. A command
written during a run waits in ``CMD``, with ``CMD_FULL`` set, until
``MBIST_CTRL`` is written 0.

1. Write ``MBIST_CTRL`` with one.
2. Poll ``MBIST_STATUS[0]`` until it is set. A run takes about 2,600 core
   cycles (under 3 us) plus the synchronization to the AHB domain.
3. Read ``MBIST_STATUS[1]`` (any fail) and ``MBIST_FAIL``.
4. Write ``MBIST_CTRL`` with zero. The strobe domains are released and done
   clears.
5. Write ``UPDATE`` before the next burst, and treat the cache as empty. The
   repair maps are kept.

===================== ============================================ =======================
``MBIST_FAIL`` bits   Wrapper instances                            Macro
===================== ============================================ =======================
``4n + b`` (0 to 15)  ``u_slice<n>/u_bank<b>``                     ``fakeram_256x64``
16, 17                ``u_io/u_wr_bank0``, ``u_io/u_wr_bank1``     ``fakeregfile_64x64``
18, 19                ``u_io/u_rd_bank0``, ``u_io/u_rd_bank1``     ``fakeregfile_64x64``
===================== ============================================ =======================

Scan
----

Each partition instance has scan ports of its own, and the top brings all
chains to its west edge, with ``scan_en`` and ``test_mode`` common to all. The
widths come from package ``nio_pkg``.

=============== ======================== =========================================
Instance        Chains                   Top bits of ``scan_in`` and ``scan_out``
=============== ======================== =========================================
``u_slice<n>``  ``SLICE_SCAN_CHAINS``    ``[n*11 +: 11]``, from ``[10:0]`` for
                (11)                     slice 0 to ``[43:33]`` for slice 3
``u_io``        ``IO_SCAN_CHAINS`` (7)   ``[50:44]``
top logic       ``TOP_SCAN_CHAINS`` (5)  ``[55:51]``
=============== ======================== =========================================

In ``shift`` and ``capture`` all clock ports are driven from one 100 MHz
tester clock and ``test_mode`` is high. The strobe clock pins of ``u_io`` then
take the core clock from the top's tree through the test clock select, so
the PHY's strobe clocks reach no register in test. The 56 chains hold 301 to
315 flops each, so a load takes 315 shift cycles. The
MBIST and scan map gives each chain's ports, clock domains, lockup latches
and length.

Scan test is entered and left as follows, because ``test_mode`` must change
only while all four resets are asserted:

1. Assert all four resets and keep them asserted for at least two cycles of
   every running clock.
2. Set ``test_mode`` and wait at least two cycles of every running clock.
3. Shift and capture with ``scan_en``. The reset pins are held asserted or
   controlled by the pattern, as the tester requires.
4. To leave, assert all four resets, clear ``test_mode``, wait two cycles of
   every running clock and bring the die up from step 1 of the reset order
   above. Scan leaves shift data in every register.

Hand-off views
--------------

``make handoff`` writes the views of all three levels from their final
databases into ``build/handoff/``, one folder a level, and lists every file
with its size, SHA-256 and source database in ``build/handoff/manifest.tsv``.
The results folders are ``HANDOFF_SLICE``, ``HANDOFF_IO`` and ``HANDOFF_TOP``,
which default to the ``base`` variant of each level (``HANDOFF_VARIANT``). A
missing input, a partition abstract older than its layout, a netlist without
scan flops, or an SDC that does not read back cleanly stops the target.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File in ``build/handoff/<level>/``
     - Content
   * - ``<level>.gds``
     - Final layout. The top's GDS holds the partitions' layouts.
   * - ``<level>.v``
     - Final netlist with the scan chains stitched.
   * - ``<level>.lef``
     - Abstract with pins and blockages. The partitions' supply pins are on
       M6, the top's on M9.
   * - ``<level>_slow.lib``, ``<level>_fast.lib``
     - Timing model at the slow and the fast corner, each written in an
       openroad session of its own with the clocks propagated from a source
       latency of zero. The top's views are written from its own layout with
       the partitions by their views.
   * - ``<level>.spef``
     - Parasitics of the final layout. The kit's extraction rules hold one RC
       corner, so this file serves both timing corners, and sign-off extracts
       the same values for SS, FF and TT.
   * - ``<level>_<mode>.sdc``
     - Constraints of ``func``, ``shift``, ``capture`` and ``mbist``, read as
       sign-off reads them on the final layout (clocks propagated, both
       corners loaded) and written back in full. Each port budget appears
       with the register clock pin it counts from (``-reference_pin``), so
       the file needs no script of the project. Every file is read back on
       the level's Verilog netlist in sta without a warning.
   * - ``<level>_spares.tsv``
     - Spare and tie cells of the level's islands (see "Metal-only changes"),
       one a line with instance, cell, lower-left corner (x and y in um, in
       the level's own coordinates) and orientation, tab-separated under a
       header line.

The top's timing views let the die be placed as a block. The partitions'
views are those of ``make abstract``, copied unchanged.

PHY view
^^^^^^^^

The PHY is delivered as a black box in ``views/phy/`` and copied to
``build/handoff/nio_phy/``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``nio_phy.v``
     - Module ``nio_phy`` with the PHY's side of every ``phy_`` port, the two
       strobe clocks and the two strobe resets.
   * - ``nio_phy_late.lib``, ``nio_phy_early.lib``
     - The PHY contract as timing arcs, read with ``-max`` and ``-min``.
   * - ``nio_phy.lef``
     - Abstract of 118.4 x 20 um placed R0 directly south of the die, with
       every pin on M5 on the track of the die pin it meets.

The strobe clocks leave the PHY at 450 MHz (2,222.2 ps). Every other pin is
timed against the clock of its side at the PHY's own clock pin, with the 35%
budget of the strobe period (777.8 ps) on the PHY's side.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - PHY pins
     - Clock
     - Timing at the PHY
   * - ``phy_wr_data``, ``phy_wr_dbi``, ``phy_wr_valid``
     - ``wstb_clk``
     - output 0 to 777.8 ps after the edge
   * - ``phy_rd_en``
     - ``rden_clk``
     - output 0 to 777.8 ps after the edge
   * - ``phy_rd_data``, ``phy_rd_dbi``, ``phy_rd_valid``, ``phy_rd_dly``
     - ``rden_clk``
     - setup 777.8 ps, hold 0
   * - ``phy_wr_dly``
     - ``wstb_clk``
     - setup 777.8 ps, hold 0
   * - ``wstb_rst_n``, ``rden_rst_n``
     - none
     - asynchronous

Outputs switch in 20 ps and each input loads 10 fF, as in the top's port
constraints.

``make phy-timing`` times the top's final netlist and parasitics, with the
partitions by their views, against the PHY view in ``func`` at both corners.
The strobe clocks are created at the PHY's clock pins. On the layouts of run
``clean-1`` (release 1.0) every PHY pin but the resets is timed,
and the top meets the PHY view both ways at both corners:

======== ============= ============ ============= ============
Corner   Into the die  Into the die Into the PHY  Into the PHY
         setup (ps)    hold (ps)    setup (ps)    hold (ps)
======== ============= ============ ============= ============
slow     +660.8        +100.6       +821.7        +390.6
fast     +993.4        +19.5        +1,063.8      +213.7
======== ============= ============ ============= ============

The PHY abstract is generated with ``make phy-lef`` from the top's final
database. ``make handoff`` writes it again and stops if the committed view
no longer matches the die's pins.

MBIST and scan map
^^^^^^^^^^^^^^^^^^

The MBIST and scan map is written by ``make map`` from the final netlists and
layouts and kept with the documents. It gives each macro with its wrapper,
engine, fail bit in ``MBIST_FAIL`` and place on the die, and each of the 52
chains with its partition chain, length, lockup latches and clock domains in
shift order. The scan shift simulation (``make sim-scan``) reads the chains
from the map and fails where the netlists disagree with it, and
``make handoff`` stops if the map no longer matches the final databases. A
copy goes to ``build/handoff/nio_top/``.

Metal-only changes
------------------

Every level contains islands of spare cells, so that a logic change after
tape-out can be made in the metal layers alone. The islands stand on a grid
of columns and rows over the level's cell rows. They are added after global
placement (``flow/scripts/spares.tcl``) and legalized with the rest of the
logic. Island c, r contains one spare of each kind below, named
``nio_spare_<c>_<r>_<kind>``, and a tie-low cell ``nio_spare_<c>_<r>_tie``.
The tie cell drives the net ``nio_spare_<c>_<r>_low``, which holds every input
of the island's spares, the flop's clock included. Every spare output is
left open.

======= =======================
Kind    Cell
======= =======================
nand2   ``NAND2x1_ASAP7_75t_L``
nor2    ``NOR2x1_ASAP7_75t_L``
inv     ``INVx2_ASAP7_75t_L``
buf2    ``BUFx2_ASAP7_75t_L``
buf4    ``BUFx4_ASAP7_75t_L``
aoi21   ``AOI21x1_ASAP7_75t_L``
oai21   ``OAI21x1_ASAP7_75t_L``
ao22    ``AO22x1_ASAP7_75t_L``
sdff    ``SDFHx1_ASAP7_75t_L``
tiehi   ``TIEHIx1_ASAP7_75t_L``
tielo   ``TIELOx1_ASAP7_75t_L``
======= =======================

Every spare, tie cell and tie net is dont_touch, so that repair and resizing
leave them alone. The scan flop (sdff) is the exception, because a dont_touch flop stops
the clock tree builder. A register of a level is one of its own flip-flops
or latches. The partitions' registers do not count at the top, and clock
gates are no registers.

========== ============ ======= ==========================================
Level      Grid         Islands Farthest register from a spare of each kind
========== ============ ======= ==========================================
nio_slice  6 x 3        18      30 um
nio_io     5 x 2        10      30 um
nio_top    10 x 2       20      60 um
========== ============ ======= ==========================================

Distances are Manhattan distances between cell centres. The grid and the
distance are set in ``flow/<level>/config.mk`` (``SPARE_GRID`` and
``SPARE_DISTANCE``), and the cells in ``flow/common.mk``.
``make check-spares LEVEL=<level>`` holds a level's final database to these
rules: one spare of each kind and one tie cell an island, every input on the
island's tie net, every output open, dont_touch as above, supply pins
connected, and the distance for every register. ``make check-spares-all``
runs it for all three levels and is part of ``make checks``. Note that the
check holds the base layout only, since a used spare is no longer on its tie
net.

A change is made as follows:

1. Find an island near the logic to change in
   ``build/handoff/<level>/<level>_spares.tsv``.
2. Take the inputs that the change needs off the tie net, and connect them
   and the spare's output to the logic by metal and vias only. An input
   that the function does not use is tied to the level it needs, low from
   the tie net or high from the island's tiehi spare. Every cell keeps its
   place, the fill included, so the base layers stay as they are.
3. The edit is made on the level's final database (``6_final.odb``), fill
   included. The changed nets are routed with every other wire held, clock
   nets among them apart from a leaf net that gains a spare flop's clock
   pin. No repair, sizing or placement step may run, because each of them
   changes cells. Reports and GDS are then written from the edited
   database, with no new fill. The top's change of release 1.2 is made so
   ("NAND I/O data path specification", section "Release 1.2").

openroad refuses to connect or disconnect a pin of a dont_touch instance or
on a dont_touch net, so dont_touch is cleared on the spare and on the
island's tie net before the pins are moved, and set again afterwards. A spare flop has its clock pin on the tie net and must be
connected to the local clock leaf, the tree net that clocks the registers
next to the island, since the clock tree is not built again. Its scan enable
goes to the scan-enable net, and its scan input and output are stitched into
the chain that passes the registers beside it, because scan replaces every
flop but the synchronizer stages. ``make map`` then writes the MBIST and scan
map again (``make sim-scan-map VARIANT=NAME`` for a layout variant of the
top, such as release 1.2's ``refused``).

Every metal-only release must read a revision of its own in ``ID[7:0]`` (see
"NAND I/O data path interfaces", section "Registers"). Each revision bit comes
from a tie cell of its own in ``u_regs/u_revision``, kept through synthesis
so that the value is not folded into the read multiplexer. A bit is changed
by swapping its connection to a tie cell of the other level, either another
bit's tie cell in ``u_regs/u_revision`` or a tiehi or tielo spare of a nearby
island. The register table of that manual is then updated to the new value.

Open items
----------

Each level reads SIGNOFF PASS, in ``signoff run`` and with the release bars
(``signoff run --release``), on the layouts of one ``make signoff`` from a
clean checkout of commit ``5c04220`` (run ``release-1.1``, release 1.1), and
the project's own checks pass on them, flat timing of the die included. The
views under ``build/handoff`` are built from those layouts. The run is
recorded in "Closure after RTL freeze", section "The release run
release-1.1".

=============== =========== ==========
Level           Setup (ps)  Hold (ps)
=============== =========== ==========
``nio_slice``   +23.0       +5.1
``nio_io``      +8.1        +5.1
``nio_top``     +59.8       +5.3
die, flat       +8.3        +4.9
=============== =========== ==========

Open:

- The smallest margins are at the fast corner. Flat hold is met by +4.9 ps
  at the slices' ``u_bank1.u_ram/addr_in[5]``, and the top's hold by
  +5.3 ps at the scan input of ``u_station0.xbar_rd_tag[0]`` (from
  ``u_sequencer.slice_cmd_len[4]``).
- The detailed route of the timing ECO passes over the whole block in every
  round, however few nets change. In ``release-1.1`` each routing session of
  the I/O partition's rounds took 13 to 20 minutes, for 6 to 1,012 changed
  nets. Routing only the changed nets with every other wire held did not
  pass sign-off in three attempts and is not the default ("Routing of the
  timing ECO", section "Second and third attempts").
- Eight mutants stand, each with a written reason: I/O 11 and 25, top 0,
  20, 24, 91, 98 and 101 ("Testbench and mutants", section "Mutants left
  standing").

Under way:

- Release 1.2 adds the refused-access flag ``ERRORS[4]`` as a metal-only
  change on the top's layout of release 1.1 ("NAND I/O data path
  specification", section "Release 1.2"). It has not been signed off yet.
