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
with ``read_liberty -min``.

Every output table of the views is built from flat routed timing of its own arc.
Delay and transition tables are indexed by the output load, at a quarter, a half,
one, two, three, four and six times the interface load of the port (3 fF on
``east_*``, 10 fF elsewhere). The combinational APB read arcs are indexed by the
input slew as well, and every setup and hold check at an input is indexed by the
input slew at 0, 10, 20 and 40 ps. ``make check-views`` compares every port path
of the views with flat timing under each of the conditions below, and each must
agree within 5 ps.

.. list-table::
   :header-rows: 1

   * - Condition
     - Output load
     - Input slew
   * - ``x1``, ``x0.5``, ``x2.5``, ``x3``, ``x4``
     - 1, 0.5, 2.5, 3 and 4 times the interface load
     - 0 ps
   * - ``slew10``, ``slew20``, ``slew30``, ``slew40``
     - interface load
     - 10, 20, 30 and 40 ps

The views therefore hold from half to four times the interface load (1.5 to
12 fF on ``east_*``, 5 to 40 fF elsewhere) and for input slews up to 40 ps. Outside
that range the tables are extrapolated from their last two points, which is not
checked. ``x2.5`` and ``slew30`` fall between table points and show the error of
interpolation. Input slew and output load were not varied together.

Derate
------

The views carry no on-chip-variation derate. The chip derates them as it derates
its own cells:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.95
   set_timing_derate -late -cell_delay 1.05
   set_timing_derate -early -net_delay 0.95
   set_timing_derate -late -net_delay 1.05

Each output arc runs from the ``clk`` or ``pclk`` pin to the port through cells and
wires that sign-off derates by 5%, so 5% on the arc equals the block's own derate
on its output paths. The setup and hold checks at the inputs are not delays and
OpenSTA does not derate them, although they hold the block's clock insertion to
the capturing register and its input path, which sign-off derates. This capture
term takes slack from every input path, and the chip adds it to the setup and
hold uncertainty of the paths into the block. It is the flat slack without derate
less the flat slack under the block's derate. ``make check-views`` lists it for
every input group as its ``derate`` condition, where the outputs must agree with
flat derated timing within 5 ps. Its largest values were measured on the
global-route database of the base run, with parasitics estimated from placement
(``build/views_dev/checks/views/5_1_grt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``west_data`` setup
     - ``west_data`` hold
     - Any input, setup
     - Any input, hold
   * - SS
     - 21.2 ps
     - 21.7 ps
     - 55.0 ps (``apb_paddr``)
     - 27.5 ps (``apb_pwdata``)
   * - TT
     - 16.2 ps
     - 16.7 ps
     - 39.7 ps
     - 20.2 ps
   * - FF
     - 13.5 ps
     - 13.8 ps
     - 31.1 ps
     - 16.3 ps

The APB inputs have the largest term because their paths into the ``pclk``
registers are long, which their 4 ns budgets allow.

``make check-pair`` joins two instances through the views at SS and FF, with
``east_data`` of the west instance on ``west_data`` of the east instance, and
checks the chain as sign-off checks the block: the derate above on every arc,
25 ps setup and 8 ps hold uncertainty, and the capture term on top of both. On
the views of the global-route database above, the chain kept 412.0 ps of setup
and 205.1 ps of hold slack at SS, and 592.2 ps and 96.7 ps at FF.

Constraints
-----------

The committed constraints (``constraints/ladysmith_lin_func.sdc`` and
``_shift.sdc``) count every port delay from the mean clock arrival, which the
helper of the sign-off command finds on the layout. The copies in
``build/views`` stand alone. Each mode and corner has its own
(``ladysmith_lin_func_SS.sdc`` and so on), with the register clock pin that the
helper chose at that corner written in as the reference pin, and the clocks set
propagated as the helper sets them. The copies contain no ``source`` command.

``make check-sdc`` reads the committed constraints as sign-off reads them, one
openroad session a mode and corner on the routed layout, and then the copy in a
session in which ``source`` is refused. The port slacks of the two must be equal
on every port path. The copies belong to the database and the parasitics that
they were written from, because the register nearest the mean differs between
corners and layouts (SS and TT chose different registers on the global-route
database of the base run), so a new layout needs new copies.
