make signoff on a new machine
=============================

The signed-off database (``runs/slew_round.rst``) was lost with its machine.
This run starts ``make signoff`` on a clean clone of 4f5c762 (RTL of d4f1d11,
flow and ECO stage of 2dd0bb0) in an empty build folder on the new machine, to
see that the committed files rebuild the same layout. The machine came with no
swap; a 24 GB swap file was added by hand before the run, as the README asks.
The thread counts are those that the Makefile pins. ``.ci/run``, the
four-state runs of ``runs/link_xcheck.rst`` and the register-path unit bench
shared the machine during synthesis, placement and the tree stage; nothing
else ran from the global route on.

The run was stopped by the end of the working session in the ECO stage's
detailed route, so it has no sign-off result of its own. Every figure that it
reached equals the one of run 1 (``runs/hclk_tree.rst``) and of the ECO stage
of the signed-off run:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (run 1 or the signed-off ECO stage)
     - figures, each equal to the earlier run's
   * - synthesis
     - 7 min 5 s (3 min 41 s)
     - 104,191 cells
   * - floorplan and placement
     - 23 min 49 s (placement about 11 min 40 s)
     -
   * - clock tree
     - 37 min 21 s (20 min 54 s)
     - setup -24.26 ps, hold +8.26 ps after repair, 6,614 hold buffers
   * - global route
     - 58 min 42 s (40 min 33 s)
     - before repair setup -3.54 ps, hold -14.48 ps, 456 hold buffers; full
       route after repair -147.41 ps; final round 122 hold buffers, setup
       +0.41 ps, hold +6.50 ps
   * - detailed route (twelve threads)
     - 1 h 50 min 43 s (58 min 53 s)
     - 33,659 violations after the first round, then 4,505, 2,880, 61, 9, 8,
       8 and 0; peak 48.9 GB resident against 47 GB of memory, so the route
       ran partly from swap
   * - ECO slew round
     - about 8 min (5 min 30 s)
     - 14 slew misses at FF; ``load_slew30550`` moved a quarter of the way,
       245.4 to 114.4 ps on the global route; 120,205 signal wires taken off
   * - ECO detailed route (twelve threads)
     - stopped in its third round, about 1 h 20 min in (56 min 27 s in all)
     - 33,961 violations after the first round and 4,620 after the second, as
       in the signed-off run

The machine is slower than the one of run 1: with nothing beside it, the
global route took 45% longer, and the detailed route almost twice as long,
since its peak now passes the memory. Estimated from these rates, ``make
signoff`` would take about nine hours here, against the goal of about four.
