<!-- ======================================================================
     README.md  VDU vector decode unit
     ====================================================================== -->

# VDU vector decode unit

The VDU is the vector decode and configuration-tracking unit of one core of a
RISC-V vector application processor (RVV 1.0, VLEN 256). It takes two vector
instructions per cycle from the scalar core's dispatch stage, resolves vset
instructions against 32 speculative configuration versions, checks legality,
cracks every instruction into 128-bit micro-ops and queues them in eight SRAM
banks, from which four micro-ops per cycle leave for the lane sequencer. It is
one flat ASAP7 block at 800 MHz with 55,773 standard cells after synthesis
(61,198 after scan, the clock tree and repair in run 09) and 20 two-port macros,
floorplanned around its micro-op queue crossbar.

<img src="runs/09-final.png" alt="routed and filled block, run 09" width="280">

The block is **not signed off**. The RTL is frozen at commit 044e047, and the
outline is fixed from it: die 141.210 x 196.020 um (27,680 um2), core
136.890 x 191.700 um, with the monitor keep-out at 77.666, 88.209 um
(specification section 8.1). Run 09 took the block to GDS and through one
whole `signoff run` (SIGNOFF FAIL, 23 checks passed). The router was stopped
after its first pass for lack of time and the ECO stage was not run, so
routing, LVS, DRC and a few picoseconds of slack are open, and the IR drop
is over its limit. Every miss is listed in `signoff/pending`, and
`runs/09-spread-route.rst` gives the run.

## Targets

The specification's targets are listed with the best measured result and the
run or commit that gave it.

| target | value | measured | from |
|---|---|---|---|
| core clock | 800 MHz, setup and hold met | setup -6.0 ps at SS (3 endpoints), hold -3.2 ps at FF (6 chain steps), extracted, after one router pass and no ECO | sign-off, run 09 (482ab19) |
| SLVT cells | at most 32% of cells | 15.9% of the final database's cells | `check_floorplan` on the final database, run 09 (482ab19) |
| starting utilization | 46% | 45.97% at the frozen outline | `check_floorplan` on the final database, run 09 (482ab19) |
| static IR drop | 3% per rail | VDD 10.8%, VSS 28.9%, with 111.2 mW of macro power against the specification's 21.6 mW | sign-off, run 09 (482ab19) |
| dequeue latency | at most 4 cycles from any bank | 4 cycles from every bank in the bench; four register stages for every bank in the final netlist | sign-off bench and `dequeue_stages`, run 09 (482ab19) |
| throughput | 2 instructions and 4 micro-ops per cycle | 2.000 and 4.000 | sign-off bench, run 09 (482ab19) |
| monitor keep-out | no cell, no M1 to M5 shape | 0 cells, 0 shapes in the final database | `check_floorplan` on the final database, run 09 (482ab19) |

## Sign-off

The project's sign-off is the machine's `signoff` command with
`signoff/vdu.toml`. Its one whole run so far is run 09's on the final
database (482ab19, `make signoff FINAL_FROM=route DROUTE_END_ITER=0
SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`), whose figures are in
`runs/signoff.csv`. Its results are listed below. The failed checks are the
rows of `signoff/pending`.

| check | result |
|---|---|
| lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings | pass; coverage 99.48% of lines and 99.03% of branches with no exclusion; mutants 93% of all and 100% in control logic |
| placement, macros, grid, power, goals, corners, parasitics, clocks, electrical, sdc, constrained, exceptions | pass; port skew 25.6 ps at SS (at most 62.5), clock slew 57.2 ps at TT (at most 60) |
| slack | fail: setup -6.0 ps at SS on 3 endpoints, hold -3.2 ps at FF on 6 chain steps, in both modes |
| routing | fail: 17,953 router markers and 1,843 shorts after one router pass |
| lvs | fail: 1,025 shorts |
| drc | fail: 213 markers in 14 rules that stock blocks do not break, in 60 of 300 windows |
| ir | fail: VDD 10.8%, VSS 28.9% (at most 3%) |
| frozen, antenna, rebuilt, levels, faults, record | not applicable; the record was written by this run |

Since run 09 the bench's instruction mix has gained `vzext.vf4`/`vsext.vf4`,
`vfmv.f.s` and the `VFUNARY1` group (`vfsqrt`, `vfrsqrt7`, `vfrec7`,
`vfclass`) under every vtype, and the coverage check now reaches every line
and branch. The two mutant survivors are equivalent. One holds bit 124 of the
south row's read data at 0, which changes no micro-op because that bit is
reserved and every queue entry is written with it at 0 (the proof cannot show
this, because it cuts out the queue macros). The other resets the cracker's
free count to 6 instead of 4, which stage D only compares with 0 and 2, so it
acts the same.

The project's own checks are listed below. Each fails on damaged inputs in
`tests/cases/`, which the `test-` targets run.

| check | what it holds | last result |
|---|---|---|
| `scripts/check_floorplan.tcl` | starting utilization, keep-out (cells, power shapes and signal wires on M1 to M5), pins by edge, macro rows and orientation, routing layers, scan flops, 16 balanced chains from `scan_in` to `scan_out`, SLVT share | fail on the final database of run 09: 21 signal wire shapes in the keep-out (listed in `signoff/pending`); pass on run 11's placed database |
| `scripts/fourstate.sh` | no control output unknown after reset (Icarus, four-state) | pass, run 09 |
| `scripts/scan_shift.sh` | a pattern through every chain of a netlist, lengths adding up to its flops, no macro enable in shift | pass on the final netlist of run 09 |
| `scripts/dequeue_stages.tcl` | four register stages from request to output register for every bank | pass on the final database of run 09 |
| `scripts/bank_slack.tcl` | per-bank read-path slack at SS and FF on address, enable and read data, with each bank's distance from the output registers and the farthest bank marked; unloaded driver pins are skipped, a loaded net without parasitics fails | pass on run 09 with the sign-off SPEFs (111 unloaded history-macro outputs skipped); bank 4, the farthest at 209.0 um, has +35.6 ps of address hold at FF |
| `scripts/ir_tiles.py` | worst static drop per tile over the macro rows, from the sign-off IR analysis | run 09: VDD 37 to 68 mV and VSS 106 to 182 mV in every tile, worst in the south row (table in `runs/09-spread-route.rst`) |
| `scripts/ir_network.tcl`, `scripts/ir_layers.py` | each tile's worst drop split by layer, from the network and currents of the sign-off IR run | not yet run on a whole sign-off run |
| `scripts/route_markers.tcl` | router markers by rule, layer, region, cell and pin | run 09's first pass: 16,811 markers (`runs/10-pin-order.rst`) |
| `scripts/check_abstract.tcl` | abstract LEF against the database: pins on their edge, layer and position in the pin order table, keep-out free of obstruction on M1 to M5 | fail on run 09, whose pins predate the table and which has wires in the keep-out |
| `scripts/check_timing_model.tcl` | Liberty models against flat timing on extracted parasitics, within 2 ps, per port group, mode and corner | pass on run 09 |
| `flow/pins.tcl` | stops on a port missing from the pin order table, listed twice or unknown, and on a pin out of order | pass, run 11 |

The block has one level, so flat timing is the level's own timing.

## Test

    make -j2 ci

This runs `signoff run signoff/vdu.toml --only lock,design,bench,mutants,coverage`
and the four-state simulation beside synthesis and the layout flow through
detailed placement, then `signoff run --early` on the placed database, the
floorplan, dequeue-stage and scan shift checks on the placed database and
netlist, and every own check's fault cases. From a clean checkout of 75c6103
it took 32 minutes. The layout stops on an
unconnected supply (`check_power_grid` in the grid stage) and on an illegal
placement (`check_placement`), and the early sign-off run fails on an
unconstrained endpoint or a constraint that matches nothing.

## Build

| target | result |
|---|---|
| `make synth` | ORFS synthesis, `build/vdu/synth.v` and `synth.odb` |
| `make floorplan` | frozen outline, macros, pins, keep-out, taps, power grid, scan flops |
| `make place` | global placement, 16 scan chains stitched by location, repair and detailed placement |
| `make congestion` | trial global route of the placed database |
| `make cts` | clock tree, chains reordered by clock leaf, macros tapped ahead of the flops, repair at SS and FF |
| `make groute` | global route and repair on its parasitics |
| `make route` | detailed route at 12 threads |
| `make eco` | hold and setup repair on extracted parasitics of the routed database by threshold-flavour swaps, which leave every wire in place |
| `make final` | fill, final database, DEF, netlist and GDS |
| `make signoff` | everything above, the whole `signoff run` and the project's own checks |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan check on the placed database (`check-final` on the final one) |
| `make fourstate` | four-state reset simulation in Icarus |
| `make scan-shift` | shift through every chain of the final netlist (`SCAN_NETLIST` names another) |
| `make dequeue-stages` | register stages of the dequeue path in the placed netlist |
| `make bank-slack` | per-bank read-path slack table of the final database (`bank-slack-final` with the sign-off SPEFs) |
| `make ir-tiles` | worst static drop per tile over the macro rows, from the sign-off run's IR files (`ir-layers` splits it by layer) |
| `make route-markers` | the router's markers by rule, region and cell |
| `make views` | GDS, netlist, SPEF per corner, integration SDC per mode, abstract LEF and Liberty per mode and corner in `build/vdu/views/` (`check-views` compares them with the database and flat timing) |
| `make picture` | layout picture of a stage's database (`PICTURE=groute`, `PICTURE=final`) |

Each stage saves a database in `build/vdu/` and restarts from the stage whose
inputs changed. `THREADS` (default 8) is the thread count of every stage; the
router is fixed at 12 threads so that a rerun gives the same wires.
`DROUTE_END_ITER` (default 64) is the router's last pass, counted from 0, and
`FINAL_FROM=route` builds the final database without the ECO stage.
`SIGNOFF_JOBS` (default 8) is the core count of the sign-off run.

## Tools

The build needs the machine's `signoff` command, OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7
platform, Yosys with the slang front end, Verilator, KLayout, Python 3, Tcl and
GNU make.

## Contents

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vdu.sv` is the top |
| `tb/` | testbench and the behavioural models of the two macros |
| `model/` | transaction-level reference model, the bench's scoreboard |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | ORFS synthesis settings and the layout stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | interface, specification, design review and integration notes |
| `runs/` | table and records of the layout runs, and the recorded sign-off figures |
| `tests/cases/` | damaged inputs for each of the project's own checks |
