# dingolfing-nio

The NAND I/O data path of a 3D NAND die, built for ASAP7 at a 1.125 GHz core
clock. It moves page data between the four planes of the array and an x8
NV-LPDDR4 host interface at 3600 MT/s (one 64-bit word per 450 MHz strobe
cycle, 3.6 GB/s). The die holds four plane slices (`nio_slice`, one layout
placed four times, each with four 256x64 cache banks and the bad-column skip
unit), the I/O partition (`nio_io`, gearboxes, DBI, training and two two-clock
FIFOs of two 64x64 banks each) and the top (`nio_top`, sequencer, crossbar,
spine stations, AHB-Lite register file, MBIST manager and the test clock
select), with 20 macros. In the layouts of release 1.2 it has 97,576 placed
cells: the standard cells of the final layouts of all levels with each slice
counted four times, taps, fill and decap cells left out, and the spare
islands' cells counted in (the count of `make check-floorplan-die
STAGE=6_final`, which the table's SLVT row uses too).

![nio_top routed: four slices along the north edge, u_io on the south edge (blue), the top's logic in the strip between them, port buffers along both edges](runs/nio_top_route_release_1_2c.png)

The picture is the top of run `release-1.2d`; it equals that of run
`release-1.2c` byte for byte, whose name the file keeps.

Release 1.2 adds the refused-access flag `ERRORS[4]`, answers OKAY to a
refused access sampled before the synchronized AHB reset has released, reads
`0x4E494F03` in `ID`, and repairs the port behaviour of release 1.1: `STATUS[3]`
after an end or a retarget, writes that wait for a busy plane, chained reads
across planes, settings and `MBIST_CTRL` over an AHB or core reset, the
training burst in the write FIFO, error flags after MBIST, and strobe outputs
in reset with the clock stopped (section "Release 1.2" of
[doc/plan.rst](doc/plan.rst)).

**Release 1.2 is signed off** on the layouts of run `release-1.2d`, one
uninterrupted `make signoff` in a clean checkout of commit `2432190` with
build/ empty (2026-12-25, 16:33 to 21:05 UTC), and every figure of the
table below comes from that run. At every level `signoff run --record` and
`signoff run --release` print **SIGNOFF PASS**, signoff/pending is empty,
and every one of the project's own checks passes on those layouts (`make
checks`, flat timing of the die included). The hand-off views come from
the same layouts: `make handoff` built 38 files and the manifest from them,
once `make phy-lef` had written the PHY abstract again from the run's top.
The metal ECO that first made the flag alone on release 1.1's top
(`eco/refused/`) stays in the tree outside the build and CI, and runs at
commit `6919389`.

Release 1.1 is commit `5c04220`, the layouts of one uninterrupted `make
signoff` from a clean checkout of that commit with build/ empty (run
`release-1.1` in [runs/runs.rst](runs/runs.rst), 2026-12-23, 11:15 to
16:02 UTC); see [Releases](#releases). Each level is routed to GDS from the
committed scripts and then taken through a timing ECO on the routed layout
in rounds. The RTL was frozen at commit `ca8ee11`; the changes since are
the test clock select at the top (commit `ca56725`, with the flat timing
report as its reason, doc/design_review.rst rows T1 to T7), the revision
byte (release 1.1, metal-ECO readiness), and release 1.2's flag and port
repairs.

## Targets and measured results

Run `release-1.2d`, 2026-12-25, 16:33 to 21:05 UTC, at commit `2432190`:
the partitions routed side by side and taken through their ECO rounds, the
top placed, routed and taken through its first ECO round on their early
views, and through its last rounds on their final views, final at
20:09; `signoff run --record` and `--release` of each level, which
wrote [runs/signoff.csv](runs/signoff.csv), and `make checks`, all inside
that `make signoff`; `make phy-timing` and `make handoff` on the same
layouts after it. The run is described in
[runs/closure.rst](runs/closure.rst), section "The release run
release-1.2d".

| Target | Required | Measured | Where from |
|---|---|---|---|
| core clock | 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C | slice: setup +47.3 ps, hold +5.2 ps; I/O: setup +29.5 ps, hold +3.7 ps; top: setup +18.7 ps, hold +5.1 ps; met in every mode and corner at every level | `signoff run` |
| flat timing of the die | the top's constraints on the netlists and parasitics of all levels | setup +31.4 ps, hold +5.1 ps, all 8 mode-corners pass | `make flat-sta` (in `make checks`) |
| strobe clocks | 450 MHz | setup met at both strobe clocks | `signoff run` (I/O and top) |
| sustained read and write | one word per strobe cycle, no bubble across planes | 100% read, 100% write | bench run `workload` |
| first read word | at most 5 read-clock cycles after the first read enable | 3 cycles | bench run `workload` |
| bank read to FIFO write port | at most 7 core cycles | 5 cycles to the port (6 to the macro write), over 7,141 words | `make sim-latency` (RTL) |
| SLVT share | at most 25% of cells | slice 8.2%, I/O 7.5%, top 4.6%, die 7.8% of the 97,576 placed cells | `make check-floorplan-die STAGE=6_final` |
| utilization | 56% in both partitions | slice 55.9%, I/O 56.5% (band 54 to 58%) | `make check-floorplan-die STAGE=6_final` |
| die area | at most 82,400 um2 | 82,367 um2 (586.656 x 140.4 um) | `signoff run` (`goals`) |
| channels | at most 10 um | 0 um between slices and between banks | `make check-floorplan-die` |
| spare cells | 11 kinds in every island, each register within the plan's distance of a spare of each kind | 18 islands in the slice, 10 in the I/O partition, 20 at the top, each with the 11 kinds, inputs tied; no register farther than 23.35 um (slice) or 26.24 um (I/O) from the nearest spare of each kind, against 30 um, and 54.67 um at the top against 60 um | `make check-spares-all` |
| MBIST | all 20 macros pass March C- at the core clock | 20 pass, and a stuck bit or a write-decoder fault fails only its macro; on the final netlists 20 of 20 pass, and each forced bit fails only its macro | bench runs `mbist`, `mbist_fault` on RTL and gate level (`gatesim` at each level); `make sim-mbist-gate` on the final netlists of all levels |
| static IR drop | 1% in each partition, 2% in the top | slice 0.36%, I/O 0.59%, top 1.69% (VDD) and 1.61% (VSS) on the 15 x 4 bump array | `signoff run` |
| scan chains | at most 350 flops, within 10% | 56 chains of 301 to 315 flops (4.4% spread); all 56 shift through the final netlists with the lengths and contents that the map gives | `make check-floorplan-die`; `make sim-scan LEVEL=nio_top` shifts all 56 chains through the final netlists, read from the MBIST and scan map |
| PHY contract | the 35% budget both ways | slow: +556.5 ps setup and +99.1 ps hold into the die, +522.6 and +448.0 ps into the PHY; fast: +952.6, +19.5, +909.9, +257.3 ps | `make phy-timing` |
| DRC, LVS | clean | clean at every level (0 markers in the judged rules; at the top the deck ran on 177 of the die's 885 windows); LVS traces the GDS's metal and vias to the cells' pins | `signoff run` |

Power at the typical corner on the bench's workload: slice 31.6 mW, I/O
partition 27.8 mW, die 159.6 mW (`signoff run`, `power`).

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
final netlists, scan shift through all 56 chains with the spare scan flops
off them), each seen to fail on a bad input in `tests/cases` (`make
check-cases`: 23 of 23 cases fail or pass as they must, on the layouts of
run `release-1.2d`); the top's PHY timing (`make phy-timing`); the hand-off
views with the spare-cell lists (`make handoff` built 38 files and the
manifest from the layouts of run `release-1.2d`, after `make phy-lef` had
written the PHY abstract again from that run's top).

Closed for release 1.2: the refused-access flag and the port repairs in the
specification, the manual and the integration notes, the bench cases of
runs `ports` and `ports_io`, each seen to fail on the RTL of commit
`8a6ae37`, and the layouts of all three levels, rebuilt from an empty
build/ in one `make signoff` and signed off with every own check passing
in run `release-1.2d`. The five misses of run `release-1.2`
(the I/O partition's utilization, the die's chain spread, flat setup at the
page-buffer inputs, the top's hold at `u_slice0/core_rst_n`, and the top's
gate-level run `ports_io`) and the two of trial `trial-1.3` (the top's setup
in `u_sequencer`, and `ports_io` from random flop states) are mended, each
by the change named in runs/closure.rst, sections "Mends of release-1.2's
misses and trial trial-1.3" and "Trial-1.3's last results, and the mends of
its two top misses".

Open:

- A chained read across planes has no gap only when the host's read enable
  of the first word after the crossing comes at least T = 142 ns after the
  chained read's `CMD` write (228 ns for a chained read of fewer than 13
  words); after a shorter lead the first words underrun. The manual, the
  integration notes and the plan state T. The 142 ns bound was met in a
  simulation of 160 draws with the largest repair map; the 228 ns bound is
  derived from the RTL and has not been simulated. The bench's workload run
  reads and writes at 100%.
- An end or a retarget that meets an active write never sent to its slice
  drains and commits it, but with a write leaving `CMD` only once its slice
  has taken it, no legal input reaches that path, and no bench case does.
- The delay codes and `phy_rd_valid` pass an AND gate with their domain's
  reset synchronizer inside `u_io`, and another with the strobe reset pin at
  the die's ports. In silicon the second is redundant: a pin held low keeps
  the synchronizer in reset. It is there for a netlist simulation from random
  flop states, which can start the MBIST hold's gate ahead of the synchronizer
  low, with no edge for the synchronizer to see. In two-state RTL
  simulation the two gates cannot be told apart, so no RTL bench case fails
  without the second; the top's gate-level run `ports_io` from seeds 3 and 5
  does (runs/closure.rst).
- In the bench's two-state simulation the power-up case of the strobe
  outputs also passes on the old RTL; the stopped-clock reset case fails on
  it.
- The break-before-make check of the two FIFO clock switches runs in the
  project's own simulation of the bench (`make sim-switch`, every run, and
  `make bench-cases` on a make-before-break switch), not in the sign-off
  bench, because the sign-off bench may not reach inside the design. It does
  not catch top mutant 20, whose reason stands (runs/bench.rst).
- Small margins in run `release-1.2d`: the I/O partition's hold +3.7 ps in
  shift and capture at the fast corner; the top's hold and the flat hold
  +5.1 ps; the slice's hold +5.2 ps.
- The flow's detailed router passes over the whole block in every ECO
  round, however few nets change: in `release-1.1` the I/O partition's rounds
  that routed again took 13 to 20 minutes a session for 6 to 1,012 changed nets, and its first two rounds met a pin without access point (DRT-1231) and ran again in a fresh session with that cell's nets cleared (runs/eco_routing.rst). Routing only the changed nets with
  every other wire held (`ECO_ROUTE_HELD_WIRES=1`) changes no other wire,
  but in three attempts it did not pass sign-off: the best (`held-2`) left 4
  router markers and one M4.S.2 spacing miss at one place, and took 37:38
  against 33:15 for the whole block. The whole-block route stays the
  default, so a metal-only change is not yet confined to the wires it
  touches.
- Mutants: in run `release-1.2d`'s sign-off (default seed) the survivors are slice 102, I/O 11, 12 and 26, and top 0, 20, 25, 91, 98 and 101, the same as in run `release-1.2b`, each with its reason in runs/bench.rst (section "Mutants in run release-1.2b"). I/O 12: without the `test_mode` term of the strobe hold's release, a scanned hold flop could hold the strobe domains in reset during scan test, which no bench case can reach; top 25 is the change of an earlier top 24 under a new number.
- A second `make signoff` in the same folder has not been run since `make
  abstract` began to keep a LEF whose content is unchanged; in runs
  `release-1.2c` and `release-1.2d` the partitions' final views left both
  LEFs as the early views had written them, and the top's flow was not
  started again.
- `make signoff` run in a folder outside the project's own finds no locked
  limits to compare and reads `lock` as not applicable; the release runs
  were made in a checkout beside the project, where `lock` passes.

## Releases

Each release is rebuilt by checking out its commit and running `make
signoff` in a clean checkout with build/ empty; `make handoff` then writes
its views.

Release 1.2 (the refused-access flag and the port repairs) is signed off on
the layouts of run `release-1.2d`, one `make signoff` in a clean checkout of
commit `2432190` with build/ empty, with the figures of this README; `make
handoff` built its views from those layouts (38 files and the manifest).
Its first release run, `release-1.2` at commit `5426f3d`, missed five items, each
mended since; run `release-1.2b` signed it off first, on kept partition
layouts of the same content, and run `release-1.2c` was stopped before
the top's `--release` had ended. `signoff run --release` at
each level in run `release-1.2d` printed:

```
SIGNOFF PASS nio_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF PASS nio_io: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
SIGNOFF PASS nio_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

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
| `make abstracts` | partition LEF and Liberty views for the top, one corner per session; a LEF is put in place only where its content changed |
| `make early-views LEVEL=...` | a partition's views from its routed layout before its ECO rounds, on which the top is placed, routed and taken through its first ECO round (part of `make layouts`) |
| `make pin-table LEVEL=...` | a partition's pin table from its finished layout, which its later placements keep |
| `make signoff` | every level from a clean checkout to GDS (the top on the partitions' early views up to its first ECO round, then on their final views), then `signoff run --record` and `signoff run --release` of the partitions (while the top is built) and of the top, and `make checks` beside it |
| `make checks` | the project's own checks on the final databases and netlists; `VARIANT=...` takes a variant of the top over the partitions' base layouts, in folders of its own |
| `make sim-switch`, `make bench-cases` | the bench's runs with the clock switches' break-before-make check bound in, and that check on a make-before-break switch, which it must fail |
| `make check-cases` | each own check on its bad inputs, which it must fail |
| `make check-spares-all` | the spare islands of every level against their counts, wiring and register distances (part of `make checks`) |
| `make handoff` | the hand-off views of every level and the PHY view under `build/handoff/`, with a manifest |
| `make map`, `make phy-lef` | the MBIST and scan map and the PHY abstract, written again from the final databases |
| `make phy-timing` | the top timed against the PHY view in `func` at the slow and fast corners |
| `make picture LEVEL=... STAGE=6_final` | layout picture beside the level's reports |
| `make eco LEVEL=...` | the timing ECO on a routed layout, in the level's `ECO_ROUNDS`: each round extracts parasitics in a session of its own, lists the endpoints near setup in `func` and `mbist`, repairs hold under its modes' constraints (with the level's own edits first, at the top), or setup by sizing, or hold at single endpoints, then routes the touched nets, or swaps threshold voltages and keeps every wire (`vt`); part of `make layouts`, between `route` and `finish`; a round whose output is kept is skipped (`ECO_FORCE=1` runs them all again), a round that changes no net keeps its wires, a cell swapped to a master of the same footprint keeps its wires and its neighbours', `ECO_EARLY=1` runs only the rounds that the level's `ECO_EARLY_ROUNDS` names, and a round whose router meets a pin without access point runs again in a fresh session with that cell's nets cleared |
| `python3 scripts/signoff_csv.py` | runs/signoff.csv from each level's last `signoff run` |

A trial run goes under another `VARIANT` beside the main one.
