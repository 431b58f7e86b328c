=====================================================
R33 Record of the released levels and their memory
=====================================================

1 Run
=====

Run R33 was ``make signoff-levels SIGNOFF_FLAGS=--record SIGNOFF_PARALLEL=2 SIGNOFF_CORES=4`` on
the routed layouts of release 1.2 (commit 425e45e, the DEF sums of R31), on a machine with 48 GB and
its swap turned off. A record run runs the kit's extra DRC rules (862 rules in all), which a release
run above 10,000 cells leaves out. The sign-off loop wrote each level's peak memory with
``scripts/peak_memory.py``, which samples the resident memory of the level's whole process tree
every two seconds. A first start of the same target ran its loop in the system shell, whose
``jobs`` has no ``-r``, so the loop's limit did not hold and all five levels started at once. It was
stopped within a minute, and the target now runs its recipe in bash, as ``make signoff`` runs the
loop through the check runner.

2 Results
=========

.. table:: Table 1. Record run of the released levels

   ==============  ==================================================  =========  ========  =========
   Level           Verdict                                             Peak       Peak at   Run
                                                                       (MiB)      (s)       (s)
   ==============  ==================================================  =========  ========  =========
   135-strip       SIGNOFF PASS, 30 passed                             16,491     1,839     3,996
   strip-eco1      SIGNOFF PASS, 30 passed                             13,375     1,234     4,139
   base-eco1       SIGNOFF PASS, 30 passed                             14,835     3,179     4,306
   strip           SIGNOFF PASS, 30 passed                             13,426     2,101     3,710
   base            SIGNOFF PASS, 29 passed                             13,529     2,293     4,419
   ==============  ==================================================  =========  ========  =========

The base passes 29 checks, since its frozen table is not applicable. The record check is not
applicable in a record run, which writes the figures instead. Every figure
came out equal to the file's, so ``runs/signoff.csv`` did not change. No level reached 16.2 GiB, so two
levels at a time take at most about 32 GiB of the machine's 48 GB, and three could take 48 GiB,
more than it has. The sign-off loop of ``make signoff`` therefore runs two levels at a time on seven
cores each by default (``SIGNOFF_PARALLEL``, ``SIGNOFF_CORES``), for the record run and the release
run alike. Run R35 measured the low-power revision, and the release run R36 measured every level
without the extra rules.
