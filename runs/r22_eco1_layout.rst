===============================
R22 ECO 1 on the routed layouts
===============================

1 Run
=====

Run R22 rebuilt both released revisions from commit 454bda9 on a new machine, derived the netlist edit
of ECO 1 and applied it to both routed databases (``make eco-edit``, then ``make gds
REVISION=base-eco1`` and ``REVISION=strip-eco1``, commits e84cc05 and a946654). It then ran the
sign-off command on both ECO levels with every check that needs no testbench (``--only`` without
bench, coverage, mutants, gatesim, power, ir and drc), because the bench patch of the ECO did not
exist yet, and the project's own checks on both ECO revisions.

The netlist edit took four equivalence rounds. The first three were NOT-EQUIVALENT and named 160,
158 and 3 further register inputs, and the fourth proved the released synthesized netlist with the
edit equal to the changed one. The edit holds 1,335 new cells, reconnects 321 register inputs and
leaves 1,052 released gates without loads.

2 First layout: unrepaired new logic
====================================

The first ECO layout of the base applied the edit, legalized the new cells and routed them, with no
timing repair. Its final report read a setup slack of -11.67 ns. The worst path ran from
``u_ring_node.addr[1]`` through the clear decode into the new increment chain of
``u_register_file.packets_b[9]``, under the 8.695 ns bound of the ring crossing:

::

   eco1_cell_1113/Y (sg13g2_nor2b_1)   slew 1.61   delay 1.63   arrival  5.95
   eco1_cell_1112/Y (sg13g2_nand2_1)   slew 1.17   delay 1.51   arrival  7.48
   eco1_cell_1091/Y (sg13g2_nor2b_1)   slew 1.53   delay 1.39   arrival 17.87
                                                                         -11.67  slack (VIOLATED)

Synthesis gives the new gates at unit size for wires that it estimates, while in the layout they
drive loads spread along the spine. The ECO script now runs the repair on the new logic alone after
legalization, with every released cell and every untouched net held (``setDoNotTouch``), and
legalizes the repair buffers with the released cells locked. The repair found 189 endpoints with
setup misses on the base (179 on the strip), resized 382 (371) new cells, added 40 (43) buffers,
removed 26 (33) and found no hold miss. The final report then read no setup miss.

3 Partial sign-off
==================

The partial sign-off passed every check that it ran on both levels (lock, design, size, structure,
frozen, equiv, rtl, crossings, placement, routing, antenna, parasitics, electrical, slack, corners,
clocks, sdc, constrained, exceptions, macros, grid and lvs) except goals. On both levels the goals
check failed on the three bench figures, which a run without the bench does not measure. On the
strip it also failed one ECO target:

::

   fail cells_moved: 1 (at most 0)

One released cell, ``_59918_`` (NAND4), stood 0.48 um east of its released place. The script had
restored the released cells' placement status after the first legalization, and the repair's own
legalization then moved the cell beside a resized new cell. The released cells now stay locked until
the repair buffers are legalized (commit a946654). Both ECO layouts were made again and move no
released cell, which a comparison of every component of the released and the ECO DEF confirmed.

Table 1 gives the figures of the partial sign-off run on the first layouts with repair, and of the
ECO script's report on the layouts made again.

.. table:: Table 1. ECO figures of R22

   ===========================================  ===================  ===================
   Figure                                       Base                 Strip
   ===========================================  ===================  ===================
   Cells added, removed, resized (sign-off)     1,387, 1,050, 0      1,385, 1,055, 0
   Cells moved (sign-off, first layouts)        0                    1
   Cells moved (DEF comparison, made again)     0                    0
   Nets rerouted (sign-off)                     3,147                3,160
   Incremental global route, over capacity      1 track, 1 edge      2 tracks, 2 edges
   Detailed route violations, antenna misses    0, 0                 0, 0
   Setup func slow / typ / fast (ns)            +0.909 / +2.380 /    +0.577 / +2.352 /
                                                +3.129               +3.121
   Setup shift slow / typ / fast (ns)           +0.909 / +3.983 /    +0.577 / +3.854 /
                                                +5.719               +5.646
   Hold slow / typ / fast (ns)                  +0.325 / +0.168 /    +0.235 / +0.134 /
                                                +0.086               +0.080
   ===========================================  ===================  ===================

The slowest paths of both ECO levels, in both modes, are the ring crossings from
``u_ring_node.addr`` into the saturating counters, which the crossing's 8.695 ns bound times in shift
mode too. Every gcell edge over the adjusted capacity in the incremental global route had free raw
tracks, and the detailed router ended with no violation. The antenna checker found 4 (base) and 3
(strip) nets over the ratio after the first detailed route, which the router's jumpers mended.

4 Own checks
============

On both ECO revisions the views' read-back passed 91 of 91 items, the scan shift simulation passed
all eight chains, the floorplan check's eco stage passed, and the three-edge pin comparison of
``strip-eco1`` against ``base-eco1`` found no difference. The four-state reset check passed on the
patched RTL, and the routed base ECO netlist was proven equal to the patched RTL (28 s).

Both new checks were seen failing on a bad input. The floorplan check's eco stage, given the base ECO
DEF with the net of ``scan_in[3]`` cut off from its input buffer, failed three items:

::

   FAIL  chain 3 runs from scan_in[3] to  through 0 flops on
   FAIL  chains 0 to 6 balanced on clk_core: 1098 1098 1098 0 1098 1097 1097
   FAIL  every scan flop on a chain: 6720 of 7818

The equivalence step, given the edited synthesized netlist with bit 15 of ``LINK_0_PACKETS`` left
wrapping (the edit made without that one register input), ended without a proof and failed, while
the same netlist with the whole edit passed:

::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The first try of the eco stage also failed on the correct ECO layout, because it followed the scan
paths through buffers alone and stopped at the hold delay cells and inverter pairs that the release's
repair put on the scan paths and on the scan enable. It now follows repeaters in their polarity, and
the placed stage still requires buffers alone on the scan enable.

Not run in R22: the testbench, gate-level simulation, coverage, mutants, power, IR drop and DRC of the
ECO levels, which the record run R23 covers.
