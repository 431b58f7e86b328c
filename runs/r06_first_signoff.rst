======================================
R06 First full sign-off, base revision
======================================

1 Run
=====

The sign-off command ran on the routed base of R05 (flow of commit e59ee3a, RTL of commit bcc6267), in
both modes at the slow, typical and fast corners, and again on the same flow after the names of the
reset tree and the SRAM clock and hold cells were fixed (commit 5fb1e34). The failing lines are
grouped by class below, with their diagnosis.

2 Results by class
==================

Table 1 gives the failures of the first two runs by class.

.. table:: Table 1. First two sign-off runs

   ===================================  ===============================  ===============================
   Check class                          Layout of e59ee3a                Layout of 5fb1e34
   ===================================  ===============================  ===============================
   lock, design, size, bench, coverage  pass                             pass
   placement, grid, antenna, macros     pass                             pass
   routing                              pass                             pass
   lvs                                  pass                             pass
   drc                                  not finished (run stopped)       not finished (run stopped)
   rtl, equiv, structure, crossings,    could not run                    could not run
   power, ir, gatesim (final netlist)
   parasitics, slack, clocks,           could not run                    parasitics fail, the rest pass
   electrical, sdc, constrained,
   exceptions, corners
   mutants                              25 of 30, fail (bar 26)          pass
   ===================================  ===============================  ===============================

.. code-block:: text

   ERROR rtl  yosys exited with 1: final.v:178977: ERROR: Cannot add cell
         `\reset_tree__00895__0_0' because a signal with the same name was already created
   ERROR parasitics  [ERROR STA-1670] slow_1p08V_125C.spef line 44855, syntax error
   FAIL  parasitics  1000 of 52146 loaded nets have no or partial parasitics:
         scan_en_tree_0_0, scan_en_tree_0_1, ...

3 Diagnosis and fixes
=====================

Every check that reads the netlist written from the routed DEF stopped on names. The reset tree hook
gave each new buffer and its output net the same name, which a Verilog netlist cannot hold, and the
SRAM hold hook built cell names from instance names that kept the layout tool's escape characters,
which the extracted SPEF could not parse. Both hooks now give buffers and nets distinct names without
escapes (commit 5fb1e34). The second run then stopped on the scan enable tree, which had the same
fault, and it was fixed the same way (commit d83c240). Timing at every corner already passed on the
second run.

The first run's mutation check caught 25 of 30 mutants over all modules, one short of the bar. The
testbench gained single-bit header errors on all 30 header bits of every link, discard and drop charges
of one to five pages checked against the quota, full-quota fills with the ports stopped (which expose a
page granted twice or leaked), short flushes that clear while packets are queued or reads are in
flight, and remap refusals on a header held back for a spare page. The second run caught enough to
pass, and the final bench catches 29 of 30 and 17 of 20 (commit of the testbench change in R07).

The layout tool's extraction had read setup +0.974 ns and hold +0.091 ns on this layout; the second
sign-off run read setup +0.962 ns at the slow corner. DRC did not finish in either run, because both
were stopped to run on the corrected layout; its back-end rules had reported no marker when the first
was stopped.
