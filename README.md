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
layouts of runs tile-34 and top-65.

The design is specified in `doc/` (RING design specification, RING
interface specification, integration notes, review table, protocol
models).

## Status

**Neither level is signed off.** The figures below come from commit
`a01a2be`, on the layouts of runs tile-34 and top-65: the tile's sign-off
run signoff-tile-14, the top's signoff-top-37 and the own checks
own-chain-1, each item run with the commands of `make signoff` on one
build (record "Tile chain budgets and the layouts after them"). From
commit `f68aa4b` on, the tile's chain ports (NN, control and status
chains, scan and test feed-throughs) have 375 ps of output delay, so that
every pair of input and output delays between neighbouring tiles adds up
to at least the 723 ps that the hop needs; release 1.0 (commit `7da8221`,
layouts tile-32 and top-55, record "Release 1.0") had 370 ps, 3 ps short.
The new budget rebuilt both levels; the tile's ECO stage now swaps the
drivers of nets near the slew limit by OpenSTA's reading, and the top's
sizes up cells on its own paths and the through bus's west crossing that
still miss after the threshold swaps.

- Tile: SIGNOFF OPEN on its outline goal alone (run signoff-tile-14):
  26 checks pass, among them setup +21.1 ps and hold +5.2 ps in every
  mode and corner, the chain outputs at their 375 ps budget with 53 ps
  or more, electrical, IR (0.36% at worst), LVS, DRC and the exception
  audit.
- Top: no verdict on these layouts. Its whole sign-off run
  (signoff-top-37) had not ended at this commit, with its exception
  audits still running; by then 21 checks had passed, among them setup
  +8.5 ps and hold +10.7 ps in every mode and corner, LVS, DRC,
  electrical, grid, equivalence, bench, coverage, mutants (28 of 30, 19
  of 20 in the control draw) and the gate-level simulation. Routing
  passes in run signoff-top-36. Its IR check passed with every tile at
  0 mW, since the run started before the tile's had written its report,
  and is not taken: repeated in run signoff-top-38, IR stays open on VDD
  (3.09%) and VDD_ME (4.15%), where sign-off counts each tile's whole
  power on both nets (`tool:` rows), and VSS passes at 1.52%. The levels
  check and the outline goal stay open as before. The exception, clock,
  constraint and SDC checks of this layout were not reached.
- Own checks (own-chain-1): every own check passes but three. The flow's
  own routed view of the top (`routed_slack_ring_top`) and the own IR
  check (`ir_split_ring_top`: VDD 2.30%, VDD_ME 2.10%, VSS 2.15% against
  1.9%) miss as listed. Flat timing meets setup (+8.5 ps) and hold
  (+5.7 ps) in every mode at both corners, but the check fails on its own
  guard: each tile instance shows 11 drivers without parasitics where the
  guard allows the tile's 10 clamp outputs, because the tile's layout now
  holds one XOR2 (`remap7320`) whose output drives nothing. The clock
  balance passes (tiles 16.9 to 25.7 ps early at SS), and the clock-slew
  check reports not applicable.
- Hand-off (`make -k handoff` on tile-34 and top-65, run handoff-3): the
  tile's views all read back, its models within 1 ps of the routed tile
  at SS, TT and FF; the top's miss in the same two checks as at release
  1.0: its GDS stands 22 nm past the die at the north and south edges,
  and its Liberty model differs from the routed top by more than 10 ps at
  six ports a corner (`me_power_good` and `s_axi_aresetn` setup, and the
  hold of four AXI handshake outputs), since a model arc carries the
  longest path's delay for hold too and those outputs have paths of two
  lengths (integration notes, section 11.3).
- The top grid's fifth pass (`make TOP_GRID_PASS=5`, record "Top power
  grid, fifth pass (trial)") is an option of the flow: on its trial layout
  top-62, on the release tile, it passed the own IR check (VDD 1.71%,
  VDD_ME 1.73%, VSS 1.37%, run ir-split-9) and sign-off's setup, hold,
  LVS, DRC, power, electrical and routing (runs signoff-top-32 and -33).
  No whole sign-off run was made on it, so it is not the default.

## Targets and results

Figures are from the flow runs tile-34 and top-65, the sign-off runs
signoff-tile-14 and signoff-top-37 and the own checks own-chain-1, at
commit `a01a2be`; each row names its run (`runs/runs.rst`). Setup is at the slow corner (SS,
0.63 V, 100 C) and hold at the fast one, with 5% OCV and 21 ps setup
uncertainty; the flow's routed figures are after its own extraction.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup / hold uncertainty | 21 ps / 8 ps | in the SDC of every mode | `constraints/` |
| Engine port input/output delay | 284 ps | in the top SDC; tile 340 ps in (minimum -35 ps), 310 ps out | `constraints/`, design specification, section 9.2 |
| Through-bus delay at block ends | 319 ps | in the top SDC; tile 535 ps in (minimum 80 ps), 425 ps out | `constraints/`, design specification, section 9.3 |
| AXI4-Lite input/output delay | 709 ps | in the top SDC, from `s_axi_aclk` | `constraints/` |
| Tile neighbour ports, input plus output delay | >= 723 ps a pair | lanes 205 + 520, chains 350 + 375 = 725 ps; through bus 535 + 425 = 960 ps | `constraints/`, design specification, section 9.2 |
| Tile routed setup / hold slack | >= 0 | +7.8 ps / +5.7 ps after the ECO stage, TNS 0, 0 router violations | `make tile-eco`, run tile-34 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, setup +21.1 ps and hold +5.2 ps in every mode and corner among them; open on the outline goal alone (9,519 um2 against 9,200, listed) | run signoff-tile-14 |
| Top routed setup / hold slack | >= 0 | flow, one corner a session, after the ECO stage: setup -15.3 ps at engine outputs (`eng4_nn_rd_data_b[5]`), hold -2.5 ps at SS and -2.9 ps at FF at engine outputs; 0 router violations, 24 overflowed global-route edges (listed; sign-off and flat timing meet both) | `make top-eco`, run top-65 |
| Top sign-off | SIGNOFF PASS | no verdict: run signoff-top-37 had not ended at this commit; 21 checks passed by then, setup +8.5 ps (SS) and hold +10.7 ps (FF) in every mode and corner, LVS, DRC, electrical and mutants among them; routing passes (signoff-top-36); IR open on VDD 3.09% and VDD_ME 4.15% (`tool:` rows; VSS 1.52%, run signoff-top-38); exceptions, clocks, constraints and SDC not reached; levels and the outline goal open, listed | runs signoff-top-36 to signoff-top-38 |
| Flat timing, every mode, SS and FF | >= 0 | setup +8.5 ps (SS) and hold +5.7 ps (FF) in `func`, `me_off` and `shift`; the check fails on its guard, 11 unannotated drivers a tile against 10 (one dangling cell in the tile) | own check `flat_timing`, own-chain-1 |
| Tile utilization | 62% | 63.4% of the die placed, with scan flops; west column 82.1%, east 72.6%, band 68.9%, VDD_ME 62.8% and 63.4% (limit 83% a region) | `scripts/check_floorplan.py`, run tile-34 |
| Tile outline (goal) | 9,200 um2 | 143.32 x 66.42 um, 9,519 um2, from 62% with the engine input registers (listed) | run signoff-tile-14 |
| Top outline (goal) | 133,200 um2 | 1,472.69 x 92.34 um, 135,988 um2 (listed) | run signoff-top-37 |
| Channels between tiles | <= 10 um | 8.32 um | `scripts/check_floorplan.py`, run top-65 |
| Clock insertion | about half of 1.1 ns to the tiles' registers | top's registers 610.5 ps mean at the slow corner, tiles' registers 580.3 to 587.8 ps | run top-65 |
| Clock balance, tiles against the top | 30 ps | tiles 16.9 to 25.7 ps early at SS and 7.7 to 14.1 ps at FF; spread of the tiles' means 8.8 ps, neighbours 7.0 ps | own check `clock_skew`, own-chain-1 |
| SLVT share | <= 25% | tile 16.6%, top's own cells 18.1%, top with its tiles 16.8% | `scripts/check_slvt.py`, own-chain-1 |
| Placed instances | about 300,000 | 369,589 standard cells with the tiles (tile 39,350, top's own 54,789), without fill and taps | `scripts/check_slvt.py`, own-chain-1 |
| Tile instances (estimate) | about 33,500 | 28,574 cells after synthesis, 40,931 after the ECO stage with scan, hold cells and repair | run tile-34 |
| Scan chains | specification, section 10 | tile 4 chains (2,325 to 2,708); top 2 chains of its own and 4 through the tiles | runs tile-34, top-65 |
| Hop rate, peak workload (design specification, section 11) | >= 95% | 97.59% | sign-off bench, runs signoff-tile-14 and signoff-top-37 |
| Flits delivered a cycle | -- | 12.05 | sign-off bench, same runs |
| NN write to neighbor read | <= 6 cycles | 4 cycles (read presented 2 cycles after the write), with the engine input registers | bench `test=nn` |
| Static IR drop per rail | 3% at 1.25 x peak (tile 0.5%, top 1.9%) | tile: VDD 0.35%, VDD_ME 0.29%, VSS 0.36% (run signoff-tile-14); top by sign-off: VDD 3.09%, VDD_ME 4.15%, VSS 1.52%, counting each tile's whole 29.87 mW on VDD and VDD_ME alike (run signoff-top-38); by the own check with each net's share: VDD 2.30% (header SRAM 0), VDD_ME 2.10% (tile 0), VSS 2.15% (header SRAM 2) (sign-off's VDD and VDD_ME and the own check listed). The grid's fifth pass, not the default, on the release tile: own check 1.71%, 1.73%, 1.37% on top-62 (run ir-split-9) | sign-off `ir`, own check `ir_split_ring_top` |
| Isolation audit, routed | zero faults | routed tile: 0 (411 clamped inputs); routed top: 0 | `scripts/check_isolation.py`, own-chain-1 |
| Power-down simulation (Icarus, < 50,000 cycles) | zero mismatches, no unknown past a clamp | zero mismatches, no unknown past a clamp, 8,577 cycles (power-down at cycle 2,093, links up again at 3,765), 16 region corruptions and restores | `make power-down`, own-chain-1 |
| Four-state runs | no control output unknown after reset | all 12 testbench runs pass in four states | `make four-state`, own-chain-1 |
| Coverage of the RTL | 90% of lines and branches | tile 100% of lines and branches; top passes with 6 lines and branches uncovered | sign-off `coverage`, runs signoff-tile-14 and signoff-top-37 |
| Mutants | sign-off's bars | tile 90% (control 100%, survivors 4, 10 and 23); top 28 of 30 (93%, survivors 2 and 5) and 19 of 20 in the control draw (95%, survivor 96); survivors explained in the testbench's run table | sign-off `mutants`, runs signoff-tile-14 and signoff-top-37 |

## What is closed and what is open

Closed: the specification at revision 3 and the review table with its
four new cases, each run (`doc/design_review.rst`); the protocol models
(`make model`, outside CI); the RTL of both levels at `MSG_DEPTH = 5`,
with the engine input registers, the SRAM input registers and the event
registers added after the freeze; the testbench (12 runs, two-state and
four-state) and the Python reference model; the power-down run in
Icarus; the UPF of both levels, which the floorplans and the isolation
audit read; constraints for `func`, `me_off` and `shift` at both levels,
with the tile's budgets derived again and every pair of neighbour-port
delays at 723 ps or more; synthesis, floorplan, power grid, scan, clock
tree, routing and GDS of both levels; the tile's ECO stage, with its
threshold swaps for setup and for slew by OpenSTA's reading, LEF and
timing views; the top's ECO stage, which takes off hold buffers that a
session of both corners put on setup paths, swaps cells to SLVT on the
top's own paths and sizes up cells where SLVT is not enough, each corner
and mode judged in a session of its own; setup and hold, LVS, DRC,
routing, electrical and clock checks of both levels at sign-off in every
mode and corner; the hand-off views (`make handoff`) of the tile on the
release build; the layout pictures (`make pictures`); `make signoff`,
which rebuilds both levels, runs the sign-off command on each and then
the own checks.

Open, each in `signoff/pending` with its figure and cause:

- the top's static IR drop on VDD and VDD_ME: 3.09% and 4.15% against
  1.9% by sign-off on top-65 (run signoff-top-38); VSS passes at 1.52%.
  Sign-off counts each tile's whole 29.87 mW on VDD and on VDD_ME alike,
  where the tile's own run draws 16.7 and 13.2 mW, so both rows are
  marked `tool:` (tried again with sign-off 1.6d); the own check
  `ir_split_ring_top`, which gives each net its share, stands in and
  misses too, at 2.30%, 2.10% and 2.15%, worst at header SRAM 0, tile 0
  and header SRAM 2 (record "Top power grid, fourth pass"). The grid's
  fifth pass passed the own check on the release tile's trial layout
  (see below);
- the levels check of the top, since the tile's run is open on its
  outline goal;
- the outline goals: the tile is 9,519 um2 against 9,200 and the top
  135,988 um2 against 133,200, since the engine input registers grew
  the tile (design specification, section 8.1);
- the flow's own view of the routed top, one corner a session: setup
  -15.3 ps at engine outputs and hold -2.5 ps at SS and -2.9 ps at FF,
  where sign-off and flat timing meet both; the flow counts port budgets
  from one register's clock pin, which moves between sessions of one
  layout.

Open outside `signoff/pending`:

- flat timing fails on its own guard, not on timing: each tile instance
  shows 11 drivers without parasitics, where the guard allows the 10
  clamp outputs that drive only a port, because the route stage's repair
  left one XOR2 (`remap7320`) in tile-34 whose output drives nothing.
  The dead cell is not yet taken out of the tile's flow, and the guard
  is not changed;
- the IR check of the whole top run signoff-top-37 passed with every
  tile at 0 mW, since that run started before the tile's run had written
  the report that gives each tile its power; its IR figures are not
  taken, and the IR figures above come from run signoff-top-38, which
  repeated the power and IR checks once the tile's run had ended;
- the hand-off of the top (run handoff-3, as at release 1.0): its GDS
  stands 22 nm past the die at the north and south edges, where the vias
  from the edge rows' cell rails to the M4 and M5 straps are centred on
  the die's edge, since the core fills the die; and its Liberty model
  differs from the routed top by more than the 10 ps tolerance at six
  ports at every corner: the setup of `me_power_good`, which the SDC's
  maximum delay holds and no model carries, the setup of `s_axi_aresetn`,
  and the hold of four AXI handshake outputs, because a model arc carries
  the longest path's delay for hold too and each of those outputs has a
  path from its own register and a longer one from the `aclk` sample of
  `s_axi_aresetn` (record "Release 1.0", section 5; integration notes,
  section 11.3);
- the top grid's fifth pass (`make TOP_GRID_PASS=5`) passed the own IR
  check and sign-off's setup, hold, electrical, routing, LVS, DRC and
  power on its trial layout top-62 of the release tile; the whole
  sign-off has not been run on it, so the default stays the fourth pass
  (record "Top power grid, fifth pass (trial)");
- two readings of the RTL found while judging a tile mutant and not
  checked by a test: `nn_full` reads 0 while the isolation clamps hold
  during a power-down, and a self-addressed flit that waits in an egress
  queue when isolation starts is discarded there without an `ERR_SELF`
  count (testbench run table);
- mutant 5 of the top's draw (a constant compare in tile 7's
  `east_mask`) was proved equivalent in runs mutants-6 and -7 and
  survives in every whole run since, so its verdict depends on the
  check's time-limited proof;
- the own clock-slew check reports "not applicable", since neither
  level's SDC sets a clock-path slew limit; sign-off's clock check
  judges clock slew instead;
- the top's slack at sign-off is +8.5 ps for setup
  (`u_axi_slave.s_axi_rdata[7]`, SS) and +10.7 ps for hold
  (`u_ring_regs.tx_word_q[3][8]`, FF), and the size step of the top's
  ECO stage chooses through-bus cells by the flow's port figures, which
  move between sessions (through-bus bit 280 read -31.8 ps there and
  +36.6 ps on the final layout, run top-65);
- the route stage still inserts hold buffers that the ECO stage then
  removes (56 on top-65), and global routing overflows on 24 edges that
  the detailed router leaves clean.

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

## Hand-off views

`make handoff` builds the views that chip integration takes, for each
level, into `build/handoff/`: the GDS merged with the kit's cells (and,
at the top, the tile), the LEF abstract, Liberty models at SS, TT and
FF, the final netlist with scan, the SPEF, the SDC of `func`, `me_off`
and `shift`, and the UPF. It first builds what it lacks (the flows
through the tile's ECO stage and the top's final stage), then reads
each view back with a tool that uses it and fails where one doesn't read
back (RING integration notes, section 11). On the release build it took
two minutes after the flows; its result is in the record "Release 1.0",
section 5. `make -k handoff` writes every view even where a check fails.

## Tools

The project needs the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS is signed off), the team's synthesis, place-and-route,
simulation and equivalence tools (versions and which tool runs each step
in the team tools note in `tools/`), and these open tools: Verilator, Icarus Verilog,
Yosys, OpenROAD (pictures), OpenSTA (`sta`, flat timing and the slew step of the tile's ECO stage), KLayout (with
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
