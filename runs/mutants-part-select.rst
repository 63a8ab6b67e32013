Mutant baseline and variable part-selects
=========================================

The first ``signoff run signoff/mvr_top.toml --only mutants`` stopped before
any mutant::

  with no mutant on, run test=workload of mvr_top_tb does not pass on the
  RTL as Yosys reads it: BENCH FAIL ... pixel 5a, expected 10

All twelve runs failed in that form and passed on the RTL itself. Printing
internal signals of both forms showed the first difference in the first
configuration packet: only its first word arrived, the window words read as
zero, so no window was ever enabled and the raster showed the background.

The cause was a write at a computed part-select offset, such as
``staged_words[32*packet_index +: 32] <= packet_data``. Yosys writes it as a
shift whose data select has a negative base, and Verilator 5.046 returns the
unshifted value for that. A ten-line test showed the same result outside the
design. Five such writes stood in ``rtl/link`` (configuration staging, slot
placement in pack, the frame queue's position and status writes, and lane
routing in crop).

Each write now runs through a loop over constant slots with a compare, which
is the same hardware (commit db71a19). The Yosys-read design then passed
every run, with logs equal to the RTL's, and the mutant runs could start.

================ ======================= =====================
Run              mvr_link caught         mvr_top caught
================ ======================= =====================
mutants-1        not run                 baseline failed
mutants-2        24 of 30                not run
================ ======================= =====================

Every later RTL file keeps to the rule: no variable part-select on the left
of an assignment.
