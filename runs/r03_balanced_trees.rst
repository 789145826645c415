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
