# georgetown-xeng: X-engine slice

The X-engine slice is one of 16 frequency-slice correlators of a radio-array
correlator ASIC, in ASAP7 at 1.0625 GHz (941 ps). It correlates 16
single-polarization antennas over a 32-channel slice: four hardened
cross-multiply tiles form the 136 baselines, a hardened accumulator
partition integrates them in eight SRAM banks behind a crossbar, and the top
level broadcasts the input, queues the finished visibilities and holds the
register port. It has 22 SRAMs.

**The RTL of this commit is signed off at the tile and the accumulator
(SIGNOFF PASS xtile, SIGNOFF PASS xacc). The top is laid out on them;
its sign-off passed 28 items and failed `levels` alone, so the top is not
signed off at this commit.** It carries four mends: a slot whose EN, BASE or MERGE changes
starts afresh, PERIOD is the start of the period that closed after a
CADENCE change, the output queue fills to 128 records
(`runs/2026-12-26-slice-rtl.rst`), and the accumulator's bank arbiters
grant by fixed port priority, so that the input rate of a bank-rule table
does not depend on the traffic before it
(`runs/2026-12-26-fixed-priority.rst`). The flush walk also skips a slot
that a table write restarts in the cycle of its check
(`runs/2026-12-26-slice-signoff.rst`). The tile's RTL is that of its
sign-off, signed off again on this RTL; the accumulator and the top were
laid out again on the arbiter mend (`runs/2026-12-27-arbiter-layout.rst`):

* tile: SIGNOFF PASS, 28 items: +18.5 ps setup at SS, +2.2 ps hold at
  FF, port skew 15.5 ps at TT, static drop 0.42%;
* accumulator: SIGNOFF PASS, 28 items: +12.0 ps setup at SS, +4.0 ps
  hold at FF, port skew 41.4 ps at SS, static drop 0.45%, 60,178 cells;
* top: laid out on the partitions' views of this RTL to GDS, and `make
  xeng-views` wrote the slice's LEF and a Liberty model a corner with both
  clocks. SIGNOFF FAIL on `levels` alone, 28 items passed: +12.9 ps setup
  at SS, +2.5 ps hold at FF, port skew 45.0 ps at SS, static drop 1.13%,
  183.7 mW; mutation 30 of 30 caught (control 18 of 20). In the first
  run `levels` found the tile's sign-off record older than the
  accumulator's arbiter files, which the tile's bench reads; the tile was
  signed off again (PASS), but the top's second run had started while the
  tile's run had emptied its folder, and `levels` failed again ("no run of
  its own has judged this GDS"). `signoff run --only levels` afterwards
  passed 2 of 2 (`runs/2026-12-27-arbiter-layout.rst`, sections 3.3 and
  3.4).

The last sign-off of the top is that of the RTL before the mends (commit
240efca, `runs/2026-12-25-trunk.rst`): 29 items with `levels`, +36.3 ps
setup at SS, +3.0 ps hold at FF. The project's own checks on this
commit's layout miss flat timing (-32.6 ps setup at SS, where the build of
that commit passed), clock insertion delay and skew, and the partitions'
utilization; the input rate misses by a little on some full tables. See
*Open items*.

![The slice after routing](doc/images/xeng_route.png)

*The slice (318.0 x 238.5 um) after its routed ECO stage, in the build of
`runs/2026-12-27-arbiter-layout.rst`: tiles 0 and 1 on the north side, 2 and
3 on the south, the accumulator between them with its M7 crossings, and
the queue region to its east. Made by `scripts/layout_picture.tcl` from
the final database (`make doc/images/xeng_route.png`).*

![Cross-multiply tile after routing](doc/images/xtile_route.png)

*The cross-multiply tile after its routed ECO stage in the build of
`runs/2026-12-26-slice-signoff.rst`, with the two block-buffer register files
and the table at the top edge. Made the same way (`make
doc/images/xtile_route.png`).*

![Accumulator partition after routing](doc/images/xacc_route.png)

*The accumulator partition (260.0 x 108.0 um) after its ECO stage in the
build of `runs/2026-12-27-arbiter-layout.rst`, signed off: the eight bank
SRAMs in one row, four each side of the crossbar, the update ports on the
north and south edges and the record ports on the east edge. Made the same
way (`make doc/images/xacc_route.png`).*

## Targets and results

The table gives each target of the requirements against what has been
measured so far, with the run that measured it. Runs are recorded in
`runs/`. Paths that touch an SRAM rest on the kit's typical-only SRAM
views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 941 ps | sign-off of this commit's RTL: xtile +18.5 ps setup, +2.2 ps hold at FF (`runs/2026-12-26-slice-signoff.rst`); xacc +12.0 ps setup, +4.0 ps hold at FF; top +12.9 ps setup, +2.5 ps hold at FF (its sign-off fails `levels` only). `make flat-timing` fails: setup -32.6 ps at SS on 298 endpoints, hold +2.2 ps at FF (across the partitions -15.1 ps setup, +6.4 ps hold at FF); before the mends it passed at +28.1 ps | `runs/2026-12-26-slice-signoff.rst`, `runs/2026-12-27-arbiter-layout.rst` |
| Throughput | 2.000 cycles per vector | 2.000 (workload), 2.000 (rollover); 2.000 on a bank-rule table after another table and a flush, as after a core reset, and after stretches of `vis_ready` low (the `changes` run); `make rate-probe` 2.001, 2.000 and 2.000; 2.002 at worst over 60 full slot-major tables | testbench, `make ci`, `runs/2026-12-26-fixed-priority.rst` |
| Update latency | 6 cycles | 6 cycles on every bank, on the RTL and on the accumulator's final netlist | `make update-latency`, `runs/2026-12-27-arbiter-layout.rst` |
| Insertion delay, skew | 595 ps, 100 ps | `make clock-insertion`, clk at SS: 792.3 to 938.8 ps, skew 146.5 ps (FF: 498.4 to 615.4 ps, 117.0 ps); rclk passes (176.5 ps, 10.0 ps); neither clk target is met | `runs/2026-12-27-arbiter-layout.rst`, section 4 |
| Port-register spread | 5% of the period (47 ps) | sign-off, worst corner: xtile 15.5 ps at TT, xacc 41.4 ps at SS, top 45.0 ps at SS (this commit) | `runs/2026-12-26-slice-signoff.rst`, `runs/2026-12-27-arbiter-layout.rst` |
| Utilization | tiles 54%, accumulator 46% | `make design-targets`: xtile 63.1%, xacc 57.1% (both over; the proposed outline for RTL freeze, specification section 4.1, meets both); top 80.5% with no target | `runs/2026-12-27-arbiter-layout.rst`, section 4 |
| SLVT share | at most 28% | `make design-targets`: xtile 9.3%, xacc 7.5%, top 4.8%, slice 8.2% | `runs/2026-12-27-arbiter-layout.rst`, section 4 |
| Static IR drop | 3% (2% top, 1% partitions) | sign-off over each level's supply pins: xtile 0.42% with 26.2 mW, xacc 0.45% with 55.4 mW, top 1.13% with 183.7 mW (this commit) | `runs/2026-12-26-slice-signoff.rst`, `runs/2026-12-27-arbiter-layout.rst` |
| Cells | about 110,000 | this commit: synthesis xtile 22,665, xacc 37,326, top 11,226; routed without fill xtile 26,303 (x4), xacc 60,178, top 22,888 (188,278 in all) | `runs/2026-12-26-slice-signoff.rst`, `runs/2026-12-27-arbiter-layout.rst` |
| Scan shift | every chain shifts | xtile (4,090 flops), xacc (2 chains, 30,870 bits) and the top (8 chains, 73,524 bits, partitions included) pass on their final netlists | `scripts/scan_shift.sh`, `runs/2026-12-26-slice-signoff.rst`, `runs/2026-12-27-arbiter-layout.rst` |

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

It runs, in 19 minutes at commit 9fa172c beside the top's detailed
routing at 8 threads: `signoff run --only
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
sign-off command on each and then the project's own checks; with
every stage up to date it took 91 minutes, and it runs outside CI. In a
clean clone of commit cfca1aa with an empty build folder, `make -j3
xtile-gds xtile-views xacc-gds xacc-views xeng-gds` rebuilt every level
in 252 minutes, equal byte for byte to the build of record but for the
dates in its GDS and SPEF files (`runs/2026-12-25-trunk.rst`, section 5).

## Open items

No sign-off item is pending (`signoff/pending` was removed). The
accumulator's two former items, hold at FF on 25 scan-in pins and four
port registers up to 68.35 ps from the mean clock arrival, lay on its
free clock tree, the registers behind the tree builder's chain of delay
buffers, which the extracted wires made later than the tree stage's
estimate (`runs/2026-12-25-views-derate.rst`, section 3). The ECO stage
now gives that chain and the tree paths of the latest port registers the
SLVT flavour, and the launching registers of the hold misses left the RVT
flavour; each is a swap of threshold flavour on the routed database, with
no new placement or routing (`runs/2026-12-25-free-branch.rst`, section
2). On the arbiter mend's layout the accumulator's hold at FF and port skew
were closed the same way: the SRAM with the worst input hold takes an
SLVT clock buffer, launching registers are swapped up to 4 ps of hold, and
the leaf of the two earliest port registers takes RVT
(`runs/2026-12-27-arbiter-layout.rst`, sections 2.3 to 2.5). The
accumulator has no routed ECO stage now: on that layout its router read
2,052 violations after its first pass and about as many in its second,
and was stopped. Its settings file stands outside the flow in
`flow/retired/xacc_eco_route.tcl`; it runs in the flow at commit af0d70f
and before, as `flow/xacc/eco_route.tcl`.

The project's own checks and other open items:

* The top is not signed off on this commit: both of its sign-off runs
  passed 28 items and failed `levels` (section 3.3 and 3.4 of
  `runs/2026-12-27-arbiter-layout.rst`); `levels` passes alone now, and a
  full run after the tile's is needed for SIGNOFF PASS xeng.
* `make flat-timing` fails on this layout: -32.6 ps of setup at SS on
  298 endpoints, the worst `vis_ready` into the output registers, where
  the top's sign-off reads +12.9 ps. In the flat slice the port budgets
  count from the register nearest the mean arrival of all 36,710 sinks,
  an accumulator register 44.7 ps after the top's own reference
  register: the partitions' registers are clocked later than the top's
  (`make clock-insertion`, below). Balancing the top's tree to the
  partitions' registers, or shortening the partitions' trees, would bring
  the budgets together; neither was tried
  (`runs/2026-12-27-arbiter-layout.rst`, section 4).
* On the tile of this commit, sign-off's mutation item passes (28 of 30
  caught, control logic 17 of 20, one proved equivalent). Its survivors
  are the upper block buffer's read enable stuck at 1
  (`rtl/xeng_ram_1r1w_64x64.sv` line 15), one bit of the result buffer's
  prepare pick (`rtl/xtile_results.sv` line 132), the receive buffer's
  `half_full` reset (`rtl/xtile_receive.sv` line 180), the reset loop of
  the slots' phases (`rtl/xtile_slots.sv` line 174) and the flush walk's
  `load_walk` stuck at 1 (line 310). The testbench notes, section 5, give
  each as a change that no port test can see, with the reason. No test was
  added for them.
* The bench's twelve runs took 51 to 56 s in all in `make ci` at commits
  4489583 and d673b4f (`changes` 21 s of them at 4489583, with its sixth
  part), over the 40 s
  that sign-off advises, which slows its gate-level and mutation items.
* A table write reads the word that it replaces before writing it, so it
  takes two accesses of the table SRAM. The bound of 70 cycles to
  `cfg_ack` (microarchitecture, section 3.7) is not checked by the bench.
  A monitor in a copy of the bench, not kept, read at most 16 cycles over
  the twelve runs.
* Insertion delay (595 ps) and skew (100 ps) are not met: clk reaches
  its sinks at 792.3 to 938.8 ps at SS (skew 146.5 ps) on this commit's
  layout (`make clock-insertion`, `runs/2026-12-27-arbiter-layout.rst`,
  section 4), where the top of `runs/2026-12-25-trunk.rst` read 594.7 to
  757.2 ps. The accumulator's tree takes 382 to 494 ps at SS from its
  clock pin, against 310 ps. Specification, section 3.2, gives
  what a fix needs; it has not been tried.
* The rated input of one vector every two cycles is missed by a little on
  some full tables that keep the bank rule: 2.002 cycles per vector at
  worst over 60 such tables on the RTL, where the reference model gives
  2.000; `make rate-probe` fails at one of its three tables (2.001)
  (specification, section 7). The bank arbiters grant by fixed port
  priority and keep no pointer, so the rate does not depend on the
  traffic before a table: a bank-rule table after another table and a
  flush runs as after a core reset, and returns to 2.000 after stretches
  of `vis_ready` low (the `changes` run).
* At the top, in its sign-off of this commit's layout as before the
  mends, two mutants of the control logic survived the bench (sign-off's
  mutation item passed, 18 of 20 control mutants caught, and named them):
  `rtl/xeng_registers.sv` line 244 and `rtl/xtile_results.sv` line 143.
  The testbench notes, section 5, give both as changes that no port test
  can see. Each was also made by hand in a copy of the RTL and all 11
  bench runs passed on it. On the first, with a port monitor, records and
  register accesses matched the real RTL's and one table access of 3,184
  was acknowledged one rclk cycle later (the interface leaves an access's
  latency open). On the second, an assertion in a copy of the result
  buffer found no group loaded while another was being prepared in any
  tile or run; that is a simulation, not a proof, and sign-off's own
  proof of that mutant does not finish. No test was added.
* `make signoff` fails on the own checks above that miss their targets,
  flat timing, clock insertion and design targets (utilization), and it
  has not run as one command on this commit's layout. It ran once,
  on the build of `runs/2026-12-25-free-branch.rst` with every stage up to
  date, in 91 minutes: SIGNOFF PASS at xtile, xacc and xeng, and
  check-reset-x, scan-shift, update-latency and flat-timing pass. On the
  top of `runs/2026-12-25-trunk.rst` its steps for the top ran one by
  one (sections 3 and 4 there), not as `make signoff`.
* The routed ECO stage's router stops with DRT-1231 (a pin without an
  access point) on a scan-enable pin that no edit touched, in the
  session of the edits and in a session of its own alike. The stage
  takes the wires off the named pins' nets and routes again; at the top
  the second routing session ended with 0 violations (in the top of
  `runs/2026-12-25-free-branch.rst`, the first session did, with no
  DRT-1231; in the top of `runs/2026-12-25-trunk.rst`, the first session
  stopped on the scan-enable pin of `u_broadcast.bc_data[330]` and the
  second ended with 0). On the accumulator of the RTL before the arbiter
  mend the first two routing sessions stopped so, at 70% and 90% of their
  first pass, on the scan-enable pins of
  `g_port[3].u_queue.candidate[471]` and of a bank 4 record register. A
  third session on that stage's database, run again outside the build
  folder at 8 threads, passed its first pass without DRT-1231 but with
  2,317 violations (2,179 of them metal spacing on M1 and M2) after
  49 minutes, and was stopped in its second pass
  (`runs/2026-12-26-fixed-priority.rst`, section 3.2). On the arbiter
  mend's accumulator the session stopped once so, on a bank 5 record
  register, and the next read 2,052 violations after its first pass and
  2,024 at 90% of its second (M1 and M2 metal spacing), and was stopped;
  the accumulator now closes hold by swaps without that stage, and the
  top's routed ECO stage on this layout ended in one session with 0
  violations (`runs/2026-12-27-arbiter-layout.rst`, sections 2.2 and
  3.2). The cause in the router was not found
  (`runs/2026-12-25-eco-session.rst`, section 2.2).
* Until commit 70b259c the pins of a bus were placed in the order of
  their handles in memory, which changed with the build folder; that is
  the likely cause of the different placement figures of one stopped
  build of the top (`runs/2026-12-24-top-tree.rst`), whose databases were
  not kept, so it was not confirmed there.
* Size is over the estimates (specification, section 2), and the routed
  utilization is over the partition targets until the outline grows.
