# Cassowary-AGG

Cassowary-AGG is the stream replicator and aggregator of a zonal camera
deserializer. Four link ingress units take 32-bit CSI-2 packet streams from
their link decoders, correct the header ECC and write each packet once into a
shared 32 KiB paged buffer of eight 512x64 SRAM banks. Two independent output
schedulers read every packet that their remap tables enabled, regenerate its
header and send it on their own CSI-2 port at 1, 2 or 4 lanes, paced to the
lane rate. A register ring node on its own 25 MHz clock holds the tables,
port settings and counters. The block is implemented flat in IHP SG13G2 at
115 MHz, with ten SRAM macros, full scan and clock gating, in two outlines:
the base outline and the strip revision, 98.28 um shorter at the north edge
for the block above it. Release 1.0 holds both. ECO 1 makes the event
counters saturate and sets the stepping identifier to 0xCA5B, as an edit of
the routed layouts of the base and the strip, which gives the revisions
`base-eco1` and `strip-eco1`. Release 1.1 holds all four revisions. The 135 MHz speed grade,
revision `135-strip`, is laid out anew from RTL with ECO 1's function in the
strip outline and takes the place of `strip-eco1` pin for pin, for the
chip's faster link PHY. Release 1.2 adds it to the four. The low-power
revision `lp-strip` is laid out anew from RTL with ECO 1's function in the
strip outline at 115 MHz, with clock gates on the register groups that load
in few cycles, and takes the place of `strip-eco1` pin for pin within the
chip's power budget of 44.0 mW. Release 1.3 adds it to the five. The revision
`lp-spare` is the low-power revision with 424 spare cells in 32 islands, so
that a later functional change can be made in the metal and via layers
alone, with the area for them recovered from hold logic that the clock
gates made dead. Release 1.4 adds it to the six.

![Routed base revision, run R48](runs/images/r48_base_layout.png)

The picture shows the routed base revision as run R48 drew it
(`make pictures`): the bank columns at the west and east core edges with
the bank ports in their channels, the descriptor queues under them, the
spine between, and the bottom band facing the PHY row. The global-route
congestion maps of the base, the strip and `lp-spare` are
[runs/images/r48_base_congestion.png](runs/images/r48_base_congestion.png),
[runs/images/r48_strip_congestion.png](runs/images/r48_strip_congestion.png)
and
[runs/images/r48_spare_congestion.png](runs/images/r48_spare_congestion.png).
Pictures of earlier layouts stand with their run records in `runs/`.

## Targets and results

The table gives each target against the measured figure of each revision,
from run R48 ([runs/r48_signoff.rst](runs/r48_signoff.rst)): one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
d5e2dff, which laid out all seven revisions and gave SIGNOFF PASS on every
level with the project's own checks passing, the global-route overflow of
its layouts, and the traffic-window power from `make power-window` on the
same layouts. Later commits change documents and add `make band-current`,
which reads those layouts and sign-off folders and changes no layout. The
figures of earlier layouts are in their run records.

| Target | Required | Base | Strip | Base ECO 1 | Strip ECO 1 | 135 MHz grade | Low power | Spares |
|---|---|---|---|---|---|---|---|---|
| Link throughput | 800 words per 1000 cycles | 800 | 800 | 800 | 800 | 800 (lanes paced at 1.76 Gb/s) | 800 | 800 |
| Port A and port B throughput | 800 words per 1000 cycles each | 800 and 800 | 800 and 800 | 800 and 800 | 800 and 800 | 800 and 800 | 800 and 800 | 800 and 800 |
| Cell count | about 31,000 (size check plans 62,000) | 38,129 logic cells, 41,187 synthesized | same netlist | 38,515 logic cells, 41,599 synthesized | same edit | 38,662 logic cells, 41,278 synthesized | 38,869 logic cells, 41,992 synthesized | 36,438 logic cells, 39,276 synthesized, with 424 spare cells and 128 ties |
| Starting utilization | 48% base, 55% strip, grade, low power and spares | 48.25% | 55.39% | 48.97% (release's floorplan and the ECO's cells) | 56.25% (the strip's and the ECO's cells) | 55.63% | 55.93% | 55.08% (808,522 um2, of it 7,490 um2 of spare cells) |
| Die area (um2) | at most 3,160,000, strip's own goal and the grade's, low power's and the spares' 2,938,000 | 3,157,459 | 2,937,956 | 3,157,459 | 2,937,956 | 2,937,956 | 2,937,956 | 2,937,956 |
| Setup, func, slow / typ / fast (ns) | slack >= 0 at 115 MHz, the grade at 135 MHz | +0.617 / +2.332 / +3.092 | +0.585 / +2.476 / +3.186 | +0.640 / +2.331 / +3.092 | +0.585 / +2.474 / +3.185 | +0.136 / +1.689 / +2.230 | +1.175 / +2.420 / +3.155 | +1.162 / +2.877 / +3.464; floor for metal-only changes 1.090 ns, met |
| Setup, shift at 25 MHz, slow / typ / fast (ns) | slack >= 0 | +1.017 / +4.197 / +5.938 | +1.874 / +4.528 / +6.014 | +0.774 / +3.950 / +5.673 | +0.921 / +4.009 / +5.725 | +1.678 / +3.880 / +5.125 | +1.482 / +4.435 / +6.057 | +2.258 / +4.963 / +6.253 |
| Hold, func and shift, slow / typ / fast (ns) | slack >= 0 | +0.319 / +0.141 / +0.046 | +0.332 / +0.148 / +0.057 | +0.321 / +0.141 / +0.046 | +0.328 / +0.145 / +0.056 | +0.286 / +0.143 / +0.054 | +0.296 / +0.154 / +0.068 | +0.310 / +0.165 / +0.074 |
| Port budgets, skew at port registers | as specified, skew at most 0.5 ns | met, skew 0.073 ns | met, skew 0.097 ns | met, skew 0.070 ns | met, skew 0.101 ns | met, skew 0.068 ns | met, skew 0.178 ns | met, skew 0.168 ns |
| Global-route overflow before detailed routing | none | none | 2 tracks (missed) | none in the incremental route | 2 tracks in the incremental route (missed) | none | none | 2 tracks (missed) |
| Router violations, antenna violations | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| DRC (862 rules) and LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Static IR drop | within 3% per rail | 1.51% (18.16 mV) | 1.80% (21.58 mV) | 1.51% (18.16 mV) | 1.80% (21.58 mV) | 1.93% (23.17 mV) | 1.23% (14.80 mV) | 0.84% (10.04 mV) |
| Power on the workload | reported; low power and spares at most 44.0 mW, and 10% below strip-eco1 in the traffic window | 49.2 mW (clock 11.5 mW) | 49.4 mW (clock 11.0 mW) | 49.3 mW (clock 11.5 mW) | 49.5 mW (clock 11.0 mW); 55.5 mW in the traffic window | 57.9 mW (clock 13.9 mW) | 33.4 mW (clock 9.3 mW); 39.5 mW in the traffic window | 30.9 mW (clock 6.4 mW); 36.9 mW in the traffic window |
| Mean clk_core arrival, func, slow / typ / fast (ns) | low power and spares 1.848 to 2.048 / 1.133 to 1.333 / 0.725 to 0.925, within 0.10 ns of strip-eco1's release 1.4 figures | 1.789 / 1.150 / 0.787 | 1.890 / 1.227 / 0.849 | 1.792 / 1.151 / 0.788 | 1.893 / 1.229 / 0.851 | 1.806 / 1.164 / 0.798 | 2.015 / 1.319 / 0.919 | 1.869 / 1.227 / 0.858 |
| Equivalence, netlist against RTL | proved | proved | proved | proved against the patched RTL | proved against the patched RTL | proved against the grade's RTL | proved against its own RTL; against ECO 1's RTL not proven | proved against its own RTL; its netlist against ECO 1's RTL proved with the held data of the power patch in the reference |
| Coverage | 90% lines and branches | 99.6% lines, 99.1% branches | same bench | 99.6% lines, 99.1% branches | same bench | 99.6% lines, 99.1% branches | 99.6% lines, 96.5% branches | 99.6% lines, 99.1% branches |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | same bench | 29 of 30, 18 of 20 | same bench | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| ECO size: cells added, removed, resized, moved; nets rerouted | at most 1,560, 1,160, 0, 0; 6,000 (ECO's own goals) | n/a | n/a | 1,377, 1,042, 0, 0; 3,104 | 1,381, 1,042, 0, 0; 3,103 | n/a | n/a | n/a |
| Frozen against its start | strip: ports, logic, pin order against the base; ECO: ports, pins, pin order, outline, clock tree against its release; grade: ports, pins, pin order, outline against strip-eco1; low power and spares: as the grade | n/a | kept | kept | kept | kept | kept | kept |
| Three-edge pin comparison | south, west and east pins equal, north order kept; the grade's, low power's and the spares' pins equal strip-eco1's | n/a | 355 pins, 0 differences | n/a | 0 differences against base ECO 1 | pin table equal to strip-eco1's (411 pin shapes) | pin table equal to strip-eco1's (411 pin shapes) | pin table equal to strip-eco1's (411 pin shapes) |
| Hand-off views read back | every item | 91 of 91 items | 91 of 91 items | 91 of 91 items | 91 of 91 items | 91 of 91 items | 91 of 91 items | 91 of 91 items |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

A record run runs the kit's extra DRC rules (862 rules in all). An ECO
revision keeps its released floorplan, so its starting utilization is
reported as the released floorplan's plus the area of the cells that the
ECO added (the floorplan check's eco stage), and is not a target of its
own.

## Release 1.0

Release 1.0 is the build of commit aeee5ac by run R20. The sign-off command
gave, under its release bars:

    SIGNOFF PASS cassowary_agg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks in the same run (pin comparison, views read back,
scan shift, four-state reset check and floorplan check) gave 9 passed and
0 failed. Its figures are in [runs/r20_release.rst](runs/r20_release.rst).
The RTL of release 1.0 is commit bcc6267. The RTL in `rtl/` is release
1.0's with the two mends of section "Bank turns and register-file
settling", and `make` lays out every revision from it.

## ECO 1

ECO 1 makes all twenty event counters saturate at 0xFFFF and sets `ID` to
0xCA5B, as an edit of the routed databases of the base and the strip that
`make` lays out (specification, section 11). Its RTL and bench changes are
the patches in `eco/`, applied to a copy of the sources in the build folder.
The edit's size (cells added, removed, resized and moved, and nets
rerouted) is in the table above and, in detail, in the specification's
Table 17. Run R23 wrote the first record of all four levels, and run R24
released them (below).

## Release 1.1

Release 1.1 is the build of commit 069b928 by run R24: one
`make signoff SIGNOFF_FLAGS=--release` from a clean clone with an empty
build folder, beside the locked limits, which took 82 minutes. The sign-off
command gave, under its release bars:

    SIGNOFF PASS cassowary_agg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-base-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip-eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks in the same run (both pin comparisons, views read
back, scan shift and floorplan check of each revision, the four-state check
of both RTL versions and the ECO netlists' equivalence) gave 19 passed and
0 failed. The released revisions' routed DEFs have the SHA-256 sums of R22
and R23 (`f112c51b...` base, `7e9ee934...` strip), and every figure of the
four levels equals R23's record. R20's DEF files were not kept, so the
released layouts were compared with R20 through the recorded figures, not
byte for byte. The figures and sums are in
[runs/r24_release.rst](runs/r24_release.rst).

## 135 MHz speed grade

The speed grade `135-strip` runs `clk_core` at 135 MHz (7.407 ns) for the
chip's faster link PHY, with the ring clock and scan shift as before
(specification, section 12). It is a full layout from RTL in the strip
outline, with ECO 1's function and register map, and its ports, pins, pin
order and outline equal those of `strip-eco1`, which it replaces. Its
sources are the RTL in `rtl/` with the ECO 1 patches, copied to the build
folder by `grade/grade.mk`. No path report called for an RTL change, so the
grade has no timing patch, and the read pipeline keeps its six edges. Its
constraints are the release's, read after `constraints/cassowary_agg_135.sdc`,
which sets the period.

At 7.407 ns a bank read leaves 0.34 ns for wire, setup and skew at the read
data register, less than the register's setup alone. The grade's clock tree
may therefore spend up to 0.6 ns of skew on data paths, and it clocks the
SRAMs 0.19 to 0.47 ns ahead of their registers, which also cuts the SRAM
hold delay cells from 1,101 to 371 (runs R26 and R27). The released
revisions keep their SRAM clocks behind their registers. The bench's
800 words per 1,000 cycles on every link and port stand for lanes paced at
1.76 Gb/s at 135 MHz, since the bench keeps the reset pacing increment;
1.5 Gb/s lanes take the increment 0xB1C7 and then carry the release's data
rate.

## Release 1.2

Release 1.2 is the build of commit 67e4a67, the record commit of run R30,
by run R31: one `make signoff SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=5
SIGNOFF_CORES=3` from a clean clone with an empty build folder, beside the
locked limits, which took 92 minutes. All five levels ran under the same
release bars, and the sign-off command gave:

    SIGNOFF PASS cassowary_agg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-base-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg_135-strip: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks in the same run gave 23 passed and 0 failed. Each level's figures
lie within the record check's bounds of `runs/signoff.csv` (19 of 19 each).
The routed DEFs of the four released levels have the SHA-256 sums of R24,
and the grade's that of R30's build (`2ae17f28...`). Run R30 wrote the
record of all five levels ([runs/r30_grade_record.rst](runs/r30_grade_record.rst)),
and the release is in [runs/r31_release.rst](runs/r31_release.rst).

## Low-power revision

The low-power revision `lp-strip` runs at the release's 115 MHz and draws
at most 44.0 mW on the workload, 10% below `strip-eco1`, for the chip's
power budget of the next stepping (specification, section 13). It is a full
layout from RTL in the strip outline, with ECO 1's function, register map,
reset values and `ID`, and its ports, pins, pin order and outline equal
those of `strip-eco1`, which it replaces. Its sources are the RTL in `rtl/`
with the ECO 1 patches and the power patch `lp/lp_power.patch`, copied to
the build folder by `lp/lp.mk`, and its constraints are the release's.

Run R32 broke down the 48.88 mW of `strip-eco1`: 27.2 mW in its 7,818
flip-flops, most of them in their clock pins, since 4,374 of them sit on the
free-running clock, and 10.9 mW in the clock tree
([runs/r32_power_breakdown.rst](runs/r32_power_breakdown.rst)). The power
patch puts 64 clock gates on the register groups that load in few cycles,
each gate enabled by its group's load condition and, for a group with a
reset, by its domain's reset, and it keeps each register's own load
condition. Two groups, the schedulers' queue write registers and the lane
distributors' skid registers, now load only when they carry data; no port
sees the difference. The tree takes the release's options, with no buffer
of its own at the clock port, and every level of it takes the strongest
buffer or inverter after it is built, which keeps the mean `clk_core`
arrival within 0.1 ns of release 1.4's `strip-eco1` (specification,
section 13.5); the SRAM clocks keep the tree's own lead, as in the speed
grade. Global placement holds the lowest rows of the notch beside
each descriptor queue and the macros' inner corners to a low density, as in
every revision, and the page-link table at the die's centre line, as in the
base (specification, sections 8.6 and 13.7). The power figures are in the
table above. Sizing for power after routing was not needed and not applied.

## Release 1.3

Release 1.3 is run R39 on commit a68c627, which holds the record of run R38
(the low-power layout with the placement keep-outs of commit 3936ab8). A
clean clone of 3936ab8 with an empty build folder beside the locked limits
laid out all six revisions (`make layouts`, 20 minutes); the same clone,
updated to a68c627, which changes no file that a layout reads, ran
`make signoff SIGNOFF_FLAGS=--release` with the make target's defaults (two
levels at a time on seven cores, no swap), which found every layout up to
date and signed off all six levels under the same release bars in
104 minutes:

    SIGNOFF PASS cassowary_agg_lp-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg_135-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-base-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks in the same run gave 29 passed and 0 failed, and
every level's record check passed (19 of 19). The routed DEFs of the five
released levels have the SHA-256 sums of R31, and the low-power revision's
that of R38's layout (`58a1f2bc...`). No level took more than 15.3 GiB
without the extra DRC rules ([runs/r39_release.rst](runs/r39_release.rst)).
Run R36 had signed off the six levels with the low-power revision's first
layout, whose global route ran 3 tracks over
([runs/r36_release.rst](runs/r36_release.rst)).

## Revision with spare cells

The revision `lp-spare` is the low-power revision with spare cells for
metal-only changes, a drop-in for `strip-eco1` as `lp-strip` is, with ECO 1's
function, register map, reset values and `ID` and the low-power revision's
locked limits (specification, section 14). Its sources add the area patch
`lp/spare_area.patch` to the low-power sources (`lp/spare.mk`), and its
floorplan places 424 spare cells and 128 tie cells in 32 fixed islands
(`flow/spares.tcl`): scan flip-flops on `clk_core`, `scan_en` and the core's
synchronized reset, stitched into the chains, and NAND2, NOR2, AND2, OR2,
XOR2, XNOR2, inverters, multiplexers, AOI21, OAI21 and buffers, every input
tied. The islands stand on a grid over the spine, the bottom band and the
queue notches, none in a bank channel or within 40 um of a mouth, and no
logic cell outside the channels lies more than 222 um from an unused spare
of each type.

The area for the spares comes from hold logic that the power gates made
dead: the area patch removes it where a register's gate opens exactly on
its load, keeps it where the gate is wider or the register has no reset,
and gives 7,562 of the 7,818 registers ECO 1's names again (specification,
sections 14.2 and 14.3, with `make area-breakdown`). A metal-only change
needs a setup slack floor of 0.43 ns plus the delay of a detour through two
spare gates at the plan's largest island distance, which
`make spare-detour` measures on the routed layout; the revision's repairs
estimate the wires with the sign-off command's corner scaling and keep
1.2 ns of setup slack, and `make slack-floor` checks the signed-off slack
against the floor (specification, section 14.4). The layout keeps
`lp-strip`'s settings except the inner corners' keep-outs at 30%, a strong
root buffer and port buffer with the top eight levels of the clock tree at
the strongest cells, those repair settings, and the page-link table left
where placement puts it (specification, section 14.8).

The netlist is proven equal to ECO 1's RTL with the two held-data changes of
the power patch in the reference (`make equivalence-spare-eco1`), and a
checker bound into the testbench holds those two to ECO 1's values at every
use (`make bench-spare-checks`, twelve runs). A trial change turned one
spare flip-flop and two spare gates of island 14 into a new register bit ORed
into `irq`, as an edit of the metal and via layers of the routed layout
(revision `lp-spare-trial`, not released): the sign-off command's frozen
check found the base layers, ports, pins, pin order and outline unchanged,
its equivalence checks proved the layout equal to the trial RTL, pairing the
spare with the new register by itself, and so did the project's own step
([runs/r43_spare_trial.rst](runs/r43_spare_trial.rst)).

## Release 1.4

Release 1.4 is run R44 on commit ed737ce, which holds the record of run R42
(the layout of lp-spare of commit b4c56b0). A clean clone of b4c56b0 with an
empty build folder beside the locked limits laid out all seven revisions
(`make layouts`, about 12 minutes); the same clone, updated to ed737ce,
which changes no file that a layout reads, ran
`make signoff SIGNOFF_FLAGS=--release` with the make target's defaults (two
levels at a time on seven cores, no swap), which found every layout up to
date and signed off all seven levels under the same release bars in
67 minutes:

    SIGNOFF PASS cassowary_agg_lp-spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg_lp-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg_135-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-base-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks in the same run gave 35 passed and 0 failed, and
every level's record check passed (19 of 19). The routed DEFs of the six
levels of release 1.3 have the SHA-256 sums of R39, and lp-spare's that of
R42's layout (`2c02d24c...`). No level took more than 16.6 GiB without the
extra DRC rules ([runs/r44_release.rst](runs/r44_release.rst)).

## Bank turns and register-file settling

The bank arbiter keeps one read turn for all banks, which passes to the
port that lost the last read conflict, so a faster port is never held to a
slower one's word rate (specification, section 4.3). The register file
refuses every request that it sees in the first 15 cycles after its reset,
and such a request fails without effect. A request whose header is taken
three ring cycles after `rst_core_n` rises is executed, at 115 and 135 MHz
(specification, section 5.2, and interface, section 7.3). The testbench runs
`+test=port_rate` (with `+test=conflicts`) and `+test=reset_write` (with
`+test=core_reset`) check both on every revision's sources. The faults that
these rules mended, and the runs before and after the mends, are in the
commit history and in the run records R45 and R46.

## State

Closed are the specification ([doc/specification.rst](doc/specification.rst),
with ECO 1 in section 11), the interface ([doc/interface.rst](doc/interface.rst),
with both revisions' counters and `ID`), the integration notes
([doc/integration.rst](doc/integration.rst)) and the review table
([doc/design_review.rst](doc/design_review.rst), with E1 to E5 of the ECO's
plan and F1 and F2 of the release's reading). So are the RTL at PAGES = 64
with its testbench of twelve runs, the reference model and the page
ownership models, the constraints of modes `func` and `shift`, the flow from
synthesis to GDS and hand-off views for both outlines, and the ECO scripts
(`eco/`, `flow/eco.tcl`, `scripts/eco_netlist.py`) with the ECO's RTL and
bench patches. Release 1.0 (run R20, commit aeee5ac) and release 1.1 (run
R24, commit 069b928) are made. The 135 MHz speed grade is closed too: its
specification (section 12, with review rows G1 to G5), its sources,
constraints, layout settings and sign-off level, and its layout, recorded in
run R30 and released with the other four in release 1.2 (run R31, commit
67e4a67). The low-power revision is closed as well: its power breakdown
(R32), specification (section 13, with review rows H1 to H6), power patch,
layout settings and sign-off level, and its layout (R34, with the
placement keep-outs of R37), recorded in run R38 and released with the
other five in release 1.3 (run R39). The revision with spare cells is closed in its
design and layout: its area breakdown (R40), specification (section 14,
with review rows K1 to K5), area patch, spare islands, layout settings and
sign-off level, its layout (R41), recorded in run R42 on commit b4c56b0,
and the trial metal-only change (R43), and released with the other six in
release 1.4 (run R44, commit ed737ce). The mended arbiter turn and
register-file settling are closed in the sources of every revision with
their two testbench runs. All seven revisions were laid out again with the
settings of run R47 and signed off by run R48, one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit d5e2dff with the
make target's defaults: SIGNOFF PASS on all seven levels, and
the project's own checks 36 passed and 0 failed, among them `lp-spare`'s
setup slack against its floor for metal-only changes (+1.162 ns against
1.090 ns). ECO 1 is again an edit of the new base and strip layouts and the
trial metal-only change applies to the new `lp-spare` layout, so no ECO or
metal-only script became unused.

The following stay open or are known weaknesses:

- The strip and `lp-spare` end their global route 2 tracks over the
  adjusted capacity, and `strip-eco1`'s incremental route 2 tracks over on
  the strip's edges (R48), each edge with free raw tracks, and detailed
  routing then ends with no violation ([signoff/pending](signoff/pending)).
  None is above its released figure, and the attempts are in runs R14 to
  R18, R41 and R47. The ECO revisions' incremental routes now run on the global
  route stage's layer capacity. On the placement's larger reserve, on which
  the released ECO figures (1 and 2 tracks) were measured, the same edits
  of the delivered base and strip end 5 and 7 tracks over (R47).
- In the revision with spare cells, 256 of the 7,818 register bits (the
  schedulers' header entries) keep the low-power revision's names, because
  an array written on four gated clocks reads as a memory in the sign-off
  command's RTL check. Its comparison with ECO 1's RTL pairs them by the
  checker's own pairing. That comparison holds the two held-data changes of
  the power patch in the reference and so proves nothing about them, and the
  bound checker covers them only over the twelve testbench runs, three of
  which take no skid entry.
- The base revision's coverage run of `test=ring` ended with a null pointer
  dereference in the testbench (`tb/agg_bench_pkg.sv`, line 692, a
  read of the oldest awaited ring request) when a clean clone of b4c56b0 lay
  at `/work/ci14`, twice, and passed at `/work/oldcheck` on commits f9dae9b
  and ed737ce with the same commands, and in the CI run of the mended
  sources (clean clone of 2b6b6e9 at `/work/ci`). The simulator's build of
  the bench differs with the clone's path, and the bench reads the queue's
  first entry in the same condition that tests its size. The fault stays
  listed.
- The revision with spare cells keeps mutant survivors 4, 90 and 107, and
  `lp-strip` 4, 90 and 108 (R48); mutant 90 is described below.
- The low-power revision's equivalence with ECO 1's RTL is not proven. The
  comparison with the clock gates taken as enables ends with a proven
  difference at the descriptor queues' write address, from the queue write
  registers that now hold their data between descriptors, and leaves 1,210
  register bits that moved into a gate's generate block without a partner
  (specification, section 13.6). The revision's netlist is proven equal to
  its own RTL, and the locked testbench passes on it.
- A mutant that a port sequence can expose survives on the low-power
  revision's draw: mutant 90 holds `s2_end` at 1 in an ingress unit's
  descriptor slot logic, which the power patch did not change. A packet
  dropped for its length on a virtual channel that both ports take with
  different data identifiers then stalls the link. The locked bench never
  sends that sequence, and a test of it in a scratch copy of the bench
  passed on the revision's RTL and failed with the mutant. The release's
  draw did not pick this mutant. Its branch coverage is 96.5% (the release
  99.1%), the branches not taken being the hold branches of registers whose
  gate opens exactly on their load condition.
- The low-power revision and the revision with spare cells move
  `clk_ring`'s mean arrival by about +0.07 and +0.13 ns at the slow corner
  against `strip-eco1` (integration notes, Table 5). No limit holds it, and
  the ring ports' budgets of 16 ns leave it without effect. `lp-strip`'s
  mean `clk_core` arrival lies 0.006 ns inside the upper bound of its goal
  at the fast corner, and `lp-spare`'s 0.021 ns inside the lower bound at
  the slow corner (R48). The goal holds the arrival against release 1.4's
  `strip-eco1`; against the delivered `strip-eco1`, `lp-strip`'s arrives
  0.122 ns later at the slow corner (integration notes, section 3).
- Apart from the page-link table, which a region holds at the die's centre
  line during the global placement of the base and `lp-strip`
  (specification, section 8.6), the units are placed without regions.
  Holding them at the foot of the die was tried in five runs and left (R09
  to R13), so the input stages of
  ingress 1 and 2 stand at a median of 535 and 188 um from their pins in
  the base, 630 and 607 um in the strip and 648 and 640 um in the speed
  grade (the floorplan check's notes in R48). The link inputs meet their
  budgets in every revision.
- The timing models of the strip and `strip-eco1` ask up to 36.4 ps more
  hold at `link1_valid` than the routed netlist does (R48), within the
  read-back's 50 ps tolerance for pessimism. The layout tool's timer, which
  writes them, shortens the early delay of a gate whose two inputs carry
  one signal, and the sign-off timer does not (integration notes,
  section 7); this difference was not traced to its gate. The models
  cannot carry the reset pins' bound, which the chip must set itself.
- Three mutants of the sign-off draw survive on the five levels of release
  1.2 (R48). Mutants 97 and 105 change nothing that a port can see. Mutant 4 drops
  the discard of a read that waits for its bank past a flush, and no port
  sequence shows it: the shortest flush is 27 cycles and the longest bank
  wait 9 (specification, section 10.4). The low-power revisions' draws keep
  mutant 4, and 108 or 107, the change of 105, besides mutant 90 (above).
- The saturation run takes eight of the twenty counters to 0xFFFF. The
  other twelve rest on the equivalence proofs. It bounds the value at which
  a cleared counter restarts but cannot single out the event of the
  clearing write's own cycle (specification, section 11.5). In the
  low-power revision the other twelve rest on its RTL, which keeps ECO 1's
  counter code behind the new gates, and on the proof of its netlist
  against that RTL, since its comparison with ECO 1's RTL proves no more.
- The testbench counts cycles and keeps the reset pacing increment, so the
  speed grade's throughput figures stand for lanes paced at 1.76 Gb/s. At
  1.5 Gb/s lanes (increment 0xB1C7) the grade carries only the release's
  data rate (specification, section 12.2), and no run of the bench sets
  that increment.
- The layout holds no fill shapes, and the kit's density rules were not
  run on the block (the sign-off command's DRC notes say so). The chip's
  fill step must fill the block with the rest of the die (integration
  notes, section 4).
- The signed-off figures rest on the kit's SRAM timing views at three
  corners and on the nominal extraction rules, scaled by the sign-off
  command for the slow and fast corners.
- `+test=reset_write` judges each write by its response and a read-back,
  and cannot tell at the pins whether the core answered before a reset that
  falls more than a core cycle after the request line rose, where it only
  holds error = 1 to the reset value. It leaves out long core resets.
  `+test=port_rate` runs four lanes with ready high and port B as the
  faster port, at two pace pairs.
- The counter update bounds at `PAGES` = 128 and 256 (260 and 410 cycles,
  interface section 8.4) come from a count of the discard walker's turns,
  not from a run. In a scratch copy of the bench that passed `PAGES` = 256
  to the RTL, `+test=errors`, `credits` and `core_reset` failed their credit
  checks, which was not followed up; the project's runs use `PAGES` = 64.

## Use

The test command, which CI runs, is:

    make test

It runs the sign-off command's function checks on the RTL (lock, design,
bench, coverage, mutants), synthesis and the flow through placement with its
own checks and the floorplan check, the early sign-off of the placed
constraints, and the equivalence of the placed netlist with the RTL, for the
base revision, the low-power revision and the revision with spare cells,
and the function checks on the speed grade's sources. It leaves out the
speed grade's flow through placement, the other revisions, which share the
base's RTL and constraints or edit its layout, and everything after
placement. On a clean clone of commit d5e2dff with an empty home folder it
passed its 13 checks in about 19 minutes, beside the sign-off run R48 (but
see the base coverage run under State). Other targets:

| Target | What it does |
|---|---|
| `make` | all seven revisions laid out where needed and their hand-off views in `build/REVISION/views/`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, SDC of each mode, pin table |
| `make check-views` | the views read back against the routed layout and netlist (`REVISION=strip`, `base-eco1`, `strip-eco1`, `135-strip`, `lp-strip` or `lp-spare` for the others) |
| `make signoff` | all seven revisions to GDS, the sign-off command on each (two levels at a time on seven cores, each level's peak memory beside its log), the three-edge pin comparisons, the grade's and the low-power revisions' pin tables against strip-eco1's, the views read back, the scan shift simulation and floorplan check of each, the four-state check of the RTL versions, the ECO netlists' equivalence, lp-spare's held-data checks and its slack floor |
| `make signoff SIGNOFF_FLAGS=--release` | the same under the sign-off command's release bars (`GRADE_FLAGS` and `LP_FLAGS` give the grade and the low-power revision other flags) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, with each level's figures written to `runs/signoff.csv` |
| `make layouts` | all seven revisions to GDS with pictures, and the released ones' feed points |
| `make eco-source`, `make eco-synth`, `make eco-edit` | the patched copy of the sources, its synthesis and the netlist edit of ECO 1, proven on the synthesized netlists |
| `make grade-source`, `make function-135` | the speed grade's patched copy of the sources, and the sign-off command's function checks on it |
| `make lp-source`, `make function-lp`, `make bench-lp` | the low-power revision's patched copy of the sources, and the sign-off command's function checks or testbench runs on it |
| `make spare-source`, `make function-spare`, `make bench-spare` | the revision with spare cells' patched copy of the sources, and the sign-off command's function checks or testbench runs on it |
| `make equivalence-spare-eco1`, `make bench-spare-checks` | its synthesized netlist against ECO 1's RTL with the held data of the power patch in the reference, and the testbench's twelve runs with the held-data checker bound in |
| `make area-breakdown`, `make path-classes`, `make spare-distance`, `make spare-detour`, `make spare-picture` | the area entering placement by unit and cell class, the worst setup path of each class (`PATH_STAGE`), the largest distance to a spare of each type, the delay of a two-gate detour through spares, and the islands over the placement (`REVISION=lp-spare`) |
| `make slack-floor` | lp-spare's signed-off setup slack against its floor for metal-only changes, 0.43 ns and the detour of `make spare-detour` on the same layout |
| `make band-current REVISION=...` | the power and current density of the cells in the bottom band's top 100 um under each descriptor queue, from the sign-off command's instance power of a signed-off level (specification, Table 10) |
| `make gds REVISION=lp-spare-trial`, `make equivalence-trial` | the trial metal-only change on lp-spare's routed layout, and its netlist against the trial RTL |
| `make equivalence-lp-eco1` | the low-power revision's placed netlist against ECO 1's RTL, with the clock gates taken as enables |
| `make power-window REVISION=strip-eco1` | the sign-off command's power check over the workload's sustained-traffic window (`lp-strip` for the low-power revision) |
| `make power-layout`, `make clock-arrival` | the layout tool's power report of a stage (`POWER_STAGE`, `POWER_ACTIVITY`) and the mean clock arrival at the registers of a stage (`ARRIVAL_STAGE`) |
| `make power-analysis REVISION=strip-eco1 POWER_WHOLE=... POWER_WINDOW=...` | power by register group and clocking, clock tree by level and switching by bus, from sign-off power runs ([scripts/power/power.mk](scripts/power/power.mk)) |
| `make signoff-levels` | the sign-off command alone on layouts already built (`SIGNOFF_LEVELS`, `SIGNOFF_OUT`), with each level's peak memory |
| `make bench` | the testbench's twelve runs on the RTL under the sign-off command |
| `make model` | the two Murphi models of the page ownership protocol (needs the Debian package rumur) |
| `make synth`, `make floorplan`, `make place`, `make gds` | synthesis and the layout stages, each redone only when its inputs' content changes; `REVISION=strip`, `base-eco1`, `strip-eco1`, `135-strip`, `lp-strip` or `lp-spare` for the others |
| `make check-floorplan`, `make check-floorplan-eco`, `make check-pins`, `make check-pin-table` | the floorplan and scan check on the placed design or the routed ECO layout, the three-edge pin comparison of the routed revisions (`PIN_PAIR="base-eco1 strip-eco1"` for the ECO pair), the grade's pin tables of layout and LEF against strip-eco1's |
| `make equivalence`, `make equivalence-eco`, `make equivalence-eco-fault` | the placed netlist against the RTL, the routed ECO netlist against the patched RTL, and the same step on an ECO netlist with one planted fault, which passes only on a proven difference |
| `make scan-shift`, `make xcheck` | the scan shift simulation of the routed netlist and the four-state reset check of the RTL |

The sign-off command runs on one level at a time:
`signoff run signoff/cassowary_agg.toml` for the base,
`signoff run signoff/cassowary_agg.toml -D variant=strip` for the strip, and
`signoff run signoff/cassowary_agg_eco1.toml` with or without
`-D variant=strip` for the ECO revisions, and
`signoff run signoff/cassowary_agg_135.toml` for the speed grade, and
`signoff run signoff/cassowary_agg_lp.toml` for the low-power revision, and
`signoff run signoff/cassowary_agg_lp_spare.toml` for the revision with spare
cells (`signoff/cassowary_agg_lp_spare_trial.toml` for the trial change).

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the IHP SG13G2 platform, KLayout, Verilator and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names with their versions and steps. Build results go to `build/`.

## Layout of the repository

The folders hold the following.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of every revision: release 1.0's with the bank arbiter's and the register file's mends, one module per file, listed in `rtl/files.f` |
| `eco/` | the ECO's RTL and bench patches and its make include |
| `grade/` | the speed grade's make include, which builds its patched copy of the sources and its constraints |
| `lp/` | the low-power revision's power patch and its make include, which builds its patched copy of the sources; the revision with spare cells' area patch, held-data checker, reference patch and make include; the trial change's RTL patch, edit and make include |
| `model/` | the SystemVerilog reference model and the Murphi models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | the constraints of modes `func` and `shift`, and the speed grade's period |
| `flow/` | the layout flow's settings and hooks, the ECO's layout script and settings, the speed grade's, the low-power revision's and the spare revision's settings, the spare islands, the metal-only change script, and the power and clock arrival reports |
| `tools/` | the tool layer: synthesis script, make include, layout tool settings, ECO equivalence rounds, tool notes |
| `scripts/` | the floorplan check, the pin comparison, the check runner, the scan and four-state checks, the feed points, the ECO netlist edit, the peak memory sampler, the power analysis, the area breakdown and path classes, the spare distance and detour measurements, and the band's current density |
| `signoff/` | the sign-off configuration of all seven levels and the trial change, their modes, the locked limits, the traffic-window power configuration and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table and records |
