=================================
Cassowary-AGG Integration Notes
=================================

1 Block
=======

Cassowary-AGG is delivered as a hard block of the deserializer in IHP SG13G2. It is implemented flat,
with its ten SRAM macros inside, and is timed by its own Liberty views at the slow, typical and fast
corners of the kit. The port budgets of ``doc/interface.rst`` are met at the block's pins, counted from
the mean clock arrival at the registers behind them. The block has two revisions of one netlist: the
base outline and the strip revision, which is shorter by a full-width strip at its north edge. South,
west and east pins keep their coordinates between the revisions, and north pins keep their order.

Table 1 gives the outline and the figures measured at sign-off of each revision (run R19).

.. table:: Table 1. Revisions

   ==============================  =========================  =========================
   Figure                          Base                       Strip
   ==============================  =========================  =========================
   Die (um)                        2,233.44 x 1,413.72        2,233.44 x 1,315.44
   Die area (um2)                  3,157,459                  2,937,956
   Core (um)                       2,213.28 x 1,391.04        2,213.28 x 1,292.76
   Setup slack, func slow (ns)     +0.968                     +0.805
   Hold slack, func fast (ns)      +0.084                     +0.080
   Static IR drop                  3.31 mV (0.28%)            3.04 mV (0.25%)
   Power on the workload           49.1 mW                    48.8 mW
   ==============================  =========================  =========================

The die's south-west corner is at the origin in both revisions, and the core sits 10.08 um in from
the west and east edges and 11.34 um from the south and north edges.

2 Pins
======

Every wide interface leaves through the south edge, in the PHY row's order from the west: link 0,
link 1, port A, port B, link 2 and link 3, each group above its own unit. The clocks, resets, scan and
test pins stand on the west edge at fixed coordinates inside the bottom band. The ring pins and
``ring_irq`` stand at the centre of the north edge. The east edge has no pins. Signal pins are on
Metal5 or below, and the block uses no layer above TopMetal1.

3 Clocks and resets
===================

``clk_core`` must come from the link PHY macro at 115 MHz (8.695 ns) and ``clk_ring`` from the
register ring at 25 MHz. The two clocks are asynchronous, and the block makes its own crossings. Both
resets are asynchronous, active low, and are released inside the block through two-flop
synchronizers of their own domains.

The link decoders share ``rst_core_n`` with the block. A decoder must clear its credit count on
``rst_core_n`` and must be out of reset within 16 ``clk_core`` cycles after the block's reset is
released, because the block returns each link's whole quota as pulses starting then. A decoder that
comes out of reset later loses credits for good.

4 Power
=======

The block's supply pins are its TopMetal1 straps, VDD and VSS in pairs about 80 um apart across the
whole core. The chip must feed them with TopMetal2 straps of each net that run east to west across the
block at most 700 um apart, with a via stack at every crossing with a TopMetal1 strap of the same net.
The static IR drop of the block is held to 3% of the supply on each rail with feeds at those crossings
(VDD straps at 350 um and 1050 um above the die's south edge, VSS 20 um above each, in the sign-off
configuration). The drop of the chip's own grid above the crossings adds to this and must be budgeted
by the chip.

5 Test
======

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at 40 ns. The block has
eight scan chains from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 hold the ``clk_core``
registers (1,097 or 1,098 each) and chain 7 the 134 ``clk_ring`` registers. ``test_mode`` bypasses the
reset synchronizers, and ``scan_en`` opens every clock gate. In mode ``func`` both must be held at 0.

Each scan port has a shift-mode budget of 16 ns of the 40 ns period outside the block, the same as
the ring ports at that rate. The chip's path from its scan source to ``scan_in[k]`` and from
``scan_out[k]`` to its scan sink must each fit in 16 ns, measured from the mean clock arrival at the
block's registers, and must add no hold requirement beyond 0 ns at the block's pins. The block's
shift constraints time its side against these budgets.

6 Register ring
===============

The block is ring node 1 (``NODE_ID``). Frames for other nodes pass through it unchanged. Both ring
directions have ready signals, so the upstream node must hold a frame while ``ring_in_ready`` is low,
and the block holds ``ring_out_valid`` and its data while ``ring_out_ready`` is low.

7 Hand-off views
================

Each revision is handed off as the views below, made from its routed and filled layout by
``make views REVISION=base`` or ``REVISION=strip`` in ``build/REVISION/views/``.

========================================  ==========================================================
File                                      Content
========================================  ==========================================================
``cassowary_agg.gds``                     layout with the SRAM and cell views merged
``cassowary_agg.lef``                     abstract, with the whole outline obstructed on every
                                          layer the block uses (Metal1 to TopMetal1)
``cassowary_agg_CORNER.lib``              timing model of mode ``func`` at one corner
``cassowary_agg_CORNER.spef``             parasitics at one corner
``cassowary_agg.v``                       routed netlist without supply pins
``cassowary_agg_pg.v``                    routed netlist with ``VDD`` and ``VSS`` on every cell
``cassowary_agg_func.sdc``,               constraints of each mode, with the port budgets resolved
``cassowary_agg_shift.sdc``               against the routed clock tree
``cassowary_agg_pins.txt``                every pin shape with its direction, edge, layer and
                                          rectangle in um
========================================  ==========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The kit's
extraction rules hold one RC corner, so the slow and fast SPEF carry the flow's extraction with
the capacitance scaled by 1.12 and 0.88, as sign-off times those corners. Each model is written in
a session of its own from the functional constraints without ``set_driving_cell``, and its arcs
count from the clock edge at the block's clock pin, with the tree's latency inside. The netlists
hold the antenna diodes, because the SPEF joins them to their nets, and leave out the fill cells.

The models cannot carry the block's bound on its reset pins, a ``set_max_delay`` of one core
period that ignores the clock latency. Their recovery arcs on ``rst_core_n`` and ``rst_ring_n``
count from the clock pin instead, so the chip must bound both reset paths in its own constraints.

``make check-views REVISION=...`` reads the views back. The layout tool and KLayout compare the
LEF and GDS with the routed database, and the timer compares each model's port timing with the
routed netlist on the same corner's SPEF.
