Partition route-13 and route-14: SRAM pin edges across one band
===============================================================

Route-13 was the first partition run with the SRAMs at the two ends of the
core's west side, their pin edges facing each other across the logic band,
with routing obstructions over both SRAMs and with the repairs after global
routing back in the flow (runs/link-route-stuck.rst). Route-14 repeated it
from the tree stage with the edge diodes at global route (a diode beside each
input pin, 77 of them). Both ran with 6 threads.

Every route converged, including the incremental ones that had stuck before:

============================== ====================== ======================
Stage                          route-13               route-14
============================== ====================== ======================
global route, congested gcells 0, then 0 after repair 0, then 0 after repair
shift-mode hold repair         193 cells              196 cells
detailed route                 0 violations, 5 passes 0 violations
ECO (repair, reroute)          10 nets, 0 violations  12 nets, 0 violations
antenna rounds in the ECO      10, 3, 0 nets          14, 2, 0 nets
============================== ====================== ======================

Before the ECO of route-13 the slow-corner file scaled the nominal extraction
by 1.11 in resistance and capacitance, and the fast one came out 0.80 of
nominal in capacitance, since a second ``adjust_rc`` in one session compounds
the first. Sign-off's corner files differ from its nominal one only in their
capacitance unit (1.12 and 0.88), so the flow now writes its corner files that
way. On the route-13 database the flow's slow file is then identical to
sign-off's below the header. Route-14's ECO still used the earlier scaling,
which is pessimistic at both corners.

Sign-off on route-13 (signoff-link-4) passed routing, DRC, LVS, antenna,
timing and clocks, and left one SRAM read data pin at 69.13 fF against its
64 fF limit (``u_fifo_high.u_ram/B_DOUT[9]``). The ECO now buffers an SRAM
output that the timer reports over its limit. Sign-off on route-14 with the
stale pending rows removed (signoff-link-6, recorded) says SIGNOFF PASS::

    SIGNOFF PASS mvr_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================= ============================== =========================
Figure                  signoff-link-3 (route-11)      signoff-link-6 (route-14)
======================= ============================== =========================
setup, func slow        -3.926 ns                      +2.446 ns
hold, func fast         -0.032 ns                      +0.035 ns
hold, shift fast        -0.125 ns                      +0.044 ns
antenna                 7 nets                         0
clock-pin slew, typ     251 ps on 1 pin                64 ps worst
electrical              78 slew and 21 capacitance     0
wire length             1.16 m                         1.06 m
placed cells            17,539 (route-7 placement)     19,243
======================= ============================== =========================

The flow's last report of route-14 read core_clk setup +2.500 ns with its
earlier, more pessimistic scaling; on route-13 the flow read +2.266 ns and
sign-off +2.227 ns.

Not checked here: the partition's clock tree takes no clock slew target in
this run; its worst clock pin is at 64 ps at typical, so none was needed.
