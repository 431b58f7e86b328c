============================================
R25 ECO equivalence step on a faulty netlist
============================================

1 Run
=====

Run R25 ran on the working tree after commit c285030. It gave the ECO equivalence step a routed ECO
netlist with one planted fault, to show that the step finds and names a real difference. Until then
the step had been seen failing only without a proof (run R22). The run added the target
``equivalence-eco-fault`` (``eco/eco.mk``), which writes the faulty netlist from the revision's
routed ECO netlist (``ECO_EQUIV_NETLIST``, as ``equivalence-eco`` does). It then runs the same
equivalence steps on it in ``build/REVISION/equivalence_fault/check``. The target passes only when
the checker proves a difference: its run (``EQUIV_RUN_DIFFERENCE`` in ``tools/tools.mk``) takes only
exit status 1, the checker's status for not equivalent. An equivalent verdict (0), no answer (2), a
refusal or a crash fails it. ``equivalence-eco`` is unchanged.

The inputs were the patched RTL and its synthesis stages from ``make eco-synth``, and the routed
netlists of release 1.1 (run R24). R24's routed ``6_final.v`` of ``strip-eco1`` (SHA-256
``c7bca31a...``) was copied into ``build/strip-eco1/results/ihp-sg13g2/cassowary_agg/strip-eco1/``,
and the base ECO's netlist was read from R24's build folder through ``ECO_EQUIV_NETLIST``. No layout
stage ran. The checker ran with 4 threads, as the job file sets.

2 Fault
=======

The fault is in ``eco1_cell_1021``, the NAND2 that drives the data input of
``u_register_file.packets_a[0]``, bit 0 of ``PORT_A_PACKETS``. This is the last gate of the bit's
saturation logic. Its inputs carry "not saturated" and the inverted sum bit, so the bit takes
saturated OR sum. The target changes the cell from ``sg13g2_nand2_1`` to ``sg13g2_nor2_1``, which has
the same pins A, B and Y. The bit then takes saturated AND sum: it stays 0 below saturation, and the
first packet that port A sends from 0 reads 0 in place of 1. The edit is one Perl substitution, which
must match exactly once, and it changes one line of the netlist (line 162,671 of the strip's, 164,153
of the base's, the same cell in both). ``ECO_FAULT_CELL``, ``ECO_FAULT_FROM`` and ``ECO_FAULT_TO``
set it. Every register keeps its cell and name: both netlists hold 7,818 flip-flops, and the checker
counted 7,867 stores in the reference and 7,835 in the candidate for the faulty netlist and for the
good one alike.

3 Verdicts
==========

The checker's verdict lines are in ``tools/logs/eco_equivalence_fault.txt``. Table 1 gives the runs
of the finished target and of the unchanged step. The times are the checker's own (its report's
wall time) and the whole make call's.

.. table:: Table 1. Runs of the equivalence step in R25

   =============================  =========================  ==============  ======  =======  ======
   Netlist                        Target                     Checker         Exit    Checker  make
   =============================  =========================  ==============  ======  =======  ======
   strip-eco1 with the fault      ``equivalence-eco-fault``  not equivalent  1       81.8 s   82.9 s
   strip-eco1 of R24              ``equivalence-eco``        equivalent      0       17.8 s   18.6 s
   base-eco1 with the fault       ``equivalence-eco-fault``  not equivalent  1       74.9 s   75.8 s
   strip-eco1, NAND2 resized      ``equivalence-eco-fault``  equivalent      0       n/a      19.4 s
   =============================  =========================  ==============  ======  =======  ======

On both faulty netlists the checker proved a difference and named it. The output that differs is
``ring_out_data[1]``, in frame 464 of its witness. The one differing point is the data input of the
counter's bit 0, with the registers paired by name or behaviour. The values differ (reference 1,
netlist 0) with bits 0 and 15 of the counter at 0 and scheduler A's sent-packet event high. Its
suspects are ``eco1_cell_1021`` and that register's data pin, which its report marks as proved. The
report marks its witness as incomplete, and the job writes no waves. The 32 reference registers
without a partner are those that the netlists lack: bit 0 of both schedulers' lane offsets and 30
that no port reads. Both make calls of the finished target passed (exit 0), and the unchanged step
passed on R24's netlist. Four runs of the target on the strip took 68 to 87 s in the checker, all
with the same verdict, about four times the 17 to 18 s of the good netlist.

The target also failed where it has to. With ``ECO_FAULT_TO=sg13g2_nand2_2``, an edit that changes
the drive strength and not the function, the checker proved the netlists equal and the target failed
(make exit 2). A cell that is not there (``ECO_FAULT_CELL=eco1_cell_99999``) stopped the target before
the checker ran. The target's first try failed on the right verdict, because its test spelled the
verdict word differently from the checker. Its test now matches the checker's verdict line.

4 What the two failing runs show
================================

R22's run, on a synthesized netlist with bit 15 of ``LINK_0_PACKETS`` left wrapping, ended without a
proof (exit 2), and the step failed. It shows that an undecided proof does not pass as equivalence.
It did not show that the step can find a difference. R25's run, on a routed netlist that keeps every
register and changes what a port reads after one event, ended with a proven difference (exit 1). The
checker named the output, the register input and the gate, and the step failed. Together the two runs
show that the step fails both when the checker cannot decide and when it finds a difference. A pass
(exit 0) is therefore the checker's proof, as on R24's netlists.

Not run in R25: the layout stages, the equivalence step on the good base ECO netlist (R24 passed it),
and the sign-off command. ``equivalence-eco-fault`` is not part of ``make test`` or ``make signoff``.
