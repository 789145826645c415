Integration notes
=================

Sixteen instances of ``ladysmith_lin`` are abutted in four rows of four bands.
``east_data`` of one instance meets ``west_data`` of the next straight across,
because both sit at the same offsets below the notch. The notch at the
north-west corner (51.84 by 36.72 um) is left free for the band's clock divider
and deskew, and the ``clk`` pin is on its south face. The M8 and M9 straps repeat
every 17.28 um across the width, so the grid continues across the abutment.

Clock arrival
-------------

Every port budget counts from the mean clock arrival at the block's registers,
so the chip balances instances by that arrival. The figures below are from the
sign-off run on r03 (extracted parasitics, from the ``clk`` and ``pclk`` pins).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival
     - ``pclk`` mean arrival
   * - SS
     - 305.5 ps
     - 348.0 ps
   * - TT
     - 220.9 ps
     - 257.7 ps
   * - FF
     - 173.9 ps
     - 204.7 ps

``pclk`` passes a delay chain that balances it to ``clk`` for scan shift, where
one tester clock drives both pins.

Views
-----

``make views`` writes the GDS, the LEF, the netlist, the SPEF, the constraints
and two Liberty views a corner at SS, TT and FF into ``build/views``. The LEF
keeps the notch free of obstructions. The late view (``ladysmith_lin_SS.lib``) is
read with ``read_liberty -max`` and the early view (``ladysmith_lin_SS_early.lib``)
with ``read_liberty -min``. Their output arcs equal flat routed timing at the
interface loads of the constraints (3 fF on ``east_*``, 10 fF elsewhere). At
other loads the arcs follow the port driver's slope only, which holds within
5 ps up to three times those loads except on ``scan_out``, which is off by 32 to
47 ps there. The views carry no derate, so the chip applies its own.
