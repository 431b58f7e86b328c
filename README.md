# Cassowary-AGG

Cassowary-AGG is the stream replicator and aggregator of a zonal camera
deserializer. Four link ingress units take 32-bit CSI-2 packet streams from
their link decoders, correct the header ECC and write each packet once into a
shared 32 KiB paged buffer of eight 512x64 SRAM banks. Two independent output
schedulers read every packet that their remap tables enabled, regenerate its
header and send it on their own CSI-2 port at 1, 2 or 4 lanes, paced to the
lane rate. A register ring node on its own 25 MHz clock holds the tables,
port settings and counters. The block is implemented flat in IHP SG13G2 at
115 MHz, with ten SRAM macros, full scan and clock gating, in a base outline
and a shorter strip revision.

![Routed base revision](doc/images/base_routed.png)

The picture shows the routed base revision (run R07): the bank columns at the
west and east core edges with the bank ports in their channels, the
descriptor queues under them, the spine between, and the bottom band facing
the PHY row. The global-route congestion map is in
[doc/images/base_congestion.png](doc/images/base_congestion.png).

## Targets and results

The table gives each target against the latest measured figure, with the
run and commit that gave it. Runs are recorded in [runs/](runs/index.rst).
R07 is the sign-off command's run on the routed base of commit d83c240, which
a clean rebuild at commit 5dc9a36 reproduces exactly. The base revision is
signed off; the strip revision is not yet built.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Link throughput | 800 words per 1000 cycles | 800 | bench `+test=workload`, R07, d83c240 |
| Port A and port B throughput | 800 words per 1000 cycles each | 800 and 800 | bench `+test=workload`, R07, d83c240 |
| Cell count | about 31,000 | 37,999 logic cells at PAGES = 64 | R04, 8dc477a |
| Starting utilization, base | 48% | 48.2% (core 2213.28 x 1391.04 um) | R04, 8dc477a |
| Starting utilization, strip | 55% | 55.2% planned (core height 1292.76 um) | derived from R04 |
| Setup at 115 MHz, slow corner | slack >= 0 | +0.962 ns (func), +1.165 ns (shift) | R07, d83c240 |
| Hold, fast corner | slack >= 0 | +0.097 ns | R07, d83c240 |
| Port budgets, clock skew at port registers | as specified | met; port skew 0.092 ns | R07, d83c240 |
| Static IR drop | within 3% per rail | 0.11% (1.27 mV), 50.4 mW on the workload | R07, d83c240 |
| Signal routing Metal1 to Metal5 | yes | Metal2 to Metal5, router violations 0 | R07, d83c240 |
| Equivalence, netlist against RTL | proved | proved (signoff equiv and rtl, eqcheck) | R07, d83c240 |
| DRC and LVS | clean | DRC 0 markers (main and extra rules), LVS clean | R07, d83c240 |
| Sign-off of the base revision | SIGNOFF PASS | SIGNOFF PASS (29 passed) | R07, d83c240 |
| Sign-off of the strip revision | SIGNOFF PASS | not run | open |
| Three-edge pin comparison | pass | not run | open |

## State

The RTL is frozen at commit bcc6267: from then on an RTL change needs a reason
from a report, a review or a failing test.

Closed: the specification ([doc/specification.rst](doc/specification.rst),
[doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst))
and the review table ([doc/design_review.rst](doc/design_review.rst)); the
full RTL at PAGES = 64; the testbench with its twelve runs and reference
model; the page ownership models; constraints for modes `func` and `shift`;
the flow from synthesis to GDS on the designed floorplan with scan, clock
tree, routing and fill; the scan shift simulation, the four-state reset
check and the floorplan check.

Open: the strip revision's layout, sign-off and three-edge pin comparison.
Known weaknesses: global routing of the base ends 21 tracks over the
adjusted capacity on 18 edges (at TopMetal1 via stacks beside the channel
mouths, with raw tracks free) before detailed routing, which then finishes
with no violation; on a second mutant draw the buffer manager's discard
round robin survives, because no run discards several packets in a row on
one link while the others are idle. Items that
fail stand in [signoff/pending](signoff/pending) with their figures, and the
locked cell limit, which plans 62,000 cells against the requirements'
estimate of about 31,000, is listed there too.

## Use

The test command, which CI runs, is:

    make test

It runs the sign-off command's function checks on the RTL (lock, design,
bench, coverage, mutants), synthesis and the flow through placement with its own checks
and the floorplan check, the early sign-off of the placed constraints, and
the equivalence of the placed netlist with the RTL. Other targets:

| Target | What it does |
|---|---|
| `make` | the hand-off views of the base revision in `build/base/views/`: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC |
| `make bench` | the testbench's twelve runs on the RTL under the sign-off command |
| `make model` | the two Murphi models of the page ownership protocol (needs the Debian package rumur) |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages of the base revision |
| `make check-floorplan` | the floorplan and scan check on the placed design |
| `make equivalence` | the placed netlist against the RTL |
| `make gds` | the layout stages through GDS, each redone only when its inputs' content changes |
| `make signoff` | the whole flow, the sign-off command on the base revision, the scan shift simulation, the four-state check and the floorplan check |
| `make scan-shift`, `make xcheck` | the scan shift simulation of the routed netlist and the four-state reset check of the RTL |

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with
the IHP SG13G2 platform, KLayout, Verilator and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names with their versions. Build results go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `model/` | the SystemVerilog reference model and the Murphi models |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | the constraints of modes `func` and `shift` |
| `flow/` | the layout flow's settings and hooks |
| `tools/` | the tool layer: synthesis script, make include, tool notes |
| `scripts/` | the floorplan check, the check runner, the scan and four-state checks, the feed points |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table |
| `runs/` | the run table and records |
