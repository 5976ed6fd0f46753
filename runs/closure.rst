Closure after RTL freeze
========================

.. note::

   The commits that this record names for the runs up to ``top-g``
   (``a48e311``, ``7308d28``, ``025232d``, ``086d39c``, ``8082e1d`` and
   ``884285b``) were made on a build machine that was replaced before they
   landed. Their content landed unchanged as commits ``daf3673`` to
   ``bb7d73e``; the layouts are rebuilt from those.

Fourth partition layouts
------------------------

Runs ``route-4`` took both partitions from RTL to GDS again with the flow
scripts of commit ``a48e311`` (4 threads each, side by side; detailed routing
58 minutes for the slice and 73 for the I/O partition, 0 router markers).

The slice's slew miss of ``route-3`` sat on two nets of 87 loads behind a
BUFx10. The database showed what they carry: one is the MBIST owner flag
``u_march.owns``, which selects every collar mux of the four banks, and the
other the repair map's scan enable (``u_repair_load.map_shift`` and
``u_map.scanning`` through one NAND2), which reaches every map entry. A flop
that drives a wide select is what a fanout bound handles, so the layout
constraints now bound fanout at 32 and the placement repair builds a tree
there. The largest signal net of ``route-4`` has 32 loads.

The I/O partition's outline grew to 127.44 x 41.31 um for 56%, and its
layout constraints take the PHY inputs and the strobe resets' hold from the
core clock's mean arrival as well, as they already did for the settings
ports, because the test modes time them from the tester clock's mean over
every register.

=============================== =================== =================== =================== ===================
Figure                          slice ``route-3``   slice ``route-4``   I/O ``route-3``     I/O ``route-4``
=============================== =================== =================== =================== ===================
utilization (floorplan check)   55.2%               55.6%               58.2%               56.5%
largest signal fanout           87                  32                  not read            not read
slew over 320 ps                38 pins (336.8 ps)  none                none                none
setup, ``func`` slow            +32.2 ps            +15.3 ps            +16.8 ps            +8.4 ps
worst hold                      +5.8 ps             -0.8 ps (2 pins)    -8.8 ps             -17.0 ps (141)
worst removal                   met                 met                 -7.5 ps             -8.2 ps (4)
=============================== =================== =================== =================== ===================

The fanout bound cured the slew miss and the outline the utilization. Hold
did not close. In the I/O partition it missed at the fast corner in ``shift``
and ``capture``, now on the settings ports into their strobe shadows::

   fail hold/capture/FF: -0.017043 ns (at least 0), cfg_tx_dly[44] to
   u_tx.phy_rd_dly[44]$_SDFFE_PN0P_/D; 141 of 4683 endpoints miss

The layout's hold repair met these paths with its 10 ps margin on
global-route parasitics (-5.6 ps against the margin after the clock tree),
and the routed wires took the rest. The slice missed by 0.8 ps at two data
inputs of a cache bank, whose timing view is typical only and derated by
10%. Both misses are the last-mile kind that the ECO stage below is for.

ECO stage on the routed layout
------------------------------

``flow/scripts/eco.tcl`` (``make eco LEVEL=...``) reads the routed layout,
extracts its parasitics for every corner and repairs hold under sign-off's
own ``capture`` and then ``shift`` constraints, legalizes only the new
cells, routes the touched nets again in global routing and then runs the
detailed router. On ``route-4`` the repair itself did what sign-off asked::

   nio_io     eco capture before repair  worst slack min -16.66
              [INFO RSZ-0032] Inserted 175 hold buffers.  worst slack min 5.13
              eco shift: No hold violations found.  worst slack min 7.93
   nio_slice  [INFO RSZ-0032] Inserted 5 hold buffers.  worst slack min 6.06

The detailed routing does not converge. The same was seen in the trial on
the I/O partition's first layout, which was stopped at about 158,000
violations. A run of its own on that trial's saved database found the
reason only in part. The router is incremental when a layout is read with
wires: nets that have wires are left alone in its first three iterations, and
guides on every net do no harm. Two things make it look like a full route
again: track assignment prints the totals of all guides, and the first
iteration visits every tile, so it takes as long as a full pass. What goes
wrong is the first pass itself once many nets are open:

=================================================== ========= =====================
case                                                open nets violations at 30 %
=================================================== ========= =====================
full route of ``route-3`` (flow log)                13,446    968
``route-3``, one wire taken off                     1         101
``route-3`` final layout, one buffer added          2         112
first layout's ECO, as stopped                      998       157,986
the same, supplies of new cells connected first     998       157,969
``route-4`` ECO of the I/O partition                350       171,724
=================================================== ========= =====================

After the first pass of the 998-net case the router's own check found 1,815
nets that had kept their wires with pins not connected, and 342 broken nets
that had been complete before routing, and the run ended in a segmentation
fault. Whether the pass damages wires that it should keep, or the wires are
not read back whole, was not decided, and no case was run past the first
iteration. The ECO therefore changes no layout of this record: the hold
misses above stay open (signoff/pending), and the stage is a make target
outside ``make layouts``.

Flat timing against the die's constraints
-----------------------------------------

``make flat-sta`` sourced each partition's ``exceptions.tcl`` at the die, so
the partitions' one-cycle bound on their own ``core_rst_n`` port was applied
to the die's reset path (-118.7 ps). The partition files now skip their port
statements when flat timing reads them (``sdc_flat``), and the die is held to
the top's two core cycles. Written out with ``write_sdc``, every mode of both
partitions gives the same constraints as before, file for file. On the
``route-3`` and ``top-d`` databases the reset path then had +770.2 ps, and
nothing else changed.

The two-cycle bound is a multicycle inside one clock, and ``make
sim-reset-skew`` is its proof: in mid-traffic the bench's core reset is
released to the slices, ``u_io`` and the top on different cycles, in every
order, 18 releases at spreads of one and two core cycles, and no word may be
lost, repeated or accepted in reset. It passes on the RTL. With releases ten
and twenty cycles apart it fails (``sim-cases``), the first miss being a page
that is not a suffix of the stream when the top leaves reset twenty cycles
after ``u_io``.

Test clock select and the top's clock tree
------------------------------------------

The flat timing report of the die showed ``u_io``'s core clock pin about
260 ps after its strobe clock pins in ``shift`` and ``capture``, where all
clock ports come from one tester clock (hold -131.3 ps inside ``u_io``, and
-49.5 ps of output hold at the PHY ports of the top). The top now drives
``u_io``'s strobe clock pins through a static select, an AO22 and an
inverter, from the core tree while ``test_mode`` is set. The change was
reviewed against the requirements and the plan before its RTL was written
(doc/design_review.rst, rows T1 to T7). What the review asked for is in
place: ``test_mode`` changes only under all four resets, with a bench
assertion (T1); the tree step balances the test legs (T2); the layout sees
the test legs for hold (T3); the cells are found by name and carry no
gating check (T4).

The tree step (``flow/nio_top/cts_post.tcl``) joins each test leg to the
tree above ``u_io``'s core clock pin, at the lowest net from which the strobe
pin is not late, and would add small delay buffers for the rest. The test
legs are taken off before the tree is built, because the tree builder took
them for partition pins in a first trial and stretched the partitions' tree
to the die's south edge (``u_io``'s registers 77 ps later than the top's).
The same step delays the AHB tree by a chain of 12 buffers at its port, to
the mean arrival of the top's core registers, so that the AHB registers and
the core tree also meet in the test modes. Without it, the layout's hold
repair under the new test-leg clock needed over 2,000 buffers and stopped at
its limit (``[ERROR RSZ-0060] Max buffer count reached``, trial ``gp1``).

========================================= ============== ==============
Clock arrival after the tree, slow corner trial ``gp1``  run ``top-f``
========================================= ============== ==============
top registers / ``u_io`` registers        513.9 / 512.3  516.2 / 509.5
AHB registers / core registers            513.7 / 513.7  512.5 / 514.0
``u_io`` strobe pins / core clock pin     246.8, 248.3   245.2, 248.5
                                          / 251.7        / 250.9
hold buffers of the tree step             1,134          1,208
========================================= ============== ==============

Spine placement
---------------

In ``top-d`` the top's logic sat in one cluster at ``u_io``'s north-west
corner, and one leaf net of the core tree ran 154 um along the strip to
station 0 (88.1 ps of clock slew). Placement regions, found from the placed
partitions' ``sp_`` pins, now hold the crossbar over ``u_io``'s ``sp_`` pins
and each station halfway between its slice's ``sp_`` pins and the crossbar,
during global placement only (``flow/nio_top/place_regions.tcl``). The hops
are measured after global placement by ``flow/nio_top/spine_hops.tcl``:

================================ =========== =========== ===========
Longest hop (mean), um           ``top-d``   ``top-e``   ``top-f``
================================ =========== =========== ===========
station 0 to slice 0             164 (119)   196 (115)   184 (107)
station 3 to slice 3             264 (135)   209 (138)   206 (129)
station 0 to the hub             230 (47)    126 (43)    217 (42)
station 3 to the hub             185 (64)    186 (55)    237 (78)
longest leaf of the core tree    154         not built   146 [#]_
================================ =========== =========== ===========

.. [#] One leaf net of ``top-f`` also feeds a repeater 100 um away; the next
   longest is 61 um.

The slice-side hops are bounded by the spread of a slice's ``sp_`` pins
(127 um), which one station per slice cannot shorten below half the
distance to the hub. ``top-e`` also put the sequencer into the crossbar's
region, which cut the broadcast hops to the stations, but its global
routing did not clear its overflow in 30 extra iterations nor in 20 more,
and it was stopped after 35 minutes. ``top-f`` leaves the sequencer free.
After global routing the slew repair runs with a 20% margin and repeaters
on wires over 150 um, on the routes that detoured in ``top-d``.

Second routed top
-----------------

Run ``top-f`` took the top from RTL to GDS with the views of ``route-4`` and
the scripts of commit ``7308d28`` (8 threads; detailed routing 38 minutes,
0 router markers). Against ``top-d``:

========================================= ==================== ====================
Figure                                    ``top-d``            ``top-f``
========================================= ==================== ====================
clock slew over 60 ps                     13 pins (88.1 ps)    none
signal slew over 320 ps, slow corner      12 pins (409.4 ps)   4 pins (373.5 ps)
PHY output hold, shift and capture        -49.5 ps             met
``scan_in[0]`` hold, fast corner          -16.8 ps             met
event outputs of ``u_io`` into the AHB    met                  -14.7 ps (4 pins)
synchronizers, shift and capture, fast
PHY input hold, ``func`` and ``mbist``    met                  -203.4 ps (74 pins)
flat hold in shift and capture, fast      -131.3 ps            -17.7 ps
flat setup in ``func``, slow              -118.7 ps [#]_       -22.3 ps
========================================= ==================== ====================

.. [#] Against the partitions' own one-cycle reset bound, which flat timing no
   longer applies.

The select and the regions cured what they were for, and two misses are new.
The PHY input hold of ``func`` comes from the layout constraints of commit
``025232d``: a clock of the layout's own on the selects' outputs stopped the
PHY strobe clocks at the selects, so the layout's hold repair never saw the
PHY inputs (the flow's final report counted 223 hold misses). Commit
``086d39c`` drops that clock, since the AHB tree's delay already puts the
test modes' paths between the AHB registers and ``u_io`` at their natural
hold, and run ``top-g`` builds the top again from its clock tree. The event
outputs miss because ``u_io``'s strobe registers sit about 80 ps ahead of its
core registers on their shorter trees, and the AHB tree now meets the core
registers' mean.

Flat timing is judged against the die's constraints with the partitions'
internal exceptions (``make flat-sta`` on ``top-f`` and ``route-4``). Inside
``u_io`` the test modes now miss by at most 7.8 ps at the fast corner
(strobe-to-core synchronizers, with the strobe pins 2 to 6 ps ahead of the
core pin at the slow corner). The setup miss in ``func`` is a page-buffer
input into slice 2, whose registers sit 16 ps ahead of the top's.

Own checks on the final layouts
-------------------------------

``make checks`` ran on the final netlists, parasitics and databases of
``route-4`` (both partitions) and ``top-f`` at commit ``8082e1d``; the
simulation checks were run again there after the four-state check had
failed to read the top's RTL at commit ``7308d28``.

============================ ====== ==================================================
Check                        Result Figure
============================ ====== ==================================================
floorplan and scan targets   pass   utilization 55.6% and 56.5%; 52 chains of 300 to
                                    332 flops (9.6%); SLVT 10.0% of 99,007 cells
collar muxes                 pass   at most one 2:1 mux on every macro input and read
                                    data path, in both partitions
flat timing                  fail   2 of 8 mode-corners pass; hold -17.7 ps (shift and
                                    capture, fast), setup -22.3 ps (``func``, slow)
four-state reset             pass   every RTL and netlist of all three levels
bank read to FIFO write      pass   5 core cycles (bound 7) over 7,695 words
reset release skew           pass   18 releases at spreads of 1 and 2 core cycles
flat gate-level MBIST        pass   20 of 20 macros; forced bits in
                                    ``u_slice2.u_bank1`` and ``u_io.u_rd_bank0`` fail
                                    only their own macros
scan shift                   pass   52 chains, read from the MBIST and scan map, shift
                                    with the map's lengths and contents
============================ ====== ==================================================

``make check-cases`` then ran every check on its bad inputs, and each failed
or passed as it must. ``make phy-timing`` failed on the PHY input hold that
the top's sign-off also misses.

Third routed top (partial sign-off)
-----------------------------------

Run ``top-g`` built the top again from ``top-f``'s placement with the layout
constraints of commit ``086d39c``, which drop the layout's own clock on the
test legs. Only sign-off's ``slack``, ``electrical`` and ``clocks`` were run
on it, because a full run would not have ended within this session.

============================================ ==================== ====================
Figure                                       ``top-f``            ``top-g``
============================================ ==================== ====================
flow's final report: setup, hold misses      +3.8 ps, 223         +3.4 ps, 0
PHY input hold, ``func`` and ``mbist``       -203.4 ps (74 pins)  met
event outputs into the AHB synchronizers,    -14.7 ps (4 pins)    -20.8 ps (3 pins)
shift and capture, fast
signal slew over 320 ps, slow corner         4 pins (373.5 ps)    6 pins (388.4 ps)
clock slew over 60 ps, typical corner        none                 1 pin (74.8 ps)
============================================ ==================== ====================

The PHY input hold is repaired as intended. The two slew pins that lead are
the inputs of two repeaters: ``wire3565`` on a leaf net of the core tree that
runs about 110 um east of its cluster, and ``wire4711`` on a signal net by
the PHY ports. The clock slew miss is one MBIST fail flop that a leaf net
reaches 20 um away from its cluster. ``top-f`` stays the recorded layout until ``top-g`` or
a successor has had a full sign-off.

Rebuilt layouts and the ECO's cause
-----------------------------------

The build machine was replaced, and every database with it. Runs
``route-5`` built both partitions again from the scripts of ``route-4``
(commit ``2a7158d``; 4 threads each, side by side): they repeat ``route-4``,
with the same hold misses before the ECO (-16.66 ps in the I/O partition's
``capture``, -0.80 ps at the slice's bank inputs) and detailed routing of 55
and 71 minutes.

A diagnostic run of the ECO on the slice, stopped after the router's first
pass, found the cause of the ECO's divergence. The ECO extracted parasitics
in the session that then ran the detailed router, and extraction rewrites
the layout's wires in memory, so the router read damaged wires:

=================================================== ========= ========================================
case, slice ``route-5``, 5 hold buffers             open nets router's first pass
=================================================== ========= ========================================
parasitics extracted in the ECO's session           10        0 at 20%, 275,830 at 30%, 688,743 at the
                                                              end; then ``checkConnectivity break, net
                                                              pb_wr_data[3]`` and a segmentation fault
parasitics of the finished layout read from a file  10        0 at 20%, 7 at 30%
=================================================== ========= ========================================

The ECO now extracts in a session of its own (``flow/scripts/eco_extract.tcl``,
which writes ``5_eco.spef`` and not the layout), and the ECO session reads
that file. Incremental global routing now starts before the first edit, and
the router takes the flow's own arguments. Runs ``eco-5`` on ``route-5``:

============================== ============================ =============================
Figure                         slice                        I/O partition
============================== ============================ =============================
worst hold before, ``capture`` -0.80 ps                     -16.66 ps (189 endpoints)
hold buffers                   5                            175
worst hold after, both modes   +6.06 ps                     +5.13 ps (``capture``),
                                                            +7.93 ps (``shift``)
nets routed again              10                           350
router                         4 passes, 13 to 0 markers,   7 passes, 631 to 0 markers,
                               20 minutes                   46 minutes
antenna violations             0                            0
============================== ============================ =============================

The ECO is now a stage of ``make layouts`` at every level, between ``route``
and ``finish``, and is skipped while its stamp is younger than the routed
layout. ``func`` and ``mbist`` are not read in the ECO session: reading
``func`` after ``shift`` stopped the timer with ``ORD-2018`` on an input
delay's reference pin, and reading ``capture`` after the layout constraints
crashed it. The paths that they share with the test modes are repaired
there, and sign-off judges every mode on the result.

The I/O partition's ECO under ``capture`` and ``shift`` met the test modes
but broke ``func``: sign-off of that layout read setup -157.3 ps at the slow
corner from ``sp_rd_flush_req`` to ``u_rd_core.in_valid`` (71 endpoints, and
-163.5 ps in ``mbist``), and the routed wires took 8 ps of the 5 ps margin
(-2.9 ps at ``cfg_tx_slip[17]`` in the test modes). The repair keeps setup
met only under the constraints that are loaded, and the tester clock's period
is 10 ns. The I/O partition's ECO therefore now runs under its layout SDC,
whose clocks are ``func``'s, with a 10 ps margin (run ``eco-5b``: 41 hold
buffers, +5.38 to +10.03 ps on extracted parasitics, router 6 passes to 0
markers):

=========================================== ================ ================ ================
I/O partition, sign-off at the fast corner  ``route-4``      ``eco-5``        ``eco-5b``
=========================================== ================ ================ ================
setup, ``func``, slow                       +8.4 ps          -157.3 ps (71)   +8.0 ps
hold, ``shift`` and ``capture``             -17.0 ps (141)   -2.9 ps (1)      -13.1 ps (135)
removal, ``shift`` and ``capture``          -8.2 ps (4)      met              -8.6 ps (4)
=========================================== ================ ================ ================

The layout SDC times the settings ports from the core clock's mean, where the
test modes time them from the tester clock's mean over every register, so it
sees these misses only in part. Three repairs have now missed this target
(the layout's own hold repair, and the ECO under each set of constraints);
the next is an ECO constraint set with ``capture``'s clocks and case analysis
and ``func``'s periods. ``eco-5b`` is the recorded I/O layout.

Fourth routed top with its ECO
------------------------------

Run ``top-h`` built the top from the views of ``route-5``, with the test legs
round ``u_io`` by a repeater at its south corner (commit ``d655664``), and ran
the ECO under ``capture`` and ``shift`` on the slice's views of ``eco-5``
and the I/O partition's of ``route-5``: 4 hold
buffers took the test modes from -22.0 ps to +5.5 ps at the AHB registers'
synchronizers (``u_regs.u_wr_overflow_sync``), and the router took 3 passes
(58, 43, 0 markers, 44 minutes on 8 threads). Sign-off read it with the views
of ``eco-5b`` (the slice's and the I/O partition's recorded layouts):

============================================ ==================== ====================
Figure                                       ``top-f``            ``top-h``
============================================ ==================== ====================
setup, ``func`` and ``mbist``, slow          +8.7 ps              -4.3 ps (1 endpoint)
PHY input hold, ``func`` and ``mbist``       -203.4 ps (74 pins)  met
event outputs into the AHB synchronizers,    -14.7 ps (4 pins)    met
shift and capture, fast
signal slew over 320 ps, slow corner         4 pins (373.5 ps)    13 pins (494.8 ps)
clock slew over 60 ps, typical corner        none                 1 pin (69.4 ps)
``make phy-timing``                          FAIL (-196.7 ps)     PASS
============================================ ==================== ====================

Sign-off ran twice on ``top-h``. The first run overlapped the I/O
partition's own run, which empties its folder first, so ``levels`` found no
run of the I/O partition's GDS and ``power`` counted none for ``u_io``
(131.2 mW); ``levels`` alone, run afterwards, reads OPEN. The second full run
reads 159.0 mW and fails only ``record``, against the figures written from
the first; ``runs/signoff.csv`` now holds the second run's figures.

Hold is met in every mode and corner. The setup miss is the page-buffer
input ``pb2_rd_valid`` into slice 2: the tree step balances each partition's
clock pin by BUFx24 steps of about 35 ps, which left slice 2's registers
15.6 ps ahead of the top's (481.2 against 496.8 ps), and the page-buffer
inputs are timed from the top's mean. A trial of BUFx4 steps on placed views
gave the same step (37 ps), since the partition's clock pin is the load that
sets it, and was not kept. The slew misses are inputs of repeaters that the
slew repair after global routing placed in the 4 um strip between the die's
south edge and ``u_io``: ``wire4991/A`` at (313.8, 3.0) um, 147 um from its
driver, and ``wire4711/A`` at (314.8, 2.4) um, 78 um from its driver. The
clock slew miss is the MBIST fail flop that ``top-g`` showed.

The top's intermediate databases were overwritten after its ECO, when a
``make finish`` on changed partition views started the top again from
synthesis; it was stopped in global routing, and the final steps ran from the
kept routed layout with the flow's ``do-`` targets. Its routed layout and
final files are those of the run described here.

Own checks and hand-off on the recorded layouts
-----------------------------------------------

``make checks`` ran at commit ``3d2479e`` on the final netlists, parasitics
and databases of ``eco-5``, ``eco-5b`` and ``top-h``:

============================ ====== ==================================================
Check                        Result Figure
============================ ====== ==================================================
floorplan, all levels        pass   utilization 55.6% and 56.6%, SLVT 10.0% of 98,990
                                    cells, 52 chains of 300 to 332 flops
collar muxes                 pass   at most one mux on each macro input and on read data
flat timing                  fail   4 of 8 mode-corners; -15.8 ps setup (``func``,
                                    ``mbist``, slow), -13.1 ps hold (``shift``,
                                    ``capture``, fast)
four-state reset, bank       pass   RTL and gate level; 5 core cycles, bound 7
latency, reset skew                 18 skewed releases, no word lost
MBIST on the final netlists  pass   20 of 20; each forced bit fails only its macro
scan shift                   pass   52 chains shift with the map's lengths and contents
============================ ====== ==================================================

``make phy-timing`` passes on these layouts (163 PHY inputs and 74 outputs
timed). ``make map`` wrote the MBIST and scan map again from them with no
change to the committed file. ``make handoff`` built the views of all three
levels and the PHY view: 35 files with their sizes and checksums in
``build/handoff/manifest.tsv``.

Hand-off views
--------------

``make handoff`` built the views of all three levels and the PHY view from
the layouts of ``route-4`` and ``top-f`` at commit ``884285b``: 35 files
with their sizes and checksums in ``build/handoff/manifest.tsv``. The
committed MBIST and scan map and PHY abstract matched those databases, as
the target checks. Nothing built is committed.

ECO rounds for the I/O partition's test-mode hold
-------------------------------------------------

The ECO stage now runs in rounds, each with its own extraction, repair and
routing (``ECO_ROUNDS``; the Makefile's ``eco`` target). The I/O
partition's first round is the ECO of ``eco-5b`` under its layout SDC. Its
later rounds ran on that layout:

- A second round repairs hold under ``capture`` and ``shift``. The tester
  clock's 10 ns period gives that repair no setup cost to weigh, so sessions
  of their own (``flow/scripts/eco_guard.tcl``) list the endpoints that
  ``func`` and ``mbist`` leave within 40 ps of setup, and the round keeps
  them out of the repair (54 endpoints).
- The same round leaves hold margin for the top. Flat timing of ``top-h``
  over ``eco-5b`` read the crossings from the strobe domains 26.3 ps worse
  than the partition's own sign-off (``u_wr_core.u_write_gray_sync.stage1[4]``:
  +13.2 ps alone, -13.1 ps flat): at the fast corner the top's test legs
  reach ``wstb_clk`` and ``rden_clk`` 11 to 12 ps ahead of ``core_clk``, and
  the derates act on the legs' own cells. The 44 registers that take a
  crossing from the other clock's registers get 30 ps more hold uncertainty
  in that round (``flow/nio_io/eco_constraints.tcl``); the 4 that a port
  feeds are left out.

Run ``eco-6``, the first such round, missed twice. The ECO session had not
barred the flow's ``DONT_USE_CELLS``, which every flow step bars for
itself, so the repair took HB4xp67 delay cells (105 ps at the slow corner
on ``sp_rd_flush_req``, 82 ps ahead of ``u_rd_core.in_valid``) and cost
``func`` 145.4 ps of setup. And with both corners loaded, the test modes'
port budgets start at the register nearest the mean at both corners, so the
repair saw +10.1 ps where sign-off, one corner at a time, read -2.9 ps
(``cfg_tx_slip[17]``). The ECO now bars those cells, and the test-mode
round loads the fast corner alone.

Run ``eco-6b`` (384 hold buffers, router 5 passes, 32 minutes) then met hold
in every mode (+0.6 ps), but two of its buffers sat on the net of
``sp_rd_flush_req``, ahead of endpoints that the guard had kept out of the
repair (``u_rd_core.write_pointer[7]``, 14.4 ps of setup before), and
``func`` missed by 45.7 ps (29 endpoints), ``mbist`` by 51.9 ps. The guard
holds endpoints, not the nets that they share with others. A third round
repairs setup under ``mbist`` by sizing alone, which keeps every buffer
(run ``eco-6c``: 24 cells resized, 21 of them to a lower threshold voltage,
and 4 pin swaps; -45.8 to +11.8 ps on extracted parasitics). Sign-off of
``eco-6c`` met setup (+0.7 ps) and missed hold by 2.1 ps at one endpoint,
``u_rd_bank0.u_ram/wen_in`` from ``sp_rd_flush_req``, whose path the sizing
had made faster. A fourth round mends hold under ``capture`` and ``shift``
with delay buffers at each endpoint under the margin, each driving that
endpoint alone, so that no other path gets slower (run ``eco-6d``: 25
BUFx2, all at the fast corner). A path found before an edit is void after
it: the first try of that round read one and stopped with a segmentation
fault, so the endpoints are now named first.

Sign-off of each I/O partition layout (setup at the slow corner, hold at
the fast corner, worst endpoint and the number that miss):

=================================== ============== ============== ============== ============== ==============
Figure                              ``eco-5b``     ``eco-6``      ``eco-6b``     ``eco-6c``     ``eco-6d``
=================================== ============== ============== ============== ============== ==============
setup, ``func``                     +8.0 ps        -145.4 (66)    -45.7 (29)     met            -40.3 (1)
setup, ``mbist``                    met            -151.6 (69)    -51.9 (46)     met            -46.5 (1)
hold, ``shift`` and ``capture``     -13.1 (135)    -2.9 (1)       +0.6 ps        -2.1 (1)       +8.4 ps
removal, ``shift`` and ``capture``  -8.6 (4)       met            met            met            met
cell area                           1,812.3 um2    1,834.6 um2    1,840.2 um2    1,840.3 um2    1,842.1 um2
router passes (ECO round)           6              5              5              7              7
=================================== ============== ============== ============== ============== ==============

The last round's one miss is the macro input ``u_rd_bank0.u_ram/wen_in``
from ``sp_rd_flush_req``. It sits in a window: in ``eco-6c`` it met setup
by about 50 ps and missed hold by 2.1 ps, and the endpoint round, which adds
delay buffers until its 10 ps margin is reached, needed two BUFx2, which
cost it 93 ps at the slow corner. Since ``route-4`` seven repairs have
missed this partition's timing, each at a cause found in the run before;
the next is the endpoint round with a margin of a few ps and one buffer
chosen by its delay at the slow corner, from ``eco-6c``. ``eco-6d`` is the
recorded I/O layout (``signoff run``: SIGNOFF OPEN, slack alone open, 26
passed).

The top's ECO edits
-------------------

The top's ECO (``flow/nio_top/eco_pre.tcl``) makes three edits ahead of its
hold repair under ``capture`` and ``shift``, each from the routed layout of
``top-h`` as the flow left it:

- Clock sinks off the tree. The slew repair after global routing had put a
  repeater (``wire3565``) on the leaf ``clknet_leaf_49_core_clk_regs``
  to reach ``u_sequencer.slice_rd_req_tag[0]``, 190 um from the leaf's
  cluster, and the leaf's long wire left 69.4 ps of clock slew at
  ``u_mbist.fail[19]``. The register moves to the nearest leaf of its tree
  (``clkbuf_leaf_47``, 21 um away) and the repeater goes.
- Slice clock trims. Sessions under ``func`` and ``mbist`` give each slice's
  worst setup slack in and out and its hold slack in
  (``flow/nio_top/eco_slack.tcl``); a slice gets one buffer at its clock pin
  of the size nearest half the difference, no more than its hold slack in
  less 10 ps and with at most 40 ps of slew at the pin. On ``top-h``:

  ========= ============== =============== ============== ================
  Slice     Setup in (ps)  Setup out (ps)  Hold in (ps)   Trim
  ========= ============== =============== ============== ================
  slice 0   +22.3          +204.9          +18.5          none
  slice 1   +9.8           +219.9          +56.8          BUFx4, 39.8 ps
  slice 2   -4.4           +235.9          +47.2          BUFx5, 33.6 ps
  slice 3   +36.5          +188.5          +40.9          BUFx12, 29.0 ps
  ========= ============== =============== ============== ================

  The sizes' delays at a slice pin run from 23 ps (BUFx16f) to 45 ps
  (BUFx2), not in order of size, because the pin's load sets them.
- Slew on the extracted wires. ``repair_design`` in the ECO session (run
  ``top-i``) judged the nets by its own estimate: it left ``wire4991/A`` at
  488.3 ps and put in buffers of its own that broke the limits (25 pins over
  320 ps, one 24.3 fF over 23.0 fF). Each pin over 290 ps on the extracted
  wires is now mended by the ECO itself: a weak driver of a net under 60 um
  is sized up to x8, and any other net gets a BUFx16f halfway to the pin,
  or just outside the partition there, driving that pin alone (26 buffers,
  3 drivers sized).

Run ``top-i`` also met the clock slew limit everywhere, with sign-off's
``clocks`` check run alone. Run ``top-j`` stopped in detailed routing with
``DRT-1231``, a pin without an access point (``u_station0.xbar_rd_data[48]/SE``),
on a cell whose nets the ECO had not touched; whether a new cell abutted it
was not traced. The ECO now routes again the nets of every cell that abuts
a changed one (81 cells in ``top-k``, which then routed without the error)
and, should the error still come, those of the cell that the router names,
at most three times.

Run ``top-k`` moved 1 clock sink and removed its repeater, trimmed slices 1
to 3 as in the table above, added 26 slew buffers and sized 3 drivers, then
added 8 hold buffers under ``capture`` (-22.0 to +5.3 ps at the AHB
registers' synchronizers, as in ``top-h``); 179 nets were routed again, 81
cells abutting a changed one among them, and the router took 4 passes (941,
50, 47, 0 markers, 33 minutes on 8 threads). Sign-off read it with the
views of ``eco-5`` and ``eco-6d``:

============================================ ==================== ====================
Figure                                       ``top-h``            ``top-k``
============================================ ==================== ====================
setup, ``func`` and ``mbist``, slow          -4.3 ps (1 endpoint) met
hold, every mode and corner                  met                  met
signal slew over 320 ps, slow corner         13 pins (494.8 ps)   6 pins (394.5 ps)
clock slew over 60 ps, typical corner        1 pin (69.4 ps)      none
``make phy-timing``                          PASS                 PASS
flat timing (``make flat-sta``)              4 of 8, setup -15.8, 6 of 8, setup -10.5,
                                             hold -13.1 ps        hold +5.3 ps
============================================ ==================== ====================

The 6 slew misses are on the nets from spine station 0's INVx1 drivers to
slice 0's ``sp_wr_data`` pins, about 200 um long: the slew step put a
BUFx16f halfway on each but sizes a driver up only on nets under 60 um, so
each INVx1 still drives 100 um (``_5697_/Y`` at 380.2 ps). The next ECO
sizes the driver up as well where it buffers a net. Flat timing now meets
hold in every mode and corner; its setup miss is at slice 0's page-buffer
registers from ``pb0_rd_valid`` (-10.5 ps, -9.0 ps at slice 2's), where
the die's SDC starts the input delay at 506.6 ps and slice 0's registers are
clocked at 416.4 ps. Slice 0 got no trim: its paths in had 18.5 ps of hold
slack, and the smallest size at its pin adds 23 ps. Whether the trims of
slices 1 to 3 moved the register that the die's SDC takes as its mean is
not yet traced. Sign-off of ``top-k`` (``signoff run --record``) read SIGNOFF FAIL: 25
checks passed, ``slack`` and ``clocks`` failed only on their pending rows,
which had nothing left to cover, and ``electrical`` and ``levels`` were
open. The two rows are removed; ``signoff run --only
slack,clocks,electrical`` on the same layout then passed ``slack`` (setup
+23.0 ps, hold +5.3 ps) and ``clocks``. Power 159.0 mW, static drop 1.69%
(VDD) and 1.62% (VSS), DRC and LVS clean.

Own checks on the recorded layouts
----------------------------------

``make checks`` ran at commit ``d15c12b`` on the final netlists, parasitics
and databases of ``eco-5``, ``eco-6d`` and ``top-k``:

============================ ====== ==================================================
Check                        Result Figure
============================ ====== ==================================================
floorplan, all levels        pass   utilization 55.6% and 57.2%, SLVT 10.0% of 99,431
                                    cells, 52 chains of 300 to 332 flops
collar muxes                 pass   at most one mux on each macro input and on read data
flat timing                  fail   6 of 8 mode-corners; -10.5 ps setup (``func``,
                                    ``mbist``, slow); hold met (+5.3 ps)
four-state reset, bank       pass   RTL and gate level; 5 core cycles, bound 7;
latency, reset skew                 18 skewed releases, no word lost
MBIST on the final netlists  pass   20 of 20; each forced bit fails only its macro
scan shift                   pass   52 chains shift with the map's lengths and contents
============================ ====== ==================================================

``make phy-timing`` passes on these layouts (163 PHY inputs and 74 outputs
timed, slow corner: +599.9 ps setup and +99.2 ps hold into the die).

Last ECO rounds: the I/O endpoint, the slices' clock balance, flat setup
------------------------------------------------------------------------

I/O partition, from ``eco-6c`` (rounds 1 to 3 kept, copies of their
outputs). The endpoint round (``pins-capture+pins-shift:fast``) now takes,
at each endpoint under its margin of 5 ps, the buffer of least delay that
reaches the margin, from the list ``ECO_HOLD_CELLS`` (BUFx2 in SLVT, LVT,
RVT), so that the path loses the least setup at the slow corner, which that
fast-corner session does not load. Run ``eco-7`` put one BUFx2 LVT at
``u_rd_bank0.u_ram/wen_in`` and five BUFx2 SLVT at other endpoints
(54 nets routed again, router 7 passes, 53 minutes on 4 threads). Into the
macro pin's 9.5 fF the LVT buffer takes 23.2 ps at the fast corner and
52.6 ps at the slow one: sign-off read hold +27.5 ps there in ``capture``
and setup -4.7 ps in ``mbist`` (SIGNOFF OPEN, 26 passed). The ECO session
had read that endpoint's hold 21 ps worse than sign-off did (+6.6 ps after
the buffer), and its setup 6 ps better (+1.2 ps in ``mbist`` before the
fifth round), without sign-off's 5% derates; that gap was not traced
further. A fifth round, ``setup-mbist`` as the third, sized under
``mbist`` with its 10 ps margin (run ``eco-7b``: one cell to a lower
threshold voltage and two pin swaps, 9 nets routed again, router 7 passes,
32 minutes).

================================== ============== ============== ==============
Figure (sign-off)                  ``eco-6d``     ``eco-7``      ``eco-7b``
================================== ============== ============== ==============
setup, slow                        -46.5 ps (1)   -4.7 ps (1)    +0.6 ps
hold, every mode, fast             +8.4 ps        +6.7 ps        +5.6 ps
cell area                          1,842.1 um2    1,840.7 um2    1,840.7 um2
verdict                            OPEN           OPEN           PASS
================================== ============== ============== ==============

Top, from the routed layout of ``top-h`` with the views of ``eco-7``
(run ``top-l``). Flat timing of ``top-k`` had missed setup at slice 0's
page-buffer registers (-10.5 ps from ``pb0_rd_valid``) because the die's
constraints time the page-buffer inputs from the mean clock arrival over
all of the die's registers, nine tenths of them in the slices, and the
trims by setup slack at the top had spread the slices: a flat session on
``top-k`` gave the registers' mean arrival at the slow corner (midway
between early and late) as below, against a die mean of 473.4 ps.

================ ========= ========= ========= ========= ======== ========
Registers        slice 0   slice 1   slice 2   slice 3   u_io     top
================ ========= ========= ========= ========= ======== ========
mean, ``top-k``  457.9 ps  482.7 ps  459.3 ps  497.7 ps  466.9 ps 465 ps
================ ========= ========= ========= ========= ======== ========

The ECO now balances the four slices' clock pins to one arrival
(``trim_slice_clocks`` in ``flow/nio_top/eco_pre.tcl``): none, one or two
buffers at each pin, the combination nearest the common arrival, held to
10 ps under the hold slack of the paths in (scan inputs aside: their
18.5 ps in ``func`` bounded slice 0 in ``top-k``, with 8,976 ps of setup)
and 20 ps under the setup slack of the paths out, with at most 40 ps of
slew at the pin. On ``top-h`` the pins arrived at 312.6, 297.7, 281.7 and
329.0 ps; the trims (BUFx16f, BUFx5, two BUFx8, none) put them at 332.6,
327.0, 332.4 and 327.9 ps. The slew step now also sizes up the weak driver
of each net that it buffers (17 drivers, 26 buffers). The hold repair under
``capture`` then added 10 buffers; 222 nets were routed again, 107 cells
abutting a changed one among them, and the router took 4 passes (1,165, 82,
63, 0 markers, 34 minutes on 8 threads).

Flat timing on ``top-l`` missed by 1.1 ps in ``func`` and ``mbist`` at
slice 3's ``u_pb_port.discard[2]`` from ``pb3_rd_valid``; the paths from
the four read-valid inputs were then the die's tightest, -1.1 to +5.6 ps,
each through the top's port buffer (BUFx2 LVT, 23.9 ps) and the slice's
own hold buffers. A second round of a new kind, ``vt``
(``flow/scripts/eco_vt.tcl``), gives those four port buffers the lowest
threshold voltage: ASAP7's flavours of a cell share outline and pins, so
the round keeps every wire and routes nothing (run ``top-m``). ``make
flat-sta`` on ``top-m`` with ``eco-5`` and ``eco-7b`` passes in all 8
mode-corners: setup +3.3 ps, hold +5.2 ps.

Sign-off of the recorded layouts (``signoff run --record`` at commit
``df9454b``, one level at a time): the slice ``eco-5`` SIGNOFF PASS
(setup +15.2 ps, hold +6.1 ps, 27 passed); the I/O partition ``eco-7b``
SIGNOFF PASS (setup +0.6 ps, hold +5.6 ps, 27 passed; its run before the
pending row was removed read SIGNOFF FAIL on that row alone, "nothing
fails under the pending row"); the top ``top-m`` SIGNOFF PASS (setup +40.5 ps, hold +2.0 ps, 29 passed, ``levels`` and ``goals`` among them; slew worst 288.6 ps against 320 ps, clock slew 34.7 ps, static drop 1.69% and 1.62%, power 159.0 mW). A first run
of ``top-m`` was stopped after ``electrical`` had failed on its pending
row alone in the same way and ``slack`` had passed.

``make checks`` on the final netlists, parasitics and databases of
``eco-5``, ``eco-7b`` and ``top-m``:

============================ ====== ==================================================
Check                        Result Figure
============================ ====== ==================================================
floorplan, all levels        pass   utilization 55.6% and 57.2%, SLVT 10.0% of 99,415
                                    cells, 52 chains of 300 to 332 flops
collar muxes                 pass   at most one mux on each macro input and on read data
flat timing                  pass   8 of 8 mode-corners; setup +3.3 ps, hold +5.2 ps
four-state reset, bank       pass   RTL and gate level; 5 core cycles, bound 7;
latency, reset skew                 18 skewed releases, no word lost
MBIST on the final netlists  pass   20 of 20; each forced bit fails only its macro
scan shift                   pass   52 chains shift with the map's lengths and contents
============================ ====== ==================================================

``make phy-timing`` passes on these layouts (slow corner: +600.4 ps setup
and +99.1 ps hold into the die, +823.3 and +392.5 ps into the PHY), and
``make handoff`` built its 35 files from them.

A ``make signoff`` from a clean clone at commit ``629f70f``, with build/
empty, was begun beside these runs: its routed slice and I/O partition
before the ECO (``5_2_route_pre_eco.odb``) came out bit for bit equal to
the layouts from which the ECO rounds of ``eco-5`` and ``eco-7b`` started,
61 and 72 minutes after the start on 4 threads each. It had not completed at this record. Its slice, from the same routed
layout, came out of the ECO round under the current scripts other than
``eco-5`` (which ran under an earlier ECO script), and sign-off's
``slack``, ``electrical`` and ``clocks`` on it pass (setup +15.2 ps, hold
+6.1 ps, as in ``eco-5``); its I/O partition's first round also differs
from the recorded one. The clone was moved to commit ``5ccb675`` while
the partitions were in their ECO rounds: the commits between change the
Makefile's ECO target (the ``vt`` kind), the top's ECO and the records,
none of them an input of the partitions' stages. The five ECO rounds of
the I/O partition take 31 to 53 minutes each, nearly all in detailed
routing, which passes over the whole block however few nets changed.

The release bars (``signoff run --release``, each level in a folder of its
own) on the same recorded layouts: the I/O partition ``eco-7b`` SIGNOFF
PASS, 28 passed, ``record`` among them (its figures within 2% of
runs/signoff.csv). The slice ``eco-5`` SIGNOFF PASS, 28 passed. The top ``top-m`` had passed 25 checks, among them ``slack``, ``electrical``, ``clocks``, ``ir`` and ``lvs``, and was still in ``drc`` and ``mutants`` when this record was made. These verdicts judge the recorded layouts;
release 1.0 waits for the clean run.
