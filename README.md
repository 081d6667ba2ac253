# georgetown-xeng: X-engine slice

The X-engine slice is one of 16 frequency-slice correlators of a radio-array
correlator ASIC, in ASAP7 at 1.0625 GHz (941 ps). It correlates 16
single-polarization antennas over a 32-channel slice: four hardened
cross-multiply tiles form the 136 baselines, a hardened accumulator
partition integrates them in eight SRAM banks behind a crossbar, and the top
level broadcasts the input, queues the finished visibilities and holds the
register port. It has 22 SRAMs.

**The design is not signed off.** The accumulator partition is routed,
filled and streamed to GDS, and its full sign-off run fails on setup
(-40 ps at SS), slew, clock-pin slew, the gate-level simulation and the
partition's mutant score (see *Open items*). The tile's first detailed
route was still running (6 violations left after four hours) when these
figures were taken, and the top level has been taken through global
routing only, on views of the partitions' clock trees.

![Accumulator partition after routing](doc/images/xacc_route.png)

*The accumulator partition (260.0 x 108.0 um) after detailed routing: the
eight bank SRAMs in one row, four each side of the crossbar, the update
ports on the north and south edges and the record ports on the east edge.
Made by `scripts/layout_picture.tcl` (`make doc/images/xacc_route.png`).*

## Targets and results

The table gives each target of the requirements against what has been
measured so far, with the run that measured it. Runs are recorded in
`runs/`. Paths that touch an SRAM rest on the kit's typical-only SRAM
views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 941 ps | xacc routed and extracted (sign-off): worst setup -40.1 ps, 241 of 31,798 endpoints; hold +1.7 ps. xtile after global route: +24.9 ps setup, +8.2 ps hold (estimate). Top after global route on the partitions' clock-tree views: -276 ps setup, -271 ps hold | `runs/2026-12-23-clock-trees.rst` |
| Throughput | 2.000 cycles per vector | 2.000 (workload), 2.000 (rollover) | testbench, `make ci` |
| Update latency | 6 cycles | 6 cycles on every bank, on the RTL and on the accumulator's clock-tree netlist | `make update-latency` |
| Insertion delay, skew | 595 ps, 100 ps | inside the partitions at SS: xtile 282 to 345 ps, xacc 301 to 396 ps (spread 95 ps); the top's tree balanced to them reads up to 1.1 ns, so the flat figures are not met | `runs/2026-12-23-clock-trees.rst` |
| Utilization | tiles 54%, accumulator 46% | floorplan (synthesized cells) 54.2% and 46.4%; routed xacc 58.2%, xtile 64.2% after global route | `runs/2026-12-23-clock-trees.rst` |
| SLVT share | at most 28% | xtile 6.2%, xacc 7.3%, top 5.2% | stage reports |
| Static IR drop | 3% (2% top, 1% partitions) | xacc 0.21% (sign-off, over its M6 pins) | `build/signoff/xacc` |
| Cells | about 110,000 | synthesis: xtile 22,197 (x4), xacc 38,065, top 11,112, about 138,000; placed and routed xacc 54,290 without fill | `runs/2026-12-23-clock-trees.rst` |
| Constraints | limits files | early sign-off passes at every level; full run of xacc: lock, design, bench, coverage, constrained, sdc, exceptions pass | CI, `build/signoff/xacc` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `models/` | behavioural models of the SRAM macros, written from their LEF pins |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model: records, baseline cover, rate model, table packer |
| `murphi/` | Murphi models of the update protocol and the bank pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | synthesis settings and the flow's own OpenROAD stages |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `scripts/` | the project's own checks and CI |
| `tests/` | test inputs and fault patches |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
KLayout with its Python module (`$PYTHON_EXE`), Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with NumPy, and for `make model` the
Debian package `rumur`.

## Use

The test command is:

    make ci

It runs, in about 12 minutes on 15 cores: `signoff run --only
lock,design,bench` at every level (with mutants at the top), the reference model's self-checks, the
four-state reset check, synthesis of every level and the accumulator's flow
through placement, `signoff run --early` at every level and the floorplan
check. It ends with a line `N passed, N failed`.

Other targets: `make <level>-synth`, `make <level>-place`, `make
<level>-cts`, `make <level>-route`, `make <level>-final`, `make <level>-gds`,
`make <level>-views` and the stages between them (see `flow/flow.mk`),
`make <level>-check-floorplan`, `make model` (reference model and Murphi
models), `make model-faults`, `make check-reset-x`, `make scan-shift`,
`make update-latency`, `make flat-timing`, `make clock-insertion`, `make
design-targets`. `make signoff` builds every level to GDS, runs the
sign-off command on each and then the project's own checks; it takes
hours and runs outside CI.

## Open items

* Accumulator, full sign-off run on its first routed database: setup -40 ps
  at SS on crossbar output paths (241 endpoints), 46 signal pins over the
  320 ps slew limit and 15 clock pins over 60 ps at TT. The flow's ECO stage
  swaps the drivers of those pins to SLVT in place; setup repair by
  threshold swaps alone brought setup to -27 ps but hold to -13.5 ps, and
  repair that needs new routing rerouted every net, so both are open.
* Gate-level simulation fails at every level: the register port's
  assertion `table_answer_one_hot` fires at the first clock edge of a
  random-start simulation, before the synchronous core reset reaches the
  register port. The assertion needs a reset-seen guard.
* The accumulator's mutant score at the partition is 83.3% (25 of 30
  caught, bar 85%); those survivors need better tests.
* The tile's first detailed route had 6 violations left in its
  stubborn-tile iterations after four hours; its ECO, GDS, views and
  sign-off run are not done.
* The top level's clock tree balances its registers to the partitions'
  insertion delay, and after global routing its trunks detour round the
  accumulator (M1 to M6 blocked), so clock arrivals spread over 1 ns and
  setup and hold miss by about 270 ps. The top needs a trunk of its own
  over M7 before its route and sign-off runs.
* Insertion delay and skew, flat timing and scan shift at the top, and the
  top's and the tile's IR drop, wait for routed databases.
* Size is over the estimates (specification, section 2), and the routed
  utilization is over the partition targets.
