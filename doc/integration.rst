=================================
Cassowary-AGG Integration Notes
=================================

1 Block
=======

Cassowary-AGG is delivered as a hard block of the deserializer in IHP SG13G2. It is implemented flat,
with its ten SRAM macros inside, and is timed by its own Liberty views at the slow, typical and fast
corners of the kit. The port budgets of the interface specification (section 2) are met at the
block's pins, counted from the mean clock arrival at the registers behind them. The block has two
revisions of one netlist: the base outline and the strip revision, which is shorter by a full-width
strip at its north edge. South, west and east pins keep their coordinates between the revisions,
and north pins keep their order. The 135 MHz speed grade (``135-strip``) is a layout of its own in
the strip outline, with the pins, pin order and outline of ``strip-eco1``, so it replaces that
revision without a change to the chip's floorplan or routing. So do the low-power revision
(``lp-strip``) and the revision with spare cells (``lp-spare``), whose pin tables equal
``strip-eco1``'s (run R48).

Table 1 gives the outline and clock of each revision. The figures measured at sign-off (setup and
hold slack, static IR drop and power of every revision) stand in the table of targets and results of
the project's README, from run R48, and are not repeated here.

.. table:: Table 1. Revisions

   ==============================  =========================  =========================  =========================
   Figure                          Base                       Strip                      135 MHz grade
   ==============================  =========================  =========================  =========================
   Die (um)                        2,233.44 x 1,413.72        2,233.44 x 1,315.44        2,233.44 x 1,315.44
   Die area (um2)                  3,157,459                  2,937,956                  2,937,956
   Core (um)                       2,213.28 x 1,391.04        2,213.28 x 1,292.76        2,213.28 x 1,292.76
   ``clk_core``                    115 MHz                    115 MHz                    135 MHz
   ==============================  =========================  =========================  =========================

The ECO 1 revisions have the outline of the base or the strip, and the low-power revision and the
revision with spare cells that of the strip, all at 115 MHz. The die's south-west corner is at the
origin in every revision, and the core sits 10.08 um in from the west and east edges and 11.34 um
from the south and north edges.

2 Pins and ports
================

2.1 Pin placement
-----------------

Every wide interface leaves through the south edge, in the PHY row's order from the west: link 0,
link 1, port A, port B, link 2 and link 3, each group above its own unit. The clocks, resets, scan and
test pins stand on the west edge at fixed coordinates inside the bottom band. The ring pins and
``ring_irq`` stand at the centre of the north edge. The east edge has no pins. Table 2 gives the
count on each edge, which is the same in every revision.

.. table:: Table 2. Pins on each edge

   =====  ====  =========  ===================================================================
   Edge   Pins  Layer      Between the revisions
   =====  ====  =========  ===================================================================
   South  296   Metal4     same rectangle
   West   22    Metal3     same rectangle
   North  37    Metal4     same order and x, on an edge 98.28 um lower in the strip and the
                           grade
   East   0
   =====  ====  =========  ===================================================================

Each pin's name, direction, edge, layer and rectangle are listed in the pin file of the hand-off views
(section 7), one file for each revision.

2.2 Port budgets
----------------

A port budget is the share of the clock period that belongs to the chip's side of a port, counted
from the mean clock arrival at the block's registers (Table 5 in section 3). The chip's path from
its launching register to an input pin, or from an output pin to its capturing register, must fit
within the budget at the slow corner, including the chip's clock skew against the block's arrival.
The block takes the rest of the period on its side, less 0.26 ns of setup uncertainty. Inputs may
change from 0 ns after that arrival, and outputs hold their values until 0 ns after it, so the
chip's paths need no hold margin of their own at the block's pins. Table 3 gives the budgets of
mode ``func``, with the block's side at 115 MHz and in the 135 MHz grade, whose chip's side is the
same. The sign-off command checks the block's side of every port at each corner, and every port
register of ``clk_core`` within 0.5 ns of its mean arrival.

.. table:: Table 3. Port budgets in mode ``func``

   ========================================================================  ============  =========  ==========  ==========
   Ports                                                                     Clock         Chip (ns)  Block (ns)  Block at
                                                                                                                  135 MHz
   ========================================================================  ============  =========  ==========  ==========
   ``linkN_valid``, ``linkN_data``, ``linkN_last``                           ``clk_core``  3.9        4.535       3.247
   ``linkN_ready``, ``linkN_credit``                                         ``clk_core``  3.5        4.935       3.647
   ``port_X_ready``                                                          ``clk_core``  3.9        4.535       3.247
   ``port_X_valid``, ``port_X_data``, ``port_X_strobe``,                     ``clk_core``  4.3        4.135       2.847
   ``port_X_start``, ``port_X_end``
   ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``                   ``clk_ring``  16         23.74       23.74
   ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``, ``ring_irq``    ``clk_ring``  16         23.74       23.74
   ========================================================================  ============  =========  ==========  ==========

The budgets assume an sg13g2_buf_4 driving every input and 20 fF on every output. In mode ``shift``
the scan ports have budgets of their own (section 5).

2.3 Port timing at the pins
---------------------------

Table 4 gives the same ports as the chip's timer sees them, counted from the clock edge at the block's
clock pin with the tree's latency inside. An input must arrive no later than its latest arrival and
must not change before its earliest change, and an output changes between its earliest and latest
change. The figures come from the routed netlist with its SPEF at the slow and fast corners, as the
read-back of the views measured them (run R48), and the timing models
carry them.

.. table:: Table 4. Port timing at the pins in mode ``func`` (ns from the clock edge at the clock pin)

   +--------------------------------------------------+-------------------+------------+------------+------------+------------+------------+------------+
   | Ports                                            | Figure            | Base slow  | Base fast  | Strip slow | Strip fast | Grade slow | Grade fast |
   +==================================================+===================+============+============+============+============+============+============+
   | ``linkN_valid``, ``linkN_data``, ``linkN_last``  | latest arrival    | 6.635      | 7.722      | 6.791      | 7.872      | 6.425      | 6.882      |
   |                                                  +-------------------+------------+------------+------------+------------+------------+------------+
   |                                                  | earliest change   | 1.236      | 0.542      | 1.365      | 0.607      | 1.284      | 0.580      |
   +--------------------------------------------------+-------------------+------------+------------+------------+------------+------------+------------+
   | ``linkN_ready``, ``linkN_credit``                | latest change     | 3.820      | 1.436      | 3.735      | 1.467      | 3.504      | 1.354      |
   |                                                  +-------------------+------------+------------+------------+------------+------------+------------+
   |                                                  | earliest change   | 2.236      | 0.919      | 2.260      | 0.950      | 2.196      | 0.915      |
   +--------------------------------------------------+-------------------+------------+------------+------------+------------+------------+------------+
   | ``port_X_ready``                                 | latest arrival    | 7.388      | 8.101      | 7.132      | 7.968      | 6.452      | 6.939      |
   |                                                  +-------------------+------------+------------+------------+------------+------------+------------+
   |                                                  | earliest change   | 1.288      | 0.558      | 1.332      | 0.604      | 1.335      | 0.583      |
   +--------------------------------------------------+-------------------+------------+------------+------------+------------+------------+------------+
   | ``port_X`` outputs                               | latest change     | 2.721      | 1.090      | 3.086      | 1.220      | 3.028      | 1.249      |
   |                                                  +-------------------+------------+------------+------------+------------+------------+------------+
   |                                                  | earliest change   | 2.111      | 0.866      | 2.226      | 0.927      | 2.144      | 0.897      |
   +--------------------------------------------------+-------------------+------------+------------+------------+------------+------------+------------+
   | ``ring_in_valid``, ``ring_in_data``,             | latest arrival    | 37.587     | 38.965     | 37.482     | 38.954     | 37.546     | 38.951     |
   | ``ring_out_ready``                               |                   |            |            |            |            |            |            |
   |                                                  +-------------------+------------+------------+------------+------------+------------+------------+
   |                                                  | earliest change   | 0.637      | 0.324      | 0.420      | 0.237      | 0.491      | 0.265      |
   +--------------------------------------------------+-------------------+------------+------------+------------+------------+------------+------------+
   | ``ring_in_ready``, ``ring_out_valid``,           | latest change     | 1.850      | 0.782      | 1.897      | 0.772      | 2.357      | 0.918      |
   | ``ring_out_data``, ``ring_irq``                  |                   |            |            |            |            |            |            |
   |                                                  +-------------------+------------+------------+------------+------------+------------+------------+
   |                                                  | earliest change   | 1.575      | 0.674      | 1.472      | 0.620      | 1.444      | 0.615      |
   +--------------------------------------------------+-------------------+------------+------------+------------+------------+------------+------------+

3 Clocks and resets
===================

``clk_core`` must come from the link PHY macro at 115 MHz (8.695 ns) and ``clk_ring`` from the
register ring at 25 MHz. The two clocks are asynchronous, and the block makes its own crossings. Both
resets are asynchronous, active low, and are released inside the block through two-flop
synchronizers of their own domains.

The 135 MHz speed grade (revision ``135-strip``, Cassowary-AGG Specification, section 12) takes the
place of ``strip-eco1`` pin for pin, with ``clk_core`` at 135 MHz (7.407 ns). Its pacing increment for
a lane rate r is 65536 x r / (16 bits x 135 MHz). The reset value 0xD0B2 paces 1.5 Gb/s lanes at
115 MHz and 1.76 Gb/s lanes at 135 MHz. A chip that keeps 1.5 Gb/s lanes with the grade must write
45,511 (0xB1C7) to ``PORT_A_PACE`` and ``PORT_B_PACE``, and the ports then carry the data rate of
the 115 MHz revisions.

Each clock pin drives the block's own tree. Table 5 gives the mean clock arrival at the registers
behind the ports, from the clock pin, as measured at sign-off in mode ``func`` (run R48). The chip
must balance its tree to each clock pin against this insertion delay, because the port budgets of
section 2.2 count from that arrival. The base's ``clk_core`` arrives 0.06 ns earlier than in releases
1.0 to 1.4 (1.849 ns at the slow corner), and the strip's within 0.06 ns of its released figure.

.. table:: Table 5. Clock insertion delay (ns)

   ============  ================  ==========  ==========  ==============  ==========  ==========
   Clock         Corner            Base        Strip       135 MHz grade   Low power   Spares
   ============  ================  ==========  ==========  ==============  ==========  ==========
   ``clk_core``  slow_1p08V_125C   1.789       1.890       1.806           2.015       1.869
   ``clk_core``  typ_1p20V_25C     1.150       1.227       1.164           1.319       1.227
   ``clk_core``  fast_1p32V_m40C   0.787       0.849       0.798           0.919       0.858
   ``clk_ring``  slow_1p08V_125C   1.232       1.058       1.084           1.133       1.189
   ``clk_ring``  typ_1p20V_25C     0.808       0.688       0.708           0.758       0.783
   ``clk_ring``  fast_1p32V_m40C   0.569       0.482       0.497           0.544       0.554
   ============  ================  ==========  ==========  ==============  ==========  ==========

The ECO revisions keep the tree of the layout that they edit, and ``strip-eco1`` arrives within
0.003 ns of the strip. The low-power revision (``lp-strip``, Cassowary-AGG Specification, section 13)
and the revision with spare cells keep the mean ``clk_core`` arrival within 0.1 ns of release 1.4's
``strip-eco1`` figures at each corner (1.948, 1.233 and 0.825 ns), so a chip that balanced its tree
for release 1.4's ``strip-eco1`` takes them unchanged. Against the delivered ``strip-eco1`` (Table 5's
strip column, within 0.003 ns), ``lp-strip``'s ``clk_core`` arrives 0.122 ns later at the slow corner,
0.090 ns at the typical and 0.068 ns at the fast corner, and ``lp-spare``'s within 0.024 ns at each
corner: a chip balanced for the delivered ``strip-eco1`` that takes ``lp-strip`` must allow for
0.122 ns more insertion delay at the slow corner. Their ``clk_ring`` arrives 0.074 and 0.130 ns later
than ``strip-eco1``'s at the slow corner, which the ring ports' budgets of 16 ns absorb.

The skew among the port registers of ``clk_core`` at the slow corner is at most 0.073 ns in the base,
0.097 ns in the strip, 0.068 ns in the grade, 0.178 ns in the low-power revision and 0.168 ns in the
revision with spare cells (R48).

The link decoders share ``rst_core_n`` with the block. A decoder must clear its credit count on
``rst_core_n`` and must be out of reset within 16 ``clk_core`` cycles after the block's reset is
released, because the block returns each link's whole quota as pulses starting then. A decoder that
comes out of reset later loses credits for good.

The chip must deliver each reset's release to the block's pin within one ``clk_core`` period of the
source edge, without counting clock latency, which is the bound that the block's constraints place
on both reset pins. The timing models do not carry this bound (section 7).

4 Power and layers
==================

The block's supply pins are its TopMetal1 straps, VDD and VSS in pairs about 80 um apart across the
whole core. The chip must feed them with TopMetal2 straps of each net that run east to west across the
block at most 700 um apart, with a via stack at every crossing with a TopMetal1 strap of the same net.
The sign-off configuration feeds the block at those crossings, with VDD straps at 350 um and 1050 um
above the die's south edge and VSS straps 20 um above each, in both revisions.

The chip's IR-drop limit is shared between the levels, because the drop of the chip's grid down to
the crossings and the block's own drop from them add. The block takes 3% of the supply on each rail
as its share, measured from the crossings, and the chip must keep the drop of its own grid down to
the crossings within the rest of its limit. The block's static IR drop on the worst rail, its power
and its clock tree's power on the testbench's workload, at the typical corner (1.2 V), stand for every
revision in the README's table of targets and results (run R48). The block's drop is largest at the
west and east ends of the bottom band's top 100 um, under the descriptor queues, whose rails are fed
from the spine (Cassowary-AGG Specification, section 8.6). Table 6 gives the part of the power that
the ten SRAM macros draw.

.. table:: Table 6. SRAM macro power on the workload at the typical corner (run R48)

   ============  ============  ============  ==============  ============  ============
   Figure        Base          Strip         135 MHz grade   Low power     Spares
   ============  ============  ============  ==============  ============  ============
   SRAM macros   4.8 mW        4.8 mW        5.5 mW          4.8 mW        4.8 mW
   ============  ============  ============  ==============  ============  ============

The block uses Metal1 to Metal5 for signals and for its grid, and TopMetal1 for its supply straps.
TopMetal2 belongs to the chip, which may route over the whole block on it. The abstract obstructs
Metal1 to TopMetal1 over the whole outline, so the chip routes no wire of its own on those layers
over the block.

The layout holds filler cells in the rows but no fill shapes on the front-end or metal layers, and
the kit's density rules were not run on the block. The chip's fill step must fill the block's area
together with the rest of the die, on every layer, keeping the kit's spacing to the block's shapes.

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

Each revision is handed off as the views of Table 7, made from its routed and filled layout by
``make views REVISION=...`` (``base``, ``strip``, ``base-eco1``, ``strip-eco1``, ``135-strip``,
``lp-strip`` or ``lp-spare``) in ``build/REVISION/views/``. The README's release sections name the
revisions that each release holds. A chip that takes the ECO 1 stepping uses the views of
``base-eco1`` or ``strip-eco1`` in place of those of the base or the strip: the pins, outline, port
budgets and scan chains are unchanged, and the skew among the port registers moves from 0.073 to
0.070 ns in the base and from 0.097 to 0.101 ns in the strip (run R48). The 135 MHz grade, the low-power revision and the
revision with spare cells have the LEF abstract and pin file of ``strip-eco1``, which
``make check-pin-table`` compares, but their timing models, SPEF, netlists and constraints are their
own (the grade's at 7.407 ns), and their scan chains were stitched anew, so a chip that takes one of
them uses all of its views and its own test patterns.

.. table:: Table 7. Hand-off views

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
routed netlist on the same corner's SPEF, within 15 ps where the model is optimistic and 50 ps where
it is pessimistic. In run R48 it passed 91 of 91 items on each of the seven revisions. The largest
difference is at ``link1_valid`` in the strip and ``strip-eco1``, where the models ask 36.4, 23.6 and
16.0 ps more hold than the routed netlist at the slow, typical and fast corners, which is pessimistic
for the chip and inside the tolerance. In the other five revisions the models ask at most 8.0 ps more
hold at a link input, and every other item of every revision agrees within 8.1 ps (the models'
extra hold at ``ring_in_data[11]`` at the slow corner).

The layout tool's timer, which writes the models, by default takes two inputs of one gate that carry
the same signal as switching together, and shortens that gate's early delay. The sign-off timer, which
also times the netlist in the read-back, makes no such reduction, so a model asks more hold than the
netlist where a port reaches one gate on two pins. On an earlier layout (run R22) the models' extra
hold at ``link2_valid`` came from such a gate, and the layout tool's timer with the reduction turned
off agreed with the netlist within 0.4 ps. The extra hold at ``link1_valid`` of the delivered strip was
not traced to its gate. The models are left as the layout tool writes them, because the difference
only adds hold margin at the chip.
