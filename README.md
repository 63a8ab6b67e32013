# dolerite-mvr

dolerite-mvr is a four-link ARINC 818 mosaic receiver in IHP SG13G2 with an
87.5 MHz core clock. Each of four hardened partitions (`mvr_link`, placed as
`u_link0` to `u_link3`) checks one camera link's Fibre Channel frames, parses
its ADVB containers, crops and box-averages the picture to a 160 x 120
window and carries it to the core clock through a two-port SRAM FIFO. The
top (`mvr_top`) keeps two copies of every window in ten 2048 x 64 banks
behind a crossbar, converts each source's frame rate, and scans a 640 x 480,
60 Hz mosaic out on the display clock. Configuration arrives as packets in
the links' ancillary data.

<img src="doc/images/mvr_top_placed.png" width="480" alt="mvr_top placed: ten banks in two rows, the spine between them, four partitions along the south edge">

The top after detailed placement (run place-4, commit b041fda): bank row B
at the top, the spine, bank row A, and the four partitions in link order
2, 0, 3, 1 along the south edge.

**The design is not signed off.** It is placed at both levels; clock trees,
routing, GDS and a whole `signoff` run are still to come. Every open item
stands in `signoff/pending` with its figure.

## Targets

Figures name the run in `runs/` and the commit they came from. Timing before
clock tree synthesis uses ideal clocks and placement parasitics, so it is an
estimate.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Link words taken | one per link cycle | 100% of link cycles (`FIGURE link_words_per_cycle_pct`) | partition bench, workload, ci-2 |
| Crossbar | four writes and one read per core cycle | 5.000 accesses per cycle on five banks | `make ci-xbar`, ci-2 |
| Pixel output | no underrun | 0 pixel underruns | top bench, workload, ci-2 |
| core_clk 87.5 MHz, setup at slow corner | within 5% of the period after placement | partition +3.333 ns, top +1.271 ns | place-4, b041fda |
| rx_clk 53.125 MHz | as above | partition +7.432 ns, top +5.373 ns | place-4, b041fda |
| pix_clk 25.175 MHz | as above | top +19.284 ns | place-4, b041fda |
| Hold at fast corner | 0 ns, 50 ps uncertainty | partition +0.050 ns, top +0.050 ns (placed) | place-4, b041fda |
| Setup uncertainty, hold uncertainty, 5% derates | 3% of each period, 50 ps | in every SDC; `signoff --early` sdc passes | CI |
| Link input delay | 8.5 ns from `rx_clk` pin | constrained against the pin | CI (`signoff --early`) |
| Pixel output delay | 16 ns to `pix_clk` pin | constrained against the pin | CI (`signoff --early`) |
| core_clk insertion | 5.1 ns at every sink | not yet measured (no clock tree) | |
| core_clk skew | 0.6 ns in a partition or region, 0.8 ns across | not yet measured | |
| rx_clk, pix_clk insertion and skew | 4.6 ns, 2.7 ns, skew 0.5 ns | not yet measured | |
| Trunk taps | within 0.3 ns of plan | not yet measured | |
| Idle power | 18% of full load at most | not yet measured | |
| Starting utilization in partitions | 52% | 52.2% (first synthesis, 13,958 cells) | place-1 |
| Channels between partitions | 40 um at most | 39.84 um | place-4, b041fda |
| Static IR drop | 3% (1.0% partition, 2.0% top) | not yet measured | |
| Cells per partition, top | about 16,000 each (estimate) | partition 16,139 placed, top 18,364 placed (13,823 and 13,190 at synthesis) | place-4, b041fda |

## What is closed and what is open

Closed:
- The interface specification, the receive profile, the register map and
  the crossing flush (`doc/interface.rst`), the specification with its
  floorplan derivation (`doc/specification.rst`), the review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- The buffer handshake is model-checked in Murphi (`make model`), with
  seven seeded faults that must fail.
- Full RTL of both levels at `SPAN_MAX` = 8, which gives the partition size
  nearest 16,000 cells in its range.
- Self-checking benches of both levels from a Python reference model; both
  pass all twelve runs and meet the mutant bars (partition 27 of 30 and
  20 of 20 in control logic, run mutants-6; top 27 of 30 and 15 of 20, run
  mutants-7; both again in CI run ci-2 at a57fe4c). The crossbar unit
  bench measures 5.000 accesses per cycle.
- Flow through detailed placement at both levels with scan replacement and
  stitching, fine clock gates, power grids and hold repair; placed timing
  meets at the slow corner at both levels.

Open (each in `signoff/pending`):
- Clock trees, routing, GDS, extraction and every check that needs them;
  coverage and gate-level simulation are not yet run.
- The project's own scripts for scan shift simulation, four-state reset
  simulation, flat timing, insertion, skew and taps, TM2 spacing and the
  idle ratio are not written yet.
- Weaknesses found and not yet closed: rows of `doc/design_review.rst`
  marked "not yet covered" (R8, P3 after a core reset, P5, P6); no bench
  asserts a reset in each cycle of a pointer transfer at the top; the top's
  fast runs align all clock edges, and only its workload uses the specified,
  unaligned periods; rx_clk chains hold 575 of 600 registers; placed timing
  uses ideal clocks, so hold at the link inputs must be repaired again after
  the rx tree is built.

## Tools

The project needs, on PATH: the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys (with read_slang), Verilator 5, Python 3, and
the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform in
`$FLOW_HOME`. `make model` also needs rumur (Debian package `rumur`).

## Use

    .ci/run                 the test command: installs what it needs and runs `make ci`
    make ci                 cases, benches and mutants of both levels, crossbar bench,
                            partition flow through global placement, signoff --early
                            on both levels, floorplan and scan check
    make model              Murphi model of the buffer handshake
    make link-place         partition through detailed placement (flow/flow.mk)
    make top-place          top through detailed placement on the placed partition
    make link-image top-image   placement pictures

Build results go to `build/`, which may be a link to a cache folder.
