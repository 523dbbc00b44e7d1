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
layouts of runs tile-32 and top-55, which release 1.0 rebuilds.

The design is specified in `doc/` (RING design specification, RING
interface specification, integration notes, review table, protocol
models).

## Release 1.0

This is release 1.0 of RING. **Neither level is signed off.** Its
figures come from the items of `make signoff`, run with its own commands
in its order from a clean checkout of commit `7da8221` into an empty
build on a machine set up anew (record "Release 1.0"): the flows rebuilt
the layouts of runs tile-32 and top-55, then the tile's sign-off run
(signoff-tile-12), the top's (signoff-top-30) and every own check
(own-release-2). Later commits add the top grid's fifth pass and a hold
step of the top's ECO stage as flow options that leave the release's
layouts as they are (the default flow rebuilds top-55 to the same file,
run top-61), and change documents, run records and the pending list's
reasons.

- Tile: SIGNOFF OPEN on its outline goal alone (run signoff-tile-12):
  26 checks pass, setup +14.6 ps and hold +3.0 ps in every mode and
  corner among them.
- Top: SIGNOFF OPEN (run signoff-top-30), its first whole run on top-55 to
  reach a verdict: 26 checks pass, among them setup +0.5 ps and hold
  +0.6 ps in every mode and corner, routing, DRC, LVS, electrical,
  clocks, exceptions, equivalence, bench, coverage, mutants and the
  gate-level simulation. Open, each listed: IR on VDD (3.17%) and VDD_ME
  (4.28%), where sign-off counts each tile's whole power on both nets
  (`tool:` rows; VSS passes at 1.59%), the levels check (the tile's run
  is open) and the outline goal.
- Own checks: every own check passes but the two listed misses, the
  flow's own routed view of the top (`routed_slack_ring_top`) and the own
  IR check (`ir_split_ring_top`: VDD 2.30%, VDD_ME 2.14%, VSS 2.14%
  against 1.9%); flat timing passes in every mode at both corners (setup
  +0.5 ps, hold +0.6 ps), and the clock-slew check reports not
  applicable.
- Hand-off: `make handoff` writes and reads back every view of both
  levels; the tile's all read back, and the top's miss in two checks: its
  GDS stands 22 nm past the die at the north and south edges, and its
  Liberty model differs from the routed top by more than 10 ps at six
  ports, since a model arc carries the longest path's delay for hold too
  and the AXI handshake outputs have paths of two lengths (integration
  notes, section 11.3).
- After the release: the top grid's fifth pass (`make TOP_GRID_PASS=5`,
  record "Top power grid, fifth pass (trial)") passes the own IR check on
  its trial layout top-62 (VDD 1.71%, VDD_ME 1.73%, VSS 1.37%, run
  ir-split-9) and sign-off's setup (+3.3 ps) and hold (+4.7 ps) in every
  mode and corner, LVS, DRC, power, electrical and routing (runs
  signoff-top-32 and -33); no whole sign-off run was made on it, so it is
  not the default.

## Targets and results

Figures are from the release's runs: the flow runs tile-32 and top-55,
which the items of `make signoff` rebuilt from a clean checkout of
`7da8221`, its sign-off runs signoff-tile-12 and signoff-top-30 and its
own checks (own-release-2); each row
names its run (`runs/runs.rst`). Setup is at the slow corner (SS,
0.63 V, 100 C) and hold at the fast one, with 5% OCV and 21 ps setup
uncertainty; the flow's routed figures are after its own extraction.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup / hold uncertainty | 21 ps / 8 ps | in the SDC of every mode | `constraints/` |
| Engine port input/output delay | 284 ps | in the top SDC; tile 340 ps in (minimum -35 ps), 310 ps out | `constraints/`, design specification, section 9.2 |
| Through-bus delay at block ends | 319 ps | in the top SDC; tile 535 ps in (minimum 80 ps), 425 ps out | `constraints/`, design specification, section 9.3 |
| AXI4-Lite input/output delay | 709 ps | in the top SDC, from `s_axi_aclk` | `constraints/` |
| Tile routed setup / hold slack | >= 0 | +6.1 ps / +7.2 ps after the ECO stage, TNS 0, 0 router violations | `make tile-eco`, run tile-32 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, setup +14.6 ps and hold +3.0 ps in every mode and corner among them; open on the outline goal alone (9,511.9 um2 against 9,200, listed) | run signoff-tile-12 |
| Top routed setup / hold slack | >= 0 | flow, one corner a session, after the ECO stage: setup -17.1 ps at engine inputs into the tiles, hold -3.1 ps at SS and +0.8 ps at FF; 0 router violations, 123 overflowed global-route edges (listed; sign-off and flat timing meet both) | `make top-eco`, run top-55 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, setup +0.5 ps (SS) and hold +0.6 ps (FF) in every mode and corner, routing, DRC, LVS, electrical, clocks, exceptions, equivalence, mutants among them; open on IR (VDD 3.17%, VDD_ME 4.28%, `tool:` rows; VSS 1.59%), levels and the outline goal, all listed (record "Release 1.0") | run signoff-top-30 |
| Flat timing, every mode, SS and FF | >= 0 | setup +0.5 ps (SS) and hold +0.6 ps (FF) in `func`, `me_off` and `shift`, 0 partially unannotated drivers | own check `flat_timing`, release |
| Tile utilization | 62% | 63.8% of the die placed, with scan flops; west column 82.6%, east 73.7%, band 69.5%, VDD_ME 63.7% and 62.9% (limit 83% a region) | `scripts/check_floorplan.py`, run tile-32 |
| Tile outline (goal) | 9,200 um2 | 143.21 x 66.42 um, 9,512 um2, from 62% with the engine input registers (listed) | run signoff-tile-12 |
| Top outline (goal) | 133,200 um2 | 1,469.23 x 92.34 um, 135,669 um2 (listed) | run signoff-top-30 |
| Channels between tiles | <= 10 um | 7.99 um | `scripts/check_floorplan.py`, run top-55 |
| Clock insertion | about half of 1.1 ns to the tiles' registers | top's registers 623.3 ps mean at the slow corner, tiles' registers 594.0 to 601.1 ps | run top-55 |
| Clock balance, tiles against the top | 30 ps | tiles 22.2 to 29.3 ps early at SS and 6.4 to 12.5 ps at FF; spread of the tiles' means 7.1 ps, neighbours 4.7 ps | own check `clock_skew`, release |
| SLVT share | <= 25% | tile 20.3%, top's own cells 18.3%, top with its tiles 20.0% | `scripts/check_slvt.py`, release |
| Placed instances | about 300,000 | 378,764 standard cells with the tiles (tile 40,490, top's own 54,844), without fill and taps | `scripts/check_slvt.py`, release |
| Tile instances (estimate) | about 33,500 | 28,475 cells after synthesis, 42,071 after the ECO stage with scan, hold cells and repair | run tile-32 |
| Scan chains | specification, section 10 | tile 4 chains (2,325 to 2,708); top 2 chains of its own and 4 through the tiles | runs tile-32, top-55 |
| Hop rate, peak workload (design specification, section 11) | >= 95% | 97.59% | sign-off bench, runs signoff-tile-12 and signoff-top-30 |
| Flits delivered a cycle | -- | 12.05 | sign-off bench, same runs |
| NN write to neighbor read | <= 6 cycles | 4 cycles (read presented 2 cycles after the write), with the engine input registers | bench `test=nn` |
| Static IR drop per rail | 3% at 1.25 x peak (tile 0.5%, top 1.9%) | tile: VDD 0.35%, VDD_ME 0.31%, VSS 0.36% (run signoff-tile-12); top by sign-off: VDD 3.17%, VDD_ME 4.28%, VSS 1.59%, counting each tile's whole 30.3 mW on VDD and VDD_ME alike (run signoff-top-30); by the own check with each net's share: VDD 2.30% (header SRAM 0), VDD_ME 2.14% (tile 0), VSS 2.14% (header SRAM 2) (sign-off's VDD and VDD_ME and the own check listed). The grid's fifth pass, not the default: own check 1.71%, 1.73%, 1.37% on top-62 (run ir-split-9), sign-off VDD 2.18%, VDD_ME 3.73% (run signoff-top-33) | sign-off `ir`, own check `ir_split_ring_top` |
| Isolation audit, routed | zero faults | routed tile: 0 (411 clamped inputs); routed top: 0 | `scripts/check_isolation.py`, release |
| Power-down simulation (Icarus, < 50,000 cycles) | zero mismatches, no unknown past a clamp | zero mismatches, no unknown past a clamp, 8,577 cycles (power-down at cycle 2,093, links up again at 3,765), 16 region corruptions and restores | `make power-down`, release |
| Four-state runs | no control output unknown after reset | all 12 testbench runs pass in four states | `make four-state`, release |
| Coverage of the RTL | 90% of lines and branches | tile 100% of lines and branches; top passes with 6 lines and branches uncovered | sign-off `coverage`, runs signoff-tile-12 and signoff-top-30 |
| Mutants | sign-off's bars | tile 90% (control 100%); top 28 of 30 (93%, survivors 2 and 5) and 19 of 20 in the control draw (95%, survivor 96); survivors explained in the testbench's run table | sign-off `mutants`, same runs |

## What is closed and what is open

Closed: the specification at revision 3 and the review table with its
four new cases, each run (`doc/design_review.rst`); the protocol models
(`make model`, outside CI); the RTL of both levels at `MSG_DEPTH = 5`,
with the engine input registers, the SRAM input registers and the event
registers added after the freeze; the testbench (12 runs, two-state and
four-state) and the Python reference model; the power-down run in
Icarus; the UPF of both levels, which the floorplans and the isolation
audit read; constraints for `func`, `me_off` and `shift` at both levels,
with the tile's budgets derived again; synthesis, floorplan, power grid,
scan, clock tree, routing and GDS of both levels; the tile's ECO stage,
LEF and timing views; the top's ECO stage, which takes off hold buffers
that a session of both corners put on setup paths and swaps cells to
SLVT on the top's own paths, each corner and mode judged in a session of
its own; setup and hold, LVS, DRC, routing, electrical and clock checks
of both levels at sign-off in every mode and corner; flat timing in
every mode; the hand-off views (`make handoff`) of the tile; the layout
pictures (`make pictures`); `make signoff`, which rebuilds both levels,
runs the sign-off command on each and then the own checks.

Open, each in `signoff/pending` with its figure and cause:

- the top's static IR drop on VDD and VDD_ME: 3.17% and 4.28% against
  1.9% by sign-off on top-55 (run signoff-top-30); VSS passes at 1.59%.
  Sign-off counts each tile's whole 30.3 mW on VDD and on VDD_ME alike,
  where the tile's own run draws 16.8 and 13.5 mW, so both rows are
  marked `tool:` (tried again with sign-off 1.6d in both release runs);
  the own check `ir_split_ring_top`, which gives each net its share,
  stands in and misses too, at 2.30%, 2.14% and 2.14%, worst at header
  SRAM 0, tile 0 and header SRAM 2 (records "Top power grid, fourth
  pass" and "Release 1.0"). The grid's fifth pass passes the own check on
  its trial layout (see below);
- the levels check of the top, since the tile's run is open on its
  outline goal;
- the outline goals: the tile is 9,511.9 um2 against 9,200 and the top
  135,668.9 um2 against 133,200, since the engine input registers grew
  the tile (design specification, section 8.1);
- the flow's own view of the routed top, one corner a session: setup
  -17.1 ps at engine inputs into the tiles and hold -3.1 ps at the slow
  corner, where sign-off and flat timing meet both; the gap lies in the
  port budgets' reference register of the flow's SDC, not in the
  extraction (record "Top ECO stage: hold buffers off setup paths").

Open outside `signoff/pending`:

- the hand-off of the top: its GDS stands 22 nm past the die at the
  north and south edges, where the vias from the edge rows' cell rails
  to the M4 and M5 straps are centred on the die's edge, since the core
  fills the die; and its Liberty model differs from the routed top by
  more than the 10 ps tolerance at six ports at every corner: the setup
  of `me_power_good`, which the SDC's maximum delay holds and no model
  carries, and the hold of five AXI handshake outputs, where the model
  is 18 to 237 ps optimistic and the routed top keeps at least 435 ps,
  because a model arc carries the longest path's delay for hold too and
  each of those outputs has a path from its own register and a longer
  one from the `aclk` sample of `s_axi_aresetn` (record "Release 1.0",
  section 5; integration notes, section 11.3);
- the top grid's fifth pass (`make TOP_GRID_PASS=5`) with the ECO stage's
  new hold step: on its trial layout top-62 the own IR check passes and
  sign-off passes setup (+3.3 ps), hold (+4.7 ps), electrical, routing,
  LVS, DRC and power; the whole sign-off has not been run on
  it, so the default stays the release grid (record "Top power grid,
  fifth pass (trial)");
- two readings of the RTL found while judging a tile mutant and not
  checked by a test: `nn_full` reads 0 while the isolation clamps hold
  during a power-down, and a self-addressed flit that waits in an egress
  queue when isolation starts is discarded there without an `ERR_SELF`
  count (testbench run table);
- mutant 5 of the top's draw (a constant compare in tile 7's
  `east_mask`) was proved equivalent in runs mutants-6 and -7 and
  survives in both release runs, so its verdict depends on the check's
  time-limited proof;
- the own clock-slew check reports "not applicable", since neither
  level's SDC sets a clock-path slew limit; sign-off's clock check
  judges clock slew instead;
- slack margins are thin at sign-off: setup +0.5 ps on `u_spill_agent.u_hdr_port_2.addr_n_q[3]` and hold +0.6 ps at header SRAM 3's `we_in`, at the top (runs signoff-top-28 and signoff-top-30), and tile 7's registers 29.3 ps early against the 30 ps that the clock check allows;
- the route stage still inserts the hold buffers that the ECO stage then
  removes (1,936 on top-55), and global routing overflows on 123 edges
  that the detailed router leaves clean.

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
