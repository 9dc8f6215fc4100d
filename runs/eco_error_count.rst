Release 1.1: the restore error counter as an ECO on the release 1.0 database
=============================================================================

Release 1.1 adds ``ERROR_COUNT`` (interface manual, section "Error count")
without touching the release 1.0 RTL, constraints or flow. The RTL, model and
bench changes are patches in ``eco/``; ``make release11`` synthesizes the
patched copy with the release's own synthesis step and applies the difference
to the routed and filled release 1.0 database (specification, section
"Release 1.1"). The development runs worked on the release 1.0 database of the
earlier clean run (2710b23); ``make signoff`` from a clean clone of 93b4500,
fast-forwarded while it ran, rebuilt release 1.0 and began release 1.1 beside
its sign-off (section "The make signoff run" below).

Release 1.1 was first not signed off: its patch was functionally complete and
proved (``equiv`` passed on the placed patch) and its nets routed within the
machine's memory, but its setup timing was not closed. The sections below
follow it to its whole sign-off run on the database of ``make
release11-route`` (SIGNOFF PASS, 29 checks, section "The last marker, and the
route step from end to end"); a clean ``make signoff`` of both releases has
not been run.

The change found
----------------

``eco/cones.py`` compares the release netlist, the patched netlist and the
database by register name over 8,192 random patterns, and proves every net of
the database that a cone reuses equal by SAT (yosys). On the last RTL patch,
with the access error rectified behind one gate::

   cones: u_regs.error keeps its release logic (u_regs.base_error proved equal)
     and loses u_regs.count_read and u_regs.count_clear
   cones: 54 of 59 reused nets proved equal
   cones: 17 changed registers (1 mended by 1 points, 16 given new cones),
     17 new registers, 1 clock gates, 228 gates, 122 leaves and 54 reused nets
     in the database

The read data bits 15:0 take new cones. The access error and every register
that a performed write loads change only through the named net
``u_regs.error`` (operation 5 and address 0x0C0 are no longer refused), so its
loads move to its new logic. The select flop of 0x0C0 joins an existing clock
gate whose enable is proved equal (``clock_gate_split_2638``), and the counter
gets the one new gate.

What failed on the way:

- A comparison by the registers in each cone's support, instead of by
  function, counted 1,099 changed registers: synthesis of the patched RTL maps
  some unchanged logic differently (one bit of the MAC mask input is tied low
  in the release netlist and a register output in the patched one, with the
  same function in every reachable state).
- With 0x0C0 decoded as a plain select, ``signoff run --only equiv`` on the
  placed patch failed on 809 registers (the key slots, hash keys, context
  table, save permission and flush state): their next state in the release
  netlist does not pass through ``u_regs.error``, and takes another function
  when the 0x0C0 select and the command select are both high, which cannot
  occur. The RTL patch now maps 0x0C0 only when no other register is selected
  (specification, section "Release 1.1"), and these registers keep their
  function and their logic.
- ``equiv`` then failed on ``access_rdata[9:0]``: a reused net matched its new
  counterpart on 4,096 uniform random patterns and differed in four of 4,096
  biased ones. Random values now only nominate reused nets, SAT proves them
  (five of 105 were refuted), and ``equiv`` passes on the placed patch
  (6 of 6 items).

Placement and scan
------------------

The last development run (the commits after 28a7be6)::

   patch: 248 cells, 248 nets, 17 registers, 1 clock gates, 16 registers moved to new cones
   patch: 143 gates swept
   place: clock gate eco_141892 on leaf clock_balance_200_net, 7.4 um from its driver; SE on net29565
   place: u_regs.select_error_count$_DFFE_PP_ clocked by clock_gate_split_2638, 5.3 um away
   place: 22 buffers take the new loads of nets of the release
   place: before sizing, worst slack -118.9 ps
   place: 4 new cells sized up, worst slack -31.8 ps
   place: 1383 fillers taken out
   place: 289 fillers removed under new cells, 1094 put back
   Scan ECO: 258 new scan connections, the longest 7.45 um from
     u_regs.select_error_count$_DFFE_PP_/QN to u_regs.error_count\[13\]$_SDFFCE_PP0P_/SI

The new flops entered chain 10, and flops then moved across the band
boundaries until the core-clock chains held 4 x 1,398 and 11 x 1,397 flops
(the hclk chain keeps its 143). ``scripts/scan_shift.sh`` on the stitched
database passed (``SCAN PASS 16 chains``, 173 s to build), and the four-state
check passed on the patched RTL (``XCHECK PASS``).

.. image:: eco_error_count_region.png

The west 200 um of the strip on the routed and filled database after the
fixes of commit 4c5f05c (``scripts/layout_picture.py
build/flow/results/asap7/nilgai_cse/error_count/6_final.def ... --window 0 40
200 120.42 --highlight '^eco_'``): new cells in red, east of the node SRAMs
beside the register block and the north port's return registers, a few near
the fabric crossing at the west edge. The routing markers lie among them
(x 130 to 170 um, y 80 to 110 um).

Routing the patch
-----------------

The nets whose pins changed had to be routed without the rest of the design's
120,000 routed nets. The attempts, each on the release 1.0 database:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the router on the routed database itself, with 40 nets' wires removed
       (four threads)
     - pin access 12 min; 19.2 GB at a tenth of the first round after 3 min
       15 s and growing: stopped. The router works on every regular net.
   * - every other net's wire detached and its shapes set as special wiring,
       in the same session (twelve threads)
     - 709 nets; 22.4 GB peak; 2,278 violations after the first round, then
       648, 480, and 52 to 56 from the sixth round on, shorts on M2 where new
       cells sit under held wires: stopped
   * - as before, with the 234 held nets that have a wire on M1 or M2 over a
       new cell routed with the patch
     - 943 nets; 0 violations after the sixth round, 25.0 GB peak, 19 min
       56 s; then signal 11 in ``dbITerm::setAccessPoint`` as the router wrote
       its pin access back into the database read from ``.odb``
   * - the same holding written to DEF, routed in a session that reads the
       DEF, and the new wires copied back into the database from the routed
       DEF (``eco/route_hold.tcl``, ``route_scratch.tcl``,
       ``route_splice.tcl``)
     - 918 nets; 2,403 violations after the first round, 286 after the
       second, 0 after the sixth; 23 min 45 s and 23.5 GB peak (``time -v``)
       for the routing session; 918 wires copied back. The copy was checked
       first on 60 nets of the release: written out again, their DEF routing
       is the release's to the character.

The fourth is the flow's route step. On the last patch it routed 955 nets
(721 whose pins changed and 234 held nets over new cells) to 0 violations in
its first round, in 23 min 18 s at 24.3 GB. The detailed route of the whole design
peaks at 46.5 GB (the release 1.0 clean run below), so the patch's route fits
beside a sign-off run but not beside a full detailed route.

Timing
------

The routed patch of the first RTL patch, extracted in the release's own ECO
round (``flow/eco.tcl``, SS)::

   worst slack max -201.22
   worst slack min -45.31
   tns max -17077.94
   184 setup and 15 hold paths with negative slack; 29 slew misses

Every failing path ran through the new logic of the access error, about ten
gates between the fabric crossing's write data and the register block, which
feeds the clock gates of the shadow registers. The RTL patch now keeps the
release's error term as a net (``base_error``) and the two new terms apart, and
the ECO keeps the release logic of the error behind one AND gate. On the placed
patch, with wires estimated from placement (SS):

.. list-table::
   :header-rows: 1

   * - patch
     - worst setup slack
     - cause of the worst path
   * - the whole new cone of the error
     - -546.4 ps
     - the new error cone, into the counter's clock gate
   * - release error logic and one gate behind it
     - -149.9 ps
     - the 0x0C0 read data; a select flop's own net loaded with 47 pins
       (slew 523 ps)
   * - new loads moved to the nearest buffered copy of a register, new cells
       sized up (8 cells)
     - -46.8 ps
     - a release 1.0 commit path through an address flop that now drives nine
       more pins
   * - a new buffer in front of the new loads of each shared release net (23)
     - -41.6 ps
     - the error behind a new buffer and the AND gate, into the shadow
       registers' clock gates
   * - the buffer left out in front of the rectifying gate
     - -31.8 ps
     - the same, through the gate alone

That last patch, routed, filled and extracted in the release's first ECO
threshold round (SS and FF in the flow's session)::

   worst slack max -2.55
   worst slack min -51.50
   tns max -4.26
   5 setup and 8 hold paths with negative slack
   0 slew and 0 capacitance misses
   3 threshold swaps written

The release's ECO rounds then ran unchanged on that database. The second
threshold round read setup +1.19 ps and hold -51.50 ps (0 setup and 8 hold
paths). The clock rounds in sessions of one mode and one corner kept seven
clock-cell swaps to SLVT, among them the counter's new gate (``eco_141892``)
and its leaf buffer (``clock_balance_200``)::

   eco clock: 7 clock swaps written to .../eco_clock_shift_check.txt; setup 673.56 ps, 1 hold endpoints under 1.0 ps
   func at SS, last swap: setup 1.15 ps, hold shortfall 16.85 -> 11.25 ps, 1 endpoints
   shift at FF, last swap: setup 673.56 ps, hold shortfall 18.87 -> 17.37 ps, 1 endpoints

Sign-off's own checks on this database, run one by one (not the whole run):

- ``slack`` (691 s): FAIL, 30 of 36 items. Setup passes at every corner
  (+1.154 ps at SS). Hold misses on one endpoint at every corner in both
  modes, -16.4 ps at FF: ``u_regs.select_error_count$_DFFE_PP_/QN`` to
  ``u_regs.error_count[13]$_SDFFCE_PP0P_/SI``. This is the scan link into the
  counter's run (finding E2): it launches from a flop behind an existing gate
  and captures behind the counter's own, later gate. The next step is to
  enter the run from a flop whose clock arrives as late, or to give that link
  a hold buffer.
- ``placement``: PASS, 4 of 4.
- ``frozen``: FAIL, 5 of 7. The clock round's seven threshold swaps of tree
  cells (the new gate, ``clock_balance_200`` and five tree buffers above it)
  were not listed, and the 289 removed fillers were listed but are not
  changes that the check counts. ``eco/frozen.py`` now lists the clock
  round's swaps and no fillers, and ``make release11`` writes the table after
  the ECO rounds; on that table ``frozen`` passes, 7 of 7 items (277 s).
- ``goals``: the ECO's own goals were not judged apart; the run stopped on the
  locked bench goals, whose figures only the bench gives.

Hold of the scan link into the counter
--------------------------------------

The counter's gate sat on the leaf net ``clock_balance_200_net``, so its
delay came on top of the leaf's: the counter was clocked at 269 ps at FF,
against 233 ps for the leaf's own registers and 203 ps for
``select_error_count`` behind an existing gate. ``eco/place.tcl`` now walks up
from the nearest ungated leaf through its single-fanout buffers
(``clock_balance_200``, ``clkbuf_leaf_56_clk_regs``) and hangs the gate on the
branching net above them (``clknet_4_6__leaf_clk_regs``), so the gate's delay
stands in for theirs. The counter's setup paths had 206 ps to spare at SS, so
the earlier capture costs nothing there.

``eco/scan_hold.tcl`` now times every new scan link for hold in shift mode at
FF on the placement's wire estimate, as part of ``release11-scan``. On the
placement with the gate on the leaf it failed, and with the gate moved it
passes::

   gate on the leaf:   u_regs.error_count\[13\]$_SDFFCE_PP0P_/SI hold slack -31.0 ps   (FAIL)
   gate moved:         u_regs.error_count\[13\]$_SDFFCE_PP0P_/SI hold slack 4.6 ps
                       258 new scan links, worst hold slack -6.1 ps at
                       u_aes_sched.g_unit\[0\].u_round/window_1\[194\]$_DFFE_PP_/SI

The estimate is pessimistic: sign-off read the first link at -16.4 ps, and
the two release links at -6.1 and -0.2 ps pass at sign-off, so the step
stops only below -10 ps. A second run of ``eco/cones.py`` on the same
netlists wrote the same patch, byte for byte (34 s).

First whole sign-off run of release 1.1
---------------------------------------

``make signoff-run-eco`` on the routed database with the moved gate (the
ECO rounds then gave +0.66 ps of setup in the flow's SS session and one clock
swap, ``clock_gate_split_2785``) took 1 h 9 min 18 s::

   SIGNOFF FAIL nilgai_cse_eco (not signed off): 24 passed; failed: routing, drc, lvs, parasitics, clocks

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``slack``
     - PASS, 36 of 36: setup +0.665 ps at SS, hold +1.671 ps (the scan link
       into the counter passes)
   * - ``frozen``, ``placement``, ``equiv``, ``goals``, ``gatesim``, ``rtl``,
       ``crossings``, ``mutants``, ``power``, ``ir``
     - PASS (goals 8 of 8, gatesim 24 of 24, power 89.81 mW)
   * - ``lvs``, ``parasitics``, ``routing`` (opens)
     - FAIL: 19 nets open, each a release net with one new load, such as
       ``_014168_`` (``eco_133515/D`` does not reach ``_077718_/A``)
   * - ``clocks``
     - FAIL: clock-pin slew 86.3 ps at TT (limit 60) on the counter's 16
       registers, behind the new ICGx1
   * - ``routing`` (rules)
     - FAIL: 283 markers, 276 of them between a routed net and a held one:
       corner spacing on M2 and M3 (215), end-of-line keep-out and spacing on
       M4 and M5 (65), metal spacing (3)
   * - ``drc``
     - FAIL: M2.S.6 12, M3.S.6 54, M4.S.2 10, M5.S.2 6 in 128 of 637 windows

The opens came from ``eco/patch.tcl``: a release net that gained a pin was not
listed for routing unless a tap buffer or a moved load named it.
``patch.tcl`` now lists every such net (742 nets of the patch routed against
721, 974 in all against 955). The slew came from the gate's size: every
gate of the release is an ICGx2 with at most 12 registers, and
``place.tcl`` now swaps the new gate to ICGx2.

On the database made after both fixes (commit 4c5f05c, 974 nets routed, 17 min 6 s, 24.4 GB;
the threshold round took setup from -5.22 to +2.53 ps with four swaps, and the
clock rounds kept one), ``signoff run --only`` on twelve cores gave::

   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  routing      5 of 16 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF FAIL nilgai_cse_eco (not signed off): 11 passed; failed: routing

with lock, design, bench, placement, equiv and frozen passing too. Setup is
+2.53 ps at SS and hold +2.01 ps at FF in both modes. The worst setup paths
are release paths in the node cache, not the patch's::

   0.002534  u_node_cache.root_bump[55]$_DFFE_PP_/D  from u_node_cache.evict_tag[18]$_DFF_P_/QN
   0.003122  u_node_cache.rs_ctr_value[55]$_SDFFCE_PN0P_/D  from u_node_cache.word_q[34]$_DFFE_PP_/QN ``routing`` counts 280
markers, of the same kinds as before (corner spacing 223, end-of-line 55,
metal spacing 2).

The project's scripts on that database (``make project-checks-eco``) all
pass: ``SCAN PASS 16 chains``, the clock report at both corners,
``XCHECK PASS`` on the patched RTL, utilization 50.5% against the start's
50.5%, SLVT 1.3%, the floorplan and the MAC region's congestion.

``make handoff HANDOFF_VARIANT=error_count`` on the same database wrote every
view and read each back (16 min 47 s, 2.3 GB at most, one corner a session),
and its pin tables equal those of the interface manual.

The rule markers are the routing method's own fault. The router holds the
other nets' wires as special wiring, and its checker does not apply corner
spacing and the LEF58 end-of-line rules between a routed wire and special
wiring, so it reported 0 violations on a layout that breaks them. This is
open.

A probe on the flow's gcd example (ASAP7, 441 nets, 43 nets' wires removed,
four threads) showed the same fault and a way out. With the other nets held
as special wiring the router and its own checker (``drt::check_drc``) in that
session reported nothing, and the merged layout, checked as regular wiring,
had two new corner-spacing markers on M2 between a routed net and a held one.
With the held nets written as regular nets whose wiring is ``+ FIXED``, and
route guides for the changed nets only, the router left every held wire as it
was and the merged layout had no new marker (33.2 s, 986 MB); held nets far
from the guides can be left out of the DEF with the same result. Routing the
full database with guides for the changed nets only rerouted 204 held nets,
and marking held nets ``dont_touch`` changed nothing. The probe could not show
how the router's memory scales with 120,000 fixed nets, so the next step is
that holding, written by ``eco/route_hold.tcl`` for the nets near the patch,
on this design.

Repairing the spacing to held wires
-----------------------------------

Two ways of holding the release's wires as regular wiring were tried on the
database of 4c5f05c (scan database, 974 nets to route), then a repair after
the first round was taken into the flow (``eco/route.sh``).

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the whole patch routed among the FIXED regular wires of every net
       within five global cells of its guides (53,006 nets held, 66,401 left
       out of the DEF), twelve threads
     - 18.8 GB at a tenth of the first pass, 39.7 GB at a fifth, 45.5 GB at
       two fifths with the machine's memory full: stopped. The first round
       with special wiring had been at 8.9 and 12.5 GB at the same points.
   * - the router's rule check (``drt::check_drc``) on the whole routed
       database
     - 48.8 GB after loading, before checking (the database's 1,357,356
       route guides are read into the router's data): stopped. With the
       guides taken off, a 6 um box checks in 20 s at 2.6 GB, a quarter of
       the die in 3 min 46 s at 49.0 GB.
   * - first round as before (special wiring), then the rule check in tiles
       over the guides (``eco/route_check.tcl``) on both databases, and the
       nets of the new markers routed again among the FIXED wires near their
       guides (``eco/route_window.py``, two global cells)
     - see below

The check reads the same ground of both databases, so the release's own
markers under the router's rules (1,200 in the 94 tiles of 20 um over the
guides) cancel out. On the first round's database (the database of 4c5f05c,
whose sign-off ``routing`` check found 280 markers) it gave 308 new markers
in 165 nets: corner spacing 226, end-of-line keep-out 56 and spacing 11,
metal spacing 4, minimum width 1, and the three end-of-line markers between
``access_wdata[8]`` and ``clknet_leaf_87_clk``, two release nets whose wires
did not change (their DEF entries equal the release's) but lost a
neighbouring wire of the patch. Each check took 15 min 45 s at 9.7 GB with
four threads, four running side by side.

The repair rounds were run by hand with the flow's scripts, before
``eco/route.sh`` joined them; the first round took a net list from an
earlier check in 10 um tiles (161 nets, against the 165 that the 20 um check
names):

.. list-table::
   :header-rows: 1

   * - round
     - nets, held nets
     - router
     - new markers after it
   * - repair 1
     - 161, 25,263 held (94,957 left out)
     - 2,283 violations after the first pass, 27, 2, 0 at the end; 25 min
       14 s, 43.8 GB peak (``time -v``)
     - 26 in 22 nets
   * - repair 2
     - 22, 10,417 held
     - 339 after the first pass, 0 at the end; 14 min 40 s, 32.1 GB
     - 15 in 8 nets, 9 of them shorts
   * - repair 3
     - 8, 7,873 held (any layer)
     - 126 after the first pass, 0 at the end; 16 min 10 s, 27.5 GB
     - 1: corner spacing on M4 at (147.161, 87.768) um between
       ``eco_net_139`` and ``eco_net_34``, two nets that this round routed
       together and that its router reported clean

The shorts of repair 2 came from ``eco/route_window.py`` as it then was: it
held a net only if its wire came near a guide on the same metal layer or the
next. The router left the guides' layers: ``net27052``, guided on M6 along
y = 63.3 to 63.8 um, was routed on M4 there across ``net28821``, whose M4
wire in that band had been left out of the window. The window now holds every
net near a guide on any layer (11,340 nets instead of 10,417 for the same 22).

The router's memory with fixed regular wiring hardly follows the number of
held nets (43.8 GB with 25,263, 32.1 GB with 10,417, against 24.4 GB for the
whole first round with every wire special), so the repair window cannot be
made cheap by shrinking it, and a repair round must not run beside a sign-off
run or a full detailed route. ``make release11-route`` as committed runs the
same scripts in order, three repair rounds at most, and reuses the release's
markers when the tiles have not changed; it has not yet been run from end to
end.

After the third repair the database was filled and went through the
release's ECO rounds as before (``make release11-fill``, ``eco-threshold``,
``eco-clock-corners ECO_VARIANT=error_count``; the same four threshold swaps
and the one clock swap, so ``make release11-frozen`` passed against the
committed table), and ``make release11-final``. ``signoff run --only
lock,design,placement,routing,drc,lvs,parasitics,slack`` on twelve cores
(23 min)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL nilgai_cse_eco (not signed off): 8 passed

Setup is +3.26 ps at SS and hold +2.01 ps at FF (functional mode; shift mode
+476.9 ps and +11.6 ps at SS). ``routing`` lists no marker, so the one left
by the router's own check is not among sign-off's. The other checks, among
them ``frozen``, ``goals``, ``gatesim``, ``clocks``, ``power`` and ``ir``,
were not run on this database, and neither was ``make project-checks-eco``
or the hand-off; the cells did not move, so the region picture above stands.

The last marker, and the route step from end to end
---------------------------------------------------

The marker left after the third hand-run repair (corner spacing on M4 between
``eco_net_139`` and ``eco_net_34``) came back unchanged in a fourth repair run
by hand that routed ``eco_net_139`` alone among the FIXED wires of the 756
nets near its guides (``eco_net_34`` among them): the router ended with no
violation (5 min 40 s, 13.6 GB), and its check over the 20 tiles of the last
two repairs' guides found the same 261 markers as on the database before. The
two corners are 32 by 24 DBU apart, 0.040 um, which is the rule's spacing
(``LEF58_CORNERSPACING ... SPACING 0.04`` on M4); the release database has six
markers of that shape on M4 in the same tiles, and sign-off's ``routing``
passes both databases.

``eco/route_repair.py`` now takes the last round into account:

* a new marker found again at the same place after a repair that routed all
  of its nets together has only the first of them by name routed in the next
  round, the others held as FIXED wiring;
* a new marker found again at the same place after a repair whose router
  ended clean, and which routed one of its nets with every other wire near it
  held as FIXED wiring, is judged legal by the router: it is not routed again,
  and is listed in ``route_accepted.txt`` for sign-off's ``routing`` check
  (and kept there in the rounds after);
* four repair rounds at most.

``tests/route_repair_test.sh`` (in CI) runs these rules on the cases in
``tests/cases/route_repair``; removing any of six parts of them makes it fail.

``make release11-route`` then ran from end to end on the scanned database
(``eco_3_scan.odb``, the same as the hand-run chain's), with nothing else
heavy beside it, in 1 h 17 min 51 s at 44.2 GB peak (``time -v``):

.. list-table::
   :header-rows: 1

   * - round
     - nets, held nets
     - router
     - markers after it (the router's check in the 94 tiles; the release has
       1,200 there)
   * - first round
     - 974 (742 of the patch, 232 over new cells), every other wire special
     - 2,513 after the first pass, 0 at the end; 13 min 50 s, 24.2 GB
     - 1,482, 300 of them new
   * - repair 1
     - 163, 26,459 held
     - 2,149 after the first pass, 0 at the end; 20 min 27 s, 44.2 GB
     - 1,189, 18 new
   * - repair 2
     - 13, 7,728 held
     - 395 after the first pass, 0 at the end; 13 min 15 s, 24.3 GB
     - 1,179, 8 new, each found again after repair 2 had routed one of its
       nets: left to sign-off (below)

Each check round took 8 to 9 min (the release's markers were checked once,
beside the first ECO check; the tiles did not change after that). The eight
markers left to sign-off's ``routing`` check (``route_accepted.txt``) all
appeared after repair 1, on nets that it routed, and came back at the same
place after repair 2 routed those nets again among FIXED wires:

* corner spacing on M4 at (140.617, 87.768) um between
  ``clock_gate_split_1724_gclk`` and ``net23267`` (a net of the first
  round), a 24 by 24 DBU box; the release has seven M4 corner-spacing
  markers closer than 0.040 um in these tiles, and six of exactly 0.040 um;
* end-of-line keep-out on M4 at (139.241, 87.792) um on ``_072823_`` (a net
  of the first round; three markers at the net's own line end);
* metal spacing and three end-of-line keep-out markers on M3 at
  (151.632, 80.285) um on ``net29565``, a release net that repair 1 routed
  for corner-spacing markers elsewhere on it; the release has markers of the
  same shape at the same x (151.632 to 151.650 um) on ``_012235_`` and
  ``_013465_``.

After it, ``make release11-fill``, the release's ECO rounds
(``eco-threshold eco-clock-corners ECO_VARIANT=error_count``: the same four
threshold swaps and one clock swap, so ``make release11-frozen`` matched the
committed table) and ``make release11-final`` took 37 min. ``make
signoff-run-eco`` (eight jobs, 1 h 4 min, ``--record`` wrote the release 1.1
rows of ``runs/signoff.csv``)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  crossings    7 of 7 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  coverage     3 of 3 items passed, 332 s
   PASS  frozen       7 of 7 items passed, 461 s
   PASS  mutants      2 of 2 items passed, 536 s
   PASS  macros       19 of 19 items passed, 594 s
   PASS  parasitics   3 of 3 items passed, 644 s
   PASS  electrical   13 of 13 items passed, 644 s
   PASS  slack        36 of 36 items passed, 652 s
   PASS  corners      11 of 11 items passed, 652 s
   PASS  lvs          7 of 7 items passed, 695 s
   PASS  exceptions   3 of 3 items passed, 1685 s
   PASS  clocks       16 of 16 items passed, 1686 s
   PASS  sdc          23 of 23 items passed, 1687 s
   PASS  constrained  19 of 19 items passed, 1688 s
   PASS  power        4 of 4 items passed, 2271 s
   PASS  ir           2 of 2 items passed, 2998 s
   PASS  routing      6 of 6 items passed, 3235 s
   PASS  drc          3 of 3 items passed, 3531 s
   PASS  gatesim      24 of 24 items passed, 3672 s
   PASS  rtl          7 of 7 items passed, 3817 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nilgai_cse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst paths (sign-off ``slack``): setup +3.26 ps at SS from
``u_node_cache.word_q[34]`` into the write data of node bank 0's SRAM; hold
+1.80 ps at FF in shift mode from ``scan_in[0]`` into
``u_node_cache.wb_words[1][49]``, and +2.01 ps at FF in functional mode from
``u_regs.key_shadow[244]`` to ``u_regs.key0[244]``. ``routing``: 0 of
120,381 signal nets open, 0 rule violations, 0 shorts; ``drc``: 258 rules
run, no marker; ``ir``: 1.55% (10.8 mV) on VSS, 1.05% on VDD; ``power``:
89.81 mW on the workload at TT; ``goals``: 270 cells added, 0 moved, 1,110
nets rerouted (at most 1,200). ``make project-checks-eco`` then passed every
script (``SCAN PASS 16 chains``, ``XCHECK PASS``, clock report at both
corners, utilization 50.5% against the start's 50.5%, SLVT 1.3%, floorplan,
MAC region), and ``make handoff HANDOFF_VARIANT=error_count
HANDOFF=build/handoff_release11`` wrote every view and read each back with
its consumer (16 min). The cells did not move, so the region picture above
stands.

The make signoff run
--------------------

``make signoff`` ran from a clean clone of 93b4500 into an empty build folder
(``/usr/bin/time -v``). The clone was fast-forwarded while it ran to the
commits that added the release 1.1 steps, each before any file that changed was
read; the release 1.0 flow files did not change. Release 1.0 went through the
flow, the ECO stage and its sign-off as before. Its release 1.1 part started
beside that sign-off from the files of 2a2e4ca; when the development runs
above showed that patch's setup at -201 ps, the release 1.1 part was stopped
(during its route) and only the release 1.0 part ran on.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - release 1.0 flow to the filled database
     - as the sixth pass: 32,784 violations after the first detailed-route
       round and 0 at the end; detailed route 1 h 4 min 54 s (the router's
       own 55 min 44 s), 46,470 MB peak in the router's count, 47.6 GB
       resident; swap reached 10 GB while a development route of the patch
       ran beside it, which was then stopped
   * - release 1.0 ECO stage and sign-off
     - **SIGNOFF PASS**, 27 checks; ``runs/signoff.csv`` written again with
       the same figures (setup +0.594 ps, hold +2.018 ps, 89.81 mW)
   * - release 1.0 project scripts
     - scan shift (``SCAN PASS 16 chains``), four-state check, clock report,
       utilization 46.5%, SLVT 1.3%, floorplan and MAC region all pass
   * - release 1.1
     - stopped in its route; ``FAIL: release 1.1``
   * - the whole run
     - 5 h 28 min 29 s, exit status 2 (the release 1.1 part)

