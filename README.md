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

![Placed ring_tile, cells by region: always-on band, west and east columns, VDD_ME north and south, through-bus registers](doc/figures/ring_tile_regions.png)

![Routed ring_top, west region: SRAM macros, logic channels, tile 0's west-end registers and their buffers, SRAM input registers, through-bus repeaters](doc/figures/ring_top_west.png)

![Routed ring_top: west region, eight tiles, north and south strips](doc/figures/ring_top.png)

The three pictures are made by `make pictures` (`flow/pictures.mk`,
`scripts/layout_picture.py`, about 8 s) from the tile's placed DEF
(`3_place.def`) and the top's routed DEF (`6_final.def`) in the build;
each names its DEF and carries its legend, with the number of cells of
each colour. No supply straps are drawn. These are from the layouts of
commit `cdd4972`.

The design is specified in `doc/` (RING design specification, RING
interface specification, integration notes, review table, protocol
models). **The tile is signed off; the top is not.** Both levels reach
GDS: the tile with scan, clock tree, routing with no router violation
and a scripted ECO stage that closes its timing, and SIGNOFF PASS in
every mode (run signoff-tile-4); the top with scan, its balanced clock
tree, routing with 6 router violations left, and a setup miss of 159 ps
at sign-off (run signoff-top-2). The RTL is frozen (section "RTL freeze"
below). The open items are listed in `signoff/pending` and below.

## Targets and results

Figures are from the flow runs of commit `2cef55d` (tile-12 and top-22;
top-23, the layout of this commit, differs from top-22 only in its tap
and filler masters) and from the sign-off runs signoff-tile-4 and
signoff-top-2, unless a row says otherwise; each names the run that made it (`runs/runs.rst`). Setup is
at the slow corner (SS, 0.63 V, 100 C) and hold at the fast one, with 5%
OCV and 21 ps setup uncertainty; placed figures have ideal clocks,
routed figures the flow's own extraction, or its estimates where a row says so.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup / hold uncertainty | 21 ps / 8 ps | in the SDC of every mode | `constraints/` |
| Engine port input/output delay | 284 ps | in the top SDC; tile 310 ps | `constraints/` |
| Through-bus delay at block ends | 319 ps | in the top SDC; tile 420/350 ps | `constraints/` |
| AXI4-Lite input/output delay | 709 ps | in the top SDC, from `s_axi_aclk` | `constraints/` |
| Tile routed setup / hold slack | >= 0 | +0.2 ps slow corner (TNS 0) / +4.7 ps fast corner after the ECO stage, by the flow's extraction; sign-off +5.5 ps / +2.9 ps in every mode; 0 router violations | `make tile-eco`, run tile-12; run signoff-tile-4 |
| Top placed setup slack | >= 0 | -47.5 ps (TNS -2,808 ps) | `make top-place`, run top-22 |
| Top routed setup / hold slack | >= 0 | flow, estimated parasitics: -203.9 ps slow (-160.2 ps on its own paths), +1.7 ps fast / -24.0 ps fast, -7.3 ps slow; sign-off: -159.2 ps / -11.8 ps; 6 router violations (2 shorts), 61 overflowed global-route edges | `make top-route`, run top-22; run signoff-top-2 |
| Tile utilization | 62% | 63.0% of the die placed, with scan flops (run tile-12) | `scripts/check_floorplan.py` |
| Tile aspect | about 2.2:1 | 2.15 (die 140.72 x 65.34 um), core 2.19 | `scripts/check_floorplan.py` |
| Channels between tiles | <= 10 um | 8.32 um | `scripts/check_floorplan.py` |
| Top die | -- | 1,442.0 x 92.34 um, west region 247.1 um | run top-22 |
| SLVT share | <= 25% | tile 15.8%, top's own cells 12.7%, top with its tiles 15.4% | `scripts/check_slvt.py`, run top-22 |
| Tile instances (estimate) | about 33,500 | 34,314 placed with scan at `MSG_DEPTH = 5` | run record "Choice of the message queue depth" |
| Top's own cells (estimate) | about 29,000 | 25,038 after synthesis, 50,172 routed without fill and taps (hold buffers, repair, tree) | `make top-synth`, run top-22 |
| Scan chains | specification, section 10 | tile 4 chains (2,325 to 2,466); top 6 chains (18,600 to 19,728 through the tiles, 2 of 6,188); shift simulation passes on every chain | `make tile-scan`, `make top-scan` |
| Hop rate, peak workload | >= 95% | 97.59% (run bench-4) | bench `test=workload` |
| Flits delivered a cycle | -- | 12.05 (run bench-4) | bench `test=workload` |
| NN write to neighbor read | <= 6 cycles | 4 cycles (read presented 2 cycles after the write), with the engine input registers | bench `test=nn` |
| Static IR drop per rail | 3% at 1.25 x peak (tile 0.5%, top 1.9%) | tile: worst rail 0.49% (own pins as sources, run signoff-tile-4); top with the bump map: VDD 12.57%, VDD_ME 8.41%, VSS 9.14% (run signoff-top-2) | sign-off `ir` |
| Isolation audit, routed | zero faults | routed tile: 0 (411 clamped inputs); routed top: 0 | `scripts/check_isolation.py` |
| Clock balance | tiles 0 and 7 within about 30 ps of the top's registers | flat timing: tiles 27.8 to 44.0 ps before the top's registers at the slow corner, 23.1 to 35.2 ps at the fast one (the tree stage expected 6 ps) | `scripts/check_clock.py`, run top-22 |
| Power-down simulation (Icarus, < 50,000 cycles) | zero mismatches, no unknown past a clamp | zero mismatches, no unknown, 8,577 cycles (run bench-4) | `make power-down` |
| Four-state runs | no control output unknown after reset | all 12 testbench runs pass (run bench-4) | `make four-state` |
| Coverage of the RTL | 90% of lines and branches | 99.4% of lines, 98.1% of branches (top) | `signoff run --only coverage`, in CI from the freeze |
| Equivalence | last netlist equal to the RTL | tile after ECO and routed top, scan held off: equivalent | `make tile-equiv-eco`, `make top-equiv-final` |
| Sign-off | SIGNOFF PASS | tile: SIGNOFF PASS, 26 checks (run signoff-tile-4). Top (run signoff-top-2, on top-22): 22 checks pass, DRC, equivalence, bench, coverage, mutants, gate-level simulation, power, grid, clocks, SDC, exceptions and constraints among them; slack and IR are open; crossings, routing, LVS, electrical and levels fail. Crossings, LVS wells and levels pass in runs of those checks since; routing, the LVS short and electrical stay open | record "Sign-off runs of both levels" |

## What is closed and what is open

Closed: the specification and review table; the protocol models (`make
model`, outside CI); the full RTL of both levels at `MSG_DEPTH = 5`,
frozen; the testbench (12 runs, two-state and four-state) and the Python
reference model; the power-down run in Icarus; constraints for `func`,
`me_off` and `shift` at both levels; synthesis, floorplan, power grid,
scan, clock tree, routing and GDS of both levels; the tile's ECO stage,
LEF and timing views; the scan shift simulations of both levels; the
floorplan checks and the isolation audits of both routed levels; both
levels' last netlists proved equivalent to the RTL; the tile's sign-off
(SIGNOFF PASS); `make signoff`, which
rebuilds both levels, runs the sign-off command on each and then the own
checks (flat timing, clock skew and insertion, clock-pin slew, SLVT
share, isolation, floorplan, scan, scan inputs, four-state and
power-down runs).

Open, each in `signoff/pending` with its figure: the top's timing
(setup -159.2 ps at sign-off on the through bus into tile 0, the SRAM
address paths and tile 0's lane inputs; hold -11.8 ps at the engine
inputs, which have no window between the tile's own input hold and the
top's derate) and its 6 router violations, 2 of them shorts; slew at 12
pins and one input port without its buffer; the top's power grid (VDD
12.57%, VDD_ME 8.41% and VSS 9.14% against 1.9%, mostly at the SRAMs,
whose current climbs to M8 through small via stacks); flat timing, and
the tiles' clock arriving 28 to 44 ps before the top's registers once
routed. The IR limit adds 3.0 and 1.2 mW to each SRAM view's own 3.9 mW,
where the requirements give those figures as the SRAMs' power; the
pending row says so. The full sign-off runs of both levels are in the
record "Sign-off runs of both levels", with the items that fail. The run records in `runs/` give the causes and the fixes
tried; the testbench's run table is in `tb/`.

## RTL freeze

The RTL is frozen at commit `ef627b6` ("Payload read select beside each
SRAM pair"); `runs/runs.rst`, section 3, gives the reason for that last
change. A later RTL change needs a reason from a report, a review or a
failing test. One has been made since, listed in that section: a register
straight behind every engine input, for the hold miss at the engine
inputs in run signoff-top-2; the layout figures above are from before it.

## Building and testing

The test command is `make test`, which runs the landing checks
(`scripts/ci.py`) side by side, in about 20 minutes on this machine: the
reference model's self-test; every testbench run in four states (`make
four-state`) and the power-down run in Icarus (`make power-down`);
`signoff run --only lock,design,bench,mutants` at the top,
`lock,design,bench` at the tile and `coverage` at the top; the flow at
full size through detailed routing at both levels, with the tile's ECO
stage, abstract and views and the top's GDS; `signoff run --early` on
each placed DEF; the floorplan check, the isolation audit and the scan
check and the scan-input check of each level, both scan shift
simulations; the placed and routed
slack of each level; and the equivalence proofs of the tile's ECO'd
netlist and the top's routed netlist against the RTL. A miss of an own
check lands only if `signoff/pending` lists it. CI runs `.ci/run`, which
installs the Python packages it needs and calls `make test`.

`make signoff` (outside CI, several hours) rebuilds both levels to GDS,
runs `signoff run` on each level and every own check, prints one line
an item and fails on any miss or failure. Other targets: `make tile`,
`make tile-eco`, `make tile-abstract`, `make top-place`, `make top-cts`,
`make top-route`, `make top-final`, `make top-scan`, `make own-flat`
(flat timing), `make model` (the protocol models), and `make handoff`
(outside CI), which writes the views of both levels for chip integration
into `build/handoff/` and reads each one back (RING integration notes,
section 11).

## Tools

The project needs the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), the team's synthesis, place-and-route,
simulation and equivalence tools (versions and which tool runs each step
in the team tools note in `tools/`), and these open tools: Verilator, Icarus Verilog,
Yosys, OpenROAD (pictures), OpenSTA (`sta`, flat timing), KLayout (with
its Python module, for the GDS merge and the layout pictures), rumur (Debian package, for `make model`), Python 3 with
pytest and docutils.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top testbench, run table, simulation models of kit cells and SRAMs |
| `model/` | Python reference model, vector generator, protocol models |
| `tests/` | vectors written by the model (`cases/`), unit tests (`unit/`) |
| `constraints/` | SDC of each level, all modes |
| `upf/` | power intent of each level (UPF), the source of domain membership |
| `flow/` | stage scripts of each level (OpenROAD Tcl, Python) |
| `tools/` | the tool include, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | landing checks and own checks |
| `doc/` | specification, interface, integration, review, models |
| `runs/` | run table and run records |
