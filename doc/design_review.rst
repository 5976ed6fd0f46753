Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits and mode changes, and the budgets.
Each row below is a fault shown with a failing case, the fix taken into the
specification, and the test or run that covers it. Rows R1 to R8 come from the
first review of the plan, C1 to C6 from a second review of the plan, and T1
to T7 from a review of the test clock select, a change of the clock structure
after RTL freeze whose reason is the flat timing report of the die (hold down
to -131.3 ps inside ``u_io`` in ``shift`` and ``capture``). Rows E1 to E5
come from the review of the plan's section "Release 1.2", the refused-access
flag made in metal on the top's layout of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 32 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Strobe-domain clocks divided from DQS and RE toggle only during a
       burst. The flop head cannot be loaded before the first read-enable
       edge, the last words of a write burst are stranded in the receive
       pipeline, and strobe-side resets cannot complete.
     - The PHY supplies two continuous 450 MHz clocks and qualifies each
       cycle with ``phy_wr_valid`` or ``phy_rd_en``. A strobe clock stops only
       under reset and runs 16 cycles after release before the first word.
     - Bench runs ``workload`` (read latency figure) and ``resets`` (strobe
       clock stopped under reset and restarted).
   * - R2
     - high
     - In ``mbist`` the read FIFO macros are read on ``core_clk`` while their
       first read register was the flop head on ``rden_clk``, held in reset.
       Every read of ones fails on those two macros.
     - Each macro has its own first read register in its wrapper, on the
       macro's switched read clock. The engine compares after it, and MBIST
       entry holds the flop head's load off.
     - Bench runs ``mbist`` and ``mbist_fault``.
   * - R3
     - high
     - A reset of one side of a FIFO cleared only that side, so the other side
       re-read old words and a pointer jump changed several Gray bits at once.
       A read-side reset in mid-burst left old words in flight.
     - Flush by a four-phase handshake seen by both sides. A strobe-domain
       reset aborts the core-side transfer, and spine words carry a transfer
       tag so words of a cancelled transfer are dropped.
     - Bench run ``resets``.
   * - R4
     - medium
     - A retarget from column 0 to column 8192 left prefetched words in the
       FIFO, and half 0 never reached its segment end, so both sides waited.
     - A transfer end or retarget cancels reads in flight and flushes the read
       FIFO. Ownership of a half passes at a transfer end as well.
     - Bench runs ``random`` and ``ends``.
   * - R5
     - medium
     - Chains kept inside one clock domain cannot be balanced within 10%,
       because small domains give short chains.
     - Chains may change domain inside a level, with segments ordered by
       domain and a lockup latch at each change. All chains fall in one window,
       299 to 331 flops at trial synthesis.
     - Scan shift simulation and the floorplan and scan check (not yet built).
   * - R6
     - medium
     - A reset of ``ahb_rst_n`` alone during a write burst returned the slips
       and DBI enables to reset values at an arbitrary phase. Holding
       ``ahb_hreadyout`` low in reset breaks AHB-Lite.
     - Settings are shadowed in the consuming domain and loaded only while
       the path is idle. The slave keeps ``ahb_hreadyout`` high in reset and
       gives the ERROR response for logic in reset.
     - Bench run ``resets``.
   * - R7
     - low
     - One read register per half, behind bank select, let a parallel March C-
       compare only two banks per cycle.
     - Each bank has its own first read register, and bank select moves to
       the next stage.
     - Bench run ``mbist_fault``; bank-to-FIFO latency script (not yet built).
   * - R8
     - medium
     - A 10 um strip between the slices and ``u_io`` had to carry every
       east-west top net, at least 272 wires against about 273 tracks.
     - The strip is sized from its crossing count (about 24 um), and ``u_io``
       takes its settings, MBIST and scan pins on its west edge.
     - Top global route with no overflow (not yet run).
   * - C1
     - high
     - Words that wait in the write FIFO for a free half are cleared when the
       transfer ends, because every transfer end flushed the FIFO.
     - A normal write end or retarget first sends the words already in the
       write FIFO to the slice and commits them. The write FIFO is flushed
       only on a reset or an abort.
     - Bench run ``ends`` (write ends right after the last word, on a
       segment boundary and before any word).
   * - C2
     - high
     - A read retargeted to word 502 of a segment drains the ten words left
       in the first half, then starves for about 430 ns while the other half
       fills, and the PHY cannot be stalled.
     - Segments are counted from the transfer's start word, so the first half
       holds 512 words unless the transfer is shorter.
     - Bench run ``ends`` (retarget to word 502, reading past the segment
       end).
   * - C3
     - medium
     - The repair map is read through the bad columns it describes. A stuck
       bit in one entry can still leave the map ascending, so a wrong map is
       accepted.
     - The map is stored in four copies, each entry with its complement. Each
       entry is taken from the lowest copy whose pair agrees, and the map is
       rejected when no copy agrees.
     - Bench run ``repair`` (corrupted entries in earlier copies, no good
       copy, out of order).
   * - C4
     - medium
     - With a non-zero UI slip the last bits of a transmit burst fall in a
       word that is never sent, and on receive an early lane's first bits lie
       in the cycle before ``phy_wr_valid``.
     - Transmit valid is extended by one word when any slip is non-zero. The
       receive gearbox registers the PHY word in every cycle, and the PHY
       delivers sampled data in the cycle before ``phy_wr_valid``.
     - Bench run ``training``.
   * - C5
     - medium
     - The per-lane delay codes sat in the AHB register file unshadowed, so an
       AHB reset moved the PHY sampling points in mid-burst.
     - The delay codes are shadowed in their strobe domain like the other
       settings, and every shadow loads only on an explicit update while its
       path is idle.
     - Bench run ``resets`` (AHB reset during a write burst).
   * - C6
     - medium
     - Scan capture paths between clock domains, for example the bypass
       register on the write clock into a first read register on the core
       clock, are timed in no mode.
     - A capture mode (``test_mode`` 1, ``scan_en`` 0, every clock from the
       tester clock) is added and closed at both corners.
     - Capture-mode constraints are written for every level. Their timing
       is judged once scan is inserted and the clock trees are built.
   * - T1
     - high
     - Nothing said when ``test_mode`` may change. With the select, a change
       while the clocks run switches the strobe pins of ``u_io`` between two
       unrelated clocks, which gives a runt pulse or an edge at an arbitrary
       time, and the clock switches pass it to the FIFO banks. The bench's
       MBIST section changed ``test_mode`` with every clock running.
     - ``test_mode`` changes only while all four resets are asserted, and
       the die is brought up again after test (Modes).
     - Bench run ``mbist`` with an assertion that ``test_mode`` changes only
       under reset.
   * - T2
     - high
     - The tap of the test leg was not defined against the top's tree step,
       which delays the partition clock pins. Tapped at the leaf, the strobe
       pins come early by that delay; tapped after it, late by the select and
       a wire of up to 150 um. ``u_io`` closed its test-mode hold with all
       three pins clocked together.
     - The tree step taps each test leg above the ``core_clk`` pin of
       ``u_io`` after its delay is set, adds a repeater and delay buffers, and
       balances the strobe pins to within 10 ps at the slow corner
       (Clocking).
     - The tree step's arrival report and flat timing in ``shift`` and
       ``capture`` at both corners.
   * - T3
     - high
     - The layout flow holds the test legs off, so its hold repair no longer
       sees what the test modes see at the strobe pins of ``u_io``: the
       settings from the AHB registers, the chains into ``u_io`` and the PHY
       inputs.
     - Once the tree is built the layout constraints add a clock of their
       own at the selects' outputs at the test legs' arrival, with hold
       checks only, so that repair pads those paths.
     - Top sign-off slack in ``shift`` and ``capture`` at the fast corner,
       and flat timing.
   * - T4
     - low
     - A case on B2 alone leaves an inferred gating check at the select
       between asynchronous clocks, and the flattened cell names must match.
     - The layout constraints find the cells by name, hold B2 at 0 and
       disable inferred gating checks on them, with the rule of T1 as the
       reason.
     - The flow through placement in CI (no unmatched constraint).
   * - T5
     - low
     - The select adds its delay to the strobe clocks in ``func`` and
       ``mbist``.
     - None beyond repair, which sees the functional leg.
     - Top sign-off and flat timing in ``func`` and ``mbist``.
   * - T6
     - low
     - Scan and MBIST do not test the functional leg of the select.
     - Listed as covered by the functional PHY test (Clocking).
     - Bench run ``training`` on the netlist.
   * - T7
     - low
     - The documents described the old clocking in the test modes.
     - Clocking and Modes describe the select.
     - This document and the specification.
   * - E1
     - high
     - The release run's path (I/O partition 2 h 24 min to 3 h 0 min, top
       1 h 14 min, ECO about 34 min, sign-off and checks of the ECO'd top
       about 1 h 8 min) leaves no room to try the ECO inside the release
       run.
     - The ECO's script, patches and configuration are proved on a kept top
       database of release 1.1 first. The release run starts within the
       first quarter hour of a session, keeps the base top's sign-off off its
       path, and its timeline is recorded stage by stage.
     - The proof run of the ECO on release 1.1's kept top database
       (``refused-proof-3``, runs/eco_refused.rst), and the release run's
       record (not yet run).
   * - E2
     - medium
     - A refused access sampled in the first cycle after ``ahb_rst_n`` rises,
       before the synchronized reset has released, is answered OKAY, and the
       next transfer gets a lone ERROR cycle with ``ahb_hreadyout`` high. The
       flag would be cleared at that edge and read 0.
     - The D input of the response's first flop (``error_first``) takes the
       synchronized reset as one more term, so the access is answered OKAY,
       changes nothing and sets no flag.
     - Patched bench, a refused access in the first cycle after an AHB reset
       alone, followed at once by a legal write, with both responses and
       ``ERRORS[4]`` checked (run ``refused``, which fails on release 1.1's
       register file, runs/bench.rst).
   * - E3
     - medium
     - The flag flop's scan enable and scan input were left tied, against
       the rule that scan replaces every flop but the synchronizer stages.
       The scan check counted every spare scan flop apart by its name, so it
       could not see the flop missing from the chains.
     - The flag flop joins the chain that passes the register file's error
       flops, with its scan enable on the scan-enable net. The chain stays
       within 350 flops and the die's chains within 10%, and the MBIST and
       scan map gives the new order. The scan check counts a spare flop whose
       clock is off its tie net as a chain flop.
     - ``make sim-scan`` on the ECO'd top through all 52 chains with the flag
       flop counted, and a case in ``tests/cases`` with the flop left off its
       chain, which the check must fail (``scan_demo_spare_loose`` in
       ``make sim-cases``); on ``refused-proof-3`` all 16,882 chain flops
       shift, the flag flop on chain 49.
   * - E4
     - medium
     - The project's checks read the base layout variant by its path and
       share work folders, so a check of the ECO's layout would read the
       base one.
     - Every check takes the layout variant as a parameter and works in that
       variant's own folder.
     - The ECO's checks, with the variant named in their logs, and one check
       run on the base and on a second variant side by side (flat timing,
       ``func`` at the slow corner, each in its own folder with its own
       figures); ``make checks VARIANT=refused`` on ``refused-proof-3``.
   * - E5
     - medium
     - A fallback to routing the whole top again moves the slices' trimmed
       clock pins and the wires beside them, against margins of +5.3 ps (top
       hold) and +8.3 ps (flat setup).
     - Clock nets are always held. Where the route of the changed nets
       leaves router markers, only the nets at the failing pins are cleared
       and routed again, and the whole block only after three well-founded
       attempts have failed.
     - The ECO's record (nets changed, nets routed again, layers changed,
       markers per iteration, runs/eco_refused.rst), ``signoff run`` of the
       ECO's configuration and flat timing on ``refused-proof-3``.
