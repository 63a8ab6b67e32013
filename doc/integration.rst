Integration notes
=================

``mvr_top`` is a hard macro in IHP SG13G2 that receives four ARINC 818
links from their PHYs and drives a 640 x 480, 60 Hz monochrome pixel stream.
Inside it, four placements of the hardened partition ``mvr_link`` sit along
the south edge, and ten SRAM banks fill the rest. You place it with its long
south edge toward the I/O block, where every wide interface lies in the I/O
block's order. Its ports and registers are given in the
`Interface <interface.html>`_ page and its design in the
`Specification <specification.html>`_. These notes give what you need to
place, connect, time and test it on the chip.

These notes describe release 1.1, whose views come from run release-11
(``make signoff`` from a clean clone of commit 630f9b7). Both levels are
signed off there, and every figure on this page names the run that made it.
The open items are listed at the end of this page, and you should read them
before you use any figure of the views.


Hand-off views
--------------

``make handoff`` builds the views of both levels from the final databases of
one ``make signoff`` run and writes them into ``build/handoff/mvr_top`` and
``build/handoff/mvr_link``. The partition's views are delivered too, because
the top's netlist instantiates ``mvr_link`` as a macro and needs its LEF and
Liberty.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - File
     - Content
     - Corners or modes
   * - ``LEVEL.gds``
     - layout, with every cell and SRAM merged, and at the top the four
       partitions
     - one
   * - ``LEVEL.lef``
     - abstract with signal pins, supply pins and obstructions
     - one
   * - ``LEVEL_CORNER.lib``
     - timing model of the ports in functional mode
     - slow, fast, typ
   * - ``LEVEL.v``
     - netlist of the final layout, with scan cells, clock tree and filler
       cells
     - one
   * - ``LEVEL_supply.v``
     - the same netlist with ``VDD`` and ``VSS`` joined at every cell
     - one
   * - ``LEVEL_CORNER.spef``
     - extracted parasitics of the final layout
     - slow, fast, typ
   * - ``LEVEL.def``
     - the final layout
     - one
   * - ``LEVEL_MODE.sdc``
     - the block's own constraints
     - func, shift
   * - ``manifest.json``, ``SHA256SUMS``
     - checksum of every file, the commit and the run
     -
   * - ``readback/``
     - logs and results of the read-back of every view
     -

The corners are slow (1.08 V, 125 C), fast (1.32 V, -40 C) and typical
(1.20 V, 25 C). The SRAM views of the fast corner are characterised at
-55 C. Each Liberty file holds one corner, and each was written in a session
of its own, because a session with several corners gives the fast view the
slow corner's clock-to-output delays. Load one corner per timing session.

The Liberty views are written from the functional constraints with the
driving cells of the inputs left out, because the timing model would count
a driving cell into every arc from that input, the clock pins included. The
SDC files keep their drivers and loads. Each Liberty view also leaves
``scan_en`` free, so the scan inputs keep their checks for shift mode around
the block. Note that the views list ``VDD`` and ``VSS`` as input pins without
arcs, which is how the timing model writer lists them.

The SDC files are the constraints as the timer holds them after it has read
the block's own constraint files on the final layout: every clock is
propagated, and the port budgets that the block's files count from the mean
clock arrival name the register that stands at that mean as their reference
pin. They need no other file.

Each view is read back once by a tool that uses it, and ``make handoff``
fails on any missing input and on any failed read-back.

=========================== ===================================================================
View                        Read back
=========================== ===================================================================
GDS                         KLayout: one top cell, extent equal to the DEF's die, the SRAMs and
                            partitions present
DEF                         OpenROAD: instance, pin and net counts equal to the final database,
                            every supply pin joined
supply netlist              Yosys: every connection names a pin of the cell's LEF, every supply
                            pin joins ``VDD`` or ``VSS``, the instance count is the database's
LEF and Liberty             OpenROAD, through the flow's setup as the placing level reads them:
                            the partition's by the top's netlist, the top's by a chip netlist
                            that places it once; outline equal to the DEF's die, equal pin sets
                            and directions at every corner, a timing path through every output
Liberty arcs                every budgeted arc below is present at every corner, and the
                            clock-to-output arcs of the partition's slow view are shorter than
                            those of a view written with the driving cell by the driver's share
                            of the clock arrival
netlist, SPEF and SDC       OpenSTA, one mode and corner a session, the top with the partition
                            views that its sign-off read: the worst setup and hold slack lie
                            within 20 ps of sign-off's figures for the same database
pin tables                  the generated tables of this page equal those of the DEF
=========================== ===================================================================

The manifest names the commit, whether the tree had uncommitted changes, the
run (``make handoff HANDOFF_RUN=NAME``), the checksum of every input, and
whether sign-off's report was made on the same databases. ``make
handoff-selftest`` shows each read-back failing on a damaged input.


Outline and pins
----------------

The tables below are generated by ``scripts/handoff_pins.py`` from the final
DEF of each level, and ``make handoff-doc`` writes them again after a layout
changes. Pin positions are the pin centres, and every signal pin touches the
die edge.

The top's floorplan places each link's pins under its partition's own link
pins, so the south edge carries link 2, link 0, link 3 and link 1 from the
west, then the pixel interface. The clock and reset of the core and the test pins are on the
north edge at its centre. Within an interface the bits are not in order,
so route each bit to its own position.

.. begin generated pin tables, written by scripts/handoff_pins.py from the final DEF of each level; do not edit

The outline of ``mvr_top`` is 4240.00 x 2826.67 um, with its origin at the south-west corner.

The outline of ``mvr_link`` is 960.00 x 884.52 um, with its origin at the south-west corner.

Interfaces of ``mvr_top`` from the west, with the x of the first and last pin centre:

===== ========= ====================================================================================== ===== ============ =========== ============== ===========
Edge  Interface Pins                                                                                   Count First x (um) Last x (um) Layers         Size (um)
===== ========= ====================================================================================== ===== ============ =========== ============== ===========
south link 2    ``rx_clk_2``, ``rx_ctrl_2[5:0]``, ``rx_data_2[31:0]``, ``rx_rst_n_2``                  40    784.32       820.80      Metal2, Metal4 0.20 x 0.72
south link 0    ``rx_clk_0``, ``rx_ctrl_0[5:0]``, ``rx_data_0[31:0]``, ``rx_rst_n_0``                  40    1783.68      1821.12     Metal2         0.20 x 0.72
south link 3    ``rx_clk_3``, ``rx_ctrl_3[5:0]``, ``rx_data_3[31:0]``, ``rx_rst_n_3``                  40    2784.00      2820.48     Metal2, Metal4 0.20 x 0.72
south link 1    ``rx_clk_1``, ``rx_ctrl_1[5:0]``, ``rx_data_1[31:0]``, ``rx_rst_n_1``                  40    3783.36      3820.80     Metal2         0.20 x 0.72
south pixel     ``pix_clk``, ``pix_data[7:0]``, ``pix_frame_valid``, ``pix_line_valid``, ``pix_rst_n`` 12    4030.08      4040.64     Metal2         0.20 x 0.72
north core      ``core_clk``, ``core_rst_n``                                                           2     2119.68      2139.84     Metal2         0.20 x 0.72
north test      ``scan_clk``, ``scan_en``, ``scan_in[43:0]``, ``scan_mode``, ``scan_out[43:0]``        91    2160.96      2359.68     Metal2, Metal4 0.20 x 0.72
===== ========= ====================================================================================== ===== ============ =========== ============== ===========

Interfaces of ``mvr_link``, as its abstract places them:

===== ============= ========================================================================================================== ===== ============ =========== ============== ===========
Edge  Interface     Pins                                                                                                       Count First x (um) Last x (um) Layers         Size (um)
===== ============= ========================================================================================================== ===== ============ =========== ============== ===========
south link          ``rx_clk``, ``rx_ctrl[5:0]``, ``rx_data[31:0]``, ``rx_rst_n``                                              40    733.44       770.88      Metal2         0.20 x 0.72
north configuration ``cfg_data[31:0]``, ``cfg_good``, ``cfg_last``, ``cfg_pending``, ``cfg_take``, ``cfg_valid``               37    733.44       757.44      Metal2, Metal4 0.20 x 0.72
north crop          ``crop_ack``, ``crop_req``, ``crop_span[1:0]``, ``crop_x0[10:0]``, ``crop_y0[10:0]``                       26    733.44       857.28      Metal2, Metal4 0.20 x 0.72
north core          ``core_clk``, ``core_rst_n``                                                                               2     744.96       757.44      Metal4         0.20 x 0.72
north test          ``scan_en``, ``scan_in[7:0]``, ``scan_mode``, ``scan_out[7:0]``                                            18    769.92       949.44      Metal2         0.20 x 0.72
north wake          ``wake_rx``                                                                                                1     778.56       778.56      Metal2         0.20 x 0.72
north write beats   ``wr_credit``, ``wr_data[63:0]``, ``wr_first``, ``wr_good``, ``wr_index[11:0]``, ``wr_last``, ``wr_valid`` 81    779.52       856.32      Metal2         0.20 x 0.72
===== ============= ========================================================================================================== ===== ============ =========== ============== ===========

Pins of the south edge of ``mvr_top``, from the west:

===== =================== ========= ======= ======
Order Pin                 Direction x (um)  Layer
===== =================== ========= ======= ======
1     ``rx_data_2[7]``    input     784.32  Metal2
2     ``rx_data_2[23]``   input     785.28  Metal2
3     ``rx_data_2[12]``   input     786.24  Metal2
4     ``rx_ctrl_2[3]``    input     787.20  Metal2
5     ``rx_data_2[11]``   input     788.16  Metal2
6     ``rx_data_2[30]``   input     789.12  Metal2
7     ``rx_data_2[3]``    input     790.08  Metal2
8     ``rx_data_2[17]``   input     791.04  Metal2
9     ``rx_data_2[29]``   input     792.00  Metal2
10    ``rx_data_2[5]``    input     792.96  Metal2
11    ``rx_data_2[18]``   input     793.92  Metal2
12    ``rx_data_2[9]``    input     794.88  Metal2
13    ``rx_data_2[25]``   input     795.84  Metal2
14    ``rx_data_2[28]``   input     796.80  Metal2
15    ``rx_data_2[22]``   input     797.76  Metal2
16    ``rx_data_2[31]``   input     798.72  Metal2
17    ``rx_data_2[15]``   input     799.68  Metal2
18    ``rx_data_2[6]``    input     800.64  Metal2
19    ``rx_ctrl_2[0]``    input     801.60  Metal2
20    ``rx_ctrl_2[1]``    input     802.56  Metal2
21    ``rx_rst_n_2``      input     802.56  Metal4
22    ``rx_ctrl_2[5]``    input     803.52  Metal2
23    ``rx_data_2[10]``   input     804.48  Metal2
24    ``rx_data_2[13]``   input     805.44  Metal2
25    ``rx_data_2[16]``   input     806.40  Metal2
26    ``rx_data_2[19]``   input     807.36  Metal2
27    ``rx_data_2[21]``   input     808.32  Metal2
28    ``rx_data_2[24]``   input     809.28  Metal2
29    ``rx_data_2[20]``   input     810.24  Metal2
30    ``rx_data_2[2]``    input     811.20  Metal2
31    ``rx_data_2[4]``    input     812.16  Metal2
32    ``rx_data_2[8]``    input     813.12  Metal2
33    ``rx_ctrl_2[2]``    input     814.08  Metal2
34    ``rx_data_2[0]``    input     815.04  Metal2
35    ``rx_data_2[14]``   input     816.00  Metal2
36    ``rx_data_2[27]``   input     816.96  Metal2
37    ``rx_ctrl_2[4]``    input     817.92  Metal2
38    ``rx_data_2[26]``   input     818.88  Metal2
39    ``rx_data_2[1]``    input     819.84  Metal2
40    ``rx_clk_2``        input     820.80  Metal2
41    ``rx_data_0[7]``    input     1783.68 Metal2
42    ``rx_data_0[23]``   input     1784.64 Metal2
43    ``rx_data_0[12]``   input     1785.60 Metal2
44    ``rx_ctrl_0[3]``    input     1786.56 Metal2
45    ``rx_data_0[11]``   input     1787.52 Metal2
46    ``rx_data_0[30]``   input     1788.48 Metal2
47    ``rx_data_0[3]``    input     1789.44 Metal2
48    ``rx_data_0[17]``   input     1790.40 Metal2
49    ``rx_data_0[29]``   input     1791.36 Metal2
50    ``rx_data_0[5]``    input     1792.32 Metal2
51    ``rx_data_0[18]``   input     1793.28 Metal2
52    ``rx_data_0[9]``    input     1794.24 Metal2
53    ``rx_data_0[25]``   input     1795.20 Metal2
54    ``rx_data_0[28]``   input     1796.16 Metal2
55    ``rx_data_0[22]``   input     1797.12 Metal2
56    ``rx_data_0[31]``   input     1798.08 Metal2
57    ``rx_data_0[15]``   input     1799.04 Metal2
58    ``rx_data_0[6]``    input     1800.00 Metal2
59    ``rx_ctrl_0[0]``    input     1800.96 Metal2
60    ``rx_rst_n_0``      input     1801.92 Metal2
61    ``rx_ctrl_0[1]``    input     1802.88 Metal2
62    ``rx_ctrl_0[5]``    input     1803.84 Metal2
63    ``rx_data_0[10]``   input     1804.80 Metal2
64    ``rx_data_0[13]``   input     1805.76 Metal2
65    ``rx_data_0[16]``   input     1806.72 Metal2
66    ``rx_data_0[19]``   input     1807.68 Metal2
67    ``rx_data_0[21]``   input     1808.64 Metal2
68    ``rx_data_0[24]``   input     1809.60 Metal2
69    ``rx_data_0[20]``   input     1810.56 Metal2
70    ``rx_data_0[2]``    input     1811.52 Metal2
71    ``rx_data_0[4]``    input     1812.48 Metal2
72    ``rx_data_0[8]``    input     1813.44 Metal2
73    ``rx_ctrl_0[2]``    input     1814.40 Metal2
74    ``rx_data_0[0]``    input     1815.36 Metal2
75    ``rx_data_0[14]``   input     1816.32 Metal2
76    ``rx_data_0[27]``   input     1817.28 Metal2
77    ``rx_ctrl_0[4]``    input     1818.24 Metal2
78    ``rx_data_0[26]``   input     1819.20 Metal2
79    ``rx_data_0[1]``    input     1820.16 Metal2
80    ``rx_clk_0``        input     1821.12 Metal2
81    ``rx_data_3[7]``    input     2784.00 Metal2
82    ``rx_rst_n_3``      input     2784.00 Metal4
83    ``rx_data_3[23]``   input     2784.96 Metal2
84    ``rx_data_3[12]``   input     2785.92 Metal2
85    ``rx_ctrl_3[3]``    input     2786.88 Metal2
86    ``rx_data_3[11]``   input     2787.84 Metal2
87    ``rx_data_3[30]``   input     2788.80 Metal2
88    ``rx_data_3[3]``    input     2789.76 Metal2
89    ``rx_data_3[17]``   input     2790.72 Metal2
90    ``rx_data_3[29]``   input     2791.68 Metal2
91    ``rx_data_3[5]``    input     2792.64 Metal2
92    ``rx_data_3[18]``   input     2793.60 Metal2
93    ``rx_data_3[9]``    input     2794.56 Metal2
94    ``rx_data_3[25]``   input     2795.52 Metal2
95    ``rx_data_3[28]``   input     2796.48 Metal2
96    ``rx_data_3[22]``   input     2797.44 Metal2
97    ``rx_data_3[31]``   input     2798.40 Metal2
98    ``rx_data_3[15]``   input     2799.36 Metal2
99    ``rx_data_3[6]``    input     2800.32 Metal2
100   ``rx_ctrl_3[0]``    input     2801.28 Metal2
101   ``rx_clk_3``        input     2802.24 Metal2
102   ``rx_ctrl_3[1]``    input     2803.20 Metal2
103   ``rx_ctrl_3[5]``    input     2804.16 Metal2
104   ``rx_data_3[10]``   input     2805.12 Metal2
105   ``rx_data_3[13]``   input     2806.08 Metal2
106   ``rx_data_3[16]``   input     2807.04 Metal2
107   ``rx_data_3[19]``   input     2808.00 Metal2
108   ``rx_data_3[21]``   input     2808.96 Metal2
109   ``rx_data_3[24]``   input     2809.92 Metal2
110   ``rx_data_3[20]``   input     2810.88 Metal2
111   ``rx_data_3[2]``    input     2811.84 Metal2
112   ``rx_data_3[4]``    input     2812.80 Metal2
113   ``rx_data_3[8]``    input     2813.76 Metal2
114   ``rx_ctrl_3[2]``    input     2814.72 Metal2
115   ``rx_data_3[0]``    input     2815.68 Metal2
116   ``rx_data_3[14]``   input     2816.64 Metal2
117   ``rx_data_3[27]``   input     2817.60 Metal2
118   ``rx_ctrl_3[4]``    input     2818.56 Metal2
119   ``rx_data_3[26]``   input     2819.52 Metal2
120   ``rx_data_3[1]``    input     2820.48 Metal2
121   ``rx_data_1[7]``    input     3783.36 Metal2
122   ``rx_data_1[23]``   input     3784.32 Metal2
123   ``rx_data_1[12]``   input     3785.28 Metal2
124   ``rx_ctrl_1[3]``    input     3786.24 Metal2
125   ``rx_data_1[11]``   input     3787.20 Metal2
126   ``rx_data_1[30]``   input     3788.16 Metal2
127   ``rx_data_1[3]``    input     3789.12 Metal2
128   ``rx_data_1[17]``   input     3790.08 Metal2
129   ``rx_data_1[29]``   input     3791.04 Metal2
130   ``rx_data_1[5]``    input     3792.00 Metal2
131   ``rx_data_1[18]``   input     3792.96 Metal2
132   ``rx_data_1[9]``    input     3793.92 Metal2
133   ``rx_data_1[25]``   input     3794.88 Metal2
134   ``rx_data_1[28]``   input     3795.84 Metal2
135   ``rx_data_1[22]``   input     3796.80 Metal2
136   ``rx_data_1[31]``   input     3797.76 Metal2
137   ``rx_data_1[15]``   input     3798.72 Metal2
138   ``rx_data_1[6]``    input     3799.68 Metal2
139   ``rx_clk_1``        input     3800.64 Metal2
140   ``rx_rst_n_1``      input     3801.60 Metal2
141   ``rx_ctrl_1[1]``    input     3802.56 Metal2
142   ``rx_ctrl_1[5]``    input     3803.52 Metal2
143   ``rx_data_1[10]``   input     3804.48 Metal2
144   ``rx_data_1[13]``   input     3805.44 Metal2
145   ``rx_data_1[16]``   input     3806.40 Metal2
146   ``rx_data_1[19]``   input     3807.36 Metal2
147   ``rx_data_1[21]``   input     3808.32 Metal2
148   ``rx_data_1[24]``   input     3809.28 Metal2
149   ``rx_data_1[20]``   input     3810.24 Metal2
150   ``rx_data_1[2]``    input     3811.20 Metal2
151   ``rx_data_1[4]``    input     3812.16 Metal2
152   ``rx_data_1[8]``    input     3813.12 Metal2
153   ``rx_ctrl_1[2]``    input     3814.08 Metal2
154   ``rx_data_1[0]``    input     3815.04 Metal2
155   ``rx_data_1[14]``   input     3816.00 Metal2
156   ``rx_data_1[27]``   input     3816.96 Metal2
157   ``rx_ctrl_1[4]``    input     3817.92 Metal2
158   ``rx_data_1[26]``   input     3818.88 Metal2
159   ``rx_data_1[1]``    input     3819.84 Metal2
160   ``rx_ctrl_1[0]``    input     3820.80 Metal2
161   ``pix_data[0]``     output    4030.08 Metal2
162   ``pix_data[2]``     output    4031.04 Metal2
163   ``pix_line_valid``  output    4032.00 Metal2
164   ``pix_data[6]``     output    4032.96 Metal2
165   ``pix_frame_valid`` output    4033.92 Metal2
166   ``pix_data[5]``     output    4034.88 Metal2
167   ``pix_data[1]``     output    4035.84 Metal2
168   ``pix_data[4]``     output    4036.80 Metal2
169   ``pix_data[7]``     output    4037.76 Metal2
170   ``pix_rst_n``       input     4038.72 Metal2
171   ``pix_data[3]``     output    4039.68 Metal2
172   ``pix_clk``         input     4040.64 Metal2
===== =================== ========= ======= ======

Pins of the north edge of ``mvr_top``, from the west:

===== ================ ========= ======= ======
Order Pin              Direction x (um)  Layer
===== ================ ========= ======= ======
1     ``core_clk``     input     2119.68 Metal2
2     ``core_rst_n``   input     2139.84 Metal2
3     ``scan_in[20]``  input     2160.96 Metal2
4     ``scan_in[2]``   input     2160.96 Metal4
5     ``scan_in[19]``  input     2161.92 Metal2
6     ``scan_in[22]``  input     2161.92 Metal4
7     ``scan_in[17]``  input     2162.88 Metal2
8     ``scan_in[6]``   input     2162.88 Metal4
9     ``scan_in[0]``   input     2163.84 Metal2
10    ``scan_in[4]``   input     2163.84 Metal4
11    ``scan_in[1]``   input     2164.80 Metal2
12    ``scan_in[3]``   input     2164.80 Metal4
13    ``scan_in[16]``  input     2165.76 Metal2
14    ``scan_in[21]``  input     2165.76 Metal4
15    ``scan_clk``     input     2166.72 Metal2
16    ``scan_in[5]``   input     2166.72 Metal4
17    ``scan_in[18]``  input     2167.68 Metal2
18    ``scan_in[23]``  input     2167.68 Metal4
19    ``scan_out[0]``  output    2168.64 Metal2
20    ``scan_out[16]`` output    2169.60 Metal2
21    ``scan_out[17]`` output    2170.56 Metal2
22    ``scan_out[18]`` output    2171.52 Metal2
23    ``scan_out[19]`` output    2172.48 Metal2
24    ``scan_out[1]``  output    2173.44 Metal2
25    ``scan_out[20]`` output    2174.40 Metal2
26    ``scan_out[21]`` output    2175.36 Metal2
27    ``scan_out[22]`` output    2176.32 Metal2
28    ``scan_out[23]`` output    2177.28 Metal2
29    ``scan_out[2]``  output    2178.24 Metal2
30    ``scan_out[32]`` output    2179.20 Metal2
31    ``scan_out[33]`` output    2180.16 Metal2
32    ``scan_out[34]`` output    2181.12 Metal2
33    ``scan_out[35]`` output    2182.08 Metal2
34    ``scan_out[36]`` output    2183.04 Metal2
35    ``scan_out[37]`` output    2184.00 Metal2
36    ``scan_out[38]`` output    2184.96 Metal2
37    ``scan_out[39]`` output    2185.92 Metal2
38    ``scan_out[3]``  output    2186.88 Metal2
39    ``scan_out[40]`` output    2187.84 Metal2
40    ``scan_out[41]`` output    2188.80 Metal2
41    ``scan_out[42]`` output    2189.76 Metal2
42    ``scan_out[43]`` output    2190.72 Metal2
43    ``scan_out[4]``  output    2191.68 Metal2
44    ``scan_out[5]``  output    2192.64 Metal2
45    ``scan_out[6]``  output    2193.60 Metal2
46    ``scan_out[7]``  output    2194.56 Metal2
47    ``scan_in[7]``   input     2195.52 Metal2
48    ``scan_mode``    input     2316.48 Metal2
49    ``scan_in[43]``  input     2317.44 Metal2
50    ``scan_in[42]``  input     2318.40 Metal2
51    ``scan_in[41]``  input     2319.36 Metal2
52    ``scan_in[40]``  input     2320.32 Metal2
53    ``scan_in[39]``  input     2321.28 Metal2
54    ``scan_in[38]``  input     2322.24 Metal2
55    ``scan_in[37]``  input     2323.20 Metal2
56    ``scan_in[36]``  input     2324.16 Metal2
57    ``scan_in[35]``  input     2325.12 Metal2
58    ``scan_in[34]``  input     2326.08 Metal2
59    ``scan_in[33]``  input     2327.04 Metal2
60    ``scan_in[32]``  input     2328.00 Metal2
61    ``scan_en``      input     2328.96 Metal2
62    ``scan_in[10]``  input     2329.92 Metal2
63    ``scan_out[9]``  output    2330.88 Metal2
64    ``scan_in[25]``  input     2331.84 Metal2
65    ``scan_in[26]``  input     2332.80 Metal2
66    ``scan_in[14]``  input     2333.76 Metal2
67    ``scan_out[25]`` output    2334.72 Metal2
68    ``scan_out[30]`` output    2335.68 Metal2
69    ``scan_out[26]`` output    2336.64 Metal2
70    ``scan_out[15]`` output    2337.60 Metal2
71    ``scan_out[12]`` output    2338.56 Metal2
72    ``scan_in[9]``   input     2339.52 Metal2
73    ``scan_in[30]``  input     2340.48 Metal2
74    ``scan_in[27]``  input     2341.44 Metal2
75    ``scan_in[24]``  input     2342.40 Metal2
76    ``scan_in[13]``  input     2343.36 Metal2
77    ``scan_out[13]`` output    2344.32 Metal2
78    ``scan_out[8]``  output    2345.28 Metal2
79    ``scan_in[31]``  input     2346.24 Metal2
80    ``scan_out[28]`` output    2347.20 Metal2
81    ``scan_in[29]``  input     2348.16 Metal2
82    ``scan_out[24]`` output    2349.12 Metal2
83    ``scan_out[14]`` output    2350.08 Metal2
84    ``scan_out[29]`` output    2351.04 Metal2
85    ``scan_out[10]`` output    2352.00 Metal2
86    ``scan_in[8]``   input     2352.96 Metal2
87    ``scan_out[27]`` output    2353.92 Metal2
88    ``scan_in[28]``  input     2354.88 Metal2
89    ``scan_in[11]``  input     2355.84 Metal2
90    ``scan_in[15]``  input     2356.80 Metal2
91    ``scan_out[31]`` output    2357.76 Metal2
92    ``scan_in[12]``  input     2358.72 Metal2
93    ``scan_out[11]`` output    2359.68 Metal2
===== ================ ========= ======= ======

.. end generated pin tables


Clocks
------

The functional clocks are asynchronous to each other, and you may drive them
from independent sources. Only rising edges are used. Each clock pin passes a
scan clock mux at its root inside the block, so you connect each pin to its
functional source and nothing else. Insertion and skew are the block's own
budgets from the pin to every register and SRAM clock pin. The Liberty views
carry the insertion of the final layout in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 11 11 10 14

   * - Pin
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Insertion
     - Skew
   * - ``core_clk``
     - chip clock generator, 87.5 MHz
     - 11.42857 ns
     - 0.343 ns
     - 0.05 ns
     - 5.1 ns
     - 0.6 ns in a partition or region, 0.8 ns across the block
   * - ``rx_clk_N``
     - recovered clock of link N's PHY, 53.125 MHz
     - 18.82353 ns
     - 0.565 ns
     - 0.05 ns
     - 4.6 ns
     - 0.5 ns
   * - ``pix_clk``
     - display clock, 25.175 MHz
     - 39.72195 ns
     - 1.192 ns
     - 0.05 ns
     - 2.7 ns
     - 0.5 ns
   * - ``scan_clk``
     - tester, 25 MHz at most, shift mode only
     - 40.0 ns
     - 1.2 ns
     - 0.05 ns
     - not budgeted
     - not budgeted

The setup uncertainty is 3% of each period. A link's logic is clocked only by
its own recovered clock. If a PHY stops its clock, that link's crossing
waits in its flush until the clock returns, which is harmless to the other
links and to the display, and the link writes again from its next container
start.

In shift mode the partition is closed with ``scan_clk`` on both clock pins
together (its ``mvr_link_shift.sdc``). This top brings ``scan_clk`` to each
partition's ``core_clk`` pin through the core trunk, and to its ``rx_clk``
pin through the scan input of the link's multiplexer, fed by a buffer tree
that is built like the trunk and padded to the ``core_clk`` pins at both
corners. Across the levels, shift-mode hold then meets at the fast corner
(+0.018 ns by the flat timing check of release-11). A level that
places the partition elsewhere must bring both pins together in shift mode,
within the partition's own hold margin, because neither level's sign-off
sees the paths between them.


Resets
------

Each reset is active low and asynchronous at its pin. You can drive it from
any clock or from none, because the block asserts it at once and releases it
through a two-stage synchroniser in its own domain.

================ ========== ================================================================
Pin              Domain     Effect
================ ========== ================================================================
``core_rst_n``   core       top logic and every partition's core side, all configuration,
                            every buffer (the display shows the background)
``rx_rst_n_N``   link N     link side of partition N
``pix_rst_n``    pixel      raster and the read side of the pixel FIFO
================ ========== ================================================================

Every low pulse on a reset pin must last at least 160 ns, which is four
periods of ``pix_clk``. A shorter pulse, a glitch included, can reset one
domain without another domain seeing it, so filter each reset at its
source. The derivation is in the Minimum reset length section of the
Specification, and the effect of each reset alone in the Clocks and resets
section of the Interface.

At power-up, hold every reset low until ``core_clk`` and ``pix_clk`` run,
and for at least 160 ns after that. The order in which the resets are
released, and when each link's recovered clock starts (for example once a
camera is connected), are free, as given in the Crossings section of the
Interface. Any reset may later be pulsed alone.

After release, each link writes from its next container start, each window
shows the background until its first good frame is complete, and the raster
holds ``pix_frame_valid`` and ``pix_line_valid`` low until the pixel FIFO's
flush has ended. It then starts with an output frame start, so the first
active line comes 45 lines later. Configuration returns to its reset values
only on ``core_rst_n``.


Port timing budgets
-------------------

The link words and the pixel outputs are timed from the clock pin, as the
PHY and the display controller see them at the I/O block, not from the
clock's arrival at the registers. The block's insertion on those clocks is
inside these budgets.

.. list-table::
   :header-rows: 1
   :widths: 34 12 8 9 9 28

   * - Ports
     - Clock
     - Mode
     - Max
     - Min
     - Meaning
   * - ``rx_data_N[31:0]``, ``rx_ctrl_N[5:0]``
     - ``rx_clk_N`` pin
     - func
     - 8.5 ns
     - 0.0 ns
     - input delay after the pin's rising edge
   * - ``pix_data[7:0]``, ``pix_line_valid``, ``pix_frame_valid``
     - ``pix_clk`` pin
     - func
     - 16.0 ns
     - 0.0 ns
     - output delay before the pin's next rising edge
   * - ``scan_in`` and ``scan_out`` of each chain
     - the chain's clock
     - func
     - 6.0 ns
     - 0.0 ns
     - input and output delay, from the clock's mean arrival at the registers
   * - the resets, the link words, ``scan_en`` and ``scan_in``
     - ``scan_clk``
     - shift
     - 16.0 ns
     - 0.0 ns
     - input delay, from the clock's mean arrival at the registers
   * - every output
     - ``scan_clk``
     - shift
     - 16.0 ns
     - 0.0 ns
     - output delay, from the clock's mean arrival at the registers

Every input is driven by ``sg13g2_buf_4`` and every output is loaded by
20 fF in the block's own timing. In functional mode the resets are
asynchronous, ``scan_mode`` and ``scan_en`` are held low, and the crop and
reset paths inside the block are bounded by its own constraints. The link
inputs are captured by a register after the block's hold delay cells, so a
PHY that changes its words right at the clock edge still meets hold.


Scan
----

The block has full scan in 44 chains. Each chain stays in one clock domain,
holds at most 600 flops and never ends on the first stage of a synchroniser.
In scan mode every clock root passes ``scan_clk``, ``scan_en`` opens every
clock gate, and every reset synchroniser passes its pin reset straight to
its registers.

=================== ========================================================
Pin                 Use
=================== ========================================================
``scan_mode``       high for the whole test, low in functional use
``scan_en``         high to shift
``scan_clk``        shift clock at 25 MHz or less
``scan_in[43:0]``   chain inputs
``scan_out[43:0]``  chain outputs
=================== ========================================================

Top chain 8·N + j runs through partition ``u_linkN`` (its chain j). The
lengths below are those that the chain trace of the scan simulation found on
the final netlists of run release-11.

============== ======================= ============ ============ ===============
Top chains     Level                   Clock        Flops        Lockup latches
============== ======================= ============ ============ ===============
8·N to 8·N + 5 ``mvr_link`` chains 0-5 ``rx_clk_N`` 575 each     none
8·N + 6        ``mvr_link`` chain 6    ``rx_clk_N`` 574          none
8·N + 7        ``mvr_link`` chain 7    ``core_clk`` 280          none
32 to 41       top                     ``core_clk`` 465 each     2 in chain 32, 1 in 33, 1 in 40
42             top                     ``core_clk`` 461          2
43             top                     ``pix_clk``  124          none
============== ======================= ============ ============ ===============

A lockup latch (``sg13g2_dllrq_1``) stands where a top chain passes from the
branch of one regional clock gate to another. It is open while the clock of
the flop before it is low, so it holds that flop's data for the next flop
through the skew between the two branches.

To shift, set ``scan_mode`` high and hold every reset pin high, then set
``scan_en`` high and apply ``scan_clk``. Each rising edge moves every chain by
one flop. The longest chain takes 575 edges to load or unload. Apply
``scan_in`` and sample ``scan_out`` within the shift budgets above. Capture
with ``scan_mode`` high and ``scan_en`` low is clocked by ``scan_clk``, but
it is not a sign-off mode, so its timing is not checked. Tie ``scan_mode``
and ``scan_en`` low on the chip when you do not connect them to the test
controller.


Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and its ground ``VSS``.
The SRAM array supply is joined to ``VDD`` inside the block. The supply pins
are the block's TopMetal2 straps (4.5 um wide at a 60 um pitch, running east
to west over the whole core) and the north and south sides of its supply
ring. The ring is 4.5 um wide, on TopMetal2 along the north and south edges
and on TopMetal1 along the west and east edges. TopMetal2 is the kit's top
metal and carries only power over the block, so the chip grid joins the
straps on TopMetal2. Each partition's supply pins are TopMetal1 straps
(2.2 um at 50.16 um), which the top joins from its TopMetal2 straps.

.. begin generated supply pin table, written by scripts/handoff_pins.py from the final DEF of each level; do not edit

Supply pins of ``mvr_top``:

======= ========= ========== ====== ========== ==================
Net     Layer     Direction  Shapes Width (um) Length (um)
======= ========= ========== ====== ========== ==================
``VDD`` TopMetal2 horizontal 48     4.50       4212.36
``VSS`` TopMetal2 horizontal 47     4.50       4197.36 to 4212.36
======= ========= ========== ====== ========== ==================

.. end generated supply pin table

No TopMetal2 line of the block is wider than 4.5 um. Where a chip line wider
than 5 um runs beside one of them for more than 50 um, keep 5 um between
the two (the kit's TM2.bR).

Static IR drop is budgeted at 3% per rail inside the block, shared as 1.0%
in each partition and 2.0% in the top (12 mV and 24 mV of the nominal
supply), because the drops of the two levels add. Both are measured from the
block's supply pins with ideal supplies there, so the drop of the chip grid
up to those pins is outside this budget.


Configuration
-------------

The block is configured in band, by packets that the cameras' containers
carry. A packet stands at the start of the ancillary object of a container
on any link. Its format, and the checks that its container must pass before
a partition forwards it, are given in the Configuration packet section of
the Interface, and the registers that it writes in the Registers section.
No port of the block configures it, so you connect nothing for it on the
chip.


Open items
----------

The list below stands as of run release-11: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 630f9b7, which is
release 1.1, with the project's checks of the same run.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Item
     - State
     - What it means for you
   * - Sign-off verdicts
     - Both levels say SIGNOFF PASS with the release bars (partition
       30 checks, top 31 checks), on the layouts of release 1.1.
     - The delivered files of both levels are signed off.
   * - Partition outputs
     - The core-side outputs leave through ``sg13g2_buf_8``. At the top they
       cross bank row A, about 700 um with no rows, to the spine.
     - An integrator who places the partition elsewhere gets the same drive.
   * - Top clock trunk
     - Every trunk net routes whole. All 16 taps come within 0.3 ns of
       plan (-0.138 to +0.051 ns), every region within 0.6 ns (0.123 to 0.437 ns) and the
       block within 0.8 ns (0.628 ns). The clock tree stage pads each tap
       to its plan less 0.18 ns, an offset measured on one earlier layout.
     - Clock arrivals in the delivered SPEF are whole and meet the skew
       limits.
   * - ``core_clk`` pin
     - The pin's net into the root multiplexer has no buffer. It carries
       210 fF and reaches 0.345 ns of slew at the slow corner with the
       block's own driver, ``sg13g2_buf_4``.
     - Drive ``core_clk`` with a clock driver that is good for 210 fF.
   * - Top timing
     - Setup meets in both modes at every corner (+0.148 ns at slow)
       and hold in both modes (+0.080 ns in functional mode and
       +0.068 ns in shift mode at fast). Across the levels (flat
       timing), both modes meet at both corners, with shift-mode hold at
       +0.018 ns at fast.
     - Shift-mode hold is the thinnest margin of the block. Keep the scan
       clock's own skew at the block's pins within the budgets above.
   * - Top electrical
     - Slew, capacitance and fanout meet at every corner; the heaviest load
       is 254.9 fF against 300 fF at the slow corner. Drivers of nets across
       the rowless strips around bank row A are one drive strength up.
     - None.
   * - Idle power
     - 17.94% of full load on the final netlists at the slow corner
       (8.674 mW over 48.354 mW), against 18%; the clock trees draw
       most of the idle power.
     - The idle ratio meets its limit with 0.06 points to spare.
   * - Partition abstract
     - The partition's abstract carries no antenna values, so nets into the
       partitions are not held to the antenna rule at the top. A diode
       beside each partition input inside the partition and beside each gate
       that a partition output drives at the top stand in. The kit's
       stricter antenna deck (diodes not counted) finds no gate over 220 on
       the top's GDS.
     - None of these changes a port or a budget.
