===========================
Cassowary-AGG Design Review
===========================

1 Review
========

The plan was reviewed before any design work by working concrete cases through it step by step: area
and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A fault was recorded only when it could be shown with a failing
case, and the plan was then fixed. Findings R1 to R14 come from that review. A second pass over the
fixed plan found six more cases, S1 to S6, which were held for the plan and fixed in it. A reading of
the routed and signed-off base revision (run R07) found L1 to L8, which changed the floorplan. The plan
of ECO 1 was reviewed in the same way before its work began and found E1 to E5, and a reading of
release 1.0's record, README, pending list and mutants report found F1 and F2. The plan of the 135 MHz
grade was reviewed in the same way before its work began and found G1 to G5, the plan of the
low-power revision found H1 to H6, and the plan of the revision with spare cells found K1 to K5.

Table 1 gives every finding with its fix and the test or run that covers it. Testbench runs are named
by their plusargs. R10 to R14 and L1 to L3 are physical or timing findings. They are covered by the
placed and routed runs of both revisions recorded in ``runs/`` (R10 and R14 by the strip's runs R08,
R18 and R19 and by the three-edge pin comparison of ``scripts/compare_pins.py``), by the floorplan
check (``scripts/check_floorplan.tcl``) on every placed design and by the hold slack at sign-off, not
by the testbench.

.. table:: Table 1. Findings

   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | ID   | Failing case                       | Severity | Fix, or reason for none            | Covered by                   |
   +======+====================================+==========+====================================+==============================+
   | R1   | Allocator double grant. The search | serious  | At most one grant every two        | pipeline model with grants   |
   |      | for a grant ran while the previous |          | cycles, so every search sees the   | in consecutive slots,        |
   |      | grant was still clearing its       |          | bitmap left by the previous grant. | +test=alloc, RTL assertion   |
   |      | bitmap bit, so two ingress units   |          |                                    | that no page is granted      |
   |      | requesting in consecutive cycles   |          |                                    | twice                        |
   |      | at a page boundary got the same    |          |                                    |                              |
   |      | page. With four links in phase     |          |                                    |                              |
   |      | this recurs every 320 cycles, at   |          |                                    |                              |
   |      | every page boundary.               |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R2   | Lost descriptor. A descriptor      | serious  | A round-robin enqueue arbiter at   | +test=conflicts              |
   |      | queue has one write port. When two |          | each scheduler, with a holding     |                              |
   |      | ingress units finished packets in  |          | register for each ingress.         |                              |
   |      | the same cycle, one descriptor was |          |                                    |                              |
   |      | lost and its pages kept a reader   |          |                                    |                              |
   |      | count of 2 for good.               |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R3   | Short packets. A one-beat frame    | serious  | DT 0x00 to 0x0F are one beat, one  | +test=short                  |
   |      | start failed the length check, and |          | page and one read word, and the    |                              |
   |      | with its 16-bit field taken as a   |          | field is passed on as data.        |                              |
   |      | word count a scheduler would have  |          |                                    |                              |
   |      | read pages that the packet does    |          |                                    |                              |
   |      | not own.                           |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R4   | Lost credits. When two pages of    | serious  | A return counter for each link     | +test=credits, message model |
   |      | one link were freed in one cycle   |          | that takes up to three increments  |                              |
   |      | (split VCs, one reader each), one  |          | a cycle and sends one pulse a      |                              |
   |      | pulse was sent, and the link ran   |          | cycle.                             |                              |
   |      | out of credit within a frame or    |          |                                    |                              |
   |      | two.                               |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R5   | Quota against line length. With    | serious  | Largest packet 8,192 bytes, longer | +test=workload, +test=errors |
   |      | line-synchronized links the last   |          | ones dropped at the header with    | (oversize packet)            |
   |      | link served holds about 1.74       |          | their charge returned. The         |                              |
   |      | lines, so lines above about 4.6 KB |          | sustained rate is stated for       |                              |
   |      | stall the link and a packet above  |          | 3,840-byte lines, which need about |                              |
   |      | 8 KiB deadlocks it.                |          | 14 of the 16 pages.                |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R6   | Credits of dropped packets. A      | serious  | Every accepted packet returns its  | +test=errors (two-bit header |
   |      | packet dropped at its header took  |          | charge exactly once, with the      | error on a long packet, both |
   |      | no page, so its charge never came  |          | charge defined from its beats.     | ports disabled, count back   |
   |      | back, and three bad headers        |          |                                    | to 16)                       |
   |      | stopped a link. A packet with no   |          |                                    |                              |
   |      | port enabled leaked in the same    |          |                                    |                              |
   |      | way.                               |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R7   | Register handshake across a reset  | serious  | Four-phase level handshake, held   | +test=ring_reset (after one  |
   |      | of one domain. A toggle handshake  |          | registers without reset, the core  | and after two accesses,      |
   |      | reset on one side alone replayed a |          | ready flag synchronized into       | during a write),             |
   |      | phantom access, and the ring node  |          | clk_ring, an error response while  | +test=core_reset (during the |
   |      | could not see a core reset to      |          | the core is not ready.             | reset and in the first cycle |
   |      | answer it with an error.           |          |                                    | after it)                    |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R8   | Credits after a core reset alone.  | serious  | After every core reset the block   | +test=core_reset (one link   |
   |      | The decoder kept its old count     |          | sends the whole quota as pulses,   | at zero credits, one at      |
   |      | while the block emptied the        |          | and the decoder clears its count   | half)                        |
   |      | buffer, so the link stalled for    |          | on rst_core_n, as the integration  |                              |
   |      | good.                              |          | notes require.                     |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R9   | Remap change in mid-traffic. The   | serious  | Both tables are read once at the   | +test=remap                  |
   |      | fan-out was fixed at the ingress   |          | header, and each port's output     |                              |
   |      | but the table was read again at    |          | data identifier goes into its      |                              |
   |      | the output, so a disabled entry    |          | descriptor.                        |                              |
   |      | leaked pages and a remapped VC     |          |                                    |                              |
   |      | split a frame.                     |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R10  | Strip against the bottom band. The | serious  | The stack stands at the same       | scripts/check_floorplan.tcl  |
   |      | macro stack is about 1,100 um, so  |          | height in both revisions, from the | (band height and equal       |
   |      | taking the strip from the north    |          | 189.0 um band to 1,287.5 um above  | columns), placed and routed  |
   |      | left a bottom band of about 190 um |          | the core's south edge. The base    | runs of both revisions in    |
   |      | instead of the 280 um planned.     |          | keeps about 103 um of reserve at   | runs/                        |
   |      |                                    |          | its north edge and the strip about |                              |
   |      |                                    |          | 5 um, and most scheduler logic     |                              |
   |      |                                    |          | stands in the spine.               |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R11  | Channel mouths. Each two-bank      | serious  | Bit masks and BIST tied in the     | global-route congestion and  |
   |      | channel took about 286 wires       |          | wrapper, one shared write-data bus | overflow at the mouths in    |
   |      | through one 90 um mouth on Metal3  |          | for each bank pair, no straps or   | the routed runs in runs/, no |
   |      | and Metal5, 67 to 76% of the raw   |          | hold buffers in the mouths. The    | straps at the mouths in      |
   |      | tracks, which is over capacity     |          | channels are 92.16 um high on the  | scripts/check_floorplan.tcl  |
   |      | with the usual layer adjustments.  |          | row grid, and their height is      |                              |
   |      |                                    |          | judged at global route.            |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R12  | Outline from the area before scan. | serious  | Starting utilization is measured   | starting utilization in      |
   |      | Sizing at 48% before the scan swap |          | on the netlist entering global     | scripts/check_floorplan.tcl, |
   |      | gave 53 to 57% after it, and the   |          | placement, with scan flip-flops in | in CI and in the placed runs |
   |      | strip would have landed at 61 to   |          | and synthesis buffers removed, and | of both revisions in runs/   |
   |      | 65%.                               |          | CI measures it the same way. Both  |                              |
   |      |                                    |          | core heights are derived from that |                              |
   |      |                                    |          | area, 48.0% for the base and 55.2% |                              |
   |      |                                    |          | for the strip.                     |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R13  | SRAM input hold. Data input hold   | minor    | Hold delay is placed at the grant  | hold slack before detailed   |
   |      | is 0.9 to 1.2 ns at the slow       |          | register outputs in the spine. The | routing in the routed runs   |
   |      | corner rather than 0.85 ns, on all |          | released revisions clock each SRAM | in runs/, sign-off hold      |
   |      | 600 inputs. The finding also held  |          | 0.05 to 0.08 ns after its          | slack at the fast and slow   |
   |      | that clocking the SRAMs early      |          | registers, which adds that much to | corners                      |
   |      | would add to it, which is wrong    |          | the hold and is kept as they were  |                              |
   |      | (G5).                              |          | signed off. An earlier SRAM clock  |                              |
   |      |                                    |          | gives the inputs more hold slack,  |                              |
   |      |                                    |          | and the 135 MHz grade uses that    |                              |
   |      |                                    |          | lead (G5).                         |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | R14  | West pins in the strip. A rule     | minor    | The west group has fixed           | pin sides and west pins      |
   |      | tied to the lower half of the west |          | coordinates within the band's      | within the band in           |
   |      | edge moved every west pin when the |          | height in both revisions.          | scripts/check_floorplan.tcl, |
   |      | die got shorter, and pins facing   |          |                                    | three-edge pin comparison at |
   |      | the macros had only the core       |          |                                    | the strip's sign-off         |
   |      | margin to reach the band.          |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | S1   | Runaway packet. A packet longer    | serious  | Held for the plan. The charge is   | +test=errors                 |
   |      | than the link's quota (its end     |          | capped at QUOTA, a packet known to |                              |
   |      | missed, or WC above 8,186) needed  |          | be bad or past its word count is   |                              |
   |      | more credit than the link holds,   |          | no longer written, linkN_ready     |                              |
   |      | so linkN_ready stayed low and the  |          | stays high until its last beat,    |                              |
   |      | link hung.                         |          | and the charge is returned then.   |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | S2   | Short core reset during a register | serious  | Held for the plan. The core ready  | +test=core_reset,            |
   |      | access. A core reset shorter than  |          | flag stays low after the core      | +test=reset_write            |
   |      | a ring cycle went unseen by the    |          | reset until the core has seen the  |                              |
   |      | ring node, and the reset core then |          | request low, so the ring node      |                              |
   |      | executed the pending request as if |          | always sees it and ends the access |                              |
   |      | it were new.                       |          | with an error. A request that the  |                              |
   |      |                                    |          | core sees in the first 15 cycles   |                              |
   |      |                                    |          | after its reset clears the flag    |                              |
   |      |                                    |          | again, because the node may have   |                              |
   |      |                                    |          | raised it on a flag sampled before |                              |
   |      |                                    |          | the reset.                         |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | S3   | Substitution across classes. An    | serious  | Held for the plan. A substitution  | +test=remap                  |
   |      | entry that turned a short data     |          | between a short and a long type is |                              |
   |      | type into a long one, or the       |          | refused, the original type is      |                              |
   |      | reverse, made a scheduler read a   |          | kept, and the port's remap error   |                              |
   |      | one-word packet as a long one or   |          | counter and IRQ bit count it.      |                              |
   |      | cut a long one to its header.      |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | S4   | Stalled output port. A receiver    | serious  | Held for the plan. A flush setting | +test=flush                  |
   |      | that stopped taking beats kept its |          | for each port drains its           |                              |
   |      | pages held, credits ran out on     |          | descriptors and releases their     |                              |
   |      | every link, and the other port     |          | pages without sending, so the      |                              |
   |      | stopped too.                       |          | other port keeps running.          |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | S5   | Initial credits. Pulses sent at    | serious  | Held for the plan. The initial     | +test=credits,               |
   |      | once after the core reset could    |          | quota pulses start 16 core cycles  | +test=core_reset             |
   |      | reach a decoder that was still in  |          | after the block's reset ends, and  |                              |
   |      | reset behind a slower              |          | the decoder must be out of reset   |                              |
   |      | synchronizer, and were lost for    |          | by then.                           |                              |
   |      | good.                              |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | S6   | Ring ports without ready. The ring | serious  | Held for the plan. ring_in_ready   | +test=ring, +test=ring_reset |
   |      | had no flow control, so a request  |          | and ring_out_ready are added,      |                              |
   |      | arriving while the node was busy,  |          | ring_in_ready is low during the    |                              |
   |      | or a frame arriving while ring_out |          | ring reset, and frames leave       |                              |
   |      | was stalled, was lost.             |          | ring_out in the order in which     |                              |
   |      |                                    |          | they were taken on ring_in, each   |                              |
   |      |                                    |          | response in the place of its       |                              |
   |      |                                    |          | request.                           |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | L1   | Global route ended 21 tracks over  | minor    | Supply via stacks kept 45 um off   | runs R14 to R18,             |
   |      | before detailed routing (R07),     |          | the spine's edges and 125 um off   | scripts/check_floorplan.tcl  |
   |      | beside the via stacks of the       |          | the channel mouths, no cells above |                              |
   |      | straps nearest the spine's edges   |          | the columns, Metal3 reserve 0.35,  |                              |
   |      | and in the die margins.            |          | and the synthesized logic kept in  |                              |
   |      |                                    |          | both revisions. Overflow 0 in the  |                              |
   |      |                                    |          | base and 2 tracks in the strip     |                              |
   |      |                                    |          | (R18).                             |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | L2   | Units not held to the band. The    | minor    | Not fixed. Held at the foot, the   | runs R09 to R13, pin-stage   |
   |      | ingress registers spread over the  |          | units need about 1,090 nets a pair | distances noted by           |
   |      | whole spine, and the input         |          | through a band that passes about   | scripts/check_floorplan.tcl  |
   |      | registers of ingress 0 stood up to |          | 700, and smaller fences or net     |                              |
   |      | 1.3 mm from the link0 pins.        |          | weights moved whole units to the   |                              |
   |      |                                    |          | far end (R09 to R13). The units    |                              |
   |      |                                    |          | are placed freely; the             |                              |
   |      |                                    |          | specification states their places  |                              |
   |      |                                    |          | (section 8.3).                     |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | L3   | Strip without the north reserve,   | minor    | Judged at global route (R08: 22    | runs R08, R18 and R19        |
   |      | with the spine already at 80 to    |          | tracks, as the base). The macros   |                              |
   |      | 100% in the congestion map.        |          | keep their places.                 |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | L4   | Tool names outside the tool layer, | minor    | The program check is a target of   | CI run of each landing       |
   |      | in the README and in the CI        |          | the tool layer's make include; the |                              |
   |      | script.                            |          | README speaks of the equivalence   |                              |
   |      |                                    |          | checker.                           |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | L5   | The cells_limit pending row listed | minor    | Row removed; the specification     | signoff size check           |
   |      | no miss.                           |          | states the estimate, the plan of   |                              |
   |      |                                    |          | the limits and the measured count  |                              |
   |      |                                    |          | (section 3.1).                     |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | L6   | Mutant in the discard round robin  | minor    | A discard sequence in the errors   | +test=errors, mutant 107 of  |
   |      | of the buffer manager survived on  |          | run: ten discards in a row on each | the second draw caught       |
   |      | a second draw. It shows only when  |          | link alone, in the order 1, 2, 3,  |                              |
   |      | a lone discard on one link follows |          | 0, then on two and three links at  |                              |
   |      | the walker's service of the link   |          | once, with the counters,           |                              |
   |      | before it.                         |          | interrupts and credits checked.    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | L7   | Scan ports in shift mode had no    | minor    | 16 ns of the 40 ns shift period    | shift-mode slack at sign-off |
   |      | budget, so any chip path passed.   |          | outside the block each way, as for |                              |
   |      |                                    |          | the ring ports; stated in the      |                              |
   |      |                                    |          | integration notes.                 |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | L8   | make signoff had not run as one    | minor    | Run from a clean clone for both    | run R19                      |
   |      | command from a clean checkout.     |          | revisions (R19).                   |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | E1   | ECO frozen table and targets. A    | serious  | The ECO levels keep ports, pins,   | frozen and goals checks of   |
   |      | [frozen] table that keeps          |          | pin order, outline and clock tree, | both ECO levels, runs R22    |
   |      | placement fails on every cell that |          | and hold placement by goals on     | and R23                      |
   |      | the ECO removes, and one without   |          | cells added, removed, resized and  |                              |
   |      | targets of its own passes an ECO   |          | moved and nets rerouted, derived   |                              |
   |      | that rebuilds much of the layout.  |          | from the edit before their first   |                              |
   |      |                                    |          | sign-off run (specification,       |                              |
   |      |                                    |          | section 11.4).                     |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | E2   | Saturation tests against the       | moderate | One run saturates one counter of   | +test=saturation of the ECO  |
   |      | bench's budget. A counter needs    |          | each kind at once (334,635 cycles, | bench, runs R23              |
   |      | 65,535 events and a packet counter |          | 4.1 s), with short and ring_reset  |                              |
   |      | a page for each, so one run per    |          | joined in one run; its watchdog    |                              |
   |      | counter would pass the limit of    |          | comes from its own cycle count. A  |                              |
   |      | twelve runs and 40 s.              |          | link stores at most one packet     |                              |
   |      |                                    |          | every five cycles, not one every   |                              |
   |      |                                    |          | two.                               |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | E3   | Floorplan check of an ECO          | moderate | An eco stage reads the routed ECO  | make check-floorplan-eco on  |
   |      | revision. The released stage reads |          | layout, follows the scan paths and | both ECO revisions (R22,     |
   |      | a placed database that the ECO     |          | the scan enable through buffers,   | R23); seen failing on a      |
   |      | never builds, and would count the  |          | delay cells and inverters in their | layout with scan_in[3] cut   |
   |      | clock tree and the repair cells as |          | polarity, and takes starting       | off                          |
   |      | starting utilization.              |          | utilization from the released      |                              |
   |      |                                    |          | floorplan plus the added cells.    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | E4   | Record before release. A release   | moderate | A record run of all four levels    | run R23; the release run R24 |
   |      | run compares every level with      |          | (R23) is committed before the      | compared all four levels     |
   |      | runs/signoff.csv, which held no    |          | release run.                       | with it (19 of 19 figures    |
   |      | row for the ECO levels.            |          |                                    | each)                        |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | E5   | Strip outline goal beside its      | minor    | The goal stands in                 | goals check of               |
   |      | frozen table. The strip's file     |          | signoff/outline_strip.toml, which  | cassowary_agg-strip-eco1     |
   |      | held both its die-area goal and    |          | both strip levels include.         |                              |
   |      | its frozen table against the base, |          |                                    |                              |
   |      | so the strip ECO level could not   |          |                                    |                              |
   |      | take the goal without the wrong    |          |                                    |                              |
   |      | frozen table.                      |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | F1   | Mutants 4 and 104 of the sign-off  | moderate | Mutant 104 (idle reads of bank 5)  | +test=conflicts, mutant 104  |
   |      | draw survived with no test.        |          | delays port B by up to 4 cycles    | caught; mutant 4 listed as a |
   |      |                                    |          | beside port A traffic; the         | survivor                     |
   |      |                                    |          | conflicts run now checks that      |                              |
   |      |                                    |          | delay. Mutant 4 needs a read to    |                              |
   |      |                                    |          | wait past a flush: the shortest    |                              |
   |      |                                    |          | flush is 27 cycles and the longest |                              |
   |      |                                    |          | bank wait 9, so no port sequence   |                              |
   |      |                                    |          | shows it (specification, section   |                              |
   |      |                                    |          | 10.4).                             |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | F2   | Timing models ask up to 17.5 ps    | minor    | Cause found: the layout tool's     | make check-views,            |
   |      | more hold at link2_valid than the  |          | timer, which writes the models,    | pessimistic within 50 ps     |
   |      | routed netlist, cause unknown.     |          | shortens the early delay of a gate | (R22)                        |
   |      |                                    |          | whose two inputs carry one signal, |                              |
   |      |                                    |          | and the sign-off timer does not.   |                              |
   |      |                                    |          | The models stay pessimistic;       |                              |
   |      |                                    |          | stated in the integration notes,   |                              |
   |      |                                    |          | section 7.                         |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | G1   | Way to a listed miss. The plan     | serious  | A target that three different,     | the grade's sign-off runs    |
   |      | named no way past a target that    |          | well-founded attempts miss stays   | and pending list             |
   |      | the layout misses. The global      |          | listed with its best figure. The   |                              |
   |      | route stops at its slack gate, so  |          | best placed database is then       |                              |
   |      | neither views nor a release could  |          | routed with the grade's route gate |                              |
   |      | follow without easing the target.  |          | set to that figure and the reason, |                              |
   |      |                                    |          | so the views and the release go    |                              |
   |      |                                    |          | on. No target is eased.            |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | G2   | Lane rate behind the bench's       | moderate | The figures are stated for         | +test=workload on the        |
   |      | figures. The plan read 800 words   |          | 1.76 Gb/s lanes. At 1.5 Gb/s       | sources of the grade,        |
   |      | per 1,000 cycles at 135 MHz as the |          | (increment 0xB1C7) the grade       | throughput goals at its      |
   |      | rate of 1.5 Gb/s lanes. The bench  |          | carries only the release's data    | sign-off                     |
   |      | keeps the reset increment 0xD0B2,  |          | rate, with links at most one word  |                              |
   |      | which paces 1.76 Gb/s lanes at     |          | per 5.87 cycles (specification,    |                              |
   |      | 135 MHz, and a port at four        |          | section 12.2).                     |                              |
   |      | 1.5 Gb/s lanes carries only 0.694  |          |                                    |                              |
   |      | words a cycle.                     |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | G3   | Area headroom of the strip. The    | serious  | The headroom and the grade's       | floorplan check of           |
   |      | strip entered placement about      |          | synthesized area are derived in    | 135-strip, synthesis of R26  |
   |      | 8,800 um2 below the floorplan      |          | the specification, section 12.6.   |                              |
   |      | check's bar of about 822,000 um2,  |          | The cell area entering placement   |                              |
   |      | before ECO 1's 3,255 um2 and any   |          | is taken from the floorplan check  |                              |
   |      | cells that the shorter period      |          | before any layout figure of the    |                              |
   |      | adds, and the plan counted on room |          | grade is used.                     |                              |
   |      | for timing work.                   |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | G4   | Read latency bound. A stage behind | serious  | No stage and no two-cycle read.    | testbench runs on the        |
   |      | the banks or a two-cycle bank read |          | The bank read closes by the SRAM   | sources of the grade, runs   |
   |      | would close the bank read at       |          | clock's lead and by placement, and | R26 and R27, sign-off of the |
   |      | 135 MHz, but it adds an edge to    |          | the read pipeline keeps its six    | grade                        |
   |      | the read pipeline (specification,  |          | edges (specification, sections     |                              |
   |      | Table 6) and breaks the 6-cycle    |          | 12.1 and 12.4).                    |                              |
   |      | read latency of the requirements   |          |                                    |                              |
   |      | and the prefetch FIFO's sizing     |          |                                    |                              |
   |      | from it.                           |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | G5   | Cost of an earlier SRAM clock. R13 | moderate | R13 and Table 15 corrected. The    | runs R26 and R27, hold slack |
   |      | and the specification's Table 15   |          | grade's clock tree may spend up to | at sign-off of the grade     |
   |      | held that clocking the SRAMs early |          | 0.6 ns of skew on data paths, and  |                              |
   |      | adds to the hold at their inputs.  |          | the SRAM clock script only reports |                              |
   |      | An earlier SRAM clock gives those  |          | each pin's lead. R27 gave leads of |                              |
   |      | inputs more hold slack and costs   |          | 0.20 to 0.47 ns and 371 SRAM hold  |                              |
   |      | setup on the grant register to     |          | delay cells, against 1,101 in R26. |                              |
   |      | SRAM paths instead, which had 4.3  |          |                                    |                              |
   |      | to 5.7 ns to spare (R26).          |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | H1   | Reset in a gated group's enable. A | serious  | Every new gate of a group with a   | the testbench's runs on the  |
   |      | clock gate whose enable is only    |          | reset is open during reset (enable | revision's RTL, four-state   |
   |      | its group's load condition is shut |          | is the load condition or rst_n     | check of the revision's RTL  |
   |      | during reset. A register with a    |          | low), as the release's gates are.  |                              |
   |      | reset value (free_map resets to    |          | Groups without a reset gate on     |                              |
   |      | all ones) then sees no clock edge  |          | their load condition alone         |                              |
   |      | in a two-state simulation that     |          | (specification, section 13.3).     |                              |
   |      | starts in reset, keeps its         |          |                                    |                              |
   |      | power-up value, and every bench    |          |                                    |                              |
   |      | run stalls.                        |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | H2   | Idle cycles in the power figure.   | moderate | The power over the workload's      | runs R32 and the revision's  |
   |      | The workload's power averages the  |          | eight measured line periods        | power window run             |
   |      | whole bench run, of which about    |          | (42,580 to 209,891 ns) is reported |                              |
   |      | 18% is reset, drain and slow ring  |          | for strip-eco1 and the revision    |                              |
   |      | reads, where gated registers stand |          | from one analysis configuration,   |                              |
   |      | still. A change that saves power   |          | and the revision must be 10% below |                              |
   |      | only there could meet 44.0 mW      |          | strip-eco1 there as well           |                              |
   |      | while the block under traffic      |          | (specification, section 13.2).     |                              |
   |      | saves little.                      |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | H3   | Clock insertion delay of a         | serious  | Goals on the mean clk_core arrival | the sign-off goals on the    |
   |      | drop-in. The chip balances its     |          | in mode func within 0.10 ns of     | clock arrival of the         |
   |      | tree against the clk_core arrival  |          | strip-eco1's at each corner, in    | revision                     |
   |      | of strip-eco1 (mean 1.948, 1.233   |          | the locked limits. The revision's  |                              |
   |      | and 0.825 ns). New clock gates and |          | tree is read against them after    |                              |
   |      | a tree built for power move it,    |          | the tree is built and at global    |                              |
   |      | and a drop-in that moves it breaks |          | route.                             |                              |
   |      | the chip's hold or setup at the    |          |                                    |                              |
   |      | block's ports.                     |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | H4   | Sign-off memory with the extra DRC | serious  | Each level's peak memory is        | run R33, the record run and  |
   |      | rules. Release 1.2 ran five levels |          | measured by the sign-off loop of   | the release run with the     |
   |      | at once with a swap file that no   |          | the make target                    | defaults                     |
   |      | committed file makes. A new        |          | (scripts/peak_memory.py), and its  |                              |
   |      | machine has 48 GB and no swap, and |          | default parallelism and cores per  |                              |
   |      | a record run, which runs the kit's |          | level are set from it so that the  |                              |
   |      | extra DRC rules, needs more memory |          | six-level record and release runs  |                              |
   |      | per level than a release run.      |          | fit 48 GB with no swap.            |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | H5   | Area window of the frozen outline. | serious  | Each change's cell area is derived | floorplan check of lp-strip  |
   |      | The floorplan check passes 792,660 |          | before the first layout            |                              |
   |      | to 822,018 um2 of cells entering   |          | (specification, section 13.4). A   |                              |
   |      | placement in the strip's outline,  |          | gate keeps its group's hold        |                              |
   |      | and ECO 1's function alone enters  |          | multiplexer and adds one gate cell |                              |
   |      | at about 816,000 to 821,000 um2. A |          | of 30.8 um2, and no change adds    |                              |
   |      | change that adds flops, such as    |          | flops.                             |                              |
   |      | write data held per bank instead   |          |                                    |                              |
   |      | of per bank pair (about 16,000     |          |                                    |                              |
   |      | um2), does not fit.                |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | H6   | Equivalence of held data. A        | moderate | The specification names each such  | the revision's equivalence   |
   |      | register that holds its value in   |          | register and why no port sees the  | runs, the testbench's runs   |
   |      | cycles that carry no data differs  |          | difference (section 13.3). The     | on the revision's RTL        |
   |      | from ECO 1's register in those     |          | equivalence run says what it       |                              |
   |      | cycles, so an equivalence run of   |          | proves and what it cannot, and the |                              |
   |      | the revision's RTL against ECO 1's |          | locked testbench stands for the    |                              |
   |      | reports it although no port sees a |          | rest.                              |                              |
   |      | difference.                        |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | K1   | Floorplan check blind to the       | serious  | The spares are placed and fixed in | floorplan check of lp-spare, |
   |      | spares. Spares made after global   |          | the floorplan stage before its DEF | seen failing with a spare    |
   |      | placement, the usual place, are    |          | is written, the check counts them  | set five times larger        |
   |      | not in the floorplan's DEF, so the |          | and reports their count and area   | (56.89%, R41)                |
   |      | check passes a starting            |          | apart, and it checks that each is  |                              |
   |      | utilization that leaves them out,  |          | fixed with its inputs tied.        |                              |
   |      | and a spare set that takes the     |          |                                    |                              |
   |      | total past 822,018 um2 goes        |          |                                    |                              |
   |      | unseen.                            |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | K2   | Spare flip-flops' clock, reset and | serious  | The spare flops take clk_core from | scan shift of lp-spare       |
   |      | scan pins. A tied clock leaves the |          | the port ahead of the tree,        | through every chain, the     |
   |      | flop out of the tree and the scan  |          | scan_en, and the core's            | floorplan check's scan       |
   |      | stitching, a tied scan enable      |          | synchronized reset before the      | enable tree, the trial       |
   |      | breaks a chain in shift, and a     |          | reset trees are built, and the     | change R43                   |
   |      | reset tied high leaves a change to |          | stitching puts them into chains 0  |                              |
   |      | find room on a reset leaf already  |          | to 6. Only D is tied.              |                              |
   |      | at its fanout limit, none of which |          |                                    |                              |
   |      | metal alone can mend.              |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | K3   | Islands in the bank channels. The  | serious  | No island stands in a channel or   | the spare map and global     |
   |      | channels' mouths are where the     |          | within 40 um of a mouth. One       | route of lp-spare (R41, R42) |
   |      | global route ran over before (R11, |          | island on the spine edge below     |                              |
   |      | R34), and an island in a channel   |          | each mouth serves the channel's    |                              |
   |      | adds cells and tie wires there.    |          | logic, whose far registers then    |                              |
   |      |                                    |          | lie up to 930 um from it.          |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | K4   | A used spare's name. A spare flop  | moderate | The layout keeps the name. The     | the trial change's sign-off  |
   |      | that becomes a register keeps its  |          | trial change's equivalence steps   | and own equivalence (R43)    |
   |      | instance name, which the RTL does  |          | pair the spare with the RTL        |                              |
   |      | not have, so an equivalence step   |          | register by the checkers' own      |                              |
   |      | that pairs registers by name       |          | pairing, shown on a run without a  |                              |
   |      | fails, while renaming the cell     |          | name map.                          |                              |
   |      | changes the base layers that the   |          |                                    |                              |
   |      | frozen check compares.             |          |                                    |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
   | K5   | Slack for a metal-only change.     | serious  | The floor adds the delay of a      | make spare-detour and make   |
   |      | Area recovery that sizes the       |          | detour through two spare gates at  | slack-floor in make signoff  |
   |      | netlist down to the 0.43 ns floor  |          | the plan's largest island          | (R48)                        |
   |      | leaves no room for a change that   |          | distance, measured on the          |                              |
   |      | cannot resize or buffer and runs   |          | delivered layout (0.660 ns, floor  |                              |
   |      | out to an island and back.         |          | 1.090 ns), and only dead logic was |                              |
   |      |                                    |          | removed. The repairs at global     |                              |
   |      |                                    |          | route estimate the wires with the  |                              |
   |      |                                    |          | sign-off corner's scaling and keep |                              |
   |      |                                    |          | 1.2 ns of setup slack, so that no  |                              |
   |      |                                    |          | weak cell drives a long net on a   |                              |
   |      |                                    |          | path below the floor.              |                              |
   +------+------------------------------------+----------+------------------------------------+------------------------------+
