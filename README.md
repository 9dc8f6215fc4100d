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

The placed design (one round unit): SRAMs dark grey, flops blue, the
GF(2^64) multiplier orange in its region, the AES round unit green, other
logic light blue.

**Status: not signed off.** The design is built and placed at full size; clock
tree, routing, GDS and the whole sign-off run are not done yet.

## Test command

    make ci

`.ci/run` calls it on a clean checkout. It runs the reference model's self-test,
`signoff run --only lock,design,bench,mutants`, the flow through global
placement with its checks, and `signoff run --early` on the placed database.

## Targets against results

Figures come from the runs named in `runs/`; the commit is the RTL that the
run used.

| target | specification | result | run, commit |
|---|---|---|---|
| core clock at SS, placed, setup | WNS no worse than -47 ps at placement | -3.27 ps, TNS -0.0037 ns (2 endpoints) | `runs/placement_node_cache_timing.rst`, 767ec3f |
| utilization of the scan netlist | 46% | 45.9% (46.4% placed) | same |
| outline | 4:1, long edges north and south | 481.68 x 120.42 um die | same |
| SLVT share | at most 32% | 0.0% (3 of 99,790 cells) | same, `make check-slvt` |
| global-route usage over the MAC multiplier | at most 90% on every layer | 36.7% (M3, the highest) | same, `make check-mac-congestion` |
| placed cells | about 50,000 (ceiling 100,000) | 106,601 instances, over the ceiling | same |
| save line | 48 cycles at two round units | 76 cycles at one unit, open | bench workload, 27e1528 |
| restore line | 48 cycles at two round units | 90 cycles at one unit, open | bench workload, 27e1528 |
| restore data beat | 4 cycles | 2 | bench workload, 27e1528 |
| restore last beat | 24 cycles | 21 | bench workload, 27e1528 |
| bench | twelve runs pass | pass | `signoff --only lock,design,bench`, 27e1528 |
| coverage | 90% of lines and branches | pass | `signoff --only mutants,coverage`, cbedf25 |
| mutants | 26 of 30 and 14 of 20 | pass, 4 survivors | `signoff --only ...,mutants` in CI, 767ec3f |
| CI (`.ci/run` on a clean clone) | 180 minutes at most, aim at 20 | 1,173 s, pass | clean clone of 0873ecc |
| hold at FF, clock tree, routing, IR drop, DRC, LVS | met | not run | |

First synthesis at the planned two round units gave 108,574 cells, so
`N_ROUND_UNITS` is 1 by the sizing rule (`runs/2026-12-25-sizing.rst`): 99,435
cells synthesized at one unit, and 101,258 after the node cache timing fixes.
The kept modules are `cse_aes_round` (8,480), `cse_mac` (7,039) and `cse_gf64_mul` (5,668); unit syntheses put the rest in the
node cache (about 14,900), staging (13,300), the keystream buffer (12,200),
restore control (9,100), the MAC buffer (8,750), save control (7,500) and the
registers (6,300). Those unit figures are estimates from syntheses of each
unit alone.

## Closed

- Interface manual, specification and ordering chapter in `doc/`, with the
  design review table in `doc/design_review.rst`.
- Rumur models of the ordering protocol (`make model`, outside CI).
- Python reference model, bit-exact to the formats and checked against the
  FIPS-197 AES-256 vector.
- RTL of every unit at full size with the nine SRAM macros behind wrappers.
- Testbench with twelve runs, from the specification, covering R1 to R8 and
  the second review's cases; bench, coverage and mutants pass in `signoff`.
- Constraints for modes `func` and `shift`, the flow through detailed
  placement, scan swap and stitching, and the project checks.

## Open

- The save and restore line goals (48 cycles) are set for two round units; at
  one unit the design measures 76 and 90.
- The design is twice the planned size; area reduction is open.
- Clock tree, routing, GDS, the whole sign-off run in both modes and the scan
  shift simulation are not done. The Icarus X check (`make check-x`) passes
  and runs outside CI.
- Four mutants survive the directed tests written for them: the restore
  lane's step compare, the keystream slot availability, the node cache's
  save-window guard and its fail event. The save-window guard may be
  unreachable from the ports; that is not proved.
- `make check-cases` (each project check fails on its bad input, recorded in
  `runs/runs.rst`) runs outside CI, on the full placement.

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
