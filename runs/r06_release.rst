r06: one clean chain, shift hold kept across detailed routing
=============================================================

``make release NUM_CORES=12`` ran in a clean clone of commit bfd8121 with an
empty build folder (RTL of 16a881a), from synthesis at 03:55 to the end of the
release run at 07:05 UTC. The target runs every flow stage, the ECO stage,
``make views``, the sign-off run, the own checks with their failure
demonstrations, and then the sign-off command again with ``--release``. Nothing
was set by hand, stopped or restarted, and no variable was given beyond the
thread count. From 03:55 to 05:29 the machine also ran one ECO test on the r05
database at 3 threads (below).

Changes since r05
-----------------

* Shift hold at FF. r05's flow repaired shift hold to its 20 ps margin at
  global routing (+18.9 ps at the fast corner) and kept +1.2 ps after detailed
  routing. Timing r05's final database by clock pair showed the cause: the 217
  paths from ``clk`` to ``pclk`` held every hold slack under 30 ps at FF (127 under
  10 ps), while no path within one tree or from ``pclk`` to ``clk`` fell under
  13 ps. The ``pclk`` delay chain is sized in the tree stage on the placement
  estimate, where ``clk``'s mean arrival at SS was 356.7 ps and ``pclk``'s 5.2 ps
  later. Routed and extracted, ``clk`` came to 310.8 ps (46 ps earlier) and ``pclk``
  to 349.0 ps (13 ps earlier), since the ``clk`` tree is deep and wire-heavy and
  the ``pclk`` insertion is mostly the chain's eight buffers. The same estimate on
  the final placement read 372.5 and 371.2 ps, so the chain had been balanced on
  the estimate, and the estimate's error is what moved. The repair after the
  tree and at global routing now holds the ``clk`` to ``pclk`` paths in ``shift``
  to 20 ps over the constraints' own hold uncertainty (``flow/modes.tcl``), and
  the mode report prints the worst hold of each crossing direction.
* ``make record`` and ``make release`` run the command on their own, since it
  refuses ``--record`` together with ``--release`` ("CI and releases compare
  figures with the record; write it in a run of your own"). ``make release``
  depends on ``make signoff``, whose sign-off run compares the figures with the
  committed record.

The crossing through the stages
-------------------------------

Worst shift hold from ``clk`` to ``pclk`` at the fast corner, as the mode report
prints it (``4_1_cts.log``, ``5_1_grt.log``, ``6_report.log``). The lines marked
"before" come ahead of each repair and are read under the repair's own bounds,
with the 20 ps crossing margin in the hold uncertainty; the others are read
under the constraints as they stand::

    modes cts before shift fast: hold -27.1 ps from clk to pclk
    modes cts shift fast: hold 38.7 ps from clk to pclk
    modes grt before shift fast: hold 16.8 ps from clk to pclk
    modes grt shift fast: hold 41.1 ps from clk to pclk
    modes final shift fast: hold 21.4 ps from clk to pclk
    modes final shift fast: hold 33.5 ps from pclk to clk

Without the margin, the crossing went from +38.7 ps after the tree's repair to
+36.8 ps at global routing, was repaired to +41.1 ps, and lost 19.7 ps in
detailed routing (r05: 17.7 ps), which left +21.4 ps. The shift repair inserted 1,157 hold buffers
after the tree (r05: 675) and 39 at global routing (r05: 36); placed cells rose
from 66,576 to 67,054 and cell area from 8,602.6 to 8,637.3 um2.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - func setup at SS, TT, FF (sign-off)
     - +33.6, +251.3, +279.5 ps
     - +45.7, +251.0, +278.7 ps
   * - func hold at SS, TT, FF (sign-off)
     - +37.9, +24.5, +13.1 ps
     - +36.5, +23.2, +14.9 ps
   * - shift hold at SS, TT, FF (sign-off)
     - +29.7, +12.9, +1.2 ps
     - +36.5, +23.2, +14.9 ps
   * - shift setup at SS, with ``scan_en`` timed (sign-off)
     - +1,681.8 ps
     - +1,682.3 ps
   * - ECO stage
     - margin set to 0 by hand, no repair
     - every slack over its margin (5 ps hold, 10 ps setup), no repair
   * - worst clock-pin slew at TT (limit 60 ps, 54 ps aimed)
     - 19.3 ps
     - 19.1 ps
   * - clock skew, port skew (sign-off)
     - 42.1 ps, 21.4 ps
     - 42.8 ps, 21.8 ps
   * - clk insertion and skew at SS (``make check-clock``)
     - 282.0 ps, 48.0 ps
     - 282.3 ps, 47.9 ps
   * - mean clock arrival, clk and pclk, at SS (sign-off)
     - 310.8 ps, 349.0 ps
     - 311.9 ps, 347.2 ps
   * - placed cells, cell area
     - 66,576, 8,602.6 um2
     - 67,054, 8,637.3 um2
   * - power at TT, worst IR drop
     - 58.0 mW, 1.00%
     - 58.0 mW, 1.00%
   * - wire length, router violations
     - 285,318 um, 0
     - 286,057 um, 0
   * - views against flat timing (``make check-views``)
     - 0.7 ps over 10 conditions
     - 0.7 ps over 10 conditions
   * - pair check (setup / hold), 5% derate
     - SS 439.4 / 191.5, FF 610.0 / 92.6 ps
     - SS 439.1 / 191.1, FF 609.7 / 92.1 ps
   * - flow run time, synthesis to final report
     - 2 h 36 min (shared with an ECO test)
     - 1 h 57 min (detailed route 59 min)

Flow against sign-off
---------------------

The ECO stage's timing of the final database (``handoff/timing.txt``)::

    final build/ladysmith_lin/results/asap7/ladysmith_lin/base
      mode corner setup_ps hold_ps
      shift SS 1682.3 36.5
      shift TT 1774.9 23.2
      shift FF 1825.9 14.9
      func SS 45.7 36.5
      func TT 251.5 23.2
      func FF 278.9 14.9
    handoff build/ladysmith_lin/results/asap7/ladysmith_lin/base

Sign-off read the same hold slacks at every mode and corner and the same setup
slacks at SS; at TT and FF its func setup slacks were 0.5 and 0.2 ps lower
(+251.0 and +278.7 ps).

Sign-off on the hand-off database, in the chain (``build/signoff/ladysmith_lin``)::

    PASS  slack        36 of 36 items passed, 225 s
    PASS  clocks       16 of 16 items passed, 600 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ladysmith_lin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared r06's figures with r05's ``runs/signoff.csv`` and
found each within 2% (a slack within 2% of the period): setup moved by 12.1 ps
and hold by 13.7 ps, against 16.7 ps allowed.

The release run followed on the same database (``build/signoff/release``,
``--release``: the release bars, nothing may be open)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS ladysmith_lin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` reads verdict PASS, release true, and no check left unrun.

Own checks, all on the hand-off database::

    scan shift: PASS, 8 chains, 7423 flops, 0 mismatches
    slvt share: PASS, 4.43% (2969 of 67054 cells), limit 35%
    clock insertion: PASS, 282.3 ps insertion (limit 350), 47.9 ps skew (limit 80), 6759 registers at SS, extracted
    four state: PASS, 795 samples, 0 unknown, 8 reads
    view FF: PASS, 4316 port checks under 10 conditions, worst difference 0.7 ps at north_data[9] hold (x2.5) (limit 5), 0 beyond
    abutted pair SS: PASS, chain setup 439.1 ps, hold 191.1 ps over 32 bits, derate 5%, uncertainty 25/8 ps with capture term 17.8/18.1 ps
    abutted pair FF: PASS, chain setup 609.7 ps, hold 92.1 ps over 32 bits, derate 5%, uncertainty 25/8 ps with capture term 10.6/10.9 ps
    stand-alone constraints shift FF: PASS, 454 port checks, largest difference 0.000 ps
    abutment_check: all passed

Every failure demonstration in the chain reported a failure. Reading their logs
showed that one of them failed for the wrong reason: the SLVT share's fault run
swaps every second LVT cell to SLVT in memory, met the ``pclk`` delay chain's
dont_touch buffers and stopped on ODB-0368 before its verdict (in r05 too). The
other seven printed their own FAIL verdicts (scan shift 1 of 8 chains with 483
mismatches; four state 65 unknown; clock insertion 356.3 ps and 121.9 ps skew;
view 248.1 ps; pair hold -671.1 ps; stand-alone constraints 369.6 ps;
abutment). The fault run now leaves dont_touch cells alone, and every
demonstration passes only on its check's own verdict of failure
(``scripts/expect_fail.sh``), so a crash fails it. On r06's hand-off database,
at the commit that made this change, the old SLVT fault run was caught
("stopped (status 1) without its verdict of failure"), and the mended one read
52.21% SLVT (limit 35%) and failed as it must.

After the run, on the same database
-----------------------------------

At 0cb5c1e (the verdict-reading failure demonstrations and the view check's two
combined conditions) ``make checks checks-fault`` ran again on r06's hand-off
database. Every check passed as before, and the view check, with load and slew
changed together as well, read::

    view SS: PASS, 5228 port checks under 12 conditions, worst difference 0.7 ps at north_data[9] hold (x2.5) (limit 5), 0 beyond
    view TT: PASS, 5228 port checks under 12 conditions, worst difference 0.7 ps at north_data[9] hold (x2.5) (limit 5), 0 beyond
    view FF: PASS, 5228 port checks under 12 conditions, worst difference 0.7 ps at north_data[9] hold (x2.5) (limit 5), 0 beyond

Each of the eight failure demonstrations now found its check's own FAIL
verdict::

    scan shift: FAIL, 1 of 8 chains, 483 mismatches
    four state: FAIL, 795 samples, 65 unknown, 0 wrong in reset, 5 reads wrong
    slvt share: FAIL, 52.21% (35012 of 67054 cells), limit 35%
    clock insertion: FAIL, 356.3 ps insertion (limit 350), 121.9 ps skew (limit 80), 6759 registers at SS, extracted
    view SS: FAIL, 5228 port checks under 12 conditions, worst difference 272.6 ps at scan_out[1] setup (x6slew40) (limit 5), 5221 beyond
    abutted pair SS: FAIL, chain setup 439.1 ps, hold -671.1 ps over 32 bits, derate 5%, uncertainty 25/8 ps with capture term 17.8/18.1 ps
    stand-alone constraints func SS: FAIL, 449 port checks, largest difference 369.640 ps at apb_paddr[8] setup
    abutment_check: 1 failed (chain_pins: east_data[0] at 46.512, west_data[0] at 46.560)

The floorplan check's demonstration, which CI runs on the placed database, went
the same way in CI at 0cb5c1e (``check_floorplan: 2 failed``).

The command of ``make record`` (``signoff run ... --record``, in a run of its
own) then wrote r06's figures to ``runs/signoff.csv``: SIGNOFF PASS, 28 checks
(record not applicable in a recording run), with the same figures as the chain's
two runs.

ECO test on the r05 database
----------------------------

The ECO stage's repair ran on r05's final database at a 5 ps hold margin
(``make eco-repair ECO_HOLD_MARGIN=5`` in a separate work folder, 3 threads). In
shift it inserted 31 hold buffers, which lifted the estimated shift hold at FF
from +1.2 to +5.0 ps (SS +33.0, TT +16.9 ps) with 62 nets to route again; func
needed nothing. Its detailed route of the whole block had run 24 minutes and
reached 60% of its first optimization pass (93 violations left) when it was
stopped, because with r06's detailed route beside it the machine had 6 GB of
its 47 GB left (18 GB and 19 GB in the two routers). After r06's release run the
same target ran again at 8 threads, reusing the two repaired databases: the
detailed route took 56 minutes (07:07 to 08:03, peak 20.7 GB) and ended with 0
violations and no antenna violation, without a DRT-1231 stop, and the flow's
final report and GDS followed. The ECO stage's timing of the rerouted,
extracted database::

    eco shift repaired SS: setup 1681.8 ps, hold 33.5 ps, 0 hold misses, 0 under the margin
    eco shift repaired TT: setup 1774.5 ps, hold 17.3 ps, 0 hold misses, 0 under the margin
    eco shift repaired FF: setup 1825.1 ps, hold 5.4 ps, 0 hold misses, 0 under the margin
    eco func repaired SS: setup 33.6 ps, hold 37.6 ps, 0 hold misses, 0 under the margin
    eco func repaired TT: setup 252.3 ps, hold 23.2 ps, 0 hold misses, 0 under the margin
    eco func repaired FF: setup 279.7 ps, hold 13.3 ps, 0 hold misses, 0 under the margin

So the routed repair held its margin (+5.4 ps against an estimate of +5.0 ps),
but with 0.4 ps to spare, as it parks endpoints at the margin. Sign-off was not
run on this database, which is a test and not a hand-off.

Margins
-------

Shift hold at FF keeps +14.9 ps, over the ECO's 5 ps margin, in both modes at
SS, TT and FF. This was the second attempt at the margin: r05 repaired shift in
the flow on the mode constraints, and r06 adds the crossing margin found from
r05's routed paths. The clock slew (19.1 ps at TT) and the tree (282.3 ps
insertion, 47.9 ps skew at SS, port registers within 21.8 ps of the mean) keep
r05's margins.
