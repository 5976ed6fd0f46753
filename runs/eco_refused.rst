Metal ECO of release 1.2: the refused-access flag
=================================================

Release 1.2 adds ``ERRORS[4]``, the reset term of the ERROR response's first
flop and revision 0x03 to the top's final layout of release 1.1, in metal
only (doc/plan.rst, section "Release 1.2"). ``make refused-eco`` patches a
copy of the sources, synthesises it with the flow's own script, runs
``eco/refused/eco.tcl`` on the base top's ``6_final.odb`` and then the flow's
report and GDS steps on the result, the top's layout variant ``refused``.
This record gives the proof runs on the kept top database of release 1.1
(run ``release-1.1``'s layouts, copied into this checkout's build/), the
three attempts at routing the changed nets, and what each changed.

Logic and spares
----------------

The script finds every object by query: the register file's error, index,
valid, write and response flops by their register names, the AHB reset
synchronizer's last stage, the buffered ``ahb_hwdata[4]`` net nearest the
error flops, the last gate of ``ahb_hrdata[4]`` behind its port buffers, the
revision tie cells, and the free spare cells (every input on the island's
tie net, the output open). Scan flops have QN only, so the index, valid,
write and reset nets are used inverted. The flag register is the spare scan
flop nearest the error flops, and it is stitched into the chain between two
error flops whose link it finds. The gates go in three groups, each whole to
the free island nearest the cells that it connects to, using a spare of another kind with its
inputs tied together where an island lacks the kind (an inverter from an
AOI21 or OAI21, a NAND2 from an OAI21, a NOR2 from an AOI21, an OR2 from an
AO22). A net of the change that runs more than 90 um gets a spare buffer
of the free island nearest its driver.

Run ``refused-proof-3`` used these cells (``eco_spares.tsv`` of the
variant, which the hand-off's spare list takes over):

======================== ============ ========================================
Island                   Cells used   Function
======================== ============ ========================================
``nio_spare_3_0``        sdff         ``ERRORS[4]`` register, scan between
                                      ``u_regs.errors[1]`` and
                                      ``u_regs.errors[0]``, clock on
                                      ``clknet_leaf_11_ahb_clk``
``nio_spare_3_0``        6 gates      reset inverted, the response's first
                                      flop's D (NAND2 and inverter), write
                                      enable and its inverse, drop term (AO22)
``nio_spare_2_0``        4 gates, 2   index decode of ``ERRORS`` (two NAND2,
                         buffers      two NOR2), both outputs buffered
``nio_spare_4_0``        6 gates, 1   ``ERRORS`` select, write data bit 4
                         buffer       inverted, clear, next state (OAI21),
                                      read term and the OR into
                                      ``ahb_hrdata[4]`` (buffered)
``nio_spare_1_0``        1 buffer     the read gate's old output on its way
                                      to the OR
======================== ============ ========================================

Revision bit 0 moved to the tie-high net of bit 1. No cell was added,
removed, moved or resized (``frozen``: 4 of 4 items, every goal 0).

Routing the changed nets
------------------------

The nets whose pins changed lose their wires and are routed in scratch
sessions in which every other wired net is held as special wires
(``eco/refused/route.tcl`` and ``scratch.tcl``). The router's own check
(``drt::check_drc``, whole block) runs after each clean session, since the
router leaves corner and end-of-line spacing against special wires
unchecked. A marker between a routed net and a held one releases the held
net for the next session, unless it is a clock net. The one clock net routed
again is ``clknet_leaf_11_ahb_clk``, the ``ahb_clk`` leaf that gains the
flag's clock pin.

================================ =============== =============== =============== ===============
Run                              ``refused-      ``refused-      ``refused-      ``refused-
                                 try-a``         proof-1``       proof-2``       proof-3``
================================ =============== =============== =============== ===============
release rule                     every held net  clock nets      clock nets      as proof-2
                                 at a marker     held, markers'  held, held
                                                 places blocked  clock wires on
                                                                 M3 and above
                                                                 widened by 40
                                                                 nm in the
                                                                 scratch session
gates and islands                one gate at a   as try-a        groups,         groups by the
                                 time, nearest                   nearest island  cells they
                                 island first                    first, 3        connect to,
                                                                 buffers         4 buffers
nets routed                      41, stopped     39              41              43
markers by iteration             64 7 1 1 0      64 7 1 1 0      56 8 4 1 0      56 13 10 1 0
(each session)
markers on routed nets after     7, releasing    7               1               1
the last session                 two ``ahb_clk``
                                 tree nets
sign-off ``routing``             not run         FAIL, 5 markers PASS            PASS
                                                 with held clock
                                                 nets on M4
sign-off ``electrical``          not run         FAIL, slew at   FAIL, slew at   PASS
                                                 10 pins, worst  3 pins, worst
                                                 361 ps          531 ps
================================ =============== =============== =============== ===============

The nets of ``refused-proof-3`` (``eco_refused.txt`` of the variant), 39
whose pin count changed::

   _0700_ _0701_ _0702_ _0703_ _0704_ _1488_ _1498_ _1499_ _1500_
   clknet_leaf_11_ahb_clk eco_refused_clear eco_refused_drop
   eco_refused_errors_n eco_refused_flag_n eco_refused_flag_next
   eco_refused_in_reset_n eco_refused_index_32 eco_refused_index_54
   eco_refused_index_lower eco_refused_index_lower_local
   eco_refused_index_upper eco_refused_index_upper_local
   eco_refused_read_data4_local eco_refused_read_flag eco_refused_read_old
   eco_refused_read_old_local eco_refused_refused eco_refused_refused_n
   eco_refused_write_data4_n eco_refused_write_enable eco_refused_write_n_all
   net6 net72 net1760 net3251 nio_spare_1_0_low nio_spare_2_0_low
   nio_spare_3_0_low nio_spare_4_0_low

and the 4 routed besides them (``_0578_``, ``_2222_`` and ``net542`` had their
pins swapped one for one, ``_2589_`` was released at a marker)::

   _0578_ _2222_ _2589_ net542

Before the ECO the changed nets' wires lay on M1 to M4 (V1 to V3); the routed
nets' new wires lie on M1 to M7 (V1 to V6), the upper layers carrying the
runs between islands.

``refused-try-a`` used the rule of the timing ECO's held-wires route
(flow/scripts/eco_route.tcl), which released two clock nets of the
``ahb_clk`` tree, so it was stopped. In ``refused-proof-1`` the blocked
places made no difference: the second session routed the same wires and
met the same seven markers. Sign-off's routing check flagged the five
between a routed net and a held clock net as real::

   fail rules/Corner_Spacing/M4: 1 ...: clknet_1_1__leaf_ahb_clk and clknet_leaf_11_ahb_clk at 214.169 29.700 um
   fail rules/Lef58EolKeepOut/M4: 3 ...: clknet_1_0__leaf_ahb_clk and eco_refused_index_lower at 211.513 37.632 um, ...
   fail rules/Lef58SpacingEndOfLine/M4: 1 ...: clknet_1_0__leaf_ahb_clk and eco_refused_index_lower at 211.513 37.644 um

At the end-of-line marker the routed net's M4 wire began 69 nm past the end
of the clock net's wire on the same track. ``refused-proof-2`` widens the
held clock wires in the scratch session only, so that the router keeps its
usual spacing from a shape that reaches past their ends and corners. Its one
remaining marker lies between ``_2589_`` and a routed net at (220.32, 35.88)
um on M4, the place where ``refused-proof-1`` met the same marker with
another routed net, and which sign-off did not flag there.

``refused-proof-1`` also broke the slow corner's slew limit at 10 pins
(worst 361 ps at ``nio_spare_4_0_aoi21/A1`` against 320): its gates were
spread one at a time over islands 2_0 and 4_0, which lie 116 um apart, and
x1 spare gates drove the wires between them. ``refused-proof-2`` keeps each
group of gates on one island and buffers the outputs that run to another,
and then missed only at the OR's input from the old read gate (531 ps at
``nio_spare_4_0_ao22/B1``), an ``INVx1`` at x = 118 um that now drove
146 um to island 4_0. ``refused-proof-3`` buffers every net of the change
that runs more than 90 um, the read gate's too, from the free island nearest
its driver. A trial of placing the groups by the cells they connect to put
the flag's group on island 2_0, and the router then left one metal spacing
marker between an index net and ``u_io``'s obstruction on M2 through 40
iterations; the groups went back to the order response, decode, flag, and
the route now stops on a router marker that no held net can clear.

The one marker on a routed net left in ``refused-proof-2`` and
``refused-proof-3`` lies at (220.32, 35.88) um on M4 between ``_2589_`` and a
routed net, the same place with another routed net in each run. The router
reports no marker there, the whole-block check does, and sign-off's routing
check, which drops the checker's false markers at its tiles' edges, passed.

In every run the nets whose pins were swapped one for one (the error flop's
scan input net, the old D net of ``error_first`` and the write data bit's
net) lost their wires on reconnection and were routed as nets without wires,
so the routed count is above the count of nets whose pin count changed.

Sign-off and checks of the proof
--------------------------------

``signoff run signoff/nio_top_refused.toml`` on ``refused-proof-3``'s
layout, 22:09 to 23:02 UTC, eight jobs beside ``make checks VARIANT=refused``,
passed 30 checks and failed ``record`` alone, since runs/signoff.csv had no
row for the new configuration::

   PASS  frozen       4 of 4 items passed, 114 s
   PASS  electrical   25 of 25 items passed, 235 s
   PASS  slack        84 of 84 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  routing      6 of 6 items passed, 1019 s
   PASS  lvs          7 of 7 items passed, 1281 s
   SIGNOFF FAIL nio_top_refused (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Its figures: setup +58.6 ps and hold +5.3 ps (release 1.1's top: +59.8 and
+5.3), 0 cells added, removed, moved or resized, 43 nets rerouted, 0 router
markers, DRC 3 of 3 items, mutants 90% of all and 85% of control caught (the
same six survivors as release 1.1's top). ``signoff run --record`` then
wrote the configuration's rows into runs/signoff.csv (23:05 to 23:47 UTC)::

   SIGNOFF PASS nio_top_refused: 30 passed; not applicable: antenna, rebuilt, faults, record

``make checks VARIANT=refused`` passed every check::

   PASS spares nio_top at refused/6_final: 20 islands (10 x 2), 20 of each of 11 kinds, 199 of 220 spares (21 used as eco_spares.tsv lists) ...
   PASS flat timing: 8 of 8 mode-corners pass, worst setup +8.3 ps, worst hold +4.9 ps (6_final of nio_top refused, partitions base)
   traced 52 chains, 300 to 332 flops, 15 lockup latches; 16882 of 16882 scan flops on chains, 101 spare scan flops apart, 158 plain flops, spare nio_spare_3_0_sdff (ahb_clk) on chain 49
   PASS mbist-gate nio_top refused: 20 of 20 macros pass March C- on the flat netlist ...
   PASS reset-x nio_top refused gate: 0 of 21 control outputs X or Z after reset (245 s)

The floorplan check read chain 49 at 301 flops and the die's spread at 9.6%
(300 to 332). After the run, ``make check-cases`` passed 22 of 22 cases as
they must (the new ones: a live spare flop left off its chain, a used spare
missing from the ECO's list, a listed spare still on its tie net, and a
make-before-break clock switch), and ``make handoff VARIANT=refused`` wrote
38 files and the manifest, the top's spare list marking the 21 used spares.

Not run: the release run of release 1.2 (one ``make signoff`` from a clean
checkout), ``signoff run --release`` of the ECO configuration, which needs
that run's record, and ``make phy-timing`` on the ECO'd top.
