# georgetown-xeng: X-engine slice

The X-engine slice is one of 16 frequency-slice correlators of a radio-array
correlator ASIC, in ASAP7 at 1.0625 GHz (941 ps). It correlates 16
single-polarization antennas over a 32-channel slice: four hardened
cross-multiply tiles form the 136 baselines, a hardened accumulator
partition integrates them in eight SRAM banks behind a crossbar, and the top
level broadcasts the input, queues the finished visibilities and holds the
register port. It has 22 SRAMs.

**The design is not signed off.** The tile passes every sign-off item but
one: two signal pins at 322.5 ps against the 320 ps slew limit. The
accumulator fails one hold endpoint (-17.0 ps at FF) and its port-register
skew and clock slew, all from the late far leaves of its clock tree. The
top is routed on the partitions' final views with no router violation
(-40.8 ps setup at SS, +8.0 ps hold at FF, router's estimate), but has no
ECO, GDS or sign-off run yet; see *Open items*,
`runs/2026-12-23-hold-cells.rst` and `signoff/pending`.

![The slice after detailed routing](doc/images/xeng_detail_route.png)

*The slice (318.0 x 238.5 um) after detailed routing of the top, with no
router violation: tiles 0 and 1 on the north side, 2 and 3 on the south,
the accumulator between them with its M7 crossings, and the queue region
to its east. Made by `scripts/layout_picture.tcl` from the routed database
(`make doc/images/xeng_detail_route.png`).*

![Cross-multiply tile after routing](doc/images/xtile_route.png)

*The cross-multiply tile (143.0 x 50.2 um) after detailed routing, with the
two block-buffer register files and the table at the top edge. Made the
same way (`make doc/images/xtile_route.png`).*

![Accumulator partition after routing](doc/images/xacc_route.png)

*The accumulator partition (260.0 x 108.0 um) after detailed routing: the
eight bank SRAMs in one row, four each side of the crossbar, the update
ports on the north and south edges and the record ports on the east edge.
Made the same way (`make doc/images/xacc_route.png`).*

## Targets and results

The table gives each target of the requirements against what has been
measured so far, with the run that measured it. Runs are recorded in
`runs/`. Paths that touch an SRAM rest on the kit's typical-only SRAM
views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 941 ps | sign-off: xtile +19.9 ps setup, +2.2 ps hold; xacc +6.2 ps setup, -17.0 ps hold (one endpoint). Top after global route on the final views: -40.9 ps setup (inputs into clock-gate enables), +8.8 ps hold | `runs/2026-12-23-hold-cells.rst` |
| Throughput | 2.000 cycles per vector | 2.000 (workload), 2.000 (rollover) | testbench, `make ci` |
| Update latency | 6 cycles | 6 cycles on every bank, on the RTL and on the accumulator's clock-tree netlist | `make update-latency` |
| Insertion delay, skew | 595 ps, 100 ps | inside the partitions at SS (flow extraction): xtile 365 to 427 ps, xacc 328 to 476 ps; the top's tree after global route spans 147 to 782 ps, so neither target is met | `runs/2026-12-23-hold-cells.rst` |
| Port-register spread | 5% of the period (47 ps) | xtile passes; xacc 75.7 ps at SS on 19 of 1,062 port registers | sign-off, `runs/2026-12-23-hold-cells.rst` |
| Utilization | tiles 54%, accumulator 46% | routed, without fill: xtile 64.9%, xacc 58.7%; the proposed outline for RTL freeze (specification, section 4.1) meets both | `runs/2026-12-23-hold-cells.rst` |
| SLVT share | at most 28% | xtile 5.8%, xacc 8.8%, top 2.4% | stage reports |
| Static IR drop | 3% (2% top, 1% partitions) | xacc 0.21% (sign-off, over its M6 pins) | `build/signoff/xacc` |
| Cells | about 110,000 | synthesis: xtile 22,300 (x4), xacc 37,915, about 140,000 with the top; routed without fill xtile 27,004, xacc 55,591 | `runs/2026-12-23-hold-cells.rst` |
| Scan shift | every chain shifts | xtile (4,087 flops) and xacc (7,733 and 7,734) pass on their final netlists; the top not run | `scripts/scan_shift.sh` |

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
`make update-latency`, `make rate-probe` (a listed miss: it fails, see
*Open items*), `make flat-timing`, `make clock-insertion`, `make
design-targets`. `make signoff` builds every level to GDS, runs the
sign-off command on each and then the project's own checks; it takes
hours and runs outside CI.

## Open items

The open items of each level are listed, with their reasons, in
`signoff/pending`. The main ones:

* The tile's two slew pins: repair before routing needs a larger slew
  margin, which takes a rebuild from placement.
* The accumulator's hold endpoint, port-register skew and clock slew: its
  free branch reaches banks 6 and 7 up to 76 ps after the mean, so its tree
  must be rebuilt. Its database also predates the flow's smaller hold cell.
* The top: the inputs `in_valid` and `vis_ready` drive clock-gate enables
  with no register between (-40.8 ps after routing). Its first detailed
  route stopped converging at 1,581 violations under 14,918 hold cells; with
  the views giving the partitions' mean clock arrival to the top's tree the
  hold cells halved and the route reached 0 violations in 22 minutes. Its
  ECO stage's hold-swap loop is too slow at the top and did not finish, so
  it has no GDS or sign-off run. Insertion delay (595 ps) and skew (100 ps)
  are not met.
* The rated input of one vector every two cycles is missed on some full
  tables that keep the bank rule: 2.078 cycles per vector at worst where the
  reference model gives 2.000 (`make rate-probe`, specification section 7).
* Flat timing, clock insertion and scan shift at the top, and `make
  signoff` from a clean checkout.
* Size is over the estimates (specification, section 2), and the routed
  utilization is over the partition targets until the outline grows.
