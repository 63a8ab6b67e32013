Integration notes
=================

``mvr_top`` is a hard macro of IHP SG13G2 that receives four ARINC 818
links from their PHYs and drives a 640 x 480, 60 Hz monochrome pixel stream.
It is placed with its long south edge toward the I/O block, and every wide
interface is on that edge in the I/O block's order. Its ports and registers
are given in the `Interface <interface.html>`_ page and its design in the
`Specification <specification.html>`_. These notes give what you need to
place, time and test it on the chip.

The design is not signed off. The views below are what the block's make
flow writes, and the list at the end says what is not yet delivered.


Hand-off views
--------------

================ ========================================== ============================================
View             Content                                    Corners or modes
================ ========================================== ============================================
GDS              layout of ``mvr_top`` with the four        one
                 ``mvr_link`` and every SRAM merged
LEF              abstract with pins, obstructions on        one
                 Metal1 to TopMetal1, supply pins on
                 TopMetal2
Liberty          timing model of the ports                  slow 1.08 V 125 C, fast 1.32 V -40 C,
                                                            typical 1.20 V 25 C
netlist          Verilog of the final layout, with scan     one
                 cells and clock tree
SPEF             extracted parasitics                       slow with max RC, fast with min RC
SDC              constraints of the block's ports           ``func`` and ``shift``
================ ========================================== ============================================

The SRAM views in the fast corner are characterised at -55 C, and the
standard cells at -40 C. Each Liberty view holds one corner, so load one
corner per timing session.


Clocks
------

================ ============== =========================================================================
Pin              Frequency      Requirement
================ ============== =========================================================================
``core_clk``     87.5 MHz       from the chip clock generator, north edge centre
``rx_clk_N``     53.125 MHz     the recovered clock of link N's PHY, south edge under its partition
``pix_clk``      25.175 MHz     display clock, south edge east of link 1
``scan_clk``     25 MHz         shift clock, north edge beside ``core_clk``, used only in shift mode
================ ============== =========================================================================

The functional clocks are asynchronous to each other, and you may drive them
from independent sources. Only rising edges are used. Every clock is
muxed with ``scan_clk`` at its root inside the block, so you connect each pin
to its functional source and nothing else.

A link's reset is released only by edges of its own recovered clock. If a
PHY stops its clock while the link's reset is low, that link's crossing stays
in its flush until the clock returns. This is harmless to the other links
and to the display, and the link writes again from its next container
start.


Resets
------

Each reset is active low and asynchronous at its pin. You can drive it from
any clock or from none, because the block asserts it at once and releases it
through a synchroniser in its own domain.

================ ========== ================================================================
Pin              Domain     Effect
================ ========== ================================================================
``core_rst_n``   core       top logic and every partition's core side, all configuration,
                            every buffer (the display shows the background)
``rx_rst_n_N``   link N     link side of partition N
``pix_rst_n``    pixel      raster and the read side of the pixel FIFO
================ ========== ================================================================

Every low pulse on a reset pin must last at least 160 ns, which is four
periods of ``pix_clk``. A shorter pulse, a glitch included, can start a flush
that the far side of a crossing does not see, so filter each reset at its
source. The derivation is in the Resets section of the specification.

Sequencing
~~~~~~~~~~

At power-up, hold every reset low until ``core_clk`` and ``pix_clk`` run,
and for at least 160 ns after that. A link reset may be released before its
recovered clock runs, for example with no camera connected. You may release
the resets in any order and at any time, and any reset may later be pulsed
alone. No order is needed because each crossing completes its own flush
after the later of its two resets is released.

After release, each link writes from its next container start, each window
shows the background until its first good frame is complete, and the raster
holds ``pix_frame_valid`` and ``pix_line_valid`` low until the pixel FIFO's
flush has ended. It then starts with an output frame start, so the first
active line comes 45 lines later. Configuration returns to its reset values
only on ``core_rst_n``.


Port timing budgets
-------------------

The link words and the pixel outputs are timed from the clock pin, as the
PHY and the display controller see them, not from the clock's arrival at
the registers.

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 10 10 22

   * - Ports
     - Clock
     - Mode
     - Max
     - Min
     - Meaning
   * - ``rx_data_N[31:0]``, ``rx_ctrl_N[5:0]``
     - ``rx_clk_N``
     - func
     - 8.5 ns
     - 0.0 ns
     - input delay after the pin's rising edge
   * - ``pix_data[7:0]``, ``pix_line_valid``, ``pix_frame_valid``
     - ``pix_clk``
     - func
     - 16.0 ns
     - 0.0 ns
     - output delay before the pin's next rising edge
   * - ``scan_in[43:0]``, ``scan_en``, the resets and the link inputs
     - ``scan_clk``
     - shift
     - 16.0 ns
     - 0.0 ns
     - input delay, from the clock's mean arrival
   * - every output
     - ``scan_clk``
     - shift
     - 16.0 ns
     - 0.0 ns
     - output delay, from the clock's mean arrival

Every input is taken as driven by ``sg13g2_buf_4`` and every output as
loaded by 20 fF. In functional mode the resets are asynchronous and
``scan_mode`` is static. The link inputs are captured by a register after
the block's hold delay cells, so a PHY that changes its words right at the
clock edge still meets hold.


Scan
----

The block has full scan with 44 chains of at most 600 flops each. Each chain
stays in one clock domain and never ends on the first stage of a
synchroniser.

=================== ========================================================
Pin                 Use
=================== ========================================================
``scan_mode``       high for the whole test, low in functional use
``scan_en``         high to shift, which also opens every clock gate
``scan_clk``        shift clock at 25 MHz or less
``scan_in[43:0]``   chain inputs
``scan_out[43:0]``  chain outputs
=================== ========================================================

Chains 0 to 31 run through the partitions (link N's chain j is chain
8·N + j, with j from 0 to 6 on ``rx_clk`` and 7 on ``core_clk``), chains 32
to 42 hold the top's ``core_clk`` registers and chain 43 its ``pix_clk``
registers. In scan mode every reset pin drives its registers directly, so
the tester controls them. Tie ``scan_mode`` and ``scan_en`` low on the chip
when you do not connect them to the test controller.


Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and its ground
``VSS``. The SRAM array supply is joined to ``VDD`` inside the block. The
supply pins are the block's TopMetal2 straps and ring, and TopMetal2 is the
kit's top metal, so the chip grid joins them on TopMetal2 at the block's
edge. TopMetal2 carries only power over the block. The block's TopMetal2
lines are at most 4.5 um wide. Where a chip line wider than 5 um runs beside
one of them for more than 50 um, keep 5 um between the two (the kit's
TM2.bR).

Static IR drop is budgeted at 3% per rail inside the block, 1.0% in each
partition and 2.0% in the top, measured from the block's supply pins. The
drop of the chip grid up to those pins is outside that budget.


Not yet delivered
-----------------

The block is in design and none of the views above has been released.

* The RTL is not frozen. Both levels have a first synthesis, which sets the
  partition's outline, but none has been routed or signed off, so no GDS,
  LEF, Liberty, netlist or SPEF of a final layout exists.
* The floorplans, power grids and constraints of both levels are first
  versions.
* The scan chains are not stitched, so ``scan_out`` is driven low.
* The trunk latencies, skew, idle power ratio and IR drop have not been
  measured.
