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

The routed top of main (run repairs-2), streamed with its routed
partition: bank row B at the top, the spine, bank row A, the strip of port
buffers and the four partitions in link order 2, 0, 3, 1 along the south
edge. The routed partition (`doc/images/mvr_link_routed.png`, same run) has
its two FIFO SRAMs on its north and south edges, their pin edges facing the
logic between them.

**Main** (commit ec0d688 and later) is release 1.1 with three repairs of the
link partition (review rows E1 to E3) and one change to the clock tree
stage: an always-on leaf buffer that also drives the tree builder's dummy
load is now downsized like any other leaf, and its dummy is removed. Every
figure on this page comes from run repairs-2 unless a row says otherwise:
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` at 14634be (15:25 to 18:14
UTC on 2026-12-28), on both levels built at 8 threads from that commit's
files. The partition was rebuilt from the tree stage on, on repairs-1's
placement, whose inputs are unchanged, and the top from its floorplan on. Both levels
are SIGNOFF PASS (partition 29 passed, top 30 passed), every project check
in `make signoff`'s list passes on the same files, the figures are recorded
in `runs/signoff.csv` (commit ec0d688), and `make handoff
HANDOFF_RUN=repairs-2` at ec0d688 wrote and read back every view (25 of
25; timing within 1.1 ps of sign-off). `signoff/pending` is empty. The
repairs, their runs and this run are in `runs/link-repairs.rst`.

**Release 1.1** is the current release, built from commit 630f9b7 (run
release-11, recorded by the commit whose message begins "Release 1.1").
Its figures are in `runs/release-1.1.rst`, and the history of runs and
fixes that led to it is in `runs/history.rst`. Main has not been released.

## Targets

Margins are against the specification's bar. Figures are at the slow corner
unless the row gives another.

| Target (specification) | Bar | Main (repairs-2) | Margin |
|---|---|---|---|
| Link words taken | one per link cycle | every word taken, 100% of link cycles (partition bench) | functional, met |
| Crossbar | four writes and one read per core cycle | 5.000 accesses per cycle on five banks (`make ci-xbar`, in CI; the top's RTL is release 1.1's) | functional, met |
| Pixel output | no underrun | 0 pixel underruns (top bench) | functional, met |
| `core_clk` 87.5 MHz, setup | 0 ns at the slow corner | partition +0.770 ns, top +0.194 ns; met in both modes at every corner | 0.194 ns |
| `rx_clk` 53.125 MHz, `pix_clk` 25.175 MHz | met | met in both modes at every corner; across the levels `rx_clk_N` +6.452 ns, `pix_clk` +17.826 ns at slow | 6.452 ns |
| Hold, both modes, slow and fast corners | 0 ns, with 50 ps uncertainty | partition +0.031 ns (func and shift) at fast; top +0.078 ns (func and shift) at fast | 0.031 ns |
| Hold across the levels (flat timing) | 0 ns | +0.031 ns (func and shift) at fast; setup +0.194 ns at slow | 0.031 ns |
| Setup uncertainty, hold uncertainty, derates | 3% of each period, 50 ps, 5% | in every SDC; sign-off's sdc check passes at both levels | met |
| Link input delay | 8.5 ns from the `rx_clk` pin | constrained against the pin | met |
| Pixel output delay | 16 ns to the `pix_clk` pin | constrained against the pin | met |
| Clock-pin slew | 150 ps at typical | partition 89 ps, top 103 ps (sign-off); the project's check holds every register, latch, SRAM, gate and partition clock pin to it at typical in both modes (partition 89 ps, top 103 ps) | 47 ps |
| `core_clk` insertion | 5.1 ns at every sink | partition 1.034 to 1.291 ns from its pin; top 3.599 to 4.153 ns | 0.947 ns |
| `core_clk` skew | 0.6 ns in a partition or region, 0.8 ns across | partition 0.257 ns; regions 0.112 to 0.421 ns; block 0.554 ns | 0.179 ns |
| `rx_clk` insertion and skew | 4.6 ns, 0.5 ns | partition 1.414 to 1.748 ns, skew 0.334 ns; from the top's pin 1.683 to 2.028 ns, skew 0.334 ns on each link | 0.166 ns (skew) |
| `pix_clk` insertion and skew | 2.7 ns, 0.5 ns | 1.605 to 2.006 ns, skew 0.401 ns | 0.099 ns (skew) |
| Trunk taps | within 0.3 ns of plan | all 16 within -0.225 to -0.085 ns (`doc/trunk_taps.rst`) | 0.075 ns |
| Idle power | 18% of full load at most | 16.52% (7.701 mW idle over 46.602 mW at full load, final netlists, SRAMs left out; by kind and domain in `doc/idle_power.rst`) | 1.48 points |
| Starting utilization in partitions | 52% | 51.6% (`make link-check` on repairs-1's placement, which repairs-2 keeps) | 0.4 points |
| Die area | partition 850,000 um², top 12,000,000 um² | 849,139 um², 11,985,081 um² | 861 um², 14,919 um² |
| Channels between partitions | 40 um at most | 39.84 um (partitions at x = 50.40, 1,050.24, 2,050.08 and 3,049.92 um; `make top-check`, floorplan unchanged since release 1.1) | 0.16 um |
| Static IR drop | 3% per rail, shared as 1.0% in the partition and 2.0% at the top | 0.040% and 0.069% (ideal supplies at the grid pins) | 0.96 and 1.93 points |
| TopMetal2 spacing of wide lines | 5 um where a line over 5 um wide runs beside another for over 50 um | no such pair in the final GDS, partitions included (`make tm2-spacing`) | met |
| Cells | about 80,000 placed in all (estimate) | 4 x 19,437 + 26,824 = 104,572 | 31% over the estimate |

Sign-off's clock figures and the project's clock check read the same
extraction. The flow's slow extraction equals sign-off's below its header
(run route-13).

### Thin margins

These figures stand closest to their bars on repairs-2. None is tuned.

| Figure | Repairs-2 | Bar | Margin | What moves it |
|---|---|---|---|---|
| Partition hold, fast corner (alone and across the levels, both modes) | +0.031 ns | 0 ns | 0.031 ns | The path from `sram_write_data[34]` to the upper FIFO SRAM's `A_DIN[2]`, held by the partition's hold repair (a margin of 0.03 ns at the ECO, on the estimate of the rerouted wires). The partition's route moves it; release 1.1 read +0.043 ns on another path. |
| Trunk taps | -0.225 ns (S1 and C) | 0.3 ns from plan | 0.075 ns | Every tap lies early of its plan (-0.225 to -0.085 ns; release 1.1 -0.138 to +0.051 ns). The taps' padding offset (0.18 ns) was fitted on one earlier run's extraction and no stage pads the taps again on the extracted wires. Why repairs-2 moved them all early was not traced. |
| Top hold, fast corner, both modes | +0.078 ns | 0 ns | 0.078 ns | The path from `pair_data[10]` to `u_reader.collect[10]`, held by the top's hold repair. |
| `pix_clk` skew | 0.401 ns | 0.5 ns | 0.099 ns | The pixel tree's balancing. |
| `core_clk` skew in a region | 0.421 ns (B3) | 0.6 ns | 0.179 ns | The regional trees' balancing below the taps. |
| Top setup, slow corner, and gate-enable setup | +0.194 ns | 0 ns | 0.194 ns | The enable of a synthesised clock gate of region S2 (`_14848_`, `sg13g2_slgcp_1`) from `g_link[2].u_queue.read_pointer[0]`: 9.04 ns of cell delay and 0.18 ns of wire, its longest net 943 um, most of it on Metal5 (`runs/repairs-2-paths.rst`). The placement of the queues' select logic and the trees' balancing move it. The datapath from the queues' read pointers to `u_frame_store.bank_data` (review row D1) read -1.378 ns at the start of the top's ECO stage before the ECO repaired it. |

## What is closed and what is open

Closed on main, on the files of repairs-2:
- Both levels are signed off (SIGNOFF PASS, figures recorded in
  `runs/signoff.csv`), every project check in `make signoff`'s list passes,
  and `make handoff` reads back 25 of 25 views. `signoff/pending` is empty.
- The three partition faults found after release 1.1 (review rows E1 to E3:
  a flush that a link clock starting after the core reset's release never
  saw, a frame after a SEQ_CNT gap packed into the missing frame's lines, a
  container whose SOFi3 frame ends with EOFt never started) are repaired at
  their causes, each with a testbench run that fails on release 1.1's RTL
  and passes now (`runs/link-repairs.rst`).
- The idle ratio, which the repaired layout missed on its first run
  (repairs-1, 18.12%), is 16.52%: the clock tree stage now downsizes the
  always-on leaf buffers that also drive the tree builder's dummy load
  (26 `rx_clk` leaves of size 16 in each partition on repairs-1), and
  removes those dummies. The clock trees' idle power fell from 6.080 to
  5.149 mW.

Closed in release 1.1 (release-11): both levels signed off with the
release bars; release 1.0's four misses (hold across the levels in shift
mode, the top's clock check, the idle ratio, the stricter antenna deck);
the hand-off views built and read back.

Open: nothing against a target. One project check outside `make signoff`'s
list misses: `make top-check` fails 8 of its items on release-11's,
repairs-1's and repairs-2's placements (the floorplan is release 1.1's),
because the rows that the
floorplan leaves above each partition's `core_clk` pin for the trunk's leg
buffer lie inside the 20 um halo that the check keeps free of rows around
the four partitions and the four bank-row-A SRAMs above them. Those rows
are blocked to the placer until the clock tree stage places the leg
buffers there. Every other item of the check passes, the partitions'
origins among them. These weaknesses are known and not mended:
- On release-11 the top's worst setup path (`g_link[3].u_queue.read_pointer[0]` to `u_frame_store.bank_data[11]`, +0.148 ns) spent 3.88 ns in a chain
  of nine fanout buffers (one `sg13g2_buf_2`, then eight `sg13g2_buf_1` that take 3.41 ns), fanout 6 to 8 each (`place7190` to
  `place7198`), on one select net: placement's fanout repair builds linear
  chains of the smallest buffer. On repairs-2 the same datapath read
  -1.378 ns at the start of the top's ECO stage, through an
  `sg13g2_a22oi_1` placed 600 to 750 um from its neighbours and driving
  0.20 pF; the ECO repaired it. The core reset's distribution has the same
  form, with a `sg13g2_buf_1` stage driving 210.7 fF at 1.33 ns of slew
  (review row D1).
- The `core_clk` port net into the root multiplexer is unbuffered: 210 fF
  and 0.345 ns of slew at slow. On top-12, 0.124 ns of the taps' common
  offset arose there (review row D2).
- The partition carries 626 `sg13g2_dlygate4sd3_1` hold cells. `rx_data[1]`
  passes six of them (4.4 ns at slow), because the port registers capture
  at the full `rx_clk` insertion against a minimum input delay at the pin
  (review row D3).
- The taps' padding offset (0.18 ns) and the scan feed's target
  (-0.11 ns) rest on one run's extraction each (top-12, top-11). No stage
  checks or pads the taps or the feed again on the extracted wires, so a
  change to the trees or the gates can move them.
- The bank inputs' antenna rule in the closing ECO (OpenROAD's checker
  ratio plus the pin's `ANTENNAMAXAREACAR`, against 190) is checked
  against the stricter deck at seven gates of one layout (top-15) and by
  the deck's results on top-17 and release-9. The partition's flow does not
  apply it to its FIFO SRAM inputs, which read at most 123.6 that way on
  link-final-s15.
- The stricter deck reads one gate at 200.5 inside `u_link2` alone (a
  parser `nor2` by position, under the bar of 220), and why that partition
  alone was not found.
- The partition's abstract, as OpenROAD writes it, has no antenna values,
  so the top's antenna check does not see the partition inputs. Edge
  diodes stand in.
- Why ten `A_CLK` diodes placed at the clock tree stage upset the top's
  detailed route (top-16: 631 violations, on TopMetal1 447, Metal5 96 and
  Metal4 75) was not found.
- The ECOs' timing repairs judge the nets that they create by wire-load
  models (EST-0027). The closing ECO sizes new drivers by their placed
  wires, but its hold repair cannot see a new clock buffer's real delay,
  so the clock gates' pins are buffered at the tree stage instead.
- The route stage's shift-mode hold repair puts delay cells at the spine's
  foot on nets that then cross bank row A to partition pins. The closing
  ECO buffers the ones that the wire overloads, where placing the delay at
  the partition's end would answer the cause.
- The ECO stage, shared with the partition, counts diodes as fanout in its
  design repair (one fanout violation at the top's ECO stage of top-12
  and top-14, none over a limit afterwards).
- The closing ECO's design repair can resize a hold delay cell into a
  buffer. Its bank-input diode step repeats the creation steps of the
  shared antenna repair, reads the bank LEF again though the database
  holds each pin's `ANTENNAMAXAREACAR`, and runs the antenna checker
  verbosely over every net (an 82 MB report). Buffering a driver that has
  no larger size belongs inside the upsizing procedure.
- The clock tree stage takes a buffer or inverter on a leaf net whose
  output drives no cell input for a dummy load and removes it. Its test
  does not look at the output net's ports, so a clock buffer that drove
  only an output port would be removed too. Neither level has one: the
  buffers that drive only ports are the same in number on repairs-1 and
  repairs-2 (126 in the partition, 54 at the top), none of them fed by a
  clock net. The test reads the design's structure, not the tree builder's
  record of what it added.
- The clock tree stage finds the floorplan's row blockages by position
  (above the partitions, below bank row A) and fails unless it finds
  four.
- The always-on downsizing keeps `sg13g2_buf_4` as its smallest size and
  leaves the trees' upper levels at the builder's size; the idle-power
  probe (`runs/idle-probe.rst`) lists what further steps would save.
  Downsizing the leaves with `sg13g2_buf_2` as well, on release-11's
  placement, cost the partition 0.479 ns of setup after its ECO
  (link-idle-1).
- The top's detailed route does not repeat at a pinned thread count.
  Release-9 and release-11 had equal inputs and equal logs up to the first
  detailed-route iteration, which left 8,278 and 8,285 markers, so the two
  layouts differ from there (top setup +0.142 and +0.148 ns). Release-3
  and top-5 had already differed by three Metal4 shorts.
- In sign-off's timing report an `sg13g2_buf_2` on the `pix_data[5]`
  output path (`place9344`) drives 462 fF at 1.47 ns of slew, and the
  top's `sg13g2_buf_1` output buffers of `scan_out` drive 199 to 245 fF at
  1.25 to 1.54 ns. Sign-off's electrical check, which passes, reads the
  largest load as 254.9 fF; the difference was not traced.

## Verification

Each level has a self-checking testbench written from the interface
specification: the partition's (`tb/link/mvr_link_tb.sv`) against the link
model's expected window words and packets, and the top's
(`tb/top/mvr_top_tb.sv`) against the top model's expected raster. Their
twelve runs each are named in `designs/mvr_link.json` and `design.json`.
Two extra benches, named in the sign-off configurations, count for coverage
and mutants:

| Bench | Runs | What it checks |
|---|---|---|
| partition bench, extra run | `test=partial_rows` | rows that end inside a 64-bit word at every position 1 to 7, at spans 1 and 2, with even and odd x0 (cases written by `tb/link/gen_partial_rows.py`) |
| | `test=sequence_gap` | a video frame whose SOFn3 is replaced by an ordered set outside the profile at the window's last line, so the next frame arrives with the wrong SEQ_CNT and its words must not fill the missing lines |
| | `test=initial_eoft` | SOFi3 frames with a packet that end with EOFt, in both forms, and carry no video frames: the container starts, takes the standing crop request and forwards the packet, and its window frame ends bad in one beat |
| top directed bench (`tb/top/mvr_top_directed_tb.sv`) | `test=crop_core_reset` | the crop that links take after a core reset (review row P3), and span 8 over 848 columns on link 2 |
| | `test=truncate_in_window` | containers cut in mid-window at spans 1 and 2: the cut frame is never shown and the next one is shown whole |
| | `test=frame_start_bar` | a frame that completes after output frame start is shown one frame later in windows at line 0 and at once lower down (review row P5) |

`make reset-sweep` asserts every reset from a random start state and random
clock phases at the specification's minimum of 160 ns, alone and together,
in the writing cycle of each of 20 kinds of crossing and around the reading
clock's first three edges. Its 32 monitors check every pointer and toggle
of the crossings. It runs with the RTL's synchroniser and with a model that
takes a bit changing within 1 ns of an edge one edge late, and a self-test
reintroduces fault P1 (link pointers cleared by the link reset), which must
fail.

The sweep also powers up with clocks that start late, each run from its own
random start state. In the top's power-up run `core_clk` and `pix_clk` run
from power-up, as the integration notes require, and every reset but link
0's is released at 160 ns. The clocks of links 0 and 1 start 2 us after the
core reset's release, and link 0 leaves
reset 2 us after its clock starts, link 1 before it. Every link must then
send a good window frame, and in the long sweep the first output frame with
windows must show a picture in each (32 start states). The partition's
power-up bench (`tb/reset/mvr_link_power_tb.sv`) holds 32 partitions, each
from its own start state, at `SPAN_MAX` 4 and 8. Their link clock starts
2 us after the core reset's release, and the link reset is released 2 us
after that (hot plug) or with the core reset. Nothing may appear on `wr_` or
`cfg_` before the first container, whose window frame must be written whole
and whose packet must be the only one (2 seeds, 8 in the long sweep). The
self-test also starts the core side of the partition's flush with the
request raised from reset and the acknowledge synchroniser cleared, and the
partition's power-up bench must then fail.

| Check | Scope | Result |
|---|---|---|
| benches, coverage and mutants | both levels (sign-off's bench, coverage and mutants checks) | every run passes; coverage partition 100% of lines and branches, top 99.76% of lines and 99.33% of branches; mutants partition 27 of 30 (20 of 20 in control logic), top 28 of 30 (16 of 20 in control logic) (repairs-2) |
| `make reset-sweep` (CI) | 20 trials and 8 commit trials on each of 2 start states | passes; the self-test's fault is caught |
| `make reset-sweep RESET_SWEEP=long` | 700 trials and 16 commit trials on each of 6 start states | passes on all six (repairs-2): 1,262 resets each, 0 monitor faults; the top's power-up run passes on 32 start states and the partition's power-up bench on 8 seeds of 32 cases; the self-test's faults are caught |
| `make scan-sim` | every chain of both levels, shifted with routed delays at fast and slow | passes (repairs-2; the self-test catches 9 of 9 faults) |
| Murphi model of the buffer handshake (`make model`) | ownership, data, order, deadlock | passes on its recorded run (model-1); outside CI, not run again for this release |

### Surviving mutants

On repairs-2 the mutant bars are met at both levels. By each level's own
bench alone both draws catch 90%, and the control draws 100% (partition) and
80% (top). With the extra benches the top catches 28 of 30 and 16 of 20 in
control logic, and the partition 27 of 30 and 20 of 20 (sign-off's mutants
check on the sign-off
configurations). Each survivor was either answered with a bench run that
catches it or found unable to change any output under legal inputs:

| Level | Mutant | Answer |
|---|---|---|
| partition | 0: `mvr_link_core_read.v:149`, the ACTIVE case match stuck at 1 for `end_good` | No effect at the ports. `end_good` is read only with `end_known`, which rises in ACTIVE only, in the cycle that writes `end_good` correctly; the extra writes in IDLE and ABORT come while `end_known` is low and are overwritten. |
| partition | 3: `mvr_link_parse.v:162`, `current_initial` never reset | No effect at the ports. Every use is qualified by `frame_word` or `frame_end`, which cannot rise after a link reset before a frame start, and the frame start loads `current_initial` a cycle earlier. |
| partition | 8: `mvr_link_pack.v:150`, `mean_count[0]` stuck at 1 in one slot's compare | The mutation writes one slot beyond the means that arrive when their count is even. Applied by hand to each slot of a copy of the RTL, it is caught in slots 4, 5, 7 and 8 by the existing runs and in 2, 6, 9 and 10 only by `test=partial_rows`. Sign-off's mutant survives the extra run, so it lies in slot 0, 1 or 3. No legal crop reaches those: a write at the current slot is always overwritten by the next mean, and slot 3 needs a row that starts on an odd slot with two means a beat and ends at slot 3, which a source width that is a multiple of 8 rules out at span 2, while span 1 writes slot 4 or above and spans 4 and 8 give one mean a beat. |
| top | 4: `u_link3` read pointer synchroniser bit 4 stuck at 0 | No effect at the top's ports. It changes only link 3's FIFO-full and unread flags: a false full needs more than 224 words in the FIFO, where the reset sweep saw at most 2 with four links at full rate, and a false empty only drops the wake flag while the core side is still clocked. The partition's own bench, which holds credits back, covers the same logic. |
| top | 5: `u_link2` lane 1, bit 377 of `rotated` stuck at 0 | Caught by `test=crop_core_reset` (span 8 over 848 columns, so that lane 1 uses its entry 26 with sums above 8,191). |
| top | 26: `g_link[1].u_hold`, the countdown condition inverted | Power only: the hold never counts down, so link 1's gate stays open. |
| top, control | 94: pair 2 `low_sampled` stuck at 1 | Power only: the capture and pair select registers reload every cycle, and the reader takes the pair's data only in the cycle after a read, which is unchanged. |
| top, control | 95: `u_link2` `event_start` stuck at 1 for `setting_columns` | No effect: the column count follows its inputs one cycle before the container start's event, and they change only at container start, at least 30 link cycles after the last use by the previous window. |
| top, control | 99: `~link_running[2]` stuck at 0 in the partition's wake term | No effect: `wake_rx` rises with the link reset asynchronously and stays high until the flush ends, so the gate opens in the same cycle without the reset term. |
| top, control | 101: `u_link0` `container_ok` inverted for `frame_words` | No effect: the register follows the header fields instead of loading them at container start, and those change only inside a SOFi3 frame, which closes any open container first. |

Open in verification: review row R8 (enable-register timing) is covered by
the gate-enable timing check, not by a testbench; the reset sweep runs at
the real clock periods, so an output frame takes 16.7 ms and the short
sweep judges few whole frames (its monitors carry it); one coverage
exclusion (`read_pointer == head_start`) rests on reading the RTL.

## Size

Cells counted by `scripts/cell_growth.tcl` in each stage's database, fill
cells left out, in the databases of repairs-2.

| Stage | Partition | Top | What the stage adds |
|---|---|---|---|
| synthesis (floorplan) | 13,925 | 13,190 | |
| scan | 13,925 | 13,190 | scan flops replace flops one for one, lockup latches at the top |
| placement | 17,677 | 19,885 | tie cells split to the fanout limit of 8, fanout buffers of scan enable, resets and selects, placement hold repair |
| clock tree | 19,007 | 23,707 | clock buffers, dummy loads, balancing delay cells, the top's trunk and its diodes, the clock-gate pins' buffers |
| global route | 19,200 | 25,486 | edge diodes, repair, antenna diodes |
| detailed route | 19,410 | 26,554 | shift-mode hold cells |
| ECO | 19,437 | 26,790 | ECO repair and antenna diodes |
| finishing ECO (top only) | | 26,801 | shift-mode hold cells, antenna diodes; resized drivers count once |
| closing ECO (top only) | | 26,824 | setup, slew and hold repair, buffers after overloaded delay cells, diodes at bank inputs |

Scan itself adds no cells but takes area, since each scan flop is larger
than its plain twin. The growth from synthesis to the final layout is 40%
in the partition: repair and fanout buffers 21 points, the clock tree 8,
ties 5, hold cells 4 and diodes 1. At the top it is 103%: repair and
fanout buffers 33 points, hold cells 24 (most of them for shift mode,
whose crossings between the former clock domains see the skew of separate
trees), the trunk and trees 20, diodes 14 and ties 12. The function is
neither padded nor cut.

## Releases

| Release | Commit | Run | Verdicts | Listed misses |
|---|---|---|---|---|
| 1.0 | 8ab719d (built from 8307fa2) | release-3 | both levels SIGNOFF PASS with the release bars (partition 30 checks, top 31); hand-off 25 of 25 read-backs | project checks: flat timing in shift mode -0.296 ns, top clock check (P1 +0.360 ns, S3 0.822 ns, block 0.913 ns), idle ratio 19.66%, stricter antenna deck (two gates over 220) |
| 1.1 | the commit whose message begins "Release 1.1" (built from 630f9b7) | release-11 | both levels SIGNOFF PASS with the release bars (partition 30, top 31); every project check passes; hand-off 25 of 25 read-backs | none |

A release builds from its commit with `make signoff
SIGNOFF_FLAGS=--release` in a clean clone. Release 1.0's figures and its
misses are in `runs/top-5.rst`, release 1.1's in `runs/release-1.1.rst`.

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
                            sign-off of each, and the project's own scripts
                            beside them (scripts/make_signoff.sh)
    make signoff SIGNOFF_FLAGS=--release   the same with the release bars, which
                            compare the figures with runs/signoff.csv
    make handoff            every view of both levels with its manifest, each read back
    make reset-sim reset-sweep scan-sim link-clock-check top-clock-check
    make gate-enable-timing flat-timing idle-power tm2-spacing
                            the project's own scripts, one at a time
    make trunk-table TRUNK_RUN=NAME   the measured trunk taps in doc/trunk_taps.rst
    make link-image top-image   placement pictures
    make -f flow/flow.mk link-route-image top-route-image   routed pictures from the GDS
    openroad -exit scripts/path_excerpts.tcl   worst paths of a signed-off level
                            (settings in the script's environment: LEVEL, SIGNOFF_DIR, RUN, OUT)

Build results go to `build/`, which may be a link to a cache folder.
