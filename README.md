# dingolfing-nio

The NAND I/O data path of a 3D NAND die, built for ASAP7 at a 1.125 GHz core
clock. It moves page data between the four planes of the array and an x8
NV-LPDDR4 host interface at 3600 MT/s (one 64-bit word per 450 MHz strobe
cycle, 3.6 GB/s). The die holds four plane slices (`nio_slice`, one layout
placed four times, each with four 256x64 cache banks and the bad-column skip
unit), the I/O partition (`nio_io`, gearboxes, DBI, training and two two-clock
FIFOs of two 64x64 banks each) and the top (`nio_top`, sequencer, crossbar,
spine stations, AHB-Lite register file, MBIST manager and the test clock
select), with 20 macros. In the layouts of release 1.1 it has 95,202 placed
cells: the standard cells of the final layouts of all levels with each slice
counted four times, taps, fill and decap cells left out, and the spare
islands' cells counted in (the count of `make check-floorplan-die
STAGE=6_final`, which the table's SLVT row uses too).

![nio_top routed: four slices along the north edge, u_io on the south edge (blue), the top's logic in the strip between them, port buffers along both edges](runs/nio_top_route.png)

Release 1.2 adds the refused-access flag `ERRORS[4]`, answers OKAY to a
refused access sampled before the synchronized AHB reset has released, reads
`0x4E494F03` in `ID`, and repairs the port behaviour of release 1.1: `STATUS[3]`
after an end or a retarget, writes that wait for a busy plane, chained reads
across planes, settings and `MBIST_CTRL` over an AHB or core reset, the
training burst in the write FIFO, error flags after MBIST, and strobe outputs
in reset with the clock stopped (section "Release 1.2" of
[doc/plan.rst](doc/plan.rst)). Its RTL changes all three levels, which were laid out again in run
`release-1.2` (`make signoff` in a clean clone of commit `5426f3d`,
2026-12-24, from 16:25 UTC): both partitions read **SIGNOFF PASS** in
`signoff run --record` and `signoff run --release` (slice setup +6.2 ps and
hold +6.1 ps, I/O partition +5.6 and +3.5 ps). On its layouts five items
miss, each in signoff/pending with its cause or the mend to try: the I/O
partition's utilization is 58.6% (band 54 to 58%); the die's scan chains
spread by 13.0% (301 to 346 flops, at most 10%) since the slice's 10 chains
now hold 3,461 flops; flat timing misses setup by 3.4 ps at
`pb1_rd_valid` to `u_slice1/u_pb_port.discard[0]` (func and mbist, slow);
and the top's `signoff run --record` fails `slack` by 1.8 ps of hold from
`core_rst_n` to `u_slice0/core_rst_n` in shift and capture at the fast
corner, and `gatesim` in run `ports_io` from ones, whose power-up case with
the strobe clocks stopped reads the delay codes as ones (its cause was
found later and is given under Open).
So **release 1.2 is not signed off**,
and every layout figure in the table below is release 1.1's
(runs/closure.rst, section "The release run release-1.2").
Each of the five misses now has a mend in the committed RTL, constraints or
flow (commits `74a90d5` to `4d73587` and later), and the levels were laid
out again in trial `trial-1.3`, which is not a release run: the slice passes
every sign-off check but `record` (setup +47.3 ps, eleven chains of 314 to
315 flops), and the I/O partition's utilization is 56.5% with 1,928 hold
buffers in place of 3,421 (runs/closure.rst, section "Mends of
release-1.2's misses and trial trial-1.3"). The release of these mends needs
one more `make signoff` from a clean checkout.
The metal ECO that first made the flag alone on release 1.1's
top (`eco/refused/`) stays in the tree outside the build and CI, and runs at
commit `6919389`.

Release 1.1 is commit `5c04220`. At every level it reads **SIGNOFF PASS** in
`signoff run` and in `signoff run --release`, and every one of the
project's own checks passes, flat timing of the die included, on the
layouts of one uninterrupted `make signoff` from a clean checkout of that
commit with build/ empty (run `release-1.1` in [runs/runs.rst](runs/runs.rst),
2026-12-23, 11:15 to 16:02 UTC). Each level is routed to GDS from the committed scripts
and then taken through a timing ECO on the routed layout in rounds.
Release 1.1 readies the layouts for a metal-only change: spare-cell islands
at every level, a revision byte in `ID` that metal can set (it reads
`0x4E494F02`), and clock trims of the slices chosen on the top's extracted
wires. The figures of this README come from that run; the commits after
`5c04220` change records only. Release 1.0 is commit `61ba5c7` (see
[Releases](#releases)). The RTL was frozen at commit `ca8ee11`; the changes
since are the test clock select at the top (commit `ca56725`, with the flat
timing report as its reason, doc/design_review.rst rows T1 to T7) and, for
release 1.1, the revision byte (metal-ECO readiness).

## Targets and measured results

Run `release-1.1`: `make signoff` in a clean clone of commit `5c04220`,
2026-12-23, 11:15 to 16:02 UTC; `signoff run --record` at each level wrote
[runs/signoff.csv](runs/signoff.csv); `make checks` ran inside it, `make
phy-timing` and `make handoff` after it on its layouts. The run is
described in [runs/closure.rst](runs/closure.rst), section "The release run
release-1.1".

| Target | Required | Measured | Where from |
|---|---|---|---|
| core clock | 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C | slice: setup +23.0 ps, hold +5.1 ps; I/O: setup +8.1 ps, hold +5.1 ps; top: setup +59.8 ps, hold +5.3 ps; met in every mode and corner at every level | `signoff run` |
| flat timing of the die | the top's constraints on the netlists and parasitics of all levels | setup +8.3 ps, hold +4.9 ps, all 8 mode-corners pass | `make flat-sta` (in `make checks`) |
| strobe clocks | 450 MHz | setup met at both strobe clocks | `signoff run` (I/O and top) |
| sustained read and write | one word per strobe cycle, no bubble across planes | 100% read, 100% write | bench run `workload` |
| first read word | at most 5 read-clock cycles after the first read enable | 3 cycles | bench run `workload` |
| bank read to FIFO write port | at most 7 core cycles | 5 cycles to the port (6 to the macro write), over 7,691 words | `make sim-latency` (RTL) |
| SLVT share | at most 25% of cells | slice 11.8%, I/O 5.9%, top 5.2%, die 10.4% of the 95,202 placed cells | `make check-floorplan-die STAGE=6_final` |
| utilization | 56% in both partitions | slice 54.9%, I/O 57.0% (band 54 to 58%) | `make check-floorplan-die STAGE=6_final` |
| die area | at most 82,400 um2 | 82,367 um2 (586.656 x 140.4 um) | `signoff run` (`goals`) |
| channels | at most 10 um | 0 um between slices and between banks | `make check-floorplan-die` |
| spare cells | 11 kinds in every island, each register within the plan's distance of a spare of each kind | 18 islands in the slice, 10 in the I/O partition, 20 at the top, each with the 11 kinds, inputs tied; no register farther than 23.76 um (slice) or 25.43 um (I/O) from the nearest spare of each kind, against 30 um, and 54.54 um at the top against 60 um | `make check-spares-all` |
| MBIST | all 20 macros pass March C- at the core clock | 20 pass, and a stuck bit or a write-decoder fault fails only its macro; on the final netlists 20 of 20 pass, and each forced bit fails only its macro | bench runs `mbist`, `mbist_fault` on RTL and gate level (`gatesim` at each level); `make sim-mbist-gate` on the final netlists of all levels |
| static IR drop | 1% in each partition, 2% in the top | slice 0.30%, I/O 0.59%, top 1.69% (VDD) and 1.61% (VSS) on the 15 x 4 bump array | `signoff run` |
| scan chains | at most 350 flops, within 10% | 52 chains of 300 to 332 flops (9.6% spread), all 16,881 chain flops shift; the 102 spare scan flops stay off the chains | `make check-floorplan-die`; `make sim-scan LEVEL=nio_top` shifts all 52 chains through the final netlists, read from the MBIST and scan map |
| PHY contract | the 35% budget both ways | slow: +664.8 ps setup and +85.2 ps hold into the die, +817.4 and +394.4 ps into the PHY; fast: +997.6, +17.3, +1,060.3, +214.7 ps | `make phy-timing` |
| DRC, LVS | clean | clean at every level (0 markers in the judged rules) | `signoff run` |

Power at the typical corner on the bench's workload: slice 31.0 mW, I/O partition 27.8 mW, die 156.9 mW (`signoff run`,
`power`).

## The metal ECO, superseded

The ECO runs at commit `6919389`; release 1.2 no longer uses it. Run `refused-proof-3`: `make refused-eco` with the scripts of commit `38ac0a5` on the
kept layouts of run `release-1.1` (copied into build/), 2026-12-23, 21:42 to
22:08 UTC (ECO script 19 min, the flow's report 7 min, GDS under 1 min). Its
first `signoff run signoff/nio_top_refused.toml` (22:09 to 23:02 UTC) passed
every check but `record`, since runs/signoff.csv had no row for the new
configuration; `signoff run --record` then printed (23:05 to 23:47 UTC):

```
SIGNOFF PASS nio_top_refused: 30 passed; not applicable: antenna, rebuilt, faults, record
```

`make checks VARIANT=refused` ran beside the first. The record of this run
and of the runs before it is [runs/eco_refused.rst](runs/eco_refused.rst).

| Item | Required | Measured | Where from |
|---|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 (`frozen` 4 of 4: base layers, ports, pins, outline) | `signoff run` |
| function | `equiv` against the patched RTL's synthesis | proved, 6 of 6 items; bench 16 of 16 and gate-level simulation 20 of 20 on the patched RTL and the ECO's netlist | `signoff run` |
| spares used | spares only, listed | 16 gates, 4 buffers and 1 scan flop of islands 1_0 to 4_0 (`eco_spares.tsv`); every other spare still on its tie net | `make check-spares-all VARIANT=refused` |
| nets | the changed nets only, clock nets held | 43 nets routed: 39 whose pin count changed, 3 whose pins were swapped one for one, and 1 held net released at a router marker; the flag's `ahb_clk` leaf is the one clock net routed again; 10,286 held wires unchanged | ECO record |
| layers | metal only | wires and vias of the routed nets on M1 to M7 and V1 to V6 | ECO record |
| top timing | as release 1.1 | setup +58.6 ps, hold +5.3 ps, every mode and corner | `signoff run` |
| flat timing | all 8 mode-corners | setup +8.3 ps, hold +4.9 ps | `make flat-sta VARIANT=refused` |
| scan | 52 chains, at most 350 flops, within 10% | 16,882 of 16,882 chain flops shift, the flag flop on chain 49 (301 flops); 101 spare scan flops apart; die spread 9.6% | `make sim-scan LEVEL=nio_top VARIANT=refused` |
| MBIST | 20 of 20 | 20 of 20 on the final netlists | `make sim-mbist-gate VARIANT=refused` |
| routing, DRC, LVS | clean | routing 6 of 6 (0 router markers), DRC 3 of 3, LVS 7 of 7 | `signoff run` |

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst)), the port and register
manual ([doc/interface.rst](doc/interface.rst)), the integration notes
([doc/integration.rst](doc/integration.rst), with how a metal-only change
uses the spares) and the design review table; the RTL of all three levels;
the testbench and its reference model (twelve runs at the top, all passing at every
level, line and branch coverage above 90%, mutants caught above the bar at
every level); constraints for the `func`, `shift`, `capture` and `mbist`
modes; scan insertion by the project's own script; spare-cell islands at
every level, inserted after global placement and kept out of repair and the
clock tree; the clock-tree hooks, with the test clock select balanced to
`u_io`'s core clock pin and the AHB tree to the core registers; partition
pins fixed by committed pin tables; all three layouts to GDS with clean
router, DRC and LVS; the timing ECO on the routed layout in rounds (hold
under the test modes with a setup guard from `func` and `mbist`, setup by
sizing, hold by delay buffers at single endpoints within a budget of their
setup slack, threshold-voltage swaps that keep every wire, and at the top
clock sinks and the slices' clock trims chosen on the round's own extracted
wires); sign-off and the release bars at all three levels; the project's own
checks (`make checks`: floorplan and scan targets, collar muxes, spare
islands, flat timing in all 8 mode-corners, the four-state reset runs, bank
latency, the proof of the top's two-cycle core reset bound, MBIST on the
final netlists, scan shift through all 52 chains with the spare scan flops
off them), each seen to fail on a bad input in `tests/cases` (`make
check-cases`: 17 of 17 cases fail or pass as they must, on the layouts of `release-1.1`; on
those of `release-1.2` the static cases `floorplan_die_slice_turned` and the others fail or
pass as they must, and `spares_eco_short` did so once its case script lifted the spare's
dont_touch, run by hand after that change); the top's PHY timing (`make phy-timing`); the hand-off views with the
spare-cell lists (`make handoff` built 38 files and the manifest from the layouts of
`release-1.1`).

Closed for release 1.2 in RTL: the refused-access flag and the port repairs
in the specification, the manual and the integration notes, and the bench
cases of runs `ports` and `ports_io`, each seen to fail on the RTL of commit
`8a6ae37`.

Open:

- Release 1.2's sign-off. In run `release-1.2` both partitions pass
  `signoff run` and its release bars, and five items miss
  (signoff/pending). Each has a mend, shown so far only in trials, and the
  release needs a new `make signoff` from a clean checkout:
  - The I/O partition's utilization was 58.6% against 54 to 58%. Its clock
    tree left a branch buffer 50 um from its leaves, and the layout
    constraints ran both legs of each bank clock switch at once, so hold was
    repaired between the legs. Branch buffers now go to their loads'
    centroid, and the layout constraints time the banks on their strobe
    legs. In trial `trial-1.3` the partition has 1,928 hold buffers and
    56.5% utilization. Its sign-off there missed MBIST hold by 13.7 ps at
    `u_wr_bank0.u_ram/wen_in`, since no ECO round read MBIST's hold on the
    core legs. A sixth round now does that: on the trial's layout it put three delay
    buffers at the write banks' `wen_in`, and `signoff run --only
    slack,drc,routing,lvs,electrical` then passed (setup +30.0 ps, hold
    +3.4 ps).
  - The die's scan chains spread by 13.0% (301 to 346 flops) against 10%.
    The slice now has eleven chains. On `trial-1.3`'s final layouts the
    die's 56 chains span 301 to 315 flops, a spread of 4.4% (`make
    check-floorplan-die STAGE=6_final`).
  - The top missed hold by 1.8 ps from `core_rst_n` to `u_slice0/core_rst_n`
    in shift and capture at the fast corner. A third ECO round at the fast
    corner alone put one delay buffer there on release-1.2's routed top
    (+10.1 ps on its own extraction). On `trial-1.3`'s top nothing fails
    hold any more, and those pending rows are removed.
  - Flat timing missed setup by 3.4 ps from `pb1_rd_valid` to
    `u_slice1/u_pb_port.discard[0]`. The slice's layout constraints now keep
    20 ps more setup at its page-buffer inputs, and in `trial-1.3` flat
    timing gives that path +30.5 ps. Flat timing there still misses MBIST
    hold by 13.1 ps at the I/O partition's `wen_in`, which the sixth round
    mends (the trial's top was built on the five-round views), and setup
    by 22.3 ps inside the top (below).
  - The top's gate-level run `ports_io` failed from ones: the MBIST hold
    gated each strobe reset pin, so a pin held low from power-up gave the
    strobe domain's synchronizer no falling edge. The hold now has a
    synchronizer of its own. The top's gatesim builds the partitions from
    RTL, and the same build from ones fails with release 1.2's RTL and passes
    with the mend. The top's sign-off has not run on it.

  - New in `trial-1.3`: the top misses setup by 22.3 ps in func and mbist
    at the slow corner, `u_sequencer.flush_release` to
    `u_sequencer.segment_nonzero[3]`, a path that release-1.2's top met. Its
    repair is still to find (signoff/pending).

  The top's sign-off in `trial-1.3` had passed every check up to `ir` but
  `slack` when these records were written; `gatesim`, LVS and DRC had not
  ended. Two checks of `make checks` in run `release-1.2` failed on faults
  of their own, since mended; the reset skew run and MBIST on the final
  netlists have not run on release 1.2's layouts.
- After a first read of 4 to 10 words, the next plane's first word of a
  chained read can come up to 7 words late (an underrun), because its slice
  takes about 100 core cycles to find its start column in the repair map;
  the plan states the limit. The bench's workload run reads and writes at
  100%.
- An end or a retarget that meets an active write never sent to its slice
  drains and commits it, but with a write leaving `CMD` only once its slice
  has taken it, no legal input reaches that path, and no bench case does.
- The delay codes and `phy_rd_valid` now pass an AND gate with their
  domain's reset synchronizer; the I/O partition's sign-off in run
  `release-1.2` times them in `func` and passes, and the top's `slack`
  check in that run misses only at the `core_rst_n` path named above; the
  gate-level power-up case above is on these outputs.
- In the bench's two-state simulation the power-up case of the strobe
  outputs also passes on the old RTL; the stopped-clock reset case fails on
  it.
- The break-before-make check of the two FIFO clock switches runs in the
  project's own simulation of the bench (`make sim-switch`, every run, and
  `make bench-cases` on a make-before-break switch), not in the sign-off
  bench, because the sign-off bench may not reach inside the design. It does
  not catch top mutant 20, whose reason stands (runs/bench.rst).
- Small margins: flat setup +8.3 ps at the page-buffer read-valid path into `u_slice2/u_pb_port.discard[2]`, flat hold +4.9 ps at the slices' `u_bank1.u_ram/addr_in[5]` (fast corner); alone, the slice's hold +5.1 ps at the same pin, the I/O partition's hold +5.1 ps at `u_rd_bank0.u_ram/wen_in` from `sp_rd_flush_req` (shift and capture), the top's hold +5.3 ps at `u_station0.xbar_rd_tag[0]` (scan input).
- The flow's detailed router passes over the whole block in every ECO
  round, however few nets change: in `release-1.1` the I/O partition's rounds
  that routed again took 13 to 20 minutes a session for 6 to 1,012 changed nets, and its first two rounds met a pin without access point (DRT-1231) and ran again in a fresh session with that cell's nets cleared (runs/eco_routing.rst). Routing only the changed nets with
  every other wire held (`ECO_ROUTE_HELD_WIRES=1`) changes no other wire,
  but in three attempts it did not pass sign-off: the best (`held-2`) left 4
  router markers and one M4.S.2 spacing miss at one place, and took 37:38
  against 33:15 for the whole block. The whole-block route stays the
  default, so a metal-only change is not yet confined to the wires it
  touches.
- Mutants: on release 1.2's RTL (run `ci-r13`, the landing checks at commit
  `e1b5345`) slice 30 of 30, I/O 27 of 30 and top 27 of 30 are caught at the
  default seed, above the bar at every level. Of the eleven that stood, eight
  are the changes with written reasons in runs/bench.rst (I/O 11 and 26, top
  0, 20, 24, 91, 98 and 101; I/O 11 seen at `u_io`'s own ports only), and
  three are new: I/O 16 (the flop head's slot enable) and top 97 (the
  settle before `sp_rd_done`) each fail a case added to the `ports` run since
  (I/O 16 also in the I/O partition's draw, which then catches 28 of 30),
  and slice 102 (the fill's bank enable in a collision with
  a host read) stands with its reason.
- A second `make signoff` in the same folder writes the partitions' views
  again, and the flow then takes the top from synthesis: a release run
  starts from an empty build/.
- `make signoff` run in a folder outside the project's own finds no locked
  limits to compare and reads `lock` as not applicable; the release runs
  were made in a checkout beside the project, where `lock` passes.

## Releases

Each release is rebuilt by checking out its commit and running `make
signoff` in a clean checkout with build/ empty; `make handoff` then writes
its views.

Release 1.2 (the refused-access flag and the port repairs, laid out anew)
has no release commit yet: its first release run, `release-1.2` at commit
`5426f3d`, signed off both partitions and missed five items at the top
and the die (I/O utilization, chain spread, flat setup, the top's hold and
one gate-level run).

Release 1.1 is commit `5c04220`, the layouts of run `release-1.1`. Its
known erratum, mended by release 1.2: an access that is refused and sampled
in the first cycle after `ahb_rst_n` rises, before the synchronized reset
has released, is answered OKAY, and the next transfer then gets a lone ERROR
cycle with `ahb_hreadyout` high, which AHB-Lite does not allow (finding E2
of doc/design_review.rst). `ID` reads `0x4E494F02` and `ERRORS` has no bit 4.
`signoff run --release` at each level, inside that run, printed:

```
SIGNOFF PASS nio_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF PASS nio_io: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF PASS nio_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Release 1.0 is commit `61ba5c7`, the layouts of run `clean-1`, from which
`make handoff` built every view (35 files and the manifest) and which every
check of `make checks` passes. Its figures: slice setup +15.2 ps and hold
+6.1 ps, I/O +11.1 and +5.6 ps, top +34.3 and +5.0 ps, flat timing +2.1 and
+1.5 ps (runs/closure.rst, section "The clean run clean-1"). `signoff run
--release` at each level on those layouts, in checkouts of commit `c5c47d7`
(the partitions) and `1c9735b` (the top; the two differ only in the top's
ECO list) with the records of `clean-1`, printed:

```
SIGNOFF PASS nio_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF PASS nio_io: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF PASS nio_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout, all as
installed.

## Running

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: lock, design, bench, mutants and coverage at every level, the clock switch check, the slice through global placement with its checks, early constraint checks at every level |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` with `LEVEL=nio_slice`, `nio_io` or `nio_top` | a flow stage, results in `build/LEVEL/` |
| `make abstracts` | partition LEF and Liberty views for the top, one corner per session |
| `make pin-table LEVEL=...` | a partition's pin table from its finished layout, which its later placements keep |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run --record` and `signoff run --release` of the partitions (while the top is built) and of the top, and `make checks` beside it |
| `make checks` | the project's own checks on the final databases and netlists; `VARIANT=...` takes a variant of the top over the partitions' base layouts, in folders of its own |
| `make sim-switch`, `make bench-cases` | the bench's runs with the clock switches' break-before-make check bound in, and that check on a make-before-break switch, which it must fail |
| `make check-cases` | each own check on its bad inputs, which it must fail |
| `make check-spares-all` | the spare islands of every level against their counts, wiring and register distances (part of `make checks`) |
| `make handoff` | the hand-off views of every level and the PHY view under `build/handoff/`, with a manifest |
| `make map`, `make phy-lef` | the MBIST and scan map and the PHY abstract, written again from the final databases |
| `make phy-timing` | the top timed against the PHY view in `func` at the slow and fast corners |
| `make picture LEVEL=... STAGE=6_final` | layout picture beside the level's reports |
| `make eco LEVEL=...` | the timing ECO on a routed layout, in the level's `ECO_ROUNDS`: each round extracts parasitics in a session of its own, lists the endpoints near setup in `func` and `mbist`, repairs hold under its modes' constraints (with the level's own edits first, at the top), or setup by sizing, or hold at single endpoints, then routes the touched nets, or swaps threshold voltages and keeps every wire (`vt`); part of `make layouts`, between `route` and `finish`; a round whose output is kept is skipped (`ECO_FORCE=1` runs them all again), a round that changes no net keeps its wires, and a round whose router meets a pin without access point runs again in a fresh session with that cell's nets cleared |
| `python3 scripts/signoff_csv.py` | runs/signoff.csv from each level's last `signoff run` |

A trial run goes under another `VARIANT` beside the main one.
