r01: first synthesis and placement
==================================

The first run of the full RTL through ORFS synthesis, the L-shaped floorplan,
the power grid, scan insertion and placement (``make place``, 8 threads, 9.9
minutes). The tree was commit 7f72d43 with an edit of ``apb_control.sv`` that
was not yet committed; the edit touched the APB read path only.

Synthesis
---------

Synthesis at the WC corner with LVT and SLVT, ``ABC_AREA = 1``, an empty adder
map and ``-noabc`` gave 56,323 cells (``synth_stat.txt``), 7,200 um2. The scan
swap added 514 um2. With ``NUM_ACCUMULATORS`` at 4, the fewest that the
calibration time allows, the design is 8% above the plan's 52,000 cells, so the
planned size was corrected in the specification. The unit figures below come
from each unit synthesized alone with the same libraries; flat synthesis merges
some registers across units, so they do not add up exactly.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - corrector (two lanes, 18 multipliers)
     - 20,753
   * - solver
     - 12,409
   * - quadrature accumulators (4)
     - 4 x 2,857
   * - APB control
     - 2,440
   * - capture (without the memories)
     - 1,812
   * - kernel bank (without the memories)
     - 1,260
   * - stream registers
     - 903
   * - calibration sequencer
     - 303

Floorplan
---------

The outline is derived in ``flow/outline.mk`` from 7,714 um2 of cells and
3,531 um2 of memories at 54% utilization: a die of 224.64 by 108.00 um with a
notch of 51.84 by 36.72 um, and an L-shaped core of 20,939 um2 inside a 2.16 um
margin. The M9 straps repeat every 17.28 um, 13 across the width, so abutted
instances continue the grid.

Results
-------

::

   detailed place report_worst_slack
   worst slack max 47.70
   chain 0: 902 flops, clocks clk pclk
   ...
   chain 7: 903 flops, clocks clk

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed standard cells
     - 58,115 (7,635 um2)
   * - utilization of the L core (cells, taps, memories)
     - 53.3%
   * - region utilization (standard cells): capture, accumulators and solver,
       control, kernel, corrector
     - 19.9%, 37.5%, 57.8%, 47.8%, 45.3%
   * - setup WNS at SS, ideal clocks
     - +40.7 ps, TNS 0
   * - hold at FF before repair
     - -7.6 ps, 29 endpoints
   * - scan
     - 7,199 flops in 8 chains of 902 or 903 elements, 4 lockup latches

``make check-floorplan`` passed on this database and ``check-floorplan-fault``
failed as it must on a copy with one capture memory moved by 3 um. The early
sign-off run on it (``signoff run --early``) gave SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passing.

Not checked here: anything after placement. Hold was not repaired, because
the repair belongs after the clock tree.
