# georgetown-xeng: X-engine slice

The X-engine slice is one of 16 frequency-slice correlators of a radio-array
correlator ASIC, in ASAP7 at 1.0625 GHz (941 ps). It correlates 16
single-polarization antennas over a 32-channel slice: four hardened
cross-multiply tiles form the 136 baselines, a hardened accumulator
partition integrates them in eight SRAM banks behind a crossbar, and the top
level broadcasts the input, queues the finished visibilities and holds the
register port. It has 22 SRAMs.

**The design is not signed off.** Both partitions are routed with no
router violation, filled, streamed to GDS and written out as views. The
tile's full sign-off run fails on setup (-29.2 ps at SS on 31 broadcast
inputs), on routing-rule and deck violations that the ECO stage caused by
saving its database after extraction (fixed in the flow, not yet rebuilt),
on its mutant score and on one gate-level run (bench fixed, not yet rerun).
The top has been taken through global routing on the routed partitions'
views (-9.5 ps setup, -4.0 ps hold). See *Open items* and
`runs/2026-12-23-signoff.rst`.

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

The open items of each level are listed, with their reasons, in
`signoff/pending`. The main ones:

* Routing rules and DRC of both partitions: rebuild from the ECO stage with
  extraction in its own session.
* Setup of the tile's broadcast inputs: hold cells on those inputs follow a
  port-register spread of about 100 ps between the free and gated branches
  of the tile's tree.
* The tile's mutant score (83.3%, bar 85%) and the gate-level `registers`
  run after the bench change.
* The accumulator's second route has not had a full sign-off run.
* The top's detailed route, GDS and sign-off; its clock latency reaches
  920 ps at SS against the 595 ps insertion target.
* Flat timing, clock insertion, scan shift at the top and `make signoff`
  from a clean checkout.
* Size is over the estimates (specification, section 2), and the routed
  utilization is over the partition targets.
