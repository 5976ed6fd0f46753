Testbench and mutants
=====================

The testbench (``tb/``) drives ``nio_top`` from its ports and checks every
transfer against the reference model in ``tb/nio_model_pkg.sv``. The
partitions are tested where they stand in the top, so ``nio_slice`` and
``nio_io`` take the same nine runs as the top, and their mutants are placed in
``dut.u_slice<n>`` and ``dut.u_io``. The bench reaches no signal inside the
design. Internal behaviour such as the clock-switch handover is checked
through what it does at the ports and registers.

The page-buffer model returns each read in order, 1 to 4 core cycles after
its request, as the interface manual allows. The latency of each read comes
from a 16-bit LFSR of each plane and not from ``$urandom``. The filler data
of idle cycles still does, and because those cycles moved, the ``random`` run
now draws other steps than before. All nine runs pass at every level with this model.

======================== ========== ==========
Figure                   Required   Measured
======================== ========== ==========
read throughput          100%       100%
write throughput         100%       100%
read latency             5 cycles   3 cycles
======================== ========== ==========

Checks added for the mutant survivors
-------------------------------------

============================== ===========================================================
Run                            Check
============================== ===========================================================
``mbist``, ``mbist_fault``     ``MBIST_STATUS[0]`` is polled without pause, and done may
                               not be seen before 2,566 core cycles after the
                               ``MBIST_CTRL`` write (2,560 operations of a cache bank and
                               the six cycles before the run reaches the partitions). The
                               unmutated design shows done after 2,304 ns against a bound
                               of 2,280.7 ns.
``mbist``                      In test mode MBIST runs twice, once with the strobe domains
                               held in reset and once with them released. Both runs must
                               end with done, so each clock switch must close its strobe
                               leg and open its core leg while the strobe clock runs.
``ends``                       A write with a chained write queued behind it on a second
                               plane is replaced by a write to a third plane. The first
                               plane commits the words it received, the second is left
                               unchanged and the third takes the new burst.
``ends``                       Sixteen reads on plane 1 are replaced 5 to 110 page-buffer
                               reads into their fill, with reads still out.
``repair``                     Every plane takes a map of twelve words with runs of two to
                               seven bad bytes below good ones, and is read from each byte
                               offset of the first word and written across the runs.
============================== ===========================================================

Mutant draws
------------

Every draw below was run as ``signoff run signoff/LEVEL.toml --only
design,bench,mutants`` on a copy of the working tree with the revision field
of ``ID`` (``nio_revision``), with the default seed. The draw follows the text
of each expression, and it drew the same mutants with the same numbers as the
release run. Both benches were drawn here, the bench as released first and
the bench described here after it.

=========== ============ ============ ============ ============
Level       All, before  Control,     All, now     Control, now
                         before
=========== ============ ============ ============ ============
nio_slice   29 of 30     19 of 20     29 of 30     20 of 20
nio_io      27 of 30     20 of 20     28 of 30     20 of 20
nio_top     26 of 30     16 of 20     27 of 30     17 of 20
=========== ============ ============ ============ ============

At the top, two further mutants of the draw were proved equivalent by the
sign-off and replaced. Every bench step of these draws passed on the
unmutated design, and the figures of this bench come from its final form at
all three levels.

Survivors of the release run
----------------------------

============ ===== =============================================== =====================================
Level        No.   Change                                          Outcome
============ ===== =============================================== =====================================
nio_slice    95    ``nio_march.sv:106`` bit 2 of ``address - 1``   killed in ``mbist`` and
                   stuck at 0                                      ``mbist_fault``, done after 1,856 ns
                                                                   against the 2,280.7 ns bound
nio_slice    28    ``nio_march.sv:106`` bit 2 of ``address`` in    survives, see below
                   ``address - 1`` inverted
nio_io       10    ``nio_clock_switch.sv:28`` strobe enable term   killed in ``mbist``, MBIST in test
                   stuck at 1 (read switch)                        mode with the strobe domains running
                                                                   never ends
nio_io       11    ``nio_io_flush.sv:54`` clear condition          survives, see below
                   inverted (read FIFO)
nio_io       25    ``nio_io_tx.sv:101`` reset value of             equivalent, see below
                   ``train_pattern`` bit 30 stuck at 1
nio_top      104   ``nio_sequencer.sv:370`` ``|end_ready`` stuck   killed in ``ends``, the replaced
                   at 0 in ``send_queued``                         write with a queued write behind it
nio_top      11    ``nio_skip_read.sv:161`` stay term stuck at 1   killed in ``repair`` (clustered bad
                   (slice 1)                                       bytes) and in ``random``
nio_top      0     ``nio_march.sv:85`` drain state bit stuck at 1  not seen at the top, see below
                   (slice 0)
nio_top      20    ``nio_clock_switch.sv:28`` ``core_enable``      equivalent in use, see below
                   stuck at 0 (write switch)
nio_top      24    ``nio_sync2.sv:15`` ``u_regs.u_ack_rd_sync``    survives, see below
                   first stage never reset
nio_top      91    ``nio_cache_bank.sv:29`` ``mbist_we`` stuck at  equivalent, see below
                   1 (slice 0)
nio_top      98    ``nio_slice.sv:326`` ``drain_rd`` stuck at 1 in not seen at the top, see below
                   the bank enable (slice 2)
nio_top      101   ``nio_pb_port.sv:67`` ``pb_rd_valid`` inverted  survives, see below
                   in the discard count (slice 1)
============ ===== =============================================== =====================================

Mutants left standing
---------------------

``nio_io`` 25. The training pattern shadow is read only while the training
mode is non-zero. Mode and pattern reset together and load together in the
same shadow load, so a pattern reset value never reaches ``phy_rd_data``.

``nio_top`` 20. The mutant lets the write switch open its strobe leg without
waiting for the core leg to close. The strobe leg can only open while the
write-strobe domain is out of reset. Outside test mode the MBIST sequence
holds that domain in reset from before the switch selects the core clock
until both core legs have closed, so the enable it ignores is already low.
In test mode both gates are forced, and the handover flags that the MBIST
sequence waits for are not changed. The two legs are therefore never open
together in any legal sequence, and no port can show the mutant.

``nio_top`` 0. Slice 0's engine leaves its drain wait after one cycle in place
of four and reports done three cycles early. The top's done is the AND of all
five engines, and slices 1 to 3 run the same March in step, so the top's done
and the fail bits it qualifies do not move.

``nio_top`` 91. During MBIST the collar writes on every enabled cycle,
reads included. The macro reads before it writes, and the data written in a
read cycle is the element's own write value, which the next operation writes
to the same word. Every compare sees the same data, and the cache contents
after a run are not defined.

``nio_top`` 98. In write mode the drain bank is read in cycles where the drain
takes nothing. These reads change only the slice's ``sp_rd_data`` while
``sp_rd_valid`` is low, and ``u_io`` takes read words only with valid and the
live tag.

``nio_slice`` 28. The descending elements visit 252 of the 256 addresses in
another order. With fault-free banks, and with the stuck bit that the macro
model offers, every compare reads what the March wrote. The only change at the
ports is a done 16 core cycles (14 ns) early, which the unmutated design's
margin of 23 ns over the duration bound hides. A decoder fault in the
``fakeram_256x64`` model, as ``fakeregfile_64x64`` has, would let the bench
check the descending order.

``nio_io`` 11. The read FIFO flush acknowledges as soon as it starts, before
the read-enable side has cleared. That side still sees the flush, because the
flush stays up for about four core cycles, longer than one ``rden_clk``
cycle. The
core side then counts 256 surplus credits within about 260 cycles, which sum
to zero in the sequencer's 8-bit count. The surplus could only be spent on
words that a slice has credited, and the next read spends its first
``REPAIR_ENTRIES + 4`` cycles finding its start column. A second flush started
while the late clear is still echoed back would hang the FIFO, but two stops
need two ``CMD`` writes at least seven AHB cycles apart.

``nio_top`` 24. Without its reset, the first stage of the read-side update
acknowledge keeps sampling during an AHB reset. After the release,
``UPDATE[0]`` and ``STATUS[12]`` then show a read-side acknowledge left from
before the reset one AHB cycle earlier. This needs an update pending with the
read side acknowledged and held busy across the AHB reset, and the manual
gives no value for those cycles, so the bench does not check it.

``nio_top`` 101. With ``pb_rd_valid`` inverted, the discard count falls in
cycles without a return, so a page-buffer read that is still out when a read
is abandoned can come back as a fresh word. Variable page-buffer latency and
the sixteen read replacements into a fill did not kill it, and all nine runs
also passed with the same mutation applied by hand to all four slices. A
stale word that gets through is taken before the next transfer has found its
start column, which restarts the map scan and the skip pipeline, and that is
the likely reason why no data changes.

Not run with this bench: gate-level simulation and coverage.
