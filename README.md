# Cassowary-AGG

Cassowary-AGG is the stream replicator and aggregator of a zonal camera
deserializer. Four link ingress units take 32-bit CSI-2 packet streams from
their link decoders, correct the header ECC and write each packet once into a
shared 32 KiB paged buffer of eight 512x64 SRAM banks. Two independent output
schedulers read every packet that their remap tables enabled, regenerate its
header and send it on their own CSI-2 port at 1, 2 or 4 lanes, paced to the
lane rate. A register ring node on its own 25 MHz clock holds the tables,
port settings and counters. The block is implemented flat in IHP SG13G2 at
115 MHz, with ten SRAM macros, full scan and clock gating, in two revisions:
the base outline and the strip revision, 98.28 um shorter at the north edge
for the block above it.

![Routed base (left) and strip (right) revisions](doc/images/revisions_routed.png)

The picture shows both routed revisions side by side, the base on the left,
as run R19 drew them (R20 rebuilt the same layouts byte for byte). It shows
the bank columns at the west and east core edges with the bank ports in
their channels, the descriptor queues under them, the spine between, and the
bottom band facing the PHY row. The global-route congestion maps are
[doc/images/base_congestion.png](doc/images/base_congestion.png) and
[doc/images/strip_congestion.png](doc/images/strip_congestion.png).

## Targets and results

The table gives each target against the measured figure of each revision.
Every figure comes from run R20, the release run: one
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit aeee5ac
with an empty build folder ([runs/r20_release.rst](runs/r20_release.rst)).
Both revisions are signed off.

| Target | Required | Base | Strip |
|---|---|---|---|
| Link throughput | 800 words per 1000 cycles | 800 | 800 |
| Port A and port B throughput | 800 words per 1000 cycles each | 800 and 800 | 800 and 800 |
| Cell count | about 31,000 (size check plans 62,000) | 38,190 logic cells, 41,132 in all | same netlist |
| Starting utilization | 48% base, 55% strip | 48.25% | 55.40% |
| Die area (um2) | at most 3,160,000, strip's own goal 2,938,000 | 3,157,459 | 2,937,956 |
| Setup at 115 MHz, func, slow / typ / fast (ns) | slack >= 0 | +0.968 / +2.382 / +3.130 | +0.805 / +2.354 / +3.123 |
| Setup, shift at 25 MHz, slow / typ / fast (ns) | slack >= 0 | +2.070 / +4.622 / +6.076 | +1.494 / +4.253 / +5.823 |
| Hold, func and shift, slow / typ / fast (ns) | slack >= 0 | +0.322 / +0.166 / +0.084 | +0.235 / +0.134 / +0.080 |
| Port budgets, skew at port registers | as specified, skew at most 0.5 ns | met, skew 0.075 ns | met, skew 0.112 ns |
| Global-route overflow before detailed routing | none | 0 | 2 tracks (missed) |
| Router violations, antenna violations | none | 0, 0 | 0, 0 |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean | 0 markers, LVS clean |
| Static IR drop | within 3% per rail | 0.28% (3.31 mV) | 0.25% (3.04 mV) |
| Power on the workload | reported | 49.1 mW (clock 11.3 mW) | 48.8 mW (clock 10.8 mW) |
| Equivalence, netlist against RTL | proved | proved | proved |
| Coverage | 90% lines and branches | 99.6% lines, 99.1% branches | same bench |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 17 of 20 | same bench |
| Strip against base | same ports, logic and pin order | n/a | frozen check passes |
| Three-edge pin comparison | south, west and east pins equal, north order kept | n/a | 355 pins, 0 differences |
| Hand-off views read back | every item | 91 of 91 items | 91 of 91 items |
| Sign-off under the release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The DRC of a release leaves out the kit's extra rules above 10,000 cells.
Run R21, which wrote the record on the same build, ran them too and found
no marker in either revision.

## Release 1.0

Release 1.0 is the build of commit aeee5ac by run R20. The sign-off command
gave, under its release bars:

    SIGNOFF PASS cassowary_agg-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cassowary_agg-strip: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks in the same run (pin comparison, views read back,
scan shift, four-state reset check and floorplan check) gave 9 passed and
0 failed.
One item stays listed in [signoff/pending](signoff/pending), as a row of
the project's own that the verdicts do not read: the strip's global route
ends 2 tracks over the adjusted capacity before detailed routing (one
horizontal edge in the band under the east queue, one vertical edge beside
a supply via stack), and detailed routing then ends with no violation.
Supply via clearances, no cells above the columns, a Metal3 reserve and
kept logic were tried for it (R14 to R18).

## State

The RTL is frozen at commit bcc6267. Both revisions place the same
synthesized netlist, and the strip keeps the base's scan chain order.

Closed are the specification ([doc/specification.rst](doc/specification.rst)),
the interface ([doc/interface.rst](doc/interface.rst)), the integration notes
([doc/integration.rst](doc/integration.rst)) and the review table
([doc/design_review.rst](doc/design_review.rst)). So are the RTL at
PAGES = 64 with its testbench of twelve runs, the reference model and the
page ownership models, the constraints of modes `func` and `shift`, and the
flow from synthesis to GDS and hand-off views for both revisions. Both
revisions are signed off, and the three-edge pin comparison, the scan shift
simulation, the four-state reset check, the floorplan check and the views'
read-back pass.

The following stay open or are known weaknesses:

- The strip's global route ends 2 tracks over before detailed routing
  (Release 1.0 above).
- The units are placed without regions. Holding them at the foot of the
  die was tried in five runs and left (R09 to R13), so the input stages of
  ingress 1 and 2 stand at a median of 593 to 733 um from their pins (the
  floorplan check's notes in R20).
- The timing models ask up to 17.5 ps more hold at `link2_valid` than the
  routed netlist does, within the read-back's 50 ps tolerance for
  pessimism, and the cause was not found. They cannot carry the reset pins'
  bound, which the chip must set itself (integration notes, section 7).
- Four mutants of the sign-off draw survive. Mutants 97 and 106 change
  nothing that a port can see (the reset value of the reader counts, which
  every page use overwrites, and an index bit that is already 0 where the
  index saturates). Mutant 104 adds idle reads of bank 5, which cost port
  reads arbitration turns but change no data. Mutant 4 drops the discard of
  a read that waits for its bank past a flush, and only a flush shorter
  than that wait would show it. No run of the testbench makes either of the
  last two visible yet.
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
constraints, and the equivalence of the placed netlist with the RTL. Other
targets:

| Target | What it does |
|---|---|
| `make` | both revisions laid out where needed and their hand-off views in `build/REVISION/views/`: GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, SDC of each mode, pin table |
| `make check-views` | the views read back against the routed layout and netlist (`REVISION=strip` for the strip) |
| `make signoff` | both revisions from synthesis to GDS, the sign-off command on each, the three-edge pin comparison, the views read back, the scan shift simulation of each, the four-state check and the floorplan check of each |
| `make signoff SIGNOFF_FLAGS=--release` | the same under the sign-off command's release bars |
| `make signoff SIGNOFF_FLAGS=--record` | the same, with each revision's figures written to `runs/signoff.csv` |
| `make layouts` | both revisions to GDS with pictures and feed points |
| `make bench` | the testbench's twelve runs on the RTL under the sign-off command |
| `make model` | the two Murphi models of the page ownership protocol (needs the Debian package rumur) |
| `make synth`, `make floorplan`, `make place`, `make gds` | synthesis and the layout stages, each redone only when its inputs' content changes; `REVISION=strip` for the strip |
| `make check-floorplan`, `make check-pins` | the floorplan and scan check on the placed design, the three-edge pin comparison of the routed revisions |
| `make equivalence` | the placed netlist against the RTL |
| `make scan-shift`, `make xcheck` | the scan shift simulation of the routed netlist and the four-state reset check of the RTL |

The sign-off command runs on one revision at a time:
`signoff run signoff/cassowary_agg.toml` for the base and
`signoff run signoff/cassowary_agg.toml -D variant=strip` for the strip.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the IHP SG13G2 platform, KLayout, Verilator and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names with their versions and steps. Build results go to `build/`.

## Layout of the repository

The folders hold the following.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `model/` | the SystemVerilog reference model and the Murphi models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | the constraints of modes `func` and `shift` |
| `flow/` | the layout flow's settings and hooks |
| `tools/` | the tool layer: synthesis script, make include, layout tool settings, tool notes |
| `scripts/` | the floorplan check, the pin comparison, the check runner, the scan and four-state checks, the feed points |
| `signoff/` | the sign-off configuration of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table and records |
