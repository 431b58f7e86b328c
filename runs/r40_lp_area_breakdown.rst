===================================================
R40 Low-power revision, area by unit and cell class
===================================================

1 Run
=====

Run R40 broke down the cell area of ``lp-strip`` as it enters placement, before any change of the
revision with spare cells. A clean build of commit f9dae9b laid the revision out again (``make gds
REVISION=lp-strip``, routed DEF ``58a1f2bc...``, equal to R38's), and ``make area-breakdown
REVISION=lp-strip`` read its floorplan database for the area and its placed database, timed at the
slow corner on placement parasitics, for the slack. ``make path-classes REVISION=lp-strip`` gave
the worst path of each class after placement and on the routed layout (``PATH_STAGE=6_final``).

Cells are classed from the netlist's structure, since synthesis leaves only the registers with RTL
names. A gate that drives a register's D pin and takes that register's own output, and the gates
that feed only it, are hold logic. Gates whose every load is a clock gate's enable are enable
logic. Other gates are classed by the registers that they reach: header ECC where they reach an
ingress unit's ``s1_corrected`` or ``s1_uncorrectable``, adders and counters where every register
that they reach is a counter, pointer, credit or accumulator, and crossbar and multiplexers for the
AND-OR cells left (``a22oi``, ``a221oi``, ``mux2``). Each gate belongs to the unit of most of the
registers that it reaches.

2 Area by unit and class
========================

Table 1 gives the area entering placement in um2 (820,102 um2 in 44,736 cells, the floorplan
check's 820,103 um2 and 55.87%).

.. table:: Table 1. Area of lp-strip entering placement by unit and class (um2)

   =======================  =======  =====  ========  =========  ========  =====  ======  ======  =======
   Unit                     Flops    Clock  Enable    Adders,    Crossbar  ECC    Other   Tie     Total
                                     gates  and hold  counters   and mux          logic   cells
   =======================  =======  =====  ========  =========  ========  =====  ======  ======  =======
   Bank arbiter             66,933   555    4,447     0          19,225    0      13,788  3,716   108,664
   Buffer manager           52,708   185    10,277    21,092     12,308    34     13,443  0       110,049
   Ingress 0                43,313   216    10,866    670        1,259     1,756  3,894   3,019   64,993
   Ingress 1                43,313   216    10,941    689        1,245     1,758  3,923   3,019   65,104
   Ingress 2                43,313   216    10,843    639        1,299     1,771  3,848   3,019   64,948
   Ingress 3                43,313   216    10,944    613        1,266     1,793  3,765   3,019   64,930
   Register file            26,164   278    3,451     7,256      4,953     0      5,008   131     47,240
   Ring node                8,383    0      2,072     0          599       0      653     675     12,381
   Scheduler A              72,464   278    18,040    3,266      3,121     0      5,668   6,982   109,818
   Scheduler A lanes        11,939   31     2,869     954        4,685     0      4,039   537     25,053
   Scheduler B              72,458   278    18,016    3,079      3,204     0      5,557   6,982   109,575
   Scheduler B lanes        11,939   31     3,115     846        4,518     0      3,863   537     24,848
   Banks, resets, top       254      0      0         0          0         0      152     12,088  12,500
   Total                    496,494  2,498  105,881   39,104     57,681    7,112  67,601  43,729  820,102
   Cells                    7,818    81     12,512    4,296      5,125     646    8,233   6,025   44,736
   =======================  =======  =====  ========  =========  ========  =====  ======  ======  =======

The synthesis buffers are removed in the floorplan, so no buffer enters placement. The largest
cell types are the scan flip-flops (``sdfrbpq_1``, 495,776 um2), ``a22oi_1`` with ``inv_1`` in the
hold logic (48,922 and 24,711 um2) and in the crossbar (50,130 um2), and the tie cells
(``tiehi`` 32,697 and ``tielo`` 11,032 um2). Of the hold logic, 95,428 um2 belongs to registers
behind one of the revision's 64 clock gates: 4,148 um2 in the bank arbiter, 10,092 in the buffer
manager, 10,311 to 10,393 in each ingress unit, 3,088 in the register file, 17,066 and 17,140 in
the schedulers and 1,208 and 1,246 in their lane distributors.

Placement and its electrical repair then add 759 buffers and remove 3,267 of the 6,025 tie cells
whose loads a neighbouring tie cell serves, so the placed database holds 856,916 um2: 51,843 um2
of buffers and 19,960 um2 of tie cells.

3 Slack by unit and path class
==============================

Table 2 gives the worst setup slack of any cell output of each unit after placement at the slow
corner, clock gates left out because their outputs are clock nets. Table 3 gives the worst path of
each class after placement and on the routed layout.

.. table:: Table 2. Worst setup slack by unit after placement, slow corner

   ======================  ==========
   Unit                    Slack (ns)
   ======================  ==========
   Scheduler B             +0.830
   Bank arbiter            +0.830
   Ingress 3               +0.830
   Scheduler A             +0.910
   Ingress 0, 1, 2         +0.928 to +1.013
   Lane distributors       +1.193, +1.729
   Register file           +1.549
   Ring node               +1.744
   Buffer manager          +2.130
   ======================  ==========

.. table:: Table 3. Worst setup path by class, slow corner

   ============================  =========  ======  ====================================================
   Class                         Placed     Routed  Worst routed path
                                 (ns)       (ns)
   ============================  =========  ======  ====================================================
   clk_core registers            +0.830     +1.321  bank 6 read data to ``read_data[39]``
   SRAM read data to registers   +1.297     +1.321  as above
   Link inputs to registers      +1.225     +1.394  ``link2_valid`` to ``u_ingress_2.link_index[11]``
   Clock gate enables            +2.480     +1.819  ``u_ingress_3.write_head[0]`` to a pair write gate
   Clock crossings               +1.744     +2.218  ``u_ring_node.addr[2]`` to ``remap_errors_b[0]``
   Reset recovery                +2.130     +2.818  core reset to ``u_ingress_0.link_index[5]``
   Registers to link outputs     +2.957     +2.953  ``credit[0]`` to ``link0_credit``
   Registers to port outputs     +3.123     +3.029  ``port_data[16]`` to ``port_b_data[16]``
   Registers to SRAM inputs      +5.752     +5.631  ``bank_enable[0]`` to bank 0
   ============================  =========  ======  ====================================================

After placement the worst path runs from an ingress unit's ``write_head`` to a scheduler's
``cur_page`` (+0.830 ns). After routing the bank reads bind (+1.321 ns, R38's +1.320 ns).

4 Candidates for area
=====================

The spare cells need about 5,000 to 7,500 um2, and the floorplan window leaves 1,915 um2. The
candidates read as follows.

* Hold logic behind the gates, 95,428 um2. Where a gate's enable equals its registers' load
  condition, the hold multiplexer never selects the held value and is dead. The share that is
  dead is named register by register in the specification's area recovery.
* Synthesis for speed. Synthesis at 8.695 ns meets the clock with 0.05 ns to spare by its own
  estimate. Synthesized again at 9.5 ns (the same sources, a scratch constraint file with the
  longer period), the netlist came to 2,085,224 um2 with macros against 2,083,817 um2, 1,407 um2
  more, so the netlist spends no area for speed that a longer period would give back.
  Rejected.
* Tie cells, 43,729 um2. The floorplan gives every tied pin its own tie cell (6,025, most of them
  the reset pins of flip-flops without a reset), and placement removes 3,267 of them again. This
  is an artefact of where the count is taken, not logic, and was left as it is.
* Repair buffers are added after the count is taken, so they do not enter the window.
