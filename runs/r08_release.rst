r08: release 1.3, the kernel write after an APB reset as a second functional ECO
=================================================================================

``make release NUM_CORES=12`` ran in a clean clone of commit 586256d, laid
beside the development checkout so that the lock check compares, with an empty
build folder, from synthesis at 16:41 UTC on 2026-12-24 to the end of the
release runs at 20:12. The target rebuilds release 1.1's database from the
frozen RTL (16a881a), flow and constraints, runs the functional ECO of release
1.2 on it, runs the second functional ECO (``make func-eco2``) on release 1.2's
hand-off, builds the views from release 1.3's database, runs the three sign-off
configurations side by side at four threads each, every own check and failure
demonstration on release 1.3's database, and then the sign-off command with
``--release`` on all three. Nothing was set by hand, stopped or restarted, and
no variable was given beyond the thread count.

Failing case and cause
----------------------

A calibration whose kernel write falls within about four ``clk`` cycles after an
APB reset wrote entry 0 with tag 0 (review finding E2). The APB reset clears
CAL_TARGET and CAL_TAG at the fourth ``pclk`` edge after ``presetn`` falls, while
the abort reaches the sequencer four ``clk`` edges after the hold rises, and the
kernel write read the two registers directly. The testbench run
``kernel_write_reset`` sweeps an APB reset from six ``clk`` cycles before to six
after the kernel write, at ``clk`` 833 ps and at 100 ns against ``pclk`` at
10 ns. On release 1.2's RTL (the frozen RTL with the first patch) it fails at
offsets 0 to 3 with entry 0 overwritten (BENCH FAIL, 16 errors); on release
1.3's it passes. The sign-off's fault run puts release 1.2's ``apb_control.sv``
and ``calibration_engine.sv`` back into the patched copy and sees the bench fail.

The phasor table: ``rtl/apb_control.sv`` declares twelve entries and read them
as ``phasor[phasor_index]`` with a four-bit index, from which the front end
builds sixteen. Release 1.2 kept 72 registers of entries 12 to 15.

Review finding E3 (power-up with ``clk`` at 100 ns) is not fixed:
``make check-four-state-slow`` fails on releases 1.2 and 1.3 and stays out of
``make checks``. R5 (two APB resets in quick succession) is open as well and is
shown by ``make check-reset-pair``.

Change
------

``eco/calibration_reset.patch``, applied after ``eco/reset_handshake.patch``,
copies CAL_TARGET and CAL_TAG into 23 engine registers (``kernel_write_entry``,
``kernel_write_tag``) when a calibration starts, and the kernel write uses the
copies. The phasor table is read entry by entry, so that synthesis builds
twelve. ``make func-eco2`` makes the change on release 1.2's hand-off database:
the cones of the 23 registers from the patched synthesis, the loads of
CAL_TARGET and CAL_TAG on the kernel memories' multiplexer moved to the new
registers, the 72 phantom phasor registers and the eleven hold buffers left
without loads taken out, the new registers stitched into the chain of
``clknet_leaf_15_clk_regs``, buffers for the 46 loads of the new ``cal_start``
net and the 23 new scan enables, hold checked on the extracted values, and only
the changed nets routed, every other wire held.

The stage's summary (``stage/edit.txt``): 103 cells added (23 registers, 47
next-state gates, 24 inverters for the true sense of QN-only registers, four
buffers on ``cal_start``, two in front of the new scan enables, three shift hold
buffers), 83 removed (72 registers, 11 hold buffers), 0 resized, 461 nets
changed (174 of them under new cells), 83 nets removed; the routing stage also
releases ``net6097``, the scan net into ``capture_index[1]``, which held stops
``detailed_route`` on DRT-1231.

Development runs
----------------

Three development runs of the stage on r07's release 1.2 database came first.
The first put the 23 new registers on a leaf of the gated
``u_calibration.solver_clk``, because the stage sorted flops into ``pclk`` and
everything else: ``equiv`` and ``rtl`` found the 23 registers' next states
different, and gate simulation failed every bench run (a stale target at the
kernel write). It also left the 46 loads of ``cal_start`` on one OR3
(``electrical``: 46 pins over the 0.32 ns slew limit, 0.498 ns at SS, and one
over the capacitance limit). The stage now traces each register's clock back
through the tree's buffers to its root, and buffers a new net over 16 loads.
The second run failed ``electrical`` only, with 33 pins over the slew limit
(0.338 ns) on the base scan enable net that took the 23 new scan enables; such
loads now get buffers of their own. The third gave SIGNOFF PASS and its
figures were recorded; r08 rebuilt its edited and routed databases to the same
bytes.

Routing
-------

Release 1.2's stage, unchanged, routed as in r07: 85 nets, the router check
found four markers on ``net3893`` after round 1, and round 2 routed it again
(13.8 and 13.3 min a round). Its edited, routed and final databases
are the same bytes as r07's, and so is the base database.

Release 1.3's stage held 66,502 nets (19,828 within 3 um of the new guides as
fixed copies of their wires, the rest as special wiring) and routed 462 in one
round: 0 violations after 10.7 min of detailed routing, every held wire put back
and compared, 0 antenna violations, peak memory 20.5 GB, 14.7 min in all. The
router check found 88 markers in its 31 windows, 6 of them on the new wiring,
and none of the 6 was found again in a window centred on it, so none counts::

    func eco route: [  876.2 s] router check on 31 windows, 88 markers, 0 on the new wiring
    func eco route: [  876.2 s] 6 markers on the new wiring not found again in windows centred on them:
    func eco route: [  882.9 s] round 1: 462 nets routed, 0 released, 66502 held, peak memory 20.5 GB, check 20.5 GB

Sign-off's ``drc`` and ``routing`` checks pass on the result.

Base, release 1.2 and release 1.3
---------------------------------

Every column is from r08 (sign-off ``report.json`` of each configuration unless
a row names another source). Setup and hold slacks include 25 ps setup and 8 ps
hold uncertainty and the 5% derate of the constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - base (release 1.1)
     - release 1.2
     - release 1.3
   * - placed cells, cell area
     - 67,054, 8,637.3 um2
     - 67,052, 8,633.3 um2
     - 67,072, 8,620.7 um2
   * - registers, synthesized cells
     - 7,470, 58,095
     - 7,465, 57,078
     - 7,408, 57,293
   * - cells added, removed, moved
     - 
     - 14, 16, 0
     - 103 (goal at most 103), 83, 0 (goal 0)
   * - nets rerouted (sign-off ``goals``)
     - 
     - 99 (goal at most 120)
     - 539 (goal at most 545); the stage counts 544 and ``net6097``
   * - func setup at SS, TT, FF
     - +45.7, +251.0, +278.7 ps
     - +45.7, +250.9, +278.8 ps
     - +45.2, +251.4, +278.9 ps
   * - func and shift hold at SS, TT, FF
     - +36.5, +23.2, +14.9 ps
     - +36.4, +23.1, +14.9 ps
     - +36.6, +24.2, +14.9 ps
   * - shift setup at SS (``scan_en`` timed)
     - +1,682.3 ps
     - +1,682.5 ps
     - +1,682.5 ps
   * - mean clock arrival at SS, ``clk`` and ``pclk``
     - 311.9, 347.2 ps
     - 312.0, 347.3 ps
     - 312.1, 348.0 ps
   * - clock skew, port skew, clock slew at TT
     - 42.8, 21.8, 19.1 ps
     - 42.7, 21.9, 19.1 ps
     - 43.0, 22.3, 30.6 ps
   * - ``clk`` insertion and skew at SS (``make check-clock``)
     - not run on the base
     - not run on release 1.2 in r08 (r07: 282.4, 48.0 ps)
     - 282.8, 48.7 ps
   * - power at TT (workload run), leakage
     - 58.01 mW, 0.878 mW
     - 57.96 mW, 0.878 mW
     - 58.00 mW, 0.877 mW
   * - worst static IR drop
     - 6.98 mV (1.00%)
     - 6.98 mV (1.00%)
     - 6.98 mV (1.00%)
   * - wire length, vias, router violations, DRC
     - 286,057 um, 614,210, 0, clean
     - 286,126 um, 614,190, 0, clean
     - 286,788 um, 614,863, 0, clean
   * - line and branch coverage, mutants caught
     - 98.1%, 96.8%, 100%
     - 98.4%, 97.0%, 96.7%
     - 98.4%, 97.0%, 96.7% (the one survivor is the same in both)
   * - scan shift (``make check-scan``)
     - not run on the base
     - not run on release 1.2 in r08 (r07: 7,410 flops)
     - 8 chains, 7,361 flops, no mismatch
   * - routing rounds, run time
     - synthesis to final GDS 16:41 to 17:43, 62 min
     - 2 rounds; stage 17:45 to 18:23, 38 min
     - 1 round; stage 18:23 to 18:58, 35 min (synthesis, edit 5 min, func repair session 4, routing 15, final report and timing 10)

Clock slew at TT rose to 30.6 ps. The 23 new registers hang on one leaf of the
register tree (``clknet_leaf_15_clk_regs``), which is the likely cause but was
not traced to the pin. The limit is 60 ps.

Sign-off
--------

The three configurations ran side by side at four threads each::

    SIGNOFF PASS ladysmith_lin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ladysmith_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ladysmith_lin_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The lock check compared in all three (``files: 0 of 1 locked files are missing
or changed``), since the clone lay beside the development checkout. In release
1.3's run: frozen 5 of 5 (pins, pin order, outline and placement, 0 changes,
with the 72 phasor registers and 11 hold buffers excepted), goals 8 of 8, equiv
6 of 6 (7,367 of 7,367 registers' next states proved equal to the patched
synthesis), rtl 6 of 6 (7,411 of 7,411 registers' next states proved equal to
the patched RTL, no compare point left to random runs; release 1.2's run still
leaves 72 of 7,556 to random runs), bench 16 of 16, gatesim 24 of 24, coverage
and mutants as in the table (survivor 22, a stuck-at-0 on ``command_kind[0]``
in the window write decode, equivalent by reasoning since the decode is sampled
only with a window request, which only kinds 1 and 2 raise), faults 1 of 1
(release 1.2's RTL back fails ``kernel_write_reset``: "apb reset at kernel
write 0, clk 0.833 ns: entry not written, but the write comes first"), record
21 of 21 against the development run's recorded figures.

Own checks on release 1.3's database, each followed by its failure
demonstration, which reported its own FAIL verdict::

    scan shift: PASS, 8 chains, 7361 flops, 0 mismatches
    nominal: four state: PASS, 809 samples, 0 unknown, 9 reads
    near: four state: PASS, 901 samples, 0 unknown, 9 reads
    reset sweep: clk 30, 50 and 100 ns, kind 0 and 1: 0 of 101 cases failed in each
    slvt share: PASS, 4.43% (2969 of 67072 cells), limit 35%
    clock insertion: PASS, 282.8 ps insertion (limit 350), 48.7 ps skew (limit 80), 6782 registers at SS, extracted
    view SS, TT, FF: PASS, 5228 port checks under 12 conditions, worst difference 0.7 ps at north_data[9] hold (x2.5) (limit 5), 0 beyond
    abutted pair SS: PASS, chain setup 438.9 ps, hold 191.4 ps over 32 bits
    abutted pair FF: PASS, chain setup 609.5 ps, hold 92.3 ps over 32 bits
    stand-alone constraints: PASS at SS, TT and FF in both modes, 449 (func) and 454 (shift) port checks, largest difference 0.000 ps
    abutment_check: all passed
    route confirm: PASS (5 markers of _046767_ not found again, a planted short found)

    scan shift: FAIL, 1 of 8 chains, 504 mismatches
    four state: FAIL, 7279 samples, 0 unknown, 0 wrong in reset, 8 reads wrong
    slvt share: FAIL, 52.21% (35020 of 67072 cells), limit 35%
    clock insertion: FAIL, 356.5 ps insertion (limit 350), 122.4 ps skew (limit 80), 6782 registers at SS, extracted
    view SS: FAIL, 5228 port checks under 12 conditions, worst difference 272.8 ps at scan_out[1] setup (x6slew40) (limit 5), 5222 beyond
    abutted pair SS: FAIL, chain setup 438.9 ps, hold -671.1 ps over 32 bits
    stand-alone constraints func SS: FAIL, 449 port checks, largest difference 370.817 ps at apb_paddr[9] setup
    abutment check: 1 failed, for a west pin one track off and for an M8 strap one track off

The listed misses, run in the development checkout on the third development run's database (its edited and routed
databases are the same bytes as r08's), fail as stated: ``make
check-four-state-slow`` (``clk`` 100 ns, E3) and ``make check-reset-pair``
(10, 30 and 30 of 351 cases at ``clk`` 30, 50 and 100 ns, R5).

The release runs followed on the same databases (``--release``: the release
bars, nothing may be open), side by side, from 19:50 to 20:12::

    SIGNOFF PASS ladysmith_lin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ladysmith_lin_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ladysmith_lin_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The three ``report.json`` files read verdict PASS, release true, and no check
left unrun; in each, the lock check compared and the record check found every
figure within 2% of ``runs/signoff.csv``. ``make release`` ended without an
error.

Not run in r08: the own checks on the base and release 1.2 databases (r06's and
r07's figures stand for them), the view and pair checks beyond six times the
interface load or 40 ps of input slew, and a recording run (release 1.3's
figures were recorded from the third development run, whose databases are the
same bytes). The layout picture in the README was drawn after the run from
r08's release 1.3 GDS with the command of ``make image``.
