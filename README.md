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
layouts of runs tile-35 and top-72.

The design is specified in `doc/` (RING design specification, RING
interface specification, integration notes, review table, protocol
models).

## Status

**Neither level is signed off.** The figures below come from the tile of
run tile-35 (flow of commit `9f2c0e9`) and the top of run top-72 (flow of
commit `967713c`, unchanged since): the tile's sign-off run
signoff-tile-15, the top's whole run signoff-top-47,
the own checks own-chain-3 and the hand-off handoff-4, each item run with
the commands of `make signoff` or `make handoff` on one build (record
"Tile chain budgets and the layouts after them", sections 9 to 18).

- Tile: SIGNOFF OPEN on its outline goal alone (run signoff-tile-15):
  26 checks pass, among them setup +12.6 ps and hold +7.2 ps in every
  mode and corner, the chain outputs at their 375 ps budget with 37.9 ps
  or more, electrical, IR (0.36% at worst), LVS, DRC and the exception
  audit.
- Top: SIGNOFF OPEN on IR, levels and its outline goal (whole run
  signoff-top-47 on top-72, 5 h 32 min): 26 checks pass, slack among
  them (54 of 54 items: setup +5.8 ps at SS and hold +4.4 ps at FF, met
  in every mode and corner), with routing, LVS, DRC (296 of 1,480 windows),
  electrical, grid, equivalence, bench, coverage, crossings, gate-level
  simulation, mutants (survivors 2, 5 and 96 as before), exceptions,
  clocks, constraints and SDC; its IR check is open on the `tool:` rows,
  VDD 3.14% and VDD_ME 4.16%, each tile counted at its run's whole
  30.03 mW on both nets; VSS passes at 1.51%. An earlier whole run on
  the same layout (signoff-top-46) read the same before it was stopped
  after its SDC check.
- Own checks (own-chain-3, on tile-35 and top-72): the layout, scan,
  isolation, SLVT, floorplan, four-state and power-down checks pass.
  Flat timing meets setup (+5.8 ps at SS in `func`) and hold (+4.4 ps
  at FF) in every mode, and its guard passes. The clock balance passes
  (tiles 13.0 to 19.7 ps early at SS, within 3.3 ps at FF). The flow's
  own view of the routed top (`routed_slack_ring_top`) misses as listed,
  at engine outputs. The own IR check (`ir_split_ring_top`), which gives
  each net its share of the tiles' power (16.6 mW on VDD, 13.5 mW on
  VDD_ME), misses as listed: VDD 2.30%, VDD_ME 2.16%, VSS 2.15%.
- Hand-off (handoff-4, on tile-35 and top-72): every view of the tile
  reads back, its models within 0.97 ps of the routed tile at SS, TT and
  FF. At the top the pins, SDC of every mode, SPEF and UPF read back;
  the GDS stands 22 nm past the die at the north and south edges, and
  the Liberty models differ from the routed top beyond the 10 ps
  tolerance at 7 ports at SS and 12 at TT and FF.
- The top grid's fifth pass (`make TOP_GRID_PASS=5`, record "Top power
  grid, fifth pass (trial)") is an option of the flow: on its trial layout
  top-62, on the release tile, it passed the own IR check (VDD 1.71%,
  VDD_ME 1.73%, VSS 1.37%, run ir-split-9) and sign-off's setup, hold,
  LVS, DRC, power, electrical and routing (runs signoff-top-32 and -33).
  No whole sign-off run was made on it, so it is not the default.

## Targets and results

Figures are from the flow runs tile-35 (commit `9f2c0e9`) and top-72
(commit `967713c`), the sign-off runs signoff-tile-15 and signoff-top-47
and the own checks own-chain-3 on them; each row names its run
(`runs/runs.rst`). Setup is at the slow corner (SS,
0.63 V, 100 C) and hold at the fast one, with 5% OCV and 21 ps setup
uncertainty; the flow's routed figures are after its own extraction.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup / hold uncertainty | 21 ps / 8 ps | in the SDC of every mode | `constraints/` |
| Engine port input/output delay | 284 ps | in the top SDC; tile 340 ps in (minimum -35 ps), 310 ps out | `constraints/`, design specification, section 9.2 |
| Through-bus delay at block ends | 319 ps | in the top SDC; tile 535 ps in (minimum 80 ps), 425 ps out | `constraints/`, design specification, section 9.3 |
| AXI4-Lite input/output delay | 709 ps | in the top SDC, from `s_axi_aclk` | `constraints/` |
| Tile neighbour ports, input plus output delay | >= 723 ps a pair | lanes 205 + 520, chains 350 + 375 = 725 ps; through bus 535 + 425 = 960 ps | `constraints/`, design specification, section 9.2 |
| Tile routed setup / hold slack | >= 0 | +6.1 ps / +7.7 ps after the ECO stage, TNS 0, 0 router violations, no cell without a load | `make tile-eco`, run tile-35 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, setup +12.6 ps and hold +7.2 ps in every mode and corner among them; open on the outline goal alone (9,519 um2 against 9,200, listed) | run signoff-tile-15 |
| Top routed setup / hold slack | >= 0 | flow, one corner a session, after the ECO stage: setup -24.1 ps at engine outputs (`eng5_nn_rd_data_b[3]`, listed), hold +13.6 ps at SS and +5.9 ps at FF; 0 router violations, 69 overflowed global-route edges (the route stage of top-69) | `make top-eco`, run top-72 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN on IR, levels and the outline goal, whole run on top-72: 26 checks pass, setup +5.8 ps (SS) and hold +4.4 ps (FF) in every mode and corner, routing, LVS, DRC, electrical, grid and mutants among them; IR open on the `tool:` rows (VDD 3.14%, VDD_ME 4.16%; VSS 1.51%) | run signoff-top-47 |
| Flat timing, every mode, SS and FF | >= 0 | setup +5.8 ps (SS, `func`), +6.1 ps in `me_off`, +642.2 ps in `shift`; hold +4.4 ps (FF, `func` and `shift`) and +5.9 ps in `me_off`; guard passes (10 unannotated drivers a tile, the kept clamps) | own check `flat_timing`, own-chain-3 |
| Tile utilization | 62% | 63.4% of the die placed, with scan flops; west column 82.1%, east 72.6%, band 68.9%, VDD_ME 62.8% and 63.4% (limit 83% a region) | `scripts/check_floorplan.py`, run tile-35 |
| Tile outline (goal) | 9,200 um2 | 143.32 x 66.42 um, 9,519 um2, from 62% with the engine input registers (listed) | run signoff-tile-15 |
| Top outline (goal) | 133,200 um2 | 1,473.12 x 92.34 um, 136,028 um2 (listed) | run signoff-top-47 |
| Channels between tiles | <= 10 um | 8.32 um | `scripts/check_floorplan.py`, own-chain-3 |
| Clock insertion | about half of 1.1 ns to the tiles' registers | top's registers 602.6 ps mean at the slow corner, tiles' registers 579.2 to 584.2 ps, by the flow's extraction | run top-72 (the route stage of top-69) |
| Clock balance, tiles against the top | 30 ps | tiles 13.0 to 19.7 ps early at SS and within 3.3 ps of the top at FF; spread of the tiles' means 6.7 ps, neighbours 6.7 ps | own check `clock_skew`, own-chain-3 |
| SLVT share | <= 25% | tile 16.7%, top's own cells 18.1%, top with its tiles 16.9% | `scripts/check_slvt.py`, own-chain-3 |
| Placed instances | about 300,000 | 366,182 standard cells with the tiles (tile 38,936, top's own 54,694), without fill and taps | `scripts/check_slvt.py`, own-chain-3 |
| Tile instances (estimate) | about 33,500 | 28,574 cells after synthesis, 40,517 after the ECO stage with scan, hold cells, repair and taps | run tile-35 |
| Scan chains | specification, section 10 | tile 4 chains (2,325 to 2,708); top 2 chains of its own and 4 through the tiles | runs tile-35, top-72 |
| Hop rate, peak workload (design specification, section 11) | >= 95% | 97.59% | sign-off bench, runs signoff-tile-15 and signoff-top-47 |
| Flits delivered a cycle | -- | 12.05 | sign-off bench, same runs |
| NN write to neighbor read | <= 6 cycles | 4 cycles (read presented 2 cycles after the write), with the engine input registers | bench `test=nn` |
| Static IR drop per rail | 3% at 1.25 x peak (tile 0.5%, top 1.9%) | tile: VDD 0.35%, VDD_ME 0.29%, VSS 0.36% (run signoff-tile-15); top: by sign-off VDD 3.14%, VDD_ME 4.16%, VSS 1.51% on top-72, counting each tile's whole 30.03 mW on VDD and VDD_ME alike (run signoff-top-47; VDD and VDD_ME listed, `tool:`); by the own check with each net's share: VDD 2.30% (header SRAM 0), VDD_ME 2.16% (tile 0), VSS 2.15% (header SRAM 2) (own-chain-3, listed). The grid's fifth pass, not the default, on the release tile: own check 1.71%, 1.73%, 1.37% on top-62 (run ir-split-9) | sign-off `ir`, own check `ir_split_ring_top` |
| Isolation audit, routed | zero faults | routed tile: 0 (411 clamped inputs); routed top: 0 | `scripts/check_isolation.py`, own-chain-3 |
| Power-down simulation (Icarus, < 50,000 cycles) | zero mismatches, no unknown past a clamp | zero mismatches, no unknown past a clamp, 8,577 cycles (power-down at cycle 2,093, links up again at 3,765), 16 region corruptions and restores | `make power-down`, own-chain-3 |
| Four-state runs | no control output unknown after reset | all 12 testbench runs pass in four states | `make four-state`, own-chain-3 |
| Coverage of the RTL | 90% of lines and branches | tile 100% of lines and branches; top passes with 6 lines and branches uncovered | sign-off `coverage`, runs signoff-tile-15 and signoff-top-47 |
| Mutants | sign-off's bars | tile 90% (control 100%, survivors 4, 10 and 23); top 28 of 30 (93%, survivors 2 and 5) and 19 of 20 in the control draw (95%, survivor 96); survivors explained in the testbench's run table | sign-off `mutants`, runs signoff-tile-15 and signoff-top-47 |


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
tree, routing and GDS of both levels, with logic that drives nothing
removed after each repair and a GDS whose bytes follow from the layout
alone; the tile's ECO stage, with its threshold swaps for setup and for
slew by OpenSTA's reading, LEF and timing views; the top's ECO stage,
which takes off hold buffers that a session of both corners put on
setup paths, swaps cells to SLVT and sizes up cells on the paths into
the top's registers, the tiles' inputs and the clock gates' enables
that start at a register or a tile, each corner and mode judged in a
session of its own; the tile's sign-off in every mode and corner but its
outline goal; the top's setup and hold in every mode and corner at
sign-off (run signoff-top-47) and by flat timing (own-chain-3), with its
routing, LVS, DRC, electrical, exception and clock checks; the hand-off views
(`make handoff`) of the tile (run handoff-4); the layout pictures (`make pictures`); `make signoff`,
which rebuilds both levels, runs the sign-off command on each and then
the own checks.

Open, each in `signoff/pending` with its figure and cause:

- the top's static IR drop on VDD and VDD_ME: 3.14% and 4.16% against
  1.9% by sign-off on top-72 (run signoff-top-47); VSS passes at 1.51%.
  Sign-off counts each tile's whole 30.03 mW on VDD and on VDD_ME alike,
  so both rows are marked `tool:` (tried again with sign-off 1.6d in
  that run); the
  own check `ir_split_ring_top`, which gives each net its share, stands
  in and misses too, at 2.30%, 2.16% and 2.15%, worst at header SRAM 0,
  tile 0 and header SRAM 2 (record "Top power grid, fourth pass"). The grid's fifth pass passed the own check on the
  release tile's trial layout (see below);
- the levels check of the top, since the tile's run is open on its
  outline goal;
- the outline goals: the tile is 9,519 um2 against 9,200 and the top
  136,028 um2 against 133,200, since the engine input registers grew
  the tile (design specification, section 8.1);
- the flow's own view of the routed top, one corner a session: setup
  -24.1 ps at engine outputs (top-72), where sign-off and flat timing
  meet those ends; the flow counts port budgets from one register's
  clock pin, which moves between sessions of one layout.

Open outside `signoff/pending`:

- the hand-off of the top (run handoff-4): its GDS stands 22 nm past the
  die at the north and south edges, where the vias from the edge rows'
  cell rails to the M4 and M5 straps are centred on the die's edge,
  since the core fills the die; and its Liberty models differ from the
  routed top by more than the 10 ps tolerance at 7 ports at SS and 12 at
  TT and FF. At every corner these are the setup of `me_power_good`,
  which the SDC's maximum delay holds and no model carries, the setup of
  `s_axi_aresetn`, and the hold of five AXI handshake outputs, because a
  model arc carries the longest path's delay for hold too and each of
  those outputs has a path from its own register and a longer one from
  the `aclk` sample of `s_axi_aresetn` (integration notes, section
  11.3). At TT and FF the models also read the setup of those five
  outputs 13.5 to 15.8 ps short of the routed top, which has not been
  traced;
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
- the power-up is not timed at the ports: a scratch RTL copy whose
  sequencer ends the 16-cycle wait after `me_power_good` reads high
  (power-up step 1), or the wait of step 3, in its first cycle passes
  all twelve testbench runs in four states and the power-down run (run
  probe-2; testbench run table, section 5; sign-off's bench check was
  not run on them);
  the power-down steps are timed in every power-down;
- mutant 5 of the top's draw (a constant compare in tile 7's
  `east_mask`) was proved equivalent in runs mutants-6 and -7 and
  survives in every whole run since, so its verdict depends on the
  check's time-limited proof;
- the own clock-slew check reports "not applicable", since neither
  level's SDC sets a clock-path slew limit; sign-off's clock check
  judges clock slew instead;
- the route stage still inserts hold buffers that the ECO stage then
  removes (38 on top-72, 534 on top-66), and global routing overflows on
  69 edges of top-72 that the detailed router leaves clean.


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
