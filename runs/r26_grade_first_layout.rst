=================================================
R26 Speed grade, first layout at release settings
=================================================

1 Run
=====

Run R26 laid out the speed grade ``135-strip`` from its own synthesis at 7.407 ns with every layout
setting of the release, through the clock tree and global routing, on the working tree after commit
e0734df (the settings of commit 8025728, with the release's tree options). Its purpose was to find the
path classes that the cut from 8.695 to 7.407 ns leaves failing.

Synthesis of the grade's sources (the release's RTL with ECO 1) at 7.407 ns gave 42,132 cells, 7,818
of them registers, and 2,083,761 um2 with the ten macros, against 41,142 cells and 2,075,370 um2 for
the release's netlist at 8.695 ns. The floorplan check measured 820,800 um2 of cells entering global
placement, a starting utilization of 55.92% against the strip's target of 55% (within one point).

2 Results
=========

Placed with ideal clocks, the slow corner gave a worst setup slack of -0.05 ns and a TNS of -0.35 ns,
all of it in the bank read data registers, within the 0.37 ns that placement may leave. After the
release's clock tree (all skew within 0.15 ns) the SRAM clock script made each SRAM clock trail its
registers with 16 buffers, and global routing gave the figures below, from the layout tool's timer on
global-route parasitics.

::

   [INFO FLW-0991] global route: setup slack -0.266 ns, hold slack 0.100 ns, TNS -80.357 ns

Table 1 gives the worst setup slack of each class of endpoints at global route and the number of
endpoints below zero.

.. table:: Table 1. Worst setup slack by class, R26 at global route (ns)

   ===============================================  ======  ========  ====================================
   Class                                            Worst   Failing   Worst start
   ===============================================  ======  ========  ====================================
   Bank read data registers                         -0.265  512       u_bank_7 A_DOUT
   Descriptor queue read, scheduler A (next_desc)   -0.030  1         queue A B_DOUT
   Link inputs (u_ingress_N.link_index)             +0.039  0         link2_valid
   Scheduler B page register (cur_page)             +0.138  0         u_ingress_1.write_head
   Descriptor queue read, scheduler B (next_desc)   +0.192  0         queue B B_DOUT
   Port ready input (u_lanes.port_end)              +0.225  0         port_a_ready
   Ring crossing into the link counters             +0.555  0         u_ring_node.addr
   Core ready into the packet counters              +0.623  0         u_register_file.core_ready
   Descriptor enqueue (u_scheduler_b.write_data)    +0.831  0         u_scheduler_b.enqueue_last
   Read crossbar stage (u_bank_arbiter.rd_data_*)   +2.03   0         read data registers
   Grant registers to the SRAM inputs               +4.32   0         u_bank_arbiter.pair_wdata
   ===============================================  ======  ========  ====================================

The SRAM inputs needed 464 hold delay cells after the tree and 637 more at global route. Global
routing ended 7 tracks over the adjusted capacity. The congestion map is
``images/r26_congestion.png`` and the placement ``images/r26_placement.png``.

3 Diagnosis
===========

Only the reads of the SRAMs fail. At 7.407 ns a bank read leaves 0.34 ns between the SRAM's output
and the read data register's setup, which alone takes 0.36 ns on the scan flip-flop, and the release's
rule that each SRAM clock trails its registers by 0.05 to 0.08 ns takes another 0.2 ns of buffers. The
paths on both sides of the SRAMs have time to spare: the grant registers to the SRAM inputs 4.3 ns and
the read crossbar stage after the read data registers 2.0 ns. The classes that ECO 1's edit left slow
in release 1.1 (the counters behind the ring crossing and the acknowledge) are fast in a netlist
synthesized as a whole at 7.407 ns.

The fix that followed (R27) clocks the SRAMs ahead of their registers: the tree may spend skew on the
data paths, and the trail rule is dropped for the grade. A later clock at the read data registers
would have cost the read crossbar stage and given the SRAM inputs no hold slack.

Not run in R26: detailed routing and sign-off.
