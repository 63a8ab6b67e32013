Top runs top-3 and top-3b, and the clean-checkout run release-1
================================================================

Top-3 repeated top-2 from synthesis with the changes that top-2 asked for:
delay cells on the shift-mode hold endpoints that repair leaves, a top ECO
hold margin of 0.08 ns, a clean-up reroute of nets with router markers and
antenna repair within 20% of the limit. It crashed in its route stage::

    FLOW hold padding added 103 delay cells
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     6# dpl::Opendp::updateDbInstLocations()

The route stage had started the incremental global route after the repairs
(a change made for the congestion stop GRT-0232 at global route), and
legalising the new delay cells then crashed the global router. The
clean-checkout run release-1 (commit 135f9ed), which was running beside it,
stopped at the same place in its top. The route stage now starts the
incremental route ahead of its repairs, as it did in route-13 and route-14,
and top-3b reran top-3 from its route stage (commit 73cc7b8, 10 threads).

Top-3b
------

================================ =====================================
Stage                            Result
================================ =====================================
shift-mode hold repair           -1.021 ns to -0.016 ns (estimate), 103 delay cells
detailed route                   35 violations after 20 passes
flow, routed, slow-corner file   core_clk setup -0.318 ns, hold -0.066 ns; shift hold -0.066 ns
ECO                              376 nets rerouted, 16 violations
antenna rounds in the ECO        73, 5, 0 nets
clean-up rounds                  1 net each, 16 violations rose to 40
flow, final, slow-corner file    core_clk setup +0.158 ns, hold -0.047 ns
================================ =====================================

The clean-up reroute made the markers worse: the net it took up,
``cfg_data[40]``, runs into the obstruction of ``u_link1`` at its north-edge
pin, and every reroute found the same way in.

Sign-off on top-3b (signoff-top-3)
----------------------------------

Its DRC decks were still running when this record was written, so the run
has no verdict line yet and recorded no figures; the checks below had ended.

================ ============================== ==================================
Check            signoff-top-2 (top-1)           signoff-top-3 (top-3b)
================ ============================== ==================================
setup            -0.586 ns at func slow          met in every mode and corner
hold             -0.101 ns func, -0.257 shift    -0.047 ns func fast, -0.050 shift fast
antenna          77 nets, worst 580              1 net, ratio 248
clocks           337 ps on 26 pins, port 0.845   pass
macros           LEF of route-5                  pass
electrical       86 slew, 33 capacitance pins    1 slew, 9 capacitance pins
open trunk nets  23                              35
================ ============================== ==================================

The open trunk nets are a new finding, not the ECO's: no trunk net was
rerouted after the first detailed route. Each is open at a pin (the
``core_clk`` port to the root mux, ``clk_trunk_P1_4_net`` to
``u_link1/core_clk`` and so on), and the same nets carry 44 Metal5
minimum-area and 3 TopMetal1 minimum-width faults. The global route log
names the cause::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_P3_1_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_P1_4_net

The global router dropped the double-width, double-space rule of 53 trunk
nets to ease congestion, so their guides were drawn for single-width wires,
while the nets kept the rule and the detailed router drew them wide in
those guides and could not reach their pins. The next top run must give the
trunk nets guides that fit their rule (keep the global router from relaxing
it, or take the rule off the nets that it relaxes, so that both routers
agree), and that run must show 0 open nets.

The project's checks on top-3b (checks-3) all stop on the 35 partly
annotated nets. Read with them, the clock check gives every tap within
0.3 ns of its plan (worst -0.184 ns at P1), every region within 0.6 ns but
S3 (1.034 ns), and a block skew of 1.034 ns against 0.8 ns; these figures
rest on nets whose parasitics are incomplete. The chain trace and the
zero-delay shift simulation pass.

Release-1
---------

Release-1 ran ``make signoff`` from a clean clone of commit 135f9ed. Its
partition built and signed off with one failure, an antenna net at a ratio of
209.47 against 200 (``net2816`` at ``fanout2447/A``), which the flow's own
check had passed. Its top crashed in the route stage as described above, so
the run ended there. The partition was then rebuilt from its route stage with
the scripts of 73cc7b8 in the same clone (signoff-link-7): the ECO's antenna
repair within 20% of the limit did not change that net, which the flow's own
check now flags too, and the run again fails on it alone.

Route-14b
---------

``make link-route-image`` at 13:03 found the partition's route stage older
than its scripts and rebuilt route and ECO from route-14's global route
(route-14b) before it drew the picture, with the ECO of adca5b5 and the
capacitance-only corner files. The views were not rebuilt, so they stayed
those of route-14, which the top runs read, while the final database, GDS,
netlist and SPEF became route-14b's. Sign-off on route-14b (signoff-link-8)
says OPEN: 29 checks pass and the same antenna net as release-1 is open
(``net2816``, ratio 209.47). Route-14's own final files, which signoff-link-6
passed, are gone; its views remain.
