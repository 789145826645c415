r02: first routed database and full sign-off
============================================

The placed design of r01 was rebuilt on commit d076464 (after the APB control
change of ee49c86) and taken through the clock tree, global and detailed
routing, fill and the final report to ``6_final.odb`` and ``6_final.gds``
(``make final``, 8 threads). The full sign-off run followed
(``signoff run signoff/ladysmith_lin.toml --out build/signoff_full -j 8``).

Clock tree
----------

The tree is built from BUFx12 cells with clock wires estimated on M5. The SRAM
clock pins are taken off the tree before it is built and fed afterwards from
buffers of their own at register depth, so the memories are not clocked ahead of
their flops. The constraints are read again after the tree, and setup and hold
are repaired against propagated clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Other
     - Time
   * - clock tree (placement estimate)
     - +14.0 ps, TNS 0
     - +10.0 ps
     - 7,475 hold buffers at a 20 ps margin; insertion 254 to 298 ps, skew
       45 ps; port registers within 17 ps of the mean
     - 5.5 min
   * - global route
     - -11.3 ps before repair, +0.14 ps after
     - +20.0 ps
     - no overflow on any layer (M2 36%, M3 26%); 67,567 cells; 52.6%
     - 6.3 min
   * - detailed route
     -
     -
     - 15,212 router violations down to 0 in 7 iterations; 284 mm of wire
     - 33.6 min, 22 GB
   * - final, extracted
     - -3.9 ps, one endpoint
     - +2.5 ps (``east_data[17]``)
     - clock check: insertion 280.0 ps, skew 42.1 ps
     - 6 min

Sign-off
--------

::

   FAIL  structure    6 of 7 items passed
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": apb_penable
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 11 pins over; worst place3777/A 0.3673 ns (at most 0.32)
   FAIL  slack        26 of 36 items passed
         fail setup/func/SS: -0.003913 ns ... u_calibration.u_solver.read_address_b[0]$_DFF_P_/D; 1 of 14897 endpoints miss
         fail output_setup/shift/SS: -3.6671 ns (at least 0), presetn to apb_prdata[30]
         fail hold/shift/SS: -0.13086 ns ... 218 of 14888 endpoints miss
         fail output_hold/shift/SS: -0.021474 ns ... to scan_out[3]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 4339 crossings with no [[crossing]] entry
   PASS  lock, placement, grid, size, design, parasitics, corners, lvs

Causes and fixes:

* ``apb_penable`` was unread, because the APB state machine took a transfer
  from PSEL alone. PREADY is now given only in an access phase (27bf712).
* Shift mode times both clocks together. The pclk tree inserts about 172 ps and
  the clk tree about 331 ps, so clk to pclk crossings and pclk paths into the
  memories miss hold by up to 131 ps. The pclk tree is balanced to the clk tree
  in the next run.
* The reset bypass of ``scan_mode`` passes ``presetn`` to the APB outputs, and
  the reset's 833 ps bound then applied in shift mode. The tester holds both
  resets inactive while it shifts, which the shift constraints now state
  (27bf712).
* The slew misses are weak drivers with up to 12 loads, and the setup miss is
  3.9 ps on one solver register; both get repair margins in the next run.
* The crossings were not listed; entries for the reset synchronizers, the two
  handshakes and their held data were added (27bf712).

The flow's own power-grid estimate in the final report read 5.2% on VDD and 5.5%
on VSS, at the slow corner and 214 mW of its own estimate. Sign-off judges the
drop at the typical corner with the bench's workload.
