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

<img src="doc/images/mvr_top_routed.png" width="480" alt="mvr_top routed: ten banks in two rows, the spine between them, four partitions along the south edge">

The routed top streamed with the routed partition (run top-1): bank row B at
the top, the spine, bank row A, the strip of port buffers and the four
partitions in link order 2, 0, 3, 1 along the south edge. The routed
partition is in `doc/images/mvr_link_routed.png`.

**The design is not signed off.** The partition's whole run on its final layout (signoff-link-3)
says OPEN: 25 checks pass, among them routing, DRC, LVS, equivalence,
crossings, power and IR drop, and antenna, timing, clocks and electrical
are open. Its worst miss is a setup path of -3.93 ns through one net that
the router took round the lower FIFO SRAM. The top's whole run on the top-1
layout (signoff-top-2) says FAIL: equivalence, rtl, crossings, corners,
power, IR drop and gate-level simulation pass, and the clock trunk nets
that its ECO rerouted are open, which fails routing, parasitics and LVS.
Its DRC finds only 32 Metal5 minimum-area faults on the same trunk wiring. Every open item stands in
`signoff/pending` with its figure.

## Targets

Figures name the run in `runs/` and the commit whose scripts made them.
Timing before extraction uses placement or global-route parasitics, and the
project's clock check reads the flow's nominal extraction, so those figures
are estimates.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Link words taken | one per link cycle | 100% of link cycles (`FIGURE link_words_per_cycle_pct`) | signoff-link-3 bench, a83ff27 |
| Crossbar | four writes and one read per core cycle | 5.000 accesses per cycle on five banks | `make ci-xbar`, ci-2 |
| Pixel output | no underrun | 0 pixel underruns | top bench, ci-top-s7, 053aacf |
| core_clk 87.5 MHz, setup at slow corner | met | partition -3.926 ns at a clock gate enable, through one 8.8 ns slew net: **missed**; top -0.586 ns at func slow (writer queue 3 to bank data): **missed** | signoff-link-3; signoff-top-2 |
| rx_clk 53.125 MHz, pix_clk 25.175 MHz | met | partition rx_clk met in signoff-link-3; top rx_clk_N +5.26 ns and pix_clk +18.64 ns (flow extraction) | signoff-link-3; top-1 |
| Hold at slow and fast corners | 0 ns, 50 ps uncertainty | partition -0.032 ns (func fast), -0.125 ns in shift: **missed**; top -0.101 ns (func fast, pair data into the reader), -0.257 ns in shift: **missed** | signoff-link-3; signoff-top-2 |
| Setup uncertainty, hold uncertainty, 5% derates | 3% of each period, 50 ps | in every SDC; sign-off's sdc check passes | signoff-link-3 |
| Link input delay | 8.5 ns from `rx_clk` pin | constrained against the pin | CI (`signoff --early`) |
| Pixel output delay | 16 ns to `pix_clk` pin | constrained against the pin | CI (`signoff --early`) |
| core_clk insertion | 5.1 ns at every sink | partition 1.00 to 1.18 ns from its pin; top 2.92 to 4.18 ns at every sink (estimate, flow extraction) | checks-2 (route-11, top-1) |
| core_clk skew | 0.6 ns in a partition or region, 0.8 ns across | partition 0.18 ns; top regions 0.10 to 0.42 ns, block 1.25 ns: **block skew missed** (estimate) | checks-2 (route-11, top-1) |
| rx_clk insertion and skew | 4.6 ns, 0.5 ns | partition 1.36 to 1.82 ns, skew 0.46 ns; at the top 1.69 to 2.21 ns (estimate) | checks-2 (route-11, top-1) |
| pix_clk insertion and skew | 2.7 ns, 0.5 ns | 1.42 to 1.89 ns, skew 0.47 ns (estimate) | checks-2 (top-1) |
| Trunk taps | within 0.3 ns of plan | 9 of 16 taps within 0.3 ns, the rest up to 0.88 ns early; 19 trunk nets had no parasitics in the flow's SPEF, so the check fails on its input too | checks-2 (top-1) |
| Idle power | 18% of full load at most | not measured on the final netlists: the workload passes on them, but the power sessions stop on the 23 partly annotated trunk nets; 8.49% on the placed netlists (estimate, earlier run) | checks-2, `make idle-power` |
| Starting utilization in partitions | 52% | 52.9% (floorplan check) | CI |
| Channels between partitions | 40 um at most | 39.84 um | place-4, b041fda |
| Static IR drop | 3% (1.0% partition, 2.0% top) | partition and top pass (static, with ideal supplies at the grid pins) | signoff-link-3; signoff-top-2 |
| TopMetal2 spacing of wide lines | 5 um | passes: no TopMetal2 line wider than 5 um in either GDS (the top's 96 straps are 4.5 um) | checks-2, `make tm2-spacing` |
| Cells | about 16,000 in each partition and 16,000 at the top, 80,000 placed (estimates) | partition 17,539 placed, top 20,162 placed, 90,318 in all | route-7 placement (as in route-11); top-1 |

## What is closed and what is open

**RTL freeze** is declared at commit 053aacf, the last RTL change. The
equivalence and rtl checks of both levels pass on their final layouts
(signoff-link-3, signoff-top-2). From here an RTL change needs a reason from
a report, a review or a failing test.

Closed:
- The interface specification, the specification with its floorplan
  derivation and trunk plan, the review table and integration notes
  (`doc/`), and the Murphi model of the buffer handshake (`make model`),
  with seven seeded faults that must fail.
- Full RTL of both levels at `SPAN_MAX` = 8. The last RTL change stores
  the reader's row offset instead of its row base (commit 053aacf), after
  the rtl check of signoff-top-1 found a register that synthesis had
  replaced by a constant.
- Self-checking benches of both levels; all runs pass at each level, the
  mutant bars are met and coverage passes (partition 100% of lines and
  branches, top 99.8% and 99.3%), all in CI.
- The partition's floorplan faces both FIFO SRAMs south, so the link side
  reaches the lower SRAM's pins directly; its routing, DRC and LVS pass in
  signoff-link-3 (`runs/link-route-5.rst`). The flow saves every routed
  database before extraction, which drops the router's minimum-area
  patches (`runs/route-patches.rst`).
- Clock trees at both levels, with fanout splits, each gated tree driven
  from beside its gate, and leaf balancing. The partition's trees meet
  their skew limits (core_clk 0.18 ns, rx_clk 0.46 ns), and every top
  region is within 0.6 ns (estimates from the flow's extraction).
- Both levels are routed to GDS with fill, and the partition's LEF and one
  Liberty view per corner are written, each corner in its own session.
- The project's own scripts, each seen to fail on a bad input:
  `make reset-sim` (passes at both levels), `make scan-sim`, `make
  link-clock-check` and `top-clock-check`, `make flat-timing`, `make
  idle-power` and `make tm2-spacing` (passes on both GDS). The floorplan and
  scan check runs in CI. `make signoff` rebuilds both levels, runs the
  whole sign-off of each and every script, and lists what failed.

Open (each in `signoff/pending`):
- The partition takes no repair after global routing. Every incremental
  global route near the lower SRAM (a shift hold stage, ECO rounds, repair
  margins at global route) left the detailed router stuck at 175 to 610
  violations, so its final files come straight from the routed database.
  Its open items follow from that: a setup miss of -3.93 ns and 78 slew
  pins on nets taken round the SRAM, hold -0.032 ns in func and -0.125 ns
  in shift (the core-side synchroniser first stages, which shift mode
  times on one clock), 7 antenna nets and one clock pin at 251 ps. The
  next step is a hard routing obstruction over each SRAM on Metal2 to
  Metal4, which incremental routing also sees, so that the repairs can
  return (`runs/link-route-5.rst`).
- The top (signoff-top-2, on the top-1 layout) passes equivalence, rtl,
  structure, placement, grid, crossings, corners, gate-level simulation,
  power and the constraint checks. Its ECO rerouted the clock trunk nets
  near the root, and 23 of them are open (between the regional gates, the
  padding delay cells and the trunk buffers, on the double-width,
  double-space rule), so parasitics, clock arrivals and timing there are
  not to be trusted; the ECO must keep the trunk nets untouched. It also
  leaves 77 antenna nets, setup -0.586 ns and hold -0.101 ns (func) and
  -0.257 ns (shift), clock-pin slew 337 ps on 26 pins, port-register skew
  0.845 ns, 86 slew and 33 capacitance pins over, and 2 TopMetal1 shorts.
  Its floorplan read the partition's LEF of route-5, whose obstructions
  differ from the final one, so the macros check fails; the next top run
  starts from the final partition views. LVS shows the 23 opens and one
  short of VSS with two link reset nets, and DRC 32 Metal5 minimum-area
  faults on the open trunk wiring. The top's power at full load is 52.9 mW
  (signoff-top-2).
- The scan trace of the top finds one lockup latch (chain 40) no longer
  opened by the low phase of the clock before it, since the balancing put
  delay cells into the clock branches after stitching; its shift
  simulation passes.
- The top's clock: regions meet 0.6 ns, but the block skew is 1.25 ns
  against 0.8 ns and 7 of 16 taps miss their plan by more than 0.3 ns, on a
  SPEF in which 19 trunk nets have no parasitics (estimate). Flat timing
  and the idle ratio on the final netlists both stop on the same 23
  partly annotated trunk nets, before any figure.
- Weaknesses found and not yet closed: rows of `doc/design_review.rst`
  marked "not yet covered" (R8, P3 after a core reset, P5, P6); the top's
  reset sweep covers link resets only and one clock phase; rx_clk chains
  hold 575 of 600 registers; the scan simulation has no delays, so it does
  not show hold races in shift; the partition's abstract, as OpenROAD writes it, has no
  antenna values, so nets into the partitions are not held to the antenna
  rule at the top; one coverage exclusion (read_pointer == head_start)
  rests on reading the RTL, not on a proof.

## Tools

The project needs, on PATH: the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys (with read_slang), Verilator 5, Python 3, and
the IHP SG13G2 kit in `$PDK_ROOT` with OpenROAD-flow-scripts' platform in
`$FLOW_HOME` (its `util/def2stream.py` and `util/generate_klayout_tech.py`
stream the GDS at run time), KLayout, and Icarus Verilog 13 for the reset
simulation. `make model` also needs rumur (Debian package `rumur`).

## Use

    .ci/run                 the test command: installs what it needs and runs `make ci`
    make ci                 cases, benches and mutants of both levels, crossbar bench,
                            partition flow through global placement, signoff --early
                            on both levels, floorplan and scan check
    make model              Murphi model of the buffer handshake
    make -f flow/flow.mk link-final   partition to GDS, LEF and Liberty per corner
    make -f flow/flow.mk top-final    top to GDS on the routed partition
    make signoff            both levels from a clean checkout to GDS, the whole
                            sign-off of each, then the project's own scripts
    make reset-sim scan-sim link-clock-check top-clock-check flat-timing
    make idle-power tm2-spacing   the project's own scripts, one at a time
    make link-image top-image   placement pictures
    make -f flow/flow.mk link-route-image top-route-image   routed pictures from the GDS

Build results go to `build/`, which may be a link to a cache folder.
