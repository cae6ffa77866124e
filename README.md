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
one flat ASAP7 block at 800 MHz with 56,210 standard cells after synthesis
(63,084 after scan, the clock tree and repair in run 15, release 1.3) and 20
two-port macros, floorplanned around its micro-op queue crossbar.

<img src="runs/15-final.png" alt="routed and filled block, run 15" width="280">

The outline was fixed at the RTL freeze (commit 044e047) and has not
changed since: die 141.210 x 196.020 um (27,680 um2), core 136.890 x
191.700 um, with the monitor keep-out at 77.666, 88.209 um (specification
section 8.1).

There are four releases, all signed off:

- **Release 1.3** is run 15 (commit 5b859ef): release 1.2's function with one
  repair, laid out once as a new run of the whole flow at the fixed
  outline. An instruction that retires before decode takes it is never
  dropped or killed by a later flush and never stops decode, however far
  the reorder buffer's tags have moved on since. `make signoff` builds it
  from `rtl/` and runs `signoff/vdu.toml`, which gives **SIGNOFF PASS**
  (`runs/15-retired.rst`, `doc/release-1.3.rst`).
- **Release 1.2** is run 14 (commit 9753a68): release 1.1's function with four
  repairs, laid out once as a new run of the whole flow at the fixed
  outline. At SEW 16 the conversions between 16-bit integers and FP32
  (`vfwcvt.f.xu.v`, `vfwcvt.f.x.v`, `vfncvt.xu.f.w`, `vfncvt.x.f.w` and
  their rtz forms) are legal; a flush after a full ring of 32 live and
  reported versions no longer stops every later `csr_` report; a flush or
  retire on `rob_` while the reset indication is high is ignored; and
  `scan_en` is timed in `shift` against its 5 ns budget. `make signoff`
  at commit 9e402b5 builds it, and its release run gave **SIGNOFF PASS**
  (`runs/14-repairs.rst`, `doc/release-1.2.rst`).
- **Release 1.1** is release 1.0 with ECO 1 (run 12, commit 29daa8c): the
  vm=0 forms that RVV 1.0 reserves for `vmv.x.s`, `vfmv.f.s`, `vmv.s.x`,
  `vfmv.s.f` and `vcompress.vm` decode as illegal, by 36 gates added in
  free sites of release 1.0's final database (`runs/12-eco1.rst`,
  `doc/release-1.1.rst`). Its change is part of `rtl/` since release 1.2.
- **Release 1.0** is run 11 (commit cf808a3), the first whole run
  (`runs/11-closure.rst`, `doc/release-1.0.rst`).

Releases 1.0 and 1.1 are rebuilt and signed at commit c0db28b, by `make
signoff` and `make signoff-eco1`. ECO 1's scripts and patches
(`eco/eco1/`, `eco/eco1.mk`, `signoff/vdu_eco1.toml`) and the spare-cluster
stage on release 1.1 (`eco/r12/`, `eco/r12.mk`, `signoff/vdu_r12.toml`),
which never routed clean and is in no release (`runs/13-spares.rst`), stay
in the tree outside the build and CI and run at that commit.

`signoff/pending` is empty. Release 1.3's release run (`signoff run
signoff/vdu.toml --release` on run 15's final database, from a clean
clone of commit cc3f7f1) gave **SIGNOFF PASS** with 31 checks passed and
record 48 of 48, and the project's own checks passed on that database.
Commit becc4c3 added two bench tests after it, and the function checks
were run again on that bench (`doc/release-1.3.rst`, section 6).

Open items: 36 reserved-encoding forms that the block accepts
(`doc/reserved_forms.rst`, specification section 11.6), whose RVV 1.0
section numbers were not checked against the standard's text; the block
carries no spare cells; the windows that release 1.3's seven DRC draws
reached were not counted; its port skew in `func` is 59.3 ps of the 62.5 ps
allowed, for a cause not traced; and the limits listed in section 11 of
the integration notes, among them a hand-off SDC whose budget reference
lies 14.3 ps before the registers' mean at SS.

## Targets

The specification's targets are listed with the measured result of each
release and the run and commit that gave it.

| target | value | release 1.0 (run 11, cf808a3) | release 1.1 (run 12, 29daa8c) | release 1.2 (run 14, 9753a68) | release 1.3 (run 15, 5b859ef) |
|---|---|---|---|---|---|
| core clock | 800 MHz, setup and hold met | setup +7.5 ps at SS, hold +3.5 ps at FF, extracted (sign-off) | setup +7.5 ps at SS, hold +3.6 ps at FF, extracted (sign-off) | setup +21.8 ps at SS, hold +3.3 ps at FF, extracted (sign-off) | setup +12.5 ps at SS, hold +3.0 ps at FF, extracted (sign-off) |
| SLVT cells | at most 32% of cells | 16.0% (9,760 of 61,018), `check_floorplan` | 16.0% (9,760 of 61,054), `check_floorplan` | 14.7% (8,994 of 61,324), `check_floorplan` | 15.5% (9,783 of 63,084), `check_floorplan` |
| starting utilization | 46% | 45.97% at the frozen outline, `check_floorplan` | 45.97%, `check_floorplan` | 45.92% at the frozen outline, `check_floorplan` | 46.21% at the frozen outline, `check_floorplan` |
| static IR drop | 3% per rail | VDD 1.37% (8.6 mV), VSS 1.32% (8.3 mV), 111.2 mW of macro power (sign-off) | VDD 1.37%, VSS 1.32% (sign-off) | VDD 1.37% (8.7 mV), VSS 1.32% (8.3 mV), 111.2 mW of macro power (sign-off) | VDD 1.37% (8.6 mV), VSS 1.32% (8.3 mV), 111.2 mW of macro power (sign-off) |
| dequeue latency | at most 4 cycles from any bank | 4 cycles from every bank in the bench; four register stages for every bank (`dequeue_stages`) | the same on the ECO's RTL and netlist | at most 4 cycles in the sign-off bench (`bench_dequeue_latency_max`); four register stages for every bank (`dequeue_stages` on the final netlist) | at most 4 cycles in the sign-off bench (`bench_dequeue_latency_max`); four register stages for every bank (`dequeue_stages` on the final netlist) |
| throughput | 2 instructions and 4 micro-ops per cycle | 2.000 and 4.000 (sign-off bench) | 2.000 and 4.000 (sign-off bench) | 2.000 and 4.000 (sign-off bench) | 2.000 and 4.000 (sign-off bench) |
| monitor keep-out | no cell, no M1 to M5 shape | 0 cells, 0 shapes, `check_floorplan` | 0 cells, 0 shapes, `check_floorplan` | 0 cells, 0 shapes, `check_floorplan` | 0 cells, 0 shapes, `check_floorplan` |

ECO 1's own targets, derived in `runs/12-eco1.rst` from the gate count of
the change, are sign-off goals: 36 cells added (36), none moved, removed or
resized (0, 0, 0), at most 66 nets rerouted (66).

## Sign-off

The project's sign-off is the machine's `signoff` command with
`signoff/vdu.toml`. Run 15's final database (release 1.3) went through
two whole runs: `make signoff SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record`,
which gave SIGNOFF PASS with 30 checks passed and recorded its figures in
`runs/signoff.csv`, with the project's own checks passing, and `signoff
run --release` from a clean clone of commit cc3f7f1, which gave
**SIGNOFF PASS** with 31 checks passed. The results below are the release
run's; its figures equal the first run's. Releases 1.0 to 1.2 have their
own sign-off sections in their release notes.

| check | result, run 15 |
|---|---|
| lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, faults | pass; bench 15 of 15; coverage 100% of lines and branches with no exclusion; mutants 86.7% of all (26 of 30, at least 85%) and 100% in control logic, and 93.3% (28 of 30) with the bench of becc4c3; the project's fault case is caught |
| placement, macros, grid, power, goals, corners, parasitics, clocks, electrical, sdc, constrained, exceptions | pass; port skew 81.4 ps in `shift` at SS (at most 500 ps there) and 59.3 ps in `func` at SS (at most 62.5 ps); clock slew 47.2 ps at TT (at most 60); power 132.7 mW in the workload window |
| slack | pass: setup +12.5 ps at SS in `func` and +2,792.7 ps in `shift`, hold +3.0 ps at FF in both modes |
| routing | pass: no router marker, open or short, 725,450 um of wire |
| lvs | pass: the GDS's metal and vias traced to the cells' pins (the kit has no LVS deck) |
| drc | pass: no marker in the judged rules, in 60 of 300 windows; six more draws (`--seed 2` to `7`) found none either, and the windows they reached were not counted (`make drc-windows` stops on a window of seed 3 off its grid) |
| ir | pass: VDD 1.37% (8.64 mV), VSS 1.32% (8.33 mV) (at most 3%) |
| rebuilt | pass: the committed abstract and timing models equal a fresh `make views` |
| record | pass: the 48 main figures lie within their bounds of `runs/signoff.csv` |
| frozen, antenna, levels | not applicable: nothing is frozen, the kit has no antenna rules, and the block has one level |

Of the four mutant survivors, two are equivalent. One holds bit 124 of the
south row's read data at 0, which changes no micro-op because that bit is
reserved and every queue entry is written with it at 0 (the proof cannot show
this, because it cuts out the queue macros). The other resets the cracker's
free count to 6 instead of 4, which stage D only compares with 0 and 2, so it
acts the same. The other two are in the retired mark and are not
equivalent: one drops the mark of skid-buffer entry 2 and one gives
in-flight table entry 44 slot 0's mark when it is written second. The
bench tests `retired_entry` and `retired_pair`, added after the release
run in commit becc4c3, sweep a retired instruction over every skid-buffer
entry and table index and catch both on hand-mutated copies of the RTL,
and in sign-off's mutant run on that commit, which caught 28 of 30.

The project's own checks are listed below. Each fails on damaged inputs in
`tests/cases/`, which the `test-` targets run. The results are from run 15's
final database and netlist (`make checks-final`, `make check-views`).

| check | what it holds | last result |
|---|---|---|
| `scripts/check_floorplan.tcl` | starting utilization, keep-out (cells, power shapes and signal wires on M1 to M5), pins by edge, macro rows and orientation, routing layers, scan flops, 16 balanced chains from `scan_in` to `scan_out`, SLVT share | pass: 46.21%, SLVT 15.5%, 16 chains of 572 or 573 flops |
| `scripts/fourstate.sh` | no control output unknown after reset (Icarus, four-state) | pass |
| `scripts/scan_shift.sh` | a pattern through every chain of a netlist, lengths adding up to its flops, no macro enable in shift | pass on `final.v` (9,157 flops) |
| `scripts/dequeue_stages.tcl` | four register stages from request to output register for every bank | pass |
| `scripts/bank_slack.tcl` | per-bank read-path slack at SS and FF on address, enable and read data, with each bank's distance from the output registers and the farthest bank marked; unloaded driver pins are skipped, a loaded net without parasitics fails | pass with the sign-off SPEFs; bank 2 has the least address hold at FF, +11.4 ps, and bank 4, the farthest at 215.2 um, +24.1 ps |
| `scripts/ir_tiles.py` | worst static drop per tile over the macro rows, from the sign-off IR analysis | VDD 2.7 to 8.6 mV and VSS 2.3 to 8.3 mV |
| `scripts/ir_network.tcl`, `scripts/ir_layers.py` | each tile's worst drop split by layer, from the network and currents of the sign-off IR run | each tile's layers add up to its sign-off drop; M8 and M4 carry the largest shares |
| `scripts/route_markers.tcl` | router markers by rule, layer, region, cell and pin | run 09's first pass: 16,811 markers (`runs/10-pin-order.rst`); run 15's router left none |
| `scripts/check_abstract.tcl` | abstract LEF against the database: pins on their edge, layer and position in the pin order table, keep-out free of obstruction on M1 to M5 | pass |
| `scripts/check_timing_model.tcl` | Liberty models against flat timing on extracted parasitics, within 2 ps, per port group, mode and corner; every output at its SDC load and at 0.5 and 20 fF, the ends of the stated load range | pass in both modes at SS and FF, largest difference 0.00 ps |
| `flow/views/check_sdc.tcl` | each hand-off SDC alone in plain `sta` with the netlist, the kit's Liberty and the SPEF: no `source`, no warning or error from `read_sdc`, every port timed or held by case analysis | pass: `func` 1,025 ports timed and `scan_en` held; `shift` all 1,026 timed; the budget reference lies 14.3 ps before the registers' mean at SS |
| `flow/pins.tcl` | stops on a port missing from the pin order table, listed twice or unknown, and on a pin out of order | pass |
| `flow/eco.tcl` with `flow/wires.tcl` | stops if any net's wire differs after the flavour swaps | pass (64,596 routed nets unchanged, 1 slew and 8 hold swaps); `make test-eco-wires` sees a destroyed wire named |

The block has one level, so flat timing is the level's own timing.

### Read-path slack by bank

From `bank_slack.tcl` on run 15's final database with the sign-off
SPEFs (`make bank-slack-final`): the worst slack of each queue bank's read
address, enable and data paths, setup at SS and hold at FF, in ps, and the
bank's distance from the mean of the 512 `uop_data` output registers.
Bank 4 is the farthest.

| bank | distance (um) | address setup | address hold | enable setup | enable hold | data setup | data hold | farthest |
|---|---|---|---|---|---|---|---|---|
| 0 | 193.3 | 875.1 | 13.5 | 690.2 | 20.7 | 773.9 | 157.9 | |
| 1 | 166.4 | 875.1 | 15.8 | 699.5 | 15.7 | 799.4 | 144.0 | |
| 2 | 108.1 | 894.3 | 11.4 | 690.7 | 17.0 | 837.4 | 131.6 | |
| 3 | 81.2 | 873.2 | 12.6 | 683.3 | 19.4 | 815.5 | 134.8 | |
| 4 | 215.2 | 876.7 | 24.1 | 617.0 | 123.1 | 844.8 | 124.3 | yes |
| 5 | 188.3 | 885.4 | 16.3 | 553.3 | 94.4 | 826.2 | 135.1 | |
| 6 | 129.9 | 881.7 | 14.5 | 769.9 | 58.8 | 852.0 | 119.7 | |
| 7 | 103.0 | 889.7 | 15.0 | 696.1 | 89.3 | 855.3 | 115.5 | |

## Test

    make -j2 ci

This runs `signoff run signoff/vdu.toml --only lock,design,bench,mutants,coverage`,
the reserved-form bench with its table compared to the committed one and
its fault cases,
and the four-state simulation beside synthesis and the layout flow through
detailed placement, then `signoff run --early` on the placed database, the
floorplan, dequeue-stage and scan shift checks on the placed database and
netlist, and the fault cases of every own check that reads the placed
database or no database. From a clean checkout of becc4c3, with an empty
HOME and beside a sign-off run, `.ci/run` took 18 minutes 46 seconds. The fault cases of the
abstract, timing model, view SDC and ECO wire checks need the routed block:
`make test-abstract test-timing-model test-views-sdc test-eco-wires` runs
them. The layout stops on an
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
| `make eco` | signal slew, clock slew, hold and setup repair on the route stage's extracted parasitics by threshold-flavour swaps, which leave every wire in place |
| `make final` | fill, final database, DEF, netlist and GDS (streamed from a DEF whose short last segments stand as paths of their own, `flow/def_paths.py`) |
| `make signoff` | everything above and the views, the whole `signoff run` and the project's own checks |
| `make reserved-forms` | the reserved-form bench on the RTL and the model, and its table `doc/reserved_forms.rst` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan check on the placed database (`check-final` on the final one) |
| `make fourstate` | four-state reset simulation in Icarus |
| `make scan-shift` | shift through every chain of the final netlist (`SCAN_NETLIST` names another) |
| `make dequeue-stages` | register stages of the dequeue path in the placed netlist |
| `make bank-slack` | per-bank read-path slack table of the final database (`bank-slack-final` with the sign-off SPEFs) |
| `make ir-tiles` | worst static drop per tile over the macro rows, from the sign-off run's IR files (`ir-layers` splits it by layer) |
| `make drc-windows` | the windows that sign-off's DRC draws reached, from the sign-off run and each `build/signoff/drc-seedN` draw of `signoff run --only drc --seed N` (`scripts/drc_windows.py`) |
| `make route-markers` | the router's markers by rule, region and cell |
| `make views` | GDS, netlist, SPEF per corner, hand-off SDC per mode in plain commands with a resolved budget reference (`flow/views/sdc.tcl`), abstract LEF and Liberty per mode and corner in `build/vdu/views/` (`check-views` compares them with the database and flat timing and reads each SDC alone in `sta`); the abstract and the models are also committed in `views/` |
| `make picture` | layout picture of a stage's database (`PICTURE=groute`, `PICTURE=final`) |

Each stage saves a database in `build/vdu/` and restarts from the stage whose
inputs changed. `THREADS` (default 8) is the thread count of every stage; the
router is fixed at 12 threads so that a rerun gives the same wires, and
has taken 1 h 2 min (run 15) to 3 h 20 min on these machines. Run 15 took
1 h 29 min from synthesis to the final database. Rebuilt from an empty
build folder, with a CI run beside its first half hour, run 14 took 1 h 39 min to
the final database, 7 min for `make -j4 views` and 49 min for `make signoff
SIGNOFF_JOBS=12`, and gave the same wires and byte-equal views.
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
| `doc/` | interface, specification, design review, integration notes and release notes |
| `runs/` | table and records of the layout runs, and the recorded sign-off figures |
| `views/` | abstract LEF and Liberty timing models of release 1.3, written by `make views`, and of release 1.1 in `views/eco1/` |
| `eco/` | ECO 1 on release 1.0 and the spare-cluster stage on release 1.1, outside the build and CI (they run at commit c0db28b) |
| `tests/cases/` | damaged inputs for each of the project's own checks |
