=========================================
R42 Revision with spare cells, record run
=========================================

1 Run
=====

Run R42 signed off the layout of run R41 (commit b4c56b0, whose layout files are those of
5f6e37c) with ``make signoff-levels SIGNOFF_LEVELS=lp-spare SIGNOFF_FLAGS=--record
SIGNOFF_CORES=7``, which ran the kit's extra DRC rules (862 rules in all) and wrote the level's row
of ``runs/signoff.csv``. It took 1,456 s and peaked at 14,657 MiB. The sign-off command gave::

    SIGNOFF PASS cassowary_agg_lp-spare: 30 passed; not applicable: rebuilt, levels, faults, record

``make power-window REVISION=lp-spare`` gave the power over the workload's traffic window from
the same layout, and the project's own checks ran on it: ``make check-floorplan``, ``scan-shift``,
``equivalence``, ``area-breakdown``, ``path-classes PATH_STAGE=6_final``, ``spare-distance``,
``spare-detour``, ``equivalence-spare-eco1`` and ``bench-spare-checks``, all passing.

2 Figures
=========

Table 1 gives the level's figures against ``lp-strip``'s record (R38) and ``strip-eco1``'s.

.. table:: Table 1. Sign-off figures of lp-spare

   =============================================  ======================  ======================
   Figure                                         lp-strip (R38)          lp-spare (R42)
   =============================================  ======================  ======================
   Setup, func, slow / typ / fast (ns)            +1.320 / +2.540 /       +1.161 / +2.548 /
                                                  +3.232                  +3.255
   Setup, shift, slow / typ / fast (ns)           +2.163 / +4.678 /       +1.314 / +4.318 /
                                                  +6.082                  +5.877
   Hold, func, slow / typ / fast (ns)             +0.308 / +0.181 /       +0.254 / +0.159 /
                                                  +0.089                  +0.071
   Mean clk_core arrival, slow / typ / fast (ns)  2.027 / 1.287 / 0.870   1.911 / 1.252 / 0.875
   Port-register skew, clk_core (ns)              0.060                   0.095
   Power on the workload, whole run (mW)          30.03                   31.43
   Clock / registers / logic / macros (mW)        6.05 / 13.37 / 5.78 /   7.16 / 13.73 / 5.72 /
                                                  4.82                    4.82
   Power in the traffic window (mW)               35.91 (R39)             37.34
   Static IR drop                                 3.41 mV (0.28%)         2.84 mV (0.24%)
   Starting utilization                           55.87% (820,103 um2)    55.04% (807,938 um2)
   Cell area after routing (um2)                  892,632                 888,435
   Global-route overflow (tracks)                 0                       5
   Router, antenna violations                     0, 0                    0, 0
   DRC markers (862 rules), LVS                   0, clean                0, clean
   Coverage, lines and branches                   99.6%, 96.5%            99.6%, 99.1%
   Mutants, all and control                       29 of 30, 18 of 20      29 of 30, 18 of 20
   =============================================  ======================  ======================

``strip-eco1``'s mean ``clk_core`` arrival is 1.951, 1.235 and 0.826 ns (R33), so lp-spare lies
-0.040, +0.017 and +0.049 ns from it, within the aim of 0.05 ns and inside the locked goals of
1.848 to 2.048, 1.133 to 1.333 and 0.725 to 0.925 ns. Its whole-run power is 36% and its window
power 32% below ``strip-eco1``'s 48.88 and 54.78 mW. The 552 spare cells draw 0.18 mW of the
31.43 mW, all of it in the 36 spare flip-flops' clock pins (the power check's instance table), and
the clock grew by 1.11 mW over lp-strip's with the stronger cells at the top of the tree. The
mutant survivors are 4, 90 and 108, and the draw set mutant 99 aside by its own rule (it changes
only an idle bank's address) and drew again.

3 Paths
=======

The worst setup path at the slow corner runs from the core reset synchronizer to the buffer
manager's grant gate enable (+1.161 ns), through the reset term that every gate's enable carries.
Table 2 gives the worst path of each class on the routed layout (``make path-classes``, the layout
tool's timer on the extracted parasitics).

.. table:: Table 2. Worst routed setup path by class, slow corner

   ============================  ======  ====================================================
   Class                         Slack   Path
                                 (ns)
   ============================  ======  ====================================================
   Clock gate enables            +1.185  core reset to the buffer manager's grant gate
   SRAM read data to registers   +1.301  bank 4 read data to ``read_data[62]``
   Link inputs to registers      +1.501  ``link2_valid`` to ``u_ingress_2.input_data[1][13]``
   Reset recovery                +1.611  core reset to ``table_entry[231]``
   Clock crossings               +1.676  ``u_ring_node.addr[3]`` to ``remap_errors_a[8]``
   Registers to port outputs     +2.267  ``port_end`` to ``port_b_end``
   Registers to link outputs     +3.685  ``credit[1]`` to ``link1_credit``
   Registers to SRAM inputs      +5.719  ``bank_enable[7]`` to bank 7
   ============================  ======  ====================================================

The slack floor of specification section 14.4 is 1.115 ns, and the routed slack of mode ``func``
at the slow corner, 1.161 ns, lies 0.046 ns above it.

4 Area and spares
=================

``make area-breakdown REVISION=lp-spare`` gave 807,938 um2 entering placement, of which 7,490 um2
are the 552 spare cells and ties (specification, Table 35, for the classes). The spare map is
``runs/images/r41_spare_islands.png``, and ``make spare-distance`` gave the largest distances of
specification Table 38: 216 to 222 um outside the channels for every type, and 910 to 938 um for
the read data registers at the far ends of the channels, served from the mouth islands.

5 Not met or not run
====================

The global route ends 5 tracks over its adjusted capacity, a missed target listed in
``signoff/pending`` with the attempts of R41. The window power was measured for lp-spare alone and
compared with R39's figure for ``strip-eco1`` from the same configuration. The spare cells' power in
the traffic window was not taken apart.
