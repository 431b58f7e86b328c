======================================
R18 Both revisions keep the same logic
======================================

1 Run
=====

The first sign-off of the strip revision on the layouts of R17 (commit
36d8efc) failed two checks against the base, and the whole sign-off of that
pair was stopped. Both revisions were then built again from synthesis to GDS
with the layout tool's settings that keep the logic (commit f7cd890).

2 Failures
==========

The frozen table compares the strip's final netlist with the base's, and
allows only sizes, buffers, inverter pairs, cloned gates and swapped pins to
differ. Each revision's repairs had rebuilt cones of logic on their own
paths, so the two netlists no longer matched::

   FAIL  frozen       2 of 3 items passed, 202 s
           fail logic: 1590 changes: u_bank_arbiter.bank_addr[0] (its logic differs from _39343_.Y, _39366_.X and 3 more on), ...
   FAIL  electrical   18 of 19 items passed, 183 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]

The repairs had also taken the buffer off ``scan_in[5]`` in the strip.

3 Fix
=====

The layout tool now keeps the netlist's logic in every step of both
revisions: no pin swaps, no rebuilt cones, no dropped inverters, and a
buffer on every port. The setting lives in the tool layer and is stored in
the design at the floorplan. Keeping every tie cell as well was tried first,
and moved some 1,100 tie cells and buffers next to the ports and SRAM pins,
which took global routing to 682 tracks of overflow, so tie cells may still
merge.
Table 1 gives the figures before and after.

.. table:: Table 1. Before and after, at global route

   ==========================  ==========  ==========  ==========  ==========
   Figure                      R17 base    R18 base    R17 strip   R18 strip
   ==========================  ==========  ==========  ==========  ==========
   Overflow (tracks)           5           0           1           2
   Setup WNS slow (ns)         +0.918      +0.953      +1.023      +1.010
   Hold WNS (ns)               +0.095      +0.101      +0.100      +0.100
   Frozen table                n/a         n/a         fails       passes
   ==========================  ==========  ==========  ==========  ==========

The strip's frozen and electrical checks were run alone on R18's layouts and
passed (19 of 19 electrical items). The sign-off runs of both revisions are
R19.
