# georgetown-xeng: X-engine slice

The X-engine slice is one of 16 frequency-slice correlators of a radio-array
correlator ASIC, in ASAP7 at 1.0625 GHz (941 ps). It correlates 16
single-polarization antennas over a 32-channel slice: four hardened
cross-multiply tiles form the 136 baselines, a hardened accumulator
partition integrates them in eight SRAM banks behind a crossbar, and the top
level broadcasts the input, queues the finished visibilities and holds the
register port. It has 22 SRAMs.

**The RTL of this commit is signed off at the tile and the accumulator
(SIGNOFF PASS xtile, SIGNOFF PASS xacc); the top is laid out on them and
is not signed off at this commit.** It carries four mends: a slot whose EN, BASE or MERGE changes
starts afresh, PERIOD is the start of the period that closed after a
CADENCE change, the output queue fills to 128 records
(`runs/2026-12-26-slice-rtl.rst`), and the accumulator's bank arbiters
grant by fixed port priority, so that the input rate of a bank-rule table
does not depend on the traffic before it
(`runs/2026-12-26-fixed-priority.rst`). The flush walk also skips a slot
that a table write restarts in the cycle of its check
(`runs/2026-12-26-slice-signoff.rst`). The tile's RTL is that of its
sign-off; the accumulator was laid out again on the arbiter mend
(`runs/2026-12-27-arbiter-layout.rst`):

* tile: SIGNOFF PASS, 28 items: +18.5 ps setup at SS, +2.2 ps hold at
  FF, port skew 15.5 ps at TT, static drop 0.42%;
* accumulator: SIGNOFF PASS, 28 items: +12.0 ps setup at SS, +4.0 ps
  hold at FF, port skew 41.4 ps at SS, static drop 0.45%, 60,178 cells;
* top: laid out on the partitions' views of this RTL to GDS, and `make
  xeng-views` wrote the slice's LEF and a Liberty model a corner with both
  clocks; its final stage read +11.7 ps setup at SS and +2.5 ps hold at
  FF (`runs/2026-12-27-arbiter-layout.rst`, section 3). Not signed off at
  this commit.

The last sign-off of the accumulator and the top is that of the RTL
before the mends (commit 240efca, `runs/2026-12-25-free-branch.rst` and
`runs/2026-12-25-trunk.rst`): accumulator +18.8 ps setup at SS, +2.0 ps
hold at FF, port skew 45.0 ps at FF against 47.05 ps; top, 29 items with
`levels`, +36.3 ps setup at SS, +3.0 ps hold at FF. The figures of the targets table below
are of that build unless they name the run of this commit. The project's
own checks missed some targets of the requirements there: clock insertion
delay and skew, the partitions' utilization and the input rate on some
full tables. See *Open items*.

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
| Core clock at SS with OCV | 941 ps | sign-off of this commit's RTL: xtile +18.5 ps setup, +2.2 ps hold at FF (`runs/2026-12-26-slice-signoff.rst`); xacc +12.0 ps setup, +4.0 ps hold at FF (`runs/2026-12-27-arbiter-layout.rst`). Before the mends: top +36.3 ps setup, +3.0 ps hold at FF (+2.1 ps at TT). Before the mends `make flat-timing` passed: setup +28.1 ps at SS, hold +2.0 ps at FF (across the partitions +62.3 ps setup at SS, +2.8 ps hold at FF) | `runs/2026-12-26-slice-signoff.rst`, `runs/2026-12-27-arbiter-layout.rst`, `runs/2026-12-25-trunk.rst` |
| Throughput | 2.000 cycles per vector | 2.000 (workload), 2.000 (rollover); 2.000 on a bank-rule table after another table and a flush, as after a core reset, and after stretches of `vis_ready` low (the `changes` run); `make rate-probe` 2.001, 2.000 and 2.000; 2.002 at worst over 60 full slot-major tables | testbench, `make ci`, `runs/2026-12-26-fixed-priority.rst` |
| Update latency | 6 cycles | 6 cycles on every bank, on the RTL and on the accumulator's final netlist | `make update-latency`, `runs/2026-12-25-free-branch.rst` |
| Insertion delay, skew | 595 ps, 100 ps | `make clock-insertion`, clk at SS: 594.7 to 757.2 ps, skew 162.5 ps (FF: 376.0 to 484.0 ps, 108.1 ps); rclk passes (172.4 ps, 19.3 ps); neither clk target is met | `runs/2026-12-25-trunk.rst`, section 4 |
| Port-register spread | 5% of the period (47 ps) | sign-off, worst corner: xtile 15.5 ps at TT, xacc 41.4 ps at SS (this commit); before the mends top 34.3 ps at SS | `runs/2026-12-26-slice-signoff.rst`, `runs/2026-12-27-arbiter-layout.rst`, `runs/2026-12-25-trunk.rst` |
| Utilization | tiles 54%, accumulator 46% | `make design-targets`: xtile 63.7%, xacc 57.3% (both over; the proposed outline for RTL freeze, specification section 4.1, meets both); top 80.2% with no target | `runs/2026-12-25-trunk.rst`, section 4 |
| SLVT share | at most 28% | `make design-targets`: xtile 6.2%, xacc 7.7%, top 4.0%, slice 6.4% | `runs/2026-12-25-trunk.rst`, section 4 |
| Static IR drop | 3% (2% top, 1% partitions) | sign-off over each level's supply pins: xtile 0.42% with 26.2 mW, xacc 0.45% with 55.4 mW (this commit); before the mends top 1.13% with 182.7 mW | `runs/2026-12-26-slice-signoff.rst`, `runs/2026-12-27-arbiter-layout.rst`, `runs/2026-12-25-trunk.rst` |
| Cells | about 110,000 | this commit: synthesis xtile 22,665, routed xtile 26,303 (without fill) (`runs/2026-12-26-slice-signoff.rst`); xacc 60,178 routed (`runs/2026-12-27-arbiter-layout.rst`). Before the mends: synthesis xtile 22,300 (x4), xacc 37,915, about 140,000 with the top; routed without fill xtile 26,058, xacc 60,162, top 22,236 (186,630 in all) | `runs/2026-12-26-slice-signoff.rst`, `runs/2026-12-25-free-branch.rst`, `runs/2026-12-25-trunk.rst` |
| Scan shift | every chain shifts | xtile (4,090 flops, this commit); before the mends xacc (2 chains, 30,934 bits) and the top (8 chains, 73,564 bits, partitions included) pass on their final netlists | `scripts/scan_shift.sh`, `runs/2026-12-26-slice-signoff.rst`, `runs/2026-12-25-free-branch.rst`, `runs/2026-12-25-trunk.rst` (top) |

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

It runs, in 20 minutes at commit 4489583 beside the accumulator's clock
tree stage at 4 threads: `signoff run --only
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
2). The accumulator's port skew at FF (45.0 ps against 47.05 ps) and its
hold at FF (+2.0 ps) passed with little margin. The routed ECO stage's
step that moves late port registers to other leaves, or takes tree
buffers out, does not finish routing on the accumulator and is not used
there (run records `runs/2026-12-25-eco-session.rst` and
`runs/2026-12-25-views-derate.rst`, section 3.3).

The project's own checks and other open items:

* The accumulator and the top have not been signed off on the RTL of
  this commit. The accumulator is laid out again on the arbiter mend
  through global routing; its clock tree stage needed a hold-buffer cap
  of 40% (`flow/xacc/settings.tcl`). Its layout on the RTL before that
  mend reached its routed ECO stage, with hold at FF at -4.3 ps in the
  final stage's session, and two of its routing sessions stopped with
  DRT-1231 (`runs/2026-12-26-slice-signoff.rst`, section 2.4). The top
  is synthesized only; its trial on provisional views read -28.0 ps of
  setup at SS on `in_data[109]` into the broadcast's skid register,
  through nine hold cells (`runs/2026-12-26-fixed-priority.rst`, section
  4). The
  project's own checks other than the tile's scan shift (flat timing,
  clock insertion, design targets, update latency) have not run on it.
  The slice's views (`make xeng-views`) have run on a two-clock test block,
  on the tile, and on the trial top named above, not on a top of this
  commit's layout.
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
  its sinks at 594.7 to 757.2 ps at SS (skew 162.5 ps) on the top of
  `runs/2026-12-25-trunk.rst` (`make clock-insertion`). The tile's tree
  takes 342 to 405 ps and the accumulator's 349 to 448 ps from their
  clock pins, against 310 ps; the trunk reaches the accumulator's pin
  105 ps before the northern tiles'. Specification, section 3.2, gives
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
* At the top, in its sign-off before the mends, two mutants of the control
  logic survived the bench (sign-off's mutation item passed, 18 of 20
  control mutants caught, and named them):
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
* `make signoff` fails on the two own checks above that miss their
  targets, clock insertion and design targets (utilization). It ran once,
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
  (`runs/2026-12-26-fixed-priority.rst`, section 3.2). The cause in the
  router was not found (`runs/2026-12-25-eco-session.rst`, section 2.2).
* Until commit 70b259c the pins of a bus were placed in the order of
  their handles in memory, which changed with the build folder; that is
  the likely cause of the different placement figures of one stopped
  build of the top (`runs/2026-12-24-top-tree.rst`), whose databases were
  not kept, so it was not confirmed there.
* Size is over the estimates (specification, section 2), and the routed
  utilization is over the partition targets until the outline grows.
