Minimum-area faults after routing
=================================

The whole sign-off run of the first routed partition (signoff-link-1) found
9,766 minimum-area faults on Metal2 to Metal4, and the kit's DRC deck found
the same shapes (18,201 M2.d, 3,716 M3.d and 1,109 M4.d). The trial top had
9,876 of them. The detailed router itself had reported none: its last pass
listed only shorts, spacing and cut faults::

    [INFO DRT-0199]   Number of violations = 1001.

Each fault is a bare via landing (0.21 x 0.29 um, 0.061 um² against the rule's
0.144 um²) in a stack from a Metal1 pin to Metal3, for example::

    violation type: Min Area
        srcs: net:_00001_
        bbox = (369.0150, 384.5750) - (369.2250, 384.8650) on Layer Metal2

Cause
-----

The router does patch such landings. The stock design of the flow scripts
(gcd on the same kit), routed by the same router, had 407 patch rectangles in
its DEF and no minimum-area fault, with the kit's tracks and with the tracks
that this project lays (0.48 um by 0.42 um on Metal1 to Metal5). The
partition's final DEF had no patch at all. Counting the patches after each
step of the route stage on that small design gave::

    PATCHES route 407
    PATCHES ant 407
    PATCHES fill 407
    PATCHES ext 0

``extract_parasitics`` rewrites each net's wires and leaves the patches out,
and the route stage saved the database after extraction.

Fix
---

The route stage now saves its database before it extracts, and the new ECO
stage writes the final database, netlist, DEF and constraints before its own
extraction. The extracted SPEF is written to a file and read back where a
later stage needs it. Nothing in the flow saves a database after
``extract_parasitics``.

The test on the small design was run in a scratch folder from the flow
scripts' own results and is not part of the project.
