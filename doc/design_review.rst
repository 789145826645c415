Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults they could show with a
failing case. A second set of cases was later found by reading the plan and the
requirements. Each fault below is fixed in the specification. The last column
names the testbench run (``+test=...``) or the flow run that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - After a calibration the capture clock gate closes, so an APB read of a
       captured word returns stale data or never completes.
     - medium
     - The capture gate is open while an APB capture read is pending.
     - ``capture_read``
   * - DR2
     - One own-sample delay cannot align both the capture word (stage 4) and the
       cross product (stage 5), so the cross product used ``u[n+2] v[n]``.
     - medium
     - One delay line with taps at stages 3, 4, 5 and 10.
     - ``workload`` (distinct own and neighbor streams, nonzero cross taps,
       bit-exact)
   * - DR3
     - Calibration time counted from the memory write ends six cycles late.
     - low
     - Counted at the ports, from the first cycle after the last burst word on
       ``south_data``.
     - ``workload`` figure ``cal_cycles``, held to 8,192 by the locked goal
   * - DR4
     - An APB reset in mid-calibration resets the phasor table under a running
       pass, lets a configuration write through while the busy flag is
       re-synchronized, and clears the held data of a waiting window write.
     - high
     - The APB reset, synchronized into ``clk``, aborts the calibration without
       a kernel write and resets the core side of both handshakes; held window
       data have no reset.
     - ``apb_reset``
   * - DR5
     - Gated units never see the synchronous reset, so a solver left in its
       write state writes a random entry once its gate opens.
     - high
     - Every clock gate is open while its domain's reset is asserted.
     - ``core_reset``, gate-level simulation from random starts, four-state run
   * - DR6
     - An asynchronously asserted reset reaches synchronous-reset flops on
       different edges, so a kernel write can be half done.
     - high
     - Reset synchronized on assertion and release, distributed as a timed
       signal; memory enables qualified by it.
     - ``kernel_write_reset``; reset paths timed in ``func``
   * - DR7
     - Location stitching mixes ``clk`` and ``pclk`` flops in one chain, with
       about -120 ps of hold at each hop.
     - medium
     - A lockup latch at each change of clock; both clocks timed together in
       ``shift`` with no crossing exceptions.
     - ``shift`` timing at sign-off, scan shift simulation through every chain
   * - DR8
     - A zero neighbor stream gives the solver a zero divisor, and full-scale
       cross taps are written without an error.
     - medium
     - A divisor below the floor gives zero taps for its term and sets the term's
       error flag, in the RTL and the model.
     - ``errors`` (burst with ``west_data`` at zero)
   * - DR9
     - The accumulators and solver do not fit between the memory row and the
       notch, so placement spreads the shared operand select over about 100 um.
     - medium
     - Their region runs above the memory row and east of the notch to the north
       edge; the kernel memories move beside the corrector; no region above
       65%.
     - floorplan check in CI (region utilization), placed density map
   * - DR10
     - With minimum delays of 0 an abutted pair keeps 16 ps of hold at FF, 2 ps
       short after uncertainty and model error.
     - medium
     - ``east_data`` changes no earlier than 20 ps after the mean clock arrival
       (output minimum delay of -20 ps).
     - abutted-pair check at SS and FF
   * - DR11
     - Read against the clock pin, ``north_data`` must fit the insertion delay
       and clock-to-output into 358 ps and misses by 67 ps.
     - high
     - Every port delay counts from the mean clock arrival at each corner.
     - sign-off timing with port budgets, timing-model check

Points settled in the specification
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Point
     - Decision
     - Covered by
   * - Exact ``cos(0)`` from a 64-entry quarter-wave table
     - Entries at integer phases, ``T[0] = 0``, the peak 2047 formed outside the
       table.
     - ``accuracy`` (planted taps recovered, not only bit-exact)
   * - Active taps after a core reset alone
     - Zero until software writes ``KERNEL_SELECT`` again.
     - ``core_reset``
   * - Kernel bank order when requests meet on one entry
     - The solver's write first, then the open command.
     - ``collisions``

Second review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case in the plan
     - Fix
     - Covered by
   * - 1
     - A presetn pulse of one or two ``pclk`` cycles releases the core side of
       the handshake before the cleared request has crossed, so the core takes
       the stale request as new and executes an arm or a window write.
     - After any reset the core side executes no request until it has seen the
       request low; a request still high is answered with an error.
     - ``apb_reset`` (short pulses with a pending request)
   * - 2
     - The usual 64-entry sine table at half-step phases rotates every phasor by
       pi/256, which leaves about 2.5% of the third harmonic uncorrected, while
       the RTL and a model with the same table still agree bit for bit.
     - Table entries at integer phases, the peak formed outside the table.
     - ``accuracy``

Review of the release 1.2 reset change
--------------------------------------

The reset change of release 1.2 (specification, Resets) was reviewed before its
RTL was final by a reviewer who had not written it, with the clocks and resets
section, the interface's reset outcomes and the proposed change. The reviewer
worked each reset alone and both together, pulses at their minimum, clock ratios
from 1/10 to 12, a request in each phase of both handshakes, the first access
after a reset, ``scan_mode`` and power-up, and showed the faults below in an
Icarus simulation of the whole block (E1 to E4) or by reasoning (E5). The
proposal then forced both acknowledges high while the core side had not taken the
reset; E1 led to the final form, in which no transfer at all is taken up in that
time.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A window write cut by a four-cycle ``presetn`` pulse at ``clk`` 100 ns
       still runs on the core side about three ``clk`` cycles later, while
       WINDOW_DATA writes made right after the reset have already changed the
       data it reads, so the entry gets neither the old nor the cut data (38 of
       61 offsets at 100 ns, 2 at 10 ns).
     - high
     - The APB side takes up no transfer until the core side has been through
       the reset.
     - ``reset_ratio`` (cut window writes followed by WINDOW_DATA writes, 100 ns
       and 10 ns)
   * - E2
     - A calibration whose kernel write falls within about four ``clk`` cycles
       after an APB reset writes entry 0 with tag 0, because CAL_TARGET and
       CAL_TAG reset at once while the abort reaches the engine later. The
       fault is as old as release 1.0 and is not made by the change.
     - high
     - Fixed in release 1.3: the engine copies CAL_TARGET and CAL_TAG into
       registers of its own at the calibration's start (23 flops), and the
       kernel write uses the copies.
     - ``kernel_write_reset`` (an APB reset swept across the kernel write at
       ``clk`` 833 ps and 100 ns)
   * - E3
     - At power-up with ``clk`` at 100 ns, a minimum ``presetn`` pulse that no
       ``clk`` edge samples leaves ``apb_reset_hold`` unknown in a four-state
       simulation, because the answer synchronizer is not reset, and the first
       core access waits without end there. In silicon the flops settle to 0 or
       1 and the core side is reset by ``rst_n`` at power-up too.
     - medium
     - Fixed by a limit in release 1.4, not in the RTL: ``presetn`` is held low
       for at least four ``pclk`` cycles and at least four ``clk`` cycles plus
       three ``pclk`` cycles, at power-up too, so that the core side's answer to
       the pulse has crossed back before the hold can fall. Three RTL fixes
       proposed for release 1.3 failed review (R1 to R4 below, and a third whose
       review found a ``presetn`` pulse well ahead of ``rst_n`` unknown until the
       core reset, and a ``presetn`` during a long core reset stalling the bus).
     - ``make check-four-state`` (``clk`` 833 ps, 11, 30, 50 and 100 ns, each
       pulse at its minimum; 0 of 33 hand-over registers unknown after the
       resets); ``make check-four-state-short`` runs the same at ``clk`` 30, 50
       and 100 ns with a 40 ns pulse and fails (6, 5 and 7 registers unknown)
   * - E4
     - The first access after ``presetn`` rises waits longer than the interface
       stated, since the APB side now waits for the core side to take the reset
       (in the final form a register read takes five or six wait states at the
       nominal clocks and ends within four ``clk`` and nine ``pclk`` cycles
       after ``presetn`` rises, a KERNEL_SELECT write ends 12 and up to 142
       ``pclk`` edges after the reset).
     - low
     - The interface states the wait.
     - ``reset_ratio``
   * - E5
     - Under the release 1.1 rule (``rst_n`` for four ``pclk`` cycles) a 40 ns
       pulse can fall between two ``clk`` edges at ``clk`` 100 ns and reset
       neither domain, and ``STATUS.CORE_RESET`` can read 1 for up to three
       ``clk`` and three ``pclk`` cycles after ``rst_n`` rises.
     - low
     - ``rst_n`` is held for four ``pclk`` and two ``clk`` cycles, and the
       interface states the CORE_RESET delay in both clocks.
     - ``reset_ratio`` (``rst_n`` at its minimum)

Review of the release 1.3 change
--------------------------------

The change of release 1.3 (specification, Resets during a calibration) was
reviewed before its RTL was final by a reviewer who had not written it, with the
clocks, resets and calibration sections, the interface's reset outcomes and the
proposed change. The reviewer worked an APB reset, ``rst_n`` and both in each
phase of a calibration, a KERNEL_SELECT or CAL_TARGET write in the first cycle
after the reset, back-to-back resets, one reset as the other ends, clock ratios
from 1/10 to 12, ``scan_mode`` and power-up in both orders, in Verilator and Icarus
simulations of the whole block with directed benches of its own. The copies of
CAL_TARGET and CAL_TAG (E2) and the twelve-entry phasor table showed no fault:
at every offset of an APB reset across the kernel write, at ``clk`` 833 ps, 10 ns
and 100 ns, the entry was either unchanged or the model's result with its own
tag, and entry 0 was never written. All the faults came from the proposed fix of
E3, which ended the hold also while ``STATUS.CORE_RESET`` was seen high (R1 to
R3). R4 was shown afterwards by the review's own sweep, run on a second
proposal. R5 stands in release 1.3 itself and was shown later by a directed
bench of two APB resets (``tests/review/reset_pair_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A minimum ``presetn`` pulse just as a core reset ends (``clk`` 30 to 100
       ns): the core reset, seen late on the APB side, ends the hold before the
       core side has taken it, a KERNEL_SELECT or ARM in the next cycle starts,
       and the core side's late copy of the reset then cuts it (PSLVERR, or an
       accepted ARM reported ABORTED with no calibration run). Release 1.2
       serves both.
     - medium
     - The term was taken out; the hold logic stays as in release 1.2.
     - ``make check-reset-sweep`` (a ``presetn`` pulse at its minimum swept
       over the end of a core reset at ``clk`` 30, 50 and 100 ns; 0 of 606 cases
       fail on release 1.4)
   * - R2
     - E3 stays open when ``rst_n`` comes first at power-up and the minimum
       ``presetn`` pulse follows its release: the hold is unknown again.
     - medium
     - as R1; closed with E3 by the ``presetn`` minimum of release 1.4
     - ``make check-four-state``
   * - R3
     - The first access after ``presetn`` no longer waits while CORE_RESET
       still reads 1, against the interface's statement of the wait.
     - low
     - as R1
     - ``make check-reset-sweep``
   * - R4
     - The second proposal held both stages of the answer path high through a
       core reset, so that its value is known after the power-up core reset.
       The core side's answer then stays high for some ``clk`` cycles after a
       core reset ends, and a minimum ``presetn`` pulse in that time (166 to 224
       ns after ``rst_n`` rises at ``clk`` 50 ns, 30 of 101 offsets; 2 of 401 at
       100 ns) ends its hold on that stale answer, while the core side takes
       the hold up a cycle later and cuts the next transfer (PSLVERR). By
       reasoning, not simulated, the same race stands in release 1.2 for two
       APB resets in quick succession.
     - medium
     - Not taken into release 1.3. A fix needs an answer that names the reset
       it answers, such as a phase bit toggled by each APB reset and echoed by
       the core side.
     - ``make check-reset-sweep``, which failed 30 of 101 cases at ``clk`` 50
       ns on the second proposal
   * - R5
     - Two 40 ns ``presetn`` pulses in quick succession, the race that R4
       stated by reasoning, shown on release 1.3 by a directed bench: the
       second pulse raises the hold while the core side's answer to the first
       is still high, the hold ends on that answer, and the core side takes
       the short hold up after the next transfer has started. A KERNEL_SELECT
       write then ends with PSLVERR, or an ARM is reported ABORTED with no
       calibration run. With the second pulse 0 to 700 ns after the first in
       2 ns steps, 10, 30 and 30 of 351 cases fail at ``clk`` 30, 50 and 100
       ns, for either access. Release 1.2 has the same hold logic.
     - medium
     - Closed by the ``presetn`` minimum of release 1.4 (see E3): each pulse
       lasts until the core side's answer to it has crossed back, so no hold
       can end on the answer to an earlier one.
     - ``make check-reset-pair`` (both pulses at the minimum: 0 of 351 cases at
       ``clk`` 30, 50 and 100 ns, for either access); ``make
       check-reset-pair-fault`` runs 40 ns pulses and fails (10, 30 and 30 of
       351)

Faults found in release 1.3
---------------------------

Two faults at the domain boundary of ``apb_control`` were shown on release 1.3
by simulation of the whole block after its release. H1 needed an RTL change,
which release 1.4 makes as a functional ECO. The other is E3 and R5 above, which
the ``presetn`` minimum of release 1.4 (specification, Resets) closes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A core reset whose ``rst_n`` falls in the first 21 ns after a command
       or calibration acknowledge rises resets the responder, which then sets
       ``response_error`` while the APB side, which still sees the acknowledge
       high and not yet the reset, can take the answer. The bit changes as it
       is sampled. With zero delays the read ends with PSLVERR, but a path
       difference inside the crossing bound or a metastable flop lets a window
       read end without PSLVERR and with stale WINDOW_DATA, or leaves STATUS
       with DONE and ABORTED both set. Release 1.3 takes a changed bit at 368,
       366 and 334 of 601 offsets (window read, capture read, end of a
       calibration).
     - high
     - Release 1.4: a responder in reset keeps an answer already given (state,
       acknowledge and response) until its request falls, and answers a request
       without an answer with an error as before.
     - ``make check-response-hold`` (0 of 601 offsets in each kind on release
       1.4); the sign-off fault ``release_1_3_responders`` and ``make
       check-response-hold-fault`` put release 1.3's responders back and see it
       fail

