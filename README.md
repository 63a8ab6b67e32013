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

The routed top of run top-3b streamed with the routed partition of run
route-14: bank row B at the top, the spine, bank row A, the strip of port
buffers and the four partitions in link order 2, 0, 3, 1 along the south
edge. The routed partition (`doc/images/mvr_link_routed.png`) has its two
FIFO SRAMs at the two ends of its west side, their pin edges facing the
logic between them.

**The design is not signed off, and release 1.0 has not been made.** The
partition's whole run on the route-14 layout (signoff-link-6, recorded in
`runs/signoff.csv`) said **SIGNOFF PASS**: 29 checks passed, among them
routing, DRC, LVS, antenna, timing in both modes at every corner, clocks,
electrical, power, IR drop, gate-level simulation and mutants. Its final
files were then overwritten by a rebuild of its route and ECO (route-14b),
which keeps route-14's views but leaves one antenna net at a ratio of 209.47
against 200 (signoff-link-8 says OPEN, with 29 checks passing), as the
committed scripts do from a clean checkout (signoff-link-7). The top's whole run on the top-3b layout (signoff-top-3) says FAIL. Setup
now meets in both modes at every corner, and clocks, macros, crossings,
corners, power, IR drop, equivalence, rtl and gate-level simulation pass.
It fails on 35 clock trunk nets that the router left open at their pins
(routing, parasitics, LVS), because the global router dropped their
double-width rule (GRT-0273) and the detailed router kept it, on one net of
``cfg_data[40]`` that runs into the obstruction of ``u_link1`` and shorts
VSS there, on hold by 0.05 ns in each mode, on one antenna net and on ten
electrical pins. Its DRC decks had not finished when this
README was written, so the run has no verdict line, and no top figures were
recorded from it in `runs/signoff.csv`; the rtl, gate-level simulation and
mutant checks passed.
Every open item stands in `signoff/pending` with its figure.

## Targets

Figures name the run in `runs/` that made them. The partition's sign-off
figures come from signoff-link-6 on the route-14 layout, and its clock
figures from the checks of run checks-3 on route-14b (the same placement and
tree, route and ECO redone). The top's come from signoff-top-3 and checks-3
on the top-3b layout (commit 73cc7b8). The project's clock check reads the
flow's extraction, whose slow file equals sign-off's below its header
(route-13), so its figures are estimates only where marked.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Link words taken | one per link cycle | 100% of link cycles | signoff-link-6 bench |
| Crossbar | four writes and one read per core cycle | 5.000 accesses per cycle on five banks | `make ci-xbar`, ci-6 |
| Pixel output | no underrun | 0 pixel underruns | top bench, ci-6 |
| core_clk 87.5 MHz, setup at the slow corner | met | partition +2.446 ns; top met in both modes at every corner | signoff-link-6; signoff-top-3 |
| rx_clk 53.125 MHz, pix_clk 25.175 MHz | met | partition rx_clk met; top rx_clk_N and pix_clk met in both modes at every corner | signoff-link-6; signoff-top-3 |
| Hold at every corner, both modes | 0 ns, 50 ps uncertainty | partition +0.035 ns (func fast), +0.044 ns (shift fast); top -0.047 ns (func fast, one scan data path into the configuration) and -0.050 ns (shift fast, pixel FIFO pointer synchroniser first stages): **missed** | signoff-link-6; signoff-top-3 |
| Setup uncertainty, hold uncertainty, 5% derates | 3% of each period, 50 ps | in every SDC; sign-off's sdc check passes at both levels | signoff-link-6; signoff-top-3 |
| Link input delay | 8.5 ns from `rx_clk` pin | constrained against the pin | CI (`signoff --early`) |
| Pixel output delay | 16 ns to `pix_clk` pin | constrained against the pin | CI (`signoff --early`) |
| Clock-pin slew | 150 ps at typical | partition 64 ps; top passes (clocks check) | signoff-link-6; signoff-top-3 |
| core_clk insertion | 5.1 ns at every sink | partition 1.08 to 1.25 ns from its pin; top 3.51 to 4.54 ns at every sink (35 trunk nets only partly annotated) | checks-3 |
| core_clk skew | 0.6 ns in a partition or region, 0.8 ns across | partition 0.18 ns; top regions 0.12 to 0.51 ns but S3 1.03 ns, block 1.03 ns: **missed** (35 trunk nets only partly annotated) | checks-3 |
| rx_clk insertion and skew | 4.6 ns, 0.5 ns | partition 1.37 to 1.77 ns, skew 0.40 ns; top 1.69 to 2.10 ns, skew 0.40 ns | checks-3 |
| pix_clk insertion and skew | 2.7 ns, 0.5 ns | 1.74 to 2.19 ns, skew 0.45 ns | checks-3 |
| Trunk taps | within 0.3 ns of plan | 16 of 16 within 0.3 ns (worst -0.184 ns at P1), estimate: 35 trunk nets only partly annotated (`doc/trunk_taps.rst`) | checks-3 |
| Idle power | 18% of full load at most | not measured on the final netlists (the sessions need full parasitics); 20.03% on top-1 with estimated clocks (estimate): **missed** | checks-3 |
| Starting utilization in partitions | 52% | 51.5% (floorplan check) | route-13, CI |
| Die area | partition 850,000 um², top 12,000,000 um² | 849,139 um²; 11,985,081 um² | signoff-link-6 goals; signoff-top-3 |
| Channels between partitions | 40 um at most | 39.84 um | top floorplan check, top-3b |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.03%; top passes (static, ideal supplies at the grid pins) | signoff-link-6; signoff-top-3 |
| TopMetal2 spacing of wide lines | 5 um | not rerun on the final GDS of this session (passed on route-11 and top-1, checks-2) | checks-3 |
| Cells | about 80,000 placed in all (estimate) | partition 19,243, top 27,008, 4 x 19,243 + 27,008 = 103,980 | route-14; top-3b |

## What is closed and what is open

**RTL freeze** is declared at commit 053aacf, the last RTL change. From
there an RTL change needs a reason from a report, a review or a failing
test; none has been made since.

Closed:
- The interface specification, the specification with its floorplan
  derivation and trunk plan, the review table, the integration notes and
  the hand-off (`make handoff`, which writes and reads back every view of
  both levels with a manifest), and the Murphi model of the buffer handshake
  (`make model`), with seven seeded faults that must fail.
- Full RTL of both levels at `SPAN_MAX` = 8, self-checking benches of both
  levels, directed top runs and a partial-row partition run, the reset
  sweep of every reset at every crossing with its pointer monitors, mutant
  bars and coverage (partition 100% of lines and branches, top 99.8% and
  99.3%), all in CI (see Verification).
- **The partition was signed off** on the route-14 layout (signoff-link-6,
  SIGNOFF PASS), whose final files have since been overwritten (see Open). Its SRAMs face each other across one band of logic, each
  with a routing obstruction over its body, so every incremental route
  converges: the global route leaves no overflow after repair, and the
  detailed routes after the shift-mode hold repair and after the ECO end at
  0 violations (`runs/link-route-stuck.rst`, `runs/link-route-13.rst`). The
  flow repairs slew, capacitance, setup and hold at global route with
  margins, shift-mode hold before detailed routing and everything again in
  a scripted ECO on the routed database with antenna rounds. Its slow
  corner file equals sign-off's extraction, and its final setup slack came
  within 40 ps of sign-off's (route-13).
- The partition's project checks on its final files (route-14b, checks-3): clock check at every
  corner and mode (core_clk skew 0.18 ns, rx_clk 0.40 ns, clock pins at most
  64 ps at typical), every clock-gate enable met at both corners (58 gates,
  worst setup 4.57 ns, hold 0.81 ns, design review row R8), scan trace and
  shift simulation at zero delay and with routed delays at the fast and the
  slow corner.
- The top's trunk is rebuilt: taps planned from each region's span, padding
  timed at the trunk's routed resistance, diodes on every trunk pin when the
  trunk is built, a clock slew target in the tree, and lockup latches kept
  on their launching register's leaf. Trunk nets stay do-not-touch through
  every later repair, so no trunk net is rerouted after the first detailed
  route.
- The top's stages follow the content of the partition's views, and the top
  was laid out afresh on the route-14 views (top-2, top-3b).

Open (each in `signoff/pending`):
- The partition's final files in the build folder are not those that
  signoff-link-6 judged. While the routed picture was made, make rebuilt the
  partition's route and ECO from route-14's global route with the scripts of
  that hour (route-14b: the ECO of adca5b5 with the capacitance-only corner
  files); its LEF and Liberty views stayed those of route-14. The top-3b
  layout was built on route-14's views, and its GDS and sign-off read
  route-14b's GDS and netlist. Sign-off on route-14b (signoff-link-8) says
  OPEN: 29 checks pass, and the one antenna net is open (`runs/top-3.rst`).
- The committed scripts, rebuilt from a clean checkout (release-1 and
  signoff-link-7), leave the partition one antenna net at a ratio of 209.47
  against 200 (`net2816`), which the ECO's antenna rounds flag and do not
  repair.
- Top routing: 35 clock trunk nets open at their pins, with 44 Metal5
  minimum-area and 3 TopMetal1 minimum-width faults on them. The cause is
  in the global route log: it dropped the double-width, double-space rule of
  53 trunk nets to ease congestion (GRT-0273), so their guides fit single
  wires, while the detailed router drew them at the rule's width. The next
  top run must give those nets guides that fit their rule, or take the rule
  off the nets that the global router relaxes. The same run must clear
  `cfg_data[40]`, which the router takes into `u_link1`'s obstruction at
  its north-edge pin (11 shorts and one short with VSS, also in LVS).
- Top hold: -0.047 ns at func fast (one scan data path into the
  configuration registers) and -0.050 ns in shift at fast (seven pixel FIFO
  pointer synchroniser first stages), left after the ECO's antenna rounds
  and the shift repair on global-route estimates. One antenna net (ratio 248)
  and ten electrical pins (one SRAM input at 0.768 ns of slew, nine outputs
  up to 362 fF).
- Top clock: with the 35 nets only partly annotated, every tap reads within
  0.3 ns of its plan and every region within 0.6 ns but the spine column S3
  (1.03 ns, link 3's crop registers early), so the block skew is 1.03 ns
  against 0.8 ns. Five partition `rx_clk` pins read up to 235 ps at typical
  in shift mode. These figures are estimates until the trunk routes whole.
- Every project script on the top stops on the 35 partly annotated nets
  (clock check, gate-enable timing, flat timing, the scan simulations with
  delays, the idle ratio), as each is meant to; the chain trace and the
  zero-delay shift simulation pass. The idle ratio has no figure on a final
  netlist; on top-1 with estimated clocks it was 20.03% against 18%
  (estimate).
- Weaknesses found and not yet closed: the partition's abstract, as
  OpenROAD writes it, has no antenna values, so the top's antenna check does
  not see the partition inputs (edge diodes stand in); one coverage
  exclusion (read_pointer == head_start) rests on reading the RTL; the
  short reset sweep in CI judges few whole output frames.
- Release 1.0 has not been made. The clean-checkout run release-1 (commit
  135f9ed) built and signed the partition (SIGNOFF FAIL on one antenna net
  at a ratio of 209.47 against 200, since fixed: the ECO now repairs nets
  within 20% of the limit) and stopped in the top's route stage on a crash
  of the global router while the new shift-mode delay cells were legalised
  (since fixed, run top-3b). No run from a clean checkout has yet reached
  the end.
## Verification

Each level has a self-checking bench written from the interface
specification: the partition's bench (`tb/link/mvr_link_tb.sv`) against the
link model's expected window words and packets, and the top's
(`tb/top/mvr_top_tb.sv`) against the top model's expected raster. Their
twelve runs each are named in `designs/mvr_link.json` and `design.json`.
Two extra benches, named in the sign-off configurations, count for coverage
and mutants:

| Bench | Runs | What it checks |
|---|---|---|
| partition bench, extra run | `test=partial_rows` | rows that end inside a 64-bit word at every position 1 to 7, at spans 1 and 2, with even and odd x0 (cases written by `tb/link/gen_partial_rows.py`) |
| top directed bench (`tb/top/mvr_top_directed_tb.sv`) | `test=crop_core_reset` | the crop that links take after a core reset (review row P3), and span 8 over 848 columns on link 2 |
| | `test=truncate_in_window` | containers cut in mid-window at spans 1 and 2: the cut frame is never shown and the next one is shown whole |
| | `test=frame_start_bar` | a frame that completes after output frame start is shown one frame later in windows at line 0 and at once lower down (review row P5) |

The directed bench makes its own link streams, with pictures that a bench
function defines per pixel or per 8 x 8 block, and checks that every window
shows one whole candidate picture or the background in each output frame.

`make reset-sweep` is the reset sweep of the top (`tb/reset/`). From a
random start state (Verilator's random initial values) and random clock
phases, every reset is asserted at power-up for the specification's
minimum of 160 ns, released together or one by one. Then each trial waits
for a change of one crossing's writing register (20 kinds: the link FIFO,
frame queue, packet toggles, flush handshake, crop handshake and wake flag of
a partition, and the pixel FIFO, its handshake, the output frame toggle and
the settings toggle), and asserts the link reset, the core reset, the pixel
reset or all of them for 160 ns in the writing cycle or 0.1 ns before or
after the reading clock's first, second or third edge. Its 32 monitors, on
every pointer and toggle of the crossings, check that each pointer and toggle that a running reading side
takes was held by the writing side within its last three reading edges, and
that each pointer steps forward. The sweep runs once with the RTL's
synchroniser and once with a model that takes a bit changing within 1 ns of
an edge one edge late at random. Trials that time packets to commit at the
output frame start that ends a pixel flush measure when the core side copies
the active set (review row P6). A self-test reintroduces fault P1 (link
pointers cleared by the link reset) and must fail.

| Sweep | Trials | Start states | Time (3 jobs) | Result |
|---|---|---|---|---|
| `make reset-sweep` (CI) | 20 trials and 8 commit trials on each start state | 2 (one with the RTL's synchroniser, one with late capture) | 1 min 56 s with the self-test when every bench is built again | pass on both; the self-test's fault is caught |
| `make reset-sweep RESET_SWEEP=long` | 700 trials and 16 commit trials on each | 6 (three of each) | 10 min 25 s with the self-test | pass on all six: 173.7 ms simulated and 1,262 resets each, 31 or 32 output frames judged, 0 monitor faults |

### Surviving mutants

The mutant bars are met at both levels (partition 27 of 30 and 20 of 20 in
control logic in signoff-link-6; top 27 of 30 and 15 of 20 in
signoff-top-2). With the extra benches the top catches 28 of 30 and 16 of
20, and the partition 27 of 30 and 20 of 20 (`signoff run ... --only
mutants` on the sign-off configurations with the extra benches added).
Each survivor was either answered with a bench run that catches it or found
unable to change any output under legal inputs:

| Level | Mutant | Answer |
|---|---|---|
| partition | 0: `mvr_link_core_read.v:149`, the ACTIVE case match stuck at 1 for `end_good` | No effect at the ports. `end_good` is read only with `end_known`, which rises in ACTIVE only, in the cycle that writes `end_good` correctly; the extra writes in IDLE and ABORT come while `end_known` is low and are overwritten. |
| partition | 3: `mvr_link_parse.v:161`, `current_initial` never reset | No effect at the ports. Every use is qualified by `frame_word` or `frame_end`, which cannot rise after a link reset before a frame start, and the frame start loads `current_initial` a cycle earlier. |
| partition | 8: `mvr_link_pack.v:150`, `mean_count[0]` stuck at 1 in one slot's compare | The mutation writes one slot beyond the means that arrive when their count is even. Applied by hand to each slot of a copy of the RTL, it is caught in slots 4, 5, 7 and 8 by the existing runs and in 2, 6, 9 and 10 only by `test=partial_rows`. Sign-off's mutant survives the extra run, so it lies in slot 0, 1 or 3. No legal crop reaches those: a write at the current slot is always overwritten by the next mean, and slot 3 needs a row that starts on an odd slot with two means a beat and ends at slot 3, which a source width that is a multiple of 8 rules out at span 2, while span 1 writes slot 4 or above and spans 4 and 8 give one mean a beat. |
| top | 4: `u_link3` read pointer synchroniser bit 4 stuck at 0 | No effect at the top's ports. It changes only link 3's FIFO-full and unread flags: a false full needs more than 224 words in the FIFO, where the reset sweep saw at most 2 with four links at full rate, and a false empty only drops the wake flag while the core side is still clocked. The partition's own bench, which holds credits back, covers the same logic. |
| top | 5: `u_link2` lane 1, bit 377 of `rotated` stuck at 0 | Caught by `test=crop_core_reset` (span 8 over 848 columns, so that lane 1 uses its entry 26 with sums above 8,191). |
| top | 26: `g_link[1].u_hold`, the countdown condition inverted | Power only: the hold never counts down, so link 1's gate stays open. |
| top, control | 94: pair 2 `low_sampled` stuck at 1 | Power only: the capture and pair select registers reload every cycle, and the reader takes the pair's data only in the cycle after a read, which is unchanged. |
| top, control | 95: `u_link2` `event_start` stuck at 1 for `setting_columns` | No effect: the column count follows its inputs one cycle before the container start's event, and they change only at container start, at least 30 link cycles after the last use by the previous window. |
| top, control | 99: `~link_running[2]` stuck at 0 in the partition's wake term | No effect: `wake_rx` rises with the link reset asynchronously and stays high until the flush ends, so the gate opens in the same cycle without the reset term. |
| top, control | 101: `u_link0` `container_ok` inverted for `frame_words` | No effect: the register follows the header fields instead of loading them at container start, and those change only inside a SOFi3 frame, which closes any open container first. |
| top, control | 110: `u_link1` `frame_word & current_video` stuck at 1 in `video_now` | Caught by `test=truncate_in_window` (a cut at span 2 leaves `remaining` above 0, and the next SOFi3 frame's words then enter the crop as video). |

### Open in verification

- Review row R8 (enable-register timing) is covered by timing runs, not by
  a bench.
- The reset sweep runs at the real clock periods, so an output frame takes
  16.7 ms and the short sweep judges few whole frames; its monitors, not the
  display check, carry it.

## Size

Cells counted by `scripts/cell_growth.tcl` in each stage's database, fill
cells left out. The partition's figures are those of run route-14 (stages up
to the tree shared with route-13), the top's those of run top-3b.

| Stage | Partition | Top | What the stage adds |
|---|---|---|---|
| synthesis (floorplan) | 13,821 | 13,190 | |
| scan | 13,821 | 13,190 | scan flops replace flops one for one, lockup latches at the top |
| placement | 17,541 | 20,113 | tie cells split to the fanout limit of 8 (704 in the partition), fanout buffers of scan enable, resets and selects (2,800 in the partition), placement hold repair |
| clock tree | 18,897 | 24,216 | clock buffers, dummy loads, balancing delay cells, the top's trunk and its diodes |
| global route | 19,025 | 25,690 | edge diodes (77 in the partition, 1,122 at the top), repair, antenna diodes |
| detailed route | 19,221 | 26,713 | shift-mode hold cells (196 in the partition) |
| ECO | 19,243 | 27,008 | ECO repair and antenna diodes |

Scan itself adds no cells but takes area, since each scan flop is larger
than its plain twin. The growth from synthesis to the final layout is 39%
in the partition, of which fanout buffers are 20 points, ties 5, the clock
tree 9, hold cells 4 and diodes 1. At the top it is 105%: repair and fanout
buffers 35 points, hold cells 24 (1,023 of them for shift mode, whose
crossings between the former clock domains see the skew of separate trees),
the trunk and trees 22, ties 12 and diodes 11. All five levels together
place 103,980 cells against the estimate of about 80,000. The function is
neither padded nor cut.

## Release

Release 1.0 has not been made. It needs one `make signoff` run from a clean
checkout whose figures all come from that run; the first such run
(release-1, commit 135f9ed) stopped in the top's route stage, as described
above. The partition's signed-off layout is that of run route-14.

## Tools

The project needs, on PATH: the `signoff` command (the project's sign-off),
OpenROAD and OpenSTA, Yosys (with read_slang), Verilator 5, Icarus Verilog
13, Python 3, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform in `$FLOW_HOME` (its `util/def2stream.py`
and `util/generate_klayout_tech.py` stream the GDS at run time). `make
model` also needs rumur (Debian package `rumur`).

## Use

    .ci/run                 the test command: installs what it needs and runs `make ci`
    make ci                 cases, benches and mutants of both levels, crossbar bench,
                            reset sweep, partition flow through global placement,
                            signoff --early on both levels, floorplan and scan check
    make model              Murphi model of the buffer handshake
    make -f flow/flow.mk link-final   partition to GDS, LEF and Liberty per corner
    make -f flow/flow.mk top-final    top to GDS on the routed partition
    make signoff            both levels from a clean checkout to GDS, the whole
                            sign-off of each, then the project's own scripts
    make handoff            every view of both levels with its manifest, each read back
    make reset-sim reset-sweep scan-sim link-clock-check top-clock-check
    make gate-enable-timing flat-timing idle-power tm2-spacing
                            the project's own scripts, one at a time
    make trunk-table TRUNK_RUN=NAME   the measured trunk taps in doc/trunk_taps.rst
    make link-image top-image   placement pictures
    make -f flow/flow.mk link-route-image top-route-image   routed pictures from the GDS

Build results go to `build/`, which may be a link to a cache folder.
