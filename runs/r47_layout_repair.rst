=========================================================
R47 Layouts of the mended RTL, slack floor and overflow
=========================================================

1 Run
=====

The layouts of run R45 signed off in run R46, but ``lp-spare`` missed its setup slack floor for
metal-only changes (+0.828 ns against 1.115 ns) and four revisions ended their global route further
over the adjusted capacity than their releases had (base 7 tracks against 0, ``lp-strip`` 3 against
0, ``base-eco1`` 5 against 1, ``strip-eco1`` 5 against 2). Run R47 found the causes on trial layouts
and changed the flow for them. Each trial was a copy of the working tree laid out on four threads
(about six minutes from RTL to GDS for one revision, 35 minutes for ``make layouts``) and judged on
the global route's final overflow in the layout tool's log and, where slack was at stake, on
``signoff run ... --only slack``. The layout tool gives the same layout for the same inputs, but a
small change of placement or of the power grid moves the overflowing edges, so several trials
repeat a cause with a second setting.

2 Slack floor
=============

The worst path of R46 ran from ``u_scheduler_b.enqueue_last[0]`` through two hold delay cells and an
``sg13g2_inv_1`` driving 245 fF to ``u_ingress_2.desc_valid_b``::

    5  177.1678    1.1129    0.9813    3.6723 ^ u_scheduler_b_enqueue_last_0___DFF_PP0__hold16763/X (sg13g2_dlygate4sd1_1)
    2  245.0880    1.2617    1.3015    6.8318 v _52382_/Y (sg13g2_inv_1)
                                        0.8281   slack (MET)

Two causes were found.

* The SRAM hold step (``flow/sram_hold.tcl``) put its delay cells behind the driver of each short
  SRAM input and moved every load of the driver behind them. The register above also fed logic, so
  the weak delay cell drove that logic's 177 fF net. The delay cells now drive only the branches
  that lead to the SRAM pins. On ``lp-spare`` alone the sign-off slack rose to +1.199 ns, with the
  same number of delay cells.
* The sign-off command scales the extracted wire capacitance by 1.12 at the slow corner and by 0.88
  at the fast one, and the layout tool's estimates do not. A weak cell on a long net then meets the
  repair's margin and misses the floor: in a later trial, an ``sg13g2_buf_1`` driving 193 fF left
  +1.22 ns in the layout tool and +0.919 ns at sign-off. ``flow/corner_rc.tcl`` sets the estimates'
  values again per corner with that scaling, where ``CORNER_RC_SCALE`` asks for it.

Table 1 gives the ``lp-spare`` trials, all with the delay-cell change.

.. table:: Table 1. lp-spare trials (sign-off setup and hold slack, slow and fast corners)

   =================================================  ========  ==========  ==========
   Settings                                           Overflow  Setup (ns)  Hold (ns)
   =================================================  ========  ==========  ==========
   R46 settings                                       1         +1.199      +0.090
   flow changes of section 3, R46 repair settings     3         +0.919      +0.079
   the same with the corner scaling                   2         +1.226      +0.045
   the same with a setup margin of 1.2 ns             2         +1.238      +0.048
   the same with the page-link table guide            4         --          --
   the corner scaling at global route alone, margin   2         +1.162      +0.074
   1.2 ns, top eight tree levels resized (kept,
   section 5)
   =================================================  ========  ==========  ==========

The detour of the floor depends on the cell that ``make spare-detour`` takes. The cell farthest from
its nearest spare AND gate on the kept trial is a ``sg13g2_nor4_1`` whose inputs come from
``sg13g2_nor2_1`` gates of fanout 7, and the detour from there took 0.976 ns. A change from such a
gate leads through the island's buffer, so the script now takes the flip-flop-driven input of the
farthest such gate, as the reference detour of run R42 did: 0.701 ns on that trial, a floor of
1.131 ns. ``make slack-floor`` compares the sign-off report's setup slack with that floor and is one
of the project's own checks in ``make signoff``. On R46's layout (DEF ``f6cb37fa``, laid out again
from commit ce0f1c4) and R46's report it fails::

    detour  arrival at fanout13719/A: 0.377 ns before, 1.106 ns after, detour 0.730 ns
    FAIL  cassowary_agg_lp-spare: setup slack 0.828 ns (func, slow corner), floor 0.430 + 0.730 = 1.160 ns, below by 0.332 ns

3 Overflow
==========

Table 2 gives the main trials on the base, the strip and ``lp-strip``, each with the delay-cell
change. The base's edges lay in the bottom band's top rows at x 583 to 669 um, on the via stack
columns of the TopMetal1 strap pairs that the band's wires pass on their way to the spine, and the
strip's and ``lp-strip``'s on similar columns under queue B and in the spine.

.. table:: Table 2. Overflow trials at global route (tracks over the adjusted capacity)

   ===  ====================================================================  ====  =====  ========
   No.  Change                                                                Base  Strip  lp-strip
   ===  ====================================================================  ====  =====  ========
   1    none (the delay-cell change alone)                                    9     2      1
   2    supply vias cleared where a first global route ran over, then         7     --     1
        routed again
   3    global route without timing weights                                   7     1      1
   4    3, and placement aiming at 0.9 of the routing capacity                12    1      1
   5    band stacks cleared in the top 100 um within 170 um of each           1     2      1
        queue's inner corner
   6    the same within 250 um, over the band's full height                   4     1      3
   7    the same within 170 um, over the full height                          16    4      --
   8    the same from the corner to the core edge, full height                3     0      --
   9    the same from the corner to the core edge, top 100 um                 1     0      --
   10   5, with base placement density 0.70 or 0.66                           6,    --     --
                                                                              11
   11   9 without the queue notch and corner keep-outs                        1     --     --
   12   the page-link table held at the centre line in the base               2     --     --
   13   12 and 5                                                              0     18     --
   14   12 and 8                                                              0     7      1
   15   12 and 9 (kept)                                                       0     2      1
   16   12 and the band's stacks cleared under the whole bank columns         1     8      1
   17   16, with the table held in every revision                             1     3      1
   18   15, with supply via stacks two cuts wide                              1     5      --
   ===  ====================================================================  ====  =====  ========

In the base's earlier trials the buffer manager's page-link table (the 384 ``next_page`` registers,
read and written by every ingress unit and both schedulers) stood in the band's west wing, between
x 200 and 800 um, while the strip, the grade and ``lp-strip`` placed it in the spine about the die's
centre line (x 1,000 to 1,400 um). Its nets were among those on the base's overflowing edges. The
kept settings hold it at the centre line during the base's global placement and clear the band's
stacks under the queues to the depth of trial 9 (trial 15).

``lp-strip`` stayed one track over in every trial of Table 2, each time on a strap column in the
spine (x 986 to 1001 um or 1310 um), and in three more on trial 15's settings: queue corner
keep-outs at 30% (1 track), global route without timing weights (1), the corner scaling of
section 2 (8). Its edge in trial 15 carried ``next_page`` nets where the table's wires climbed out
of the band, and with the table held at the centre line as in the base it ended with no overflow
(kept).

The ECO revisions route the edit incrementally on the released routes. ``flow/eco.tcl`` set up the
placement's layer reserve for that route, although the global route stage had made the routes on
its own, so the released routes stood 20 to 90 tracks over before the edit's nets were routed. On
trial 5's layouts the ECO ended 5 and 11 tracks over with the placement's reserve and 1 and 0 with
the stage's; the ECO now routes on the stage's capacity. The released figures of ``base-eco1`` and
``strip-eco1`` (1 and 2 tracks in releases 1.1 to 1.4) were measured on the placement's reserve. On
that reserve the same edit of R48's base and strip layouts ends 5 and 7 tracks over (a copy of
R48's checkout with ``eco.tcl`` set back), against 0 and 2 on the stage's capacity.

4 Speed grade
=============

The grade's slack lies near zero after routing, and each change of its repairs also moved its
overflow. Table 3 gives its trials on the settings of trial 15.

.. table:: Table 3. Speed grade trials

   ==============================================  ========  ====================
   Repair settings                                 Overflow  Sign-off setup (ns)
   ==============================================  ========  ====================
   setup margin 0.1 ns (R45)                       0         -0.106
   setup margin 0.2 ns                             0         -0.004
   setup margin 0.25 ns                            0         -0.026
   setup margin 0.3 ns                             0         -0.022
   corner scaling, margin 0.1 ns                   2         +0.049
   corner scaling, margin 0.15 ns                  2         not run
   corner scaling, margin 0.2 ns                   2         not run
   corner scaling, margin 0.1 ns, page-link        1         +0.040
   table at the centre line
   corner scaling, margin 0.1 ns, inner corner     0         +0.136 (hold +0.054)
   keep-outs at 30% (kept)
   ==============================================  ========  ====================

The kept settings take the sign-off corner's wire scaling, with the reason of section 2, and the
inner corners' keep-outs of ``lp-spare``, whose layouts had run over at the same corner of queue B
in run R41.

5 Clock arrival
===============

The first sign-off run on these settings (R48's first attempt, commit 5d81205) passed the speed
grade and ``strip-eco1`` and failed the clock arrival goals of both low-power revisions::

    fail clock_arrival_clk_core_func_slow_1p08V_125C_ns/max: 2.3134 (at most 2.048)   lp-strip
    fail clock_arrival_clk_core_func_fast_1p32V_m40C_ns/max: 1.0008 (at most 0.925)   lp-strip
    fail clock_arrival_clk_core_func_slow_1p08V_125C_ns/max: 2.1147 (at most 2.048)   lp-spare

In ``lp-strip`` the tree builder had driven its upper levels' long wires with ``sg13g2_buf_8`` and
weaker cells behind the port's ``sg13g2_buf_4``. In ``lp-spare`` the corner scaling, which placement
and the tree also took, had changed the tree. That run was stopped, and Table 4 gives the trials,
each read by ``make clock-arrival ARRIVAL_STAGE=6_final`` (layout tool, about 0.05 ns below the
sign-off command at the slow corner) or by ``signoff run ... --only clocks,goals``.

.. table:: Table 4. Clock arrival trials, mean clk_core arrival (ns) and global-route overflow

   ==========  ==============================================  =====================  ========
   Revision    Change                                          Slow / typ / fast      Overflow
   ==========  ==============================================  =====================  ========
   lp-strip    top five levels strongest                       2.092 (layout tool)    1
   lp-strip    top eight levels strongest                      2.089 (layout tool)    0
   lp-strip    no page-link table guide                        2.270 (layout tool)    1
   lp-strip    top five levels strongest, no port buffer       2.033 / 1.332 / 0.926  0
   lp-strip    top eight levels strongest, no port buffer      2.029 / 1.330 / 0.926  0
   lp-strip    every level strongest, no port buffer (kept)    2.015 / 1.319 / 0.919  0
   lp-spare    top eight levels strongest                      2.064 (layout tool)    4
   lp-spare    top ten levels strongest                        2.056 (layout tool)    5
   lp-spare    corner scaling at global route alone            1.812 (layout tool)    4
   lp-spare    the same, top eight levels strongest (kept)     1.870 / 1.227 / 0.858  2
   ==========  ==============================================  =====================  ========

The goals are 1.848 to 2.048, 1.133 to 1.333 and 0.725 to 0.925 ns. ``CORNER_RC_STAGES`` names the
stages that take the corner scaling, and the speed grade keeps it in all three. On the kept
``lp-spare`` layout the floor's detour takes 0.660 ns, a floor of 1.090 ns.

6 Result
========

The kept settings are those of commits f88d2d8 (delay cells), f7f9cc0 (corner scaling, repair
margin and floor check of ``lp-spare``), 3fd786c (band via clearance, page-link table guide, ECO
route capacity), 5d81205 (speed grade) and d5e2dff (clock trees of the low-power revisions). Run R48 laid out all seven revisions with them from a
clean checkout and signed them off. No ECO or metal-only script became unused: ECO 1 is again an
edit of the new base and strip layouts, and the trial metal-only change applies to the new
``lp-spare`` layout (``make gds REVISION=lp-spare-trial`` in R48's checkout).

7 Not done
==========

Trials ran one revision or one ``make layouts`` at a time in copies of the working tree, and the
layouts of the kept settings are those of R48. Trials judged slack with ``--only slack``, not with
the whole sign-off. Two grade trials were stopped before their slack run when the disk filled up
with the trials' build folders, which were deleted afterwards.
