# nilgai-cse

nilgai_cse is the context save engine of a confidential-computing GPU. When a
protected context is preempted, it encrypts the saved images with AES-256 in
counter mode, tags each 64-byte line with a 64-bit Carter-Wegman MAC over
GF(2^64), and keeps the line counters in an integrity tree whose roots stay on
chip. On restore it decrypts and verifies. One engine sits in each memory
partition, in a 4:1 strip between the L2 slice (north) and the frame-buffer
partition (south), and is hardened flat on ASAP7 with OpenROAD-flow-scripts at
1.0625 GHz.

**Status: not signed off.** Two full passes have reached GDS and a whole
sign-off run; neither passes. The second (flow of commit 9602d5c, RTL
cf75993) read -116.4 ps of setup at SS and -25.0 ps of hold at FF on
sign-off's extraction, and -71.8 ps after the threshold ECO
(`runs/second_pass.rst`, `runs/eco_threshold.rst`); its whole sign-off run
gives SIGNOFF OPEN with 25 checks passing. The third pass removed that pass's
three causes (merged reset registers, the counter half chosen ahead of a
56-bit increment, a padded ungated register tree; `runs/third_pass.rst`) and
left a gap between the tree stage's estimates (-8.4 ps) and the global route
(-223.5 ps before repair). The fourth pass (`runs/fourth_pass.rst`) found that
gap in the global router's layer assignment: routed by resistance as well as
congestion, the same tree database reads -13.1 ps before repair instead of
-223.5 ps, and its clock pins' late tail shrinks to the estimates' own.
`make signoff` then ran from a clean checkout (commit bec1ae5): its global
route after repair read -82.5 ps, its routed and extracted database -94.0 ps,
and after the ECO's 33 threshold swaps setup is met on the flow's extraction
(+0.88 ps at SS, TNS 0) with hold at -5.33 ps at FF (35 endpoints, 32 of them
south port registers on the ungated tree). Its whole sign-off run is
running at the time of this commit. A repair round on the final global route (commit 9e743ca,
after that run) takes the same stage database from -82.5 to +5.7 ps with no
slew miss; it is judged at global route only.
The RTL is frozen at cf75993 with one change since, listed in the
specification (section "Outline and RTL freeze").

![routed fourth pass](runs/fourth_pass_routed.png)

The routed design of the fourth pass after its ECO (OpenROAD's routing view, scaled): the
node SRAMs at the west end, the staging and MAC-buffer SRAMs at the east end,
the pins along the north and south edges and the AHB pins on the west edge.

## Test command

    make ci

`.ci/run` calls it on a clean checkout. It runs the reference model's self-test,
`signoff run --only lock,design,bench,coverage,mutants`, the flow through global
placement with its checks, and `signoff run --early` on the placed database.

`make signoff` rebuilds the layout from a clean flow folder to the routed and
filled database, runs the ECO stage (`make eco`: threshold swaps in rounds
against fresh extraction, no wire changed) in the variant `eco` with its final
report and GDS, runs the whole sign-off on that variant (the files that
`signoff/nilgai_cse.toml` names) and then the project's own scripts: the scan
shift simulation, the four-state check, the clock report, utilization, SLVT
share, floorplan and MAC-region congestion. It has run once from a clean
checkout (commit bec1ae5, `runs/fourth_pass.rst`): synthesis 5 min, floorplan
and placement 19 min, clock tree 32 min, global route 54 min, detailed route
1 h 17 min on twelve threads (eight elsewhere), the ECO stage 33 min and the
sign-off run still running at the time of this commit. Detailed routing peaks at 47 GB, the machine's whole memory, and
touched 0.6 GB of a swap file added for it.

Other targets: `make handoff` builds the hand-off views into `build/handoff`
and reads each back with its consumer (`doc/integration.rst`), `make eco`
runs the ECO stage on the routed database of `VARIANT`, `make eco-repair` its
repair round (sizing and hold buffers with the changed nets routed again; it
does not fit the machine's memory, `runs/third_pass.rst`), `make grt-probe` routes a tree database globally with one set of options and
reports slack and clock arrivals on its parasitics, `make wire-rc` fits
the estimates' wire RC to a routed database, and `make unit-sizes` writes each
unit's share of the cells. `VARIANT=NAME` picks the flow variant in
`build/flow`.

## Targets against results

Figures come from the runs named in `runs/`. The RTL of every sign-off figure
is that of commit cf75993; the third pass (RTL c085b5b, one change since the
freeze) has no sign-off figure yet, and its stage figures are in
`runs/third_pass.rst`. The first pass's routed figures come from
the flow of commit 1fd4fb7 and its whole sign-off run
(`runs/first_full_pass.rst`, `runs/signoff.csv`); the second pass's from the
flow of commit 9602d5c and its whole sign-off run (`runs/second_pass.rst`);
the ECO's from commit 6987821 (`runs/eco_threshold.rst`).

| target | specification | result | run, commit of the flow |
|---|---|---|---|
| whole sign-off on the configured files | SIGNOFF PASS | SIGNOFF OPEN on the second pass after its threshold ECO: 25 checks pass, slack, clocks and electrical fail on their pending rows | whole run with `--record` at commit 5347b52 (`runs/eco_threshold.rst`) |
| core clock at SS, setup | no negative slack | first pass -306.2 ps, 3,728 endpoints; second pass -116.4 ps, 3,102 endpoints; after the threshold ECO -71.8 ps, 300 endpoints | sign-off runs of the first pass (1fd4fb7), the second pass (9602d5c) and its ECO (6987821) |
| hold, every corner | no negative slack | first pass -93.3 ps at FF, 2,199 endpoints; second pass -17.0 ps (SS), -19.6 ps (TT), -25.0 ps (FF), 47 endpoints at FF | same |
| port registers near the mean clock arrival | within 5% of the period, 47.05 ps (sign-off `clocks`) | first pass 54.1 ps at SS, 64 of 706 over; second pass 58.1 ps, 7 of 706 over | same |
| clock-pin slew | at most 60 ps at TT | first pass 243.4 ps, 105 pins over; second pass passes | same |
| signal slew and capacitance | Liberty limits | first pass 408 pins over slew at SS, 5 over capacitance; second pass 92 over slew, none over capacitance; after the ECO 77 over slew | same |
| RTL against netlist | every register equal | first pass: 2 registers differ, 1 SRAM enable undecided; second pass: every item proved | same; `runs/rtl_check.rst` |
| DRC, LVS, routing, antennas | clean | router 0; sign-off drc 0 in the rules judged; lvs and routing pass; no antenna violation (the kit has no antenna rules at sign-off) | same |
| IR drop | sign-off `ir` | 1.25% (8.7 mV), pass | same |
| power, bench workload at TT | reported | 79.4 mW (first pass), 86.0 mW (second pass), estimates on typical-only SRAM views | same |
| utilization of the scan netlist | 46% | 46.1%; 50.2% routed | `runs/first_full_pass.rst` |
| outline | 4:1, long edges north and south; die at most 58,004 um2 | die 481.68 x 120.42 um (58,004 um2, goal met), core 479.52 x 118.26 um | same |
| SLVT share | at most 32% | 0.6% on the final database (0.0% after placement) | `make check-slvt` on the first full pass |
| global-route usage over the MAC multiplier | at most 90% on every layer | 42.8% (M6, the highest), tree database | same, `make check-mac-congestion` |
| global route | no overflow | none, 29.6% of the resources used | same |
| cells | ceiling 100,000; the plan's estimate of about 50,000 is corrected to the measured size | 101,250 synthesized (sign-off `size` passes); 122,576 placed at sign-off | same |
| save line | at most 90 cycles at one round unit | 76 cycles, met | bench workload; `signoff run --only lock,design,bench,placement,goals` on the same database |
| restore line | at most 90 cycles at one round unit | 90 cycles, met | same |
| restore data beat | 4 cycles | 2 | same |
| restore last beat | 24 cycles | 21 | same |
| bench, gate-level simulation | every run passes | pass, pass | same |
| coverage | 90% of lines and branches | 99.42% of lines, 99.25% of branches | same |
| mutants | 85% of 30 and 70% of 20 in control | 93.3% and 95%, 3 survivors whose changes the specification leaves free | `signoff run --only bench,coverage,mutants` on the bench of commit 92b27b7 |
| scan chains | 16, core-clock chains within one flop | 15 x 1,397 on `clk`, 143 on `hclk`; the shift simulation passes on the final database | `make check-scan-shift` on the first full pass |
| clock-gated flops | reported | 88.3% of the `clk` flops, 63.6% of the `hclk` flops | `make clock-report` on the tree database |
| CI (`.ci/run` on a clean clone) | 180 minutes at most, aim at 20 | 969 s, pass | clean clone of df68e4e, `runs/runs.rst` |

Synthesis at the planned two round units gave 108,574 cells, so
`N_ROUND_UNITS` is 1 by the sizing rule (`runs/2026-12-25-sizing.rst`), and the
save and restore line goals are 90 cycles each at one unit. The plan's estimate
of about 50,000 placed cells is corrected to the measured size, about 101,000
synthesized cells at one round unit. The specification (section "Size") gives
the estimate beside the measured size with its breakdown by unit
(`make unit-sizes`, `runs/unit_sizes.rst`); the node cache, staging, the MAC
buffer and save and restore control hold most of the excess.

## Closed

- Interface manual, specification and ordering chapter in `doc/`, with the
  design review table in `doc/design_review.rst`. RTL freeze and the outline
  are declared in the specification (section "Outline and RTL freeze").
- Rumur models of the ordering protocol (`make model`, outside CI).
- Python reference model, bit-exact to the formats and checked against the
  FIPS-197 AES-256 vector.
- RTL of every unit at full size with the nine SRAM macros behind wrappers.
- Testbench with twelve runs, from the specification, covering R1 to R8 and
  the second review's cases; bench, gate-level simulation, coverage and
  mutants pass in `signoff`.
- Constraints for modes `func` and `shift`, scan swap and stitching, the
  crossings between `clk` and `hclk` listed for sign-off, and the project
  checks.
- Every stage of the flow from synthesis to GDS, scripted and rebuilt from the
  committed files: a clean clone rebuilt the clock-tree database bit for bit,
  and a second detailed route from the same global route repeated the first
  one's rounds exactly. Clock tree with the project's own settings; global
  route with per-layer adjustments and no overflow; detailed route on M1 to M7
  with no violation; fill, the final report with the extracted parasitics in
  each corner, and GDS.
- The whole sign-off run of the first full pass, with every miss in
  `signoff/pending`.
- Scan shift simulation (`scripts/scan_shift.sh`, passing on the final
  database), clock report (`scripts/clock_report.tcl`), the four-state check
  (`make check-x`), each seen to fail on its bad input; coverage in CI.
- The save and restore line goals (90 cycles each at one round unit) and the
  die-area goal are met (`signoff run --only lock,design,bench,placement,goals`
  on the first full pass's database); the specification gives the planned size
  beside the measured one, by unit.
- Wire RC of the estimates fitted to the extracted routed database
  (`runs/wire_rc.rst`).
- Clock tree: gates split to the leaves, SRAM clocks hung by arrival, early
  leaves padded, scan chains reordered by leaf. On the first pass's placement
  the registers of `clk` spread over 46.6 ps against 102.3 ps, every port group
  and SRAM lies within 28.1 ps of the mean, and the hold misses before repair
  fell from 5,998 to 1,644 (`runs/clock_tree_leaves.rst`).
- Synthesis that keeps every register's RTL name; the `rtl` check proves every
  item on its netlist (`runs/rtl_check.rst`) and on the routed second pass.
- Threshold-swap ECO on a routed database (`make eco`): 1,324 swaps
  on the second pass with every wire kept (sign-off `lvs` passes), setup
  -116.4 to -71.8 ps (`runs/eco_threshold.rst`).
- Detailed routing time: 53 min on the second pass's spread placement,
  against 2 h 40 min (`runs/second_pass.rst`).
- The second pass's worst setup paths traced to their causes and fixed ahead
  of the third pass (`runs/third_pass.rst`, design review R25 and R26): each
  unit keeps its own reset register through synthesis; the node cache
  increments both counter halves and chooses after the adders (RTL c085b5b,
  proved equal by a SAT miter); the tree builder no longer pads the ungated
  register tree (`-delay_buffer_derate 0`); the flow's balancing pads only the
  registers of a tree net. The third pass's tree stage reads -8.4 ps against
  -156.2 ps in the second pass.
- `make signoff` runs the ECO stage and signs its variant; repair at global
  route runs outside the router's incremental mode, where it had stopped twice
  with GRT-0229.
- The gap between the tree stage's estimates and the global route, found in
  the router's layer assignment (fourth pass, `runs/fourth_pass.rst`): routed
  by resistance as well as congestion, the third pass's tree database reads
  -13.1 ps before repair against -223.5 ps, and its clock pins' late tail
  shrinks to the estimates' own (`make grt-probe` compares six arrangements).
- `make signoff` from a clean checkout, once, to GDS, the ECO stage and the
  whole sign-off run (commit bec1ae5); detailed routing converged to no
  violation in 1 h 17 min.
- Hand-off views with a read-back of each by its consumer, and the chip
  integration notes with generated pin orders (`doc/integration.rst`); the
  views so far come from the first full pass, which is not signed off.

## Open

- Setup at SS on the files that the sign-off configuration names: the fourth
  pass's `make signoff` (commit bec1ae5) meets it on the flow's own
  extraction after its ECO (+0.88 ps, `runs/fourth_pass.rst`); its sign-off
  figure is in the targets table. Its margin is under a picosecond, and the
  worst paths still run from node-cache registers on the ungated tree, which
  the tree builder still pads with two delay buffers (`delaybuf_0`,
  `delaybuf_1`) although `-delay_buffer_derate 0` is set.
- The repair round on the final global route (commit 9e743ca, +5.7 ps and no
  slew miss at global route) has not been routed or signed off.
- Hold at FF: -5.33 ps and 35 endpoints on the fourth pass after its ECO (the
  flow's final report), 32 of them south port registers of `u_fb_port` on the
  ungated tree, whose leaf buffers take 50 ps at FF. The ECO adds no hold
  buffers (see the routing memory below).
- Port skew and signal slew: the second pass's sign-off figures (58.1 ps
  against 47.05, 77 pins over slew at SS) stand until the fourth pass's
  sign-off run ends.
- Floorplan: the node SRAM channels are wider and placement spreads to 45%, but
  the logic of node banks 0 and 1 stays about 50 um from their pins and the
  staging unit's logic about 200 um from its SRAMs (`runs/second_pass.rst`).
- Detailed routing memory: the fourth pass's detailed route peaked at 47.0 GB
  on twelve threads (the machine's whole memory, 0.6 GB of swap), rising with
  the first round's progress over the die (34.9 GB at a fifth of it, with no
  violation found yet); the ECO's route without `-output_maze` grew the same
  way on four threads, so neither the option nor the thread count explains it,
  and the cause inside the router is not found. `make eco-repair` (hold
  buffers, sizing) needs such a route and is left out of `make signoff`.
- The flow's constraints bound `rst_n` and `hresetn` by `set_max_delay` from
  the reference register's clock arrival, which makes the bound tighter than
  941 ps reads; noted in the hand-off notes, not changed.
- Three mutants survive the bench: the restore lane's step compare, which is
  equivalent at the ports, and the node cache's save-window guard and its fail
  event, which change only timing that the specification leaves free (reasons
  in `doc/design_review.rst`, R22 to R24). The keystream slot mutant is caught
  by the bench run `tamper` (R21).
- `make check-cases` (each project check fails on its bad input) and
  `make unit` run outside CI. Release 1.0 waits for the closure work.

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
