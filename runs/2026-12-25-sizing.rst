First synthesis and the round-unit count
========================================

The integrated RTL was synthesized by ``make synth`` at the planned two round
units and placed through detailed placement on the floorplan of the time. The
placed count then fixed ``N_ROUND_UNITS`` by the sizing rule: the value whose
placed count lies nearest 50,000.

.. list-table:: First synthesis and placement, two round units
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (``synth_stat.txt``)
     - 108,574
   * - of which one round unit (``cse_aes_round``)
     - 8,480 and 8,877
   * - placed instances after detailed placement (``3_5_place_dp.json``)
     - 115,758
   * - growth from synthesis to placement
     - 6.6%

The placed count for one and three units follows from the measured growth and
the round-unit size of about 8,700 cells:

.. list-table::
   :header-rows: 1

   * - ``N_ROUND_UNITS``
     - synthesized
     - placed estimate
     - distance from 50,000
   * - 1
     - 99,900
     - 106,500
     - 56,500
   * - 2
     - 108,574
     - 115,758 (measured)
     - 65,758
   * - 3
     - 117,300
     - 125,000
     - 75,000

One round unit lies nearest, so ``N_ROUND_UNITS`` is 1. The synthesis at one
unit then gave 99,435 cells and 106,582 placed instances, which confirms the
estimate.

The save and restore line goals (48 cycles) are set for two round units. At one
unit the workload run measures 76 cycles a save line and 90 a restore line, so
both goals stay open. The round unit finishes two blocks every 30 cycles and a
line needs five blocks, which bounds a save line at about 75 cycles.

The whole design is about twice the plan's 52,000 cells. Unit syntheses
(Yosys with ABC on the ASAP7 slow LVT library, no scan, so estimates) put the
excess in the keystream buffer (12,200 cells against 6,000 with the
scheduler), staging (about 13,300 against 6,000), the node cache (14,900
against 6,000), the MAC buffer (8,750 against 1,500) and save and restore
control (16,600 against 3,000). Each holds the storage that the plan gives it
in flops; the counts grow with the read multiplexers and match logic around
those flops. Area reduction is open.
