Idle power probe (idle-probe-17)
================================

The idle ratio of top-17 with the partition of link-final-s15 is 17.94%
(checks-15: 8.677 mW idle over 48.359 mW at full load, standard cells, slow
corner). This probe splits the idle figure by clock gate, register group and
clock-tree branch, to find what still clocks while the links send idles, no
window is enabled and the display is blanked. It loads the same files as the
idle-power check (both final netlists with their slow extraction, the
functional constraints with propagated clocks, and the check's idle and
full-load SAIF files) in STA sessions of its own, and sums each cell's power
by group. The table gives the groups that matter for the idle figure, not
every cell. Its totals equal the check's: 8.6770 mW idle and 48.359 mW at full
load. Nothing was rebuilt, and every saving below is an estimate.

Every clock gate is closed in the idle window: the 51 synthesised gates of
each partition's ``rx_clk`` side, its 7 on the core side, the ten regional
gates and 103 synthesised gates of the top and the four gates on ``pix_clk``
all pass at most 0.12% of their clock's edges. The idle power is therefore
the power of cells that no gate stops. Those cells clock alike in both
windows, so a saving on them lowers the full load by the same amount, and
15% needs a saving S of at least 1.67 mW, from (8.677 - S)/(48.359 - S).

.. list-table::
   :header-rows: 1

   * - Group
     - Idle (mW)
     - Full load (mW)
   * - Partition ``rx_clk`` tree, branch to the 233 ungated registers (each partition)
     - 0.467
     - 0.467
   * - Partition ``rx_clk`` tree, branch to the 51 gates' clock pins and the FIFO SRAMs (each)
     - 0.294
     - 0.294
   * - Partition ``rx_clk`` dummy loads on always-on nets (each)
     - 0.047
     - 0.047
   * - Partition ungated ``rx_clk`` registers, 233 (each)
     - 0.437
     - 0.554
   * - Partition ``rx_clk`` gates and the trees below them (each)
     - 0.038
     - 2.990
   * - Partition ``rx_clk`` registers behind the gates (each)
     - 0.011
     - 4.239
   * - Partition core side, below the top's regional gate (each)
     - 0.002
     - 0.74
   * - Top ``core_clk`` tree below the root multiplexer, always on
     - 2.521
     - 2.52
   * - Top ungated ``core_clk`` registers, 192
     - 0.578
     - 0.58
   * - Top ``pix_clk`` tree and registers
     - 0.112
     - 0.228

About 62 of each partition's 233 ungated ``rx_clk`` registers must see every
idle word: the port registers, the decoder's class flags, the delimiter
state of ``u_frame``, the reset, crop, flush and configuration synchronisers
and the wake flag. The other 171 (``u_frame.crc``, the event, valid and
line-end pipelines of ``u_crop``, ``u_lane`` and ``u_pack``, the parser's
flags and the link side's pointer synchronisers) change only within frames.

The always-on buffers are mostly ``sg13g2_buf_16``: 268 in the four
``rx_clk`` trees (2.54 mW) and 113 in the top's ``core_clk`` tree
(1.99 mW), many of them at 7 to 40 fF of load. A ``buf_16`` draws about
10 uW of internal power at 87.5 MHz whatever its load. The clock tree
stage's downsizing of always-on buffers skips every leaf that also drives a
dummy load, because it counts the dummy as a tree cell, and it goes no
smaller than ``buf_4``. In each partition 28 ``rx_clk`` leaf buffers of
size 16 drive 2 to 7 registers and a dummy.

Resizing in the loaded session (cells swapped, extraction unchanged, slow
corner only) gives these estimates:

.. list-table::
   :header-rows: 1

   * - Change
     - Idle saving (mW)
     - Ratio
     - Effect seen at the slow corner
   * - Partition ``rx_clk`` register leaves of size 16 to size 4, always-on dummies to the smallest size
     - 0.60
     - 16.9%
     - arrival +0.04 ns, slack unchanged
   * - The rest of each partition's always-on ``rx_clk`` tree, buffers to the smallest size within 0.20 ns of slew
     - 0.78 more
     - 15.5%
     - gated registers' spread 0.70 ns (0.5 ns bar), hold -0.097 ns before repair
   * - The top's always-on leaf buffers of the S and C regions within 0.20 ns of slew, and its dummies
     - 0.37 more
     - 14.87%
     - region spreads at most 0.45 ns, taps unchanged
   * - A regional gate on each partition's link side, opened for frames, with the 62 registers that see idle words on an ungated branch
     - 2.6 to 3.0
     - about 12%
     - not laid out; from the per-cell figures

Resizing alone reaches 15% only before the partition's trees are balanced
again and its hold repaired, which take part of the saving back. The
regional gate on the link side has the margin, and leaves the full load
nearly unchanged, because the gate is open while frames arrive. Smaller
steps are the CRC register of ``u_frame`` written as an enabled register
(0.23 mW), the top's trunk buffers at size 8 (0.12 mW, taps +0.05 ns) and
the top's ungated configuration and queue registers (0.15 to 0.4 mW).

Not checked in this probe: hold at the fast corner, clock-pin slew at the
typical corner, the taps against their plan, and every figure after a
rebuild. The SRAMs are left out, as in the check.

Attempt 1: always-on leaves with dummy loads (link-idle-1)
----------------------------------------------------------

The clock tree stage's downsizing of always-on leaf buffers
(``flow/common/clock_slew.tcl``) was changed on a branch so that a dummy
load no longer makes a leaf look like an inner node, the dummy loads of the
leaves that it resizes are removed, and ``sg13g2_buf_2`` joins the sizes it
may choose. The partition was rebuilt from release-11's placement at 6
threads. The stage then found 75 always-on buffers where it had found 43,
resized 73 of them to ``sg13g2_buf_2`` and one to ``sg13g2_buf_4``, and
removed 32 dummy loads; balancing added 263 delay cells (259 on
release-11).

The partition missed setup. After its ECO, ``core_clk`` read -0.217 ns at
the slow corner (release-11: +0.262 ns) on the path from
``u_core_flush.state[1]`` to ``u_core_read.out_index[11]``, the partition's
worst path in every run. The stage's legalisation had moved that path's
logic by over 100 um (``_07638_`` from (887.5, 718.2) to (774.2, 858.1) um),
so the routed path came out about 1 ns slower than on release-11, and the
ECO's repair, which judged its new wires by estimate, left it short. Hold
met (+0.052 ns and +0.081 ns at fast).

The change also resized the partition's ``core_clk`` leaves, which lie below
the top's regional gate and so switch only at full load: that lowers the
full load and raises the ratio. Timed flat with top-17's top netlist and
checks-15's activity (an estimate, since the top was not rebuilt and the
activity comes from the earlier netlists), the standard-cell power is
7.675 mW idle and 47.14 mW at full load, 16.28% against 17.94%. The change
was not kept on its own. Attempt 2 carries it with the link-side gate, where
the partition's setup held (+1.322 ns); limiting it to the clocks that run
in the idle window, here ``rx_clk``, would also spare the full load's
``core_clk`` leaves.

Attempt 2: a regional gate on each partition's link side (link-idle-2)
----------------------------------------------------------------------

The partition gains a regional clock gate on its link side
(``u_pipeline_gate``, the top's enable register beside an
``sg13g2_slgcp_1``, with a hold of 16 edges), in front of the frame
checker, parser, crop, lanes, pack stage, the FIFO SRAMs' write clock and
the configuration packet words. The port registers, the word decoder, the
reset, crop, flush and configuration synchronisers, the pack stage's pointer
synchronisers and ``wake_rx`` stay on the ungated clock (82 registers, 37
more behind two gates there). An SOF in the port registers opens the gate
for the second edge after it, the first at which the frame checker needs a
clock, and every data word, the pack stage's own work, a flush and the crop
acknowledge keep it open; the Link-side gate section of the specification
gives the terms and edges. The clock tree stage carries the change of
attempt 1 and sizes the tree below the gate like the always-on tree.

At RTL every partition and top testbench run passes, as do the reset
simulation and the long reset sweep (six start states, 1,262 resets each).
A comparison of the gated and the ungated partition, edge by edge under
every testbench run (a harness outside the repository), found no output
difference. Coverage is 100% of lines and branches in the partition. The
partition's mutant draw falls to 25 of 30, against the bar of 85%, because
the new survivors hold the gate open and so change no output; that stands
in ``signoff/pending``.

The partition was built from synthesis at 6 threads (13,931 cells, 60
clock gates). Its detailed route took 3,777 s (931 s on release-11) and
ended with 7 shorts near the upper FIFO SRAM's south-east corner, about
(776, 753) um, among the core side's fanout buffers. Its ECO took 1 h 48 min
(release-11's: 13 min) through four antenna rounds and two clean-up rounds,
and left 2 shorts at the same place (net ``_03600_`` against ``_04525_`` on
Metal2 and against ``VSS`` on Metal3), with setup +1.322 ns at slow and hold
+0.069 ns at fast by the flow's figures; the partition is therefore not
signed off. The project's idle-power
check was run on the routed netlist before the ECO with top-17's top (the
top is not rebuilt, so the figure is an estimate for the top's part):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-11)
     - Attempt 2 with top-17's top
   * - Idle, standard cells
     - 8.674 mW
     - 4.793 mW
   * - Full load, standard cells
     - 48.354 mW
     - 47.255 mW
   * - Idle ratio
     - 17.94%
     - 10.14%
   * - Each ``rx_clk_N`` domain, idle
     - 1.304 mW
     - 0.332 mW
   * - Clock trees, idle
     - 6.124 mW
     - 3.356 mW
   * - Registers, idle
     - 2.384 mW
     - 1.270 mW

The gate meets the 15% target with margin on this estimate, and the full
load falls by 1.1 mW. Still to do: find why the partition's detailed route
runs four times longer and clear its last two shorts; rebuild the top on the
new partition; the gate-enable timing, crossings, equivalence and clock
checks on the layouts; the partition's mutant draw.
