# dingolfing-nio

The NAND I/O data path of a 3D NAND die, built for ASAP7 at a 1.125 GHz core
clock. It moves page data between the four planes of the array and an x8
NV-LPDDR4 host interface at 3600 MT/s (one 64-bit word per 450 MHz strobe
cycle, 3.6 GB/s). The die holds four plane slices (`nio_slice`, one layout
placed four times, each with four 256x64 cache banks and the bad-column skip
unit), the I/O partition (`nio_io`, gearboxes, DBI, training and two two-clock
FIFOs of two 64x64 banks each) and the top (`nio_top`, sequencer, crossbar,
spine stations, AHB-Lite register file, MBIST manager and the test clock
select): 99,227 placed standard cells (taps and fill aside, each slice
counted four times) and 20 macros in the final layouts.

![nio_top routed: four slices along the north edge, u_io on the south edge (blue), the top's logic in the strip between them, port buffers along both edges](runs/nio_top_route.png)

In release 1.0 all three levels read **SIGNOFF PASS** in `signoff run` and
in `signoff run --release`, and every one of the project's own checks passes, flat
timing of the die included, on the layouts of one `make signoff` from a
clean checkout (run `clean-1` in [runs/runs.rst](runs/runs.rst)). Each
level is routed to GDS from the committed scripts and then taken through a
timing ECO on the routed layout in rounds. Release 1.0 is commit `61ba5c7`
(see [Release 1.0](#release-10)). The commits after it carry the work of
release 1.1, which readies the layouts for a metal-only change (spare-cell
islands at every level, a revision byte in `ID` that metal can set, clock
trims chosen on extracted wires). Release 1.1 has not yet been signed off by
a complete run: in run `trial-3` (`make signoff` in a clean clone of commit
`35220de`) all three levels read SIGNOFF PASS in `signoff run --record`
and in `--release`, and `make checks` failed on its own scan check
alone, which counted the spare islands' 102 scan flops as flops off the
chains. The check is fixed (commit `5dcba2e`), and passes on that run's
netlists; the release run is still to be made. The figures below are
release 1.0's. The RTL was
frozen at commit `ca8ee11`; the one change since, the test clock select
at the top (commit `ca56725`), has the flat timing report as its reason and
was reviewed before it was written (doc/design_review.rst, rows T1 to T7).

## Targets and measured results

Figures come from run `clean-1`: `make signoff` in a clean clone, whose
layouts are built by the scripts of commit `1c9735b`. The partitions'
stages ran at `629f70f` and `5ccb675`, which differ from `1c9735b` in no
input of those stages but the Makefile (a `vt` branch of the ECO target,
which the partitions do not use, and the order of `make signoff`); the top
ran at `c5c47d7`, and its last ECO round and the steps after it again at
`1c9735b`. `signoff run --record` at each level (the partitions at
`c5c47d7`, the top at `1c9735b`) wrote [runs/signoff.csv](runs/signoff.csv);
`make checks`, `make phy-timing` and `make handoff` ran at `1c9735b`. The
run is described in [runs/closure.rst](runs/closure.rst), section "The
clean run clean-1".

| Target | Required | Measured | Where from |
|---|---|---|---|
| core clock | 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C | slice: setup +15.2 ps, hold +6.1 ps; I/O: setup +11.1 ps, hold +5.6 ps; top: setup +34.3 ps, hold +5.0 ps; met in every mode and corner at every level | `signoff run` |
| flat timing of the die | the top's constraints on the netlists and parasitics of all levels | setup +2.1 ps, hold +1.5 ps, all 8 mode-corners pass | `make flat-sta` |
| strobe clocks | 450 MHz | setup met at both strobe clocks | `signoff run` (I/O and top) |
| sustained read and write | one word per strobe cycle, no bubble across planes | 100% read, 100% write | bench run `workload` |
| first read word | at most 5 read-clock cycles after the first read enable | 3 cycles | bench run `workload` |
| bank read to FIFO write port | at most 7 core cycles | 5 cycles to the port (6 to the macro write), over 7,695 words | `make sim-latency` (RTL) |
| SLVT share | at most 25% of cells | slice 11.2%, I/O 6.0%, top 5.7%, die 10.0% of the 99,227 placed cells | `make check-floorplan-die STAGE=6_final` |
| utilization | 56% in both partitions | slice 55.6%, I/O 57.2% (band 54 to 58%) | `make check-floorplan-die STAGE=6_final` |
| die area | at most 82,400 um2 | 82,367 um2 (586.656 x 140.4 um) | `signoff run` (`goals`) |
| channels | at most 10 um | 0 um between slices and between banks | `make check-floorplan-die` |
| MBIST | all 20 macros pass March C- at the core clock | 20 pass, and a stuck bit or a write-decoder fault fails only its macro; on the final netlists 20 of 20 pass, and each forced bit fails only its macro | bench runs `mbist`, `mbist_fault` on RTL and gate level (`gatesim` at each level); `make sim-mbist-gate` on the final netlists of all levels |
| static IR drop | 1% in each partition, 2% in the top | slice 0.45%, I/O 0.59%, top 1.69% (VDD) and 1.62% (VSS) on the 15 x 4 bump array | `signoff run` |
| scan chains | at most 350 flops, within 10% | 52 chains of 300 to 332 flops (9.6% spread) | `make check-floorplan-die`; `make sim-scan LEVEL=nio_top` shifts all 52 chains through the final netlists, read from the MBIST and scan map |
| PHY contract | the 35% budget both ways | slow: +660.8 ps setup and +100.6 ps hold into the die, +821.7 and +390.6 ps into the PHY; fast: +993.4, +19.5, +1,063.8, +213.7 ps | `make phy-timing` |
| DRC, LVS | clean | clean at every level (0 markers in the judged rules) | `signoff run` |

Power at the typical corner on the bench's workload: slice 31.5 mW, I/O
partition 27.8 mW, die 159.0 mW (`signoff run`, `power`).

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst)), the port and register
manual ([doc/interface.rst](doc/interface.rst)), the integration notes and the
design review table; the RTL of all three levels; the testbench and its
reference model (nine runs, all passing at every level, line and branch
coverage above 90%, mutants caught above the bar at every level);
constraints for the `func`, `shift`, `capture` and `mbist` modes; scan
insertion by the project's own script; the clock-tree hooks, with the test
clock select balanced to `u_io`'s core clock pin and the AHB tree to the core
registers; partition pins fixed by committed pin tables; all three layouts to
GDS with clean router, DRC and LVS; the timing ECO on the routed layout in
rounds (hold under the test modes with a setup guard from `func` and `mbist`,
setup by sizing, hold by the delay buffer of least delay at single
endpoints, threshold-voltage swaps that keep every wire, and at the top
clock sinks, the slices' clock pins balanced to one arrival and slew on the
extracted wires); sign-off and the release bars at all three levels; the
project's own checks (`make checks`: floorplan and scan targets, collar
muxes, flat timing in all 8 mode-corners, the four-state reset runs, bank
latency, the proof of the top's two-cycle core reset bound, MBIST on the
final netlists, scan shift through all 52 chains), each seen to fail on a
bad input in `tests/cases`; the top's PHY timing (`make phy-timing`); the
hand-off views (`make handoff` built all 35 files from the layouts of
`clean-1`).

Open:

- Small margins: flat setup +2.1 ps at the page-buffer read-valid paths
  (`u_slice0/u_pb_port.discard[2]` from `pb0_rd_valid`), flat hold +1.5 ps
  in `shift` and `capture` at `u_regs.u_io_status_sync.stage1[0]`, the top's
  hold +5.0 ps at `u_slice0/scan_in[6]`.
- Release 1.1 has no complete run yet. In `trial-2` (runs/closure.rst,
  section "Run trial-2") the slice passes both sign-off runs with the spare
  islands, and its port skew is 6.9 ps against 44.4 ps (54.2 ps in
  `trial-1`) since the branch buffers of its clock tree stand at their
  loads' centroid (section "Slice port skew"). That run's `make signoff`
  passed `--record` and `--release` in one call, which `signoff` refuses;
  the target now runs them one after the other. The I/O partition's ECO
  rounds 1 and 2 met a pin without access point and, routed again in the
  same session, left 216 and 112 router markers; a fresh session with the
  cell's nets cleared routed round 1 clean (`ecofix-1`), and `make eco` now
  runs such a round again that way. The I/O partition of `trial-2` misses
  hold by 2.0 ps at one bank's write enable from `sp_rd_flush_req` in the
  test modes at the fast corner and passes every other check; the top was
  not reached. Its cause (runs/closure.rst, section "I/O hold at the
  register file's write enable"): the ECO timed the clock gates with the
  kit's conditional arc, which took the port budgets from another register
  than sign-off did (+4.5 ps against -2.0 ps), and its last hold round left
  the two write enables alone as near setup. The ECO now times the gates as
  sign-off does and gives such endpoints delay within a budget of their
  setup slack. In `trial-3`, which carries both, the I/O partition signs off
  with hold +5.1 ps at that write enable (runs/closure.rst, section "Run
  trial-3"), and the slice again. In that run the top too read SIGNOFF
  PASS in `--record` (setup +59.8 ps, hold +5.3 ps), but the run's `make
  checks` failed the scan check (above), so release 1.1 is not signed off
  by a clean run, and its own figures, draws and checks are not yet in this
  README. The top's threshold-voltage round
  now chooses the slices' trim flavours on its own extracted parasitics; in
  run `top-t1` it brought the four clock pins from 23.9 to 15.1 ps apart,
  on a top that was not signed off.
- A second `make signoff` in the same folder writes the partitions' views
  again, and the flow then takes the top from synthesis; in `clean-1` the
  top's last round and the steps after it were run as single targets.
- `make signoff` run in a folder outside the project's own (as `clean-1`
  was) finds no locked limits to compare and reads `lock` as not
  applicable; the release runs were made in a checkout beside the project,
  where `lock` passes.
- The flow's detailed router passes over the whole block in every ECO round,
  however few nets change (53 nets took 33 minutes of detailed routing in
  the I/O partition's fifth round of `clean-1`), which sets a clean run's
  length. Routing only the changed nets with every other wire held
  (`ECO_ROUTE_HELD_WIRES=1`) changes no other wire, but in three attempts it
  did not pass sign-off: the best (`held-2`) left 4 router markers and one
  M4.S.2 spacing miss at one place, and took 37:38 against 33:15 for the
  whole block (runs/eco_routing.rst). The whole-block route stays the
  default.
- Mutants: at the default seed slice 30 of 30, I/O 28 of 30 and top 27 of 30
  are caught; the eight that stand have written reasons in
  runs/bench.rst, one of them (I/O 11) seen at `u_io`'s own ports only.

## Release 1.0

Release 1.0 is commit `61ba5c7` and is rebuilt by checking it out and
running `make signoff` in a clean checkout. It is the layouts of `clean-1`, from which `make
handoff` built every view (35 files and the manifest) and which every
check of `make checks` passes. `signoff run --release` at each level on
those layouts, in checkouts of commit `c5c47d7` (the partitions) and
`1c9735b` (the top; the two differ only in the top's ECO list) with the
records of `clean-1`, printed:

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
| `bash .ci/run` | the landing checks: lock, design, bench, mutants and coverage at every level, the slice through global placement with its checks, early constraint checks at every level |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` with `LEVEL=nio_slice`, `nio_io` or `nio_top` | a flow stage, results in `build/LEVEL/` |
| `make abstracts` | partition LEF and Liberty views for the top, one corner per session |
| `make pin-table LEVEL=...` | a partition's pin table from its finished layout, which its later placements keep |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run --record` and `signoff run --release` at each level (the partitions while the top is built) and `make checks` beside the top's |
| `make checks` | the project's own checks on the final databases and netlists |
| `make check-cases` | each own check on its bad inputs, which it must fail |
| `make check-spares-all` | the spare islands of every level against their counts, wiring and register distances (part of `make checks`) |
| `make handoff` | the hand-off views of every level and the PHY view under `build/handoff/`, with a manifest |
| `make map`, `make phy-lef` | the MBIST and scan map and the PHY abstract, written again from the final databases |
| `make phy-timing` | the top timed against the PHY view in `func` at the slow and fast corners |
| `make picture LEVEL=... STAGE=6_final` | layout picture beside the level's reports |
| `make eco LEVEL=...` | the timing ECO on a routed layout, in the level's `ECO_ROUNDS`: each round extracts parasitics in a session of its own, lists the endpoints near setup in `func` and `mbist`, repairs hold under its modes' constraints (with the level's own edits first, at the top), or setup by sizing, or hold at single endpoints, then routes the touched nets, or swaps threshold voltages and keeps every wire (`vt`); part of `make layouts`, between `route` and `finish`; a round whose output is kept is skipped (`ECO_FORCE=1` runs them all again), a round that changes no net keeps its wires, and a round whose router meets a pin without access point runs again in a fresh session with that cell's nets cleared |
| `python3 scripts/signoff_csv.py` | runs/signoff.csv from each level's last `signoff run` |

A trial run goes under another `VARIANT` beside the main one.
