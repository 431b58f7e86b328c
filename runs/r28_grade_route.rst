=======================================
R28 Speed grade, routed and signed off
=======================================

1 Run
=====

Run R28 laid out ``135-strip`` to GDS with the settings of R27, which commits 8025728 and c285030
hold, and ran the sign-off command on it once (``signoff run signoff/cassowary_agg_135.toml``, 8
cores). The layout from the synthesized netlist to GDS took about 4 minutes. The sign-off run was
stopped by the machine's memory limit 59 minutes in, during the kit's extra DRC rules, when a second
sign-off of all five levels had been started beside it. Every other check had passed by then, and
the main DRC decks (front end, back end, wells) had finished with no marker. The record run R30 signs
off the same layout in full.

2 Figures
=========

Table 1 gives the sign-off command's worst slack of each mode and corner.

.. table:: Table 1. Worst slack of R28 at sign-off (ns)

   =====================  ==========  ==========  ==========
   Check                  Slow        Typical     Fast
   =====================  ==========  ==========  ==========
   Setup, mode func       +0.056      +1.263      +1.967
   Setup, mode shift      +0.680      +3.241      +4.736
   Hold, mode func        +0.265      +0.153      +0.087
   Hold, mode shift       +0.265      +0.153      +0.087
   =====================  ==========  ==========  ==========

Table 2 gives the classes of endpoints with the least setup slack in mode ``func`` at the slow
corner.

.. table:: Table 2. Worst setup slack by class, R28 at sign-off, func, slow corner

   ===============================================  ======  =========  ============================
   Class                                            Worst   Endpoints  Worst start
                                                    (ns)    below
                                                            0.3 ns
   ===============================================  ======  =========  ============================
   Link inputs (u_ingress_N.link_index)             +0.056  6          link3_valid
   Bank read data registers                         +0.081  415        u_bank_1 A_DOUT
   Scheduler B page register (cur_page)             +0.232  4          u_ingress_0.write_head
   Scheduler A page register (cur_page)             +0.255  2          u_ingress_0.write_head
   ===============================================  ======  =========  ============================

Nothing else lies within 0.3 ns of failing. The crossing from ``u_ring_node.addr`` into the
counters, the descriptor enqueue and the acknowledge into the counters, which release 1.1 left
slowest (specification, section 12.5), are no longer among them. The sign-off checks that had
finished all passed: design, bench, coverage, mutants (the release's survivors 4, 97 and 106 again),
gatesim, size, equiv, rtl, structure, crossings, frozen against ``strip-eco1``, placement, macros,
grid, routing, antenna, power, IR drop, LVS, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions.

The project's own checks on the same layout all passed: the views read back with 91 of 91 items,
the pin table equals ``strip-eco1``'s (411 pin shapes), the scan shift passed all eight chains
(1,097 to 1,098 flops on ``clk_core``, 134 on ``clk_ring``), the four-state check of the grade's RTL
left no control output unknown, and the floorplan check passed at both stages.

Global routing ended 1 track over in its own route and 3 after the repairs (run R29). Detailed
routing ended with no violation. The layout is ``../doc/images/grade_135_routed.png`` and the
congestion map ``../doc/images/grade_135_congestion.png``.

3 Notes
=======

The link input paths are the grade's slowest. Ingress 1 and 2 stand with their input stages 361 and
439 um (median) from the middle of their pins, and the worst path, from ``link3_valid``, keeps
0.056 ns of the 3.25 ns that the budget leaves. The bank reads keep 0.081 ns, with the SRAM clocks
0.19 to 0.45 ns ahead of their registers.

Not run in R28: the kit's extra DRC rules to their end, and the goals and record checks, which R30
covers.
