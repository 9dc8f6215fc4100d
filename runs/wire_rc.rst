Wire RC calibration
===================

The estimates that placement, the clock tree and repair work from did not
predict routed timing. The tree stage read -9.1 ps of setup slack at SS on
placement estimates, and the routed and extracted design gave -306.2 ps. The
comparison was made on one database, the routed database of the first full
pass (``6_final.odb``, RTL cf75993, flow 1fd4fb7), with the work tree at
commit 4aa2a0d. On it the platform's values give -9.1 ps as well. Its parasitics are the flow's own OpenRCX extraction
(``6_final.spef``). The platform's rules hold a single process model, so the
same SPEF is read into the slow and the fast corner.

Method
------

``scripts/wire_rc_fit.tcl`` reads both corners' Liberty, the database and
``6_final.sdc``, sources ``flow/layer_rc.tcl``, and runs
``estimate_parasitics -placement`` with a SPEF written out. It reports timing,
then reads the extracted SPEF and reports timing again.
``scripts/wire_rc_fit.py`` takes every 20th routed signal net (5,991 nets,
12,011 loads) and every clock net (3,358), and compares the two SPEF files net
by net: the total capacitance, with coupling grounded as timing sees it, and
the Elmore delay from the driver to each load, with the pin capacitances of
the slow Liberty. The routed length on each layer comes from ``6_final.def``.

The estimate is linear in the per-micron values, so the Steiner length and the
Elmore terms of every net can be taken from one estimate and the values fitted
directly. Capacitance is fitted by least squares through the origin on net
capacitance against Steiner length. Resistance is then fitted on the Elmore
delay of loads over 0.05 ps, with the estimator's fixed via stack at each pin
kept as it is. Least squares on absolute values lets the long nets, which
carry most of the wire delay, decide the fit. A second sample (every 7th net,
17,114 nets) gave 2.185e-01 fF/um and 3.90e-02 kohm/um.

The estimator treats clock nets in two ways. The 1,269 nets that drive only
buffers and clock gates get the ``-clock`` values (M5). The 2,089 nets that
reach a register or SRAM clock pin get the ``-signal`` values. They are fitted
apart below as leaf nets.

Routed layers
-------------

.. list-table::
   :header-rows: 1

   * - layer
     - signal nets
     - clock nets (to buffers)
     - leaf nets
   * - M2
     - 14.7%
     - 1.1%
     - 29.6%
   * - M3
     - 26.2%
     - 3.3%
     - 43.2%
   * - M4
     - 24.6%
     - 49.4%
     - 24.5%
   * - M5
     - 11.7%
     - 38.1%
     - 1.3%
   * - M6
     - 20.6%
     - 6.7%
     - 1.4%
   * - M7
     - 2.2%
     - 1.4%
     - 0.0%

The sample's signal nets are 52,733 um long in total. Their routed length is
1.03 times the Steiner length at the median and 1.27 at the 90th percentile.

Fitted values
-------------

.. list-table::
   :header-rows: 1

   * - nets
     - before R (kohm/um)
     - before C (fF/um)
     - fitted R (kohm/um)
     - fitted C (fF/um)
   * - signal
     - 3.23e-02
     - 1.733e-01
     - 4.00e-02
     - 2.200e-01
   * - clock, to buffers (M5)
     - 1.93e-02
     - 1.716e-01
     - 1.96e-02
     - 1.741e-01
   * - leaf (estimated with the signal values)
     - 3.23e-02
     - 1.733e-01
     - 3.16e-02
     - 1.800e-01

``flow/layer_rc.tcl`` now sets the signal values by
``set_wire_rc -signal -resistance 4.00e-02 -capacitance 2.20e-01``. The
clock fit lies within 2% of M5, so ``set_wire_rc -clock -layer M5`` stays.
Rerunning the fit on estimates from the new file returns the same values.

Estimate against extraction
---------------------------

Each cell gives the ratio of estimate to extraction as median (10th, 90th
percentile), for signal nets binned by routed length.

.. list-table::
   :header-rows: 1

   * - routed length (um)
     - nets
     - capacitance before
     - capacitance after
     - loads
     - Elmore delay before
     - Elmore delay after
   * - below 5
     - 4,805
     - 1.09 (0.80, 1.65)
     - 1.39 (1.02, 2.09)
     - 4,714
     - 0.56 (0.40, 0.80)
     - 0.65 (0.46, 0.97)
   * - 5 to 20
     - 562
     - 0.95 (0.78, 1.17)
     - 1.20 (0.99, 1.49)
     - 1,765
     - 0.64 (0.39, 0.99)
     - 0.82 (0.47, 1.33)
   * - 20 to 50
     - 304
     - 0.94 (0.75, 1.17)
     - 1.19 (0.96, 1.49)
     - 2,475
     - 0.55 (0.28, 1.06)
     - 0.72 (0.34, 1.47)
   * - 50 to 100
     - 184
     - 0.88 (0.57, 1.04)
     - 1.12 (0.72, 1.32)
     - 2,366
     - 0.58 (0.23, 1.22)
     - 0.77 (0.30, 1.73)
   * - 100 to 200
     - 133
     - 0.70 (0.48, 0.98)
     - 0.89 (0.62, 1.25)
     - 683
     - 0.65 (0.37, 1.50)
     - 0.88 (0.51, 2.25)
   * - 200 to 500
     - 3
     - 0.62 (0.61, 0.63)
     - 0.79 (0.77, 0.80)
     - 8
     - 0.50 (0.50, 0.83)
     - 0.75 (0.75, 1.27)

By the layer that carries most of each net:

.. list-table::
   :header-rows: 1

   * - main layer
     - nets
     - capacitance before
     - capacitance after
     - loads
     - Elmore delay before
     - Elmore delay after
   * - M2
     - 2,079
     - 1.07 (0.77, 1.59)
     - 1.36 (0.97, 2.02)
     - 2,167
     - 0.55 (0.38, 0.79)
     - 0.65 (0.44, 0.98)
   * - M3
     - 3,199
     - 1.07 (0.84, 1.64)
     - 1.36 (1.07, 2.08)
     - 8,107
     - 0.55 (0.31, 0.85)
     - 0.67 (0.38, 1.10)
   * - M4
     - 443
     - 0.87 (0.72, 1.11)
     - 1.10 (0.91, 1.40)
     - 1,223
     - 0.85 (0.47, 1.49)
     - 1.16 (0.59, 2.18)
   * - M5
     - 97
     - 0.87 (0.39, 1.38)
     - 1.10 (0.50, 1.75)
     - 208
     - 0.97 (0.41, 1.72)
     - 1.37 (0.58, 2.54)
   * - M6
     - 160
     - 0.75 (0.55, 1.04)
     - 0.95 (0.70, 1.32)
     - 275
     - 1.30 (0.54, 3.10)
     - 1.93 (0.77, 4.70)
   * - M7
     - 13
     - 0.89 (0.57, 1.04)
     - 1.13 (0.72, 1.32)
     - 31
     - 0.78 (0.27, 2.46)
     - 1.17 (0.36, 3.77)

Clock nets to buffers are unchanged at 1.19 (0.87, 1.43) in capacitance and
1.06 (0.78, 1.41) in Elmore delay. Leaf nets move from 0.99 (0.89, 1.13) to
1.25 (1.13, 1.44) in capacitance and from 0.66 (0.39, 1.02) to 0.85 (0.49,
1.37) in Elmore delay, because they follow the signal values.

Short nets stay below extraction in delay after the fit. Their delay is
mostly the via and pin-access resistance at each end, which the estimator
gives as a fixed stack and a per-micron value cannot follow.

Timing
------

Setup is at SS and hold at FF. TNS is in ns.

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS (ps)
     - setup TNS
     - hold WNS (ps)
     - hold TNS
   * - estimate, platform values
     - -9.11
     - -0.04
     - -74.75
     - -25.78
   * - estimate, fitted values
     - -129.48
     - -107.49
     - -100.93
     - -23.92
   * - extraction
     - -306.16
     - -248.74
     - -93.34
     - -39.29

The worst three setup endpoints under each, with their slack (ps) under all
three:

.. list-table::
   :header-rows: 1

   * - endpoint
     - platform values
     - fitted values
     - extraction
   * - ``u_staging.u_bank_low.u_ram/wd_in[252]``
     - -9.1
     - -90.9
     - -38.7
   * - ``u_node_cache.g_bank[1].u_nodes.u_ram/wd_in[108]``
     - -8.6
     - -64.0
     - -306.2
   * - ``u_staging.u_bank_high.u_ram/wd_in[252]``
     - -7.0
     - -88.0
     - -36.6
   * - ``u_fb_port.fb_wr_data[57]$_DFFE_PP_/D``
     - 2.3
     - -129.5
     - -110.0
   * - ``u_fb_port.fb_wr_data[58]$_DFFE_PP_/D``
     - 9.9
     - -128.6
     - -79.6
   * - ``u_fb_port.fb_wr_data[50]$_DFFE_PP_/D``
     - 13.5
     - -124.5
     - -60.8
   * - ``u_node_cache.g_bank[0].u_nodes.u_ram/wd_in[52]``
     - 24.0
     - -31.6
     - -279.6
   * - ``u_node_cache.g_bank[0].u_nodes.u_ram/wd_in[54]``
     - 20.1
     - -28.8
     - -274.1

The worst hold endpoints were ``u_l2_port.sw_pin_q[126]``, ``[85]`` and
``[125]`` (-74.7 ps) on the platform values, ``u_l2_port.l2_rr_id[2]/SI``
(-100.9 ps), ``l2_rr_beat[0]/SI`` and ``skid_q[134]/SI`` on the fitted values,
and ``u_sync.access_wdata[0]/SI`` (-93.3 ps),
``u_node_cache.fill_beat[3][63]/SI`` and ``u_l2_port.sw_pin_q[125]/D`` on
extraction.

The scan-enable group (``max_delay`` 941 ps from ``scan_en``) reads -12.0 ps on
the fitted values against +23.6 ps extracted. Its paths end in two buffers
with 50 and 35 loads, and they were not traced net by net.

Remaining gap on the node-cache paths
--------------------------------------

The fitted values close less than a fifth of the gap on the node-cache
paths. Their wires were detoured far beyond the Steiner length in the
congested region around the node cache, which no per-micron value can follow.
The net from ``place15507`` is 82.8 um long as a Steiner tree and 200 um as
routed (90 um of it on M5, 58 um on M4), and it has 38.9 fF extracted against
14.4 fF estimated. On extraction:

.. code-block:: text

     8   44.4  217.7   91.2 1220.9 v place15507/Y (BUFx2_ASAP7_75t_L)
     1    0.7   22.1  129.8 1350.8 v _121108_/Y (OA21x2_ASAP7_75t_L)

and on the platform values:

.. code-block:: text

     8   19.9   94.9   65.6 1014.8 v place15507/Y (BUFx2_ASAP7_75t_L)
     1    0.7   15.5   54.8 1069.6 v _121108_/Y (OA21x2_ASAP7_75t_L)

The net from ``_106877_`` (``AO21x1``) is 42 um as a Steiner tree and 99 um as
routed, with 19.9 fF against 7.3 fF. The launching clock also arrives 46 ps
later on extraction (498.5 ps against 452.6 ps), most of it in
``clkbuf_4_15__f__074824_`` (61.2 ps against 37.7 ps).

Not checked
-----------

The new values have not yet been through placement, the tree and routing, so
their effect on the repaired design is unknown. Only Elmore delay was
compared. The slews and the delay calculator's own wire delays were not
checked net by net. Global-route parasitics (``estimate_parasitics
-global_routing``), which would see the detours, were not measured. A fit on
the medians instead of least squares (1.89e-01 fF/um, 4.43e-02 kohm/um) gave
-87.4 ps and -29.2 ns at SS and was not kept.

Rerun
-----

The run with extraction takes about 2.5 min and 3.3 GB at four threads, the
estimate alone about one minute and 2.0 GB, and the fit 15 s and 0.35 GB. From the
checkout, with the library lists of the flow's ``print-SLOW_LIB_FILES`` and
``print-FAST_LIB_FILES`` exported as ``SLOW_LIB_FILES`` and
``FAST_LIB_FILES``:

.. code-block:: sh

   export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
   export RESULTS_DIR=$PWD/build/flow/results/asap7/nilgai_cse/base
   export WIRE_RC_DIR=$PWD/build/wire_rc
   git show 4aa2a0d:flow/layer_rc.tcl > build/wire_rc/layer_rc_before.tcl
   LAYER_PARASITICS_FILE=$PWD/build/wire_rc/layer_rc_before.tcl WIRE_RC_LABEL=estimated \
     openroad -no_init -threads 4 -exit scripts/wire_rc_fit.tcl
   LAYER_PARASITICS_FILE=$PWD/flow/layer_rc.tcl WIRE_RC_LABEL=fitted \
     openroad -no_init -threads 4 -exit scripts/wire_rc_fit.tcl
   python3 scripts/wire_rc_fit.py --def $RESULTS_DIR/6_final.def \
     --extracted $RESULTS_DIR/6_final.spef --estimated build/wire_rc/estimated_slow.spef \
     --after build/wire_rc/fitted_slow.spef --wire-rc build/wire_rc/estimated.wire_rc \
     --pins build/wire_rc/pins.txt --clock-nets build/wire_rc/clock_nets.txt --stride 20

``WIRE_RC_ENDPOINTS`` names the endpoints of the table above.
