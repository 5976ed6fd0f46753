# dingolfing-nio

The NAND I/O data path of a 3D NAND die, built for ASAP7 at a 1.125 GHz core
clock. It moves page data between the four planes of the array and an x8
NV-LPDDR4 host interface at 3600 MT/s (one 64-bit word per 450 MHz strobe
cycle, 3.6 GB/s). The die holds four plane slices (`nio_slice`, one layout
placed four times, each with four 256x64 cache banks and the bad-column skip
unit), the I/O partition (`nio_io`, gearboxes, DBI, training and two two-clock
FIFOs of two 64x64 banks each) and the top (`nio_top`, sequencer, crossbar,
spine stations, AHB-Lite register file and MBIST manager): 96,374 placed
cells and 20 macros in the final layouts.

![nio_top routed: four slices along the north edge, u_io on the south edge (blue), the top's logic in the strip between them, port buffers along both edges](runs/nio_top_route.png)

The design is **not signed off**. Every level is routed to GDS from the
committed scripts and has had a full `signoff run` in every mode, and each
reads SIGNOFF OPEN: the slice with one open check (`electrical`), the I/O
partition with one (`slack`), and the top with three of its own (`slack`,
`clocks`, `electrical`) besides `levels`, which is open while the
partitions are. Every miss is listed below and in
[signoff/pending](signoff/pending). The RTL is frozen at commit `ca8ee11`.

## Targets and measured results

Figures come from `signoff run` on the layouts of runs `route-3` (slice and
I/O partition, run at commit `a9a54e0`) and `top-d` (the top, run at commit
`dbb0b9e`; only records and pending rows changed in between), which the
scripts of commit `a2822db` build. Sign-off's figures are recorded in
[runs/signoff.csv](runs/signoff.csv). The runs are described in
[runs/runs.rst](runs/runs.rst) and [runs/routing.rst](runs/routing.rst).

| Target | Required | Measured | Where from |
|---|---|---|---|
| core clock | 1.125 GHz (888.8 ps) at SS, 0.63 V, 100 C | setup met in every mode at every level: slice +32.2 ps, I/O +16.8 ps, top +18.3 ps (`func`, slow); hold met in every mode and corner in the slice; I/O -8.8 ps (shift and capture, fast); top -49.5 ps (PHY output hold in shift and capture) | `signoff run` |
| strobe clocks | 450 MHz | setup met at both strobe clocks | `signoff run` (I/O and top) |
| sustained read and write | one word per strobe cycle, no bubble across planes | 100% read, 100% write | bench run `workload` |
| first read word | at most 5 read-clock cycles after the first read enable | 3 cycles | bench run `workload` |
| bank read to FIFO write port | at most 7 core cycles | 5 cycles to the port (6 to the macro write), over 7,695 words | `make sim-latency` (RTL) |
| SLVT share | at most 25% of cells | slice 11.5%, I/O 5.9%, top 7.0%, die 10.4% of 96,374 cells | `make check-floorplan-die STAGE=6_final` |
| utilization | 56% in both partitions | slice 55.2%, I/O 58.2% (band 54 to 58%: missed) | `make check-floorplan-die STAGE=6_final` |
| channels | at most 10 um | 0 um between slices and between banks | `make check-floorplan-die` |
| MBIST | all 20 macros pass March C- at the core clock | 20 pass, and a stuck bit or a write-decoder fault fails only its macro | bench runs `mbist`, `mbist_fault` on RTL and gate level (`gatesim`, 18 of 18 at each level); `make sim-mbist-gate` on the final netlists of all levels: 20 of 20, and each forced bit fails only its macro |
| static IR drop | 1% in each partition, 2% in the top | slice 0.41%, I/O 0.59%, top 1.68% (15 x 4 bump array) | `signoff run` |
| scan chains | at most 350 flops, within 10% | slice 10 x 331 to 332, I/O 7 x 303 to 304, top 5 x 300 to 301: 52 chains, 9.6% spread | `make check-floorplan-die`; `make sim-scan LEVEL=nio_top` shifts all 52 chains through the final netlists |
| DRC, LVS | clean | clean at every level (0 markers) | `signoff run` |

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst)), the port and register
manual ([doc/interface.rst](doc/interface.rst)), the integration notes and the
design review table; the RTL of all three levels, frozen at `ca8ee11`; the
testbench and its reference model (nine runs, all passing at every level,
line and branch coverage above 90%, mutants caught above the bar at every
level); constraints for the `func`, `shift`, `capture` and `mbist` modes;
scan insertion by the project's own script; the clock-tree hooks; partition
pins fixed by committed pin tables; all three layouts to GDS with clean DRC
and LVS; the project's own checks (`make checks`), each seen to fail on a
bad input in `tests/cases`, which pass on the final layouts but for flat
timing and the I/O partition's utilization.

Open, each with its figure in [signoff/pending](signoff/pending):

- `nio_slice` `electrical`: 38 pins over the 320 ps slew limit at the fast
  corner (worst 336.8 ps) on two 87-load nets, which need splitting before
  routing.
- `nio_io` `slack`: -7.5 ps of removal and -8.8 ps of hold at the fast corner
  in shift and capture, on strobe-clock ports that the flow times from the
  strobe clocks' mean arrival. Its utilization (58.2%) is just over the
  floorplan band, and a wider outline is the fix.
- `nio_top` `slack`: output hold at the PHY ports in shift and capture (down
  to -49.5 ps) and -16.8 ps of hold on one scan input; `electrical`: 12 pins
  over the slew limit (409.4 ps) on long spine nets; `clocks`: 88.1 ps of
  clock slew at 13 clock pins of the spine stations.
- Flat timing across the levels (`make flat-sta`) fails: the partitions'
  own one-cycle reset bound on the die-level reset path (-118.7 ps) and, in
  the test modes, hold inside `u_io` where its core clock pin arrives about
  260 ps after its strobe clock pins (-131.3 ps). Sign-off at the top reads
  `u_io` through its timing view and does not see these paths. The second
  needs a test clock select for the strobe clocks, which is an RTL change.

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
| `make views LEVEL=...` | the hand-off views of a level under `build/views/` |
| `make picture LEVEL=... STAGE=6_final` | layout picture beside the level's reports |

A trial run goes under another `VARIANT` beside the main one.
