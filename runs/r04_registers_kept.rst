r04: registers kept through synthesis
=====================================

The third full run from synthesis to GDS (``make final WORK=build/r04``, 8
threads, about 55 minutes), on commit 4aa2553. It signs off.

Changes
-------

* Synthesis keeps every RTL register as a single-bit cell of its own
  (``flow/synth.tcl``). On r03 Yosys had merged the core reset registers of six
  units into one, narrowed sign-extended registers and moved registers through
  case tables, so the ``rtl`` comparison found no partner for 596 RTL registers
  and failed 4,088 registers downstream of them.
* The solver's stage-indexed pipes are declared from index 0 (RTL 16a881a).
  Synthesis names the bits of an unpacked array by its offset from the first
  element, and those of ``carry_pipe``, ``exponent_pipe`` and ``negative_pipe``
  had no partner.
* The flow constraints keep hold across the ``clk``/``pclk`` boundary, which
  shift mode times, so the repair after the tree and at global route covers the
  synchronizer first stages that missed shift hold on r03.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - rtl comparison
     - 4,088 of 7,111 registers differ
     - pass, 88 points rest on random runs
   * - func setup WNS at SS (sign-off)
     - +39.3 ps
     - +46.2 ps
   * - func hold at FF (sign-off)
     - +13.9 ps
     - +14.6 ps
   * - shift hold at SS, TT, FF (sign-off)
     - -24.0, -25.0, -27.0 ps
     - +27.3, +12.1, +0.6 ps
   * - clock slew at the registers, TT (limit 60 ps)
     - 50.1 ps
     - 58.1 ps
   * - clk insertion and skew at SS (``make check-clock``)
     - 274.2 ps, 39.4 ps
     - 281.2 ps, 61.6 ps
   * - flip-flops, synthesized cells
     - 7,214, 56,323
     - 7,470, 58,095
   * - placed cells, cell area
     - 67,584, 8,369 um2
     - 69,484, 8,588 um2
   * - views against flat timing (``make check-views``)
     - up to 37.3 ps
     - 0.0 ps on 456 port checks a corner

The r03 shift figures are those of its sign-off on the renamed database, in
which the ``pclk`` delay chain nets carry parasitics.

The flow's own final report still reads 13 hold misses, worst -9.6 ps, under
the flow constraints, whose clock periods differ from shift mode's. Sign-off
times each mode with its own constraints and finds none.

Sign-off
--------

``signoff run signoff/ladysmith_lin.toml -D work=build/r04 --record`` failed on
two items of its configuration only: the pending row for slack, under which
nothing failed any more, and the crossing entry for the core reset, which named
the register that synthesis had merged it into. After both edits (c1b8962)::

    PASS  rtl          7 of 7 items passed, 489 s
    PASS  slack        36 of 36 items passed, 104 s
    PASS  crossings    9 of 9 items passed, 74 s
    SIGNOFF PASS ladysmith_lin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Clock slew at 58.1 ps leaves 1.9 ps to the limit, and shift hold at FF 0.6 ps.
