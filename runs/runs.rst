Runs
====

Every run that decided something, in order. Placement figures are at the slow
corner with ideal clocks, as the flow reports them after detailed placement
(``3_detailed_place.rpt``), and their hold counts are before the clock tree.
Overflow is from the global route of each run. Routed runs give the router's
and the DRC deck's markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold misses
     - Overflow
     - DRC
     - Area (um2)
   * - ``place-64``
     - ``nio_slice``
     - placement
     - 0
     - 0
     - not judged
     - 0
     - not routed
     - 4,716 (46% of core)
   * - ``place-96``
     - ``nio_slice``
     - placement
     - 0 (worst +72.6)
     - 0
     - 110
     - 0
     - not routed
     - 5,143 (50.5%)
   * - ``place-96``
     - ``nio_io``
     - placement
     - 0 (worst +50.0)
     - 0
     - not judged
     - 0
     - not routed
     - 2,298 (48.2%)
   * - ``place-buffers``
     - ``nio_top``
     - trial global route
     - not judged
     - not judged
     - not judged
     - 158,732
     - not routed
     - not judged
   * - ``place-straps``
     - ``nio_top``
     - placement
     - −169.1
     - −245.3
     - 228
     - 0
     - not routed
     - 48,601 (with partitions)
   * - ``place-tester``
     - ``nio_top``
     - placement
     - 0 (worst +34.8)
     - 0
     - 228
     - 0
     - not routed
     - 48,660 (with partitions)
   * - ``cts-stock``
     - ``nio_slice``
     - clock tree
     - −114.1
     - −12,449.9
     - 170
     - not run
     - not routed
     - not judged
   * - ``cts-hooks``
     - ``nio_slice``
     - clock tree and repair
     - 0 (worst +42.9)
     - 0
     - 0 (worst +10.0)
     - not run
     - not routed
     - 5,247 (52%), 17,960 cells
   * - ``route-1``
     - ``nio_slice``
     - GDS, ``signoff run``
     - 0 (worst +20.0)
     - 0
     - 1 in ``func`` (-0.8), removal -40.5 in test modes
     - 0
     - 0
     - 5,621 (55.6%), 19,139 cells
   * - ``route-1``
     - ``nio_io``
     - GDS, ``signoff run``
     - 0 (worst +26.8)
     - 0
     - 263 in test modes (-76.2), 1 in ``func`` (-14.7)
     - 0
     - 0
     - 57.9%, 12,789 cells
   * - ``cts-hold``
     - ``nio_io``
     - clock tree, stopped (RSZ-0060)
     - not judged
     - not judged
     - 2,053 (-294.7)
     - not run
     - not routed
     - not judged
   * - ``route-2``
     - ``nio_slice``
     - GDS, ``signoff run``
     - 0 (worst +43.3)
     - 0
     - 0 (worst +3.8)
     - 0
     - 0
     - 2,754 (55.0%), 18,526 cells
   * - ``top-trial``
     - ``nio_top``
     - detailed route, three passes
     - 0 (worst +69.2)
     - 0
     - PHY and page-buffer inputs (-184.7)
     - 0
     - 329 router markers
     - 6,771 logic cells
   * - ``top-a``
     - ``nio_top``
     - global route
     - 0 (worst +67.3)
     - 0
     - page-buffer inputs (-39.6, estimate)
     - 0
     - not routed
     - not judged
   * - ``top-b``
     - ``nio_top``
     - global route
     - -25.8 (TNS -50.2)
     - -50.2
     - worst -20.3
     - 0
     - not routed
     - 48,901 with partitions (61%)
   * - ``route-2``
     - ``nio_io``
     - GDS, partial ``signoff run``
     - 0 (worst +25.6)
     - 0
     - 54 to 91 in test modes (-60.5), 1 in ``mbist`` (-0.7)
     - 0
     - 0 router markers
     - not judged
   * - ``top-c``
     - ``nio_top``
     - GDS, partial ``signoff run``
     - 0 (flow's +13.1)
     - 0
     - PHY output hold in test modes (-64.6), page-buffer inputs (-53.8)
     - 0
     - 0 router markers
     - not judged
   * - ``route-3``
     - ``nio_slice``
     - GDS, ``signoff run``
     - 0 (worst +32.2)
     - 0
     - 0 (worst +5.8)
     - 0
     - 0
     - 2,769 (55.2%), 18,704 cells
   * - ``route-3``
     - ``nio_io``
     - GDS, ``signoff run``
     - 0 (worst +16.8)
     - 0
     - 18 in test modes (-8.8), removal 2 (-7.5)
     - 0
     - 0
     - 1,814 (58.2%), 12,975 cells
   * - ``eco-trial``
     - ``nio_io``
     - timing ECO on ``route-1``, stopped in detailed routing
     - not judged
     - not judged
     - 527 cells added
     - not judged
     - about 158,000 in the first pass
     - not judged
   * - ``slew-trial``
     - ``nio_slice``
     - GDS, ``signoff run`` of ``slack`` and ``electrical``
     - 0
     - 0
     - 0
     - 0
     - 0
     - not judged
   * - ``top-d``
     - ``nio_top``
     - GDS, ``signoff run``
     - 0 (flow's +18.3)
     - 0
     - PHY output hold in test modes (-49.5), one scan input (-16.8)
     - 0
     - 0
     - 8,583 logic cells, 96,374 on the die
   * - ``route-4``
     - ``nio_slice``
     - GDS, ``signoff run``
     - 0 (worst +15.3)
     - 0
     - 2 at the fast corner (-0.8)
     - 0
     - 0
     - 2,809 (55.6%)
   * - ``route-4``
     - ``nio_io``
     - GDS, ``signoff run``
     - 0 (worst +8.4)
     - 0
     - 141 in test modes (-17.0), removal 4 (-8.2)
     - 0
     - 0
     - 1,808 (56.5%)
   * - ``eco-4``
     - ``nio_slice``, ``nio_io``
     - ECO on ``route-4``, stopped in detailed routing
     - not judged
     - not judged
     - 5 and 175 hold buffers, all met on extracted parasitics
     - not judged
     - 171,724 at half of the first pass (I/O)
     - not judged
   * - ``gp1``, ``gp2``
     - ``nio_top``
     - trials with the ``route-3`` views: global routing (``gp1``), placement (``gp2``)
     - flow's +39.6 (clock tree), not read after routing
     - 0
     - flow's +9.5
     - 0
     - not routed
     - not judged
   * - ``top-e``
     - ``nio_top``
     - global routing, stopped
     - flow's +0.1 (clock tree)
     - not judged
     - flow's +10.0
     - not cleared after 50 extra iterations
     - not routed
     - not judged
   * - ``top-f``
     - ``nio_top``
     - GDS, ``signoff run``
     - 0 (worst +8.7)
     - 0
     - 74 PHY inputs in ``func`` (-203.4), 4 in test modes (-14.7)
     - 0
     - 0
     - 9,012 logic cells, 99,007 on the die
   * - ``top-g``
     - ``nio_top``
     - GDS, ``signoff run`` of ``slack``, ``electrical``, ``clocks``
     - 0
     - 0
     - 3 in test modes (-20.8)
     - 0
     - 0 router markers
     - not judged
   * - ``route-5``, ``eco-5``
     - ``nio_slice``
     - GDS after the ECO, ``signoff run``: SIGNOFF PASS
     - 0 (worst +15.2)
     - 0
     - 0 (worst +6.1)
     - 0
     - 0
     - 2,809 (55.6%)
   * - ``route-5``, ``eco-5``
     - ``nio_io``
     - GDS after an ECO under ``capture`` and ``shift``, ``signoff run``
     - 71 in ``func`` (-157.3), 71 in ``mbist`` (-163.5)
     - -4,820 (``func``)
     - 1 in test modes (-2.9)
     - 0
     - 0
     - not recorded
   * - ``eco-5b``
     - ``nio_io``
     - GDS after an ECO under the layout SDC, ``signoff run``
     - 0 (worst +8.0)
     - 0
     - 135 in test modes (-13.1), removal 4 (-8.6)
     - 0
     - 0
     - 1,812 (56.6%)
   * - ``top-h``
     - ``nio_top``
     - GDS after the ECO, ``signoff run``
     - 1 in ``func`` and ``mbist`` (-4.3)
     - -4.3
     - 0
     - 0
     - 0
     - see runs/closure.rst
   * - ``eco-6``
     - ``nio_io``
     - GDS after a second ECO round under ``capture`` and ``shift``, ``signoff run``
     - 66 in ``func`` (-145.4), 69 in ``mbist`` (-151.6)
     - -4,411 (``func``)
     - 1 in test modes (-2.9)
     - 0
     - 0
     - 1,834.6
   * - ``eco-6b``
     - ``nio_io``
     - GDS after the second round with the barred cells and the fast corner alone, ``signoff run``
     - 29 in ``func`` (-45.7), 46 in ``mbist`` (-51.9)
     - -591 (``func``)
     - 0 (worst +0.6)
     - 0
     - 0
     - 1,840.2
   * - ``eco-6c``
     - ``nio_io``
     - GDS after a third round, setup by sizing under ``mbist``, ``signoff run``
     - 0 (worst +0.7)
     - 0
     - 1 in test modes (-2.1)
     - 0
     - 0
     - 1,840.3
   * - ``eco-6d``
     - ``nio_io``
     - GDS after a fourth round, hold at single endpoints, ``signoff run``: SIGNOFF OPEN
     - 1 in ``func`` (-40.3), 1 in ``mbist`` (-46.5)
     - -40.3 (``func``)
     - 0 (worst +8.4)
     - 0
     - 0
     - 1,842.1
   * - ``top-i``
     - ``nio_top``
     - GDS after the ECO with ``repair_design``; ``signoff run --only slack,clocks,electrical``
     - 1 in ``func`` and ``mbist`` (-48.4, into ``u_io`` on the views of ``eco-6``)
     - -48.4
     - 0
     - 0
     - not judged
     - not judged
   * - ``top-j``
     - ``nio_top``
     - ECO stopped in detailed routing (``DRT-1231``)
     - not judged
     - not judged
     - not judged
     - 0
     - not routed
     - not judged
   * - ``top-k``
     - ``nio_top``
     - GDS after the ECO with its three edits, ``signoff run``
     - 0 (worst +23.0)
     - 0
     - 0 (worst +5.3)
     - 0
     - 0
     - 1,354.5 (top cells)

   * - ``eco-7``
     - ``nio_io``
     - GDS after rounds 1 to 3 of ``eco-6c`` and a new fourth, one buffer of least delay at each endpoint, ``signoff run``: SIGNOFF OPEN
     - 1 in ``mbist`` (-4.7)
     - -4.7
     - 0 (worst +6.7)
     - 0
     - 0
     - 1,840.7
   * - ``eco-7b``
     - ``nio_io``
     - GDS after a fifth round, setup sizing under ``mbist``, ``signoff run``: SIGNOFF PASS
     - 0 (worst +0.6)
     - 0
     - 0 (worst +5.6)
     - 0
     - 0
     - 1,840.7
   * - ``top-l``
     - ``nio_top``
     - GDS after the ECO with the slices' clock pins balanced, ``make flat-sta``
     - flat: 1 (-1.1)
     - flat: -1.1
     - flat: 0 (worst +5.2)
     - 0
     - not judged
     - not judged
   * - ``top-m``
     - ``nio_top``
     - GDS after a second ECO round, SLVT port buffers on the read-valid inputs, ``signoff run``: SIGNOFF PASS
     - 0 (worst +40.5)
     - 0
     - 0 (worst +2.0)
     - 0
     - 0
     - 1,356.3 (top cells)

   * - ``clean-1``
     - all three
     - ``make signoff`` in a clean clone with build/ empty (partitions' stages at ``629f70f`` and ``5ccb675``, the top at ``c5c47d7``, its ``vt`` round and later steps again at ``1c9735b``); GDS at every level; ``signoff run --record``: SIGNOFF PASS at all three levels; ``signoff run --release``: SIGNOFF PASS at all three; ``make checks`` pass (flat timing 8 of 8, +2.1 ps setup, +1.5 ps hold); before the second ``vt`` round flat timing read -0.2 ps
     - 0 (slice +15.2, I/O +11.1, top +34.3)
     - 0
     - 0 (slice +6.1, I/O +5.6, top +5.0)
     - 0
     - 0
     - slice 2,808.9, I/O 1,840.4, top 1,336.2 (top cells)

   * - ``held-1``
     - ``nio_io``
     - first ECO round of run ``exp`` (release 1.0's I/O partition rebuilt at ``61ba5c7``) routed again with every untouched wire held (``ECO_ROUTE_HELD_WIRES=1``, ``e7ba4ab``): 316 touched nets, 21:20 of routing against 33:15 for the whole block; sign-off ``routing`` FAIL (17 markers) and ``drc`` FAIL (M2.S.6, M4.S.2), both PASS on the whole-block route (runs/eco_routing.rst)
     - not judged
     - not judged
     - not judged
     - 0
     - 17 router markers, 3 DRC markers
     - not judged
   * - ``trial-1``
     - all three
     - ``make signoff`` in a clean clone at ``c6b5f23`` (spare islands, revision field, trims on extracted wires); slice routed, ECO and sign-off: SIGNOFF FAIL on the tie-net name (fixed in ``7e6d622``, not run again) and on port skew 54.2 ps against 44.4 ps (open); ``slack``, ``routing``, ``drc``, ``lvs`` pass; the I/O partition in its ECO rounds and the top not started at the time of this record
     - 0 (slice)
     - 0
     - 0 (slice)
     - 0
     - 0 (slice)
     - not judged
   * - ``top-t1``
     - ``nio_top``
     - the top alone at ``8003d46`` (spare islands, trims on extracted wires) on views of run ``exp``'s partitions; routed, both ECO rounds, fill; the ``vt`` round put slice 3's two trims in SLVT and brought the slices' clock pins from 23.9 to 15.1 ps apart (slow) and 12.8 ps (fast); sign-off not run
     - not judged
     - not judged
     - +5.5 (shift, flow's estimate)
     - 0
     - not judged
     - not judged
   * - ``cts-c1``
     - ``nio_slice``
     - clock tree and global route of ``trial-1``'s placement with the branch buffers at their loads' centroid (``CTS_CENTROID``, ``e2e61cd``): port registers within 11.6 ps of the mean on estimated wires (``trial-1`` 50.5 ps), register arrivals 205 to 236 ps (200 to 274)
     - +4.7 (global route, after repair)
     - 0
     - 0 (1,097 hold buffers, ``trial-1`` 2,313)
     - 0
     - not routed
     - not judged
   * - ``trial-2``
     - all three
     - ``make signoff`` in a clean clone at ``e2e61cd`` (spares, revision field, trims, slice tree at the centroid); every level's sign-off in the target stopped with SIGNOFF ERROR (``--record`` and ``--release`` in one call, fixed in ``ea49915``); the slice judged by hand: ``signoff run --record`` SIGNOFF PASS (27), ``--release`` SIGNOFF PASS (28), port skew 6.9 ps; the I/O partition's ECO rounds 1 and 2 each met DRT-1231, routed the block again in the same session and ended with 216 and 112 router markers, rounds 3 to 5 ended clean; the I/O partition's ``signoff run --record`` by hand: SIGNOFF FAIL on hold alone, -2.0 ps at ``u_rd_bank1.u_ram/wen_in`` from ``sp_rd_flush_req`` in ``shift`` and ``capture`` at the fast corner, 26 passed (runs/closure.rst, "Run trial-2")
     - slice +23.1, I/O +17.9
     - 0
     - slice +5.8, I/O -2.0
     - 0
     - slice 0 (sign-off); I/O 216 and 112 router markers after rounds 1 and 2
     - not judged
   * - ``held-2``
     - ``nio_io``
     - round 1 of ``exp`` with held wires and the router's own check releasing held nets paired with routed ones: three scratch sessions, 37:38, 328 nets routed, every held wire unchanged; sign-off ``routing`` FAIL (4 markers at one place), ``drc`` FAIL (M4.S.2, 2)
     - not judged
     - not judged
     - not judged
     - 0
     - 4 router markers, 2 DRC markers
     - not judged
   * - ``held-3``
     - ``nio_io``
     - as ``held-2``, also releasing held nets within 0.3 um of markers on routed nets: markers on routed nets grew 39, 46, 54, and the fourth session stopped with an error
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - not judged
   * - ``ecofix-1``
     - ``nio_io``
     - ``trial-2``'s I/O round 1 again in a fresh session with the nets of ``u_tx.phy_rd_data[24]`` cleared before the first route: 0 router markers in 34:41 (216 when routed twice in one session)
     - +8.35 (estimated wires)
     - 0
     - +10.02 (estimated wires)
     - 0
     - 0 router markers
     - not judged
   * - ``ecofix-2``
     - ``nio_io``
     - ``make eco ECO_ROUNDS=flow`` at ``d5bdbf9``'s scripts on ``trial-2``'s routed I/O partition: DRT-1231 after 24 minutes, the round again in a fresh session with the cell listed, 0 router markers in 36:24
     - +8.35 (estimated wires)
     - 0
     - +10.02 (estimated wires)
     - 0
     - 0 router markers
     - not judged
   * - ``ecofix-3``
     - ``nio_io``
     - round 4 of ``trial-2`` (``pins-capture`` and ``pins-shift``) again on its round-3 layout with the skip of an unchanged round: 0 nets changed, wires kept, 7 minutes for the round against 29:58 of detailed routing in ``trial-2``
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router markers (input's report)
     - not judged
   * - ``iohold``
     - ``nio_io``
     - timing sessions on ``trial-2``'s final layout with sign-off's parasitics: with the kit's Liberty +4.54 ps of hold at ``u_rd_bank1.u_ram/wen_in`` in ``shift`` at FF, with the clock gates' conditional arc unconditional -2.03 ps as sign-off read; delay at both write enables costs 1.4 to 2.5 times its hold gain in setup at SS (runs/closure.rst, "I/O hold at the register file's write enable")
     - +38.3 at the pin (func, SS)
     - not judged
     - 2 (-2.03, -0.21)
     - not judged
     - not judged
     - not judged
   * - ``pins-t1``
     - ``nio_io``
     - round 4 (``pins-capture``, ``pins-shift``, fast corner) at ``35220de`` on ``trial-2``'s round-3 layout, stopped at global route: BUFx2 LVT at bank 1's write enable (+6.5 ps), BUFx2 SLVT at bank 0's (+6.0 ps), six more at crossings; 8 cells added, 55 nets to route again
     - not judged
     - not judged
     - 0 (+5.22, fast corner, flow's estimate)
     - not judged
     - not routed
     - not judged
   * - ``trial-3``
     - all three
     - ``make signoff`` in a clean clone at ``35220de``, started 05:33 UTC; slice final 06:55, ``signoff run --record`` SIGNOFF PASS (27), ``--release`` SIGNOFF PASS (28); I/O partition final 08:33 after five ECO rounds (rounds 1 and 2 each again in a fresh session after DRT-1231), ``--record`` SIGNOFF PASS (27), ``--release`` SIGNOFF PASS (28); the top started 08:33, ``--record`` SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (30); the run ended 10:59 UTC; ``make checks`` failed ``sim-scan`` alone, on the spare islands' 102 scan flops (check fixed in ``5dcba2e``, then PASS on these netlists, run ``scanfix-top``), so not the release run (runs/closure.rst, "Run trial-3")
     - 0 (slice +23.0, I/O +8.1, top +59.8)
     - 0
     - 0 (slice +5.1, I/O +5.1, top +5.3)
     - 0
     - 0 (all three)
     - slice 2,738.4, I/O 1,833.3, top 1,378.5 (cells)
   * - ``cases-t3``
     - all three
     - ``make check-cases`` at ``5c04220`` on ``trial-3``'s layouts: 17 of 17 cases as they must (5 static, 12 simulation, the two new scan cases among them) in 11 min 44 s; ``make handoff`` built 38 files and the manifest in 3 min 6 s; ``make phy-timing`` PASS (163 PHY inputs and 74 outputs, slow +664.8/+85.2 ps into the die, fast +997.6/+17.3 ps)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - ``release-1.1``
     - all three
     - the release run: ``make signoff`` in a clean clone at ``5c04220``, build/ empty, the locked limits beside it so that ``lock`` applies, started 2026-12-23 11:15:50 UTC, not stopped or resumed; slice final 12:08, ``signoff run --record`` SIGNOFF PASS (27), ``--release`` SIGNOFF PASS (28); I/O partition final 13:38 after five ECO rounds (rounds 1 and 2 again in a fresh session after DRT-1231), ``--record`` SIGNOFF PASS (27), ``--release`` SIGNOFF PASS (28); top started 13:40, final 14:54, ``--record`` SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (30); ``make checks`` passed every check; the run ended 16:02 (runs/closure.rst, "The release run release-1.1"); afterwards in the same clone ``make phy-timing`` PASS, ``make handoff`` 38 files and the manifest, ``make check-cases`` 17 of 17 cases as they must
     - 0 (slice +23.0, I/O +8.1, top +59.8; flat +8.3)
     - 0
     - 0 (slice +5.1, I/O +5.1, top +5.3; flat +4.9)
     - 0
     - 0 (all three)
     - slice 2,738.4, I/O 1,833.3, top 1,378.5 (cells); die 82,366.5

   * - ``refused-try-a``
     - ``nio_top`` (ECO)
     - release 1.2's ECO on ``release-1.1``'s kept top database with the held-wires rule of the timing ECO: 16 spare gates and the flag flop, 34 nets changed; the router's check after the first scratch session released two ``ahb_clk`` tree nets, so the run was stopped (runs/eco_refused.rst)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - ``refused-proof-1``
     - ``nio_top`` (ECO)
     - clock nets held, markers' places blocked: two scratch sessions, 39 nets routed, 7 markers left; ``signoff run`` of ``nio_top_refused``: ``frozen``, ``equiv``, ``slack``, LVS, bench and gate-level simulation pass, ``electrical`` fails (slew at 10 pins, worst 361 ps against 320), ``routing`` fails (5 markers with held clock nets on M4); stopped before DRC
     - 0
     - 0
     - 0
     - not judged
     - 5 routing markers
     - cells unchanged
   * - ``refused-proof-2``
     - ``nio_top`` (ECO)
     - gates in groups, 3 spare buffers, held clock wires widened in the scratch session: 41 nets routed; ``routing`` PASS, ``electrical`` fails (slew at 3 pins, worst 531 ps at the OR's input from the old read gate); stopped before DRC
     - 0
     - 0
     - 0
     - not judged
     - 0 routing markers
     - cells unchanged
   * - ``refused-try-b``
     - ``nio_top`` (ECO)
     - groups placed by the cells they connect to, the flag's group on island 2_0: the router left one M2 spacing marker between an index net and ``u_io`` through 40 iterations; stopped after the ECO step
     - not judged
     - not judged
     - not judged
     - not judged
     - 1 router marker
     - not judged
   * - ``refused-proof-3``
     - ``nio_top`` (ECO)
     - the proof of release 1.2's ECO: ``make refused-eco`` 21:42 to 22:08 UTC, 16 gates, 4 buffers and the flag flop of four islands, 43 nets routed in two scratch sessions, 10,286 held wires unchanged; ``signoff run`` of ``nio_top_refused``: SIGNOFF PASS nio_top_refused: 30 passed; not applicable: antenna, rebuilt, faults, record; ``make checks VARIANT=refused`` passed every check (flat +8.3/+4.9 ps, 16,882 chain flops shift, MBIST 20 of 20)
     - 0 (+58.6)
     - 0
     - 0 (+5.3)
     - not judged
     - 0 (routing, DRC and LVS pass)
     - cells unchanged; die 82,366.5
   * - ``ci-r12``
     - all three
     - ``.ci/run`` on a clean clone with an empty HOME at ``4f66622``: 12 passed, 0 failed in 21 min (22:14 to 22:36 UTC), the patched bench of release 1.2 in 159 s and the clock switch check in 158 s among them
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - ``ci-r13``
     - all three
     - ``.ci/run`` on a clean clone with an empty HOME at ``e1b5345`` (release 1.2's repaired RTL): 11 passed, 0 failed in 24 min (15:01 to 15:25 UTC, beside ``trial-r13``); mutants slice 30 of 30 and 19 of 20, I/O 27 of 30 and 20 of 20, top 27 of 30 and 16 of 20 (runs/bench.rst)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - ``ci-r14``
     - all three
     - ``.ci/run`` on a clean clone with an empty HOME at ``f000132``: 11 passed, 0 failed in 18 min (15:17 to 15:35 UTC); top mutants 27 of 30 and 17 of 20, mutant 97 caught by the short reads
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
   * - ``trial-r13``
     - ``nio_slice``
     - ``make layout-nio_slice`` in the working build at ``e1b5345`` from 15:03 UTC, not a release run: after the tree the flow's setup +21.9 ps and hold +10.0 ps (887 hold buffers); global route 15:38 with 0 overflow and setup +5.0 ps; detailed routing still running when the session's records were written
     - 0 (+5.0, flow)
     - 0
     - not judged
     - 0
     - not routed
     - not judged
   * - ``trial-r13``
     - ``nio_io``
     - ``make layout-nio_io`` in the working build at ``e1b5345`` from 15:03 UTC, stopped after the clock tree at 15:24 to free cores for ``ci-r14``: the flow's setup +4.6 ps, hold -20.2 ps at ``u_wr_core.u_write_gray_sync.stage1[3]`` (a synchronizer's first stage; 21 hold buffers, RSZ-0064), which the ECO rounds judge under sign-off's modes
     - 0 (+4.6, flow)
     - 0
     - flow: -20.2 ps
     - not judged
     - not routed
     - not judged
   * - ``release-1.2``
     - all three
     - the release run of release 1.2: ``make signoff`` in a clean clone at ``5426f3d``, build/ empty, the locked limits beside it so that ``lock`` applies, started 2026-12-24 16:25:03 UTC; slice final 17:42, ``signoff run --record`` SIGNOFF PASS (27), ``--release`` SIGNOFF PASS (28); I/O partition final 19:36 after five ECO rounds, ``--record`` SIGNOFF PASS (27), ``--release`` SIGNOFF PASS (28); top started 19:38, final 21:35, ``--record`` fails ``slack`` (hold -1.8 ps, shift and capture, FF, ``core_rst_n`` to ``u_slice0/core_rst_n``); ``make checks`` misses the I/O partition's utilization (58.6%) and the die's chain spread (13.0%); the top's sign-off and the rest of the checks were still running when the records were written (runs/closure.rst, "The release run release-1.2")
     - 0 (slice +6.2, I/O +5.6; top not read)
     - 0
     - top: -1.8 ps (1 endpoint); slice +6.1, I/O +3.5
     - 0
     - 0 (partitions)
     - slice 2,861.6, I/O 1,908.4 (cells)
   * - ``outline-trial``
     - ``nio_io``
     - the I/O partition alone in the working build at ``5426f3d``, the outline 133.488 x 41.31 um given on the flow's command line, six threads, variant ``outline``, 21:12 to 21:22 UTC, not a release run: placement done; the clock-tree step stopped in its hold repair with RSZ-0060 (maximum buffer count) after 2,311 hold buffers, ``u_wr_core.u_write_gray_sync.stage1[0]`` at -44.4 ps through 1,300 iterations
     - not judged
     - not judged
     - flow: -5.6 ps when it stopped
     - not routed
     - not routed
     - not judged
   * - ``tree-trial``
     - ``nio_io``
     - the clock-tree step alone on ``release-1.2``'s placed partition, working build, variant ``cent``, eight threads, not a release run, three times: the tree as it was built, with ``CTS_CENTROID``, and with that and the layout SDC stopping the core clock at the bank clock switches' core legs (a fourth, with a generated clock on each core leg, left setup at -200.7 ps and was dropped)
     - flow: +8.1 (last)
     - 0
     - after the tree 1,353, 1,241 and 778 endpoints (worst -99.7, -96.7 and -80.9 ps)
     - not routed
     - not routed
     - hold repair +7.5%, not read, +4.6%
   * - ``top-eco-trial``
     - ``nio_top``
     - ``release-1.2``'s routed top in that run's clone, its ECO rounds 1 and 2 kept, the new third round (``pins-capture+pins-shift:fast``) alone, three threads, 22:53 to 00:09 UTC: one delay buffer at ``u_slice0/core_rst_n`` and the block routed again; not signed off
     - not read
     - not read
     - capture: -1.77 to +10.1 ps at ``u_slice0/core_rst_n``; worst +5.36 ps after the round (its own extraction)
     - not read
     - not read
     - not judged
   * - ``trial-1.3``
     - all three
     - the mends of ``release-1.2``'s misses (commits ``74a90d5`` to ``4d73587``) in the working build, not a release run: slice and I/O partition side by side from 22:45 and 22:52 UTC, slice final 00:42, I/O partition final 01:55 after five ECO rounds, each level's ``signoff run`` without ``--record``; top final 03:40 (the I/O partition's five-round views): die chains 301 to 315 flops (4.4%), flat timing 5 of 8 (setup -22.3 ps in the top's sequencer, MBIST hold -13.1 ps at the I/O partition's ``wen_in``), top ``slack`` fails on that setup path alone; slice: every check passes but ``record`` (the figures differ from release 1.1's record, as they must without ``--record``); I/O partition: ``slack`` fails on MBIST hold at the fast corner (-13.7 ps, ``u_march.write_en`` to ``u_wr_bank0.u_ram/wen_in``), the rest as below; the top was started at 01:56 (runs/closure.rst, "Mends of release-1.2's misses and trial trial-1.3")
     - slice +47.3, I/O see closure.rst
     - 0
     - slice +5.2; I/O mbist FF -13.7 (2 endpoints)
     - 0
     - 0 (partitions)
     - slice 2,843.7 (cells); I/O partition 56.5% utilization, 12,537 placed cells
   * - ``io-round6-trial``
     - ``nio_io``
     - ``trial-1.3``'s I/O partition after its fifth round, the new sixth round (``pins-mbist:fast``) alone, variant ``mb``, eight threads, 02:04 to 02:22 UTC, then the flow's last steps; ``signoff run --only slack,drc,routing,lvs,electrical`` on it passes all five
     - +30.0
     - 0
     - +3.4 ps (three delay buffers at the write banks' ``wen_in``)
     - 0
     - 0
     - 56.5% utilization
   * - ``vt-trial``
     - ``nio_top``
     - ``trial-1.3``'s top after its first ECO round, the ``vt`` round with its new setup pass alone (variant ``vtt``), which took 12 cells to SLVT; no other step
     - -22.3 to +79.6 (func, on the round's extraction)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``release-1.2b``
     - all three
     - release 1.2 signed off in the working build, 2026-12-25: the partitions' layouts of ``trial-1.3`` and ``io-round6-trial`` kept (same content), the top laid out anew from 05:19 (global route again from 06:22 with up to 100 overflow rounds), final 08:09; ``signoff run --record`` and ``--release`` of the partitions at ``f8672fb`` and of the top at ``7ac008d``, all SIGNOFF PASS; ``make checks`` and ``make phy-timing`` pass (runs/closure.rst, "The release run release-1.2b")
     - slice +47.3, I/O +30.0, top +70.3; flat +28.4
     - 0
     - 0 (hold: slice +5.2, I/O +3.4, top +5.5, flat +0.7)
     - 0
     - 0
     - die 82,367; 97,570 placed cells
   * - ``vt-keep-trial``
     - ``nio_io``
     - trial-1.3's round-4 layout, round 5 (``setup-mbist``) again with commit ``cbe4c98``'s ``eco.tcl`` (variant ``thr``): one ``OR3x1`` to SLVT, its four nets given their input wires back, no net routed, 66 s; the output's DEF equals the input's but for that master (runs/closure.rst, "A rebuild within a working session")
     - +8.26 to +33.80 (mbist, on the round's extraction)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``release-1.2c``
     - all three
     - ``make signoff`` in a clean clone of ``cbe4c98`` with build/ empty, 2026-12-25 from 10:35: partitions signed off (``--record`` and ``--release``, SIGNOFF PASS), the top on the early views routed at 13:32, its ECO rounds on the final views 14:19 to 15:20, final 15:27; ``make checks`` passed; the top's ``--record`` SIGNOFF PASS (setup +18.7, hold +5.0), its ``--release`` still running when the session landed (runs/closure.rst, "The release run release-1.2c")
     - slice +47.3, I/O +29.5, top +18.7; flat +31.4
     - 0
     - 0 (hold: slice +5.2, I/O +3.7, top +5.0, flat +5.0)
     - 0 (top, 32 of 100 rounds)
     - 0
     - die 97,576 placed cells
   * - ``handoff-1.2c``
     - all three
     - ``make handoff`` on ``release-1.2c``'s layouts in a clean clone of ``2432190``, 16:34 to 16:44: failed at the PHY abstract, whose committed pins differed from the top's (94 of 241 pins); after ``make phy-lef``, ``make handoff`` again, 16:44 to 16:48: 38 files and the manifest; ``make check-cases`` on the same layouts, 17:01 to 17:19: 23 of 23 cases fail or pass as they must
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``release-1.2d``
     - all three
     - ``make signoff`` in a clean clone of ``2432190`` with build/ empty, 2026-12-25, 16:33 to 21:05: partitions signed off (``--record`` and ``--release``), the top on the early views routed at 18:55 and through its first ECO round by 19:39, its last rounds on the final views, final 20:09; ``make checks`` passed; the top's ``--record`` and ``--release`` SIGNOFF PASS; then ``make phy-lef``, ``make handoff`` (38 files and the manifest) and ``make phy-timing`` in the same checkout, and ``make check-cases`` in a second clone linked to its layouts (23 of 23 cases as they must) (runs/closure.rst, "The release run release-1.2d")
     - slice +47.3, I/O +29.5, top +18.7; flat +31.4
     - 0
     - 0 (hold: slice +5.2, I/O +3.7, top +5.1, flat +5.1)
     - 0 (top, 32 of 100 rounds)
     - 0
     - die 82,367; 97,576 placed cells

Records: `Placement of the three levels <placement.rst>`_, `Testbench and
mutants <bench.rst>`_, `Scan, clock trees and routing of the partitions
<routing.rst>`_ and `Closure after RTL freeze <closure.rst>`_. The ``route`` runs give sign-off's figures (setup at the slow
corner in ``func``, hold over every mode and corner); ``top-trial`` and
``top-a`` give the flow's own. Layout pictures of each level at placement are
``nio_slice_place.png``, ``nio_io_place.png`` and ``nio_top_place.png``, and of
the final layouts ``nio_slice_route.png``, ``nio_io_route.png`` and
``nio_top_route.png`` (``make picture STAGE=6_final``).
