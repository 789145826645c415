Integration notes
=================

Sixteen instances of ``ladysmith_lin`` are abutted in four rows of four bands.
In each row ``east_data`` of one instance meets ``west_data`` of the next
straight across, and the neighbors share their supply straps. The notch at the
north-west corner (51.84 by 36.72 um) is left free for the band's clock divider
and deskew. Every figure below comes from run r06 unless it names another run.

Outline and abutment
--------------------

The LEF (``build/views/ladysmith_lin.lef``) is 224.64 by 108.00 um. Its
obstructions cover the L on every layer and leave the notch free, so the chip
can place the clock divider there. Two instances abut when the second is placed
at x = 224.64 um: the whole west edge of the second (0 to 71.28 um) then touches
the east edge of the first, which runs the full 108.00 um, and neither reaches
into the other.

Signals use M2 to M7. The 32 ``east_*`` outputs and the 32 ``west_*``
inputs are M4 pins at the same heights on the two edges, so each output meets
its partner on the same layer and track. The other pins are M5 pins on the
south and north edges, and ``clk`` is an M5 pin on the south face of the notch.
``make check-abutment`` reads these rules from the LEF and fails on a ``west_*``
pin moved by one track (``make check-abutment-fault``).

.. include:: ports.rst

Power
-----

The supply pins are the whole M9 straps, 1.6 um wide, one ``VDD`` and one
``VSS`` in every 17.28 um of width: ``VSS`` 4.32 um and ``VDD`` 12.96 um from the
west edge in each pitch. The pitch divides the width, so the straps run on at
17.28 um across the abutment. M8 carries horizontal straps of the same width
every 18.00 um, at the same heights in every instance. From release 1.2 the LEF
gives them as a second port of each supply pin, under the M8 obstruction as the
M9 straps are under theirs. Each M8 strap stops at the outermost M7 strap of its
net: ``VSS`` 1.89 um inside the west edge and 6.21 um inside the east edge,
``VDD`` the other way round. The straps of abutted instances therefore line up
but stay 8.10 um apart, and are joined only through M9. The chip feeds M9
from its own upper layers or bumps. The abutment check reads the M9 pitch, the M8
pitch and the M8 line-up across the east edge.

Clocks
------

``clk`` enters on the south face of the notch and ``pclk`` on the south edge.
Every port budget counts from the mean clock arrival at the block's registers,
so the chip balances instances by that arrival. The figures are those of the
r06 sign-off run (``clock_arrival_*`` in its report, the same in both modes),
on extracted parasitics with the port driver and derates of the constraints.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival
     - ``pclk`` mean arrival
   * - SS
     - 311.9 ps
     - 347.2 ps
   * - TT
     - 226.1 ps
     - 257.1 ps
   * - FF
     - 178.4 ps
     - 204.3 ps

``pclk`` passes a delay chain of eight BUFx4 buffers at its pin, which brings its
registers near the ``clk`` arrival for scan shift, where one tester clock drives
both pins. The chain is sized on the placement estimate, on which the two means
were equal; routed, ``pclk`` arrives 35 ps after ``clk`` at SS. At SS, with
nominal delays from the ``clk`` pin, the tree's insertion is 282.3 ps and its
skew 47.9 ps over 6,759 registers
(``make check-clock``).

In shift mode one tester edge is taken to reach both clock pins at once. On
release 1.4's hand-off database (r09, ``make shift-crossing``) the worst hold
from ``clk`` to ``pclk`` is +71.2, +39.3 and +21.0 ps at SS, TT and FF, and from
``pclk`` to ``clk`` +62.1, +43.7 and +27.3 ps. The chip must therefore deliver
``pclk`` no more than 21.0 ps after ``clk``, and ``clk`` no more than 27.3 ps
after ``pclk``, at the pins in shift mode. ``clk`` comes through the band's
divider in the notch and ``pclk`` from the APB tree, so the chip balances the two
for the tester clock.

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
   * - ``x2.5slew30``
     - 2.5 times the interface load
     - 30 ps
   * - ``x6slew40``
     - 6 times the interface load
     - 40 ps

The views therefore hold from half to six times the interface load (1.5 to
18 fF on ``east_*``, 5 to 60 fF elsewhere) and for input slews up to 40 ps, with
load and slew changed alone and together. Outside that range the tables are
extrapolated from their last two points, which is not checked. ``x2.5``,
``slew30`` and ``x2.5slew30`` fall between table points and show the error of
interpolation; ``x6slew40`` lies on the tables' far corner. On the r06 hand-off
database the worst difference over the 12 conditions was 0.7 ps at every corner
(``make check-views`` at 0cb5c1e), as on r05's.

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

The timing views of both SRAMs are typical only (TT, 0.7 V, a constant 218 ps
access), and they are used at SS and FF with a 10% derate on the macros
(``constraints/ladysmith_lin.sdc``, SRAM derate, and ``flow/config.mk``). The SS
and FF slack of the paths through the six SRAMs is therefore an estimate. These
are the paths into the capture read registers and the kernel bank's shadow entry,
and hold at the SRAM pins.

``make check-pair`` joins two instances through the views at SS and FF, with
``east_data`` of the west instance on ``west_data`` of the east instance, and
checks the chain as sign-off checks the block: the derate above on every arc,
25 ps setup and 8 ps hold uncertainty, and the capture term on top of both. On
the views of r06, the chain kept 439.1 ps of setup and 191.1 ps of hold slack at
SS (capture term 17.8 and 18.1 ps), and 609.7 ps and 92.1 ps at FF (10.6 and
10.9 ps). The views of r06 agree with flat timing within 0.7 ps at SS, TT and FF
under every condition above (worst at ``north_data[9]`` hold, 2.5 times the
interface load).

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
