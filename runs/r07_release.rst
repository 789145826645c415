r07: release 1.2, the reset hand-over as a functional ECO
=========================================================

``make release NUM_CORES=12`` ran in a clean clone of commit f93eea8 with an
empty build folder, from synthesis at 02:47 to the end of the release runs at
about 05:15 UTC on 2026-12-24. The target rebuilds release 1.1's database from
the frozen RTL (16a881a), flow and constraints, hands it off, runs the
functional ECO stage on it (``make func-eco``: the patched RTL synthesized, the
netlist change, placement of the new cells, repair of the new paths, routing of
the changed nets only, final report, GDS and timing), builds the views from the
ECO'd database, runs both sign-off configurations side by side, every own check
and failure demonstration on the ECO'd database, and then the sign-off command
with ``--release`` on both. Nothing was set by hand, stopped or restarted, and
no variable was given beyond the thread count. The machine was new this
session; the base flow took 52 minutes from synthesis to the final report,
against 1 h 57 min for r06 on the earlier machine.

A first attempt at 56fc771 stopped in the ECO stage's placement ("no free sites
near eco_unused_entry_tie"); its cause and the fix (f93eea8) are in
``eco_trials.rst``. Nothing of that attempt was kept: r07 began from an empty
build folder.

Failing case and cause
----------------------

With ``clk`` slower than ``pclk`` (100 ns against 10 ns), a ``presetn`` pulse of
four ``pclk`` cycles, the specification's minimum for release 1.1, can fall
between two ``clk`` edges. ``u_apb_reset_sync`` never samples it, so the core
side of the command handshake is not reset: ``u_command_responder`` stays in
EXECUTE for the command the reset cut, while the APB side, reset to IDLE, raises
the next request. The bench run ``reset_ratio`` shows it on the frozen RTL
(BENCH FAIL, 74 errors: three hung transfers, PSLVERR or a stale word on capture
reads, a tap load taking effect after the reset, and cut window writes that land
data written after the reset). The waveform and the probe are in
``eco_trials.rst``.

Change
------

``eco/reset_handshake.patch`` holds an APB reset toward the core side
(``apb_reset_hold``) until the core side's copy of it comes back through a new
two-flop synchronizer (``u_apb_reset_taken_sync``), and the APB side takes up no
transfer until then (an AND3 on the buffered ``apb_psel``). ``rst_n`` is now held
for four ``pclk`` and two ``clk`` cycles. Three new scan flops join the chain of
``clknet_leaf_6_pclk``; the new ``clk`` to ``pclk`` path gets four hold buffers.
The 16 registers of the unused phasor entries 12 to 15 that the patched
synthesis drops are taken out, their scan loads moved to their scan inputs and
their read multiplexer inputs tied low by one TIELOx1 cell. The ECO stage's
summary (``stage/edit.txt``): 14 cells added, 16 removed, 0 resized, 19 filler
cells removed, 85 nets routed (26 of them under new cells), 16 nets removed.

Base against ECO
----------------

Both columns are from r07 (sign-off ``report.json`` of each configuration
unless a row names another source). Setup and hold slacks include 25 ps setup
and 8 ps hold uncertainty and the 5% derate of the constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - base (release 1.1 database, rebuilt)
     - ECO (release 1.2 hand-off)
   * - placed cells, cell area
     - 67,054, 8,637.3 um2
     - 67,052, 8,633.3 um2
   * - registers, synthesized cells
     - 7,470, 58,095
     - 7,465, 57,078 (patched RTL)
   * - cells added, removed, moved (sign-off ``frozen`` and ``goals``)
     - 
     - 14 (goal at most 14), 16, 0 (goal 0)
   * - nets rerouted (sign-off ``goals``)
     - 
     - 99 (goal at most 120); the stage counts 101 (85 routed, 16 removed)
   * - func setup at SS, TT, FF
     - +45.7, +251.0, +278.7 ps
     - +45.7, +250.9, +278.8 ps
   * - func hold at SS, TT, FF
     - +36.5, +23.2, +14.9 ps
     - +36.4, +23.1, +14.9 ps
   * - shift setup at SS, TT, FF (``scan_en`` timed)
     - +1,682.3, +1,774.9, +1,825.9 ps
     - +1,682.5, +1,775.0, +1,826.0 ps
   * - shift hold at SS, TT, FF
     - +36.5, +23.2, +14.9 ps
     - +36.4, +23.1, +14.9 ps
   * - mean clock arrival, ``clk`` and ``pclk``, at SS
     - 311.9, 347.2 ps
     - 312.0, 347.3 ps
   * - clock skew, port skew, clock slew at TT
     - 42.8, 21.8, 19.1 ps
     - 42.7, 21.9, 19.1 ps
   * - ``clk`` insertion and skew at SS (``make check-clock``)
     - not run on the base in r07 (r06: 282.3, 47.9 ps)
     - 282.4, 48.0 ps
   * - power at TT (workload run), leakage
     - 58.01 mW, 0.878 mW
     - 57.96 mW, 0.878 mW
   * - worst static IR drop
     - 6.98 mV (1.00%)
     - 6.98 mV (1.00%)
   * - wire length, vias, router violations, DRC
     - 286,057 um, 614,210, 0, clean
     - 286,126 um, 614,190, 0, clean
   * - scan shift (``make check-scan``)
     - not run on the base in r07 (r06: 8 chains, 7,423 flops)
     - 8 chains, 7,410 flops, no mismatch
   * - run time
     - synthesis 02:47 to final report 03:39, 52 min
     - edit 3 min, routing 26 min (two rounds of 13.5 and 12.5 min), report,
       GDS and timing 8 min; 37 min from 03:42 to 04:19

Routing
-------

The route stage held 66,859 nets: 20,750 within 3 um of the new guides as fixed
copies of their wires, 46,109 as special wiring. Round 1 routed the 85 nets with
0 violations; the router check in a new session then found four markers on one
new net alone (``net3893``, M3 end-of-line keep-out and spacing at 123.660,
45.869 um), as in every run since trial 4, and round 2 routed that net again
with no marker on the new wiring. Every held wire was put back and compared bit
for bit; 0 antenna violations; peak memory 20.2 GB.

Sign-off
--------

Both configurations ran side by side at 6 threads each
(``build/signoff/ladysmith_lin`` and ``build/signoff/ladysmith_lin_eco``)::

    SIGNOFF PASS ladysmith_lin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ladysmith_lin_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

In the ECO's run: frozen 5 of 5 (pins, pin order, outline, placement with the
16 removed registers excepted), goals 8 of 8, equiv 6 of 6 (against the patched
RTL's synthesis), rtl 7 of 7 (72 of 23,002 compare points, bits of the unused
phasor entries, rest on 20,000 random cycles), crossings 11 of 11, slack 36 of
36, bench 16 of 16, gatesim 24 of 24, coverage (lines 98.4%, branches 97.0%),
mutants (96.7%, control 100%), faults 1 of 1 (the frozen ``apb_control.sv`` put
back fails the bench), record 21 of 21.

The lock check read "there is no ../shared/lock, so nothing was compared"
(N/A): the clean clone lay where no lock folder stands beside it. ``signoff
lock`` in the development checkout at f93eea8 gave LOCK PASS (0 of 1 locked
files missing or changed); the release bars below were run in the clone.

The release runs followed on the same databases (``--release``: the release
bars, nothing may be open; ``build/signoff/release_ladysmith_lin`` and
``build/signoff/release_ladysmith_lin_eco``)::

    SIGNOFF PASS ladysmith_lin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ladysmith_lin_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

Both ``report.json`` files read verdict PASS, release true, and no check left
unrun. In all four runs the record check compared the figures with the
committed ``runs/signoff.csv`` (r06's base figures and trial 4's ECO figures)
and found each within 2%.

A recording run of its own on the same databases followed (``make record
NUM_CORES=12`` in the clone, 05:17 to 05:43 UTC; SIGNOFF PASS for both, the
record check not applicable while recording) and wrote r07's figures to
``runs/signoff.csv``: the base rows came out equal to r06's, and three ECO rows
moved from trial 4's figures (cell area 8,633.24 to 8,633.28 um2, setup slack
45.76 to 45.69 ps, wire length 286,079 to 286,126 um).

Own checks on the ECO'd database, each followed by its failure demonstration,
which reported its own FAIL verdict::

    scan shift: PASS, 8 chains, 7410 flops, 0 mismatches
    four state: PASS, 795 samples, 0 unknown, 8 reads
    slvt share: PASS, 4.43% (2969 of 67052 cells), limit 35%
    clock insertion: PASS, 282.4 ps insertion (limit 350), 48.0 ps skew (limit 80), 6759 registers at SS, extracted
    view SS: PASS, 5228 port checks under 12 conditions, worst difference 0.7 ps at north_data[9] hold (x2.5) (limit 5), 0 beyond
    view TT: PASS, 5228 port checks under 12 conditions, worst difference 0.7 ps at north_data[9] hold (x2.5) (limit 5), 0 beyond
    view FF: PASS, 5228 port checks under 12 conditions, worst difference 0.7 ps at north_data[9] hold (x2.5) (limit 5), 0 beyond
    abutted pair SS: PASS, chain setup 439.1 ps, hold 191.1 ps over 32 bits
    abutted pair FF: PASS, chain setup 609.7 ps, hold 92.1 ps over 32 bits
    stand-alone constraints: PASS at SS, TT and FF in both modes, 449 (func) and 454 (shift) port checks, largest difference 0.000 ps
    abutment check: passed, with the M8 supply ports in the LEF

    scan shift: FAIL, 1 of 8 chains, 453 mismatches
    four state: FAIL, 7343 samples, 0 unknown, 0 wrong in reset, 8 reads wrong
    slvt share: FAIL, 52.21% (35008 of 67052 cells), limit 35%
    clock insertion: FAIL, 356.3 ps insertion (limit 350), 121.9 ps skew (limit 80), 6759 registers at SS, extracted
    view SS: FAIL, 5228 port checks under 12 conditions, worst difference 272.8 ps at scan_out[1] setup (x6slew40) (limit 5), 5221 beyond
    abutted pair SS: FAIL, chain setup 439.1 ps, hold -671.0 ps over 32 bits
    stand-alone constraints func SS: FAIL, 449 port checks, largest difference 370.183 ps at apb_paddr[0] setup

Not run in r07: the own checks on the base database (it is no longer the
hand-off; r06's figures stand for it), and the view and pair checks beyond six
times the interface load or 40 ps of input slew. The layout picture in the
README (``ladysmith_lin_layout.png``) was drawn after the run from r07's ECO'd
GDS with the command of ``make image``.
