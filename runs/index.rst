==================
Cassowary-AGG runs
==================

1 Run table
===========

Every layout run that decided something is listed below, with the commit of
the sources it ran on. WNS and TNS are setup at the slow corner and hold is
the worst hold slack at the fast corner, all in ns. Before the clock tree the
clocks are ideal, so hold is not yet repaired and is shown only for reference.
Overflow is global-route overflow in tracks and DRC the router's violation
count. Area is the standard-cell area entering global placement, or after
repair where stated. R05's figures come from the layout tool's extraction, R06 and R07's from the
sign-off command's (R07's DRC count is in its record).

.. table:: Table 1. Runs

   ===  ==========  ===========  ==========  ======  ======  ========  =====  =========  ====================================
   Run  Commit      Stage        PAGES       WNS     TNS     Hold      Ovfl   DRC        Area (um2), utilization
   ===  ==========  ===========  ==========  ======  ======  ========  =====  =========  ====================================
   R01  8522410     detailed     128         -0.062  -0.36   -0.13     n/a    n/a        932,660, 48.2%
                    placement
   R02  9234e7e     synthesis    64/128/256  n/a     n/a     n/a       n/a    n/a        see record
   R03  5e2cb17     detailed     64          -0.36   -2.55   -0.64     n/a    n/a        809,638, 48.0%
        (before)    placement
   R04  8dc477a     detailed     64          0.00    0.00    -0.16     n/a    n/a        812,806, 48.2%
                    placement
   R05  e59ee3a     GDS          64          +0.974  0.00    +0.091    16     0          892,380 after repair
   R06  5fb1e34     sign-off     64          +0.962  0.00    +0.097    16     0          see record
   R07  d83c240     sign-off     64          +0.962  0.00    +0.097    21     0          see record
   ===  ==========  ===========  ==========  ======  ======  ========  =====  =========  ====================================

2 Records
=========

* ``r01_first_placement.rst``: the first placement on the designed floorplan.
* ``r02_pages_sizing.rst``: cell counts at each PAGES value and the choice of 64.
* ``r03_reset_recovery.rst``: the reset recovery miss at PAGES = 64 and its RTL fix.
* ``r05_first_route.rst``: clock tree, routing and GDS of the base revision.
* ``r06_first_signoff.rst``: the first sign-off runs, their failures by class and the fixes.
* ``r07_base_signoff.rst``: the sign-off run on the corrected base layout.

``signoff.csv`` holds the main figures of R07, written by the sign-off command's ``--record``.
