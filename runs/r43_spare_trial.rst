===========================================
R43 Trial metal-only change on lp-spare
===========================================

1 Run
=====

Run R43 made the trial change of specification section 14.6 on the routed layout of ``lp-spare``
(commit b4c56b0, the layout of runs R41 and R42): ``make gds REVISION=lp-spare-trial``, which
synthesizes the trial RTL, applies ``lp/spare_trial.patch``'s edit to a copy of lp-spare's routed
database and routes the touched nets again. It then ran the sign-off command's logic checks on
the trial (``signoff run signoff/cassowary_agg_lp_spare_trial.toml --only logic``) and the
project's own equivalence step (``make equivalence-trial``). The trial is not released, and no
other sign-off check was run on it.

2 Edit
======

The edit reconnected nine pins of island 14 and the ``irq`` flip-flop, and routed 8 nets again:

::

    eco: spare_14_multiplexer_0/S: spare_14_tie_low_1_out -> scan_chain2_1032
    eco: spare_14_multiplexer_0/A0: spare_14_tie_low_1_out -> u_ingress_0.ev_dropped
    eco: spare_14_multiplexer_0/A1: spare_14_tie_low_1_out -> spare_14_tie_high_0_out
    eco: spare_14_multiplexer_0/X: open -> trial_dropped_next
    eco: spare_14_register_0/D: spare_14_tie_low_0_out -> trial_dropped_next
    eco: spare_14_or_0/A: spare_14_tie_low_0_out -> net13351
    eco: spare_14_or_0/B: spare_14_tie_low_0_out -> scan_chain2_1032
    eco: spare_14_or_0/X: open -> trial_irq_next
    eco: u_register_file.irq$_DFF_PP0_/D: net13351 -> trial_irq_next
    eco: cells: 105581, unchanged
    eco: nets to reroute: 8

The spare flip-flop's output, which also feeds the next flip-flop of scan chain 2, drives the
multiplexer's select and the OR gate. Detailed routing ended with 0 violations and 0 antenna
violations, with no diode. On the extracted parasitics at the slow corner, the ``irq`` flip-flop's
input arrives at 4.352 ns against 4.029 ns in lp-spare: the OR gate and its 45 um detour add
0.323 ns, and the path keeps +5.514 ns of slack.

3 Verdicts
==========

.. table:: Table 1. Sign-off logic checks of the trial change

   ============  ======  ==============================================================
   Check         Result  Items
   ============  ======  ==============================================================
   frozen        PASS    base_layers, ports, pins, pin_order, outline: 0 changes each;
                         cells added, removed, resized, moved 0; nets rerouted 10
   equiv         PASS    7,819 registers' next states, clocks and resets proved equal to
                         the trial RTL's synthesized netlist, 177 outputs, 2,888 macro
                         inputs
   rtl           PASS    7,822 registers' next states and 177 outputs proved equal to the
                         trial RTL
   structure     PASS    6 of 6
   crossings     PASS    8 of 8
   size          PASS    2 of 2
   ============  ======  ==============================================================

The used spare flip-flop keeps its instance name, ``spare_14_register_0``, so that the base layers
stay lp-spare's. The sign-off command paired it with the RTL register ``dropped_seen`` by itself,
with no setting, as it pairs registers that synthesis renamed. The project's equivalence step
(eqcheck, with registers free) proved the routed netlist equal to the trial RTL, without a name
map and again with the spare renamed in the checker's copy of the netlist, so no map is kept. The
same step against lp-spare's RTL, which lacks the bit, ends with a proven difference (exit 1).

4 What it shows
===============

A change of one register bit with its next-state logic and one gate in front of an existing
register fits one island and stays within the base layers. The gate on the existing path cost
0.323 ns at 45 um. At the plan's largest distance of about 220 um the two-gate detour of section
14.4 costs 0.685 ns, which is what the slack floor keeps. The trial's own figures of power, timing
at the other corners, DRC and LVS were not run.
