# nilgai-cse

nilgai_cse is the context save engine of a confidential-computing GPU. When a
protected context is preempted, it encrypts the saved images with AES-256 in
counter mode, tags each 64-byte line with a 64-bit Carter-Wegman MAC over
GF(2^64), and keeps the line counters in an integrity tree whose roots stay on
chip. On restore it decrypts and verifies. One engine sits in each memory
partition, in a 4:1 strip between the L2 slice (north) and the frame-buffer
partition (south), and is hardened flat on ASAP7 with OpenROAD-flow-scripts at
1.0625 GHz.

**Not signed off at this commit.** The RTL now holds the restore error
counter (`ERROR_COUNT` and `COMMAND` operation 5), which was first delivered
as release 1.1, an ECO on the release 1.0 database, and the mends of four
defects found in it: a restore waiting in the north port now counts as
outstanding for `busy`, the commit checks and the flush; an AHB transfer in
the three `hclk` edges after `hresetn` rises is held and carried out; a
staging entry is not released while a restore accepted before then still has
to search; and keystream and restore slots are sized from `N_ROUND_UNITS`, so
that two and three round units reach their line goals. The four-state check
now holds both resets for the specification's minimum of 10 ns and passes.
Each mend has a bench run that failed before it (`runs/rtl_mends.rst`). This
RTL has not been laid out to GDS, and `make signoff` has not been run on it;
the flow was run to global route only (table below).

The last signed layouts are of earlier RTL, and neither has the mends:

- Release 1.0 (tag `v1.0`, commit 1d17036): **SIGNOFF PASS**, 27 checks, from
  `make signoff` on clean checkouts of 2710b23 and of 93b4500; its figures
  are the targets table below and `runs/signoff.csv`.
- Release 1.1 (release 1.0 with `ERROR_COUNT`, made as an ECO on its
  database): `make signoff-run-eco` at commit 3db1b32 gave **SIGNOFF PASS
  nilgai_cse_eco**, 29 checks (setup +3.26 ps at SS, hold +1.80 ps at FF),
  but not from one clean `make signoff` of both releases, and it was not
  tagged (`runs/eco_error_count.rst`).

The ECO's scripts and patches (`eco/`, `tests/route_repair_test.sh`,
`signoff/nilgai_cse_eco.toml` and its frozen table) stay in the tree as the
record of release 1.1, outside the build and CI. They run at commit 3db1b32
(`make release11`, `make signoff-run-eco`); the patches no longer apply to the
RTL, which holds the register.

`make signoff` needs swap on a machine of this size: the detailed route of the
whole design peaks at 46.5 to 47.8 GB in the router's own count, against 47 GB
of memory, and runs have had 0.7 GB (with a 16 GB swap file) and 1.1 GB (with
24 GB) of swap in use at that peak; without swap the route does not finish.
Give the machine at least 16 GB of swap, and run nothing else beside the
detailed route.

### The current RTL to global route

Two runs of the flow (synthesis to global route, eight threads) from clean
build folders, with the committed flow: one on the RTL with only `ERROR_COUNT`
taken in (5b9f856), one on the mended RTL (fb1c629). The release 1.0 clean
run is given for comparison (`runs/sixth_pass.rst`).

| stage | release 1.0 (sixth pass) | `ERROR_COUNT` taken in (5b9f856) | mended (fb1c629) |
|---|---|---|---|
| synthesized cells | 103,773 | 104,036 | 103,972 |
| placement, setup | not recorded | -2.10 ps | +16.50 ps |
| tree stage, setup (TNS) | -8.36 ps | -74.70 ps (-36.7 ns) | -44.66 ps (-24.3 ns) |
| tree stage, hold; hold buffers | +9.56 ps; 6,846 | +9.87 ps; 6,998 | +3.03 ps; 4,674 |
| global route before repair, setup and hold | -13.10 and -36.67 ps | -18.81 and -12.18 ps | -7.13 and -5.27 ps |
| full route after repair, setup (TNS) and hold | -82.50 ps (-2.60 ns), not recorded | -85.39 ps (-12.05 ns), -3.78 ps | -82.45 ps (-3.75 ns), -2.51 ps |
| after the final repair round, setup (TNS) and hold | +0.95 ps (0), -1.17 ps | -7.74 ps (-0.014 ns), -12.69 ps | +0.20 ps (0), -12.58 ps |
| overflow | none | none | none |
| time (synthesis to global route) | 1 h 11 min | 1 h 27 min | 1 h 22 min |

The mended RTL reaches global route with setup met and hold at -12.58 ps,
against -1.17 ps on release 1.0: the final repair round repairs slew and setup
but not hold, and its buffers and resized cells took hold from -2.51 ps to
-12.58 ps. The ECO stage's clock round closed -5.66 ps of routed hold on release
1.0; whether it closes this gap is not known until the layout is routed.


## Function of the current RTL

Figures of `make function` (`signoff run --only
lock,design,bench,coverage,mutants`), `make rate`, `make unit` and `make
check-x` on the RTL of this commit; each passes. The figures are of commit be34d7e.

| target | specification | result |
|---|---|---|
| bench | every run passes, twelve runs at most | 12 of 12 runs pass, with the new checks of the north port, staging, the first transfers after a fabric reset and `ERROR_COUNT` |
| coverage | 90% of lines and branches | 99.35% of lines, 99.26% of branches |
| mutants | 85% of 30 and 70% of 20 in control | 93.3% and 95.0%; 3 survivors whose changes the specification leaves free (below) |
| save and restore line, one round unit | at most 90 cycles | 76 and 90 (bench `workload`); 75.7 and 75.6 on 256 lines at 100 cycles of read latency (`make rate`) |
| the same at two and three round units | at most 48 and 32 | 38.2 and 38.4 at two units, 25.9 and 31.0 at three (`make rate`) |
| restore data beat, last beat | 4 and 24 cycles | 2 and 21 |
| four-state check | no control output unknown after resets of the specification's 10 ns | `XCHECK PASS` (both resets from the unknown state, then each alone in mid-traffic) |
| CI (`.ci/run` on a clean clone, empty home folder) | 180 minutes at most, aim at 20 | 1,408 s, pass, on be34d7e |

![routed sixth pass](runs/sixth_pass_routed.png)

The routed design of the sixth pass after its ECO (OpenROAD's final view,
scaled): the node SRAMs at the west end, the staging and MAC-buffer SRAMs at
the east end, the pins along the north and south edges and the AHB pins on the
west edge.

## Targets against results of release 1.0

These are the figures of the release 1.0 layout, which does not have
`ERROR_COUNT` or the mends. Figures come from the runs named in `runs/`. The sixth pass's come from the
clean run of release 1.0 (`make signoff` of 2710b23, flow 13f36ba, RTL
c085b5b, one change since the freeze; `runs/sixth_pass.rst`), whose sign-off
figures equal the restart's in `runs/signoff.csv`; the
earlier passes' from `runs/fifth_pass.rst` (35c1fa2), `runs/fourth_pass.rst`
(bec1ae5) and `runs/first_full_pass.rst`.

| target | specification | result | run, commit of the flow |
|---|---|---|---|
| whole sign-off on the configured files | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks, `make signoff` from a clean checkout; the restart gave the same; the clean run of bb37985 gave SIGNOFF FAIL (one hold endpoint, -0.65 ps); fifth pass SIGNOFF OPEN (slew) | clean run of 2710b23 (flow 13f36ba) |
| core clock at SS, setup | no negative slack | +0.59 ps at SS (register to register), +160.2 ps at TT, +224.4 ps at FF, both modes met; fifth pass +1.33 ps; first pass -306.2 ps | same |
| hold, every corner | no negative slack | +2.02 ps at FF in both modes; func +10.7 ps at TT, +15.6 ps at SS; shift +7.4 and +11.4 ps; first pass -93.3 ps | same |
| port registers near the mean clock arrival | within 5% of the period, 47.05 ps (sign-off `clocks`) | 40.4 ps at FF, 37.5 ps at SS, 0 of 706 over; fifth pass 44.3 ps; first pass 54.1 ps, 64 over | same |
| clock-pin slew | at most 60 ps at TT | 53.1 ps; first pass 243.4 ps | same |
| signal slew and capacitance | Liberty limits | 0 pins over at every corner in both modes (worst slew 297.9 ps at SS against 320); fifth pass 31 at SS; first pass 408 | same |
| RTL against netlist | every register equal | every item passes (98 of 64,739 compare points rest on 20,000 random cycles, as the tool notes); first pass: 2 registers differed | same; `runs/rtl_check.rst` |
| DRC, LVS, routing, antennas | clean | router 0 after seven rounds; sign-off drc, lvs and routing pass; the kit has no antenna rules at sign-off | same |
| IR drop | sign-off `ir` (3% each rail) | 1.55% (10.8 mV) on VSS, 1.05% on VDD | same |
| power, bench workload at TT | reported | 89.81 mW, 62.9 mW of it in the SRAMs (estimates on typical-only SRAM views) | same |
| utilization of the scan netlist | 46% | 46.5% (within 2 points) | same (`check-utilization`) |
| outline | 4:1, long edges north and south; die at most 58,004 um2 | die 481.68 x 120.42 um (58,004 um2, goal met), core 479.52 x 118.26 um | same (`goals`) |
| SLVT share | at most 32% | 1.3% on the final database | same (`check-slvt`) |
| global-route usage over the MAC multiplier | at most 90% on every layer | 43.2% (M6, the highest), tree database | same (`check-mac-congestion`) |
| global route | no overflow | none before or after repair (32.29% of the resources used) | sixth pass, bb37985 |
| cells | ceiling 100,000; the plan's estimate of about 50,000 is corrected to the measured size | 103,773 synthesized (sign-off `size` passes), 118,681 placed | sixth pass restart, 13f36ba |
| save line | at most 90 cycles at one round unit | 76 cycles, met | same (`goals`) |
| restore line | at most 90 cycles at one round unit | 90 cycles, met | same |
| restore data beat | 4 cycles | 2 | same |
| restore last beat | 24 cycles | 21 | same |
| bench, gate-level simulation | every run passes | pass, pass | same |
| coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | same |
| mutants | 85% of 30 and 70% of 20 in control | 93.3% and 95.0%; 3 survivors whose changes the specification leaves free | same |
| scan chains | 16, core-clock chains within one flop | 2 x 1,397 and 13 x 1,396 on `clk`, 143 on `hclk`; the shift simulation passes on the final database | same (`check-scan-shift`) |
| clock-gated flops | reported | 88.3% of the `clk` flops, 63.6% of the `hclk` flops | same (`clock-report`) |
| `make signoff` time | about four hours, in memory | 3 h 48 min 51 s from a clean checkout of 2710b23, its first hour beside other runs; detailed routing 49 min 23 s on twelve threads, 47.8 GB resident and 1.1 GB swapped out at its peak: the time is met, the memory is not | clean run of 2710b23 |
| hand-off views | every view read back by its consumer | `make handoff` passes on the restart's database (12 min 37 s), pin tables in `doc/` equal to it | `make handoff` in the clone of 13f36ba |

Synthesis at the planned two round units gave 108,574 cells, so
`N_ROUND_UNITS` is 1 by the sizing rule (`runs/2026-12-25-sizing.rst`), and the
save and restore line goals are 90 cycles each at one unit. The plan's estimate
of about 50,000 placed cells is corrected to the measured size, about 101,000
synthesized cells at one round unit. The specification (section "Size") gives
the estimate beside the measured size with its breakdown by unit
(`make unit-sizes`, `runs/unit_sizes.rst`); the node cache, staging, the MAC
buffer and save and restore control hold most of the excess.

## Test command

    make ci

`.ci/run` calls it on a clean checkout. It runs the reference model's
self-test, the unit testbenches (`make unit`), the save and restore rate at
one, two and three round units (`make rate`), `signoff run --only
lock,design,bench,coverage,mutants` (`make function`), the flow through global
placement with its checks, and `signoff run --early` on the placed database.

`make signoff` rebuilds the layout from a clean flow folder to the routed and
filled database, runs the ECO stage (`make eco`: threshold swaps in rounds
against fresh extraction, then the clock round of `flow/eco_clock.tcl`, which
swaps clock cells of late leaves and of hold captures to their SLVT twins, in
the flow's two-corner session and then in sessions of one corner and one mode
as sign-off times them; no wire changes) in the variant `eco` with its final
report and GDS, runs the whole sign-off on that variant (the files that
`signoff/nilgai_cse.toml` names), writing its figures to `runs/signoff.csv`
(`--record`), and then the project's own scripts: the scan shift simulation,
the four-state check, the clock report, utilization, SLVT share, floorplan and
MAC-region congestion. It has not been run on the current RTL. On release 1.0
from a clean checkout (the sixth pass, `runs/sixth_pass.rst`) it took:
synthesis 3 min, floorplan and placement 10 min, clock tree 21 min, global
route 37 min, detailed route 46 min on twelve threads (eight elsewhere), the
ECO stage 30 min before its clock step in single-corner sessions, the sign-off
run 43 min and the project's scripts 10 min, 3 h 12 min in all
(`/usr/bin/time`); that step adds about 12 min. Detailed routing peaks at
47.6 GB, the machine's whole memory.

Other targets: `make handoff` builds the hand-off views into `build/handoff`
and reads each back with its consumer (`doc/integration.rst`), `make eco`
runs the ECO stage on the routed database of `VARIANT`, `make eco-repair` its
repair round (sizing and hold buffers with the changed nets routed again; it
does not fit the machine's memory, `runs/third_pass.rst`), `make grt-probe` routes a tree database globally with one set of options and
reports slack and clock arrivals on its parasitics, `make grt-slew` counts the
pins near their slew limit on a global route, `make sram-reach` measures how
far the logic on each SRAM's pins sits from them, `make wire-rc` fits
the estimates' wire RC to a routed database, and `make unit-sizes` writes each
unit's share of the cells. `VARIANT=NAME` picks the flow variant in
`build/flow`.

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
  integration notes with generated pin orders (`doc/integration.rst`), from
  the sixth pass's signed database (restart, 13f36ba); the timing reports in
  mode `shift` read the sequential Liberty without the clock gates' arc
  condition, as the ECO's sessions do.
- The repair round on the final global route (commit 9e743ca), routed on the
  fifth pass: the routed and extracted design read -27.1 ps before the ECO
  (-94.0 ps on the fourth pass) and 31 slew pins (110).
- Hold at every corner and the port registers' budget, by the ECO stage's
  clock round (`flow/eco_clock.tcl`, fifth pass): hold +1.36 ps at FF (-5.33
  ps before), port registers 44.3 ps from the mean (49.8 ps before).
- Signal slew and capacitance at every corner in both modes: the final
  global-route repair keeps 20% of each slew limit in hand (commit f5b1421),
  and the sixth pass routed it with no miss at sign-off (31 pins at SS on the
  fifth pass, 408 on the first).
- The ECO's clock round in sessions of one corner and one mode as sign-off
  times them (`eco-clock-corners`, commit 7cedbbb), which closed the last hold
  miss (-0.65 ps, mode `shift`, FF): the flow's two-corner session had read
  the SDC before extraction and so counted the port budgets from another
  reference register, and the kit's clock-gate arc condition hid the clock
  from most registers in mode `shift` (`runs/sixth_pass.rst`).
- SIGNOFF PASS on the sixth pass's restart from that step and on `make
  signoff` from a clean checkout of 2710b23, release 1.0 (27 checks).
- `runs/signoff.csv` holds that run's sign-off figures (`--record`).
- `ERROR_COUNT` in the RTL, model, bench and cases; `make signoff` and CI
  build one design again.
- Four defects of the RTL with `ERROR_COUNT` mended, each with a bench check
  that failed before the mend (`runs/rtl_mends.rst`); the save and restore
  rate at one, two and three round units in CI (`make rate`); the four-state
  check at the specification's 10 ns reset.
- Two mutants that survived the draw on the mended RTL killed by new checks in
  runs `hits`, `core_reset` and `fabric_reset`.

## Open

- The current RTL (`ERROR_COUNT` and the mends) has not been laid out to GDS
  or signed off; `make signoff` has not been run on it (`signoff/pending`, row
  `layout`). The flow's detailed route of fb1c629 (outside `make signoff`,
  twelve threads) ended with 0 violations in 52 min 33 s at a 48.5 GB peak,
  and its ECO stage (39 min, 22 threshold swaps) left 3 hold paths at FF in
  mode `shift` with negative slack, the worst -2.33 ps in the ECO's own
  session; no sign-off run was made on it. The flow to global route gave setup +0.20 ps and hold -12.58 ps after
  its final repair round, against +0.95 ps and -1.17 ps on release 1.0; the ECO stage's threshold and clock rounds
  closed such gaps on release 1.0, but that is not shown for this RTL.
- The four-state check (Icarus) takes the `else` branch of an `if` whose
  condition is unknown, so it cannot show `hold` of the link handshake going
  unknown when it is cleared on a power-up value of `echo_seen`; the
  specification (section "Resets") derives that 10 ns covers that case, and
  the derivation has not been simulated with pessimistic unknowns.
- A restore accepted after a save beat 3 that a flush then holds in the port
  is held past the flush without the flush waiting for it, so its staged line
  can be released during the flush and the restore then reads memory. It
  needs the beat 3 within a few cycles before the flush command; no bench run
  covers it.
- The rows of the specification's table of a fabric reset during an access
  were worked out from the RTL, not each simulated.
- Restore at three round units takes 31.0 cycles a line against the goal of
  32, with little margin; two and three units are not laid out.
- Release 1.0's setup and hold margins are thin: +0.59 ps of setup at SS, on a path from a
  staging register through three fan-out buffers (34, 45 and 42 loads) into
  the save unit, and +2.0 ps of hold at FF. The two delay buffers at the root
  of the free register tree (`delaybuf_0`, `delaybuf_1`) are the tree
  builder's latency balancing against the gated branches (CTS-0033: 2 delay
  buffers), which `-delay_buffer_derate 0` does not turn off.
- Floorplan (closure finding 2): the drivers of node bank 0 stand a median
  55 um from its pins and the staging SRAMs' read-data loads 76 to 91 um away.
  Three arrangements were judged at placement (`runs/pin_channels.rst`): the
  16 um channels with placement at 45% (the flow's), the pin cells bound to
  the channels (-167.9 ps against -92.7 on the fitted wire RC) and the units'
  registers bound to their zones (-343.1 ps); the last two are not in the
  flow. The next step, a register stage at the SRAM wrapper, is an RTL and
  architecture change and was not started.
- Placement-stage wire RC: the flow's detailed placement script puts the
  platform's average signal wire RC back over the fitted one, so the
  placement's setup repair works on lighter wires than every later stage
  (-1.31 ps in its own view, -92.69 ps on the fitted RC). Reading the fitted
  values first brings the placement to -7.74 ps (`runs/pin_channels.rst`,
  variant `rcfix`); the change is held out of the flow until release 1.0 is
  signed off on a clean run.
- Detailed routing memory: 47.8 GB resident and 1.1 GB swapped out at its
  peak on twelve threads on the clean run of release 1.0 (the router's
  `VmSwap`, read every 30 s), more than the machine's memory; the fourth pass showed that neither `-output_maze` nor the thread
  count explains it, and the cause inside the router is not found. `make
  eco-repair` (hold buffers, sizing, slew) needs such a route and is left out
  of `make signoff`.
- The flow's constraints bound `rst_n` and `hresetn` by `set_max_delay` from
  the reference register's clock arrival, which makes the bound tighter than
  941 ps reads; noted in the hand-off notes, not changed.
- Three mutants survive the bench: the restore lane's step compare, which is
  equivalent at the ports, and the node cache's save-window guard and its fail
  event, which change only timing that the specification leaves free (reasons
  in `doc/design_review.rst`, R22 to R24). Two more survived the draw on the
  mended RTL (the north port's save-ticket compare and the link's `ack`
  follow in hold and reset) and are killed by checks added to runs `hits`,
  `core_reset` and `fabric_reset` (`runs/rtl_mends.rst`).
- `make check-cases` (each project check fails on its bad input) runs outside
  CI.

`signoff/pending` lists the layout of the current RTL (a row of the project's
own, `layout`) until a clean `make signoff` signs it.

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
