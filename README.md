# dingolfing-nio

The NAND I/O data path of a 3D NAND die, built for ASAP7 at a 1.125 GHz core
clock. It moves page data between the four planes of the array and an x8
NV-LPDDR4 host interface at 3600 MT/s (one 64-bit word per 450 MHz strobe
cycle, 3.6 GB/s). The die holds four plane slices (`nio_slice`, one layout
placed four times, each with four 256x64 cache banks and the bad-column skip
unit), the I/O partition (`nio_io`, gearboxes, DBI, training and two two-clock
FIFOs of two 64x64 banks each) and the top (`nio_top`, sequencer, crossbar,
spine stations, AHB-Lite register file, MBIST manager and the test clock
select): 99,431 placed cells and 20 macros in the final layouts.

![nio_top routed: four slices along the north edge, u_io on the south edge (blue), the top's logic in the strip between them, port buffers along both edges](runs/nio_top_route.png)

The design is **not signed off as a whole**. Every level is routed to GDS
from the committed scripts, with a timing ECO on the routed layout in one or
more rounds, and has had a full `signoff run` in every mode. The slice reads
**SIGNOFF PASS**. The I/O partition reads SIGNOFF OPEN: hold is met in every
mode, and setup misses at one macro input by 40.3 ps. The top meets setup,
hold and the clock limits in every mode and corner; its last full run reads SIGNOFF FAIL only because the pending rows for `slack` and `clocks` were still listed after those checks had passed; the rows are removed, and a run of those checks alone on the same layout (`--only slack,clocks,electrical`) passes both. Signal slew (6 pins at the slow corner) and `levels`, which waits for the I/O partition, stay open. Every
miss is listed below and in [signoff/pending](signoff/pending). The RTL was
frozen at commit `ca8ee11`; the one change since, the test clock select at
the top (commit `ca56725`), has the flat timing report as its reason and was
reviewed before it was written (doc/design_review.rst, rows T1 to T7).

## Targets and measured results

Figures come from `signoff run` and from the project's own checks at commit
`d15c12b` on the layouts of runs `eco-5` (slice), `eco-6d` (I/O partition)
and `top-k` (top), each routed and then taken through the ECO stage by the
committed scripts. Sign-off's figures are recorded in
[runs/signoff.csv](runs/signoff.csv) (written by `signoff run --record`; the
slice's row by `scripts/signoff_csv.py` from its run of `eco-5`). The runs
are described in [runs/runs.rst](runs/runs.rst) and
[runs/closure.rst](runs/closure.rst).

| Target | Required | Measured | Where from |
|---|---|---|---|
| core clock | 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C | slice: setup +15.2 ps, hold +6.1 ps, all met; I/O: hold met in every mode (+8.4 ps), setup met but at one macro input (`u_rd_bank0.u_ram/wen_in`, -40.3 ps in `func`, -46.5 ps in `mbist`); top: setup +23.0 ps, hold +5.3 ps, met in every mode and corner | `signoff run` |
| strobe clocks | 450 MHz | setup met at both strobe clocks | `signoff run` (I/O and top) |
| sustained read and write | one word per strobe cycle, no bubble across planes | 100% read, 100% write | bench run `workload` |
| first read word | at most 5 read-clock cycles after the first read enable | 3 cycles | bench run `workload` |
| bank read to FIFO write port | at most 7 core cycles | 5 cycles to the port (6 to the macro write), over 7,695 words | `make sim-latency` (RTL) |
| SLVT share | at most 25% of cells | slice 11.2%, I/O 5.9%, top 5.7%, die 10.0% of 99,431 cells | `make check-floorplan-die STAGE=6_final` |
| utilization | 56% in both partitions | slice 55.6%, I/O 57.2% (band 54 to 58%) | `make check-floorplan-die STAGE=6_final` |
| die area | at most 82,400 um2 | 82,367 um2 (586.656 x 140.4 um) | `signoff run` (`goals`) |
| channels | at most 10 um | 0 um between slices and between banks | `make check-floorplan-die` |
| MBIST | all 20 macros pass March C- at the core clock | 20 pass, and a stuck bit or a write-decoder fault fails only its macro; on the final netlists 20 of 20 pass, and each forced bit fails only its macro | bench runs `mbist`, `mbist_fault` on RTL and gate level (`gatesim` at each level); `make sim-mbist-gate` on the final netlists of all levels |
| static IR drop | 1% in each partition, 2% in the top | slice 0.45%, I/O 0.59%, top 1.69% (VDD) and 1.62% (VSS) on the 15 x 4 bump array | `signoff run` |
| scan chains | at most 350 flops, within 10% | 52 chains of 300 to 332 flops (9.6% spread) | `make check-floorplan-die`; `make sim-scan LEVEL=nio_top` shifts all 52 chains through the final netlists, read from the MBIST and scan map |
| DRC, LVS | clean | clean at every level (0 markers in the judged rules) | `signoff run` |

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
setup by sizing, hold at single endpoints, and at the top clock sinks, slice
clock trims and slew on the extracted wires); the slice, signed off; the
top's setup, hold and clock limits; the test-mode hold of the I/O partition,
and its crossings' margin for the top's clock skew, which closed flat hold in
every mode; the top's PHY input hold and the PHY view's timing
(`make phy-timing`); the project's own checks (`make checks`), each seen to
fail on a bad input in `tests/cases`, which pass on the final layouts but for
flat setup; the proof of the top's two-cycle core reset bound
(`make sim-reset-skew`); the hand-off scripts (`make handoff`, the PHY view,
the MBIST and scan map).

Open, each with its figure and cause in [signoff/pending](signoff/pending):

- `nio_io` `slack`: setup -40.3 ps in `func` (-46.5 ps in `mbist`) at one
  macro input, `u_rd_bank0.u_ram/wen_in` from `sp_rd_flush_req`, which sits
  between setup and the test modes' hold: the layout before the last ECO
  round met setup there by about 50 ps and missed hold by 2.1 ps, and the
  round's two delay buffers cost 93 ps at the slow corner.
- `nio_top` `electrical`: 6 pins over the 320 ps slew limit at the slow
  corner (worst 394.5 ps), on the nets from spine station 0's inverters to
  slice 0's write-data pins, about 200 um: the ECO put a buffer halfway but
  left the INVx1 drivers as they were. `levels` stays open while the I/O
  partition is.
- Flat timing across the levels (`make flat-sta`): -10.5 ps of setup in
  `func` and `mbist` at slice 0's page-buffer registers
  (`u_slice0/u_pb_port.discard[2]` from `pb0_rd_valid`); hold is met in
  every mode and corner (+5.3 ps).
- Release 1.0 is not made: no `make signoff` from a clean checkout has run.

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and `make checks` |
| `make checks` | the project's own checks on the final databases and netlists |
| `make check-cases` | each own check on its bad inputs, which it must fail |
| `make handoff` | the hand-off views of every level and the PHY view under `build/handoff/`, with a manifest |
| `make map`, `make phy-lef` | the MBIST and scan map and the PHY abstract, written again from the final databases |
| `make phy-timing` | the top timed against the PHY view in `func` at the slow and fast corners |
| `make picture LEVEL=... STAGE=6_final` | layout picture beside the level's reports |
| `make eco LEVEL=...` | the timing ECO on a routed layout, in the level's `ECO_ROUNDS`: each round extracts parasitics in a session of its own, lists the endpoints near setup in `func` and `mbist`, repairs hold under its modes' constraints (with the level's own edits first, at the top), then routes the touched nets; part of `make layouts`, between `route` and `finish`; a round whose output is kept is skipped (`ECO_FORCE=1` runs them all again) |
| `python3 scripts/signoff_csv.py` | runs/signoff.csv from each level's last `signoff run` |

A trial run goes under another `VARIANT` beside the main one.
