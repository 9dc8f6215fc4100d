Four-state check on the netlist: the link handshake's hold
===========================================================

``make check-x-netlist`` on the flow's synthesis of d4f1d11 passes at the
bench's own clock phase and fails with the first ``clk`` edge delayed 0.44 ns
or more. This record traces the cause on that netlist and tries a one-line
mend of ``cse_sync`` on the netlist check, the RTL check and the register-path
unit bench. The mend is not in the RTL: the laid-out and signed-off RTL is
that of d4f1d11 (``runs/slew_round.rst``), and a change to it needs a new
layout, which this record does not have.

The failure
-----------

``CLOCK_OFFSETS="0.44 0.6 0.83" scripts/check_x_netlist.sh`` at 4f5c762
(synthesis 470 s, each run 147 to 172 s) failed at each phase, the same way:

.. code-block:: text

   xcheck_tb_0.44: XCHECK FAIL ID read at 527.500 ns: hreadyout x hresp x hrdata xxxxxxxx
   xcheck_tb_0.44: XCHECK FAIL fb_wr_valid unknown from 55.959 ns
   xcheck_tb_0.44: XCHECK FAIL fb_rq_valid unknown from 43.726 ns
   xcheck_tb_0.44: XCHECK FAIL ahb_hreadyout unknown from 39.021 ns
   xcheck_tb_0.44: XCHECK FAIL ahb_hresp unknown from 39.021 ns
   xcheck_tb_0.44: XCHECK FAIL ahb_irq unknown from 49.372 ns

Trace
-----

A copy of the bench at 0.44 ns with a print of the link registers at each
edge (not committed) gave, with the values before each edge:

.. list-table::
   :header-rows: 1

   * - time (ns)
     - event
   * - 7.31 to 17.31
     - ``rst_n`` and ``hresetn`` low together
   * - 16.25
     - ``hold`` set (``hrst_q`` high since 13.75)
   * - 18.75
     - ``request`` cleared (``hold`` high)
   * - 20.67 to 23.49
     - ``ack``, then ``echo`` known on the core side (``echo`` 1 from the clk
       edge at 23.49)
   * - 21.25
     - the fabric's echo synchronizer samples ``echo``, still unknown
   * - 23.75
     - ``hrst_q`` low
   * - 26.25
     - ``hold`` takes ``echo_seen``, the sample of 21.25: unknown
   * - 28.75
     - ``hold`` 0; ``request``, and then the next register access, unknown
       from 33.8

``hold``'s first clear decision after the fabric reset uses a sample of
``echo`` taken two ``hclk`` edges earlier, at 21.25 ns. ``echo`` is known only
five ``clk`` edges after ``request`` is cleared at 18.75 ns (two synchronizer
stages, ``request_q``, ``ack``, ``echo``), which at these phases falls after
21.25 ns. In the RTL an ``if`` on an unknown takes the else branch and keeps
``hold``, so ``make check-x`` passes; the gates make ``hold`` unknown. In two
values the sample is 0 or 1 and ``hold`` clears at 26.25 or 28.75 ns, both
after the core has seen ``hold`` and followed the toggle; the register-path
unit bench, which starts from random values with the RTL synchronizers and
with a stand-in that resolves a cycle late, passes 11 runs on the RTL of
4f5c762, which is that of d4f1d11. So the netlist failure is an unknown that
two-valued logic resolves either way, and the design fault that the check
looks for is not shown; the check still fails and the row ``xcheck-netlist``
in ``signoff/pending`` stays.

Mend tried
----------

``hold`` set while ``hrst`` or ``hrst_q`` is high (``if (hrst || hrst_q)`` in
place of ``if (hrst_q)``), so that ``hold`` rises and ``request`` clears one
``hclk`` edge earlier while ``hold``'s first clear decision stays where it
was. The order that the toggle follows ``hold`` by one edge is kept. In the
trace at 0.44 ns ``hold`` then clears at 26.25 ns, the earlier of the two
edges that the two-valued design can take.

On a copy of the RTL with that line (not committed):

* ``RTL_OVERRIDE=... CLOCK_OFFSETS="0.05 0.18 0.31 0.44 0.57 0.70 0.83"
  scripts/check_x_netlist.sh``: synthesis 417 s, ``XCHECK PASS`` at each of
  the seven phases (runs 22 to 38 s);
* ``NETLIST=`` that netlist at 21 more phases from 0.00 to 0.94 ns:
  ``XCHECK PASS`` at each;
* the trace at 0.00, 0.44, 0.83 and 0.94 ns: ``echo`` known from 20.12 to
  20.67 ns, 0.58 to 1.13 ns before the sample at 21.25 ns;
* ``make check-x`` (RTL, ``RTL_OVERRIDE``): ``XCHECK PASS``;
* ``tests/unit/run_regs.sh`` (``RTL_DIR``): 3 plain and 8 late-synchronizer
  seeds pass, first read after a fabric reset 10 (plain) and 13 to 14 (late)
  wait cycles; the same bench on the RTL of 4f5c762 gives 10 and 13 to 15.

Not run on the copy: the twelve bench runs, coverage, mutants, gate-level
simulation and any layout. The mend is left for the next layout of the RTL.
