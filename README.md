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

![Routed ring_top: west region with the SRAM columns, eight tiles, north and south strips](doc/figures/ring_top.png)

The picture is made by `make pictures` (`flow/pictures.mk`,
`scripts/layout_picture.py`), with two more: the placed tile by region
(`doc/figures/ring_tile_regions.png`) and the top's west region with its
macros, channels, the registers beside tile 0 and the SRAMs, and the
through-bus repeaters (`doc/figures/ring_top_west.png`). They show the
layouts of runs tile-32 and top-39.

The design is specified in `doc/` (RING design specification, RING
interface specification, integration notes, review table, protocol
models). **Neither level is signed off at this commit.** The tile passes
26 sign-off checks in a whole run, timing, IR, LVS, DRC, equivalence and
the testbench among them, and fails only the goal on its outline (run
signoff-tile-7). The top's whole sign-off run (signoff-top-9, layout
top-38) passes 25 checks, LVS, DRC, routing, clocks, equivalence, the
testbench, mutants and gate-level simulation among them; it misses setup
by 1.3 ps on one end, the levels check (the tile's run fails its outline
goal) and its static IR drop (VDD 5.86%, VDD_ME 25.91%, VSS 6.56% against 1.9%).
The setup miss is gone in the next layout (top-39, with registers in
front of the event counters), which misses by 2.2 ps on another end,
the mailbox's read into the AXI read data (run signoff-top-10). The open
items are listed in `signoff/pending` and below; the records "Closure of
revision 3" and "Top power grid and clock balance, third pass" in
`runs/` follow each class of miss.

## Targets and results

Figures are from the flow runs tile-32 and top-39 of commit `4b104af`
and from the sign-off runs named in the rows; each names the run that
made it (`runs/runs.rst`). Setup is at the slow corner (SS, 0.63 V,
100 C) and hold at the fast one, with 5% OCV and 21 ps setup
uncertainty; routed figures are after the flow's own extraction.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup / hold uncertainty | 21 ps / 8 ps | in the SDC of every mode | `constraints/` |
| Engine port input/output delay | 284 ps | in the top SDC; tile 340 ps in (minimum -35 ps), 310 ps out | `constraints/`, design specification, section 9.2 |
| Through-bus delay at block ends | 319 ps | in the top SDC; tile 535 ps in (minimum 80 ps), 425 ps out | `constraints/`, design specification, section 9.3 |
| AXI4-Lite input/output delay | 709 ps | in the top SDC, from `s_axi_aclk` | `constraints/` |
| Tile routed setup / hold slack | >= 0 | +6.1 ps / +7.2 ps after the ECO stage, TNS 0, 0 router violations | `make tile-eco`, run tile-32 |
| Tile sign-off | SIGNOFF PASS | 26 checks pass in every mode and corner, setup +14.6 ps and hold +3.0 ps among them; the outline goal fails (9,511.9 um2 against 9,200, listed), so the verdict is not PASS | run signoff-tile-7, on tile-32 |
| Top routed setup / hold slack | >= 0 | flow, both corners in one session: -23.9 ps at the east end's through-bus outputs, -14.5 ps on the mailbox's read into the AXI read data / -12.3 ps at engine outputs; 0 router violations, 48 overflowed global-route edges | `make top-route`, run top-39 |
| Top sign-off | SIGNOFF PASS | whole run on top-38: 25 checks pass (LVS, DRC, routing, clocks, electrical, equivalence, bench, mutants, gate-level simulation); levels fails on the tile's outline goal; setup -1.3 ps on 1 end (tile 0's status chain into the event counters) and the IR drop fail. On top-39: setup -2.2 ps on 1 end (the mailbox's read into the AXI read data); LVS, electrical, routing and DRC pass | runs signoff-top-9 (`--record`), signoff-top-10 and 13 (`--only`) |
| Tile utilization | 62% | 63.8% of the die placed, with scan flops; west column 82.6%, east 73.7%, band 69.5%, VDD_ME 63.7% and 62.9% (limit 83% a region) | `scripts/check_floorplan.py`, run tile-32 |
| Tile outline (goal) | 9,200 um2 | 143.21 x 66.42 um, 9,512 um2, from 62% with the engine input registers (listed) | run tile-32 |
| Top outline (goal) | 133,200 um2 | 1,469.23 x 92.34 um, 135,669 um2 (listed) | run top-39 |
| Channels between tiles | <= 10 um | 7.99 um | `scripts/check_floorplan.py`, run top-39 |
| Clock insertion | about half of 1.1 ns to the tiles' registers | top's registers 625 ps at the slow corner, tiles' registers 597 to 601 ps, one delay stage ahead of them (855 ps in run top-22) | run top-39, `5_route_clock.rpt` |
| SLVT share | <= 25% | tile 20.3%, top's own cells 16.4%, top with its tiles 19.7% | `scripts/check_slvt.py`, runs tile-32, top-39 |
| Placed instances | about 300,000 | 380,860 with the tiles (tile 40,490, top's own 56,940) | `scripts/check_slvt.py`, run top-39 |
| Tile instances (estimate) | about 33,500 | 28,475 cells after synthesis, 42,071 after the ECO stage with scan, hold cells and repair | run tile-32 |
| Scan chains | specification, section 10 | tile 4 chains (2,325 to 2,708); top 2 chains of its own (6,636 each) and 4 through the tiles | runs tile-32, top-39 |
| Hop rate, peak workload | >= 95% | 97.59% (run bench-4) | bench `test=workload` |
| Flits delivered a cycle | -- | 12.05 (run bench-4) | bench `test=workload` |
| NN write to neighbor read | <= 6 cycles | 4 cycles (read presented 2 cycles after the write), with the engine input registers | bench `test=nn` |
| Static IR drop per rail | 3% at 1.25 x peak (tile 0.5%, top 1.9%) | tile: VDD 0.35%, VDD_ME 0.31%, VSS 0.36% (run signoff-tile-7); top: VDD 5.81%, VDD_ME 25.09%, VSS 6.47% by sign-off on top-39, which counts each tile's whole 30.3 mW on VDD and VDD_ME alike (run signoff-top-13); 12.98%, 11.78% and 12.61% by the own check with each net's share (run ir-split-2) (listed) | sign-off `ir`, `ir_split_ring_top` |
| Isolation audit, routed | zero faults | routed tile: 0 (411 clamped inputs); routed top: 0 | `scripts/check_isolation.py`, runs tile-32, top-39 |
| Power-down simulation (Icarus, < 50,000 cycles) | zero mismatches, no unknown past a clamp | zero mismatches, no unknown, 8,577 cycles (run bench-4) | `make power-down` |
| Four-state runs | no control output unknown after reset | all 12 testbench runs pass (run bench-4) | `make four-state` |
| Coverage of the RTL | 90% of lines and branches | 99.4% of lines, 98.1% of branches (top) | `signoff run --only coverage` |
| Mutants | sign-off's bars | top 28 of 30 and 19 of 20 caught (run mutants-5); survivors explained in the testbench's run table | `signoff run --only mutants` |

## What is closed and what is open

Closed: the specification at revision 3 and the review table with its
four new cases; the protocol models (`make model`, outside CI); the RTL
of both levels at `MSG_DEPTH = 5`, with the engine input registers and
the SRAM input registers added after the freeze; the testbench (12 runs,
two-state and four-state) and the Python reference model; the power-down
run in Icarus; the UPF of both levels, which the floorplans and the
isolation audit read; constraints for `func`, `me_off` and `shift` at
both levels, with the tile's budgets derived again; synthesis,
floorplan, power grid, scan, clock tree, routing and GDS of both levels;
the tile's ECO stage, LEF and timing views; the hand-off views (`make
handoff`); the layout pictures (`make pictures`); `make signoff`, which
rebuilds both levels, runs the sign-off command on each and then the own
checks.

Open, each in `signoff/pending` with its figure and cause:

- the top's static IR drop on VDD and VDD_ME: 3.17% and 4.28% against
  1.9% by sign-off on run top-48 (run signoff-top-17), worst at tiles 4
  and 2; VSS passes (1.59%). Sign-off counts each tile's whole 30.3 mW
  on VDD and on VDD_ME alike, where the tile's own run draws 16.8 and
  13.5 mW; those rows are marked `tool:`, and the own check
  `ir_split_ring_top`, which gives each net its share, stands in for it
  and misses too (VDD 2.30%, VDD_ME 2.14%, VSS 2.14% on run top-48, with
  the place-and-route solver), at header SRAMs 0 and 2 and at tile 0
  (record "Top power grid, fourth pass");
- setup of the top at sign-off: -2.2 ps on one end on run top-39, the
  mailbox's read into the AXI read data, which carries two hold buffers
  that the flow's session of both corners put in for a hold miss that
  the fast corner alone does not have;
- the levels check of the top, since the tile's whole run fails its
  outline goal;
- the outline goals: the tile is 9,511.9 um2 against 9,200 and the top
  135,668.9 um2 against 133,200, since the engine input registers grew
  the tile (design specification, section 8.1);
- the flow's own view of the routed top (both corners in one session):
  setup -23.9 ps at the east end's through-bus outputs and -14.5 ps on
  the AXI read path, hold -12.3 ps at engine outputs;
- flat timing with both levels' parasitics: the same -2.2 ps on the AXI
  read path; its hold and the tiles' clock arrivals (23.1 to 27.4 ps ahead
  of the top's registers at the slow corner, within 30 ps) pass.

Sign-off's IR check was seen to count a hardened block at 0 mW when the
block's own sign-off run is not in the build (run signoff-top-10); `make
signoff` runs the tile's sign-off first, so its top run counts the
tiles. `make signoff` was not run from a clean checkout at this commit.

The records "Closure of revision 3" and "Top power grid and clock
balance, third pass" follow each class of miss through the runs; the
sign-off runs are in "Sign-off runs of both levels", sections 4 and 5,
and the testbench's run table is in `tb/`.


## RTL freeze

The RTL is frozen at commit `ef627b6` ("Payload read select beside each
SRAM pair"). A later RTL change needs a reason from a report, a review or
a failing test. Three have been made since, with their reasons in
`runs/runs.rst`, section 3: a register straight behind every engine
input, for the hold miss at the engine inputs in run signoff-top-2; a
register of its own for every SRAM input, for the setup miss at the SRAM
address pins in run top-22; and registers in front of the event
counters' adders, for the setup miss from tile 0's status chain in run
signoff-top-9.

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
