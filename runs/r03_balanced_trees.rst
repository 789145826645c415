r03: balanced trees and repair margins
======================================

The second full run from synthesis to GDS (``make final WORK=build/r03``,
8 threads), on commit 47f029b with the RTL of 27bf712. It carries the fixes that
r02 called for.

Changes
-------

* A chain of BUFx4 stages at the ``pclk`` port, added after the tree one stage
  at a time until the mean ``pclk`` register arrival at SS is within half a
  stage of the ``clk`` mean. The gap was 159.7 ps, and the placement estimate
  after eight stages was -5.9 ps. Shift mode times both clocks together, so the
  two trees must arrive together there.
* Slew and capacitance margins of 20% for ``repair_design``, and a setup margin
  of 20 ps for the repair after the tree and at global route.
* ``east_data`` repaired against a minimum output delay 25 ps tighter than the
  constraint, in the flow only, to widen the abutted pair's hold margin.
* RTL: ``apb_pready`` only in an access phase, so ``apb_penable`` is read.
* Shift constraints hold both resets inactive.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - func setup WNS at SS (sign-off)
     - -3.9 ps
     - +39.3 ps, TNS 0
   * - func hold at FF (sign-off)
     - +2.5 ps
     - +13.9 ps
   * - shift hold at SS, TT, FF (sign-off)
     - -131, -109, -99 ps
     - -1.7, -8.8, -14.1 ps on 2, 3, 68 endpoints
   * - pins over the slew limit at SS
     - 11, worst 367 ps
     - 0
   * - global-route overflow
     - 0
     - 0 (16.9% usage)
   * - router violations
     - 0
     - 0
   * - clk insertion and skew at SS (``make check-clock``)
     - 280.0 ps, 42.1 ps
     - 274.2 ps, 39.4 ps
   * - mean arrival at SS, clk and pclk
     - 308, 160 ps
     - 305.5, 326.9 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - 21.2 ps
     - 50.1 ps

The placement estimate put the clk tree at 350 ps and the extracted layout at
274 ps, and it overstated clk more than pclk. The delay chain, sized on the
estimate, therefore overshoots by about 20 ps after routing, and the clk to pclk
synchronizer first stages miss hold in shift mode. The next run sizes the chain
on routed parasitics or adds a hold pass under the shift constraints after the
functional repair; tried on the r03 clock-tree database, that pass fixed all 253
endpoints below the margin with 38 buffers. The last chain stage also raised the
clock slew to 50.1 ps.

The chain's buffers and nets carried the same names, which Yosys refuses when it
reads the netlist. The nets of this database were renamed to ``pclk_delayed_N``
in place, and ``flow/post_cts.tcl`` now names them so; the DEF, netlist and SPEF
written by the flow still carry the old names, so the checks read netlists
written again from the database.

Sign-off
--------

``signoff run signoff/ladysmith_lin.toml -D work=build/r03 --record --out
build/signoff_r03_full -j 8``, about 11 minutes:

::

   OPEN  slack        33 of 36 items passed
   FAIL  rtl          4 of 6 items passed
         fail registers: 4088 of 7111 registers' next states differ from the RTL
         fail macros: 5 of 448 macro inputs differ from the RTL: ... u_macro/ce_in
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed   (0.917% VDD, 0.990% VSS)
   SIGNOFF FAIL ladysmith_lin (not signed off): 26 passed; failed: rtl; open: slack

Every other check passed: lock, design, bench, coverage (98.1% of lines, 96.8%
of branches), mutants (29 of 30, 20 of 20 in control), size, structure,
crossings, placement, macros, grid, routing, power (57.1 mW at TT), lvs,
corners, parasitics, clocks (port registers within 17.5 ps of the mean, clock
slew 50.1 ps), electrical, sdc, constrained, exceptions and goals. The figures
are in ``runs/signoff.csv``, which the command wrote.

The ``rtl`` comparison showed nearly the same figure on r02 (4,086 registers),
whose RTL differed, while equivalence and gate-level simulation of every bench
run pass on both netlists. Its cause is not found yet.

The project's own checks on this database (``make checks``): scan shift through
8 chains and 7,210 flops without a mismatch, four-state reset without an unknown
output, SLVT 4.20% of 64,466 cells, clock insertion 274.2 ps and skew 39.4 ps.
The Liberty views missed flat timing by up to 37.3 ps on output ports, and the
abutted pair passed through those views (SS setup 491.6 ps and hold 240.4 ps,
FF 644.0 ps and 117.0 ps), which leaves the pair open until the views match.
