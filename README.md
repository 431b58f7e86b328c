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
each released routed layout, which gives the revisions `base-eco1` and
`strip-eco1`. Release 1.1 holds all four revisions. The 135 MHz speed grade,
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

![Routed base (left) and strip (right) revisions](doc/images/revisions_routed.png)

The picture shows both routed revisions of release 1.0 side by side, the
base on the left, as run R19 drew them (R20 rebuilt the same layouts byte
for byte). It shows the bank columns at the west and east core edges with
the bank ports in their channels, the descriptor queues under them, the
spine between, and the bottom band facing the PHY row. The global-route
congestion maps are
[doc/images/base_congestion.png](doc/images/base_congestion.png) and
[doc/images/strip_congestion.png](doc/images/strip_congestion.png). The
cells that ECO 1 added to the base are drawn in
[runs/images/r23_base_eco1_region.png](runs/images/r23_base_eco1_region.png).
The routed speed grade is drawn in
[doc/images/grade_135_routed.png](doc/images/grade_135_routed.png), with its
congestion map in
[doc/images/grade_135_congestion.png](doc/images/grade_135_congestion.png)
(run R28). The routed low-power revision is drawn in
[doc/images/lp_strip_routed.png](doc/images/lp_strip_routed.png), with its
congestion map in
[doc/images/lp_strip_congestion.png](doc/images/lp_strip_congestion.png)
(run R38, drawn by `make pictures REVISION=lp-strip`). The routed revision
with spare cells is drawn in
[runs/images/r41_spare_layout.png](runs/images/r41_spare_layout.png), with
its congestion map in
[runs/images/r41_spare_congestion.png](runs/images/r41_spare_congestion.png)
and its spare islands over the placement in
[runs/images/r41_spare_islands.png](runs/images/r41_spare_islands.png)
(run R41, `make pictures spare-picture REVISION=lp-spare`).

## Targets and results

The table gives each target against the measured figure of each revision.
The released revisions' columns come from run R24, the release run of
release 1.1 on commit 069b928
([runs/r24_release.rst](runs/r24_release.rst)), where all four levels gave
SIGNOFF PASS under the release bars. Its figures equal those that run R23
recorded on commit d9d5af6
([runs/r23_eco1_record.rst](runs/r23_eco1_record.rst)), which also gives the
ECO figures before and after, and the released revisions' figures equal
those of run R20, the release run of release 1.0
([runs/r20_release.rst](runs/r20_release.rst)). The global-route overflow
and the starting utilization of the ECO revisions come from the ECO
script's log and the floorplan check, equal in R23 and R24. The speed
grade's column comes from run R30, the record run of all five levels
([runs/r30_grade_record.rst](runs/r30_grade_record.rst)), on the layout of
run R28, with its overflow from R28's global route and its starting
utilization from the floorplan check. Run R31, the release run of release
1.2, gave SIGNOFF PASS under the release bars on all five levels with
figures within the record's bounds. The low-power revision's column comes
from run R38, its record run
([runs/r38_lp_record.rst](runs/r38_lp_record.rst)), on the layout with the
placement keep-outs of run R37, with its overflow from that layout's global
route, its starting utilization from the floorplan check and its power in
the traffic window from `make power-window` in run R39, which gave
strip-eco1's as well. Strip-eco1's clock arrival is that of run R33. Run
R39, the release run of release 1.3, gave SIGNOFF PASS under the release
bars on all six levels with figures within the record's bounds. The column
of the revision with spare cells comes from run R42, its record run
([runs/r42_spare_record.rst](runs/r42_spare_record.rst)), on the layout of
run R41 ([runs/r41_spare_layout.rst](runs/r41_spare_layout.rst)), with its
overflow from that layout's global route and its traffic-window power from
`make power-window` on the same layout. Run R44, the release run of release 1.4, gave
SIGNOFF PASS under the release bars on all seven levels with figures
within the record's bounds.

| Target | Required | Base | Strip | Base ECO 1 | Strip ECO 1 | 135 MHz grade | Low power | Spares |
|---|---|---|---|---|---|---|---|---|
| Link throughput | 800 words per 1000 cycles | 800 | 800 | 800 | 800 | 800 (lanes paced at 1.76 Gb/s) | 800 | 800 |
| Port A and port B throughput | 800 words per 1000 cycles each | 800 and 800 | 800 and 800 | 800 and 800 | 800 and 800 | 800 and 800 | 800 and 800 | 800 and 800 |
| Cell count | about 31,000 (size check plans 62,000) | 38,190 logic cells, 41,132 in all | same netlist | 38,224 logic cells, 41,250 synthesized | same edit | 39,144 logic cells, 42,122 synthesized | 38,711 logic cells, 41,784 synthesized | 39,159 logic cells synthesized, and 424 spare cells with 128 ties |
| Starting utilization | 48% base, 55% strip, grade, low power and spares | 48.25% | 55.40% | 48.97% (release's 48.25% and the ECO's cells) | 56.23% (55.40% and the ECO's cells) | 55.92% | 55.87% | 55.04% (807,938 um2, of it 7,490 um2 of spare cells, 0.51% of the free core) |
| Die area (um2) | at most 3,160,000, strip's own goal and the grade's, low power's and the spares' 2,938,000 | 3,157,459 | 2,937,956 | 3,157,459 | 2,937,956 | 2,937,956 | 2,937,956 | 2,937,956 |
| Setup, func, slow / typ / fast (ns) | slack >= 0 at 115 MHz, the grade at 135 MHz | +0.968 / +2.382 / +3.130 | +0.805 / +2.354 / +3.123 | +0.917 / +2.380 / +3.129 | +0.695 / +2.352 / +3.121 | +0.056 / +1.263 / +1.967 | +1.320 / +2.540 / +3.232 | +1.161 / +2.548 / +3.255; floor for metal-only changes 1.115 ns, met |
| Setup, shift at 25 MHz, slow / typ / fast (ns) | slack >= 0 | +2.070 / +4.622 / +6.076 | +1.494 / +4.253 / +5.823 | +0.917 / +3.988 / +5.718 | +0.695 / +3.885 / +5.635 | +0.680 / +3.241 / +4.736 | +2.163 / +4.678 / +6.082 | +1.314 / +4.318 / +5.877 |
| Hold, func and shift, slow / typ / fast (ns) | slack >= 0 | +0.322 / +0.166 / +0.084 | +0.235 / +0.134 / +0.080 | +0.325 / +0.168 / +0.086 | +0.235 / +0.134 / +0.080 | +0.265 / +0.153 / +0.087 | +0.308 / +0.181 / +0.089 | +0.254 / +0.159 / +0.071 |
| Port budgets, skew at port registers | as specified, skew at most 0.5 ns | met, skew 0.075 ns | met, skew 0.112 ns | met, skew 0.078 ns | met, skew 0.115 ns | met, skew 0.095 ns | met, skew 0.060 ns | met, skew 0.095 ns |
| Global-route overflow before detailed routing | none | 0 | 2 tracks (missed) | 1 track in the incremental route (missed) | 2 tracks in the incremental route (missed) | 1 track, 3 after the repairs' incremental routes (missed) | 0 | 5 tracks (missed) |
| Router violations, antenna violations | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Static IR drop | within 3% per rail | 0.28% (3.31 mV) | 0.25% (3.04 mV) | 0.28% (3.31 mV) | 0.29% (3.46 mV) | 0.35% (4.17 mV) | 0.28% (3.41 mV) | 0.24% (2.84 mV) |
| Power on the workload | reported; low power and spares at most 44.0 mW, and 10% below strip-eco1 in the traffic window | 49.1 mW (clock 11.3 mW) | 48.8 mW (clock 10.8 mW) | 49.2 mW (clock 11.4 mW) | 48.9 mW (clock 10.9 mW) | 56.1 mW (clock 12.4 mW) | 30.0 mW (clock 6.1 mW); 35.9 mW in the traffic window, against 54.8 mW for strip-eco1 | 31.4 mW (clock 7.2 mW, spares 0.18 mW); 37.3 mW in the traffic window |
| Mean clk_core arrival, func, slow / typ / fast (ns) | low power and spares within 0.10 ns of strip-eco1's 1.948 / 1.233 / 0.825 | n/a | n/a | n/a | 1.951 / 1.235 / 0.826 | n/a | 2.027 / 1.287 / 0.870 | 1.911 / 1.252 / 0.875 |
| Equivalence, netlist against RTL | proved | proved | proved | proved against the patched RTL | proved against the patched RTL | proved against the grade's RTL | proved against its own RTL; against ECO 1's RTL not proven | proved against its own RTL; its netlist against ECO 1's RTL proved with the held data of the power patch in the reference |
| Coverage | 90% lines and branches | 99.6% lines, 99.1% branches | same bench | 99.6% lines, 99.1% branches | same bench | 99.6% lines, 99.1% branches | 99.6% lines, 96.5% branches | 99.6% lines, 99.1% branches |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | same bench | 29 of 30, 18 of 20 | same bench | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| ECO size: cells added, removed, resized, moved; nets rerouted | at most 1,560, 1,160, 0, 0; 6,000 (ECO's own goals) | n/a | n/a | 1,386, 1,050, 0, 0; 3,166 | 1,386, 1,055, 0, 0; 3,162 | n/a | n/a | n/a |
| Frozen against its start | strip: ports, logic, pin order against the base; ECO: ports, pins, pin order, outline, clock tree against its release; grade: ports, pins, pin order, outline against strip-eco1; low power and spares: as the grade | n/a | kept | kept | kept | ports, pins, pin order, outline against strip-eco1 kept | ports, pins, pin order, outline against strip-eco1 kept | as low power, kept |
| Three-edge pin comparison | south, west and east pins equal, north order kept; the grade's, low power's and the spares' pins equal strip-eco1's | n/a | 355 pins, 0 differences | n/a | 0 differences against base ECO 1 | pin table equal to strip-eco1's (411 pin shapes) | pin table equal to strip-eco1's (411 pin shapes) | pin table equal to strip-eco1's (411 pin shapes) |
| Hand-off views read back | every item | 91 of 91 items | 91 of 91 items | 91 of 91 items | 91 of 91 items | 91 of 91 items | 91 of 91 items | 91 of 91 items |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The DRC of a release leaves out the kit's extra rules above 10,000 cells, so
R20 and R24 ran the kit's 590 main rules. The record runs R21 and R23 ran
the extra rules too (862 rules in all) and found no marker on any level.
An ECO revision keeps its released floorplan, so its starting utilization is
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
The RTL of release 1.0 is frozen at commit bcc6267, and `make` still
rebuilds both released revisions with the routed DEFs of R20 (R24 below).

## ECO 1

ECO 1 makes all twenty event counters saturate at 0xFFFF and sets `ID` to
0xCA5B, as an edit of each released routed database (specification,
section 11). Its RTL and bench changes are the patches in `eco/`, applied to
a copy of the sources in the build folder, and `make` rebuilds the released
revisions unchanged. The netlist edit adds 1,335 synthesized cells, and the
layout edit removes 1,050 (base) and 1,055 (strip) released cells, moves
none, and reroutes about 3,160 nets. Run R23 wrote the record of all four
levels, and run R24 released them (below).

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
sources are the release's RTL with the ECO 1 patches, copied to the build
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
rate. The grade's global-route overflow misses its target (below).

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
and the release is in [runs/r31_release.rst](runs/r31_release.rst). The
grade's global-route overflow stays listed as missed (below).

## Low-power revision

The low-power revision `lp-strip` runs at the release's 115 MHz and draws
at most 44.0 mW on the workload, 10% below `strip-eco1`, for the chip's
power budget of the next stepping (specification, section 13). It is a full
layout from RTL in the strip outline, with ECO 1's function, register map,
reset values and `ID`, and its ports, pins, pin order and outline equal
those of `strip-eco1`, which it replaces. Its sources are the release's RTL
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
sees the difference. The tree's root is one strong buffer, a buffer at the
clock port keeps the mean `clk_core` arrival at `strip-eco1`'s, and the
SRAM clocks keep the tree's own lead, as in the speed grade. Global
placement holds the lowest rows of the notch beside each descriptor queue
and the macros' inner corners to a low density, which took the global
route from 3 tracks over to none (run R37, specification section 13.7).
Run R38 gave 30.0 mW over the whole run, and run R39 35.9 mW over the
workload's traffic window, against 48.88 and 54.78 mW for `strip-eco1`
(-39% and -34%). Sizing for power after routing was not needed and not
applied.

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

Run R40 broke `lp-strip`'s 820,102 um2 entering placement down by unit and
cell class ([runs/r40_lp_area_breakdown.rst](runs/r40_lp_area_breakdown.rst)):
95,428 um2 was hold logic of registers behind the power gates. The area
patch removes it where the gate opens exactly on the register's load (about
1,250 bits), keeps it where the gate is wider or the register has no reset,
and gives 7,562 of the 7,818 registers ECO 1's names again. Synthesis comes
22,679 um2 smaller, and the revision enters placement with 807,938 um2
(55.04%), 7,490 um2 of it spares. The slack floor for area recovery is
1.115 ns, the 0.43 ns of section 13.4 and a 0.685 ns detour through two
spare gates at the plan's largest distance, so no synthesis or repair
setting was changed. The layout keeps `lp-strip`'s settings except three
that run R41 called for: the queue corners' keep-outs hold 30%, and the top
five levels of the clock tree take the strongest cells, which brought the
mean `clk_core` arrival back to `strip-eco1`'s. Its global route ends 5
tracks over the adjusted capacity, a missed target after eleven attempts.
Run R42 signed it off (SIGNOFF PASS, 30 passed) with the figures of the
table above.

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
release 1.4 (run R44, commit ed737ce).

The following stay open or are known weaknesses:

- The revision with spare cells ends its global route 5 tracks over the
  adjusted capacity (R41), each edge within its raw tracks, and detailed
  routing ends with no violation ([signoff/pending](signoff/pending)). Eleven
  placement and island attempts moved the edges without removing them; the
  best, 1 track, was kept in its settings, and the tree's later change
  moved the placement's repairs again.
- The slack floor of the revision with spare cells (1.115 ns) rests on a
  detour from a flip-flop's output. From a weak AND-OR gate at the same
  distance the detour took 1.130 ns, so a metal-only change from such a gate
  must lead through the island's buffer. The routed slack lies 0.046 ns above
  the floor. The read data registers at the far ends of the bank channels
  lie up to 938 um from the mouth islands that serve them.
- In the revision with spare cells, 256 of the 7,818 register bits (the
  schedulers' header entries) keep the low-power revision's names, because
  an array written on four gated clocks reads as a memory in the sign-off
  command's RTL check. Its comparison with ECO 1's RTL pairs them by the
  checker's own pairing. That comparison holds the two held-data changes of
  the power patch in the reference and so proves nothing about them, and the
  bound checker covers them only over the twelve testbench runs, three of
  which take no skid entry.
- The base revision's coverage run of `test=ring` ended with a null pointer
  dereference in the locked testbench (`tb/agg_bench_pkg.sv`, line 621, a
  read of the oldest awaited ring request) when a clean clone of b4c56b0 lay
  at `/work/ci14`, twice, and passed at `/work/oldcheck` on commits f9dae9b
  and ed737ce with the same commands. The simulator's build of the bench differs with
  the clone's path, and the bench reads the queue's first entry in the same
  condition that tests its size. The bench is locked for this job, so the
  fault stays listed.
- The revision with spare cells keeps mutant survivors 4, 90 and 108; the
  locked bench cannot be changed for mutant 90 in this job.
- The strip's global route ends 2 tracks over the adjusted capacity before
  detailed routing (one horizontal edge in the band under the east queue,
  one vertical edge beside a supply via stack), and detailed routing then
  ends with no violation ([signoff/pending](signoff/pending)). Supply via
  clearances, no cells above the columns, a Metal3 reserve and kept logic
  were tried for it (R14 to R18). The ECO's incremental global route ends
  1 (base) and 2 (strip) tracks over, every edge with free raw tracks, and
  detailed routing again ends clean (listed in the same file).
- The speed grade's global route ends 1 track over the adjusted capacity
  in the stage's own route and 3 after the repairs' incremental routes, all
  on Metal3 under descriptor queue A's inner corner, each edge with free
  raw tracks, and detailed routing ends with no violation (listed in the
  same file). More congestion rounds, a full route after the repairs and
  supply vias cleared at the queue corners were tried (R29).
  The low-power revision's placement keep-outs at the same queue corners
  removed its overflow (R37); the released levels keep their layouts, so
  the keep-outs were not tried on them.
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
- The low-power revision moves `clk_ring`'s mean arrival by -0.08, -0.04
  and -0.02 ns at the slow, typical and fast corners against `strip-eco1`
  (integration notes, Table 5), since its tree's root takes a strong buffer
  for both clocks. No limit holds it, and the ring ports' budgets of 16 ns
  leave it without effect. Its mean `clk_core` arrival at the slow corner,
  2.027 ns, lies 0.021 ns inside the upper bound (R38): the keep-outs moved
  it 0.058 ns later than R35's layout with the same tree, so a later change
  of placement must read it again.
- The units are placed without regions. Holding them at the foot of the
  die was tried in five runs and left (R09 to R13), so the input stages of
  ingress 1 and 2 stand at a median of 593 to 733 um from their pins (the
  floorplan check's notes in R20), and at 361 and 439 um in the speed grade,
  whose link input paths are its slowest (+0.056 ns at the slow corner,
  R28).
- The timing models ask up to 17.5 ps more hold at `link2_valid` than the
  routed netlist does, within the read-back's 50 ps tolerance for
  pessimism. The layout tool's timer, which writes them, shortens the early
  delay of a gate whose two inputs carry one signal, and the sign-off timer
  does not (integration notes, section 7). The models cannot carry the
  reset pins' bound, which the chip must set itself.
- Three mutants of the sign-off draw survive on the five levels of release
  1.2. Mutants 97 and 106 change nothing that a port can see. Mutant 4 drops
  the discard of a read that waits for its bank past a flush, and no port
  sequence shows it: the shortest flush is 27 cycles and the longest bank
  wait 9 (specification, section 10.4). The low-power revision's draw keeps
  mutant 4, and 109, the change of 106, besides mutant 90 (above).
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

## Use

The test command, which CI runs, is:

    make test

It runs the sign-off command's function checks on the RTL (lock, design,
bench, coverage, mutants), synthesis and the flow through placement with its
own checks and the floorplan check, the early sign-off of the placed
constraints, and the equivalence of the placed netlist with the RTL, for the
base revision, the low-power revision and the revision with spare cells,
and the function checks on the speed grade's sources. It leaves out the speed grade's flow through
placement, which release 1.2 ran in CI and which its RTL and settings have
not changed since, the other revisions, which share the base's RTL and
constraints or edit its layout, and everything after placement. On a clean clone of commit ed737ce with an empty home folder it passed
its 13 checks in 16 minutes, with nothing else running on the machine (but
see the base coverage run under State). Other targets:

| Target | What it does |
|---|---|
| `make` | all seven revisions laid out where needed and their hand-off views in `build/REVISION/views/`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, SDC of each mode, pin table |
| `make check-views` | the views read back against the routed layout and netlist (`REVISION=strip`, `base-eco1`, `strip-eco1`, `135-strip`, `lp-strip` or `lp-spare` for the others) |
| `make signoff` | all seven revisions to GDS, the sign-off command on each (two levels at a time on seven cores, each level's peak memory beside its log), the three-edge pin comparisons, the grade's and the low-power revision's pin tables against strip-eco1's, the views read back, the scan shift simulation and floorplan check of each, the four-state check of the four RTL versions and the ECO netlists' equivalence |
| `make signoff SIGNOFF_FLAGS=--release` | the same under the sign-off command's release bars (`GRADE_FLAGS` and `LP_FLAGS` give the grade and the low-power revision other flags) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, with each level's figures written to `runs/signoff.csv` |
| `make layouts` | all seven revisions to GDS with pictures, and the released ones' feed points |
| `make eco-source`, `make eco-synth`, `make eco-edit` | the patched copy of the sources, its synthesis and the netlist edit of ECO 1, proven on the synthesized netlists |
| `make grade-source`, `make function-135` | the speed grade's patched copy of the sources, and the sign-off command's function checks on it |
| `make lp-source`, `make function-lp`, `make bench-lp` | the low-power revision's patched copy of the sources, and the sign-off command's function checks or testbench runs on it |
| `make spare-source`, `make function-spare`, `make bench-spare` | the revision with spare cells' patched copy of the sources, and the sign-off command's function checks or testbench runs on it |
| `make equivalence-spare-eco1`, `make bench-spare-checks` | its synthesized netlist against ECO 1's RTL with the held data of the power patch in the reference, and the testbench's twelve runs with the held-data checker bound in |
| `make area-breakdown`, `make path-classes`, `make spare-distance`, `make spare-detour`, `make spare-picture` | the area entering placement by unit and cell class, the worst setup path of each class (`PATH_STAGE`), the largest distance to a spare of each type, the delay of a two-gate detour through spares, and the islands over the placement (`REVISION=lp-spare`) |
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
| `rtl/` | the RTL of release 1.0, one module per file, listed in `rtl/files.f` |
| `eco/` | the ECO's RTL and bench patches and its make include |
| `grade/` | the speed grade's make include, which builds its patched copy of the sources and its constraints |
| `lp/` | the low-power revision's power patch and its make include, which builds its patched copy of the sources; the revision with spare cells' area patch, held-data checker, reference patch and make include; the trial change's RTL patch, edit and make include |
| `model/` | the SystemVerilog reference model and the Murphi models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | the constraints of modes `func` and `shift`, and the speed grade's period |
| `flow/` | the layout flow's settings and hooks, the ECO's layout script and settings, the speed grade's, the low-power revision's and the spare revision's settings, the spare islands, the metal-only change script, and the power and clock arrival reports |
| `tools/` | the tool layer: synthesis script, make include, layout tool settings, ECO equivalence rounds, tool notes |
| `scripts/` | the floorplan check, the pin comparison, the check runner, the scan and four-state checks, the feed points, the ECO netlist edit, the peak memory sampler, the power analysis, the area breakdown and path classes, and the spare distance and detour measurements |
| `signoff/` | the sign-off configuration of all seven levels and the trial change, their modes, the locked limits, the traffic-window power configuration and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table and records |
