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

The routed top of run release-3 streamed with the routed partition of the
same run: bank row B at the top, the spine, bank row A, the strip of port
buffers and the four partitions in link order 2, 0, 3, 1 along the south
edge. The routed partition (`doc/images/mvr_link_routed.png`, run
link-route-16, whose layout release-3 rebuilt) has its two FIFO SRAMs at the
two ends of its west side, their pin edges facing the logic between them.

**Release 1.0: both levels say SIGNOFF PASS with the release bars.** Run
release-3 rebuilt both levels from a clean clone of commit 8307fa2 with
`make signoff`, and
`signoff run --release` then said SIGNOFF PASS on the partition (30 checks)
and on the top (31 checks) on the files that run built (`runs/top-5.rst`
says how those two runs were made). Before it, signoff-top-6 said SIGNOFF
PASS on the top's layout of the same scripts (top-finish-1). The top's last
two items closed in this way: a finishing ECO on the routed top
(`flow/common/finish.tcl`) gives each driver that its net loads past 85% of
its capacitance limit the next drive strength of its cell, and repairs
shift-mode hold on the extracted wires. The project's own checks still find
misses, each in `signoff/pending` with its figure: the top's clock check
(one trunk tap, region S3, block skew, clock-pin slews), flat timing in shift
mode inside the partitions, the idle ratio, and two gates under the stricter
antenna deck.

## Targets

Figures name the run in `runs/` that made them. Unless a row says
otherwise they come from release-3: `make signoff` from a clean clone of
commit 8307fa2, its files read by `signoff run --release` at each level
(release-3 sign-off) and by the project's checks in the same run
(release-3 checks). The project's clock check reads the flow's extraction,
whose slow file equals sign-off's below its header (route-13).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Link words taken | one per link cycle | 100% of link cycles | release-3 sign-off (partition bench) |
| Crossbar | four writes and one read per core cycle | 5.000 accesses per cycle on five banks | `make ci-xbar` in release-3's clone; ci-10 |
| Pixel output | no underrun | 0 pixel underruns | release-3 sign-off (top bench) |
| core_clk 87.5 MHz, setup at the slow corner | met | partition +0.560 ns; top +0.285 ns, met in both modes at every corner | release-3 sign-off |
| rx_clk 53.125 MHz, pix_clk 25.175 MHz | met | partition rx_clk met; top rx_clk_N and pix_clk met in both modes at every corner | release-3 sign-off |
| Hold at every corner, both modes | 0 ns, 50 ps uncertainty | partition met in both modes (+0.031 ns at fast); top met in both modes (+0.074 ns at fast) | release-3 sign-off |
| Hold across the levels (flat) | 0 ns | func met at both corners; shift -0.296 ns at fast inside the partitions (link-to-core synchronisers, 115 endpoints) and -0.030 ns at slow (4): **missed** | release-3 checks |
| Setup uncertainty, hold uncertainty, 5% derates | 3% of each period, 50 ps | in every SDC; sign-off's sdc check passes at both levels | release-3 sign-off |
| Link input delay | 8.5 ns from `rx_clk` pin | constrained against the pin | release-3 sign-off; CI (`signoff --early`) |
| Pixel output delay | 16 ns to `pix_clk` pin | constrained against the pin | release-3 sign-off; CI (`signoff --early`) |
| Clock-pin slew | 150 ps at typical | partition 65 ps; top: sign-off's clocks check passes (138 ps at registers), the project's check finds 7 pins over (partition `rx_clk` pins up to 237 ps, `u_link1/core_clk` 356 ps): **missed** | release-3 sign-off and checks |
| core_clk insertion | 5.1 ns at every sink | partition 1.07 to 1.25 ns from its pin; top 3.85 to 4.76 ns | release-3 checks |
| core_clk skew | 0.6 ns in a partition or region, 0.8 ns across | partition 0.18 ns; top regions 0.14 to 0.43 ns but S3 0.82 ns, block 0.91 ns: **missed** | release-3 checks |
| rx_clk insertion and skew | 4.6 ns, 0.5 ns | partition 1.40 to 1.78 ns, skew 0.38 ns; top 1.72 to 2.11 ns, skew 0.38 ns | release-3 checks |
| pix_clk insertion and skew | 2.7 ns, 0.5 ns | 1.87 to 2.27 ns, skew 0.40 ns | release-3 checks |
| Trunk taps | within 0.3 ns of plan | 15 of 16 within 0.3 ns; P1 +0.360 ns: **missed** (`doc/trunk_taps.rst`) | release-3 checks |
| Idle power | 18% of full load at most | 19.66% (9.70 mW idle, 49.36 mW full load, slow corner, final netlists, SRAMs left out; by kind and domain in `doc/idle_power.rst`): **missed** | release-3 checks |
| Starting utilization in partitions | 52% | 51.5% (floorplan check) | `make link-check` on release-3's placement; CI |
| Die area | partition 850,000 um², top 12,000,000 um² | 849,139 um²; 11,985,081 um² | release-3 sign-off goals |
| Channels between partitions | 40 um at most | 39.84 um (partitions of 960 um at x = 50.40, 1,050.24, 2,050.08 and 3,049.92 um) | `make top-check` on release-3's placement |
| Static IR drop | 1.0% partition, 2.0% top | 0.030% and 0.074% (static, ideal supplies at the grid pins) | release-3 sign-off |
| TopMetal2 spacing of wide lines | 5 um | no TopMetal2 line over 5 um wide in either final GDS (`make tm2-spacing`) | release-3 checks |
| Cells | about 80,000 placed in all (estimate) | partition 19,253, top 26,814, 4 x 19,253 + 26,814 = 103,826 | release-3 |

## What is closed and what is open

**RTL freeze** is declared at commit 053aacf, the last RTL change. From
there an RTL change needs a reason from a report, a review or a failing
test; none has been made since.

Closed:
- **Both levels are signed off, with the release bars.** Release-3 rebuilt
  both levels from a clean clone of 8307fa2 with `make signoff`, and
  `signoff run --release` said SIGNOFF PASS on the partition (30 checks)
  and on the top (31 checks), each comparing its figures with
  `runs/signoff.csv` (`runs/top-5.rst` says how the two runs were made).
  The partition's rebuild gave the same views as link-route-16 (equal
  checksums of the three Liberty files).
- The top's capacitance and shift-mode hold: the finishing ECO
  (`flow/common/finish.tcl`, stage `11_finish`) reads the shift-mode
  constraints and the ECO stage's extraction, repairs hold with a 0.05 ns
  margin, and gives each standard cell whose net loads it past 85% of its
  capacitance limit the next drive strength of its cell. On release-3 it
  resized 100 cells and added 5 hold buffers; sign-off then reads the
  worst load at 274.2 fF against 300 fF (22 pins were over on top-5, worst
  348 fF) and hold +0.074 ns at fast in both modes (shift was -0.015 ns),
  and setup rose to +0.285 ns since the larger drivers are faster.
- The interface specification, the specification with its floorplan
  derivation and trunk plan, the review table, the integration notes and
  the hand-off (`make handoff`, which writes and reads back every view of
  both levels with a manifest; on release-3 all 25 read-backs pass, once the
  pin tables of the integration notes were written again from the DEF), and the Murphi model of the
  buffer handshake (`make model`), with seven seeded faults that must fail.
- Full RTL of both levels at `SPAN_MAX` = 8, self-checking benches of both
  levels, directed top runs and a partial-row partition run, the reset
  sweep of every reset at every crossing with its pointer monitors, mutant
  bars and coverage (partition 100% of lines and branches, top 99.8% and
  99.3%), all in CI (see Verification).
- The partition's antenna net that failed every clean rebuild (`net2816`):
  the ECO's antenna rounds give each gate pin still over the ratio a diode
  of its own where `repair_antennas` adds none. The partition's core-side
  outputs leave through `sg13g2_buf_8`, since at the top they cross about
  700 um of bank row A with no rows to buffer them.
- Project checks that pass on release-3: the reset simulation, the long
  reset sweep, the scan trace and shift simulations at zero delay and with
  routed delays at both corners, the partition's clock check at every
  corner and mode, every clock-gate enable met at both corners, and
  TopMetal2 spacing.
- Top routing: the global route ends with no overflow after 30 congestion
  iterations, with the trunk rule (double width and space) on Metal5 only;
  the flow takes the rule off any net that the global router demotes. The
  ECO takes the trunk's wires off before each of its routes, since the
  detailed router dropped segments of trunk nets that it rerouted in part
  (22 open nets on top-4); every net is whole on release-3.

Open (each in `signoff/pending`):
- Flat timing in shift mode (release-3 checks): inside the partitions, the
  link-to-core synchronisers miss hold by up to 0.296 ns at fast (115
  endpoints) and 0.030 ns at slow (4), because in shift mode the top
  delivers each partition's `core_clk` about 1.6 ns after its `rx_clk`, and
  the partition's own repair took both pins together. Neither level's
  sign-off sees these paths. The partition's shift constraints must carry
  that difference, or the top's shift-mode `rx_clk` path a matching delay.
- Top clock (release-3 checks, every net annotated): 15 of 16 taps within
  0.3 ns, P1 +0.360 ns, whose leg to `u_link1/core_clk` the global router
  put on 1.6 mm of Metal2 and Metal3 (a clock net with a sink is routed in
  the signal layers); every tap 0.05 to 0.36 ns later than the estimate it
  was padded to; region S3 0.822 ns, block skew 0.913 ns against 0.8 ns;
  seven clock pins over 150 ps at typical (the partitions' `rx_clk` pins
  and `u_link1/core_clk`).
- The idle ratio on release-3's final netlists: 19.66% against 18%. Of the
  9.70 mW idle, 7.22 mW is clock tree: 3.19 mW on `core_clk` and 1.59 mW
  on each partition's `rx_clk`, which runs while its link sends idles; the
  regional gates give 13.2% of the saving.
- Weaknesses found and not yet closed: the partition's abstract, as
  OpenROAD writes it, has no antenna values, so the top's antenna check does
  not see the partition inputs (edge diodes stand in); the stricter copy of
  the kit's antenna deck marks the same ten gates on release-3's GDS as on
  top-5's (`runs/top-4.rst`, `runs/top-5.rst`), two of them over the 220
  that may stand: the input buffer of `u_link2`'s `cfg_take` pin at a Metal4
  ratio of 904.9, beside which the partition places a diode that the deck
  does not count, and one SRAM input of bank 0 at a Metal2 ratio of 239.5;
  one coverage exclusion (read_pointer == head_start) rests on reading the
  RTL; the short reset sweep in CI judges few whole output frames; the top's
  detailed route does not repeat run to run: release-3's route stage left 3
  markers (Metal4 shorts of `scan_out[35]` to VSS) where top-5's left none,
  with the stage's earlier FLOW lines equal in both runs; the ECO stage's
  two clean-up rounds did not clear them, and the finishing ECO's routes
  did.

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
cells left out, in the databases of release-3 (the partition's equal those
of link-route-16).

| Stage | Partition | Top | What the stage adds |
|---|---|---|---|
| synthesis (floorplan) | 13,821 | 13,190 | |
| scan | 13,821 | 13,190 | scan flops replace flops one for one, lockup latches at the top |
| placement | 17,541 | 19,870 | tie cells split to the fanout limit of 8, fanout buffers of scan enable, resets and selects, placement hold repair |
| clock tree | 18,897 | 23,651 | clock buffers, dummy loads, balancing delay cells, the top's trunk and its diodes |
| global route | 19,023 | 25,481 | edge diodes, repair, antenna diodes |
| detailed route | 19,224 | 26,542 | shift-mode hold cells |
| ECO | 19,253 | 26,764 | ECO repair and antenna diodes |
| finishing ECO (top only) | | 26,814 | shift-mode hold buffers and antenna diodes; resized drivers count once |

Scan itself adds no cells but takes area, since each scan flop is larger
than its plain twin. The growth from synthesis to the final layout is 39%
in the partition, of which repair and fanout buffers are 20 points, the
clock tree 9, ties 5, hold cells 4 and diodes 1. At the top it is 103%:
repair and fanout buffers 33 points, hold cells 25 (most of them for shift
mode, whose crossings between the former clock domains see the skew of
separate trees), the trunk and trees 20, diodes 14 and ties 12. All five
levels together place 4 x 19,253 + 26,814 = 103,826 cells against the
estimate of about 80,000. The function is neither padded nor cut.

## Release

**Release 1.0** is the commit whose message begins "Release 1.0". Its
figures all come from run release-3: `make signoff` from a clean clone of
8307fa2 (23:44 UTC on 2026-12-25), the flow and checks of that commit, and
`signoff run --release` at each level on the files that run built, both
SIGNOFF PASS. The commits after 8307fa2 up to the release change no flow,
constraint, RTL or check: they add the records, the documents, the
regenerated pin tables of the integration notes and the Makefile's comment
on `SIGNOFF_FLAGS`. The released design builds from its commit with `make
signoff`, and `make signoff SIGNOFF_FLAGS=--release` applies the release
bars (sign-off refuses `--release` together with `--record`, which stopped
both sign-off steps of release-3's own `make signoff`; `runs/top-5.rst`).

`make handoff HANDOFF_RUN=release-3` wrote and read back every view of
both levels from release-3's databases (handoff-release-3: 25 of 25
read-backs pass; timing read back from the hand-off netlist, SPEF and SDC
within 1.2 ps of sign-off's). The views themselves are not committed.

The release is signed off at both levels. The project's own checks list
the misses that it carries (flat timing in shift mode, the top's clock
check, the idle ratio and the stricter antenna deck's two gates), each in
`signoff/pending` with its figure and under "Open" above.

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
    make signoff SIGNOFF_FLAGS=--release   the same with the release bars, which
                            compare the figures with runs/signoff.csv
    make handoff            every view of both levels with its manifest, each read back
    make reset-sim reset-sweep scan-sim link-clock-check top-clock-check
    make gate-enable-timing flat-timing idle-power tm2-spacing
                            the project's own scripts, one at a time
    make trunk-table TRUNK_RUN=NAME   the measured trunk taps in doc/trunk_taps.rst
    make link-image top-image   placement pictures
    make -f flow/flow.mk link-route-image top-route-image   routed pictures from the GDS

Build results go to `build/`, which may be a link to a cache folder.
