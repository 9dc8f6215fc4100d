# nilgai-cse

nilgai_cse is the context save engine of a confidential-computing GPU. When a
protected context is preempted, it encrypts the saved images with AES-256 in
counter mode, tags each 64-byte line with a 64-bit Carter-Wegman MAC over
GF(2^64), and keeps the line counters in an integrity tree whose roots stay on
chip. On restore it decrypts and verifies. One engine sits in each memory
partition, in a 4:1 strip between the L2 slice (north) and the frame-buffer
partition (south), and is hardened flat on ASAP7 with OpenROAD-flow-scripts at
1.0625 GHz.

![placed design](runs/placed.png)

The placed design of the first full pass (one round unit): SRAMs dark grey, flops blue, the
GF(2^64) multiplier orange in its region, the AES round unit green, other
logic light blue.

**Status: not signed off.** The first full pass has taken the design from RTL
through scan, the clock tree and global route (`runs/first_full_pass.rst`);
detailed routing, GDS and the whole sign-off run are still open.

## Test command

    make ci

`.ci/run` calls it on a clean checkout. It runs the reference model's self-test,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through global
placement with its checks, and `signoff run --early` on the placed database.

`make signoff` rebuilds the layout from a clean flow folder to GDS (estimated
at three hours on eight and twelve threads; not yet run to its end), runs the whole sign-off and then the
project's own scripts: the scan shift simulation, the four-state check, the
clock report, utilization, SLVT share, floorplan and MAC-region congestion.

## Targets against results

Figures come from the runs named in `runs/`. The RTL of every layout figure is
that of commit cf75993, which has not changed since.

| target | specification | result | run, commit of the flow |
|---|---|---|---|
| core clock at SS, setup | no negative slack | +7.8 ps after placement repair; -9.1 ps, TNS -0.038 ns after the tree and its repair; routed: not yet measured | `runs/first_full_pass.rst`, 918175d |
| fast corner, hold | no negative slack | -86.1 ps after the tree (north port registers, input hold) | `runs/clock_tree.rst`, 918175d |
| port registers near the mean clock arrival | within 30 ps (sign-off `clocks`) | north +67.9 ps, south -23.2 ps, AHB 1.2 ps (SS, after the tree) | `make clock-report` on the tree database |
| utilization of the scan netlist | 46% | 46.1% | `runs/first_full_pass.rst` |
| outline | 4:1, long edges north and south | die 481.68 x 120.42 um, core 479.52 x 118.26 um | same |
| SLVT share | at most 32% | 0.0% (2 of 99,982 cells) after placement | same, `make check-slvt` |
| global-route usage over the MAC multiplier | at most 90% on every layer | 42.8% (M6, the highest), tree database | same, `make check-mac-congestion` |
| global route | no overflow | none, 29.6% of the resources used | same |
| cells | about 50,000 (ceiling 100,000) | 101,250 synthesized (sign-off `size` passes); 99,982 placed, about 123,000 after the tree and hold buffers | same |
| save line | 48 cycles at two round units | 76 cycles at one unit, open | bench workload, `signoff --only ...,bench`, 85189e6 |
| restore line | 48 cycles at two round units | 90 cycles at one unit, open | same |
| restore data beat | 4 cycles | 2 | same |
| restore last beat | 24 cycles | 21 | same |
| bench | every run passes | pass | same |
| coverage | 90% of lines and branches | 99.42% of lines, 99.25% of branches | same |
| mutants | 85% of 30 and 70% of 20 in control | 90% and 95%, 4 survivors caught by unit checks only | same |
| scan chains | 16, core-clock chains within one flop | 15 x 1,397 on `clk`, 143 on `hclk`; shift simulation passes on the placed database | `make check-floorplan`, `scripts/scan_shift.sh` |
| clock-gated flops | reported | 88.3% of the `clk` flops, 63.6% of the `hclk` flops | `make clock-report` |
| CI (`.ci/run` on a clean clone) | 180 minutes at most, aim at 20 | 1,210 s, pass | clean clone of 245db4f, `runs/runs.rst` |
| detailed route, GDS, IR drop, DRC, LVS, power | sign-off | not finished in this pass | `runs/first_full_pass.rst` |

Synthesis at the planned two round units gave 108,574 cells, so
`N_ROUND_UNITS` is 1 by the sizing rule (`runs/2026-12-25-sizing.rst`). The
kept modules are `cse_aes_round` (8,480 cells), `cse_mac` (7,039) and
`cse_gf64_mul` (5,668); syntheses of each unit alone put about 14,900 in the
node cache, 13,300 in staging, 12,200 in the keystream buffer, 9,100 in
restore control, 8,750 in the MAC buffer, 7,500 in save control and 6,300 in
the registers.

## Closed

- Interface manual, specification and ordering chapter in `doc/`, with the
  design review table in `doc/design_review.rst`.
- Rumur models of the ordering protocol (`make model`, outside CI).
- Python reference model, bit-exact to the formats and checked against the
  FIPS-197 AES-256 vector.
- RTL of every unit at full size with the nine SRAM macros behind wrappers.
- Testbench with twelve runs, from the specification, covering R1 to R8 and
  the second review's cases; bench, coverage and mutants pass in `signoff`.
- Constraints for modes `func` and `shift`, scan swap and stitching, and the
  project checks.
- The flow's stages through global route, each scripted and rebuilt from the
  committed files: a clean clone rebuilt the clock-tree database bit for bit.
  Clock tree with the project's own settings (`BUFx12` on M5 RC, SRAM clocks on
  buffers of their own fed from the register tree, early clock-gate branches
  delayed to the mean, repair at both corners after the tree); global route
  with per-layer adjustments and no overflow.
- Scan shift simulation (`scripts/scan_shift.sh`), clock report
  (`scripts/clock_report.tcl`), the four-state check (`make check-x`), each
  seen to fail on its bad input; coverage in CI.

## Open

- Detailed routing, the final report with extracted parasitics, GDS and the
  whole sign-off run in both modes did not finish in this pass. The first
  detailed route converged (38,893 violations after its first round, 5,410
  after its second, 1 h 27 min on twelve threads at 46.6 GB) and was stopped
  at its third (`runs/first_full_pass.rst`). RTL freeze waits for the sign-off
  run.
- No timing repair after the clock tree: repair at global route is off (its
  hold repair takes hours on routed parasitics and crashed the router on
  placement estimates), and the ECO stage on the routed database is not
  written.
- Hold at the north port registers (-86 ps at FF after the tree): they arrive
  up to 68 ps after the mean clock arrival that the port budgets count from,
  beyond the sign-off's 30 ps. Moving them to leaves of their own after the
  tree made the spread worse in two attempts; a third, which measures each
  candidate feed before it keeps it, brought the latest to +40.5 ps on a copy
  of the tree database but is not yet through repair and routing
  (`runs/clock_tree.rst`).
- The save and restore line goals (48 cycles) are set for two round units; at
  one unit the design measures 76 and 90.
- The design is twice the planned size (101,250 synthesized cells against
  about 50,000); area reduction is open.
- Four mutants survive the bench: the restore lane's step compare (equivalent
  at the ports), and the keystream slot availability, the node cache's
  save-window guard and its fail event, which change only cycle timing that
  the specification leaves free. Unit checks in `tests/unit` catch all four
  (`make unit`), which sign-off's mutant count does not see.
- `make check-cases` (each project check fails on its bad input) and
  `make unit` run outside CI.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cse_pkg.sv` holds `N_ROUND_UNITS` |
| `tb/` | testbench and the SRAM simulation models |
| `tests/` | bench cases, generated vectors and their generator, unit benches, fixtures |
| `model/` | Python reference model and Rumur models |
| `flow/` | ORFS configuration, SDC and Tcl hooks |
| `scripts/` | project checks and the layout picture |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | interface manual, specification, ordering, floorplan, design review |
| `runs/` | runs table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, Python 3 and Rumur (`apt-get install rumur`, for
`make model` only).
