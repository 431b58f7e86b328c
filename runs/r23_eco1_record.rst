======================================
R23 Record of the four sign-off levels
======================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran once on the build of R22 at commit d9d5af6, which adds
the bench patch of ECO 1 and the port B latency check of the released bench. It rebuilt what had
changed (the patched copy of the sources, its synthesis and the netlist edit, which came out equal
to R22's, so no layout was made again), signed off all four levels side by side on three cores each
and ran the project's own checks. The sign-off part took 96 minutes, most of it in the DRC with the
kit's extra rules, the mutants and the gate-level runs. It wrote the figures of all four levels to
``runs/signoff.csv``. Those of the two released levels came out equal to the record of R21, and the
two ECO levels got rows of their own.

::

   SIGNOFF PASS cassowary_agg-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cassowary_agg-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cassowary_agg-base-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cassowary_agg-strip-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The released routed DEFs have the SHA-256 sums ``f112c51b…`` (base) and ``7e9ee934…`` (strip), equal
in R22, in a clean clone of commit 76df3b7 built with ``make layouts`` in this session, and here. The
ECO DEFs of that clean clone equal those of this build. R20's DEFs were not kept on this machine, so
they were not compared byte for byte. The released levels' recorded figures equal R20's and R21's
to the last digit.

2 ECO figures
=============

Table 1 gives each ECO revision against its released revision, both from this run. The incremental
global route's figures come from the ECO script's log.

.. table:: Table 1. ECO 1 against release 1.0

   ===========================================  ========================  ========================
   Figure                                       Base to base ECO 1        Strip to strip ECO 1
   ===========================================  ========================  ========================
   Cells added, removed (frozen check)          1,386, 1,050              1,386, 1,055
   Cells resized, moved (frozen check)          0, 0                      0, 0
   Nets rerouted (frozen check)                 3,166                     3,162
   Incremental global route over capacity       1 track on 1 edge         2 tracks on 2 edges
   Setup func slow (ns)                         +0.968 to +0.917          +0.805 to +0.695
   Setup func typ (ns)                          +2.382 to +2.380          +2.354 to +2.352
   Setup func fast (ns)                         +3.130 to +3.129          +3.123 to +3.121
   Setup shift slow (ns)                        +2.070 to +0.917          +1.494 to +0.695
   Setup shift typ (ns)                         +4.622 to +3.988          +4.253 to +3.885
   Setup shift fast (ns)                        +6.076 to +5.718          +5.823 to +5.635
   Hold slow, func and shift (ns)               +0.322 to +0.325          +0.235 to +0.235
   Hold typ, func and shift (ns)                +0.166 to +0.168          +0.134 to +0.134
   Hold fast, func and shift (ns)               +0.084 to +0.086          +0.080 to +0.080
   Router violations, DRC markers (862 rules)   0, 0 to 0, 0              0, 0 to 0, 0
   Antenna violations, LVS                      0, clean to 0, clean      0, clean to 0, clean
   Static IR drop                               3.31 to 3.31 mV (0.28%)   3.04 to 3.46 mV (0.29%)
   Power on the workload (mW)                   49.1 to 49.2              48.8 to 48.9
   Standard-cell area (um2)                     891,856 to 895,138        889,455 to 892,710
   Wire length (mm)                             3,447 to 3,530            3,538 to 3,623
   Port skew (ns)                               0.075 to 0.078            0.112 to 0.115
   ===========================================  ========================  ========================

Every ECO target holds: cells added 1,386 of at most 1,560, removed 1,050 and 1,055 of at most
1,160, none resized or moved, and 3,166 and 3,162 nets rerouted of at most 6,000. The frozen check
kept ports, pin shapes, pin order, outline and clock tree in both revisions.

Setup in shift mode drops by 1.15 ns (base) and 0.80 ns (strip) at the slow corner, because the
slowest ECO paths are the ring crossings from ``u_ring_node.addr`` into the saturating counters. The
crossing's bound of one core period (8.695 ns) times them in both modes, and in the release the
worst shift path was a 40 ns scan path. The functional setup slack drops by 51 ps (base) and 110 ps
(strip) at the slow corner for the same paths, and hold is unchanged within 3 ps.

.. figure:: images/r23_base_eco1_region.png

   The base ECO's new cells (green) in the north of the spine beside the register file, and a few
   near the ingress and scheduler event registers further south.

.. figure:: images/r23_strip_eco1_region.png

   The same for the strip ECO.

3 Function
==========

Both ECO levels ran the ECO bench (twelve runs, with ``+test=saturation``) on the patched RTL and on
the synthesized and routed netlists from three random starts and all ones. Coverage was 99.562 % of
lines and 99.101 % of branches, and 29 of 30 and 18 of 20 mutants were caught. The released levels
caught 29 of 30 and 18 of 20 with the new port B latency check, which now catches mutant 104; 4, 97
and 106 survive on all four levels (specification, section 10.4). The equiv and rtl checks proved
each ECO netlist against the changed RTL.

4 Own checks
============

The project's own checks ran after the sign-off command on the same build, on all four revisions,
and passed 19 of 19:

::

   pass   pins, pins-eco1                 0 differences each
   pass   views-base, -strip, -base-eco1, -strip-eco1     91 passed, 0 failed each
   pass   scan-shift on all four          8 chains each
   pass   xcheck, xcheck-eco1             no control output unknown after reset
   pass   floorplan-base, -strip, -base-eco1, -strip-eco1
   pass   equivalence-base-eco1, -strip-eco1      EQUIVALENT (exit 0)
   19 passed, 0 failed

The floorplan check's eco stage found 1,386 added cells of 12,195 um2 (base) and 12,204 um2 (strip),
which give starting utilizations of 48.97 % and 56.23 % on the released floorplans of 48.25 % and
55.40 %. These are reported, not held to the floorplan targets, because the ECO keeps the released
floorplan.

5 Not run
=========

The release run of the four levels (release 1.1) was not part of this run; R24 is that run. The kit's density rules were not
run, as in release 1.0.
