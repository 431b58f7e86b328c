=========================================
R45 Layouts of the mended RTL
=========================================

1 Run
=====

Run R45 laid out all seven revisions again after the two mends of commit e5f7e0e: one read turn for
all banks in the bank arbiter, and no request executed in the first 15 cycles after a core reset in
the register file (specification, sections 4.3 and 5.2). The mends reach every revision's sources,
so each was laid out from RTL with ``make gds``, and ``base-eco1`` and ``strip-eco1`` took ECO 1 as
an edit of the new base and strip layouts (``make eco-edit``). The first layouts used the settings
of release 1.4. Trial layouts ran in copies of the working tree on four threads, about four minutes
from RTL to GDS each, and were judged on the global-route overflow and on the setup slack, from the
layout tool's final report and from ``signoff run ... --only slack``.

2 First layouts
===============

Every first layout routed with 0 router violations. Three missed a target of the project or of the
limits:

* The base and the strip ended their global route 13 tracks over the adjusted capacity, against 0
  and 2 in release 1.4. The base's edges lay in the bottom band under the west bank column's inner
  edge (x 655 to 677 um, y 108 to 194 um), the strip's there, at queue B's inner corner and in the
  west die margin. ECO 1 on the first base layout ended 5 tracks over.
* The speed grade's global route left its worst path at 0.00 ns, and detailed routing took the rest::

      FAIL  slack   38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.046249 ns (at least 0), link3_valid to
            u_ingress_3.link_index[11]$_DFFE_PP0P_/D; 1 of 16355 endpoints miss

  The path runs from the input through the link index incrementer's carry chain (14 gates) to a
  register whose clock came 0.20 ns before the mean arrival.

``lp-strip`` and ``lp-spare``, which already had the placement keep-outs of run R37, ended 1 and 3
tracks over, with setup slack of +1.16 and +1.26 ns in the layout tool's report.

3 Changes
=========

The placement keep-outs at the queues' notches and the macros' inner corners (R37) address the same
band rows, so they were tried on the base, the strip and the grade. The grade's repairs were given a
setup margin of 0.1 ns, because detailed routing took 0.046 ns from a path that global route had
left at 0.00 ns. Table 1 gives the trials.

.. table:: Table 1. Trial layouts

   ===========================  ==================  ==================  ============================
   Layout                       Base overflow       Strip overflow      Grade overflow and setup
                                (tracks)            (tracks)            (tracks, ns)
   ===========================  ==================  ==================  ============================
   Release 1.4 settings         13                  13                  3, -0.046 (sign-off)
   Keep-outs                    6                   1                   2, +0.04 (layout tool)
   Setup margin 0.1 ns          --                  --                  3, +0.08 (layout tool)
   Keep-outs and margin         6                   1                   1, +0.046 (sign-off)
   ===========================  ==================  ==================  ============================

Both changes were kept (commit 354ea39): the keep-outs now stand in ``flow/config.mk`` for every
revision, and ``SETUP_SLACK_MARGIN = 0.1`` in ``flow/config_135.mk``. ``lp-strip`` and ``lp-spare``
keep the same effective settings and gave the same layouts as before the move.

4 Clock arrival
===============

The first sign-off runs of the record (R46) read the mean ``clk_core`` arrival of ``strip-eco1`` at
2.174 ns and of ``lp-strip`` at 2.237 ns at the slow corner, against 1.951 and 2.027 ns in release
1.4, and ``lp-strip`` failed its locked goals of 1.848 to 2.048, 1.133 to 1.333 and 0.725 to
0.925 ns at the slow, typical and fast corners::

    FAIL  goals        8 of 11 items passed
          fail clock_arrival_clk_core_func_slow_1p08V_125C_ns/max: 2.2368 (at most 2.048)
          fail clock_arrival_clk_core_func_typ_1p20V_25C_ns/max: 1.4578 (at most 1.333)
          fail clock_arrival_clk_core_func_fast_1p32V_m40C_ns/max: 1.0079 (at most 0.925)

As in run R41, the tree builder had driven the long wires of its upper levels with weak cells. Table 2
gives the trials, read by ``make clock-arrival ARRIVAL_STAGE=6_final``, which reads 0.03 to 0.08 ns
below the sign-off command at the slow corner and up to 0.03 ns below it at the fast one.

.. table:: Table 2. Clock arrival trials, mean clk_core arrival, slow and fast corners (ns)

   =========  ===================================================  ==============  ==============
   Revision   Tree settings                                        Slow            Fast
   =========  ===================================================  ==============  ==============
   base       release options (first layout)                       2.034           0.896
   base       top five levels at the strongest cell                1.985           0.910
   base       strong root and top five levels                      2.002           0.893
   base       strong root                                          2.190           0.954
   strip      release options (first layout)                       2.108           0.921
   strip      top five levels at the strongest cell                1.866           0.845
   lp-strip   strong root, port sg13g2_buf_16 (first layout)       2.162           0.976
   lp-strip   same, top five levels strongest                      2.079           0.948
   lp-strip   same, without the port buffer                        2.002           0.913
   lp-strip   same, top eight levels                               1.996           0.910
   lp-strip   strong root, skew bound 0.3 ns, with and without     2.308, 2.220    1.025, 0.985
              the port buffer
   lp-strip   release options, port sg13g2_buf_16                  1.747           0.795
   lp-strip   release options, port sg13g2_buf_16, top five        1.748           0.797
   lp-strip   release options, no port buffer, top five            1.733           0.783
   lp-strip   release options, port sg13g2_buf_8                   1.764           0.797
   lp-strip   release options, port sg13g2_buf_4                   1.874           0.843
   lp-strip   release options, port sg13g2_buf_2                   1.975           0.882
   lp-strip   release options, port sg13g2_buf_1                   2.216           0.976
   =========  ===================================================  ==============  ==============

The top five levels at the strongest cell (``post_cts_spare.tcl``, lp-spare's setting) now apply to
the base, the strip and their ECO revisions, which brings the strip back to its released arrival.
``lp-strip`` takes the release's tree options, no resized levels, and a ``sg13g2_buf_4`` at the
clock port, which puts it near the middle of its goals. The grade (1.777 ns against 1.758 ns) and
``lp-spare`` (1.991 ns) keep their trees. The base stays about 0.2 ns later than in release 1.4,
which no tried setting changed, and its new arrival is given to the chip in the integration notes.

5 Final layouts
===============

Table 3 gives the final layouts' global route and detailed routing. Every overflowing edge has free
raw tracks. The base's edges lie in the bottom band at x 655 um (six, y 137 to 194 um) and x 583 um,
the strip's in the band's top row at x 583 and 662 um, the grade's beside queue B's inner corner
(x 1555 um), ``lp-strip``'s in the west die margin (y 194 to 209 um) and in the spine (y 893 um), and
``lp-spare``'s in the band (x 1318 um) and in the spine's centre (x 986 to 1001 um, y 590 um).

.. table:: Table 3. Final layouts

   ============  ==================  ===============  ==========================================
   Revision      Overflow (tracks)   Router           Setup slack, layout tool, slow corner
                                     violations       (ns)
   ============  ==================  ===============  ==========================================
   base          7                   0                +0.91
   strip         2                   0                +0.87
   base-eco1     5 (ECO route)       0                +0.86
   strip-eco1    5 (ECO route)       0                +0.72
   135-strip     1                   0                +0.03
   lp-strip      3                   0                +1.19
   lp-spare      3                   0                +1.26
   ============  ==================  ===============  ==========================================

ECO 1's edit added 1,366 cells and removed 1,042 on each revision. The trial metal-only change of
run R43 (``make gds REVISION=lp-spare-trial``) applies to the new ``lp-spare`` layout unchanged. The
pictures of the base are ``runs/images/r45_base_layout.png`` and ``r45_base_congestion.png``, and
the strip's congestion map is ``r45_strip_congestion.png`` (``make pictures``).

6 Not done
==========

The overflow target of zero is missed on every revision and listed in ``signoff/pending``. No other
placement setting was tried for the base's band rows.
