r09: release 1.4, responses held through a reset as a third functional ECO
===========================================================================

r09 ran in one clean clone laid beside the development checkout, with an empty
build folder at its start, at 12 threads, in three steps at three commits of one
branch. Each stage completed once; the base's clock tree stage, stopped in the
first step, ran again from its beginning in the second. A stage is redone only when the hash of its inputs
changes, and the later commits changed no input of a stage that had run: the
stage stamps were recomputed before ``make release`` and only the patched
copies' source stamp moved (``tb/pending`` removed), which copies the sources
again and synthesizes nothing.

* ``make func-eco2`` at 7bed736 from 05:33 UTC on 2026-12-25, stopped at 05:49
  in the base's clock tree stage, because the release 1.4 stage needed a change
  of ``flow/func_eco_cones.py``, an input of the release 1.2 and 1.3 edits that
  had not run yet. The change gives the same cones for both (compared on their
  synthesized netlists).
* ``make func-eco3`` at fcad276 from 05:50 to 08:35: the base from its clock
  tree on (synthesis, floorplan and placement of the first step kept), release
  1.2, release 1.3 and release 1.4.
* The record of release 1.4's figures (``signoff run --record``, see Sign-off),
  then ``make release`` at ebb9b30 from 08:46: views, the four sign-off runs side
  by side at three threads each, every own check and failure demonstration on
  release 1.4's database, and the four ``--release`` runs, to 10:23 (97 min).

Failing case and cause
----------------------

A core reset whose ``rst_n`` falls in the first 21 ns after a command or
calibration acknowledge rises resets the responder in ``apb_control``, which
then sets ``response_error`` in state BLOCKED while the APB side still sees the
acknowledge high and the core reset not yet, and takes the answer (review
finding H1). ``make check-response-hold`` drops ``rst_n`` 0 to 30 ns after the
acknowledge rises in 50 ps steps, low for 50 ns, at the nominal clocks, for a
window read, a capture read and the end of a calibration, and requires every
bit that the APB side takes to equal its value when its acknowledge rose::

    release 1.3  response hold: window read: 368 of 601 cases failed
                 response hold: capture read: 366 of 601 cases failed
                 response hold: calibration end: 334 of 601 cases failed
    release 1.4  response hold: 0 of 3 kinds failed (551, 567 and 601 completed,
                 50, 34 and 0 cut by the reset with PSLVERR)

E3 and R5 (the APB reset hold ending on a stale answer) need ``clk`` far below
its rating and are closed by the ``presetn`` minimum of the specification (four
``pclk`` cycles and four ``clk`` cycles plus three ``pclk`` cycles), with no RTL
change.

Change
------

``eco/response_hold.patch``, applied after the first two patches, keeps a
responder's state and acknowledge through a reset while it holds a given answer
and its request is high. The term is a reset of its own (``restart``) ahead of
the state machine. Written inside the reset branch, synthesis had mapped the six
registers to a flop type with the enable over the reset (``$_SDFFCE_``), whose
names the database does not hold, and the stage would have placed new registers
beside the old ones. The new cones read eight gate outputs through an inverter,
which ``func_eco_cones.py`` had refused; it now copies such an inverter as a gate.

The stage's summary (``stage/edit.txt``): 71 cells added (61 next-state gates,
eight inverters for the true sense of QN-only registers, two buffers in front of
seven and five new loads on two old nets), 33 removed (the old cones' gates), 0
resized, 195 nets changed (142 of them under new cells), 33 nets removed. No
hold buffer was needed on the extracted values::

    eco shift repaired FF: setup 1826.0 ps, hold 14.9 ps, 0 hold misses, 0 under the margin
    func eco: 0 hold buffers in front of endpoints under the margin

Routing
-------

Release 1.4's stage held 66,807 nets (15,355 within 3 um of the new guides as
fixed copies of their wires) and routed 195 in one round: 0 violations after
10.9 min of detailed routing, every held wire put back as it was, 0 antenna
violations, peak memory 19.4 GB. The router check found 28 markers in its 23
windows, none on the new wiring::

    func eco route: [  786.1 s] router check on 23 windows, 28 markers, 0 on the new wiring
    func eco route: [  792.6 s] round 1: 195 nets routed, 0 released, 66807 held, peak memory 19.4 GB, check 19.4 GB

The stage took 32 minutes (edit 4.5, repair 4, routing 13.2, final report, GDS
and timing 10). Release 1.2's and 1.3's stages ran as in r08: release 1.2 in two
rounds (85 nets, four markers on the new wiring after round 1), release 1.3 in
one (462 nets, 88 markers, none on the new wiring), with the same stage counts
and timing as r08's. The r08 databases were not at hand to compare bytes.

Sign-off
--------

Before ``make release`` the figures of release 1.4 were written to
``runs/signoff.csv`` by ``signoff run signoff/ladysmith_lin_eco3.toml --record``,
first with ``--only bench,size,slack,power,routing,exceptions,constrained,goals``
(16 figures written; ``goals`` failed there because the goal figures come from
checks that run left out) and then with ``--only placement,frozen,goals`` (the
three area figures). The four sign-off runs of ``make release`` then compared
every configuration with that record::

    SIGNOFF PASS ladysmith_lin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ladysmith_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ladysmith_lin_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ladysmith_lin_eco3: 31 passed; not applicable: antenna, rebuilt, levels

The lock was compared in all four. In release 1.4's run ``rtl`` proves 7,411 of
7,411 registers' next states equal to the RTL and ``equiv`` 7,367 of 7,367 equal
to the synthesized netlist, ``frozen`` allows the 33 removed gates and finds no
cell moved, ``goals`` reads 71 cells added and 225 nets rerouted, and the fault
run (release 1.3's responders put back) sees ``make check-response-hold`` fail.
One mutant survives, as in releases 1.2 and 1.3 (``command_kind[0]`` stuck at 0
in the window-write compare), and the ``mutants`` bar passes with it.

The four ``--release`` runs that followed (nothing may be open) gave the same
verdicts, and their reports read verdict PASS, release true and no check unrun::

    SIGNOFF PASS ladysmith_lin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ladysmith_lin_eco3: 31 passed; not applicable: antenna, rebuilt, levels

Every column is from r09 (sign-off ``report.json`` of each configuration). The
base, release 1.2 and release 1.3 columns equal r08's in every row that r08's
record gives (it has no coverage row).

.. list-table::
   :header-rows: 1

   * - Figure
     - base (release 1.1)
     - release 1.2
     - release 1.3
     - release 1.4
   * - placed cells, cell area
     - 67,054, 8,637.3 um2
     - 67,052, 8,633.3 um2
     - 67,072, 8,620.7 um2
     - 67,110, 8,623.3 um2
   * - registers, synthesized cells
     - 7,470, 58,095
     - 7,465, 57,078
     - 7,408, 57,293
     - 7,408, 56,919
   * - cells added, removed, moved
     -
     - 14, 16, 0
     - 103, 83, 0
     - 71 (goal at most 71), 33, 0 (goal 0)
   * - nets rerouted (sign-off ``goals``)
     -
     - 99
     - 539
     - 225 (goal at most 228)
   * - func setup at SS, TT, FF
     - +45.7, +251.0, +278.7 ps
     - +45.7, +250.9, +278.8 ps
     - +45.2, +251.4, +278.9 ps
     - +45.2, +251.1, +279.6 ps
   * - func and shift hold at SS, TT, FF
     - +36.5, +23.2, +14.9 ps
     - +36.4, +23.1, +14.9 ps
     - +36.6, +24.2, +14.9 ps
     - +36.7, +24.2, +14.9 ps
   * - shift setup at SS
     - +1,682.3 ps
     - +1,682.5 ps
     - +1,682.5 ps
     - +1,682.5 ps
   * - clock skew, port skew, clock slew at TT
     - 42.8, 21.8, 19.1 ps
     - 42.7, 21.9, 19.1 ps
     - 43.0, 22.3, 30.6 ps
     - 42.9, 22.2, 30.7 ps
   * - power at TT, static IR drop
     - 58.0 mW, 6.98 mV
     - 58.0 mW, 6.98 mV
     - 58.0 mW, 6.98 mV
     - 58.0 mW, 6.98 mV (1.00%)
   * - lines, branches, mutants (all, control)
     - 98.1%, 96.8%, 30 of 30, 20 of 20
     - 98.4%, 97.0%, 29 of 30, 20 of 20
     - 98.4%, 97.0%, 29 of 30, 20 of 20
     - 98.4%, 97.0%, 29 of 30, 20 of 20

The worst clock slew at TT, 30.7 ps against a limit of 60, is at the clock pin of
``u_calibration.kernel_write_tag[8]``, one of the 23 registers that release 1.3
put on one leaf of the register tree (sign-off ``clocks``, slew/func/TT).

Own checks on release 1.4
-------------------------

``make checks`` and ``make checks-fault`` ran on release 1.4's database and RTL
inside ``make release``. Every check passed and every failure demonstration
failed as it must::

    scan shift: PASS, 8 chains, 7361 flops, 0 mismatches
    clk100: four state: PASS, 4444 samples, 0 unknown, 0 of 33 registers unknown after the resets, 9 reads
    reset sweep: clk 100.0 ns presetn 430.0 ns kind 1: 0 of 101 cases failed, 0 of them taken up with CORE_RESET clear
    reset pair: mode 1 clk 100.0 ns presetn 430.0 ns kind 1: 0 of 351 cases failed, 0 taken up with CORE_RESET clear, 0 refused while CORE_RESET read 1
    response hold: 0 of 3 kinds failed
    slvt share: PASS, 4.42% (2969 of 67110 cells), limit 35%
    clock insertion: PASS, 282.8 ps insertion (limit 350), 48.6 ps skew (limit 80), 6782 registers at SS, extracted
    view SS: PASS, 5228 port checks under 12 conditions, worst difference 0.7 ps at north_data[9] hold (x2.5) (limit 5), 0 beyond
    abutted pair FF: PASS, chain setup 609.6 ps, hold 92.2 ps over 32 bits
    abutment_check: all passed
    route confirm: PASS
    four-state check, presetn 40 ns (short100): the check failed, as it must
    reset pair, presetn 40 ns at clk 100 ns kind 1: the check failed, as it must
    response hold on release 1.3: the check failed, as it must

The four-state runs cover ``clk`` 833 ps, 11, 30, 50 and 100 ns with every pulse
at its minimum, the reset sweep 606 cases and the reset pair 2,106, all at the
new ``presetn`` minimum. With 40 ns pulses the four-state runs at ``clk`` 30, 50
and 100 ns leave 6, 5 and 7 hand-over registers unknown, and the reset pair
fails 10, 30 and 30 of 351 cases.

``make shift-crossing`` on release 1.4's database, one session a corner::

    shift crossing SS: hold 71.2 ps from clk to pclk
    shift crossing SS: hold 62.1 ps from pclk to clk
    shift crossing TT: hold 39.3 ps from clk to pclk
    shift crossing TT: hold 43.7 ps from pclk to clk
    shift crossing FF: hold 21.0 ps from clk to pclk
    shift crossing FF: hold 27.3 ps from pclk to clk

Not run or not checked
----------------------

The own checks ran on release 1.4's database only; r06's, r07's and r08's
figures stand for the base, release 1.2 and release 1.3. The r08 databases were
gone, so r09's base, release 1.2 and release 1.3 were compared with r08 by their
figures and stage counts only, not byte for byte. The gate-level four-state
simulation was not repeated. ``make check-response-hold`` runs with zero delays
at the nominal clocks and one clock phase a case, and its calibration case ends
with a short burst.

