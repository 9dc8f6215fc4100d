Pin channels: the logic on the SRAM pins
========================================

Finding 2 of the closure says that the logic which drives and captures the
SRAM pins (write data selection, address, enables, read capture) does not sit
next to them: the node SRAMs stand in two facing pairs with one pin channel
each, and the staging and MAC-buffer SRAMs in two columns facing one channel.
These runs measure it on placed databases, try two placement-level remedies
beside the one already in the flow, and judge each at placement. None of them
is in the flow; finding 2 stays open.

All runs start from the synthesized netlist of the fifth pass (``make
signoff`` of 35c1fa2; the RTL, synthesis and floorplan scripts are those of
the current flow) and run ``make floorplan place`` in variants of their own in
a separate flow folder, on four threads (three for ``pinsrc``, which was
stopped in its placement repair to leave the sixth pass's detailed route alone
on the machine). The sixth
pass's detailed placement has the same database as the fifth pass's (the flow's
checksum of ``3_5_place_dp.odb``, ``621ac6e9f7e91c433356``, in both logs), so
``base`` below is the placement of the released flow.

Each variant was run as

.. code-block:: text

   cp -p <fifth pass results>/base/{1_*,clock_period.txt} <folder>/results/asap7/nilgai_cse/pins/
   make floorplan place VARIANT=pins FLOW_WORK=<folder> \
       FLOW_ARGS="POST_TAPCELL_TCL=$PWD/scripts/pin_groups.tcl NUM_CORES=4"
   make sram-reach VARIANT=pins FLOW_WORK=<folder>

with ``PIN_GROUP_MODE=unit`` in the environment for ``units``, and without
``POST_TAPCELL_TCL`` for ``rcfix``, whose checkout held the changed
``flow/place_repair.tcl`` below (and ``pinsrc``, which had both).

The measure
-----------

``make sram-reach VARIANT=NAME`` (``scripts/sram_reach.tcl``) reads a placed
database with its SDC and, for every signal pin of every SRAM, takes the
driver of an input pin, the cells that drive that driver's inputs (the second
level) and the loads of an output pin, and gives the Manhattan distance from
the pin to each, as median, 90th percentile and maximum in um. It gives the
worst setup slack of the SRAM's input pins and output pins, and the design's
worst slack and TNS, on placement estimates with the fitted wire RC at the
slow corner with ideal clocks. On a missing database it fails:

.. code-block:: text

   Error: sram_reach.tcl, 12 sram_reach: no /var/cache/nilgai-cse/pinzone/flow/results/asap7/nilgai_cse/nosuch/3_place.odb
   make[1]: *** [Makefile:839: run] Error 1

The cause, on the flow's placement
----------------------------------

``base``: the fifth pass's ``3_place.odb``.

.. code-block:: text

   sram_reach: sram                                  x drivers              second level         loads                   in ps   out ps
   u_node_cache.g_bank\[0\].u_nodes.u_ram        31.1   55.3  107.0  132.7   59.6  114.4  131.6   79.3  104.8  118.4    -41.0    497.5
   u_node_cache.g_bank\[1\].u_nodes.u_ram        63.8   40.6   93.1  104.2   45.6   99.8  112.6   61.6   85.8  101.3    -24.2    490.3
   u_node_cache.g_bank\[2\].u_nodes.u_ram        80.5   22.2   61.6   73.4   19.6   62.1   76.9   41.6   56.0   67.5    -29.6    497.1
   u_node_cache.g_bank\[3\].u_nodes.u_ram       113.2   23.2   55.5   64.6   19.5   53.9   65.3   40.7   65.3   80.0    -31.8    486.8
   u_node_cache.u_tags.u_ram                    132.0   27.0   50.9   66.5   40.0   57.6  106.7   21.4   35.0   40.1    163.2    632.6
   u_staging.u_bank_high.u_ram                  397.1   11.0   53.3   88.2   42.4   67.4  145.6   76.0  114.7  132.9     13.4    294.4
   u_mac_buffer.u_restore_bank.u_ram            413.6   28.1   85.5   93.3   93.7  126.8  172.5    1.5    2.4    3.8     84.4    523.9
   u_mac_buffer.u_save_bank.u_ram               446.4    2.0   81.7   95.4    4.2  158.8  164.4  109.4  126.8  133.7    119.6    514.2
   u_staging.u_bank_low.u_ram                   446.4   15.2   69.4   93.5   58.4   83.5  176.6   90.5  125.2  137.2     14.4    256.7
   worst slack max -92.69
   tns max -28412.0

The drivers of node bank 0 stand a median 55 um from its pins, those of banks
2 and 3 about 23 um; the loads of the staging and MAC SRAMs' read data stand
76 to 109 um away (median), and every node bank's inputs miss by 24 to 41 ps on
placement estimates. The SRAMs are 84 um (node) and 46.8 um (staging) tall with
all pins on one edge, so the logic spreads along the edge and away from it.

A second cause came out of this run: the worst slack here, -92.69 ps, is not
what the placement stage's own repair reported (-1.31 ps at its end). The
flow's detailed placement script sources the platform's ``setRC.tcl`` after
loading the design, which puts the platform's average signal wire RC back
over the fitted one (run record "Wire RC calibration"), so the setup repair
of ``flow/place_repair.tcl`` judged the wires lighter than every later stage.
The fix reads the fitted values again at the top of ``place_repair.tcl``
(variant ``rcfix`` below):

.. code-block:: text

   +# The flow's detailed placement script sources the platform's setRC.tcl after loading the design, which puts back the
   +# platform's average signal wire RC over the fitted one; the fitted values are read again here, or this repair would
   +# judge the wires lighter than the tree stage and sign-off do (run record "Pin channels")
   +source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    repair_timing_helper -setup

It is not in the flow: the sixth pass and the release candidate ran without
it, and it changes every stage after placement, so it waits until release
1.0 is signed off on a clean run.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - variant
     - arrangement
     - place-stage repair (its own view)
     - worst slack, TNS (ns), fitted RC
     - node bank drivers, median (um)
     - resize stage
   * - base (second pass on)
     - 16 um pin channels (12 in the first pass), placement density 45%
     - -16.74 to +2.13 (platform RC)
     - -92.69, -28.41
     - 55.3, 40.6, 22.2, 23.2
     - 42 slew misses, 67 buffers
   * - pins
     - the cells on each SRAM's pins (driver of each input, loads of each
       output of at most 4 loads; nets that reach two SRAMs left free) bound
       to the channel in front of the pins by a region and group during global
       placement (``scripts/pin_groups.tcl``), tag SRAM left out
     - -97.24 to +0.05 (platform RC)
     - -167.92, -103.96
     - 12.4, 3.4, 7.9, 6.4
     - 221 slew misses, 384 buffers
   * - units
     - the registers of the node cache bound to the node-cache zone and 30 um
       of the datapath, those of staging and the MAC buffer to the staging
       zone and 30 um (``PIN_GROUP_MODE=unit``)
     - -382.60 to -153.06 (platform RC)
     - -343.13, -49.89
     - 48.7, 63.5, 91.4, 86.9
     - 18 slew misses, 45 buffers
   * - rcfix
     - the flow's arrangement, place-stage repair on the fitted wire RC
     - -106.50 to +0.33 (fitted RC)
     - -7.74, -0.19
     - 55.3, 40.6, 22.2, 23.2 (the same cells; only repair differs)
     - as base
   * - pinsrc
     - pins with the repair of rcfix
     - -204.64 at the start, -33.88 (TNS -2.33 ns) after 1,380 iterations,
       when it was stopped (fitted RC)
     - not measured
     - as pins
     - 221 slew misses, 384 buffers

``pins`` needed three tries of the script. One region per SRAM, half a channel
wide, made global placement diverge; so did one region per channel with the
tag SRAM's strip, whose overflow stayed at 1.48 from its first iteration:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN). This is often caused by numerical instability or high placement density. Consider reducing placement density to potentially resolve the issue.

With one region per channel and the tag SRAM left out it converged:

.. code-block:: text

   pin_groups: pins_438 (u_mac_buffer.u_restore_bank.u_ram u_mac_buffer.u_save_bank.u_ram u_staging.u_bank_high.u_ram u_staging.u_bank_low.u_ram): 1444 cells, 202.3 um2 in 431.35..445.34 x 4.32..115.92 um (13% of it)
   pin_groups: pins_56 (u_node_cache.g_bank\[0\].u_nodes.u_ram u_node_cache.g_bank\[1\].u_nodes.u_ram): 644 cells, 63.8 um2 in 48.82..62.75 x 17.28..101.28 um (5% of it)
   pin_groups: pins_105 (u_node_cache.g_bank\[2\].u_nodes.u_ram u_node_cache.g_bank\[3\].u_nodes.u_ram): 980 cells, 93.2 um2 in 98.23..112.21 x 17.28..101.28 um (8% of it)

and its measure:

.. code-block:: text

   sram_reach: sram                                  x drivers              second level         loads                   in ps   out ps
   u_node_cache.g_bank\[0\].u_nodes.u_ram        31.1   12.4   32.3   39.3   17.0   86.4  143.6   36.2   57.5   92.5    -81.2    269.4
   u_node_cache.g_bank\[1\].u_nodes.u_ram        63.8    3.4   26.2   32.2   25.8   75.3  108.8    5.6   12.3   15.7    -62.9    383.1
   u_node_cache.g_bank\[2\].u_nodes.u_ram        80.5    7.9   32.1   39.9   20.7   74.4  124.6    9.1   14.3   17.6    -65.9    389.7
   u_node_cache.g_bank\[3\].u_nodes.u_ram       113.2    6.4   28.0   41.3   18.3   85.1  117.5   14.7   22.3   26.4    -71.7    379.9
   u_node_cache.u_tags.u_ram                    132.0   24.9   43.0   61.7   39.4   57.2   79.4   12.4   24.8   28.8    313.4    638.5
   u_staging.u_bank_high.u_ram                  397.1   38.0   59.5   80.7   50.5   90.2  111.7   22.5   48.9   72.5    -14.9    365.1
   u_mac_buffer.u_restore_bank.u_ram            413.6   14.8   25.5   28.0   19.0   87.8  103.4    4.7    9.9   13.8     35.8    427.4
   u_mac_buffer.u_save_bank.u_ram               446.4    3.0    4.4   21.1   70.3   82.3  113.7   11.6   18.5   26.3     -1.9    413.5
   u_staging.u_bank_low.u_ram                   446.4   35.3   75.5   96.8   57.3  103.6  125.3   28.9   56.7   78.7    -79.4    348.4
   worst slack max -167.92
   tns max -103962.5

The first level came within a few um of the node pins (median 3.4 to 12.4 um)
and the read-data loads within 6 to 36 um, but the second level stayed 74 to
86 um away (median): the long wire moved one gate back, the node inputs missed
by 63 to 81 ps instead of 24 to 41, and the design's TNS grew almost fourfold.
Binding whole units' registers to their zones (``units``) pulled the node
cache's registers into its zone but left the logic between them and the
datapath stretched across it, and lost 250 ps. With the place-stage repair on the fitted wire RC
(``pinsrc``) the pins arrangement started at -204.64 ps against ``rcfix``'s
-106.50 and was still at -33.88 ps after 1,380 iterations when it was stopped,
where ``rcfix`` ended at +0.33 ps.

What the runs show
------------------

The wires between the SRAM pins and the node-cache and staging logic are long
because that logic also serves the datapath and the ports: the staging unit's
write data come from ``l2_sw_data``, whose bits stand along the whole north
edge, and the node cache's counters feed the round units in the middle of the
strip. Moving cells within one cycle's logic only moves the long wire; neither
placement remedy is better than the flow's arrangement, so neither is in the
flow. The finding's next step, a register stage at the SRAM inputs or outputs
in the wrapper, is an RTL and architecture change (specification, model,
bench, design review) and was not started: by reasoning, not by a run, the
restore line already takes 90 cycles against its goal of 90 (sign-off
``goals``), so a cycle added to a node-cache access on the restore path would
have to be found elsewhere. The routed design meets setup without it, with
thin margin (run record "Sixth pass").

The place-stage wire RC is a flow fault found on the way; its fix (``rcfix``)
brings the placement from -92.69 to -7.74 ps on the fitted wire RC. It is
judged at placement only and is held out of the flow until release 1.0.
