============================
R02 Cell count against PAGES
============================

1 Run
=====

The RTL of commit 9234e7e was synthesized at the three values of PAGES that
the specification accepts, with the flow's synthesis script at the slow
corner. Logic cells are all instances less the ten macros, buffers and tie
cells, and registers count every flip-flop.
Table 1 gives the counts at each value of PAGES.

.. table:: Table 1. Synthesis against PAGES

   =====  =========  =======  =================  ===========  =========
   PAGES  Instances  Macros   Buffers and ties   Logic cells  Registers
   =====  =========  =======  =================  ===========  =========
   64     41,252     10       3,106              38,136       7,818
   128    50,063     10       3,711              46,342       8,709
   256    69,701     10       5,284              64,407       10,552
   =====  =========  =======  =================  ===========  =========

2 Decision
==========

PAGES = 64 comes nearest the estimate of about 31,000 cells and is the design
value from commit 5e2cb17 on. The buffer holds 32 KiB at any PAGES and the
link quota stays 8,192 bytes, so throughput does not change. Most of the
remaining excess over the estimate lies in the page link table and its read
ports in the buffer manager, the ingress write FIFOs and the schedulers'
prefetch FIFOs and remap tables, none of which scale further with PAGES.
The design was neither padded nor cut to reach a size.

The locked limits plan 62,000 cells, twice the requirements' estimate of
31,000. The size check allows 1.5 times the planned figure, and 38,136 logic
cells lie within that bar for either figure (93,000 or 46,500), but the
locked figure misstates the requirements, so it is listed as pending.
