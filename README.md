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
one flat ASAP7 block at 800 MHz with about 55,000 standard cells and 20
two-port macros, floorplanned around its micro-op queue crossbar.

<img src="runs/03-place.png" alt="placed block, run 03" width="280">

The block is **not signed off**. The flow runs through the clock tree and
global routing; detailed routing has not yet finished, so there is no GDS and
no whole sign-off run.

## Targets

The specification's targets are listed with the best measured result and the
run or commit that gave it.

| target | value | measured | from |
|---|---|---|---|
| core clock | 800 MHz, setup and hold met | after clock tree and global route: setup +12.8 ps at SS, hold +19.2 ps at SS and +5.5 ps at FF; not routed or extracted | run 05 (f749f4e) |
| SLVT cells | at most 32% of cells | 17.9% of placed cells | run 03 (f749f4e) |
| starting utilization | 46% | 46.01% | run 03 (f749f4e) |
| static IR drop | 3% per rail | not run | |
| dequeue latency | at most 4 cycles from any bank | 4 cycles from every bank | bench `test=dequeue` (1d725f8) |
| throughput | 2 instructions and 4 micro-ops per cycle | 2.000 and 4.000 | bench `test=workload` (1d725f8) |
| monitor keep-out | no cell, no M1 to M5 shape | 0 cells, 0 shapes | `check_floorplan`, run 03 |

## Sign-off

The project's sign-off is the machine's `signoff` command with
`signoff/vdu.toml`. The groups run so far and their results are listed below.

| check | result | commit |
|---|---|---|
| lock, design, bench | pass, twelve runs | 0cbcf0a |
| mutants | pass; the survivors are a reserved micro-op bit that is always zero and the cracker's reset value of its free count, which no port sees | 0cbcf0a |
| coverage | pass, 3 points not reached | f749f4e |
| `--early` on the placed database (lock, placement, exceptions, constrained, sdc) | pass | 0cbcf0a |
| layout, decks, timing, power, ir | not run: no routed database | |

The project's own checks are `scripts/check_floorplan.tcl` (utilization, keep-out,
pins by edge, macro rows and orientation, routing layers, scan flops, SLVT
share), which fails on four damaged copies of the placed database
(`make test-check-floorplan`); `scripts/fourstate.sh`, an Icarus simulation in
which no control output may be unknown after reset, which fails on two RTL
copies without a reset (`make test-fourstate`); `scripts/dequeue_stages.tcl`,
which finds four register stages from request to output register for every
bank of the placed netlist and fails on a flop added before or after a macro
(`make test-dequeue-stages`); and the bench's dequeue-latency and throughput
figures. The scan shift simulation and the per-bank read-path slack table come
with the stitched chains and the routed database. The block has one level, so
flat timing is the level's own timing.

## Test

    make -j2 ci

This runs `signoff run signoff/vdu.toml --only lock,design,bench,mutants`
and the four-state simulation beside synthesis and the layout flow through
detailed placement, then `signoff run --early` on the placed database, the
floorplan and dequeue-stage checks and every check's fault cases. From a clean
checkout it took 33 minutes. The layout stops on an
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
| `make cts` | clock tree, macros tapped ahead of the flops, repair at SS and FF |
| `make groute` | global route and repair on its parasitics |
| `make route` | detailed route |
| `make eco` | repair on extracted parasitics of the routed database, with the changed nets routed again |
| `make final` | fill, final database, DEF, netlist and GDS |
| `make signoff` | everything above, the whole `signoff run` and the project's own checks |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan check on the placed database (`check-final` on the final one) |
| `make fourstate` | four-state reset simulation in Icarus |
| `make scan-shift` | shift through every chain of the final netlist (`SCAN_NETLIST` names another) |
| `make dequeue-stages` | register stages of the dequeue path in the placed netlist |
| `make bank-slack` | per-bank read-path slack table of the final database |
| `make picture` | layout picture of the placed database (`PICTURE=eco` for the routed one) |

Each stage saves a database in `build/vdu/` and restarts from the stage whose
inputs changed. `THREADS` (default 8) is the thread count of every stage; the
router is fixed at 8 threads so that a rerun gives the same wires.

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
