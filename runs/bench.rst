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

The cache-bank model ``fakeram_256x64`` takes the same write decoder fault as
``fakeregfile_64x64``. While ``alias_instance`` in ``nio_macro_fault_pkg``
matches the macro's path, a write to word ``alias_from`` also writes word
``alias_to``. With no fault set the model behaves as before. The sign-off
uses both models for the bench, the mutants and gate-level simulation at all
three levels.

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
``mbist_fault``                A write to word 6 of slice 0's cache bank 2 also writes word
                               2. ``MBIST_FAIL`` must show bit 2 alone. Only the descending
                               elements find this fault, and only if they write word 6
                               before they read word 2.
``resets``                     Six read-enable resets during a fill of plane 1, each with a
                               repair load queued behind the read. The load reaches the
                               slice at the sequencer's minimum command spacing while five
                               abandoned reads are still returning. Each map must load with
                               the expected loaded and error bits, and a read of plane 1
                               afterwards must return the words under the last map.
============================== ===========================================================

Mutant draws
------------

Every draw below was run as ``signoff run signoff/LEVEL.toml --only
design,bench,mutants`` on a copy of the working tree, four cores a level, with
the default seed. The draw follows the text of each expression, and it drew
the same mutants with the same numbers as the release run. The columns marked
before give the bench as released, and those marked now the bench described
here, with the cache-bank decoder fault and the repair loads behind read
aborts.

=========== ============ ============ ============ ============
Level       All, before  Control,     All, now     Control, now
                         before
=========== ============ ============ ============ ============
nio_slice   29 of 30     19 of 20     30 of 30     20 of 20
nio_io      27 of 30     20 of 20     28 of 30     20 of 20
nio_top     26 of 30     16 of 20     27 of 30     17 of 20
=========== ============ ============ ============ ============

In the slice draw one mutant, and at the top two, were proved equivalent by
the sign-off and replaced. Four slice mutants (12, 18, 19 and 90) were caught
as hangs of the ``random`` run, the rest by a failing run. Every bench step of
these draws passed on the unmutated design. The survivors left are ``nio_io``
11 and 25, and ``nio_top`` 0, 20, 24, 91, 98 and 101.

The slice's sign-off in run ``trial-2`` (commit ``e2e61cd``) drew the same
default-seed mutants and caught 30 of 30 (20 of 20
control), with one more proved equivalent. The I/O partition and the top
were not judged in that run.

In run ``trial-3`` (commit ``35220de``) the two sign-off runs of each
partition drew as follows (``mutants.csv`` in each run's folder):

============ ============= ======================= =======================
Level        Run           All                     Control
============ ============= ======================= =======================
nio_slice    ``--record``  30 of 30 (27 failing,   20 of 20 (19 failing,
                           3 hung; no. 24          1 hung)
                           equivalent)
nio_slice    ``--release`` 30 of 30 (27 failing,   20 of 20 (18 failing,
                           3 hung; no. 24          2 hung)
                           equivalent)
nio_io       ``--record``  28 of 30 (11, 25 left)  20 of 20
nio_io       ``--release`` 28 of 30 (11, 25 left)  20 of 20
============ ============= ======================= =======================

The slice's hung mutants are 12, 18 and 19 (all) and 90, and in the
``--release`` run also 97 (control, ``u_repair_load.start`` stuck at 1). The
I/O partition's survivors are the two of release 1.0, whose reasons stand
below. The top's draws in ``trial-3`` (both runs: 27 of 30, 17 of 20
control) were the same as in the release run below.

In the release run ``release-1.1`` (commit ``5c04220``) the two sign-off
runs of each level drew as follows (``mutants.csv`` in each run's folder):

============ ============= ======================= =======================
Level        Run           All                     Control
============ ============= ======================= =======================
nio_slice    ``--record``  30 of 30 (28 failing,   20 of 20
                           2 hung; no. 24
                           equivalent)
nio_slice    ``--release`` 30 of 30 (28 failing,   20 of 20
                           2 hung; no. 24
                           equivalent)
nio_io       ``--record``  28 of 30 (11, 25 left)  20 of 20
nio_io       ``--release`` 28 of 30 (11, 25 left)  20 of 20
nio_top      ``--record``  27 of 30 (0, 20, 24     17 of 20 (91, 98, 101
                           left; two equivalent)   left)
nio_top      ``--release`` 27 of 30 (0, 20, 24     17 of 20 (91, 98, 101
                           left; two equivalent)   left)
============ ============= ======================= =======================

The slice's hung mutants are 12 and 18 in both runs; 19, 90 and 97, which
hung in ``trial-3``, were caught by a failing run in these draws. The survivors are the eight of release 1.0,
whose reasons stand below; the table below lists the release 1.0 run's
survivors and the tests that killed the others.

Survivors of the release 1.0 run
--------------------------------

============ ===== =============================================== =====================================
Level        No.   Change                                          Outcome
============ ===== =============================================== =====================================
nio_slice    95    ``nio_march.sv:106`` bit 2 of ``address - 1``   killed in ``mbist`` and
                   stuck at 0                                      ``mbist_fault``, done after 1,856 ns
                                                                   against the 2,280.7 ns bound
nio_slice    28    ``nio_march.sv:106`` bit 2 of ``address`` in    killed in ``mbist_fault``, the
                   ``address - 1`` inverted                        descending elements skip word 6 and
                                                                   miss the cache-bank decoder fault
nio_io       10    ``nio_clock_switch.sv:28`` strobe enable term   killed in ``mbist``, MBIST in test
                   stuck at 1 (read switch)                        mode with the strobe domains running
                                                                   never ends
nio_io       11    ``nio_io_flush.sv:54`` clear condition          not seen at the top, see below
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
nio_top      24    ``nio_sync2.sv:15`` ``u_regs.u_ack_rd_sync``    equivalent, see below
                   first stage never reset
nio_top      91    ``nio_cache_bank.sv:29`` ``mbist_we`` stuck at  equivalent, see below
                   1 (slice 0)
nio_top      98    ``nio_slice.sv:326`` ``drain_rd`` stuck at 1 in not seen at the top, see below
                   the bank enable (slice 2)
nio_top      101   ``nio_pb_port.sv:67`` ``pb_rd_valid`` inverted  equivalent in use, see below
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

``nio_io`` 11. The read FIFO flush acknowledges one cycle after it starts,
before the read-enable side has cleared. The ports of ``u_io`` show it,
because ``sp_rd_flush_ack`` rises early and, after the flush, ``sp_rd_credit``
pulses 256 times with no word read, against the flush and credit rules of the
interface manual. A bench of ``nio_io`` alone would catch it. The top does
not show it, for the reasons below, which a run of ``ends`` and ``random``
with the mutation applied by hand confirmed (four flush cycles, 133 surplus
credits 140 cycles after the request and 256 after 300).

- The flush output stays up for four core cycles (3.6 ns), longer than one
  ``rden_clk`` cycle, so the read-enable side still sees the flush and clears
  its pointers and the flop head.
- The core side sends one credit a cycle from zero up to the stale read
  pointer and, once the cleared pointer arrives, on to 256. The sequencer restarts its 8-bit count
  at 128 when the flush ends, and the 256 credits bring it back to the same
  value about 270 core cycles after the stop.
- The count is too high only while the first 128 credits arrive, until about
  140 cycles after the stop. Words are requested only once a slice has
  credited them, and the read that follows a stop first spends
  ``REPAIR_ENTRIES + 4`` (100) cycles finding its start column and then fills
  its first segment. More than 128 words cannot be credited before about 230
  cycles, so the FIFO cannot be overfilled. Later the count is low but rises
  by one a cycle, as fast as the sequencer can request.
- A second flush started while the late clear is still echoed back, about
  12 ns after the first, would hang the FIFO. Two stops need two ``CMD``
  writes, which the ``CMD`` handshake spaces at least seven AHB cycles
  (28 ns) apart. A core reset gives the same surplus with the same outcome,
  and a read-enable reset leaves no stale pointer because the read-enable
  side's pointers reset with it.

``nio_top`` 24. ``u_ack_rd_sync`` in ``u_regs`` is reset by the AHB-side copy
of ``rden_rst_n`` (``u_ahb_rden_rst_sync``), not by ``ahb_rst_n``. Both stages
are held in reset until the second ``ahb_clk`` edge after the pin is
released, and the output is the second stage, so the first stage's missing
reset could only show through the value it samples at that second edge.
That value is the read side's update acknowledge. Outside test mode
``rden_clk`` must run once the pin is released, and its first rising edge,
at most 2.2222 ns after release, clears the acknowledge, because the read
side's own synchronizer still holds its reset. The acknowledge can rise again
at the fifth ``rden_clk`` edge at the earliest (two edges of the reset
synchronizer, then the update synchronizer), more than 8.9 ns after release.
The second ``ahb_clk`` edge comes 4 to 8 ns after release, so the first stage
holds zero there with or without its reset, and ``UPDATE[0]`` and
``STATUS[12]`` never change. In test mode the synchronizers pass the pins
straight through, but that mode is for scan only and the synchronizer is
kept out of the chains.

``nio_top`` 101. With ``pb_rd_valid`` inverted, slice 1's discard count falls
in cycles without a return rather than with one. Only a stop (a read end, a
retarget or an abort) leaves reads out, because a fill that ends by itself has
issued no read past its last word. Let the slice take the end in cycle T. The
fill stops in T+1 with at most five reads out, four issued in the last four
cycles and one in T+1, and all of them return in cycles T+2 to T+6 because the
page buffer answers within 4 cycles. The sequencer sends nothing to a slice
for 7 cycles after a command, so the next command is taken in T+8 at the
earliest and its first page-buffer read returns in T+13 at the earliest.
Cycles T+2 to T+12 hold at least six cycles without a return, which bring a
count of five to zero, so no new word is dropped. A stale word that gets
through arrives by T+6, before a repair load collects words (from T+11) and
long before a transfer's page-buffer side starts. It can leave a cache write
past the old transfer's last word, a step of the map lookup or a word in the
skip pipeline, and the next transfer overwrites or reloads each of these
before use. The new ``resets`` check reaches the tightest case, five reads out
and the queued repair load sent at the minimum spacing. With the mutation
applied by hand, the count there reaches zero with one cycle to spare before
the first repair word can return, and every map loads. At the slice's own
ports a repair load may follow an end three cycles after it, which would drop
map words, but the sequencer never drives a slice that way.

Release 1.2 draw
----------------

The configuration ``nio_top_refused`` (the patched register file with the
patched bench and its tenth run, ``refused``) was drawn as ``signoff run
signoff/nio_top_refused.toml --only lock,design,bench,mutants`` on four cores
with the default seed. It drew the same 50 mutants with the same numbers and
changes as the base top, drawn again beside it. Only mutants 4, 31 and 93 in
``nio_ahb_regs.sv`` moved, by the five lines that the patch adds above them.
The draw caught 27 of 30 (12 and 15 proved equivalent) and 17 of 20 control
mutants, and the survivors are the six of the base top (0, 20, 24, 91, 98 and
101), whose reasons above stand.

No mutant of the draw lies in the changed logic, so the mutations below were
applied to it by hand. Each fails the ``refused`` run.

================================================ ==========================================
Change in ``nio_ahb_regs.sv``                    First failing check of ``refused``
================================================ ==========================================
flag set from ``error_first``, a cycle late      refused read of ``ERRORS`` shows bit 4
                                                 clear in its first ERROR cycle
flag set without the synchronized reset term     refusal in the second cycle after AHB reset
                                                 sets the flag
clear wins over a refusal on the same edge       flag held through a clear on that edge
bit 4 not in the clear                           write of one leaves the flag set
bit 4 kept through the AHB reset                 ``ERRORS`` in the first cycle after reset
``error_start`` without the synchronized reset   lone ERROR cycle behind a refusal in the
                                                 first cycle after AHB reset
flag set by refused writes only                  byte read leaves the flag clear
flag set without ``ahb_hready``                  refusal dropped behind another slave's
                                                 wait sets the flag
================================================ ==========================================

The break-before-make check of the clock switches (``make sim-switch``) runs
every run of the top's bench on the RTL. It does not catch ``nio_top`` 20
either, applied by hand to the write switch alone. The mutated strobe leg
ignores only the core enable, so it could open beside the core leg only when
the core leg closes later than the strobe leg opens. The select falls on a
``core_clk`` edge, the core leg closes two ``core_clk`` edges later (1.78 ns)
and the strobe leg opens at the second ``wstb_clk`` edge at the earliest
(more than 2.22 ns). Outside test mode the strobe domain is also still held in
reset then. The two enables therefore never overlap at the signed-off periods.

Draw of release 1.2's repaired RTL
----------------------------------

Run ``ci-r13``: ``.ci/run`` in a clean clone of commit ``e1b5345`` with an
empty HOME, 2026-12-24 from 15:03 UTC, which runs ``signoff run --only
lock,design,bench,mutants,coverage`` at each level with the default seed. The
RTL changed at every level, so the draw and its numbers differ from the
release 1.0 draw above; the survivors are matched to earlier ones by their
change.

=========== ================ ================= ==========================================
Level       All              Control           Survivors
=========== ================ ================= ==========================================
nio_slice   30 of 30 (1 eq.) 19 of 20          102
nio_io      27 of 30         20 of 20          11, 16, 26
nio_top     27 of 30 (1 eq.) 16 of 20          0, 20, 24, 91, 97, 98, 101
=========== ================ ================= ==========================================

``nio_io`` 11 and 26 are the changes of ``nio_io`` 11 and 25 above, and
``nio_top`` 0, 20, 24, 91, 98 and 101 those of the same numbers, so their
reasons stand. Three survivors are new:

- ``nio_io`` 16, ``nio_io_tx.sv:225``: ``register_valid`` stuck at 1 in the
  enable of the flop head's slot 1. While the head is full with its write
  position at slot 1, the slot then takes the last fetched word again over
  the oldest unread one. The ``ports`` run's case "reads with pauses" (ctrl
  case 5, twelve reads with pauses of up to 1 to 12 read-enable cycles)
  fails on it (``read with pauses of up to 4 cycles: word 81 is
  a36b377286887205, expected 4444760827c8861c``), applied by hand. With the
  ``ports`` and ``ports_io`` runs added to the I/O partition's design,
  ``signoff run signoff/nio_io.toml --only lock,design,bench,mutants,coverage``
  at commit ``f000132`` plus that change (2026-12-24, 15:38 UTC) caught 28 of
  30, with 11 and 26 standing.
- ``nio_top`` 97, ``nio_sequencer.sv:715``: ``quiet != QUIET_CYCLES`` stuck at
  0, so ``sp_rd_done`` never rises again after the first read and a read of
  fewer than four words never shows ``STATUS[3]``. The ``ports`` run's case
  "short reads" (ctrl case 4, reads of 1 to 3 words each after a 64-word
  read) fails on it (``read ready: STATUS[3] stayed 0 for 20000 ns``),
  applied by hand.
- ``nio_slice`` 102, ``nio_slice.sv:340``: ``!host_ce[b]`` stuck at 1 in
  ``pb_ce``. In a cycle where a fill word meets a host read in its bank, the
  bank then also writes the fill word at the host's row. The macro returns
  the row's old word in a write cycle, so the host still reads its word, and
  the held write puts the fill word at its own row in the next cycle. Only
  the row that the host has just read is overwritten, and the host side reads
  each word of a half once before the half is filled again, so no port can
  show the mutant. It stands with this reason.

Coverage in the same run: lines 99.7% (725 of 727) and branches 99.7% (321
of 322) in ``nio_slice``, 98.1% (406 of 414) and 97.8% (175 of 179) in
``nio_io``, 99.3% (1,480 of 1,490) and 99.2% (620 of 625) in ``nio_top``.

Coverage
--------

Coverage passes at all three levels with this bench, run as ``signoff run
signoff/LEVEL.toml --only design,bench,coverage`` on a copy of the working
tree. Every bench step passed in these runs too.

=========== ======================== ========================
Level       Lines                    Branches
=========== ======================== ========================
nio_slice   99.7% (716 of 718)       99.7% (315 of 316)
nio_io      98.1% (406 of 414)       97.8% (175 of 179)
nio_top     99.3% (1,454 of 1,464)   99.2% (608 of 613)
=========== ======================== ========================

Not run with this bench: gate-level simulation. The decoder fault of the
``fakeram_256x64`` model is therefore untried on the netlists, where the
macro instance may be renamed.

Mutants in run ``release-1.2b``
-------------------------------

``signoff run --record`` at each level in run ``release-1.2b`` (2026-12-25,
runs/closure.rst) drew its mutants on the RTL of that run, with the default
seed. Its survivors, matched to earlier ones by their change:

- ``nio_slice``: 102, whose reason stands (above).
- ``nio_io``: 11 and 26, whose reasons stand, and 12, which is new:
  ``nio_io.sv:126``, ``test_mode`` stuck at 0 in ``!strobe_hold ||
  test_mode``. Without the term, scan test would let the MBIST hold flop,
  which shifts scan data like any other flop, hold the strobe domains in
  reset through the hold's synchronizers, which pass their input straight
  through in test mode. Outside scan test ``strobe_hold`` is 0 whenever
  ``test_mode`` is 1: the core reset clears it, and MBIST does not run in
  test mode. The sign-off bench runs no scan capture and may not load a
  flop from inside, so no bench case can show the mutant. It stands with
  this reason; the scan shift of ``make sim-scan`` runs on the final
  netlists, not on mutants.
- ``nio_top``: 0, 20, 91, 98 and 101, the changes of those numbers above,
  and 25, which is the change of 24 above (``u_regs.u_ack_rd_sync.stage1``
  never reset) under a new number, since the top's RTL gained the port
  gates of the strobe reset pins. Their reasons stand. The new gates add
  mutation points of their own; no survivor of this run lies in them. In
  two-state RTL simulation a stuck-at-1 on a pin term of those gates cannot
  show at the ports, because ``u_io`` already holds the same outputs at zero
  while the pin is low; the top's gate-level run ``ports_io`` from random
  flop states is the case that needs them.

Mutants in run ``release-1.2d``
-------------------------------

``signoff run --record`` at each level in run ``release-1.2d`` (2026-12-25,
runs/closure.rst) drew its mutants on the same RTL with the default seed.
Its survivors are slice 102; I/O 11, 12 and 26; and top 0, 20, 25, 91, 98
and 101: the numbers of run ``release-1.2b`` above, and the same numbers
and changes, line for line in the sign-off's mutant lists, as in run
``release-1.2c``. Their reasons above stand.
