# georgetown-xeng: X-engine slice

The X-engine slice is one of 16 frequency-slice correlators of a radio-array
correlator ASIC, in ASAP7 at 1.0625 GHz (941 ps). It correlates 16
single-polarization antennas over a 32-channel slice: four hardened
cross-multiply tiles form the 136 baselines, a hardened accumulator
partition integrates them in eight SRAM banks behind a crossbar, and the top
level broadcasts the input, queues the finished visibilities and holds the
register port. It has 22 SRAMs.

**The design is not signed off.** The partitions are synthesized and placed,
and the top level is through global placement; clock trees, routing, GDS and
the full sign-off runs are the next work (see *Open items*).

![Slice floorplan after global placement](doc/images/xeng_place.png)

*The slice (318.0 x 238.5 um) after the top level's global placement: tiles 0
and 1 north and 2 and 3 south, the accumulator in the middle, the two output
queue register files east of it. Made by `scripts/layout_picture.tcl`
(`make doc/images/xeng_place.png`).*

## Targets and results

The table gives each target of the requirements against what has been
measured so far, with the run that measured it. Runs are recorded in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 941 ps | worst setup slack after detailed placement, estimated wires: xtile +24.2 ps, xacc +3.6 ps; top after global placement without repair -1,729 ps (unbuffered scan enable and long scan links) | `runs/2026-12-22-partitions.rst` |
| Throughput | 2.000 cycles per vector | 2.000 (workload), 2.000 (rollover) | testbench, `make ci` |
| Update latency | 6 cycles | 6 cycles in simulation of the RTL; no script on a routed netlist yet | |
| Insertion delay, skew | 595 ps, 100 ps | not measured (no clock tree yet) | |
| Utilization | tiles 54%, accumulator 46% | floorplan 54.2% and 46.4%; placed 58.9% and 51.8% | `runs/2026-12-22-partitions.rst` |
| SLVT share | at most 28% | xtile 10.9%, xacc 8.3% after placement | `runs/2026-12-22-partitions.rst` |
| Static IR drop | 3% (2% top, 1% partitions) | not measured | |
| Cells | about 110,000 | synthesis: xtile 22,197 (x4), xacc 38,065, top 11,112, about 138,000 in all | `runs/2026-12-22-partitions.rst` |
| Constraints | limits files | early sign-off passes at every level | CI |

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
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, and
for `make model` the Debian package `rumur`.

## Use

The test command is:

    make ci

It runs, in about 12 minutes on 15 cores: `signoff run --only
lock,design,bench` at every level (with mutants at the top), the reference model's self-checks, the
four-state reset check, synthesis of every level and the accumulator's flow
through placement, `signoff run --early` at every level and the floorplan
check. It ends with a line `N passed, N failed`.

Other targets: `make <level>-synth`, `make <level>-place` and the stages
between them (see `flow/flow.mk`), `make <level>-check-floorplan`,
`make model` (reference model and Murphi models), `make model-faults`,
`make check-reset-x`.

## Open items

* Four mutants survive the testbench: two issue-order bits of the tile's
  result buffer, which the workload and rollover tables do not load hard
  enough to slow, one register-port state constant, and one stuck
  preparation enable. They need better tests.
* The top level has no repair, detailed placement or clock tree yet; the
  scan ports of chains 1 and 3 should move east, near tiles 1 and 3.
* The accumulator meets timing after placement by only 3.6 ps.
* Clock tree, routing, GDS, hand-off views and full sign-off runs at every
  level; scan shift simulation; flat timing; insertion, latency and IR
  scripts.
* Size is over the estimates (specification, section 2).
