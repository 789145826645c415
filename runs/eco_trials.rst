ECO trials: the reset hand-over on r06's database
=================================================

These trials run ``make func-eco`` on a copy of r06's build folder, the release
1.1 database, which a clean ``make release NUM_CORES=12`` at 4634db8 rebuilds
with every figure unchanged. They are development runs (8 threads unless said),
not the release run; r07, the release run, is recorded in ``r07_release.rst``.

Failing case
------------

The new bench run ``reset_ratio`` drives ``clk`` at 100 ns and at 11 ns against
the 10 ns ``pclk``, cuts a capture read, a window write and a tap load with a
``presetn`` pulse of four ``pclk`` cycles at ten offsets 7 ``pclk`` cycles apart,
and makes an access in the first ``pclk`` cycle after the reset. It also cuts a
window write at every offset from 0 to 60 ``pclk`` cycles (at 100 ns and 10 ns)
and writes new WINDOW_DATA right after the reset, and repeats the accesses under
an ``rst_n`` pulse of four ``pclk`` and two ``clk`` cycles. On the frozen RTL it
ends with BENCH FAIL (74 errors): three transfers hang, capture reads end with
PSLVERR or return a stale word, a tap load takes effect after the reset, and at
30 offsets a cut window write lands the new WINDOW_DATA values. On the patched
RTL all twelve bench runs pass (3.9 s together).

A waveform of the hang (window write at offset 42, ``clk`` 100 ns):
``apb_reset_q`` is high from 42.663 to 42.703 us, between the ``clk`` edges at
42.624 and 42.724 us, so ``u_apb_reset_sync`` never samples it and the core side
is not reset. ``u_command_responder`` stays in EXECUTE for the window write. The
APB side, reset to IDLE, sees the acknowledge low and raises the next request (a
capture read) at 42.753 us. The kind under the executing command changes, so the
responder waits for ``capture_read_done``, which never comes, and the read waits
with PREADY low until the bench's timeout.

Change
------

``eco/reset_handshake.patch``: the APB reset sets ``apb_reset_hold``, which the
core side synchronizes as before; its registered copy comes back through a new
two-flop synchronizer (``apb_reset_taken``) and ends the hold. While either is
high the APB side takes up no transfer. Review findings and their tests are in
``doc/design_review.rst`` (E1 to E5).

Trial 1
-------

13 cells added (three registers, four inverters, an AO21, the AND3 on the
transfer select and four hold buffers), no base cell moved, 20 nets routed in 6
minutes with every other wire kept bit for bit, and the slacks of the base
database unchanged (shift and func hold +36.4, +23.1, +14.9 ps at SS, TT, FF;
func setup +45.7 ps at SS). The sign-off command gave SIGNOFF FAIL::

    PASS  frozen       4 of 4 items passed
    FAIL  lvs          6 of 7 items passed
            fail shorts: 3 shorts: _005139_ to net3893, _004242_ to the inside of
            u_apb_control.apb_reset_hold$_DFF_P_, clknet_leaf_218_clk_regs to the inside of
            u_apb_control.u_apb_reset_taken_sync.first_stage$_DFF_P_
    ERROR equiv        5 of 6 items passed
            error registers: 13 of 7437 registers' next states are undecided:
            u_apb_control.phasor[12][0], u_apb_control.phasor[12][15], ...
    FAIL  routing      3 of 8 items passed
    FAIL  goals        6 of 8 items passed

and passed 28 checks, among them slack (36 items), clocks, crossings, bench,
gate simulation, coverage, mutants, DRC, IR drop and the RTL comparison.

Causes, and the fixes in the next trial:

* The new cells went into filler sites under M2 wires of other nets, which the
  router holds as they are, and the flops' own M2 shorted them. The router also
  left four corner-spacing faults between new and held wires. The ECO stage now
  routes again every net whose M1 or M2 shapes lie on a new cell's sites, and the
  router script checks its result in a new session and releases the held nets in
  any fault.
* Synthesis keeps some bits of the unused phasor entries 12 to 15 and drops
  others, differently in each run, and equivalence pairs registers by name. The
  ECO stage takes out the 16 registers that the patched netlist lacks and moves
  their loads to their scan inputs.

Trial 2
-------

At f9641fb. Edit: 13 cells added, 16 registers taken out (all the bits of
phasor entries 12 to 15 that the patched netlist lacks), 19 filler cells
replaced, 23 held nets routed again because their M1 or M2 shapes lie on new
cells' sites, 84 nets routed in all. The detailed route ended with 0 violations
in 10 minutes at 8 threads and every held wire came back as it was. The router
check that follows, in a new session on the written database, then stopped on a
bus bit that it prints without the database's escapes (``check names an unknown
net in net:u_calibration.u_capture.u_sram_3.read_data[14]``), so the stage wrote
no database.

The same check on trial 1's routed database, in a development run of the
router script, found exactly the seven faults that sign-off found, and 12 more
between held nets only. Releasing the held nets in a fault and routing them
again cleared the three shorts and three of the four corner-spacing faults, but
each released net met new corner-spacing faults against its own held
neighbours: 8 faults on the new wiring after the second round and 8 after the
third, where the script stops. The router keeps no corner spacing against the
fixed special wiring that holds the other nets.

Trial 3
-------

At 333b573 the routed signal nets get twice the minimum spacing on M2 to M7
(0.036 um on M2 and M3, 0.048 on M4 and M5, 0.064 on M6 and M7), and the check
finds bus bits by their escaped names. The detailed route with that rule went
from 1,168 violations after its first pass to 117 after its ninth, about three
minutes a pass at 12 threads, and was stopped unfinished when the session's
work was landed. Its check, the final views, timing and sign-off were not
reached.

Trial 4
-------

Development runs of the router script and the ECO sign-off on trial 2's edit
database, at the scripts of bc17b78 except where said.

Held nets as ordinary nets. Each held net keeps its place as an ordinary net, its
own wire detached and kept, and a copy of the same shapes with the wire type
FIXED in its place. The router reads such a net as fixed: its first passes route
only the nets without wires, it never rips a fixed net up, and it writes nothing
back to it, while its checker applies every rule between new and held wiring.
The copies were compared shape by shape with the wires before routing, and every
held wire was compared bit for bit after it was put back.

* Round 1, every held net fixed (8 threads): 318 violations after the first
  pass, 20 after the second, 6 after the third and 0 after the fourth; the
  detailed route took 32 minutes. The router check in a new session then found
  4 markers on the new wiring, all on one new net alone (``net3893``: end-of-line
  keep-out and metal spacing on M3 at 123.660, 45.869 um), and 67 in the same
  windows between held nets only, which the base database has too (sign-off's
  routing check, which leaves out the checker's false markers at its tiles'
  edges, passes the base).
* Round 2 routed ``net3893`` again in a new session, with the held nets that lie
  more than 3 um from the new guides read as special wiring (7,477 held nets
  fixed, 59,465 special): 0 violations after two passes, and the router check
  found no marker on the new wiring. The stage took 31 minutes for that round.
* Final report, GDS and timing by the flow's steps: setup and hold in ps, shift
  SS 1,682.5 / 36.4, TT 1,775.0 / 23.1, FF 1,826.0 / 14.9; func SS 45.8 / 36.4,
  TT 251.5 / 23.1, FF 279.0 / 14.9.
* ``signoff run signoff/ladysmith_lin_eco.toml --record`` on that database (8
  threads): SIGNOFF FAIL with 24 checks passed (slack 36 items, bench 16, gate
  simulation 24, coverage, mutants, DRC, IR drop, power, clocks, corners, faults
  among them). Routing, LVS and equivalence passed on every item and failed
  only because their pending rows stood with nothing failing under them.
  Failed: ``frozen``, whose exception pattern matched no change (the command
  reads the brackets of a name literally; written as ``u_apb_control.phasor[12]*``
  and so on, it passed in a ``--only frozen`` run on the same database);
  ``crossings``, a path from ``scan_lockup_1`` (``clk``) to
  ``u_apb_control.response_data[15]`` (``pclk``), made by moving every load of a
  register taken out to its scan input net; and the goal ``nets_rerouted``
  (98 against 84), since the command counts the 16 removed output nets too. The
  record check wrote the 19 figures to ``runs/signoff.csv``.
* A development run of the committed router script from round 1 (6 threads),
  with the held nets near the new guides found by their shapes: 20,750 held nets
  fixed, 0 violations in 46 minutes, the same one-net marker on ``net3893``, and
  round 2 as above.

Fixes in bc17b78: the loads of a register taken out other than its scan loads
move to a register of the same phasor entry that the patched netlist keeps (same
``pclk`` domain, never written), the exception names the four entries, the stage
counts removed nets, and the goal ``nets_rerouted`` is its count, 104 (88 routed
again and 16 removed). The edit with that change (4 threads) lists 88 nets to
route.

Development run of the whole chain
----------------------------------

At bc17b78 the edit sent the chain's hold buffers behind each removed register
to the kept register too, which left 15 scan nets with their driver only; the
development route's net list showed it (73 nets to route instead of 88), and
98cfa44 follows the chain through buffers. r07, started at bc17b78, was stopped
in synthesis for that reason.

``make release NUM_CORES=12`` in the development checkout at 98cfa44, with the
base build folder of r06 kept (its stages were up to date and not rerun), from
21:03 to 23:05 UTC:

* Edit: 13 cells added, 16 registers taken out, 88 nets to route, 16 nets
  removed (``nets_rerouted 104`` in ``edit.txt``).
* Route: round 1, 88 nets, 25.7 minutes at 12 threads (20,875 held nets fixed,
  45,980 special); the router check found the same four markers on
  ``net3893`` alone as in trial 4; round 2 routed it again in 23.4 minutes, with
  no marker on the new wiring. Peak memory 19.9 GB. Held wires put back bit for
  bit, 0 antenna violations.
* Timing from the stage (setup / hold, ps): shift SS 1,682.5 / 36.4, TT
  1,775.0 / 23.1, FF 1,826.0 / 14.9; func SS 45.5 / 36.4, TT 251.5 / 23.1, FF
  279.0 / 14.9.
* Base sign-off (6 threads): SIGNOFF PASS, 29 checks passed, record within 2%.
* ECO sign-off (6 threads): SIGNOFF FAIL, 30 checks passed, failed ``rtl``.
  frozen 5 of 5 (pins, pin order, outline, placement with the 16 removed
  registers excepted), goals 8 of 8 (cells_moved 0, cells_added 13,
  nets_rerouted within 104), equiv 6 of 6, routing 5 of 5, LVS 7 of 7, DRC,
  crossings 11 of 11, slack 36 of 36, clocks, bench 16 of 16, gate simulation
  24 of 24, coverage, mutants, power, IR drop, faults and record (21 of 21)
  passed.
* ``rtl``: 6 of 7 items; ``random`` failed with 53 differences in 64 random
  runs of 20,000 cycles, all in cycle 0 and all in
  ``u_calibration.gen_accumulator[2].u_accumulator.u_multiplier_cosine.partial_carry``.
  The proofs passed the outputs (98 of 98), clocks, resets, macro inputs and the
  next states of 7,484 of 7,556 registers; the 72 left are bits of the unused
  phasor entries 12 to 15, which rest on the random runs. ``--only rtl`` at 4
  threads gave the same 53 differences. The same check passed in trial 4, whose
  netlist differs only in where the read multiplexer of the removed phasor bits
  is fed (the chain net there, a kept register of the same entry here) and in
  the chain's hold buffers. A copy of this database with the 16 read
  multiplexer inputs moved back to the chain nets (an odb edit, not routed)
  passed ``--only rtl`` at 4 threads, so the feeding from the kept registers is
  what the random runs react to. A trace of the netlist from the registers of
  the entries 12 to 15 through combinational cells reaches, besides themselves
  and 22 bits of ``response_data``, 21 registers of the entries 0 to 11 and
  ``capture_index[9]`` through gates that synthesis shares (the base database
  gives 28 such registers), and entry 2 feeds accumulator 2's phase. The
  registers named lie in a block that the ECO does not touch; the cause is not
  found, and the trace was a diagnostic run, not a check of the project. A
  second copy with the 16 inputs tied to 0 by one new ``TIELOx1_ASAP7_75t_L``
  (an odb edit, not routed) passed ``--only rtl,crossings`` at 4 threads (rtl 7
  of 7, crossings 11 of 11); the ECO stage at this commit does not make it.
* Own checks on the ECO'd database, each with its failure demonstration, all
  passed: scan shift (8 chains, 7,410 flops, no mismatch), four-state reset
  (795 samples), SLVT share 4.43%, clock insertion 282.4 ps and skew 48.0 ps at
  SS, Liberty views (worst 0.7 ps over 5,228 port checks under 12 conditions at
  each corner), abutted pair (SS 439.1 / 191.1 ps, FF 609.7 / 92.1 ps setup /
  hold), stand-alone constraints (0.000 ps on 449 and 454 port checks a corner)
  and the abutment geometry with the M8 supply ports.
* The run stopped after the ECO's sign-off with its failure, before the
  ``--release`` runs. Excerpts of both sign-off logs, the stage's timing and its
  summary are in ``eco_chain_98cfa44.txt``.

Tie cell in the sweep, and the first r07 attempt
------------------------------------------------

* The ECO stage now ties the read multiplexer inputs of the removed phasor bits
  low through one new ``TIELOx1_ASAP7_75t_L`` (``eco_unused_entry_tie``), the
  form that passed ``rtl`` and ``crossings`` as an odb edit above; goal
  ``cells_added`` 14, ceiling ``nets_rerouted`` 120 (derivation in the
  specification, Functional ECO); the ``rtl`` row left ``signoff/pending``,
  since the command wants no row under which nothing fails.
* First r07 attempt, ``make release NUM_CORES=12`` in a clean clone of 56fc771
  with an empty build folder, 01:15 UTC: the base flow ran to the final report
  and GDS by 02:20 (about 65 minutes, on a new machine), and the ECO stage
  stopped in placement: "no free sites near eco_unused_entry_tie". The place
  search kept one row per height, while the rows beside a macro and the
  outline's notch are cut in two at the same height (``ROW_198_1`` from 2.16 to
  132.73 um and ``ROW_198_2`` from 153.52 um, for example), so at 58.7 um only
  the right-hand part was searched. The earlier cells all lie in uncut rows,
  which is why no run met it before. The stage now searches every row at each
  height, puts the tie cell beside the load nearest the middle of its loads
  (the middle was 107.7, 63.5 um) and names the place when it finds none
  (f93eea8).
* Edit at f93eea8 on the base database of that attempt (copied into the
  development build folder), 3 threads: the tie cell at 115.776, 58.590 um; 14
  cells added, 16 removed, 0 resized; 19 filler cells removed; 26 nets under
  new cells (23 before); 85 nets to route and 16 removed, ``nets_rerouted 101``;
  shift hold after the repair 36.5 / 22.9 / 14.9 ps at SS / TT / FF.

Open
----

* The router check's one-net marker after round 1 (``net3893``) costs a second
  round; r07 met it too.
