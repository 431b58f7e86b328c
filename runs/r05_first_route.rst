===================================
R05 First routed base, clock to GDS
===================================

1 Run
=====

The placed base of R04 was taken through the clock tree, timing repair,
global and detailed routing, antenna repair, fill and GDS by the flow of
commit e59ee3a, on the RTL of commit bcc6267. Eleven runs of the later stages
led to the result below. Timing figures come from the layout tool's own
extraction, read at both corners. The sign-off command's own run on this
layout is recorded in R06.

2 Causes and fixes
==================

Placement had buffered the synchronized resets into chains up to 31 buffers
deep, which missed recovery by 4.26 ns once the clocks were real. The resets
are rebuilt after placement as trees clustered by location with a fanout of
8, and recovery then has 2.35 ns to spare.

The placement regions that held the bank data registers in their channels
also kept every other cell out, so tie cells and the buffers of the SRAM
pins ended up across the banks with 1.33 ns slews. The registers are now
fixed in place before the clock tree and the regions removed.

With stock settings the tree built 0.61 ns of skew and clocked the SRAMs up
to 0.58 ns ahead of their registers. The tree's skew is bounded at 0.15 ns,
and a hook puts buffers in front of any SRAM clock pin that still leads its
registers, after the tree and again after global routing. Hold delay for the
SRAM inputs is put right behind their drivers, at least 40 um from any
channel mouth, and redone after global routing, where those inputs had lost
up to 0.3 ns of hold.

The first global route overflowed by 576 tracks, about 340 of them in the
10 um die margin west of the bank column, because vertical wires can pass the
columns only in the spine or the margins. Per-layer adjustments of 0.35,
0.4, 0.05 and 0.1 on Metal2 to Metal5 brought it to 16 tracks on 15 edges,
all at TopMetal1 via stacks beside the channel mouths, with raw tracks still
free. Detailed routing then finished with no violation.
Table 1 compares the first and last routed runs.

.. table:: Table 1. Base revision, first and last routed runs

   ============================  ==============  ==============
   Figure                        Run 1 (GRT)     Final (GDS)
   ============================  ==============  ==============
   Setup WNS slow (ns)           +0.546          +0.974
   Setup WNS fast (ns)           n/a             +3.064
   Worst hold slow (ns)          +0.100          +0.302
   Worst hold fast (ns)          n/a             +0.091
   Recovery slow (ns)            n/a             +2.352
   GRT overflow (tracks/edges)   576 / 337       16 / 15
   Router violations             n/a             0
   Antenna nets after repair     n/a             0
   Standard-cell area (um2)      n/a             892,380
   ============================  ==============  ==============

The worst setup path is the SRAM read from ``u_bank_6.u_macro`` to
``u_bank_arbiter.g_bank[6].read_data[28]``. The flow's own IR estimate,
with its own feed points, read 0.60% on VDD and 0.84% on VSS.

3 Not run or left open
======================

Global route still ends 16 tracks over the adjusted capacity. The layout
tool's extraction is read at both corners, not per-corner RC. Five hold
cells sit within 40 um of a channel mouth. ``u_ingress_0``'s input registers
were placed in the north-west corner, 1.3 mm from their pins, and account for
most of the west-margin crowding. KLayout DRC, LVS and the stricter antenna
deck were not run by the flow itself.
