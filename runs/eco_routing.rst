Routing of the timing ECO
=========================

Each round of the timing ECO (``make eco``, ``flow/scripts/eco.tcl``)
repairs the routed layout, takes the wires off every net that it touched and
routes those nets again. The I/O partition runs five rounds
(``ECO_ROUNDS`` in ``flow/nio_io/config.mk``), and in the release run each
took 16 to 21 minutes, most of it in ``detailed_route`` on the whole block,
for a few dozen to a few hundred changed nets. This record gives the cause,
the change to the routing step and what was measured.

The runs below are ``exp``, a ``make layout-nio_io`` and ``make
layout-nio_slice`` from a clean checkout of commit ``61ba5c7``, and
``held-1``, round 1 of the I/O partition again on ``exp``'s own input
(``5_2_route_pre_eco.odb`` and its ``5_eco.spef``) with the new routing
step. Both ran at 4 threads on a machine shared with two other routing runs
(load about 17 on 15 cores), so their minutes are longer than the release
run's, and only their ratio carries over.

Cause
-----

The repair of ``exp``'s round 1 touched 316 nets::

   eco: 124 cells beside the changed ones
   eco: 41 cells added, 316 nets to route again

The router then read the whole block, 13,378 nets, and every phase worked on
all of it. Pin access ran over every unique instance, track assignment over
the guides of every net, and the first iterations over every tile of the
223 by 72 global-routing grid::

   [INFO DRT-0164] Number of unique instances = 371.
   [INFO DRT-0084]   Complete 6944 groups.
   [INFO DRT-0267] cpu time = 00:08:56, elapsed time = 00:02:22, ...
   [INFO DRT-0157] Number of guides:     115159
   [INFO DRT-0184] Done with 51534 vertical wires in 5 frboxes and 38330 horizontal wires in 2 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 1258.
   [INFO DRT-0267] cpu time = 00:37:03, elapsed time = 00:10:05, ...

============================ =========== ========== ===========
Phase (``exp``, round 1)     Violations  Elapsed    CPU
============================ =========== ========== ===========
pin access                               2:22       8:56
track assignment                         0:08       0:15
iteration 0 (every tile)     1,258       10:05      37:03
iteration 1 (every tile)     255         9:29       36:55
iteration 2 (every tile)     221         6:50       23:19
iteration 3                  2           6:44       18:49
iteration 4 (guide tiles)    0           0:05       0:05
``detailed_route`` in all                33:15      1:56:14
============================ =========== ========== ===========

The time goes into the first three iterations. The router walks every tile
in a checkerboard while more than 100 markers stand, and a tile costs about
the same whether it holds one changed net or none, because its worker builds
the routing grid and the design-rule state of every shape in it. With every
net's wires in play, the first pass left 1,258 markers spread over the block,
so the second and third passes were full passes as well. The fourth only
visited tiles with markers and took 5 seconds. Round 2 of ``exp`` touched
1,798 nets, and its first pass took 16:02 for 2,828 markers.

Change
------

``flow/scripts/eco_route.tcl`` routes the changed nets with every other wire
held. Its proc ``eco_route`` writes the patched layout as DEF with its guides, and a
scratch session (the same file run alone) reads it, makes every net that
keeps its wires special, with its shapes copied to special wires, and drops
their guides. The router then treats those shapes as fixed, routes only the
touched nets and the nets without wires, and checks them against everything
else. The wires of the routed nets are copied back into the ECO's session,
net by net, and every held net's wire is compared with its state before the
round, which must match exactly.

The scratch session reads a DEF because, read from the ``.odb``, the router
crashed as it wrote its access points back (segmentation fault in
``dbITerm::setAccessPoint``, first try of ``held-1``). Markers that name a
held net release that net for another scratch session, in which it can be
moved. A pin without access point (``DRT-1231``) releases the nets of its
cell, as before. The first two sessions stop after eight iterations and the
third runs to the flow's limit. What is still open after three sessions
stops the ECO with an error. Because of the open DRC markers below, the
flow keeps the whole-block route as its default, and the held wires are
used only with ``ECO_ROUTE_HELD_WIRES=1``. After antenna repair, the nets whose
pins changed are routed the same way.

Results
-------

================ ======= =================================== ===================================
Round (I/O)      Touched Whole block (``exp``)               Held wires (``held-1``)
================ ======= =================================== ===================================
1 (``flow``)     316     33:15 of ``detailed_route``, wires  two scratch sessions, 13:36 and
                         of 346 nets changed, 111 of them    7:44 (21:20), wires of 236 nets
                         untouched                           changed, none outside the 317
                                                             routed
2 (``capture``   1,798   first pass 16:02 of a whole-block   not run
+ ``shift``)             route
3 to 5           \-      not reached when this was written   not run
================ ======= =================================== ===================================

In ``held-1``'s first session the phases took:

============================ =========== ========== ===========
Phase (``held-1``, round 1)  Violations  Elapsed    CPU
============================ =========== ========== ===========
pin access                               1:43       6:45
track assignment                         0:02       0:04
iteration 0 (every tile)     879         3:00       11:21
iteration 1 (every tile)     127         3:02       11:31
iteration 2                  40          0:44       2:28
iterations 3 and 4           10          0:34       0:58
iterations 5 to 7            1           4:20       16:03
scratch session in all                   13:36
============================ =========== ========== ===========

Track assignment handled 7,223 guides in place of 115,159, and each full
pass took 3 minutes in place of 10. One short with a held net stood from
iteration 5 on, and the stubborn-tile passes that chased it cost more than
the three full passes after the first. That net was released, and the
second session (317 nets) ended clean after four iterations::

   eco: 316 wires copied back, 1 markers
   eco: 1 held nets released
   eco: scratch session 2 took 464 s
   eco: 317 wires copied back, 0 markers
   eco: 317 nets routed again, 13061 held wires unchanged
   [INFO ANT-0002] Found 0 net violations.

The router's marker report of ``held-1`` is empty, ``check_antennas`` found
nothing and ``design_is_routed`` passed. Slack after routing equals
``exp``'s (``func`` setup +14.48 ps, hold +10.03 ps on estimated parasitics).
Every net's wire was compared between the round's input and each output:
``exp``'s whole-block route changed the wires of 111 nets that the round had
not touched, and ``held-1`` changed none.

The router's stand-alone check (``drt::check_drc`` on the whole block) does
not agree with its report. On ``exp``'s output, whose report was empty as
well, it lists 111 markers, 5 of them on a routed net. On ``held-1``'s output
it lists 140, 39 of them on a routed net, of the same kinds (end-of-line
keep-out, end-of-line spacing, corner spacing, metal spacing, minimum
width). So the held wires let the router pass about 34 markers against the
shapes that it saw as special wires, and the step is not clean by that check.

Sign-off of the held wires
--------------------------

The round-1 output of each run was finished without rounds 2 to 5 and
judged by the project's sign-off. It was placed as ``5_2_route.odb`` in a
results folder that holds ``exp``'s earlier stages, and the flow's last steps
were run on it::

   make do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
     do-6_final.sdc do-6_report do-gds LEVEL=nio_io
   signoff run signoff/nio_io.toml --only routing,antenna,drc,lvs -j 4

The round's input, ``exp``'s ``5_2_route_pre_eco.odb``, was finished and
judged the same way as a baseline.

=================== ===================== ===================== =====================
Check               Round input (``exp``) Round 1 (``exp``)     Round 1 (``held-1``)
=================== ===================== ===================== =====================
routing             PASS, 6 of 6 items    PASS, 6 of 6 items    FAIL, 5 of 12 items,
                                                                17 markers
antenna             N/A                   N/A                   N/A
drc                 PASS, 3 of 3 items    PASS, 3 of 3 items    FAIL, 3 of 5 items,
                                                                3 markers
lvs                 PASS, 7 of 7 items    PASS, 7 of 7 items    PASS, 7 of 7 items
stock DRC markers   16,727                16,927                16,892
=================== ===================== ===================== =====================

The routing check of ``held-1`` lists 17 markers at ten places, and each
place lies between a net that the round routed and a held one:

=================== ===== =================================== ==========================
Place (um)          Layer Nets (routed net last)              Rules
=================== ===== =================================== ==========================
(106.645, 6.345)    M2    ``_05550_``, ``net2217``            corner spacing
(108.279, 5.571)    M2    ``_05564_``, ``_05565_``            corner spacing
(19.166, 2.565)     M2    ``_07824_``, ``net2323``            corner spacing
(29.749, 6.651)     M2    ``_07943_``, ``_07942_``            corner spacing
(10.309, 17.685)    M2    ``_08058_``, ``net2322``            corner spacing
(39.145, 23.931)    M2    ``_08266_``, ``net2005``            corner spacing
(37.055, 26.532)    M4    ``_00120_``,                        corner spacing
                          ``clknet_leaf_2_core_clk_regs``
(33.495, 3.444)     M4    ``net942``, ``net4740``             corner spacing
(41.661, 26.811)    M3    ``_00380_``, ``net2299``            end-of-line keep-out (3),
                                                              end-of-line spacing
(85.480, 8.604)     M4    ``_00685_``, ``_00712_``            end-of-line keep-out (3),
                                                              end-of-line spacing,
                                                              metal spacing
=================== ===== =================================== ==========================

Every one of the 17 is also in the stand-alone check's list for ``held-1``
and none is in its list for ``exp``. The KLayout deck confirms two of the
places in the GDS::

   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (108.28, 5.57) in nio_io; stock blocks have none
   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (85.47, 8.60) in nio_io, (85.48, 8.60) in nio_io; stock blocks have none

The deck runs on 36 of the die's 65 windows of 10 um. A second draw
(``--seed 1``, drc alone) gave the same two rules at the same places for
``held-1`` and a pass for ``exp``. The markers are therefore real
violations, and the held-wires route of round 1 fails these checks while the
whole-block route and the round's input pass them. The other 18 markers that
only ``held-1``'s stand-alone check lists were not flagged by the routing
check. All of them are on routed nets. Seventeen name one net only
(``net2324``, ``net2156``, ``net2241``, ``_01437_`` and ``net2294``), and
one is an end-of-line keep-out between ``_06418_`` and ``net2294`` at
(44.91, 19.95).

Each place that sign-off flags is between a routed and a held net, which
fits rules that the router leaves unchecked against special wires. This was
not confirmed in the router. The layouts judged are round-1 layouts, not the
flow's final ones. Timing, placement, grid, power and the other checks of
``signoff`` were not run on them. The kit has no antenna rules, so
``check_antennas`` in the round remains the only antenna check.

Not checked
-----------

It was not found which rules the router skips against special wires. Until
that is fixed, a layout from this step must not be taken as clean on the
router's own report. Rounds 2 to 5 of the I/O partition and all rounds of
the slice were not run with the new step, and ``signoff run`` was run on
round 1 of the I/O partition alone. The stand-alone check was not run on
``5_2_route_pre_eco.odb``, so the 111 markers of ``exp`` are not split into
those the round made and those it inherited. Cutting the scratch layout down
to the routed nets' guides, with three grid cells around them, kept 13,764
of the 16,056 grid cells in round 1 and took 15% off a full pass. That
session still read the ``.odb`` and stopped with ``DRT-0300`` as it wrote
access points back, and the cut was not tried from a DEF, so it is not part
of the step. The encoder that copies wires back was checked on every net of
``5_2_route_pre_eco.odb``: all 13,337 wires read, written and read again
came out equal.

Second and third attempts
-------------------------

Every marker that sign-off found in ``held-1`` pairs a routed net with a held
one, which fits rules that the router leaves unchecked against special
wires. The second attempt, ``held-2``, keeps the scratch sessions and adds the
router's own check (``drt::check_drc``, whole block, 1.5 minutes) in the ECO's
session once a scratch session ends clean. Each marker of that check that
names a routed net and a held net releases the held net for another scratch
session. The third, ``held-3``, also released every held net with a wire
within 0.3 um of any marker on a routed net, and allowed a fourth session.
Both ran round 1 of the I/O partition on ``exp``'s input as ``held-1`` did, at
4 threads, beside the partitions of run ``trial-2`` (load 8 to 12 on 15
cores).

================================== ============== ============== ==============
Round 1 (I/O, 316 touched nets)    ``held-1``     ``held-2``     ``held-3``
================================== ============== ============== ==============
scratch sessions                   2              3              4, then stopped
nets routed in the last session    317            328            478
held nets released by the check    none           11             163
routing time in all                21:20          37:38          43:56
held wires changed                 none           none           not judged
sign-off ``routing``               FAIL, 17       FAIL, 4        not run
                                   markers at     markers at one
                                   ten places     place
sign-off ``drc``                   FAIL, M2.S.6   FAIL, M4.S.2   not run
                                   and M4.S.2     (2)
``lvs``                            PASS           not run        not run
================================== ============== ============== ==============

In ``held-2`` the check after session 2 found 18 markers between routed and
held nets, the same places that sign-off had flagged in ``held-1``, and after
session 3 it found none. Sign-off then flagged one place only, on M4 at
(85.51, 8.89) um, where the routed net ``_00685_`` ends beside the held net
``_02642_``::

   fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: _00685_ and _02642_ at 85.512 8.880 um, ...
   fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: _00685_ and _02642_ at 85.512 8.892 um
   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (85.53, 8.89) in nio_io, (85.49, 8.89) in nio_io; stock blocks have none

The router's own check names the same end of ``_00685_`` with ``_00712_``,
another routed net, at (85.48, 8.60), so the held neighbour was not
released. ``held-3`` released held nets by distance to catch such a case,
but the markers on routed nets grew from 39 to 46 to 54 as the released nets
brought their own inherited markers, and the fourth session still released
two nets, so the step stopped with an error. The whole-block check's own
count stayed at 140 markers in each session, against 111 for ``exp``'s
whole-block route.

Three attempts have left the held-wires route short of sign-off, and its
scratch sessions take longer than the whole block in every attempt after
the first, because each session reads the block from a DEF, finds pin access
for every cell (about 2 minutes) and runs its first two iterations over every
tile (about 3 minutes each) however few nets are open. The step stays
opt-in with the rule of ``held-2``, and the whole-block route stays the
default. The target of routing only the changed nets stays open, with
``held-2``'s figures as its best.

Rounds of run trial-3
---------------------

The I/O partition's rounds in run ``trial-3`` (``make signoff`` at
``35220de``, eight threads, the whole block routed in each round that
changed a net), from the round logs' times. Nets changed are the nets that
the round took the wires off; the router then read all 13,499 nets
of the block again.

===== ======================== ======= ======= =========== ==================================================
Round Modes                    Cells   Nets    Minutes     Router
                               added   changed
===== ======================== ======= ======= =========== ==================================================
1     ``flow``                 23      187     17 + 25     DRT-1231 at ``u_tx.phy_rd_data[24]``/D in the first
                                                           session, 0 markers in the second with its nets cleared
2     ``capture``, ``shift``   184     1,012   20 + 18     DRT-1231 at ``u_tx.read_pointer[3]``/SI in the first,
                                                           0 markers in the second
3     ``setup-mbist``          0       51      21          0 markers
4     ``pins``                 1       6       24          0 markers
5     ``setup-mbist``          0       0       2           wires kept (no net changed)
===== ======================== ======= ======= =========== ==================================================

The rounds took 2 h 7 min (06:21 to 08:28 UTC), the partition 3 h 0 min from
the start of the run, its first detailed route 31 min. A round's route costs
about 20 minutes however few nets it changed (6 nets in round 4), and each
first session that met DRT-1231 lost 17 to 20 minutes before its fresh
session. Against ``trial-2`` (four threads, a DRT-1231 retry in the same
session): rounds 4 and 5 took 24 and 2 minutes in place of 34 and 36, and
the partition 3 h 0 min in place of 4 h 49 min.

Rounds of the release run
-------------------------

The I/O partition's rounds in run ``release-1.1`` (``make signoff`` at
``5c04220``, eight threads), from the times of the round logs. Each round
changed the same cells and nets as in ``trial-3``, whose flow inputs are the
same, and met DRT-1231 at the same pins.

===== ======================== ======= ======= =========== ==================================================
Round Modes                    Cells   Nets    Minutes     Router
                               added   changed
===== ======================== ======= ======= =========== ==================================================
1     ``flow``                 23      187     13 + 20     DRT-1231 at ``u_tx.phy_rd_data[24]``/D in the first
                                                           session, 0 markers in the second with its nets cleared
2     ``capture``, ``shift``   184     1,012   17 + 20     DRT-1231 at ``u_tx.read_pointer[3]``/SI in the first,
                                                           0 markers in the second
3     ``setup-mbist``          0       51      18          0 markers
4     ``pins``                 1       6       20          0 markers
5     ``setup-mbist``          0       0       1           wires kept (no net changed)
===== ======================== ======= ======= =========== ==================================================

The rounds took 1 h 50 min (11:47 to 13:37 UTC), the partition 2 h 24 min
from the start of the run (abstracts written at 13:40), its first detailed
route 22 min. A round that routes again costs 18 to 20 minutes however few nets
it changed, and the two first sessions that met DRT-1231 lost 13 and 17
minutes. The target of routing only the changed nets stays open (section
above).
