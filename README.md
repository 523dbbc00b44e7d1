# RING

RING is the message ring and next-neighbor register unit of a 400G network
processor, in ASAP7 at 1.41 GHz. Eight identical hardened tiles
(`ring_tile`) sit end to end on the spine between the two rows of
microengines; each serves one engine to the north and one to the south
with two ring stops (one per 160-bit lane), ejection and insertion queues,
per-destination credits, 16 x 32 next-neighbor registers with a FIFO view,
a signal scoreboard and one stage of the packet buffer's 576-bit through
bus. The top (`ring_top`) adds the ring master with its AXI4-Lite mailbox,
the spill agent in eight SRAM macros, the power sequencer of the switched
engine supply VDD_ME, and the divided AXI clock.

![Placed ring_tile: always-on band and columns, VDD_ME regions north and south](doc/figures/ring_tile_placed.png)

The design is specified in `doc/` (RING design specification, RING
interface specification, integration notes, review table, protocol
models). **It is not signed off.** The tile is taken to GDS with scan
chains, a clock tree and routing; the top is placed on the routed tile's
views. The top's scan, clock tree and routing, timing closure at both
levels and the full sign-off runs are the next work.

## Targets and results

Figures are from the landing run of commit `9c3ef3c` from a clean clone
(`make test`), unless a row says otherwise; each names the run that made
it. Setup is at the slow corner (SS, 0.63 V, 100 C) and hold at the fast
one, with 5% OCV and 21 ps setup uncertainty; placed figures have ideal
clocks, routed figures the flow's own extraction.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup / hold uncertainty | 21 ps / 8 ps | in the SDC of every mode | `constraints/` |
| Engine port input/output delay | 284 ps | in the top SDC; tile 310 ps | `constraints/` |
| Through-bus delay at block ends | 319 ps | in the top SDC; tile 420/350 ps | `constraints/` |
| AXI4-Lite input/output delay | 709 ps | in the top SDC, from `s_axi_aclk` | `constraints/` |
| Tile routed setup / hold slack | >= 0 | +0.2 ps slow corner (TNS 0) / +4.7 ps fast corner after the ECO stage, by the flow's extraction; 0 router violations (+0.1 ps before it) | `make tile-eco`, run tile-12 |
| Top placed setup slack | >= 0 | -35.0 ps (TNS -2,335 ps) with the ECO'd tile's views (+34.2 ps with the placed tile's, run top-4) | `make top-place`, run top-10 |
| Tile utilization | 62% | 63.0% of the die placed, with scan flops (run tile-12) | `scripts/check_floorplan.py` |
| Tile aspect | about 2.2:1 | 2.15 (die 140.72 x 65.34 um), core 2.19 | `scripts/check_floorplan.py` |
| Channels between tiles | <= 10 um | 8.26 um | `scripts/check_floorplan.py` |
| SLVT share | <= 25% | 15.2% (routed tile after the ECO stage of run tile-12, 15.2% before) | `make tile-eco` |
| Tile instances (estimate) | about 33,500 | 34,314 placed with scan at `MSG_DEPTH = 5` | run record "Choice of the message queue depth" |
| Top's own cells (estimate) | about 29,000 | 24,914 after synthesis | `make top-synth` |
| Hop rate, peak workload | >= 95% | 97.41% | bench `test=workload` |
| Flits delivered a cycle | -- | 11.94 | bench `test=workload` |
| NN write to neighbor read | <= 6 cycles | 3 cycles (read presented 2 cycles after the write) | bench `test=nn` |
| Static IR drop per rail | 3% at 1.25 x peak (tile 0.5%, top 1.9%) | tile: VDD 0.34%, VSS 0.44%, VDD_ME 0.49% (own pins as sources, run signoff-tile-2); top: not run | sign-off `ir` |
| Isolation audit, routed | zero faults | routed tile: 0 (411 clamped inputs); placed top: 0 | `scripts/check_isolation.py` |
| Power-down simulation (Icarus, < 50,000 cycles) | zero mismatches, no unknown past a clamp | zero mismatches, no unknown, 8,529 cycles | `make power-down` |
| Four-state runs | no control output unknown after reset | all 11 testbench runs pass | `make four-state` |
| Coverage of the RTL | 90% of lines and branches | 99.4% of lines, 98.1% of branches (top) | `signoff run --only coverage`, outside CI until RTL freeze |
| Sign-off | SIGNOFF PASS | not signed off. Tile: a full run of tile-12 passed all 26 checks that had something to judge, IR, port buffers and clocks among them; `record` fails because no run has been recorded yet. Top: lock, design, bench and mutants (28 of 30, 17 of 20) pass; early runs pass at both levels | run record "Tile power grid and port buffers" |

## What is closed and what is open

Closed: the specification and review table; the protocol models (`make
model`, outside CI, about 4 minutes); the full RTL of both levels at
`MSG_DEPTH = 5`; the testbench (11 runs, two-state and four-state) and the
Python reference model; the power-down run in Icarus; constraints for
`func`, `me_off` and `shift` at both levels; synthesis, floorplan, power
grid and placement of both levels on their designed floorplans; the
tile's scan chains (with a shift simulation), clock tree, routing with no
router violation, an ECO stage that closes setup, and GDS; the floorplan checks and the placed top's
isolation audit; both levels' last netlists proved equivalent to the
RTL.

The top has been taken through its clock tree, repair at the slow and
fast corners, routing, fill and extraction with the placed tile's views
(run record "Top clock tree and routing"). Its routed timing misses setup
by 49 ps on the SRAM address paths, and at the tile pins, whose views
carry the tile's unbuffered clock net, setup and hold miss by up to 89
and 95 ps.

The top has been taken through its clock tree, repair at both corners,
routing, fill and extraction on the placed tile's views (run record "Top
clock tree and routing"): routed setup missed by 89 ps (49 ps on its own
paths) with 9 router violations. On the routed tile's views the tree is
balanced (tiles 0 and 7 within 14 ps of the registers' mean at both
corners), but setup misses by 208 ps after repair and the route stage
stops on global-route overflow, so the landing runs the top to placement.

Open, each listed in `signoff/pending` where the sign-off command or an
own check sees it: the top's placed timing on the routed tile's views
(-35.0 ps on the through bus into tile 0, a budget between tile and top);
the top's timing after its clock tree and its routing; the top's scan;
GDS and hand-off views of the top; IR drop with the bump map; flat timing
across the hierarchy; the full sign-off run at both levels (`make
signoff` does not exist yet). The tile's abstract, timing views and
sign-off configuration read the tile after its ECO stage. See `runs/` for the run
records and the testbench's run table ("RING testbench runs") in `tb/`.

## Building and testing

The test command is `make test`, which runs the landing checks
(`scripts/ci.py`) side by side, in about 25 minutes on this machine: the
reference model's self-test; every testbench run in four states (`make
four-state`) and the power-down run in Icarus (`make power-down`);
`signoff run --only lock,design,bench,mutants` at the top and
`lock,design,bench` at the tile; the flow at full size through placement
at both levels, with the tile's abstract and views and the top's
west-region early route; `signoff run --early` on each placed DEF; the
floorplan check, the isolation audit, the scan check and the placed
slack of each level; and the equivalence proofs of both placed netlists
against the RTL. A miss of an own check lands only if `signoff/pending`
lists it (today: the scan checks, as scan is not inserted yet). CI runs
`.ci/run`, which installs the Python packages it needs and calls `make
test`.

Other targets: `make tile`, `make tile-abstract`, `make top-place`,
`make top-west-route`, `make top-cts` (clock trees and repair at both
corners), `make top-route` (global and detailed route, fill and
extraction; outside CI), `make model` (the protocol models, outside CI).

## Tools

The project needs the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), the team's synthesis, place-and-route,
simulation and equivalence tools (versions and which tool runs each step
in the team tools note in `tools/`), and these open tools: Verilator, Icarus Verilog,
Yosys, OpenROAD (pictures), KLayout (with its Python module, for the
layout picture), rumur (Debian package, for `make model`), Python 3 with
pytest and docutils.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top testbench, run table, simulation models of kit cells and SRAMs |
| `model/` | Python reference model, vector generator, protocol models |
| `tests/` | vectors written by the model (`cases/`), unit tests (`unit/`) |
| `constraints/` | SDC of each level, all modes |
| `flow/` | stage scripts of each level (OpenROAD Tcl, Python) |
| `tools/` | the tool include, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | landing checks and own checks |
| `doc/` | specification, interface, integration, review, models |
| `runs/` | run table and run records |
