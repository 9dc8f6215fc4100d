# nilgai-cse

nilgai_cse is the context save engine of a confidential-computing GPU. When a
protected context is preempted, it encrypts the saved images with AES-256 in
counter mode, tags each 64-byte line with a 64-bit Carter-Wegman MAC over
GF(2^64), and keeps the line counters in an integrity tree whose roots stay on
chip. On restore it decrypts and verifies. One engine sits in each memory
partition, in a 4:1 strip between the L2 slice (north) and the frame-buffer
partition (south), and is hardened flat on ASAP7 with OpenROAD-flow-scripts at
1.0625 GHz.

**Status: not signed off.** Three full passes (the first, the second and the
fourth) have reached GDS and a whole sign-off run; none passes. The second (flow of commit 9602d5c, RTL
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
(+0.88 ps at SS, TNS 0) with hold at -5.33 ps at FF (35 endpoints in the
flow's final report, 32 of them south port registers on the ungated tree). Its whole sign-off run gives
SIGNOFF FAIL with 24 checks passing: setup is met at every corner in both
modes (+0.88 ps at SS), hold misses by 5.33 ps at FF (10 endpoints), port
skew by 2.7 ps (3 of 706 port registers), 110 pins miss their slew limit at
SS, and two failures are bookkeeping (a stale pending row for setup, now
removed, and `record` against the second pass's figures). A repair round on the final global route (commit 9e743ca,
after that run) ends its global-route stage at +0.9 ps instead of -82.5 ps,
with no slew miss; it is judged at global route only.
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
`signoff/nilgai_cse.toml` names), writing its figures to `runs/signoff.csv`
(`--record`, added after the run below), and then the project's own scripts: the scan
shift simulation, the four-state check, the clock report, utilization, SLVT
share, floorplan and MAC-region congestion. It has run once from a clean
checkout (commit bec1ae5, `runs/fourth_pass.rst`): synthesis 5 min, floorplan
and placement 19 min, clock tree 32 min, global route 54 min, detailed route
1 h 17 min on twelve threads (eight elsewhere), the ECO stage 33 min and the
sign-off run 69 min, 5 h 4 min in all. Detailed routing peaks at 47 GB, the machine's whole memory, and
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

Figures come from the runs named in `runs/`. The fourth pass's come from
`make signoff` on a clean checkout of commit bec1ae5 (RTL c085b5b, one change
since the freeze; `runs/fourth_pass.rst`); the earlier passes' from the flow
of commit 1fd4fb7 (first), 9602d5c (second) and the ECO of 6987821 (second
pass after its threshold ECO), each with the RTL of cf75993
(`runs/first_full_pass.rst`, `runs/second_pass.rst`,
`runs/eco_threshold.rst`). The repair round of commit 9e743ca on the final
global route has no routed or sign-off figure yet.

| target | specification | result | run, commit of the flow |
|---|---|---|---|
| whole sign-off on the configured files | SIGNOFF PASS | SIGNOFF FAIL on the fourth pass: 24 checks pass; `slack` fails on hold and on the stale setup row (now removed), `record` on figures recorded from the second pass (the Makefile now records); clocks and electrical open on their pending rows | `make signoff`, bec1ae5 |
| core clock at SS, setup | no negative slack | fourth pass +0.88 ps at SS, met at every corner in both modes; second pass after its ECO -71.8 ps, 300 endpoints; first pass -306.2 ps | `make signoff`, bec1ae5; earlier passes as above |
| hold, every corner | no negative slack | fourth pass -5.33 ps at FF (10 endpoints), +3.7 ps at TT, +14.8 ps at SS; second pass -25.0 ps at FF; first pass -93.3 ps | same |
| port registers near the mean clock arrival | within 5% of the period, 47.05 ps (sign-off `clocks`) | fourth pass 49.8 ps, 3 of 706 over; second pass 58.1 ps, 7 over; first pass 54.1 ps, 64 over | same |
| clock-pin slew | at most 60 ps at TT | passes (fourth and second pass); first pass 243.4 ps | same |
| signal slew and capacitance | Liberty limits | fourth pass 110 pins over slew at SS, 71 at TT, 68 at FF, none over capacitance; second pass after its ECO 77 over slew at SS | same |
| RTL against netlist | every register equal | fourth pass: every item passes (98 of 64,739 compare points rest on 20,000 random cycles, as the tool notes); first pass: 2 registers differed | same; `runs/rtl_check.rst` |
| DRC, LVS, routing, antennas | clean | fourth pass: router 0 after eight rounds; sign-off drc, lvs and routing pass; the kit has no antenna rules at sign-off | same |
| IR drop | sign-off `ir` | passes (fourth pass); 1.25% (8.7 mV) on the first pass | same |
| power, bench workload at TT | reported | 89.74 mW (fourth pass), 86.0 mW (second), 79.4 mW (first); estimates on typical-only SRAM views | same |
| utilization of the scan netlist | 46% | 46.5% (within 2 points) | `make signoff`, bec1ae5 (`check-utilization`) |
| outline | 4:1, long edges north and south; die at most 58,004 um2 | die 481.68 x 120.42 um (58,004 um2, goal met), core 479.52 x 118.26 um | `make signoff`, bec1ae5 (`goals`) |
| SLVT share | at most 32% | 1.3% on the fourth pass's final database | `make signoff`, bec1ae5 (`check-slvt`) |
| global-route usage over the MAC multiplier | at most 90% on every layer | 43.2% (M6, the highest), tree database | `make signoff`, bec1ae5 (`check-mac-congestion`) |
| global route | no overflow | fourth pass: none before or after repair (32.2% and 32.3% of the resources used) | `make signoff`, bec1ae5 |
| cells | ceiling 100,000; the plan's estimate of about 50,000 is corrected to the measured size | 103,770 synthesized (sign-off `size` passes) | same |
| save line | at most 90 cycles at one round unit | 76 cycles, met | same (`goals`) |
| restore line | at most 90 cycles at one round unit | 90 cycles, met | same |
| restore data beat | 4 cycles | 2 | same |
| restore last beat | 24 cycles | 21 | same |
| bench, gate-level simulation | every run passes | pass, pass | same |
| coverage | 90% of lines and branches | passes (`coverage`, 3 of 3 items) | same |
| mutants | 85% of 30 and 70% of 20 in control | passes; 3 survivors whose changes the specification leaves free | same |
| scan chains | 16, core-clock chains within one flop | 2 x 1,397 and 13 x 1,396 on `clk`, 143 on `hclk`; the shift simulation passes on the final database | `make signoff`, bec1ae5 (`check-scan-shift`) |
| clock-gated flops | reported | 88.3% of the `clk` flops, 63.6% of the `hclk` flops | `make signoff`, bec1ae5 (`clock-report`) |
| CI (`.ci/run` on a clean clone) | 180 minutes at most, aim at 20 | 1,632 s, pass | clean clone of 191ac17 (1,485 s on bec1ae5) |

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
- Setup at every corner in both modes on the fourth pass's sign-off run
  (+0.88 ps at SS, `make signoff` on bec1ae5), with the RTL, LVS, DRC,
  routing, IR, power, gate-level, coverage and mutant checks passing.
- Hand-off views with a read-back of each by its consumer, and the chip
  integration notes with generated pin orders (`doc/integration.rst`); the
  views so far come from the first full pass, which is not signed off.

## Open

- The repair round on the final global route (commit 9e743ca): its whole
  global-route stage ends at +0.9 ps with no slew miss (variant `p6`), but it
  has not been routed or signed off.
- Hold at FF: -5.33 ps at 10 endpoints in sign-off (35 in the flow's final
  report), 8 of them south port registers of `u_fb_port` on the ungated tree,
  whose leaf buffers take 50 ps at FF, and 2 MAC-buffer scan hops. The ECO
  adds no hold buffers (see the routing memory below).
- Port skew: 49.8 ps at SS against 47.05, 3 of 706 port registers over, the
  same `u_fb_port` registers on the ungated tree (fourth pass, sign-off).
- Signal slew: 110 pins over at SS, 71 at TT, 68 at FF on the fourth pass; 73
  of those at SS are clock gates' scan-enable pins on one net of 94 loads. The
  stage repaired slew on its first global route only; the round of 9e743ca
  repairs it on the final route (no miss at global route) and is not yet
  routed.
- Setup margin: the fourth pass meets setup by 0.88 ps at SS; its worst paths
  run from node-cache registers on the ungated tree, which the tree builder
  still pads with two delay buffers (`delaybuf_0`, `delaybuf_1`) although
  `-delay_buffer_derate 0` is set.
- The sign-off figures in `runs/signoff.csv` are still the second pass's:
  the fourth pass's run did not record (`record` fails on them); the Makefile
  now passes `--record`.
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
