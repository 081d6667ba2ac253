# georgetown-xeng: X-engine slice

The X-engine slice is one of 16 frequency-slice correlators of a radio-array
correlator ASIC, in ASAP7 at 1.0625 GHz (941 ps). It correlates 16
single-polarization antennas over a 32-channel slice: four hardened
cross-multiply tiles form the 136 baselines, a hardened accumulator
partition integrates them in eight SRAM banks behind a crossbar, and the top
level broadcasts the input, queues the finished visibilities and holds the
register port. It has 22 SRAMs.

**Every level signs off** (SIGNOFF PASS): the tile (+32.4 ps setup at SS,
+4.5 ps hold at FF), the accumulator (+7.1 ps, +0.19 ps) and the top on the
partitions' final views (+27.1 ps setup, +0.53 ps hold), each recorded with
`signoff run signoff/LEVEL.toml --record`; the top's run is in
`runs/2026-12-24-eco-route.rst`. The project's own checks still miss some
targets of the requirements: clock insertion delay and skew, the
partitions' utilization and the input rate on some full tables. Flat
timing across the levels passes. See *Open items*.

![The slice after routing](doc/images/xeng_route.png)

*The slice (318.0 x 238.5 um) routed, after its routed ECO stage, in the
build that signed off (see `runs/2026-12-24-eco-route.rst`): tiles 0 and 1
on the north side, 2 and 3 on the south, the accumulator between them with
its M7 crossings, and the queue region to its east. Made by
`scripts/layout_picture.tcl` from that build's final database.*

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
| Core clock at SS with OCV | 941 ps | sign-off: xtile +32.4 ps setup, +4.5 ps hold; xacc +7.1 ps setup, +0.19 ps hold; top +27.1 ps setup, +0.53 ps hold; flat across the levels (`make flat-timing`): +21.7 ps setup at SS, +0.2 ps hold at FF | `runs/2026-12-24-eco-route.rst` |
| Throughput | 2.000 cycles per vector | 2.000 (workload), 2.000 (rollover) | testbench, `make ci` |
| Update latency | 6 cycles | 6 cycles on every bank, on the RTL and on the accumulator's final netlist | `make update-latency`, `runs/2026-12-24-eco-top.rst` |
| Insertion delay, skew | 595 ps, 100 ps | `make clock-insertion` on the final files, clk at SS: 858 to 1,008 ps, skew 150.5 ps (FF: 533 to 648 ps, 114.4 ps); rclk passes (177 to 190 ps); neither clk target is met | `runs/2026-12-24-eco-route.rst` |
| Port-register spread | 5% of the period (47 ps) | sign-off: xtile, xacc (37.7 ps at SS) and the top pass | `runs/2026-12-24-eco-top.rst`, `runs/2026-12-24-top-tree.rst` |
| Utilization | tiles 54%, accumulator 46% | `make design-targets` on the final databases: xtile 63.9%, xacc 57.5% (both over; the proposed outline for RTL freeze, specification section 4.1, meets both) | `runs/2026-12-24-eco-top.rst` |
| SLVT share | at most 28% | `make design-targets`: xtile 6.0%, xacc 7.5%, top 3.5%, slice 6.2% | `runs/2026-12-24-eco-route.rst` |
| Static IR drop | 3% (2% top, 1% partitions) | sign-off, over each level's supply pins: xtile 0.44%, xacc 0.31%, top 1.13% at VDD with 184.7 mW | `runs/2026-12-24-eco-route.rst` |
| Cells | about 110,000 | synthesis: xtile 22,300 (x4), xacc 37,915, about 140,000 with the top; routed without fill xtile 26,283, xacc 60,905 | `runs/2026-12-24-rebuild.rst` |
| Scan shift | every chain shifts | xtile (4,087 flops), xacc (2 chains, 30,934 bits) and the top (8 chains, 73,564 bits, partitions included) pass on their final netlists | `scripts/scan_shift.sh`, `runs/2026-12-24-eco-route.rst` |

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
<level>-cts`, `make <level>-route`, `make xeng-eco-route`, `make <level>-final`, `make <level>-gds`,
`make <level>-views` and the stages between them (see `flow/flow.mk`),
`make <level>-check-floorplan`, `make model` (reference model and Murphi
models), `make model-faults`, `make check-reset-x`, `make scan-shift`,
`make update-latency`, `make rate-probe` (a listed miss: it fails, see
*Open items*), `make flat-timing`, `make clock-insertion`, `make
design-targets`. `make signoff` builds every level to GDS, runs the
sign-off command on each and then the project's own checks; it takes
hours and runs outside CI.

## Open items

`signoff/pending` is empty: every level signs off. The project's own
checks and other open items:

* Insertion delay (595 ps) and skew (100 ps) are not met at the top
  (1,008 and 150.5 ps at SS, `make clock-insertion`).
* The rated input of one vector every two cycles is missed on some full
  tables that keep the bank rule: 2.078 cycles per vector at worst where the
  reference model gives 2.000 (`make rate-probe`, specification section 7).
* Two mutants of the control logic survive the bench (sign-off's
  mutation item passes, 18 of 20 control mutants caught, and names them):
  `rtl/xeng_registers.sv` line 244 and `rtl/xtile_results.sv` line 143.
  The testbench notes, section 4, give both as changes that no port test
  can see. Each was also made by hand in a copy of the RTL and all 11
  bench runs passed on it. On the first, with a port monitor, records and
  register accesses matched the real RTL's and one table access of 3,184
  was acknowledged one rclk cycle later (the interface leaves an access's
  latency open). On the second, an assertion in a copy of the result
  buffer found no group loaded while another was being prepared in any
  tile or run; that is a simulation, not a proof, and sign-off's own
  proof of that mutant does not finish. No test was added.
* `make signoff` from a clean checkout was not run. The partitions'
  signed-off builds came before the latest changes to the shared stage
  scripts (the tree stage's leaf balance and repeater cell, which only the
  top sets, the extraction and final stages' choice of input), so a
  plain `make` rebuilds them; that rebuild was not run.
* The top's routed ECO stage can retry its router after DRT-1231. The
  signed-off build did not need it; a trial with more cells did, and was
  left with 90 routing violations (`runs/2026-12-24-eco-route.rst`).
* One stopped build of the top gave other placement figures than the
  first at settings that those stages do not read; a later rebuild at the
  first build's settings repeated it byte for byte. The cause of the
  difference was not looked for.
* Size is over the estimates (specification, section 2), and the routed
  utilization is over the partition targets until the outline grows.
