Scan, clock trees and routing of the partitions
===============================================

Scan insertion
--------------

``flow/scripts/scan.tcl`` runs after the first global placement. It swapped
3,313 flops of the slice and 2,127 of the I/O partition for SDFH scan flops
and stitched 10 and 7 chains. The I/O partition has five clock roots (the
three clock ports and the outputs of the two FIFO clock switches) and got 10
lockup latches. Utilization of the slice rose from 50.5% to 53% at global
placement.

The first I/O netlist cut its chains out of one order of all domains, so
several chains ended on ``wstb_clk`` or ``rden_clk`` flops. Sign-off's
crossing check then read each scan output, which the constraints time against
``core_clk``, as an unsynchronized crossing::

   fail unlisted/func: 8 crossings with no [[crossing]] entry: ...
   u_rx.bank_write_data[26] (wstb_clk) to scan_out[4] (core_clk) ...

The chains are now cut from two orders, the other domains first and the
``core_clk`` flops last, so every chain ends in the domain of its port. The
crossing check on the clock-tree database then passed at both partitions
(``equiv``, ``structure`` and ``crossings``, run ``cts-scan``).

First routed slice
------------------

Run ``route-1`` took the slice from the scan netlist to GDS with the
project's clock-tree hooks (commit ``072ea7b``, 4 threads, detailed routing
about 25 minutes, 0 router violations). ``signoff run`` on it failed five
checks:

=============== ===================================================== ===============================================
Check           Finding                                               Fix for the next run
=============== ===================================================== ===============================================
``ir``          1.07% drop on VDD at a clock buffer mid-core          M5 strap pairs at 2.7 um in place of 5.4 um
``slack``       removal -40.5 ps at the reset synchronizer in         the flow SDC keeps the reset pins' removal
                ``shift`` and ``capture``                             checks, so that hold repair covers them
``slack``       hold -0.8 ps on one scan path at the fast corner      none; judged again on the next run
``electrical``  22 pins up to 0.332 ns slew against 0.32              ``SLEW_MARGIN`` of 10%
``rtl``         61 registers of the repair map paired wrongly         the map's column store is a packed array
``gatesim``     ``mbist_fault`` found no fault in the slice netlist   the fault model drops the escapes of netlist
                                                                      names before it compares
=============== ===================================================== ===============================================

The other 22 checks passed, among them ``drc``, ``lvs``, ``routing``,
``equiv``, ``crossings``, ``clocks``, ``power`` (31.3 mW) and ``mutants``
(96.7%). Setup slack in ``func`` was +20.0 ps at the slow corner, and the
utilization 55.6% with 19,139 placed cells.

The flow's clock-skew report showed a cache bank clocked 116 ps after its own
read register::

   286.12 source latency u_bank3.u_ram/clk ^
  -170.21 target latency u_bank3.rd_data[44]$_DFF_P_/CLK ^

The clock-tree hook had joined the bank's clock pin to the leaf net of the
register nearest to the macro's origin, 58 um from the pin itself. It now
measures from the pin.

First routed I/O partition
--------------------------

Run ``route-1`` of ``nio_io`` (commit ``072ea7b``) routed with no router
violation after a slow convergence (six markers held through several
passes), and 22 checks of ``signoff run`` passed, ``drc``, ``lvs``, ``rtl``
and ``crossings`` among them. Utilization was 58.0% with 12,789 placed cells
and setup slack +26.8 ps. The misses and what followed:

============ ========================================================== ==========================================================
Check        Finding                                                    Fix for the next run
============ ========================================================== ==========================================================
``slack``    hold down to -76 ps in ``shift`` and ``capture`` on paths   the flow keeps the hold checks between the core and
             between the core and strobe domains (263 endpoints)        strobe trees
``slack``    removal -64 ps at the reset synchronizers in test modes    as in the slice
``slack``    hold -14.7 ps from ``sp_rd_flush_req`` to a bank's          left to the next run's repair
             write enable
``ir``       1.21% on VDD, 1.87% on VSS                                  M5 strap pairs at 2.7 um
``clocks``   86 ps clock slew at a read register of a FIFO bank, and    bank clock pins join the register nearest the pin
             45 ps port skew in ``mbist`` against 44                    
``gatesim``  an assertion of the slice's RTL fired at the first clock    the bench drives the reset pins low 10 ps after time
             edge from random states                                    zero, so that the synchronizers clear at once
============ ========================================================== ==========================================================

The first attempt to keep every cross-clock hold check in the flow stopped
in the clock-tree repair::

   [INFO RSZ-0046] Found 2053 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

The worst of them came from the register file's clock, which is virtual in
this partition and has no latency, against the built strobe trees (-295 ps at
``u_tx.u_update_sync.stage1``). Such a check has no counterpart in the test
modes, so only the checks between built trees were kept, and the repair then
closed hold with 659 buffers.

A trial of the top on these views showed the PHY inputs 142 ps short of
hold at ``u_io/phy_rd_en``. The PHY pins pass straight through the top, which
has no strobe-clock register, so the top measures them from the clock edge at
the pin while the partition had measured them from its own registers. Timing
the partition's PHY ports from the clock edge at the pin made their setup
budget easier than the specification's, which sign-off's ``sdc`` check
rejected (``phy_rd_en: [-0.2934, 0.4844] ns against the mean clock
arrival``), and taking only the inputs' hold from the edge with a second
input delay gave the same reading. The ports are back on the mean arrival,
and the hold miss at the top is open.

Second routed slice
-------------------

Run ``route-2`` took the slice to GDS again with the denser M5 grid, the
removal repair, the slew margin, the packed repair map and the pin-based
macro clock hook (commit ``85ffed4``). The flow's final report read +50.6 ps
of setup against +29.0 in ``route-1``, with 1,682 hold buffers after the tree
against 1,812. The bank's clock now arrives with its read register::

   234.01 source latency u_march.owns$_SDFF_PN0_/CLK ^
  -152.04 target latency u_bank3.bypass[27]$_DFF_P_/CLK ^

``signoff run`` passed ``slack`` (90 of 90 items), ``ir``, ``electrical``,
``clocks``, ``drc``, ``lvs`` and ``mutants``. Two checks failed:

- ``gatesim``: the ``mbist_fault`` run still found no fault in the slice
  netlist. Sign-off's gate-level runs rename a netlist's escaped instance
  names (``u_slice2.\u_bank1.u_ram`` becomes ``u_slice2.u_u_bank1.u_ram``), so
  the fault model now looks for the parts of the name in order. A run of
  ``gatesim`` alone then passed 18 of 18.
- ``rtl``: 8 registers of the skip unit read as differing. ``range[7]`` and
  ``c_range[7]`` have no reset and are only ever loaded with 1, so synthesis
  keeps them as constants, while the check's random start states hold 0 there
  until the first segment starts. The RTL change that stores only
  ``range[6:0]`` needs a new layout and stands in ``signoff/pending``.

The partitions' pins are placed by the flow inside their edge regions, and
346 of the slice's 360 pins moved between ``route-1`` and ``route-2``. A top
placed on the first slice view could not take the second, so the top was
placed again (``top-a``).

Top trial
---------

Run ``top-trial`` took the top to detailed routing on views of the placed
partitions, with the supply mesh, the bump sources and route layer
adjustments of 0.65 on M2, 0.5 on M3 and 0.15 above (M2's share of the wire
fell from 46% to 26%). Three passes of about 25 minutes left 329 markers, 309
of them cut spacing at the die's edge: on V3 under west pins that stood two
M4 tracks apart, and on V4 where north pins jogged through M4 to their slice
pins. The west pins now keep 0.3 um between them, and pass-through pins stand
exactly over or under their partition pin. The supply mesh read 1.33% on VDD
and 1.29% on VSS at an estimated 135 mW, by the same method and resistances
as sign-off, outside a sign-off run.

Second top placement
--------------------

The top was placed again on the second slice view and on the I/O view of the
second I/O run's global route, whose pins no longer move. Pass-through pins
stand over their partition pins (``top-a`` also put the slices' scan pins on
the south edge, which ``top-b`` corrects). ``top-b`` routes globally with no
overflow. The flow reads -25.8 ps of setup on reset and handshake crossings
of the register file and -20.3 ps of hold after its hold repair. Its
detailed routing, GDS and sign-off were not run.

Second routed I/O partition
---------------------------

Run ``route-2`` of ``nio_io`` was placed under the flow SDC of commit
``85ffed4`` and taken from the clock tree on under the flow SDC of commit
``daebf99`` (the placement's SDC was written anew from it), so a clean
rebuild places it under the final SDC. Its detailed routing converged slowly
(8 markers held for several passes) and ended with none. A partial
``signoff run`` (``slack``, ``ir``, ``clocks``, ``routing``) gave:

============================= =================== ===================
Figure                        ``route-1``         ``route-2``
============================= =================== ===================
IR drop                       1.87%               0.59%
removal in test modes         -64.4 ps            met
hold in test modes            -76.2 ps, 263 pins  -60.5 ps, 91 pins
hold in ``func`` (fast)       -14.7 ps            +0.2 ps
clock slew at a read register 86.0 ps             70.8 ps
============================= =================== ===================

The test-mode hold left comes from ``cfg_update`` and the other register-file
inputs, whose clock is virtual in the flow and has no hold check there. The
clock slew at ``u_rd_bank0.read_data[4]`` is not traced yet.

Third routed partitions
-----------------------

Runs ``route-3`` of both partitions were built from synthesis at the
frozen RTL (commit ``ca8ee11``), with the flow of commit ``a670817``; the
slice was taken again from its clock tree on with the page-buffer allowance
of commit ``2d8f256``. The changes:

- Each partition reads its pins from a pin table written from its
  ``route-2`` layout (``make pin-table``), so that its abstract has the same
  footprint as the one the top was placed on. All 358 slice pins and 696
  I/O pins came back where they were.
- Each macro clock pin has a leaf buffer of its own, a copy of the leaf
  buffer of the nearest register, on the same input net. This cured the
  70.8 ps of clock slew at ``u_rd_bank0.read_data[4]``.
- The I/O flow takes the register-file ports' hold from the core clock's
  mean arrival, as shift and capture do, in place of the virtual register
  clock, and the slice flow gives the page-buffer inputs a -50 ps minimum
  delay for the top (below).

``signoff run`` results:

============================= ======================= =======================
Check or figure               ``nio_slice`` route-3   ``nio_io`` route-3
============================= ======================= =======================
``slack``                     90 of 90                92 of 96 (open)
setup in ``func`` (slow)      +32.2 ps                +16.8 ps
worst hold                    +5.8 ps                 -8.8 ps (shift, fast)
``clocks``                    pass                    pass
``ir``                        pass                    pass
``electrical``                fail: 38 pins over      pass
                              320 ps slew (fast)
``rtl``, ``equiv``            pass                    pass
``drc``, ``lvs``              pass                    pass
``gatesim``                   18 of 18                18 of 18
``mutants``                   pass                    28 of 30 caught
power                         31.4 mW                 27.8 mW
wire                          126,450 um              85,082 um
============================= ======================= =======================

The slice's slew misses sit on two 87-load nets driven by ``BUFx10``
(``place2229`` and ``place2126``), at 336.8 ps at the fast corner, which
the repair after global routing had kept under its 10% margin on estimated
wires. SLVT drivers of the same footprint, swapped on the routed database,
took 2 ps off and were not kept. A trial layout with a 20% slew margin in
the flow (run ``slew-trial``, ``make finish SLEW_MARGIN=20``) still left 12
pins at 325.9 ps, so these nets need a fanout bound or splitting before
routing. The I/O partition's two misses are at the
fast corner in shift and capture only (-7.5 ps of removal at
``u_rden_reset_sync.stage1``, -8.8 ps of hold from ``phy_rd_en``): the flow
times those strobe-clock ports from the strobe clocks' mean arrival, while
the test modes use the tester clock's mean over all registers. Both stand in
``signoff/pending``. The I/O partition's utilization is 58.2%, just over the
floorplan check's 54 to 58% band, after the new hold repair.

A timing ECO on a routed layout (the flow's repair on extracted parasitics,
then incremental global and detailed routing of the touched nets) was tried
on the I/O partition's ``route-1``. The repair added 527 cells, but the
detailed router's first pass reported about 158,000 violations, and the run
was stopped. No ECO stage is part of the flow.

Routed top
----------

Run ``top-c`` took the top to GDS on the second slice view and the second
I/O view, while the third partition layouts were being routed (8 threads,
42 minutes of detailed routing, no markers). A partial ``signoff run``
found four faults, each of which the next run addresses:

========================================== =============================================
Finding in ``top-c``                       Change for ``top-d``
========================================== =============================================
841 ports meet logic with no buffer        slices 3.24 um below the north edge, ``u_io``
(``electrical``); the pass-through nets    4.32 um above the south edge, and the flow's
were kept free of buffers                  port buffers in the rows this leaves (443 input
                                           and 593 output buffers)
page-buffer input hold -26.5 ps (``func``) the slice repairs it with a -50 ps allowance
and -53.8 ps (shift, fast)                 (slice ``route-3``)
5 spine nets over the slew limit after     slew repair with the hold repair after global
routing (385 ps)                           routing
crossings: ``scan_in`` cut by a false      a tester-period bound, listed as a crossing
path in ``func`` and ``mbist``
========================================== =============================================

Two further tries for ``top-d`` were dropped at the clock tree. Taking the
PHY ports' hold from the core clock's mean arrival asked for about 200 ps on
each PHY output (u_io's strobe registers sit far ahead of the top's core
registers, which carry the slices' latency), and a delay chain on the
register file's clock, meant to close ahb-to-core hold in the test modes,
only moved the misses to the strobe-to-register-file paths. Both stopped the
tree step's hold repair at its limit of 2,000 buffers (``RSZ-0060``). Without
them the tree step repaired hold with 1,497 buffers, and the top routed with
no markers.

``signoff run`` on ``top-d``, with the ``route-3`` partition views:

============== ==========================================================
Check          Result
============== ==========================================================
``slack``      setup met in every mode; hold misses in shift and capture
               only: PHY output hold at ``phy_wr_dly`` (-30.3 ps slow,
               -49.5 ps fast) and ``scan_in[0]`` into ``u_slice0``
               (-16.8 ps fast)
``electrical`` 12 pins over 320 ps at the slow corner (409.4 ps)
``clocks``     88.1 ps of clock slew at 13 pins of the spine stations
``ir``         1.68% on VDD and 1.61% on VSS (limit 2%), at the 15 x 4
               bump array
``drc``        clean, 0 markers (the deck took an hour at the top)
others         pass: ``lvs``, ``equiv``, ``rtl``, ``crossings``,
               ``constrained``, ``sdc``, ``gatesim`` 18 of 18, ``mutants``,
               ``coverage``, ``power``, ``routing``, ``grid``
============== ==========================================================

Flat timing in sta over the final netlists and SPEFs of all six instances
(``make flat-sta``) read:

============ ================ ================
Mode, corner setup WNS        hold WNS
============ ================ ================
func, slow   -118.7 ps        +26.7 ps
func, fast   +218.1 ps        -0.4 ps
shift, slow  +837.1 ps        -131.3 ps
shift, fast  +1,220.5 ps      -121.8 ps
============ ================ ================

The setup misses are the die-level reset path to the far slices' and
``u_io``'s synchronizers, timed against each partition's own one-cycle
bound, which the script applies at the instance. The test-mode hold misses
lie inside ``u_io``, between its strobe and core domains: on the one tester
clock its core clock pin arrives about 260 ps after its strobe clock pins,
which come straight from the die edge. Sign-off at the top reads ``u_io``
through its timing view and cannot see these paths.
